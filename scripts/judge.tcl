# Usage: tclsh scripts/judge.tcl BLOCK [FINISH_FOLDER]

package require json

if {[llength $argv] ni {1 2}} {
  puts stderr "usage: tclsh scripts/judge.tcl BLOCK \[FINISH_FOLDER\]"
  exit 2
}
set nickname [lindex $argv 0]
set root [file normalize [file join [file dirname [info script]] ..]]
cd $root
source $root/scripts/judge/digest.tcl
source $root/scripts/judge/jobs.tcl
source $root/scripts/judge/figures.tcl
source $root/scripts/judge/flow.tcl
source $root/scripts/judge/timing.tcl

set target [string map {_ -} $nickname]
set results $root/build/$nickname/results/ihp-sg13g2/$nickname/base
set objects $root/build/$nickname/objects/ihp-sg13g2/$nickname/base
set baseline $root/build/baseline/$nickname
# Another finished layout of the block, such as a planted fault, is judged in a folder of its own and leaves the
# block's record alone.
set finish $root/build/$nickname/finish
set out $root/build/judge/$nickname
set record $root/runs/$nickname/judge.md
if {[llength $argv] == 2} {
  set finish [file normalize [lindex $argv 1]]
  set out $root/build/judge/$nickname-[file tail $finish]
  set record $out/judge.md
}
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set tech_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
set decks $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc

proc fail {message} {
  puts stderr "judge: $message"
  exit 2
}

# Defects drawn for each metal in the short-CA comparison, and the fixed seed that makes both layouts see the same ones
if {[catch {block_row $root $nickname} row]} { fail $row }
set samples [dict get $row defects]
set seed 20261

# INPUTS
# The start, the baseline and its figures, the stored tolerance and the finishing run must all be there. The judge
# takes the finished layout only from a run whose inputs are the current ones.
set start_def $results/6_final.def
set start_odb $results/6_final.odb
set final_def $finish/final.def
set final_odb $finish/final.odb
foreach path [list $start_def $start_odb $results/1_2_yosys.v $baseline/baseline.odb $baseline/baseline.def \
    $baseline/figures_start.tsv $baseline/figures_baseline.tsv $baseline/antenna_start.lyrdb \
    $baseline/antenna_baseline.lyrdb $root/runs/$nickname/tolerance.tsv] {
  if {![file exists $path]} { fail "$path is missing: make $target-baseline and $target-tolerance first" }
}
# The short-CA comparison draws at least 150 defects per um2 of die.
set handle [open $start_def]
set head [read $handle 100000]
close $handle
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $head -> units]
    || ![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $head -> x0 y0 x1 y1]} {
  fail "$start_def gives no units or no rectangular DIEAREA in its first 100,000 characters"
}
set die [expr {($x1 - $x0) * ($y1 - $y0) / double($units * $units)}]
if {![string is wide -strict $samples] || $samples < 150 * $die} {
  fail "scripts/blocks.txt gives $nickname '$samples' defects, not a whole number of at least 150 per um2 of its\
    [format %.0f $die] um2 die"
}
if {[catch {exec tclsh $root/scripts/block_config.tcl $nickname $finish >@ stdout 2>@ stderr}]} {
  fail "the configuration of $nickname could not be written"
}
# A finishing run that failed is judged as far as it left a finished layout. Without one, every bar of the final
# layout fails as not run.
set finish_status [kept_status $finish/finish.sha256 [inputs_digest $finish/inputs.txt]]
if {$finish_status eq ""} {
  set finish_status "no run from the current inputs"
}
set finished 1
foreach path [list $final_def $final_odb $finish/changes.txt] {
  if {![file exists $path] || ![string is integer -strict $finish_status]} { set finished 0 }
}
file delete -force $out
file mkdir $out


# The judge's timing sessions run one thread each, so that they share the cores with the other checks.
set handle [open $finish/lihir.tcl]
set config_text [regsub -line {^set threads .*$} [read $handle] {set threads 1}]
close $handle
set handle [open $out/lihir.tcl w]
puts $handle $config_text
close $handle

# SIGN-OFF CONFIGURATION
# The block's own configuration with [files] pointed at the finished layout, and [frozen] against the routed start.
# signoff's frozen check does not count the antenna diodes that lihir adds as changed cells (0 cells added with six
# of them on the full block), and it fails an exception that matches nothing, so none is given.
set handle [open $root/signoff/$nickname.toml]
set text [read $handle]
close $handle
regsub -line {^odb = .*$} $text "odb = \"$final_odb\"" text
regsub -line {^gds = .*$} $text "gds = \"$out/final.gds\"" text
# The start is given as its DEF, because a database read from a DEF takes its core from the rows, and the finished
# database is read from one. Against the flow's own database the core would differ on that alone.
append text "\n\[frozen\]\nstart = \"$start_def\"\n"
append text "keep = \[\"ports\", \"netlist\", \"logic\", \"clock_tree\", \"placement\", \"pins\", \"pin_order\", \"outline\"\]\n"
# The finished layout's configuration has a file name of its own, because signoff matches the pending rows for the
# start's missing fill by the configuration's file name, and they would fail with nothing under them.
set config $out/config/final_$nickname.toml
file mkdir $out/config
set handle [open $config w]
puts -nonewline $handle $text
close $handle

# STRICT ANTENNA DECK
# The kit's antenna deck, changed so that a diode protects a gate only on the metal levels that already join it.
set handle [open $decks/rule_decks/antenna.drc]
set text [read $handle]
close $handle
set changes [list "area(d) > 0.16 ? 1 : 0" 0 "\{ var =>" "\{ \"d\" => diode, var =>" \
  "area(#\{var\})" "area(d) > 0.16 ? 0 : area(#\{var\})"]
foreach {from to} $changes {
  if {[string first $from $text] < 0} { fail "the kit's antenna deck has no \"$from\" to change" }
}
set text [string map $changes $text]
if {![regsub -line {^ *script_dir = .*$} $text "script_dir = '$decks/rule_decks'" text]} {
  fail "the kit's antenna deck sets no script_dir"
}
set handle [open $out/antenna_strict.drc w]
puts -nonewline $handle $text
close $handle

# CHECKS
source $out/lihir.tcl
# Sign-off's drc takes longest, so its chain comes first, with half the cores, and the short checks fill the others.
# Its first minutes hold the GDS to the database on one core (165 s of its 327 s on the reduced block in CI), and
# by the time its decks start most short checks have ended, so JUDGE_DECK_THREADS may give it more threads than the
# cores it holds. Each thread runs a KLayout deck of its own, so the full block's memory bounds it.
set deck_cores [expr {max(2, $jobs::limit / 2)}]
set deck_threads $deck_cores
if {[info exists ::env(JUDGE_DECK_THREADS)] && $::env(JUDGE_DECK_THREADS) ne ""} {
  set deck_threads $::env(JUDGE_DECK_THREADS)
  if {![string is integer -strict $deck_threads] || $deck_threads < 1} {
    fail "JUDGE_DECK_THREADS must be a whole number of at least 1, not '$deck_threads'"
  }
}
if {$finished} {
  # The GDS is streamed as the flow streams it, held to the database's cuts and fill, and given the front-end fill
  # of the change list, which no DEF can carry.
  set flow [flow_settings $objects/vars.tcl]
  jobs::add vias 1 {} [list env IN_DB=$final_odb OUT=$out/final_vias.tsv openroad -exit -no_init \
    $root/baseline/count_vias.tcl] $out/vias.log
  jobs::add stream 1 vias [list $python $root/baseline/stream_gds.py --def $final_def --lyt $objects/klayout.lyt \
    --lyt-base $results --gds {*}[dict get $flow GDSOAS_FILES] --top $design \
    --allow-empty [dict get $flow GDS_ALLOW_EMPTY] --counts $out/final_vias.tsv --out $out/final_def.gds] \
    $out/stream.log
  jobs::add front_fill 1 stream [list $python $root/scripts/judge/front_fill.py --gds $out/final_def.gds \
    --changes $finish/changes.txt --rules $rules --top $design --out $out/final.gds] $out/front_fill.log
  jobs::add signoff_decks $deck_cores front_fill [list signoff run $config --only drc,lvs \
    -j $deck_threads \
    --out $out/signoff_decks] $out/signoff_decks.log
}
timing::add_jobs $out $out/lihir.tcl $start_def $final_def $finish $finished
jobs::add time_baseline 2 {} [list $root/bin/lihir time --config $out/lihir.tcl --def $baseline/baseline.def \
  --out $out/time_baseline] $out/time_baseline.log
if {$finished} {
  jobs::add signoff_layout 1 front_fill [list signoff run $config \
    --only antenna,placement,routing,equiv,frozen,timing -j 1 --out $out/signoff_layout] $out/signoff_layout.log
  jobs::add wire_diff 1 time_start [list $root/bin/lihir wire-diff --config $out/lihir.tcl --before $start_def \
    --after $final_def --export $out/time_start/layout.timing.tsv] $out/wire_diff.log
  foreach {name db} [list dump_baseline $baseline/baseline.odb dump_final $final_odb] {
    jobs::add $name 1 {} [list openroad -python -no_init -no_splash $root/driver/dump_shapes.py --db $db \
      --out $out/[string range $name 5 end].shapes] $out/$name.log
  }
  jobs::add sampler 2 {dump_baseline dump_final} [list $root/build/cmake/lihir-sampler judge \
    --baseline $out/baseline.shapes --final $out/final.shapes --lef $tech_lef --seed $seed --samples $samples \
    --threads 2] $out/sampler.log
  jobs::add antenna_deck 1 front_fill [list klayout -b -r $out/antenna_strict.drc -rd input=$out/final.gds \
    -rd topcell=$design -rd threads=1 -rd report=$out/antenna_final.lyrdb] $out/antenna_deck.log
  jobs::add tiles 1 front_fill [list $python $root/scripts/density_tiles.py --gds $out/final.gds --rules $rules \
    --out $out/tiles_final.tsv] $out/tiles.log
}

set begin [clock seconds]
jobs::run
set seconds [expr {[clock seconds] - $begin}]

# BARS
source $root/scripts/judge/bars.tcl
