if {[llength $argv] < 3} {
  puts stderr "usage: tclsh stages.tcl CONFIG WORK_HOME CORES \[--to STAGE\] \[--adopt\] \[VARIABLE=VALUE ...\]"
  exit 2
}
set argv [lassign $argv config work cores]
set last_stage gds
if {[lindex $argv 0] eq "--to"} {
  set argv [lassign $argv - last_stage]
}
# A work folder that the same flow built under another path is adopted: its
# stamps are written for the results that it holds, and nothing runs.
set adopt 0
if {[lindex $argv 0] eq "--adopt"} {
  set argv [lrange $argv 1 end]
  set adopt 1
}
set config [file normalize $config]
set work [file normalize $work]
set flow_home $::env(FLOW_HOME)
set make_args [list -C $flow_home --no-print-directory DESIGN_CONFIG=$config WORK_HOME=$work NUM_CORES=$cores {*}$argv]

proc orfs {args} {
  global make_args
  exec make {*}$make_args {*}$args >@ stdout 2>@ stderr
}

proc digest_text {text} {
  return [lindex [exec sha256sum << $text] 0]
}

set file_digests [dict create]
proc digest_file {path} {
  global file_digests
  if {![dict exists $file_digests $path]} {
    dict set file_digests $path [lindex [exec sha256sum $path] 0]
  }
  return [dict get $file_digests $path]
}

# STAGES
# name, the flow's stage whose variables it reads, make targets, result
set stages {
  {synth     synth     {do-yosys-canonicalize do-yosys do-1_synth}             1_synth.odb}
  {floorplan floorplan {do-floorplan}                                           2_floorplan.odb}
  {place     place     {do-place}                                               3_place.odb}
  {cts       cts       {do-cts}                                                 4_cts.odb}
  {grt       grt       {do-5_1_grt}                                             5_1_grt.odb}
  {route     route     {do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc} 5_route.odb}
  {finish    final     {do-finish}                                              6_final.odb}
  {gds       final     {do-gds}                                                 6_final.gds}
}

# SETTINGS AS THE FLOW SEES THEM
orfs vars
set design [exec make {*}$make_args print-DESIGN_NICKNAME | head -1]
regexp {: (\S+)} $design -> nickname
set objects $work/objects/ihp-sg13g2/$nickname/base
set results $work/results/ihp-sg13g2/$nickname/base
set settings [dict create]
set vars_file [open $objects/vars.tcl]
while {[gets $vars_file line] >= 0} {
  if {[regexp {^set env\((\w+)\) "(.*)"$} $line -> name value]} {
    dict set settings $name [string map [list {$::env(FLOW_HOME)} $flow_home] $value]
  }
}
close $vars_file

# A new thread count alone does not rebuild the layout, and the RESULTS_ lists
# name what the flow has already written.
dict unset settings OPENROAD_ARGS
dict unset settings NUM_CORES
foreach variable [dict keys $settings RESULTS_*] {
  if {$variable ne "RESULTS_DIR"} {
    dict unset settings $variable
  }
}

# Tools, flow scripts and the signoff port-budget procedures start the chain.
set seed [list [exec openroad -version] [exec yosys -V] [exec klayout -v]]
foreach path [lsort [glob $flow_home/scripts/*.tcl $flow_home/scripts/*.mk $flow_home/scripts/*.sh $flow_home/Makefile /opt/signoff/sdc.tcl]] {
  lappend seed $path [digest_file $path]
}
set chain [digest_text [join $seed \n]]

# The flow lists the stages that read each of its variables. Ours, and the
# flow's own that it lists for no stage, are given here with the first stage
# that reads them; a later stage follows through the chain.
set first_stage {
  PKTBUF_FLOW synth PKTBUF_HOME synth PKTBUF_RTL synth PKTBUF_CORE_PERIOD synth PKTBUF_SRAMS synth PKTBUF_SRAM_DIR synth
  PKTBUF_DIE_WIDTH floorplan PKTBUF_DIE_HEIGHT floorplan PKTBUF_PIN_BOTTOM floorplan PKTBUF_PIN_TOP floorplan
  PKTBUF_SDC cts CAP_MARGIN place SLEW_MARGIN place
}

# The configuration acts only through the variables above, so its own text is
# not an input. A comment added to it rebuilds nothing.
set text_only {DESIGN_CONFIG}

# RUN
# A stage is kept when the digest of its inputs equals the one stored at its
# last successful run. File dates are never compared, because the build folder
# outlives checkouts. Files that the flow writes under the work folder are
# results, not inputs, and the chain already stands for them.
file mkdir $work/stamps
set rerun 0
foreach stage $stages {
  lassign $stage name flow_stage targets result
  set skipped [split [exec $flow_home/scripts/non_stage_variables.py $flow_stage] \n]
  set inputs [list $chain]
  foreach variable [lsort [dict keys $settings]] {
    if {$variable in $skipped} {
      continue
    }
    if {[dict exists $first_stage $variable] && [dict get $first_stage $variable] ne $name} {
      continue
    }
    set value [dict get $settings $variable]
    # Paths inside the work folder count from it, so a folder built under
    # another path has the same stamps.
    lappend inputs "$variable=[string map [list $work WORK_HOME] $value]"
    if {$variable in $text_only} {
      continue
    }
    foreach word $value {
      if {[string first $work/ $word] != 0 && [file isfile $word]} {
        lappend inputs "$word [digest_file $word]"
      }
    }
  }
  set chain [digest_text [join $inputs \n]]
  set stamp $work/stamps/$name.sha256

  set previous ""
  if {[file exists $stamp]} {
    set handle [open $stamp]
    set previous [string trim [read $handle]]
    close $handle
  }
  if {!$rerun && $previous eq $chain && [file exists $results/$result]} {
    puts "stage $name: inputs unchanged, kept"
    if {$name eq $last_stage} {
      break
    }
    continue
  }

  set rerun 1
  file delete $stamp
  set start [clock seconds]
  if {$adopt} {
    if {![file exists $results/$result]} {
      puts stderr "stage $name: nothing to adopt, $results/$result is missing"
      exit 1
    }
    puts "stage $name: adopted"
  } else {
    puts "stage $name: running [join $targets]"
    orfs {*}$targets
  }
  set seconds [expr {[clock seconds] - $start}]

  set handle [open $stamp w]
  puts $handle $chain
  close $handle
  set handle [open $work/stamps/$name.inputs w]
  puts $handle [join $inputs \n]
  close $handle
  set handle [open $work/stamps/times.txt a]
  puts $handle "[clock format $start -format {%Y-%m-%dT%H:%M:%S}] $name $seconds s"
  close $handle
  puts "stage $name: done in $seconds s"
  if {$name eq $last_stage} {
    break
  }
}
