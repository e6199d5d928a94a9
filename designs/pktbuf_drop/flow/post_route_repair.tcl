# TIMING REPAIR ON THE ROUTED LAYOUT
# Sourced by the flow after detailed routing and its antenna repair. The flow's
# last timing repair works on global-routing estimates, and the dropped block's
# routed layouts read 0.3 to 1.7 ns worse in signoff than that repair's result.
# Here the routed layout is extracted as signoff extracts it (the kit's OpenRCX
# rules, signoff's cut resistances, 1.12 times the capacitance at the slow corner
# and 0.88 times at the fast one), setup and then hold are repaired on those
# parasitics past a margin, and the changed cells are legalised with every
# other cell locked.
#
# The router cannot route the changed nets alone around the others' wires on
# this block: it misreads a wire point that gives its own extension, which it
# writes where a wire ends on an off-grid memory or port pin (DRT-1010), and
# with those 2,330 nets rerouted as well its first pass found 321,903
# violations. So every signal net is routed again, globally with the flow's
# settings and then in detail. The margin was meant to cover what a new route
# moves, but the new route lost the repair at margins of 0.1 and 0.4 ns alike
# (runs/pktbuf_drop/start.md, d11 and d12), so the hook is off by default.

set repair_rules $::env(PKTBUF_RCX_RULES)
set repair_spef $::env(RESULTS_DIR)/5_2_route_repair

# Signoff's cut resistances in ohms a cut, which the kit's rules file lacks.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extracted once: a second extraction in the same session is scaled again.
proc pktbuf_extract {stem} {
  global repair_rules
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $repair_rules
  # The factors are applied one after the other to the same extraction.
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef $stem.slow.spef
  adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
  write_spef $stem.fast.spef
  read_spef -corner slow $stem.slow.spef
  read_spef -corner fast $stem.fast.spef
}

proc pktbuf_report_slack {} {
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
}

set_propagated_clock [all_clocks]
# A changed net is estimated from its pins, and the extraction read after the
# estimates stands for every other net.
estimate_parasitics -placement
pktbuf_extract $repair_spef
pktbuf_report_slack

# Every signal net loses its wires and its global route before the repair, so
# that the global router keeps no routes that the changes would make stale (its
# callbacks crash on them). The parasitics read above stay with every net that
# the repair leaves alone.
set repair_block [ord::get_db_block]
foreach net [$repair_block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
}

# Every placed cell as it stands before the repair
set repair_before [dict create]
foreach inst [$repair_block getInsts] {
  dict set repair_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

log_cmd repair_timing -setup -setup_margin $::env(PKTBUF_POST_ROUTE_SETUP_MARGIN) -repair_tns 100 -verbose
log_cmd repair_timing -hold -hold_margin $::env(PKTBUF_POST_ROUTE_HOLD_MARGIN) -verbose
pktbuf_report_slack

# Only new and resized cells move in legalisation.
set repair_locked {}
foreach inst [$repair_block getInsts] {
  set name [$inst getName]
  if {![dict exists $repair_before $name]} continue
  if {[lindex [dict get $repair_before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend repair_locked $inst
  }
}
detailed_placement
foreach inst $repair_locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set repair_cells 0
foreach inst [$repair_block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $repair_before $name] || [dict get $repair_before $name] ne $now} {
    incr repair_cells
  }
}
set repair_removed 0
foreach name [dict keys $repair_before] {
  if {[$repair_block findInst $name] eq "NULL"} { incr repair_removed }
}
puts "post-route repair: $repair_cells cells new, resized or moved, $repair_removed removed"

# Every signal net is routed again with the flow's settings.
source $::env(FASTROUTE_TCL)
source $::env(PKTBUF_PRE_GLOBAL_ROUTE_TCL)
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt {*}$::env(PKTBUF_GLOBAL_ROUTE_ARGS)

set repair_route_args [list -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt -verbose 1]
append_env_var repair_route_args dbProcessNode -db_process_node 1
append_env_var repair_route_args OR_SEED -or_seed 1
append_env_var repair_route_args OR_K -or_k 1
append_env_var repair_route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var repair_route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var repair_route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var repair_route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var repair_route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
log_cmd detailed_route {*}$repair_route_args
