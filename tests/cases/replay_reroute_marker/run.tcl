set here [file dirname [file normalize [info script]]]
set home [file normalize [file join $here .. .. ..]]
set ::env(LIHIR_HOME) $home
foreach file {config reroute revert replay} {
    source [file join $home driver $file.tcl]
}
proc lihir::fail {message} { error $message }
source $home/tests/cases/tcl_common/checks.tcl
set folder [case_folder "$home/build/cases/replay_reroute_marker"]

# INPUTS
set engine [expr {[info exists ::env(LIHIR_ENGINE)] ? $::env(LIHIR_ENGINE) : "$home/build/cmake/lihir-engine"}]
if {![file executable $engine]} {
    puts "FAIL: no engine at $engine"
    exit 1
}
set platform [platform_folder]
set lefs [list --lef $platform/lef/sg13g2_tech.lef --lef $platform/lef/sg13g2_stdcell.lef]
set lihir::config [dict create tech_lef $platform/lef/sg13g2_tech.lef cell_lefs $platform/lef/sg13g2_stdcell.lef \
    macro_lefs {} threads 1]
set block $here/block.def
set policy $home/tests/cases/replay_small/policy.txt
set rules $home/rules/sg13g2.rules

# CHANGE LIST
# nlong and nfar run 280 and 290 um on Metal3 from a block pin to an inverter, so both gates break the cumulative
# area ratio and both take a diode and a jump. The gate of nshort breaks no rule, so the first stage drops its diode.
# The pin digest of both wiring records differs from the block's, so both nets are routed again.
lihir::write_text $folder/nets "nlong\nnfar\nnshort\nnv\n"
set signatures [dict create]
foreach {- net signature} [regexp -all -inline -line {^signature\t(\S+)\t(\S+)$} \
        [exec $engine signatures {*}$lefs --def $block --nets $folder/nets]] {
    dict set signatures $net $signature
}
if {[dict size $signatures] != 4} {
    puts "FAIL: the engine gave [dict size $signatures] of 4 signatures"
    exit 1
}
proc signature {net} { dict get $::signatures $net }

set ug {ug A sg13g2_antennanp lihir_antenna_1_0 276.480 0.000 N fa1,fa2 sg13g2_inv_1 280.630,1.520,280.945,1.850}
set uf {uf A sg13g2_antennanp lihir_antenna_1_1 288.960 0.000 N ff1,ff2 sg13g2_inv_1 291.190,1.520,291.505,1.850}
set records [list \
    [list diode [list nlong [signature nlong] {*}$ug] 1] \
    [list jump [list nlong [signature nlong] ug A Metal3 Metal4 100.800,7.200,136.800,11.340 [lindex $ug end-1] \
        [lindex $ug end]] 1] \
    [list diode [list nfar [signature nfar] {*}$uf] 1] \
    [list jump [list nfar [signature nfar] uf A Metal3 Metal4 200.000,7.200,236.000,11.340 [lindex $uf end-1] \
        [lindex $uf end]] 1] \
    [list diode [list nshort [signature nshort] us A sg13g2_antennanp lihir_antenna_1_2 151.200 0.000 N - - -] 1] \
    [list via [list nv [signature nv] Via1 62.000 5.000 Via1_XX Via1_DC1B -] 1] \
    [list wiring [list nlong [signature nlong] 00000000cafef00d [join {
        "+ ROUTED Metal1 ( 280790 1685 ) Via1_XX NEW Metal2 ( 280790 1685 ) ( * 9450 ) Via2_XX"
        "NEW Metal3 ( 280790 9450 ) ( 500 * )"}]] 1] \
    [list wiring [list nfar [signature nfar] 00000000cafef00d [join {
        "+ ROUTED Metal1 ( 291350 1685 ) Via1_XX NEW Metal2 ( 291350 1685 ) ( * 10290 ) Via2_XX"
        "NEW Metal3 ( 291350 10290 ) ( 500 * )"}]] 1]]
set changes $folder/list.changes
lihir::write_changes $changes replay_marker 1000 $records
set common [concat [list $engine replay] $lefs --changes $changes --policy $policy]

# Entries of a replay report by line, as {kind outcome object reason detail}
proc entries {path} {
    set entries [dict create]
    if {![file exists $path]} {
        return $entries
    }
    foreach line [split [lihir::read_text $path] \n] {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "entry"} {
            dict set entries [lindex $fields 1] [lrange $fields 2 end]
        }
    }
    return $entries
}

proc entry {entries line} {
    expr {[dict exists $entries $line] ? [dict get $entries $line] : "missing"}
}

# FIRST STAGE
set first $folder/first
file mkdir $first
file copy $block $first/start.def
set status [catch {exec {*}$common --stage cells --def $first/start.def --report $first/cells.tsv \
    --patch-def $first/cells.def --guides $first/jumps.guide --replayed $first/cells.changes >& $first/cells.log}]
if {$status} {
    puts "FAIL: the cells stage failed, see $first/cells.log"
    exit 1
}
set cells [entries $first/cells.tsv]
foreach {line kind net} {4 diode nlong 5 jump nlong 6 diode nfar 7 jump nfar} {
    expect {[entry $cells $line] eq [list $kind applied $net - -]} "the first stage applies the $kind of $net"
}
expect {[lrange [entry $cells 8] 0 3] eq {diode dropped nshort no_violation}} \
    "the first stage drops the diode of nshort"
expect {[lrange [entry $cells 9] 0 2] eq {via pending nv}} "the swap on nv waits for the second stage"
foreach {line net} {10 nlong 11 nfar} {
    expect {[lrange [entry $cells $line] 0 3] eq [list wiring adapted $net rerouted]} "$net is routed again"
}

# REROUTE
# A stand-in for the router copies the input of each pass and leaves the markers that the case gives for that pass.
set passes {}
set script {}
proc lihir::child {folder name body {soft 0}} {
    lassign $body command input nets guide scratch joined
    lappend ::passes [list $name $input $nets]
    file copy -force $input $scratch
    set marked [lindex $::script [expr {[llength $::passes] - 1}]]
    if {$marked eq ""} {
        return 1
    }
    lihir::write_text $scratch.marked "#lihir reroute markers 1\n$marked"
    return 0
}

# A replay folder with the first stage's files, rerouted with the case's markers
proc reroute {name marked} {
    set ::passes {}
    set ::script [list $marked]
    set replay $::folder/$name
    file mkdir $replay
    foreach file {start.def cells.def cells.tsv cells.changes jumps.guide} {
        file copy $::first/$file $replay/$file
    }
    set records [lihir::read_changes $replay/cells.changes 1]
    return [concat $replay [lihir::reroute_replayed $replay $records {} 1000]]
}

# The second stage of a replay folder, with the options that its reroute gave; returns the exit status
proc wires {replay layout options {report wires.tsv} {out replayed}} {
    catch {exec {*}$::common --stage wires --def $layout --start $replay/start.def --rules $::rules \
        --cells $replay/cells.tsv --cells-changes $replay/cells.changes {*}$options --report $replay/$report \
        --patch-def $replay/$out.def --replayed $replay/$out.changes >& $replay/$out.log} message result
    return [dict get $result -code]
}

proc components {path} {
    lihir::section_statements [lihir::read_text $path] COMPONENTS
}

# ONE NET UNDER A MARKER
# The marker names nlong, so its diode, jump and wiring leave and nfar keeps all of its own.
set marker [join {marker Short Metal3 120.55 9.35 120.75 9.55 nlong sources} \t]
lassign [reroute one "$marker\n"] replay layout options
set detail "reroute: Short marker on Metal3 at (120.55, 9.35) (120.75, 9.55)"
expect {$layout eq "$replay/rerouted.def" && $options eq [list --reroute-failed $replay/reroute_failed.tsv]} \
    "the reroute keeps nfar and passes the failed nets on ($layout $options)"
expect {[llength $passes] == 2 && [lindex $passes 1 2] eq "nfar"} "nfar is routed again without nlong ($passes)"
set failed [expr {[file exists $replay/reroute_failed.tsv] ? [lihir::read_text $replay/reroute_failed.tsv] : ""}]
expect {$failed eq "#lihir reroute failed 1\nnet\tnlong\t$detail\n"} "the failed list names nlong with its marker"
if {[file exists $layout]} {
    set placed [components $layout]
    expect {![dict exists $placed lihir_antenna_1_0] && [dict exists $placed fa1] && [dict exists $placed fa2]} \
        "the diode of nlong is taken back and its fillers are back"
    expect {[dict exists $placed lihir_antenna_1_1] && ![dict exists $placed ff1]} "the diode of nfar stays"
    expect {![dict exists $placed lihir_replay_fill_0] && [dict exists $placed lihir_replay_fill_1]} \
        "the filler behind the diode of nlong leaves with it, and the one behind that of nfar stays"
}

set status [wires $replay $layout $options]
expect {$status == 0} "the second stage runs (exit $status, see $replay/replayed.log)"
set report [entries $replay/wires.tsv]
foreach {line kind} {4 diode 5 jump 10 wiring} {
    expect {[entry $report $line] eq [list $kind dropped nlong reroute_failed $detail]} \
        "the $kind of nlong is dropped as reroute_failed with its marker ([entry $report $line])"
}
foreach {line kind} {6 diode 7 jump} {
    expect {[entry $report $line] eq [list $kind applied nfar - -]} \
        "the $kind of nfar is applied ([entry $report $line])"
}
expect {[lrange [entry $report 11] 0 3] eq {wiring adapted nfar rerouted}} "the wiring of nfar stays adapted"
expect {[lrange [entry $report 8] 0 3] eq {diode dropped nshort no_violation}} "the diode of nshort keeps its reason"
expect {[lrange [entry $report 9] 0 3] eq {via applied nv -}} "the swap on nv is applied ([entry $report 9])"
set summary [expr {[file exists $replay/wires.tsv] ?
    [regexp -inline -line {^summary\t.*$} [lihir::read_text $replay/wires.tsv]] : ""}]
expect {$summary eq [list [join {summary 3 1 4} \t]]} "the summary counts 3 applied, 1 adapted and 4 dropped ($summary)"

if {[file exists $replay/replayed.changes]} {
    set kept [lihir::read_changes $replay/replayed.changes 1]
    set nets [lmap record $kept { list [lindex $record 0] [lihir::record_net $record] }]
    expect {$nets eq {{diode nfar} {jump nfar} {via nv} {wiring nfar}}} \
        "the replayed list holds the records of nfar and nv ($nets)"
} else {
    expect {0} "the second stage writes the replayed list"
}
if {[file exists $replay/replayed.def]} {
    set text [lihir::read_text $replay/replayed.def]
    set placed [lihir::section_statements $text COMPONENTS]
    expect {[dict exists $placed lihir_antenna_1_1] && ![dict exists $placed lihir_antenna_1_0]} \
        "the replayed layout holds the diode of nfar alone"
    set nv [lindex [dict get [lihir::net_statements $text] nv] 2]
    expect {[regexp {\(\s*62000\s+5000\s*\)\s+Via1_DC1B} $nv]} "nv has its double cut"
}

# MARKERS AND A NET LEFT WITHOUT WIRING
# Two markers on nlong, which the router also left without wiring, all go into its detail.
set markers [join [list $marker [join {marker {Cut Spacing} Via3 136.71 9.31 136.91 9.59 nlong wiring} \t] \
    [join {unrouted nlong} \t]] \n]
lassign [reroute unrouted "$markers\n"] replay layout options
set status [wires $replay $layout $options]
expect {$status == 0} "the second stage runs on two markers (exit $status)"
set report [entry [entries $replay/wires.tsv] 4]
set detail [lindex $report 4]
expect {[lrange $report 0 3] eq {diode dropped nlong reroute_failed} && [string match "reroute: *" $detail] &&
    [string first "Short marker on Metal3 at (120.55, 9.35) (120.75, 9.55)" $detail] >= 0 &&
    [string first "Cut Spacing marker on Via3 at (136.71, 9.31) (136.91, 9.59)" $detail] >= 0 &&
    [string first "no wiring" $detail] >= 0} "the detail of nlong gives both markers and the lost wiring ($detail)"
set report [entries $replay/wires.tsv]
expect {[entry $report 6] eq {diode applied nfar - -} && [entry $report 7] eq {jump applied nfar - -}} \
    "nfar keeps its diode and jump"

# A MARKER UNDER NO NET
# Nothing explains the failure, so every diode, jump and wiring entry leaves and the second stage starts from the
# routed start.
lassign [reroute lost [join {marker Short Metal3 150.05 0.05 150.25 0.25 - none} \t]\n] replay layout options
expect {$layout eq "$replay/start.def" && $options eq "--cells-failed"} \
    "the second stage starts from the routed start with every cell failed ($layout $options)"
set status [wires $replay $layout $options]
expect {$status == 0} "the second stage runs with every cell failed (exit $status)"
set report [entries $replay/wires.tsv]
foreach {line kind net} {4 diode nlong 5 jump nlong 6 diode nfar 7 jump nfar 10 wiring nlong 11 wiring nfar} {
    expect {[entry $report $line] eq
        [list $kind dropped $net reroute_failed "the reroute of the diode and jump nets failed"]} \
        "the $kind of $net is dropped ([entry $report $line])"
}
expect {[lrange [entry $report 9] 0 3] eq {via applied nv -}} "the swap on nv still stands"
if {[file exists $replay/replayed.def]} {
    set placed [components $replay/replayed.def]
    expect {![dict exists $placed lihir_antenna_1_0] && ![dict exists $placed lihir_antenna_1_1]} \
        "the replayed layout holds no diode"
}

# BAD LISTS
# Each is refused, and no layout is written.
set replay $folder/one
set layout $replay/rerouted.def
set cases [list \
    "a net with a pending swap alone" nv "#lihir reroute failed 1\nnet\tnv\t$detail\n" {} \
    "a net whose diode the first stage dropped" nshort "#lihir reroute failed 1\nnet\tnshort\t$detail\n" {} \
    "a net that the layout lacks" nghost "#lihir reroute failed 1\nnet\tnghost\t$detail\n" {} \
    "another version" version "#lihir reroute failed 2\nnet\tnlong\t$detail\n" {} \
    "a line without its detail" short "#lihir reroute failed 1\nnet\tnlong\n" {} \
    "an unknown record" record "#lihir reroute failed 1\nnets\tnlong\t$detail\n" {} \
    "--cells-failed beside it" both "#lihir reroute failed 1\nnet\tnlong\t$detail\n" --cells-failed \
]
foreach {what name text extra} $cases {
    lihir::write_text $replay/$name.tsv $text
    set status [wires $replay $layout [concat --reroute-failed $replay/$name.tsv $extra] $name.report $name]
    set log [lihir::read_text $replay/$name.log]
    expect {$status != 0 && ![file exists $replay/$name.def] && [string trim $log] ne ""} \
        "$what is refused with a reason and no layout (exit $status: [string trim $log])"
}
foreach net {nv nshort nghost} {
    expect {[string first $net [lihir::read_text $replay/$net.log]] >= 0} "the refusal of $net names the net"
}
set status [wires $replay $layout [list --reroute-failed $replay/missing.tsv] missing.report missing]
expect {$status != 0 && ![file exists $replay/missing.def]} "a missing list is refused (exit $status)"

if {$failures} {
    puts "FAIL: $failures checks failed"
    exit 1
}
puts "PASS"
