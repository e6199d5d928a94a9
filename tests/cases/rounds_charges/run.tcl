# The antenna planner's charges after the reroute of a round: the charge of a net that kept no diode or jump goes
# back to its path budget as a comment, and every other line stays. Run with tclsh.
set home [file normalize [file join [file dirname [info script]] .. .. ..]]
source $home/driver/config.tcl
source $home/driver/revert.tcl
proc lihir::fail {message} { error $message }

source $home/tests/cases/tcl_common/checks.tcl
set folder [case_folder "$home/build/cases/rounds_charges"]

# RECORDS
proc diode {net} {
    list diode [list $net 0000000000000001 ug A sg13g2_antennanp lihir_antenna_1_0 276.480 0.000 N fa1 sg13g2_inv_1 \
        280.630,1.520,280.945,1.850] 1
}
proc jump {net} { list jump [list $net 0000000000000002 uj A Metal3 Metal5 100.800,7.200,136.800,11.340 - -] 1 }
proc via {net} { list via [list $net 0000000000000003 Via1 72.000 5.000 Via1_XX Via1_DC1B -] 1 }
proc wiring {net} { list wiring [list $net 0000000000000004 00000000000000aa "+ ROUTED Metal3 ( 0 0 ) ( 1000 0 )"] 1 }
set fill [list fill [list Metal2 0.000,0.000,100.000,11.340 0123456789abcdef 1 10.000,2.000,15.000,4.000] 1]

set head "#lihir charges 1\n# written by lihir-engine antenna\n"
set written [string cat $head "charge\tndiode\t3.2500\n" "charge\tnback\t1.7500\n" "charge\tnjump\t0.5000\n" \
    "charge\tnvia\t2.0000\n" "charge\tnwired\t0.1250\n"]

# DIODE, TAKE-BACK AND SWAP
# nback lost its diode to the router's checker, nvia kept only a via swap and nwired only a wiring record.
lihir::write_text $folder/round.charges $written
lihir::keep_charges $folder/round.charges [list [diode ndiode] [jump njump] [via nvia] [wiring nwired] $fill]
set expected [string cat $head "charge\tndiode\t3.2500\n" "charge\tnjump\t0.5000\n" "# returned\tnback\t1.7500\n" \
    "# returned\tnvia\t2.0000\n" "# returned\tnwired\t0.1250\n"]
set after [lihir::read_text $folder/round.charges]
expect {$after eq $expected} "the diode and jump nets keep their charges, the others are returned in order"
expect {[string first "charge\tnvia" $after] < 0} "a via record alone does not keep the antenna charge of nvia"
expect {[regexp -all -line {^charge\t} $after] == 2} "two charge lines are left"

# EVERY EDIT TAKEN BACK
lihir::write_text $folder/none.charges $written
lihir::keep_charges $folder/none.charges {}
set expected [string cat $head "# returned\tndiode\t3.2500\n" "# returned\tnback\t1.7500\n" \
    "# returned\tnjump\t0.5000\n" "# returned\tnvia\t2.0000\n" "# returned\tnwired\t0.1250\n"]
expect {[lihir::read_text $folder/none.charges] eq $expected} "with no records every charge is returned"

# NOTHING RETURNED
# A file that another round rewrote already, with a blank line and no final newline, shows that nothing is written.
set earlier [string cat $head "charge\tndiode\t3.2500\n\n" "charge\tnjump\t0.5000\n" "# returned\tnback\t1.7500"]
lihir::write_text $folder/kept.charges $earlier
file mtime $folder/kept.charges 1000000000
lihir::keep_charges $folder/kept.charges [list [diode ndiode] [jump njump] [diode ndiode]]
expect {[lihir::read_text $folder/kept.charges] eq $earlier} "a file with no charge to return is left byte for byte"
expect {[file mtime $folder/kept.charges] == 1000000000} "a file with no charge to return is not written"

# MISSING FILE
set status [catch {lihir::keep_charges $folder/missing.charges [list [diode ndiode]]} message]
expect {$status == 0} "a missing file is no error ($message)"
expect {![file exists $folder/missing.charges]} "a missing file stays missing"

if {$failures} {
    puts "FAIL: $failures checks failed"
    exit 1
}
puts "PASS"
