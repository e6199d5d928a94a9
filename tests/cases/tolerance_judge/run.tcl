# The judge's timing bars against the tolerance of the run's own rerouted nets, and the jobs that measure it. Run with
# tclsh.
set root [file normalize [file join [file dirname [info script]] .. .. ..]]
set python python3
source $root/scripts/judge/jobs.tcl
source $root/scripts/judge/figures.tcl
source $root/scripts/judge/timing.tcl

# The judge's rows gather their failures in the global failures, so the checks count theirs apart.
set missed 0
proc check {name condition} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "pass $name"
    } else {
        puts "FAIL $name"
        incr ::missed
    }
}

proc write_text {path text} {
    file mkdir [file dirname $path]
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc timing_table {path setup_wns hold_wns {setup_tns 0.0} {hold_tns 0.0}} {
    write_text $path "#lihir time 1\nfill\tnone\nsetup_wns_slow\t$setup_wns\nsetup_tns_slow\t$setup_tns\nhold_wns_fast\t$hold_wns\nhold_tns_fast\t$hold_tns\n"
}

proc tolerance_table {path setup_wns {hold_wns 0.003}} {
    write_text $path "#lihir tolerance 2\nfactor\t10\t3.689662\t3.869751\nsetup_wns_slow\t10\t0.001000\t$setup_wns\nsetup_tns_slow\t10\t0.000000\t0.030000\nhold_wns_fast\t10\t0.000000\t$hold_wns\nhold_tns_fast\t10\t0.000000\t0.030000\n"
}

# A fresh judge with the timing jobs passed, or failed where listed
proc judged {out {failed {}}} {
    namespace eval ::jobs { set table [dict create]; set order {} }
    set ::rows {}
    set ::failures {}
    foreach name {time_start time_final time_baseline run_set} {
        jobs::add $name 1 {} {true} $out/$name.log
        dict set ::jobs::table $name state [expr {$name in $failed ? "failed" : "passed"}]
    }
    set ::timing::missing ""
    timing::rows $out
    return [lmap entry $::rows { list [lindex $entry 0] [lindex $entry 5] [lindex $entry 4] }]
}

proc result_of {rows label} {
    foreach entry $rows {
        if {[string match "*$label*" [lindex $entry 0]]} { return [lindex $entry 1] }
    }
    return "no row"
}

set out [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] tolerance_judge.[pid]]
file delete -force $out

# WITHIN AND BEYOND THE TOLERANCE
# The start meets setup with 14.4 ps and hold with 63.4 ps, and the run set allows 3 ps of setup WNS.
timing_table $out/time_start/timing.tsv 0.0144 0.0634
timing_table $out/time_baseline/timing.tsv 0.0021 0.0623
tolerance_table $out/run_set/tolerance.tsv 0.003000
timing_table $out/time_final/timing.tsv 0.0120 0.0624
set rows [judged $out]
check "a final setup WNS 2.4 ps under the start passes within 3 ps" {[result_of $rows "setup WNS"] eq "pass"}
check "every other figure passes" {[lsort -unique [lmap entry $rows { lindex $entry 1 }]] eq "pass"}
timing_table $out/time_final/timing.tsv 0.0110 0.0624
check "a final setup WNS 3.4 ps under the start fails" {[result_of [judged $out] "setup WNS"] eq "FAIL"}

# MET AT THE START
# The start meets setup by 2 ps. A layout 2.5 ps worse lies within the tolerance but misses setup.
timing_table $out/time_start/timing.tsv 0.0020 0.0634
timing_table $out/time_final/timing.tsv -0.0005 0.0634 -0.0005
set rows [judged $out]
check "a start that meets setup holds the final layout to it, setup WNS ([lindex $rows 0 2])" \
    {[result_of $rows "setup WNS"] eq "FAIL" && [string match "at least 0.0000*met at the start*" [lindex $rows 0 2]]}
check "and its setup TNS, which must stay 0" {[result_of $rows "setup TNS"] eq "FAIL"}
timing_table $out/time_final/timing.tsv 0.0000 0.0634
check "a final setup WNS of exactly 0 meets it" {[result_of [judged $out] "setup WNS"] eq "pass"}

# MISSED AT THE START
# The start misses setup by 10 ps, so the tolerance alone holds.
timing_table $out/time_start/timing.tsv -0.0100 0.0634 -0.0500
timing_table $out/time_final/timing.tsv -0.0125 0.0634 -0.0700
set rows [judged $out]
check "a start that misses setup lets the final layout lose the tolerance, setup WNS" \
    {[result_of $rows "setup WNS"] eq "pass"}
check "and setup TNS within 30 ps" {[result_of $rows "setup TNS"] eq "pass"}
timing_table $out/time_final/timing.tsv -0.0135 0.0634 -0.0900
set rows [judged $out]
check "but not beyond it" {[result_of $rows "setup WNS"] eq "FAIL" && [result_of $rows "setup TNS"] eq "FAIL"}

# NO TOLERANCE
timing_table $out/time_final/timing.tsv -0.0100 0.0634 -0.0500
set rows [judged $out run_set]
check "a run set whose statistic failed fails every timing bar" \
    {[lsort -unique [lmap entry $rows { lindex $entry 1 }]] eq "FAIL"}
file delete $out/run_set/tolerance.tsv
check "so does a missing statistic" {[lsort -unique [lmap entry [judged $out] { lindex $entry 1 }]] eq "FAIL"}

# JOBS
# A finished run with its record of ten nets, one with an empty record, and one without a record.
proc added {finish} {
    namespace eval ::jobs { set table [dict create]; set order {} }
    set ::timing::missing ""
    set ::timing::nets {}
    file delete -force $::out/judge
    timing::add_jobs $::out/judge $::out/judge/lihir.tcl start.def final.def $finish 1
    return $::jobs::order
}
file mkdir $out/finish
write_text $out/finish/rerouted_nets.txt "#lihir rerouted 1\n# written by the lihir driver\nnet\tnet1\nnet\tnet2\n"
set order [added $out/finish]
check "ten reroutes and ten timings of the run set ([llength $order] jobs)" \
    {[llength [lsearch -all $order reroute_*]] == 10 && [llength [lsearch -all $order time_set_*]] == 10}
set command [jobs::field reroute_7 command]
check "run 7 reroutes the run's nets with the router's seed 7" \
    {"SEED=7" in $command && "NETS=$out/judge/run_set/rerouted_nets.txt" in $command && [file exists $out/judge/run_set/rerouted_nets.txt]}
check "the statistic waits for the start and every run" \
    {[lsort [jobs::field run_set needs]] eq [lsort [concat time_start [lmap run $timing::runs { string cat time_set_ $run }]]]}

write_text $out/finish/rerouted_nets.txt "#lihir rerouted 1\n# written by the lihir driver\n"
set order [added $out/finish]
check "a run that sent no net is held to the floors without a reroute ($order)" \
    {$order eq {time_start time_final run_set} && "--empty-set" in [jobs::field run_set command]}

file delete $out/finish/rerouted_nets.txt
set order [added $out/finish]
check "a run without its record has no tolerance ($timing::missing)" \
    {$order eq {time_start time_final} && [string match "*rerouted_nets.txt is missing*" $timing::missing]}
timing_table $out/judge/time_start/timing.tsv 0.0144 0.0634
timing_table $out/judge/time_final/timing.tsv 0.0144 0.0634
set ::rows {}
timing::rows $out/judge
set rows $::rows
check "and fails every timing bar although the layout did not move" \
    {[llength $rows] == 4 && [lsort -unique [lmap entry $rows { lindex $entry 5 }]] eq "FAIL"}

# SCHEDULER
# On two cores a wide job that becomes ready while a background job holds a core starts before the next background
# job, so the run set's short jobs cannot keep the decks waiting.
namespace eval ::jobs { set table [dict create]; set order {}; set limit 2; set busy 0; set running 0 }
file mkdir $out/scheduler
jobs::add short 1 {} {sleep 0.3} $out/scheduler/short.log
jobs::add wide 2 short {sleep 0.1} $out/scheduler/wide.log
foreach name {b1 b2 b3 b4} {
    jobs::add $name 1 {} {sleep 0.5} $out/scheduler/$name.log 1
}
jobs::run
set began [dict create]
foreach name $::jobs::order {
    dict set began $name [jobs::field $name began]
}
check "a background job fills a free core at once" {[dict get $began b1] < [dict get $began wide]}
check "the wide job starts before the next background job ([dict get $began wide], [dict get $began b2])" \
    {[dict get $began wide] <= [dict get $began b2]}
check "every job ran" {[lsort -unique [lmap name $::jobs::order { jobs::state $name }]] eq "passed"}

# RECORD PATHS
# A checkout whose build folder is a link: the record names both spellings of a build path from the checkout.
set checkout $out/checkout
file mkdir $checkout $out/cache
file link -symbolic $checkout/build $out/cache
set saved $root
set root $checkout
check "a build path through the checkout is shown from it ([shown $checkout/build/judge/pktbuf/run_set])" \
    {[shown $checkout/build/judge/pktbuf/run_set] eq "build/judge/pktbuf/run_set"}
set resolved [file dirname [file normalize $checkout/build/x]]
check "so is the same path through the link's target ([shown $resolved/pktbuf/finish])" \
    {[shown $resolved/pktbuf/finish] eq "build/pktbuf/finish"}
check "a path outside the checkout stays whole" {[shown /opt/pdk/x.lef] eq "/opt/pdk/x.lef"}
set root $saved

file delete -force $out
if {$missed} {
    puts "$missed checks failed"
    exit 1
}
puts "every check passed"
