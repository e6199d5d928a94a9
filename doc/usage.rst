Running lihir
=============

A block is finished by one command. The driver is Tcl that runs inside ``openroad``; it loads the routed block,
extracts and times it, calls ``lihir-engine`` for every decision, reroutes the nets that the engine edited and checks
the result. Each extraction, timing session, reroute and check runs in a fresh ``openroad`` session of its own, whose
script and log stay in the work folder, so a failed stage can be run again by hand. The script sources the run's
copy of the driver, which is removed when the run ends, so a stage is run again from a copy of its script whose
``source`` lines name the checkout, with ``LIHIR_HOME`` set to the checkout.

The command
-----------

::

  bin/lihir finish --config BLOCK.tcl --out DIR
  bin/lihir replay --config BLOCK.tcl --changes LIST --out DIR [--signed-on LAYOUT.def] [--no-rounds]
  bin/lihir check-inputs --config BLOCK.tcl
  bin/lihir time --config BLOCK.tcl --def LAYOUT.def --out DIR
  bin/lihir compare-timing --config BLOCK.tcl --def LAYOUT.def --report report.json [--tolerance NS] [--out DIR]
  bin/lihir wire-diff --config BLOCK.tcl --before A.def --after B.def --export timing.tsv

``time`` extracts one layout afresh, with its fill as a grounded net, and writes setup WNS and TNS at slow and hold
WNS and TNS at fast, hold also without fill. The judge times the start and the finished layout with it, because
sign-off's extraction does not see fill.

``check-inputs`` reads every input, loads the layout and stops with the first fault it finds, naming the key and the
file. It writes nothing. ``finish`` and ``replay`` run the same checks first.

``replay`` applies the change list of an earlier run to the routed layout of the configuration and then finishes it
as ``finish`` does. It is described under Replay below.

The configuration is a Tcl file of ``set`` commands. Relative paths count from the file's own folder, and an unknown
key is an error.

.. list-table::
   :header-rows: 1

   * - Key
     - Value
     - Default
   * - ``design``
     - the top module
     - required
   * - ``def`` or ``odb``
     - the routed layout, exactly one of the two
     - required
   * - ``tech_lef``, ``cell_lefs``, ``macro_lefs``
     - technology LEF, cell LEFs, SRAM LEFs
     - ``macro_lefs`` empty
   * - ``verilog``
     - the gate netlist
     - required
   * - ``sdc``
     - the block's constraints, sourced as sign-off sources them
     - required
   * - ``slow_liberty``, ``fast_liberty``
     - the cell and SRAM views of each corner, the cell library first
     - required
   * - ``rcx_rules``
     - the platform's OpenRCX rules
     - required
   * - ``rules``, ``masters``, ``policy``
     - rule file, master density table and policy (see :doc:`formats`)
     - required
   * - ``timing_tolerance_ns``
     - the block's stored tolerance, one figure, or four for setup WNS, setup TNS, hold WNS and hold TNS
     - required
   * - ``coupling_distance_um``
     - the distance within which no fill may lie near a clock net
     - 2.0
   * - ``threads``
     - threads of each session and planner
     - ``LIHIR_THREADS``, else every core (``nproc``)
   * - ``rounds``
     - rounds at most, 1 to 3
     - 3
   * - ``drc_deck``, ``gds``, ``stream_lyt``, ``stream_map``, ``density_deck``
     - the kit's DRC deck, the cell and SRAM GDS, and the platform files that streaming needs
     - no deck pass
   * - ``baseline_ca``
     - the baseline's critical-area report, from ``lihir-engine ca --stage before`` on the baseline DEF with the run's
       policy, from which each round's short-CA budget of the via swaps is set
     - no budget
   * - ``engine``
     - the ``lihir-engine`` executable
     - the one on ``PATH``

Outputs
-------

.. list-table::
   :header-rows: 1

   * - File in DIR
     - Content
   * - ``changes.txt``
     - the change list of every edit in the finished layout
   * - ``final.def``, ``final.odb``
     - the finished layout with its fill in FILLS
   * - ``unfixed.tsv``
     - what the planners left, and every edit taken back without a replacement
   * - ``ca_before.tsv``, ``ca_after.tsv``
     - critical area of the start and of the finished layout, with their curve files
   * - ``density.tsv``
     - the density map of the finished layout
   * - ``run.txt``
     - timing at both corners, edits, markers, antenna nets, single cuts and density violations of every round, run
       time of each stage and peak memory
   * - ``rerouted_nets.txt``
     - the distinct nets that the run sent to the router in any round, from which the judge measures its tolerance
   * - ``work/``
     - every round's layouts, engine outputs, session scripts and logs

Rounds
------

The start is timed first. The driver extracts it with OpenRCX once and writes two SPEF files from that extraction,
all capacitance scaled by 1.12 for the slow corner and by 0.88 for the fast corner, resistance as extracted, with the
via resistances of the technology LEF. This is how sign-off builds its max-RC and min-RC corners from the platform's
nominal rules. Each corner is then timed in its own session with its own Liberty, the SDC, 5% early and late
derates on cells and nets and propagated clocks, again as sign-off does, so every slack in the export belongs to one
corner.

A round then runs these steps.

1. ``lihir-engine antenna`` plans diodes and layer jumps on the round's layout and writes the patched DEF and the
   guides of the jump nets.
2. The edited nets are rerouted in a scratch session (below) and their new statements are spliced into the patched
   DEF.
3. ``lihir-engine vias`` swaps single cuts on the rerouted layout, so a net that was drawn again gets its swaps again.
4. ``lihir-engine fill`` fills and measures density, and writes the density map of the round.
5. The candidate is checked: ``check_placement``, the router's checker with the fill drawn as wires so that it sees
   shorts and spacing to fill, ``check_antennas`` against the start's violations, no fill within the coupling
   distance of a clock net, clock and dont-touch wiring unchanged against the start, and timing at both corners with
   the fill extracted.

A round that passes every check, with each timing figure within the tolerance of the start, is a checkpoint. A
failure is traced to edits: a marker to the edits under it, an antenna violation to the repair of that net, fill near
a clock net to that fill. A timing loss is traced to the fill within twice the coupling distance of the nets that
lost slack, on every metal layer, and their keepouts are widened. Small losses on many nets add up in TNS, so when no
net lost the tolerance on its own, the nets that lost a tenth of it count for the fill and the keepouts. The edits on those nets are
blamed only when the layout before the round's fill, timed without any fill, loses too. The next round starts by
taking those edits back, and its planners get them as forbidden, so each plans a replacement elsewhere where one is
legal. The fill planner gets the fill taken back as a change list, which keeps out only those exact shapes, so it
fills the same windows again on a shifted grid and the density holds. The box of a checker's marker that lay on fill
goes to it as a region instead, which stays empty in every later round. A loss on a net without an edit of its own
is traced to the reroutes, via pads and decaps beside it. An antenna repair taken back for timing is marked
``timing_lost`` in the attempts file, and the planner does not plan that pin again in a form with the same cause,
so a repair that drew a net away from a hold-critical neighbour is not drawn again in the next round. Every take-back
of a round is listed with its reason in ``work/roundN/judge/take_backs.log``. A net whose repair is diodes alone keeps
its wiring: the scratch session turns the old wiring into one pin of a block terminal, the router draws only the
branch to each diode, and the splice appends the branch to the net. A take-back also clears the fill and via pads
that lie on wiring it restores. A diode or decap taken back leaves its row as the layout of its round had it. The
fillers it replaced come back, and every cell on their places that the layout of that round did not hold is removed,
such as the fillers that closed the row behind the diode. The places are measured with the SIZE of each master in
``cell_lefs``, and a master that no cell LEF gives stops the run. A diode or decap of a later round that stands on
such a place is taken back too, with all of its records. Cells of later rounds are taken back first, so a decap
that a later diode replaced is back in place before its own take-back removes it. A round whose failure cannot be
traced takes back its
reroutes, and only a round without reroutes is dropped whole. The last round runs only when the round before it left edits to take back. Edits that fail in the last
round leave without a replacement, and that layout goes through every check of a round once more, together with a
density count. If it passes, this closing pass is the last checkpoint. The finished layout is the last checkpoint.

The fill planner drops fill of an earlier round that a widened keepout covers and writes no record for it, so after
every round the driver keeps in the fill records only the shapes that are still in the layout.

The kit's deck then runs once on the streamed GDS of that checkpoint. Markers that touch an edit take it back, the
planners replace it, and the replacement layout goes through the checks of a round, the deck and the density count
again. A marker that the deck reports inside a via cell, which the stream names ``VIA_`` and the via's name, is
placed at every placement of that via and traced like a marker of the top cell; markers inside library and SRAM
cells are theirs and take back no edit. A marker box that lay on fill stays empty. If the replacement fails any of them, the flagged edits leave
without replacement and that layout goes through every check of a round and the density count. If it fails a check
too, the run finishes with the routed start.

The finished DEF is extracted and timed once more in fresh sessions, with its fill, and the run fails when a figure
lost more than the tolerance against the start. Every via swap of the change list must be present in the finished
DEF.

Reroute of edited nets
----------------------

The router moves nets that nobody edited if it may, and fixed wires or dont-touch settings do not stop it. The
reroute therefore runs in a scratch session read from the DEF. Every routed net that was not edited becomes a special
net whose shapes are special wires, the edited nets lose their wires, global routing draws guides for them, the jump
nets take the engine's guides instead, and detailed routing draws only the edited nets. The held shapes equal the
start exactly on every metal and cut layer when KLayout reads both files. Only the edited nets' statements are taken
from the scratch DEF, together with any via the router generated, and every other byte of the patched DEF stays as
it was.

Detailed routing stops after 16 iterations. A marker left then fails the reroute, and the session writes the edited
nets under each marker beside the scratch DEF (``scratch.def.marked``, :doc:`formats`): the nets that the marker's
sources name, or else those whose new wiring touches its box on its layer, or else those whose wiring lies nearest
to its box on its layer or on the layer directly below or above it. The last is bounded by the largest spacing that
the technology LEF gives the marker's layer, so that a marker is not laid on a net that could not have caused it.
Only the antenna edits of those nets are taken back, and the antenna planner records each failed jump and tries a
diode next. A branch net that is taken back kept its wiring in place during the session, so the other nets are
spliced from the same scratch DEF. A net drawn afresh gets its old wiring back, which the others may have used, so
they are routed once more, at most three passes in all. A marker with no edited net within that reach has no known
cause, and it takes back every antenna edit of the round, as does a session that failed in any other way or a third
pass with markers. The run log says which.

Replay
------

A block that comes back after a netlist drop is routed again by the stock flow, and its configuration names the new
routed layout. ``replay`` then takes over what still applies of the change list that finished the block before, and
the rounds do the rest. The routed layout is checked and timed first, as ``finish`` does, and the gates inside the
masters are measured beside the timing. A new synthesis renumbers generated cells and nets, so replay finds every
net by its signature (:doc:`formats`, Signatures) and never by a generated name. The engine replays the list in two
stages.

- Diodes and layer jumps come first. A record finds its net by its signature and its gate among the net's pins by
  master and pin, with the instance name only breaking a tie. A gate whose pin extent differs from the recorded one
  has moved, and the record is dropped so that the antenna repair of the rounds plans the net on the new geometry.
  The gate must still break the technology LEF's antenna model or the model of the kit's deck, as in a run. A
  diode takes its recorded site when every cell under it is a filler or decap of the policy, and otherwise the free
  site nearest to the recorded one within 10 um of the gate, where it is adapted. Fillers close what it leaves of
  the cells it replaces.
- A jumped net, or a net with replayed diodes, whose pins lie where they lay in the finished layout takes the wiring
  recorded from it, when every wire and cut of that wiring keeps its space. Any other such net is adapted to a
  reroute, on the jump's guides or with a branch to each diode. These nets are rerouted with the wired nets held, in
  the same passes as the antenna edits of a round. The diodes and jumps of the nets under markers are dropped as
  ``reroute_failed`` with the markers in the detail, and the other nets are routed again and kept. A failure that no
  marker explains drops every diode, jump and wiring entry, and the second stage starts from the routed start.
- Vias and decaps follow in the order of the list. Each run of via records, and each run of decap records, is
  judged on the layout that the runs before it left. A net that took its recorded wiring is drawn as at the routed
  start until the list reaches its first jump or diode, and then takes that wiring with the swaps made on it so far.
  A list replayed onto its own start is therefore judged on the layouts that its rounds planned on, less their fill.
- Fill comes last, on the layout that every other record leaves, since the digests of a list of version 3 are those
  of the finished layout. The metal fill of an older list, whose digests are those of the layouts that its rounds
  planned on, is judged in its place in the list, and only its Activ and GatPoly fill comes last.
- A swap stands when the single via is still at its place and the via planner, judging the site as it does in a
  round, finds the recorded via legal there. Where the via is gone, the nearest single via of the same definition on
  the net within 2 um that joins the same pins or wires takes the swap instead. A via that the layout defines is
  drawn by the planner from the metal around the site, so the planner may draw its cuts with other pads once that
  metal has changed. The recorded via then stands while the planner draws a legal via with the same cuts, and its
  pads are left to the checks below. The planner keeps the first four legal defined vias of a site, and one working
  to a CA budget keeps others, so the nets of defined vias not found among them are drawn again with every legal
  one kept. The swaps of a run pass the planner's recheck of the adjacent-cut rule in the
  order of the list, which is the order in which the planner accepted them, and the recheck of the antenna ratios.
- A decap stands when fillers of the recorded masters cover its place. A filler is found by its name or, where a
  new run numbered its fillers afresh, by master and place.
- A fill window stands when its digest is unchanged and each shape keeps the rule file's space to non-fill and to
  fill. A window whose digest changed is planned again. The shapes that still keep their space are placed and the
  rounds fill the rest, and a window none of whose shapes fits is dropped.
- A learned record (an edit that timing took back or the router's checker refused) is carried into the rounds only
  where its evidence is found again: for a refusal, a shape in the flagged box of the edit's own net where the
  marker named that net alone, and otherwise of another net or an obstruction, and for a take-back, a path of the
  same side to the same endpoint through the same net with no more slack at the routed start than it had. The rounds then bar its edit from the start, and a diode or jump that timing took back
  is not planned again in that form.
- Clock and dont-touch nets take no replayed edit.

The replayed layout then goes through every check of a round against the routed start, timing at both corners
included. The edits that a check traces are taken back and reported as dropped with the check's reason, and the
layout is judged once more. A failure that no edit explains drops the whole replay, and the run continues from the
routed start.

A finishing run of its own then starts from the replayed layout, with a configuration that names it as the routed
start (``replay/finish.tcl``) and the carried learned records (``replay/learned.changes``). Its rounds plan what the
list did not cover, for example the added queue's nets and the fill windows planned again. Its timing is judged
against the replayed layout in the run and against the routed start at the end, and the replay fails when either
loses more than the tolerance. ``--no-rounds`` stops after the checks of the replayed layout.

.. list-table::
   :header-rows: 1

   * - File in DIR
     - Content
   * - ``replay.tsv``
     - the outcome of every record with its reason, the count of each kind, outcome and reason, and the replay's
       time, described in :doc:`formats` (Replay report)
   * - ``replayed.def``
     - the replayed layout after its checks, which the finishing run starts from
   * - ``changes.txt``
     - the replayed edits that the finished layout still holds, with their new nets, places and shapes, followed by
       the edits and learned records of the rounds. With ``--no-rounds`` it holds the replayed edits and the carried
       learned records.
   * - ``replay/``
     - the engine's stages, the reroute, the checks and the finishing run's configuration
   * - the outputs of ``finish``
     - as above, from the finishing run

A list of version 3 carries all that replay needs. An older list is given ``--signed-on FINAL.def``, the finished
layout that it was written from, from which every record takes its signature and the list what that version lacks
(:doc:`formats`, Older versions). Replay still finds every net of the new layout by signature alone.

``scripts/replay_check.sh`` replays a finishing run's list onto that run's own start and compares the replayed layout
with the finished one (``scripts/compare_layouts.py``). ``make pktbuf-small-replay`` runs it on the reduced pktbuf,
with ``--resign`` for a list of an older version. The check passes when every entry is applied and the two layouts
have the same components, the same statement for every net, the same definition of every via that a net uses, and
the same fill shapes. A fill window may be adapted with every shape kept, unless ``--strict`` is given. That happens
when a later round took back an edit that had changed the window after its fill was planned, which the list no
longer shows.

``make pktbuf-rename-replay`` is the rename-only case of the full block, outside CI. ``scripts/rename_block.py``
renumbers every generated instance and net of the frozen start in its DEF and netlist alike, as a new synthesis and
flow would, and writes the map of names. The release's list is replayed onto that start with ``--resign --strict``
and compared with the release's finished layout through the map. runs/pktbuf/rename_replay.md records the result.
The unit case ``replay_rename`` does the same in CI with the via and fill planners' edits of our test block.

We replayed two lists of the reduced pktbuf onto the start they were made on, with ``scripts/replay_check.sh --resign
--no-rounds``, whose ``--resign`` then took the signatures from the start. The first came from a finishing run with the
present engine, two rounds and nothing taken back. The second came from an earlier run whose round 2 took back three
swaps, made before the via planner changed how it draws the pads of defined vias.

.. list-table::
   :header-rows: 1

   * - List
     - Records
     - Applied
     - Adapted
     - Dropped
     - Replayed layout against the finished one
   * - finishing run with the present engine
     - 31,638
     - 31,638
     - 0
     - 0
     - the same
   * - earlier run
     - 31,449
     - 31,443
     - 5 fill windows, every shape kept
     - 1 swap on ``net2326``, whose cuts the planner no longer draws legally
     - differs in that via

Both lists predate the ``wiring`` records. A later list of the reduced block (26,691 swaps, 366 fill windows and one
jump on ``net2241``, which round 1 routed beside two jumps that timing took back) lost two swaps on that net when
the replay routed the jump alone. With its wiring record, ``make pktbuf-small-replay`` applied all 27,059 records,
the wiring as recorded, and gave the finished layout.

Without ``--resign`` the earlier list's signatures, written under the older definition, find no net for 23,658 of its
31,094 via records. The full replay of the first list, rounds included, took 8 minutes on 2 threads. Its rounds added
293 swaps (single cuts 6,368 to 6,075) and 141 fill records, widened keepouts removed 514 of the 74,933 replayed
fill shapes (one window entirely). The finished layout holds setup WNS at +51.7 ps against +49.8 ps at the routed
start, and hold WNS at +56.5 ps against +57.8 ps.

Checks outside a run
--------------------

``compare-timing`` times a layout as a round does and compares WNS and TNS at both corners with a sign-off
``report.json`` of the same layout. WNS must agree within the tolerance (2 ps unless given), and TNS within the
tolerance for each failing endpoint. On the routed gcd of ihp-sg13g2 the two agree to the last digit.

.. list-table::
   :header-rows: 1

   * - Figure, routed gcd
     - lihir
     - sign-off
   * - setup WNS, slow (ns)
     - -1.0494
     - -1.0494
   * - setup TNS, slow (ns)
     - -32.6903
     - -32.6903
   * - hold WNS, fast (ns)
     - 0.1911
     - 0.1911
   * - hold TNS, fast (ns)
     - 0.0000
     - 0.0000

``wire-diff`` compares every shape of the clock and dont-touch nets of a timing export between two layouts and fails
when one changed.

Extraction of fill
------------------

OpenRCX does not see fill. A 30 um Metal2 wire with one fill shape 0.3 um beside it extracts to 2.758 fF with the
shape in FILLS and without it. Drawn as a wire of a grounded special net, the same shape adds 2.398 fF, and nothing
at 5 um. The driver therefore converts every fill shape into a wire of the grounded net ``lihir_fill_ground`` in the
copy it extracts, and every run starts with this probe and stops if the shape adds less than 0.5 fF.

Sign-off's extraction reads the layout the same way and does not see fill either. On gcd with the flow's 3,305 fill
shapes it reports exactly the wire capacitance (1.3240 pF at slow) and the slacks of the layout without them, while
our extraction with the fill loses 29 ps of setup WNS and 1.2 ns of setup TNS at slow on the same layout. Sign-off's
timing therefore cannot judge what fill costs, and our own extraction of the finished DEF, with fill, is the timing
judge of a run.

Grounded fill is pessimistic for setup and optimistic for hold, because floating fill couples a victim to its
neighbours. Hold at fast is taken as the worse of the layout without fill and with grounded fill. That bounds hold
only while no fill lies near a clock net, since fill beside a clock wire would delay the capture clock. The fill
planner keeps fill beyond the coupling distance of every clock net on its own layer and the layers above and below,
and the driver checks it in every round.

Known limits
------------

- A clock net held during a reroute keeps its shapes but not its non-default spacing, so a rerouted net may pass it
  at the default spacing.
- The router's checker ignores fill in the database, so fill is checked as wires of a grounded net. The kit's deck
  remains the judge of the fill rules.
- An edit is traced to a timing loss only through its net. Fill that costs slack is handled by widening the keepout
  of the nets that lost slack.
- The via planner takes no list of forbidden swaps yet. A round that has to take a swap back therefore stops the
  run with a message that names the first swap, because the planner would make it again.
- The pass of the kit's deck and its late replacements have not been run yet.
- On gcd, which misses setup at the slow corner by 1 ns so that 235 of its 430 nets are inside the setup margin, fill
  kept 2 um from them still costs 6 to 20 ps of setup TNS in every round, more than a tolerance of 5 ps, and the
  finished layout is the routed start. With ``setup_keepout_um 4`` in the policy the first round is a checkpoint
  that loses 1.9 ps of setup TNS and no density window.
- A layout that no planner wrote, such as that of the closing pass, is counted for density from its DEF, which holds
  no Activ and GatPoly fill, so those windows read low there.
- On gcd a net of 17 pins could not be drawn again with every neighbour held, and the router kept one short through
  every iteration. Such a reroute fails and its antenna edits are taken back.
- Replay judges a refused edit's evidence by any shape of the right net in the flagged box, not by the shape that
  the checker measured. A refused diode or jump is carried but bars nothing, since the antenna planner takes no
  list of forbidden edits.
- The Activ and GatPoly fill of a replayed list is carried in ``changes.txt`` but is not streamed into the GDS of the
  finishing run's deck pass, which sees only the fill of its own rounds.
