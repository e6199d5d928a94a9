namespace eval lihir {
    # The platform's rules hold one nominal model. Sign-off builds max RC and min RC by scaling every capacitance
    # by the spread of the kit's other rule sets and keeps the resistance, so we do the same.
    variable rc_scale {slow 1.12 fast 0.88}
    variable derate 0.05
    # At 0.3 um the probe's fill shape adds about 2.4 fF to its 30 um victim, and at 5 um nothing. Half a
    # femtofarad tells the two apart with room on both sides.
    variable probe_minimum_ff 0.5
}

# EXTRACTION
proc lihir::cut_resistances {} {
    set resistances {}
    set layer ""
    foreach line [split [read_text [setting tech_lef]] "\n"] {
        set words [regexp -all -inline {[^\s;]+} [regsub {#.*} $line ""]]
        switch -- [lindex $words 0] {
            LAYER { if {[llength $words] == 2} { set layer [lindex $words 1]; set cut 0 } }
            TYPE { if {$layer ne ""} { set cut [expr {[lindex $words 1] eq "CUT"}] } }
            RESISTANCE { if {$layer ne "" && $cut} { dict set resistances $layer [lindex $words 1] } }
            END { if {[lindex $words 1] eq $layer} { set layer "" } }
        }
    }
    return $resistances
}

proc lihir::load_def {def} {
    foreach path [lefs] {
        read_lef $path
    }
    read_def $def
}

proc lihir::write_database {def out} {
    load_def $def
    write_db $out
}

# Held in a fresh session, because extraction drops the router's patches from the database it runs on.
proc lihir::extract {def prefix fill} {
    if {$fill ni {as_is grounded removed}} {
        fail "unknown fill mode $fill"
    }
    load_def $def
    if {$fill eq "grounded"} {
        fill_as_grounded_net
    } elseif {$fill eq "removed"} {
        foreach shape [[ord::get_db_block] getFills] {
            odb::dbFill_destroy $shape
        }
    }
    set tech [ord::get_db_tech]
    dict for {name ohms} [cut_resistances] {
        [$tech findLayer $name] setResistance $ohms
    }

    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file [setting rcx_rules]

    # Each adjust_rc scales the values as extracted, not as last adjusted.
    variable rc_scale
    foreach corner {slow fast} {
        set factor [dict get $rc_scale $corner]
        adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
        write_spef $prefix.$corner.spef
        flat_divider $prefix.$corner.spef
    }
}

# A flat layout keeps a slash inside an instance name, which the SPEF reader would take for a level of hierarchy.
# Such a file is given another divider, which the timing session reads back.
proc lihir::flat_divider {path} {
    set text [read_text $path]
    set names [string range $text 0 [string first "*D_NET" $text]]
    if {[regexp -line {^\*\d+ \S*[^\\\s]/} $names]} {
        write_text $path [string map {"*DIVIDER /" "*DIVIDER |"} $text]
    }
}

proc lihir::fill_as_grounded_net {} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block lihir_fill_ground]
    $net setSpecial
    $net setSigType GROUND
    set wire [odb::dbSWire_create $net ROUTED]
    set count 0
    foreach shape [$block getFills] {
        set box [$shape getRect]
        odb::dbSBox_create $wire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] FILLWIRE
        odb::dbFill_destroy $shape
        incr count
    }
    puts "lihir: $count fill shapes extracted as wires of the grounded net lihir_fill_ground"
}

# TIMING OF ONE CORNER
proc lihir::liberty_name {path} {
    if {![regexp {library\s*\(\s*"?([^\s")]+)} [head_of $path] -> name]} {
        fail "$path: no library name"
    }
    return $name
}

proc lihir::constrain {} {
    variable derate
    set ::clock_tree_built 1
    uplevel #0 [list source [setting sdc]]
    set_operating_conditions -analysis_type on_chip_variation
    sta::set_crpr_enabled 1
    set_timing_derate -early [expr {1.0 - $derate}] -cell_delay
    set_timing_derate -late [expr {1.0 + $derate}] -cell_delay
    set_timing_derate -early [expr {1.0 - $derate}] -net_delay
    set_timing_derate -late [expr {1.0 + $derate}] -net_delay
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1
}

proc lihir::slack_text {value} {
    if {$value eq "" || abs($value) > 1e20} {
        return inf
    }
    return [format %.4f $value]
}

# One session a corner, as sign-off times, so that every slack read here belongs to that corner alone. A layout with
# fill is read with two parasitic sets, the layout without fill for early paths and the fill as a grounded net for
# late ones, which bounds any coupling of the real, floating fill.
proc lihir::time_corner {corner def spefs out} {
    load_def $def
    foreach path [setting ${corner}_liberty] {
        read_liberty $path
    }
    regexp -line {^\*DIVIDER\s+(\S)} [head_of [lindex $spefs 0] 8192] -> divider
    sta::set_path_divider $divider
    if {[llength $spefs] == 1} {
        read_spef [lindex $spefs 0]
    } else {
        lassign $spefs early late
        read_spef -min $early
        read_spef -max $late
    }
    sta::set_path_divider /
    check_annotation $spefs $out.annotation
    constrain

    set channel [open $out w]
    puts $channel "#lihir corner 1"
    puts $channel "corner\t$corner\t[liberty_name [lindex [setting ${corner}_liberty] 0]]"
    foreach side {max min} {
        set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
        set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
        puts $channel "summary\t$side\t[slack_text $worst]\t[format %.4f $total]"
    }
    if {$corner eq "slow"} {
        check_antennas -report_file $out.antenna
        foreach {match net} [regexp -all -inline -line {^Net:\s+(\S+)} [read_text $out.antenna]] {
            puts $channel "antenna\t$net"
        }
    }

    set scene [sta::cmd_scene]
    set clocks {}
    foreach net [sta::find_all_clk_nets] {
        dict set clocks $net 1
    }
    set dont_touch [policy dont_touch_net]
    set resistances {}
    foreach path [setting ${corner}_liberty] {
        set resistances [dict merge $resistances [read_drive_resistances $path]]
    }
    variable clock_slacks {}
    set names {}
    foreach net [lsort -command compare_names [get_nets *]] {
        set base [sta::sta_to_db_net $net]
        if {$base ne "NULL"} {
            dict set names [get_full_name $net] [$base getName]
        }
        foreach record [net_records $net $scene $clocks $dont_touch $resistances] {
            puts $channel [join $record \t]
        }
    }
    close $channel

    write_paths [expr {$corner eq "slow" ? "setup" : "hold"}] $names [file rootname $out].paths
}

proc lihir::compare_names {a b} {
    return [string compare [get_full_name $a] [get_full_name $b]]
}

proc lihir::pin_slack {pin side} {
    set value [get_property $pin slack_$side]
    return [expr {[string is double -strict $value] ? $value : ""}]
}

proc lihir::net_records {net scene clocks dont_touch resistances} {
    set base [sta::sta_to_db_net $net]
    if {$base eq "NULL" || [$base getSigType] in {POWER GROUND} || [$base isSpecial]} {
        return {}
    }
    # Names are written as the database and the DEF hold them, escapes kept, since OpenSTA's names drop them.
    set name [$base getName]
    set flags {}
    if {[dict exists $clocks $base]} { lappend flags clock }
    if {$name in $dont_touch || [$base isDoNotTouch]} { lappend flags dont_touch }
    if {[llength [$base getBTerms]]} { lappend flags io }

    set worst {max "" min ""}
    set resistance ""
    set sinks {}
    set iterator [$net pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        foreach side {max min} {
            set slack [pin_slack $pin $side]
            if {$slack ne "" && ([dict get $worst $side] eq "" || $slack < [dict get $worst $side])} {
                dict set worst $side $slack
            }
        }
        if {[$pin is_driver] && ![$pin is_top_level_port]} {
            set port [$pin liberty_port]
            if {$port ne "NULL"} {
                set cell [[$port cell] name]
                foreach key [list $cell/[$port name] $cell/[$port bus_name]] {
                    if {[dict exists $resistances $key]} {
                        set resistance [expr {max([dict get $resistances $key], $resistance eq "" ? 0 : $resistance)}]
                        break
                    }
                }
            }
        } elseif {[$pin is_load] && ![$pin is_top_level_port]} {
            set iterm [sta::sta_to_db_pin $pin]
            set pin_name [expr {$iterm eq "NULL" ? [get_full_name $pin] : "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
            lappend sinks [list pin $pin_name $name [slack_text [pin_slack $pin max]] [slack_text [pin_slack $pin min]]]
        }
    }
    $iterator finish
    if {[dict exists $clocks $base]} {
        foreach side {max min} {
            dict set worst $side [clock_slack $net $side $clocks]
        }
    }

    set load [expr {[$net capacitance $scene max] * 1e15}]
    set record [list net $name [slack_text [dict get $worst max]] [slack_text [dict get $worst min]] [format %.3f $load] \
        [format %.3f [expr {$resistance eq "" ? 0.0 : $resistance}]] [expr {[llength $flags] ? [join $flags ,] : "-"}]]
    return [linsert $sinks 0 $record]
}

# A clock net takes the worst slack of the registers and clock gates below it, over every pin of theirs but the clock
# pin, so that its fill keepout is graded like that of a data net.
proc lihir::clock_slack {net side clocks} {
    variable clock_slacks
    set key [list [get_full_name $net] $side]
    if {[dict exists $clock_slacks $key]} {
        return [dict get $clock_slacks $key]
    }
    dict set clock_slacks $key ""
    set worst ""
    set iterator [$net pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {![$pin is_load] || [$pin is_top_level_port]} continue
        foreach other [get_pins -of_objects [$pin instance]] {
            if {$other eq $pin} continue
            set below [expr {[$other is_driver] ? [$other net] : "NULL"}]
            if {$below ne "NULL" && [dict exists $clocks [sta::sta_to_db_net $below]]} {
                set slack [clock_slack $below $side $clocks]
            } else {
                set slack [pin_slack $other $side]
            }
            if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
                set worst $slack
            }
        }
    }
    $iterator finish
    dict set clock_slacks $key $worst
    return $worst
}

# PATHS
# The worst path of every endpoint, read from OpenSTA's JSON report, reduced to the stages whose delay fill can add
# to the check. Late paths take the grounded fill, so these are for setup the launch clock below the point where
# launch and capture clock part, and the data path, and for hold the capture clock below that point. Above it the
# clock reconvergence pessimism removal gives the fill delay back. A stage is a net, from the input pin of its driver
# to the sink on the path. A hold path also lists its launch clock below that point and its data path, whose delay a
# via swap can shorten, in an early record.
proc lihir::write_paths {side names out} {
    set json $out.json
    report_checks -path_delay [expr {$side eq "setup" ? "max" : "min"}] -group_path_count 1000000 \
        -endpoint_path_count 1 -format json > $json
    set text [read_text $json]
    set lines [lsearch -all -inline -glob [split $text "\n"] {*"[aenpst]*}]
    set text ""

    set channel [open $out w]
    puts $channel "#lihir paths 2"
    set count 0
    set section ""
    set entries {source_clock_path {} source_path {} target_clock_path {}}
    foreach line $lines {
        set line [string trim $line]
        switch -glob -- $line {
            {"type": *} {
                set entries {source_clock_path {} source_path {} target_clock_path {}}
                set section ""
                set pin ""
                set net ""
            }
            {"path_group": *} { set group [json_string [string range $line 14 end-1]] }
            {"endpoint": *} { set endpoint [json_string [string range $line 12 end-1]] }
            {"source_clock_path": *} - {"source_path": *} - {"target_clock_path": *} {
                set section [string range $line 1 [string first \" $line 1]-1]
            }
            {"pin": *} {
                set pin [json_string [string range $line 7 end-1]]
                set net ""
            }
            {"net": *} { set net [json_string [string range $line 7 end-1]] }
            {"arrival": *} {
                dict lappend entries $section [list $pin $net [expr {[string range $line 11 end-1] * 1e9}]]
            }
            {"slack": *} {
                set slack [expr {[string range $line 9 end] * 1e9}]
                set launch [dict get $entries source_clock_path]
                set capture [dict get $entries target_clock_path]
                set common 0
                while {$common < min([llength $launch], [llength $capture]) &&
                       [lindex $launch $common 0] eq [lindex $capture $common 0]} {
                    incr common
                }
                set data [concat $launch [dict get $entries source_path]]
                set stages [path_stages [expr {$side eq "setup" ? $data : $capture}] $common $names]
                set early [expr {$side eq "hold" ? [path_stages $data $common $names] : {}}]
                if {[llength $stages] || [llength $early]} {
                    puts $channel [join [list path $side $group $endpoint [format %.4f $slack] {*}$stages] \t]
                    incr count
                }
                if {[llength $early]} {
                    puts $channel [join [list early $side $group $endpoint {*}$early] \t]
                }
            }
        }
    }
    close $channel
    file delete $json
    puts "lihir: $count $side paths"
}

proc lihir::json_string {text} {
    return [string map {\\\\ \\ \\\" \"} [string trim $text \"]]
}

# Net and delay of every stage that ends at or after the given index of the path, in ns. A block port carries no
# net in the report. First on a path it drives the net of the entry after it, and later it is the sink of the net
# before it.
proc lihir::path_stages {path first names} {
    set stages {}
    lassign [lindex $path 0] - previous start
    for {set i 1} {$i < [llength $path]} {incr i} {
        lassign [lindex $path $i] pin net arrival
        if {$net eq ""} {
            set net $previous
            set end [expr {$net ne ""}]
        } else {
            set end [expr {$previous eq "" || $net eq $previous}]
        }
        if {$end} {
            if {$i >= $first && [dict exists $names $net]} {
                lappend stages [dict get $names $net] [format %.4f [expr {$arrival - $start}]]
            }
            set start $arrival
        }
        set previous $net
    }
    return $stages
}

# DRIVE RESISTANCE
# The slope of output transition against load, in kohm (ns per pF), of the steepest table of each output pin, taken
# at the smallest input transition. A net driven by a block pin or by no cell is written with zero resistance.
proc lihir::read_drive_resistances {path} {
    set templates {}
    set resistances {}
    set groups {}
    set table {}
    set statement ""
    foreach line [split [read_text $path] "\n"] {
        append statement [string trim $line] " "
        if {[string index [string trimright $line] end] eq "\\"} continue
        set text [string trim [string map {"\\ " " "} $statement]]
        set statement ""

        if {[regexp {^(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{$} $text -> kind name]} {
            lappend groups [list $kind $name]
            if {$kind in {rise_transition fall_transition lu_table_template}} {
                set table [dict create kind $kind name $name]
            }
            continue
        }
        if {[string match "\}*" $text]} {
            lassign [lindex $groups end] kind name
            set groups [lrange $groups 0 end-1]
            if {$kind eq "lu_table_template"} {
                dict set templates $name $table
            } elseif {$kind in {rise_transition fall_transition}} {
                set cell ""
                set pin ""
                foreach group $groups {
                    lassign $group outer label
                    if {$outer eq "cell"} { set cell $label }
                    if {$outer in {pin bus}} { set pin $label }
                }
                set slope [transition_slope $table $templates]
                if {$cell ne "" && $pin ne "" && $slope ne ""} {
                    set key $cell/$pin
                    if {![dict exists $resistances $key] || [dict get $resistances $key] < $slope} {
                        dict set resistances $key $slope
                    }
                }
            }
            continue
        }
        if {[llength $groups] == 0 || [dict size $table] == 0} continue
        if {[regexp {^(variable_[12])\s*:\s*(\w+)\s*;} $text -> key value]} {
            dict set table $key $value
        } elseif {[regexp {^(index_[12]|values)\s*\((.*)\)\s*;$} $text -> key value]} {
            set rows {}
            foreach row [regexp -all -inline {"[^"]*"} $value] {
                lappend rows [regexp -all -inline {[-0-9.eE+]+} $row]
            }
            dict set table $key $rows
        }
    }
    return $resistances
}

proc lihir::transition_slope {table templates} {
    set template [dict get $table name]
    set layout [expr {[dict exists $templates $template] ? [dict get $templates $template] : {}}]
    foreach key {variable_1 variable_2 index_1 index_2} {
        if {![dict exists $table $key] && [dict exists $layout $key]} {
            dict set table $key [dict get $layout $key]
        }
    }
    if {![dict exists $table values] || ![dict exists $table index_1]} {
        return ""
    }
    set values [dict get $table values]
    if {[dict exists $table variable_2] && [dict get $table variable_2] eq "total_output_net_capacitance"} {
        set loads [lindex [dict get $table index_2] 0]
        set slews [lindex $values 0]
    } elseif {[dict exists $table variable_1] && [dict get $table variable_1] eq "total_output_net_capacitance"} {
        set loads [lindex [dict get $table index_1] 0]
        set slews [expr {[llength $values] == 1 ? [lindex $values 0] : [lmap row $values { lindex $row 0 }]}]
    } else {
        return ""
    }
    if {[llength $loads] < 2 || [llength $loads] != [llength $slews]} {
        return ""
    }
    set span [expr {[lindex $loads end] - [lindex $loads 0]}]
    if {$span <= 0} {
        return ""
    }
    return [expr {([lindex $slews end] - [lindex $slews 0]) / $span}]
}

# EXPORT
proc lihir::read_corner {path} {
    set result [dict create nets {} pins {} antenna {} summary {}]
    set number 0
    foreach line [split [read_text $path] "\n"] {
        incr number
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            corner { dict set result name [lindex $fields 2] }
            summary { dict set result summary [lindex $fields 1] [lrange $fields 2 3] }
            antenna { dict set result antenna [lindex $fields 1] 1 }
            net { dict set result nets [lindex $fields 1] [lrange $fields 2 end] }
            pin { dict set result pins [lindex $fields 1] [lrange $fields 2 end] }
            default { fail "$path:$number: unknown record [lindex $fields 0]" }
        }
    }
    return $result
}

proc lihir::flagged_nets {export flag} {
    set nets {}
    foreach line [split [read_text $export] "\n"] {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "net" && $flag in [split [lindex $fields 6] ,]} {
            lappend nets [lindex $fields 1]
        }
    }
    return $nets
}

proc lihir::inside {slack margin} {
    return [expr {$slack ne "inf" && $slack < $margin}]
}

proc lihir::worse {a b} {
    if {$a eq "inf"} { return $b }
    if {$b eq "inf"} { return $a }
    return [format %.4f [expr {min($a, $b)}]]
}

# Setup comes from the slow corner and hold from the fast one. The paths of both corners are written beside the
# export, headed by the slack that each path keeps for itself and no edit may take: the layout's own worst slack where
# it is positive, and above it the block's tolerance of that WNS, which the reroutes may take from any path.
proc lihir::write_timing_export {slow_path fast_path out} {
    variable derate
    set slow [read_corner $slow_path]
    set fast [read_corner $fast_path]
    set setup_margin [policy setup_margin_ns]
    set hold_margin [policy hold_margin_ns]

    set channel [open $out w]
    puts $channel "#lihir timing 1"
    puts $channel "corner\tslow\t[dict get $slow name]\tderate\t$derate"
    puts $channel "corner\tfast\t[dict get $fast name]\tderate\t$derate"
    set listed {}
    dict for {net values} [dict get $slow nets] {
        lassign $values setup - load resistance flags
        if {![dict exists $fast nets $net]} {
            fail "$fast_path: net $net is missing"
        }
        set hold [lindex [dict get $fast nets $net] 1]
        puts $channel [join [list net $net $setup $hold $load $resistance $flags] \t]
        if {[dict exists $slow antenna $net] || [inside $setup $setup_margin] || [inside $hold $hold_margin]} {
            dict set listed $net 1
        }
    }
    dict for {pin values} [dict get $slow pins] {
        lassign $values net setup
        if {![dict exists $listed $net]} continue
        set hold [lindex [dict get $fast pins $pin] 2]
        puts $channel [join [list pin $pin $net $setup $hold] \t]
    }
    close $channel

    set paths [regsub {\.timing\.tsv$} $out .paths.tsv]
    if {$paths eq $out} {
        fail "$out: an export is named <tag>.timing.tsv"
    }
    set tolerances [setting timing_tolerance_ns]
    if {[llength $tolerances] == 1} {
        set tolerances [lrepeat 4 $tolerances]
    }
    set channel [open $paths w]
    puts $channel "#lihir paths 2"
    foreach side {setup hold} summary [list [dict get $slow summary max] [dict get $fast summary min]] \
            tolerance [list [lindex $tolerances 0] [lindex $tolerances 2]] {
        set worst [lindex $summary 0]
        puts $channel [format "reserve\t%s\t%.4f" $side [expr {($worst eq "inf" ? 0.0 : max(0.0, $worst)) + $tolerance}]]
    }
    foreach corner [list $slow_path $fast_path] {
        set source [file rootname $corner].paths
        if {![file exists $source]} {
            fail "$source is missing, so the paths of [file tail $corner] were not written"
        }
        foreach line [lrange [split [read_text $source] "\n"] 1 end] {
            if {$line ne ""} { puts $channel $line }
        }
    }
    close $channel

    return [dict create slow [dict get $slow summary max] fast [dict get $fast summary min] \
        slow_hold [dict get $slow summary min] fast_setup [dict get $fast summary max]]
}

# PATH FEEDBACK
# Returns the reserves, the paths with their slack and late stages, and the early stages of the hold paths, each path
# keyed by side, group and endpoint.
proc lihir::read_paths {path} {
    set reserve {}
    set paths {}
    set early {}
    set last {}
    set number 0
    foreach line [split [read_text $path] "\n"] {
        incr number
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            reserve { dict set reserve [lindex $fields 1] [lindex $fields 2] }
            path {
                set last [lrange $fields 1 3]
                dict set paths $last [lrange $fields 4 end]
            }
            early {
                if {$last ne [lrange $fields 1 3] || [lindex $last 0] ne "hold" || [dict exists $early $last]} {
                    fail "$path:$number: an early record must follow the hold path of its endpoint"
                }
                dict set early $last [lrange $fields 4 end]
            }
            default { fail "$path:$number: unknown record [lindex $fields 0]" }
        }
    }
    foreach side {setup hold} {
        if {![dict exists $reserve $side]} {
            fail "$path gives no $side reserve"
        }
    }
    return [list $reserve $paths $early]
}

proc lihir::paths_of {export} {
    return [regsub {\.timing\.tsv$} $export .paths.tsv]
}

# Stage delays keyed by net and the net of the next stage. A stage runs to the sink on the path, so a net's delay is
# compared between two paths only where both go on to the same net.
proc lihir::stage_delays {stages} {
    set delays {}
    foreach {net delay} $stages {next -} [lrange $stages 2 end] {
        if {$net eq ""} continue
        dict set delays [list $net $next] $delay
    }
    return $delays
}

# PATH BUDGETS
# Each path keeps the start's slack above the reserve as the budget of every edit of every round, so a path that lost
# more than that against the start has lost. The slacks are given to 0.1 ps. A lost path is returned as a dict: its
# side and endpoint, the loss and the budget in ns, its nets, the late nets whose delay grew most until the growth
# left is within the budget (widen), and the causes that cost most until the cost left is within the budget, each a
# net, its kind and whether the edits before the fill or the fill itself cost the slack there. The layout before the
# round's fill, timed without fill, tells the two apart when given.
#
# A late stage costs the slack that its delay grew, and an early stage of a hold path the slack that its delay shrank.
# Only the stages that the start's path of the endpoint shares are compared. What they leave unexplained went to the
# check itself, whose setup or hold time follows the transitions at the endpoint, so the last net of each part of the
# path is a cause of the kind end for that remainder. A path that now launches or captures through another branch of
# the clock tree has its remainder there as well.
proc lihir::lost_paths {start after {before_fill ""}} {
    set resolution 5e-5
    lassign [read_paths $start] reserve old old_early
    lassign [read_paths $after] - new new_early
    set unfilled {}
    set unfilled_early {}
    if {$before_fill ne ""} {
        lassign [read_paths $before_fill] - unfilled unfilled_early
    }
    set lost {}
    dict for {key values} $new {
        if {![dict exists $old $key]} continue
        set previous [dict get $old $key]
        set slack [lindex $previous 0]
        set budget [expr {max(0.0, $slack - [dict get $reserve [lindex $key 0]])}]
        set loss [expr {$slack - [lindex $values 0]}]
        if {$loss <= $budget + $resolution} continue

        # The edits draw on the budget before the fill, so where they kept within it the fill has what they left.
        set layouts [list $previous [early_of $old_early $key]]
        set allowance $budget
        if {[dict exists $unfilled $key]} {
            set without [dict get $unfilled $key]
            lappend layouts $without [early_of $unfilled_early $key]
            set spent [expr {$slack - [lindex $without 0]}]
            if {$spent > $budget + $resolution} {
                set phases {edits 0 fill 1}
            } else {
                set phases {fill 1}
                set allowance [expr {$budget - max(0.0, $spent)}]
            }
        } else {
            set phases {both 0}
        }
        lappend layouts $values [early_of $new_early $key]

        set costs {}
        foreach {phase first} $phases {
            lassign [lrange $layouts [expr {2 * $first}] [expr {2 * $first + 3}]] before before_early after after_early
            foreach cost [stage_costs $before $before_early $after $after_early] {
                lappend costs [linsert $cost end $phase]
            }
        }
        set costs [lsort -real -decreasing -index 2 $costs]
        set left 0.0
        foreach cost $costs {
            set left [expr {$left + [lindex $cost 2]}]
        }
        set causes {}
        foreach cost $costs {
            if {$left <= $allowance + $resolution} break
            lassign $cost nets kind amount phase
            foreach net $nets {
                lappend causes [list $net $kind $phase]
            }
            set left [expr {$left - $amount}]
        }

        set growth [lmap cost [stage_costs $previous {} $values {}] {
            if {[lindex $cost 1] ne "late"} continue
            set cost
        }]
        set late 0.0
        foreach cost $growth {
            set late [expr {$late + [lindex $cost 2]}]
        }
        set widen {}
        foreach cost [lsort -real -decreasing -index 2 $growth] {
            if {$late <= $budget + $resolution} break
            lappend widen [lindex $cost 0 0]
            set late [expr {$late - [lindex $cost 2]}]
        }
        set nets [lmap {net delay} [concat [lrange $values 1 end] [early_of $new_early $key]] { set net }]
        lappend lost [dict create side [lindex $key 0] endpoint [lindex $key 2] loss $loss budget $budget \
            nets [lsort -unique $nets] widen $widen causes $causes]
    }
    return $lost
}

proc lihir::early_of {early key} {
    return [expr {[dict exists $early $key] ? [dict get $early $key] : {}}]
}

# The costs of one path between two layouts, each a list of nets, its kind and the slack in ns. Each path is its slack
# and late stages, and its early stages.
proc lihir::stage_costs {before before_early after after_early} {
    set resolution 5e-5
    set costs {}
    set explained 0.0
    set ends {}
    foreach kind {late early} sign {1 -1} old [list [lrange $before 1 end] $before_early] \
            new [list [lrange $after 1 end] $after_early] {
        set delays [stage_delays $old]
        dict for {stage delay} [stage_delays $new] {
            if {![dict exists $delays $stage]} continue
            set cost [expr {$sign * ($delay - [dict get $delays $stage])}]
            set explained [expr {$explained + $cost}]
            if {$cost > $resolution} {
                lappend costs [list [list [lindex $stage 0]] $kind $cost]
            }
        }
        if {[llength $new]} {
            lappend ends [lindex $new end-1]
        }
    }
    set rest [expr {[lindex $before 0] - [lindex $after 0] - $explained}]
    if {$rest > $resolution} {
        lappend costs [list [lsort -unique $ends] end $rest]
    }
    return $costs
}

# FILL PROBE
# A victim wire on Metal2 with one fill shape beside it at the given gap. The probe extracts it with and without the
# fill, each in its own session, and returns the victim's capacitance at the slow corner for both, in fF.
proc lihir::write_fill_probe {path gap} {
    set x 20000
    set edge [expr {$x + 100 + round($gap * 1000)}]
    write_text $path "VERSION 5.8 ;
DIVIDERCHAR \"/\" ;
BUSBITCHARS \"\[\]\" ;
DESIGN fill_probe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
PINS 2 ;
    - a + NET victim + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + FIXED ( $x 5000 ) N ;
    - b + NET victim + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + FIXED ( $x 35000 ) N ;
END PINS
NETS 1 ;
    - victim ( PIN a ) ( PIN b ) + USE SIGNAL
      + ROUTED Metal2 ( $x 5000 ) ( $x 35000 ) ;
END NETS
FILLS 1 ;
    - LAYER Metal2 RECT ( $edge 5000 ) ( [expr {$edge + 1000}] 35000 ) ;
END FILLS
END DESIGN
"
}

proc lihir::spef_net_capacitance {path net} {
    set text [read_text $path]
    regexp -line {^\*C_UNIT\s+(\S+)\s+PF} $text -> unit
    set index ""
    regexp -line "^\\*(\\d+) $net\$" $text -> index
    if {![regexp -line "^\\*D_NET \\*$index (\\S+)" $text -> total] && ![regexp -line "^\\*D_NET $net (\\S+)" $text -> total]} {
        fail "$path: no parasitics of $net"
    }
    return [expr {$total * $unit * 1000.0}]
}

proc lihir::fill_probe_gain {folder gap} {
    set probe [fill_probe $folder $gap grounded]
    return [expr {[dict get $probe grounded] - [dict get $probe removed]}]
}

proc lihir::fill_probe {folder gap mode} {
    file mkdir $folder
    write_fill_probe $folder/probe.def $gap
    set capacitance {}
    foreach fill [list removed $mode] {
        child $folder extract_$fill [list lihir::extract $folder/probe.def $folder/$fill $fill]
        dict set capacitance $fill [spef_net_capacitance $folder/$fill.slow.spef victim]
    }
    return $capacitance
}
