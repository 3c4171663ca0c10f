# The top's wire parasitics for estimates: the layers' values as for the slice (flow/common/set_rc.tcl), with the
# placement-stage wire values set from the routed top-r17, extracted by the sign-off's rules at SS.
source [file join [file dirname [info script]] .. common set_rc.tcl]

# M6. On top-r17's 444 signal nets with more than 85% of their length on M6, the extracted wires had 0.215 fF and
# 14.5 ohm per micron, against 0.176 fF and 11.9 ohm in the common values; M2 to M5 were within 12% of them, and
# below them on M2, M3 and M5. The long nets of the top run on M6, so the global route's estimates and the repair
# at that stage take M6's values from the routed top.
set_layer_rc -layer M6 -resistance 1.45E-02 -capacitance 2.15E-01

# Signal wires. Over the 17,784 signal nets of top-r17 whose estimated wire capacitance exceeds 2 fF, the extracted
# wire capacitance was 1.22 times the placement estimate (medians 1.20 to 1.31 from short to long nets): the routes
# run about 15% longer than the Steiner trees, on layers of about 5% more capacitance per micron than the average.
# The setup repair after the clock tree therefore saw paths shorter than the global router gave them (top-r17:
# -43.4 ps after the tree, -236.7 ps at global route before its repair), and the resizer sized drivers for four
# fifths of their load. The resistance per micron is left as it is: the long nets go up to M4 to M6, whose
# resistance is below the estimate's.
set_wire_rc -signal -resistance 3.23151E-02 -capacitance [expr {1.73323E-01 * 1.22}]

# Clock wires. The common setting estimates them on M5 (19 ohm/um), but on top-r17 the router took 54% of the leaf
# nets' 17,423 um on M2 and 23% on M3, since the registers' clock pins lie on M1 and the leaves are short: with vias,
# the leaf nets had 49.2 ohm and 0.177 fF per micron. The clock tree and the balancing of the port registers after it
# were judged with a third of the resistance that they got, and after routing the result registers arrived up to
# 65.3 ps before the mean at SS, against up to 10.5 ps before it in the estimate.
set_wire_rc -clock -resistance 4.92E-02 -capacitance 1.77E-01
