# LEARNED RECORDS
# An edit that timing took back is kept with the path that lost slack with it, and an edit that the router's checker
# refused with the box that it flagged. Both go into the change list, so that a replay bars them again only where
# that evidence is found again. A record is {taken_back|refused fields round}, its fields being the evidence and then
# the edit's own record.

# The worst path through a net in a timed layout, with its slack at the routed start: {side endpoint slack lost}, or
# nothing when no path of either export runs through the net.
proc lihir::path_through {net start_paths candidate_paths} {
    set best {}
    dict for {key values} $candidate_paths {
        if {$net ni [lrange $values 1 end]} continue
        if {![dict exists $start_paths $key]} continue
        lassign $key side - endpoint
        set before [lindex [dict get $start_paths $key] 0]
        set lost [expr {$before - [lindex $values 0]}]
        if {![llength $best] || $lost > [lindex $best 3]} {
            set best [list $side $endpoint $before $lost]
        }
    }
    return $best
}

# The learned records of the edits that one round's checks took back. evidence maps an edit to the marker that the
# router's checker flagged on it, {rule layer xlo ylo xhi yhi own} in microns, own being set when the marker names
# the edit's own net alone.
proc lihir::learned_records {failing evidence judged start_export} {
    set records {}
    set start_paths {}
    set candidate_paths {}
    dict for {record reason} $failing {
        lassign $record kind fields round
        if {$kind ni {diode jump via decap fill}} continue
        if {[dict exists $evidence $record]} {
            lassign [dict get $evidence $record] rule layer xlo ylo xhi yhi own
            set box [join [lmap value [list $xlo $ylo $xhi $yhi] { format %.3f $value }] ,]
            set flagged [expr {$own ? "own" : "other"}]
            lappend records [list refused [list $rule $layer $box $flagged $kind {*}$fields] $round]
            continue
        }
        if {![regexp {^timing: beside (\S+), which lost slack$} $reason -> victim] &&
            ![regexp {^timing: fill beside (\S+)$} $reason -> victim] &&
            (![regexp {^timing: (\S+) lost slack$} $reason -> victim] || $victim eq "the")} continue
        if {![dict size $candidate_paths]} {
            lassign [read_paths [paths_of $start_export]] - start_paths
            lassign [read_paths $judged/timing/candidate.paths.tsv] - candidate_paths
        }
        set path [path_through $victim $start_paths $candidate_paths]
        if {![llength $path]} continue
        lassign $path side endpoint slack lost
        lappend records [list taken_back [list $side $endpoint [format %.4f $slack] [format %.4f $lost] $victim - \
            $kind {*}$fields] $round]
    }
    return $records
}

# The signature of each net that a taken-back record names, from the engine, on the given layout
proc lihir::sign_learned {folder def records} {
    set nets [lsort -unique [lmap record $records {
        if {[lindex $record 0] ne "taken_back"} continue
        lindex $record 1 4
    }]]
    if {![llength $nets]} {
        return $records
    }
    write_text $folder/learned_nets.txt "[join $nets \n]\n"
    set arguments [concat [lef_arguments] --def $def --nets $folder/learned_nets.txt]
    set report [engine $folder signatures signatures $arguments]
    set signatures {}
    foreach {match net signature} [regexp -all -inline -line {^signature\t(\S+)\t(\S+)$} $report] {
        dict set signatures $net $signature
    }
    return [lmap record $records {
        lassign $record kind fields round
        if {$kind eq "taken_back"} {
            set net [lindex $fields 4]
            if {![dict exists $signatures $net]} {
                fail "the engine gave no signature for $net, see $folder/signatures.log"
            }
            set record [list $kind [lreplace $fields 5 5 [dict get $signatures $net]] $round]
        }
        set record
    }]
}

# Learned records that a replay carries into this run. Their edits are barred from the start as if an earlier round
# had taken them back, and a diode or jump that timing took back is not planned again in that form.
proc lihir::carried_learned {attempts} {
    if {![info exists ::env(LIHIR_LEARNED)] || $::env(LIHIR_LEARNED) eq ""} {
        return {}
    }
    set records [read_changes $::env(LIHIR_LEARNED) 0]
    set lines {}
    foreach record $records {
        if {[lindex $record 0] ne "taken_back"} continue
        lassign [learned_edit $record] kind fields
        if {$kind ni {diode jump}} continue
        lassign $fields net - instance pin
        set repair [expr {$kind eq "diode" ? "diode" : "jump"}]
        lappend lines [join [list attempt 1 $net $instance/$pin - $repair timing_lost \
            "taken back by timing in an earlier run, carried by replay"] \t]
    }
    if {[llength $lines]} {
        write_text $attempts "#lihir attempts 1\n[join $lines \n]\n"
    }
    return $records
}
