set here [file dirname [file normalize [info script]]]
set home [file normalize [file join $here .. .. ..]]
set ::env(LIHIR_HOME) $home
foreach file {config revert trace} {
    source [file join $home driver $file.tcl]
}

# INPUTS
foreach name {FLOW_HOME LIHIR_ENGINE} {
    if {![info exists ::env($name)]} {
        puts "FAIL: $name is not set"
        exit 1
    }
}
set engine $::env(LIHIR_ENGINE)
set lefs [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
    $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef]
foreach path [concat $engine $lefs] {
    if {![file exists $path]} {
        puts "FAIL: $path is missing"
        exit 1
    }
}
source $home/tests/cases/tcl_common/checks.tcl
set folder [case_folder "$home/build/cases/rounds_taken_back"]

# CASE
# The input of load hangs on a 250 um Metal2 run that reaches drv through Metal3 (a ratio near 278 against 200).
# There is room above the run for a hop, and fillers beside load give one diode site.
set rows {}
for {set row 0} {$row < 75} {incr row} {
    lappend rows "ROW ROW_$row CoreSite 0 [expr {$row * 3780}] [expr {$row % 2 ? "FS" : "N"}] DO 125 BY 1 STEP 480 0 ;"
}
lihir::write_text $folder/case.def [string cat {VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rounds_taken_back ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 283500 ) ;
} [join $rows \n] {
GCELLGRID X 0 DO 10 STEP 6300 ;
GCELLGRID Y 0 DO 46 STEP 6300 ;
COMPONENTS 5 ;
- drv sg13g2_buf_1 + PLACED ( 24000 257040 ) N ;
- load sg13g2_buf_1 + PLACED ( 20160 7560 ) N ;
- fill_a sg13g2_fill_2 + PLACED ( 22080 7560 ) N ;
- fill_b sg13g2_fill_1 + PLACED ( 23040 7560 ) N ;
- fill_c sg13g2_fill_8 + PLACED ( 14400 15120 ) N ;
END COMPONENTS
NETS 1 ;
- n_long ( drv X ) ( load A )
  + ROUTED Metal1 ( 20640 9650 ) Via1_YX
  NEW Metal2 ( 20640 9650 ) ( * 260000 ) Via2_YX
  NEW Metal3 ( 20640 260000 ) ( 25500 * ) Via2_YX
  NEW Metal2 ( 25500 260000 ) ( * 259000 ) Via1_YX ;
END NETS
END DESIGN
}]
lihir::write_text $folder/timing.tsv [join {
    "#lihir timing 1"
    "corner\tslow\tslow_1p08V_125C\tderate\t0.05"
    "corner\tfast\tfast_1p32V_m55C\tderate\t0.05"
    "net\tn_long\t0.500\t0.300\t4.000\t5.000\t-"
    "pin\tload/A\tn_long\t0.500\t0.300"
} \n]\n
lihir::write_text $folder/policy.txt [join {
    "#lihir policy 1"
    "diode_cell sg13g2_antennanp"
    "filler_cells sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8"
    "setup_margin_ns 0.05"
    "hold_margin_ns 0.02"
} \n]\n

# Each round plans on the case as drawn, since the round before took its repair back. Returns the change records
# of the round and its attempts and unfixed lines.
proc plan_round {round} {
    global engine lefs folder
    set out $folder/round$round
    file mkdir $out
    set command [list $engine antenna]
    foreach lef $lefs {
        lappend command --lef $lef
    }
    lappend command --policy $folder/policy.txt --def $folder/case.def --timing $folder/timing.tsv --round $round \
        --attempts $folder/attempts.tsv --report $out/report.tsv --patch-def $out/patched.def \
        --guides $out/guides.txt --changes $out/changes.txt --unfixed $out/unfixed.tsv
    if {[catch {exec {*}$command >& $out/engine.log}]} {
        puts "FAIL: the engine failed in round $round, see $out/engine.log"
        exit 1
    }
    set attempts [lmap line [split [lihir::read_text $folder/attempts.tsv] \n] {
        if {![string match "attempt\t*" $line]} continue
        lrange [split $line \t] 1 end
    }]
    set unfixed [lmap line [split [lihir::read_text $out/unfixed.tsv] \n] {
        if {![string match "item\tantenna\t*" $line]} continue
        lrange [split $line \t] 2 end
    }]
    return [list [lihir::read_changes $out/changes.txt $round] $attempts $unfixed]
}

proc kinds {records} {
    return [lsort [lmap record $records { lindex $record 0 }]]
}

proc attempt {attempts round kind} {
    foreach attempt $attempts {
        if {[lindex $attempt 0] == $round && [lindex $attempt 4] eq $kind} {
            return [lindex $attempt 5]
        }
    }
    return ""
}

# ROUND 1
lassign [plan_round 1] records attempts
expect {[kinds $records] eq "jump"} "round 1 plans a jump ([kinds $records])"

# The tracing blamed the jump for a neighbour that lost slack.
set beside "timing: beside n_side, which lost slack"
set failing [dict create]
foreach record $records {
    dict set failing $record $beside
}
expect {[lihir::note_timing_losses $folder/attempts.tsv $failing] == 1} "the jump is marked as lost to timing"

# ROUND 2
lassign [plan_round 2] records attempts
expect {[attempt $attempts 1 jump] eq "timing_lost"} "round 2 keeps the jump's timing loss"
expect {[kinds $records] eq "diode"} "round 2 plans a diode, which keeps the net's wiring ([kinds $records])"
expect {[attempt $attempts 2 jump] eq "" && [attempt $attempts 2 jump_diode] eq ""} \
    "round 2 plans no repair that draws the net again"

# A failure that is not timing leaves the attempt to the planner.
set failing [dict create]
foreach record $records {
    dict set failing $record "router's checker: Short on Metal2"
}
expect {[lihir::note_timing_losses $folder/attempts.tsv $failing] == 0} "a marker is not marked as a timing loss"

# ROUND 3
# The diode was planned in round 2 and taken back for timing after it. The planner finds the attempt planned in
# its round, which the mark turns into the loss.
set failing [dict create]
foreach record $records {
    dict set failing $record $beside
}
expect {[lihir::note_timing_losses $folder/attempts.tsv $failing] == 1} "the diode is marked as lost to timing"
lassign [plan_round 3] records attempts unfixed
expect {![llength $records]} "round 3 plans no repair ([kinds $records])"
set evidence [lindex $unfixed 0 3]
expect {[lindex $unfixed 0 0] eq "load/A" && [lindex $unfixed 0 2] eq "all_repairs_failed"} \
    "load/A is reported unfixed ([lindex $unfixed 0 0] [lindex $unfixed 0 2])"
expect {[string match "*jump taken back for timing in round 1: $beside*" $evidence] &&
    [string match "*diode taken back for timing in round 2: $beside*" $evidence]} "the evidence gives both timing losses"

if {$failures} {
    puts "FAIL: $failures checks failed"
    exit 1
}
puts "PASS"
