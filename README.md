# fdir: flow-steering exact-match filter

fdir is the receive flow-steering filter of an 800 Gb/s NIC, in ASAP7 at 1.25 GHz. Every core cycle it looks up a
320-bit flow key in a table of 8,192 exact-match filters and returns the filter's queue and ID 14 cycles later. The top
(`fdir_top`) hashes the key with CRC-32 and broadcasts it to eight hardened slices (`fdir_slice`, twelve
`fakeram_256x128` each, 96 in all), merges their answers, and runs the insert/delete engine that a host drives over a
register ring on its own 200 MHz clock.

![Slice after its clock tree, run slice-r07](runs/img/slice_r07_cts.png)

The slice after its clock tree (run slice-r07): three word columns of SRAM pairs facing across 12 um channels, the
spine edge at the bottom.

## Status

The design is **not signed off**. Both levels have their RTL, testbenches, constraints and flow. The slice is placed,
clock-tree built, routed and taken to GDS; the top is placed, and meets placed timing, only against a stand-in slice
abstract. No whole sign-off run has passed; what is open is listed in `signoff/pending` and in the run
records in `runs/`.

| target (specification) | limit | measured | run |
|---|---|---|---|
| lookup rate with host commands running | at least 1,190 Mpps | 1,190.5 Mpps | bench `workload` |
| lookup latency, fixed | at most 16 cycles | 14 cycles | bench `workload` |
| filters, SRAM macros | 8,192, 96 | 8,192, 96 | RTL, `WAYS` = 2 |
| placed cells | about 183,000 | slice 8,834 after its clock tree; top 23,897 placed | slice-r07, top-r06 |
| slice utilization at start | 48% | 48.41% | slice-r01 |
| slice setup at SS, placed | within 40 ps | +10.5 ps | slice-r04 |
| slice setup at SS / hold at FF, routed | 0 ps | -7.2 / -1.1 ps before ECO | slice-r08 |
| top setup at SS, placed | within 40 ps | +0.2 ps, against the stand-in slice abstract | top-r06 |
| revision-B margin on the result registers | 150 ps | 150.8 ps, reserved cluster 1.4 um from the hit select | top-r06 |
| SLVT share of cells | at most 28% | slice 14.2%, top 13.8% | slice-r04, top-r06 |
| spare cells, reach | 2% of cell area, 30 um | slice 2.57%, 27.8 um | `make check-figures-slice` on slice-r04 |
| RTL coverage, lines and branches | 90% | top 99.7% / 98.5%, slice 100% / 100% | `signoff run --only coverage` |
| mutants caught | 85% all, 70% control | top and slice pass | `signoff run --only mutants` |

The table holds 8,192 filters at `WAYS` = 2 as required. The requirements estimated 183,000 placed cells from 21,000
cells a slice; the RTL needs far fewer, and no value of `WAYS` comes near the estimate (runs/ways.rst). SRAM timing
rests on the platform's typical-only view, so every timing figure that includes an SRAM is an estimate.

## Test

    make ci

runs the landing checks that CI runs: the lock of the specification's limits, the testbench with coverage and mutants
on both levels, the four-state Icarus run, the slice flow through global placement with its own checks, and the early
sign-off of both levels. It ends with a line `N passed, N failed`.

Other targets: `make slice-place`, `make slice-cts`, `make top-place`, `make checks` (scan shift, flat timing, design
figures, revision-B margin), `make slice-signoff`.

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
