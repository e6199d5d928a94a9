set root [file normalize [file join [file dirname [info script]] .. .. ..]]
set ::env(LIHIR_HOME) $root
foreach name {config revert reroute deck} {
    source [file join $root driver $name.tcl]
}
set out [lindex $argv 0]
file mkdir $out
set failures 0

proc check {condition message} {
    global failures
    set passed [uplevel 1 [list expr $condition]]
    puts [expr {$passed ? "ok   $message" : "FAIL $message"}]
    if {!$passed} { incr failures }
}

proc read_windows {path} {
    set windows {}
    foreach {match xlo ylo xhi yhi} [regexp -all -inline -line {^window\t(\S+)\t(\S+)\t(\S+)\t(\S+)$} \
            [lihir::read_text $path]] {
        lappend windows [list $xlo $ylo $xhi $yhi]
    }
    return $windows
}

set lihir::units 1000
set lihir::config [dict create design deck_case rules $out/rules.txt]
lihir::write_text $out/rules.txt "#lihir rules 1\ndensity\tM2.j\tMetal2\n"

# NET WIRING
# The jump's own box is small, but the net that its revert takes back runs from 10 to 90 um before and after.
foreach side {before after} y {20000 22000} {
    lihir::write_text $out/$side.def [join [list "VERSION 5.8 ;" "NETS 2 ;" \
        "- n1 ( u1 A ) ( u2 Z ) + ROUTED Metal2 ( 10000 $y ) ( 90000 * ) NEW Metal3 ( 90000 $y ) ( * 30000 ) ;" \
        "- n2 ( u3 A ) + ROUTED Metal2 ( 500000 500000 ) ( 510000 * ) ;" "END NETS" "END DESIGN" ""] \n]
}

# WINDOWS
set via_a {via {n2 u3/A u4/Z 200.000 200.000 Via1_A Via1_B} 1}
set via_b {via {n2 u3/A u4/Z 210.000 200.000 Via1_A Via1_B} 1}
set via_far {via {n2 u3/A u4/Z 500.000 200.000 Via1_A Via1_B} 1}
set jump {jump {n1 u2/A Metal3 - - - 50.000,25.000,51.000,26.000} 2}
set count [lihir::clip_windows [list $via_a $via_b $via_far] $out/before.def $out/after.def $out/vias.txt]
set windows [read_windows $out/vias.txt]
check {$count == 2 && [llength $windows] == 2} "vias 10 um apart share a window and a far one has its own ($count)"
check {[lsearch -exact $windows {169.600 169.600 240.400 230.400}] >= 0} "the shared window is both vias and the halo"

lihir::clip_windows [list $jump] $out/before.def $out/after.def $out/jump.txt
set windows [read_windows $out/jump.txt]
check {$windows eq {{-20.000 -10.000 120.000 60.000}}} "a jump's window covers its net before and after ($windows)"

# TRACING
set fill {fill {Metal2 w1 - 1 70.000,40.000,71.000,41.000} 1}
set markers [list \
    [list M2.b deck_case 71.000 40.000 71.100 41.000 e:a] \
    [list M2.b deck_unit 200.300 200.300 200.500 200.500 e:b] \
    [list M2.j deck_case 0.000 0.000 200.000 200.000 p:c] \
    [list M1.b deck_case 300.000 300.000 300.100 300.100 e:d]]
lassign [lihir::trace_markers $markers [list $fill $via_a]] flagged traced
check {[dict keys $flagged] eq [list $fill]} "only the fill that a top-cell marker touches is flagged"
check {$traced eq {{M2.b e:a}}} "the traced marker is kept by rule and key ($traced)"

# MARKERS INSIDE CELLS
# The stream draws each defined via as its own cell, so a marker of a swap's via comes from a cell named VIA_.
set on_via {V1.c VIA_Via1_DEF_x 199.950 199.950 200.050 200.050 e:v}
lassign [lihir::trace_markers [list $on_via] [list $fill $via_a]] flagged traced
check {[dict keys $flagged] eq [list $via_a] && [dict get $flagged $via_a] eq "kit deck: V1.c"} \
    "a marker inside a via cell flags the swap under it ($flagged)"
check {$traced eq {{V1.c e:v}}} "and is traced ($traced)"

lassign [lihir::trace_markers [list [lreplace $on_via 1 1 sg13g2_mux4_1]] [list $fill $via_a]] flagged traced
check {[dict size $flagged] == 0 && [llength $traced] == 0} "the same marker inside a library cell flags nothing"

set off_via {V1.c VIA_Via1_DEF_x 300.000 300.000 300.100 300.100 e:w}
lassign [lihir::trace_markers [list $off_via] [list $fill $via_a]] flagged traced
check {[dict size $flagged] == 0 && [llength $traced] == 0} "a via cell's marker away from every edit flags nothing"

exit [expr {$failures ? 1 : 0}]
