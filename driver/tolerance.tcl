namespace eval lihir {
    variable tolerance_per_mille 1
    variable tolerance_minimum 20
}

# TOLERANCE SET
# Clock and dont-touch nets as the timing export flags them.
proc lihir::held_nets {export} {
    set held {}
    foreach line [split [read_text $export] "\n"] {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "net" && [regexp {clock|dont_touch} [lindex $fields 6]]} {
            lappend held [lindex $fields 1]
        }
    }
    return [lsort -unique $held]
}

# Routed signal nets of two or more pins that the driver may reroute, sorted by name.
proc lihir::tolerance_candidates {block export} {
    set held {}
    foreach name [held_nets $export] {
        dict set held $name 1
    }
    set names {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[dict exists $held [$net getName]]} continue
        lappend names [$net getName]
    }
    return [lsort $names]
}

proc lihir::tolerance_set_size {candidates} {
    variable tolerance_per_mille
    variable tolerance_minimum
    set size [expr {max($tolerance_minimum, ($candidates * $tolerance_per_mille + 999) / 1000)}]
    return [expr {min($size, $candidates)}]
}

# SplitMix64 in integer arithmetic, so a seed names the same set on every platform. Tcl's rand() is not used,
# because its generator is linear in the seed and neighbouring seeds would draw related sets.
proc lihir::draw_nets {candidates size seed} {
    set pool [lsort -unique $candidates]
    set count [llength $pool]
    if {$size > $count} {
        fail "a set of $size nets cannot be drawn from $count candidates"
    }
    set mask 0xFFFFFFFFFFFFFFFF
    set state [expr {$seed & $mask}]
    for {set i 0} {$i < $size} {incr i} {
        set state [expr {($state + 0x9E3779B97F4A7C15) & $mask}]
        set z [expr {(($state ^ ($state >> 30)) * 0xBF58476D1CE4E5B9) & $mask}]
        set z [expr {(($z ^ ($z >> 27)) * 0x94D049BB133111EB) & $mask}]
        set z [expr {$z ^ ($z >> 31)}]
        set j [expr {$i + $z % ($count - $i)}]
        set picked [lindex $pool $j]
        lset pool $j [lindex $pool $i]
        lset pool $i $picked
    }
    return [lsort [lrange $pool 0 [expr {$size - 1}]]]
}

# REROUTED SET
# The distinct nets of every reroute script that a run handed to the router, failed reroutes included, sorted.
proc lihir::sent_nets {work} {
    set nets {}
    foreach script [glob -nocomplain [file join $work * reroute.tcl]] {
        foreach line [split [read_text $script] "\n"] {
            if {[string match "lihir::reroute *" $line]} {
                lappend nets {*}[lindex $line 2]
            }
        }
    }
    return [lsort -unique $nets]
}

proc lihir::write_rerouted {path nets} {
    set lines [list "#lihir rerouted 1" "# written by the lihir driver"]
    foreach net [lsort -unique $nets] {
        lappend lines "net\t$net"
    }
    write_text $path "[join $lines \n]\n"
}

# An empty set is a file with its header alone. A missing file or header, or any other line, is refused, because
# the judge would otherwise take a run that lost its record for one that sent no net.
proc lihir::read_rerouted {path} {
    if {![file isfile $path]} {
        fail "$path is missing, so the nets that the run rerouted are not known"
    }
    set lines [split [string trimright [read_text $path] "\n"] "\n"]
    if {[lindex $lines 0] ne "#lihir rerouted 1"} {
        fail "$path does not begin with #lihir rerouted 1"
    }
    set nets {}
    set number 1
    foreach line [lrange $lines 1 end] {
        incr number
        if {[string index $line 0] eq "#"} continue
        set fields [split $line \t]
        if {[llength $fields] != 2 || [lindex $fields 0] ne "net" || [lindex $fields 1] eq ""} {
            fail "$path:$number: expected net and a name, found '$line'"
        }
        lappend nets [lindex $fields 1]
    }
    if {[llength [lsort -unique $nets]] != [llength $nets]} {
        fail "$path names a net twice"
    }
    return $nets
}
