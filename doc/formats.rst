Data formats
============

Every file that passes between the driver, the engine and the judges is plain text with tab-separated fields, so that
a block owner can read it and a script can diff it. Each file starts with a line ``#lihir <kind> <version>``, where the
version is 1 for all of them. Lines that start with ``#`` after that are comments. A reader stops with an error that
names the file and line on an unknown kind, version, record or field count, and never skips a line it cannot parse.

Distances are in microns with three decimals unless a field says otherwise, and layer names are the technology LEF's.
Net, instance and pin names are written as the DEF writes them (escaped characters kept).

Change list
-----------

The change list records every edit of a run so that it can be replayed onto a later netlist. One record a line. The
header lines give the design and the database units it came from::

  #lihir changes 2
  design	pktbuf
  units	1000

.. list-table::
   :header-rows: 1

   * - Record
     - Fields after the record name
   * - ``diode``
     - net, signature, gate instance, gate pin, diode cell, diode instance, x, y, orientation, replaced fillers
       (comma-separated, ``-`` for none)
   * - ``jump``
     - net, signature, gate instance, gate pin, from layer, to layer, guide boxes (``xlo,ylo,xhi,yhi;...``)
   * - ``via``
     - net, signature, cut layer, x, y, old via, new via
   * - ``viadef``
     - via name, shapes about the origin (``layer,xlo,ylo,xhi,yhi;...``)
   * - ``decap``
     - replaced filler instance, filler cell, decap cell, decap instance, x, y, orientation
   * - ``fill``
     - layer, window (``xlo,ylo,xhi,yhi``), digest of the window's shapes without fill, shape count, shapes
       (``xlo,ylo,xhi,yhi;...``)
   * - ``wiring``
     - net, signature, digest of the net's pin shapes, routing options of the net's DEF statement

The signature is a structural key of the net that survives renumbering of generated names. It is the hexadecimal
FNV-1a hash of the net's sorted pin terms. A pin term is ``master/pin@anchor``, where the anchor is the instance name
when that name is stable (not a generated name such as ``_04512_``, nor one made by the flow's repair and tree steps).
For a generated instance the anchor lists, sorted and comma-separated, the stable pins found by following the cell's
other signal pins one level out, each as ``side:instance/pin``, or ``*`` where none are found. The side is ``in``,
``out`` or ``io`` after the direction of the generated cell's own pin that leads there. The two nets at the input and
the output of one generated inverter reach the same stable pins, and only the side tells them apart. Antenna cells
(``CLASS CORE ANTENNACELL``) are left out of every term and anchor, so a diode that is added or moved keeps the
signature of its net. Block pins give ``PIN/name``. Replay matches a record by its signature first, takes the net name
only as a hint among equal signatures, and drops a record whose signature matches no net or several nets with no hint,
writing the reason.

The fill digest is the FNV-1a hash of the sorted, non-fill shapes (layer, rectangle in database units) that touch the
window on its own layer. Activ and GatPoly fill has no shapes in the DEF, so its digest covers the name and box of
every cell and macro that touches the window. Replay plans a window again when its digest has changed.

The new via of a ``via`` record is either a double-cut via of the technology LEF or a via that the patched DEF defines
in its VIAS section. A defined via is drawn for its site, with the same origin as the single via it replaces, and is
named ``<cut layer>_DEF_<hash>`` after the FNV-1a hash of its shapes, so that equal shapes share one definition. It
either keeps the old cut and adds one, or replaces the old cut by two, and it keeps the old via's metal. Each of
its VIAS statements lists every shape as ``+ RECT <layer> ( xlo ylo ) ( xhi yhi )`` relative to the origin. A list whose
swaps use defined vias carries a ``viadef`` record with the shapes of each of them, so that replay can define the via
in a layout that lacks it. Replay drops a ``via`` record whose new via is neither in the layout nor in a ``viadef``
record, with the reason that the via is not in the technology.

A ``wiring`` record carries the wiring that the finished layout gives a net with a ``jump`` record, because the
router draws a jump differently when it routes the net beside other nets than the run had. The record is written
after the run's other records, one for each jumped net, with the jump's signature. Its routing is the ``+ ROUTED``
option and those that follow it, as in the net's ``NETS`` statement, on one line with one space between tokens
(``+ ROUTED Metal2 ( 1500 2000 ) ( * 3800 ) Via2_XX NEW Metal3 ...``), with every swap of the list on that net
undone, so that the ``via`` records apply to it as to the run's own reroute. A via of that wiring that the LEF does
not define goes into a ``viadef`` record. The pin digest is the FNV-1a hash of the sorted lines
``layer xlo ylo xhi yhi`` (tab-separated, database units) of every pin shape on the net, diodes and block pins
included, so that it changes when any pin of the net moves and not when an instance is renamed. A net with a
nondefault rule or a shield gets no record. Version 1 of the list has no ``wiring`` records and is still read.

Replay takes the recorded wiring for a jumped net whose jump it applies, when the net's pin digest, taken after the
replayed diodes are placed, equals the recorded one, every via of the wiring is defined, and every wire and cut of it
keeps the layer's spacing (the spacing table for metals, the cut spacing for cuts) to other nets, obstructions, fill
and the wiring taken before it. The present wiring of every jumped net is left out of that check, since it is
replaced. Such a net is not rerouted. Any other jumped net is routed again on the jump's guides, as a list without
wiring is.

Replay report
-------------

``lihir replay`` writes one entry for each record of the change list, in the order of the list, with its outcome and
the reason for it::

  #lihir replay 1
  design	<name>
  entry	<line>	<kind>	<outcome>	<object>	<reason>
  summary	<applied>	<adapted>	<dropped>

The line is the record's line in the change list, and the kind its record name. The object is the net of the new
layout for a diode, jump or via, the decap instance for a decap, and ``<layer>@<window>`` for fill. Where no net was
found it is the recorded net. The reason is ``-`` for an entry applied as recorded. The engine's first stage writes the
same format with the entries it leaves to the second stage as ``pending``, and the finished report has none.

.. list-table::
   :header-rows: 1

   * - Outcome
     - Reasons
   * - ``applied``
     - the record as it stands, reason ``-``
   * - ``adapted``
     - ``net renamed from <name>`` when the signature found a net of another name, ``moved from (x y) to (x y)`` for a
       diode whose site is taken, ``window changed, planned again: <k> of <n> shapes keep their space`` for fill,
       ``routed again on its guides, <cause>`` for wiring that replay could not take, where the cause is
       ``the pins of <net> moved``, ``its wiring cannot be read: ...`` or
       ``its wiring comes <d> um from <net, obstruction or fill> on <layer> at (x y)``
   * - ``dropped``
     - the signature matches no net or several nets, the gate pin is not on the net, the gate no longer violates an
       antenna rule, a clock or dont-touch net, ``no jump of <net> is replayed`` for wiring, no free site within the
       diode reach, the single via is not at its place or is double already, ``geometry no longer legal`` with the
       via planner's reason, a filler of a decap is gone or moved, none of a window's shapes keeps its space, the
       reroute of the diode and jump nets failed, or a check of the replayed layout, given as the round's checks give
       it (``router's checker: ...``, ``check_antennas: ...``, ``timing: ...``)

Several reasons of an adapted entry are separated by ``;``. A record of the list that a replay applies or adapts is
written again into the replayed change list with the net, signature, place or shapes that it now has, and the
``wiring`` records of that list are taken afresh from the replayed layout. A check of the replayed layout that fails
on a net with taken wiring takes the wiring back with the net's jump, as it takes back a rerouted net.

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

Beside each export ``<tag>.timing.tsv`` the driver writes ``<tag>.paths.tsv``, which the fill planner reads with
``lihir-engine fill --paths``::

  #lihir paths 1
  reserve	setup	<ns>
  reserve	hold	<ns>
  path	<setup or hold>	<path group>	<endpoint>	<slack ns>	<net>	<delay ns>	<net>	<delay ns> ...

The reserve of a side is the part of every path's slack that fill may not take. It is the layout's worst slack of
that side where it is positive, plus the block's tolerance of that WNS up to the policy's margin of that side. There is one ``path`` record for the worst
path of each endpoint and path group, setup paths from the slow corner and hold paths from the fast one. A record
lists only the stages whose delay fill adds to the check. For setup these are the launch clock below the last pin that it shares with the
capture clock, and the data path. For hold they are the capture clock below that pin. The delay of a stage runs from
the input pin of the net's driver, or the block port that drives it, to the sink on the path. A hold path whose
capture clock is the launch clock all the way has no stage and no record. Net names are the database's. Arrivals come
from the report to four digits, so a stage delay may read up to 1 ps off.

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
     - a via whose swap adds coupling on a net inside the setup margin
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
another legal variant.

Timing tolerance
----------------

``baseline/figures.py`` writes the tolerance of a block from its five reroutes, and ``scripts/block_config.tcl``
reads it into the run's configuration::

  #lihir tolerance 1
  <figure>	<runs>	<sample standard deviation ns>	<tolerance ns>

The figures are ``setup_wns_slow``, ``setup_tns_slow``, ``hold_wns_fast`` and ``hold_tns_fast``, in that order. The
tolerance is derived in :doc:`spec` (Timing tolerance).
