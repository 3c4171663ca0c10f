# fdir: flow-steering exact-match filter

fdir is the receive flow-steering filter of an 800 Gb/s NIC, in ASAP7 at 1.25 GHz. Every core cycle it looks up a
320-bit flow key in a table of 8,192 exact-match filters and returns the filter's queue and ID 14 cycles later. The top
(`fdir_top`) hashes the key with CRC-32 and broadcasts it to eight hardened slices (`fdir_slice`, twelve
`fakeram_256x128` each, 96 in all), merges their answers, and runs the insert/delete engine that a host drives over a
register ring on its own 200 MHz clock.

![Top after routing, run top-r38](runs/img/top_r38_final.png)

The routed top (run top-r38, cells only): eight slices in two rows, north R0 and south MX, with the spine of the top's
logic between them; the dense band at the west end is the S1 and hash banks. The routed slice is pictured in
runs/slice_r11_eco_hold.rst.

## Status

The slice is signed off: `signoff run signoff/fdir_slice.toml` ends in `SIGNOFF PASS` (29 checks) on slice-r17, the
committed flow's rebuild from an empty build folder (runs/top_r37_reset_race.rst), with slice-r15's figures
(runs/slice_r15_spares.rst).

The top is **not signed off**. Its build top-r38 (runs/top_r38_ring_reset.rst) is the current RTL laid out by the
committed flow at the pinned 12 threads. It routes clean (0 violations after 7 passes in 47 minutes), and its whole sign-off
run ended `SIGNOFF FAIL` on its record check alone (the recorded figures are top-r35's, which this build's cell area,
setup and hold lie beyond), with 26 checks passed, drc, lvs, routing, crossings and the bench among them. Hold is met at every
corner in functional mode, and the port skew passes. Open: setup (-157.2 ps at SS on 127 endpoints; the two worst
behind delay cells that the global route's hold hook put in front of beat-lane registers, the rest down to -52.0 ps
from the core reset synchroniser, the engine's state and `command_start` into the beat lanes and `miss_queue`),
shift-mode hold (-16.4 ps at FF, `scan_in[35]` into `spare_0_flop0`), slew (18 pins, worst 561.4 ps on the
`scan_mode` net across the channel between slices 5 and 6, against 320) and the clock slew (78.0 ps at TT on 4 pins,
against 60). Its own checks pass scan shift, the design figures and the revision-B margin (180.0 ps
against 150), and fail the port banks (S1 up to +38.5 ps of the mean at SS) and flat timing (setup -157.5 ps at SS,
shift-mode hold -14.7 ps at FF).

Revision B is not signed off either, and it has not been made again on top-r38. Its ECO (commit 0c63582) changes 3
spare cells for the forced miss and 16 for the insert-failed flag on top-r38, and its own check of every register
that the changes reach passed, but its detailed route was not finished in this build, so revision B has no routed
database, views or sign-off run on the current RTL. Its committed hand-off files and the revision B rows below are
revb-r26's, made on top-r37, whose ring node lacks the mend (runs/top_r37_reset_race.rst).

**Release 1.0 is commit 054c51d** (runs/release_1_0.rst), built and checked by one `make signoff` from an empty
build folder of a clean clone. The RTL has changed twice since, in the ring handshake and in the ring node at a ring
reset (runs/rtl_freeze.rst).

The top's core clock is a designed trunk in x along the spine, balanced on a first global route, with the gated
branches brought to the same arrival on that route and wide leaf nets split (design review R34, R35 and R37). The
top's ECO round on the routed database (`flow/fdir_top/route_eco.tcl`, `clock_eco.tcl` and `reroute.tcl`) is off
(`TOP_ECO_ROUNDS` = 0) and is not run by the build or CI. Its trials ran on routed top-r19 at commit 2fef89d
(runs/top_r20_eco.rst), and no sign-off run has judged them. Open items are listed in `signoff/pending`, and each
build's record is in `runs/`.

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| lookup rate with host commands running | at least 1,190 Mpps | 1,190.5 Mpps | bench `workload`, ee9b80e (CI) |
| lookup latency, fixed | at most 16 cycles | 14 cycles | bench `workload`, ee9b80e (CI) |
| filters, SRAM macros | 8,192, 96 | 8,192, 96 | RTL, `WAYS` = 2 |
| placed cells | about 105,000 planned (first estimate 183,000) | slice 9,450 (75,600 for eight); top 31,481 routed (top-r19, without fill and taps) | slice-r15 11a92b2, top-r19 0c2cfa8 |
| slice utilization at start | 48% | 48.41% | `make check-figures-slice`, slice-r15 11a92b2 |
| slice setup at SS / hold at FF, sign-off | 0 ps | +6.5 / +15.9 ps | slice-r15 11a92b2; slice-r17 the same |
| slice port skew at SS / clock slew at TT | 40 ps / 60 ps | 38.6 / 33.9 ps | slice-r15 11a92b2 (slice-r17: SIGNOFF PASS) |
| slice IR drop / power on the workload | 1.0% | 0.48% (slice-r14) / 54.6 mW (estimate: SRAM power from Liberty) | slice-r14 and slice-r15 |
| top run time, synthesis to GDS | fit a session (aim: 3 h at 14 threads) | 75 min at 12 threads from a clean checkout: placement 59 s, clock tree 8 min 30 s, global route 12 min 25 s, detailed route 42 min (78 min of placement and 5 h of detailed route on top-r14) | top-r23 21f2d30 |
| `make signoff` from an empty build folder | fit a session (aim: 6 h) | 4 h 7 min; slice PASS, top and revision B OPEN, figures as slice-r15, top-r19, revb-r19 | release 1.0, 054c51d (runs/release_1_0.rst) |
| top setup at SS, sign-off | 0 ps | -157.2 ps, 127 endpoints (two behind hold delay cells on beat-lane registers; the rest down to -52.0 ps, from the core reset synchroniser, the engine state and `command_start`) | top-r38 6597bc4, whole sign-off run |
| top hold at FF / in shift mode, sign-off | 0 ps | met at every corner / -16.4 ps, 1 endpoint (`scan_in[35]` into `spare_0_flop0`) | top-r38 6597bc4, whole sign-off run |
| top slew and capacitance at SS, sign-off | Liberty and SDC limits | 18 slew pins (worst 561.4 ps against 320, the `scan_mode` net), no capacitance pin | top-r38 6597bc4, whole sign-off run |
| top detailed-route violations; routing and LVS checks | 0 | 0 after 7 passes in 47 min at 12 threads; routing and lvs pass | top-r38 6597bc4 |
| top DRC deck, sign-off | 0 | 0 judged markers (deck on 828 of 4,140 windows, 70 min at `-j 6`) | top-r38 6597bc4, whole sign-off run |
| flat timing, func SS setup / hold, FF hold; shift hold SS / FF | 0 ps | -157.5 / +9.4 / +2.8 ps; -14.1 / -14.7 ps | top-r38 with slice-r17 (`make check-flat-timing`) |
| top global-route overflow | 0 | 0, with a quarter of the tracks kept (13.0% used) | top-r38 6597bc4 |
| S1 and S14 banks from the mean clock arrival | 30 ps | routed, at SS: S1 +7.0 to +38.5 ps, S14 -29.5 to -19.5 ps; at FF: +9.5 to +30.6, -34.1 to -26.4 ps; the sign-off's port skew (40 ps) passes | top-r38 6597bc4 (`make check-port-banks`) |
| top clock slew at TT | 60 ps | 78.0 ps, 4 of 5,826 pins over | top-r38 6597bc4, whole sign-off run |
| revision-B setup margin on the S14 endpoints | 150 ps | 180.0 ps routed | top-r38 6597bc4 (`make check-revision-b`) |
| revision B bench, coverage, mutants | pass | 5 passed (bench 16 of 16) | `signoff run signoff/fdir_top_revb.toml --only ...`, ee9b80e (CI) |
| revision-B ECO gates per change; cells added, moved, resized | at most 30; none | forced miss 3, insert-failed flag 15; none (sign-off goals) | revb-r26 37f40b6, whole sign-off run |
| revision B kept from revision A: base layers, placement, pins, pin order, outline | kept | `frozen` 5 of 5 passed; `equiv` and `rtl` against revision B's RTL pass | revb-r26 37f40b6, whole sign-off run |
| revision B setup at SS / hold at FF, slew pins | 0 ps / 0 ps / 0 | -22.3 ps / met, 15 slew pins (revision A's tree and misses carry over, with two inputs of the flag's spare logic) | revb-r26 37f40b6, whole sign-off run |
| revision B views and hand-off files | GDS, LEF, Liberty SS/TT/FF, netlist, SPEF, SDC; pin order, spare map | written by `make revb-views` and `make handoff-files`; pin order as revision A's, 18 spare cells marked used | revb-r26 37f40b6 |
| revision B own checks (`make checks-revb`) | pass | scan shift PASS (37 chains), design figures PASS, S1 and S14 banks PASS at SS and FF; flat timing func setup -22.3 ps at SS, hold -6.4 ps at SS and -13.3 ps at FF, shift hold the same | revb-r26 37f40b6 |
| top functional checks (design, bench, coverage, mutants) | pass | 5 passed | `signoff run --only`, ee9b80e (CI) |
| SLVT share of cells | at most 28% | slice 12.17%, top 16.04% routed | slice-r17, top-r38 (`make check-figures-slice`, `check-figures-top`) |
| spare cells, reach | 2% of cell area, 30 um | slice 2.16%, 27.1 um; top 2.23%, 24.6 um routed | slice-r17, top-r38 6597bc4 (`make check-figures-slice`, `check-figures-top`) |
| scan chains, shift through the routed netlist | every chain | slice 4 chains, longest 405, PASS; top 37 chains, longest 1,329, PASS | slice-r17, top-r38 (`make check-scan-slice`, `check-scan-top`) |
| RTL coverage, lines and branches | 90% | top 99.7% / 98.9%, slice 100% / 100% | `signoff run --only coverage` |
| mutants caught | 85% all, 70% control | top 96.7% / 100%, slice 100% / 100% | `signoff run --only mutants` |

The table holds 8,192 filters at `WAYS` = 2 as required. The requirements first estimated 183,000 placed cells from
21,000 cells a slice; the RTL needs far fewer, and no value of `WAYS` comes near the estimate (runs/ways.rst). The
planned size is now about 105,000 placed cells (eight slices of about 9,450 and a top of about 29,100), and the
slice's planned synthesized size 12,000 cells, twice its 6,000 (specification, Cell count and ways). SRAM timing
rests on the platform's typical-only view, so every timing figure that includes an SRAM is an estimate.

## Test

    make ci

runs the landing checks that CI runs: the lock of the specification's limits, the testbench with coverage and mutants
on both levels, the four-state Icarus run, the slice flow through global placement with its own checks, and the early
sign-off of both levels. It ends with a line `N passed, N failed`.

`make signoff` rebuilds everything from the sources and signs it off, in three steps that keep the machine's cores
busy: the slice to its views, then the top to its views on the slice's views, with the slice's whole `signoff run`
beside the top's build; then revision A's whole sign-off run beside revision B's ECO, final report and views; then
revision B's whole sign-off run beside the project's own checks on revision A, then those checks on revision B
(`make checks-revb`) and the hand-off files. The own checks (`make checks`) are scan shift through every chain of the
routed netlists, flat timing across the hierarchy in both modes at SS and FF, the design figures, the revision-B
margin and the S1 and S14 banks' arrival against the specification's 30 ps, which the sign-off's clock check holds only
to 40 ps. Each part's log and exit status go to `build/signoff_logs`, and the target fails if any part failed.
Thread counts are pinned, so that a run repeats exactly: the slice builds at 8 threads, the top at 12 (`TOP_CORES`)
and revision B's ECO at 9 (`REVB_CORES`). From an empty build folder, the release run of `make signoff` took 4 h 7 min
(runs/release_1_0.rst).

Each stage is stamped with a hash of its inputs, so a rerun starts from the first stage whose inputs changed, for
example `make top-route`. The hand-off views (LEF, Liberty at SS, TT and FF, GDS, netlist, SPEF under each corner's
name and the SDC of each mode) are written to `build/fdir_slice/views`, `build/fdir_top/views` and
`build/fdir_top_revb/views`, and `make handoff-files` writes each level's and revision's pin order and spare-cell map
into `handoff/` from its routed database (`make views` runs all of it).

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
| `eco/` | revision B's RTL and testbench patches |
| `handoff/` | pin orders and spare-cell maps, generated by `make handoff-files` |
