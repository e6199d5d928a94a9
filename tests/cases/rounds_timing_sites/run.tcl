# Two rounds of the driver on three single cuts in open space. Round 1 swaps each of them, and its checks take back
# the swap of a for timing, the swap of c for timing through a path over its budget, and the swap of b for a marker.
# Round 2 must give the via planner the sites of a and c with the new via * and the swap of b as it was, so a and c
# stay single and b takes another variant. The checks are a stand-in, the via planner is the real engine. Run with
# tclsh.
set here [file dirname [file normalize [info script]]]
set home [file normalize [file join $here .. .. ..]]
source $home/tests/cases/tcl_common/checks.tcl
set platform [platform_folder]
if {![info exists ::env(LIHIR_ENGINE)] || ![file executable $::env(LIHIR_ENGINE)]} {
    puts "FAIL: LIHIR_ENGINE does not name the engine"
    exit 1
}
set folder [case_folder "$home/build/cases/rounds_timing_sites"]

# DRIVER
# Sourcing the driver reads a configuration. Only the LEF and the engine that it names are used.
set channel [open $folder/engine w]
puts $channel "#!/bin/sh\nexec tclsh [list $here/engine.tcl] \"\$@\""
close $channel
file attributes $folder/engine -permissions 0755
set channel [open $folder/config.tcl w]
foreach {key value} [list design rounds_timing_sites def case.def tech_lef $platform/lef/sg13g2_tech.lef \
        cell_lefs $platform/lef/sg13g2_stdcell.lef verilog case.v sdc case.sdc slow_liberty slow.lib \
        fast_liberty fast.lib rcx_rules rcx.rules rules rules.txt masters masters.tsv policy policy.txt \
        timing_tolerance_ns 0.003 threads 1 rounds 2 engine $folder/engine] {
    puts $channel [list set $key $value]
}
close $channel
set ::env(LIHIR_HOME) $home
set ::env(LIHIR_CONFIG) $folder/config.tcl
set ::env(LIHIR_COMMAND) none
set ::env(LIHIR_CALLS) $folder/calls.log
source $home/driver/lihir.tcl
proc lihir::fail {message} { error $message }

# CASE
lihir::write_text $folder/case.def {VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rounds_timing_sites ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 18000 6000 ) ;
NETS 3 ;
- a + USE SIGNAL
  + ROUTED Metal1 ( 2000 3000 ) ( 3000 3000 ) Via1_YY
  NEW Metal2 ( 3000 3000 ) ( 3000 1500 ) ;
- b + USE SIGNAL
  + ROUTED Metal1 ( 8000 3000 ) ( 9000 3000 ) Via1_YY
  NEW Metal2 ( 9000 3000 ) ( 9000 1500 ) ;
- c + USE SIGNAL
  + ROUTED Metal1 ( 14000 3000 ) ( 15000 3000 ) Via1_YY
  NEW Metal2 ( 15000 3000 ) ( 15000 1500 ) ;
END NETS
END DESIGN
}
set work $folder/work
file mkdir $work/start
# The start lists no path, so the learned records of the take-backs find none through their nets.
lihir::write_text $work/start/start.paths.tsv "reserve\tsetup\t0.020\nreserve\thold\t0.010\n"
set lihir::work $work
set lihir::units 1000

# CHECKS OF A ROUND
# Round 1 takes back one swap on each net, with the reasons that the real checks give: a lost slack, b carries a
# marker of the router's checker, and c lies on a path that lost more than its budget. Round 2 passes.
set timing {slow {0.100 0.000} fast {0.050 0.000}}
set judged {}
proc lihir::judge {folder candidate records context} {
    global timing judged
    file mkdir $folder/timing
    lihir::write_text $folder/timing/candidate.paths.tsv "reserve\tsetup\t0.020\nreserve\thold\t0.010\n"
    set round [regsub {.*/round(\d+)/judge$} $folder {\1}]
    dict set judged $round $records
    set result [dict create reasons {} overspent {} widen {} regions {} evidence {} lost_paths 0 \
        export $folder/candidate.timing.tsv timing $timing]
    set failing {}
    if {$round == 1} {
        foreach record $records {
            if {[lindex $record 0] ne "via"} continue
            switch -- [lihir::record_net $record] {
                a { dict set failing $record "timing: a lost slack" }
                b { dict set failing $record "router's checker: Metal2.b short on Metal2" }
                c { dict set result overspent [dict create $record "timing: c lies on the setup path to r/D"] }
            }
        }
        dict set result reasons [list "timing: setup WNS at slow lost 0.004 ns" "router's checker: 1 marker"]
        dict set result lost_paths 1
    }
    return [list $failing $result]
}

# ROUNDS
set context [dict create start_def $folder/case.def start_export $work/start/start.timing.tsv start_timing $timing]
if {[catch {lihir::rounds $context} result]} {
    puts "FAIL: the rounds stopped: $result"
    exit 1
}

# The swaps of a round by net, each as its fields {net signature cut x y old new wiring}
proc swaps {records} {
    set swaps {}
    foreach record $records {
        if {[lindex $record 0] eq "via"} {
            dict set swaps [lihir::record_net $record] [lindex $record 1]
        }
    }
    return $swaps
}

# ROUND 1
set first [swaps [dict get $judged 1]]
expect {[lsort [dict keys $first]] eq {a b c}} "round 1 swaps a via on each of a, b and c ([dict keys $first])"
if {[lsort [dict keys $first]] ne {a b c}} {
    puts "FAIL: the case proves nothing without a swap on each net"
    exit 1
}

# FORBID LIST OF ROUND 2
set calls [split [string trim [lihir::read_text $folder/calls.log]] \n]
set planned [lsearch -all -inline -glob $calls "vias * --patch-def $work/round2/*"]
set list $work/round2/forbidden_vias.txt
expect {[llength $planned] == 1 && [string first "--forbid $list" [lindex $planned 0]] >= 0} \
    "round 2's via planner is given $list"
set written {}
if {[file exists $list]} {
    set written [swaps [lihir::read_changes $list 1]]
}
expect {[dict size $written] == 3} "the list holds a via record of each take-back ([dict size $written])"
foreach net {a b c} new {* own *} reason {"a loss of slack" "a marker" "a path over its budget"} {
    if {![dict exists $written $net]} continue
    set expected [dict get $first $net]
    if {$new eq "*"} {
        set expected [lreplace $expected 6 6 *]
    }
    expect {[dict get $written $net] eq $expected} \
        "the swap of $net taken back for $reason goes to the planner as [lindex $expected 6] ([dict get $written $net])"
}

# ROUND 2
set second [swaps [dict get $judged 2]]
set unfixed [lihir::read_text $work/round2/vias.unfixed]
foreach net {a c} {
    set x [lindex [dict get $first $net] 3]
    expect {![dict exists $second $net]} "round 2 leaves the via of $net single"
    expect {[regexp -line "^item\t\[^\t\]*\t$net@$x,\[^\t\]*\t\[^\t\]*\tno_legal_variant\t.*taken back for timing" $unfixed]} \
        "its site is unfixed with the timing take-back as the evidence"
}
set old [lindex [dict get $first b] 6]
set new [expr {[dict exists $second b] ? [lindex [dict get $second b] 6] : "none"}]
expect {$new ni [list none $old]} "round 2 puts another variant on the via of b ($new after $old)"

if {$failures} {
    puts "FAIL: $failures checks failed"
    exit 1
}
puts "PASS"
