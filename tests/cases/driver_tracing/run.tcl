# A net that lost slack without an edit of its own is traced to the edits beside it. Runs with tclsh and starts
# openroad sessions of its own on the routed test block.
set home [file normalize [file join [file dirname [info script]] .. .. ..]]
set ::env(LIHIR_HOME) $home
foreach file {config timing reroute checks revert trace} {
    source [file join $home driver $file.tcl]
}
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

set ready $home/build/crcsum/READY
if {![file exists $ready]} {
    puts "FAIL no routed test block ($ready)"
    exit 1
}
regexp -line {^route_def\s+(\S+)} [lihir::read_text $ready] -> def
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set lihir::config [dict create tech_lef $platform/lef/sg13g2_tech.lef cell_lefs $platform/lef/sg13g2_stdcell.lef \
    macro_lefs {} threads 1 timing_tolerance_ns {0.003 0.030 0.003 0.030} coupling_distance_um 2.0]
set lihir::policy [dict create dont_touch_net {} setup_margin_ns 0.05 hold_margin_ns 0.02]
set folder [expr {[info exists ::env(LIHIR_BUILD)] ? $::env(LIHIR_BUILD) : "$home/build/driver/tracing_case"}]
file delete -force $folder
file mkdir $folder

# NETS THAT LOST SLACK
# The start's worst slacks are 0.5712 ns of setup and 0.0718 ns of hold, far outside the policy's margins, and the
# reserve adds the 3 ps tolerance to each.
proc export {path nets} {
    set lines [list "#lihir timing 1" "corner\tslow\tslow\tderate\t0.05" "corner\tfast\tfast\tderate\t0.05"]
    foreach {name setup hold} $nets {
        lappend lines [join [list net $name $setup $hold 10.0 1.0 -] \t]
    }
    lihir::write_text $path "[join $lines \n]\n"
}
export $folder/before.tsv {held 0.6000 0.0718 worst 0.5712 0.2000 far 0.6000 0.2000 steady 0.5712 0.0718}
export $folder/after.tsv {held 0.6000 0.0676 worst 0.5641 0.2000 far 0.6000 0.1958 steady 0.5700 0.0718}
set reserve {setup 0.5742 hold 0.0748}
set degraded [lihir::degraded_nets $folder/before.tsv $folder/after.tsv $reserve]
check "a net that lost 4.2 ps of hold near the start's worst hold slack is degraded" {"held" in $degraded}
check "a net that lost 7.1 ps of setup near the start's worst setup slack is degraded" {"worst" in $degraded}
check "a net that lost as much hold far above the worst is not ($degraded)" {"far" ni $degraded}
check "a net that lost less than the tolerance is not" {"steady" ni $degraded}
check "a tenth of the tolerance takes the net that lost 1.2 ps" \
    {"steady" in [lihir::degraded_nets $folder/before.tsv $folder/after.tsv $reserve 0.1]}

# A VICTIM AND ITS NEIGHBOUR
# The neighbour is the first signal net by name with a Metal2 or Metal3 wire that runs at least 2 um beside a wire
# of another signal net, 0.2 to 1.0 um away. The other net is the victim.
set text [lihir::read_text $def]
set statements [lihir::net_statements $text]
set signal [lsort [dict keys [dict filter $statements script {name statement} {
    expr {[regexp {\+ USE SIGNAL} [lindex $statement 2]] && [regexp {\+ ROUTED} [lindex $statement 2]]}
}]]]
lihir::child $folder boxes_start [list lihir::dump_net_boxes $def $signal $folder/boxes_start.tsv]
lassign [lihir::read_net_boxes $folder/boxes_start.tsv] boxes cuts
set bin 10000
set grid {}
dict for {net list} $boxes {
    foreach box $list {
        lassign $box layer level xlo ylo xhi yhi
        if {$level ni {2 3}} continue
        for {set i [expr {$xlo / $bin}]} {$i <= $xhi / $bin} {incr i} {
            for {set j [expr {$ylo / $bin}]} {$j <= $yhi / $bin} {incr j} {
                dict lappend grid $level,$i,$j [list $net $xlo $ylo $xhi $yhi]
            }
        }
    }
}
set neighbour ""
set victim ""
foreach net $signal {
    if {![dict exists $boxes $net]} continue
    foreach box [dict get $boxes $net] {
        lassign $box layer level xlo ylo xhi yhi
        if {$level ni {2 3}} continue
        for {set i [expr {$xlo / $bin}]} {$i <= $xhi / $bin && $victim eq ""} {incr i} {
            for {set j [expr {$ylo / $bin}]} {$j <= $yhi / $bin && $victim eq ""} {incr j} {
                if {![dict exists $grid $level,$i,$j]} continue
                foreach other [dict get $grid $level,$i,$j] {
                    lassign $other name oxlo oylo oxhi oyhi
                    if {$name eq $net} continue
                    set gapx [expr {max($oxlo - $xhi, $xlo - $oxhi)}]
                    set gapy [expr {max($oylo - $yhi, $ylo - $oyhi)}]
                    set runx [expr {min($xhi, $oxhi) - max($xlo, $oxlo)}]
                    set runy [expr {min($yhi, $oyhi) - max($ylo, $oylo)}]
                    if {($gapx >= 200 && $gapx <= 1000 && $runy >= 2000) || ($gapy >= 200 && $gapy <= 1000 && $runx >= 2000)} {
                        set victim $name
                        break
                    }
                }
            }
        }
        if {$victim ne ""} break
    }
    if {$victim ne ""} {
        set neighbour $net
        break
    }
}
check "the test block has a victim beside a neighbour ($victim beside $neighbour)" {$victim ne ""}
if {$victim eq ""} {
    exit 1
}

# A net at least 20 um from every box of the victim and the neighbour, and a via site 0.5 um off the victim's first
# Metal2 or Metal3 box
proc apart {a b} {
    lassign $a - - axlo aylo axhi ayhi
    lassign $b - - bxlo bylo bxhi byhi
    return [expr {max($bxlo - $axhi, $axlo - $bxhi, $bylo - $ayhi, $aylo - $byhi)}]
}
set far ""
foreach net $signal {
    if {$net in [list $victim $neighbour] || ![dict exists $boxes $net]} continue
    set nearest inf
    foreach box [dict get $boxes $net] {
        foreach own [concat [dict get $boxes $victim] [dict get $boxes $neighbour]] {
            set nearest [expr {min($nearest, [apart $box $own])}]
        }
    }
    if {$nearest >= 20000} {
        set far $net
        break
    }
}
foreach box [dict get $boxes $victim] {
    lassign $box layer level xlo ylo xhi yhi
    if {$level in {2 3}} break
}
set cut [expr {$level == 2 ? "Via2" : "Via3"}]
set beside [list [expr {($xhi + 900) / 1000.0}] [expr {($ylo + $yhi) / 2000.0}]]
lassign [lindex [dict get $boxes $far] 0] - - fxlo fylo
set away [list [expr {$fxlo / 1000.0}] [expr {$fylo / 1000.0}]]

# The neighbour's wiring is taken out, as a reroute that drew it elsewhere leaves it.
lassign [dict get $statements $neighbour] first last body
set cut_at [string first "+ ROUTED" $body]
set stripped "[string trimright [string range $body 0 [expr {$cut_at - 1}]]] ;"
lihir::write_text $folder/after.def [string replace $text $first $last $stripped]

# EDITS
proc jump {net} { list jump [list $net 0 planted A Metal2 Metal3 0,0,1,1] 1 }
proc via {net cut at} { list via [list $net 0 $cut {*}$at Via2_YX Via2_DC1B] 1 }
set moved [jump $neighbour]
set untouched [jump $far]
set pad [via $far $cut $beside]
set distant [via $far $cut $away]
set records [list $moved $untouched $pad $distant]
set traced [lihir::trace_neighbours $folder $def $folder/after.def [list $victim] {} $records 1000]
puts "traced: $traced"
check "the reroute that took the neighbour's wiring from beside the victim is traced to it" \
    {[dict exists $traced $moved] && [dict get $traced $moved] eq $victim}
check "a via pad 0.5 um beside the victim's wire is traced to it" {[dict exists $traced $pad]}
check "a reroute whose wiring did not change is not" {![dict exists $traced $untouched]}
check "a via pad 20 um away is not" {![dict exists $traced $distant]}

# The same reroute is no cause of a loss on a net 20 um away. Taken the other way, as a reroute that drew the
# neighbour's wiring where there was none, it is no cause of a loss on its own net either.
set traced [lihir::trace_neighbours $folder $def $folder/after.def [list $far] {} [list $moved] 1000]
check "the reroute is not traced to a net 20 um from it" {![dict exists $traced $moved]}
set traced [lihir::trace_neighbours $folder $folder/after.def $def [list $neighbour] {} [list $moved] 1000]
check "a reroute is not traced to its own net" {![dict exists $traced $moved]}

# A victim with an edit of its own has that edit blamed already, so only a reroute beside it is traced.
set traced [lihir::trace_neighbours $folder $def $folder/after.def {} [list $victim] [list $moved $pad] 1000]
check "a reroute beside a victim with an edit of its own is traced to it" {[dict exists $traced $moved]}
check "a via pad beside such a victim is not" {![dict exists $traced $pad]}

# EDITS ON A RESTORED NET
# A fill shape over the middle of the victim's box, on its layer, and one 5 um beyond its end, and the pads of two
# swaps 0.3 um off that box, one with a pad on the box's layer and one only on the layers above. Once the victim is
# drawn again as it was, only the first fill and the first pad touch its wiring.
lassign $box layer level xlo ylo xhi yhi
set middle [list [expr {($xlo + $xhi) / 2}] [expr {($ylo + $yhi) / 2}]]
set over [list [expr {[lindex $middle 0] - 100}] [expr {[lindex $middle 1] - 100}] [expr {[lindex $middle 0] + 100}] \
    [expr {[lindex $middle 1] + 100}]]
set clear [list [expr {$xhi + 5000}] [expr {$yhi + 5000}] [expr {$xhi + 6000}] [expr {$yhi + 6000}]]
set fills "FILLS 2 ;\n"
foreach shape [list $over $clear] {
    append fills "    - LAYER $layer\n        RECT ( [lrange $shape 0 1] ) ( [lrange $shape 2 3] ) ;\n"
}
append fills "END FILLS\n"
lihir::write_text $folder/filled.def [string map [list "END DESIGN" "${fills}END DESIGN"] $text]
proc fill {layer shape} {
    list fill [list $layer 0,0,1,1 0 1 [join [lmap value $shape { expr {$value / 1000.0} }] ,]] 1
}
set on [fill $layer $over]
set off [fill $layer $clear]
set close [list [expr {($xhi + 700) / 1000.0}] [expr {($ylo + $yhi) / 2000.0}]]
set spot [list - - [expr {$xhi + 300}] [expr {($ylo + $yhi) / 2 - 400}] [expr {$xhi + 1100}] [expr {($ylo + $yhi) / 2 + 400}]]
set top $level
foreach other [dict get $boxes $victim] {
    if {[apart $other $spot] < 1000} {
        set top [expr {max($top, [lindex $other 1])}]
    }
}
set level_pad [via $far [expr {$level == 2 ? "Via2" : "Via3"}] $close]
set upper_pad [via $far [lindex {- Via1 Via2 Via3 Via4 TopVia1} [expr {$top + 1}]] $close]
set covered [lihir::edits_on_restored $folder $folder/filled.def [list $victim] \
    [list $on $off $moved $level_pad $upper_pad] 1000]
check "fill over the restored wiring is taken back with it" {$on in $covered}
check "fill 5 um beyond it stays" {$off ni $covered}
check "a pad 0.3 um off the restored wiring on its layer is taken back" {$level_pad in $covered}
check "a pad 0.3 um off it on other layers stays" {$upper_pad ni $covered}
check "a reroute is not returned" {$moved ni $covered}

if {$failures} {
    puts "FAIL $failures checks"
    exit 1
}
puts "PASS"
