lihir specification
===================

lihir finishes a routed IHP SG13G2 block of up to 35,000 cells. It repairs antenna violations, fills every layer to
its density limits and doubles single-cut vias, and it does so while the sign-off timing at the slow and fast corners
holds. It writes a change list that can be replayed onto a later netlist, the finished DEF with its fill, a report of
what it left unfixed and why, and a critical-area report per layer before and after.

The engine (``lihir-engine``, C++17) makes every decision. The driver (Tcl in ``openroad``) loads the block, extracts
and times it, calls the engine, reroutes the edited nets and checks the result. KLayout measures master densities and
streams the GDS. The formats that pass between them are given in :doc:`formats`, the command and its settings in
:doc:`usage`.

Inputs
------

.. list-table::
   :header-rows: 1

   * - Input
     - Form
   * - Routed layout
     - DEF or OpenROAD database, with the technology, cell and SRAM LEF
   * - Gate netlist
     - Verilog, read for logical connectivity and replay
   * - Constraints
     - SDC, the block's own, sourced as sign-off sources it
   * - Timing views
     - slow and fast Liberty of the cells and SRAMs
   * - Extraction rules
     - the platform's OpenRCX rules, from which the slow and fast RC corners are built as sign-off builds them
   * - Antenna rules
     - the antenna model of each layer in the technology LEF
   * - Density and fill rules
     - ``rules/sg13g2.rules``, the kit's figures with the layout-rule section of each
   * - Policy
     - dont-touch nets and cells, diode cell, filler and decap cells, margins, defect-model settings

Outputs
-------

.. list-table::
   :header-rows: 1

   * - Output
     - Content
   * - Change list
     - every diode, layer jump, via swap, decap swap and fill window, keyed by net signatures and names
   * - Finished DEF
     - the block with all edits and the fill in FILLS, and its database and GDS
   * - Unfixed report
     - each violation or target left, with a reason code from a fixed list and the evidence
   * - Critical-area report
     - short CA of each metal and open CA of each cut layer, before and after, with A(x) at each size
   * - Run record
     - the figures of every round, timing at both corners, stage run times and peak memory

Invariants
----------

Every run keeps these, and the judging run checks each of them in a fresh process.

- Placement stays legal, and no cell of the start moves. Only diodes and decaps are added, in place of filler cells.
- No new DRC violation on the router's checker or the kit's DRC deck, and no new LVS error.
- Logic is unchanged apart from added diodes, which connect to existing nets only.
- Clock nets and dont-touch nets and cells keep their wiring exactly as it is.
- Bad or unsupported input gives a clear error that names the file and line, and leaves the design untouched.

Bars
----

The bars are measured on the whole block after extraction, at both corners with a 5% derate, by tools other than
lihir, in a fresh process.

.. list-table::
   :header-rows: 1

   * - Bar
     - Figure
     - Judge
   * - Antenna
     - zero violations, apart from a short listed set each shown unfixable
     - signoff's antenna check and the kit's antenna deck in its strict form
   * - Density
     - zero violations on every layer and window: the kit's global and 800 um rules for Activ, GatPoly, Metal1 to
       Metal5, TopMetal1 and TopMetal2, and the technology LEF's 200 um windows stepped by 100 um
     - signoff's drc with the kit's density rules, and ``scripts/density_tiles.py`` on the GDS
   * - Single-cut vias
     - single-cut signal vias left at most half of what the owner script leaves on the same start
     - counted from the final database in OpenROAD
   * - Timing
     - setup and hold WNS and TNS at slow and fast no worse than the routed start beyond the tolerance measured on
       the run's own rerouted nets, and setup and hold met wherever the start meets them (Timing tolerance)
     - ``bin/lihir time``, a fresh extraction of the finished DEF with the fill bounded (Fill and timing below);
       signoff's timing is recorded beside it, since its extraction does not see fill
   * - Short critical area
     - on each metal no higher than the baseline's
     - ``lihir-sampler`` on the baseline and final layouts with the same defects
   * - Run time
     - under 30 minutes per block, reroute excluded
     - the run record
   * - Memory
     - under 16 GB at 35,000 cells
     - the run record

The start is the routed database that the stock flow gives with its own repair steps on. The baseline is the stock
antenna repair and density fill on that same start, followed by the owner script, which walks the nets in database
order, swaps each single via of a signal net to the first double-cut variant that passes a spacing check, and reverts
the swaps that the router's checker flags.

Antenna
-------

Two checks judge antennas. Signoff's ``check_antennas`` reads the antenna model of the LEF, and the engine
rebuilds each net layer by layer with the same model, so that on the routed start its violations equal those of
``check_antennas`` net for net. The kit's antenna deck in its strict form works on the GDS instead, and it also sees
the gates inside the SRAMs, which the SRAM LEF gives only as one gate area per pin. The engine models that deck as a
second rule.

The kit's deck
~~~~~~~~~~~~~~

A gate is GatPoly over Activ. The deck builds every net from the contacts up, one layer at a time in the order
Metal1, Via1, Metal2 and so on to TopMetal2. At each step a gate gets the ratio of the area of that step's layer in
its net to the area of all gates in the net. The strict form sets a step's ratio to 0 when the net at that step holds
more than 0.16 um2 of diffusion (Activ outside GatPoly that a contact joins), and it never applies the rules with a
protection diode.

.. list-table::
   :header-rows: 1

   * - Rule
     - Ratio
     - Marker when
   * - Ant.a
     - GatPoly over field to gate area, in the gate's poly net
     - above 200
   * - Ant.c
     - contact area to gate area, in the same net
     - above 20
   * - Ant.b_<metal>
     - sum of the metal ratios from Metal1 to this metal
     - 200 or more
   * - Ant.d_<via>
     - sum of the via ratios from Via1 to this via
     - 20 or more
   * - Ant.e, Ant.f
     - the same sums on a protected net
     - never in the strict form
   * - Ant.g, Ant.h, Ant.i
     - diode size and wells, on the diode recognition layer
     - not modelled

The limits are those of the kit's deck file ``sg13g2_tech_default.json``. A sum never falls, so a gate that passes
200 at Metal3 gives one marker at each metal from Metal3 to TopMetal2. The deck marks gate polygons, not pins, so an
SRAM input that drives two transistors gives two markers per layer.

Note that protection counts only from the step at which the diffusion joins the gate. A gate inside an SRAM reaches
its driver's output diffusion at the lowest layer that joins the two, and every piece of our wiring that reaches the
gate below that layer counts against it. On both pktbuf starts every flagged gate meets its driver only at Metal4 or
above, and the metal that reaches it below that layer carries its sum past 200.

The model
~~~~~~~~~

``scripts/macro_gates.py`` measures every master that the block places, once for each run, from the master's GDS
with KLayout and the deck's own layers and connections. For each input pin it lists the gate polygons behind the pin
and, at the base step (poly and contacts only) and at each step up to the master's top layer, the groups of those
gates that share a net inside the master. A group gives its gate area, the area of the step's layer, its diffusion,
and whether it reaches the pin. The script also runs the kit's deck on each SRAM placed alone and keeps its markers.
The table is written into the run's work folder and never committed. Areas are in um2 and boxes in the master's
own microns, and a list of gates gives their indices separated by commas::

  #lihir gates 1
  rule	<Ant.a|Ant.b|Ant.c|Ant.d|protection>	<limit>
  master	<master>	<GDS file>
  gate	<master>	<pin>	<index>	<xlo>	<ylo>	<xhi>	<yhi>	<area>
  base	<master>	<pin>	<gates>	<gate area>	<GatPoly over field>	<contact area>	<diffusion area>
  step	<master>	<pin>	<layer>	<gates>	<gate area>	<layer area>	<diffusion area>	<reaches the pin: 0 or 1>
  alone	<master>	<markers of the deck on the master placed alone>
  alone_marker	<master>	<rule>	<xlo>	<ylo>	<xhi>	<yhi>

The engine then rebuilds each net that reaches a measured master, step by step: the DEF's wires and vias, and the
pins of its cells and SRAMs. At each step it joins the groups that the table says reach the pin, counts the pin's own
metal once, and applies the protection rule to the net as it stands at that step. A pin that the table does not
cover brings its LEF gate and diffusion areas. Each gate polygon gets the 13 ratios and the deck's markers. With
``--gates`` the antenna command adds these violations to its checks, and ``--deck-report`` writes the round's
``deck.tsv``. It gives the 13 ratios of every SRAM gate and of every marked cell gate, and each marker with its sum,
its limit and whether it is the master's own, in design microns::

  #lihir deck 1
  design	<name>
  steps	Metal1	Via1	...	TopMetal2
  gate	<net>	<instance/pin>	<master>	<gate or ->	<xlo>	<ylo>	<xhi>	<yhi>	<ratio at each step>
  marker	<rule>	<net>	<instance/pin>	<master>	<gate or ->	<xlo>	<ylo>	<xhi>	<yhi>	<sum>	<limit>	<own|wiring>

How markers are classified
~~~~~~~~~~~~~~~~~~~~~~~~~~

- A marker is the master's own when it is Ant.a or Ant.c, or when the sum passes its limit before the gate reaches the
  pin. No wiring of ours changes it. It goes to the unfixed report with reason ``macro_internal``, its ratio and
  limit, and what the deck gave on the master placed alone.
- Every other marker depends on our wiring and is a violation of the engine's antenna check, on the first metal whose
  sum passes. The repair lifts a short run next to the gate onto the layer above, trying first the metal with the
  largest share of the sum, so that the gate sees only the stub below the hop until the layer where its driver
  joins. It falls back to diodes and gives up as for any violation.
- A diode helps only when it joins the gate below the step at which the sum passes. In the drawn case a diode on the
  SRAM pin's own Metal2 clears both markers of that pin, and one beside the driver leaves every ratio as it was.
- At the end of a run the driver checks the finished layout once more with both models. A violation that no record
  covers is listed as ``reverted`` when a repair of it was not kept, and as ``late_violation`` when no round saw
  it, which happens when the last round's via swaps or reroutes push a sum over its limit.

We compared the model with the deck marker for marker. The deck figures are those of the baseline's ``antenna``
step on each start, of the strict deck on the streamed GDS of a finished layout, and of the unit test
``antenna_deck`` on the drawn layouts. The model figures come from ``lihir-engine antenna --gates`` of commit
e0d8475, whose model the later commits keep. The finished layout holds the tool's via swaps and fill, but no antenna edit, because the reroute of every
planned jump and diode left router markers at the SRAM pins and the driver took them back.

.. list-table::
   :header-rows: 1

   * - Layout
     - Deck markers
     - Model markers
     - Matched
     - Largest ratio difference
   * - pktbuf_small start
     - 28
     - 28
     - 28
     - 0.0000
   * - pktbuf start
     - 78
     - 78
     - 78
     - 0.0000
   * - pktbuf_small finished by ``bin/lihir finish`` at commit 0d6c7c4
     - 28
     - 28
     - 28
     - 0.0000
   * - ``tests/cases/antenna_deck_sram``
     - 40
     - 40
     - 40
     - 0.0000
   * - ``tests/cases/antenna_deck_diode``
     - 30
     - 30
     - 30
     - 0.0000

All 106 start markers are Ant.b, none of them the master's own, and the deck on each SRAM master placed alone gives
no marker. Eight of the 78 on the full start are at a cell's input (``sg13g2_nand2_1`` pin B), not in an SRAM. The
model needs the cell and SRAM GDS (configuration key ``gds``). Without them the driver checks the LEF model only and
says so in its log.

Timing tolerance
----------------

The timing bar allows for the noise of the reroutes that lihir makes, because a net that the router draws again
changes its own delay and the coupling of its neighbours even where no edit touches it. A run that reroutes a handful
of nets must not be allowed the noise of a thousand, so the judge measures that noise on the nets that the run itself
sent to the router. The planners and the rounds need a figure before any run, and take the block's own, measured once
on the routed start before the tool is tuned on it. Both figures come from ten reroutes of the start and the same
statistic. A reroute of the whole block would measure the spread of a new layout instead, and is not used.

Reroutes
~~~~~~~~

Every reroute of either measurement is made on the routed start as the driver reroutes edited nets:

- ``lihir::reroute`` routes the set in a scratch session read from the start DEF, with every other routed net held
  as a special net. The engine gives these nets no guides, and the router's own global route in that session guides
  them. ``lihir::splice`` then writes their new wiring into the start DEF, and every other statement stays as it was.
- Run n, for n from 1 to 10, gives the detailed router the seed n (``detailed_route -or_seed n -or_k 1``). In its
  first iteration each of the router's workers sorts the nets that it must route by pin count and pin box, and the
  seed drives a random sequence of as many swaps of neighbours in that order as the worker has nets. The seed
  therefore changes the wiring only where three or more nets of the set share a worker, since the swaps leave one
  net alone and the order of two nets depends only on the number of swaps. The runs of a set whose nets lie apart
  are alike, so s is zero and the tolerance is the start's distance to their common result, or the floor.
- The driver takes back a reroute that leaves a marker or an unrouted net, so such a result never reaches a finished
  layout. A run that fails tries again with its seed plus 10, at most twice, and keeps the failed seeds in its record.
- The start and each rerouted DEF are timed as the judge times the finished layout, by ``bin/lihir time`` in a fresh
  extraction at both corners with the 5% derate.

The block's figure
~~~~~~~~~~~~~~~~~~

- The candidates are the routed signal nets with at least two pins. Supply and special nets are left out, and so are
  the clock and dont-touch nets that the driver's timing export of the start flags, since lihir never reroutes them.
- The set of run n holds 0.1% of the candidates, rounded up, and at least 20 nets. It is drawn with the seed n from
  the sorted candidate names (``lihir::draw_nets``, a partial Fisher-Yates shuffle driven by SplitMix64 in integer
  arithmetic, which draws the same set on every platform). A run that tries again draws a new set with its new seed.
- The figures are stored with the block in ``runs/`` and written into the run's configuration
  (``timing_tolerance_ns``). The planners and the rounds use them whatever the number of nets that a run reroutes.

The judge's figure
~~~~~~~~~~~~~~~~~~

A finishing run writes the distinct nets that it sent to the router in any round, failed reroutes included, to
``rerouted_nets.txt`` in its output folder (:doc:`formats`). The judge reroutes exactly those nets in each of the ten
runs, side by side on its cores (``JUDGE_CORES``), and takes the tolerance of the timing bar from them. A missing or
unreadable file fails the timing bar, and a run that sent no net to the router is held to the floors.

The statistic
~~~~~~~~~~~~~

Each of the four figures (setup WNS and TNS at slow, hold WNS and TNS at fast) gives the mean m and the sample
standard deviation s of the n = 10 runs, and the start gives S. The start is never rerouted. It is the common
reference of the runs rather than a draw of its own, and a finished layout is one further draw. We allow a false
failure of 1% over the four figures, 0.25% each, one-sided. A further draw from a normal population lies below the
prediction bound m - t sqrt(1 + 1/n) s with a probability of 0.25%, where t is the Student quantile at 99.75% with
n - 1 degrees of freedom. With ten runs t(0.9975, 9) = 3.6897 and the factor is 3.6897 x sqrt(1.1) = 3.8698. The
tolerance of each figure is the start's distance to that bound, with a floor of 3 ps for WNS and 30 ps for TNS:

.. math::

   T = \max\left(S - m + 3.8698\, s,\; T_{floor}\right)

``baseline/figures.py`` computes t from the regularized incomplete beta function and writes the figures of both
measurements in one format (:doc:`formats`).

Wherever the start meets setup at slow or hold at fast, with a WNS of zero or more, the finished layout must meet it
too, whatever the tolerance. A block owner does not accept a finished block that fails timing because the reroutes
are noisy.

Margins
-------

The policy's ``setup_margin_ns`` and ``hold_margin_ns`` give the slack below which a net is critical. The timing bar
counts from the start, however, so a start with 0.5 ns of slack has no critical net by those figures while its worst
path may lose no more than a few picoseconds. The planners therefore also count a net as critical when its slack lies
within a margin M of the start's worst slack W, setup at slow and hold at fast:

.. math::

   s < \max(m_{policy},\; W + M), \qquad M = T + d

- T is the block's own tolerance of that WNS (Timing tolerance). The reroutes of a round can take it from any path,
  so it is not there for edits to spend.
- d = 5 ps is the largest delay that a single edit costs by the planners' own estimates. Held to a margin that took
  in every net of the crcsum start, the via planner refused 4,632 swaps, with a median estimate of 0.30 ps and a
  largest of 4.27 ps. Fill along 60 um of Metal2 costs about 4 ps behind ``sg13g2_buf_1``.

A start that misses timing (W < 0) keeps the policy's margins, since W + M lies below them.

Path budgets
~~~~~~~~~~~~

Edits add up along a path, so every path keeps a reserve of max(W, 0) + T of its slack at the start, and the rest is
its budget. Antenna edits, via swaps that add coupling and fill all draw on that one budget. It is shared among the
path's nets in proportion to their delay on it, and a net keeps the smallest share that any path gives it, so the nets
of a path together stay inside its budget. The planners read W, T and the paths from the start's path list, whose
worst path has the slack W and whose reserve is max(W, 0) + T, and they budget on the start's paths in every round.

- The antenna planner may spend what is left of a net's share. A repair that slows the net by more is refused for
  timing, as one that eats into the policy's margin is.
- A swap that adds coupling slows its own net and every net beside its new metal, and each of these nets on a path,
  or inside the margin, is charged (Redundant vias). The swaps of a round may spend half of what the antenna edits
  left of a net's share, and the solver keeps the sum of the swaps it takes within that allowance, as it keeps the
  short-CA budgets. A net inside the margin without a share may take none.
- The fill planner spends the rest, charging each shape to the nets near it (Fill and timing).

Each planner passes what it drew on to the next as a charge file (:doc:`formats`), and what a round takes back stays
drawn in later rounds.

After every extraction the driver compares each path with the start. A path that lost more than its budget, which for
a path under the reserve is any loss beyond the 0.1 ps of the report, has its edits traced whether or not the round
holds the block's figures. The loss is first laid to the stages of the path:

- A late stage (for setup the launch clock below the common pin and the data path, for hold the capture clock below
  it) costs the slack by which its delay grew. An early stage of a hold path (its launch clock below the common pin
  and its data path) costs the slack by which its delay shrank, since a swap lowers the resistance of its net.
- A stage is compared only where the start's path of the same endpoint has the same net going on to the same next
  net, because its delay runs to the sink on the path.
- What the compared stages leave unexplained went to the check itself, since the setup or hold time of the endpoint
  follows the transitions at its pins, or to a branch of the clock tree that the start's path did not use. That
  remainder is laid to the last net of each part of the path.
- The layout before the round's fill, timed without fill, splits each cost between the edits (its change from the
  start) and the fill (the change after it).

The costs are taken from the largest down until what is left fits the budget, and only those causes are traced. The
edits draw on the budget before the fill, as in planning, so where the layout before the fill kept within the budget
only the fill's costs are taken, until what is left fits what the edits left of the budget.

- An edit cost is traced to the edits on the net. For a late net, every edit beside it within the coupling distance
  on its own metal layer or the layer above or below is taken back as well: the wiring that a reroute of another net
  removed or drew, the pads of a via swap and the Metal1 of a decap. An early or end net has only its own edits taken
  back, because coupling beside it slows it.
- A fill cost of a late or end net is traced to the fill beside it over every metal layer, to twice the coupling
  distance.
- The nets whose delay grew most against the start, until the growth left fits the budget, get a wider keepout in
  the next round.

The rounds of runs made before these rules traced every edit beside every net of a lost path. On both full-size blocks
a hold path whose capture clock had not slowed took back 983 to 1,495 via swaps beside its clock tree in each round,
while the loss, in the endpoint's hold time or in the clock branch that now launched or captured the path, stayed
(runs of commits f893698 and 4de96ec, against those of a6530a4 in runs/pktbuf/finish.md and runs/pktparse/finish.md).

The traced edits are taken back at the start of the next round, and the closing pass takes back those of the last
round. A round that holds the block's figures stays a checkpoint all the same, and the later checkpoint without the
traced edits is the one kept. On the full pktbuf the release held back only 50 ps of a 241 ps tolerance, and the
driver traced edits only when a whole WNS or TNS figure lost more than the tolerance, so the 32 ps that fill beyond
one net's keepout took from the worst path stayed (runs/pktbuf/setup_loss.md).

After a round that lost the block's timing, the driver also counts a net as degraded when its setup or hold slack lost
more than the tolerance of that WNS against the round's input and now lies below the policy's margin or the start's
reserve. These nets are traced as follows.

- An edit on the net itself is taken back, unless the layout before the round's fill, timed without fill, held timing.
- Under the same condition the net is traced to the edits beside it, within the coupling distance on its own metal
  layer or the layer above or below: the wiring that a reroute of another net removed or drew, and, where the net has
  no edit of its own, the pads of a via swap and the Metal1 of a decap. Hold counts as well as setup, since a
  neighbour that moves away lowers the net's capacitance. A clock net takes the slack of the registers below it, so
  it is traced this way only as a net of a path that lost.
- Fill is traced over every metal layer, to twice the coupling distance.

The edits found are taken back at the start of the next round. A round whose failures no edit explains takes back
its reroutes and keeps its other edits, and only a round without reroutes is dropped whole. A reroute taken back
draws its net as it was, where the fill of a later round, or the pad of a swap that a later round made on another
net, may lie. A later round's checks trace such pads and its fill planner clears such fill. The closing pass has no
round after it, so it takes back every fill and via record with a shape closer than 0.42 um to that wiring on its
own layer.

The crcsum driver tests show the effect, with the block's tolerance of 3 ps of setup WNS. The figures come from
``ctest -R 'driver_(swaps|rounds)'`` on Release builds, the first row from the crcsum tolerance record, the fourth
from a build with d set to 50 ps for the comparison, and the last two from the path budgets above. On the start, 0.5712 ns of setup WNS, round 1 swaps about 5,600
vias and adds about 60 fill shapes.

.. list-table::
   :header-rows: 1

   * - Run
     - Round 1 setup WNS
     - Outcome
   * - Margins of the policy alone (commit 1161383)
     - 0.5641 ns, 7.1 ps lost
     - no edit traced, round dropped, ``driver_swaps`` fails
   * - M = T + 5 ps, ``driver_swaps``
     - 0.5682 ns, 3.0 ps lost
     - checkpoint, round 2 keeps 0.5690 ns
   * - M = T + 5 ps, ``driver_rounds``
     - 0.5682 ns, 3.0 ps lost
     - every round fails on the planted short, the closing pass loses 3.1 ps and nothing is kept; with the fill
       charges by pair of layers (:doc:`density`) it loses 3.0 ps and is kept
   * - M = T + 50 ps, ``driver_swaps`` and ``driver_rounds``
     - 0.5691 ns, 2.1 ps lost
     - both pass, but the fill budget's unit case fails, because a net with an 8 ps share takes a keepout
   * - Path budgets shared and traced, ``driver_swaps``
     - 0.5679 ns, 3.3 ps lost
     - 3 paths over their budget in round 1 and 2 in each later round, their edits taken back; rounds 2 and 3 and
       the closing pass are checkpoints, and the closing pass keeps 0.5704 ns
   * - Path budgets shared and traced, ``driver_rounds``
     - 0.5679 ns, 3.3 ps lost
     - every round fails on the planted short and takes back the edits beside 2 or 3 paths over their budget; the
       closing pass keeps 0.5715 ns

With M = T + 5 ps the loss left on the worst path is fill beyond the 2 um keepout of its own nets. Their extracted
capacitance grows by 0.01 to 0.08 fF, which behind drivers of 4 to 13 kohm comes to about 2.4 ps along the path. The
alternative path into ``crc[21]``, 36 ps above W and outside the margin, lost 35 ps to fill where its budget allowed
33 ps, so the budget's charges fall short on its weakly driven nets. With ``setup_keepout_um 4`` in the test block's
policy, round 1 of ``driver_rounds`` loses 6.1 ps and fails on timing, the fill beside the nets that lost slack is
taken back, and round 2 keeps 0.5703 ns.

Fill and timing
---------------

Real fill floats, so its coupling to a wire lies between none and that of the same shapes tied to ground. Every
layout with fill is therefore extracted twice, in parallel, once without the fill and once with the fill as wires of
a grounded net. Each corner is then timed in one OpenSTA session in on-chip-variation analysis, with the layout
without fill read as the minimum parasitics (``read_spef -min``) and the grounded one as the maximum
(``read_spef -max``). Early paths take the minimum and late paths the maximum.

- A setup check sees the launch clock and the data with fill, and the capture clock without it.
- A hold check sees the capture clock with fill, and the launch clock and the data without it.
- Clock reconvergence pessimism removal gives back the fill delay of the clock path that launch and capture share.

These figures bound setup and hold for any coupling of the real fill, clock branches included. A layout without fill
is timed with its one set. The rounds, the finished layout and the timing judge (``bin/lihir time``) are all timed
this way.

Under this bound clock nets need no blanket keepout. A clock net takes the worst setup and hold slack of the
registers below it, and its keepout is graded like that of a data net. A net inside the setup margin, and a clock
net inside the hold margin (Margins), keeps fill ``setup_keepout_um`` away on ``keepout_layers`` above and below.

Delay adds up along a path, so the fill draws on the path budgets of Margins, after the antenna edits and via swaps
of the round. The nets whose delay fill adds to the check share each budget in proportion to their delay on the path.
For setup these are the nets of the launch clock below the last pin that it shares with the capture clock, and of the
data. For hold they are the nets of the capture clock below that pin. A net's fill delay stays inside its smallest
share less what the round's other edits drew on it, charged shape by shape as :doc:`density` derives. The planner
budgets on the start's paths in every round, because the start holds no fill of ours.

The charges stop at the coupling distance and at each pair's measured reach, while the extraction couples a wire to
fill farther out in a routed block (runs/pktbuf/setup_loss.md), so the estimate is checked after every extraction. The
nets of a path that lost more than its budget get a wider keepout in the next round, those whose delay grew most
first, and the fill beside them is taken back (Margins). Keepouts only widen from round to round.

Critical area
-------------

The defect model, both critical-area definitions and the 16-size quadrature are derived in :doc:`critical_area`.
Defect centres count only inside the die, for the engine, the sampler and the judge alike.
The sampler ``lihir-sampler`` is written apart from the engine and reads shapes that OpenROAD dumps, not the
engine's readers. With a fixed seed, the engine's A(x) at each of the 16 sizes must lie inside the sampler's
interval at the level 1 - 0.01/N, where N is the number of comparisons in the test set. The error of the quadrature is
bounded apart, against the exact integral between the breakpoints of A(x), in the unit tests.

The CA bar is judged by ``lihir-sampler judge`` with at least 150 samples per um2 of die on each metal, 300,000,000
on the full pktbuf (1.70 mm2) and 50,000,000 on the reduced one (0.32 mm2). Both layouts see the same centres and
sizes, so only the discordant samples, where exactly one of the two layouts has a short, carry the difference. Its
standard error is

.. math::

   SE = \sqrt{S D / N}

where N is the sample count, S the area that the sampler draws centres from and D the critical area of the
discordant centres, weighted as the defect sizes are. The judge of the full pktbuf (``make pktbuf-judge``,
runs/pktbuf/judge.md) gives S and D from its own counts.

.. list-table::
   :header-rows: 1

   * - Metal
     - S (mm2)
     - D (um2)
     - SE at 300,000,000 (um2)
     - Bound (um2)
     - Bound / SE
   * - Metal1
     - 0.638
     - 702
     - 1.22
     - 2.76
     - 2.26
   * - Metal2
     - 0.757
     - 3708
     - 3.06
     - 6.61
     - 2.16
   * - Metal3
     - 0.803
     - 2251
     - 2.46
     - 5.67
     - 2.31
   * - Metal4
     - 0.453
     - 416
     - 0.79
     - 2.34
     - 2.95
   * - Metal5
     - 0.687
     - 252
     - 0.76
     - 1.97
     - 2.59

The judge passes a metal when the upper end of its interval for the final less the baseline is at most zero. At its
level of 1 - 0.01/7 that end lies about 3.4 standard errors above the estimate, so a layout held exactly three
standard errors under the baseline would pass only about one time in three. The via planner therefore needs a reserve
of 6 standard errors or more on each metal that its budget binds.

The driver cannot measure S and D before the final layout exists, so it bounds them. S is at most the die area, and
D is taken as twice the baseline's gain over the start plus what the antenna edits added, because the final's own
gain is held to the same budget. N is taken as 150 samples per um2 of die. Each budget keeps three of these bounds
back. On the full block the bound is 2.2 to 3.0 standard errors (table), so the reserve is 6.5 to 8.9 standard
errors and a layout held to it passes the judge with at least 99.9% on each metal. On a block whose discordant
critical area comes close to the bound, the reserve falls toward three standard errors, which the judge passes only
about one time in three.

The sample count is fixed so that the reserve costs about 100 swaps or fewer. We planned the first round of the full
block's finishing run (runs/pktbuf/finish.md) again with the planner of this release, once with the reserve and once
without. The reserve held back 8.3 um2 on Metal1, the metal whose budget bound, and cost 110 swaps (34,387 single
cuts left against 34,277). Halving it would take four times the samples, and the judge's sampling already takes 23
minutes on two threads.

Redundant vias
--------------

Every single-cut via of a signal net is a site, and its candidates are the technology LEF's double-cut variants and
double cuts drawn as DEF vias. A candidate must keep the LEF's rules against the layout, and each net's swaps are
judged again together. The smaller of a cut's two enclosures must also hold in every direction, as the kit's deck
measures it: the cut grown by it on every side lies in the via's metal, the net's wires and the pins under it. A
cut moved a few nanometres beside the corner where a pin narrows otherwise keeps the LEF's side overhangs and still
breaks the deck's V1.c. The planner counts single cuts removed, under a short-CA budget on each metal
(with the reserve of the critical-area section kept back), and under the path budgets of the nets that a swap slows.

Checker tiles
~~~~~~~~~~~~~

The router's checker judges the layout in tiles of 7 x 7 gcells of the DEF's GCELLGRID (50.4 um on pktbuf). Each
tile loads every wire and via whose box meets the tile grown by 2000 database units, or by the largest spacing of the
DEF's non-default rules when that is larger. The clock tree's rule asks 4.0 um on TopMetal2, so the tiles of pktbuf
grow by 4.0 um. A via is loaded whole, so a tile can hold a via that reaches into its grown edge without the wire
under it. Two shapes of one net that only that wire joins are then flagged for spacing. The Metal2 and Metal4
markers of every round of the full block's finishing run were of this kind: a swapped via reached past a grown tile
edge (x of 54.4, 1314.4, 1566.4, 147.2, 852.8 and 1465.6 um), and the flagged space lay under the wire beyond it.

The planner therefore fills a space between two shapes of one net, within the spacing, only with metal that every
grown tile loading both shapes also loads. Without a GCELLGRID it models no tiles.

A tile that loads a defined via without the wire under it also judges the via's rectangles by themselves. Every
rectangle of a defined via other than the old via's own pads must be at least its layer's width, and two rectangles
of one layer that meet must meet in a patch whose diagonal is at least that width, unless one holds the other.
Otherwise the checker flags Min Width or NS Metal, as it did in round 1 of both full-size blocks, on a Metal2
rectangle 0.115 um wide and on two pads that met in a patch of 0.175 by 0.065 um.

Antenna
~~~~~~~

A second cut adds cut area to the gates behind it, and its pads add metal. Each swap is judged on the net's LEF
antenna model, as ``check_antennas`` computes it, and a swap that carries a gate past a limit, or further past it, is
refused. The swaps of each net are then judged together, and the one whose removal leaves the smallest excess is
taken out until the rest hold.

Timing
~~~~~~

A swap that adds coupling is charged to its own net and to each net beside its new metal that lies on the path list
or inside the setup margin, and it is taken only where every charge fits the net's allowance (Margins, Path budgets).
The charge to the swap's own net is its largest estimated delay change at a sink inside the margin, or at any sink
when the export gives no sink slacks, and the change at a sink is

.. math::

   \Delta d = R_{drv} \Delta C + \Delta R_{via} C_{load} n_{beyond} / n_{sinks}

where the last term counts only at sinks that lie beyond the via from the driver. The driver resistance and load
come from the timing export, and Delta C is the coupling of the new metal to other nets within 2 um on its own layer,
as parallel plates through the metal's thickness. Delta R is the via resistance as OpenRCX extracts it. A technology
via takes its LEF RESISTANCE, which is 20 ohm for the single and the double cuts of Via1 to Via4 alike, so only DEF
vias, whose cut resistance is divided by their cut count, lower the extracted resistance. A net beside the swap is
charged its own driver resistance times its part of Delta C, or the export's median driver resistance where a macro
or a port drives it.

The driver's extraction sees little of this coupling. After the 182,025 swaps of the full block's round 1, the load of
34,189 of its 34,541 nets was unchanged and no other load moved by more than 0.04 fF (runs/pktbuf/setup_loss.md), so
the charges are an upper estimate.

Run-time budget
---------------

A finishing run must take under 30 minutes of wall time on a 15-core machine, reroute excluded, and stay under
16 GB. The items below add to 29 minutes.

.. list-table::
   :header-rows: 1

   * - Item
     - Minutes
     - Stages of the run
   * - Load and analysis, the antenna deck's model included
     - 2
     - input checks, start layout, fill probe, start timing, start checks
   * - Critical area before and after
     - 3
     - critical area before, outputs
   * - Planning, 2 rounds of 2
     - 4
     - plan and take-back of every round, take-back of the closing pass
   * - Extraction of both parasitic sets and timing at two corners, 3 rounds of 3, with the router's checker beside
       it, 3 rounds of 1
     - 12
     - checks, extraction and timing of every round and of the closing pass, final timing
   * - The kit's DRC deck once, split over cores
     - 5
     - kit deck, and kit deck again
   * - Recheck on clips around edits that the deck made us take back
     - 1
     - deck recheck on clips
   * - Margin
     - 2
     - every other stage, and the time between stages
   * - Total
     - 29
     -

The run record gives every stage with its seconds and its item, then each item's seconds against its budget. The
pass that takes back the edits the deck flags, with the checks and timing of the layout without them, has no item of
its own and counts against the margin. The reroutes of the block's tolerance are made once per block outside the
run, and those of the run's own rerouted nets in the judge.

The kit's DRC deck
~~~~~~~~~~~~~~~~~~

One process of the deck took 28 minutes in the full pktbuf's first finishing run, 15 of them in the offgrid and
angle tables, which check each layer on its own and are slow in deep mode. The deck therefore runs as eight KLayout
processes at once, each the kit's deck on a group of its tables. No rule is changed. Each process sets only the
deck's own table switches. The CPU times below come from the split run on that finishing run's GDS, recorded in the
run record of the deck split on pktbuf.

.. list-table::
   :header-rows: 1

   * - Group
     - Mode
     - Tables
     - CPU s on the full pktbuf
   * - wells
     - deep
     - nwell, nbulay, pwellblock
     - 244
   * - contacts
     - deep
     - cont, contbar, psd, schottkydiode
     - 210
   * - gatpoly
     - deep
     - gatpoly, gatpolyfiller
     - 217
   * - activ
     - deep
     - activ, activfiller, thickgateox, latchup, npnsubstratetie
     - 228
   * - metal1
     - deep
     - metal1, via1, pin
     - 169
   * - metals
     - deep
     - every other metal, via, filler, pad and forbidden table
     - 254
   * - geometry of Cont, Metal1 and Via1
     - flat
     - offgrid, angle
     - 181
   * - geometry of every other layer
     - flat
     - offgrid, angle
     - 230

- The well rules follow nets through the whole metal stack, so their group reads the whole layout.
- Most of a flat group's time goes to reading its layers, so each geometry group reads only its own layers, from a
  copy of the GDS that keeps the die's boundary.
- A table of the kit that no group names runs in a group of its own.
- A group whose log shows an error, or whose report is missing, stops the run, because KLayout exits with 0 when it
  cannot save a report.

With each group on a core of its own, the deck takes as long as its slowest group, 254 s of CPU time, and the GDS
takes about 10 s to stream, so about 4.5 minutes in all. The eight processes peaked at 12.4 GB together on the full
pktbuf.

In deep mode the deck reports a marker in the lowest cell that holds all of its shapes, and which cell that is
depends on the rules that ran before in the same process. Markers are therefore compared only after each is placed at
every instance of its cell, in the top cell's coordinates. A flat group reports every marker in the top cell, so a
marker of a check on one layer belongs to the top cell only where the top cell's own shapes on that layer touch it.
Only the top cell's markers are traced to edits. The split run must give exactly the marker set of one process. It
did on the reduced block (768 markers, and 825 with planted violations) and on the full block (5,120 markers against
the finishing run's own report), all of them at the SRAMs' offgrid pins apart from the planted ones. The runs are
recorded with the deck split of each block.

Clip recheck
~~~~~~~~~~~~

An edit that the deck flags is taken back without a replacement, and the layout goes through the checks and timing of
a round. The deck then runs on GDS clips around the reverted edits, before and after the revert, and not on the whole
layout.

- A window covers every reverted edit, grown by a halo of 30 um. For a diode or a jump it covers the whole wiring of
  the net before and after, because the revert restores the net's old route. Windows within 40 um of each other are
  joined.
- The farthest reach of a rule of the deck on a block is that of LU.b, 20 um from N+Activ to a substrate tie. A
  marker that comes within 20 um of a window's edge is dropped, because the cut itself can make it.
- A marker that the same window shows before the revert is dropped too, because the well rules follow nets that a
  window cuts.

The revert holds when no marker is left and none of the markers traced to the reverted edits remains. Otherwise the
whole deck runs again, and any marker on a kept edit, or any marker that its first run did not show, sends the run
back to the routed start.
