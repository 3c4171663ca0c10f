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

The slice is signed off: `signoff run signoff/fdir_slice.toml` ends in `SIGNOFF PASS` (28 checks) on the committed
flow's rebuild slice-r15 (runs/slice_r15_spares.rst), whose spare reach is now 27.1 um.

The top is **not signed off**. Its latest build, top-r17 (runs/top_r17_route.rst, commit 0df53c8), routes clean: the
detailed router reached 0 violations after 8 passes in 53 minutes at 9 threads (top-r14 left 170 after 16 passes in almost 5 hours), and a
sign-off run with every check but `drc` passed 23 checks, routing and LVS among them. Setup (-95.7 ps at SS, 511
endpoints in the west end), hold at FF (-25.5 ps), slew (411 pins) and the clock tree (the S14 bank 65.3 ps early and
the S1 bank 42.8 ps late against the mean, clock slew 139.9 ps at TT) stay open and the ECO round is off. The DRC
deck found nothing in a run of its own (`--only drc`, 41 minutes). Routing, LVS and DRC are clean.

What changed in the top's flow (runs/top_r16_place.rst): the placer stopped on a divergence in every run because it
counts the banks' regions as full for the logic between the banked registers, which its wires pull into them; the
regions now go after the first placement and the placer goes on without them, which took the densest 10 um tile from
0.86 to 0.73. The placer runs without its timing mode. Column 0's request bank was widened from 41 to 71 um and the
command fields got a bank of their own. The global route keeps a quarter of the tracks again. The clock-tree stage
finds stray leaves and far registers behind clock-net repeaters, and launches the core reset's synchronizer early
(specification, Clocking; design review R28 and R29).

Revision B is written as patches to the frozen RTL and testbench (`eco/revision_b`, `make revb-sources`); its whole
bench, coverage and mutants pass on the patched copy. Its metal-only ECO script ran on routed top-r17 for the first
time (runs/revb_r17_eco.rst): 3 spare cells for the forced miss and 13 for the flag, 36 nets routed again, but the
detailed router stopped in its third pass on a pin that lost its access point (DRT-1231), so revision B has no routed
database, views or sign-off run yet (`signoff/fdir_top_revb.toml`). The RTL is frozen (runs/rtl_freeze.rst). Open items
are listed in `signoff/pending` and in the run records in `runs/`.

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| lookup rate with host commands running | at least 1,190 Mpps | 1,190.5 Mpps | bench `workload`, f5c4cf8 (CI) |
| lookup latency, fixed | at most 16 cycles | 14 cycles | bench `workload`, f5c4cf8 (CI) |
| filters, SRAM macros | 8,192, 96 | 8,192, 96 | RTL, `WAYS` = 2 |
| placed cells | about 105,000 planned (first estimate 183,000) | slice 9,450 (75,600 for eight); top 28,848 routed (top-r17, sign-off's count) | slice-r15 11a92b2, top-r17 0df53c8 |
| slice utilization at start | 48% | 48.41% | `make check-figures-slice`, slice-r15 11a92b2 |
| slice setup at SS / hold at FF, sign-off | 0 ps | +6.5 / +15.9 ps | slice-r15 11a92b2 |
| slice port skew at SS / clock slew at TT | 40 ps / 60 ps | 38.6 / 33.9 ps | slice-r15 11a92b2 |
| slice IR drop / power on the workload | 1.0% | 0.48% (slice-r14) / 54.6 mW (estimate: SRAM power from Liberty) | slice-r14 and slice-r15 |
| top global placement time | fit a session | 2 minutes, and synthesis to GDS in about 1 h 40 min (78 min of placement and 5 h of detailed route on top-r14) | top-r17 0df53c8 |
| top setup at SS, sign-off | 0 ps | -95.7 ps, 511 endpoints (engine state to beat lanes, S1 lanes to CRC partials) | top-r17 0df53c8, sign-off without drc |
| top hold at FF / in shift mode, sign-off | 0 ps | -25.5 ps (tuple input to `tuple_lanes_s1[24]`) / the same in shift mode (worst at FF) | top-r17 0df53c8, sign-off without drc |
| top slew and capacitance at SS, sign-off | Liberty and SDC limits | 411 slew pins (worst 658 ps against 320), 3 capacitance pins | top-r17 0df53c8, sign-off without drc |
| top detailed-route violations; routing and LVS checks | 0 | 0 after 8 passes in 53 min; routing and lvs pass | top-r17 0df53c8 |
| top DRC deck, sign-off | 0 | 0 judged markers (deck on 828 of 4,140 windows, 41 min at 10 cores) | top-r17 0df53c8, `signoff run --only drc` |
| flat timing, func SS setup / hold, FF hold; shift hold SS / FF | 0 ps | -95.9 / -17.9 / -53.2 ps; -42.5 / -47.5 ps | top-r17 with slice-r15 (`make check-flat-timing`) |
| top global-route overflow | 0 | 0, with a quarter of the tracks kept (13.0% used) | top-r17 0df53c8 |
| S1 and S14 banks from the mean clock arrival | 30 ps | routed, at SS: S1 -27.1 to +42.8 ps, S14 -65.3 to -53.7 ps (both missed); sign-off's port skew 65.3 ps against its 40 | top-r17 0df53c8 (`make check-port-banks-slow`) |
| top clock slew at TT | 60 ps | 139.9 ps, 67 of 5,744 pins over | top-r17 0df53c8, sign-off without drc |
| revision-B setup margin on the S14 endpoints | 150 ps | 127.5 ps routed (missed) | top-r17 0df53c8 (`make check-revision-b`) |
| revision B bench, coverage, mutants | pass | 5 passed (bench 16 of 16) | `signoff run signoff/fdir_top_revb.toml --only ...`, f5c4cf8 (CI) |
| top functional checks (design, bench, coverage, mutants) | pass | 5 passed | `signoff run --only`, f5c4cf8 (CI) |
| SLVT share of cells | at most 28% | slice 12.17%, top 21.47% routed | slice-r15, top-r17 (`make check-figures-slice`, `check-figures-top`) |
| spare cells, reach | 2% of cell area, 30 um | slice 2.16%, 27.1 um; top 1.58% (missed: sized before repair grew the area), 26.6 um routed | slice-r15 11a92b2, top-r17 0df53c8 (`make check-figures-slice`, `check-figures-top`) |
| scan chains, shift through the routed netlist | every chain | slice 4 chains, longest 405, PASS; top 37 chains, longest 1,323, PASS | slice-r15, top-r14 (`make check-scan-slice`, `check-scan-top`) |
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

`make signoff` rebuilds both levels from the sources to GDS and views (`make slice-gds`, then `make top-gds` on the
slice's views), runs the whole `signoff run` on each level and then the project's own checks (`make checks`: scan
shift through every chain of the routed netlists, flat timing across the hierarchy in both modes at SS and FF, the
design figures, the revision-B margin and the S1 and S14 banks' arrival against the specification's 30 ps, which the
sign-off's clock check holds only to 40 ps). At 8 threads the slice takes about 50 minutes from synthesis to its views
and its sign-off run 10 minutes at `-j 4` (slice-r15). The top takes about 6 minutes from synthesis to the legal
placement, 8 for the clock tree and 16 for global routing at 12 threads (top-r15); its detailed route took 4 hours 57
minutes for 16 passes at 14 threads on top-r14, and top-r15's did not finish in its session. Its whole sign-off run
took 1 hour 34 minutes at `-j 12`, `drc` 80 minutes of it (top-r14). Each stage is stamped with a hash of its inputs,
so a rerun starts from the first stage whose inputs changed, for example `make top-route`. The hand-off views (LEF,
Liberty at SS, TT and FF, GDS, netlist, SPEF and the SDC of each mode) are written to `build/fdir_slice/views` and
`build/fdir_top/views`, and `make handoff-files` writes each level's pin order and spare-cell map into `handoff/` from
its routed database (`make views` runs all of it).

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
