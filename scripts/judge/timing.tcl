# TIMING JOBS
# The start and the finished layout timed by lihir time, and the tolerance of the run's own rerouted nets: each run
# reroutes them on the start with the router's seed, every other net held, and is timed the same way.
namespace eval timing {
  variable runs {1 2 3 4 5 6 7 8 9 10}
  variable figures {setup_wns_slow "setup WNS, slow" setup_tns_slow "setup TNS, slow" hold_wns_fast "hold WNS, fast"
    hold_tns_fast "hold TNS, fast"}
  # Why the run set has no tolerance, when it has none
  variable missing ""
  variable nets {}
}

# The finishing run's rerouted_nets.txt through the driver's own reader, which refuses a file that is missing or
# unreadable.
proc timing::read_nets {path} {
  global root
  set reader [interp create]
  $reader eval [list source $root/driver/config.tcl]
  $reader eval [list source $root/driver/tolerance.tcl]
  $reader eval {proc lihir::fail {message} { error $message }}
  set failed [catch {$reader eval [list lihir::read_rerouted $path]} result]
  interp delete $reader
  return [list $failed $result]
}

proc timing::add_jobs {out config start_def final_def finish finished} {
  global root python
  variable runs
  variable missing
  variable nets
  set reroute_cores 2
  jobs::add time_start 2 {} [list $root/bin/lihir time --config $config --def $start_def --out $out/time_start] \
    $out/time_start.log
  if {!$finished} {
    set missing "there is no finished layout"
    return
  }
  jobs::add time_final 2 {} [list $root/bin/lihir time --config $config --def $final_def --out $out/time_final] \
    $out/time_final.log

  set folder $out/run_set
  file mkdir $folder
  lassign [read_nets $finish/rerouted_nets.txt] failed result
  if {$failed} {
    set missing $result
    return
  }
  set nets $result
  file copy -force $finish/rerouted_nets.txt $folder/rerouted_nets.txt
  if {![llength $nets]} {
    jobs::add run_set 1 time_start [list $python $root/baseline/figures.py tolerance \
      --start $out/time_start/timing.tsv --out $folder/tolerance.tsv --empty-set] $folder/tolerance.log
    return
  }
  set needs time_start
  foreach run $runs {
    jobs::add reroute_$run $reroute_cores {} [list env LIHIR_HOME=$root LIHIR_CONFIG=$config START_DEF=$start_def \
      SEED=$run THREADS=$reroute_cores OUT=$folder/run_$run NETS=$folder/rerouted_nets.txt \
      openroad -exit -no_init -no_splash -threads $reroute_cores $root/baseline/reroute.tcl] $folder/reroute_$run.log 1
    jobs::add time_set_$run 2 reroute_$run [list $root/bin/lihir time --config $config \
      --def $folder/run_$run/rerouted.def --out $folder/run_$run] $folder/time_set_$run.log 1
    lappend needs time_set_$run
  }
  jobs::add run_set 1 $needs [list $python $root/baseline/figures.py tolerance --start $out/time_start/timing.tsv \
    --out $folder/tolerance.tsv {*}[lmap run $runs { string cat $folder/run_ $run }]] $folder/tolerance.log
}

# ROWS
# The table that figures.py wrote, by its first field.
proc timing::table {path} {
  set table [dict create]
  if {![file exists $path]} { return $table }
  foreach line [split [read_text $path] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line \t]
    dict lappend table [lindex $fields 0] [lrange $fields 1 end]
  }
  return $table
}

# A figure passes when it lies within the run set's tolerance of the start, and when it meets its side wherever the
# start meets it, whatever the tolerance.
proc timing::rows {out} {
  variable figures
  variable missing
  set table [table $out/run_set/tolerance.tsv]
  set measured [expr {$missing eq "" && [jobs::state run_set] eq "passed"}]
  foreach {name label} $figures {
    set tolerance ""
    if {$measured && [dict exists $table $name]} {
      lassign [lindex [dict get $table $name] 0] count spread tolerance
    }
    set side [lindex [split $name _] 0]
    set before [tsv_value $out/time_start/timing.tsv $name]
    set before_wns [tsv_value $out/time_start/timing.tsv ${side}_wns_[lindex [split $name _] 2]]
    set after [tsv_value $out/time_final/timing.tsv $name]
    set base [tsv_value $out/time_baseline/timing.tsv $name]
    set numbers [expr {[string is double -strict $before] && [string is double -strict $after]
      && [string is double -strict $before_wns] && [string is double -strict $tolerance]
      && [jobs::state time_start] eq "passed" && [jobs::state time_final] eq "passed"}]
    set requirement "not known"
    set passed 0
    if {$numbers} {
      set floor [expr {$before - $tolerance}]
      set met [expr {$before_wns >= 0}]
      if {$met} { set floor [expr {max($floor, 0.0)}] }
      set met_text [expr {$met ? ", met at the start" : ""}]
      set requirement [format "at least %.4f (tolerance %s%s)" $floor $tolerance $met_text]
      set passed [expr {$after >= $floor - 1e-9}]
    }
    set notes [list [job_note time_start] [job_note time_final]]
    if {$missing ne ""} {
      lappend notes "the run set has no tolerance: $missing"
    } elseif {!$measured} {
      lappend notes "the run set has no tolerance: [job_note run_set]"
    }
    row "Timing, $label (ns, fill extracted)" [expr {[missing $before] ? "not run" : $before}] \
      [expr {[missing $base] ? "not run" : $base}] [expr {[missing $after] ? "not run" : $after}] $requirement \
      $passed "J time_start, time_baseline, time_final, run_set" [string trim [join $notes " "]]
  }
}

# The record's section on the run set: the nets, the ten runs and the statistic.
proc timing::section {out} {
  variable figures
  variable missing
  variable nets
  set lines [list "" "## Timing tolerance of the run's rerouted nets" ""]
  if {$missing ne ""} {
    lappend lines "The run set was not measured, so every timing bar fails: $missing."
    return $lines
  }
  set table [table $out/run_set/tolerance.tsv]
  if {![dict exists $table factor]} {
    lappend lines "The run set's statistic was not written, so every timing bar fails: [job_note run_set]."
    return $lines
  }
  if {![llength $nets]} {
    lappend lines "The finishing run sent no net to the router (\`rerouted_nets.txt\`), so the timing bars are held to\
the floors of 3 ps of WNS and 30 ps of TNS."
  } else {
    lassign [lindex [dict get $table factor] 0] count quantile factor
    set count_text [expr {[llength $nets] == 1 ? "1 net" : "[llength $nets] nets"}]
    lappend lines "The finishing run sent $count_text to the router (\`rerouted_nets.txt\`):\
[join [lmap net $nets { string cat "`" $net "`" }] {, }]. Each run rerouted exactly these nets on the start with the\
router's seed, every other net held, and was timed as the finished layout. The tolerance of each figure is\
max(S - m + $factor s, floor), where $factor is t(0.9975, [expr {$count - 1}]) = $quantile times sqrt(1 + 1/$count)."
  }
  lappend lines "" \
    "| Run | Seed | Failed seeds | Nets | Setup WNS slow | Setup TNS slow | Hold WNS fast | Hold TNS fast |" \
    "|---|---|---|---|---|---|---|---|"
  if {[dict exists $table run]} {
    foreach record [dict get $table run] {
      lassign $record number seed failed size seconds
      lappend lines "| $number | $seed | $failed | $size | [join [lrange $record 5 end] { | }] |"
    }
  }
  foreach key {start mean bound} label {Start "Mean m" "Bound m - t s sqrt(1.1)"} {
    if {[dict exists $table $key]} {
      lappend lines "| $label | | | | [join [lindex [dict get $table $key] 0] { | }] |"
    }
  }
  set spreads {}
  set tolerances {}
  foreach {name label} $figures {
    lassign [lindex [dict get $table $name] 0] count spread tolerance
    lappend spreads $spread
    lappend tolerances $tolerance
  }
  lappend lines "| Sample deviation s | | | | [join $spreads { | }] |" "| Tolerance | | | | [join $tolerances { | }] |"
  lappend lines "" "Figures in ns, from \`[shown $out/run_set/tolerance.tsv]\`."
  return $lines
}
