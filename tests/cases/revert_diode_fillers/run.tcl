set here [file dirname [file normalize [info script]]]
set home [file normalize [file join $here .. .. ..]]
set ::env(LIHIR_HOME) $home
foreach file {config reroute revert} {
    source [file join $home driver $file.tcl]
}
proc lihir::fail {message} { error $message }

# INPUTS
source $home/tests/cases/tcl_common/checks.tcl
set platform [platform_folder]
set cell_lef $platform/lef/sg13g2_stdcell.lef
set lihir::config [dict create tech_lef $platform/lef/sg13g2_tech.lef cell_lefs $cell_lef macro_lefs {} threads 1]
set folder [case_folder "$home/build/cases/revert_diode_fillers"]

# LAYOUT EDITS
# Row 0 of the start holds the fillers fa1 and fa2 (fill_2), fb1 (fill_2), fb2 and fb3 (fill_1) from x 276480 to
# 280320, then ug. The diode is 1440 wide, so a diode on fa1 and fa2 leaves 480 for one fill_1.
set start [lihir::read_text $home/tests/cases/replay_small/block.def]

# The layout with the named components taken out and the new ones placed in row 0, each as {name master x}, and
# each new diode joined to its net
proc edit_layout {text removed added {joins {}}} {
    foreach name $removed {
        set text [lihir::remove_component $text $name]
    }
    foreach cell $added {
        lassign $cell name master x
        set finish [expr {[string first "\nEND COMPONENTS" $text] + 1}]
        set text [string cat [string range $text 0 [expr {$finish - 1}]] \
            "    - $name $master + PLACED ( $x 0 ) N ;\n" [string range $text $finish end]]
        set text [lihir::set_section_count $text COMPONENTS 1]
    }
    foreach {net instance} $joins {
        if {![regsub -line "^(\\s*- $net \[^+;\]*\\))" $text "\\1 ( $instance A )" text]} {
            error "the layout has no net $net"
        }
    }
    return $text
}

proc diode_record {round net gate name x fillers} {
    list diode [list $net 000000000000000$round $gate A sg13g2_antennanp $name [format %.3f [expr {$x / 1000.0}]] \
        0.000 N [join $fillers ,] sg13g2_inv_1 -] $round
}

proc decap_record {round filler master name x} {
    list decap [list $filler $master sg13g2_decap_4 $name [format %.3f [expr {$x / 1000.0}]] 0.000 N] $round
}

# The layout with its components in name order, so that two layouts compare as text
proc sorted {text} {
    regexp -line {^COMPONENTS\s+(\d+)\s*;} $text -> count
    set statements [lihir::section_statements $text COMPONENTS]
    set lines [lsort [dict values [dict map {name span} $statements { string trim [string range $text {*}$span] }]]]
    regexp -indices -line {^COMPONENTS\s+\d+\s*;} $text header
    set finish [string first "\nEND COMPONENTS" $text]
    return [string replace $text [lindex $header 0] $finish "COMPONENTS $count ;\n[join $lines \n]\n"]
}

# The components that one layout has and the other lacks, for the message of a failed comparison
proc difference {text reference} {
    set have [dict keys [lihir::section_statements $text COMPONENTS]]
    set want [dict keys [lihir::section_statements $reference COMPONENTS]]
    set extra [lmap name $have { if {$name in $want} continue; set name }]
    set missing [lmap name $want { if {$name in $have} continue; set name }]
    regexp -line {^COMPONENTS\s+(\d+)\s*;} $text -> count
    return "extra {$extra}, missing {$missing}, count $count of [llength $have] statements"
}

proc components {text} {
    return [dict keys [lihir::section_statements $text COMPONENTS]]
}

# check_placement on a layout in a session of its own. Returns ok or fail, and the tool's message with the
# overlaps that its log names.
proc placement {name text} {
    global folder
    lihir::write_text $folder/$name.def $text
    set body [string map [list @DEF@ $folder/$name.def @OUT@ $folder/$name.placement] {
        lihir::load_def @DEF@
        set status [catch {check_placement -verbose -report_file_name @OUT@.report} message]
        lihir::write_text @OUT@ [list [expr {$status ? "fail" : "ok"}] $message]
    }]
    set done [lihir::child $folder placement_$name $body 1]
    set log [lihir::read_text $folder/placement_$name.log]
    if {!$done || ![file exists $folder/$name.placement]} {
        return [list fail "the session failed: [lindex [regexp -inline -line {^.*ERROR.*$} $log] 0]"]
    }
    lassign [lihir::read_text $folder/$name.placement] status message
    set overlaps [regexp -all -inline -line {^.* overlaps .*$} $log]
    return [list $status [join [concat $message [lmap line $overlaps { string trim $line }]] ", "]]
}

set result [placement start $start]
expect {[lindex $result 0] eq "ok"} "the start passes check_placement ([lindex $result 1])"

# DIODE WITH A GAP FILLER
set round1 [edit_layout $start {fa1 fa2} {{lihir_antenna_1_0 sg13g2_antennanp 276480}
    {lihir_fill_0 sg13g2_fill_1 277920}} {nlong lihir_antenna_1_0}]
set diode [diode_record 1 nlong ug lihir_antenna_1_0 276480 {fa1 fa2}]
set result [placement round1 $round1]
expect {[lindex $result 0] eq "ok"} "the round's layout with the diode passes check_placement ([lindex $result 1])"

lassign [lihir::revert_records $round1 1000 [list $diode] [dict create 1 $start] [list $diode]] text dropped
expect {[sorted $text] eq [sorted $start]} "the take-back gives the start's layout ([difference $text $start])"
expect {$dropped eq [list $diode]} "only the diode record is dropped ([llength $dropped] dropped)"
set result [placement taken_back $text]
expect {[lindex $result 0] eq "ok"} "the layout after the take-back passes check_placement ([lindex $result 1])"

# GAP FILLER OVER TWO FILLERS
# The run fa1, fa2, fb1 is closed behind the diode with a fill_2 that straddles fa2 and fb1, then a fill_1.
set straddle [edit_layout $start {fa1 fa2 fb1} {{lihir_antenna_1_0 sg13g2_antennanp 276480}
    {lihir_fill_0 sg13g2_fill_2 277920} {lihir_fill_1 sg13g2_fill_1 278880}} {nlong lihir_antenna_1_0}]
set wide [diode_record 1 nlong ug lihir_antenna_1_0 276480 {fa1 fa2 fb1}]
lassign [lihir::revert_records $straddle 1000 [list $wide] [dict create 1 $start] [list $wide]] text dropped
set present [components $text]
expect {"lihir_fill_0" ni $present && "lihir_fill_1" ni $present} "both gap fillers are removed ($present)"
expect {[sorted $text] eq [sorted $start]} "the take-back gives the start's layout ([difference $text $start])"
set result [placement straddle_taken_back $text]
expect {[lindex $result 0] eq "ok"} "the layout after the take-back passes check_placement ([lindex $result 1])"

# ONE OF TWO DIODES
# A second diode of the round on fb1 to fb3 abuts the place of fa2, and it stays with its own gap filler.
set pair [edit_layout $round1 {fb1 fb2 fb3} {{lihir_antenna_1_1 sg13g2_antennanp 278400}
    {lihir_fill_1 sg13g2_fill_1 279840}} {nq lihir_antenna_1_1}]
set beside [diode_record 1 nq uq lihir_antenna_1_1 278400 {fb1 fb2 fb3}]
lassign [lihir::revert_records $pair 1000 [list $diode] [dict create 1 $start] [list $diode $beside]] text dropped
set expected [edit_layout $start {fb1 fb2 fb3} {{lihir_antenna_1_1 sg13g2_antennanp 278400}
    {lihir_fill_1 sg13g2_fill_1 279840}} {nq lihir_antenna_1_1}]
expect {$dropped eq [list $diode]} "the abutting diode is not taken back ([llength $dropped] dropped)"
expect {[sorted $text] eq [sorted $expected]} \
    "fa1 and fa2 are back beside the second diode ([difference $text $expected])"

# DIODE OF A LATER ROUND ON A GAP FILLER
# Round 2 places a diode on lihir_fill_0 and fb1, which it replaces whole.
set round2 [edit_layout $round1 {lihir_fill_0 fb1} {{lihir_antenna_2_0 sg13g2_antennanp 277920}} {ny lihir_antenna_2_0}]
set later [diode_record 2 ny ul lihir_antenna_2_0 277920 {lihir_fill_0 fb1}]
set references [dict create 1 $start 2 $round1]
set result [placement round2 $round2]
expect {[lindex $result 0] eq "ok"} "round 2's layout passes check_placement ([lindex $result 1])"

lassign [lihir::revert_records $round2 1000 [list $diode] $references [list $diode $later]] text dropped
expect {[lsort $dropped] eq [lsort [list $diode $later]]} "the round 2 diode is taken back with the round 1 diode"
expect {[sorted $text] eq [sorted $start]} "both take-backs give the start's layout ([difference $text $start])"
set result [placement both_taken_back $text]
expect {[lindex $result 0] eq "ok"} "the layout after both take-backs passes check_placement ([lindex $result 1])"

lassign [lihir::revert_records $round2 1000 [list $later] $references [list $diode $later]] text dropped
expect {$dropped eq [list $later]} "the round 2 diode alone is taken back ([llength $dropped] dropped)"
expect {[sorted $text] eq [sorted $round1]} "the round 1 diode and its gap filler stay ([difference $text $round1])"

# DECAP OF A LATER ROUND ON A GAP FILLER
# A decap_4 of round 2 replaces lihir_fill_0, fb1 and fb2, one record each.
set decapped [edit_layout $round1 {lihir_fill_0 fb1 fb2} {{lihir_decap_0 sg13g2_decap_4 277920}}]
set decaps [list [decap_record 2 lihir_fill_0 sg13g2_fill_1 lihir_decap_0 277920] \
    [decap_record 2 fb1 sg13g2_fill_2 lihir_decap_0 277920] [decap_record 2 fb2 sg13g2_fill_1 lihir_decap_0 277920]]
set status [catch {lihir::revert_records $decapped 1000 [list $diode] $references [list $diode {*}$decaps]} message]
expect {$status == 0} "the take-back under a later decap runs ([expr {$status ? $message : "ok"}])"
if {!$status} {
    lassign $message text dropped
    expect {[lsort $dropped] eq [lsort [list $diode {*}$decaps]]} \
        "every record of the decap is taken back with the diode ([llength $dropped] dropped)"
    expect {[sorted $text] eq [sorted $start]} "the take-back gives the start's layout ([difference $text $start])"
}

# DECAP
# A start with one fill_4 in place of fd1 and fd2, which a decap_4 of round 1 replaces whole
set wide_start [edit_layout $start {fd1 fd2} {{fd sg13g2_fill_4 99840}}]
set decap_round [edit_layout $wide_start fd {{lihir_decap_0 sg13g2_decap_4 99840}}]
set decap [decap_record 1 fd sg13g2_fill_4 lihir_decap_0 99840]
lassign [lihir::revert_records $decap_round 1000 [list $decap] [dict create 1 $wide_start] [list $decap]] text dropped
expect {$dropped eq [list $decap]} "the decap record is dropped ([llength $dropped] dropped)"
expect {[sorted $text] eq [sorted $wide_start]} "fd is back in place of the decap ([difference $text $wide_start])"

# A decap_4 of round 1 that replaces fd1 and fd2 has one record for each.
set decap_round [edit_layout $start {fd1 fd2} {{lihir_decap_0 sg13g2_decap_4 99840}}]
set decaps [list [decap_record 1 fd1 sg13g2_fill_2 lihir_decap_0 99840] \
    [decap_record 1 fd2 sg13g2_fill_2 lihir_decap_0 99840]]
set status [catch {lihir::revert_records $decap_round 1000 $decaps [dict create 1 $start] $decaps} message]
expect {$status == 0} "the take-back of a decap over two fillers runs ([expr {$status ? $message : "ok"}])"
if {!$status} {
    lassign $message text dropped
    expect {[lsort $dropped] eq [lsort $decaps]} "both decap records are dropped ([llength $dropped] dropped)"
    expect {[sorted $text] eq [sorted $start]} "fd1 and fd2 are back in place of the decap ([difference $text $start])"
}

# DIODE OF A LATER ROUND ON A DECAP
# Round 2 places a diode on the decap of fd and closes the rest with a fill_1.
set decap_round [edit_layout $wide_start fd {{lihir_decap_0 sg13g2_decap_4 99840}}]
set on_decap [edit_layout $decap_round lihir_decap_0 {{lihir_antenna_2_0 sg13g2_antennanp 99840}
    {lihir_fill_0 sg13g2_fill_1 101280}} {nshort lihir_antenna_2_0}]
set later [diode_record 2 nshort us lihir_antenna_2_0 99840 lihir_decap_0]
set references [dict create 1 $wide_start 2 $decap_round]
set status [catch {lihir::revert_records $on_decap 1000 [list $decap] $references [list $decap $later]} message]
expect {$status == 0} "the take-back of a decap under a later diode runs ([expr {$status ? $message : "ok"}])"
if {!$status} {
    lassign $message text dropped
    expect {[lsort $dropped] eq [lsort [list $decap $later]]} "the diode is taken back with the decap"
    expect {[sorted $text] eq [sorted $wide_start]} \
        "the take-back gives the start's layout ([difference $text $wide_start])"
}

# MASTERS OF THE FILLERS
# A cell LEF that lacks fill_2 leaves the place of fa1 unknown.
lihir::write_text $folder/cells.lef [join {
    "MACRO sg13g2_antennanp" "  CLASS CORE ANTENNACELL ;" "  SIZE 1.44 BY 3.78 ;" "END sg13g2_antennanp"
    "MACRO sg13g2_fill_1" "  CLASS CORE SPACER ;" "  SIZE 0.48 BY 3.78 ;" "END sg13g2_fill_1" "END LIBRARY"
} \n]\n
dict set lihir::config cell_lefs $folder/cells.lef
set status [catch {lihir::revert_records $round1 1000 [list $diode] [dict create 1 $start] [list $diode]} message]
expect {$status == 1 && [string match "*master sg13g2_fill_2 of fa1 is in no cell LEF*" $message]} \
    "a filler master that no cell LEF gives stops the take-back ([expr {$status ? $message : "no error"}])"

dict set lihir::config cell_lefs {}
set status [catch {lihir::revert_records $round1 1000 [list $diode] [dict create 1 $start] [list $diode]} message]
expect {$status == 1 && [string match "*no cell LEF is configured*" $message]} \
    "a take-back without cell LEFs stops ([expr {$status ? $message : "no error"}])"
dict set lihir::config cell_lefs $cell_lef

if {$failures} {
    puts "FAIL: $failures checks failed"
    exit 1
}
puts "PASS"
