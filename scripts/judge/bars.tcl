set rows {}
set failures {}
set start_figures [read_figures $baseline/figures_start.tsv]
set baseline_figures [read_figures $baseline/figures_baseline.tsv]
set density_names [density_names $rules]
set layout [read_report $out/signoff_layout $out/signoff_layout.log]
set decks_report [read_report $out/signoff_decks $out/signoff_decks.log]

# ANTENNA
set text [item_text $layout antenna nets]
set final [expr {[regexp {^(\d+) nets} $text -> count] ? $count : "not run"}]
row "Antenna, signoff check_antennas (nets)" [figure $start_figures antenna_failed_items] \
  [figure $baseline_figures antenna_failed_items] $final 0 [expr {[check_status $layout antenna] eq "pass"}] \
  "B signoff_start, signoff_baseline; J signoff_layout" [expr {[dict size $layout] ? "" : [job_note signoff_layout]}]

set markers [lyrdb_markers $out/antenna_final.lyrdb]
set start_markers [lyrdb_markers $baseline/antenna_start.lyrdb]
if {[missing $markers] || [jobs::state antenna_deck] ne "passed"} {
  row "Antenna, strict kit deck (markers)" [llength $start_markers] [figure $baseline_figures strict_antenna_markers] \
    "not run" 0 0 "B antenna_start, antenna_baseline; J antenna_final" [job_note antenna_deck]
} else {
  set new [llength [lmap marker $markers { if {$marker in $start_markers} continue; set marker }]]
  row "Antenna, strict kit deck (markers)" [llength $start_markers] [figure $baseline_figures strict_antenna_markers] \
    "[llength $markers] ($new not at the start)" "0, no set is listed" [expr {[llength $markers] == 0}] \
    "B antenna_start, antenna_baseline; J antenna_final"
}

# DENSITY
lassign [split_rules [figures_rules $start_figures] $density_names] start_density start_other
lassign [split_rules [figures_rules $baseline_figures] $density_names] baseline_density baseline_other
lassign [split_rules [report_rules $decks_report] $density_names] final_density final_other
set deck_ran [string match "*density*" [item_text $decks_report drc deck]]
row "Density, signoff drc with the kit's density rules (rules failing)" [dict size $start_density] \
  [dict size $baseline_density] [expr {$deck_ran ? [dict size $final_density] : "not run"}] 0 \
  [expr {$deck_ran && [dict size $final_density] == 0}] "B signoff_start, signoff_baseline; J signoff_decks" \
  [expr {$deck_ran ? "rules [join [dict keys $final_density] {, }]" : "the density deck did not run: [job_note signoff_decks]"}]

set windows ""
if {[file exists $out/tiles.log]} { regexp {density_tiles: (\d+) windows out of limits} [read_text $out/tiles.log] -> windows }
row "Density, scripts/density_tiles.py (windows out of limits)" [figure $start_figures tile_violations] \
  [figure $baseline_figures tile_violations] [expr {$windows ne "" ? $windows : "not run"}] 0 \
  [expr {$windows eq "0" && [file exists $out/tiles_final.tsv]}] "B tiles_start, tiles_baseline; J tiles_final" \
  [expr {$windows eq "" ? [job_note tiles] : ""}]

# SINGLE-CUT VIAS
set single [tsv_value $out/final_vias.tsv single_signal]
set owner [figure $baseline_figures single_signal]
set limit [expr {[string is integer -strict $owner] ? $owner / 2 : "missing"}]
row "Single-cut signal vias" [figure $start_figures single_signal] $owner \
  [expr {[missing $single] ? "not run" : $single}] "at most $limit" \
  [expr {[string is integer -strict $single] && [string is integer -strict $owner] && 2 * $single <= $owner}] \
  "B count; J final_vias" [job_note vias]

# TIMING
# Judged by the driver's extraction with the fill bounded, since sign-off's extraction does not see fill, within the
# tolerance of the run's own rerouted nets.
timing::rows $out

# Sign-off's own timing of the final layout. Its slacks are recorded, and every timing check that passed at the start
# must still pass.
set signoff_timing {}
if {[file isdirectory $out/signoff_layout/timing] &&
    ![catch {exec $python $root/baseline/figures.py timing $out/signoff_layout} text]} {
  foreach line [split $text \n] {
    lassign [split $line \t] key value
    if {$key ne ""} { dict set signoff_timing $key $value }
  }
}
set start_report [read_report $baseline/signoff_start $baseline/signoff_start.log]
set broken {}
set judged 0
foreach check {corners parasitics slack clocks electrical sdc constrained exceptions} {
  foreach entry [check_items $start_report $check] {
    if {[dict get $entry status] ne "pass"} continue
    incr judged
    set now missing
    foreach other [check_items $layout $check] {
      if {[dict get $other name] eq [dict get $entry name]} { set now [dict get $other status] }
    }
    if {$now ne "pass"} { lappend broken "$check/[dict get $entry name] $now" }
  }
}
if {![dict size $layout]} { set broken {} }
set held [expr {[dict size $signoff_timing] > 0 && $judged > 0 && ![llength $broken]}]
row "Sign-off timing checks that passed at the start (items)" $judged - \
  [expr {[dict size $layout] ? "[expr {$judged - [llength $broken]}] pass" : "not run"}] "all $judged pass" $held \
  "B signoff_start; J signoff_layout" [expr {[llength $broken] ? [join $broken {, }] :
  [dict size $layout] ? "" : [job_note signoff_layout]}]

# SHORT CRITICAL AREA
set layers [sampler_layers $out/sampler.log]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  if {![dict exists $layers $layer]} {
    row "Short CA, $layer (um2)" - "not run" "not run" "final <= baseline" 0 "J sampler" \
      "the sampler gave no verdict on $layer: [job_note sampler]"
    continue
  }
  lassign [dict get $layers $layer] base final difference low high verdict
  row "Short CA, $layer (um2)" - $base "$final ($verdict, difference $low to $high)" "final <= baseline" \
    [string match pass* $verdict] "J sampler"
}

# INVARIANTS
set router [expr {[dict exists $layout checks routing figures router_violations value] ?
  [dict get $layout checks routing figures router_violations value] : "not run"}]
foreach {check label report folder figure} [list placement "Placement legal, signoff placement" $layout signoff_layout - \
    routing "Routing clean, signoff routing (router markers)" $layout signoff_layout $router \
    lvs "LVS, signoff lvs" $decks_report signoff_decks - \
    equiv "Logic equal to synthesis, signoff equiv" $layout signoff_layout - \
    frozen "Frozen against the start, signoff frozen" $layout signoff_layout -] {
  set status [expr {[dict size $report] ? [check_status $report $check] : "not run"}]
  set before [expr {[dict exists $start_figures check_$check] ? [figure $start_figures check_$check] : "not run"}]
  set after [expr {[dict exists $baseline_figures check_$check] ? [figure $baseline_figures check_$check] : "not run"}]
  set shown [expr {$figure eq "-" ? $status : "$status, $figure"}]
  set notes [lmap entry [check_items $report $check] {
    if {[dict get $entry status] eq "pass"} continue
    string cat [dict get $entry name] ": " [dict get $entry text]
  }]
  if {![dict size $report]} { lappend notes [job_note $folder] }
  row $label $before $after $shown pass [expr {$status eq "pass"}] "B signoff_start, signoff_baseline; J $folder" \
    [join $notes {; }]
}

# The kit's deck must find nothing new apart from density, and the GDS must be the database's for it to count.
set held [expr {![missing [item_text $decks_report drc gds/wires]] && $deck_ran}]
foreach item {gds/wires gds/cells} {
  foreach entry [check_items $decks_report drc] {
    if {[dict get $entry name] eq $item && [dict get $entry status] ne "pass"} { set held 0 }
  }
}
set added {}
dict for {rule count} $final_other {
  if {![dict exists $start_other $rule] || [dict get $start_other $rule] < $count} { lappend added "$rule $count" }
}
row "No new DRC marker, signoff drc without density (markers)" [marker_total $start_other] \
  [marker_total $baseline_other] [expr {$deck_ran ? [marker_total $final_other] : "not run"}] \
  "no rule more than at the start" [expr {$held && ![llength $added]}] "B signoff_start, signoff_baseline; J signoff_decks" \
  [expr {[llength $added] ? "new: [join $added {, }]" : [dict size $decks_report] ? "" : [job_note signoff_decks]}]

set text [expr {[file exists $out/wire_diff.log] ? [read_text $out/wire_diff.log] : ""}]
set nets [expr {[regexp {lihir: (\d+) clock and dont-touch nets are unchanged} $text -> count] ? "$count unchanged" :
  [regexp {lihir: (\d+) of (\d+) clock and dont-touch nets changed} $text -> changed total] ? "$changed of $total changed" :
  "not run"}]
row "Clock and dont-touch wiring, lihir wire-diff" - - $nets "unchanged" [expr {[jobs::state wire_diff] eq "passed"}] \
  "J wire_diff" [job_note wire_diff]

row "Finishing run, lihir finish (exit status)" - - $finish_status 0 [expr {$finish_status eq "0"}] "F finish.log" \
  [expr {[string is integer -strict $finish_status] ? "lihir finish stopped with exit $finish_status, see [shown $finish]/finish.log" :
  "the finishing run is older than its inputs or missing, so make $target-finish first"}]

# RECORD
set lines {}
lappend lines "# Judging of $nickname" ""
set judged_text [expr {$finished ? "The finished layout of \`make $target-finish\` was judged against the routed start\
and the baseline of \`make $target-baseline\`, each check in a fresh process." : "The finishing run\
(\`make $target-finish\`) left no finished layout, so every bar of the final layout fails as not run, and only the\
figures of the start and the baseline were taken."}]
lappend lines "Written by scripts/judge.tcl (\`make $target-judge\`). $judged_text The judge took $seconds s on $jobs::limit cores.\
[expr {[llength $failures] ? "[llength $failures] bars failed." : "Every bar passed."}]" ""
lappend lines "| Bar | Start | Baseline | Final | Requirement | Result | Runs |" "|---|---|---|---|---|---|---|"
foreach entry $rows {
  lappend lines "| [join [lmap cell $entry { string map {| /} $cell }] { | }] |"
}
lappend lines "" "Runs and their folders:" ""
lappend lines "| Run | Make target | Folder |" "|---|---|---|"
lappend lines "| B | \`make $target-baseline\` | build/baseline/$nickname |"
lappend lines "| F | \`make $target-finish\` | [shown $finish] |"
lappend lines "| J | \`make $target-judge\` | [shown $out] |"
lappend lines "" "Sign-off's timing of the final layout, whose extraction does not see fill, is recorded here without a bar." ""
lappend lines "| Figure (ns) | Start | Baseline | Final |" "|---|---|---|---|"
foreach name {setup_wns_slow setup_tns_slow hold_wns_fast hold_tns_fast} {
  set final [expr {[dict exists $signoff_timing $name] ? [format %.4f [dict get $signoff_timing $name]] : "not run"}]
  lappend lines "| $name | [figure $start_figures $name] | [figure $baseline_figures $name] | $final |"
}
lappend lines {*}[timing::section $out]
if {[llength $failures]} {
  lappend lines "" "Failed bars:" ""
  foreach failure $failures { lappend lines "- $failure" }
}
set skipped [lmap name $jobs::order { if {[jobs::state $name] eq "passed"} continue; job_note $name }]
if {[llength $skipped]} {
  lappend lines "" "Jobs that exited non-zero or did not start (a sign-off run exits 1 when a check fails):" ""
  foreach note $skipped { lappend lines "- $note" }
}
file mkdir [file dirname $record]
set handle [open $record w]
puts $handle [join $lines \n]
close $handle
puts "judge: $record, [llength $failures] bars failed"
foreach failure $failures { puts "judge: FAIL $failure" }
exit [expr {[llength $failures] ? 1 : 0}]
