set here [file dirname [file normalize [info script]]]
set home [file normalize [file join $here .. .. ..]]
set ::env(LIHIR_HOME) $home
foreach file {config timing revert trace} {
    source [file join $home driver $file.tcl]
}
proc lihir::fail {message} { error $message }

source $home/tests/cases/tcl_common/checks.tcl
set folder [case_folder "$home/build/cases/path_causes"]
set lihir::config [dict create coupling_distance_um 2.0]

proc paths {name lines} {
    global folder
    lihir::write_text $folder/$name.paths.tsv "[join [concat [list "#lihir paths 2"] $lines] \n]\n"
    return $folder/$name.paths.tsv
}

proc record {fields} { join $fields \t }

proc lost_to {lost endpoint} {
    foreach path $lost {
        if {[dict get $path endpoint] eq $endpoint} {
            return $path
        }
    }
    return {}
}

proc causes_of {lost endpoint} {
    set path [lost_to $lost $endpoint]
    return [expr {[llength $path] ? [lsort [dict get $path causes]] : "-"}]
}

proc via {net} { list via [list $net 0000000000000003 Via1 72.000 5.000 Via1_XX Via1_DC1B -] 1 }
set fill [list fill [list Metal2 0.000,0.000,100.000,11.340 0123456789abcdef 1 10.000,2.000,15.000,4.000] 1]

# EARLY STAGE OF A HOLD PATH
# The capture clock is ideal, so the hold path has early stages only. A swap on d_1 made it 25 ps faster, against
# a budget of 30 - 10 ps.
set start [paths early_start [list \
    [record {reserve setup 0.0000}] [record {reserve hold 0.0100}] \
    [record {path hold vclk out_a 0.0300}] \
    [record {early hold vclk out_a in_a 0.0010 d_1 0.0800 d_2 0.0600}]]]
set after [paths early_after [list \
    [record {reserve setup 0.0000}] [record {reserve hold 0.0100}] \
    [record {path hold vclk out_a 0.0050}] \
    [record {early hold vclk out_a in_a 0.0010 d_1 0.0550 d_2 0.0600}]]]
if {[catch {lihir::lost_paths $start $after} lost]} {
    expect 0 "lost_paths reads a stage-less hold path with early stages: $lost"
    set lost {}
}
set path [lost_to $lost out_a]
expect {[llength $lost] == 1 && [llength $path] && [dict get $path side] eq "hold"} \
    "the hold path to out_a lost more than its budget ([llength $lost] lost)"
expect {[causes_of $lost out_a] eq {{d_1 early both}}} \
    "the data net that shrank is the only cause, of kind early ([causes_of $lost out_a])"
expect {[llength $path] && ![llength [dict get $path widen]]} "an early net that shrank is not widened"

# Early causes need no layout, since only the edits on the net are taken back.
set on [via d_1]
set other [via d_2]
if {[catch {lihir::trace_lost_paths $folder none.def none.def [list $on $other $fill] 1000 $lost} traced]} {
    expect 0 "trace_lost_paths runs without a layout for an early cause: $traced"
    set traced {}
}
expect {[dict exists $traced $on] && [string match "*d_1*hold path to out_a*" [dict get $traced $on]]} \
    "the via swap on d_1 is taken back for the hold path to out_a"
expect {![dict exists $traced $other]} "the via swap on d_2, which did not shrink, stays"
expect {![dict exists $traced $fill]} "no fill is traced for an early cause"

# An early cost found after the fill has no edit and no fill to trace, and an end cost before the fill only the
# edits on its own net.
set handmade [list [dict create side hold endpoint out_a loss 0.025 budget 0.020 nets {d_1 d_2 q_x} widen {} \
    causes {{d_1 early fill} {q_x end edits}}]]
set end [via q_x]
if {[catch {lihir::trace_lost_paths $folder none.def none.def [list $on $end $fill] 1000 $handmade} traced]} {
    expect 0 "trace_lost_paths runs without a layout for early and end causes: $traced"
    set traced {}
}
expect {![dict exists $traced $on]} "an early cost of the fill phase takes back no swap on its net"
expect {[dict exists $traced $end]} "an end cost of the edits phase takes back the swap on its net"
expect {![dict exists $traced $fill]} "neither traces fill"

# CAPTURE BRANCH CHANGED
# The start captured ff_b through clk_a and the candidate through clk_b, both below clk_top. The stage of clk_top
# runs to another sink, so its 30 ps are not compared and the whole 40 ps loss goes to the last nets.
set reserves [list [record {reserve setup 0.0000}] [record {reserve hold 0.0100}]]
set early [record {early hold clk ff_b/D clk_top 0.0900 clk_l 0.0800 q_b 0.0700 d_b 0.0600}]
set start [paths branch_start [concat $reserves [list [record {path hold clk ff_b/D 0.0400 clk_top 0.1000 clk_a 0.0500}] $early]]]
set after [paths branch_after [concat $reserves [list [record {path hold clk ff_b/D 0.0000 clk_top 0.1300 clk_b 0.0600}] $early]]]
if {[catch {lihir::lost_paths $start $after} lost]} {
    expect 0 "lost_paths runs on the changed branch: $lost"
    set lost {}
}
set path [lost_to $lost ff_b/D]
expect {[causes_of $lost ff_b/D] eq {{clk_b end both} {d_b end both}}} \
    "the loss goes to the last capture and data nets, kind end ([causes_of $lost ff_b/D])"
expect {[llength $path] && "clk_top" ni [lmap cause [dict get $path causes] { lindex $cause 0 }] &&
    "clk_top" ni [dict get $path widen]} "clk_top, whose next net differs, is neither a cause nor widened"

# EDITS AND FILL
# Every budget is 50 - 20 ps. s_1 grew 40 ps before the fill, and s_2 40 ps with it. On ff_d the edits took 25 ps,
# inside the budget, and the fill 10 ps more, so only the fill is traced and it must fit the 5 ps left. On ff_j the
# edits took 35 ps (u_1 25, u_2 10) and the fill 24 ps (u_3 20, u_1 4), so both phases are sorted together: u_1 and
# u_3 bring the 59 ps down to 14 ps.
set reserves [list [record {reserve setup 0.0200}] [record {reserve hold 0.0000}]]
set start [paths phase_start [concat $reserves [list \
    [record {path setup clk ff_c/D 0.0500 s_1 0.1000 s_2 0.1000 s_3 0.1000}] \
    [record {path setup clk ff_d/D 0.0500 t_1 0.1000 t_2 0.1000 t_3 0.1000}] \
    [record {path setup clk ff_j/D 0.0500 u_1 0.1000 u_2 0.1000 u_3 0.1000}]]]]
set before_fill [paths phase_before_fill [concat $reserves [list \
    [record {path setup clk ff_c/D 0.0100 s_1 0.1400 s_2 0.1000 s_3 0.1000}] \
    [record {path setup clk ff_d/D 0.0250 t_1 0.1250 t_2 0.1000 t_3 0.1000}] \
    [record {path setup clk ff_j/D 0.0150 u_1 0.1250 u_2 0.1100 u_3 0.1000}]]]]
set after [paths phase_after [concat $reserves [list \
    [record {path setup clk ff_c/D -0.0300 s_1 0.1400 s_2 0.1400 s_3 0.1000}] \
    [record {path setup clk ff_d/D 0.0150 t_1 0.1250 t_2 0.1100 t_3 0.1000}] \
    [record {path setup clk ff_j/D -0.0090 u_1 0.1290 u_2 0.1100 u_3 0.1200}]]]]
if {[catch {lihir::lost_paths $start $after $before_fill} split]} {
    expect 0 "lost_paths runs with the layout before the fill: $split"
    set split {}
}
if {[catch {lihir::lost_paths $start $after} whole]} {
    expect 0 "lost_paths runs without the layout before the fill: $whole"
    set whole {}
}
expect {[causes_of $split ff_c/D] eq {{s_1 late edits} {s_2 late fill}}} \
    "a stage that grew before the fill is an edits cause, one that grew after it a fill cause ([causes_of $split ff_c/D])"
expect {[causes_of $whole ff_c/D] eq {{s_1 late both} {s_2 late both}}} \
    "without the layout before the fill both are of phase both ([causes_of $whole ff_c/D])"
expect {[causes_of $split ff_d/D] eq {{t_2 late fill}}} \
    "where the edits kept within the budget, the fill's 10 ps are the cause and the edits' 25 ps are not\
    ([causes_of $split ff_d/D])"
expect {[causes_of $split ff_j/D] eq {{u_1 late edits} {u_3 late fill}}} \
    "where the edits alone lost more than the budget, edit and fill costs are taken together from the largest\
    ([causes_of $split ff_j/D])"

# BUDGET
# big grew 40 ps and small 5 ps against a budget of 30 ps, so big alone leaves the rest inside it.
set start [paths budget_start [concat $reserves [list \
    [record {path setup clk ff_e/D 0.0500 big 0.1000 small 0.1000 last 0.1000}] \
    [record {path setup clk ff_f/D 0.0500 f_1 0.1000}] \
    [record {path setup clk ff_g/D 0.0500 g_1 0.1000}] \
    [record {path setup clk ff_h/D 0.0100 h_1 0.1000}] \
    [record {path setup clk ff_i/D 0.0100 i_1 0.1000}]]]]
set after [paths budget_after [concat $reserves [list \
    [record {path setup clk ff_e/D 0.0050 big 0.1400 small 0.1050 last 0.1000}] \
    [record {path setup clk ff_f/D 0.0250 f_1 0.1250}] \
    [record {path setup clk ff_g/D 0.0200 g_1 0.1300}] \
    [record {path setup clk ff_h/D 0.0097 h_1 0.1003}] \
    [record {path setup clk ff_i/D 0.0100 i_1 0.1000}]]]]
if {[catch {lihir::lost_paths $start $after} lost]} {
    expect 0 "lost_paths runs on the budget case: $lost"
    set lost {}
}
expect {[causes_of $lost ff_e/D] eq {{big late both}}} \
    "causes stop once the rest fits the budget, so small is none ([causes_of $lost ff_e/D])"
expect {![llength [lost_to $lost ff_f/D]]} "a path that lost 25 ps of a 30 ps budget is not returned"
expect {![llength [lost_to $lost ff_g/D]]} "a path that lost exactly its budget is not returned"
expect {[llength [lost_to $lost ff_h/D]]} "a path under the reserve that lost 0.3 ps is returned"
expect {![llength [lost_to $lost ff_i/D]]} "a path under the reserve that lost nothing is not"
expect {[lsort [lmap path $lost { dict get $path endpoint }]] eq {ff_e/D ff_h/D}} \
    "only ff_e and ff_h are returned ([lmap path $lost { dict get $path endpoint }])"

# WIDEN
# The candidate's path starts at v_0, which the start's path does not use. Of the shared nets w_2 grew 50 ps and
# w_1 5 ps against a budget of 10 ps.
set reserves [list [record {reserve setup 0.0900}] [record {reserve hold 0.0000}]]
set start [paths widen_start [concat $reserves [list [record {path setup clk ff_w/D 0.1000 w_1 0.1000 w_2 0.1000 w_3 0.1000}]]]]
set after [paths widen_after [concat $reserves [list \
    [record {path setup clk ff_w/D 0.0000 v_0 0.2000 w_1 0.1050 w_2 0.1500 w_3 0.1000}]]]]
if {[catch {lihir::lost_paths $start $after} lost]} {
    expect 0 "lost_paths runs on the widen case: $lost"
    set lost {}
}
set path [lost_to $lost ff_w/D]
set widen [expr {[llength $path] ? [dict get $path widen] : "-"}]
expect {$widen eq "w_2"} "only w_2, the shared net that grew most, is widened ($widen)"

# READ PATHS
set misplaced [paths misplaced [list [record {reserve setup 0.0000}] [record {reserve hold 0.0100}] \
    [record {early hold vclk out_a in_a 0.0010 d_1 0.0800}] \
    [record {path hold vclk out_a 0.0300}]]]
set read [catch {lihir::read_paths $misplaced} message]
expect {$read && [string match "*misplaced.paths.tsv:4:*early*" $message]} \
    "read_paths refuses an early record before its path, on its line ($message)"
set alone [paths alone [list [record {reserve setup 0.0000}] [record {reserve hold 0.0100}] \
    [record {path hold vclk out_b 0.0300 ck_b 0.0100}] \
    [record {early hold vclk out_a in_a 0.0010 d_1 0.0800}]]]
set read [catch {lihir::read_paths $alone} message]
expect {$read && [string match "*alone.paths.tsv:5:*early*" $message]} \
    "read_paths refuses an early record whose endpoint has no path ($message)"
set crossed [paths other [list [record {reserve setup 0.0000}] [record {reserve hold 0.0100}] \
    [record {path hold vclk out_a 0.0300 ck_a 0.0100}] \
    [record {path hold vclk out_b 0.0300 ck_b 0.0100}] \
    [record {early hold vclk out_a in_a 0.0010 d_1 0.0800}]]]
set read [catch {lihir::read_paths $crossed} message]
expect {$read && [string match "*other.paths.tsv:6:*early*" $message]} \
    "read_paths refuses an early record that follows the path of another endpoint ($message)"
set after_setup [paths setup [list [record {reserve setup 0.0000}] [record {reserve hold 0.0100}] \
    [record {path hold vclk out_a 0.0300 ck_a 0.0100}] \
    [record {path setup vclk out_a 0.0500 ck_a 0.0100 d_1 0.0800}] \
    [record {early hold vclk out_a in_a 0.0010 d_1 0.0800}]]]
set read [catch {lihir::read_paths $after_setup} message]
expect {$read && [string match "*setup.paths.tsv:6:*early*" $message]} \
    "read_paths refuses an early record after the setup path of its endpoint, though its hold path came before\
    ($message)"
set setup_early [paths side [list [record {reserve setup 0.0000}] [record {reserve hold 0.0100}] \
    [record {path setup vclk out_a 0.0500 ck_a 0.0100 d_1 0.0800}] \
    [record {early setup vclk out_a in_a 0.0010 d_1 0.0800}]]]
set read [catch {lihir::read_paths $setup_early} message]
expect {$read && [string match "*side.paths.tsv:5:*early*" $message]} \
    "read_paths refuses an early record of a setup path ($message)"

if {$failures} {
    puts "FAIL: $failures checks failed"
    exit 1
}
puts "PASS"
