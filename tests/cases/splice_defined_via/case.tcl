set here [file dirname [file normalize [info script]]]
set home [file normalize [file join $here .. .. ..]]
set ::env(LIHIR_HOME) $home
foreach file {config timing reroute annotation} {
    source [file join $home driver $file.tcl]
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set lihir::config [dict create tech_lef $platform/lef/sg13g2_tech.lef cell_lefs $here/cells.lef macro_lefs {} \
    rcx_rules $platform/rcx_patterns.rules threads 1]
set folder $::env(LIHIR_CASE_FOLDER)

switch -- $::env(LIHIR_CASE_STEP) {
    splice {
        lihir::splice $here/design.def $folder/patched.def {n} $folder/spliced.def
    }
    extract {
        lihir::extract $::env(LIHIR_CASE_DEF) $folder/$::env(LIHIR_CASE_TAG) removed
    }
    check {
        lihir::load_def $::env(LIHIR_CASE_DEF)
        read_liberty $here/cells.lib
        set tag $::env(LIHIR_CASE_TAG)
        set nets [lihir::check_annotation [list $folder/$tag.slow.spef $folder/$tag.fast.spef] $folder/$tag.annotation]
        puts "nets not annotated in full: [expr {[llength $nets] ? [join $nets {, }] : "none"}]"
    }
}
