#!/usr/bin/env bash
# Landing checks: bench and mutants of both levels and of revision B, the slice flow to global placement, early
# sign-off of both levels.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local started=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - started)) s)"
  fi
}

verdict() {
  # signoff prints its verdict last; PASS, OPEN and PARTIAL are accepted here, and LOCK PASS for the lock.
  local log=$1
  shift
  signoff "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && tail -n 1 "$log" | grep -Eq '^(SIGNOFF (PASS|OPEN|PARTIAL)|LOCK PASS)'
}

mkdir -p build/ci

# FUNCTION
step lock verdict build/ci/lock.log lock
step top_bench verdict build/ci/top_bench.log run signoff/fdir_top.toml --only lock,design,bench,coverage,mutants --out build/ci/top_bench
step slice_bench verdict build/ci/slice_bench.log run signoff/fdir_slice.toml --only lock,design,bench,coverage,mutants --out build/ci/slice_bench
step four_state bash tests/four_state/run.sh

# REVISION B
# The revision-B RTL and testbench are patches applied to a copy under build/revb.
step revb_sources make revb-sources
step revb_bench verdict build/ci/revb_bench.log run signoff/fdir_top_revb.toml --only lock,design,bench,coverage,mutants --out build/ci/revb_bench

# SLICE FLOW TO GLOBAL PLACEMENT
# ci-slice stops on the flow's own checks after global placement, then holds the placed database to the floorplan
# and scan targets and runs the early sign-off on it.
step slice_place make ci-slice

# TOP CONSTRAINTS ON THE SYNTHESIZED NETLIST
# The top is synthesized against the slice's stand-in views, which the early run also reads.
step top_synth make top-synth TOP_SLICE=stub
step top_early verdict build/ci/top_early.log run signoff/fdir_top.toml -D slice_views=build/fdir_top/stub_views \
  --early build/fdir_top/results/asap7/fdir_top/base/1_2_yosys.v --out build/ci/top_early

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
