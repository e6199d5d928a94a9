Finishing a block
=================

lihir takes a block that the stock ORFS flow has routed on ihp-sg13g2 and finishes it. It repairs antenna violations
with layer jumps and diodes, fills every layer to the kit's density limits and doubles single-cut vias, and it keeps
the timing of the routed start at the slow and fast corners. We give it the flow's files, a policy and one
configuration file, and it writes the finished DEF, a change list, a report of what it left and why, the critical area
before and after, and a run record.

A run works in rounds. Each round plans its edits on the layout it gets, reroutes the nets that it edited, extracts
the layout with the fill in place and times both corners. A round that passes every check becomes a checkpoint, and
the finished layout is the last checkpoint. Edits that fail a check are taken back and planned elsewhere in the next
round. The rounds are described in :doc:`usage` (Rounds), and every file format in :doc:`formats`.

Commands below run from the top of a checkout. ``CHECKOUT`` stands for the checkout's absolute path, ``B`` for the
folder that holds the block's lihir files, and ``START.def`` for the routed start.

Setting up
----------

The tools must be on ``PATH`` as for the flow: ``openroad``, ``klayout``, ``$PYTHON_EXE`` with the ``klayout``
module, ``$FLOW_HOME`` and ``$PDK_ROOT``. The engine is built once::

  make engine JOBS=4

This leaves ``lihir-engine`` in ``build/cmake``. The configuration names it with the key ``engine``, or it is found
on ``PATH``.

Inputs
------

Almost every input is a file that the flow already has. The results of a flow run are in
``results/ihp-sg13g2/<design>/base`` of its work folder, and its variables in
``objects/ihp-sg13g2/<design>/base/vars.tcl``, where ``$::env(FLOW_HOME)`` stands for the flow's folder.

.. list-table::
   :header-rows: 1

   * - Input
     - Where it comes from
     - Key
   * - Routed layout
     - ``6_final.def`` (or ``6_final.odb``) of the results
     - ``def`` or ``odb``
   * - Gate netlist
     - ``6_final.v`` of the results
     - ``verilog``
   * - Technology, cell and SRAM LEF
     - ``TECH_LEF``, ``SC_LEF``, ``ADDITIONAL_LEFS``
     - ``tech_lef``, ``cell_lefs``, ``macro_lefs``
   * - Constraints
     - the block's own SDC (``SDC_FILE``), see below
     - ``sdc``
   * - Liberty at slow and fast
     - ``SLOW_LIB_FILES``, ``FAST_LIB_FILES``, the cell library first
     - ``slow_liberty``, ``fast_liberty``
   * - Extraction rules
     - ``RCX_RULES``
     - ``rcx_rules``
   * - Cell and SRAM GDS
     - ``GDSOAS_FILES``
     - ``gds``
   * - Streaming files
     - ``$FLOW_HOME/platforms/ihp-sg13g2/sg13g2.lyt`` and ``sg13g2.map``
     - ``stream_lyt``, ``stream_map``
   * - The kit's DRC and density decks
     - ``$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc``, see below
     - ``drc_deck``, ``density_deck``
   * - Density and fill rules
     - ``rules/sg13g2.rules`` of the checkout
     - ``rules``
   * - Master density table
     - written once, see below
     - ``masters``
   * - Policy
     - written by hand, see Policy
     - ``policy``
   * - Timing tolerance
     - measured once on the start, see below
     - ``timing_tolerance_ns``
   * - Baseline critical area
     - measured on the baseline, see below
     - ``baseline_ca``

We keep the files that we write for a block in a folder of their own beside the flow's results, here
``B=build/pktbuf_small/lihir`` for the reduced pktbuf.

The routed start
~~~~~~~~~~~~~~~~

The start is the routed database before any metal fill, with the flow's filler cells in place. The flow must run with
``USE_FILL`` off, and the DEF then has no ``FILLS`` section. Diodes and decaps take the place of filler cells, so a
start without fillers leaves the antenna planner no room.

Constraints
~~~~~~~~~~~

The SDC is sourced as sign-off sources it, after the Liberty and the parasitics are read. An SDC that takes a value
from the flow's environment needs a short wrapper that sets it first. The pktbuf SDC reads its core period this way,
so the reduced block gets ``$B/pktbuf_small.sdc``::

  set ::env(PKTBUF_CORE_PERIOD) 6.0
  source CHECKOUT/designs/pktbuf/flow/pktbuf.sdc

The period is the flow's ``PKTBUF_CORE_PERIOD`` in ``vars.tcl``.

Master density table
~~~~~~~~~~~~~~~~~~~~

The fill planner counts the metal inside cells and SRAMs from a table of master densities, which
``scripts/master_density.py`` measures from the GDS. It is written once for each set of libraries. Every cell of the
library GDS is measured, and every SRAM that the block places is named with ``--cells``::

  $PYTHON_EXE scripts/master_density.py \
    --gds $FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds SRAM.gds ... \
    --library $FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
    --cells SRAM ... --out $B/masters.tsv

The kit's decks
~~~~~~~~~~~~~~~

With ``drc_deck`` set, the run streams its best checkpoint to GDS and runs the kit's DRC deck on it once. Markers
that touch an edit take that edit back. The deck would take every core of the machine, so the configuration names a
copy that sets the thread count first (``PDK_ROOT`` stands for the kit's folder)::

  $threads = 4
  # %include PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/ihp-sg13g2.drc

The run splits the deck into eight rule groups and runs as many of them at a time as it has threads. The density
deck is named as it is (``rule_decks/density.drc`` in the same folder), since streaming only reads its filler
datatypes. Without ``drc_deck`` the run has no deck pass, and the deck must then be run on the finished GDS before
sign-off.

Timing tolerance
~~~~~~~~~~~~~~~~

Every edited net is rerouted, and a reroute changes the delay of its own net and of its neighbours. The tolerance is
the loss that this noise alone can cause. The rounds need it before the first finishing run, so the block's own
figure is measured once on the routed start by ten reroutes of 0.1% of the nets (at least 20) drawn at random, and
it goes into the configuration. The judge later measures the tolerance of the bar on the nets that the run itself
rerouted. The derivation is in :doc:`spec` (Timing tolerance).

The measurement needs the configuration below, and since it reads no tolerance the floors stand in
(``set timing_tolerance_ns {0.003 0.030 0.003 0.030}``)::

  bin/lihir time --config $B/lihir.tcl --def START.def --out $B/tolerance/start
  for seed in 1 2 3 4 5 6 7 8 9 10; do
    LIHIR_HOME=$PWD LIHIR_CONFIG=$B/lihir.tcl START_DEF=START.def SEED=$seed THREADS=4 \
      START_EXPORT=$B/tolerance/start/layout.timing.tsv OUT=$B/tolerance/run_$seed \
      openroad -exit -no_init -no_splash baseline/reroute.tcl > $B/tolerance/reroute_$seed.log 2>&1
    bin/lihir time --config $B/lihir.tcl --def $B/tolerance/run_$seed/rerouted.def --out $B/tolerance/run_$seed
  done
  python3 baseline/figures.py tolerance --start $B/tolerance/start/timing.tsv --out $B/tolerance.tsv \
    $B/tolerance/run_{1,2,3,4,5,6,7,8,9,10}

The last column of the last four lines of ``tolerance.tsv`` gives the four figures in ns (setup WNS, setup TNS, hold
WNS, hold TNS), which go into ``timing_tolerance_ns`` in that order. A set that the router cannot finish is drawn
again with its seed plus 10, at most twice. ``make pktbuf-small-tolerance`` runs the same steps for the reduced
pktbuf (runs/pktbuf_small/tolerance.md).

Baseline critical area
~~~~~~~~~~~~~~~~~~~~~~

The baseline is the start as we would sign it off without lihir, with the stock density fill and the owner's via
script. With ``baseline_ca`` the via planner keeps the short critical area of each metal below the baseline's, with a
reserve for the sampler's error. Without it the planner has no budget, the short CA rises and the short-CA bar is not
guarded, so we give it whenever the block has a baseline. The report is measured with the run's own policy::

  build/cmake/lihir-engine ca --lef TECH.lef --lef CELLS.lef --lef SRAM.lef ... --policy POLICY \
    --def BASELINE.def --stage before --report $B/baseline_ca.tsv --curve $B/baseline_ca.curve.tsv --threads 4

Policy
------

The policy holds the owner's settings for the block. It is a text file of blank-separated keys, one a line, and its
first line must be ``#lihir policy 1``. The pktbuf policy (``designs/pktbuf/policy.txt``) is a good start::

  #lihir policy 1
  diode_cell          sg13g2_antennanp
  filler_cells        sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
  decap_cells         sg13g2_decap_4 sg13g2_decap_8
  setup_margin_ns     0.05
  hold_margin_ns      0.02
  density_margin_pct  3

.. list-table::
   :header-rows: 1

   * - Key
     - What it does
   * - ``dont_touch_net``
     - Nets that take no edit. Their wiring is compared with the start in every round, and fill keeps the coupling
       distance from them. The rounds read the layout from DEF, which does not carry the database's dont-touch
       marks, so every such net must be listed here.
   * - ``dont_touch_cell``
     - Filler and decap instances that no diode or decap may replace.
   * - ``filler_cells``
     - The plain filler masters that diodes and decaps may replace. It must name every filler of the flow's
       ``FILL_CELLS``, because the default has only ``sg13g2_fill_1`` and ``sg13g2_fill_2``.
   * - ``decap_cells``
     - Decap masters that may replace plain fillers where Metal1 needs density. Diodes may also take their sites.
   * - ``diode_cell``
     - The antenna diode master.
   * - ``setup_margin_ns``, ``hold_margin_ns``
     - The slack below which a net counts as critical. A net also counts as critical below the start's worst slack
       plus the tolerance plus 5 ps. Critical nets keep fill ``setup_keepout_um`` away and take no via swap that adds
       coupling. We set the setup margin to the margin that the flow repaired to.
   * - ``density_margin_pct``
     - Points kept inside each density limit.

Clock nets are found from the timing and are never edited, so they need no entry. The other keys, and their
defaults, are listed in :doc:`formats` (Policy). An unknown key or a bad value stops the run with the file and line.

The configuration
-----------------

The configuration is a Tcl file of ``set`` commands, one for each key of :doc:`usage` (The command), and
``$::env(...)`` may be used in it. Every variable that the file sets is taken as a key, so a helper variable is an
unknown key and stops the run.

Relative paths count from the file's own folder once links are resolved. When ``build/`` is a link to a cache folder,
``../../..`` from ``build/pktbuf_small/lihir`` lands in the cache and not in the checkout, so files of the checkout
are given with absolute paths. A relative ``engine`` counts from the folder that ``bin/lihir`` is started in, and a
wrong one may find another checkout's engine, so it is given with an absolute path too.

The reduced pktbuf's configuration, ``$B/lihir.tcl``, reads::

  set design       pktbuf_small
  set def          ../results/ihp-sg13g2/pktbuf_small/base/6_final.def
  set verilog      ../results/ihp-sg13g2/pktbuf_small/base/6_final.v
  set tech_lef     $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
  set cell_lefs    $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
  set macro_lefs   [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
                         $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef]
  set sdc          pktbuf_small.sdc
  set slow_liberty [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                         $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
                         $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib]
  set fast_liberty [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                         $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
                         $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_fast_1p32V_m55C.lib]
  set rcx_rules    $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  set rules        CHECKOUT/rules/sg13g2.rules
  set masters      masters.tsv
  set policy       CHECKOUT/designs/pktbuf/policy.txt
  set timing_tolerance_ns {0.003 0.030 0.003 0.030}
  set threads      4
  set gds          [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
                         $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds \
                         $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x16_c2_bm_bist.gds]
  set engine       CHECKOUT/build/cmake/lihir-engine

The tolerance shown is the floor, which is also what the reduced block measured. The kit's deck is left out here. A
run with it adds ``drc_deck``, ``stream_lyt``, ``stream_map`` and ``density_deck``, which must be given together, and
``baseline_ca`` is added once the baseline is measured. The deck model of the antenna check needs ``gds`` in either
case. ``scripts/block_config.tcl`` writes the full configuration of the pktbuf blocks from their flow runs and is an
example of doing all of this in a script.

Running
-------

We check the inputs first. ``check-inputs`` reads every file, loads the layout and stops at the first fault with the
key and the file. It writes nothing::

  bin/lihir check-inputs --config $B/lihir.tcl
  bin/lihir finish --config $B/lihir.tcl --out $B/run1

``finish`` prints each stage as it starts and ends with the timing of the finished layout. It exits with a non-zero
status when a stage fails, or when the finished layout lost more than the tolerance against the start. In that case
the outputs are still written, and the ``final`` row of the run record says which figure was lost. Without the deck
pass, a run on the reduced pktbuf at commit a8b2bfc took about 5 minutes with two threads.

A run starts several OpenROAD sessions side by side, and the gates inside the masters are measured beside its start
timing. ``bin/lihir`` sets ``OMP_WAIT_POLICY=PASSIVE`` unless the environment sets it, because OpenROAD's waiting
threads otherwise spin on cores that other work needs; on a busy machine that made global placement six times
slower (runs/ci.md).

.. list-table::
   :header-rows: 1

   * - Command
     - Use
   * - ``finish --config C --out DIR``
     - the finishing run
   * - ``check-inputs --config C``
     - the input checks alone
   * - ``time --config C --def L.def --out DIR``
     - setup WNS and TNS at slow and hold WNS and TNS at fast of one layout, with its fill extracted, in
       ``DIR/timing.tsv``
   * - ``wire-diff --config C --before A.def --after B.def --export E``
     - fails when a clock or dont-touch net of the timing export ``E`` changed between two layouts
   * - ``compare-timing --config C --def L.def --report report.json``
     - our timing of a layout against a sign-off report of the same layout
   * - ``replay --config C --changes LIST --out DIR``
     - the change list of an earlier run on a new routed layout, see Replay

A run starts by emptying ``DIR/work``, so a second run into the same folder loses the first one's work folder and
outputs. We give each run its own folder.

Every stage runs in an ``openroad`` session of its own, and its script and log stay in ``DIR/work``. A failed stage
prints the last lines of its log and the log's path. The scripts source the driver from the run's own copy
(``lihir.XXXXXX`` in ``$TMPDIR`` or ``/tmp``), which is removed when the run ends. To run a stage again by hand, we
point a copy of its script at the checkout::

  sed "s|/tmp/lihir\.[A-Za-z0-9]*|$PWD|g" DIR/work/start/checks.tcl > checks.tcl
  LIHIR_HOME=$PWD openroad -exit -no_init -no_splash checks.tcl

The copy writes into the run's work folder as the stage did.

We check the finished layout as the judge does, with a fresh timing and a wire diff against the start::

  bin/lihir time --config $B/lihir.tcl --def $B/run1/final.def --out $B/run1/time
  bin/lihir wire-diff --config $B/lihir.tcl --before START.def --after $B/run1/final.def \
    --export $B/run1/work/start/start.timing.tsv

When no round keeps anything
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When no round becomes a checkpoint, the finished layout is the routed start and the run still exits with 0. The log
then says ``the best checkpoint is round 0``, ``changes.txt`` holds no record, and the ``reasons`` column of the run
record says what each round lost. For a timing loss we compare the worst paths of the round
(``work/roundN/judge/timing/candidate.paths.tsv``) with those of the start (``work/start/start.paths.tsv``), and the
nets on them in the timing exports beside them.

A round traces a timing loss to the edits on the nets that lost and to the reroutes beside them. An antenna repair
taken back for timing is marked ``timing_lost`` in ``work/attempts.tsv`` and is not planned again in a form with the
same cause, and a net repaired by diodes alone keeps its wiring, so most such losses end after one round. A loss that
still comes back in every round is usually an edit on a neighbouring net. A layer jump that moves a wire away from a net lowers that net's coupling, which makes its
data faster and can cost hold. At an SRAM input the faster slew also raises the library hold time. We find the edits
near the lost net in the round's change files (``work/roundN/*.changes``) and list their nets in ``dont_touch_net``
for the next run. Their antenna violations are then reported as ``dont_touch`` and are handled as below.

In a run of commit a8b2bfc on the 6.0 ns start of the reduced pktbuf, every round lost 25 ps of hold WNS at an
address input of an egress queue SRAM. Listing that input's net as dont-touch did not help. Its load in the timing
export fell from 37.8 to 34.2 fF although it took no edit, after two other pins of the same SRAM got layer jumps.
With the nets of those two jumps listed instead, rounds 1 and 2 were checkpoints. Since the rounds learn from a
timing take-back, a run on the earlier 6.0 ns start needed no such list: round 1 lost hold to its jumps, and round 2
joined diodes by branches and was kept. On the 5.9 ns start round 1 lost setup to fill beside the core clock, whose
replacement round 2 kept with the round's one jump (runs/pktbuf_small/judge_cace171.md).

Reading the outputs
-------------------

.. list-table::
   :header-rows: 1

   * - File in DIR
     - Content
   * - ``run.txt``
     - the run record
   * - ``changes.txt``
     - the change list
   * - ``final.def``, ``final.odb``
     - the finished layout
   * - ``unfixed.tsv``
     - the unfixed report
   * - ``ca_before.tsv``, ``ca_after.tsv``
     - the critical-area report of the start and of the finished layout, with the curve files beside them
   * - ``density.tsv``
     - every density window of the finished layout
   * - ``rerouted_nets.txt``
     - the nets that the run sent to the router, which the judge reroutes for its timing tolerance

Run record
~~~~~~~~~~

``run.txt`` has one row for the start, one for each round, one for the closing pass when there was one, and one for
the finished layout, which carries the figures of the checkpoint that it is.

.. list-table::
   :header-rows: 1

   * - Column
     - Meaning
   * - ``setup_wns_slow`` to ``hold_tns_fast``
     - the four timing figures in ns
   * - ``edits``
     - edits the round made, or taken back in the closing pass (negative)
   * - ``failing``
     - edits traced to a failed check, which the next round takes back
   * - ``new_markers``
     - markers of the router's checker that the start did not have
   * - ``antenna_nets``
     - nets that ``check_antennas`` flags
   * - ``clock_fill``
     - fill shapes within the coupling distance of a clock net, which the timing bound covers
   * - ``single_cut_before``, ``single_cut_after``
     - single-cut signal vias before and after the round's swaps
   * - ``density_violations``
     - density windows out of their limits
   * - ``reasons``
     - why the round is not a checkpoint, ``-`` when it is

A round with ``-`` in ``reasons`` is a checkpoint. The ``final`` row gives the lost figures in its last column, and
``-`` when the timing held. Below the rows, ``deck`` lines give the markers of the kit's deck and the edits they
flagged, a ``rerouted_nets`` line the number of distinct nets sent to the router, ``stage`` lines the seconds of each
stage, ``budget`` lines each item of the run-time budget against its seconds, and the last two lines the wall time
and the peak memory.

Change list and finished DEF
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``changes.txt`` lists every edit that the finished layout holds, one a line: diodes, layer jumps, via swaps, decaps
and fill windows, with a ``viadef`` record for each via that the DEF defines. After them come the edits that timing
took back and those that the router's checker refused, each with its evidence, and a ``wiring`` record for each net
with a jump or diode, with the wiring that the finished layout gives it, so that a replay draws the net as the run
drew it. It is what replay reads, and the file to keep with a signed-off block, together with ``final.def`` for a
list of an older version. The list is of version 3, and replay still reads versions 1 and 2.

``final.def`` is the start with those edits. Diodes and decaps stand in ``COMPONENTS`` in place of the fillers they
replaced, jumps and swaps are in the nets' wiring, and double cuts that the technology does not define are in
``VIAS`` as ``<cut layer>_DEF_<hash>``. Metal fill is in ``FILLS``. Activ and GatPoly fill has no DEF form and is
carried only in the change list. ``scripts/stream_gds.py`` streams the finished layout with it::

  $PYTHON_EXE scripts/stream_gds.py --def $B/run1/final.def --out $B/run1/final.gds \
    --lef TECH.lef CELLS.lef SRAM.lef ... --gds CELLS.gds SRAM.gds ... \
    --lyt $FLOW_HOME/platforms/ihp-sg13g2/sg13g2.lyt --map $FLOW_HOME/platforms/ihp-sg13g2/sg13g2.map \
    --rules rules/sg13g2.rules --deck $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc \
    --changes $B/run1/changes.txt

It stops when a DEF via comes out without its cuts, or a placed master has no GDS.

Critical area
~~~~~~~~~~~~~

``ca_before.tsv`` and ``ca_after.tsv`` give, for each layer, the short critical area of each metal, the short
critical area between nets and fill apart (``fill_short``), and the open critical area of each cut layer with the
part owed to single cuts (``single=``). Values are in um2. The short CA of a metal should not rise above the
baseline's, and the open CA of single cuts should fall on every cut layer with swaps.

Unfixed report
~~~~~~~~~~~~~~

``unfixed.tsv`` holds one ``item`` line for each violation or target left, with its kind (``antenna``, ``via``,
``density`` and the kinds of the edits taken back), its object, layer, reason code and evidence. Antenna items name
the gate pin and start their evidence with the net. Via items name ``net@x,y``, and density items
``rule@xlo,ylo,xhi,yhi``. A density item whose evidence ends in ``status=ok`` is inside the kit's limit and only
short of the margin. A quick count shows where the run stopped::

  cut -f2,5 $B/run1/unfixed.tsv | sort | uniq -c

When the finished layout is the routed start, the report lists only the edits taken back. The density windows and
single cuts left are then counted in the run record alone.

What to do with an unfixed item
-------------------------------

Most items need nothing. A via that has no legal double cut stays single, and the single-cut bar counts it. What
needs the owner is every antenna item, because the antenna bar allows only a short listed set, each item shown
unfixable, and density windows whose status is ``low`` or ``high``.

.. list-table::
   :header-rows: 1

   * - Reason
     - What we do
   * - ``clock_net``
     - lihir keeps clock wiring as it is. An antenna violation on a clock net is repaired in the flow, and the block
       is routed and finished again.
   * - ``dont_touch``
     - The net or cell is in the policy. If the net may be touched after all, we take it out of the policy and run
       again. Otherwise it is repaired by hand or listed.
   * - ``all_repairs_failed``
     - The evidence gives each attempt and why it failed. ``no_site`` asks for filler room near the gate, which the
       policy can widen by listing more filler or decap masters. ``route_failed`` points at the reroute logs of the
       round in the work folder. ``timing`` means that the net has no slack for a diode, which only the flow can give.
       What is left is listed with this evidence.
   * - ``macro_internal``
     - A marker of the kit's antenna deck at a gate inside an SRAM that no wiring changes. It is listed with its
       evidence, which includes the deck's result on the SRAM placed alone.
   * - ``late_violation``
     - An antenna violation of the finished layout that no round saw, usually a via swap or reroute of the last round
       that pushed a net over its limit. We add the net to ``dont_touch_net`` and run again, so that no edit touches
       it.
   * - ``reverted``
     - An edit taken back after a failed check, with no replacement. The evidence names the round, and the
       ``reasons`` of that round in the run record give the check. An antenna item of this kind is handled as
       ``all_repairs_failed``. A via or fill item needs nothing.
   * - ``no_legal_variant``
     - No double cut fits the site. The evidence names what blocks each variant. Nothing to do.
   * - ``ca_budget``
     - Every legal double cut would raise the short CA of a metal beyond the baseline's budget. Nothing to do. When
       the single-cut bar is missed, the count of these items shows what the CA bar costs it.
   * - ``timing_margin``
     - The net is critical and a second cut would add coupling. Nothing to do. A smaller ``setup_margin_ns`` lets
       more of them swap, at a cost in slack.
   * - ``density_no_room``
     - The window cannot reach its target. The evidence gives the base metal, the fill placed and the free area.
       With ``status=low`` and little free area, the window is held by SRAM metal or by keepouts of critical and
       clock nets. A smaller ``setup_keepout_um`` or fewer ``keepout_layers`` in the policy frees room at a cost in
       slack, and a window under an SRAM halo needs the floorplan.

Replay
------

A block that comes back after a netlist drop is routed again by the stock flow, and we finish the new start with what
still applies of the old change list. The new start is a new block for the tolerance, so the tolerance is measured
again, and the configuration names the new layout and netlist. Then::

  bin/lihir replay --config $B/new.tcl --changes $B/run1/changes.txt --out $B/replay1

Replay finds each record's net by its structural signature and each gate by master and pin, never by a generated
name, and applies the record on the new layout, adapts it or drops it with a reason. A diode or jump whose gate moved
is left to the rounds. A net with a jump or diodes takes its recorded wiring when its pins are where they were and
the wiring keeps its space to the new neighbours, and is routed again otherwise. What the old run learned (edits
that timing took back, sites that the router's checker refused) goes on to the rounds where its evidence is found
again. Replay then judges the replayed layout against the new start as a round is judged, and a finishing run plans
what the list did not cover. ``--no-rounds`` stops after the checks of the replayed layout.

A list of version 1 or 2 (release 1.0 wrote version 2) is replayed with ``--signed-on`` and the finished layout
that it came from, ``final.def`` of that run. Every record then takes the signature of the net of the same name
there, and the list what its version lacks, before any record is matched on the new layout.

.. list-table::
   :header-rows: 1

   * - File in DIR
     - Content
   * - ``replay.tsv``
     - each record of the list with ``applied``, ``adapted`` or ``dropped``, the reason and its evidence, the count
       of each kind, outcome and reason, and the replay's time
   * - ``replayed.def``
     - the replayed layout after its checks
   * - ``changes.txt``
     - the replayed edits still held, followed by the edits of the rounds
   * - the outputs of ``finish``
     - from the finishing run that follows

We read ``replay.tsv`` first::

  grep -e ^count -e ^seconds $B/replay1/replay.tsv

A diode or jump dropped as ``gate_moved`` or ``no_violation`` is normal after a new placement, and so is a ``wiring``
entry adapted as ``rerouted`` on a net whose cells moved. Dropped fill is planned again by the rounds. Most via records
dropped as ``no_net`` mean an older list that needs ``--signed-on``, and records dropped as ``ambiguous`` name nets that
the new netlist holds twice over. The reasons are listed in :doc:`formats` (Replay report), and the limits of replay in
:doc:`usage` (Known limits).
