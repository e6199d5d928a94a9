# Usage: openroad -exit -no_init baseline/reroute.tcl, with LIHIR_HOME, LIHIR_CONFIG, START_DEF, SEED, THREADS and
# OUT in the environment, and either START_EXPORT to draw a set or NETS to reroute a given one.

source [file join $::env(LIHIR_HOME) driver config.tcl]
foreach path [lsort [glob [file join $::env(LIHIR_HOME) driver *.tcl]]] {
    if {[file tail $path] ni {config.tcl lihir.tcl compare_antennas.tcl}} {
        source $path
    }
}
lihir::read_config $::env(LIHIR_CONFIG)
dict set lihir::config threads $::env(THREADS)
set start $::env(START_DEF)
set out $::env(OUT)
file mkdir $out

# SET
lihir::load_def $start
set given [expr {[info exists ::env(NETS)] && $::env(NETS) ne ""}]
if {$given} {
    set nets [lihir::read_rerouted $::env(NETS)]
    set candidates {}
    set size [llength $nets]
    puts "reroute: the $size nets of $::env(NETS)"
} else {
    set candidates [lihir::tolerance_candidates [ord::get_db_block] $::env(START_EXPORT)]
    set size [lihir::tolerance_set_size [llength $candidates]]
    puts "reroute: $size of [llength $candidates] candidate nets"
}
if {!$size} {
    lihir::fail "there is no net to reroute"
}

# REROUTE
# The driver takes back a reroute that leaves a marker or an unrouted net, so such a result never reaches a finished
# layout. The run tries again with its seed 10 higher, at most twice, which draws a new set and shuffles the router
# anew, or only shuffles the router for a given set. Seeds 10 apart never meet the seeds of the other runs.
set failed {}
set routed 0
for {set seed $::env(SEED)} {[llength $failed] < 3} {incr seed 10} {
    if {!$given} {
        set nets [lihir::draw_nets $candidates $size $seed]
    }
    set command [list lihir::reroute $start $nets "" $out/scratch_$seed.def {} $seed]
    if {[lihir::child $out reroute_$seed $command 1]} {
        set routed 1
        break
    }
    puts "reroute: seed $seed did not route, see $out/reroute_$seed.log"
    lappend failed $seed
}
if {!$routed} {
    lihir::fail "seeds [join $failed {, }] did not route"
}

# SPLICE
lihir::splice $start $out/scratch_$seed.def $nets $out/rerouted.def
set lines [list "seed\t$seed" "failed_seeds\t[expr {[llength $failed] ? [join $failed ,] : "-"}]" \
    "candidates\t[expr {$given ? "-" : [llength $candidates]}]" "size\t$size"]
foreach net $nets {
    lappend lines "net\t$net"
}
lihir::write_text $out/set.tsv "[join $lines \n]\n"
puts "reroute: seed $seed, $size nets spliced into $out/rerouted.def"
