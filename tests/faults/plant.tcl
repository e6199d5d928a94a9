#!/usr/bin/env tclsh
# Usage: tclsh tests/faults/plant.tcl [ID...], every row of table.tsv when none is named
# FAULTS_CONTROL may name the ctest log of the unit tests of the same tree (CI's unit step writes one); its results
# then stand for the control run of the engine tests, which is not repeated.
package require json
package require sha256

set root [file normalize [file join [file dirname [info script]] .. ..]]
set work [file join $root build faults]
set jobs 4
set started [clock seconds]

# TABLE
set columns {id kind file line digest operator mutated check status}
set rows {}
set channel [open [file join $root tests faults table.tsv] r]
while {[gets $channel text] >= 0} {
    if {$text eq "" || [string index $text 0] eq "#"} { continue }
    set fields [split $text "\t"]
    if {[lindex $fields 0] eq "id"} { continue }
    if {[llength $fields] != [llength $columns]} { error "table.tsv: a row has [llength $fields] fields: $text" }
    set row {}
    foreach name $columns value $fields { dict set row $name $value }
    if {[llength $argv] == 0 || [dict get $row id] in $argv} { lappend rows $row }
}
close $channel
if {[llength $rows] == 0} { error "table.tsv has no row to plant" }

# TREE COPIES
# Every copy holds real files. A copy made of links once let a test write through into the working tree, so
# a link anywhere in a copy stops the run.
set staged [exec git -C $root ls-files -s -z]
foreach entry [split $staged "\0"] {
    if {[string match "120000 *" $entry]} { error "[lindex [split $entry "\t"] 1] is a link in git, and no copy may hold one" }
}
set files {}
foreach name [lsort -unique [split [exec git -C $root ls-files -z --cached --others --exclude-standard] "\0"]] {
    if {$name eq "" || ![file exists [file join $root $name]]} { continue }
    if {[file type [file join $root $name]] ne "file"} { error "$name is not a plain file, and no copy may hold a link" }
    lappend files $name
}

proc copy_bytes {source target} {
    file mkdir [file dirname $target]
    set in [open $source rb]
    set out [open $target wb]
    fcopy $in $out
    close $in
    close $out
    file attributes $target -permissions [file attributes $source -permissions]
}

proc read_bytes {path} {
    set channel [open $path rb]
    set bytes [read $channel]
    close $channel
    return $bytes
}

proc walk {folder} {
    set found {}
    foreach path [concat [glob -nocomplain -directory $folder *] [glob -nocomplain -directory $folder -types hidden *]] {
        if {[file tail $path] in {. ..}} { continue }
        lappend found $path
        if {[file type $path] eq "directory"} { lappend found {*}[walk $path] }
    }
    return $found
}

proc refuse_links {folder} {
    global root
    if {[file type $folder] ne "directory"} { error "$folder is not a real folder" }
    foreach path [walk $folder] {
        if {[file type $path] eq "link"} { error "$path is a link, and a copy must hold real files only" }
    }
    set real [file dirname [file normalize [file join $folder x]]]
    set source [file dirname [file normalize [file join $root x]]]
    if {$real eq $source || [string match "$real/*" $source] ||
        ([string match "$source/*" $real] && ![string match "$source/build/*" $real])} {
        error "$folder is not apart from the working tree"
    }
}

proc copy_tree {target} {
    global root files
    if {![catch {file type $target}]} { file delete -force $target }
    file mkdir $target
    foreach name $files { copy_bytes [file join $root $name] [file join $target $name] }
    refuse_links $target
}

# A file whose content is unchanged keeps its time, so the engine is rebuilt only where a row differs.
proc sync_tree {source target} {
    global files
    file mkdir $target
    foreach name $files {
        set from [file join $source $name]
        set to [file join $target $name]
        if {[catch {file type $to} type] || $type ne "file" || [read_bytes $from] ne [read_bytes $to]} {
            if {![catch {file type $to}]} { file delete -force $to }
            copy_bytes $from $to
        }
    }
    set listed [dict create]
    foreach name $files { dict set listed $name 1 }
    set length [string length "$target/"]
    foreach path [walk $target] {
        set name [string range $path $length end]
        if {$name eq "build" || [string match build/* $name]} { continue }
        if {[file type $path] eq "file" && ![dict exists $listed $name]} { file delete $path }
    }
    refuse_links $target
}

# PLANTING
proc digest {text} { return [string range [sha2::sha256 -hex $text] 0 15] }

# Returns the line number planted, or 0 when the line is gone. A line that moved is found again by its digest when
# the file holds it exactly once.
proc plant {tree row} {
    set path [file join $tree [dict get $row file]]
    if {![file exists $path]} { return 0 }
    set lines [split [read_bytes $path] "\n"]
    set index [expr {[dict get $row line] - 1}]
    if {$index < 0 || $index >= [llength $lines] || [digest [lindex $lines $index]] ne [dict get $row digest]} {
        set found {}
        set number 0
        foreach text $lines {
            if {[digest $text] eq [dict get $row digest]} { lappend found $number }
            incr number
        }
        if {[llength $found] != 1} { return 0 }
        set index [lindex $found 0]
    }
    set text [lindex $lines $index]
    regexp {^\s*} $text indent
    set mutated "$indent[dict get $row mutated]"
    if {$mutated eq $text} { error "[dict get $row id]: the mutated line equals the original" }
    set channel [open $path wb]
    puts -nonewline $channel [join [lreplace $lines $index $index $mutated] "\n"]
    close $channel
    return [expr {$index + 1}]
}

# ENGINE CHECK
# The engine of every row is built in one folder, so each row costs an incremental build. The routed test block
# that several tests read is copied into the engine's tree, with its paths pointed there.
set engine_tree [file join $work engine tree]
set engine_build [file join $work engine cmake]
set test_block crcsum

proc block_data {} {
    global root engine_tree test_block
    set ready [file join $root build $test_block READY]
    if {![file exists $ready]} { exec bash [file join $root scripts test_blocks.sh] $test_block >@ stdout 2>@ stderr }
    set text [read_bytes $ready]
    set copy [file join $engine_tree build $test_block]
    if {[file exists [file join $copy READY.source]] && [read_bytes [file join $copy READY.source]] eq $text} { return }
    if {[file exists $copy]} { file delete -force $copy }
    foreach folder [list def results/ihp-sg13g2/$test_block/base] {
        set from [file join $root build $test_block $folder]
        set length [string length "$from/"]
        foreach path [walk $from] {
            if {[file type $path] eq "file"} { copy_bytes $path [file join $copy $folder [string range $path $length end]] }
        }
    }
    copy_bytes [file join $root build $test_block $test_block.sdc] [file join $copy $test_block.sdc]
    set channel [open [file join $copy READY] w]
    puts -nonewline $channel [string map [list [file join $root build $test_block] $copy] $text]
    close $channel
    set channel [open [file join $copy READY.source] w]
    puts -nonewline $channel $text
    close $channel
}

# Returns {name {passed|failed seconds} ...} for every test result line of a ctest log.
proc ctest_results {text} {
    set results [dict create]
    foreach {match name status seconds} [regexp -all -inline -line \
            {Test\s+#[0-9]+: (\S+) \.+\s*(?:\*\*\*)?(\S+).*?([0-9.]+) sec} $text] {
        dict set results $name [list [expr {$status eq "Passed" ? "passed" : "failed"}] $seconds]
    }
    return $results
}

# Returns {build ok|failed tests {NAME passed|failed|unrun ...}}. The driver's rounds on the test block are left out,
# because they take minutes of OpenROAD a run, which the budget of this step cannot hold. A planted row runs only
# the tests that pass on the unchanged tree and stops at its first failure; it runs the tests that took under
# quick_seconds on the unchanged tree first, since ctest starts the longest first and would wait for them before it
# stops. With a control log given (see the usage), the unchanged tree is built and its tests are not run again.
set quick_seconds 10.0
proc engine_check {tree folder planted {skipped {}} {quick {}} {control_log ""}} {
    global engine_tree engine_build jobs
    sync_tree $tree $engine_tree
    block_data
    set log [file join $folder engine.log]
    if {[catch {exec cmake -S $engine_tree -B $engine_build -DCMAKE_BUILD_TYPE=Release > $log 2>@1}] ||
        [catch {exec cmake --build $engine_build -j $jobs >> $log 2>@1}]} {
        return [dict create build failed tests {}]
    }

    set excluded "^([join [concat driver_rounds $skipped] |])\$"
    set tests [dict create]
    set listed [exec ctest --test-dir $engine_build -N -E $excluded]
    foreach {match name} [regexp -all -inline -line {^\s*Test\s+#[0-9]+: (\S+)$} $listed] {
        dict set tests $name unrun
    }
    if {[dict size $tests] == 0} { return [dict create build ok tests {}] }
    set ctest_log [file join $folder ctest.log]
    if {$control_log ne ""} {
        # The same tree's tests, run by the unit step: a listed test without a result there is reported unrun.
        set text [read_bytes $control_log]
        copy_bytes $control_log $ctest_log
    } else {
        set options [list --test-dir $engine_build -j $jobs --timeout 300 --output-on-failure]
        if {$planted} { lappend options --stop-on-failure }
        set waves [list [list -E $excluded]]
        set first [lmap name $quick { if {![dict exists $tests $name]} continue; set name }]
        if {$planted && [llength $first] > 0} {
            set waves [list [list -R "^([join $first |])\$"] [list -E "^([join [concat driver_rounds $skipped $first] |])\$"]]
        }
        set text ""
        foreach wave $waves {
            catch {exec ctest {*}$options {*}$wave > $ctest_log.part 2>@1}
            set part [read_bytes $ctest_log.part]
            append text $part
            set failed [lmap result [dict values [ctest_results $part]] {
                if {[lindex $result 0] ne "failed"} continue
                set result
            }]
            if {[llength $failed] > 0} { break }
        }
        file delete $ctest_log.part
        set channel [open $ctest_log wb]
        puts -nonewline $channel $text
        close $channel
    }
    dict for {name result} [ctest_results $text] {
        if {[dict exists $tests $name]} { dict set tests $name [lindex $result 0] }
    }
    return [dict create build ok tests $tests]
}

# SIGNOFF CHECKS
# The timing group reads the reduced block's routed database, which is copied into the tree with the files that
# its configuration names.
set small_files {
    build/pktbuf_small/design.json
    build/pktbuf_small/results/ihp-sg13g2/pktbuf_small/base/1_2_yosys.v
    build/pktbuf_small/results/ihp-sg13g2/pktbuf_small/base/6_final.odb
    build/pktbuf_small/results/ihp-sg13g2/pktbuf_small/base/6_final.gds
}
array set signoff_run {
    bench {signoff/pktbuf.toml bench}
    timing {signoff/pktbuf_small.toml timing}
}

# Returns {status ok|error|unbuilt items {CHECK/ITEM pass|fail|error ...}}
proc signoff_check {tree folder check} {
    global root jobs small_files signoff_run
    lassign $signoff_run($check) config only
    if {$check eq "timing"} {
        foreach name $small_files {
            set from [file join $root $name]
            if {![file exists $from]} { return [dict create status error items {} reason "$name is missing"] }
            copy_bytes $from [file join $tree $name]
        }
        refuse_links $tree
    }
    set out [file join $folder signoff-$check]
    set here [pwd]
    cd $tree
    catch {exec signoff run $config --only $only --out $out -j $jobs > $out.log 2>@1}
    cd $here
    set report [file join $out report.json]
    if {![file exists $report]} { return [dict create status error items {} reason "no report.json, see $out.log"] }

    set status ok
    set reason ""
    set items [dict create]
    dict for {name result} [dict get [json::json2dict [read_bytes $report]] checks] {
        foreach item [dict get $result items] {
            set text [dict get $item text]
            dict set items $name/[dict get $item name] [dict get $item status]
            if {[dict get $item status] eq "error"} {
                set status [expr {[string match "*does not elaborate*" $text] ? "unbuilt" : "error"}]
                set reason $text
            }
        }
    }
    if {[dict size $items] == 0} { return [dict create status error items {} reason "$out/report.json has no item"] }
    return [dict create status $status items $items reason $reason]
}

# JUDGING
# A row is caught when a test or item that passes on the unchanged tree fails with the fault in place.
proc newly_failed {control planted good bad} {
    set names {}
    dict for {name status} $control {
        if {$status eq $good && [dict exists $planted $name] && [dict get $planted $name] eq $bad} { lappend names $name }
    }
    return $names
}

proc verdict_line {row verdict detail} {
    global results_channel
    puts [format "%-4s %-10s %-16s %s:%s  %s  %s" [dict get $row id] [dict get $row kind] $verdict \
        [dict get $row file] [dict get $row line] [dict get $row operator] $detail]
    puts $results_channel [join [list [dict get $row id] $verdict $detail] "\t"]
    flush stdout
}

# CONTROL
file mkdir $work
set results_channel [open [file join $work results.tsv] w]
set control_tree [file join $work control tree]
copy_tree $control_tree
array set check_of {ctest engine {signoff timing} timing {signoff bench} bench}
set needed {}
foreach row $rows {
    if {[dict get $row status] ne "live"} { continue }
    if {![info exists check_of([dict get $row check])]} { error "[dict get $row id]: unknown check [dict get $row check]" }
    lappend needed $check_of([dict get $row check])
}
set control [dict create]
foreach check [lsort -unique $needed] {
    set folder [file join $work control]
    if {$check eq "engine"} {
        set control_log ""
        if {[info exists ::env(FAULTS_CONTROL)] && $::env(FAULTS_CONTROL) ne ""} {
            set control_log [file normalize $::env(FAULTS_CONTROL)]
            if {![file isfile $control_log]} { error "FAULTS_CONTROL names $control_log, which is not a file" }
            puts "control engine: the results of $control_log stand for the unchanged tree's tests"
        }
        set result [engine_check $control_tree $folder 0 {} {} $control_log]
        set passing [llength [lsearch -all [dict values [dict get $result tests]] passed]]
        puts "control engine: build [dict get $result build], $passing of [dict size [dict get $result tests]] tests pass"
        if {[dict get $result build] ne "ok" || $passing == 0} { set result error }
    } else {
        set result [signoff_check $control_tree $folder $check]
        set passing [llength [lsearch -all [dict values [dict get $result items]] pass]]
        puts "control $check: $passing of [dict size [dict get $result items]] items pass [dict get $result reason]"
        if {[dict get $result status] ne "ok" || $passing == 0} { set result error }
    }
    dict set control $check $result
}

# ROWS
set caught 0
set caught_constraint 0
set failures 0
foreach row $rows {
    set id [dict get $row id]
    set status [dict get $row status]
    if {$status ne "live"} {
        verdict_line $row listed $status
        continue
    }
    set folder [file join $work $id]
    set tree [file join $folder tree]
    copy_tree $tree
    set planted [plant $tree $row]
    if {$planted == 0} {
        verdict_line $row "line gone" "no line of the file has the row's digest"
        incr failures
        continue
    }
    if {$planted != [dict get $row line]} { dict set row line "[dict get $row line] (now $planted)" }

    set check $check_of([dict get $row check])
    set reference [dict get $control $check]
    if {$reference eq "error"} {
        verdict_line $row "check failed" "the $check check does not run on the unchanged tree"
        incr failures
        continue
    }

    if {$check eq "engine"} {
        set failing {}
        dict for {name status} [dict get $reference tests] {
            if {$status ne "passed"} { lappend failing $name }
        }
        set quick {}
        dict for {name timed} [ctest_results [read_bytes [file join $work control ctest.log]]] {
            if {[lindex $timed 0] eq "passed" && [lindex $timed 1] < $quick_seconds} { lappend quick $name }
        }
        set result [engine_check $tree $folder 1 $failing $quick]
        if {[dict get $result build] ne "ok"} {
            verdict_line $row "does not build" "see $folder/engine.log"
            incr failures
            continue
        }
        set names [newly_failed [dict get $reference tests] [dict get $result tests] passed failed]
    } else {
        set result [signoff_check $tree $folder $check]
        if {[dict get $result status] eq "unbuilt"} {
            verdict_line $row "does not build" [dict get $result reason]
            incr failures
            continue
        }
        if {[dict get $result status] eq "error"} {
            verdict_line $row "check failed" [dict get $result reason]
            incr failures
            continue
        }
        set names [newly_failed [dict get $reference items] [dict get $result items] pass fail]
    }

    if {[llength $names] > 0} {
        verdict_line $row caught [join $names " "]
        incr caught
        if {[dict get $row kind] eq "constraint"} { incr caught_constraint }
    } else {
        verdict_line $row MISSED "no test or item that passes unchanged fails"
        incr failures
    }
}
close $results_channel

# SUMMARY
# The sign-off rule asks for three faults caught at least, one of them in the constraints.
set seconds [expr {[clock seconds] - $started}]
puts "faults: $caught caught, $caught_constraint of them in the constraints, $failures not caught, $seconds s"
if {[llength $argv] == 0 && ($caught < 3 || $caught_constraint < 1)} {
    puts "faults: fewer than three caught, or none in the constraints"
    exit 1
}
exit [expr {$failures > 0}]
