set home [file normalize [file join [file dirname [info script]] .. .. ..]]
set here [file dirname [file normalize [info script]]]
set ::env(LIHIR_HOME) $home
foreach file {config timing reroute checks} {
    source [file join $home driver $file.tcl]
}

# INPUTS
set ready $home/build/crcsum/READY
set def [expr {[info exists ::env(LIHIR_BLOCK_DEF)] ? $::env(LIHIR_BLOCK_DEF) : ""}]
if {$def eq ""} {
    if {![file exists $ready]} {
        puts "FAIL: no routed test block, neither LIHIR_BLOCK_DEF nor $ready"
        exit 1
    }
    regexp -line {^route_def\s+(\S+)} [lihir::read_text $ready] -> def
    regexp -line {^guides\s+(\S+)} [lihir::read_text $ready] -> guides
} else {
    set guides $::env(LIHIR_BLOCK_GUIDE)
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
set lihir::config [dict create tech_lef [lindex $lefs 0] cell_lefs [lindex $lefs 1] macro_lefs {} threads 4]
source $home/tests/cases/tcl_common/checks.tcl
set folder [case_folder "$home/build/driver/reroute_case"]

# EDITED NETS
# The two longest routed signal nets with at most four pins that are not clock nets stand for the nets of antenna
# edits. The first follows the flow's own guides, as a jump net follows the engine's.
set text [lihir::read_text $def]
set statements [lihir::net_statements $text]
set sizes {}
set clocks {}
dict for {name statement} $statements {
    set body [lindex $statement 2]
    if {[regexp {\+ USE CLOCK} $body]} {
        lappend clocks $name
    } elseif {[regexp {\+ ROUTED} $body] && ![regexp {\+ USE (POWER|GROUND)} $body] &&
              [regexp -all {\(\s*\S+\s+\S+\s*\)} [string range $body 0 [string first {+ ROUTED} $body]]] <= 4} {
        lappend sizes [list $name [regexp -all {\mNEW\M} $body]]
    }
}
set edited [lmap entry [lrange [lsort -integer -decreasing -index 1 $sizes] 0 1] { lindex $entry 0 }]
puts "edited nets: $edited, clock nets: [llength $clocks]"
set sections [lihir::guide_sections [lihir::read_text $guides]]
set channel [open $folder/engine.guide w]
puts $channel "[lindex $edited 0]\n(\n[dict get $sections [lindex $edited 0]])"
close $channel

# REROUTE AND SPLICE
lihir::child $folder reroute [list lihir::reroute $def $edited $folder/engine.guide $folder/scratch.def]
lihir::splice $def $folder/scratch.def $edited $folder/spliced.def

# The held layout must equal the start without the edited nets' wiring, as KLayout reads both.
set bare $text
foreach name [lsort -decreasing -command {apply {{a b} {
    expr {[lindex [dict get $::statements $a] 0] - [lindex [dict get $::statements $b] 0]}
}}} $edited] {
    lassign [dict get $statements $name] first last body
    set bare [string replace $bare $first $last "[string trimright [string range $body 0 [expr {[string first {+ ROUTED} $body] - 1}]]] ;\n"]
}
lihir::write_text $folder/unrouted.def $bare
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set held [catch {exec $python $here/compare_layers.py $folder/unrouted.def $folder/scratch.def.held.def [join $lefs ,]} report]
puts $report
expect {!$held} "held nets keep exactly their shapes as special wires"

set after [lihir::net_statements [lihir::read_text $folder/spliced.def]]
set other 0
dict for {name statement} $statements {
    if {$name in $edited} continue
    if {[lindex [dict get $after $name] 2] ne [lindex $statement 2]} { incr other }
}
expect {$other == 0} "no net other than the edited ones changed in the spliced DEF ($other changed)"
foreach name $edited {
    expect {[regexp {\+ ROUTED} [lindex [dict get $after $name] 2]]} "$name is routed again"
}

# CHECKS
lihir::child $folder checks_before [list lihir::run_checks $def $folder/before.checks]
lihir::child $folder checks_after [list lihir::run_checks $folder/spliced.def $folder/after.checks]
set before [lihir::read_checks $folder/before.checks]
set result [lihir::read_checks $folder/after.checks]
expect {[dict get $result placement] eq "ok"} "placement is legal"
expect {[dict get $result router_markers] <= [dict get $before router_markers]} \
    "the router's checker finds no new marker ([dict get $before router_markers] before, [dict get $result router_markers] after)"
expect {[dict get $result antenna_nets] <= [dict get $before antenna_nets]} "no new antenna violation"

# WIRE DIFF OF CLOCK NETS
lihir::child $folder shapes_before [list lihir::dump_net_shapes $def $clocks $folder/clocks_before.txt]
lihir::child $folder shapes_after [list lihir::dump_net_shapes $folder/spliced.def $clocks $folder/clocks_after.txt]
expect {[lihir::read_text $folder/clocks_before.txt] eq [lihir::read_text $folder/clocks_after.txt]} \
    "the clock nets' wiring is unchanged"

# The same two checks must see a clock wire that moved by one pitch.
set clock [lindex $clocks end]
lassign [dict get $after $clock] first last body
if {![regexp -indices {NEW Metal2 \( (\d+) } $body -> place]} {
    regexp -indices {NEW Metal3 \( \d+ (\d+) } $body -> place
}
set moved [string replace $body {*}$place [expr {[string range $body {*}$place] + 480}]]
lihir::write_text $folder/moved.def [string replace [lihir::read_text $folder/spliced.def] $first $last $moved]
lihir::child $folder shapes_moved [list lihir::dump_net_shapes $folder/moved.def $clocks $folder/clocks_moved.txt]
expect {[lihir::read_text $folder/clocks_before.txt] ne [lihir::read_text $folder/clocks_moved.txt]} \
    "the wire diff sees a moved clock wire"
set seen [catch {exec $python $here/compare_layers.py $folder/spliced.def $folder/moved.def [join $lefs ,]}]
expect {$seen} "the layer comparison sees a moved clock wire"

if {$failures} {
    puts "FAIL: $failures checks failed"
    exit 1
}
puts "PASS"
