# LAYOUT CHECKS
# check_placement, the router's checker and check_antennas on one DEF. The summary gives one figure a line.
proc lihir::run_checks {def out} {
    load_def $def
    set channel [open $out w]
    puts $channel "#lihir checks 1"

    set placement [catch {check_placement -verbose -report_file_name $out.placement} message]
    puts $channel "placement\t[expr {$placement ? "fail" : "ok"}]"

    # The router's checker passes over dbFill, so fill is checked as wires of a grounded net.
    set fills [llength [[ord::get_db_block] getFills]]
    fill_as_grounded_net
    drt::check_drc -output_file $out.drc
    set markers [regexp -all -line {^\s*violation type:} [read_text $out.drc]]
    puts $channel "router_markers\t$markers"

    set antenna [check_antennas -report_file $out.antenna]
    puts $channel "antenna_nets\t$antenna"
    puts $channel "fill_shapes\t$fills"
    close $channel
}

# Each marker of the router's checker as {rule sources xlo ylo xhi yhi layer}, in microns
proc lihir::read_markers {path} {
    set markers {}
    set text [read_text $path]
    foreach {match rule sources xlo ylo xhi yhi layer} [regexp -all -inline \
        {violation type:\s*([^\n]*)\n\s*srcs:\s*([^\n]*)\n\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\)\s*on Layer\s*(\S+)} $text] {
        lappend markers [list [string trim $rule] [string trim $sources] $xlo $ylo $xhi $yhi $layer]
    }
    if {[llength $markers] != [regexp -all -line {^\s*violation type:} $text]} {
        fail "$path: a marker of the router's checker could not be read"
    }
    return $markers
}

proc lihir::read_checks {path} {
    set figures {}
    foreach line [split [read_text $path] "\n"] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lassign [split $line \t] key value
        dict set figures $key $value
    }
    foreach key {placement router_markers antenna_nets fill_shapes} {
        if {![dict exists $figures $key]} {
            fail "$path: the figure $key is missing"
        }
    }
    return $figures
}

# NET SHAPES
# Every shape of the listed nets, one line each and sorted, so that two layouts can be compared with a text diff.
proc lihir::net_shapes {net statements} {
    set shapes {}
    if {[$net getWire] ne "NULL"} {
        set shapes [wire_shapes [$net getWire]]
        if {[dict exists $statements [$net getName]]} {
            lappend shapes {*}[route_patches [dict get $statements [$net getName]]]
        }
    }
    foreach special [$net getSWires] {
        foreach box [$special getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                lappend shapes [list via special [$via getName] {*}[$box getViaXY]]
            } else {
                lappend shapes [list rect [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort -unique $shapes]
}

# The boxes of one shape from net_shapes: a via opened into its layers, a rectangle as it is. A special net's via may
# be a technology via or a block via, so a via that the technology lacks is looked up in the block.
proc lihir::shape_boxes {shape block tech} {
    if {[lindex $shape 0] ne "via"} {
        return [list [lrange $shape 1 end]]
    }
    lassign $shape - kind name x y
    set via [expr {$kind eq "block" ? [$block findVia $name] : [$tech findVia $name]}]
    if {$via eq "NULL"} {
        set via [$block findVia $name]
    }
    return [lmap box [$via getBoxes] {
        list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
    }]
}

proc lihir::dump_net_shapes {def nets out} {
    load_def $def
    set block [ord::get_db_block]
    set statements [net_statements [read_text $def]]
    set channel [open $out w]
    foreach name [lsort $nets] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            puts $channel "$name\tmissing"
            continue
        }
        foreach shape [net_shapes $net $statements] {
            puts $channel "$name\t[join $shape \t]"
        }
    }
    close $channel
}

# FILL NEAR NETS
# Every fill shape within the distance of a listed net, on the net's own layer and the given number of metal layers
# above and below it.
proc lihir::fill_near_nets {def nets distance out {layers 1}} {
    load_def $def
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set reach [expr {round($distance * [$block getDbUnitsPerMicron])}]
    set bin [expr {10 * [$block getDbUnitsPerMicron]}]
    set statements [net_statements [read_text $def]]

    set grid {}
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        foreach shape [net_shapes $net $statements] {
            foreach box [shape_boxes $shape $block $tech] {
                lassign $box layer xlo ylo xhi yhi
                set level [[$tech findLayer $layer] getRoutingLevel]
                if {$level == 0} continue
                for {set i [expr {($xlo - $reach) / $bin}]} {$i <= ($xhi + $reach) / $bin} {incr i} {
                    for {set j [expr {($ylo - $reach) / $bin}]} {$j <= ($yhi + $reach) / $bin} {incr j} {
                        dict lappend grid $level,$i,$j [list $name $xlo $ylo $xhi $yhi]
                    }
                }
            }
        }
    }

    set conflicts {}
    foreach fill [$block getFills] {
        set level [[$fill getTechLayer] getRoutingLevel]
        set box [$fill getRect]
        set xlo [$box xMin]; set ylo [$box yMin]; set xhi [$box xMax]; set yhi [$box yMax]
        for {set near [expr {$level - $layers}]} {$near <= $level + $layers} {incr near} {
            for {set i [expr {$xlo / $bin}]} {$i <= $xhi / $bin} {incr i} {
                for {set j [expr {$ylo / $bin}]} {$j <= $yhi / $bin} {incr j} {
                    if {![dict exists $grid $near,$i,$j]} continue
                    foreach shape [dict get $grid $near,$i,$j] {
                        lassign $shape name cxlo cylo cxhi cyhi
                        set gap [expr {max($cxlo - $xhi, $xlo - $cxhi, $cylo - $yhi, $ylo - $cyhi)}]
                        if {$gap < $reach} {
                            dict set conflicts "$name\t[[$fill getTechLayer] getName]\t$xlo\t$ylo\t$xhi\t$yhi" $gap
                        }
                    }
                }
            }
        }
    }
    set channel [open $out w]
    puts $channel "#lihir fill_near 1"
    puts $channel "distance\t$distance"
    dict for {pair gap} $conflicts {
        puts $channel "conflict\t$pair\t$gap"
    }
    close $channel
}
