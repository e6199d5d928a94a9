Density and fill
================

The fill planner brings every density window of a routed block inside the kit's limits, with 3 points of margin,
while it keeps fill away from the nets whose timing it would hurt. It measures density from the DEF and a table of
measured masters, so no GDS is streamed inside the rounds.

Rules
-----

The rule file holds the figures of the SG13G2 layout rules and of the technology LEF. We aim at each lower limit plus
the margin and stay the margin under each upper limit.

.. list-table::
   :header-rows: 1

   * - Layer
     - Global
     - 800 um windows, 400 um step
     - Technology LEF, 200 um windows, 100 um step
     - Section
   * - Activ
     - 35 to 55 % (AFil.g, AFil.g1)
     - 25 to 65 % (AFil.g2, AFil.g3)
     - none
     - 5.6
   * - GatPoly
     - at least 15 % (GFil.g)
     - none
     - none
     - 5.9
   * - Metal1 to Metal5
     - 35 to 60 % (M1.j, M1.k, Mn.j, Mn.k)
     - 25 to 75 % (MnFil.h, MnFil.k)
     - 35 to 60 %
     - 5.16 to 5.18
   * - TopMetal1, TopMetal2
     - 25 to 70 % (TM1.c, TM1.d, TM2.c, TM2.d)
     - none
     - 25 to 70 %
     - 5.22, 5.25

The technology LEF's windows are the hardest rule for the metals, because they ask in every 200 um square what the
layout rules ask of the whole die.

The kit's density deck places its windows from the lower left corner of the chip at the step. Where the last step
does not reach the top or right edge, it adds a backup row or column of windows that end on that edge, and a corner
window. It keeps only windows that lie inside the chip. We place the windows of every windowed rule, the LEF's
included, the same way, and on chips of 2460 x 690, 1414 x 1414, 2460 x 900, 850 x 1300 and 1000 x 250 um our window
sets equal the deck's, window for window. Along a side shorter than a window the deck keeps no window at all, so it
checks no 800 um window on either test block. We take one window over the whole side instead, which is stricter than
the deck.

Fill shapes
-----------

Metal fill is drawn on the filler datatype 22 of each layer, which the kit's deck joins to the drawn layer for
density. The grid shape is 2 x 5 um (5 x 2 um on Metal2 and Metal4) with 0.6 um between fill shapes and 0.42 um to
other metal (MFil.c). Shapes cut to a gap keep 1 to 5 um (MFil.a1, MFil.a2). TopMetal fill is 10 x 5 um with 3 um
spacing (TM1Fil, TM2Fil). Activ fill is 3.4 um square on a 5 um pitch and GatPoly fill 5 x 1.4 um, as the kit's own
filler macro draws them. Both keep 1.5 um from every cell and macro box, because the cells' NWell reaches 0.39 um past
the box and AFil.c, AFil.d, GFil.d and GFil.e ask 1.0 to 1.1 um beyond it. Activ fill at its target takes most of an
empty area, so GatPoly fill is first drawn as a 1.4 um bar across each Activ fill square, reaching 0.18 um past it on
both sides as GFil.j asks. Further GatPoly fill keeps 1.5 um from Activ fill.

Metal fill goes into the DEF's FILLS section, which OpenROAD reads as dbFill (all 5851 shapes of the gcd run below).
The DEF cannot carry Activ and GatPoly, so ``scripts/stream_gds.py`` draws them into the GDS from the fill records of
the change list. It checks the rule file's datatypes against the filler layers that the kit's density deck reads,
and it fails when the streamed GDS has fewer vias than the DEF places, which is how a stream loses its vias when
KLayout cannot find the LEF.

Measuring density
-----------------

No GDS is streamed inside the rounds. The base area of a window is the sum of two parts.

- Each placed master adds its merged layer area, measured once from the library and SRAM GDS by
  ``scripts/master_density.py``. A master that lies partly in a window adds the fraction of its area equal to the
  fraction of its box inside the window. The table clips each master to its boundary, so the rails that abutting
  rows share count once.
- The DEF's wires, vias, special nets, IO pins and existing fill add the area of their union, less the part that lies
  on the masters' own LEF shapes of the layer, whose metal the table already holds.

An SRAM's metal is spread evenly over its box. In a window that covers part of an SRAM this reads up to 1.2 points
from KLayout's count on the reduced pktbuf, low on Metal1 and high on Metal2 and Metal4.

For the cell library the LEF's Metal1 (pins and obstructions) equals the GDS's Metal1 exactly, for all 84 masters. We
therefore take the LEF's Metal1 as the real metal of a cell when spacing fill and decaps. For any master and layer
where the LEF's area differs from the table's by more than 0.5 %, the whole box is kept free of fill on that layer.

On the routed gcd block, streamed with our fill and measured window by window with KLayout by
``scripts/density_tiles.py``, the engine's densities differ from KLayout's by at most 0.19 points.

Timing keepouts
---------------

Fill near a wire adds coupling capacitance. Between a wire and a parallel fill shape at distance s the plate estimate
is

.. math::

   C = \varepsilon_0 \varepsilon_r \, t \, L / s

With the oxide's 4.1 and a Metal2 thickness of 0.45 um this is 0.016 fF per um of run at 1 um, and 0.04 fF/um at the
0.42 um minimum. A routed Metal2 wire carries about 0.2 fF/um, so at 2 um the fill adds 0.008 fF/um, 4 % of the wire's
own, and a track between them shields most of that. We take 2 um as the coupling distance.

- Dont-touch nets and forbidden nets keep fill beyond the coupling distance on their own layer and the metal layers
  above and below.
- Nets whose setup slack at slow is inside the setup margin, and clock nets whose hold slack at fast is inside the
  hold margin, keep fill beyond the coupling distance (``setup_keepout_um``) on every metal layer
  (``keepout_layers``). With a path list a margin is the policy's or the start's worst slack plus its tolerance and
  5 ps, whichever is larger (:doc:`spec`). The driver's extraction couples a wire to the nearest metal above and below it, which is fill
  several layers away wherever the layers between are empty, and its rules reach well beyond 2 um.
- Nets on a path with a fill delay budget take fill until the delay that it adds uses up their share (below). The
  budget sets no keepout of its own.
- Every other net takes fill at the space to non-fill.

Clock nets are graded like data nets, by the slack of the registers below them. The timing is bounded for any
coupling of the floating fill (:doc:`spec`, Fill and timing), so fill beside a clock wire shows in the figures and
needs no keepout of its own.

A clock net takes the worst slack of every register below it, so the export puts the whole trunk above the worst
register inside the setup margin. Fill on a clock net costs a path only below the pin where the path's launch and
capture clock part, and the path list names exactly those nets. With a path list, a clock net therefore keeps a
margin's keepout only where a path inside that margin has it as a stage. On round 1 of the reduced block, with the
policy's margin of 50 ps, this released 7 of the 11 clock nets that the setup margin held: the root, the capture side
of the worst path, and the net where it parts.

On the routed gcd, round 1 with fill kept 2 um from the nets inside the margin on three layers lost 364 ps of setup
TNS against the same layout without fill, and 341 ps of it came from the 801 fill shapes within 2 um two layers away.
Kept 2 um away on every layer, the fill still cost 19 ps, and 4 um away on every layer 0.4 ps. A block whose
tolerance on TNS is a few picoseconds, with most of its nets inside the margin, therefore sets ``setup_keepout_um`` to
4.

Fill delay budget
~~~~~~~~~~~~~~~~~

Each path's slack above the reserve is its budget, shared among its nets in proportion to their delay on it, and a
net keeps the smallest share that any path gives it (specification, Margins). The antenna edits and via swaps of the
round draw on the same shares first, and the planner is given what they drew (``--spent``). It charges every fill
shape to the budgeted nets near it and places a shape only while each of them has share left. The charge is the
driver's resistance from the timing export times the capacitance that the shape adds to the net's wire. Fill that a
round keeps from the round before is charged first, and what the fill drew is written out (``--charges``).

The first stage of a path is the net below the pin where launch and capture clock part. When a cell drives that net
and it is a clock net, the pin is the driver's output, and clock reconvergence pessimism removal gives back what fill
adds to the driver's delay. Such a net takes no share, and its delay is left out of the path's total. A clock net that
a port drives stays a stage, because a path that starts there shares no pin with its capture clock, or only the port,
where nothing is given back. The removal gives back the later arrival at the parting pin but not the slower slew below
it. On the reduced block's start with fill alone (below), fill on the clock root and on the net where the worst setup
path parts added 21.9 ps to that path's launch clock, and 20.2 ps of it came back.

The export writes no drive resistance for a net that a macro or a port drives. Such a net on a budgeted path is charged
at the median drive resistance of the export, 9.0 kohm on the reduced block. Left uncharged, 3.8 fF of fill beside an
SRAM output of the reduced block added 8.9 ps to the SRAM's access time, which is about 2.3 kohm.

The capacitance comes from the table below. It was measured with OpenRCX and the platform's rules on a 30 um wire, at
the slow corner's scaling of 1.12, with the planner's grid fill on every metal layer from Metal1 to TopMetal1
extracted as a grounded net, as the driver extracts it. The keepout held on the wire's own layer and the layers above
and below.

.. list-table:: Capacitance that grid fill adds to a wire, in fF per um of wire
   :header-rows: 1

   * - Keepout (um)
     - Wire along its layer's direction (Metal2)
     - Wire across it (Metal3)
   * - none
     - 0.078
     - 0.110
   * - 0.42
     - 0.009
     - 0.095
   * - 1.0
     - 0.009
     - 0.050
   * - 2.0
     - 0.009
     - 0.037
   * - 4.0
     - not measured
     - 0.037
   * - 5.0
     - not measured
     - 0.011

The grid shapes lie across the routing direction of their layer (5 x 2 um on a vertical layer), and OpenRCX finds no
coupling to the short side of a shape beside a wire. A wire along its layer's direction therefore couples almost only
to fill over and under it, and a keepout of the space to non-fill on the layers next to it removes all but the
0.009 fF/um of the fill two or more layers away. A wire across its layer's direction, a jog, also couples to the
fill beside it out to 4 um.

The table holds full grid fill, so it is split into charges per shape. Grid fill covers 10 / (5.6 x 2.6) = 0.687 of
the area over a wire and 5 / 5.6 = 0.893 of a run beside it, and each figure counts both sides of the wire. A shape
is charged for the length of wire that it covers along the wire's direction.

.. list-table:: Charge of one fill shape, in fF per um of wire covered
   :header-rows: 1

   * - Shape
     - Charge
   * - Over or under the wire on the next layer, Metal1 to Metal5
     - (0.078 - 0.009) / (2 x 0.687) = 0.050, falling linearly to zero 0.42 um beside the wire
   * - Over or under the wire two layers away, Metal1 to Metal5
     - 0.009 / (2 x 0.687) = 0.0066
   * - Over or under the wire, a pair with a top metal
     - the pair's own figure, falling linearly to zero at its reach beside the wire (below)
   * - On the wire's layer, a long side facing it at a gap g under 2 um
     - (C(g) - 0.011) / (2 x 0.893) from the jog's column C, 0.047 at 0.42 um, 0.022 at 1 um and 0.015 at 2 um

A wire under full grid fill is then charged 2 x 0.687 x (0.050 + 0.0066) = 0.078 fF/um, the table's figure, and a jog
beside grid fill at 0.42 um 2 x 0.893 x 0.047 + 0.009 = 0.093 fF/um against the table's 0.095. A shape whose short
side faces the wire takes no charge on the wire's layer, as OpenRCX sees it, and nothing is charged beyond the
coupling distance. Shapes of the gap pass and of packed windows, which lie along the wires, are charged by the same
rule.

Charges by pair of layers
~~~~~~~~~~~~~~~~~~~~~~~~~

The lower metals lie 0.55 um apart (the HEIGHT of the upper layer less the HEIGHT and THICKNESS of the lower in the
technology LEF), but Metal5 and TopMetal1 lie 0.83 um apart and TopMetal1 and TopMetal2 3.0 um, so we measured every
pair of layers on its own. ``scripts/fill_coupling.tcl`` builds its cases from the technology LEF and our rule file,
extracts each one in a session of its own through the driver's extraction with the fill as a grounded net, and reads
the wire at the slow corner. The wire is 40 um long, of minimum width and along its layer's direction, and the fill
lies on one layer, one or two layers above or below it.

- A row of grid shapes centred over the wire gives the figure per um of wire covered.
- The same row beside the wire, at gaps up to 1.5 pitches of the fill layer, gives the fade.
- Grid fill over the whole die, at eight places across the wire, checks the charges shape by shape.

OpenRCX snaps the shapes of the other layer to a grid, so a shape beside the wire counts either fully as over it or
not at all, by where it lies. A TopMetal1 row beside a Metal5 wire counted in full at some places on TopMetal1's
2.28 um pitch and not at all at others, out to 1.3 um, while a Metal3 row beside a Metal2 wire never counted. Every
row was therefore extracted at eight shifts over the fill layer's pitch, and the fade is their mean. It falls almost
linearly, and the reach is the one at which a linear fade charges the same as the mean summed over the gaps. The run
took 3,781 extractions, and its output is kept as ``scripts/fill_coupling.tsv``. The build writes the planner's
figures by pair of layers from that file, so a new measurement reaches the planner without any figure typed in.

.. list-table:: Fill over or under a wire, by pair (fF per um of wire covered, slow corner)
   :header-rows: 1

   * - Wire
     - Fill
     - Oxide between (um)
     - Figure
     - Reach (um)
     - Grid fill, extracted
     - Grid fill, charged
   * - Metal2
     - Metal3 (Metal1)
     - 0.55
     - 0.036 (0.044)
     - 0
     - 0.028 (0.034)
     - 0.029 (0.034)
   * - Metal3, Metal4
     - next layer up
     - 0.55
     - 0.043
     - 0
     - 0.034
     - 0.034
   * - Metal3 to Metal5
     - next layer down
     - 0.55
     - 0.023
     - 0
     - 0.018
     - 0.018
   * - Metal1 to Metal5
     - two layers away
     - 1.55
     - 0.005 to 0.011
     - 0.16 to 0.19
     - 0.0040 to 0.0082
     - 0.0035 to 0.0072
   * - Metal5
     - TopMetal1
     - 0.83
     - 0.032
     - 1.46
     - 0.022
     - 0.020
   * - Metal4
     - TopMetal1
     - 1.83
     - 0.011
     - 2.16
     - 0.0060
     - 0.0064
   * - Metal5
     - TopMetal2
     - 5.83
     - 0.0015
     - 3.22
     - 0.0011
     - 0.0010
   * - TopMetal1
     - TopMetal2, Metal5, Metal4
     - 3.0, 0.83, 1.83
     - 0.058, 0.100, 0.040
     - 0.05, 0, 0
     - 0.041, 0.081, 0.032
     - 0.042, 0.129, 0.036
   * - TopMetal2
     - TopMetal1, Metal5
     - 3.0, 5.83
     - 0.053, 0.011
     - 0, 0
     - 0.032, 0.009
     - 0.038, 0.013

Grid fill is the mean over its eight places, per um of wire, and the charged column sums the pair's figure shape by
shape. The pairs of Metal1 to Metal5 reproduce the earlier table. A Metal2 wire under a column of shapes on Metal1,
Metal3 and Metal4 gains 0.039 + 0.032 + 0.008 = 0.079 fF/um, where the table gave 0.078 for all three at once.

The planner keeps the earlier charges for the pairs of Metal1 to Metal5. Shape by shape they give that wire
0.094 fF/um against the extraction's 0.079, so they still bound it. They split it differently from the extraction,
because they divide by the grid's area coverage where a wire under a column is covered 0.893 of its length, and
because they halve the figure two layers away, which came from one side only. Every pair with a top metal takes its
own figure and reach from the table. Compared with the earlier charges:

- TopMetal1 fill over a Metal5 wire is charged 0.032 instead of 0.050 per um covered, but out to 1.46 um beside the
  wire instead of 0.42 um.
- TopMetal1 fill over a Metal4 wire is charged 0.011 per um out to 2.16 um, instead of 0.0066 over the wire only.
- TopMetal2 fill over a Metal5 wire is charged 0.0015 per um instead of 0.0066.

Under a 10 x 5 um TopMetal1 shape with Metal4 and Metal5 wires about 1 um apart, the shape is charged about 2.7 fF
instead of 3.0 fF. A TopMetal2 shape over such Metal5 wires is charged about 0.10 fF instead of 0.33 fF. The charges
therefore fall mostly on TopMetal2, and only by about a tenth on TopMetal1. In the full block's release run
(runs/pktbuf/finish.md), round 1 refused 82,673 TopMetal1 and 92,886 TopMetal2 candidates by a budget, against
64,952 and 50,805 before, because the wider fade touches more nets that have no budget, and 75 LEF windows stayed low
on the two layers against 65. The path list's reserve changed in the same release (specification, Margins), so the
two changes were not measured apart.

The charges stop at each pair's reach and at the coupling distance on a wire's own layer, and every figure was
measured on an isolated wire. In a routed block the extraction couples a wire to fill farther out. In the full block's
release run, 35 TopMetal1 and 171 Metal4 shapes, all 2 to 4 um from one net of the worst path, where its keepout
ended, added 2.78 and 2.24 fF to it and were charged nothing, while the same net extracted alone with that fill
gained 0.38 fF (runs/pktbuf/setup_loss.md). The driver's trace of the paths that lost more than their budget is what
catches such fill.

A shape is charged for the wire length that it covers, so two shapes over the same stretch of a wide wire are charged
twice, where the extraction counts that stretch once. A TopMetal1 wire under Metal5 fill is charged 0.129 fF/um
against the extraction's 0.081. Signal routing ends at Metal5, so no budgeted net of our blocks carries such a wire.

The estimate was compared with the reduced block's finishing run recorded in ``runs/pktbuf_small/judge_cace171.md``, whose
finished layout was timed with the bound against the start. On its nets longer than 20 um the fill added a median
0.011 fF/um and at most 0.076 fF/um. Over the 315 setup stages whose net gained more than 1 fF, the growth of the
stage delay was a median 0.83 times, and at the 90th percentile 1.35 times, the driver resistance of the export times
the capacitance added. The estimate with the table's figure for no keepout is therefore an upper estimate for most
nets, with the driver resistance about right. That estimate charged the whole wire, and the keepouts that it set are
the budget keepouts of the run below. Charged shape by shape, a net pays only for the fill that lies near it.

Graded keepouts on the reduced block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We finished the reduced pktbuf's start again with the engine and driver of commit 86aa449 (``bin/lihir finish``,
one thread per session) and compared it with the finishing run recorded in ``runs/pktbuf_small/judge_cace171.md``, which kept
every clock net 2 um away from fill. The new run budgeted 3,023 nets that lie on paths and gave 409 of them a
keepout, 345 of 0.5 um and 51 of 2 um, and 19 nets kept the setup margin's 2 um. Eleven of these 19 are clock nets
above the register that holds the worst setup slack (49.8 ps against the margin of 50 ps), and two more clock nets
took a budget's keepout. Both layouts were streamed and counted by ``scripts/density_tiles.py``, and timed by
``bin/lihir time`` with the fill bounded.

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock keepout of 2 um
     - Graded keepouts
   * - LEF 200 um windows below 35 %
     - 30 (Metal2 16, Metal3 14)
     - 13 (Metal2 10, Metal3 3)
   * - Fill shapes within 2 um of a clock net, on its layer and the layers next to it
     - 0
     - 10,971
   * - Setup WNS at slow, start +49.8 ps
     - +50.1 ps
     - +52.1 ps
   * - Hold WNS at fast, start +57.8 ps
     - +56.5 ps
     - +56.5 ps

The timing of the earlier layout is that of the bound. Its own judge, with grounded fill and hold also without fill,
gave +51.9 ps and +57.0 ps. Both stay within the block's tolerances of 18.4 ps and 3.2 ps. The kit's deck gave 8
markers on the new layout, none of them at an edit, as on the earlier one. The new run's stage times are not
comparable, because the machine ran about 45 processes on its 15 cores meanwhile.

The budget's keepouts cost density. Planned on the same layout of round 1 with the margins' keepouts alone, the
engine leaves 5 windows low, all on Metal2 and all without free room. The other 8 of the 13 are those that the
0.5 um keepouts of the budget take, because the estimate counts fill over the whole wire. With the clock nets graded
by the budget alone, 11 windows stay low, so the clock nets' margin keepouts cost 2 windows. Their fill would mostly
lie on the clock path that launch and capture share, which the bound gives back.

Keepouts only widen from round to round. The driver asks for a wider keepout on a net whose delay grew too much, and
the next round drops the existing fill inside it and fills the window again elsewhere. A late pass that must remove
fill gives the planner a forbid list, and the planner refills the same windows away from the flagged regions and nets,
and never with a shape that was taken back.

Windows of the reduced block by cause
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/window_causes.py`` sorts the windows of one rule that lie below their limit, or with ``--target`` below
their target, by cause. It reads the layout with its fill, the engine's density map and keepout state, and, when
given, the unfixed report and KLayout's tile count. On the window's layer it measures:

- the room that keepouts alone hold free, beside clock nets and beside other nets, opened to the fill's minimum width;
- the fill that the planner's budgets refused, from the unfixed report;
- the metal that an SRAM lacks against the goal over the part of the window that it covers, on the layers where it
  has metal and keeps fill off.

Room is taken at the grid's coverage of 0.687. The largest of these is the cause when together they would cover the
window's shortfall, and congested routing is the cause when they would not.

We sorted the 13 low windows of the graded keepouts' layout above, and then planned the reduced block again with
the charges shape by shape, the stage rule for clock nets and the packed windows. The fill alone was planned on the
start by the engine of commit 532c5b1 and timed by ``bin/lihir time``. The finishing run used commit 77e447c
(``bin/lihir finish``, 4 threads). Every layout was streamed and counted by ``scripts/density_tiles.py``.

.. list-table:: LEF 200 um windows of the reduced block
   :header-rows: 1

   * - Layout
     - Below 35 %
     - Below the 38 % target
     - Causes of the windows counted
     - Lowest in KLayout's count
   * - Graded keepouts, final layout
     - 13 (Metal2 10, Metal3 3)
     - 30
     - routing 5, keepout 4, clock 4 (of the 13)
     - 30.4 %
   * - Start with the fill alone
     - 0
     - 3 (Metal2)
     - routing 1, keepout 1, clock 1
     - 35.7 %
   * - Finishing run, round 1
     - 0
     - 5 (Metal2)
     - routing 3, keepout 1, clock 1
     - 35.7 %

Six of the 13 earlier windows cover an SRAM for 17 to 21 % of their area. The SRAMs' own Metal2 and Metal3 lie
above the limit, so none was low because of an SRAM. The routing along their pins leaves little room, and the
lowest windows of every layout lie over the SRAM row. KLayout counts the Metal2 windows over that row 0.26 to 0.27
points below the engine, because the engine spreads the SRAM's metal evenly, and all 13 earlier windows were low in
its count too.

.. list-table:: Timing of the reduced block, in ps (tolerances 18.4 setup and 3.2 hold)
   :header-rows: 1

   * - Layout
     - Setup WNS at slow
     - Hold WNS at fast
   * - Start
     - 49.8
     - 57.8
   * - Graded keepouts, final layout
     - 52.1
     - 56.5
   * - Start with the fill alone
     - 47.8
     - 57.2
   * - Finishing run, round 1 before fill
     - 57.6
     - 54.0
   * - Finishing run, round 1 with fill
     - 55.0
     - 53.3

The fill alone holds both tolerances. Every round of the finishing run failed on hold at the SRAM address pin
``u_queue/A_ADDR[5]``, which had lost 3.8 ps before any fill to the via swaps and to an antenna reroute of a
neighbouring net. The run kept no checkpoint, so its finished layout is the start. Rounds 2 and 3 planned with the
fill of round 1 taken back, and the packed raster placed the same shapes again, which the planner refused, so two
Metal2 windows fell to 34.5 and 34.7 %. A packed shape that was taken back is now placed one raster cell shorter,
and round 2's input planned again leaves no window below its limit. The fill planner took 7 to 11 s a round.

Planning
--------

The planner fills each window to its target, the smallest windows first, and within a window the cheapest candidates
first. The cost of a candidate is its estimated coupling to each signal net within the coupling distance, laterally
on its own layer and by overlap on the layers next to it, scaled there by the pair's figure, times the net's
criticality 0.2 ns / (0.2 ns + slack - margin). A clock net counts the smaller of its setup and its hold slack above
their margins. A candidate is skipped when it would push any window it touches over its ceiling.
The levers, in the order the planner uses them, are:

1. Activ and GatPoly fill where no cell or macro lies (halos, margins and channels).
2. Plain fillers swapped for ``sg13g2_decap_4`` or ``sg13g2_decap_8`` where Activ or GatPoly is still short. A swap
   takes a run of consecutive fillers whose width equals the decap's, so the placement stays legal.
3. Metal1 fill between the rails of filler runs, then on the grid where no cell lies.
4. Metal fill on the grid on Metal2 to TopMetal2, cut to fit around wires and keepouts.

A window that is still short after its grid gets candidates on the same grid moved by half a pitch across, up and
both, cut around the fill already placed and kept to every rule of the grid shapes. This is what replaces fill that a
late pass took back. The taken-back shapes hold every position of the grid where they lay, and the 0.6 um gaps
between them are narrower than any fill shape. A shifted shape overlaps taken-back shapes but repeats none of them.

A window still short after the shifted grids gets a gap pass on the metal layers. The window's free area is mapped at
0.1 um, and the largest shape that fits, 1 to 5 um on a side, is placed at each free spot with 0.6 um to other fill.
The grid keeps one shape per cell, so scattered room between wires and keepouts is used only by this pass.

A metal layer with windows still short after the gap pass is planned again. The short windows are packed first, in
the same way as the gap pass but from the whole free area mapped at 0.05 um, and the grid and the later passes then
fill the rest of the layer. A packed shape that a late pass took back is placed one raster cell shorter, because the
map is the same in every round and would give the same shape again. The second plan is kept when it leaves fewer
windows below their limit, or as many and less area short of the targets. In a routed window the grid keeps one cut piece of each pitch cell, 2 um along the
wires with 0.6 um between pieces, and leaves slivers beside them. A packed shape runs up to 5 um along the room
between two wires. Every blocker rounds out to the map, and a finer map keeps more of that narrow room.

A window that cannot reach its target goes to the unfixed report with its base, its fill and the free area left. The
free area is what a further pass could still place, clear of the fill placed and of each other. The room that fill
delay budgets refused is given apart, beside data nets (``budget``) and beside clock nets (``budget_clock``).

Metal1 in filler runs
---------------------

A plain filler carries only its rails, 0.44 um high at each row edge, which is 11.6 % Metal1. Between the rails
3.34 um is free. Fill keeps 0.42 um from the rails, which leaves a band 2.5 um high, too short for the 5 um grid
shape. Across the run the fill keeps 0.42 um from the neighbours' Metal1, and no cell of the library has Metal1 off
its rails closer than 0.105 um to its edge, so a run of n sites takes fill 0.48 n - 0.63 um wide in the worst case.
MFil.a1 asks 1 um, so only runs of four sites or more take fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Width
     - Fill, worst neighbours
     - Metal1 of the run with fill
   * - 3 sites
     - 1.44 um
     - none
     - 11.6 %
   * - 4 sites
     - 1.92 um
     - 1.29 x 2.5 um, 3.2 um2
     - 56 %
   * - 8 sites
     - 3.84 um
     - 3.21 x 2.5 um, 8.0 um2
     - 67 %

A decap of the same width gives 45 to 47 % Metal1, so Metal1 fill gives more Metal1, and decaps are used for Activ,
which filler fill cannot add.

Decaps and M1.b
---------------

``sg13g2_decap_4`` draws Metal1 0.13 um from its edges. Every cell of the library keeps its own Metal1 at least
0.105 um from its edge, so a decap beside any cell keeps 0.235 um, more than M1.b's 0.18 um and M1.e's 0.22 um. The
decaps that break M1.b do it against routing. A Via1 landing pad on a neighbour's pin can overhang that cell's edge,
and a Metal1 wire can pass over the filler run. On the routed gcd block the flow itself places 1299 decaps after
routing, and the engine's check finds exactly one of them 0.165 um from a Via1 pad on the pin of the
``sg13g2_and2_1`` beside it. The kit's DRC deck reports exactly this M1.b marker, and nothing else, on the routed
block. Before a swap the planner therefore checks the decap's Metal1 against every Metal1 shape near it, DEF wires
and vias included, with the LEF's spacing table. It rejects a swap that comes closer than the table allows or touches
another net. Shapes of the same supply are taken as joined through the rails, so a notch between them is left to the
library.

Arithmetic of the test blocks
-----------------------------

The figures below come from the master table and from the cell mix of the routed gcd block (399 logic cells, 14 um2 on
average), which stands in for the logic of both blocks until their netlists exist.

.. list-table:: Layer density of cells and memories
   :header-rows: 1

   * - Master or region
     - Activ
     - GatPoly
     - Metal1
   * - Logic cells, gcd mix
     - 43.0 %
     - 15.3 %
     - 40.5 %
   * - ``sg13g2_fill_8`` (``fill_1``)
     - 28.8 % (15.7 %)
     - 36.0 % (13.4 %)
     - 11.6 %
   * - ``sg13g2_decap_8``
     - 42.1 %
     - 40.0 %
     - 45.5 %
   * - Rows at 65 %, plain fillers
     - 38.0 %
     - 22.5 %
     - 30.4 %
   * - Rows at 65 %, decaps in every gap
     - 42.7 %
     - 23.9 %
     - 42.3 %
   * - ``RM_IHPSG13_1P_256x32``, 416.6 x 118.8 um
     - 37.1 %
     - 19.7 %
     - 39.2 % (Metal2 36.6, Metal3 40.3, Metal4 47.4)

The SRAMs have no Metal5 or top metal, and they block Metal1 to Metal4, so their windows on those layers reach the
target only with fill in the halos. Rows with plain fillers miss Metal1 by 7.6 points in every 200 um window that lies
within them. The block's own routing sets Metal2 to Metal5, which we cannot know before routing. On gcd the routed
layout holds 3 % of Metal2 and Metal3 and under 1 % of Metal4 and Metal5, so fill supplies nearly all of it. Its top
metals hold 15 %, the power ring and straps.

pktbuf
~~~~~~

The die is 2460 x 690 um (1.70 mm2) with a 20 um margin. Twelve SRAMs (eight ``256x32``, four ``256x16``, 0.51 mm2)
sit in two rows with 40 um halos, which take 0.77 mm2 of the core. The rows keep 0.79 mm2, and 32,000 cells of 14 um2
fill them to about 57 %.

.. list-table::
   :header-rows: 1

   * - Rule
     - Before fill
     - Lever
     - After, estimated
   * - AFil.g, 35 %
     - 28.4 %
     - Activ fill in halos and margin (0.40 mm2 free, 46 % coverage) adds up to 10 points, decaps in the rows' gaps
       add up to 2.7
     - 38 to 41 %, met with 0 to 3 points to spare
   * - AFil.g2, 25 % in 800 um
     - about 28 % in our 800 x 690 um windows, none checked by the deck
     - as AFil.g
     - met
   * - GFil.g, 15 %
     - 17.2 %
     - GatPoly fill in the halos
     - 18 % or more
   * - M1.j and LEF windows, 35 %
     - 24.8 % globally, 30 % inside the rows
     - Metal1 fill in filler runs of four sites or more, grid fill in halos and margin
     - met where the gaps allow, see below
   * - Mn.j and LEF windows, 35 %
     - set by routing
     - grid fill, SRAMs excluded
     - met if routing leaves 0.4 um of space around 5 x 2 um shapes
   * - TM1.c, TM2.c, 25 %
     - 6 % straps plus the ring
     - 10 x 5 um fill, 48 % coverage outside 3 um of the straps
     - about 43 %

Inside the rows Metal1 starts at 28 %, 10 points short in every 200 um window between the SRAM rows. A filler run of
four sites or more gains about half its area in Metal1 with fill, so about 20 % of the row area must lie in such runs.
At 57 % utilisation the gaps cover 43 % of the rows, so nearly half the gap area must lie in runs of four sites or
more. The placed database gives this figure, and we record it here before the floorplan is frozen. AFil.g has the
least margin, and the halos carry most of its fill, so narrowing them costs Activ directly.

pktparse
~~~~~~~~

The plan sized pktparse from the full pktbuf, whose routed start holds 34,122 cells in 501,384 um2, 14.7 um2 a cell.
24,000 such cells at 65 % need 542,000 um2 of rows, a die of about 0.61 mm2 with the 20 um margin. The parser's own
synthesis (:doc:`pktparse`, Sizes) came out at 25,066 cells in 529,839 um2 once the floorplan had removed ABC's
buffers, 21.1 um2 a cell, because 5,558 of its cells are flip-flops of 49 um2 (51 % of the area). The cell count
matches the plan and the area per cell does not, so we keep the utilisation and let the die follow the measured area.
In the first trials the placer's repair of high-fanout nets added 16 % to the cell area, and the tree and timing
repair add a few percent more, about 660,000 um2 in all. 65 % then needs a core of about 1.02 mm2, and the die is
1050 x 1055 um (1.108 mm2) with the core 1009.7 x 1009.6 um inside the margin. The floorplan shows 52 % before
placement.

The figures below take the parser's own cell mix, measured from the master table on its floorplan, and the fillers as
the flow placed them in the full pktbuf (a mix of all four sizes). Rows at 65 % hold 35 % fillers, and the core is
92.0 % of the die.

.. list-table:: Layer density of the parser's cells and rows
   :header-rows: 1

   * - Region
     - Activ
     - GatPoly
     - Metal1
   * - Logic cells, pktparse mix
     - 42.0 %
     - 15.8 %
     - 42.2 %
   * - Fillers as placed in pktbuf
     - 26.7 %
     - 32.4 %
     - 11.6 %
   * - Rows at 65 %, plain fillers
     - 36.6 %
     - 21.6 %
     - 31.5 %
   * - Die, margin empty
     - 33.7 %
     - 19.9 %
     - 29.0 %

The die is wider than 800 um, so the deck checks four 800 um windows on each layer (two in each direction, the second
ending on the far edge). Each of them is more than 90 % rows. The technology LEF's 200 um windows stepped by 100 um
give 10 x 10 = 100 windows on each metal, the last row and column ending on the edges. An edge window holds about 10 %
margin and a corner window about 20 %.

The metal layers above Metal1 carry only routing and the supply grid before fill. The full pktbuf's start, in its
200 um windows that lie in the logic band between its memory rows, held 9.7 % Metal2, 17.6 % Metal3, 5.9 % Metal4 and
19.6 % Metal5 (KLayout's count, 48 windows each), and we take these as the parser's until its routed start is counted.
The grid puts two straps of 2.2 um every 75.6 um on TopMetal1 and TopMetal2, 5.8 % of the core, and the core ring adds
about 1.8 % of the die to each.

.. list-table::
   :header-rows: 1

   * - Rule
     - Before fill
     - Lever
     - After, estimated
   * - AFil.g, 35 %
     - 33.7 % (36.6 % in the rows, nothing in the margin)
     - Activ fill in the margin (46 % coverage beyond 1.5 um of the rows) adds 3.4 points, decaps in filler runs up to
       5.4 points of the rows
     - 37 to 41 %
   * - AFil.g2, 25 % in 800 um
     - 33 to 36 %
     - none needed
     - met
   * - GFil.g, 15 %
     - 19.9 %
     - none needed
     - 19.9 %
   * - M1.j and LEF windows, 35 %
     - 29.0 % globally, 31.5 % in the rows, about 28 % in edge windows and 25 % in corner windows
     - Metal1 fill in filler runs of four sites or more, grid fill in the margin
     - 38 % needs runs of four sites or more to hold about a third of the filler area
   * - M2.j to M5.j, MnFil.h in 800 um, LEF windows
     - 6 to 20 %
     - grid fill, 68.7 % coverage where routing leaves room
     - as pktbuf
   * - TM1.c, TM2.c and LEF windows, 25 %
     - about 7 %
     - 10 x 5 um fill, 48 % coverage outside 3 um of the straps
     - about 43 %

Metal1 is again where the parser can fail. A filler run of n sites with fill carries 0.48 n - 0.63 um by 2.5 um of
Metal1 fill beside its rails, which lifts an 8-site run from 11.6 to 67 %. Rows at 65 % need about 6.5 points more
Metal1, and a run with fill gains about 55 points, so runs of four sites or more must hold about a third of the filler
area (6.5 / (0.35 x 55)). In the full pktbuf they held 90 % of it (runs of 1, 2 and 3 sites held 2.6, 3.6 and 3.9 %),
so the lever has room, and the corner windows take grid fill in the margin as well. The placed parser's run lengths
are counted from its routed start and recorded with it.

Results on gcd
--------------

The routed gcd block (186 x 186 um) was filled by ``lihir-engine fill`` in under a second. KLayout's tile count agrees
with the engine within 0.19 points. The kit's density deck flags eight global rules on the routed block, six on the
flow's own fill (AFil.g and M1.j to M5.j) and none on ours. The kit's full DRC deck finds the same single M1.b marker
on the routed block and on the filled one.

.. list-table::
   :header-rows: 1

   * - Layer
     - Routed
     - Stock fill
     - Our fill
   * - Activ
     - 26.8 %
     - 26.8 %
     - 38.0 %
   * - GatPoly
     - 21.3 %
     - 21.3 %
     - 21.3 %
   * - Metal1
     - 29.2 %
     - 29.2 %
     - 38.0 %
   * - Metal2
     - 3.3 %
     - 19.4 %
     - 38.0 %
   * - Metal3
     - 3.0 %
     - 20.6 %
     - 38.0 %
   * - Metal4
     - 0.5 %
     - 26.1 %
     - 38.0 %
   * - Metal5
     - 1.0 %
     - 29.4 %
     - 38.0 %
   * - TopMetal1, TopMetal2
     - 14.6 %, 14.9 %
     - 33.6 %, 33.9 %
     - 28.1 %, 28.1 %

The flow's decap fillers already fill every gap of four sites or more in gcd, so the decap lever had no site there,
and the filler runs offered only 13 Metal1 fill shapes. The Metal1 fill went mostly into the die margin.
