RTL freeze
==========

The RTL is frozen at its state of commit ``e0e03df`` ("Column carry (S12) between the column merge and the final
merge"), the last commit that changed ``rtl/``, ``designs/`` or ``tb/``. From here on an RTL change needs a reason
from a report, a review finding or a failing test, and its commit names that reason.

Grounds
-------

- The slice is signed off on this RTL: ``signoff run signoff/fdir_slice.toml`` ends in ``SIGNOFF PASS`` on the
  rebuild slice-r14 (runs/slice_r14_rebuild.rst).
- The top's functional checks pass on this RTL, in a sign-off run limited to design, bench, coverage, mutants and
  size (top-r13): 1,190.5 Mpps with host commands running, 14 cycles of lookup latency, 15,568 cells after synthesis.
- RTL coverage (``signoff run --only coverage``): top 99.7% of lines and 98.9% of branches, slice 100% and 100%,
  against 90%. Coverage runs in CI as part of the early sign-off of both levels (``make ci``).
- Mutants caught: top 96.7% of all and 100% of control mutants, slice 100% and 100%.
- The top's open items (``signoff/pending``: the port registers' clock arrival, hold on the tuple inputs, detailed
  routing) arise in the clock tree and the placement. None of them names a cause in the RTL, and none of the runs
  top-r12, top-r13 and top-r14 up to placement asked for an RTL change.

Outlines
--------

Both outlines follow from the RTL only through the slice's size: the top's die is four slices a row, 12 um apart,
10 um from the die edge, with a 60 um spine between the two rows (``flow/fdir_top/config.mk``).

========== ======================= ============================================= ==========================
level      die (um)                core (um)                                     source
========== ======================= ============================================= ==========================
fdir_slice 215.352 x 182.520       (2.160, 2.160) to (213.192, 180.360)          ``flow/fdir_slice/config.mk``
fdir_top   917.408 x 445.040       (1.080, 1.080) to (916.326, 443.880)          floorplan log, top-r14
========== ======================= ============================================= ==========================

Cell counts
-----------

========== ============================ ================================================ ===========
level      after synthesis              in layout                                        run
========== ============================ ================================================ ===========
fdir_slice 6,000 standard cells         9,450 (routed, with clock tree and repair)        slice-r14
fdir_top   15,568 standard cells and    23,062 placed standard cells (before the tree);  top-r14,
           8 slice instances            29,691 after global routing                      top-r13
========== ============================ ================================================ ===========

With eight slices of 9,450 cells and the top's 29,691 the design holds about 105,000 standard cells and 96
``fakeram_256x128`` macros. The requirements estimated 183,000 placed cells from 21,000 a slice; runs/ways.rst records
why no value of ``WAYS`` comes near that estimate at 8,192 filters.
Changes after the freeze
------------------------

``rtl/fdir_ring_handshake.sv``, ``rtl/fdir_registers.sv`` and ``rtl/fdir_ring.sv`` changed in commit ``304c183``
("Ring handshake: the count refresh after a core reset no longer discards field or COMMAND writes"). Reason: a failing
bench case, a core reset that the host cannot see, swept across an insert's field and COMMAND writes; on the frozen
RTL 60 of 85 timings lost a key word, the ENTRY or the COMMAND and still read done (the reset race sweep at the end of
the bench's ``core_reset`` run). The slice's RTL did not change. The top was laid out again on this RTL (top-r37), and
revision B's patches apply to it unchanged.

``rtl/fdir_ring_node.sv`` changed in commit ``76c748b`` ("Ring node: a symbol that arrives at an edge at which the
synchronized ring reset is asserted is not taken"). Reason: a write frame whose byte 8 arrived at the third
``ring_clk`` edge after ``ring_rst_n`` fell, the first at which the node is in reset, still committed to the command
fields (the last step of the bench's ``ring_reset`` run fails on the frozen RTL at that edge). The slice's RTL did
not change. The top was laid out again on this RTL (top-r38), and revision B's patches apply to it unchanged.
