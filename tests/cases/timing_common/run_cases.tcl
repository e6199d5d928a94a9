# Usage: tclsh tests/cases/timing_common/run_cases.tcl ENGINE WORK_DIR

set home [file normalize [file join [file dirname [info script]] .. .. ..]]
if {[llength $argv] != 2} {
    puts stderr "usage: tclsh run_cases.tcl ENGINE WORK_DIR"
    exit 2
}
lassign $argv engine work
set engine [file normalize $engine]
set work [file normalize $work]
foreach name {FLOW_HOME PDK_ROOT PYTHON_EXE} {
    if {![info exists ::env($name)]} {
        puts stderr "run_cases: $name must be set"
        exit 2
    }
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cases $home/tests/cases
file delete -force $work
file mkdir $work

set failures 0
proc check {condition what} {
    puts "[expr {$condition ? "pass " : "FAIL "}] $what"
    if {!$condition} { incr ::failures }
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc config {path design case tolerance masters policy} {
    global platform home
    write_text $path "set design $design
set def $case/[expr {$design eq "timing_bound" ? "layout" : "case"}].def
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lefs $platform/lef/sg13g2_stdcell.lef
set verilog $case/case.v
set sdc $case/case.sdc
set slow_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set fast_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set rcx_rules $platform/rcx_patterns.rules
set rules $home/rules/sg13g2.rules
set masters $masters
set policy $policy
set timing_tolerance_ns $tolerance
set threads 1
"
}

# Setup and hold WNS of one layout as lihir time gives them, in ns
proc time_layout {config def out} {
    global home
    if {[catch {exec $home/bin/lihir time --config $config --def $def --out $out >& $out.log}]} {
        check 0 "lihir time on [file tail $def] runs, see $out.log"
        return {setup_wns_slow - hold_wns_fast -}
    }
    set figures {}
    foreach line [split [read_text $out/timing.tsv] "\n"] {
        lassign [split $line \t] key value
        if {$key in {setup_wns_slow hold_wns_fast}} {
            dict set figures $key $value
        }
    }
    return $figures
}

proc figure {figures key} {
    set value [dict get $figures $key]
    return [expr {[string is double -strict $value] ? $value : "-"}]
}

proc ps {value} {
    return [expr {$value eq "-" ? "-" : [format %.1f [expr {$value * 1000}]]}]
}

# TIMING BOUND
# The layout with its fill is timed with both parasitic sets. Its hold must be that of the witness with only the
# capture branch's fill grounded, and its setup that of the witness with only the data's fill grounded: early paths
# without fill, late paths with it, and the common net's fill removed as reconvergence pessimism. Slews that the
# fill changes carry from the late into the early side in a witness, so the bound may lie a little below it, never
# above.
set case $cases/timing_bound
set folder $work/timing_bound
file mkdir $folder
write_text $folder/masters.txt "#lihir masters 1\n"
write_text $folder/policy.txt "#lihir policy 1\n"
config $folder/case.tcl timing_bound $case 0.003 $folder/masters.txt $folder/policy.txt
foreach layout {layout nofill grounded hold_witness setup_witness} {
    dict set bound $layout [time_layout $folder/case.tcl $case/$layout.def $folder/$layout]
}
set hold [dict map {layout figures} $bound { figure $figures hold_wns_fast }]
set setup [dict map {layout figures} $bound { figure $figures setup_wns_slow }]
puts "hold at fast (ps): [dict map {layout value} $hold { ps $value }]"
puts "setup at slow (ps): [dict map {layout value} $setup { ps $value }]"
set numbers [expr {"-" ni [concat [dict values $hold] [dict values $setup]]}]
check [expr {$numbers && [dict get $hold hold_witness] < 0}] \
    "hold breaks with the capture branch's fill grounded and the data's fill floating clear"
check [expr {$numbers && min([dict get $hold nofill], [dict get $hold grounded]) >= 0}] \
    "hold holds both without fill and with all fill grounded, the worse of two layouts"
check [expr {$numbers && [dict get $hold layout] <= [dict get $hold hold_witness] + 0.0005 &&
             [dict get $hold layout] >= [dict get $hold hold_witness] - 0.003}] \
    "hold of the layout with fill is the witness's: capture clock late with fill, launch and data early without"
check [expr {$numbers && [dict get $setup layout] <= [dict get $setup setup_witness] + 0.0005 &&
             [dict get $setup layout] >= [dict get $setup setup_witness] - 0.003}] \
    "setup of the layout with fill is the witness's: launch and data late with fill, capture clock early without"
check [expr {$numbers && [dict get $hold layout] < 0}] "the bound fails the layout's hold"

# PATH BUDGET
# Every net of the chain is outside the setup margin. Fill planned without the path list, as per-net keepouts
# alone plan it, costs the chain more than its slack while no net grows by the tolerance. With the path list the
# chain keeps its slack, and the driver's feedback would widen the nets of the path that lost.
set case $cases/timing_path_budget
set folder $work/timing_path_budget
file mkdir $folder
set cell_gds $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
if {[catch {exec $::env(PYTHON_EXE) $home/scripts/master_density.py --gds $cell_gds --library $cell_gds \
        --out $folder/masters.tsv >& $folder/masters.log}]} {
    check 0 "master table of the cell library, see $folder/masters.log"
}
set tolerance 0.025
config $folder/case.tcl timing_path_budget $case $tolerance $folder/masters.tsv $case/policy.txt
set start [time_layout $folder/case.tcl $case/case.def $folder/start]

# The hold paths of the chain run from port to port on a virtual clock, so they have early stages and no late ones.
set path_list $folder/start/layout.paths.tsv
set lines [expr {[file exists $path_list] ? [split [string trimright [read_text $path_list] "\n"] "\n"] : {}}]
check [expr {[lindex $lines 0] eq "#lihir paths 2"}] "the start's path list is of version 2 ([lindex $lines 0])"
set early 0
set placed 0
set previous {}
foreach line $lines {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "early"} {
        incr early
        if {[lindex $previous 0] eq "path" && [lindex $fields 1] eq "hold" &&
            [lrange $previous 1 3] eq [lrange $fields 1 3]} {
            incr placed
        }
    }
    set previous $fields
}
check [expr {$early > 0}] "the start's path list has early records ($early)"
check [expr {$early > 0 && $placed == $early}] \
    "every early record follows the path record of its hold endpoint ($placed of $early)"

proc read_paths {path} {
    set paths {}
    if {![file exists $path]} {
        return $paths
    }
    foreach line [split [read_text $path] "\n"] {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "path" && [lindex $fields 1] eq "setup"} {
            dict set paths [lindex $fields 3] [lrange $fields 4 end]
        }
    }
    return $paths
}

proc fill {name extra} {
    global engine platform case folder home
    set outputs [lmap kind {def changes unfixed map} { string cat $folder/$name.$kind }]
    lassign $outputs def changes unfixed map
    set command [list $engine fill --lef $platform/lef/sg13g2_tech.lef --lef $platform/lef/sg13g2_stdcell.lef \
        --policy $case/policy.txt --def $case/case.def --masters $folder/masters.tsv --rules $home/rules/sg13g2.rules \
        --timing $folder/start/layout.timing.tsv --keepouts $folder/$name.keepouts --density-map $map \
        --patch-def $def --changes $changes --unfixed $unfixed {*}$extra]
    if {[catch {exec {*}$command >& $folder/$name.log}]} {
        check 0 "lihir-engine fill $name runs, see $folder/$name.log"
        return ""
    }
    check [regexp {FILLS\s+[1-9]} [read_text $def]] "fill $name places fill"
    return $def
}

set before [read_paths $folder/start/layout.paths.tsv]
set chain [expr {[dict exists $before out_long] ? [lindex [dict get $before out_long] 0] : "-"}]
set short [expr {[dict exists $before out_short] ? [lindex [dict get $before out_short] 0] : "-"}]
set worst [figure $start setup_wns_slow]
puts "start: chain [ps $chain] ps, single buffer [ps $short] ps, setup WNS [ps $worst] ps"
check [expr {$chain ne "-" && $short ne "-" && $worst == $short && $chain > $worst + $tolerance}] \
    "the single buffer sets the worst slack, and the chain has more than the tolerance above it"

set results {}
foreach {name extra} [list net {} budget [list --paths $folder/start/layout.paths.tsv]] {
    set def [fill $name $extra]
    if {$def eq ""} {
        dict set results $name {setup_wns_slow - hold_wns_fast -}
        continue
    }
    dict set results $name [time_layout $folder/case.tcl $def $folder/$name]
}

set after [read_paths $folder/net/layout.paths.tsv]
set loss -
set largest -
if {[dict exists $after out_long] && $chain ne "-"} {
    set loss [expr {$chain - [lindex [dict get $after out_long] 0]}]
    set old [lrange [dict get $before out_long] 1 end]
    set largest 0.0
    foreach {net delay} [lrange [dict get $after out_long] 1 end] {
        if {[dict exists $old $net]} {
            set largest [expr {max($largest, $delay - [dict get $old $net])}]
        }
    }
}
puts "fill without the path list: the chain loses [ps $loss] ps, its largest growth on one net [ps $largest] ps"
check [expr {$loss ne "-" && $loss > $chain && $largest < $tolerance}] \
    "without the path list the chain loses more than its slack, and no net grows by the tolerance"
set net [figure [dict get $results net] setup_wns_slow]
check [expr {$net ne "-" && $worst ne "-" && $net < $worst - $tolerance}] \
    "without the path list setup WNS loses more than the tolerance ([ps $worst] to [ps $net] ps)"

set budget [figure [dict get $results budget] setup_wns_slow]
set kept [read_paths $folder/budget/layout.paths.tsv]
set held [expr {[dict exists $kept out_long] ? [lindex [dict get $kept out_long] 0] : "-"}]
puts "fill with the path list: setup WNS [ps $budget] ps, the chain [ps $held] ps"
check [expr {$budget ne "-" && $worst ne "-" && $budget >= $worst - $tolerance && $held ne "-" && $held >= 0}] \
    "with the path list setup WNS holds within the tolerance and the chain keeps a positive slack"

# The driver's feedback on the layout planned without the path list
namespace eval lihir {}
source $home/driver/config.tcl
source $home/driver/timing.tcl
proc lihir::fail {message} { error $message }
set lihir::config [dict create timing_tolerance_ns $tolerance]
if {[catch {lihir::lost_paths $folder/start/layout.paths.tsv $folder/net/layout.paths.tsv} feedback]} {
    check 0 "path feedback runs: $feedback"
} else {
    set chained [lmap path $feedback { if {[dict get $path endpoint] ne "out_long"} continue; set path }]
    set widened [expr {[llength $chained] ? [dict get [lindex $chained 0] widen] : {}}]
    set grown {}
    if {[dict exists $after out_long] && $chain ne "-"} {
        set grown [lsort -real -decreasing -index 1 [lmap {net delay} [lrange [dict get $after out_long] 1 end] {
            if {![dict exists $old $net]} continue
            list $net [expr {$delay - [dict get $old $net]}]
        }]]
    }
    puts "feedback: [llength $feedback] paths lost more than their budget, widen [join $widened { }] on the chain"
    check [expr {[llength $chained] == 1 && [llength $widened] > 0 && [llength $grown] && [lindex $grown 0 0] in $widened &&
                 [llength [lmap net $widened { if {[dict exists $old $net]} continue; set net }]] == 0}] \
        "feedback finds the chain over its budget and widens its nets only, the one that grew most among them"
}

if {$failures} {
    puts "$failures checks failed"
    exit 1
}
puts "every check passed"
