#!/usr/bin/env bash
# Debian packages that the checks use, and the machine's EDA tools that no package provides.
set -euo pipefail

packages=(make rsync tcl procps)
missing=()
for package in "${packages[@]}"; do
  dpkg -s "$package" >/dev/null 2>&1 || missing+=("$package")
done
if [ ${#missing[@]} -gt 0 ]; then
  apt-get update
  DEBIAN_FRONTEND=noninteractive apt-get install -y "${missing[@]}"
fi

status=0
for tool in signoff openroad yosys verilator iverilog sta klayout; do
  if ! command -v "$tool" >/dev/null; then
    echo "install: $tool is not on PATH; it comes with the machine image, not from a package" >&2
    status=1
  fi
done
if [ ! -d "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7" ]; then
  echo "install: the ASAP7 platform of OpenROAD-flow-scripts is missing under FLOW_HOME" >&2
  status=1
fi
exit $status
