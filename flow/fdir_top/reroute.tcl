# DETAILED ROUTE AGAIN, EVERY SIGNAL NET
# An ECO on the routed top routes every signal net again from the global route's guides, as the flow's own detailed
# route does; the cells stay where they are. Routing only the changed nets around the kept wires did not converge:
# on top-r17 revision B's router left 430 violations after seven passes (411 of them spacing between clock-gate nets
# and the supply rails near the changed cells, where no net had a guide to be routed again along), and before that
# it had stopped twice on DRT-1231 (a pin without an access point) on column_result[71]/SI, a net that the changes
# did not touch; on top-r19 the ECO round's router stopped in its first pass on DRT-1231 at u_crc32.partial[234]/SE,
# also untouched. Should DRT-1231 still occur, the route starts again, up to ECO_ACCESS_RETRIES times (4 by default):
# the pin's net is then one that the global router left without a guide, and it gets one from a new global route of
# that net. The caller has ended the incremental global route. Returns the number of nets routed again.
proc ::route_every_net_again {block drc_report label} {
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  puts "$label: $rerouted signal nets routed again"
  # The flow's detailed-route settings (its detail_route.tcl), without antenna repair, which would add cells.
  set options {}
  foreach {variable option} {dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k
      VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
      DISABLE_VIA_GEN -disable_via_gen REPAIR_PDN_VIA_LAYER -repair_pdn_vias} {
    append_env_var options $variable $option [expr {$variable ne "DISABLE_VIA_GEN"}]
  }
  if {[info exists ::env(ECO_DRT_PASSES)] && $::env(ECO_DRT_PASSES) ne ""} {
    lappend options -droute_end_iter $::env(ECO_DRT_PASSES)
  }
  set retries [expr {[info exists ::env(ECO_ACCESS_RETRIES)] ? $::env(ECO_ACCESS_RETRIES) : 4}]
  for {set attempt 0} {1} {incr attempt} {
    # The router's messages are copied to a string too, to read the pin that DRT-1231 names.
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report {*}$options -verbose 1} error]
    set messages [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {$attempt >= $retries || ![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $messages -> owner pin]} {
      error $error
    }
    set inst [$block findInst $owner]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
      error "$label: DRT-1231 names $owner/$pin, which has no net: $error"
    }
    set net [[$inst findITerm $pin] getNet]
    global_route -start_incremental
    $net clearGuides
    [$inst findITerm $pin] disconnect
    [$inst findITerm $pin] connect $net
    global_route -end_incremental
    puts "$label: DRT-1231 on $owner/$pin, net [$net getName] routed globally again"
  }
  puts "$label: [detailed_route_num_drvs] routing violations left"
  return $rerouted
}
