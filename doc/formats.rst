Data formats
============

Every file that passes between the driver, the engine and the judges is plain text with tab-separated fields, so that a
block owner can read it and a script can diff it. Each file starts with a line ``#lihir <kind> <version>``, where the
version is 1 unless its section gives another. Lines that start with ``#`` after that are comments. A reader stops with
an error that names the file and line on an unknown kind, version, record or field count, and never skips a line it
cannot parse.

Distances are in microns with three decimals unless a field says otherwise, and layer names are the technology LEF's.
Net, instance and pin names are written as the DEF writes them (escaped characters kept).

Change list
-----------

The change list records every edit of a run so that it can be replayed onto a later netlist. One record a line. The
header lines give the design and the database units it came from::

  #lihir changes 3
  design	pktbuf
  units	1000

.. list-table::
   :header-rows: 1

   * - Record
     - Fields after the record name
   * - ``diode``
     - net, signature, gate instance, gate pin, diode cell, diode instance, x, y, orientation, replaced fillers
       (comma-separated, ``-`` for none), gate master, gate pin extent (``xlo,ylo,xhi,yhi``)
   * - ``jump``
     - net, signature, gate instance, gate pin, from layer, to layer, guide boxes (``xlo,ylo,xhi,yhi;...``), gate
       master, gate pin extent
   * - ``via``
     - net, signature, cut layer, x, y, old via, new via, joins
   * - ``viadef``
     - via name, shapes about the origin (``layer,xlo,ylo,xhi,yhi;...``)
   * - ``decap``
     - replaced filler instance, filler cell, decap cell, decap instance, x, y, orientation
   * - ``fill``
     - layer, window (``xlo,ylo,xhi,yhi``), digest of the window's shapes without fill, shape count, shapes
       (``xlo,ylo,xhi,yhi;...``)
   * - ``wiring``
     - net, signature, digest of the net's pin shapes, routing options of the net's DEF statement
   * - ``taken_back``
     - side (``setup`` or ``hold``), endpoint, the path's slack at the routed start in ns, the slack it lost in ns,
       the net it lost on, that net's signature, then the edit as its own record gives it, record name first
   * - ``refused``
     - the check's rule, layer, flagged box (``xlo,ylo,xhi,yhi``), ``own`` when the marker names the edit's own net
       alone and ``other`` otherwise, then the edit as its own record gives it

The gate pin extent is the bounding box of the gate pin's shapes when the edit was made. The joins of a via are
``below;above``, each side being the master pins or block pins on the via's layer under its origin
(``sg13g2_nand2_1/A``, ``PIN/in_valid[0]``, several separated by commas) or ``wire``. The gate master, its extent
and the joins are ``-`` where they are not known. A run writes them all, and the wiring step at its end fills them
in from the finished layout.

The replaced fillers of a diode are the whole cells under it. Where the diode is narrower than their run, the rest of
the run is closed with new fillers (``lihir_fill_N`` from the planner, ``lihir_replay_fill_N`` from replay), which
no record lists. A take-back therefore restores the replaced fillers and removes every cell that the layout of the
diode's round did not hold on their places, whatever its name. The same holds for the filler of a ``decap`` record.
Where fillers of several rounds come back on one place, the layout of the earliest of those rounds decides.

A decap that replaced several fillers has one ``decap`` record for each of them, and the records share the decap
instance, cell and place (a ``sg13g2_decap_4`` over two ``sg13g2_fill_2`` gives two records). They describe one
cell, so a take-back of any of them removes the decap once and restores all of its fillers.

Signatures
~~~~~~~~~~

The signature is a structural key of a net that survives renumbering of generated names. Its first level is the
hexadecimal FNV-1a hash of the net's sorted pin terms. A pin term is ``master/pin@anchor``, where the anchor is the
instance name when that name is stable. A generated name is one of synthesis (``_04512_``, a leading ``$``), one of
the flow's repair, tree, tie and filler steps (``place123``, ``max_cap12``, ``clkbuf_leaf_3_clk``, ``FILLER_0_7``,
and a tie cell named after the instance that it feeds and a number, such as ``u_queue_649``), or one of ours
(``lihir_``). For a generated instance the anchor lists, sorted and comma-separated, the stable pins found by
following the cell's other signal pins one level out, each as ``side:instance/pin``, or ``*`` where none are found.
The side is ``in``, ``out`` or ``io`` after the direction of the generated cell's own pin that leads there. Antenna
cells (``CLASS CORE ANTENNACELL``) are left out of every term and anchor, so a diode that is added or moved keeps
the signature of its net. Block pins give ``PIN/name``.

Nets that share the first level are told apart by refinement. Level k hashes the text ``level k``, the net's level
k-1 signature and its sorted terms, each term being ``master/pin(`` followed by ``pin=signature,`` of level k-1 for
every other signal pin of that instance, sorted by pin, and ``)``. Refinement stops when a level splits no class of
equal signatures, or after 32 levels. A net's signature is that of the first level at which no other net shares
it. Nets that share every level are ambiguous, and the replay's first stage prints how many there are. The full
pktbuf start needs 9 levels and has no ambiguous net, and most of its nets keep the first level, which is the
signature of lists before version 3.

Replay looks a record's signature up among every level of the new layout. It takes the one net found, or, where
several share it, the one of the record's name, and otherwise drops the record as ambiguous. The name never finds a
net on its own. A gate is found among the matched net's pins by its master and pin, with the instance name as the
hint among equal pins, and a learned record's net is found as its edit's.

Digests and wiring
~~~~~~~~~~~~~~~~~~

The fill digest is the FNV-1a hash of the sorted, non-fill shapes (layer, rectangle in database units) that touch the
window on its own layer in the finished layout, which holds the window's fill together with every other edit of the
list. Activ and GatPoly fill has no shapes in the DEF, so its digest covers the master, orientation and box of every
cell and macro that touches the window (``master orientation xlo ylo xhi yhi``, one a line, sorted). The planner
writes the digest of the layout that it planned on, and the wiring step at the end of the run takes it afresh from
the finished layout. Replay plans a window again when its digest has changed.

The new via of a ``via`` record is either a double-cut via of the technology LEF or a via that the patched DEF defines
in its VIAS section. A defined via is drawn for its site, with the same origin as the single via it replaces, and is
named ``<cut layer>_DEF_<hash>`` after the FNV-1a hash of its shapes, so that equal shapes share one definition. It
either keeps the old cut and adds one, or replaces the old cut by two, and it keeps the old via's metal. Each of
its VIAS statements lists every shape as ``+ RECT <layer> ( xlo ylo ) ( xhi yhi )`` relative to the origin. A list whose
swaps use defined vias carries a ``viadef`` record with the shapes of each of them, so that replay can define the via
in a layout that lacks it.

A ``wiring`` record carries the wiring that the finished layout gives a net with a ``jump`` or ``diode`` record,
because the router draws a net differently when it routes it beside other nets than the run had. The records are
written after the run's other records, one for each such net, with the signature of its first jump or diode. Its
routing is the ``+ ROUTED`` option and those that follow it, as in the net's ``NETS`` statement, on one line with one
space between tokens (``+ ROUTED Metal2 ( 1500 2000 ) ( * 3800 ) Via2_XX NEW Metal3 ...``), with every swap of the
list on that net undone, so that the ``via`` records apply to it as to the run's own reroute. A via of that wiring
that the LEF does not define goes into a ``viadef`` record. The pin digest is the FNV-1a hash of the sorted lines
``layer xlo ylo xhi yhi`` (tab-separated, database units) of every pin shape on the net, diodes and block pins
included, so that it changes when any pin of the net moves and not when an instance is renamed. A net with a
nondefault rule or a shield gets no record.

Learned records
~~~~~~~~~~~~~~~

A run keeps two kinds of edit that it took back, each with its evidence, so that a replay bars them again only
where that evidence is found again:

- ``taken_back`` is an edit that timing took back. The evidence is the path of that side to the endpoint whose
  slack fell most between the routed start and the round, among the paths through the net that lost slack (the
  edit's own net, or the neighbour it was traced to). A take-back that no path explains is not kept.
- ``refused`` is an edit that the router's checker flagged, with the marker's rule, layer and box in microns, and
  whether the marker named the edit's own net alone.

Take-backs for a failed placement check, antenna check, parasitics or the kit's deck are not kept. The records go
into the finished list after the edits, and a finishing run that starts from a replay adds those that the replay
carried.

Older versions
~~~~~~~~~~~~~~

Lists of versions 1 and 2 are read. Version 2 has the same records without the gate master and extent and the
joins, and without learned records, and version 1 has no ``wiring`` records either. Their signatures are of the
first level, their fill digests are those of the layouts that the rounds planned on, and their Activ and GatPoly
digests hash the cells' names, not their masters. Replayed as they stand,
their records find nets of a unique first-level signature, and a name breaks the ties. With ``--signed-on`` the
finished layout that the list was written from, every record takes the signature of its net there, the gate
master and extent and the joins of its edit where the layout holds them, a ``wiring`` record for each net with a
jump or diode whose diode the layout holds, numbered on from the list's last line, and the digest of every fill
window in the present form, and the list is then of version 3.

Replay report
-------------

``lihir replay`` writes one entry for each record of the change list, in the order of the list, with its outcome, a
reason from the list below and the evidence for it::

  #lihir replay 2
  design	<name>
  entry	<line>	<kind>	<outcome>	<object>	<reason>	<detail>
  count	<kind>	<outcome>	<reason>	<entries>
  seconds	<replay seconds>
  summary	<applied>	<adapted>	<dropped>

The line is the record's line in the change list, and the kind its record name. The object is the net of the new
layout for a record with a net, the decap instance for a decap, and ``<layer>@<window>`` for fill. Where no net was
found it is the recorded net. The reason is ``-`` for an entry applied as recorded, and the detail gives the
evidence, or ``-``. A record found on a net of another name is applied, since names are only hints. A learned
record that is carried into the rounds is applied with the detail ``carried into the rounds``. The ``count``
records give the entries of each kind, outcome and reason, and ``seconds`` the replay's own time from the input
checks to the replayed layout, before any round. The engine's stages write entries and the summary only, and the
first stage leaves the entries of the second as ``pending``.

.. list-table::
   :header-rows: 1

   * - Outcome
     - Reason
     - When
   * - ``adapted``
     - ``site_moved``
     - a diode whose site is taken goes to the free site nearest to it within the diode reach of its gate (10 um)
   * - ``adapted``
     - ``rerouted``
     - the recorded wiring of a net does not fit (its pins moved, it cannot be read, or it comes too near another
       net, an obstruction, fill or wiring taken before it), so the net is routed again on the jump's guides or with
       a branch to each diode
   * - ``adapted``
     - ``via_moved``
     - the single via is not at its place, and the nearest single via of the same definition on the matched net
       within 2 um that joins the same pins or wires takes the swap, if legal
   * - ``adapted``
     - ``replanned``
     - a fill window whose digest changed, or some of whose shapes no longer keep their space, keeps the shapes that
       do
   * - ``dropped``
     - ``no_net``
     - the signature matches no net
   * - ``dropped``
     - ``ambiguous``
     - the signature matches several nets and none has the record's name
   * - ``dropped``
     - ``protected``
     - the net is a clock or dont-touch net
   * - ``dropped``
     - ``no_gate``
     - no pin of the gate's master and pin is on the net
   * - ``dropped``
     - ``gate_ambiguous``
     - several are, and none is the recorded instance
   * - ``dropped``
     - ``gate_moved``
     - the gate pin's extent differs from the recorded one, so the antenna repair of the rounds plans the net again
       on the new geometry
   * - ``dropped``
     - ``no_violation``
     - the gate breaks no rule of the LEF's antenna model or of the deck's model, or a block input's net has a diode
   * - ``dropped``
     - ``not_in_technology``
     - a cell, layer or via of the record is neither in the LEF nor in a ``viadef`` record
   * - ``dropped``
     - ``instance_exists``
     - the name of the diode or decap is taken
   * - ``dropped``
     - ``no_site``
     - no free site within the diode reach of the gate
   * - ``dropped``
     - ``no_jump``
     - a ``wiring`` record of a net with no replayed jump or diode, or a second one of a net
   * - ``dropped``
     - ``no_via``
     - no single via of the old definition at the place, nor one near it as ``via_moved`` describes
   * - ``dropped``
     - ``via_double``
     - the via is double already
   * - ``dropped``
     - ``illegal``
     - the via planner, judging the site as in a round, refuses the swap, with its reason
   * - ``dropped``
     - ``filler_moved``
     - no filler of a decap's master lies under the decap's place
   * - ``dropped``
     - ``no_room``
     - none of a fill window's shapes keeps its space
   * - ``dropped``
     - ``no_rule``
     - the fill layer has no rule in the rule file
   * - ``dropped``
     - ``reroute_failed``
     - the router left a marker on the net, or left it without wiring, when its diodes and jumps were routed again
       (Reroute markers). The detail is ``reroute:`` followed by the net's markers, each as ``<rule> marker on
       <layer> at (<xlo>, <ylo>) (<xhi>, <yhi>)`` or ``no wiring`` and separated by ``; ``. Where no marker explains the failure, every diode, jump and
       wiring entry of the first stage is dropped with the detail ``the reroute of the diode and jump nets failed``
   * - ``dropped``
     - ``check_failed``
     - a check of the replayed layout traced to the entry, given as the round's checks give it (``router's checker:
       ...``, ``check_antennas: ...``, ``timing: ...``)
   * - ``dropped``
     - ``evidence_gone``
     - a learned record whose evidence is not found again: for a marker of the edit's own net, no shape of the
       matched net on the flagged layer touches the flagged box, and for any other, no shape of another net or
       obstruction does, or for a take-back, no path of the same side to the same endpoint runs through the matched
       net with no more slack at the routed start than the recorded one

A record of the list that a replay applies or adapts is written again into the replayed change list with the net,
signature, gate, place or shapes that it now has, and the ``wiring`` records of that list are taken afresh from the
replayed layout. A check of the replayed layout that fails on a net with taken wiring takes the wiring back with
the net's jump or diodes, as it takes back a rerouted net.

Name map
--------

``scripts/rename_block.py`` writes the names that it changed, and ``scripts/compare_layouts.py --names`` takes them
back::

  #lihir names 1
  instance	<old name>	<new name>
  net	<old name>	<new name>

Names are written as the DEF writes them.

Timing export
-------------

The driver writes one export per timed layout from OpenSTA, after extraction at both corners, with the fill bounded
as :doc:`spec` (Fill and timing) describes::

  #lihir timing 1
  corner	slow	<liberty corner name>	derate	0.05
  corner	fast	<liberty corner name>	derate	0.05
  net	<name>	<setup slack slow ns>	<hold slack fast ns>	<load slow fF>	<driver resistance kohm>	<flags>
  pin	<instance/pin>	<net>	<setup slack slow ns>	<hold slack fast ns>

A slack of a path that nothing constrains is written ``inf``. A clock net takes the worst slack of the registers and
clock gates below it in the clock tree, over every pin of theirs but the clock pin, at each corner. Flags are a
comma-separated set of ``clock``, ``dont_touch``, ``supply``, ``io`` or ``-`` for none. ``pin`` records are written
for every gate pin on a net that violates an antenna rule, and for every sink of a net whose setup or hold slack is
inside the margin. The driver resistance is the Liberty drive resistance of the driving cell at the slow corner,
estimated from the output transition table as the slope of transition against load.

Path list
~~~~~~~~~

Beside each export ``<tag>.timing.tsv`` the driver writes ``<tag>.paths.tsv``, which the antenna, via and fill
planners read with ``--paths``::

  #lihir paths 2
  reserve	setup	<ns>
  reserve	hold	<ns>
  path	<setup or hold>	<path group>	<endpoint>	<slack ns>	<net>	<delay ns>	<net>	<delay ns> ...
  early	hold	<path group>	<endpoint>	<net>	<delay ns>	<net>	<delay ns> ...

The reserve of a side is the part of every path's slack that no edit may take. It is the layout's worst slack of
that side where it is positive, plus the block's tolerance of that WNS. There is one ``path`` record for the worst
path of each endpoint and path group, setup paths from the slow corner and hold paths from the fast one. A ``path``
record lists the late stages, whose delay fill adds to the check. For setup these are the launch clock below the last
pin that it shares with the capture clock, and the data path. For hold they are the capture clock below that pin.
An ``early`` record follows the ``path`` record of a hold path and lists its early stages, the launch clock below that
pin and the data path, whose delay a swap can shorten. The planners read the early stages and do not budget them.
The delay of a stage runs from the input pin of the net's driver, or the block port that drives it, to the sink on
the path. A hold path without late stages has a ``path`` record without stages when it has early ones, and a path
with neither has no record. Net names are the database's. Arrivals come from the report to four digits, so a stage
delay may read up to 1 ps off. Version 1 has no ``early`` record, and every ``path`` record in it has a stage. The
planners read both versions.

Path budget charges
~~~~~~~~~~~~~~~~~~~

Each planner of a round writes, with ``--charges``, the delay that its edits add to each net on the path list, and
the planners after it read that file with ``--spent``, which may be given more than once and adds up::

  #lihir charges 1
  charge	<net>	<ps>

The antenna planner charges the load that a diode or jump adds, the via planner the coupling that a swap's new metal
adds to its own net and to every net beside it, and the fill planner its fill. A net without a record was charged
nothing.

Master density table
--------------------

``scripts/master_density.py`` measures each master's layer areas from the library and SRAM GDS with KLayout, once
per library, after merging the shapes of each layer::

  #lihir masters 1
  master	<name>	<layer>	<area um2>	<width um>	<height um>

The layers are Activ, GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2. A master without a layer has no record
for it, which reads as zero.

Density map
-----------

The engine writes one record for each window of each rule and layer, before and after fill::

  #lihir density 1
  window	<stage>	<rule>	<layer>	<xlo>	<ylo>	<xhi>	<yhi>	<base um2>	<fill um2>	<density %>	<min %>	<max %>	<status>

The stage is ``before`` or ``after``. The rule is the rule name of the rule file (for example ``M1.j``, ``M1.k``,
``lef200``). Status is ``ok``, ``low`` or ``high``. Global rules give one window, the die.

Unfixed report
--------------

Every violation or target left at the end of a run is one record with a reason code from the fixed list below and the
evidence for it::

  #lihir unfixed 1
  item	<kind>	<object>	<layer>	<reason>	<evidence>

.. list-table::
   :header-rows: 1

   * - Reason
     - Meaning and required evidence
   * - ``clock_net``
     - the net is a clock net, which the tool leaves as it is
   * - ``dont_touch``
     - the net or cell is on the dont-touch list
   * - ``all_repairs_failed``
     - an antenna violation for which every repair type, jump, diode and both together, has its own recorded
       failure; the evidence lists each attempt and why it failed (no free site within reach with the search box,
       route failure with the round, timing cost against slack)
   * - ``no_legal_variant``
     - a single-cut via for which no double-cut variant is legal; the evidence names the blocking shape of each variant
   * - ``ca_budget``
     - a single-cut via whose only legal variants would exceed the layer's short-CA budget; evidence gives the budget
       and the CA added
   * - ``timing_margin``
     - a via whose every legal swap adds coupling that a net inside the setup margin, or a net on the path list
       beyond its part of the path budget, cannot take; the evidence gives the delay charged to each net
   * - ``density_no_room``
     - a density window that cannot reach its target; the evidence gives base, fill and the free area after spacing
       and keepouts
   * - ``reverted``
     - an edit reverted after a failed check, with no legal replacement found; evidence names the check
   * - ``macro_internal``
     - a marker of the kit's antenna deck at a gate inside a master that no wiring changes (Ant.a, Ant.c, or a sum
       that passes its limit before the gate reaches the pin). The evidence gives the rule, ratio, limit and gate,
       the number of such markers, and what the deck gave on the master placed alone. The object is the master
       pin, and the net is ``-`` when the pin has none
   * - ``late_violation``
     - an antenna violation of the finished layout that no round saw before its edits were made, so none planned
       a repair. The evidence gives the layer, ratio and limit in the finished layout

Critical-area report
--------------------

One record per layer, kind and stage::

  #lihir ca 1
  model	x0_factor	1	x_max_factor	10	sizes	16
  ca	<stage>	<layer>	<kind>	<value um2>	<detail>

The stage is ``before`` or ``after``. The kind is ``short`` (metal layers, between different nets), ``fill_short``
(metal layers, between a net and fill, reported apart) or ``open`` (cut layers). For ``open`` the detail gives
``single=<um2>`` the part owed to single-cut vias. A second file with the same header and records
``curve	<stage>	<layer>	<kind>	<size um>	<A(x) um2>`` gives A(x) at each of the 16 sizes, which the sampler checks.

Shape dump
----------

The sampler does not share the engine's readers. ``driver/dump_shapes.py``, run in ``openroad -python``, writes every
shape of a database from OpenROAD::

  #lihir shapes 1
  units	<dbu per micron>
  die	<xlo>	<ylo>	<xhi>	<yhi>
  shape	<layer>	<net or - for fill>	<kind>	<xlo>	<ylo>	<xhi>	<yhi>

Coordinates here are database units. Kinds are ``wire``, ``via``, ``pin``, ``special`` and ``fill``. The cuts of one
via are not numbered. The sampler groups them by the via metal that they share on the layers below and above, which
on gcd gives exactly OpenROAD's count of wire and special vias on every cut layer.

Rule file
---------

``rules/sg13g2.rules`` holds the kit's density and fill figures that the planner and the density map use, each rule
with the section of the SG13G2 layout rules that gives it::

  #lihir rules 1
  density	<rule>	<layer>	<min %>	<max %>	<window um or global>	<step um>	<section>
  fill	<layer>	<width um>	<height um>	<space to fill um>	<space to non-fill um>	<gds layer>	<gds datatype>
  fillwidth	<layer>	<min width um>	<max width um>	<section>

The planner aims at each lower limit plus the margin and stays the margin under each upper limit. The margin is a
policy setting, 3 points by default. A ``fill`` record gives the grid shape of its layer, and the ``fillwidth`` record
of the same layer, which must follow it, gives the width limits that a shape cut to fit a gap keeps.

Antenna report
--------------

``lihir-engine antenna`` writes one record for each gate pin and layer that breaks an antenna rule::

  #lihir antenna 1
  design	<name>
  violation	<net>	<instance/pin>	<layer>	<ratio>	<limit>

On a metal layer the ratio is the cumulative one, on a cut layer the partial one, with two decimals. Where a layer
breaks both rules, the record gives the ratio that is further over its limit. The engine builds the model that
``check_antennas`` uses. The wiring of a net is merged on each layer with the pin shapes cut out, a gate sees the
metal that joins it through layers up to the one being built, and any diffusion joined at that step switches the
limit to the layer's PWL. ``driver/compare_antennas.tcl`` writes the violations of ``check_antennas`` in the same
format and fails on any difference of net, pin, layer, ratio or limit.

Antenna attempts
----------------

The antenna planner keeps every repair it tried for a pin, one record a line, and reads the file back in the next
round::

  #lihir attempts 1
  attempt	<round>	<net>	<instance/pin>	<layer>	<kind>	<outcome>	<detail>

The kind is ``jump``, ``diode``, ``jump_diode`` or ``two_diodes``. The detail is free text with the evidence, or
``-``.

.. list-table::
   :header-rows: 1

   * - Outcome
     - Meaning
   * - ``planned``
     - the repair was written out in this round
   * - ``fixed``
     - the pin no longer violates in the next round
   * - ``route_failed``
     - a planned jump whose pin still violates in the next round
   * - ``still_violating``
     - a planned diode repair whose pin still violates in the next round
   * - ``no_room``
     - no run on the layer is long enough for a hop, the hop's corridor on the layer above is taken, or the
       violation is on a cut layer, where a jump does not apply
   * - ``no_site``
     - too few free filler runs in the search box, which the detail gives
   * - ``timing``
     - the estimated delay change is more than the slack less the policy margin
   * - ``timing_lost``
     - the repair was taken back because the round's timing loss was traced to it. The detail gives the tracing's
       reason. A lost jump closes ``jump`` and ``jump_diode`` on that pin, and a lost diode closes ``diode`` and
       ``two_diodes``
   * - ``ineffective``
     - the repair would not clear the pin

Room, filler sites and slack change from round to round, so those failures are looked at again in every round. A
jump that failed to route in two rounds, or a diode repair that left the pin violating in two rounds, is not tried
again. A round that finds a jump failed to route tries a diode first. A pin is reported ``all_repairs_failed``
only when each of the four kinds has failed in the current round or has been given up for good, and the unfixed
record then lists the failure of each kind. Antenna records in the unfixed report name the gate pin as the object
and start their evidence with the net.

Policy
------

The policy holds the block owner's settings for one run. It is written by hand, so fields are separated by blanks
rather than tabs, and blank lines are allowed. Each line is a key followed by its values::

  #lihir policy 1
  dont_touch_net   core_clk
  dont_touch_cell  u_sync_0 u_sync_1
  diode_cell       sg13g2_antennanp
  filler_cells     sg13g2_fill_1 sg13g2_fill_2
  decap_cells      sg13g2_decap_4 sg13g2_decap_8
  setup_margin_ns  0.05

.. list-table::
   :header-rows: 1

   * - Key
     - Values
     - Default
   * - ``dont_touch_net``
     - one or more net names, on as many lines as needed
     - none
   * - ``dont_touch_cell``
     - one or more instance names, on as many lines as needed
     - none
   * - ``diode_cell``
     - the master used for antenna diodes
     - ``sg13g2_antennanp``
   * - ``filler_cells``
     - the plain filler masters that diodes and decaps may replace
     - ``sg13g2_fill_1 sg13g2_fill_2``
   * - ``decap_cells``
     - the decap masters that may replace plain fillers
     - ``sg13g2_decap_4 sg13g2_decap_8``
   * - ``setup_margin_ns``
     - setup slack at slow below which a net counts as critical
     - 0.05
   * - ``hold_margin_ns``
     - hold slack at fast below which a net counts as critical
     - 0.02
   * - ``density_margin_pct``
     - points kept inside each density limit, below 50
     - 3
   * - ``keepout_layers``
     - metal layers above and below its own on which the fill keepout of a net inside the setup margin, or of a
       clock net inside the hold margin, holds, 1 to 8 or ``all``
     - ``all``
   * - ``setup_keepout_um``
     - the fill keepout of a net inside the setup margin, or of a clock net inside the hold margin, and the widest
       keepout that a fill delay budget sets, in um
     - 2.0
   * - ``ca_x0_factor``
     - the smallest defect size, as a multiple of x0
     - 1
   * - ``ca_max_factor``
     - the largest defect size, as a multiple of x0, above ``ca_x0_factor``
     - 10
   * - ``ca_sizes``
     - the number of defect sizes, 2 to 1000
     - 16
   * - ``protect_macro_inputs``
     - 1 to plan a diode on the net of every block input, 0 to leave block inputs to the antenna check
     - 0

The kit's strict antenna deck checks the gates inside a block from its layout, while the antenna check here takes the
gate areas that the block's LEF gives, and these can clear a net that the deck flags. With ``protect_macro_inputs``
set to 1 the antenna planner therefore gives one diode to the net of every input pin of a ``CLASS BLOCK`` instance
whose net has no diode yet, after the repairs of the violations have taken their sites. The search box reaches across
the block's halo to the nearest row and then as far as the diode reach, and it is tried at four sizes, growing by the
diode reach each time, until a free filler run is found. Each diode is placed and costed against timing as an ordinary
antenna diode and written as a ``diode`` record that names the block pin as its gate. Its attempt gives the pin's top
metal as the layer and starts its detail with ``macro input``. In the next round the attempt counts as ``fixed`` when
the net has a diode in the layout and as ``still_violating`` when it has none, as after a failed reroute, and a pin
whose diode was lost in two rounds is not given one again. A pin without a site or without the slack is reported
``all_repairs_failed`` with that single failure, because a jump does not apply, and a clock or dont-touch net is
reported with its own reason.

A list key that is given replaces its default list, and further lines of the same key add to it. A single-valued key
may be given once. An unknown key, a missing value or a value out of range stops the run with the file and line. A
master may not be in both the filler and the decap list, because decaps take the place of fillers.

Fill keepouts
-------------

The fill planner keeps the fill keepout of every net in a state file that each round reads and writes again. A keepout
is a distance from the net's shapes on its own layer and on the metal layers next to it, inside which no fill is
placed. The extraction couples a wire to the nearest metal above and below it, which may be fill several layers away
where the layers between are empty. The keepout of a net inside a margin therefore holds on as many metal layers
above and below as the policy's ``keepout_layers`` gives, and that of a widened net on every metal layer. A keepout
set by a fill delay budget holds on the layers next to the net, since its estimate counts the farther fill. The
driver asks for a wider keepout by adding ``widen`` records before the next round::

  #lihir keepouts 1
  keepout	<net>	<distance um>	<reason>
  widen	<net>

.. list-table::
   :header-rows: 1

   * - Reason
     - Set when
   * - ``budget``
     - the net's estimated fill delay does not fit its share of a path's slack without this keepout
   * - ``setup_margin``
     - the net's setup slack is inside the policy's setup margin
   * - ``hold_margin``
     - the clock net's hold slack is inside the policy's hold margin
   * - ``dont_touch``
     - the net is a dont-touch net (the coupling distance)
   * - ``forbidden``
     - a forbid list names the net (the coupling distance)
   * - ``widened``
     - the driver asked to widen the net after it lost slack

A net without a record takes fill at the space to non-fill of the rule file. Keepouts only widen: a distance that a round computes smaller than the
stored one leaves the stored one in place. A ``widen`` record sets the net to twice its distance, and at least the
coupling distance. The planner writes the file back without the ``widen`` records, which it has applied.
``lihir-engine fill --widen FILE`` takes the same requests as a plain list of net names, one a line, with the same
effect as ``widen`` records.

Fill forbid list
----------------

A pass that has to remove fill (a reverted edit, a marker from the kit's deck) gives the planner the shapes and nets
that fill must avoid, and the planner fills the same windows again elsewhere::

  #lihir forbid 1
  shape	<layer>	<xlo>	<ylo>	<xhi>	<yhi>
  net	<net>

A ``shape`` record is a region. Fill already in the DEF that overlaps it is removed, and no new fill overlaps it.

A change list may stand in for this file, and then the shapes of its fill records are the fill that was taken back.
Each of them keeps out only that exact shape, in the DEF and in the plan. The planner may place a replacement that
overlaps it at another legal position, so that the window keeps its density. The change list gives no reason for the
removal, so a pass that must keep fill off a place altogether writes that place as a ``shape`` record.

A forbidden net gets a keepout of the coupling distance, recorded with the reason ``forbidden``.

``--forbid`` may be given more than once, and the lists add up. The driver passes the fill taken back in earlier
rounds as a change list, and the boxes of checker and deck markers that lay on fill as ``shape`` records of a second
file.

``lihir-engine vias --forbid`` takes change lists too, and may also be given more than once. The planner never makes
a swap again that equals one of their ``via`` records in net, cut layer, place and new via, and the site may take
another legal variant. A record whose new via is ``*`` forbids every variant at its site. The driver writes it for a
swap that a round took back for timing, because each variant lowers the net's resistance alike: on the full pktbuf
the swaps of ``net13565`` into an SRAM address pin, taken back in round 1 for the pin's hold check, came back as
other variants at the same eight sites in rounds 2 and 3, and the path lost 5.3 and 5.1 ps again.

Timing tolerance
----------------

``baseline/figures.py`` writes the tolerance of ten reroutes in one table, for the block's own figure in
``runs/BLOCK/tolerance.tsv`` and for the judge's figure of a run's rerouted nets in its ``run_set`` folder. Figures
are in ns::

  #lihir tolerance 2
  factor	<runs>	<Student quantile>	<prediction factor>
  start	<setup WNS slow>	<setup TNS slow>	<hold WNS fast>	<hold TNS fast>
  run	<n>	<seed used>	<failed seeds or ->	<nets>	<seconds or ->	<the four figures of run n>
  mean	<the four means>
  bound	<the four prediction bounds>
  <figure>	<runs>	<sample standard deviation>	<tolerance>

There is one ``run`` line for each of the ten runs, and the last four lines give ``setup_wns_slow``,
``setup_tns_slow``, ``hold_wns_fast`` and ``hold_tns_fast`` in that order. ``scripts/block_config.tcl`` and the judge
read only these four lines. For a run that sent no net to the router the table has no ``run`` line, ``-`` stands for
the factor, the means and the bounds, and each tolerance is its floor. The statistic is derived in :doc:`spec`
(Timing tolerance). Version 1 had five runs and no ``factor``, ``start``, ``run``, ``mean`` or ``bound`` lines.

Rerouted nets
-------------

A finishing run writes the distinct nets that it sent to the router, sorted, to ``rerouted_nets.txt``::

  #lihir rerouted 1
  # written by the lihir driver
  net	<name>

A run that sent no net writes the two header lines alone. The judge refuses a missing file and any line that is not a
comment or a ``net`` line, so a lost record fails the timing bar instead of passing as an empty set.

Reroute markers
---------------

A reroute that the router leaves with markers writes the edited nets under each marker beside its scratch DEF
(``scratch.def.marked``), so that only the edits of those nets are taken back::

  #lihir reroute markers 1
  marker	<rule>	<layer>	<xlo>	<ylo>	<xhi>	<yhi>	<nets>	<found>
  unrouted	<net>

The rule and box are the router's, and the box is in microns as the router gives it. The nets are the edited nets
under the marker, separated by commas, or ``-`` for none. The first rule below that finds a net decides, and
``found`` names it.

.. list-table::
   :header-rows: 1

   * - Found
     - Nets
   * - ``sources``
     - the edited nets that the marker's sources name
   * - ``wiring``
     - the edited nets with a box on the marker's layer that touches the marker's box
   * - ``near``
     - the edited nets with a box nearest to the marker's box, on its layer or on the layer directly below or above
       it in the technology's order of routing and cut layers, where that distance is at most the reach of the
       marker's layer. Every net at the least distance is taken
   * - ``none``
     - none of the above, so no edited net lies within the reach

The boxes of a net are those of its wiring after the reroute, each via opened into its cut and metal boxes, and for
a net joined by a branch also the metal of the wiring that it kept. The distance between two boxes is the Euclidean
distance between their nearest points, zero where they touch, in database units. The reach of a layer is the largest
spacing that the technology LEF gives it, a spacing table read at its widest and longest entry (0.60 um on Metal1 to
Metal5, 0.29 um on Via1 to Via4 with the adjacent-cut rule, 1.64 um on TopMetal1). A layer without a spacing rule
reaches 1 um.

An ``unrouted`` line names an edited net that the router left without wiring beside its markers, and that net is
taken back as a marked one. A reroute that leaves no marker writes no file, and a marker under no net (``-``) takes
back every edit of the reroute.

Replay passes the nets that its reroute took back to the second stage of the engine (``replay/reroute_failed.tsv``,
given as ``--reroute-failed``)::

  #lihir reroute failed 1
  net	<net>	<detail>

Each diode, jump and wiring entry of a listed net that the first stage did not drop is dropped as
``reroute_failed`` with the detail, and its record leaves the replayed list. A listed net without such an entry is
an error. ``--cells-failed`` drops every entry of the first stage instead, and the two options are not given
together.

Block table
-----------

``scripts/blocks.txt`` gives each test block by its flow name, one row a block with the settings that its flow
configuration does not give: the sign-off checks and jobs of its start and baseline runs, the defects that the
judge's sampler draws on each metal, and the change list that its finishing run replays first, or ``-``. The judge
stops when the defect count is under 150 per um2 of the block's die (:doc:`spec`, Critical area).
