# Usage: openroad -exit -no_init baseline/reroute.tcl, with LIHIR_HOME, LIHIR_CONFIG, START_DEF, START_EXPORT, SEED,
# THREADS and OUT in the environment.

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

# CANDIDATES
lihir::load_def $start
set candidates [lihir::tolerance_candidates [ord::get_db_block] $::env(START_EXPORT)]
set size [lihir::tolerance_set_size [llength $candidates]]
puts "reroute: $size of [llength $candidates] candidate nets"

# DRAW AND REROUTE
# The driver takes back a reroute that leaves a marker or an unrouted net, so such a set never reaches a finished
# layout. It is drawn again with the seed 5 higher, at most twice.
set failed {}
set routed 0
for {set seed $::env(SEED)} {[llength $failed] < 3} {incr seed 5} {
    set nets [lihir::draw_nets $candidates $size $seed]
    if {[lihir::child $out reroute_$seed [list lihir::reroute $start $nets "" $out/scratch_$seed.def] 1]} {
        set routed 1
        break
    }
    puts "reroute: the set of seed $seed did not route, see $out/reroute_$seed.log"
    lappend failed $seed
}
if {!$routed} {
    lihir::fail "the sets of seeds [join $failed {, }] did not route"
}

# SPLICE
lihir::splice $start $out/scratch_$seed.def $nets $out/rerouted.def
set lines [list "seed\t$seed" "failed_seeds\t[expr {[llength $failed] ? [join $failed ,] : "-"}]" \
    "candidates\t[llength $candidates]" "size\t$size"]
foreach net $nets {
    lappend lines "net\t$net"
}
lihir::write_text $out/set.tsv "[join $lines \n]\n"
puts "reroute: seed $seed, $size nets spliced into $out/rerouted.def"
