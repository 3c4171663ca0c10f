# fdir: flow-steering exact-match filter

fdir is the receive flow-steering filter of an 800 Gb/s NIC, in ASAP7 at 1.25 GHz. Every core cycle it looks up a
320-bit flow key in a table of 8,192 exact-match filters and returns the filter's queue and ID 14 cycles later. The top
(`fdir_top`) hashes the key with CRC-32 and broadcasts it to eight hardened slices (`fdir_slice`, twelve
`fakeram_256x128` each, 96 in all), merges their answers, and runs the insert/delete engine that a host drives over a
register ring on its own 200 MHz clock.

![Top after routing, run top-r37](runs/img/top_r37_final.png)

The routed top (run top-r37, cells only): eight slices in two rows, north R0 and south MX, with the spine of the top's
logic between them; the dense band at the west end is the S1 and hash banks. The routed slice is pictured in
runs/slice_r11_eco_hold.rst.

## Status

The slice is signed off: `signoff run signoff/fdir_slice.toml` ends in `SIGNOFF PASS` (29 checks) on slice-r17, the
committed flow's rebuild from an empty build folder (runs/top_r37_reset_race.rst), with slice-r15's figures
(runs/slice_r15_spares.rst); its spare reach is 27.1 um.

The top is **not signed off**. Its latest build, top-r37 (runs/top_r37_reset_race.rst, commits 304c183 to 37f40b6),
is laid out on the current RTL, in which the count refresh after a core reset no longer discards field or COMMAND
writes, with the committed flow and its designed trunk for the core clock (design review R34 and R35), from an empty
build folder at the pinned 12 threads. It routes clean (0 violations after 6 passes in 49 minutes), and its whole
sign-off run ended `SIGNOFF OPEN` with 27 checks passed, drc, lvs, routing, crossings and the bench among them. Open: setup (-23.0 ps at SS on 29 endpoints, from the command port's code and the beat
select into the engine's beat lanes and the CRC partials), hold (-1.1 ps at FF on one endpoint, a slice's response
into the top's column register), slew (7 pins, worst 385.2 ps against 320) and the clock slew (127.5 ps at TT against
60, on 25 register pins under leaves of the gated branches). The port skew passes at every corner. The project's own
checks pass on it except flat timing (setup -23.0 ps at SS; hold -8.9 ps at SS and -14.8 ps at FF, from the slices'
responses into the top's column registers): both port banks lie within 30 ps of the mean at SS and FF, and the
revision-B margin is 171.9 ps against 150. Its views and hand-off files were written by this build.

Revision B was made again on routed top-r37 (revb-r26, runs/top_r37_reset_race.rst): its metal-only ECO changed 3
spare cells for the forced miss and 15 for the insert-failed flag (limit 30 each; the flag's clear term now takes a
spare NOR2 and inverter more, because synthesis merged the STATUS write's inverse into the write-rejected logic),
added, moved and resized no cell, and routed every signal net again, clean after 6 passes. Its whole sign-off run
ended in `SIGNOFF FAIL` on its record check alone: revb-r19's recorded cell area, setup slack and wire length lay more than 2% away, and a second run of the checks that make those figures, with `--record`, wrote revb-r26's into runs/signoff.csv. It passed 27 checks, drc among them, the frozen check (base layers, placement, pins, pin order and outline kept from revision A), `equiv`
and `rtl` against revision B's RTL, `crossings` and the bench with the reset race sweep among the passes. Open:
setup -22.3 ps at SS on 28 endpoints and the clock slew (124.6 ps at TT), revision A's, and 15 slew pins, among them
two inputs of the flag's spare logic; hold is met at every corner and the port skew passes. Its own checks (`make
checks-revb`) pass except flat timing (setup -22.3 ps at SS, hold -13.3 ps at FF). Revision B is not signed off
either.

The previous build, top-r35 (runs/top_r33_trunk_route.rst, commit faa036d), was the first with the designed trunk by
default: setup -31.4 ps at SS on 20 endpoints, hold met (+5.2 ps at FF), 10 slew pins, clock slew 75.4 ps at TT on 13
pins.

The release's top, top-r19 (runs/top_r19_route.rst, commit 0c2cfa8), routes clean
(0 violations after 9 passes in 63 minutes at 9 threads). top-r23 rebuilt it from a clean checkout at the pinned 12
threads in 75 minutes and gave the same databases, stage by stage (runs/top_r23_rebuild.rst), so top-r19's figures
are what the flow gave with the tree builder's tree. top-r19's whole sign-off run passed 26 checks, routing, LVS
and DRC among them. Three stayed open: setup (-35.9 ps at SS on 78 endpoints, all from the engine's state to its beat lanes) and
hold (-13.4 ps at FF), slew (4 pins), and the clock tree (port skew 63.6 ps at SS against 40, clock slew 117.6 ps at TT
against 60). The ECO round is off by default. It now repairs the clock tree on the routed database before the data
paths and routes every signal net again (design review R33). Two trials on routed top-r19, top-r20 and top-r22
(runs/top_r20_eco.rst), routed clean in 34 to 37 minutes at 14 threads. On their own extraction, top-r22 had 19
port registers beyond 30 ps of the clock's mean against 278, and a clock slew of 71.7 ps at TT on 3 slice clock pins
against 117.6 ps on 37 pins. Setup got worse (-59.1 ps at SS), because the core reset synchronizer lost its early
launch, so neither trial is taken and no sign-off run has judged them. Against top-r17 the setup miss fell from -95.7 to -35.9 ps and from 511 to 78
endpoints, and the slew misses from 411 to 4 pins; the spare share is met (2.39%).

What changed in the top's flow since top-r17 (runs/top_r19_route.rst; design review R30 to R32): the command fields are
back in the hash bank; the top's wire estimates are calibrated on routed top-r17 against the sign-off's extraction
(signal wires 1.22 times the common capacitance at placement, M6 and the clock wires at their routed values); setup
repair keeps the long-wire repeaters and the resizer repairs slew to 80% of the limit; far clock registers get leaf
buffers of their own and early port twigs get delay copies; the gates between the core reset's synchronizer and
`core_reset`'s driver are placed beside the synchronizer, which took the worst setup path at global route from
-186.5 ps (top-r18) to -49.0 ps. Before that (runs/top_r16_place.rst), the placer's divergence was fixed at its cause:
the banks' regions go after the first placement and the placer goes on without them.

Revision B is written as patches to the frozen RTL and testbench (`eco/revision_b`, `make revb-sources`); its whole
bench, coverage and mutants pass on the patched copy. The release's metal-only ECO, revb-r19 (runs/revb_r19_eco.rst,
commit 349c1b5), on routed top-r19 changed 3 spare cells for the forced miss and 13 for the
insert-failed flag (limit 30 each), added, moved and resized no cell, and routed every signal net again from the
guides, clean after 8 passes. Its whole sign-off run (`signoff/fdir_top_revb.toml`, repeated with the
crossing entry that names the spare flag flop) ended in `SIGNOFF OPEN` with 27 checks passed: the frozen check (base
layers, placement, pins, pin order and outline kept from revision A), `equiv` and `rtl` against revision B's RTL,
`crossings`, `drc` and the cell-change goals among them. It carries revision A's open setup, hold and clock misses and
15 slew pins. Revision B is not signed off either. In the `make signoff` rehearsal (runs/top_r23_rebuild.rst)
revision B's build from top-r23 gave revb-r19's netlist and database byte for byte, and its sign-off run passed 28
checks with the same three rows open; its views and hand-off files are now written by `make revb-views` and `make
handoff-files`, and its own checks by `make checks-revb`.

**Release 1.0 is commit 054c51d**, built and checked by one `make signoff` from an empty build folder of a clean
clone (runs/release_1_0.rst): in 4 h 7 min it rebuilt slice-r15, top-r19 and revb-r19 figure for figure
(slice-r16, top-r25, revb-r25): slice SIGNOFF PASS (29 checks), top SIGNOFF OPEN (27 passed), revision B SIGNOFF
OPEN (28 passed), and the hand-off files equal to the committed ones. The design is not signed off: the top and revision B stay SIGNOFF
OPEN on the rows above, and the own checks fail on the recorded misses. The RTL was frozen then (runs/rtl_freeze.rst); it has changed once
since, in the ring handshake (commit 304c183, laid out as top-r37).
Open items are listed in `signoff/pending` and in the run records in `runs/`.

After the release, the top's flow gained a designed trunk for its core clock (design review R34 and R35,
runs/top_r26_trunk.rst and runs/top_r33_trunk_route.rst). The tree builder's H-tree, whose y splits do nothing on the
917 by 60 um spine, is replaced below the register tree's root by a binary trunk in x to 16 taps, with twigs of at
most 8 leaf buffers. Balanced on the clock-tree stage's estimate alone (top-r32), the trunk routed with its west
half 82 ps late, because its nets detoured around the crowded banks and the early launch's buffer loaded its first
edge. The clock nets above the leaves now route on M5 to M7, the early launch hangs on the root's net through a delay
chain beside its register, and after the clock-tree stage the database is routed globally once and the taps and the
latency are corrected on that route (`flow/fdir_top/trunk_balance.tcl`). Routed (top-r35), the core clock's
registers spread with a standard deviation of 18.6 ps against 43.4 ps on the release's top, and the trunk became
the default. A further trial, top-r36, split the wide leaf nets (clock slew misses 13 to 1 pins) and repaired with
larger margins at global route (setup -15.4 ps), but missed hold at FF by 9.4 ps, judged by the sign-off's timing
checks; the split is committed off and the margins are not committed.

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| lookup rate with host commands running | at least 1,190 Mpps | 1,190.5 Mpps | bench `workload`, 304c183 (CI) |
| lookup latency, fixed | at most 16 cycles | 14 cycles | bench `workload`, 304c183 (CI) |
| filters, SRAM macros | 8,192, 96 | 8,192, 96 | RTL, `WAYS` = 2 |
| placed cells | about 105,000 planned (first estimate 183,000) | slice 9,450 (75,600 for eight); top 31,481 routed (top-r19, without fill and taps) | slice-r15 11a92b2, top-r19 0c2cfa8 |
| slice utilization at start | 48% | 48.41% | `make check-figures-slice`, slice-r15 11a92b2 |
| slice setup at SS / hold at FF, sign-off | 0 ps | +6.5 / +15.9 ps | slice-r15 11a92b2; slice-r17 the same |
| slice port skew at SS / clock slew at TT | 40 ps / 60 ps | 38.6 / 33.9 ps | slice-r15 11a92b2 (slice-r17: SIGNOFF PASS) |
| slice IR drop / power on the workload | 1.0% | 0.48% (slice-r14) / 54.6 mW (estimate: SRAM power from Liberty) | slice-r14 and slice-r15 |
| top run time, synthesis to GDS | fit a session (aim: 3 h at 14 threads) | 75 min at 12 threads from a clean checkout: placement 59 s, clock tree 8 min 30 s, global route 12 min 25 s, detailed route 42 min (78 min of placement and 5 h of detailed route on top-r14) | top-r23 21f2d30 |
| `make signoff` from an empty build folder | fit a session (aim: 6 h) | 4 h 7 min; slice PASS, top and revision B OPEN, figures as slice-r15, top-r19, revb-r19 | release 1.0, 054c51d (runs/release_1_0.rst) |
| top setup at SS, sign-off | 0 ps | -23.0 ps, 29 endpoints (command port and beat select to the beat lanes and CRC partials); top-r35: -31.4 ps, 20 endpoints | top-r37 89dae9d, whole sign-off run |
| top hold at FF / in shift mode, sign-off | 0 ps | -1.1 ps / -1.1 ps, 1 endpoint (a slice's response into column_hit[2]); top-r35: +5.2 ps | top-r37 89dae9d, whole sign-off run |
| top slew and capacitance at SS, sign-off | Liberty and SDC limits | 7 slew pins (worst 385.2 ps against 320), no capacitance pin; top-r35: 10 pins | top-r37 89dae9d, whole sign-off run |
| top detailed-route violations; routing and LVS checks | 0 | 0 after 6 passes in 49 min at 12 threads; routing and lvs pass | top-r37 89dae9d |
| top DRC deck, sign-off | 0 | 0 judged markers (deck on 828 of 4,140 windows, 37 min at `-j 12`) | top-r35 faa036d, whole sign-off run |
| flat timing, func SS setup / hold, FF hold; shift hold SS / FF | 0 ps | -23.0 / -8.9 / -14.8 ps; -8.9 / -14.8 ps (hold at the top's column registers, from the slices' responses) | top-r37 with slice-r17 (`make check-flat-timing`) |
| top global-route overflow | 0 | 0, with a quarter of the tracks kept (13.0% used) | top-r37 89dae9d |
| S1 and S14 banks from the mean clock arrival | 30 ps | routed, at SS: S1 -16.6 to +22.8 ps, S14 -7.9 to +0.7 ps; at FF: -8.7 to +26.3, -16.0 to -9.0 ps; the sign-off's port skew passes; top-r19: S1 up to +63.6 ps | top-r37 89dae9d (`make check-port-banks`) |
| top clock slew at TT | 60 ps | 127.5 ps, 25 of 5,826 pins over (top-r35: 75.4 ps, 13 pins) | top-r37 89dae9d, whole sign-off run |
| revision-B setup margin on the S14 endpoints | 150 ps | 171.9 ps routed (top-r35: 205.3 ps) | top-r37 89dae9d (`make check-revision-b`) |
| revision B bench, coverage, mutants | pass | 5 passed (bench 16 of 16) | `signoff run signoff/fdir_top_revb.toml --only ...`, 304c183 (CI) |
| revision-B ECO gates per change; cells added, moved, resized | at most 30; none | forced miss 3, insert-failed flag 15; none (sign-off goals) | revb-r26 37f40b6, whole sign-off run |
| revision B kept from revision A: base layers, placement, pins, pin order, outline | kept | `frozen` 5 of 5 passed; `equiv` and `rtl` against revision B's RTL pass | revb-r26 37f40b6, whole sign-off run |
| revision B setup at SS / hold at FF, slew pins | 0 ps / 0 ps / 0 | -22.3 ps / met, 15 slew pins (revision A's tree and misses carry over, with two inputs of the flag's spare logic) | revb-r26 37f40b6, whole sign-off run |
| revision B views and hand-off files | GDS, LEF, Liberty SS/TT/FF, netlist, SPEF, SDC; pin order, spare map | written by `make revb-views` and `make handoff-files`; pin order as revision A's, 18 spare cells marked used | revb-r26 37f40b6 |
| revision B own checks (`make checks-revb`) | pass | scan shift PASS (37 chains), design figures PASS, S1 and S14 banks PASS at SS and FF; flat timing func setup -22.3 ps at SS, hold -6.4 ps at SS and -13.3 ps at FF, shift hold the same | revb-r26 37f40b6 |
| top functional checks (design, bench, coverage, mutants) | pass | 5 passed | `signoff run --only`, 304c183 (CI) |
| SLVT share of cells | at most 28% | slice 12.17%, top 16.05% routed | slice-r17, top-r37 (`make check-figures-slice`, `check-figures-top`) |
| spare cells, reach | 2% of cell area, 30 um | slice 2.16%, 27.1 um; top 2.29%, 24.3 um routed | slice-r17, top-r37 89dae9d (`make check-figures-slice`, `check-figures-top`) |
| scan chains, shift through the routed netlist | every chain | slice 4 chains, longest 405, PASS; top 37 chains, longest 1,329, PASS | slice-r17, top-r37 (`make check-scan-slice`, `check-scan-top`) |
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
Thread counts are pinned, so that a run repeats exactly (top-r23 showed no dependence on them so far): the slice builds at 8 threads, the top at 12
(`TOP_CORES`) and revision B's ECO at 9 (`REVB_CORES`). In the rehearsal of top-r23
(runs/top_r23_rebuild.rst), a clean checkout built the top in 75 minutes at 12 threads; with the build stamps then
current, `make signoff` took 2 h 5 min: the slice's sign-off run 4 minutes, revision A's 75 minutes at `-j 6` beside
revision B's build (74 minutes, its ECO's route 63 of them), revision B's 37 minutes at `-j 12` beside revision A's
own checks (10 minutes), and revision B's own checks 9 minutes. From an empty build folder, the release run of
`make signoff` took 4 h 7 min (runs/release_1_0.rst): the slice 53 minutes, the top 1 h 28 min beside the slice's
sign-off run, revision A's sign-off run 63 minutes beside revision B's build (63 minutes), revision B's 34 minutes
beside revision A's own checks (8 minutes), and revision B's own checks 9 minutes.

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
