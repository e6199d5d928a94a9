set here [file dirname [file normalize [info script]]]
set home [file normalize [file join $here .. .. ..]]
source $home/tests/cases/tcl_common/checks.tcl
set folder [case_folder "$home/build/cases/unfixed_replaced"]

# DRIVER
# Sourcing the driver reads a configuration. None of the files that it names is opened here.
set channel [open $folder/config.tcl w]
foreach {key value} {design unfixed_case def block.def tech_lef tech.lef cell_lefs cells.lef verilog block.v
        sdc block.sdc slow_liberty slow.lib fast_liberty fast.lib rcx_rules rcx.rules rules rules.txt
        masters masters.txt policy policy.txt timing_tolerance_ns 0.003 threads 1} {
    puts $channel [list set $key $value]
}
close $channel
set ::env(LIHIR_HOME) $home
set ::env(LIHIR_CONFIG) $folder/config.tcl
set ::env(LIHIR_COMMAND) none
source $home/driver/lihir.tcl

proc diode {net round} {
    list diode [list $net 00000000000000d$round u_$net A sg13g2_antennanp lihir_antenna_${round}_0 20.160 7.560 N \
        fill_a sg13g2_inv_1 -] $round
}

proc jump {net round} {
    list jump [list $net 00000000000000d$round u_$net A Metal2 Metal3 19.200,7.560,21.600,60.000 sg13g2_inv_1 -] $round
}

proc via {net x y new round} {
    list via [list $net 00000000000000a$round Via1 $x $y Via1_YX $new wire\;wire] $round
}

# The unfixed items of a report as {kind object reason evidence}, after its header is checked
proc unfixed_items {path} {
    set lines [split [string trimright [lihir::read_text $path] \n] \n]
    expect {[lindex $lines 0] eq "#lihir unfixed 1"} "the report starts with its header ([lindex $lines 0])"
    set items {}
    foreach line [lrange $lines 1 end] {
        set fields [split $line \t]
        if {[lindex $fields 0] ne "item" || [llength $fields] != 6} {
            expect 0 "every line after the header is an item of six fields ($line)"
            continue
        }
        lassign $fields - kind object layer reason evidence
        lappend items [list $kind $object $reason $evidence]
    }
    return $items
}

# CASE
# Round 1 took back a diode on each of n_jump and n_bare, and a swap at each of three sites of n_via. Round 2 repaired
# n_jump with a jump and put another variant on the first via site, which shares x with the second site and y with
# the third. The output folder has no final.def, so the report lists the take-backs alone.
set forbidden [list [diode n_jump 1] [diode n_bare 1] [via n_via 40.320 11.340 Via1_DC1B 1] \
    [via n_via 40.320 15.120 Via1_DC1B 1] [via n_via 52.800 11.340 Via1_DC2L 1]]
set records [list [jump n_jump 2] [via n_via 40.320 11.340 Via1_DC1T 2]]
expect {![file exists $folder/final.def]} "the output folder holds no finished layout"
lihir::write_unfixed $folder/unfixed.tsv "" $forbidden $records
set items [unfixed_items $folder/unfixed.tsv]
set evidence "taken back after round 1, no legal replacement kept"
set objects [lmap item $items { lindex $item 1 }]

# ANTENNA REPAIRS
expect {[lsearch -index 1 $items n_jump] < 0} "a diode replaced by a later jump on its net is not listed ($objects)"
expect {[lsearch -exact $items [list diode n_bare reverted $evidence]] >= 0} \
    "a diode with no later repair on its net is listed as reverted after round 1 ($objects)"

# VIA SWAPS
set listed [lsearch -all -inline -index 1 $items n_via]
expect {[llength $listed] == 2} "the two swaps of n_via whose sites have no later variant are listed ([llength $listed])"
expect {[lsort -unique $listed] eq [list [list via n_via reverted $evidence]]} "both are listed as reverted after round 1"

# Without the later variant every swap of n_via is listed.
lihir::write_unfixed $folder/unplaced.tsv "" $forbidden [list [jump n_jump 2]]
set listed [lsearch -all -inline -index 1 [unfixed_items $folder/unplaced.tsv] n_via]
expect {[llength $listed] == 3} "all three swaps are listed when no variant replaced one ([llength $listed])"

if {$failures} {
    puts "FAIL: $failures checks failed"
    exit 1
}
puts "PASS"
