# TIMING REPAIR ON THE ROUTED LAYOUT
# Sourced by the flow after detailed routing and its antenna repair
# (POST_DETAIL_ROUTE_TCL). The flow sources a hook inside a procedure, so what
# the procedures below share is global.
#
# The flow's last timing repair works on global-routing estimates, and the
# routed layouts of the full block and the drop read worse in signoff than that
# repair's result. Each round here:
#
# 1. writes the routed layout as DEF and extracts it as signoff extracts it
#    (the kit's OpenRCX rules, signoff's cut resistances, 1.12 times the
#    capacitance at the slow corner and 0.88 times at the fast one), and stops
#    if setup and hold are met on that extraction;
# 2. repairs setup and then hold on those parasitics past a margin, and
#    legalises the changed cells with every other cell locked;
# 3. routes again only the nets that the repair changed (new, joined to other
#    pins, or on a cell that is new, resized or moved) and the held nets whose
#    wires on Metal1 or Metal2 pass within 0.5 um of such a cell, each other
#    net held in its own wires as a special net, by the driver's reroute in a
#    session of its own; a net under a marker that the reroute leaves is routed
#    again with them, in up to three passes;
# 4. makes the routed database from the LEFs and the repaired DEF in a session
#    of its own, joins every cell's supply pins to the nets that they had here,
#    carries over the block's global connection rules for the cells that later
#    steps add, writes the flow's antenna report, and starts the next round on
#    it in a session of the flow's setup, up to PKTBUF_POST_ROUTE_ROUNDS.
#
# Routing every signal net again, as the hook's first form did, lost the repair
# to the new route (runs/pktbuf_drop/start.md, d11 and d12). The router's own
# incremental mode could not route the changed nets alone around the others'
# wires on this block: it misreads a wire point that gives its own extension
# (DRT-1010). The driver holds those wires as boxes instead. The repair's
# estimate of the nets that it changes is optimistic, so one round ends short
# of what it reached on its extraction (d13 to d15), and the next round starts
# from the routed result.

set ::repair_script [file normalize [info script]]
set ::repair_home [file normalize [file join [file dirname $::repair_script] .. .. ..]]
set ::env(LIHIR_HOME) $::repair_home
foreach file {config.tcl checks.tcl reroute.tcl} {
  source [file join $::repair_home driver $file]
}
set ::lihir::config [dict create tech_lef $::env(TECH_LEF) cell_lefs $::env(SC_LEF) \
  macro_lefs [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : {}}] threads $::env(NUM_CORES)]

# Each round after the first runs in a session of its own, which the round
# before starts on the database that it wrote (::repair_round gives its
# number). The first writes the routed database before the repair, from which
# the hook can be run again without routing again (`make run` with a script
# that loads it, sets ::repair_rerun and sources this file).
if {![info exists ::repair_round]} {
  set ::repair_round 1
}
set ::repair_rounds $::env(PKTBUF_POST_ROUTE_ROUNDS)
if {$::repair_round == 1 && ![info exists ::repair_rerun]} {
  write_db $::env(RESULTS_DIR)/5_2_route_unrepaired.odb
}
if {$::repair_round == 1} {
  file delete -force $::env(RESULTS_DIR)/post_route_repair
}
set ::repair_dir $::env(RESULTS_DIR)/post_route_repair/round$::repair_round
file mkdir $::repair_dir
set ::repair_rules $::env(PKTBUF_RCX_RULES)

# Signoff's cut resistances in ohms a cut, which the kit's rules file lacks.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extracted once: a second extraction in the same session is scaled again.
proc pktbuf_extract {stem} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::repair_rules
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

# The pins of a NETS statement, as sorted "instance pin" pairs
proc pktbuf_connections {statement} {
  set head $statement
  if {[regexp -indices {\s\+\s} $statement where]} {
    set head [string range $statement 0 [lindex $where 0]]
  }
  set pins {}
  foreach {match inst pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $head] {
    lappend pins [list $inst $pin]
  }
  return [lsort $pins]
}

# The text of a DEF whose NETS statements of the listed nets are replaced by
# those of another DEF, with that DEF's via definitions that it lacks. The
# pieces are joined once, since a replacement at a time copies the whole text.
proc pktbuf_take_nets {path from nets out} {
  set text [lihir::read_text $path]
  set other [lihir::read_text $from]
  set own [lihir::net_statements $text]
  set theirs [lihir::net_statements $other]
  set pieces {}
  set at 0
  set taken 0
  dict for {name entry} $own {
    if {![dict exists $nets $name]} continue
    if {![dict exists $theirs $name]} {
      lihir::fail "post-route repair: the net $name is missing from $from"
    }
    lassign $entry first last
    lappend pieces [string range $text $at [expr {$first - 1}]] [lindex [dict get $theirs $name] 2]
    set at [expr {$last + 1}]
    incr taken
  }
  if {$taken != [dict size $nets]} {
    lihir::fail "post-route repair: [expr {[dict size $nets] - $taken}] listed nets are missing from $path"
  }
  lappend pieces [string range $text $at end]
  set text [join $pieces ""]
  set known [lihir::via_definitions $text]
  set missing {}
  dict for {via definition} [lihir::via_definitions $other] {
    if {![dict exists $known $via]} {
      lappend missing $definition
    }
  }
  if {[llength $missing]} {
    set text [lihir::add_vias $text $missing]
  }
  lihir::write_text $out $text
}

# The nets of a DEF with wires on Metal1 or Metal2, or cuts of Via1 or Via2,
# within a bloat of any of the boxes {xlo ylo xhi yhi} (database units): the
# held nets that would block the pins of new and moved cells. Run in a session
# of its own, which loads the DEF; written one name a line.
proc pktbuf_held_near {def boxes bloat out} {
  lihir::load_def $def
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set bin 20000
  set bins [dict create]
  foreach box $boxes {
    lassign $box xlo ylo xhi yhi
    set box [list [expr {$xlo - $bloat}] [expr {$ylo - $bloat}] [expr {$xhi + $bloat}] [expr {$yhi + $bloat}]]
    for {set i [expr {[lindex $box 0] / $bin}]} {$i <= [lindex $box 2] / $bin} {incr i} {
      for {set j [expr {[lindex $box 1] / $bin}]} {$j <= [lindex $box 3] / $bin} {incr j} {
        dict lappend bins "$i $j" $box
      }
    }
  }
  set low [dict create]
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set near 0
    foreach shape [lihir::wire_shapes [$net getWire]] {
      if {[lindex $shape 0] eq "rect"} {
        lassign $shape - layer xlo ylo xhi yhi
        if {$layer ni {Metal1 Metal2}} continue
      } else {
        lassign $shape - kind name x y
        if {![dict exists $low $name]} {
          set via [expr {$kind eq "tech" ? [$tech findVia $name] : [$block findVia $name]}]
          dict set low $name [expr {[[$via getBottomLayer] getName] in {Metal1 Metal2}}]
        }
        if {![dict get $low $name]} continue
        lassign [list $x $y $x $y] xlo ylo xhi yhi
      }
      for {set i [expr {$xlo / $bin}]} {$i <= $xhi / $bin && !$near} {incr i} {
        for {set j [expr {$ylo / $bin}]} {$j <= $yhi / $bin && !$near} {incr j} {
          if {![dict exists $bins "$i $j"]} continue
          foreach box [dict get $bins "$i $j"] {
            if {[lihir::boxes_touch [list $xlo $ylo $xhi $yhi] $box]} {
              set near 1
              break
            }
          }
        }
      }
      if {$near} break
    }
    if {$near} {
      lappend found [$net getName]
    }
  }
  lihir::write_text $out [join [concat $found {""}] \n]
}

write_def $::repair_dir/routed.def

set_propagated_clock [all_clocks]
# A changed net is estimated from its pins, and the extraction read after the
# estimates stands for every other net.
estimate_parasitics -placement
pktbuf_extract $::repair_dir/routed
pktbuf_report_slack

# A layout that meets setup and hold on its extraction is left as it is: the
# first round returns to the flow, a later one ends its session, the round
# before having written the database.
set ::repair_setup [sta::worst_slack -max]
set ::repair_hold [sta::worst_slack -min]
puts "post-route repair: round $::repair_round of at most $::repair_rounds, setup WNS $::repair_setup ns, hold WNS $::repair_hold ns"
if {$::repair_setup >= 0 && $::repair_hold >= 0} {
  puts "post-route repair: setup and hold are met, nothing to repair"
  if {$::repair_round == 1} {
    return
  }
  exit 0
}

# Every signal net loses its wires and its global route before the repair, so
# that the global router keeps no routes that the changes would make stale (its
# callbacks crash on them). The parasitics read above stay with every net that
# the repair leaves alone, and the wires come back from routed.def.
set ::repair_block [ord::get_db_block]
foreach net [$::repair_block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
}

# Every placed cell as it stands before the repair
set ::repair_before [dict create]
foreach inst [$::repair_block getInsts] {
  dict set ::repair_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set ::repair_setup_args [expr {[info exists ::env(PKTBUF_POST_ROUTE_SETUP_ARGS)] ? $::env(PKTBUF_POST_ROUTE_SETUP_ARGS) : {}}]
log_cmd repair_timing -setup -setup_margin $::env(PKTBUF_POST_ROUTE_SETUP_MARGIN) -repair_tns 100 -verbose {*}$::repair_setup_args
log_cmd repair_timing -hold -hold_margin $::env(PKTBUF_POST_ROUTE_HOLD_MARGIN) -verbose
pktbuf_report_slack

# Only new and resized cells move in legalisation.
set ::repair_locked {}
foreach inst [$::repair_block getInsts] {
  set name [$inst getName]
  if {![dict exists $::repair_before $name]} continue
  if {[lindex [dict get $::repair_before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend ::repair_locked $inst
  }
}
# A later round whose changes find no legal site ends the rounds, and the
# database that the round before wrote stands. The first round has no such
# database, because it runs in the flow's own session.
if {[catch {detailed_placement} message]} {
  if {$::repair_round == 1} {
    lihir::fail "post-route repair: round 1 could not legalise its changes: $message"
  }
  puts "post-route repair: round $::repair_round could not legalise its changes ($message), so the layout of round [expr {$::repair_round - 1}] stands"
  exit 0
}
foreach inst $::repair_locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Cells that are new, resized, turned or moved, by DEF name
set ::repair_cells [dict create]
foreach inst [$::repair_block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $::repair_before $name] || [dict get $::repair_before $name] ne $now} {
    dict set ::repair_cells $name 1
  }
}
set ::repair_removed 0
foreach name [dict keys $::repair_before] {
  if {[$::repair_block findInst $name] eq "NULL"} { incr ::repair_removed }
}
puts "post-route repair: [dict size $::repair_cells] cells new, resized or moved, $::repair_removed removed"
write_def $::repair_dir/repaired.def

# The nets to route again, and the others, which keep their routed statements.
# A DEF escapes some characters of a name, so cells are compared as the
# statements name them.
set ::repair_plain_cells [dict create]
foreach name [dict keys $::repair_cells] {
  dict set ::repair_plain_cells [string map {\\ ""} $name] 1
}
set ::repair_routed [lihir::net_statements [lihir::read_text $::repair_dir/routed.def]]
set ::repair_new [lihir::net_statements [lihir::read_text $::repair_dir/repaired.def]]
# Supply and special nets keep the statements that this session wrote: they
# are neither held nor routed again, and a removed cell leaves their pin lists.
set ::repair_supplies [dict create]
foreach net [$::repair_block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    dict set ::repair_supplies [string map {\\ ""} [$net getName]] 1
  }
}
set ::repair_kept [dict create]
set ::repair_nets {}
dict for {name entry} $::repair_new {
  if {[dict exists $::repair_supplies [string map {\\ ""} $name]]} continue
  set pins [pktbuf_connections [lindex $entry 2]]
  set changed [expr {![dict exists $::repair_routed $name] ||
    $pins ne [pktbuf_connections [lindex [dict get $::repair_routed $name] 2]]}]
  foreach pair $pins {
    if {[dict exists $::repair_plain_cells [string map {\\ ""} [lindex $pair 0]]]} {
      set changed 1
    }
  }
  if {!$changed} {
    dict set ::repair_kept $name 1
  } elseif {[llength $pins] > 1} {
    lappend ::repair_nets $name
  }
}
puts "post-route repair: [llength $::repair_nets] nets to route again, [dict size $::repair_kept] keep their wires"
pktbuf_take_nets $::repair_dir/repaired.def $::repair_dir/routed.def $::repair_kept $::repair_dir/held.def

# Net names as the tools give them, without the DEF's escapes
set ::repair_plain_names [dict create]
dict for {name entry} $::repair_new {
  dict set ::repair_plain_names [string map {\\ ""} $name] $name
}

# A held net whose wires would block a pin of a new or moved cell is routed
# again too.
set ::repair_boxes {}
dict for {name -} $::repair_cells {
  set inst [$::repair_block findInst $name]
  if {$inst eq "NULL"} continue
  set box [$inst getBBox]
  lappend ::repair_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set ::repair_bloat [expr {round(0.5 * [$::repair_block getDbUnitsPerMicron])}]
lihir::child $::repair_dir near [join [list \
  [list proc pktbuf_held_near [info args pktbuf_held_near] [info body pktbuf_held_near]] \
  [list pktbuf_held_near $::repair_dir/held.def $::repair_boxes $::repair_bloat $::repair_dir/near.txt]] \n]
set ::repair_near 0
foreach name [split [string trim [lihir::read_text $::repair_dir/near.txt]] \n] {
  set name [string map {\\ ""} $name]
  if {$name eq "" || ![dict exists $::repair_plain_names $name] || [dict exists $::repair_supplies $name]} continue
  set name [dict get $::repair_plain_names $name]
  if {![dict exists $::repair_kept $name]} continue
  dict unset ::repair_kept $name
  if {[llength [pktbuf_connections [lindex [dict get $::repair_new $name] 2]]] > 1} {
    lappend ::repair_nets $name
    incr ::repair_near
  }
}
puts "post-route repair: $::repair_near held nets pass within 0.5 um of a new or moved cell on Metal1 or Metal2 and are routed again too"
pktbuf_take_nets $::repair_dir/repaired.def $::repair_dir/routed.def $::repair_kept $::repair_dir/held.def

# A net of a marker's sources that the reroute held joins the next pass.
set ::repair_done 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set scratch $::repair_dir/scratch$pass.def
  if {[lihir::child $::repair_dir reroute$pass [list lihir::reroute $::repair_dir/held.def $::repair_nets "" $scratch] 1]} {
    set ::repair_done 1
    break
  }
  if {![file exists $scratch.drc]} {
    lihir::fail "post-route repair: pass $pass of the reroute failed without a marker file, see $::repair_dir/reroute$pass.log"
  }
  set added {}
  foreach marker [lihir::read_markers $scratch.drc] {
    foreach {match name} [regexp -all -inline {(?:^|\s)net:([^\s,]+)} [lindex $marker 1]] {
      set name [string map {\\ ""} $name]
      if {![dict exists $::repair_plain_names $name] || [dict exists $::repair_supplies $name]} continue
      set name [dict get $::repair_plain_names $name]
      if {$name in $::repair_nets || $name in $added} continue
      if {[llength [pktbuf_connections [lindex [dict get $::repair_new $name] 2]]] < 2} continue
      lappend added $name
    }
  }
  if {![llength $added]} {
    lihir::fail "post-route repair: pass $pass of the reroute left markers on its own nets only, see $scratch.drc"
  }
  puts "post-route repair: pass $pass left markers, [llength $added] held nets under them are routed again too"
  lappend ::repair_nets {*}$added
  foreach name $added {
    dict unset ::repair_kept $name
  }
  pktbuf_take_nets $::repair_dir/repaired.def $::repair_dir/routed.def $::repair_kept $::repair_dir/held.def
}
if {!$::repair_done} {
  lihir::fail "post-route repair: the reroute left markers after three passes, see $::repair_dir"
}
set ::repair_routed_nets [dict create]
foreach name $::repair_nets {
  dict set ::repair_routed_nets $name 1
}
pktbuf_take_nets $::repair_dir/held.def $scratch $::repair_routed_nets $::repair_dir/repaired_routed.def
puts "post-route repair: [llength $::repair_nets] nets routed again in $pass passes"

# The routed database, made from the LEFs and the repaired DEF. A DEF does not
# carry the cells' supply pins' connections, so they are written here, after
# the block's own global connection rules have joined any new cell, and made
# again there; a supply pin left on no net fails the round.
proc pktbuf_write_supplies {path} {
  set lines {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lihir::fail "post-route repair: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
      lappend lines [join [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]] \t]
    }
  }
  lihir::write_text $path "[join $lines \n]\n"
}

proc pktbuf_read_supplies {path} {
  set block [ord::get_db_block]
  set joined 0
  foreach line [split [string trim [lihir::read_text $path]] \n] {
    lassign [split $line \t] name pin supply
    set inst [$block findInst $name]
    set net [$block findNet $supply]
    if {$inst eq "NULL" || $net eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
      lihir::fail "post-route repair: $name/$pin or its supply $supply is not in the repaired layout"
    }
    [$inst findITerm $pin] connect $net
    incr joined
  }
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lihir::fail "post-route repair: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
  }
  puts "post-route repair: $joined supply pins joined to their nets"
}

global_connect
pktbuf_write_supplies $::repair_dir/supplies.tsv
# The block's global connection rules, which later steps apply to the cells
# that they add (the fillers); a DEF does not carry them either.
set ::repair_rules_text {}
foreach rule [$::repair_block getGlobalConnects] {
  if {[$rule getRegion] ne "NULL"} {
    lihir::fail "post-route repair: a global connection rule of a region is not carried over"
  }
  lappend ::repair_rules_text [list add_global_connection -net [[$rule getNet] getName] \
    -inst_pattern [$rule getInstPattern] -pin_pattern [$rule getPinPattern]]
}
if {![llength $::repair_rules_text]} {
  lihir::fail "post-route repair: the block has no global connection rule to carry over"
}
lihir::child $::repair_dir database [join [list \
  [list lihir::load_def $::repair_dir/repaired_routed.def] \
  [list proc pktbuf_read_supplies [info args pktbuf_read_supplies] [info body pktbuf_read_supplies]] \
  [list pktbuf_read_supplies $::repair_dir/supplies.tsv] \
  {*}$::repair_rules_text \
  global_connect \
  [list check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log] \
  {if {![design_is_routed]} { lihir::fail "post-route repair: the repaired layout has unrouted nets" }} \
  [list write_db $::env(RESULTS_DIR)/5_2_route.odb]] \n]
puts "post-route repair: round $::repair_round wrote $::env(RESULTS_DIR)/5_2_route.odb"

# The next round extracts what this one routed, in a session of the flow's own
# setup, with this session's environment.
if {$::repair_round < $::repair_rounds} {
  set ::repair_next $::env(RESULTS_DIR)/post_route_repair/round[expr {$::repair_round + 1}].tcl
  lihir::write_text $::repair_next [join [list \
    [list source $::env(SCRIPTS_DIR)/load.tcl] \
    [list load_design 5_2_route.odb 5_1_grt.sdc] \
    [list set ::repair_round [expr {$::repair_round + 1}]] \
    "proc pktbuf_round {} { source [list $::repair_script] }" \
    pktbuf_round ""] \n]
  if {[catch {exec openroad -exit -no_splash -threads $::env(NUM_CORES) $::repair_next >@ stdout 2>@ stderr}]} {
    lihir::fail "post-route repair: round [expr {$::repair_round + 1}] failed"
  }
}
exit 0
