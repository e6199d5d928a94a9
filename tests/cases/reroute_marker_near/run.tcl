set here [file dirname [file normalize [info script]]]
set home [file normalize [file join $here .. .. ..]]
set ::env(LIHIR_HOME) $home
foreach file {config reroute revert} {
    source [file join $home driver $file.tcl]
}
source $home/tests/cases/tcl_common/checks.tcl
set folder [case_folder "$home/build/cases/reroute_marker_near"]

# LAYERS
# The reaches are made up and Metal2 reaches 0.50 um instead of the kit's 0.60, so that a case can only pass on the
# reach that it is given.
set layers [dict create \
    Metal1 {600 {Cont Via1}} \
    Via1 {290 {Metal1 Metal2}} \
    Metal2 {500 {Via1 Via2}} \
    Via2 {290 {Metal2 Metal3}} \
    Metal3 {600 {Via2 Via3}}]

# MARKERS TO NETS
# Every marker below covers 10.0 to 10.2 um on both axes unless it says otherwise. The boxes are in database units.
set marker {Short {net:held} 10.0 10.0 10.2 10.2 Metal2}
set cases [list \
    "sources name an edited net, the box of another touches" \
        {{Metal Spacing} {net:alpha net:held} 10.0 10.0 10.2 10.2 Metal2} \
        {alpha {{Metal2 0 0 100 100}} beta {{Metal2 10100 10100 10300 10300}}} {alpha sources} \
    "a box on the marker's layer touches, one on the layer below overlaps" \
        $marker {alpha {{Via1 10000 10000 10190 10190}} beta {{Metal2 10100 10100 10300 10300}}} {beta wiring} \
    "a box that only abuts the marker touches it" \
        $marker {beta {{Metal2 10200 10000 10400 10200}}} {beta wiring} \
    "a cut below at 0.20 um is nearer than the wire at 0.30 um" \
        $marker {alpha {{Metal2 10500 10000 10700 10200}} beta {{Via2 10000 9610 10190 9800}}} {beta near} \
    "a wire at 0.15 um is nearer than the cut below at 0.25 um" \
        $marker {alpha {{Metal2 9650 10000 9850 10200}} beta {{Via1 10000 10450 10190 10640}}} {alpha near} \
    "a wire and a cut both at 0.30 um are a tie" \
        $marker {alpha {{Metal2 10500 10000 10700 10200}} beta {{Via1 10000 10500 10190 10690}}} {{alpha beta} near} \
    "Metal1 and Metal3 are not beside Metal2, even overlapping" \
        $marker {alpha {{Metal2 10600 10000 10800 10200}} gamma {{Metal3 10000 10000 10200 10200}}
            delta {{Metal1 9900 9900 10300 10300}}} {alpha near} \
    "only Metal1 and Metal3 lie near" \
        $marker {gamma {{Metal3 10000 10000 10200 10200}} delta {{Metal1 9900 9900 10300 10300}}} {{} none} \
    "a wire exactly at the reach" \
        $marker {alpha {{Metal2 10700 10000 10900 10200}}} {alpha near} \
    "a wire 1 unit beyond the reach" \
        $marker {alpha {{Metal2 10701 10000 10900 10200}}} {{} none} \
    "corner to corner at 0.30 um on both axes is 0.42 um" \
        $marker {alpha {{Metal2 10500 10500 10700 10700}}} {alpha near} \
    "corner to corner at 0.40 um on both axes is 0.57 um, beyond the reach" \
        $marker {alpha {{Metal2 10600 10600 10800 10800}}} {{} none} \
    "the nearest of a net's boxes counts" \
        $marker {alpha {{Metal2 30000 30000 30200 30200} {Via2 10000 10300 10190 10490}}
            beta {{Metal2 10450 10000 10650 10200}}} {alpha near} \
    "a Via1 marker reaches 0.29 um, not the 0.50 um of the Metal2 wire" \
        {{Cut Spacing} {} 10.0 10.0 10.2 10.2 Via1} {alpha {{Metal2 10500 10000 10700 10200}}} {{} none} \
    "a Via1 marker finds Metal1 at 0.28 um" \
        {{Cut Spacing} {} 10.0 10.0 10.2 10.2 Via1} {alpha {{Metal2 10500 10000 10700 10200}}
            beta {{Metal1 10480 9900 10700 10300}}} {beta near} \
]
foreach {what flagged boxes expected} $cases {
    set found [lihir::marker_nets $flagged $boxes 1000 $layers]
    expect {$found eq $expected} "$what: '$found'"
}

# Boxes in units of 2000 to the micron. The wire lies 0.45 um from the marker, within the reach of 1000 units.
set boxes {alpha {{Metal2 21300 20000 21700 20400}}}
set found [lihir::marker_nets {Short {net:held} 10.0 10.0 10.2 10.2 Metal2} $boxes 2000 \
    [dict create Metal2 {1000 {Via1 Via2}}]]
expect {$found eq {alpha near}} "the marker's box is taken into the layout's units: '$found'"

# NEAREST NETS
set boxes {alpha {{Metal2 10500 10000 10700 10200}} beta {{Via2 10000 10500 10190 10690}}
    gamma {{Metal3 10000 10000 10200 10200}}}
set found [lihir::nearest_nets Metal2 {10000 10000 10200 10200} $boxes $layers]
expect {$found eq {{alpha beta} near}} "nearest_nets takes both nets of a tie: '$found'"
set found [lihir::nearest_nets Metal3 {10500 9700 10700 9900} $boxes $layers]
expect {$found eq {gamma near}} "nearest_nets on Metal3 passes over Metal2 at 0.10 um for gamma at 0.32 um: '$found'"
set found [lihir::nearest_nets Metal3 {10000 9000 10200 9200} $boxes $layers]
expect {$found eq {{} none}} "nearest_nets on Metal3 finds nothing within 0.60 um: '$found'"
set found [lihir::nearest_nets Via2 {10000 10300 10190 10400} $boxes $layers]
expect {$found eq {{beta gamma} near}} "nearest_nets on Via2 takes its own layer and Metal3 at 0.10 um: '$found'"

# MARKED FILE
# One marker by its sources, one by the wiring that it touches, a tie, and one whose nearest net lies beyond the
# reach. epsilon was left without wiring.
set boxes {
    alpha {{Metal2 10500 10000 10700 10200}}
    beta {{Via1 10000 10500 10190 10690}}
    delta {{Metal2 0 0 100 100}}
    zeta {{Metal2 80850 80050 81050 80250}}
}
set markers {
    {{Metal Spacing} {net:delta} 50.05 50.05 50.15 50.15 Metal2}
    {Short {net:held} 10.0 10.0 10.2 10.2 Metal2}
    {{Cut Spacing} {obstruction:} 10.55 10.05 10.65 10.15 Metal2}
    {Short {} 80.05 80.05 80.25 80.25 Metal2}
}
lihir::write_marked $folder/near.marked $markers {epsilon} $boxes 1000 $layers
set lines [split [string trimright [lihir::read_text $folder/near.marked] \n] \n]
expect {[lindex $lines 0] eq "#lihir reroute markers 1"} "the marked file has its header ([lindex $lines 0])"
set expected [list \
    [join {marker {Metal Spacing} Metal2 50.05 50.05 50.15 50.15 delta sources} \t] \
    [join {marker Short Metal2 10.0 10.0 10.2 10.2 alpha,beta near} \t] \
    [join {marker {Cut Spacing} Metal2 10.55 10.05 10.65 10.15 alpha wiring} \t] \
    [join {marker Short Metal2 80.05 80.05 80.25 80.25 - none} \t] \
    [join {unrouted epsilon} \t]]
foreach line $expected {
    expect {$line in $lines} "the marked file holds '[string map {\t |} $line]'"
}
expect {[llength $lines] == 6} \
    "the marked file holds the header, four markers and one unrouted net ([llength $lines] lines)"

lassign [lihir::read_marked $folder/near.marked] marked lost described
expect {$marked eq {alpha beta delta epsilon}} "the nets under markers and the unrouted net are marked: '$marked'"
expect {$lost eq [list "Short marker on Metal2 at (80.05, 80.05) (80.25, 80.25)"]} \
    "the marker beyond the reach of zeta is lost: '$lost'"
expect {[dict exists $described alpha] && [llength [dict get $described alpha]] == 2 &&
    "Cut Spacing marker on Metal2 at (10.55, 10.05) (10.65, 10.15)" in [dict get $described alpha] &&
    "Short marker on Metal2 at (10.0, 10.0) (10.2, 10.2)" in [dict get $described alpha]} \
    "alpha is described by both of its markers"
expect {[dict exists $described epsilon] && [dict get $described epsilon] eq {{no wiring}}} \
    "epsilon is described as left without wiring"
expect {![dict exists $described zeta]} "zeta is under no marker"

# TECHNOLOGY LAYERS
if {![info exists ::env(FLOW_HOME)]} {
    puts "FAIL: FLOW_HOME is not set"
    exit 1
}
set tech_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
if {![file exists $tech_lef]} {
    puts "FAIL: $tech_lef is missing"
    exit 1
}
set lihir::config [dict create threads 1]
foreach {name lef} [list kit $tech_lef spacing $here/layers.lef] {
    lihir::child $folder $name [string map [list @LEF@ $lef @OUT@ $folder/$name.layers] {
        read_lef @LEF@
        lihir::write_text @OUT@ [lihir::marker_layers]
    }]
}

set kit [lihir::read_text $folder/kit.layers]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4 TopMetal1} \
    reach {600 600 600 600 600 290 290 290 290 1640} {
    set found [expr {[dict exists $kit $layer] ? [lindex [dict get $kit $layer] 0] : "none"}]
    expect {$found eq $reach} "$layer of the kit reaches $reach units ($found)"
}
foreach {layer neighbours} {Metal2 {Via1 Via2} Via2 {Metal2 Metal3} Metal3 {Via2 Via3} Via4 {Metal4 Metal5}} {
    set found [expr {[dict exists $kit $layer] ? [lsort [lindex [dict get $kit $layer] 1]] : "none"}]
    expect {$found eq $neighbours} "$layer of the kit lies between $neighbours ($found)"
}

# A technology of 2000 units to the micron with a cut layer without any spacing rule
set spacing [lihir::read_text $folder/spacing.layers]
foreach {layer reach} {Metal1 500 Via1 2000 Metal2 900} {
    set found [expr {[dict exists $spacing $layer] ? [lindex [dict get $spacing $layer] 0] : "none"}]
    expect {$found eq $reach} "$layer of the small technology reaches $reach units ($found)"
}

if {$failures} {
    puts "FAIL: $failures checks failed"
    exit 1
}
puts "PASS"
