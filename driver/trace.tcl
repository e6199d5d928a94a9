# NETS THAT LOST SLACK
proc lihir::net_slacks {export} {
    set slacks {}
    foreach line [split [read_text $export] "\n"] {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "net"} {
            dict set slacks [lindex $fields 1] [lrange $fields 2 3]
        }
    }
    return $slacks
}

# Nets whose setup or hold slack lost more than the tolerance of that WNS, or the given part of it, against the
# round's input, and now lies inside the policy's margin or under the start's reserve. The reserve holds the start's
# worst slack where it is positive, so the nets near the worst path count however much slack the start has.
proc lihir::degraded_nets {before after reserve {part 1.0}} {
    set tolerances [setting timing_tolerance_ns]
    if {[llength $tolerances] == 1} {
        set tolerances [lrepeat 4 $tolerances]
    }
    set limits [list [expr {max([policy setup_margin_ns], [dict get $reserve setup])}] \
        [expr {max([policy hold_margin_ns], [dict get $reserve hold])}]]
    set thresholds [list [expr {$part * [lindex $tolerances 0]}] [expr {$part * [lindex $tolerances 2]}]]
    set before [net_slacks $before]
    set degraded {}
    dict for {net slacks} [net_slacks $after] {
        if {![dict exists $before $net]} continue
        foreach old [dict get $before $net] new $slacks limit $limits threshold $thresholds {
            if {$old ne "inf" && $new ne "inf" && $new < $old - $threshold && $new < $limit} {
                lappend degraded $net
                break
            }
        }
    }
    return [lsort -unique $degraded]
}

# NET BOXES
# Every metal box of the listed nets with their vias opened into their metal, one line a box: net, layer, routing
# level and box in database units. Each cut layer is written too, with the routing levels below and above it.
proc lihir::dump_net_boxes {def nets out} {
    load_def $def
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set statements [net_statements [read_text $def]]
    set channel [open $out w]
    puts $channel "#lihir boxes 1"
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "CUT" || [$layer getLowerLayer] eq "NULL" || [$layer getUpperLayer] eq "NULL"} continue
        puts $channel [join [list cut [$layer getName] [[$layer getLowerLayer] getRoutingLevel] \
            [[$layer getUpperLayer] getRoutingLevel]] \t]
    }
    foreach net_name [lsort -unique $nets] {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} continue
        foreach shape [net_shapes $net $statements] {
            foreach box [shape_boxes $shape $block $tech] {
                lassign $box layer xlo ylo xhi yhi
                set level [[$tech findLayer $layer] getRoutingLevel]
                if {$level == 0} continue
                puts $channel [join [list box $net_name $layer $level $xlo $ylo $xhi $yhi] \t]
            }
        }
    }
    close $channel
}

proc lihir::read_net_boxes {path} {
    set boxes {}
    set cuts {}
    foreach line [split [read_text $path] "\n"] {
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            box { dict lappend boxes [lindex $fields 1] [lrange $fields 2 end] }
            cut { dict set cuts [lindex $fields 1] [lrange $fields 2 3] }
        }
    }
    return [list $boxes $cuts]
}

# EDITS BESIDE A NET
# An edit lies beside a net when one of its boxes comes within the distance of one of the net's boxes, on the same
# metal layer or, unless the span is 0, the one above or below. A reroute is represented by the boxes that it removed or drew, a via swap by
# its pads on both metal layers, a decap by its Metal1. Fill is traced apart, over every layer. A reroute is never
# beside its own net. Returns a dict of record to the net beside it.
proc lihir::edits_near_nets {before after nets records units distance {span 1}} {
    lassign [read_net_boxes $before] old -
    lassign [read_net_boxes $after] new cuts
    set reach [expr {round($distance * $units)}]
    set bin [expr {10 * $units}]

    # victims binned by level
    set grid {}
    foreach net $nets {
        if {![dict exists $new $net]} continue
        foreach box [dict get $new $net] {
            lassign $box - level xlo ylo xhi yhi
            for {set i [expr {($xlo - $reach) / $bin}]} {$i <= ($xhi + $reach) / $bin} {incr i} {
                for {set j [expr {($ylo - $reach) / $bin}]} {$j <= ($yhi + $reach) / $bin} {incr j} {
                    dict lappend grid $level,$i,$j [list $net $xlo $ylo $xhi $yhi]
                }
            }
        }
    }

    set traced {}
    foreach record $records {
        lassign $record kind fields
        set boxes {}
        switch -- $kind {
            diode - jump - wiring {
                set net [lindex $fields 0]
                set was [expr {[dict exists $old $net] ? [dict get $old $net] : {}}]
                set now [expr {[dict exists $new $net] ? [dict get $new $net] : {}}]
                foreach box [concat $was $now] {
                    if {($box in $was) != ($box in $now)} {
                        lappend boxes [lrange $box 1 end]
                    }
                }
            }
            via {
                set cut [lindex $fields 2]
                if {![dict exists $cuts $cut]} {
                    fail "the via record of [lindex $fields 0] names $cut, which is no cut layer between two metals"
                }
                foreach level [dict get $cuts $cut] {
                    foreach box [record_boxes $record $units] {
                        lappend boxes [list $level {*}$box]
                    }
                }
            }
            decap {
                foreach box [record_boxes $record $units] {
                    lappend boxes [list 1 {*}$box]
                }
            }
        }
        foreach box $boxes {
            lassign $box level xlo ylo xhi yhi
            set victim [near_box $grid $level $xlo $ylo $xhi $yhi $reach $bin [record_net $record] $span]
            if {$victim ne ""} {
                dict set traced $record $victim
                break
            }
        }
    }
    return $traced
}

proc lihir::near_box {grid level xlo ylo xhi yhi reach bin own span} {
    for {set near [expr {$level - $span}]} {$near <= $level + $span} {incr near} {
        for {set i [expr {$xlo / $bin}]} {$i <= $xhi / $bin} {incr i} {
            for {set j [expr {$ylo / $bin}]} {$j <= $yhi / $bin} {incr j} {
                if {![dict exists $grid $near,$i,$j]} continue
                foreach shape [dict get $grid $near,$i,$j] {
                    lassign $shape net vxlo vylo vxhi vyhi
                    if {$net ne $own && max($vxlo - $xhi, $xlo - $vxhi, $vylo - $yhi, $ylo - $vyhi) < $reach} {
                        return $net
                    }
                }
            }
        }
    }
    return ""
}

# The nets that the round drew again are dumped from the layout before the round and from the candidate, beside the
# nets that lost slack, in two sessions at once. Every edit is traced beside a net without an edit of its own, and
# only reroutes beside a net with one, whose own edits are blamed already. The nets of a path that lost more than its
# budget have every edit beside them traced, whatever edits they have of their own.
proc lihir::trace_neighbours {folder before candidate unedited edited records units {every {}}} {
    set reroutes [lmap record $records { if {[lindex $record 0] ni {diode jump wiring}} continue; set record }]
    set rerouted [lsort -unique [lmap record $reroutes { record_net $record }]]
    set listed [lsort -unique [concat $unedited $edited $every $rerouted]]
    set running [dict create \
        boxes_before [start_child $folder boxes_before [list lihir::dump_net_boxes $before $listed $folder/boxes_before.tsv]] \
        boxes_after [start_child $folder boxes_after [list lihir::dump_net_boxes $candidate $listed $folder/boxes_after.tsv]]]
    dict for {name channel} $running { finish_child $folder $name $channel }
    set distance [setting coupling_distance_um]
    return [dict merge \
        [edits_near_nets $folder/boxes_before.tsv $folder/boxes_after.tsv $edited $reroutes $units $distance] \
        [edits_near_nets $folder/boxes_before.tsv $folder/boxes_after.tsv $unedited $records $units $distance] \
        [edits_near_nets $folder/boxes_before.tsv $folder/boxes_after.tsv $every $records $units $distance]]
}

# FILL BESIDE NETS
# OpenRCX couples a wire to the nearest metal above and below it, which may be fill several layers away where the
# layers between are empty, so the search covers every metal layer. It reaches as far as a widened keepout, twice the
# coupling distance. Returns a dict of fill record to the net beside it.
proc lihir::fill_beside {folder name candidate nets records units} {
    if {![llength $nets]} {
        return {}
    }
    child $folder $name [list lihir::fill_near_nets $candidate $nets [expr {2 * [setting coupling_distance_um]}] \
        $folder/$name.tsv 8]
    # Fill boxes go into 10 um bins by layer, because a round has thousands of conflicts and of fill records.
    set bin [expr {10 * $units}]
    set binned {}
    set position 0
    foreach record $records {
        if {[lindex $record 0] eq "fill"} {
            foreach edit [record_boxes $record $units] {
                lassign $edit exlo eylo exhi eyhi
                for {set i [expr {$exlo / $bin}]} {$i <= $exhi / $bin} {incr i} {
                    for {set j [expr {$eylo / $bin}]} {$j <= $eyhi / $bin} {incr j} {
                        dict lappend binned [lindex $record 1 0],$i,$j [list $position $edit]
                    }
                }
            }
        }
        incr position
    }
    set traced {}
    foreach {match net layer xlo ylo xhi yhi} [regexp -all -inline -line \
            {^conflict\t(\S+)\t(\S+)\t(\S+)\t(\S+)\t(\S+)\t(\S+)} [read_text $folder/$name.tsv]] {
        set touched {}
        for {set i [expr {$xlo / $bin}]} {$i <= $xhi / $bin} {incr i} {
            for {set j [expr {$ylo / $bin}]} {$j <= $yhi / $bin} {incr j} {
                if {![dict exists $binned $layer,$i,$j]} continue
                foreach entry [dict get $binned $layer,$i,$j] {
                    lassign $entry index edit
                    if {[boxes_touch $edit [list $xlo $ylo $xhi $yhi]]} {
                        dict set touched $index 1
                    }
                }
            }
        }
        foreach index [lsort -integer [dict keys $touched]] {
            set record [lindex $records $index]
            if {![dict exists $traced $record]} {
                dict set traced $record $net
            }
        }
    }
    return $traced
}

# EDITS ON AND BESIDE A LOST PATH
# A path that lost more than its budget has the edits that can explain the loss taken back. A late net whose delay
# grew loses the edits on it, the reroutes, via pads and decaps beside it, and the fill beside it on every layer. An
# early net of a hold path whose delay shrank, and a net at the endpoint that the check's own loss is laid to, lose
# only the edits on them, since their own via swaps are what can shorten them or sharpen their transition. A cost
# that the layout before the fill already shows is laid to the edits, and the rest to the fill. Returns a dict of
# record to reason.
proc lihir::trace_lost_paths {folder before candidate records units lost} {
    set beside {}
    set filled {}
    set own {}
    set paths {}
    foreach path $lost {
        set text "[dict get $path side] path to [dict get $path endpoint], which lost [format %.1f \
            [expr {1000 * [dict get $path loss]}]] ps against a budget of [format %.1f [expr {1000 * [dict get $path budget]}]] ps"
        foreach cause [dict get $path causes] {
            lassign $cause net kind phase
            if {![dict exists $paths $net]} {
                dict set paths $net $text
            }
            if {$phase ne "fill"} {
                dict set own $net 1
                if {$kind eq "late"} { dict set beside $net 1 }
            }
            if {$phase ne "edits" && $kind ne "early"} { dict set filled $net 1 }
        }
    }
    set beside [dict keys $beside]
    set filled [dict keys $filled]
    set own [dict keys $own]

    set traced {}
    set edits [lmap record $records { if {[lindex $record 0] eq "fill"} continue; set record }]
    foreach record $edits {
        set net [record_net $record]
        if {$net in $own} {
            dict set traced $record "timing: $net lies on the [dict get $paths $net]"
        }
    }
    if {[llength $beside] && [llength $edits]} {
        dict for {record net} [trace_neighbours $folder $before $candidate {} {} $edits $units $beside] {
            if {![dict exists $traced $record]} {
                dict set traced $record "timing: beside $net on the [dict get $paths $net]"
            }
        }
    }
    dict for {record net} [fill_beside $folder lost_fill $candidate $filled $records $units] {
        dict set traced $record "timing: fill beside $net on the [dict get $paths $net]"
    }
    return $traced
}

# EDITS ON A RESTORED NET
# A reroute taken back draws its net as it was, where a later round may have put fill or the pads of other nets' swaps
# once the net had moved. The fill and via records closer than 0.42 um to the restored wiring on its own layer are
# returned, the fill rules' space to wiring, which is above every metal spacing that a pad must keep.
proc lihir::edits_on_restored {folder def nets records units} {
    set running [dict create \
        restored_fill [start_child $folder restored_fill [list lihir::fill_near_nets $def $nets 0.42 $folder/restored_fill.tsv 0]] \
        restored_boxes [start_child $folder restored_boxes [list lihir::dump_net_boxes $def $nets $folder/restored_boxes.tsv]]]
    dict for {name channel} $running { finish_child $folder $name $channel }
    set conflicts [lmap {match layer xlo ylo xhi yhi} [regexp -all -inline -line \
            {^conflict\t\S+\t(\S+)\t(\S+)\t(\S+)\t(\S+)\t(\S+)} [read_text $folder/restored_fill.tsv]] {
        list $layer $xlo $ylo $xhi $yhi
    }]
    set fills [lmap record $records {
        if {[lindex $record 0] ne "fill"} continue
        set layer [lindex $record 1 0]
        set hit 0
        foreach conflict $conflicts {
            if {[lindex $conflict 0] ne $layer} continue
            foreach box [record_boxes $record $units] {
                if {[boxes_touch $box [lrange $conflict 1 end]]} {
                    set hit 1
                }
            }
        }
        if {!$hit} continue
        set record
    }]
    set swaps [lmap record $records { if {[lindex $record 0] ne "via"} continue; set record }]
    set pads [edits_near_nets $folder/restored_boxes.tsv $folder/restored_boxes.tsv $nets $swaps $units 0.42 0]
    return [concat $fills [dict keys $pads]]
}

# TIMING TAKE-BACKS
# Every edit that a round takes back is logged with its reason. A repair that timing took back is marked in the
# antenna planner's attempts file, so that the planner does not plan it again in a form with the same cause.
proc lihir::log_take_backs {path failing} {
    set lines [dict values [dict map {record reason} $failing {
        join [list [lindex $record 0] [record_net $record] $reason [join [lindex $record 1] " "]] \t
    }]]
    write_text $path "[join [lsort $lines] \n]\n"
}

proc lihir::note_timing_losses {path failing} {
    set lost {}
    dict for {record reason} $failing {
        if {[lindex $record 0] ni {diode jump} || ![string match "timing:*" $reason]} continue
        lassign [lindex $record 1] net - instance pin
        dict set lost [list [lindex $record 2] $net $instance/$pin] $reason
    }
    if {![dict size $lost] || ![file exists $path]} {
        return 0
    }
    set marked 0
    set lines [lmap line [split [string trimright [read_text $path] \n] \n] {
        set fields [split $line \t]
        set key [lrange $fields 1 3]
        if {[lindex $fields 0] eq "attempt" && [lindex $fields 6] eq "planned" && [dict exists $lost $key]} {
            set line [join [lreplace $fields 6 7 timing_lost [dict get $lost $key]] \t]
            incr marked
        }
        set line
    }]
    write_text $path "[join $lines \n]\n"
    return $marked
}

# A reroute taken back draws its net as it was, so the fill and the pads of other nets that later edits put there
# leave with it. Returns the layout text and the records that left.
proc lihir::clear_restored {folder def text taken_back accepted references units} {
    set restored [lsort -unique [lmap record $taken_back {
        if {[lindex $record 0] ni {diode jump wiring}} continue
        record_net $record
    }]]
    if {![llength $restored]} {
        return [list $text {}]
    }
    set covered [edits_on_restored $folder $def $restored $accepted $units]
    if {![llength $covered]} {
        return [list $text {}]
    }
    lassign [revert_records $text $units $covered $references $accepted] text dropped
    write_text $def $text
    puts "lihir: [llength $dropped] fill and via records lay on the wiring of reroutes taken back"
    return [list $text $dropped]
}
