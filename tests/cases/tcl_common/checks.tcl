# CASE FOLDER
proc case_folder {default} {
    set folder [expr {[info exists ::env(LIHIR_BUILD)] ? $::env(LIHIR_BUILD) : $default}]
    file delete -force $folder
    file mkdir $folder
    return $folder
}

# PLATFORM
# The flow's platform folder, once its technology and cell LEF are found
proc platform_folder {} {
    if {![info exists ::env(FLOW_HOME)]} {
        puts "FAIL: FLOW_HOME is not set"
        exit 1
    }
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
    foreach path [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef] {
        if {![file exists $path]} {
            puts "FAIL: $path is missing"
            exit 1
        }
    }
    return $platform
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
