# Usage: tclsh baseline/baseline.tcl STEP BLOCK [RUN]

set argv [lassign $argv step nickname run]
set root [file normalize [file join [file dirname [info script]] ..]]
set flow_home $::env(FLOW_HOME)
set flow_work $root/build/$nickname
set results $flow_work/results/ihp-sg13g2/$nickname/base
set objects $flow_work/objects/ihp-sg13g2/$nickname/base
set out $root/build/baseline/$nickname
set start $results/6_final.odb

set held_lock ""

proc fail {message} {
  global held_lock
  if {$held_lock ne ""} { file delete $held_lock }
  puts stderr "baseline: $message"
  exit 1
}

if {![file exists $start] || ![file exists $objects/vars.tcl]} {
  fail "no routed start in $results: run the block's start target first"
}
file mkdir $out/stamps

# FLOW SETTINGS
source $root/scripts/judge/flow.tcl
set settings [flow_settings $objects/vars.tcl]

proc setting {name} {
  global settings
  if {![dict exists $settings $name]} { fail "the flow sets no $name" }
  return [dict get $settings $name]
}

# DIGEST STAMPS
# A step runs again only when the content of its inputs has changed since its last successful run. Dates are not
# used, because the build folder outlives checkouts.
proc digest_text {text} {
  return [lindex [exec sha256sum << $text] 0]
}

proc digest_file {path} {
  if {![file isfile $path]} { fail "input $path is missing" }
  return [lindex [exec sha256sum $path] 0]
}

# Inputs are files (digested) and plain words such as tool versions.
proc step {name inputs outputs body} {
  global out
  set lines {}
  foreach input $inputs {
    if {[string index $input 0] eq "/"} {
      lappend lines "$input [digest_file $input]"
    } else {
      lappend lines $input
    }
  }
  set digest [digest_text [join $lines \n]]
  set stamp $out/stamps/$name.sha256
  set previous ""
  if {[file exists $stamp]} {
    set handle [open $stamp]
    set previous [string trim [read $handle]]
    close $handle
  }
  set present 1
  foreach output $outputs {
    if {![file exists $output]} { set present 0 }
  }
  if {$previous eq $digest && $present} {
    puts "baseline $name: inputs unchanged, kept"
    return
  }

  # Two runs of one step would write the same files, so a step holds a lock while it runs.
  global held_lock
  set lock $out/stamps/$name.lock
  if {[catch {open $lock {WRONLY CREAT EXCL}} handle]} {
    fail "$lock exists: another run of $name is active, or one was killed and its lock must be deleted"
  }
  close $handle
  set held_lock $lock

  file delete $stamp
  puts "baseline $name: running"
  set begin [clock seconds]
  if {[catch {uplevel #0 $body} message options]} {
    fail "$name stopped: $message"
  }
  set seconds [expr {[clock seconds] - $begin}]
  foreach output $outputs {
    if {![file exists $output]} { fail "$name did not write $output" }
  }
  set handle [open $stamp w]
  puts $handle $digest
  close $handle
  set handle [open $out/times.tsv a]
  puts $handle "$name\t$seconds"
  close $handle
  file delete $lock
  set held_lock ""
  puts "baseline $name: done in $seconds s"
}

proc openroad {log args} {
  if {[catch {exec openroad -exit -no_init {*}$args >& $log}]} {
    fail "openroad $args failed, see $log"
  }
}

# Netlist, design description and constraints that a signoff configuration names, for its digest
proc named_files {config_text} {
  global root
  set files {}
  foreach word [regexp -all -inline {"[^"]+\.(?:v|json|sdc)"} $config_text] {
    set path [file join $root [string trim $word \"]]
    lappend files $path
    if {[string match *.json $path] && [file isfile $path]} {
      set handle [open $path]
      foreach sdc [regexp -all -inline {"[^"]+\.sdc"} [read $handle]] { lappend files [file join $root [string trim $sdc \"]] }
      close $handle
    }
  }
  return [lsort -unique $files]
}

# Files that a signoff configuration includes, with those that they include in turn
proc included_files {config_text} {
  global root
  set files {}
  foreach line [split $config_text \n] {
    if {[string index $line 0] eq "\["} break
    if {![regexp {^include\s*=(.*)$} $line -> value]} continue
    foreach word [regexp -all -inline {"[^"]+"} $value] {
      set path [file join $root [string trim $word \"]]
      if {![file isfile $path]} { fail "$path, included by a signoff configuration, is missing" }
      set handle [open $path]
      set text [read $handle]
      close $handle
      lappend files $path {*}[included_files $text]
    }
  }
  return $files
}

proc read_swaps {path} {
  set figures [dict create single_before -1 swap 0 reverted 0 markers -1]
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    switch [lindex $line 0] {
      single_before { dict set figures single_before [lindex $line 1] }
      markers { dict set figures markers [lindex $line 1] }
      swap { dict incr figures swap }
      reverted { dict incr figures reverted }
    }
  }
  close $handle
  return $figures
}

proc read_counts {path} {
  set figures [dict create]
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] == 2} { dict set figures {*}$fields }
  }
  close $handle
  return $figures
}

if {!($step in {owner fill count gds tolerance} || $step in {signoff antenna tiles figures} && $run in {start baseline}
      || $step eq "reroute" && $run in {start 1 2 3 4 5 6 7 8 9 10})} {
  fail "unknown step $step $run"
}

set openroad_version [exec openroad -version]
set klayout_version [exec klayout -v]
set owner_cores 3

# OWNER SCRIPT
# One swap pass, then revert passes in fresh processes until one flags nothing.
if {$step eq "owner"} {
  step owner [list $start $root/baseline/owner_vias.tcl $openroad_version] [list $out/owner.odb $out/swaps.txt] {
    set ::env(SWAPS) $out/swaps.txt
    set ::env(MODE) swap
    set ::env(IN_DB) $start
    set ::env(OUT_DB) $out/owner_0.odb
    file delete $out/swaps.txt $out/owner.odb {*}[glob -nocomplain $out/owner_*.odb $out/owner_revert_*.log]
    openroad $out/owner_swap.log -threads $owner_cores $root/baseline/owner_vias.tcl

    set ::env(MODE) revert
    set settled 0
    for {set pass 1} {$pass <= 5} {incr pass} {
      set ::env(IN_DB) $out/owner_[expr {$pass - 1}].odb
      set ::env(OUT_DB) $out/owner_$pass.odb
      openroad $out/owner_revert_$pass.log -threads $owner_cores $root/baseline/owner_vias.tcl
      set handle [open $out/owner_revert_$pass.log]
      set text [read $handle]
      close $handle
      if {![regexp {owner_vias: (\d+) markers, (\d+) swaps flagged} $text -> markers flagged]} {
        fail "revert pass $pass printed no marker count"
      }
      puts "baseline owner: revert pass $pass, $markers markers, $flagged swaps flagged"
      if {$flagged == 0} {
        set settled $pass
        break
      }
    }
    if {!$settled} { fail "the owner script still flags swaps after 5 revert passes" }
    file copy -force $out/owner_$settled.odb $out/owner.odb
    set handle [open $out/owner_passes.txt w]
    puts $handle "revert passes $settled, markers at the last pass $markers"
    puts $handle "start [digest_file $start]"
    close $handle
  }
}

# STOCK DENSITY FILL
if {$step eq "fill"} {
  set fill_config [setting FILL_CONFIG]
  step fill [list $out/owner.odb $fill_config $root/baseline/fill.tcl $openroad_version] \
      [list $out/baseline.odb $out/baseline.def] {
    set ::env(IN_DB) $out/owner.odb
    set ::env(FILL_CONFIG) $fill_config
    set ::env(OUT_DB) $out/baseline.odb
    set ::env(OUT_DEF) $out/baseline.def
    openroad $out/fill.log $root/baseline/fill.tcl
  }
}

# SINGLE-CUT SIGNAL VIAS
# Both counts must agree with the owner script's own figures.
if {$step eq "count"} {
  step count [list $start $out/baseline.odb $out/swaps.txt $root/baseline/count_vias.tcl $openroad_version] \
      [list $out/start_vias.tsv $out/baseline_vias.tsv] {
    # The flow may rebuild the start while the baseline is made from it.
    set handle [open $out/owner_passes.txt]
    set used [regexp -inline {start (\S+)} [read $handle]]
    close $handle
    if {[lindex $used 1] ne [digest_file $start]} {
      fail "the start changed after the owner script ran on it: make the baseline again"
    }
    foreach {name db} [list start $start baseline $out/baseline.odb] {
      set ::env(IN_DB) $db
      set ::env(OUT) $out/${name}_vias.tsv
      openroad $out/count_$name.log $root/baseline/count_vias.tcl
    }
    set swaps [read_swaps $out/swaps.txt]
    set before [read_counts $out/start_vias.tsv]
    set after [read_counts $out/baseline_vias.tsv]
    set expected_after [expr {[dict get $swaps single_before] - [dict get $swaps swap]}]
    puts "baseline count: start [dict get $before single_signal_owner], owner script [dict get $swaps single_before]"
    puts "baseline count: baseline [dict get $after single_signal_owner], owner script $expected_after"
    if {[dict get $before single_signal_owner] != [dict get $swaps single_before]
        || [dict get $after single_signal_owner] != $expected_after} {
      file delete $out/start_vias.tsv $out/baseline_vias.tsv
      fail "the via counts disagree with the owner script's"
    }
  }
}

# GDS
# Streamed as the flow streams, merged with the cell and SRAM GDS, and held to the database's vias and fill.
if {$step eq "gds"} {
  set stream_inputs [list $out/baseline.def $out/baseline_vias.tsv $root/baseline/stream_gds.py \
    $objects/klayout.lyt $flow_home/util/def2stream.py $klayout_version {*}[setting GDSOAS_FILES]]
  step gds $stream_inputs [list $out/baseline.gds] {
    if {[catch {exec $::env(PYTHON_EXE) $root/baseline/stream_gds.py --def $out/baseline.def \
        --lyt $objects/klayout.lyt --lyt-base $results --gds {*}[setting GDSOAS_FILES] --top [setting DESIGN_NAME] \
        --allow-empty [setting GDS_ALLOW_EMPTY] --counts $out/baseline_vias.tsv --out $out/baseline.gds \
        >& $out/stream.log}]} {
      file delete $out/baseline.gds
      fail "streaming failed, see $out/stream.log"
    }
  }
  step gds_start [list $results/6_final.gds $out/start_vias.tsv $root/baseline/stream_gds.py] \
      [list $out/stream_start.log] {
    if {[catch {exec $::env(PYTHON_EXE) $root/baseline/stream_gds.py --check-only --top [setting DESIGN_NAME] \
        --counts $out/start_vias.tsv --out $results/6_final.gds >& $out/stream_start.log.part}]} {
      fail "the start's GDS differs from its database, see $out/stream_start.log.part"
    }
    file rename -force $out/stream_start.log.part $out/stream_start.log
  }
}

# SIGN-OFF
# The block's configuration with its [files] pointed at the start or the baseline.
if {$step eq "signoff"} {
  set source $root/signoff/$nickname.toml
  if {$run eq "start"} {
    set odb $start
    set gds $results/6_final.gds
  } else {
    set odb $out/baseline.odb
    set gds $out/baseline.gds
  }
  set handle [open $source]
  set text [read $handle]
  close $handle
  set config_text ""
  foreach line [split [string trimright $text \n] \n] {
    regsub {^odb = .*} $line "odb = \"$odb\"" line
    regsub {^gds = .*} $line "gds = \"$gds\"" line
    append config_text $line \n
  }
  file mkdir $out/config_$run
  set config $out/config_$run/$nickname.toml
  set handle [open $config w]
  puts -nonewline $handle $config_text
  close $handle
  set inputs [list $config $odb $gds {*}[included_files $config_text] [exec signoff --version]]
  lappend inputs {*}[named_files $config_text]
  set report $out/signoff_$run/report.json
  if {[catch {block_row $root $nickname} row]} { fail $row }
  set checks [dict get $row checks]
  set jobs [dict get $row jobs]
  lappend inputs $checks
  step signoff_$run $inputs [list $report] {
    cd $root
    set code 0
    if {[catch {exec signoff run $config --only $checks -j $jobs --out $out/signoff_$run \
        >& $out/signoff_$run.log} message options]} {
      set code [lindex [dict get $options -errorcode] 2]
    }
    set handle [open $out/signoff_$run.log]
    set log [read $handle]
    close $handle
    if {$code ni {0 1} || ![regexp {SIGNOFF \w+} $log]} {
      file delete $report
      fail "signoff stopped (exit $code), see $out/signoff_$run.log"
    }
  }
}

# STRICT ANTENNA DECK
# The kit's deck, changed so that a diode protects a gate only on the metal levels that already join it.
if {$step eq "antenna"} {
  set decks $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
  set gds [expr {$run eq "start" ? "$results/6_final.gds" : "$out/baseline.gds"}]
  step antenna_$run [list $gds $decks/antenna.drc $klayout_version] [list $out/antenna_$run.lyrdb] {
    set handle [open $decks/antenna.drc]
    set text [read $handle]
    close $handle
    set changes [list "area(d) > 0.16 ? 1 : 0" 0 "\{ var =>" "\{ \"d\" => diode, var =>" \
      "area(#\{var\})" "area(d) > 0.16 ? 0 : area(#\{var\})"]
    foreach {from to} $changes {
      if {[string first $from $text] < 0} { fail "the kit's antenna deck has no \"$from\" to change" }
    }
    set text [string map $changes $text]
    if {![regsub -line {^ *script_dir = .*$} $text "script_dir = '$decks'" text]} {
      fail "the kit's antenna deck sets no script_dir"
    }
    set deck $out/antenna_strict.drc
    set handle [open $deck w]
    puts -nonewline $handle $text
    close $handle
    if {[catch {exec klayout -b -r $deck -rd input=$gds -rd topcell=[setting DESIGN_NAME] -rd threads=1 \
        -rd report=$out/antenna_$run.lyrdb.part >& $out/antenna_$run.log}]} {
      fail "the antenna deck stopped, see $out/antenna_$run.log"
    }
    file rename -force $out/antenna_$run.lyrdb.part $out/antenna_$run.lyrdb
  }
}

# DENSITY WINDOWS
if {$step eq "tiles"} {
  set gds [expr {$run eq "start" ? "$results/6_final.gds" : "$out/baseline.gds"}]
  step tiles_$run [list $gds $root/scripts/density_tiles.py $root/rules/sg13g2.rules] [list $out/tiles_$run.tsv] {
    catch {exec $::env(PYTHON_EXE) $root/scripts/density_tiles.py --gds $gds --rules $root/rules/sg13g2.rules \
      --out $out/tiles_$run.tsv.part >& $out/tiles_$run.log}
    set handle [open $out/tiles_$run.log]
    set log [read $handle]
    close $handle
    if {![regexp {density_tiles: \d+ windows out of limits} $log] || ![file exists $out/tiles_$run.tsv.part]} {
      fail "the density windows were not measured, see $out/tiles_$run.log"
    }
    file rename -force $out/tiles_$run.tsv.part $out/tiles_$run.tsv
  }
}

# RECORD FIGURES
if {$step eq "figures"} {
  if {[catch {exec $::env(PYTHON_EXE) $root/baseline/figures.py record $out $run --out $out/figures_$run.tsv} message]} {
    fail $message
  }
  puts "baseline figures: $out/figures_$run.tsv"
}

# REROUTES FOR THE TIMING TOLERANCE
# Each run reroutes its own random set of nets as the driver reroutes edited nets, with the router shuffled by the
# same seed, and every layout is timed as the judge times it. The configuration holds the timing inputs of the
# block, and the time command reads no tolerance, so the floors stand in for the one being measured.
proc time_layout {config def folder} {
  global root
  if {[catch {exec $root/bin/lihir time --config $config --def $def --out $folder >& $folder.log}]} {
    fail "bin/lihir time failed on $def, see $folder.log"
  }
}

if {$step eq "reroute"} {
  set folder $out/tolerance
  set config $folder/lihir.tcl
  set start_def $results/6_final.def
  file mkdir $folder
  set timing_inputs [list $config $start_def $root/bin/lihir {*}[lsort [glob $root/driver/*.tcl]] $openroad_version]

  if {$run eq "start"} {
    if {[catch {block_policy $root $settings} policy]} { fail $policy }
    if {[catch {block_sdc $settings} sdc_text]} { fail $sdc_text }
    set macro_lefs [expr {[dict exists $settings ADDITIONAL_LEFS] ? [setting ADDITIONAL_LEFS] : {}}]
    set sdc $folder/$nickname.sdc
    set handle [open $sdc w]
    puts -nonewline $handle $sdc_text
    close $handle
    set lines [list \
      [list set design [setting DESIGN_NAME]] \
      [list set def $start_def] \
      [list set tech_lef [setting TECH_LEF]] \
      [list set cell_lefs [setting SC_LEF]] \
      [list set macro_lefs $macro_lefs] \
      [list set verilog $results/6_final.v] \
      [list set sdc $sdc] \
      [list set slow_liberty [setting SLOW_LIB_FILES]] \
      [list set fast_liberty [setting FAST_LIB_FILES]] \
      [list set rcx_rules [setting RCX_RULES]] \
      [list set rules $root/rules/sg13g2.rules] \
      [list set masters $folder/masters.tsv] \
      [list set policy $policy] \
      [list set timing_tolerance_ns {0.003 0.030 0.003 0.030}] \
      [list set threads 1]]
    set handle [open $config w]
    puts $handle [join $lines \n]
    close $handle

    set masters [lmap lef $macro_lefs { file rootname [file tail $lef] }]
    set cell_gds $flow_home/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds
    step reroute_start [list {*}$timing_inputs [setting SDC_FILE] {*}[setting SLOW_LIB_FILES] \
        {*}[setting FAST_LIB_FILES] [setting RCX_RULES] $policy $results/6_final.v] \
        [list $folder/masters.tsv $folder/start/timing.tsv] {
      if {[catch {exec $::env(PYTHON_EXE) $root/scripts/master_density.py --gds {*}[setting GDSOAS_FILES] \
          --library $cell_gds --cells {*}$masters --out $folder/masters.tsv >& $folder/masters.log}]} {
        fail "the master densities were not measured, see $folder/masters.log"
      }
      file delete -force $folder/start
      time_layout $config $start_def $folder/start
    }
  } else {
    if {![file exists $folder/start/timing.tsv]} { fail "the start is not timed: run reroute $nickname start first" }
    set threads 2
    set run_folder $folder/run_$run
    step reroute_$run [list {*}$timing_inputs $folder/start/layout.timing.tsv $root/baseline/reroute.tcl \
        "seed $run threads $threads"] [list $run_folder/timing.tsv] {
      file delete -force $run_folder
      file mkdir $run_folder

      # The run works from its own copy of the driver, as bin/lihir does.
      file copy $root/driver $run_folder/driver
      file copy $root/baseline/reroute.tcl $run_folder/reroute.tcl
      set ::env(LIHIR_HOME) $run_folder
      set ::env(LIHIR_CONFIG) $config
      set ::env(START_DEF) $start_def
      set ::env(START_EXPORT) $folder/start/layout.timing.tsv
      unset -nocomplain ::env(NETS)
      set ::env(SEED) $run
      set ::env(THREADS) $threads
      set ::env(OUT) $run_folder
      set begin [clock seconds]
      openroad $run_folder/reroute.log -no_splash $run_folder/reroute.tcl

      time_layout $config $run_folder/rerouted.def $run_folder/time
      set handle [open $run_folder/set.tsv a]
      puts $handle "seconds\t[expr {[clock seconds] - $begin}]"
      close $handle
      file copy $run_folder/time/timing.tsv $run_folder/timing.tsv
    }
  }
}

# TIMING TOLERANCE
if {$step eq "tolerance"} {
  set folder $out/tolerance
  set runs {}
  for {set run 1} {$run <= 10} {incr run} {
    if {![file exists $folder/run_$run/timing.tsv]} { fail "reroute $run has no timing" }
    lappend runs $folder/run_$run
  }
  file mkdir $root/runs/$nickname
  if {[catch {exec $::env(PYTHON_EXE) $root/baseline/figures.py tolerance --start $folder/start/timing.tsv \
      --out $root/runs/$nickname/tolerance.tsv {*}$runs} message]} {
    fail $message
  }
  puts $message
}
