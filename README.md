# fdir: flow-steering exact-match filter

fdir is the receive flow-steering filter of an 800 Gb/s NIC, in ASAP7 at 1.25 GHz. Every core cycle it looks up a
320-bit flow key in a table of 8,192 exact-match filters and returns the filter's queue and ID 14 cycles later. The top
(`fdir_top`) hashes the key with CRC-32 and broadcasts it to eight hardened slices (`fdir_slice`, twelve
`fakeram_256x128` each, 96 in all), merges their answers, and runs the insert/delete engine that a host drives over a
register ring on its own 200 MHz clock.

![Slice after routing and ECO, run slice-r11](runs/img/slice_r11_final.png)

The routed slice (run slice-r11, rebuilt unchanged as slice-r14): three word columns of SRAM pairs facing across 12 um
channels, the spine edge at the bottom.

## Status

The slice is signed off: `signoff run signoff/fdir_slice.toml` ends in `SIGNOFF PASS` on the committed flow's rebuild
(run slice-r14). The top is **not signed off**. Its current build (run top-r13) is placed, has its clock trees and is
globally routed without overflow; its detailed routing came down to 32 violations after 16 passes and was still in
pass 16 at hand-in, with passes of up to 15 minutes at the east edge of the hash bank, where the placer stacked the
carried key lanes at 93% density (runs/top_r13_route.rst). The floorplan now keeps those lanes out of every bank; no
build with that floorplan has a result yet. The tuple inputs' hold at FF
misses by about 46 ps (flow's estimate after global routing), because the S1 bank at the west end is clocked up to
59 ps after the mean; a pass of the top's ECO stage that sizes delay cells against setup at SS is ready but has not
run on a routed top. The functional checks of the top's sign-off pass (design, bench, coverage, mutants and size, in
a run limited to them). GDS, the whole sign-off run of the top, flat timing, the top's scan shift and the revision-B
margin on the routed top are not measured yet. RTL freeze is not declared, because the routed top has not yet shown
whether the RTL needs another change. Open items are listed in `signoff/pending` and in the run records in `runs/`.

| target (specification) | limit | measured | run |
|---|---|---|---|
| lookup rate with host commands running | at least 1,190 Mpps | 1,190.5 Mpps | bench `workload` |
| lookup latency, fixed | at most 16 cycles | 14 cycles | bench `workload` |
| filters, SRAM macros | 8,192, 96 | 8,192, 96 | RTL, `WAYS` = 2 |
| placed cells | about 183,000 | slice 9,450 (75,600 for eight); top 29,742 standard cells after global routing (placer's count) | slice-r14, top-r12 |
| slice utilization at start | 48% | 48.41% | `make check-figures-slice`, slice-r14 |
| slice setup at SS / hold at FF, sign-off | 0 ps | +7.1 / +12.7 ps | slice-r14 |
| slice port skew at SS | 40 ps | 38.7 ps | slice-r14 |
| slice IR drop / power on the workload | 1.0% | 0.48% / 54.6 mW (estimate: SRAM power from Liberty) | slice-r14 |
| top setup at SS, placed / after global routing | 0 ps | +3.1 / +0.15 ps (flow's timing, estimated parasitics) | top-r12 / top-r13 |
| top hold at FF after global routing | 0 ps | -46.4 ps (tuple input to `s1_kind[0]`; flow's estimate) | top-r13 |
| top global-route overflow | 0 | 0 | top-r13 |
| top functional checks (design, bench, coverage, mutants, size) | pass | 5 passed | `signoff run --only`, top-r13 |
| SLVT share of cells | at most 28% | slice 12.31%, top 12.9% after the clock tree (flow report) | slice-r14 (`make check-figures-slice`), top-r12 |
| spare cells, reach | 2% of cell area, 30 um | slice 2.16%, 33.1 um (missed, see `signoff/pending`); top not measured on this build | slice-r14 (`make check-figures-slice`) |
| scan chains, shift through the routed netlist | every chain | slice 4 chains, longest 405, PASS; top not run on this build | slice-r14 (`make check-scan-slice`) |
| RTL coverage, lines and branches | 90% | top 99.7% / 98.9%, slice 100% / 100% | `signoff run --only coverage` |
| mutants caught | 85% all, 70% control | top 96.7% / 100%, slice 100% / 100% | `signoff run --only mutants` |

The table holds 8,192 filters at `WAYS` = 2 as required. The requirements estimated 183,000 placed cells from 21,000
cells a slice; the RTL needs far fewer, and no value of `WAYS` comes near the estimate (runs/ways.rst). SRAM timing
rests on the platform's typical-only view, so every timing figure that includes an SRAM is an estimate.

## Test

    make ci

runs the landing checks that CI runs: the lock of the specification's limits, the testbench with coverage and mutants
on both levels, the four-state Icarus run, the slice flow through global placement with its own checks, and the early
sign-off of both levels. It ends with a line `N passed, N failed`.

`make signoff` rebuilds both levels from the sources to GDS and views (`make slice-gds`, then `make top-gds` on the
slice's views), runs the whole `signoff run` on each level and then the project's own checks (`make checks`: scan
shift through every chain of the routed netlists, flat timing across the hierarchy in both modes at SS and FF, the
design figures and the revision-B margin). On 8 threads the slice takes about 2 hours to its views and its sign-off run
16 minutes. The top took 2 hours 15 minutes to the end of global routing (top-r12), 93 minutes of it in global
placement; its detailed routing ran for more than 4 hours 20 minutes without finishing (top-r13). Each stage is stamped with a hash of its inputs, so a rerun starts from the first stage whose inputs
changed, for example `make top-route`. The hand-off views (LEF, Liberty at SS, TT and FF, GDS, netlist, SPEF and the
SDC of each mode) are written to `build/fdir_slice/views` and `build/fdir_top/views`.

## Tools

The project needs, on the machine: the `signoff` command (the project's sign-off; only its `SIGNOFF PASS` counts),
OpenROAD with OpenROAD-flow-scripts and its ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus
Verilog and KLayout. `scripts/install.sh` installs the Debian packages that the scripts use and checks for the rest.

## Layout

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `fdir_pkg.sv` holds the sizes and codes |
| `tb/` | reference model, ring host, top and slice testbenches, the SRAM model |
| `tests/` | four-state run |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS configuration and hooks by level, shared hooks in `flow/common` |
| `scripts/` | own checks and CI |
| `signoff/` | sign-off configurations, the locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run records and `runs.csv` |
