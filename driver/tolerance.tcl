namespace eval lihir {
    variable tolerance_percent 1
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
    variable tolerance_percent
    variable tolerance_minimum
    set size [expr {max($tolerance_minimum, ($candidates * $tolerance_percent + 99) / 100)}]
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
