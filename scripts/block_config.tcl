# Usage: tclsh scripts/block_config.tcl BLOCK FOLDER

if {[llength $argv] != 2} {
  puts stderr "usage: tclsh scripts/block_config.tcl BLOCK FOLDER"
  exit 2
}
lassign $argv nickname folder
set root [file normalize [file join [file dirname [info script]] ..]]
set folder [file normalize $folder]
set flow_home $::env(FLOW_HOME)
set sram_home $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set results $root/build/$nickname/results/ihp-sg13g2/$nickname/base
set objects $root/build/$nickname/objects/ihp-sg13g2/$nickname/base

proc fail {message} {
  puts stderr "block_config: $message"
  exit 1
}

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc write_text {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

# FLOW SETTINGS
source $root/scripts/judge/flow.tcl
if {![file exists $objects/vars.tcl] || ![file exists $results/6_final.def]} {
  fail "no routed start of $nickname in $results: run its start target first"
}
set settings [flow_settings $objects/vars.tcl]

proc setting {name} {
  global settings
  if {![dict exists $settings $name] || [dict get $settings $name] eq ""} { fail "the flow sets no $name" }
  return [dict get $settings $name]
}

# ROUTED START
# The flow leaves USE_FILL off, so its final DEF is the routed database before any metal fill. A DEF with fill
# would be a different start.
set start $results/6_final.def
if {[regexp -line {^FILLS\s+[1-9]} [read_text $start]]} {
  fail "$start holds fill, so it is not the routed start"
}

# MEMORIES
# Only the SRAMs that the flow placed, each from the kit's own folder. A block without SRAMs leaves ADDITIONAL_LEFS
# unset.
set macro_lefs [expr {[dict exists $settings ADDITIONAL_LEFS] ? [dict get $settings ADDITIONAL_LEFS] : {}}]
set sram_gds {}
set srams {}
foreach lef $macro_lefs {
  if {[file dirname [file dirname $lef]] ne $sram_home} {
    fail "$lef is not an SRAM LEF of the kit"
  }
  set name [file rootname [file tail $lef]]
  lappend srams $name
  lappend sram_gds $sram_home/gds/$name.gds
}
foreach corner {SLOW FAST} {
  foreach path [lrange [setting ${corner}_LIB_FILES] 1 end] {
    if {[file dirname [file dirname $path]] ne $sram_home} {
      fail "$path is not an SRAM Liberty file of the kit"
    }
  }
}

# MASTER DENSITY TABLE
file mkdir $folder
set cell_gds $flow_home/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds
if {[catch {exec $::env(PYTHON_EXE) $root/scripts/master_density.py --gds $cell_gds {*}$sram_gds --library $cell_gds \
    --cells {*}$srams --out $folder/masters.tsv >& $folder/masters.log}]} {
  fail "the master densities were not measured, see $folder/masters.log"
}

# TIMING TOLERANCE
set tolerance_file $root/runs/$nickname/tolerance.tsv
if {![file exists $tolerance_file]} {
  fail "$tolerance_file is missing: the block has no stored timing tolerance, so make its tolerance target first"
}
set tolerances {}
foreach name {setup_wns_slow setup_tns_slow hold_wns_fast hold_tns_fast} {
  if {![regexp -line "^$name\\t\\d+\\t\[0-9.\]+\\t(\[0-9.\]+)\$" [read_text $tolerance_file] -> value]} {
    fail "$tolerance_file gives no tolerance of $name"
  }
  lappend tolerances $value
}

# THREADS
# The run's planners and the kit's deck take LIHIR_THREADS threads, and every core of the machine where the
# environment does not set it. What the planners write does not depend on it (the engine_threads test).
if {[catch {exec nproc} threads]} {
  fail "the cores could not be counted: $threads"
}
if {[info exists ::env(LIHIR_THREADS)] && $::env(LIHIR_THREADS) ne ""} {
  set threads $::env(LIHIR_THREADS)
  if {![string is integer -strict $threads] || $threads < 1} {
    fail "LIHIR_THREADS must be a whole number of at least 1, not '$threads'"
  }
}

# BASELINE CRITICAL AREA
# The via planner's short-CA budget starts from the baseline, measured by the same engine and policy as the run.
set engine $root/build/cmake/lihir-engine
set baseline_def $root/build/baseline/$nickname/baseline.def
if {![file exists $baseline_def]} {
  fail "no baseline of $nickname in [file dirname $baseline_def]: run its baseline target first"
}
if {[catch {block_policy $root $settings} policy]} { fail $policy }
set lefs {}
foreach lef [concat [setting TECH_LEF] [setting SC_LEF] $macro_lefs] {
  lappend lefs --lef $lef
}
if {[catch {exec $engine ca {*}$lefs --policy $policy --def $baseline_def --stage before \
    --report $folder/baseline_ca.tsv --curve $folder/baseline_ca.curve.tsv --threads $threads >& $folder/baseline_ca.log}]} {
  fail "the critical area of the baseline was not measured, see $folder/baseline_ca.log"
}

# CONSTRAINTS
if {[catch {block_sdc $settings} sdc_text]} { fail $sdc_text }
set sdc $folder/$nickname.sdc
write_text $sdc $sdc_text

# KIT DECK
# The kit's deck would take every core of the machine, so a copy for the run sets the thread count first.
set decks $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
set deck $folder/drc.drc
write_text $deck "\$threads = $threads\n# %include $decks/ihp-sg13g2.drc\n"

# CONFIGURATION
set lines [list \
  [list set design [setting DESIGN_NAME]] \
  [list set def $start] \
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
  [list set timing_tolerance_ns $tolerances] \
  [list set threads $threads] \
  [list set drc_deck $deck] \
  [list set gds [concat $cell_gds $sram_gds]] \
  [list set stream_lyt $flow_home/platforms/ihp-sg13g2/sg13g2.lyt] \
  [list set stream_map $flow_home/platforms/ihp-sg13g2/sg13g2.map] \
  [list set density_deck $decks/rule_decks/density.drc] \
  [list set baseline_ca $folder/baseline_ca.tsv] \
  [list set engine $engine]]
write_text $folder/lihir.tcl "# written by scripts/block_config.tcl\n[join $lines \n]\n"

# INPUTS
# Every file that the run reads, for the digest that decides whether it runs again.
set inputs [list $folder/lihir.tcl $sdc [setting SDC_FILE] $deck $decks/ihp-sg13g2.drc $tolerance_file $baseline_def]
foreach line $lines {
  foreach word [lindex $line 2] {
    if {[file isfile $word]} { lappend inputs $word }
  }
}
foreach path [concat [glob $root/driver/*.tcl] $root/bin/lihir $root/scripts/stream_gds.py] {
  lappend inputs $path
}
write_text $folder/inputs.txt "[join [lsort -unique $inputs] \n]\n"
puts "block_config: $folder/lihir.tcl"
