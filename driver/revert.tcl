# CHANGE LISTS
# A record is kept as {kind fields round}, where the round is the one that made the edit. Records of a list before
# version 3 are given the fields that version added, as "-". A learned record keeps its evidence and the edit's own
# record in its fields.
proc lihir::read_changes {path round} {
    set records {}
    set number 0
    set text [read_text $path]
    if {![regexp {^#lihir changes ([123])\n} $text -> version]} {
        fail "$path: not a change list of version 1, 2 or 3"
    }
    set fields [edit_fields $version]
    set padding [expr {$version >= 3 ? {} : {diode {- -} jump {- -} via -}}]
    foreach line [split $text "\n"] {
        incr number
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set values [split $line \t]
        set kind [lindex $values 0]
        if {$kind in {design units}} continue
        if {$kind in {taken_back refused} && $version >= 3} {
            set head [expr {$kind eq "taken_back" ? 6 : 4}]
            set edit [lindex $values $head+1]
            if {![dict exists $fields $edit] || $edit in {viadef wiring} ||
                [llength $values] - $head - 2 != [dict get $fields $edit]} {
                fail "$path:$number: a $kind record needs $head fields of evidence and an edit record"
            }
        } elseif {![dict exists $fields $kind] || [llength $values] - 1 != [dict get $fields $kind]} {
            fail "$path:$number: unknown record or wrong field count"
        } elseif {[dict exists $padding $kind]} {
            lappend values {*}[dict get $padding $kind]
        }
        lappend records [list $kind [lrange $values 1 end] $round]
    }
    return $records
}

proc lihir::edit_fields {version} {
    if {$version >= 3} {
        return {diode 12 jump 9 via 8 decap 7 fill 5 wiring 4 viadef 2}
    }
    return {diode 10 jump 7 via 7 decap 7 fill 5 wiring 4 viadef 2}
}

proc lihir::write_changes {path design units records} {
    set channel [open $path w]
    puts $channel "#lihir changes 3"
    puts $channel "design\t$design"
    puts $channel "units\t$units"
    foreach record $records {
        puts $channel [join [list [lindex $record 0] {*}[lindex $record 1]] \t]
    }
    close $channel
}

proc lihir::record_net {record} {
    if {[lindex $record 0] in {diode jump via wiring}} {
        return [lindex $record 1 0]
    }
    return ""
}

# Rewrites a planner's charges file, keeping the charge of each net that still has an antenna edit among records.
# The charge of a net whose every antenna edit went is returned to its share, and the file says which.
proc lihir::keep_charges {path records} {
    if {![file exists $path]} return
    set kept {}
    foreach record $records {
        if {[lindex $record 0] in {diode jump}} {
            dict set kept [record_net $record] 1
        }
    }
    set lines {}
    set returned {}
    foreach line [split [read_text $path] \n] {
        if {[lindex [split $line \t] 0] eq "charge"} {
            set net [lindex [split $line \t] 1]
            if {![dict exists $kept $net]} {
                lappend returned "# returned\t$net\t[lindex [split $line \t] 2]"
                continue
            }
        } elseif {$line eq ""} {
            continue
        }
        lappend lines $line
    }
    if {[llength $returned]} {
        write_text $path "[join [concat $lines $returned] \n]\n"
    }
}

# The edit of a learned record, as a record of its own
proc lihir::learned_edit {record} {
    lassign $record kind fields round
    set head [expr {$kind eq "taken_back" ? 6 : 4}]
    return [list [lindex $fields $head] [lrange $fields $head+1 end] $round]
}

# EDIT GEOMETRY
# The boxes of an edit in database units, so that a marker of a checker can be traced to the edits under it.
proc lihir::record_boxes {record units} {
    lassign $record kind fields
    set scale [expr {double($units)}]
    switch -- $kind {
        via {
            lassign $fields - - - x y
            set x [expr {round($x * $scale)}]
            set y [expr {round($y * $scale)}]
            return [list [list [expr {$x - 400}] [expr {$y - 400}] [expr {$x + 400}] [expr {$y + 400}]]]
        }
        diode {
            lassign $fields - - - - - - x y
            set x [expr {round($x * $scale)}]
            set y [expr {round($y * $scale)}]
            return [list [list [expr {$x - 1000}] [expr {$y - 1000}] [expr {$x + 2000}] [expr {$y + 5000}]]]
        }
        decap {
            lassign $fields - - - - x y
            set x [expr {round($x * $scale)}]
            set y [expr {round($y * $scale)}]
            return [list [list $x $y [expr {$x + 8000}] [expr {$y + 4000}]]]
        }
        jump {
            return [lmap box [split [lindex $fields 6] ";"] {
                if {$box eq ""} continue
                lmap value [split $box ,] { expr {round($value * $scale)} }
            }]
        }
        fill {
            return [lmap box [split [lindex $fields 4] ";"] {
                if {$box eq ""} continue
                lmap value [split $box ,] { expr {round($value * $scale)} }
            }]
        }
    }
    return {}
}

proc lihir::boxes_touch {a b} {
    lassign $a axlo aylo axhi ayhi
    lassign $b bxlo bylo bxhi byhi
    return [expr {$axlo <= $bxhi && $bxlo <= $axhi && $aylo <= $byhi && $bylo <= $ayhi}]
}

# DEF TEXT EDITS
proc lihir::section_statements {text section} {
    set begin [regexp -inline -indices -line "^$section\\s+\\d+\\s*;" $text]
    if {$begin eq ""} {
        return {}
    }
    set finish [string first "\nEND $section" $text]
    set statements {}
    set position [lindex $begin 0 1]
    while {1} {
        set start [string first "\n" $text $position]
        if {$start < 0 || $start >= $finish} break
        incr start
        if {![regexp -start $start {\A\s*-\s+(\S+)} $text -> name]} {
            set position $start
            continue
        }
        set end [string first ";\n" $text $start]
        dict set statements $name [list $start [expr {$end + 1}]]
        set position $end
    }
    return $statements
}

proc lihir::set_section_count {text section delta} {
    if {![regexp -indices -line "^$section\\s+(\\d+)\\s*;" $text -> place]} {
        fail "the DEF has no $section section"
    }
    lassign $place first last
    set count [expr {[string range $text $first $last] + $delta}]
    return [string replace $text $first $last $count]
}

proc lihir::remove_component {text name} {
    set statements [section_statements $text COMPONENTS]
    if {![dict exists $statements $name]} {
        fail "revert: the component $name is not in the layout"
    }
    lassign [dict get $statements $name] first last
    set text [string replace $text $first $last ""]
    return [set_section_count $text COMPONENTS -1]
}

proc lihir::restore_component {text reference name} {
    set statements [section_statements $reference COMPONENTS]
    if {![dict exists $statements $name]} {
        fail "revert: the component $name is not in the earlier layout"
    }
    lassign [dict get $statements $name] first last
    set statement [string range $reference $first $last]
    set finish [expr {[string first "\nEND COMPONENTS" $text] + 1}]
    set text [string cat [string range $text 0 [expr {$finish - 1}]] $statement [string range $text $finish end]]
    return [set_section_count $text COMPONENTS 1]
}

# CELL PLACES
# The width and height of every master of the cell LEFs in database units, read once a session
proc lihir::master_sizes {units} {
    variable config
    variable master_sizes
    if {![info exists config] || ![dict exists $config cell_lefs] || ![llength [dict get $config cell_lefs]]} {
        fail "revert: no cell LEF is configured, so the places of restored fillers are not known"
    }
    set key [list $units [dict get $config cell_lefs]]
    if {[info exists master_sizes] && [lindex $master_sizes 0] eq $key} {
        return [lindex $master_sizes 1]
    }
    set sizes {}
    foreach path [dict get $config cell_lefs] {
        set macro ""
        foreach line [split [read_text $path] \n] {
            if {[regexp {^\s*MACRO\s+(\S+)\s*$} $line -> name]} {
                set macro $name
            } elseif {$macro ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $macro} {
                set macro ""
            } elseif {$macro ne "" && [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
                dict set sizes $macro [list [expr {round($width * $units)}] [expr {round($height * $units)}]]
            }
        }
    }
    set master_sizes [list $key $sizes]
    return $sizes
}

# The box of a component statement, or "" for an unplaced one
proc lihir::component_box {statement sizes} {
    if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $statement -> name master]} {
        fail "revert: cannot read the component statement \"[string range [string trim $statement] 0 40]\""
    }
    if {![regexp {\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)} $statement -> x y orient]} {
        return ""
    }
    if {![dict exists $sizes $master]} {
        fail "revert: the master $master of $name is in no cell LEF"
    }
    lassign [dict get $sizes $master] width height
    if {$orient in {E W FE FW}} {
        lassign [list $height $width] width height
    }
    return [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
}

# The fillers and decaps that the diode and decap records replaced, as {round name}
proc lihir::restored_fillers {records} {
    set fillers {}
    foreach record $records {
        lassign $record kind fields round
        if {$kind eq "diode"} {
            foreach filler [split [lindex $fields 9] ,] {
                if {$filler ne "-"} { lappend fillers [list $round $filler] }
            }
        } elseif {$kind eq "decap"} {
            lappend fillers [list $round [lindex $fields 0]]
        }
    }
    return $fillers
}

# The components of the text on the places of the fillers that the layout of the place's round did not hold. A
# component is judged by the earliest round with a place under it, because a filler that comes back from an early
# round stands where the cells of later rounds stood, and the layouts of those rounds do not hold it. With restored
# set, the fillers count as present, so that a cell that comes back under a later one is judged too. Masters are
# measured only when some component is missing from a round's layout, so a take-back that adds nothing needs no LEF.
proc lihir::cells_on_fillers {text units fillers references {restored 0}} {
    if {![llength $fillers]} {
        return {}
    }
    set rounds [lsort -integer -unique [lmap filler $fillers { lindex $filler 0 }]]
    set held {}
    foreach round $rounds {
        dict set held $round [section_statements [dict get $references $round] COMPONENTS]
    }
    set present [section_statements $text COMPONENTS]
    set statements {}
    if {$restored} {
        foreach filler $fillers {
            lassign $filler round name
            if {![dict exists $present $name] && [dict exists $held $round $name]} {
                dict set statements $name [string range [dict get $references $round] {*}[dict get $held $round $name]]
            }
        }
    }
    set suspects [lmap name [concat [dict keys $present] [dict keys $statements]] {
        set missing 0
        foreach round $rounds {
            if {![dict exists $held $round $name]} {
                set missing 1
                break
            }
        }
        if {!$missing} continue
        set name
    }]
    if {![llength $suspects]} {
        return {}
    }

    # places by round
    set sizes [master_sizes $units]
    set places {}
    foreach filler $fillers {
        lassign $filler round name
        if {![dict exists $held $round $name]} {
            fail "revert: the component $name is not in the earlier layout"
        }
        set box [component_box [string range [dict get $references $round] {*}[dict get $held $round $name]] $sizes]
        if {$box ne ""} { dict lappend places $round $box }
    }

    set found {}
    foreach name $suspects {
        if {[dict exists $statements $name]} {
            set box [component_box [dict get $statements $name] $sizes]
        } else {
            set box [component_box [string range $text {*}[dict get $present $name]] $sizes]
        }
        if {$box eq ""} continue
        lassign $box xlo ylo xhi yhi
        foreach round $rounds {
            if {![dict exists $places $round]} continue
            set under 0
            foreach place [dict get $places $round] {
                lassign $place left bottom right top
                if {$xlo < $right && $left < $xhi && $ylo < $top && $bottom < $yhi} {
                    set under 1
                    break
                }
            }
            if {!$under} continue
            if {![dict exists $held $round $name]} { lappend found $name }
            break
        }
    }
    return $found
}

# The statement of a net with one swapped via at the recorded place turned back into the old via
proc lihir::swap_via_back {statement units fields} {
    lassign $fields net - - x y old new
    set x [expr {round($x * $units)}]
    set y [expr {round($y * $units)}]
    set pattern "\\(\\s*$x\\s+$y\\s*\\)\\s+[string map {. \\.} $new](?=\\s)"
    set places [regexp -all -indices -inline $pattern $statement]
    if {[llength $places] != 1} {
        fail "revert: the via $new of $net at ( $x $y ) is found [llength $places] times"
    }
    lassign [lindex $places 0] from to
    return [string replace $statement $from $to [string map [list $new $old] [string range $statement $from $to]]]
}

# FILLS
# The DEF grammar lets one LAYER statement of FILLS hold any number of RECT and POLYGON shapes after an optional MASK
# and OPC, and a VIA statement place one via at any number of points. Statements are read whole, so a rectangle a
# statement and every rectangle of a layer in one statement read alike. Returns the section's bounds in the text and
# its statements, each as {text layer options shapes}, where a VIA statement has the layer "" and keeps its text.
proc lihir::fill_section {text} {
    if {![regexp -indices -line {^FILLS\s+\d+\s*;} $text header]} {
        return {}
    }
    set first [expr {[lindex $header 1] + 1}]
    set last [string first "\nEND FILLS" $text $first]
    if {$last < 0} {
        fail "the FILLS section has no END FILLS"
    }
    set body [string range $text $first [expr {$last - 1}]]
    set statements {}
    set position 0
    foreach span [regexp -all -indices -inline -- {-[^;]*;} $body] {
        lassign $span from to
        if {[string trim [string range $body $position [expr {$from - 1}]]] ne ""} break
        set position [expr {$to + 1}]
        set statement [string range $body $from $to]
        set words [regexp -all -inline {[^\s()]+} [string range $statement 1 end-1]]
        switch -- [lindex $words 0] {
            VIA {
                lappend statements [list $statement "" "" {}]
                continue
            }
            LAYER {}
            default { fail "FILLS: cannot read the statement \"[string range $statement 0 40]\"" }
        }
        set layer [lindex $words 1]
        set options ""
        set shapes {}
        set i 2
        while {$i < [llength $words]} {
            set word [lindex $words $i]
            if {$word eq "+" && [lindex $words $i+1] eq "MASK"} {
                append options " + MASK [lindex $words $i+2]"
                incr i 3
            } elseif {$word eq "+" && [lindex $words $i+1] eq "OPC"} {
                append options " + OPC"
                incr i 2
            } elseif {$word in {RECT POLYGON}} {
                set values {}
                incr i
                while {$i < [llength $words] && [string is integer -strict [lindex $words $i]]} {
                    lappend values [lindex $words $i]
                    incr i
                }
                if {[llength $values] % 2 || [llength $values] < ($word eq "RECT" ? 4 : 6) ||
                    ($word eq "RECT" && [llength $values] != 4)} {
                    fail "FILLS: a $word of $layer has [llength $values] coordinates"
                }
                lappend shapes [list $word $values]
            } else {
                fail "FILLS: cannot read \"$word\" in the statement of $layer"
            }
        }
        lappend statements [list $statement $layer $options $shapes]
    }
    if {[string trim [string range $body $position end]] ne ""} {
        fail "FILLS: cannot read the statement at \"[string range [string trim [string range $body $position end]] 0 40]\""
    }
    return [list $first $last $statements]
}

# A rectangle keyed by its layer and its corners in any order, as DEF allows either diagonal.
proc lihir::rect_key {layer values} {
    lassign $values x1 y1 x2 y2
    return [list $layer [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
}

# Takes every shape of the fill records out of FILLS in one pass. A statement that loses a shape is written again,
# one rectangle a line, and a statement left without a shape is dropped with the count set to match.
proc lihir::remove_fills {text units records} {
    set wanted {}
    foreach record $records {
        lassign $record kind fields
        lassign $fields layer - - - shapes
        # Activ and GatPoly fill lives only in the change list, from which the GDS is streamed.
        if {$kind ne "fill" || $layer in {Activ GatPoly}} continue
        foreach box [split $shapes ";"] {
            if {$box eq ""} continue
            dict set wanted [rect_key $layer [lmap value [split $box ,] { expr {round($value * $units)} }]] "$layer $box"
        }
    }
    if {![dict size $wanted]} {
        return $text
    }
    set section [fill_section $text]
    if {![llength $section]} {
        fail "revert: the layout has no FILLS section"
    }
    lassign $section first last statements
    set found {}
    set kept {}
    foreach statement $statements {
        lassign $statement original layer options shapes
        if {$layer eq ""} {
            lappend kept $original
            continue
        }
        set left {}
        foreach shape $shapes {
            lassign $shape kind values
            if {$kind eq "RECT" && [dict exists $wanted [set key [rect_key $layer $values]]]} {
                dict set found $key 1
                continue
            }
            lappend left $shape
        }
        if {[llength $left] == [llength $shapes]} {
            lappend kept $original
        } elseif {[llength $left]} {
            set lines [lmap shape $left {
                lassign $shape kind values
                string cat "        $kind " [join [lmap {x y} $values { string cat "( $x $y )" }] " "]
            }]
            lappend kept "- LAYER $layer$options\n[join $lines \n] ;"
        }
    }
    dict for {key name} $wanted {
        if {![dict exists $found $key]} {
            fail "revert: the fill shape $name is not in the layout"
        }
    }
    set body [join [lmap statement $kept { string cat "    " $statement }] \n]
    set text [string replace $text $first $last [expr {[llength $kept] ? "\n$body\n" : "\n"}]]
    regexp -indices -line {^FILLS\s+(\d+)\s*;} $text -> place
    return [string replace $text {*}$place [llength $kept]]
}

# Reverts the given records on the layout text. references maps a round to the layout it started from. Records of
# later edits on a net whose statement is restored are dropped too, and returned with the reverted ones. The rows
# under a diode or decap taken back are left as its round's layout had them. A decap has a record for each filler it
# replaced, and its records are taken back together.
proc lihir::revert_records {text units records references kept} {
    # Wiring taken back takes the diodes and jumps of its net along, since the net is drawn as it was without them.
    foreach record $records {
        if {[lindex $record 0] ne "wiring"} continue
        foreach other $kept {
            if {[lindex $other 0] in {diode jump} && [record_net $other] eq [record_net $record] && $other ni $records} {
                lappend records $other
            }
        }
    }

    # A later round can place a diode or decap on the fillers that closed a row behind an earlier diode. When that
    # diode goes, its fillers come back under the later cell, so every record of the later cell is taken back with
    # it. The fillers that come back are judged as well, because one of them can be a cell of a round in between. A
    # decap stands on the places of its own fillers, so the same rule takes back its other records.
    set candidates {}
    foreach record $kept {
        set kind [lindex $record 0]
        if {$kind in {diode decap} && $record ni $records} {
            dict lappend candidates [lindex $record 1 [expr {$kind eq "diode" ? 5 : 3}]] $record
        }
    }
    while {[dict size $candidates]} {
        set later {}
        foreach name [cells_on_fillers $text $units [restored_fillers $records] $references 1] {
            if {[dict exists $candidates $name]} {
                lappend later {*}[dict get $candidates $name]
                dict unset candidates $name
            }
        }
        if {![llength $later]} break
        lappend records {*}$later
    }
    set text [remove_fills $text $units $records]
    set dropped {}
    set order {via 0 fill 0 decap 1 diode 2 jump 2 wiring 2}
    # The NETS section is indexed once and the statements are edited apart from the text, because a take-back of a
    # thousand swaps would otherwise index a large DEF a thousand times. Components are edited after the nets.
    set current {}
    if {[llength [lsearch -all -inline -index 0 -regexp $records {^(via|diode|jump|wiring)$}]]} {
        set current [net_statements $text]
    }
    set earlier {}
    set edited {}
    set cells {}
    foreach record [lsort -command [list apply {{order a b} {
        expr {[dict get $order [lindex $a 0]] - [dict get $order [lindex $b 0]]}
    }} $order] $records] {
        lassign $record kind fields round
        switch -- $kind {
            via {
                set net [lindex $fields 0]
                if {![dict exists $current $net]} {
                    fail "revert: the net $net is not in the layout"
                }
                set statement [expr {[dict exists $edited $net] ? [dict get $edited $net] : [lindex [dict get $current $net] 2]}]
                dict set edited $net [swap_via_back $statement $units $fields]
            }
            fill {}
            decap {
                lassign $fields filler - - decap
                dict lappend cells [list $round $decap] $filler
            }
            diode - jump - wiring {
                set net [lindex $fields 0]
                if {![dict exists $earlier $round]} {
                    dict set earlier $round [net_statements [dict get $references $round]]
                }
                if {![dict exists $current $net] || ![dict exists $earlier $round $net]} {
                    fail "revert: the net $net is missing from a layout"
                }
                dict set edited $net [lindex [dict get $earlier $round $net] 2]
                if {$kind eq "diode"} {
                    dict lappend cells [list $round [lindex $fields 5]] {*}[lmap filler [split [lindex $fields 9] ,] {
                        if {$filler eq "-"} continue
                        set filler
                    }]
                }
                # A net drawn as it was loses the later swaps on it, and its recorded wiring. A jump leaves with
                # its wiring, which is the jump's own drawing.
                foreach other $kept {
                    if {[record_net $other] ne $net} continue
                    set later [expr {[lindex $other 0] eq "via" && [lindex $other 2] >= $round}]
                    if {$later || [lindex $other 0] eq "wiring" || ($kind eq "wiring" && [lindex $other 0] eq "jump")} {
                        lappend dropped $other
                    }
                }
            }
        }
        lappend dropped $record
    }

    # edited statements, joined into the text in one pass
    if {[dict size $edited]} {
        set places [lsort -integer -index 0 [lmap net [dict keys $edited] {
            list [lindex [dict get $current $net] 0] [lindex [dict get $current $net] 1] $net
        }]]
        set pieces {}
        set position 0
        foreach place $places {
            lassign $place first last net
            lappend pieces [string range $text $position [expr {$first - 1}]] [dict get $edited $net]
            set position [expr {$last + 1}]
        }
        lappend pieces [string range $text $position end]
        set text [join $pieces ""]
    }

    # Cells of later rounds go first, so that a cell that a later one replaced is back before it is removed.
    foreach cell [lsort -integer -decreasing -index 0 [dict keys $cells]] {
        lassign $cell round name
        set text [remove_component $text $name]
        foreach filler [dict get $cells $cell] {
            set text [restore_component $text [dict get $references $round] $filler]
        }
    }

    # The fillers that closed a row behind a diode are in no record, so every cell on a restored filler's place that
    # the layout of the earliest round there did not hold is removed.
    foreach name [cells_on_fillers $text $units [restored_fillers $records] $references] {
        set text [remove_component $text $name]
    }
    return [list $text [lsort -unique $dropped]]
}

# The fill planner drops fill of earlier rounds that a widened keepout now covers, and writes no record for it. Fill
# records keep only the shapes that are still in the layout, so that the change list matches it and a later revert
# finds every shape it takes back.
proc lihir::prune_fill_records {text units records} {
    set present {}
    set section [fill_section $text]
    if {[llength $section]} {
        foreach statement [lindex $section 2] {
            lassign $statement - layer - shapes
            foreach shape $shapes {
                lassign $shape kind values
                if {$kind eq "RECT"} { dict set present [rect_key $layer $values] 1 }
            }
        }
    }
    return [lmap record $records {
        lassign $record kind fields round
        if {$kind ne "fill" || [lindex $fields 0] in {Activ GatPoly}} {
            set record
        } else {
            set boxes [lmap box [split [lindex $fields 4] ";"] {
                if {$box eq "" || ![dict exists $present [rect_key [lindex $fields 0] \
                    [lmap value [split $box ,] { expr {round($value * $units)} }]]]} continue
                set box
            }]
            if {![llength $boxes]} continue
            list $kind [lreplace $fields 3 4 [llength $boxes] [join $boxes ";"]] $round
        }
    }]
}
