# The size and the drawing of the timing tolerance's reroute sets, and the nets that no set may hold. Run with tclsh.
set home [file normalize [file join [file dirname [info script]] .. .. ..]]
source $home/driver/config.tcl
source $home/driver/tolerance.tcl
proc lihir::fail {message} { error $message }

set failures 0
proc check {name condition} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "pass $name"
    } else {
        puts "FAIL $name"
        incr ::failures
    }
}

# SET SIZE
check "1% of 6572 candidates, rounded up, is 66" {[lihir::tolerance_set_size 6572] == 66}
check "6600 candidates give exactly 66" {[lihir::tolerance_set_size 6600] == 66}
check "6601 candidates give 67" {[lihir::tolerance_set_size 6601] == 67}
check "33975 candidates give 340" {[lihir::tolerance_set_size 33975] == 340}
check "150 candidates give the minimum of 20" {[lihir::tolerance_set_size 150] == 20}
check "12 candidates give all 12" {[lihir::tolerance_set_size 12] == 12}

# ONE DRAW
set candidates {}
for {set i 0} {$i < 1000} {incr i} {
    lappend candidates net$i
}
set drawn [lihir::draw_nets $candidates 10 1]
check "a draw holds exactly its size" {[llength $drawn] == 10}
check "a draw holds no net twice" {[llength [lsort -unique $drawn]] == 10}
check "every drawn net is a candidate" {[llength [lmap net $drawn { if {$net in $candidates} continue; set net }]] == 0}
# The reference set comes from a separate Python version of the shuffle.
check "seed 1 draws the reference set" {$drawn eq {net132 net148 net283 net316 net422 net516 net517 net622 net663 net801}}
check "a seed draws the same set again" {[lihir::draw_nets $candidates 10 1] eq $drawn}
check "the order of the candidates does not change the set" {[lihir::draw_nets [lreverse $candidates] 10 1] eq $drawn}
check "another seed draws another set" {[lihir::draw_nets $candidates 10 2] ne $drawn}
check "a set larger than the candidates is refused" {[catch {lihir::draw_nets {a b c} 4 1}]}

# MANY DRAWS
# 20 of 100 nets in each of 2000 draws: every net is expected 400 times with a standard deviation of 17.9, and a
# count outside 400 +- 90 (five deviations) in any of the 100 nets has a chance below 1e-4.
set candidates {}
for {set i 0} {$i < 100} {incr i} {
    lappend candidates [format net%02d $i]
}
set counts [dict create]
foreach net $candidates {
    dict set counts $net 0
}
set sets {}
for {set seed 1} {$seed <= 2000} {incr seed} {
    set drawn [lihir::draw_nets $candidates 20 $seed]
    dict set sets $drawn 1
    foreach net $drawn {
        dict incr counts $net
    }
}
set low [tcl::mathfunc::min {*}[dict values $counts]]
set high [tcl::mathfunc::max {*}[dict values $counts]]
check "every net is drawn 310 to 490 times in 2000 draws (drawn $low to $high)" {$low >= 310 && $high <= 490}
check "2000 seeds draw 2000 different sets ([dict size $sets])" {[dict size $sets] == 2000}

# HELD NETS
set held [lihir::held_nets [file join [file dirname [info script]] export.tsv]]
check "clock and dont-touch nets are held, io and plain nets are not ($held)" \
    {$held eq [lsort {clk_core clk_port {u_queue.mem\[3\]} {u_queue.scan\[0\]}}]}

if {$failures} {
    puts "$failures checks failed"
    exit 1
}
puts "every check passed"
