set here [file dirname [file normalize [info script]]]
set home [file normalize [file join $here .. .. ..]]
set ::env(LIHIR_HOME) $home
foreach file {config timing reroute checks} {
    source [file join $home driver $file.tcl]
}

# INPUTS
foreach name {FLOW_HOME PDK_ROOT} {
    if {![info exists ::env($name)]} {
        puts "FAIL: $name is not set"
        exit 1
    }
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
foreach path [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $sram] {
    if {![file exists $path]} {
        puts "FAIL: $path is missing"
        exit 1
    }
}
set lihir::config [dict create tech_lef $platform/lef/sg13g2_tech.lef cell_lefs $platform/lef/sg13g2_stdcell.lef \
    macro_lefs $sram threads 4]
source $home/tests/cases/tcl_common/checks.tcl
set folder [case_folder "$home/build/cases/antenna_reroute_hold"]
set def $here/layout.def
set edited {addr7 addr6}
proc markers {path} {
    if {![file exists $path]} {
        puts "FAIL: $path was not written"
        exit 1
    }
    return [regexp -all -line {^\s*violation type:} [lihir::read_text $path]]
}

# BRAID AS DRAWN
lihir::child $folder checks_drawn [list lihir::run_checks $def $folder/drawn.checks]
set drawn [lihir::read_checks $folder/drawn.checks]
expect {[dict get $drawn router_markers] == 0} \
    "the braid as drawn is clean in the router's checker ([dict get $drawn router_markers] markers)"

# BRAID HELD
# The tie nets are held as the reroute holds them, and the edited nets keep their drawn wiring, so any marker comes
# from the held shapes alone.
lihir::child $folder held [string map [list @DEF@ $def @EDITED@ $edited @OUT@ $folder/held.drc] {
    lihir::load_def @DEF@
    puts "held [lihir::hold_others @DEF@ {@EDITED@}] nets"
    drt::check_drc -output_file @OUT@
}]
set held [markers $folder/held.drc]
expect {$held == 0} "the router's checker sees the held tie nets as drawn ($held markers)"

# REROUTE AND SPLICE
set routed [lihir::child $folder reroute [list lihir::reroute $def $edited "" $folder/scratch.def] 1]
expect {$routed} "addr7 and addr6 reroute with the tie nets held and no marker left"
if {$routed} {
    lihir::splice $def $folder/scratch.def $edited $folder/spliced.def
    set before [lihir::net_statements [lihir::read_text $def]]
    set after [lihir::net_statements [lihir::read_text $folder/spliced.def]]
    foreach name {bist_addr6 bist_addr7} {
        expect {[lindex [dict get $after $name] 2] eq [lindex [dict get $before $name] 2]} "$name is unchanged"
    }
    foreach name $edited {
        expect {[regexp {\+ ROUTED} [lindex [dict get $after $name] 2]]} "$name is routed again"
    }
    lihir::child $folder checks_spliced [list lihir::run_checks $folder/spliced.def $folder/spliced.checks]
    set result [lihir::read_checks $folder/spliced.checks]
    expect {[dict get $result placement] eq "ok"} "placement is legal"
    expect {[dict get $result router_markers] == 0} \
        "the spliced layout is clean in the router's checker ([dict get $result router_markers] markers)"
}

if {$failures} {
    puts "FAIL: $failures checks failed"
    exit 1
}
puts "PASS"
