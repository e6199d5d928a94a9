# Stands in for lihir-engine in the rounds of the case. Each call is logged with its arguments. The via planner is
# the real engine, given the layout, the forbid lists and its outputs, with the technology's vias only. The antenna
# and fill planners plan nothing and pass the layout on.
set subcommand [lindex $argv 0]
set arguments [lrange $argv 1 end]
set channel [open $::env(LIHIR_CALLS) a]
puts $channel [list $subcommand {*}$arguments]
close $channel

proc option {key} {
    set index [lsearch -exact $::arguments $key]
    if {$index < 0} {
        puts stderr "stand-in engine: $::subcommand was given no $key"
        exit 1
    }
    return [lindex $::arguments $index+1]
}
proc write {path text} { set channel [open $path w]; puts -nonewline $channel $text; close $channel }
proc empty_changes {path} {
    set def [read [set channel [open [option --def]]]][close $channel]
    regexp -line {^\s*DESIGN\s+(\S+)\s*;} $def -> design
    write $path "#lihir changes 3\ndesign\t$design\nunits\t1000\n"
}

switch -- $subcommand {
    antenna {
        file copy -force [option --def] [option --patch-def]
        empty_changes [option --changes]
        write [option --guides] ""
        write [option --unfixed] "#lihir unfixed 1\n"
        write [option --report] "#lihir antenna 1\n"
    }
    vias {
        set kept {}
        foreach {key value} $arguments {
            if {$key in {--lef --def --patch-def --changes --unfixed --forbid}} {
                lappend kept $key $value
            }
        }
        if {[catch {exec $::env(LIHIR_ENGINE) vias {*}$kept --lef-vias-only 2>@1} report]} {
            puts $report
            exit 1
        }
        puts $report
    }
    fill {
        file copy -force [option --def] [option --patch-def]
        empty_changes [option --changes]
        write [option --unfixed] "#lihir unfixed 1\n"
        write [option --density-map] "window\tafter\t[join [lrepeat 11 0] \t]\tok\n"
    }
    default {
        puts stderr "stand-in engine: no $subcommand in this case"
        exit 1
    }
}
