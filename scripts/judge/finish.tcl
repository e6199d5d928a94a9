# Usage: tclsh scripts/judge/finish.tcl BLOCK [FOLDER [CHANGES]]

if {[llength $argv] ni {1 2 3}} {
  puts stderr "usage: tclsh scripts/judge/finish.tcl BLOCK \[FOLDER \[CHANGES\]\]"
  exit 2
}
lassign $argv nickname folder changes
set root [file normalize [file join [file dirname [info script]] .. ..]]
set folder [expr {$folder eq "" ? "$root/build/$nickname/finish" : [file normalize $folder]}]
source $root/scripts/judge/digest.tcl

if {[catch {exec tclsh $root/scripts/block_config.tcl $nickname $folder >@ stdout 2>@ stderr}]} {
  puts stderr "finish: the configuration of $nickname was not written"
  exit 1
}

# A change list turns the run into a replay of that list followed by the rounds. The list is kept out of inputs.txt,
# which the judge digests as block_config.tcl writes it, and has a stamp of its own, so that a plain run and a replay
# in one folder never stand for each other.
set command finish
set outputs [list $folder/final.def $folder/final.odb $folder/run.txt $folder/changes.txt $folder/rerouted_nets.txt]
set list_digest ""
if {$changes ne ""} {
  set changes [file normalize $changes]
  if {![file isfile $changes]} {
    puts stderr "finish: the change list $changes is missing: make the finishing run that writes it first"
    exit 1
  }
  set command [list replay --changes $changes]
  lappend outputs $folder/replay.tsv
  set list_digest "$changes [lindex [exec sha256sum $changes] 0]"
}
set list_stamp $folder/replay.sha256

# A run is kept, passed or failed, while the content of its inputs is unchanged. A failed run is reported again and
# not repeated, since it would fail the same way.
set digest [inputs_digest $folder/inputs.txt]
set stamp $folder/finish.sha256
set kept [kept_status $stamp $digest]
set kept_list ""
if {[file exists $list_stamp]} {
  set handle [open $list_stamp]
  set kept_list [string trim [read $handle]]
  close $handle
}
if {$kept_list ne $list_digest} { set kept "" }
set present [llength [lmap path $outputs { if {![file exists $path]} continue; set path }]]
if {$kept ne "" && ($kept != 0 || $present == [llength $outputs])} {
  puts "finish: inputs unchanged, the last run is kept (exit $kept, see $folder/finish.log; delete $stamp to run it again)"
  exit [expr {$kept == 0 ? 0 : 1}]
}

file delete $stamp $list_stamp {*}$outputs
set start [clock seconds]
set status 0
set run [list $root/bin/lihir {*}$command --config $folder/lihir.tcl --out $folder]
if {[catch {exec {*}$run >& $folder/finish.log} message options]} {
  set code [dict get $options -errorcode]
  set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : 1}]
}
set seconds [expr {[clock seconds] - $start}]
puts [exec tail -n 5 $folder/finish.log]
set present [llength [lmap path $outputs { if {![file exists $path]} continue; set path }]]
if {$status == 0 && $present != [llength $outputs]} {
  puts stderr "finish: lihir [lindex $command 0] left [expr {[llength $outputs] - $present}] of its outputs unwritten"
  set status 1
}
write_status $stamp $digest $status
if {$list_digest ne ""} {
  set handle [open $list_stamp w]
  puts $handle $list_digest
  close $handle
}
puts "finish: lihir [lindex $command 0] exit $status after $seconds s, see $folder/finish.log"
exit [expr {$status == 0 ? 0 : 1}]
