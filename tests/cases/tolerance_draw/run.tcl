# The size and the drawing of the timing tolerance's reroute sets, the nets that no set may hold, and the record of
# the nets that a run sent to the router. Run with tclsh.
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
check "0.1% of 33801 candidates, rounded up, is 34" {[lihir::tolerance_set_size 33801] == 34}
check "34000 candidates give exactly 34" {[lihir::tolerance_set_size 34000] == 34}
check "34001 candidates give 35" {[lihir::tolerance_set_size 34001] == 35}
check "20001 candidates give 21" {[lihir::tolerance_set_size 20001] == 21}
check "5501 candidates give the minimum of 20" {[lihir::tolerance_set_size 5501] == 20}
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

# REROUTED SET
# A run's work folder with the scripts of two rounds as the driver writes them: the first reroute failed, and the
# second routed the same nets and one more. Names keep their escaped brackets.
set work [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] tolerance_draw.[pid]]
file delete -force $work
foreach {round nets} [list round1 {net3 {bank\[1\].data}} round2 {net3 {bank\[1\].data} net1}] {
    file mkdir $work/$round
    lihir::write_text $work/$round/reroute.tcl "source driver/config.tcl\n[list lihir::reroute $work/$round/antenna.def \
        $nets $work/$round/jumps.guide $work/$round/scratch.def {}]\nputs done\n"
}
file mkdir $work/round3
lihir::write_text $work/round3/vias.tcl "[list lihir::reroute a.def {net9} {} b.def]\n"
set sent [lihir::sent_nets $work]
check "the sent nets are the union of every round's reroute, sorted ($sent)" {$sent eq [list {bank\[1\].data} net1 net3]}
check "a work folder without reroutes sent no net" {[lihir::sent_nets $work/round3] eq {}}

lihir::write_rerouted $work/rerouted_nets.txt $sent
check "the written set reads back" {[lihir::read_rerouted $work/rerouted_nets.txt] eq $sent}
lihir::write_rerouted $work/none.txt {}
check "a run that sent no net writes a header alone, which reads as an empty set" \
    {[lihir::read_text $work/none.txt] eq "#lihir rerouted 1\n# written by the lihir driver\n"
     && [lihir::read_rerouted $work/none.txt] eq {}}

proc refused {label path text} {
    if {$text ne ""} {
        lihir::write_text $path $text
    }
    set caught [catch {lihir::read_rerouted $path} message]
    check "$label is refused ($message)" {$caught}
}
refused "a missing file" $work/absent.txt ""
refused "an empty file" $work/empty.txt " "
refused "a file without its header" $work/headless.txt "net\tnet1\n"
refused "a line that is not a net" $work/bad.txt "#lihir rerouted 1\nnet1\n"
refused "a net without a name" $work/unnamed.txt "#lihir rerouted 1\nnet\t\n"
refused "a net named twice" $work/twice.txt "#lihir rerouted 1\nnet\tnet1\nnet\tnet1\n"
file delete -force $work

if {$failures} {
    puts "$failures checks failed"
    exit 1
}
puts "every check passed"
