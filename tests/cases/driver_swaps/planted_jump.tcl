# Stands in for the antenna planner only. In round 2 it plants one jump on the routed net with the most double-cut
# vias, with that net's guides from the flow, and plans nothing else. Every other subcommand is the real engine's.
set options {}
foreach {key value} [lrange $argv 1 end] { dict set options $key $value }
proc option {key} { return [dict get $::options $key] }
proc write {path text} { set channel [open $path w]; puts -nonewline $channel $text; close $channel }

set def [read [set channel [open [option --def]]]][close $channel]
file copy -force [option --def] [option --patch-def]
set record ""
set guide ""
if {[option --round] == 2} {
    set best ""
    set most 0
    foreach {statement name} [regexp -all -inline -line {^\s+- (\S+) .*(?:\n\s+[^-\s].*)*} $def] {
        set count [regexp -all {_DC[12][BTLR]\M} $statement]
        if {$count > $most && ![regexp {USE CLOCK} $statement]} { set best $name; set most $count }
    }
    set text [read [set channel [open $::env(LIHIR_FLOW_GUIDES)]]][close $channel]
    regexp "(?:^|\n)[string map {\[ \\\[ \] \\\] . \\. $ \\$} $best]\n\\(\n(\[^)\]*)\\)" $text -> boxes
    set record "jump\t$best\t0\tplanted\tA\tMetal2\tMetal3\t0,0,1,1\n"
    set guide "$best\n(\n$boxes)\n"
}
regexp -line {^\s*DESIGN\s+(\S+)\s*;} $def -> design
write [option --changes] "#lihir changes 1\ndesign\t$design\nunits\t1000\n$record"
write [option --guides] $guide
write [option --unfixed] "#lihir unfixed 1\n"
write [option --report] "#lihir antenna 1\n"
if {![file exists [option --attempts]]} { write [option --attempts] "#lihir attempts 1\n" }
