# A replayed net whose recorded wiring a check flags is drawn as at the start again, and its jump, its wiring and
# the swaps on it leave the list together. Run with tclsh.
set home [file normalize [file join [file dirname [info script]] .. .. ..]]
source $home/driver/config.tcl
source $home/driver/reroute.tcl
source $home/driver/revert.tcl
proc lihir::fail {message} { error $message }

set failures 0
proc check {name condition} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "pass $name"
    } else {
        puts "FAIL $name"
        incr ::failures
    }
}

# LAYOUTS
set start [lihir::read_text $home/tests/cases/replay_small/block.def]
set drawn [lindex [dict get [lihir::net_statements $start] nlong] 2]
set routing "+ ROUTED Metal1 ( 280790 1685 ) Via1_XX NEW Metal2 ( 280790 1685 ) ( * 9450 ) Via2_XX\
 NEW Metal3 ( 280790 9450 ) ( 140000 * ) Via3_XX NEW Metal4 ( 140000 9450 ) Via4_XX\
 NEW Metal5 ( 140000 9450 ) ( 100000 * ) Via4_XX NEW Metal4 ( 100000 9450 ) Via3_XX\
 NEW Metal3 ( 100000 9450 ) ( 500 * )"
set wired "    - nlong ( PIN in1 ) ( ug A ) + USE SIGNAL\n      [string map {Via3_XX\ NEW\ Metal4\ (\ 140000 Via3_DC1R\ NEW\ Metal4\ (\ 140000} $routing] ;\n"
lassign [dict get [lihir::net_statements $start] nlong] first last
set replayed [string replace $start $first $last $wired]

# CHANGE LIST
set folder [file join [expr {[info exists ::env(LIHIR_BUILD)] ? $::env(LIHIR_BUILD) : "$home/build/replay_wiring_revert"}]]
file mkdir $folder
set jump [list jump [list nlong 0123456789abcdef ug A Metal3 Metal5 100.800,7.200,136.800,11.340 - -] 1]
set wiring [list wiring [list nlong 0123456789abcdef 00000000cafef00d $routing] 1]
set swap [list via [list nlong 0123456789abcdef Via3 140.000 9.450 Via3_XX Via3_DC1R -] 1]
set other [list via [list nv 0000000000000001 Via1 62.000 5.000 Via1_XX Via1_DC1B -] 1]
lihir::write_changes $folder/replayed.changes replay_small 1000 [list $jump $swap $other $wiring]
set records [lihir::read_changes $folder/replayed.changes 1]
check "a wiring record is written and read back with its four fields" {[lindex $records 3] eq $wiring}
check "the list is of version 3" {[string match "#lihir changes 3\n*" [lihir::read_text $folder/replayed.changes]]}
check "the wiring belongs to its net" {[lihir::record_net $wiring] eq "nlong"}

# TAKE-BACK
lassign [lihir::revert_records $replayed 1000 [list $wiring] [dict create 1 $start] $records] text dropped
check "nlong is drawn as at the start" {[lindex [dict get [lihir::net_statements $text] nlong] 2] eq $drawn}
check "the wiring, its jump and the swap on it leave" {[lsort $dropped] eq [lsort [list $jump $swap $wiring]]}
check "the swap on another net stays" {$other ni $dropped}

lassign [lihir::revert_records $replayed 1000 [list $jump] [dict create 1 $start] $records] text dropped
check "a jump taken back takes its wiring along" {[lsort $dropped] eq [lsort [list $jump $swap $wiring]]}

# A net with a diode and recorded wiring: taking the wiring back draws the net as at the start, so the diode leaves
# with it and its fillers come back.
set diode [list diode [list nlong 0123456789abcdef ug A sg13g2_antennanp lihir_antenna_1_0 276.480 0.000 N fa1 - -] 1]
set with_diode [lihir::remove_component $replayed fa1]
set finish [expr {[string first "\nEND COMPONENTS" $with_diode] + 1}]
set with_diode [string cat [string range $with_diode 0 [expr {$finish - 1}]] \
    "    - lihir_antenna_1_0 sg13g2_antennanp + PLACED ( 276480 0 ) N ;\n" [string range $with_diode $finish end]]
set with_diode [lihir::set_section_count $with_diode COMPONENTS 1]
lassign [lihir::revert_records $with_diode 1000 [list $wiring] [dict create 1 $start] [list $diode $wiring $other]] \
    text dropped
set components [lihir::section_statements $text COMPONENTS]
check "wiring taken back takes the diode of its net along" {$diode in $dropped && $other ni $dropped}
check "the diode leaves and its filler is back" {![dict exists $components lihir_antenna_1_0] && [dict exists $components fa1]}

# A list of version 2 is read with the fields of version 3 given as -.
lihir::write_text $folder/older.changes "#lihir changes 2\ndesign\treplay_small\nunits\t1000\n[join [list via \
    nv 0000000000000001 Via1 62.000 5.000 Via1_XX Via1_DC1B] \t]\n"
check "a via record of version 2 reads with joins -" {[lihir::read_changes $folder/older.changes 1] eq [list $other]}

puts "[expr {$failures ? "FAILED" : "PASSED"}]: $failures failures"
exit [expr {$failures > 0}]
