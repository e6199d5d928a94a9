set here [file dirname [file normalize [info script]]]
set home [file normalize [file join $here .. .. ..]]
set ::env(LIHIR_HOME) $home
foreach file {config timing reroute checks revert replay} {
    source [file join $home driver $file.tcl]
}
source $home/tests/cases/tcl_common/checks.tcl
set folder [case_folder "$home/build/cases/replay_reroute_routed"]

# INPUTS
set engine [expr {[info exists ::env(LIHIR_ENGINE)] ? $::env(LIHIR_ENGINE) : "$home/build/cmake/lihir-engine"}]
if {![file executable $engine]} {
    puts "FAIL: no engine at $engine"
    exit 1
}
set platform [platform_folder]
set lihir::config [dict create tech_lef $platform/lef/sg13g2_tech.lef cell_lefs $platform/lef/sg13g2_stdcell.lef \
    macro_lefs {} threads 2]
set lefs [list --lef $platform/lef/sg13g2_tech.lef --lef $platform/lef/sg13g2_stdcell.lef]

proc statement {path net} {
    set statements [lihir::net_statements [lihir::read_text $path]]
    if {![dict exists $statements $net]} {
        puts "FAIL: $path has no statement of $net"
        exit 1
    }
    return [lindex [dict get $statements $net] 2]
}

proc entries {path} {
    set entries [dict create]
    foreach line [split [lihir::read_text $path] \n] {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "entry"} {
            dict set entries [lindex $fields 1] [lrange $fields 2 end]
        }
    }
    return $entries
}

proc entry {entries line} {
    expr {[dict exists $entries $line] ? [dict get $entries $line] : "missing"}
}

# ROUTED START
set start $folder/start.def
file mkdir $folder/route
lihir::child $folder/route route [string map [list @IN@ $here/placed.def @OUT@ $start] {
    lihir::load_def @IN@
    set_routing_layers -signal Metal2-Metal5
    global_route -allow_congestion
    detailed_route -output_drc @OUT@.drc -verbose 0
    write_def @OUT@
}]
foreach net {jumped other branched} {
    expect {[regexp {\+ ROUTED} [statement $start $net]]} "$net is routed at the start"
}
lihir::child $folder/route checks [list lihir::run_checks $start $folder/start.checks]
set checks [lihir::read_checks $folder/start.checks]
expect {[dict get $checks router_markers] == 0 && [dict get $checks antenna_nets] == 3} \
    "the start is clean and every net breaks its gate's ratio ([dict get $checks router_markers] markers,\
    [dict get $checks antenna_nets] antenna nets)"

# FIRST STAGE
# jumped takes a jump and a diode, so the router draws it afresh. branched takes a diode alone and keeps its wiring
# with a branch to the diode, which leaves a cut short at its load pin.
lihir::write_text $folder/nets "jumped\nbranched\n"
set signatures [dict create]
foreach {- net signature} [regexp -all -inline -line {^signature\t(\S+)\t(\S+)$} \
        [exec $engine signatures {*}$lefs --def $start --nets $folder/nets]] {
    dict set signatures $net $signature
}
if {[dict size $signatures] != 2} {
    puts "FAIL: the engine gave [dict size $signatures] of 2 signatures"
    exit 1
}
set records [list \
    [list diode [list jumped [dict get $signatures jumped] load_jump A sg13g2_antennanp lihir_antenna_1_0 \
        284.160 3.780 FS - - -] 1] \
    [list jump [list jumped [dict get $signatures jumped] load_jump A Metal3 Metal4 150.000,0.000,186.000,7.200 \
        - -] 1] \
    [list diode [list branched [dict get $signatures branched] load_branch A sg13g2_antennanp lihir_antenna_1_1 \
        284.160 15.120 N - - -] 1]]
lihir::write_changes $folder/list.changes replay_routed 1000 $records
set common [concat [list $engine replay] $lefs --changes $folder/list.changes \
    --policy $home/tests/cases/replay_small/policy.txt]
if {[catch {exec {*}$common --stage cells --def $start --report $folder/cells.tsv --patch-def $folder/cells.def \
        --guides $folder/jumps.guide --replayed $folder/cells.changes >& $folder/cells.log}]} {
    puts "FAIL: the cells stage failed, see $folder/cells.log"
    exit 1
}
set cells [entries $folder/cells.tsv]
foreach {line kind net} {4 diode jumped 5 jump jumped 6 diode branched} {
    expect {[entry $cells $line] eq [list $kind applied $net - -]} "the first stage applies the $kind of $net"
}

# REROUTE
set records [lihir::read_changes $folder/cells.changes 1]
lassign [lihir::reroute_replayed $folder $records {} 1000] layout options
expect {$layout eq "$folder/rerouted.def" && $options eq [list --reroute-failed $folder/reroute_failed.tsv]} \
    "the reroute keeps jumped and passes branched on ($layout $options)"
if {![file exists $folder/scratch.def.marked] || ![file exists $folder/reroute_failed.tsv]} {
    puts "FAIL: the router left no marker, see $folder/reroute.log"
    exit 1
}
lassign [lihir::read_marked $folder/scratch.def.marked] marked lost
expect {$marked eq "branched" && ![llength $lost]} \
    "the router's markers lie on branched alone (on: $marked, lost: $lost)"
set lines [split [string trimright [lihir::read_text $folder/reroute_failed.tsv] \n] \n]
set number {-?[0-9]+(\.[0-9]+)?}
set box "\\($number, $number\\) \\($number, $number\\)"
set pattern "^net\tbranched\treroute: \[A-Za-z0-9 ]+ marker on \[A-Za-z0-9]+ at $box$"
expect {[llength $lines] == 2 && [lindex $lines 0] eq "#lihir reroute failed 1" &&
    [regexp $pattern [lindex $lines 1]]} \
    "the failed list names branched with its marker ([lindex $lines 1])"
set detail [lindex [split [lindex $lines 1] \t] 2]

# SECOND STAGE
if {[catch {exec {*}$common --stage wires --def $layout --start $start --rules $home/rules/sg13g2.rules \
        --cells $folder/cells.tsv --cells-changes $folder/cells.changes {*}$options --report $folder/wires.tsv \
        --patch-def $folder/replayed.def --replayed $folder/replayed.changes >& $folder/wires.log}]} {
    puts "FAIL: the wires stage failed, see $folder/wires.log"
    exit 1
}
set report [entries $folder/wires.tsv]
expect {[entry $report 6] eq [list diode dropped branched reroute_failed $detail]} \
    "the diode of branched is dropped with the router's marker ([entry $report 6])"
expect {[entry $report 4] eq {diode applied jumped - -} && [entry $report 5] eq {jump applied jumped - -}} \
    "jumped keeps its diode and jump"
set kept [lmap record [lihir::read_changes $folder/replayed.changes 1] {
    list [lindex $record 0] [lihir::record_net $record]
}]
expect {$kept eq {{diode jumped} {jump jumped}}} "the replayed list holds the edits of jumped ($kept)"

# REPLAYED LAYOUT
set replayed $folder/replayed.def
set placed [lihir::section_statements [lihir::read_text $replayed] COMPONENTS]
expect {[dict exists $placed lihir_antenna_1_0] && ![dict exists $placed lihir_antenna_1_1]} \
    "the diode of jumped is placed and that of branched is not"
expect {[string first "( lihir_antenna_1_0 A )" [statement $replayed jumped]] >= 0} "the diode of jumped is on its net"
expect {[statement $replayed branched] eq [statement $start branched]} "branched is drawn as at the start"
expect {[statement $replayed other] eq [statement $start other]} "other is unchanged"
lihir::child $folder checks [list lihir::run_checks $replayed $folder/replayed.checks]
set checks [lihir::read_checks $folder/replayed.checks]
expect {[dict get $checks placement] eq "ok"} "placement is legal"
expect {[dict get $checks router_markers] == 0} \
    "the replayed layout is clean in the router's checker ([dict get $checks router_markers] markers)"
set antenna [lihir::read_text $folder/replayed.checks.antenna]
expect {[dict get $checks antenna_nets] == 2 && [string first "Net: jumped" $antenna] < 0 &&
    [string first "Net: branched" $antenna] >= 0} \
    "the diode of jumped clears its gate and branched still breaks its own"

if {$failures} {
    puts "FAIL: $failures checks failed"
    exit 1
}
puts "PASS"
