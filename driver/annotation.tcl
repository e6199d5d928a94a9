# PARASITIC ANNOTATION
# Every set of parasitics of the timing session is read once more under a name of its own, which the timing does not
# use, because OpenSTA reports the annotation of only the last set read without a name. A loaded net must have a
# whole network in each set. The nets that have not are written to the file and returned.
proc lihir::check_annotation {spefs out} {
    set channel [open $out w]
    puts $channel "#lihir annotation 1"
    set partial {}
    set index 0
    foreach spef $spefs {
        set name lihir_annotation_[incr index]
        regexp -line {^\*DIVIDER\s+(\S)} [head_of $spef 8192] -> divider
        sta::set_path_divider $divider
        read_spef -name $name $spef
        sta::set_path_divider /

        sta::redirect_string_begin
        report_parasitic_annotation -name $name -report_unannotated
        set text [sta::redirect_string_end]
        if {![regexp {Found (\d+) unannotated drivers} $text -> drivers] ||
            ![regexp {Found (\d+) partially unannotated drivers} $text -> partly]} {
            fail "$spef: report_parasitic_annotation gave no counts"
        }
        set pins {}
        foreach line [split $text "\n"] {
            set pin [string map {\\ {}} [string trim $line]]
            if {$pin ne "" && ![string match "Found *" $pin]} {
                dict set pins $pin 1
            }
        }

        set nets [expr {[dict size $pins] ? [loaded_nets_of $pins] : {}}]
        puts $channel [join [list set $spef $drivers $partly [llength $nets]] \t]
        foreach net $nets {
            puts $channel "net\t$net\t$spef"
            dict set partial $net 1
        }
    }
    close $channel
    return [dict keys $partial]
}

# Signal nets of two pins or more that hold one of the pins. A driver that drives nothing is no loaded net.
proc lihir::loaded_nets_of {pins} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        set terms [concat [$net getITerms] [$net getBTerms]]
        if {[llength $terms] < 2} continue
        foreach term $terms {
            if {[dict exists $pins [string map {\\ {}} [$term getName]]]} {
                lappend nets [$net getName]
                break
            }
        }
    }
    return $nets
}

# The nets of the annotation files. A missing or unreadable file fails the run, since the check did not run.
proc lihir::annotation_nets {paths} {
    if {![llength $paths]} {
        fail "no parasitic annotation report was written"
    }
    set nets {}
    foreach path $paths {
        set text [read_text $path]
        if {![string match "#lihir annotation 1\n*" $text] || ![regexp -line {^set\t} $text]} {
            fail "$path is no parasitic annotation report"
        }
        foreach {match net} [regexp -all -inline -line {^net\t([^\t]+)} $text] {
            dict set nets $net 1
        }
    }
    return [dict keys $nets]
}
