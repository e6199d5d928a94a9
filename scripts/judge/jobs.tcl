# JOBS
# Each check runs in a process of its own. A job starts once the jobs that it needs have passed and its cores are
# free, and a job whose input failed is not started and counts as failed. A background job starts only while no other
# job waits for cores, because a stream of short jobs would otherwise keep a wide one, such as the decks, from ever
# finding its cores free at once.
namespace eval jobs {
  variable table [dict create]
  variable order {}
  variable limit [expr {[info exists ::env(JUDGE_CORES)] ? $::env(JUDGE_CORES) : 4}]
  variable busy 0
  variable running 0
}

proc jobs::add {name cores needs command log {background 0}} {
  variable table
  variable order
  dict set table $name [dict create cores $cores needs $needs command $command log $log state waiting status "" \
    seconds 0 reason "" background $background]
  lappend order $name
}

proc jobs::state {name} {
  variable table
  if {![dict exists $table $name]} { return "not started" }
  return [dict get $table $name state]
}

proc jobs::field {name key} {
  variable table
  if {![dict exists $table $name]} { return "" }
  return [dict get $table $name $key]
}

proc jobs::start {name} {
  variable table
  variable busy
  variable running
  set log [open [dict get $table $name log] w]
  if {[catch {open "|[join [lmap word [dict get $table $name command] { list $word }] " "] 2>@1" r} channel]} {
    puts $log "judge: $channel"
    close $log
    dict set table $name state failed
    dict set table $name reason "it could not start: $channel"
    puts "judge: $name could not start: $channel"
    return
  }
  fconfigure $channel -blocking 0 -translation binary
  fconfigure $log -translation binary
  dict set table $name state running
  dict set table $name began [clock milliseconds]
  incr busy [dict get $table $name cores]
  incr running
  puts "judge: $name started"
  fileevent $channel readable [list jobs::collect $name $channel $log]
}

proc jobs::collect {name channel log} {
  variable table
  variable busy
  variable running
  puts -nonewline $log [read $channel]
  if {![eof $channel]} return
  fconfigure $channel -blocking 1
  set status 0
  if {[catch {close $channel} message options]} {
    set code [dict get $options -errorcode]
    set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : 1}]
    if {[lindex $code 0] ne "CHILDSTATUS"} { puts $log "judge: $message" }
  }
  close $log
  set seconds [expr {([clock milliseconds] - [dict get $table $name began]) / 1000.0}]
  dict set table $name state [expr {$status == 0 ? "passed" : "failed"}]
  dict set table $name status $status
  dict set table $name seconds $seconds
  incr busy -[dict get $table $name cores]
  incr running -1
  puts "judge: $name [dict get $table $name state] (exit $status) after [format %.0f $seconds] s"
  schedule
}

proc jobs::schedule {} {
  variable table
  variable order
  variable limit
  variable busy
  variable running
  set crowded 0
  foreach pass {foreground background} {
    if {$pass eq "background" && $crowded} break
    foreach name $order {
      if {[dict get $table $name state] ne "waiting"} continue
      if {[dict get $table $name background] != ($pass eq "background")} continue
      set ready 1
      foreach need [dict get $table $name needs] {
        switch [dict get $table $need state] {
          passed {}
          failed - skipped {
            dict set table $name state skipped
            dict set table $name reason "$need failed"
            puts "judge: $name not started, $need failed"
            set ready 0
            break
          }
          default { set ready 0 }
        }
      }
      if {!$ready} continue
      set cores [dict get $table $name cores]
      if {$busy + $cores > $limit && $running > 0} {
        set crowded 1
        continue
      }
      start $name
    }
  }
  if {$running == 0} {
    set ::jobs::done 1
  }
}

proc jobs::run {} {
  variable table
  set ::jobs::done 0
  schedule
  # A pass may have skipped jobs whose inputs failed, so it is repeated until nothing waits.
  while {!$::jobs::done} {
    vwait ::jobs::done
    if {[llength [dict filter $table script {name job} { expr {[dict get $job state] eq "waiting"} }]]} {
      set ::jobs::done 0
      schedule
    }
  }
}
