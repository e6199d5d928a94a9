# Usage: tclsh scripts/judge_timing.tcl BLOCK FINISH_FOLDER, the timing bars alone of a finished layout as it stands

if {[llength $argv] != 2} {
  puts stderr "usage: tclsh scripts/judge_timing.tcl BLOCK FINISH_FOLDER"
  exit 2
}
lassign $argv nickname finish
set finish [file normalize $finish]
set root [file normalize [file join [file dirname [info script]] ..]]
cd $root
source $root/scripts/judge/jobs.tcl
source $root/scripts/judge/figures.tcl
source $root/scripts/judge/timing.tcl

set results $root/build/$nickname/results/ihp-sg13g2/$nickname/base
set baseline $root/build/baseline/$nickname
set out $root/build/judge/$nickname-timing-[file tail [file dirname $finish]]-[file tail $finish]
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]

proc fail {message} {
  puts stderr "judge_timing: $message"
  exit 2
}

# INPUTS
# The layout is taken as it is, whatever the inputs of the run that made it, so the record says which run it was.
set start_def $results/6_final.def
set final_def $finish/final.def
foreach path [list $start_def $final_def $baseline/baseline.def] {
  if {![file exists $path]} { fail "$path is missing" }
}
if {[catch {exec tclsh $root/scripts/block_config.tcl $nickname $finish >@ stdout 2>@ stderr}]} {
  fail "the configuration of $nickname could not be written"
}
file delete -force $out
file mkdir $out
set handle [open $finish/lihir.tcl]
set config_text [regsub -line {^set threads .*$} [read $handle] {set threads 1}]
close $handle
set handle [open $out/lihir.tcl w]
puts $handle $config_text
close $handle

# TIMING
timing::add_jobs $out $out/lihir.tcl $start_def $final_def $finish 1
jobs::add time_baseline 2 {} [list $root/bin/lihir time --config $out/lihir.tcl --def $baseline/baseline.def \
  --out $out/time_baseline] $out/time_baseline.log
set begin [clock seconds]
jobs::run
set seconds [expr {[clock seconds] - $begin}]

# RECORD
set rows {}
set failures {}
timing::rows $out
set lines [list "# Timing bars of $nickname" ""]
lappend lines "Written by scripts/judge_timing.tcl for the finished layout in \`[shown $finish]\`, timed against the\
routed start and the baseline in fresh processes. It took $seconds s on $jobs::limit cores.\
[expr {[llength $failures] ? "[llength $failures] bars failed." : "Every bar passed."}]" ""
lappend lines "| Bar | Start | Baseline | Final | Requirement | Result | Runs |" "|---|---|---|---|---|---|---|"
foreach entry $rows {
  lappend lines "| [join [lmap cell $entry { string map {| /} $cell }] { | }] |"
}
lappend lines {*}[timing::section $out]
set times {}
foreach name $jobs::order {
  lappend times "$name [format %.0f [jobs::field $name seconds]] s"
}
lappend lines "" "Wall time of each job: [join $times {, }]."
if {[llength $failures]} {
  lappend lines "" "Failed bars:" ""
  foreach failure $failures { lappend lines "- $failure" }
}
set handle [open $out/judge.md w]
puts $handle [join $lines \n]
close $handle
puts "judge_timing: [shown $out/judge.md], [llength $failures] bars failed"
exit [expr {[llength $failures] ? 1 : 0}]
