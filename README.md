# fdir: flow-steering exact-match filter

fdir is the receive flow-steering filter of an 800 Gb/s NIC, in ASAP7 at 1.25 GHz. Every core cycle it looks up a
320-bit flow key in a table of 8,192 exact-match filters and returns the filter's queue and ID 14 cycles later. The top
(`fdir_top`) hashes the key with CRC-32 and broadcasts it to eight hardened slices (`fdir_slice`, twelve
`fakeram_256x128` each, 96 in all), merges their answers, and runs the insert/delete engine that a host drives over a
register ring on its own 200 MHz clock.

![Top after routing, run top-r39](runs/img/top_r39_final.png)

The routed top (run top-r39, cells only): eight slices in two rows, north R0 and south MX, with the spine of the top's
logic between them; the dense band at the west end is the S1 and hash banks. The routed slice is pictured in
runs/slice_r11_eco_hold.rst.

## Status

The slice is signed off: `signoff run signoff/fdir_slice.toml` ends in `SIGNOFF PASS` (29 checks) on slice-r17, the
committed flow's rebuild from an empty build folder (runs/top_r37_reset_race.rst), with slice-r15's figures
(runs/slice_r15_spares.rst).

The top is **not signed off**. Its build top-r39 (runs/top_r39_eco.rst) is the current RTL laid out by the committed
flow at the pinned 12 threads, with two rounds of repair on the routed database after the detailed route: the ECO
round (`flow/fdir_top/route_eco.tcl`, `clock_eco.tcl`) and the finishing round (`flow/fdir_top/finish_eco.tcl`),
each routing every signal net again, clean. Its whole sign-off run met setup (+4.9 ps at SS), hold at every corner
in both modes (+2.2 ps at FF, `tuple_valid` into `s1_kind[0]`), the clock checks and drc, lvs, routing, crossings
and the bench. It ended `SIGNOFF FAIL` only because the pending list still held rows for slack and clocks, under
which nothing failed any more; those rows are gone. Open: slew, 3 pins at 331.0 to 333.9 ps at SS against 320, the
inputs of broadcast repeaters in the spine. Its own checks pass scan shift, the design figures and the port banks,
and fail the revision-B margin (149.7 ps against 150) and flat timing in shift mode (hold -3.3 ps at SS on
`tuple_valid` into `s1_kind[0]`, which reads +2.5 ps in functional mode).

Revision B is not signed off either. It is made again on top-r39 (revb-r28, runs/top_r39_eco.rst): its ECO
changes 3 spare cells for the forced miss and 16 for the insert-failed flag (`spare_51_flop0` the flag register), its
own check of every register that the changes reach passed, and every signal net was routed again, clean. Its whole
sign-off run met setup (+3.9 ps at SS) and hold at every corner (+3.0 ps at FF), and passed frozen, equiv, rtl,
routing, lvs, the bench, coverage and mutants; its slew is open on 10 pins at SS (worst 439.0 ps), 7 of them on the
nets that the ECO taps and the inputs of its spare gates, which a metal-only change cannot buffer. A run of its
slack, clocks and electrical checks alone, on the pending list before its rows for slack and clocks were removed,
passed every clock item (clock slew 43.8 ps at TT) and failed only on those two rows. Its whole run ended the same
way, `SIGNOFF FAIL` on those two rows alone, with 27 checks passed, drc and goals among them (no cell added, removed,
resized or moved), and its figures recorded.

**Release 1.0 is commit 054c51d** (runs/release_1_0.rst), built and checked by one `make signoff` from an empty
build folder of a clean clone. The RTL has changed twice since, in the ring handshake and in the ring node at a ring
reset (runs/rtl_freeze.rst).

The top's core clock is a designed trunk in x along the spine, balanced on a first global route, with the gated
branches brought to the same arrival on that route and wide leaf nets split (design review R34, R35 and R37). On the
routed database the ECO round splits twigs that the split leaves overload, balances far sinks, gated branches and
the port banks' leaves, and takes out hold cells that cost setup; the finishing round keeps revision B's margin,
puts delay cells to a hold margin at FF and SS, and keeps the scan ports' wires on M7 through their channel between
slices 5 and 6, which has no rows (design review R38). Open items are listed in `signoff/pending`, and each build's
record is in `runs/`.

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
| top setup at SS, sign-off | 0 ps | +4.9 ps (`u_engine.insert` to `u_engine.decision_map_row[2]`) | top-r39 2232bdf, whole sign-off run |
| top hold at FF / in shift mode, sign-off | 0 ps | +2.2 / +2.2 ps (`tuple_valid` into `s1_kind[0]`; top-r35: +5.2 ps) | top-r39 2232bdf, whole sign-off run |
| top slew and capacitance at SS, sign-off | Liberty and SDC limits | 3 slew pins (worst 333.9 ps against 320, inputs of broadcast repeaters in the spine), no capacitance pin | top-r39 2232bdf, whole sign-off run |
| top detailed-route violations; routing and LVS checks | 0 | 0 after each route: the flow's (7 passes, 47 min), the ECO round's (5 passes, 35 min) and the finishing round's (8 passes, 47 min) at 12 threads; routing and lvs pass | top-r39 2232bdf |
| top DRC deck, sign-off | 0 | 0 judged markers (deck on 828 of 4,140 windows, 79 min at `-j 6`) | top-r39 2232bdf, whole sign-off run |
| flat timing, func SS setup / hold, FF hold; shift hold SS / FF | 0 ps | +4.9 / +2.5 / +2.6 ps; -3.3 / +2.6 ps (SS hold at `s1_kind[0]` from `tuple_valid`; top-r35: -31.4 / +23.0 / -4.9; +31.4 / -4.9) | top-r39 with slice-r17 (`make check-flat-timing`) |
| top global-route overflow | 0 | 0, with a quarter of the tracks kept (13.0% used) | top-r38 6597bc4 (the flow's global route, under top-r39) |
| S1 and S14 banks from the mean clock arrival | 30 ps | routed, at SS: S1 +6.1 to +28.1 ps, S14 -13.8 to -4.0 ps; at FF: +9.3 to +20.6, -26.4 to -19.1 ps; the sign-off's port skew (40 ps) passes at 27.3 ps | top-r39 2232bdf (`make check-port-banks`) |
| top clock slew at TT | 60 ps | 43.9 ps, no pin over | top-r39 2232bdf, whole sign-off run |
| revision-B setup margin on the S14 endpoints | 150 ps | 149.7 ps routed, at `result_queue[3]` (top-r38: 180.0 ps) | top-r39 2232bdf (`make check-revision-b`) |
| revision B bench, coverage, mutants | pass | 5 passed (bench 16 of 16) | `signoff run signoff/fdir_top_revb.toml --only ...`, ee9b80e (CI) |
| revision-B ECO gates per change; cells added, moved, resized | at most 30; none | forced miss 3, insert-failed flag 16 (`revision_b_gates.txt`); none: the ECO reconnects spare cells and routes again | revb-r28 |
| revision B kept from revision A: base layers, placement, pins, pin order, outline | kept | `frozen` 5 of 5 passed; `equiv` and `rtl` against revision B's RTL pass | revb-r28, whole sign-off run |
| revision B setup at SS / hold at FF, slew pins | 0 ps / 0 ps / 0 | +3.9 ps / +3.0 ps (`tuple_valid` into `s1_kind[0]`), 10 slew pins at SS, worst 439.0 ps at `spare_51_nor2/B` (7 on the nets that the ECO taps and its spare gates' inputs, which a metal-only change cannot buffer; 3 as in revision A); 3 at TT and FF | revb-r28, sign-off timing of the whole run |
| revision B clock slew at TT; port skew | 60 ps; 40 ps | 43.9 ps, no pin over; 27.5 ps at SS | revb-r28, `signoff run signoff/fdir_top_revb.toml --only slack,clocks,electrical` |
| revision B views and hand-off files | GDS, LEF, Liberty SS/TT/FF, netlist, SPEF, SDC; pin order, spare map | written by `make revb-views` and `make handoff-files`; pin order as revision A's, 19 spare cells marked used | revb-r28 |
| revision B own checks (`make checks-revb`) | pass | scan shift PASS (37 chains), design figures PASS, S1 and S14 banks PASS at SS and FF; flat timing func setup +3.9 ps and hold +3.7 ps at SS, hold +3.0 ps at FF; shift hold -3.2 ps at SS (`tuple_valid` into `s1_kind[0]`) and +3.0 ps at FF | revb-r28 |
| top functional checks (design, bench, coverage, mutants) | pass | 5 passed | `signoff run --only`, ee9b80e (CI) |
| SLVT share of cells | at most 28% | slice 12.17%, top 16.17% routed | slice-r17, top-r39 (`make check-figures-slice`, `check-figures-top`) |
| spare cells, reach | 2% of cell area, 30 um | slice 2.16%, 27.1 um; top 2.22%, 24.6 um routed | slice-r17, top-r39 2232bdf (`make check-figures-slice`, `check-figures-top`) |
| scan chains, shift through the routed netlist | every chain | slice 4 chains, longest 405, PASS; top 37 chains, longest 1,329, PASS | slice-r17, top-r39 (`make check-scan-slice`, `check-scan-top`) |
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
