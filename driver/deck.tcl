# KIT DECK
namespace eval lihir {
    variable deck_reach_um 20.0     ;# LU.b, the farthest that a rule of the kit's deck reaches on a block
    variable deck_halo_um 30.0
}

proc lihir::python {} {
    return [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
}

proc lihir::script {name} {
    set path [file join $::env(LIHIR_HOME) scripts $name]
    if {![file exists $path]} {
        fail "scripts/$name is missing, so the kit's deck cannot run"
    }
    return $path
}

# Scripts that run side by side, each given as {log command}. A failure of any of them stops the run.
proc lihir::run_scripts {jobs} {
    set running {}
    foreach job $jobs {
        lassign $job log command
        lappend running $log [open [list |[lindex $command 0] {*}[lrange $command 1 end] >& $log] w]
    }
    set failed {}
    foreach {log channel} $running {
        if {[catch {close $channel}]} {
            lappend failed $log
        }
    }
    if {[llength $failed]} {
        set lines [lrange [split [string trim [tail_of [lindex $failed 0] 2000]] "\n"] end-4 end]
        fail "[join $failed {, }] failed\n[join $lines \n]"
    }
}

# The GDS of a DEF with the front-end fill of its records, whole or cut to the windows of a file.
proc lihir::stream_command {def records gds {windows ""}} {
    variable units
    set changes [file rootname $gds].changes.txt
    write_changes $changes [setting design] $units $records
    set command [list [python] [script stream_gds.py] --def $def --out $gds --lef {*}[lefs] --gds {*}[setting gds] \
        --lyt [setting stream_lyt] --map [setting stream_map] --rules [setting rules] --deck [setting density_deck] \
        --changes $changes]
    if {$windows ne ""} {
        lappend command --clip $windows
    }
    return $command
}

proc lihir::deck_command {gds folder {jobs ""}} {
    set command [list [python] [script split_deck.py] --deck [setting drc_deck] --gds $gds --topcell [setting design] \
        --out $folder]
    if {$jobs ne ""} {
        lappend command --jobs $jobs
    }
    return $command
}

# Each marker as {category cell xlo ylo xhi yhi key}, placed in the top cell, with the cell that the deck
# reported it in.
proc lihir::read_deck_markers {path} {
    set text [read_text $path]
    if {![string match "#lihir deck markers 1\n*" $text]} {
        fail "$path is not a marker file of the kit's deck"
    }
    set markers {}
    foreach line [split $text "\n"] {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "marker"} {
            lappend markers [lrange $fields 1 7]
        }
    }
    return $markers
}

# MARKERS TO EDITS
# Every edit lies in the top cell or in a via that the DEF places there, which the stream gives as a cell named VIA_
# and its via's name. A marker that the deck reported inside such a via cell is placed at each of its placements and
# traced like a top-cell marker, so that a via swap whose own defined via breaks a rule is taken back. A marker inside
# a library or SRAM cell is that cell's own and is traced to no edit, although it is placed at each instance. A
# density marker covers a window and is the density count's business, not any one edit's.
proc lihir::trace_markers {markers records} {
    variable units
    set density {}
    foreach {match rule} [regexp -all -inline -line {^density\t(\S+)\t} [read_text [setting rules]]] {
        lappend density $rule
    }
    set candidates {}
    foreach marker $markers {
        lassign $marker category cell xlo ylo xhi yhi key
        if {$category in $density || ($cell ne [setting design] && ![string match VIA_* $cell])} continue
        lappend candidates [list $category $key [lmap value [list $xlo $ylo $xhi $yhi] { expr {round($value * $units)} }]]
    }
    set flagged {}
    set traced {}
    if {![llength $candidates]} {
        return [list $flagged {}]
    }
    foreach record $records {
        foreach edit [record_boxes $record $units] {
            foreach candidate $candidates {
                lassign $candidate category key box
                if {[boxes_touch $edit $box]} {
                    dict set flagged $record "kit deck: $category"
                    dict set traced [list $category $key] 1
                }
            }
        }
    }
    return [list $flagged [dict keys $traced]]
}

# The markers of a later whole run that the earlier one lacks, written to a marker file and counted.
proc lihir::new_deck_markers {path before after} {
    if {[catch {exec [python] [script deck_markers.py] recheck --before $before --after $after --out $path \
            >& [file rootname $path].log}]} {
        fail "the comparison of the deck's markers failed, see [file rootname $path].log"
    }
    return [llength [read_deck_markers $path]]
}

# CLIP WINDOWS
# The box of every point of a net's wiring in a DEF text, in database units.
proc lihir::net_extent {statements net} {
    if {![dict exists $statements $net]} {
        return {}
    }
    set xs {}
    set ys {}
    set x 0
    set y 0
    foreach {match px py} [regexp -all -inline {\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)} \
            [lindex [dict get $statements $net] 2]] {
        if {$px ne "*"} { set x $px }
        if {$py ne "*"} { set y $py }
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} {
        return {}
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] \
        [tcl::mathfunc::max {*}$ys]]
}

# A window around every reverted edit, wide enough that each rule which can see the edit sees all of its shapes.
# A diode or a jump takes its net's wiring back, which may differ anywhere along the net, so its window covers the
# net as it was routed before and after. Windows that come within two reaches of each other are joined.
proc lihir::clip_windows {records before after path} {
    variable units
    variable deck_halo_um
    variable deck_reach_um
    set halo [expr {round($deck_halo_um * $units)}]
    set boxes {}
    set nets {}
    foreach record $records {
        lappend boxes {*}[record_boxes $record $units]
        if {[lindex $record 0] in {diode jump}} {
            lappend nets [record_net $record]
        }
    }
    if {[llength $nets]} {
        foreach text [list [read_text $before] [read_text $after]] {
            set statements [net_statements $text]
            foreach net [lsort -unique $nets] {
                set extent [net_extent $statements $net]
                if {[llength $extent]} { lappend boxes $extent }
            }
        }
    }
    set windows [lmap box $boxes {
        lassign $box xlo ylo xhi yhi
        list [expr {$xlo - $halo}] [expr {$ylo - $halo}] [expr {$xhi + $halo}] [expr {$yhi + $halo}]
    }]

    set gap [expr {round(2 * $deck_reach_um * $units)}]
    set joined 1
    while {$joined} {
        set joined 0
        set merged {}
        foreach window $windows {
            set placed 0
            set index 0
            foreach other $merged {
                lassign $window axlo aylo axhi ayhi
                lassign $other bxlo bylo bxhi byhi
                if {$axlo <= $bxhi + $gap && $bxlo <= $axhi + $gap && $aylo <= $byhi + $gap && $bylo <= $ayhi + $gap} {
                    lset merged $index [list [expr {min($axlo, $bxlo)}] [expr {min($aylo, $bylo)}] \
                        [expr {max($axhi, $bxhi)}] [expr {max($ayhi, $byhi)}]]
                    set placed 1
                    set joined 1
                    break
                }
                incr index
            }
            if {!$placed} {
                lappend merged $window
            }
        }
        set windows $merged
    }

    set lines [lmap window $windows {
        format "window\t%.3f\t%.3f\t%.3f\t%.3f" {*}[lmap value $window { expr {$value / double($units)} }]
    }]
    write_text $path "#lihir windows 1\n[join $lines \n]\n"
    return [llength $windows]
}

# CLIP RECHECK
# The deck runs on windows of the layout before and after the revert, each side on half of the threads. The
# revert holds when the windows after it show no marker that they did not show before, away from the windows'
# edges, and none of the markers traced to the reverted edits is left.
proc lihir::recheck_clips {folder before after reverted kept traced} {
    variable deck_reach_um
    file mkdir $folder
    set count [clip_windows $reverted $before $after $folder/windows.txt]
    set records [dict create before [concat $kept $reverted] after $kept]
    set streams {}
    set decks {}
    foreach side {before after} {
        set def [expr {$side eq "before" ? $before : $after}]
        lappend streams [list $folder/stream_$side.log [stream_command $def [dict get $records $side] \
            $folder/$side.gds $folder/windows.txt]]
        lappend decks [list $folder/deck_$side.log [deck_command $folder/$side.gds $folder/$side \
            [expr {max(1, [setting threads] / 2)}]]]
    }
    run_scripts $streams
    run_scripts $decks
    if {[catch {exec [python] [script deck_markers.py] recheck --before $folder/before/markers.tsv \
            --after $folder/after/markers.tsv --windows $folder/windows.txt --reach $deck_reach_um \
            --out $folder/new.tsv >& $folder/recheck.log}]} {
        fail "the comparison of the clips failed, see $folder/recheck.log"
    }
    set new [read_deck_markers $folder/new.tsv]
    set present {}
    foreach marker [read_deck_markers $folder/after/markers.tsv] {
        dict set present [list [lindex $marker 0] [lindex $marker 6]] 1
    }
    set left [lmap key $traced { if {![dict exists $present $key]} continue; set key }]
    return [dict create windows $count new [llength $new] left [llength $left] \
        first_new [expr {[llength $new] ? [lindex $new 0 0] : "-"}]]
}
