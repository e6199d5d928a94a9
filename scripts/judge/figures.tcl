# READERS
# Each reader returns the figure, or a text that starts with "missing" when the file or its line is not there. A
# missing figure fails its bar.
proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc missing {value} {
  return [string match missing* $value]
}

# A figures file of the baseline step: name and value on each line, some names repeated.
proc read_figures {path} {
  set figures [dict create]
  foreach line [split [read_text $path] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line \t]
    dict lappend figures [lindex $fields 0] [join [lrange $fields 1 end] \t]
  }
  return $figures
}

proc figure {figures name} {
  if {![dict exists $figures $name]} { return "missing $name" }
  return [lindex [dict get $figures $name] 0]
}

# A sign-off run counts only when it printed its verdict and left its report.
proc read_report {folder log} {
  if {![file exists $folder/report.json] || ![file exists $log]
      || ![regexp {SIGNOFF (PASS|FAIL|OPEN|PARTIAL)} [read_text $log]]} {
    return {}
  }
  return [json::json2dict [read_text $folder/report.json]]
}

proc check_status {report name} {
  if {![dict exists $report checks $name status]} { return "missing" }
  return [dict get $report checks $name status]
}

proc check_items {report name} {
  if {![dict exists $report checks $name items]} { return {} }
  return [dict get $report checks $name items]
}

proc item_text {report check item} {
  foreach entry [check_items $report $check] {
    if {[dict get $entry name] eq $item} { return [dict get $entry text] }
  }
  return "missing $check/$item"
}

# Rules of the kit's density deck: the density rules of the rule file, and the deck's own slot and LBE rules.
proc density_rule {rule names} {
  return [expr {$rule in $names || [string match Slt.i* $rule] || $rule eq "LBE.i"}]
}

proc density_names {rules} {
  set names {}
  foreach line [split [read_text $rules] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "density"} { lappend names [lindex $fields 1] }
  }
  return [lsort -unique $names]
}

# Failing rules of a drc check and their marker counts, from the report or from a figures file.
proc report_rules {report} {
  set rules [dict create]
  foreach entry [check_items $report drc] {
    if {[regexp {^rule/(.+)$} [dict get $entry name] -> rule] && [dict get $entry status] ne "pass"} {
      regexp {^(\d+) of} [dict get $entry text] -> count
      dict set rules $rule $count
    }
  }
  return $rules
}

proc figures_rules {figures} {
  set rules [dict create]
  if {![dict exists $figures drc_item]} { return $rules }
  foreach item [dict get $figures drc_item] {
    if {[regexp {^rule/(\S+) (\d+) of} $item -> rule count]} { dict set rules $rule $count }
  }
  return $rules
}

proc split_rules {rules names} {
  set density [dict create]
  set other [dict create]
  dict for {rule count} $rules {
    if {[density_rule $rule $names]} { dict set density $rule $count } else { dict set other $rule $count }
  }
  return [list $density $other]
}

proc marker_total {rules} {
  set total 0
  dict for {rule count} $rules { incr total $count }
  return $total
}

# Markers of a KLayout report, each as its category and first polygon.
proc lyrdb_markers {path} {
  if {![file exists $path]} { return "missing $path" }
  set markers {}
  foreach {match category value} [regexp -all -inline \
      {<item>.*?<category>'?([^<']*)'?</category>.*?<value>([^<]*)</value>.*?</item>} [read_text $path]] {
    lappend markers [list $category $value]
  }
  if {[llength $markers] != [regexp -all {<item>} [read_text $path]]} {
    return "missing a readable marker in $path"
  }
  return $markers
}

proc tsv_value {path name} {
  if {![file exists $path]} { return "missing $path" }
  foreach line [split [read_text $path] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq $name} { return [lindex $fields 1] }
  }
  return "missing $name in $path"
}

# The sampler's verdict of each metal: baseline and final short CA in um2, and its result.
proc sampler_layers {path} {
  set layers [dict create]
  if {![file exists $path]} { return $layers }
  set text [read_text $path]
  if {![regexp -line {^summary\t} $text]} { return $layers }
  foreach line [split $text \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "judge" && [llength $fields] == 17} {
      dict set layers [lindex $fields 1] [list [lindex $fields 3] [lindex $fields 6] [lindex $fields 9] \
        [lindex $fields 10] [lindex $fields 11] [lindex $fields 16]]
    }
  }
  return $layers
}

# ROWS
# A row holds the bar, the figures of the start, the baseline and the final layout, the requirement, the result and
# the runs that made the figures.
proc row {bar start base final requirement passed runs {why ""}} {
  global rows failures
  set result [expr {$passed ? "pass" : "FAIL"}]
  if {[string length $why] > 400} { set why "[string range $why 0 399]..." }
  if {!$passed} { lappend failures "$bar: [expr {$why ne "" ? $why : "$final against $requirement"}]" }
  lappend rows [list $bar $start $base $final $requirement $result $runs]
}

# Paths in the record count from the checkout, so that it reads the same on every machine. The build folder may be
# a link, and a normalized path then names its target.
proc shown {path} {
  global root
  set build [file dirname [file normalize $root/build/x]]
  foreach {prefix name} [list $build/ build/ $root/ ""] {
    if {[string first $prefix $path] == 0} { return $name[string range $path [string length $prefix] end] }
  }
  return $path
}

proc job_note {name} {
  if {[jobs::state $name] eq "passed"} { return "" }
  if {[jobs::state $name] eq "not started"} { return "job $name not started, there is no finished layout" }
  set reason [jobs::field $name reason]
  return "job $name [jobs::state $name][expr {$reason ne "" ? ", $reason" : ""}], see [shown [jobs::field $name log]]"
}
