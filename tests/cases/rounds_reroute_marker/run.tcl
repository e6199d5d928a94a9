set here [file dirname [file normalize [info script]]]
set home [file normalize [file join $here .. .. ..]]
set ::env(LIHIR_HOME) $home
foreach file {config timing reroute checks revert} {
    source [file join $home driver $file.tcl]
}

# INPUTS
source $home/tests/cases/tcl_common/checks.tcl
set platform [platform_folder]
set lihir::config [dict create tech_lef $platform/lef/sg13g2_tech.lef cell_lefs $platform/lef/sg13g2_stdcell.lef \
    macro_lefs {} threads 2]
set folder [case_folder "$home/build/cases/rounds_reroute_marker"]

proc statement {path net} {
    set statements [lihir::net_statements [lihir::read_text $path]]
    if {![dict exists $statements $net]} {
        puts "FAIL: $path has no statement of $net"
        exit 1
    }
    return [lindex [dict get $statements $net] 2]
}

# The round's patched layout: each diode placed and added to its net, as the antenna planner writes them
proc patch {layout out diodes} {
    set text [lihir::read_text $layout]
    foreach {net name x y orient} $diodes {
        set text [lihir::set_section_count $text COMPONENTS 1]
        set place [expr {[string first "\nEND COMPONENTS" $text] + 1}]
        set text [string replace $text $place $place \
            "- $name sg13g2_antennanp + PLACED ( $x $y ) $orient ;\nE"]
        regexp "\\n(\\s*- $net \[^\\n+\]*)" $text -> head
        set text [string map [list $head "[string trimright $head] ( $name A ) "] $text]
    }
    lihir::write_text $out $text
}

# ROUTED LAYOUT
# The router draws the three nets of the placed layout. Each round below starts from this layout.
lihir::child $folder route [string map [list @IN@ $here/placed.def @OUT@ $folder/layout.def] {
    lihir::load_def @IN@
    set_routing_layers -signal Metal2-Metal5
    global_route -allow_congestion
    detailed_route -output_drc @OUT@.drc -verbose 0
    write_def @OUT@
}]
set layout $folder/layout.def
foreach net {jumped other branched} {
    expect {[regexp {\+ ROUTED} [statement $layout $net]]} "$net is routed in the layout"
}
lihir::child $folder checks_layout [list lihir::run_checks $layout $folder/layout.checks]
set start [lihir::read_checks $folder/layout.checks]
expect {[dict get $start router_markers] == 0} "the layout is clean ([dict get $start router_markers] markers)"

set jump [list jump [list jumped - load_jump A Metal3 Metal4 20.000,4.000,30.000,6.000] 1]
set branch_diode [list diode [list branched - load_branch A sg13g2_antennanp lihir_antenna_1_1 29.760 15.120 N -] 1]
set jump_diode [list diode [list jumped - load_jump A sg13g2_antennanp lihir_antenna_1_0 29.760 3.780 FS -] 1]

# ONE NET MARKED
# jumped is drawn afresh, branched gains a branch to its diode. The router leaves the branch with a marker at a pin
# that the old wiring already reaches, so only the diode is taken back, and jumped keeps its new wiring.
set round $folder/one
file mkdir $round
patch $layout $round/antenna.def {branched lihir_antenna_1_1 29760 15120 N}
set result [lihir::reroute_edits $round $round/antenna.def $layout [list $jump $branch_diode] "" 1]
lassign [lihir::read_marked $round/scratch.def.marked] marked lost
expect {$marked eq "branched" && ![llength $lost]} "the first pass leaves markers on branched alone (on: $marked)"
expect {[dict get $result records] eq [list $jump]} "the jump stays ([llength [dict get $result records]] records kept)"
expect {[dict get $result taken] eq [list $branch_diode]} "the diode of branched is taken back"
set routed [dict get $result layout]
expect {$routed eq "$round/rerouted.def"} "the kept net is spliced into the round's layout ($routed)"
if {[file exists $routed]} {
    expect {[statement $routed jumped] ne [statement $layout jumped] &&
        [regexp {\+ ROUTED} [statement $routed jumped]]} "jumped has its new wiring"
    expect {[statement $routed branched] eq [statement $layout branched]} "branched is drawn as it was"
    expect {[statement $routed other] eq [statement $layout other]} "other is unchanged"
    set components [lihir::section_statements [lihir::read_text $routed] COMPONENTS]
    expect {![dict exists $components lihir_antenna_1_1] && [dict size $components] == 6} \
        "the diode of branched is out of the layout ([dict size $components] components)"
    lihir::child $round checks [list lihir::run_checks $routed $round/rerouted.checks]
    set checks [lihir::read_checks $round/rerouted.checks]
    expect {[dict get $checks placement] eq "ok"} "placement is legal"
    expect {[dict get $checks router_markers] == 0} \
        "the round's layout is clean in the router's checker ([dict get $checks router_markers] markers)"
}

# EVERY NET MARKED
# Both nets gain a branch to a diode and both branches leave a marker, so the round keeps none of its edits and
# goes on from the layout it started from.
set round $folder/both
file mkdir $round
patch $layout $round/antenna.def {jumped lihir_antenna_1_0 29760 3780 FS branched lihir_antenna_1_1 29760 15120 N}
set result [lihir::reroute_edits $round $round/antenna.def $layout [list $jump_diode $branch_diode] "" 1]
lassign [lihir::read_marked $round/scratch.def.marked] marked lost
expect {$marked eq {branched jumped} && ![llength $lost]} "the first pass leaves markers on both nets (on: $marked)"
expect {![llength [dict get $result records]] && [llength [dict get $result taken]] == 2} "both diodes are taken back"
expect {[dict get $result layout] eq $layout} "the round goes on from its input layout"

# A NET DRAWN AFRESH MARKED
# The router stands in for itself here: its first pass leaves a marker on the jumped net, and its second draws the
# others as they were. jumped got its old wiring back, which the first pass may have given to branched, so branched
# must be routed again in a layout without the jump. A marker under no net, or markers left by a third pass, take
# every edit back.
rename lihir::child real_child
set passes {}
set script {}
proc lihir::child {folder name body {soft 0}} {
    lassign $body command input nets guide scratch joined
    lappend ::passes [list $name $input $nets]
    file copy -force $input $scratch
    set marker [lindex $::script [expr {[llength $::passes] - 1}]]
    if {$marker eq ""} {
        return 1
    }
    lihir::write_text $scratch.marked "#lihir reroute markers 1\nmarker\tShort\tMetal2\t1\t1\t2\t2\t$marker\n"
    return 0
}
set round $folder/afresh
file mkdir $round
patch $layout $round/antenna.def {branched lihir_antenna_1_1 29760 15120 N}
set script [list "jumped\tsources" ""]
set result [lihir::reroute_edits $round $round/antenna.def $layout [list $jump $branch_diode] "" 1]
expect {[llength $passes] == 2 && [lindex $passes 1 2] eq "branched" && [lindex $passes 1 1] eq "$round/kept1.def"} \
    "branched is routed again on its own in the layout without the jump ($passes)"
expect {[dict get $result records] eq [list $branch_diode] && [dict get $result taken] eq [list $jump]} \
    "the diode stays and the jump is taken back"
set components [lihir::section_statements [lihir::read_text $round/kept1.def] COMPONENTS]
expect {[dict exists $components lihir_antenna_1_1]} "the layout of the second pass keeps the diode"

set passes {}
set round $folder/lost
file mkdir $round
patch $layout $round/antenna.def {branched lihir_antenna_1_1 29760 15120 N}
set script [list "-\tnone"]
set result [lihir::reroute_edits $round $round/antenna.def $layout [list $jump $branch_diode] "" 1]
expect {[llength $passes] == 1 && ![llength [dict get $result records]] && [dict get $result layout] eq $layout} \
    "a marker under no net takes back every antenna edit of the round"

set passes {}
set round $folder/three
file mkdir $round
patch $layout $round/antenna.def {branched lihir_antenna_1_1 29760 15120 N}
set other_jump [list jump [list other - load_other A Metal3 Metal4 20.000,12.000,30.000,14.000] 1]
set script [list "jumped\tsources" "other\tsources" "branched\tsources"]
set result [lihir::reroute_edits $round $round/antenna.def $layout [list $jump $other_jump $branch_diode] "" 1]
expect {[llength $passes] == 3 && ![llength [dict get $result records]] && [dict get $result layout] eq $layout} \
    "after a third pass with markers every antenna edit leaves ([llength $passes] passes)"
rename lihir::child ""
rename real_child lihir::child

# MARKERS TO NETS
# A marker's sources name the nets under it, and where they name no edited net its box is held to their wiring.
set boxes [dict create jumped {{Metal2 1000 1000 1200 5000}} {bus\[3\]} {{Metal3 0 0 100 100}}]
set cases {
    {{Metal Spacing} {net:jumped net:other} 0.9 0.9 1.0 1.0 Metal2} {jumped sources}
    {Short {net:other obstruction:} 1.1 2.0 1.15 2.1 Metal2} {jumped wiring}
    {Short {net:other} 1.1 2.0 1.15 2.1 Metal3} {{} none}
    {{Cut Short} {net:bus[3] obstruction:} 5.0 5.0 5.1 5.1 Via2} {{{bus\[3\]}} sources}
}
foreach {marker expected} $cases {
    set found [lihir::marker_nets $marker $boxes 1000]
    expect {$found eq $expected} "[lindex $marker 0] from [lindex $marker 1] on [lindex $marker 6] is under '$found'"
}
lihir::write_marked $folder/synthetic.marked [dict keys [dict create {*}$cases]] {} $boxes 1000
lassign [lihir::read_marked $folder/synthetic.marked] marked lost
expect {$marked eq [list {bus\[3\]} jumped] && [llength $lost] == 1} "a marker under no net is reported as lost ($lost)"

if {$failures} {
    puts "FAIL: $failures checks failed"
    exit 1
}
puts "PASS"
