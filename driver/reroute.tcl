namespace eval lihir {
    variable routing_layers Metal2-Metal5
}

# WIRE SHAPES
# A regular wire decoded into the rectangles and vias that DEF gives it. Segments end half their width beyond
# their points unless a point gives its own extension.
proc lihir::wire_shapes {wire} {
    set shapes {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set width 0
    set last ""
    while {1} {
        set code [$decoder next]
        if {$code == $::odb::dbWireDecoder_END_DECODE} {
            break
        }
        switch -- $code \
            $::odb::dbWireDecoder_PATH - \
            $::odb::dbWireDecoder_JUNCTION - \
            $::odb::dbWireDecoder_SHORT - \
            $::odb::dbWireDecoder_VWIRE {
                set layer [$decoder getLayer]
                set width [$layer getWidth]
                set last ""
            } \
            $::odb::dbWireDecoder_RULE {
                set rule [$decoder getRule]
                if {$rule ne "NULL"} { set width [$rule getWidth] }
            } \
            $::odb::dbWireDecoder_POINT - \
            $::odb::dbWireDecoder_POINT_EXT {
                if {$code == $::odb::dbWireDecoder_POINT} {
                    lassign [$decoder getPoint] x y
                    set extension [expr {$width / 2}]
                } else {
                    lassign [$decoder getPoint_ext] x y extension
                }
                set point [list $x $y $extension]
                if {$last ne "" && [lrange $last 0 1] ne [list $x $y]} {
                    lappend shapes [segment_box [$layer getName] $width $last $point]
                }
                set last $point
            } \
            $::odb::dbWireDecoder_VIA - \
            $::odb::dbWireDecoder_TECH_VIA {
                if {$code == $::odb::dbWireDecoder_VIA} {
                    set via [$decoder getVia]
                    lappend shapes [list via block [$via getName] {*}[lrange $last 0 1]]
                } else {
                    set via [$decoder getTechVia]
                    lappend shapes [list via tech [$via getName] {*}[lrange $last 0 1]]
                }
                set layer [expr {[[$via getBottomLayer] getName] eq [$layer getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
                set width [$layer getWidth]
                set last [list {*}[lrange $last 0 1] [expr {$width / 2}]]
            } \
            $::odb::dbWireDecoder_RECT {
                # The decoder's getRect cannot be called from Tcl, so patches are read from the DEF text.
            }
    }
    return $shapes
}

proc lihir::segment_box {layer width from to} {
    lassign $from x1 y1 e1
    lassign $to x2 y2 e2
    set half [expr {$width / 2}]
    if {$x1 == $x2} {
        if {$y1 > $y2} { lassign [list $y2 $e2 $y1 $e1] y1 e1 y2 e2 }
        return [list rect $layer [expr {$x1 - $half}] [expr {$y1 - $e1}] [expr {$x1 + $half}] [expr {$y2 + $e2}]]
    }
    if {$x1 > $x2} { lassign [list $x2 $e2 $x1 $e1] x1 e1 x2 e2 }
    return [list rect $layer [expr {$x1 - $e1}] [expr {$y1 - $half}] [expr {$x2 + $e2}] [expr {$y1 + $half}]]
}

# The router reads a special box of shape NONE as a path that extends half its width past both ends, so a held
# wire would grow by that much at every jog and end. The boxes are made COREWIRE, which it takes as they are.
proc lihir::hold_as_special {net patches} {
    set wire [$net getWire]
    set shapes [concat [wire_shapes $wire] $patches]
    odb::dbWire_destroy $wire
    $net setSpecial
    set special [odb::dbSWire_create $net ROUTED]
    set tech [ord::get_db_tech]
    set block [ord::get_db_block]
    foreach shape $shapes {
        if {[lindex $shape 0] eq "rect"} {
            lassign $shape - layer xlo ylo xhi yhi
            odb::dbSBox_create $special [$tech findLayer $layer] $xlo $ylo $xhi $yhi COREWIRE
        } else {
            lassign $shape - kind name x y
            set via [expr {$kind eq "tech" ? [$tech findVia $name] : [$block findVia $name]}]
            odb::dbSBox_create $special $via $x $y COREWIRE
        }
    }
}

# Every routed net of the loaded DEF that is not listed becomes a special net. Returns how many did.
proc lihir::hold_others {def listed {statements {}}} {
    if {![dict size $statements]} {
        set statements [net_statements [read_text $def]]
    }
    set held 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getName] in $listed || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        hold_as_special $net [route_patches [dict get $statements [$net getName]]]
        incr held
    }
    return $held
}

# BRANCH TO A NEW PIN
# The net's wiring becomes the one pin of a block terminal on the net, so the router joins the net's other pins to
# it and leaves the wiring where it is. The pins that the wiring reaches overlap that pin and need no wire. The
# router takes one pin a terminal, which may hold many boxes. Cuts become obstructions, so new cuts keep their
# spacing to them.
proc lihir::wiring_as_pin {net patches} {
    set wire [$net getWire]
    set shapes [concat [wire_shapes $wire] $patches]
    odb::dbWire_destroy $wire
    set tech [ord::get_db_tech]
    set block [ord::get_db_block]
    set terminal [odb::dbBTerm_create $net lihir_wiring_[$net getId]]
    $terminal setIoType INOUT
    set pin [odb::dbBPin_create $terminal]
    foreach shape $shapes {
        if {[lindex $shape 0] eq "rect"} {
            lassign $shape - layer xlo ylo xhi yhi
            odb::dbBox_create $pin [$tech findLayer $layer] $xlo $ylo $xhi $yhi
            continue
        }
        lassign $shape - kind name x y
        set via [expr {$kind eq "tech" ? [$tech findVia $name] : [$block findVia $name]}]
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            set rect [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] \
                [expr {$y + [$box yMax]}]]
            if {[$layer getType] eq "ROUTING"} {
                odb::dbBox_create $pin $layer {*}$rect
            } else {
                odb::dbObstruction_create $block $layer {*}$rect
            }
        }
    }
    $pin setPlacementStatus FIRM
}

# REROUTE OF EDITED NETS
# Runs in a scratch session read from the DEF. Every other routed net becomes a special net with its own shapes as
# special wires, which the router neither moves nor rips up. The edited nets lose their wiring and are routed
# again, on the engine's guides where it wrote any. A branch net keeps its wiring and only its new pins are joined
# to it.
proc lihir::reroute {def nets guides out {branches {}} {seed ""}} {
    variable routing_layers
    load_def $def
    set block [ord::get_db_block]
    set statements [net_statements [read_text $def]]
    set edited {}
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            fail "reroute: the net $name is not in $def"
        }
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            fail "reroute: $name is a supply or special net"
        }
        dict set edited $name $net
    }

    foreach name $branches {
        if {![dict exists $edited $name]} {
            fail "reroute: the branch net $name is not an edited net"
        }
    }

    dict for {name net} $edited {
        if {[$net getWire] eq "NULL"} continue
        if {$name in $branches} {
            wiring_as_pin $net [route_patches [dict get $statements $name]]
        } else {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set held [hold_others $def [dict keys $edited] $statements]
    puts "lihir: [dict size $edited] nets to route, [llength $branches] of them by a branch,\
        $held nets held as special nets"
    write_def $out.held.def

    set_routing_layers -signal $routing_layers
    global_route -allow_congestion -verbose
    # read_guides drops every guide it does not read, so the router's own guides of the other edited nets are
    # written out and read back together with the engine's.
    if {$guides ne ""} {
        write_guides $out.global.guide
        set engine [guide_sections [read_text $guides]]
        dict for {name boxes} $engine {
            if {![dict exists $edited $name]} {
                fail "reroute: $guides guides $name, which is not an edited net"
            }
        }
        set channel [open $out.guide w]
        dict for {name boxes} [dict merge [guide_sections [read_text $out.global.guide]] $engine] {
            puts $channel "$name\n(\n$boxes)"
        }
        close $channel
        read_guides $out.guide
        puts "lihir: [dict size $engine] nets follow the engine's guides"
    }
    # The iterations are bounded, because a net that cannot be drawn with every neighbour held would otherwise keep
    # the router busy for as many as it allows. A marker left over fails the reroute, and the nets under each marker
    # are written beside the scratch DEF, so that the round can take back the edits of those nets alone.
    # A seed shuffles the order in which each of the router's workers draws its nets in the first iteration. The
    # router makes as many swaps of neighbours in that order as the worker has nets (-or_k 1), so the seed changes
    # the result only where a worker holds three nets or more.
    set shuffle [expr {$seed eq "" ? {} : [list -or_seed $seed -or_k 1]}]
    detailed_route -output_drc $out.drc -verbose 0 -droute_end_iter 16 {*}$shuffle
    set markers [read_markers $out.drc]
    set unrouted [lmap name [dict keys $edited] {
        if {[[dict get $edited $name] getWire] ne "NULL"} continue
        set name
    }]
    write_def $out
    if {[llength $markers]} {
        set boxes [edited_boxes $edited [net_statements [read_text $out]]]
        write_marked $out.marked $markers $unrouted $boxes [$block getDbUnitsPerMicron] [marker_layers]
        fail "reroute: the router left [llength $markers] markers, see $out.drc"
    }
    if {[llength $unrouted]} {
        fail "reroute: [llength $unrouted] nets left without wiring, [lindex $unrouted 0] first"
    }
}

# MARKERS OF A REROUTE
# The boxes of each edited net after the reroute, in database units as {layer xlo ylo xhi yhi}: its new wiring and
# the terminal that stands for a branch net's old wiring.
proc lihir::edited_boxes {edited statements} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set boxes {}
    dict for {name net} $edited {
        set list {}
        foreach shape [net_shapes $net $statements] {
            lappend list {*}[shape_boxes $shape $block $tech]
        }
        foreach terminal [$net getBTerms] {
            foreach pin [$terminal getBPins] {
                foreach box [$pin getBoxes] {
                    lappend list [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        dict set boxes $name $list
    }
    return $boxes
}

# The edited nets under one marker and how they were found: those that its sources name, or else those whose boxes
# touch its box on its layer, or else those nearest to it within its layer's reach (nearest_nets). A marker under
# none of them gives an empty list.
proc lihir::marker_nets {marker boxes units {layers {}}} {
    lassign $marker rule sources xlo ylo xhi yhi layer
    set plain {}
    foreach name [dict keys $boxes] {
        dict set plain [string map {\\ ""} $name] $name
    }
    set nets {}
    foreach {match name} [regexp -all -inline {(?:^|\s)net:([^\s,]+)} $sources] {
        set name [string map {\\ ""} $name]
        if {[dict exists $plain $name]} {
            lappend nets [dict get $plain $name]
        }
    }
    if {[llength $nets]} {
        return [list [lsort -unique $nets] sources]
    }
    set box [lmap value [list $xlo $ylo $xhi $yhi] { expr {round($value * $units)} }]
    dict for {name list} $boxes {
        foreach shape $list {
            if {[lindex $shape 0] eq $layer && [boxes_touch [lrange $shape 1 end] $box]} {
                lappend nets $name
                break
            }
        }
    }
    if {[llength $nets]} {
        return [list [lsort -unique $nets] wiring]
    }
    return [nearest_nets $layer $box $boxes $layers]
}

# NEAREST NETS
# A marker that touches no edited net is given to the edited nets whose boxes on its layer or on the layers directly
# below and above it lie nearest to its box, measured corner to corner as a spacing rule measures. Every net at that
# least distance is taken, if it lies within the reach of the marker's layer. layers is marker_layers, in database
# units as the boxes are.
proc lihir::nearest_nets {layer box boxes layers} {
    if {![dict exists $layers $layer]} {
        return [list {} none]
    }
    lassign [dict get $layers $layer] reach neighbours
    set searched [concat [list $layer] $neighbours]
    set least [expr {$reach * $reach}]
    set nets {}
    dict for {name list} $boxes {
        foreach shape $list {
            if {[lindex $shape 0] ni $searched} continue
            set gap [squared_gap [lrange $shape 1 end] $box]
            if {$gap < $least} {
                set least $gap
                set nets [list $name]
            } elseif {$gap == $least && $name ni $nets} {
                lappend nets $name
            }
        }
    }
    return [list [lsort $nets] [expr {[llength $nets] ? "near" : "none"}]]
}

# Square of the distance between two boxes {xlo ylo xhi yhi}, zero where they touch or overlap
proc lihir::squared_gap {a b} {
    lassign $a axlo aylo axhi ayhi
    lassign $b bxlo bylo bxhi byhi
    set dx [expr {max(0, $bxlo - $axhi, $axlo - $bxhi)}]
    set dy [expr {max(0, $bylo - $ayhi, $aylo - $byhi)}]
    return [expr {$dx * $dx + $dy * $dy}]
}

# Each routing and cut layer of the technology as {reach neighbours}: the largest spacing that its rules ask, in
# database units, and the layers directly below and above it. A spacing table counts with its widest and longest
# entry (0.60 um on Metal1 to Metal5), a cut layer with its ADJACENTCUTS rule (0.29 um on Via1 to Via4). A layer
# without any spacing rule reaches 1 um, so that its markers can still find a net.
proc lihir::marker_layers {} {
    set tech [ord::get_db_tech]
    set stack [lmap layer [$tech getLayers] {
        if {[$layer getType] ni {ROUTING CUT}} continue
        set layer
    }]
    set widest [expr {1 << 30}]
    set layers {}
    for {set index 0} {$index < [llength $stack]} {incr index} {
        set layer [lindex $stack $index]
        set reach [$layer getSpacing]
        foreach rule [$layer getV54SpacingRules] {
            set reach [expr {max($reach, [$rule getSpacing])}]
        }
        if {[$layer getType] eq "ROUTING" && [$layer hasV55SpacingRules]} {
            set reach [expr {max($reach, [$layer findV55Spacing $widest $widest])}]
        }
        if {$reach <= 0} {
            set reach [$tech getDbUnitsPerMicron]
        }
        set neighbours {}
        foreach other [list [expr {$index - 1}] [expr {$index + 1}]] {
            if {$other >= 0 && $other < [llength $stack]} {
                lappend neighbours [[lindex $stack $other] getName]
            }
        }
        dict set layers [$layer getName] [list $reach $neighbours]
    }
    return $layers
}

# MARKED FILE
proc lihir::write_marked {path markers unrouted boxes units {layers {}}} {
    set lines [list "#lihir reroute markers 1"]
    foreach marker $markers {
        lassign $marker rule - xlo ylo xhi yhi layer
        lassign [marker_nets $marker $boxes $units $layers] nets found
        lappend lines [join [list marker $rule $layer $xlo $ylo $xhi $yhi [expr {[llength $nets] ? [join $nets ,] : "-"}] \
            $found] \t]
    }
    foreach name $unrouted {
        lappend lines "unrouted\t$name"
    }
    write_text $path "[join $lines \n]\n"
}

# The nets under the markers of a failed reroute, a description of each marker under none of them, and the
# descriptions of the markers under each net, by net ("Short marker on Metal2 at (1.1, 2.0) (1.15, 2.1)", or
# "no wiring" for a net left unrouted).
proc lihir::read_marked {path} {
    set lost {}
    set found {}
    foreach line [split [read_text $path] "\n"] {
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            marker {
                lassign $fields - rule layer xlo ylo xhi yhi names
                set text "$rule marker on $layer at ($xlo, $ylo) ($xhi, $yhi)"
                if {$names eq "-"} {
                    lappend lost $text
                } else {
                    foreach name [split $names ,] {
                        dict lappend found $name $text
                    }
                }
            }
            unrouted { dict lappend found [lindex $fields 1] "no wiring" }
        }
    }
    return [list [lsort [dict keys $found]] $lost $found]
}

# REROUTE OF A ROUND
# The nets of a round's antenna edits are routed together in one scratch session, and a marker left over takes back
# the edits of the nets under it. A branch net that is taken back kept its wiring in place in the session, so the
# other nets are spliced from it. A net drawn afresh that is taken back gets its old wiring back, which the others may
# have used, so they are routed once more. A marker under none of the nets, a session that failed otherwise or a
# third failed pass takes back every edit. The records are those of one round, made on layout. Replay routes its
# diodes and jumps here too, under its own label in the log. Returns a dictionary:
#   layout   the routed layout, or layout itself when no edit is kept
#   records  the records kept
#   taken    the records taken back
#   markers  the descriptions of the markers under each net taken back, by net
#   failure  why every edit was taken back where no marker explains it, empty otherwise
proc lihir::reroute_edits {folder patched layout records guides round {label ""}} {
    if {$label eq ""} {
        set label "round $round"
    }
    set nets [lsort -unique [lmap record $records { record_net $record }]]
    # A net with diodes alone keeps its wiring and is joined to them by a branch, so it stays beside its neighbours.
    set jumped [lmap record $records { if {[lindex $record 0] ne "jump"} continue; record_net $record }]
    set branches [lmap net $nets { if {$net in $jumped} continue; set net }]
    if {![regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} [head_of $patched 65536] -> units]} {
        fail "$patched gives no database units"
    }
    set input $patched
    set taken {}
    set found {}
    for {set pass 1} {1} {incr pass} {
        set name [expr {$pass == 1 ? "reroute" : "reroute$pass"}]
        set scratch $folder/[expr {$pass == 1 ? "scratch" : "scratch$pass"}].def
        set joined [lmap net $branches { if {$net ni $nets} continue; set net }]
        set guide $guides
        if {$guides ne "" && $pass > 1} {
            set sections [dict filter [guide_sections [read_text $guides]] script {net -} { expr {$net in $nets} }]
            set guide [expr {[dict size $sections] ? "$folder/jumps$pass.guide" : ""}]
            if {$guide ne ""} {
                write_text $guide [join [lmap {net boxes} $sections { string cat "$net\n(\n$boxes)\n" }] ""]
            }
        }
        # A marked file left by an earlier run in the folder would be read as this pass's.
        file delete -force $scratch.marked
        if {[child $folder $name [list lihir::reroute $input $nets $guide $scratch $joined] 1]} {
            splice $input $scratch $nets $folder/rerouted.def $joined
            set kept [lmap record $records { if {[record_net $record] ni $nets} continue; set record }]
            return [dict create layout $folder/rerouted.def records $kept taken $taken markers $found failure ""]
        }

        set marked {}
        set lost {}
        set described {}
        if {[file exists $scratch.marked]} {
            lassign [read_marked $scratch.marked] marked lost described
        }
        set marked [lmap net $marked { if {$net ni $nets} continue; set net }]
        if {![llength $marked] || [llength $lost] || $pass == 3} {
            if {[llength $lost]} {
                set failure "a marker of the reroute lies on none of its nets ([lindex $lost 0])"
            } elseif {$pass == 3} {
                set failure "the reroute left markers in $pass passes"
            } else {
                set failure "the reroute failed with no marker on its nets"
            }
            puts "lihir: $failure, so every edit of $label is taken back"
            return [dict create layout $layout records {} taken $records markers {} failure $failure]
        }

        set leaving [lmap record $records { if {[record_net $record] ni $marked} continue; set record }]
        lappend taken {*}$leaving
        foreach net $marked {
            dict set found $net [dict get $described $net]
        }
        set nets [lmap net $nets { if {$net in $marked} continue; set net }]
        puts "lihir: the reroute of $label left markers on [join $marked {, }]: [llength $leaving] of its edits are\
            taken back, and those of [llength $nets] nets are kept"
        if {![llength $nets]} {
            return [dict create layout $layout records {} taken $records markers $found failure ""]
        }
        lassign [revert_records [read_text $input] $units $leaving [dict create $round [read_text $layout]] {}] text
        set input $folder/kept$pass.def
        write_text $input $text
        set afresh [lmap net $marked { if {$net in $branches} continue; set net }]
        if {![llength $afresh]} {
            splice $input $scratch $nets $folder/rerouted.def $joined
            set kept [lmap record $records { if {[record_net $record] ni $nets} continue; set record }]
            return [dict create layout $folder/rerouted.def records $kept taken $taken markers $found failure ""]
        }
    }
}

# DEF TEXT
# The statements of the NETS section by net name, as {first last} character offsets into the text.
proc lihir::net_statements {text} {
    set begin [regexp -inline -indices -line {^NETS\s+\d+\s*;} $text]
    set finish [string first "\nEND NETS" $text]
    if {$begin eq "" || $finish < 0} {
        fail "the DEF has no NETS section"
    }
    set statements {}
    set position [lindex $begin 0 1]
    # A spliced DEF can hold both indentations, so the nearer statement start is taken. Each pattern's next match is
    # kept until the scan passes it, because searching the rest of a large DEF for every statement is quadratic.
    set indented -1
    set unindented -1
    while {1} {
        if {$indented != -2 && $indented < $position} {
            set indented [string first "\n    - " $text $position]
            if {$indented < 0} { set indented -2 }
        }
        if {$unindented != -2 && $unindented < $position} {
            set unindented [string first "\n- " $text $position]
            if {$unindented < 0} { set unindented -2 }
        }
        set start [expr {$indented >= 0 ? $indented : -1}]
        if {$unindented >= 0 && ($start < 0 || $unindented < $start)} {
            set start $unindented
        }
        if {$start < 0 || $start > $finish} break
        incr start
        set end [string first ";\n" $text $start]
        if {$end < 0 || $end > $finish} {
            fail "the NETS section ends inside a statement"
        }
        regexp -start $start {\A\s*-\s+(\S+)} $text -> name
        dict set statements $name [list $start [expr {$end + 1}] [string range $text $start [expr {$end + 1}]]]
        set position $end
    }
    return $statements
}

proc lihir::route_patches {statement} {
    set patches {}
    set layer ""
    foreach {match new x y left bottom right top} [regexp -all -inline \
        {(?:NEW|ROUTED)\s+(\S+)(?:\s+(?:TAPER|TAPERRULE\s+\S+|STYLE\s+\d+|MASK\s+\d+))*\s+\(\s*(-?\d+)\s+(-?\d+)\s*(?:-?\d+\s*)?\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)} \
        [lindex $statement 2]] {
        lappend patches [list rect $new [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]]
    }
    return $patches
}

proc lihir::guide_sections {text} {
    set sections {}
    set name ""
    set inside 0
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq ""} continue
        if {$line eq "("} {
            set inside 1
            set boxes ""
        } elseif {$line eq ")"} {
            dict set sections $name $boxes
            set inside 0
        } elseif {$inside} {
            append boxes $line "\n"
        } else {
            set name $line
        }
    }
    return $sections
}

# SPLICE
# The rerouted nets' statements from the scratch DEF replace theirs in the patched DEF, and every other byte of the
# patched DEF is kept. A branch net keeps its statement and gains the scratch wiring. Vias that the router generated
# are added to VIAS.
proc lihir::splice {patched scratch nets out {branches {}}} {
    set text [read_text $patched]
    set routed [read_text $scratch]
    set old [net_statements $text]
    set new [net_statements $routed]
    set replacements {}
    foreach name $nets {
        if {![dict exists $old $name] || ![dict exists $new $name]} {
            fail "splice: the net $name is missing from [expr {[dict exists $old $name] ? $scratch : $patched}]"
        }
        lassign [dict get $old $name] first last statement
        if {$name in $branches} {
            set statement [join_branch $statement [lindex [dict get $new $name] 2]]
        } else {
            set statement [lindex [dict get $new $name] 2]
        }
        lappend replacements [list $first $last $statement]
    }
    foreach replacement [lsort -integer -decreasing -index 0 $replacements] {
        lassign $replacement first last statement
        set text [string replace $text $first $last $statement]
    }

    set known [via_definitions $text]
    set generated [via_definitions $routed]
    set missing {}
    foreach name $nets {
        foreach {match via} [regexp -all -inline {\)\s+(\S+)(?=\s|$)} [lindex [dict get $new $name] 2]] {
            if {[dict exists $known $via] || [dict exists $missing $via]} continue
            if {[dict exists $generated $via]} {
                dict set missing $via [dict get $generated $via]
            }
        }
    }
    if {[dict size $missing]} {
        set text [add_vias $text [dict values $missing]]
    }
    write_text $out $text
    return [dict size $missing]
}

# The wiring of the scratch statement goes in front of the statement's closing semicolon. The scratch statement
# names the block terminal that stood for the old wiring, which stays out.
proc lihir::join_branch {statement scratch} {
    set start [string first "+ ROUTED" $scratch]
    if {$start < 0} {
        return $statement
    }
    set wiring [string trimright [string range $scratch [expr {$start + 8}] end] " \n;"]
    set end [string last ";" $statement]
    set head [string trimright [string range $statement 0 [expr {$end - 1}]]]
    set keyword [expr {[regexp {\+\s*ROUTED} $statement] ? "NEW" : "+ ROUTED"}]
    return "$head\n      $keyword$wiring ;\n"
}

proc lihir::via_definitions {text} {
    set definitions {}
    set begin [regexp -inline -indices -line {^VIAS\s+\d+\s*;} $text]
    if {$begin eq ""} {
        return {}
    }
    set finish [string first "\nEND VIAS" $text]
    set body [string range $text [lindex $begin 0 1] $finish]
    # A statement may run over several lines, as the engine writes its defined vias.
    foreach {statement name} [regexp -all -inline {\n[ \t]*-\s+(\S+)[^;]*;} $body] {
        dict set definitions $name [string range $statement 1 end]
    }
    return $definitions
}

proc lihir::add_vias {text statements} {
    set begin [regexp -inline -indices -line {^VIAS\s+\d+\s*;} $text]
    if {$begin eq ""} {
        set place [lindex [regexp -inline -indices -line {^COMPONENTS\s+\d+\s*;} $text] 0 0]
        return [string cat [string range $text 0 [expr {$place - 1}]] \
            "VIAS [llength $statements] ;\n[join $statements \n]\nEND VIAS\n" [string range $text $place end]]
    }
    regexp -line {^VIAS\s+(\d+)\s*;} $text -> count
    set finish [expr {[string first "\nEND VIAS" $text] + 1}]
    set text [string cat [string range $text 0 [expr {$finish - 1}]] "[join $statements \n]\n" [string range $text $finish end]]
    lassign [lindex $begin 0] first last
    return [string replace $text $first $last "VIAS [expr {$count + [llength $statements]}] ;"]
}
