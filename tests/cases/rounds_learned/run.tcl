# The learned records that a round writes for the edits that its checks took back, read by the engine, and carried
# into a later run. Run with tclsh, LIHIR_ENGINE and FLOW_HOME set.
set here [file dirname [file normalize [info script]]]
set home [file normalize [file join $here .. .. ..]]
set ::env(LIHIR_HOME) $home
foreach file {config revert timing learned} {
    source [file join $home driver $file.tcl]
}
proc lihir::fail {message} { error $message }

foreach name {FLOW_HOME LIHIR_ENGINE} {
    if {![info exists ::env($name)]} {
        puts "FAIL: $name is not set"
        exit 1
    }
}
source $home/tests/cases/tcl_common/checks.tcl
set folder [case_folder "$home/build/cases/rounds_learned"]
file mkdir $folder/judge/timing $folder/start

# ROUND
# A swap on nw that the router's checker flagged, fill beside nv and a diode on nlong that timing took back, a swap
# that timing took back with no edit traced, and a diode that check_antennas took back. The setup path to u2/A
# runs through nv and lost 30 ps, the one to u4/A through nv lost 5 ps, and the hold path to ul/A through nlong 12 ps.
set via [list via [list nw 0000000000000003 Via1 72.000 5.000 Via1_XX Via1_DC1B -] 1]
set fill [list fill [list Metal2 0.000,0.000,100.000,11.340 0123456789abcdef 1 10.000,2.000,15.000,4.000] 1]
set diode [list diode [list nlong 0000000000000001 ug A sg13g2_antennanp lihir_antenna_1_0 276.480 0.000 N fa1 \
    sg13g2_inv_1 280.630,1.520,280.945,1.850] 1]
set untraced [list via [list nv 0000000000000002 Via1 62.000 5.000 Via1_XX Via1_DC1B -] 1]
set antenna [list diode [list nshort 0000000000000004 us A sg13g2_antennanp lihir_antenna_1_1 151.200 0.000 N - - -] 1]
set failing [dict create $via "router's checker: Metal Spacing on Metal1" $fill "timing: fill beside nv" \
    $diode "timing: nlong lost slack" $untraced "timing: the round lost slack and no edit was traced to it" \
    $antenna "check_antennas: the violation is still there"]
set evidence [dict create $via [list "Metal Spacing" Metal1 71.8 5.3 72.3 5.64 0]]
lihir::write_text $folder/start/start.timing.tsv "#lihir timing 1\n"
lihir::write_text $folder/start/start.paths.tsv [join [list "#lihir paths 1" "reserve\tsetup\t0.0000" \
    "reserve\thold\t0.0000" "path\tsetup\tcore\tu2/A\t0.1200\tnv\t0.0100" "path\tsetup\tcore\tu4/A\t0.0800\tnv\t0.0200" \
    "path\thold\tcore\tul/A\t0.0400\tnlong\t0.0300" ""] \n]
lihir::write_text $folder/judge/timing/candidate.paths.tsv [join [list "#lihir paths 1" "reserve\tsetup\t0.0000" \
    "reserve\thold\t0.0000" "path\tsetup\tcore\tu2/A\t0.0900\tnv\t0.0400" "path\tsetup\tcore\tu4/A\t0.0750\tnv\t0.0250" \
    "path\thold\tcore\tul/A\t0.0280\tnlong\t0.0420" ""] \n]
set learned [lihir::learned_records $failing $evidence $folder/judge $folder/start/start.timing.tsv]

set refused [list refused [list "Metal Spacing" Metal1 71.800,5.300,72.300,5.640 other via {*}[lindex $via 1]] 1]
set fill_back [list taken_back [list setup u2/A 0.1200 0.0300 nv - fill {*}[lindex $fill 1]] 1]
set diode_back [list taken_back [list hold ul/A 0.0400 0.0120 nlong - diode {*}[lindex $diode 1]] 1]
expect {[llength $learned] == 3} "three learned records, none for the untraced loss or the antenna check ([llength $learned])"
expect {$refused in $learned} "the refused swap keeps the rule, layer and box that the checker flagged"
expect {$fill_back in $learned} "the fill keeps the setup path that lost most through nv"
expect {$diode_back in $learned} "the diode keeps the hold path through its own net"
expect {[lihir::learned_edit $refused] eq $via} "the edit of a learned record is the record that was taken back"

# LIST
# The records, signed, go into a change list of version 3 that the engine reads.
set signed [lmap record $learned {
    lassign $record kind fields round
    if {$kind eq "taken_back"} {
        set fields [lreplace $fields 5 5 [expr {[lindex $fields 4] eq "nv" ? "0000000000000002" : "0000000000000001"}]]
    }
    list $kind $fields $round
}]
lihir::write_changes $folder/learned.changes replay_small 1000 $signed
expect {[lihir::read_changes $folder/learned.changes 1] eq $signed} "the driver reads its learned records back"
set lefs [list --lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
    --lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef]
set status [catch {exec $::env(LIHIR_ENGINE) replay-match {*}$lefs --def $home/tests/cases/replay_small/block.def \
    --changes $folder/learned.changes} report]
expect {!$status && [regexp -all -line {^entry\t} $report] == 3} "the engine reads the learned records ($report)"
lihir::write_text $folder/short.changes [string map [list "\tVia1_DC1B\t-\n" "\tVia1_DC1B\n"] \
    [lihir::read_text $folder/learned.changes]]
expect {[catch {lihir::read_changes $folder/short.changes 1}]} "a learned record whose edit lacks a field is refused"

# CARRIED
# A later run bars the carried edits from its start, and its antenna planner does not plan the diode again.
set ::env(LIHIR_LEARNED) $folder/learned.changes
set carried [lihir::carried_learned $folder/attempts.tsv]
expect {[llength $carried] == 3} "three records are carried"
expect {[lmap record $carried { lindex [lihir::learned_edit $record] 0 }] eq {via fill diode}} \
    "their edits come out in order"
set attempts [lihir::read_text $folder/attempts.tsv]
expect {[string match "#lihir attempts 1\nattempt\t1\tnlong\tug/A\t-\tdiode\ttiming_lost\t*" $attempts]} \
    "the diode that timing took back is marked timing_lost for the antenna planner"
unset ::env(LIHIR_LEARNED)
expect {[lihir::carried_learned $folder/none.tsv] eq {} && ![file exists $folder/none.tsv]} \
    "a run that no replay started carries nothing"

puts [expr {$failures ? "FAILED: $failures failures" : "PASSED"}]
exit [expr {$failures > 0}]
