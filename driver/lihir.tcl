# Every driver file but this one and the stand-alone antenna comparison holds procedures of the lihir namespace.
source [file join $::env(LIHIR_HOME) driver config.tcl]
foreach path [lsort [glob [file join $::env(LIHIR_HOME) driver *.tcl]]] {
    if {[file tail $path] ni {config.tcl lihir.tcl compare_antennas.tcl}} {
        source $path
    }
}

namespace eval lihir {
    variable stages {}
    variable started [clock milliseconds]
}

# STAGES AND RECORD
proc lihir::stage {name script} {
    variable stages
    set start [clock milliseconds]
    puts "lihir: $name"
    uplevel 1 $script
    lappend stages [list $name [expr {([clock milliseconds] - $start) / 1000.0}]]
}

proc lihir::peak_memory_mb {folder} {
    set peak 0
    foreach log [glob -nocomplain -directory $folder *.log] {
        set text [tail_of $log 3000]
        foreach pattern {{^lihir: peak memory (\d+) kB} {^\s*Maximum resident set size \(kbytes\): (\d+)}} {
            foreach {match kilobytes} [regexp -all -inline -line $pattern $text] {
                set peak [expr {max($peak, $kilobytes)}]
            }
        }
    }
    foreach inner [glob -nocomplain -directory $folder -type d *] {
        set peak [expr {max($peak, [peak_memory_mb $inner] * 1024)}]
    }
    return [expr {$peak / 1024}]
}

# ENGINE
# A missing engine or subcommand stops the run with the engine's own message, and nothing is planned in its place.
# Known failures are pairs of a pattern of the engine's log and the message that explains it.
proc lihir::engine {folder name subcommand arguments {known {}}} {
    set log $folder/$name.log
    set command [list [setting engine] $subcommand {*}$arguments]
    if {[file executable /usr/bin/time]} {
        set command [list /usr/bin/time -v {*}$command]
    }
    if {[catch {exec {*}$command >& $log} message]} {
        set text [read_text $log]
        foreach {pattern explanation} $known {
            if {[regexp -line -- $pattern $text]} {
                fail "$explanation, see $log"
            }
        }
        set lines [lmap line [split $text "\n"] { if {![regexp {^lihir-engine|error|Error} $line]} continue; set line }]
        if {![llength $lines]} {
            set lines [split [string trim $text] "\n"]
        }
        fail "lihir-engine $subcommand failed, see $log\n[join [lrange $lines 0 6] \n]"
    }
    return [read_text $log]
}

proc lihir::lef_arguments {} {
    set arguments {}
    foreach path [lefs] {
        lappend arguments --lef $path
    }
    return $arguments
}

# TIMING OF A LAYOUT
# OpenRCX does not see fill, so fill is extracted as wires of a grounded net. A layout with fill is timed with both
# sets, the layout without fill for early paths and with grounded fill for late ones (bound), and a layout without
# fill with its one set. A job may also ask for a single set of a layout with fill (removed or grounded).
proc lihir::time_layout {def folder tag {fill ""}} {
    return [lindex [time_layouts [list [list $def $folder $tag $fill]]] 0]
}

# Several layouts are timed together, every extraction first and then every corner, so that their sessions overlap.
# A job is {def folder tag fill}, and the figures come back in the order of the jobs.
proc lihir::time_layouts {jobs} {
    set prepared {}
    set running {}
    foreach job $jobs {
        lassign $job def folder tag fill
        file mkdir $folder
        if {$fill eq ""} {
            set fill [expr {[regexp -line {^FILLS\s+[1-9]} [read_text $def]] ? "bound" : "removed"}]
        }
        if {$fill ni {bound removed grounded}} {
            fail "unknown timing of fill $fill"
        }
        set modes [expr {$fill eq "bound" ? {removed grounded} : [list $fill]}]
        lappend prepared [list $def $folder $tag $modes]
        foreach mode $modes {
            dict set running [list $folder extract_${tag}_$mode] [start_child $folder extract_${tag}_$mode \
                [list lihir::extract $def $folder/$tag.$mode $mode]]
        }
    }
    dict for {key channel} $running { finish_child {*}$key $channel }

    set running {}
    foreach job $prepared {
        lassign $job def folder tag modes
        foreach corner {slow fast} {
            set spefs [lmap mode $modes { string cat $folder/$tag.$mode.$corner.spef }]
            dict set running [list $folder time_${tag}_$corner] [start_child $folder time_${tag}_$corner \
                [list lihir::time_corner $corner $def $spefs $folder/$tag.$corner.tsv]]
        }
    }
    dict for {key channel} $running { finish_child {*}$key $channel }

    return [lmap job $prepared {
        lassign $job def folder tag
        write_timing_export $folder/$tag.slow.tsv $folder/$tag.fast.tsv $folder/$tag.timing.tsv
    }]
}

proc lihir::timing_text {figures} {
    return [format "setup slow %s ns (TNS %s), hold fast %s ns (TNS %s)" \
        {*}[dict get $figures slow] {*}[dict get $figures fast]]
}

# Each of the four figures may lose at most its tolerance against the routed start. The tolerance is one figure for
# all four, or four figures in the order setup WNS, setup TNS, hold WNS, hold TNS.
proc lihir::timing_losses {start figures} {
    set tolerances [setting timing_tolerance_ns]
    if {[llength $tolerances] == 1} {
        set tolerances [lrepeat 4 $tolerances]
    }
    set losses {}
    foreach {corner index label} {slow 0 setup_wns slow 1 setup_tns fast 0 hold_wns fast 1 hold_tns} tolerance $tolerances {
        set before [lindex [dict get $start $corner] $index]
        set after [lindex [dict get $figures $corner] $index]
        if {$before eq "inf" || $after eq "inf"} continue
        if {$after < $before - $tolerance} {
            lappend losses "$label [format %.4f $before] -> [format %.4f $after]"
        }
    }
    return $losses
}

# CHECKS OF A ROUND
proc lihir::antenna_nets {report} {
    return [lsort -unique [lmap {match net} [regexp -all -inline -line {^Net:\s+(\S+)} [read_text $report]] { set net }]]
}

proc lihir::protected_nets {export} {
    set nets {}
    foreach line [split [read_text $export] "\n"] {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "net" && [regexp {clock|dont_touch} [lindex $fields 6]]} {
            lappend nets [lindex $fields 1]
        }
    }
    return $nets
}

proc lihir::compare_shapes {folder before after nets} {
    set running [dict create \
        shapes_before [start_child $folder shapes_before [list lihir::dump_net_shapes $before $nets $folder/shapes_before.txt]] \
        shapes_after [start_child $folder shapes_after [list lihir::dump_net_shapes $after $nets $folder/shapes_after.txt]]]
    dict for {name channel} $running { finish_child $folder $name $channel }
    return [shape_changes $folder/shapes_before.txt $folder/shapes_after.txt]
}

# The nets whose shapes differ between two dumps.
proc lihir::shape_changes {before after} {
    set old {}
    set new {}
    foreach line [split [read_text $before] "\n"] { dict set old $line 1 }
    foreach line [split [read_text $after] "\n"] { dict set new $line 1 }
    set changed {}
    dict for {line -} $old { if {![dict exists $new $line]} { lappend changed [lindex [split $line \t] 0] } }
    dict for {line -} $new { if {![dict exists $old $line]} { lappend changed [lindex [split $line \t] 0] } }
    return [lsort -unique $changed]
}

# Every check of a candidate layout, against the routed start. Returns the failing records and the figures.
proc lihir::judge {folder candidate records context} {
    dict with context {}
    file mkdir $folder
    set failing {}
    set evidence {}
    set reasons {}
    # The router's checker takes longest of the children and gains from every thread it gets, while the extraction and
    # timing sessions beside it use one or two cores each, so it gets twice the configured threads.
    set checks "[list set_thread_count [expr {2 * [setting threads]}]]\n"
    append checks [list lihir::run_checks $candidate $folder/checks.tsv]
    set running [dict create checks [start_child $folder checks $checks] \
        clock_fill [start_child $folder clock_fill [list lihir::fill_near_nets $candidate \
            [flagged_nets $start_export clock] [setting coupling_distance_um] $folder/clock_fill.tsv]] \
        shapes_after [start_child $folder shapes_after [list lihir::dump_net_shapes $candidate $protected \
            $folder/shapes_after.txt]]]
    # Timing runs beside the checks. The layout before the round's fill is timed without fill as well, because a
    # loss is traced through it.
    lassign [time_layouts [list [list $candidate $folder/timing candidate {}] \
        [list $prefill $folder/prefill prefill removed]]] timing before_fill
    dict for {name channel} $running { finish_child $folder $name $channel }
    set figures [read_checks $folder/checks.tsv]

    # placement
    if {[dict get $figures placement] ne "ok"} {
        set report [read_text $folder/checks.tsv.placement]
        foreach record $records {
            lassign $record kind fields
            set instance [expr {$kind eq "diode" ? [lindex $fields 5] : ($kind eq "decap" ? [lindex $fields 3] : "")}]
            if {$instance ne "" && [string first $instance $report] >= 0} {
                dict set failing $record check_placement
            }
        }
        lappend reasons "check_placement"
    }

    # router's checker
    # A marker is known by its rule, box and layer. Its sources may differ once fill is checked with the nets.
    set known [lmap marker $start_markers { lreplace $marker 1 1 }]
    set new [lmap marker [read_markers $folder/checks.tsv.drc] {
        if {[lreplace $marker 1 1] in $known} continue
        set marker
    }]
    dict set figures new_markers [llength $new]
    # A marker on fill keeps its box free of fill in later rounds, because the planner found the fill legal there.
    set regions {}
    foreach marker $new {
        lassign $marker rule sources xlo ylo xhi yhi layer
        set box [lmap value [list $xlo $ylo $xhi $yhi] { expr {round($value * $units)} }]
        foreach record $records {
            set net [record_net $record]
            set fill [expr {[lindex $record 0] eq "fill"}]
            if {$fill && [lindex $record 1 0] ne $layer} continue
            set named [expr {$net ne "" && [lindex $record 0] in {diode jump wiring} && [string first "net:$net" $sources] >= 0}]
            if {$named || [llength [lmap edit [record_boxes $record $units] { if {![boxes_touch $edit $box]} continue; set edit }]]} {
                dict set failing $record "router's checker: $rule on $layer"
                set own [expr {![llength [lsearch -all -inline -not -exact [regexp -all -inline {\S+} $sources] "net:$net"]]}]
                dict set evidence $record [list $rule $layer $xlo $ylo $xhi $yhi $own]
                if {$fill} {
                    lappend regions [list $layer $xlo $ylo $xhi $yhi]
                }
            }
        }
        lappend reasons "router's checker: $rule on $layer at $xlo $ylo"
    }

    # antenna
    set violating [antenna_nets $folder/checks.tsv.antenna]
    set added [lmap net $violating { if {$net in $start_antenna} continue; set net }]
    foreach record $records {
        set net [record_net $record]
        if {$net in $added} {
            dict set failing $record "check_antennas: a new violation on $net"
        } elseif {[lindex $record 0] in {diode jump} && $net in $violating} {
            dict set failing $record "check_antennas: the violation is still there"
        }
    }
    if {[llength $added]} {
        lappend reasons "check_antennas: [llength $added] nets violate that did not at the start"
    }

    # parasitic annotation
    # Every set of parasitics must annotate every loaded net in full. The edits on a net that one of them does not are
    # taken back, and a net that was not annotated in full at the start is left out.
    set start_partial [annotation_nets [glob -nocomplain -directory [file dirname $start_export] start*.annotation]]
    set partial [lmap net [annotation_nets [glob -nocomplain -directory $folder/timing candidate*.annotation]] {
        if {$net in $start_partial} continue
        set net
    }]
    dict set figures partial_nets [llength $partial]
    foreach record $records {
        if {[record_net $record] in $partial} {
            dict set failing $record "parasitics: [record_net $record] is not annotated in full"
        }
    }
    if {[llength $partial]} {
        lappend reasons "parasitics: [llength $partial] nets not annotated in full, [lindex $partial 0] first"
    }

    # fill beside clock nets
    # The timing bound covers fill beside a clock wire, so such fill is counted and left in place.
    set shapes {}
    foreach {match net box} [regexp -all -inline -line {^conflict\t(\S+)\t(\S+\t\S+\t\S+\t\S+\t\S+)\t} \
            [read_text $folder/clock_fill.tsv]] {
        dict set shapes $box 1
    }
    dict set figures clock_fill_conflicts [dict size $shapes]

    # protected wiring
    set changed [shape_changes $start_shapes $folder/shapes_after.txt]
    if {[llength $changed]} {
        fail "the wiring of clock or dont-touch nets changed: [join [lrange $changed 0 4] {, }]"
    }

    # timing with fill
    # Every path may lose its budget against the start and no more, whatever the block's figures. The edits on and
    # beside the nets of a path that lost more are taken back, and its nets whose delay grew most are widened.
    dict set figures timing $timing
    set lost [lost_paths [paths_of $start_export] [paths_of $folder/timing/candidate.timing.tsv] \
        [paths_of $folder/prefill/prefill.timing.tsv]]
    set widened [lsort -unique [concat {*}[lmap path $lost { dict get $path widen }]]]
    dict set figures lost_paths [llength $lost]
    dict set figures widen $widened
    dict set figures overspent {}
    if {[llength $lost] && [llength $records]} {
        dict set figures overspent [trace_lost_paths $folder $input_def $candidate $records $units $lost]
    }
    set losses [timing_losses $start_timing $timing]
    if {[llength $losses]} {
        lappend reasons "timing: [join $losses {, }]"
        set reserve [lindex [read_paths [paths_of $start_export]] 0]
        set degraded [degraded_nets $input_export $folder/timing/candidate.timing.tsv $reserve]
        # Small losses on many nets add up in TNS. When no net lost the tolerance on its own, the fill beside every
        # net that lost a tenth of it is traced, but no edit on them is blamed.
        set coupled $degraded
        if {![llength $coupled]} {
            set coupled [degraded_nets $input_export $folder/timing/candidate.timing.tsv $reserve 0.1]
        }
        dict set figures widen [lsort -unique [concat $coupled $widened]]
        set lossy [lsort -unique [concat $degraded $widened]]

        # The layout before this round's fill, timed without any fill, tells whether the edits on the nets or the
        # fill beside them cost the slack.
        dict set figures fill_only [expr {![llength [timing_losses $start_timing $before_fill]]}]
        if {![dict get $figures fill_only]} {
            foreach record $records {
                if {[lindex $record 0] ne "fill" && [record_net $record] in $lossy} {
                    dict set failing $record "timing: [record_net $record] lost slack"
                }
            }

            # A net also loses slack to the edits beside it. A neighbour drawn again moves its coupling, and one that
            # moves away costs hold, since the net's capacitance falls. A clock net's slack is that of the registers
            # below it, so it counts here only when its own delay grew on a path that lost.
            set clocks [flagged_nets $start_export clock]
            set victims [lsort -unique [concat [lmap net $degraded { if {$net in $clocks} continue; set net }] $widened]]
            set edits [lmap record $records { if {[lindex $record 0] eq "fill"} continue; set record }]
            set nets [lsort -unique [lmap record $edits { record_net $record }]]
            set edited [lmap net $victims { if {$net ni $nets} continue; set net }]
            set unedited [lmap net $victims { if {$net in $nets} continue; set net }]
            if {[llength $victims] && [llength $edits]} {
                dict for {record net} [trace_neighbours $folder $input_def $candidate $unedited $edited $edits $units] {
                    if {![dict exists $failing $record]} {
                        dict set failing $record "timing: beside $net, which lost slack"
                    }
                }
            }
        }
        dict for {record net} [fill_beside $folder degraded_fill $candidate [dict get $figures widen] $records $units] {
            dict set failing $record "timing: fill beside $net"
        }
    }
    dict set figures reasons $reasons
    dict set figures evidence $evidence
    dict set figures regions [lsort -unique $regions]
    dict set figures export $folder/timing/candidate.timing.tsv
    return [list $failing $figures]
}

# SHORT-CA BUDGET
proc lihir::short_ca {path} {
    set values {}
    foreach {match layer value} [regexp -all -inline -line {^ca\tbefore\t(\S+)\tshort\t(\S+)\t} [read_text $path]] {
        dict set values $layer $value
    }
    if {![dict size $values]} {
        fail "$path gives no short CA"
    }
    return $values
}

# The budget of a metal is the baseline's short CA less the start's and less what the round's antenna edits and the
# earlier rounds added, which together are the CA of the rerouted layout. Each budget keeps three bounds of the
# standard error of the sampler's difference back, from the die area and twice the baseline's gain over the start, at
# the sample count of the specification's critical-area section, which also derives the reserve.
proc lihir::write_budget {path baseline start routed} {
    if {![regexp {DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} \
            [head_of $::lihir::work/start.def 65536] -> xlo ylo xhi yhi] ||
        ![regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} [head_of $::lihir::work/start.def 65536] -> units]} {
        fail "$::lihir::work/start.def gives no die area"
    }
    set die [expr {double($xhi - $xlo) * ($yhi - $ylo) / $units / $units}]
    set samples [expr {150.0 * $die}]
    set lines [list "#lihir budget 1" "# written by the lihir driver"]
    dict for {layer value} $routed {
        if {![dict exists $baseline $layer] || ![dict exists $start $layer]} {
            fail "the baseline's or the start's CA report has no short CA of $layer"
        }
        set limit [dict get $baseline $layer]
        set added [expr {$value - [dict get $start $layer]}]
        set apart [expr {2.0 * max(0.0, $limit - [dict get $start $layer]) + abs($added)}]
        set margin [expr {3.0 * sqrt($die * $apart / $samples)}]
        lappend lines [format "# %s baseline %.3f start %.3f added %.3f margin %.3f" $layer $limit \
            [dict get $start $layer] $added $margin]
        lappend lines [format "%s\t%.3f" $layer [expr {max(0.0, $limit - $value - $margin)}]]
    }
    write_text $path "[join $lines \n]\n"
}

# PLANNING OF A ROUND
# Antenna edits, the reroute of their nets, then via swaps on the rerouted layout, then fill. Returns the candidate
# layout, its records, the records whose nets failed to route and the engine's counts.
proc lihir::plan {folder layout export round forbidden regions widen {sites {}}} {
    variable work
    file mkdir $folder
    set common [concat [lef_arguments] [list --policy [setting policy]]]
    # The antenna planner learns from its attempts file which repairs failed. The via planner is given the swaps
    # taken back, and the fill planner the fill taken back as a change list, so that each plans a replacement
    # elsewhere. Only places that must stay empty, under a marker, go to the fill planner as regions.
    set forbid [dict create vias {} fill {}]
    # A swap taken back for timing forbids its site, since every variant there lowers the net's resistance alike.
    set swaps [lmap record $forbidden {
        if {[lindex $record 0] ne "via"} continue
        if {[dict exists $sites $record]} {
            set record [lreplace $record 1 1 [lreplace [lindex $record 1] 6 6 *]]
        }
        set record
    }]
    if {[llength $swaps]} {
        write_changes $folder/forbidden_vias.txt [setting design] $::lihir::units $swaps
        dict set forbid vias [list --forbid $folder/forbidden_vias.txt]
    }
    set fills [lsort -unique [lmap record $forbidden { if {[lindex $record 0] ne "fill"} continue; lrange $record 0 1 }]]
    if {[llength $fills]} {
        write_changes $folder/forbidden_fill.changes [setting design] $::lihir::units $fills
        dict lappend forbid fill --forbid $folder/forbidden_fill.changes
    }
    if {[llength $regions]} {
        set lines [lmap region [lsort -unique $regions] {
            lassign $region layer xlo ylo xhi yhi
            format "shape\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $layer $xlo $ylo $xhi $yhi
        }]
        write_text $folder/forbidden_regions.txt "#lihir forbid 1\n# written by the lihir driver\n[join $lines \n]\n"
        dict lappend forbid fill --forbid $folder/forbidden_regions.txt
    }

    # The kit's antenna deck sees gates inside the masters that no LEF shows, so their areas are measured once for
    # the run from the GDS of every master that the block places.
    set deck {}
    if {[llength [setting gds]]} {
        set gates $work/gates.tsv
        # A finishing run started the measurement beside its start timing; any other run starts it here.
        gates_start
        gates_wait
        set deck [list --gates $gates --deck-report $folder/deck.tsv]
    } elseif {$round == 1} {
        puts "lihir: no GDS is configured, so the kit's antenna deck is not modelled"
    }

    # Antenna edits, via swaps that add coupling and fill draw on one budget of each path, the start's slack above
    # its reserve, so each planner is given what the planners before it drew in this round and the rounds before.
    # An antenna edit that the router's checker refused returns its net's charge; what timing took back stays drawn.
    set paths $work/start/start.paths.tsv
    set spent {}
    for {set earlier 1} {$earlier < $round} {incr earlier} {
        foreach planner {antenna vias} {
            if {[file exists $work/round$earlier/$planner.charges]} {
                lappend spent --spent $work/round$earlier/$planner.charges
            }
        }
    }
    engine $folder antenna antenna [concat $common --def $layout --timing $export --attempts $work/attempts.tsv \
        --report $folder/antenna.tsv --patch-def $folder/antenna.def --guides $folder/jumps.guide \
        --changes $folder/antenna.changes --unfixed $folder/antenna.unfixed --round $round $deck \
        --paths $paths --charges $folder/antenna.charges $spent]
    set records [read_changes $folder/antenna.changes $round]
    set unrouted {}
    set routed $folder/antenna.def
    if {[llength $records]} {
        set guides [expr {[file exists $folder/jumps.guide] && [file size $folder/jumps.guide] ? "$folder/jumps.guide" : ""}]
        set rerouted [reroute_edits $folder $folder/antenna.def $layout $records $guides $round]
        set routed [dict get $rerouted layout]
        set records [dict get $rerouted records]
        set unrouted [dict get $rerouted taken]
        # An edit that the router's checker refused was never drawn, so its net's charge goes back to the share.
        keep_charges $folder/antenna.charges $records
    }

    # The swaps may add the short CA that the baseline has above the rerouted layout on each metal.
    set budget {}
    if {[setting baseline_ca] ne ""} {
        engine $folder ca_routed ca [concat $common --def $routed --stage before --report $folder/ca_routed.tsv \
            --curve $folder/ca_routed.curve.tsv --threads [setting threads]]
        set start_ca [short_ca [file join [file dirname $work] ca_before.tsv]]
        write_budget $folder/budget.txt [short_ca [setting baseline_ca]] $start_ca [short_ca $folder/ca_routed.tsv]
        set budget [list --budget $folder/budget.txt]
    }

    # The start's paths tell the via planner which nets lie near the start's worst slack.
    if {[file exists $folder/antenna.charges]} {
        lappend spent --spent $folder/antenna.charges
    }
    set report [engine $folder vias vias [concat $common --def $routed --timing $export \
        --paths $paths --patch-def $folder/vias.def --changes $folder/vias.changes \
        --unfixed $folder/vias.unfixed --threads [setting threads] {*}$budget {*}[dict get $forbid vias] \
        --charges $folder/vias.charges $spent]]
    if {![regexp -line {^single_cut_signal_vias\s+before\s+(\d+)} $report -> before] ||
        ![regexp -line {^single_cut_signal_vias\s+after\s+(\d+)} $report -> after]} {
        fail "lihir-engine vias gave no single-cut counts before and after, see $folder/vias.log"
    }
    lappend records {*}[read_changes $folder/vias.changes $round]

    # Nets that lost slack get a wider keepout, asked for in the planner's own state file.
    if {[llength $widen]} {
        set keepouts $work/keepouts.tsv
        set text [expr {[file exists $keepouts] ? [read_text $keepouts] : "#lihir keepouts 1\n"}]
        foreach net $widen {
            append text "widen\t$net\n"
        }
        write_text $keepouts $text
    }
    # Fill delay is budgeted on the start's paths, which hold no fill, so the fill of an earlier round is not
    # charged twice.
    engine $folder fill fill [concat $common --def $folder/vias.def --masters [setting masters] --rules [setting rules] \
        --timing $export --paths $paths --keepouts $work/keepouts.tsv \
        --density-map $folder/density.tsv --patch-def $folder/fill.def --changes $folder/fill.changes \
        --unfixed $folder/fill.unfixed --threads [setting threads] {*}[dict get $forbid fill] \
        --spent $folder/vias.charges --charges $folder/fill.charges $spent]
    lappend records {*}[read_changes $folder/fill.changes $round]

    return [dict create candidate $folder/fill.def prefill $folder/vias.def records $records unrouted $unrouted \
        single_cut [list $before $after]]
}

# The measurement of the gates inside the masters, which reads only the masters' GDS and LEF and the kit's deck
proc lihir::gates_command {} {
    variable work
    set masters [lsort -unique [lmap instance [[ord::get_db_block] getInsts] { [$instance getMaster] getName }]]
    set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
    set kit_deck $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
    return [list $python [file join $::env(LIHIR_HOME) scripts macro_gates.py] --gds {*}[setting gds] \
        --lef {*}[lefs] --deck $kit_deck --alone $kit_deck --threads [setting threads] \
        --masters {*}$masters --out $work/gates.tsv]
}

# It takes a minute or more of KLayout, so a finishing run starts it beside its start timing, and the first round
# waits for it. A measurement that failed stops the run there.
proc lihir::gates_start {} {
    variable work
    variable gates_channel
    if {![llength [setting gds]] || [file exists $work/gates.tsv]} { return }
    set gates_channel [open [list | {*}[gates_command] >& $work/gates.log] w]
}

proc lihir::gates_wait {} {
    variable work
    variable gates_channel
    if {![info exists gates_channel]} { return }
    set channel $gates_channel
    unset gates_channel
    if {[catch {close $channel}] || ![file exists $work/gates.tsv]} {
        file delete $work/gates.tsv
        fail "the gates inside the masters were not measured, see $work/gates.log"
    }
}

# Windows out of their limits after fill. A map that was only measured has no fill stage, and its layout is counted
# as it stands.
proc lihir::density_violations {path} {
    set count {before 0 after 0}
    set stages {}
    foreach line [split [read_text $path] "\n"] {
        set fields [split $line \t]
        if {[lindex $fields 0] ne "window"} continue
        dict set stages [lindex $fields 1] 1
        if {[lindex $fields 13] ne "ok"} {
            dict incr count [lindex $fields 1]
        }
    }
    if {![dict size $stages]} {
        fail "$path has no density window"
    }
    return [dict get $count [expr {[dict exists $stages after] ? "after" : "before"}]]
}

# ROUNDS
# Each round starts from the last layout with the failing edits of the round before taken back, so the engine plans
# a replacement for each of them where one is legal. A round that passes every check and holds timing at both
# corners is a checkpoint. The last round runs only to take edits back and replace them.
proc lihir::rounds {context} {
    variable work
    variable units
    set layout [dict get $context start_def]
    set export [dict get $context start_export]
    set accepted {}
    set forbidden [expr {[dict exists $context forbidden] ? [dict get $context forbidden] : {}}]
    set learned {}
    set regions {}
    set widen {}
    set timed {}
    set pending {}
    set dropped 0
    set references [dict create 0 $layout]
    set checkpoints [dict create 0 [dict create def $layout export $export records {} timing [dict get $context start_timing] \
        planned "" density ""]]
    set figures {}

    for {set round 1} {$round <= [setting rounds]} {incr round} {
        set last [expr {$round == [setting rounds]}]
        if {$round > 1 && $last && ![llength $pending] && !$dropped} {
            puts "lihir: round $round has nothing to take back"
            break
        }
        set folder $work/round$round
        file mkdir $folder
        set dropped 0

        if {[llength $pending]} {
            stage "round $round: take back [llength $pending] edits" {
                lassign [revert_records [read_text $layout] $units $pending [dict map {key path} $references {
                    read_text $path
                }] $accepted] text taken_back
                write_text $folder/reverted.def $text
                set layout $folder/reverted.def
                set accepted [lmap record $accepted { if {$record in $taken_back} continue; set record }]
                lappend forbidden {*}$pending
                set pending {}

                # A diode's branch leaves a restored net where it is, so the fill and pads of later edits on its
                # wiring leave now.
                lassign [clear_restored $folder $layout $text $taken_back $accepted $references $units] text cleared
                set accepted [lmap record $accepted { if {$record in $cleared} continue; set record }]
            }
        }
        dict set references $round $layout

        stage "round $round: plan" {
            set planned [plan $folder $layout $export $round $forbidden $regions $widen $timed]
        }
        set widen {}
        foreach record [dict get $planned unrouted] {
            lappend forbidden $record
        }
        set records [dict get $planned records]
        # A net that a jump drew again in this round lost the swaps of earlier rounds, and this round's via planner
        # swapped it afresh, so only its new records stand. A diode's branch leaves the wiring and its swaps.
        set redrawn [lsort -unique [lmap record $records {
            if {[lindex $record 0] ne "jump"} continue
            record_net $record
        }]]
        set accepted [lmap record $accepted {
            if {[lindex $record 0] eq "via" && [record_net $record] in $redrawn} continue
            set record
        }]
        stage "round $round: checks, extraction and timing" {
            lassign [judge $folder/judge [dict get $planned candidate] $records [dict merge $context \
                [dict create input_def $layout input_export $export prefill [dict get $planned prefill]]]] failing result
        }
        dict set result single_cut [dict get $planned single_cut]
        dict set result density_violations [density_violations $folder/density.tsv]
        dict set result edits [llength $records]
        dict set result failing [dict size $failing]
        dict set figures $round $result

        set layout [dict get $planned candidate]
        lappend accepted {*}$records
        set accepted [prune_fill_records [read_text $layout] $units $accepted]
        if {[llength [dict get $result reasons]] == 0} {
            set export [dict get $result export]
            dict set checkpoints $round [dict create def $layout export $export records $accepted \
                timing [dict get $result timing] planned $folder density $folder/density.tsv]
            puts "lihir: round $round is a checkpoint, [timing_text [dict get $result timing]]"
        } else {
            puts "lihir: round $round failed: [join [dict get $result reasons] {; }]"
            set pending [dict keys $failing]
            lappend regions {*}[dict get $result regions]
            if {[dict exists $result widen]} {
                set widen [lsort -unique [dict get $result widen]]
            }
            # A reroute can disturb nets that no check ties to it, so a round whose failures no edit explains takes
            # back its reroutes first, and keeps the rest of its edits.
            set reroutes [lmap record $records { if {[lindex $record 0] ni {diode jump}} continue; set record }]
            if {![llength $pending] && [llength $reroutes]} {
                puts "lihir: no edit of round $round could be traced to its failures, its [llength $reroutes] reroutes are taken back"
                set pending $reroutes
                if {[llength [lsearch -all -glob [dict get $result reasons] "timing:*"]]} {
                    foreach record $reroutes {
                        dict set failing $record "timing: the round lost slack and no edit was traced to it"
                    }
                }
            } elseif {![llength $pending]} {
                # Nothing to take back edit by edit, so the round is dropped whole. None of its edits is planned
                # again, apart from those that held timing before the fill when the fill alone cost the slack.
                puts "lihir: no edit of round $round could be traced to its failures, the round is dropped"
                set kept [dict get $checkpoints [lindex [dict keys $checkpoints] end]]
                set layout [dict get $kept def]
                set accepted [dict get $kept records]
                set kinds [expr {[dict exists $result fill_only] && [dict get $result fill_only] ? {fill decap} : {diode jump via fill decap}}]
                lappend forbidden {*}[lmap record $records { if {[lindex $record 0] ni $kinds} continue; set record }]
                set dropped 1
            }
        }

        # The edits on and beside a path that lost more than its budget leave in the next round, whether the round
        # is a checkpoint or not, unless it was dropped whole.
        set overspent [dict get $result overspent]
        if {!$dropped && [dict size $overspent]} {
            puts "lihir: [dict get $result lost_paths] paths of round $round lost more than their budget,\
                [dict size $overspent] edits on and beside them are taken back"
            dict for {record reason} $overspent {
                if {![dict exists $failing $record]} {
                    dict set failing $record $reason
                }
                if {$record ni $pending} {
                    lappend pending $record
                }
            }
        }
        if {!$dropped} {
            set widen [lsort -unique [concat $widen [dict get $result widen]]]
        }
        dict for {record reason} $failing {
            if {[lindex $record 0] eq "via" && [string match "timing:*" $reason]} {
                dict set timed $record 1
            }
        }
        if {[dict size $failing]} {
            log_take_backs $folder/judge/take_backs.log $failing
            lappend learned {*}[learned_records $failing [dict get $result evidence] $folder/judge \
                [dict get $context start_export]]
            set marked [note_timing_losses $work/attempts.tsv $failing]
            if {$marked} {
                puts "lihir: $marked antenna repairs of round $round lost timing and are not planned again in that form"
            }
        }
    }

    # CLOSING PASS
    # The last round already replaced the edits taken back before it, so the edits that fail in it leave without a
    # replacement. The layout goes through every check again, so that a failure traced to a few edits does not cost
    # the whole round.
    if {[llength $pending]} {
        set folder $work/closing
        file mkdir $folder
        stage "closing: take back [llength $pending] edits" {
            lassign [revert_records [read_text $layout] $units $pending [dict map {key path} $references {
                read_text $path
            }] $accepted] text taken_back
            write_text $folder/reverted.def $text
            set accepted [lmap record $accepted { if {$record in $taken_back} continue; set record }]
            lappend forbidden {*}$pending

            # No planner comes after this pass to replace the fill and pads that leave the restored wiring.
            lassign [clear_restored $folder $folder/reverted.def $text $taken_back $accepted $references $units] \
                text cleared
            set accepted [lmap record $accepted { if {$record in $cleared} continue; set record }]
            lappend taken_back {*}$cleared
        }
        stage "closing: checks, density, extraction and timing" {
            lassign [judge $folder/judge $folder/reverted.def {} [dict merge $context \
                [dict create input_export $export prefill $folder/reverted.def]]] - result
            engine $folder density fill [concat [lef_arguments] --policy [setting policy] --def $folder/reverted.def \
                --masters [setting masters] --rules [setting rules] --density-map $folder/density.tsv]
        }
        dict set result single_cut {- -}
        dict set result density_violations [density_violations $folder/density.tsv]
        dict set result edits -[llength $taken_back]
        dict set result failing 0
        dict set figures closing $result
        if {[llength [dict get $result reasons]] == 0} {
            dict set checkpoints closing [dict create def $folder/reverted.def export [dict get $result export] \
                records $accepted timing [dict get $result timing] planned $work/round[expr {$round - 1}] \
                density $folder/density.tsv]
            puts "lihir: the closing pass is a checkpoint, [timing_text [dict get $result timing]]"
        } else {
            puts "lihir: the closing pass failed: [join [dict get $result reasons] {; }]"
        }
    }
    return [dict create checkpoints $checkpoints figures $figures forbidden $forbidden regions $regions \
        references $references learned $learned]
}

# KIT DECK
# The deck runs once on the GDS of the best checkpoint, split over rule groups, as many groups at a time as the run
# has threads. Its markers that touch an edit are traced to that edit.
proc lihir::run_deck {folder def records} {
    file mkdir $folder
    run_scripts [list [list $folder/stream.log [stream_command $def $records $folder/layout.gds]]]
    run_scripts [list [list $folder/deck.log [deck_command $folder/layout.gds $folder [setting threads]]]]
    set markers [read_deck_markers $folder/markers.tsv]
    lassign [trace_markers $markers $records] flagged traced
    set top [lmap marker $markers { if {[lindex $marker 1] ne [setting design]} continue; set marker }]
    return [dict create markers [llength $markers] top [llength $top] flagged $flagged traced $traced]
}

# FINISH
proc lihir::finish {} {
    variable work
    variable units
    variable stages
    set out $::env(LIHIR_OUT)
    set work $out/work
    # Attempts and keepouts carry over between rounds of one run only, so a new run starts from an empty folder.
    file delete -force $work
    file mkdir $work
    set carried [carried_learned $work/attempts.tsv]

    stage "input checks" { check_inputs }
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set design [setting design]
    stage "start layout" {
        if {[setting odb] ne ""} {
            write_def $work/start.def
        } else {
            file copy -force [setting def] $work/start.def
        }
    }

    # Timing is judged on an extraction that sees fill, so the run stops unless a fill shape beside a wire changes
    # that wire's capacitance in the extraction the driver uses.
    stage "fill probe" {
        set gain [fill_probe_gain $work/probe 0.3]
        if {$gain < $::lihir::probe_minimum_ff} {
            fail "the extraction does not see fill: a fill shape 0.3 um beside 30 um of Metal2 adds [format %.3f $gain] fF"
        }
    }

    # The checks need nothing from the timing, so they run beside it on the threads of a round's checker. Only the
    # shape dump waits for the export, which names the clock and dont-touch nets.
    file mkdir $work/start
    set body "[list set_thread_count [expr {2 * [setting threads]}]]\n"
    append body [list lihir::run_checks $work/start.def $work/start/checks.tsv]
    stage "start timing" {
        gates_start
        set checks [start_child $work/start checks $body]
        set start_timing [time_layout $work/start.def $work/start start]
    }
    puts "lihir: start, [timing_text $start_timing]"
    set protected [protected_nets $work/start/start.timing.tsv]
    stage "start checks" {
        set shapes [start_child $work/start shapes [list lihir::dump_net_shapes $work/start.def $protected \
            $work/start/shapes.txt]]
        finish_child $work/start shapes $shapes
        finish_child $work/start checks $checks
    }
    set context [dict create start_def $work/start.def start_export $work/start/start.timing.tsv \
        start_timing $start_timing start_markers [read_markers $work/start/checks.tsv.drc] \
        start_antenna [antenna_nets $work/start/checks.tsv.antenna] start_shapes $work/start/shapes.txt \
        protected $protected units $units forbidden [lmap record $carried { learned_edit $record }]]
    set common [concat [lef_arguments] [list --policy [setting policy]]]
    stage "critical area before" {
        engine $work ca_before ca [concat $common --def $work/start.def --stage before --report $out/ca_before.tsv \
            --curve $out/ca_before.curve.tsv --threads [setting threads]]
    }

    set result [rounds $context]
    set checkpoints [dict get $result checkpoints]
    set best [lindex [dict keys $checkpoints] end]
    set final [dict get $checkpoints $best]
    set forbidden [dict get $result forbidden]
    puts "lihir: the best checkpoint is [expr {$best eq "closing" ? "the closing pass" : "round $best"}]"

    # KIT DECK AND REVERTS
    set deck_figures {}
    if {[setting drc_deck] ne "" && $best ne "0"} {
        stage "kit deck" { set deck [run_deck $work/deck [dict get $final def] [dict get $final records]] }
        set flagged [dict get $deck flagged]
        dict set deck_figures markers [dict get $deck markers]
        dict set deck_figures top_cell_markers [dict get $deck top]
        dict set deck_figures flagged [dict size $flagged]
        if {[dict size $flagged]} {
            set folder $work/late
            file mkdir $folder
            stage "deck revert: take back [dict size $flagged] flagged edits" {
                lassign [revert_records [read_text [dict get $final def]] $units [dict keys $flagged] \
                    [dict map {key path} [dict get $result references] { read_text $path }] [dict get $final records]] text dropped
                write_text $folder/reverted.def $text
                lappend forbidden {*}[dict keys $flagged]
                set kept [lmap record [dict get $final records] { if {$record in $dropped} continue; set record }]
                lassign [judge $folder/reverted $folder/reverted.def $kept [dict merge $context \
                    [dict create input_def [dict get $context start_def] input_export [dict get $final export] \
                    prefill $folder/reverted.def]]] - reverted
                engine $folder density_reverted fill [concat $common --def $folder/reverted.def --masters [setting masters] \
                    --rules [setting rules] --density-map $folder/reverted/density.tsv]
            }
            dict set deck_figures reverted_density_violations [density_violations $folder/reverted/density.tsv]

            stage "deck recheck on clips" {
                set recheck [recheck_clips $folder/clips [dict get $final def] $folder/reverted.def $dropped $kept \
                    [dict get $deck traced]]
            }
            dict for {key value} $recheck {
                dict set deck_figures clip_$key $value
            }
            set clean [expr {![dict get $recheck new] && ![dict get $recheck left]}]
            # A clip cannot tell a marker that the revert made from one that its cut made, so the whole deck
            # judges the layout when a clip shows anything new.
            if {!$clean} {
                stage "kit deck again" { set again [run_deck $folder/deck $folder/reverted.def $kept] }
                set added [new_deck_markers $folder/deck_new.tsv $work/deck/markers.tsv $folder/deck/markers.tsv]
                dict set deck_figures again_flagged [dict size [dict get $again flagged]]
                dict set deck_figures again_new_markers $added
                set clean [expr {![dict size [dict get $again flagged]] && !$added}]
            }
            set reasons [dict get $reverted reasons]
            if {!$clean} {
                lappend reasons "the kit's deck shows new markers after the revert"
            }
            if {![llength $reasons]} {
                set final [dict create def $folder/reverted.def export [dict get $reverted export] records $kept \
                    timing [dict get $reverted timing] planned [dict get $final planned] \
                    density $folder/reverted/density.tsv]
            } else {
                puts "lihir: the layout without the flagged edits failed: [join $reasons {; }]"
                dict set deck_figures reverted_reasons [join $reasons {; }]
                set final [dict get $result checkpoints 0]
                set best 0
            }
        }
    }

    # OUTPUTS
    stage "outputs" {
        file copy -force [dict get $final def] $out/final.def
        # An edit that several rounds made and took back is learned once.
        set learned [lsort -unique [lmap record [dict get $result learned] { lrange $record 0 1 }]]
        set learned [sign_learned $work $out/final.def $learned]
        write_changes $out/changes.txt $design $units [concat [dict get $final records] $learned $carried]
        check_swaps $out/final.def [dict get $final records]
        record_wiring $work $out/final.def $out/changes.txt
        child $work final_odb [list lihir::write_database $out/final.def $out/final.odb]
        write_unfixed $out/unfixed.tsv [dict get $final planned] $forbidden [dict get $final records]
        # Activ and GatPoly fill is only in the change list, so the planner's map of the checkpoint is the map of the
        # finished layout where one exists, and the DEF is measured only for a layout that no planner wrote.
        set map [dict get $final density]
        if {$map ne "" && [regexp -line {^window\tafter\t} [read_text $map]]} {
            file copy -force $map $out/density.tsv
        } else {
            engine $work density_final fill [concat $common --def $out/final.def --masters [setting masters] \
                --rules [setting rules] --density-map $out/density.tsv]
        }
        set final_density [density_violations $out/density.tsv]
        engine $work ca_after ca [concat $common --def $out/final.def --stage after --report $out/ca_after.tsv \
            --curve $out/ca_after.curve.tsv --threads [setting threads]]
    }

    # The finished DEF is a copy of a layout that was timed in fresh sessions with its fill extracted, the best
    # checkpoint or the layout after the deck's reverts, so its figures are not measured twice.
    set judged [dict get $final timing]
    set losses [timing_losses $start_timing $judged]
    regexp -line {^VmHWM:\s+(\d+)} [read_text /proc/self/status] -> own
    set memory [expr {max([peak_memory_mb $work], $own / 1024)}]
    write_record $out/run.txt $start_timing $result $deck_figures $judged $final_density $losses $memory
    if {[llength $losses]} {
        fail "timing of the finished layout lost against the routed start: [join $losses {, }]"
    }
    puts "lihir: finished, [timing_text $judged]"
}

# The change list gains the wiring that the layout gives each jumped net, with its swaps undone, so that a replay
# can draw the net as it was drawn here instead of routing it again.
proc lihir::record_wiring {folder def changes} {
    set report [engine $folder wiring wiring [concat [lef_arguments] --def $def --changes $changes --out $changes]]
    foreach {match net reason} [regexp -all -inline -line {^unrecorded\t(\S+)\t(.*)$} $report] {
        puts "lihir: no wiring of $net is recorded, $reason"
    }
}

# Every via swap of the change list must be in the finished DEF. A net rerouted after its swaps would have lost them.
proc lihir::check_swaps {def records} {
    variable units
    set statements [net_statements [read_text $def]]
    set missing {}
    foreach record $records {
        lassign $record kind fields
        if {$kind ne "via"} continue
        lassign $fields net - - x y old new
        set x [expr {round($x * $units)}]
        set y [expr {round($y * $units)}]
        if {![dict exists $statements $net] ||
            ![regexp "\\(\\s*$x\\s+$y\\s*\\)\\s+[string map {. \\.} $new](?=\\s)" [lindex [dict get $statements $net] 2]]} {
            lappend missing "$net $new at $x $y"
        }
    }
    if {[llength $missing]} {
        fail "[llength $missing] via swaps of the change list are not in $def, [lindex $missing 0] first"
    }
}

# What a later edit must repair to replace one taken back: the antenna of its net, or the via site of its swap.
proc lihir::replacement_key {record} {
    lassign $record kind fields
    switch -- $kind {
        diode - jump { return [list antenna [lindex $fields 0]] }
        via { return [list via [lindex $fields 0] [lindex $fields 3] [lindex $fields 4]] }
    }
    return ""
}

proc lihir::write_unfixed {path folder forbidden records} {
    variable work
    set items {}
    foreach file {antenna.unfixed vias.unfixed fill.unfixed} {
        if {$folder eq "" || ![file exists $folder/$file]} continue
        foreach line [split [read_text $folder/$file] "\n"] {
            if {[string match "item\t*" $line]} { lappend items $line }
        }
    }
    # An edit taken back in one round and replaced in a later one left nothing unfixed.
    set replaced {}
    foreach record $records {
        dict set replaced [replacement_key $record] 1
    }
    foreach record [lsort -unique $forbidden] {
        if {$record in $records || [lindex $record 2] == 0} continue
        set key [replacement_key $record]
        if {$key ne "" && [dict exists $replaced $key]} continue
        lassign $record kind fields round
        set object [expr {[record_net $record] ne "" ? [record_net $record] : [lindex $fields 0]}]
        lappend items [join [list item $kind $object - reverted "taken back after round $round, no legal replacement kept"] \t]
    }

    # The finished layout is checked once more, so that a violation whose repair the reroute lost, or that the last
    # round's edits made, has its record too.
    set final [file join [file dirname $path] final.def]
    if {[file exists $final]} {
        set deck [expr {[file exists $work/gates.tsv] ? [list --gates $work/gates.tsv] : {}}]
        engine $work final_antenna antenna [concat [lef_arguments] --def $final --report $work/final_antenna.tsv $deck]
        set listed {}
        foreach line $items {
            lassign [split $line \t] - kind object
            if {$kind eq "antenna"} { dict set listed $object 1 }
        }
        set attempts {}
        if {[file exists $work/attempts.tsv]} {
            foreach line [split [read_text $work/attempts.tsv] "\n"] {
                lassign [split $line \t] record round net pin layer kind outcome
                if {$record eq "attempt"} { dict set attempts $pin "round $round $kind $outcome" }
            }
        }
        foreach line [split [read_text $work/final_antenna.tsv] "\n"] {
            lassign [split $line \t] record net pin layer ratio limit
            if {$record ne "violation" || [dict exists $listed $pin]} continue
            dict set listed $pin 1
            set evidence "net $net; $layer ratio $ratio limit $limit in the finished layout"
            if {[dict exists $attempts $pin]} {
                lappend items [join [list item antenna $pin $layer reverted \
                    "$evidence, last attempt [dict get $attempts $pin], its edit not kept"] \t]
            } else {
                lappend items [join [list item antenna $pin $layer late_violation "$evidence, with no round before it"] \t]
            }
        }
    }

    set channel [open $path w]
    puts $channel "#lihir unfixed 1"
    foreach line $items {
        puts $channel $line
    }
    close $channel
}

# The run-time budget in minutes, item by item. Time outside every stage and in stages of no item counts against
# the margin.
proc lihir::budget_minutes {} {
    return {
        "load and analysis" 2
        "critical area before and after" 3
        "planning" 4
        "checks, extraction and timing" 12
        "kit deck" 5
        "clip recheck" 1
        "margin" 2
    }
}

proc lihir::budget_item {stage} {
    foreach {pattern item} {
        {^(input checks|start layout|fill probe|start timing|start checks)$} "load and analysis"
        {^(critical area before|outputs)$} "critical area before and after"
        {^(round \d+: (plan|take back)|closing: take back)} "planning"
        {^(round \d+: checks|closing: checks|final timing$)} "checks, extraction and timing"
        {^kit deck( again)?$} "kit deck"
        {^deck recheck on clips$} "clip recheck"
    } {
        if {[regexp $pattern $stage]} {
            return $item
        }
    }
    return "margin"
}

proc lihir::write_record {path start result deck judged density losses memory} {
    variable stages
    variable started
    set channel [open $path w]
    puts $channel "#lihir run 1"
    puts $channel [join {round setup_wns_slow setup_tns_slow hold_wns_fast hold_tns_fast edits failing new_markers antenna_nets clock_fill single_cut_before single_cut_after density_violations reasons} \t]
    puts $channel [join [list start {*}[dict get $start slow] {*}[dict get $start fast] - - - - - - - - -] \t]
    dict for {round figures} [dict get $result figures] {
        set timing [dict get $figures timing]
        puts $channel [join [list $round {*}[dict get $timing slow] {*}[dict get $timing fast] [dict get $figures edits] \
            [dict get $figures failing] [dict get $figures new_markers] [dict get $figures antenna_nets] \
            [dict get $figures clock_fill_conflicts] {*}[dict get $figures single_cut] [dict get $figures density_violations] \
            [expr {[llength [dict get $figures reasons]] ? [join [dict get $figures reasons] {; }] : "-"}]] \t]
    }
    puts $channel [join [list final {*}[dict get $judged slow] {*}[dict get $judged fast] - - - - - - - $density \
        [expr {[llength $losses] ? [join $losses {; }] : "-"}]] \t]
    dict for {key value} $deck {
        puts $channel "deck\t$key\t$value"
    }

    # The judge reroutes exactly these nets for its tolerance.
    variable work
    set rerouted [sent_nets $work]
    write_rerouted [file join [file dirname $path] rerouted_nets.txt] $rerouted
    puts $channel "rerouted_nets\t[llength $rerouted]"

    # STAGE TABLE
    set total [expr {([clock milliseconds] - $started) / 1000.0}]
    set spent {}
    foreach stage $stages {
        lassign $stage name seconds
        set item [budget_item $name]
        puts $channel "stage\t$name\t[format %.1f $seconds]\t$item"
        dict set spent $item [expr {([dict exists $spent $item] ? [dict get $spent $item] : 0.0) + $seconds}]
    }
    set counted 0.0
    foreach {item minutes} [budget_minutes] {
        if {$item ne "margin" && [dict exists $spent $item]} {
            set counted [expr {$counted + [dict get $spent $item]}]
        }
    }
    dict set spent margin [expr {$total - $counted}]
    foreach {item minutes} [budget_minutes] {
        set seconds [expr {[dict exists $spent $item] ? [dict get $spent $item] : 0.0}]
        puts $channel "budget\t$item\t[format %.1f $seconds]\t[expr {$minutes * 60}]"
    }
    puts $channel "total_seconds\t[format %.1f $total]"
    puts $channel "peak_memory_mb\t$memory"
    close $channel
}

# COMPARISON WITH SIGN-OFF
# Our WNS and TNS at both corners against sign-off's on the same layout. WNS must agree within the tolerance, and
# TNS within the tolerance for each failing endpoint.
proc lihir::compare_timing {} {
    set report $::env(LIHIR_REPORT)
    set tolerance [expr {$::env(LIHIR_TOLERANCE) eq "" ? 0.002 : $::env(LIHIR_TOLERANCE)}]
    if {![file readable $report]} {
        fail "cannot read $report"
    }
    set folder [expr {$::env(LIHIR_OUT) ne "" ? $::env(LIHIR_OUT) : "[file dirname $report]/lihir_compare"}]
    file mkdir $folder
    read_policy [setting policy]
    set ours [time_layout $::env(LIHIR_DEF) $folder compare]
    set json [read_text $report]

    set failed 0
    foreach {corner side index label} {slow max 0 setup_wns slow max 1 setup_tns fast min 0 hold_wns fast min 1 hold_tns} {
        set library [liberty_name [lindex [setting ${corner}_liberty] 0]]
        set word [expr {$side eq "max" ? "setup" : "hold"}]
        set theirs ""
        set name ""
        foreach {match key value} [regexp -all -inline "\"${word}_slack_(\[^\"\]+)_ns\":\\s*(-?\[0-9.eE+-\]+)" $json] {
            set parts [split $key _]
            for {set i 1} {$i < [llength $parts]} {incr i} {
                set found [join [lrange $parts $i end] _]
                if {[string match *_$found $library]} {
                    if {$theirs eq "" || $value < $theirs} {
                        set theirs $value
                        set name $found
                    }
                    break
                }
            }
        }
        if {$theirs eq ""} {
            fail "$report: no ${word} slack of a corner that matches $library"
        }
        set endpoints 0
        if {$index == 1} {
            set tables [glob -nocomplain [file dirname $report]/timing/*/$name/sta.tsv]
            if {![llength $tables]} {
                fail "no endpoint slacks of sign-off's corner $name next to $report"
            }
            set theirs 0.0
            foreach table $tables {
                foreach line [split [read_text $table] "\n"] {
                    set fields [split $line \t]
                    if {[lindex $fields 0] eq "slack" && [lindex $fields 1] eq $side && [lindex $fields 4] < 0} {
                        set theirs [expr {$theirs + [lindex $fields 4]}]
                        incr endpoints
                    }
                }
            }
        }
        set mine [lindex [dict get $ours $corner] $index]
        set allowed [expr {$tolerance * max(1, $endpoints)}]
        set difference [expr {abs($mine - $theirs)}]
        set verdict [expr {$difference <= $allowed ? "ok" : "MISMATCH"}]
        if {$verdict ne "ok"} { set failed 1 }
        puts [format "%-10s %-16s lihir %10.4f  sign-off %10.4f  difference %.4f  allowed %.4f  %s" \
            $label $name $mine $theirs $difference $allowed $verdict]
    }
    if {$failed} {
        puts stderr "lihir: the driver's timing differs from sign-off's"
        exit 1
    }
}

# TIMING OF ONE LAYOUT
# The four figures of a layout as a round times it, in fresh sessions, with the fill bounded as in a round. A layout
# with fill is timed only once the probe shows that the extraction sees fill.
proc lihir::time_command {} {
    set out $::env(LIHIR_OUT)
    set def $::env(LIHIR_DEF)
    check_file def $def {^\s*END\s+DESIGN} "a whole DEF (END DESIGN is missing)" tail
    file mkdir $out
    read_policy [setting policy]
    set fills [regexp -line {^FILLS\s+[1-9]} [read_text $def]]
    if {$fills} {
        set gain [fill_probe_gain $out/probe 0.3]
        if {$gain < $::lihir::probe_minimum_ff} {
            fail "the extraction does not see fill: a fill shape 0.3 um beside 30 um of Metal2 adds [format %.3f $gain] fF"
        }
    }
    set figures [time_layout $def $out layout]
    set channel [open $out/timing.tsv w]
    puts $channel "#lihir time 1"
    puts $channel "# written by lihir time from $def"
    puts $channel "fill\t[expr {$fills ? "bounded, early paths without fill and late paths with grounded fill" : "none"}]"
    foreach {name corner index} {setup_wns_slow slow 0 setup_tns_slow slow 1 hold_wns_fast fast 0 hold_tns_fast fast 1} {
        puts $channel "$name\t[lindex [dict get $figures $corner] $index]"
    }
    puts $channel "export\t$out/layout.timing.tsv"
    puts $channel "paths\t$out/layout.paths.tsv"
    close $channel
    puts "lihir: [timing_text $figures]"
}

proc lihir::wire_diff {} {
    set nets [protected_nets $::env(LIHIR_EXPORT)]
    if {![llength $nets]} {
        fail "$::env(LIHIR_EXPORT) lists no clock or dont-touch net"
    }
    set folder [file dirname $::env(LIHIR_AFTER)]/wire_diff
    file mkdir $folder
    set changed [compare_shapes $folder $::env(LIHIR_BEFORE) $::env(LIHIR_AFTER) $nets]
    if {[llength $changed]} {
        puts stderr "lihir: [llength $changed] of [llength $nets] clock and dont-touch nets changed: [join [lrange $changed 0 9] {, }]"
        exit 1
    }
    puts "lihir: [llength $nets] clock and dont-touch nets are unchanged"
}

# COMMANDS
lihir::read_config $::env(LIHIR_CONFIG)
switch -- $::env(LIHIR_COMMAND) {
    check-inputs {
        lihir::check_inputs
        puts "lihir: the inputs are complete"
    }
    compare-timing { lihir::compare_timing }
    time { lihir::time_command }
    wire-diff { lihir::wire_diff }
    finish { lihir::finish }
    replay { lihir::replay }
}
