# FLOW SETTINGS
# The flow appends its settings at every stage, so the last value of a name is the one that held.
proc flow_settings {path} {
  set flow_home $::env(FLOW_HOME)
  set settings [dict create]
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    if {[regexp {^set env\((\w+)\) "(.*)"$} $line -> name value]} {
      dict set settings $name [string map [list {${FLOW_HOME}} $flow_home {$::env(FLOW_HOME)} $flow_home] $value]
    }
  }
  close $handle
  return $settings
}

# BLOCK FILES
# A block's design folder is the folder under designs/ that holds its flow configuration, so a reduced block
# configured in the folder of its full block shares that block's policy. Each procedure raises an error that names
# what is missing.
proc design_folder {root settings} {
  if {![dict exists $settings DESIGN_CONFIG]} { error "the flow sets no DESIGN_CONFIG" }
  set config [dict get $settings DESIGN_CONFIG]
  set folder [file dirname $config]
  while {[file tail [file dirname $folder]] ne "designs"} {
    if {[file dirname $folder] eq $folder} { error "the flow configuration $config lies in no folder under designs/" }
    set folder [file dirname $folder]
  }
  return $root/designs/[file tail $folder]
}

proc block_policy {root settings} {
  set policy [design_folder $root $settings]/policy.txt
  if {![file isfile $policy]} { error "$policy is missing: the design folder holds the policy of its blocks" }
  return $policy
}

# The block's SDC reads its settings from the environment, as in the flow, so every one that it names and the flow
# sets is set to the flow's value before the SDC is sourced.
proc block_sdc {settings} {
  if {![dict exists $settings SDC_FILE] || [dict get $settings SDC_FILE] eq ""} { error "the flow sets no SDC_FILE" }
  set sdc [dict get $settings SDC_FILE]
  if {![file isfile $sdc]} { error "the flow's SDC $sdc is missing" }
  set handle [open $sdc]
  set names [lsort -unique [lmap {match name} [regexp -all -inline {env\((\w+)\)} [read $handle]] { set name }]]
  close $handle
  set lines {}
  foreach name $names {
    if {[dict exists $settings $name]} { lappend lines [list set ::env($name) [dict get $settings $name]] }
  }
  lappend lines [list source $sdc]
  return "[join $lines \n]\n"
}

# A block's row of scripts/blocks.txt
proc block_row {root nickname} {
  set handle [open $root/scripts/blocks.txt]
  set lines [split [read $handle] \n]
  close $handle
  foreach line $lines {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] ne $nickname} continue
    if {[llength $fields] != 5} {
      error "scripts/blocks.txt: the row of $nickname has [llength $fields] fields, not 5"
    }
    return [dict create checks [lindex $fields 1] jobs [lindex $fields 2] defects [lindex $fields 3] \
      replays [lindex $fields 4]]
  }
  error "scripts/blocks.txt has no row for $nickname"
}
