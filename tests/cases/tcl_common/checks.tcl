# CASE FOLDER
proc case_folder {default} {
    set folder [expr {[info exists ::env(LIHIR_BUILD)] ? $::env(LIHIR_BUILD) : $default}]
    file delete -force $folder
    file mkdir $folder
    return $folder
}

# CHECKS
set failures 0
proc expect {condition message} {
    if {![uplevel 1 [list expr $condition]]} {
        puts "FAIL: $message"
        incr ::failures
    } else {
        puts "ok: $message"
    }
}
