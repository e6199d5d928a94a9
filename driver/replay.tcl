# REPLAY OF A CHANGE LIST
# The engine replays the list in two stages, the diodes and jumps first and then vias, decaps and fill, and the nets
# of the diodes and jumps are rerouted between them. A net that took its recorded wiring in the first stage is not
# rerouted. The replayed layout is judged against the routed start like a round, and the edits that fail are taken
# back. A finishing run then starts from what is left, with the learned records whose evidence was found again.

proc lihir::read_replay_report {path} {
    set entries {}
    foreach line [split [read_text $path] "\n"] {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "entry"} {
            if {[llength $fields] != 7} {
                fail "$path: an entry without its seven fields: $line"
            }
            lappend entries [lrange $fields 1 end]
        }
    }
    return $entries
}

# Entries are {line kind outcome object reason detail}. The record adds the count of each kind, outcome and reason,
# and the replay's own time.
proc lihir::write_replay_report {path design entries seconds} {
    set counts {applied 0 adapted 0 dropped 0 pending 0}
    set reasons {}
    set lines [list "#lihir replay 2" "design\t$design"]
    foreach entry $entries {
        lassign $entry - kind outcome - reason
        dict incr counts $outcome
        dict incr reasons [list $kind $outcome $reason]
        lappend lines [join [list entry {*}$entry] \t]
    }
    if {[dict get $counts pending]} {
        fail "$path: [dict get $counts pending] entries were left pending"
    }
    foreach key [lsort [dict keys $reasons]] {
        lappend lines [join [list count {*}$key [dict get $reasons $key]] \t]
    }
    lappend lines [format "seconds\t%.1f" $seconds]
    lappend lines [join [list summary [dict get $counts applied] [dict get $counts adapted] [dict get $counts dropped]] \t]
    write_text $path "[join $lines \n]\n"
}

# The replayed edits that the finished layout still holds. A rerouted net loses its swaps, and a widened keepout
# may remove fill.
proc lihir::held_records {def records} {
    variable units
    set text [read_text $def]
    set statements [net_statements $text]
    set components [string range $text [string first "\nCOMPONENTS " $text] [string first "\nEND COMPONENTS" $text]]
    set records [prune_fill_records $text $units $records]
    return [lmap record $records {
        lassign $record kind fields
        switch -- $kind {
            via {
                lassign $fields net - - x y - new
                set x [expr {round($x * $units)}]
                set y [expr {round($y * $units)}]
                if {![dict exists $statements $net] || ![regexp "\\(\\s*$x\\s+$y\\s*\\)\\s+[string map {. \\.} $new](?=\\s)" \
                        [lindex [dict get $statements $net] 2]]} continue
            }
            diode - decap {
                set instance [lindex $fields [expr {$kind eq "diode" ? 5 : 3}]]
                if {[string first "- $instance " $components] < 0} continue
            }
        }
        set record
    }]
}

# REROUTE OF REPLAYED CELLS
# The nets of the replayed diodes and jumps that took no recorded wiring are routed as the antenna edits of a round
# are, with the marker passes of reroute_edits. Returns the layout for the second stage and the engine's options for
# the entries that the reroute takes back: every diode and jump where no marker explains the failure, and otherwise
# those of the nets under markers, each with its markers.
proc lihir::reroute_replayed {folder records wired units} {
    set guides [expr {[file size $folder/jumps.guide] ? "$folder/jumps.guide" : ""}]
    # The records were made on the start with the wired nets in place, which is also the layout that remains when
    # every one of them is taken back.
    set before $folder/start.def
    if {[llength $wired]} {
        lassign [revert_records [read_text $folder/cells.def] $units $records \
            [dict create 1 [read_text $folder/start.def]] {}] text
        set before $folder/wired.def
        write_text $before $text
    }
    set result [reroute_edits $folder $folder/cells.def $before $records $guides 1 "the replayed diodes and jumps"]
    if {[dict get $result failure] ne ""} {
        return [list $folder/start.def --cells-failed]
    }
    if {![dict size [dict get $result markers]]} {
        return [list [dict get $result layout] {}]
    }
    set lines [list "#lihir reroute failed 1"]
    dict for {net markers} [dict get $result markers] {
        lappend lines "net\t$net\treroute: [join $markers {; }]"
    }
    write_text $folder/reroute_failed.tsv "[join $lines \n]\n"
    return [list [dict get $result layout] [list --reroute-failed $folder/reroute_failed.tsv]]
}

proc lihir::replay {} {
    variable units
    variable work
    set began [clock milliseconds]
    set out $::env(LIHIR_OUT)
    set list $::env(LIHIR_CHANGES)
    set folder $out/replay
    file delete -force $folder
    file mkdir $folder
    # The gates inside the masters are measured here as in a finishing run, so that replay judges an antenna gate
    # with the deck's model too.
    set work $folder

    # START
    stage "input checks" {
        check_inputs
        check_table changes $list changes {1 2 3}
    }
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set design [setting design]
    if {[setting odb] ne ""} {
        write_def $folder/start.def
    } else {
        file copy -force [setting def] $folder/start.def
    }
    stage "fill probe" {
        set gain [fill_probe_gain $folder/probe 0.3]
        if {$gain < $::lihir::probe_minimum_ff} {
            fail "the extraction does not see fill: a fill shape 0.3 um beside 30 um of Metal2 adds [format %.3f $gain] fF"
        }
    }
    stage "start timing" {
        gates_start
        set start_timing [time_layout $folder/start.def $folder/start start]
    }
    puts "lihir: start, [timing_text $start_timing]"
    set start_export $folder/start/start.timing.tsv
    set protected [protected_nets $start_export]
    stage "start checks" {
        set running [dict create checks [start_child $folder/start checks [list lihir::run_checks $folder/start.def \
            $folder/start/checks.tsv]] shapes [start_child $folder/start shapes [list lihir::dump_net_shapes \
            $folder/start.def $protected $folder/start/shapes.txt]]]
        dict for {name channel} $running { finish_child $folder/start $name $channel }
    }
    set context [dict create start_def $folder/start.def start_export $start_export start_timing $start_timing \
        start_markers [read_markers $folder/start/checks.tsv.drc] \
        start_antenna [antenna_nets $folder/start/checks.tsv.antenna] start_shapes $folder/start/shapes.txt \
        protected $protected units $units input_export $start_export]

    # ENGINE STAGES
    set common [concat [lef_arguments] --policy [setting policy] --changes $list --timing $start_export \
        --paths [paths_of $start_export]]
    if {[llength [setting gds]]} {
        stage "gates inside the masters" { gates_wait }
        lappend common --gates $folder/gates.tsv
    } else {
        puts "lihir: no GDS is configured, so replay judges antenna gates with the LEF's model only"
    }
    if {$::env(LIHIR_SIGNED_ON) ne ""} {
        lappend common --signed-on $::env(LIHIR_SIGNED_ON)
    }
    stage "replay: diodes and jumps" {
        set report [engine $folder cells replay [concat $common --stage cells --def $folder/start.def \
            --report $folder/cells.tsv --patch-def $folder/cells.def --guides $folder/jumps.guide \
            --replayed $folder/cells.changes]]
    }
    set wired [lmap {match net} [regexp -all -inline -line {^wired\t(\S+)$} $report] { set net }]
    if {[llength $wired]} {
        puts "lihir: [llength $wired] nets with jumps or diodes take their recorded wiring"
    }
    set replayed [read_changes $folder/cells.changes 1]
    set rerouted [lmap record $replayed { if {[record_net $record] in $wired} continue; set record }]
    set layout [expr {[llength $wired] ? "$folder/cells.def" : "$folder/start.def"}]
    set failed {}
    if {[llength $rerouted]} {
        stage "replay: reroute" {
            lassign [reroute_replayed $folder $rerouted $wired $units] layout failed
        }
    }
    stage "replay: vias, decaps and fill" {
        engine $folder wires replay [concat $common --stage wires --def $layout --start $folder/start.def --rules [setting rules] \
            --cells $folder/cells.tsv --cells-changes $folder/cells.changes {*}$failed --threads [setting threads] \
            --report $folder/wires.tsv --patch-def $folder/replayed.def --replayed $folder/replayed.changes]
    }

    # Every record of the replayed list stands for one applied or adapted entry, in the same order.
    set viadefs {}
    set records {}
    foreach record [read_changes $folder/replayed.changes 1] {
        if {[lindex $record 0] eq "viadef"} {
            lappend viadefs $record
        } else {
            lappend records $record
        }
    }
    set entries [read_replay_report $folder/wires.tsv]
    set standing [lmap entry $entries { if {[lindex $entry 2] ni {applied adapted}} continue; lindex $entry 0 }]
    if {[llength $standing] != [llength $records]} {
        fail "$folder/replayed.changes holds [llength $records] records for [llength $standing] replayed entries"
    }
    set line_of {}
    foreach record $records line $standing {
        dict set line_of $record $line
    }
    # What the run learned is no edit of the layout. It goes on to the rounds.
    set learned [lmap record $records { if {[lindex $record 0] ni {taken_back refused}} continue; set record }]
    set records [lmap record $records { if {[lindex $record 0] in {taken_back refused}} continue; set record }]

    # CHECKS
    # The replayed layout goes through the checks of a round against the routed start. Edits that a check traces
    # are taken back, and the layout is judged once more. A failure that no edit explains drops the whole replay.
    set candidate $folder/replayed.def
    set taken {}
    set passed 0
    set reasons {}
    set references [dict create 1 [read_text $folder/start.def]]
    for {set pass 1} {$pass <= 2 && !$passed} {incr pass} {
        set judged $folder/judge$pass
        file mkdir $judged
        set fills [lmap record $records { if {[lindex $record 0] ne "fill"} continue; set record }]
        write_text $judged/prefill.def [remove_fills [read_text $candidate] $units $fills]
        stage "replay: checks $pass" {
            lassign [judge $judged $candidate $records [dict merge $context [dict create input_def $folder/start.def \
                prefill $judged/prefill.def]]] \
                failing result
        }
        set reasons [dict get $result reasons]
        if {![llength $reasons]} {
            set passed 1
            break
        }
        puts "lihir: the replayed layout failed: [join $reasons {; }]"
        if {![dict size $failing]} break
        lassign [revert_records [read_text $candidate] $units [dict keys $failing] $references $records] text dropped
        write_text $judged/reverted.def $text
        foreach record $dropped {
            dict set taken $record [expr {[dict exists $failing $record] ? [dict get $failing $record] : "taken back with the edit of its net"}]
        }
        set records [lmap record $records { if {[dict exists $taken $record]} continue; set record }]
        set candidate $judged/reverted.def
    }
    if {!$passed} {
        foreach record $records {
            dict set taken $record "the replayed layout failed: [join $reasons {; }]"
        }
        set records {}
        set candidate $folder/start.def
    }

    # REPORT AND REPLAYED LIST
    set dropped_lines {}
    dict for {record reason} $taken {
        dict set dropped_lines [dict get $line_of $record] $reason
    }
    set entries [lmap entry $entries {
        set line [lindex $entry 0]
        if {[dict exists $dropped_lines $line]} {
            set entry [lreplace $entry 2 2 dropped]
            set entry [lreplace $entry 4 5 check_failed [string map {\t " " \n " "} [dict get $dropped_lines $line]]]
        }
        set entry
    }]
    set used [lsort -unique [lmap record $records { if {[lindex $record 0] ne "via"} continue; lindex $record 1 6 }]]
    set replayed [concat [lmap record $viadefs { if {[lindex $record 1 0] ni $used} continue; set record }] $records]
    write_changes $folder/replayed_kept.changes $design $units $replayed
    file copy -force $candidate $out/replayed.def
    record_wiring $folder $out/replayed.def $folder/replayed_kept.changes
    write_changes $folder/learned.changes $design $units $learned
    set seconds [expr {([clock milliseconds] - $began) / 1000.0}]
    write_replay_report $out/replay.tsv $design $entries $seconds
    regexp -line {^summary\t(\d+)\t(\d+)\t(\d+)} [read_text $out/replay.tsv] -> applied adapted dropped
    puts "lihir: replayed $applied entries as recorded, adapted $adapted and dropped $dropped in [format %.0f $seconds] s,\
        see $out/replay.tsv"
    if {[llength $learned]} {
        puts "lihir: [llength $learned] learned records go on to the rounds"
    }

    if {$::env(LIHIR_ROUNDS) eq "0"} {
        write_changes $out/changes.txt $design $units [concat [read_changes $folder/replayed_kept.changes 1] $learned]
        return
    }

    # FINISHING RUN
    # A run of its own, on a configuration that names the replayed layout as its routed start
    set lines {}
    dict for {key value} $::lihir::config {
        if {$key eq "odb"} continue
        lappend lines [list set $key [expr {$key eq "def" ? "$out/replayed.def" : $value}]]
    }
    write_text $folder/finish.tcl "[join $lines \n]\n"
    set ::env(LIHIR_COMMAND) finish
    set ::env(LIHIR_CONFIG) $folder/finish.tcl
    set ::env(LIHIR_LEARNED) $folder/learned.changes
    if {[catch {exec openroad -exit -no_init -no_splash [file join $::env(LIHIR_HOME) driver lihir.tcl] >@ stdout 2>@ stderr}]} {
        fail "the finishing run on the replayed layout failed"
    }

    # The finished list holds the replayed edits that are still in the layout and those of the rounds.
    file rename -force $out/changes.txt $folder/rounds.changes
    set held [held_records $out/final.def $records]
    set used [lsort -unique [lmap record $held { if {[lindex $record 0] ne "via"} continue; lindex $record 1 6 }]]
    set kept [lmap record $viadefs { if {[lindex $record 1 0] ni $used} continue; set record }]
    write_changes $out/changes.txt $design $units [concat $kept $held [read_changes $folder/rounds.changes 2]]
    record_wiring $folder $out/final.def $out/changes.txt
    puts "lihir: [expr {[llength $records] - [llength $held]}] replayed edits were lost in the rounds"

    # Timing of the finished layout against the routed start, not only against the replayed one
    set final {}
    foreach line [split [read_text $out/run.txt] "\n"] {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "final"} {
            set final [dict create slow [lrange $fields 1 2] fast [lrange $fields 3 4]]
        }
    }
    if {![dict size $final]} {
        fail "$out/run.txt has no final timing"
    }
    set losses [timing_losses $start_timing $final]
    if {[llength $losses]} {
        fail "timing of the finished layout lost against the routed start: [join $losses {, }]"
    }
    puts "lihir: finished from the replayed layout, [timing_text $final]"
}
