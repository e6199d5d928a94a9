namespace eval lihir {
    variable config
    variable required {design tech_lef cell_lefs verilog sdc slow_liberty fast_liberty rcx_rules rules masters policy
        timing_tolerance_ns}
    variable defaults {macro_lefs {} gds {} drc_deck {} stream_lyt {} stream_map {} density_deck {} threads {} rounds 3
        coupling_distance_um 2.0 engine {} def {} odb {} baseline_ca {}}
}

proc lihir::fail {message} {
    puts stderr "lihir: $message"
    exit 2
}

# CONFIGURATION
proc lihir::read_config {path} {
    variable config
    variable required
    variable defaults
    set reader [interp create]
    set before [$reader eval {info vars}]
    if {[catch {$reader eval [list source $path]} message]} {
        interp delete $reader
        fail "$path: $message"
    }
    set known [concat $required [dict keys $defaults]]
    set config $defaults
    foreach name [$reader eval {info vars}] {
        if {$name in $before} continue
        if {$name ni $known} {
            interp delete $reader
            fail "$path: unknown key $name"
        }
        dict set config $name [$reader eval [list set $name]]
    }
    interp delete $reader
    foreach name $required {
        if {![dict exists $config $name] || [dict get $config $name] eq ""} {
            fail "$path: the key $name is missing"
        }
    }
    if {([dict get $config def] eq "") == ([dict get $config odb] eq "")} {
        fail "$path: give the routed layout as exactly one of def and odb"
    }
    set folder [file dirname [file normalize $path]]
    foreach name {def odb tech_lef cell_lefs macro_lefs verilog sdc slow_liberty fast_liberty rcx_rules rules masters
        policy gds drc_deck stream_lyt stream_map density_deck engine baseline_ca} {
        dict set config $name [lmap file [dict get $config $name] {
            expr {[file pathtype $file] eq "relative" && $name ne "engine" ? [file join $folder $file] : $file}
        }]
    }
    if {[dict get $config engine] eq ""} {
        dict set config engine [lindex [auto_execok lihir-engine] 0]
    }
    # A configuration without threads takes LIHIR_THREADS, and else every core that the machine gives the run.
    if {[dict get $config threads] eq ""} {
        if {[info exists ::env(LIHIR_THREADS)] && $::env(LIHIR_THREADS) ne ""} {
            dict set config threads $::env(LIHIR_THREADS)
        } elseif {[catch {exec nproc} cores]} {
            fail "$path gives no threads and the cores could not be counted: $cores"
        } else {
            dict set config threads $cores
        }
    }
    if {![string is integer -strict [dict get $config threads]] || [dict get $config threads] < 1} {
        fail "$path: threads must be a whole number of at least 1, not '[dict get $config threads]'"
    }
    return $config
}

proc lihir::setting {name} {
    variable config
    return [dict get $config $name]
}

proc lihir::lefs {} {
    return [concat [setting tech_lef] [setting cell_lefs] [setting macro_lefs]]
}

# INPUT CHECKS
proc lihir::head_of {path {bytes 4096}} {
    set channel [open $path r]
    set text [read $channel $bytes]
    close $channel
    return $text
}

proc lihir::tail_of {path {bytes 4096}} {
    set channel [open $path r]
    seek $channel [expr {max(0, [file size $path] - $bytes)}]
    set text [read $channel]
    close $channel
    return $text
}

proc lihir::check_file {key path pattern what {where head}} {
    if {![file isfile $path] || ![file readable $path]} {
        fail "$key: cannot read $path"
    }
    if {[file size $path] == 0} {
        fail "$key: $path is empty"
    }
    if {$pattern ne "" && ![regexp -line -- $pattern [${where}_of $path]]} {
        fail "$key: $path is not $what"
    }
}

proc lihir::check_table {key path kind {versions 1}} {
    set newest [lindex $versions end]
    check_file $key $path "^#lihir $kind ([join $versions |])\$" \
        "a lihir $kind file, version [join $versions { or }] (its first line must be #lihir $kind $newest)"
}

proc lihir::check_inputs {} {
    set design [setting design]
    if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $design]} {
        fail "design: $design is not a module name"
    }

    foreach path [setting tech_lef] {
        check_file tech_lef $path {^\s*LAYER\s+\S+} "a technology LEF (it has no LAYER)"
    }
    foreach key {cell_lefs macro_lefs} {
        foreach path [setting $key] {
            # One SRAM's obstructions fill the last kilobytes of its LEF, so the whole file is searched.
            check_file $key $path "" ""
            if {![regexp -line {^\s*MACRO\s+\S+} [read_text $path]]} {
                fail "$key: $path is not a cell LEF (it has no MACRO)"
            }
        }
    }
    if {[setting def] ne ""} {
        check_file def [setting def] "^\\s*DESIGN\\s+$design\\s*;" "a DEF of $design"
        check_file def [setting def] {^\s*END\s+DESIGN} "a whole DEF (END DESIGN is missing)" tail
    } else {
        check_file odb [setting odb] "" ""
    }
    check_file verilog [setting verilog] "" ""
    if {![regexp -line "^\\s*module\\s+\\\\?$design\\M" [read_text [setting verilog]]]} {
        fail "verilog: [setting verilog] has no module $design"
    }
    check_file sdc [setting sdc] "" ""
    foreach key {slow_liberty fast_liberty} {
        if {[llength [setting $key]] == 0} {
            fail "$key: no Liberty file given"
        }
        foreach path [setting $key] {
            check_file $key $path {^\s*library\s*\(} "a Liberty file"
        }
    }
    check_file rcx_rules [setting rcx_rules] {^Extraction Rules for OpenRCX} "an OpenRCX rule file"
    check_table rules [setting rules] rules
    check_table masters [setting masters] masters
    if {[setting baseline_ca] ne ""} {
        check_table baseline_ca [setting baseline_ca] ca
        if {![regexp -line {^ca\tbefore\tMetal1\tshort\t} [read_text [setting baseline_ca]]]} {
            fail "baseline_ca: [setting baseline_ca] gives no short CA of Metal1 before"
        }
    }
    check_file policy [setting policy] "" ""
    read_policy [setting policy]

    foreach key {threads rounds} {
        if {![string is integer -strict [setting $key]] || [setting $key] < 1} {
            fail "$key: [setting $key] is not a positive integer"
        }
    }
    if {[setting rounds] > 3} {
        fail "rounds: at most 3 rounds are run"
    }
    if {[llength [setting timing_tolerance_ns]] ni {1 4}} {
        fail "timing_tolerance_ns: give one figure or four (setup WNS, setup TNS, hold WNS, hold TNS)"
    }
    foreach key {timing_tolerance_ns coupling_distance_um} {
        foreach value [setting $key] {
            if {![string is double -strict $value] || $value <= 0} {
                fail "$key: $value is not a positive number"
            }
        }
    }
    foreach path [setting gds] {
        check_file gds $path "" ""
    }
    if {[setting drc_deck] ne ""} {
        foreach key {drc_deck stream_lyt stream_map density_deck} {
            if {[setting $key] eq ""} {
                fail "$key: the kit's deck runs on a streamed GDS, which needs drc_deck, stream_lyt, stream_map and density_deck"
            }
            check_file $key [setting $key] "" ""
        }
        if {![llength [setting gds]]} {
            fail "gds: the kit's deck runs on a streamed GDS, which needs the cell and SRAM GDS"
        }
    }
    set engine [setting engine]
    if {$engine eq "" || ![file executable $engine]} {
        fail "engine: lihir-engine is not on PATH and no engine was given"
    }
    load_layout
}

proc lihir::read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc lihir::write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# Loading the layout is the last check, because the readers of LEF and DEF only warn on much that is wrong.
proc lihir::load_layout {} {
    if {[setting odb] ne ""} {
        if {[catch {read_db [setting odb]} message]} {
            fail "odb: [setting odb]: $message"
        }
    } else {
        foreach path [lefs] {
            if {[catch {read_lef $path} message]} {
                fail "lef: $path: $message"
            }
        }
        if {[catch {read_def -continue_on_errors [setting def]} message]} {
            fail "def: [setting def]: $message"
        }
    }
    set block [ord::get_db_block]
    if {$block eq "NULL" || [$block getName] ne [setting design]} {
        fail "the layout holds no block named [setting design]"
    }
    set unplaced [lmap inst [$block getInsts] {
        if {[$inst isPlaced]} continue
        $inst getName
    }]
    if {[llength $unplaced]} {
        fail "the layout has [llength $unplaced] unplaced instances, [lindex $unplaced 0] first"
    }
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} { incr routed }
    }
    if {$routed == 0} {
        fail "the layout has no routed signal net"
    }
}

# POLICY
proc lihir::read_policy {path} {
    variable policy
    set policy [dict create dont_touch_net {} setup_margin_ns 0.05 hold_margin_ns 0.02]
    set number 0
    foreach line [split [read_text $path] "\n"] {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set words [regexp -all -inline {\S+} $line]
        set key [lindex $words 0]
        switch -- $key {
            dont_touch_net { dict lappend policy dont_touch_net {*}[lrange $words 1 end] }
            setup_margin_ns - hold_margin_ns {
                if {[llength $words] != 2 || ![string is double -strict [lindex $words 1]]} {
                    fail "$path:$number: $key takes one number"
                }
                dict set policy $key [lindex $words 1]
            }
        }
    }
    return $policy
}

proc lihir::policy {key} {
    variable policy
    return [dict get $policy $key]
}

# CHILD SESSIONS
# Every extraction, timing, reroute and check runs in a fresh openroad session of its own. Its script is kept
# beside its log, so that a failed stage can be run again by hand.
proc lihir::child_script {folder name body} {
    variable config
    variable policy
    set script $folder/$name.tcl
    set channel [open $script w]
    puts $channel [list source [file join $::env(LIHIR_HOME) driver config.tcl]]
    foreach path [lsort [glob [file join $::env(LIHIR_HOME) driver *.tcl]]] {
        if {[file tail $path] ni {config.tcl lihir.tcl compare_antennas.tcl}} {
            puts $channel [list source $path]
        }
    }
    puts $channel [list set lihir::config $config]
    if {[info exists policy]} {
        puts $channel [list set lihir::policy $policy]
    }
    puts $channel $body
    puts $channel {regexp -line {^VmHWM:\s+(\d+)} [lihir::read_text /proc/self/status] -> peak}
    puts $channel {puts "lihir: peak memory $peak kB"}
    close $channel
    return $script
}

proc lihir::start_child {folder name body} {
    set script [child_script $folder $name $body]
    set threads [expr {[info exists ::lihir::config] && [dict exists $::lihir::config threads] ? [setting threads] : 1}]
    return [open [list |openroad -exit -no_init -no_splash -threads $threads $script >& $folder/$name.log] w]
}

proc lihir::finish_child {folder name channel {soft 0}} {
    if {[catch {close $channel}]} {
        if {$soft} {
            return 0
        }
        set lines [lrange [split [string trim [tail_of $folder/$name.log 2000]] "\n"] end-4 end]
        fail "the stage $name failed, see $folder/$name.log\n[join $lines \n]"
    }
    return 1
}

proc lihir::child {folder name body {soft 0}} {
    return [finish_child $folder $name [start_child $folder $name $body] $soft]
}
