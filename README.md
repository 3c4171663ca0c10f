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
(run slice-r14). The top is **not signed off**. Its current build, top-r14 (runs/top_r14_route.rst), is routed and
has its GDS and views, but dirty: the detailed route, capped at 16 passes, left 170 violations, 152 of them in one
10 um tile at the hash bank's east edge, where the CRC's partial registers and the S3 row registers stack against the
bank's edge. Its whole sign-off run has ended (1 hour 34 minutes at `-j 12`) and wrote the top's rows of
`runs/signoff.csv`; every miss is open in `signoff/pending`: setup -54.3 ps at SS on the final merge (the capture
clock 148 ps early), hold -18.8 ps at FF on the tuple inputs and -47.9 ps in shift mode, 18 slew misses, clock slew
at TT, the router's shorts in `lvs` and `routing`, and 22 markers of the DRC deck, all in that tile. The top's ECO
round is off (`TOP_ECO_ROUNDS` = 0). Its router now reroutes only the nets that the round touches; its second trial on
top-r14 (runs/top_r14e_eco.rst) met hold at SS and FF and took setup at SS from -54.3 to -31.7 ps on the flow's
timing, but left 395 router markers; no sign-off run has judged it, and the round stays off until one has. The
scan shift passes through
all 37 chains of the routed netlists; flat timing across the hierarchy, the revision-B margin (116.1 ps against 150)
and the S1 and S14 banks at SS (up to 35.6 ps from the mean against 30) miss. The RTL is frozen
(runs/rtl_freeze.rst). Open items are listed in `signoff/pending` and in the run records in `runs/`.

| target (specification) | limit | measured | run |
|---|---|---|---|
| lookup rate with host commands running | at least 1,190 Mpps | 1,190.5 Mpps | bench `workload` |
| lookup latency, fixed | at most 16 cycles | 14 cycles | bench `workload` |
| filters, SRAM macros | 8,192, 96 | 8,192, 96 | RTL, `WAYS` = 2 |
| placed cells | about 105,000 planned (first estimate 183,000) | slice 9,450 (75,600 for eight); top 23,062 standard cells placed, 29,101 routed (flow's count) | slice-r14, top-r14 |
| slice utilization at start | 48% | 48.41% | `make check-figures-slice`, slice-r14 |
| slice setup at SS / hold at FF, sign-off | 0 ps | +7.1 / +12.7 ps | slice-r14 |
| slice port skew at SS | 40 ps | 38.7 ps | slice-r14 |
| slice IR drop / power on the workload | 1.0% | 0.48% / 54.6 mW (estimate: SRAM power from Liberty) | slice-r14 |
| top setup at SS, sign-off | 0 ps | -54.3 ps (final merge; +0.1 ps after global routing, flow's estimate) | top-r14, whole run |
| top hold at FF / in shift mode at SS, sign-off | 0 ps | -18.8 ps (tuple input to `s1_kind[0]`) / -47.9 ps | top-r14, whole run |
| top detailed-route violations | 0 | 170 after 16 passes (152 in one 10 um tile) | top-r14 |
| top DRC deck, sign-off | 0 | 22 markers in 5 rules on 828 of 4,140 windows, all at x 130-133, y 223-232 um | top-r14, whole run |
| flat timing, func SS setup / hold, FF hold | 0 ps | -54.3 / -24.7 / -37.1 ps | top-r14 with slice-r14 (`make check-flat-timing`) |
| top global-route overflow | 0 | 0 (8.9% of tracks) | top-r14 |
| S1 and S14 banks from the mean clock arrival | 30 ps | routed: S1 -4.0 to +35.6 ps and S14 -30.3 to -23.7 ps at SS (missed); S1 -9.8 to +27.1 ps, S14 -19.9 to -15.2 ps at FF | top-r14 (`make check-port-banks`) |
| revision-B setup margin on the S14 endpoints | 150 ps | 116.1 ps routed (missed; 150.9 ps on the clock-built database), spare 1.5 um from the hit select | top-r14 (`make check-revision-b`) |
| top functional checks (design, bench, coverage, mutants, size) | pass | 5 passed | `signoff run --only`, top-r13 |
| SLVT share of cells | at most 28% | slice 12.31%, top 12.59% routed | slice-r14, top-r14 (`make check-figures-slice`, `check-figures-top`) |
| spare cells, reach | 2% of cell area, 30 um | slice 2.16%, 33.1 um (missed, see `signoff/pending`); top 2.22%, 28.1 um routed | slice-r14, top-r14 (`make check-figures-slice`, `check-figures-top`) |
| scan chains, shift through the routed netlist | every chain | slice 4 chains, longest 405, PASS; top 37 chains, longest 1,323, PASS | slice-r14, top-r14 (`make check-scan-slice`, `check-scan-top`) |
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
sign-off's clock check holds only to 40 ps). On 8 threads the slice takes about 2 hours to its views and its sign-off
run 16 minutes. The top took 78 minutes in global placement, 15 minutes for the clock tree, 20 for global routing,
and 4 hours 57 minutes for its 16 detailed-route passes at 14 threads (top-r14); the final stage and views 17 minutes.
Its whole sign-off run took 1 hour 34 minutes at `-j 12`, `drc` 80 minutes of it (top-r14). Each stage is stamped with a hash of its inputs,
so a rerun starts from the first stage whose inputs changed, for example `make top-route`. The hand-off views (LEF, Liberty at SS, TT and FF, GDS, netlist, SPEF and the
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
