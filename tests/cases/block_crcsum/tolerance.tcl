# Usage: tclsh tests/cases/block_crcsum/tolerance.tcl OUT [NAME], five reroutes of a drawn net set of the routed
# test block build/NAME, each timed by lihir time, and the tolerance that they give in OUT/tolerance.tsv

if {[llength $argv] ni {1 2}} {
    puts stderr "usage: tclsh tolerance.tcl OUT \[NAME\]"
    exit 2
}
set out [file normalize [lindex $argv 0]]
set name [expr {[llength $argv] == 2 ? [lindex $argv 1] : "crcsum"}]
set home [file normalize [file join [file dirname [info script]] .. .. ..]]
set engine [expr {[info exists ::env(LIHIR_ENGINE)] ? $::env(LIHIR_ENGINE) : [lindex [auto_execok lihir-engine] 0]}]
set seeds {1 2 3 4 5}
set runs [llength $seeds]
set parallel 4

# The t quantile at 99.75% with four degrees of freedom, for a 1% false failure shared by the four figures
set quantile 5.60
set floors {wns 0.003 tns 0.030}
set figures {setup_wns_slow wns setup_tns_slow tns hold_wns_fast wns hold_tns_fast tns}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc time_layout {def folder} {
    global home config
    if {[catch {exec $home/bin/lihir time --config $config --def $def --out $folder >& $folder.log}]} {
        puts stderr "tolerance: lihir time failed on $def, see $folder.log"
        exit 1
    }
    set result {}
    foreach line [split [read_text $folder/timing.tsv] "\n"] {
        lassign [split $line \t] key value
        if {[string match {*_[wt]ns_*} $key]} { dict set result $key $value }
    }
    return $result
}

# START
file delete -force $out
file mkdir $out
if {[catch {exec sh $home/tests/integration/block_config.sh $home $engine $out/config $name >& $out/config.log}]} {
    puts stderr "tolerance: no configuration of $name, see $out/config.log"
    exit 1
}
set config $out/config/$name.tcl
set channel [open $config a]
puts $channel "set threads 1"
close $channel
regexp -line {^route_def\s+(\S+)} [read_text $home/build/$name/READY] -> start
set started [time_layout $start $out/start]

# REROUTES
# Each run draws its set with its own seed and reroutes it as the driver reroutes an edit, in a scratch session with
# every other net held, then splices the new wiring into the start. With every neighbour held, the router leaves a
# marker at some cell pins and the driver would take such a reroute back. The set's nets that a marker names are then
# replaced by the next nets of the same draw, and the set is routed again.
set reroute {
set ::env(LIHIR_HOME) @HOME@
source @HOME@/driver/config.tcl
foreach path [lsort [glob @HOME@/driver/*.tcl]] {
    if {[file tail $path] ni {config.tcl lihir.tcl compare_antennas.tcl}} { source $path }
}
lihir::read_config @CONFIG@
lihir::load_def @START@
set candidates [lihir::tolerance_candidates [ord::get_db_block] @EXPORT@]
set size [lihir::tolerance_set_size [llength $candidates]]
set replaced {}
for {set attempt 1} {$attempt <= 8} {incr attempt} {
    set nets [lmap net [lihir::draw_nets $candidates [expr {$size + [llength $replaced]}] @SEED@] {
        if {$net in $replaced} continue
        set net
    }]
    set scratch @FOLDER@/scratch_$attempt.def
    if {[lihir::child @FOLDER@ reroute_$attempt [list lihir::reroute @START@ $nets "" $scratch] 1]} break
    set named {}
    if {[file exists $scratch.drc]} {
        foreach {match sources} [regexp -all -inline -line {^\s*srcs:\s*(.*)$} [lihir::read_text $scratch.drc]] {
            foreach {match net} [regexp -all -inline {net:(\S+)} $sources] {
                foreach form [list $net [string map {\\ {}} $net]] {
                    foreach candidate $nets {
                        if {$form in [list $candidate [string map {\\ {}} $candidate]]} { lappend named $candidate }
                    }
                }
            }
        }
    }
    if {![llength $named]} {
        lihir::fail "the set of attempt $attempt did not route, and no marker names a net of it"
    }
    lappend replaced {*}[lsort -unique $named]
}
if {$attempt > 8} {
    lihir::fail "eight attempts did not route, [llength $replaced] nets replaced"
}
lihir::splice @START@ $scratch $nets @FOLDER@/rerouted.def
lihir::write_text @FOLDER@/set.tsv "candidates\t[llength $candidates]\nattempts\t$attempt\nreplaced\t[join $replaced ,]\n[join [lmap net $nets { string cat net \t $net }] \n]\n"
}

# Up to four sessions of one thread run at a time.
set sessions {}
foreach seed $seeds {
    set folder $out/run$seed
    file mkdir $folder
    write_text $folder/draw.tcl [string map [list @HOME@ $home @CONFIG@ $config @START@ $start \
        @EXPORT@ $out/start/layout.timing.tsv @SEED@ $seed @FOLDER@ $folder] $reroute]
    if {[llength $sessions] == $parallel} {
        set sessions [lassign $sessions first]
        catch {close $first}
    }
    lappend sessions [open "|openroad -exit -no_init -no_splash -threads 1 $folder/draw.tcl >& $folder/draw.log" w]
}
foreach session $sessions { catch {close $session} }

set rows {}
foreach seed $seeds {
    set folder $out/run$seed
    if {![file exists $folder/rerouted.def]} {
        puts stderr "tolerance: run $seed did not route, see $folder/draw.log"
        exit 1
    }
    set record [read_text $folder/set.tsv]
    regexp -line {^candidates\t(\d+)} $record -> candidates
    regexp -line {^attempts\t(\d+)} $record -> attempts
    regexp -line {^replaced\t(.*)$} $record -> replaced
    set size [regexp -all -line {^net\t} $record]
    set timing [time_layout $folder/rerouted.def $folder/time]
    lappend rows [list $seed $size $candidates $attempts $replaced $timing]
    puts "tolerance: run $seed, $size nets in $attempts attempts, $timing"
}

# TOLERANCE
# A finished run and the start are two draws, so their difference spreads by s times the square root of two.
set factor [expr {$quantile * sqrt(2.0)}]
set table "| Run | Nets | Attempts | Setup WNS slow | Setup TNS slow | Hold WNS fast | Hold TNS fast |\n"
append table "|---|---|---|---|---|---|---|\n"
foreach row $rows {
    lassign $row seed size candidates attempts replaced timing
    append table "| $seed | $size of $candidates | $attempts | [join [lmap {figure kind} $figures { dict get $timing $figure }] { | }] |\n"
}
append table "| Start | | | [join [lmap {figure kind} $figures { dict get $started $figure }] { | }] |\n\n"
foreach row $rows {
    lassign $row seed size candidates attempts replaced timing
    if {$replaced ne ""} { append table "Run $seed replaced [string map {, {, }} $replaced].\n" }
}
set lines [list "#lihir tolerance 1" "# generated by tests/cases/block_crcsum/tolerance.tcl; figures in ns"]
foreach {figure kind} $figures {
    set values [lmap row $rows { dict get [lindex $row 5] $figure }]
    set mean [expr {[tcl::mathop::+ {*}$values] / double($runs)}]
    set sum 0.0
    foreach value $values { set sum [expr {$sum + ($value - $mean) ** 2}] }
    set spread [expr {sqrt($sum / ($runs - 1))}]
    set tolerance [expr {max($factor * $spread, [dict get $floors $kind])}]
    lappend lines [format "%s\t%d\t%.6f\t%.6f" $figure $runs $spread $tolerance]
}
write_text $out/tolerance.tsv "[join $lines \n]\n"
write_text $out/runs.md $table
puts $table
puts [join $lines \n]
