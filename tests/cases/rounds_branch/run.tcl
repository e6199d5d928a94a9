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
set folder [case_folder "$home/build/cases/rounds_branch"]
set def $here/layout.def

# The pieces of a net's wiring, one a segment, via or patch, with the spacing made even
proc pieces {statement} {
    set result {}
    foreach {match piece} [regexp -all -inline {(?:ROUTED|NEW)\s+([^\n;]*)} $statement] {
        lappend result [regsub -all {\s+} [string trim $piece] " "]
    }
    return $result
}

proc statement {path net} {
    set statements [lihir::net_statements [lihir::read_text $path]]
    if {![dict exists $statements $net]} {
        puts "FAIL: $path has no statement of $net"
        exit 1
    }
    return [lindex [dict get $statements $net] 2]
}

# LAYOUT AS DRAWN
lihir::child $folder checks_drawn [list lihir::run_checks $def $folder/drawn.checks]
set drawn [lihir::read_checks $folder/drawn.checks]
expect {[dict get $drawn router_markers] == 0} "din and addr as drawn are clean ([dict get $drawn router_markers] markers)"
set before [pieces [statement $def din]]
set run {Metal3 ( 332640 147420 ) ( 423360 * )}
expect {$run in $before} "din runs on Metal3 beside addr as drawn"

# BRANCH TO THE DIODE
set routed [lihir::child $folder branch [list lihir::reroute $def din "" $folder/branch.def din] 1]
expect {$routed} "the branch from din's wiring to its diode routes with every other net held"
if {$routed} {
    lihir::splice $def $folder/branch.def din $folder/branch_spliced.def din
    set after [pieces [statement $folder/branch_spliced.def din]]
    set lost [lmap piece $before { if {$piece in $after} continue; set piece }]
    expect {![llength $lost]} "din keeps every piece of its wiring ([llength $lost] lost: [lrange $lost 0 2])"
    expect {[llength $after] > [llength $before]} "din gains the branch ([expr {[llength $after] - [llength $before]}] pieces)"
    expect {[statement $folder/branch_spliced.def addr] eq [statement $def addr]} "addr is unchanged"
    expect {![regexp {PIN\s+lihir_} [statement $folder/branch_spliced.def din]]} \
        "the terminal that stood for the wiring stays out of the layout"

    # The branch must end on the diode's own pin, so a Via1 of din lies on it.
    lihir::child $folder reach [string map [list @DEF@ $folder/branch_spliced.def @OUT@ $folder/reach.txt] {
        lihir::load_def @DEF@
        set block [ord::get_db_block]
        set pin [[$block findInst lihir_antenna_1_0] findITerm A]
        set box [$pin getBBox]
        set reached 0
        foreach shape [lihir::wire_shapes [[$block findNet din] getWire]] {
            lassign $shape kind - name x y
            if {$kind eq "via" && [string match Via1* $name] && $x >= [$box xMin] && $x <= [$box xMax] &&
                $y >= [$box yMin] && $y <= [$box yMax]} {
                set reached 1
            }
        }
        lihir::write_text @OUT@ $reached
    }]
    expect {[lihir::read_text $folder/reach.txt] eq "1"} "din's wiring reaches the diode's pin"

    lihir::child $folder checks_branch [list lihir::run_checks $folder/branch_spliced.def $folder/branch.checks]
    set result [lihir::read_checks $folder/branch.checks]
    expect {[dict get $result placement] eq "ok"} "placement is legal"
    expect {[dict get $result router_markers] == 0} \
        "the layout with the branch is clean in the router's checker ([dict get $result router_markers] markers)"
}

# FULL REROUTE
# Drawn again from its pins, din leaves the track beside addr, which is what the branch avoids.
set redrawn [lihir::child $folder redraw [list lihir::reroute $def din "" $folder/redraw.def] 1]
expect {$redrawn} "din reroutes in full with every other net held"
if {$redrawn} {
    lihir::splice $def $folder/redraw.def din $folder/redraw_spliced.def
    expect {$run ni [pieces [statement $folder/redraw_spliced.def din]]} "a full reroute moves din off its Metal3 run"
}

if {$failures} {
    puts "FAIL: $failures checks failed"
    exit 1
}
puts "PASS"
