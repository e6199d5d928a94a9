# Usage: tclsh scripts/fill_coupling.tcl OUT_FOLDER [TABLE], which writes the table kept as scripts/fill_coupling.tsv
set home [file normalize [file join [file dirname [info script]] ..]]
set ::env(LIHIR_HOME) $home
source [file join $home driver config.tcl]
source [file join $home driver timing.tcl]

if {[llength $argv] < 1} {
    puts stderr "usage: tclsh scripts/fill_coupling.tcl OUT_FOLDER \[TABLE\]"
    exit 2
}
set folder [file normalize [lindex $argv 0]]
set table [expr {[llength $argv] > 1 ? [lindex $argv 1] : "$folder/fill_coupling.tsv"}]
set flow [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow/platforms/ihp-sg13g2
set lihir::config [dict create tech_lef $platform/lef/sg13g2_tech.lef cell_lefs {} macro_lefs {} \
    rcx_rules $platform/IHP_rcx_patterns.rules threads 1]
set jobs 4
file mkdir $folder

# METAL STACK FROM THE TECHNOLOGY LEF
set metals {}
set layer ""
foreach line [split [lihir::read_text [lihir::setting tech_lef]] "\n"] {
    set words [regexp -all -inline {[^\s;]+} [regsub {#.*} $line ""]]
    switch -- [lindex $words 0] {
        LAYER { if {[llength $words] == 2} { set layer [lindex $words 1]; set fields {} } }
        TYPE - DIRECTION - PITCH - HEIGHT - THICKNESS {
            if {$layer ne ""} { dict set fields [lindex $words 0] [lindex $words 1] }
        }
        WIDTH {
            if {$layer ne "" && [llength $words] == 2} { dict set fields WIDTH [lindex $words 1] }
        }
        END {
            if {[lindex $words 1] eq $layer} {
                if {[dict exists $fields TYPE] && [dict get $fields TYPE] eq "ROUTING"} {
                    lappend metals $layer
                    set stack($layer) $fields
                }
                set layer ""
            }
        }
    }
}
foreach name $metals {
    foreach key {DIRECTION PITCH WIDTH HEIGHT THICKNESS} {
        if {![dict exists $stack($name) $key]} {
            lihir::fail "[lihir::setting tech_lef]: $name has no $key"
        }
    }
}

# FILL SHAPES FROM OUR RULE FILE
foreach line [split [lihir::read_text $home/rules/sg13g2.rules] "\n"] {
    set words [split [string trim $line] "\t"]
    if {[lindex $words 0] eq "fill"} {
        lassign $words - name width height space
        set shape($name) [list $width $height $space]
    }
}
foreach name $metals {
    if {![info exists shape($name)]} {
        lihir::fail "rules/sg13g2.rules: no fill record for $name"
    }
}

# GEOMETRY
# The victim wire is 40 um long near the middle of an 80 um die, along its layer's direction and at its minimum
# width. u runs along the wire and v across it, from its middle, in nm. The whole case moves by a shift, because
# OpenRCX snaps the other layers' shapes to a grid, so that a shape beside the wire counts as over it or not by
# where it lies on that grid.
set length 40000
set die 80000
set shift 0
proc dbu {microns} { return [expr {round($microns * 1000)}] }
proc horizontal {name} { return [expr {[dict get $::stack($name) DIRECTION] eq "HORIZONTAL"}] }
proc half_width {name} { return [expr {[dbu [dict get $::stack($name) WIDTH]] / 2}] }

# The fill shape's extent along the wire and across it, and its space to other fill
proc extents {wire fill} {
    lassign $::shape($fill) width height space
    if {[horizontal $wire]} {
        return [list [dbu $width] [dbu $height] [dbu $space]]
    }
    return [list [dbu $height] [dbu $width] [dbu $space]]
}

proc placed {wire ulo vlo uhi vhi} {
    set middle [expr {$::die / 2 + $::shift}]
    if {[horizontal $wire]} {
        return [list [expr {$middle + $ulo}] [expr {$middle + $vlo}] [expr {$middle + $uhi}] [expr {$middle + $vhi}]]
    }
    return [list [expr {$middle + $vlo}] [expr {$middle + $ulo}] [expr {$middle + $vhi}] [expr {$middle + $uhi}]]
}

# One row of shapes along the wire, centred over it or beside it at a gap in um. The shapes lie within the wire's
# length, so the row covers the sum of their extents along it.
proc row_shapes {wire fill gap} {
    lassign [extents $wire $fill] extent cross space
    set vlo [expr {$gap eq "over" ? -$cross / 2 : [half_width $wire] + [dbu $gap]}]
    set rects {}
    for {set u [expr {-$::length / 2}]} {$u + $extent <= $::length / 2} {incr u [expr {$extent + $space}]} {
        lappend rects [placed $wire $u $vlo [expr {$u + $extent}] [expr {$vlo + $cross}]]
    }
    return $rects
}

proc row_covered {wire fill} {
    lassign [extents $wire $fill] extent
    return [expr {[llength [row_shapes $wire $fill over]] * $extent / 1000.0}]
}

# Grid fill over the whole die, its columns moved across the wire by a part of their pitch
proc grid_shapes {wire fill part} {
    lassign [extents $wire $fill] extent cross space
    set pitch [expr {$cross + $space}]
    set edge [expr {$::die / 2 - 1000}]
    set start [expr {round(-$cross / 2 + $part * $pitch)}]
    while {$start - $pitch >= -$edge} {
        incr start -$pitch
    }
    set rects {}
    for {set v $start} {$v + $cross <= $edge} {incr v $pitch} {
        for {set u [expr {-$edge}]} {$u + $extent <= $edge} {incr u [expr {$extent + $space}]} {
            lappend rects [placed $wire $u $v [expr {$u + $extent}] [expr {$v + $cross}]]
        }
    }
    return $rects
}

proc write_case {path wire fill rects} {
    set half [half_width $wire]
    lassign [placed $wire [expr {-$::length / 2}] 0 [expr {$::length / 2}] 0] x1 y1 x2 y2
    set text "VERSION 5.8 ;
DIVIDERCHAR \"/\" ;
BUSBITCHARS \"\[\]\" ;
DESIGN fill_coupling ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( $::die $::die ) ;
PINS 2 ;
    - a + NET victim + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER $wire ( -$half -$half ) ( $half $half ) + FIXED ( $x1 $y1 ) N ;
    - b + NET victim + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER $wire ( -$half -$half ) ( $half $half ) + FIXED ( $x2 $y2 ) N ;
END PINS
NETS 1 ;
    - victim ( PIN a ) ( PIN b ) + USE SIGNAL
      + ROUTED $wire ( $x1 $y1 ) ( $x2 $y2 ) ;
END NETS
"
    if {[llength $rects]} {
        append text "FILLS [llength $rects] ;\n"
        foreach rect $rects {
            lassign $rect xlo ylo xhi yhi
            append text "    - LAYER $fill RECT ( $xlo $ylo ) ( $xhi $yhi ) ;\n"
        }
        append text "END FILLS\n"
    }
    append text "END DESIGN\n"
    lihir::write_text $path $text
}

# Wire length that a shape covers and its gap to the wire, in um, as the planner takes them
proc covering {wire rect} {
    set half [half_width $wire]
    set end [expr {$::length / 2 + $half}]
    lassign [placed $wire -$end -$half $end $half] wxlo wylo wxhi wyhi
    lassign $rect xlo ylo xhi yhi
    set dx [expr {max(0, max($xlo, $wxlo) - min($xhi, $wxhi))}]
    set dy [expr {max(0, max($ylo, $wylo) - min($yhi, $wyhi))}]
    set covered [expr {[horizontal $wire] ? min($xhi, $wxhi) - max($xlo, $wxlo) : min($yhi, $wyhi) - max($ylo, $wylo)}]
    return [list [expr {max(0, $covered) / 1000.0}] [expr {hypot($dx, $dy) / 1000.0}]]
}

# CASES
# Every pair of layers one and two apart, with the fill over or under the wire: rows over the wire and beside it at
# a range of gaps, each at eight shifts over the fill layer's pitch, and grid fill at eight places across the wire
set places 8
set combinations {}
set count [llength $metals]
for {set i 0} {$i < $count} {incr i} {
    foreach step {1 -1 2 -2} {
        set j [expr {$i + $step}]
        if {$j >= 0 && $j < $count} {
            lappend combinations [list [lindex $metals $i] [lindex $metals $j] [expr {abs($step)}]]
        }
    }
}
proc gaps_beside {fill} {
    set pitch [dict get $::stack($fill) PITCH]
    set step [expr {$pitch < 1 ? 0.05 : $pitch < 3 ? 0.1 : 0.2}]
    set gaps {}
    for {set k 0} {$k * $step <= 1.5 * $pitch + $step / 2} {incr k} {
        lappend gaps [format %.2f [expr {$k * $step}]]
    }
    return $gaps
}
proc shifts_of {fill} {
    set pitch [dbu [dict get $::stack($fill) PITCH]]
    set shifts {}
    for {set k 0} {$k < $::places} {incr k} {
        lappend shifts [expr {5 * round($k * $pitch / $::places / 5.0)}]
    }
    return $shifts
}

set cases {}
set bases {}
foreach combination $combinations {
    lassign $combination wire fill
    foreach shift [shifts_of $fill] {
        dict set bases "$wire $shift" 1
        foreach gap [concat over [gaps_beside $fill]] {
            lappend cases [list $wire $fill row $gap $shift]
        }
    }
    dict set bases "$wire 0" 1
    for {set k 0} {$k < $places} {incr k} {
        lappend cases [list $wire $fill grid $k 0]
    }
}
foreach base [dict keys $bases] {
    lassign $base wire shift
    lappend cases [list $wire - bare - $shift]
}

proc case_shapes {case} {
    lassign $case wire fill kind place shift
    set ::shift $shift
    switch -- $kind {
        bare { return {} }
        row { return [row_shapes $wire $fill $place] }
        grid { return [grid_shapes $wire $fill [expr {$place / double($::places)}]] }
    }
}

# EXTRACTION
# Each case runs in its own session through the driver's extraction, with the fill as a grounded net, and the victim
# is read at the slow corner.
proc case_name {case} {
    return [string map {. p " " _} $case]
}
set running {}
foreach case $cases {
    lassign $case wire fill
    set name [case_name $case]
    file mkdir $folder/$name
    write_case $folder/$name/case.def $wire $fill [case_shapes $case]
    set mode [expr {[lindex $case 2] eq "bare" ? "removed" : "grounded"}]
    lappend running $name [lihir::start_child $folder/$name extract \
        [list lihir::extract $folder/$name/case.def $folder/$name/case $mode]]
    if {[llength $running] == 2 * $jobs || $case eq [lindex $cases end]} {
        foreach {done channel} $running {
            lihir::finish_child $folder/$done extract $channel
            set total($done) [lihir::spef_net_capacitance $folder/$done/case.slow.spef victim]
        }
        set running {}
    }
}
proc added {case} {
    lassign $case wire fill kind place shift
    return [expr {$::total([case_name $case]) - $::total([case_name [list $wire - bare - $shift]])}]
}

# FIGURES OF EACH PAIR
# The figure over the wire is the mean of its shifts, and so is the share P(g) of it that a row beside the wire at
# gap g adds. The planner fades the figure linearly from the wire's edge to zero at the reach, which charges the rows
# beside the wire the same in sum when the reach is twice the area under P(g).
proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
foreach combination $combinations {
    lassign $combination wire fill apart
    set lower [lindex $metals [expr {min([lsearch $metals $wire], [lsearch $metals $fill])}]]
    set upper [lindex $metals [expr {max([lsearch $metals $wire], [lsearch $metals $fill])}]]
    set dielectric [expr {[dict get $stack($upper) HEIGHT] - [dict get $stack($lower) HEIGHT] - \
        [dict get $stack($lower) THICKNESS]}]
    set covered [row_covered $wire $fill]
    set shifts [shifts_of $fill]
    set over [mean [lmap shift $shifts { expr {[added [list $wire $fill row over $shift]] / $covered} }]]
    set area 0.0
    set previous ""
    foreach gap [gaps_beside $fill] {
        set share [expr {[mean [lmap shift $shifts { added [list $wire $fill row $gap $shift] }]] / $covered / $over}]
        dict set fade $wire $fill $gap $share
        if {$previous ne ""} {
            set area [expr {$area + ($gap - [lindex $previous 0]) * ($share + [lindex $previous 1]) / 2}]
        }
        set previous [list $gap $share]
    }
    dict set pairs $wire $fill [list $apart $dielectric $over [expr {2 * $area}]]
}

# GRID FILL AS CHARGED
# Shape by shape with the figures above, against the extraction, each as a mean over the grid's places
proc charged {wire fill rects} {
    lassign [dict get $::pairs $wire $fill] - - over reach
    set total 0.0
    foreach rect $rects {
        lassign [covering $wire $rect] covered gap
        if {$gap == 0} {
            set total [expr {$total + $over * $covered}]
        } elseif {$gap < $reach} {
            set total [expr {$total + $over * (1 - $gap / $reach) * $covered}]
        }
    }
    return $total
}
foreach combination $combinations {
    lassign $combination wire fill
    set measured {}
    set estimate {}
    for {set k 0} {$k < $places} {incr k} {
        set case [list $wire $fill grid $k 0]
        lappend measured [expr {[added $case] / ($length / 1000.0)}]
        lappend estimate [expr {[charged $wire $fill [case_shapes $case]] / ($length / 1000.0)}]
    }
    dict set grids $wire $fill [list [mean $measured] [mean $estimate] [tcl::mathfunc::min {*}$measured] \
        [tcl::mathfunc::max {*}$measured]]
}

# TABLE
set out [open $table w]
puts $out "# generated by scripts/fill_coupling.tcl from the technology LEF, rules/sg13g2.rules and the platform's"
puts $out "# OpenRCX rules, through the driver's extraction with the fill as a grounded net, at the slow corner"
puts $out "#"
puts $out "# pair: wire layer, fill layer, layers apart, dielectric gap (um), fF per um of wire that fill over or under"
puts $out "#   it adds, reach (um) of the linear fade beside the wire, and for grid fill over the whole wire: fF per um of"
puts $out "#   wire extracted and as charged with the pair's figures (means over 8 places), lowest and highest extracted"
puts $out "# fade: wire layer, fill layer, gap (um), share of the figure that a row beside the wire adds (mean of 8 shifts)"
dict for {wire fills} $pairs {
    dict for {fill figures} $fills {
        lassign $figures apart dielectric over reach
        lassign [dict get $grids $wire $fill] measured estimate lowest highest
        puts $out [format "pair\t%s\t%s\t%d\t%.2f\t%.4f\t%.2f\t%.4f\t%.4f\t%.4f\t%.4f" $wire $fill $apart $dielectric \
            $over $reach $measured $estimate $lowest $highest]
    }
}
dict for {wire fills} $fade {
    dict for {fill gaps} $fills {
        dict for {gap share} $gaps {
            puts $out [format "fade\t%s\t%s\t%s\t%.3f" $wire $fill $gap $share]
        }
    }
}
close $out
puts "fill_coupling: [llength $cases] extractions, table in $table"
