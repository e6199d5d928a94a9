Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and who worked
concrete inputs through it. A second review added six more cases. Each row gives the failing case, its severity, the
fix or the reason for none, and the test or run that covers it. High means that a bar is missed or a result is wrong
or illegal, medium that a bar is at risk or the cost is large.

.. list-table::
   :header-rows: 1
   :widths: 36 8 32 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Via1 to Via4 carry SPACING 0.29 ADJACENTCUTS 3 WITHIN 0.311, which no pairwise conflict graph expresses.
       Single Via1 cuts at (0,0), (0.48,-0.42) and (-0.48,-0.42) swapped to Via1_DC1B are legal two at a time and
       illegal all three together. Via1_DC2L's own Metal1 stops 0.005 um short of its cut, which fails on a 0.16 um
       cell pin.
     - high
     - A count constraint on every cut over all candidates that can add a cut near it, a recheck of every accepted
       swap against those accepted before, and a check of each candidate's enclosure over the pin or wire under it.
     - Cases ``vias_adjacent_cuts`` and ``vias_narrow_pin`` (ctest ``vias_cases``), and ``vias_plan``.
   * - Edits of the last round were never checked or reverted, and a net rerouted for a jump in round 3 lost the
       double-cut vias of rounds 1 and 2.
     - high
     - A checkpoint of each round that passes its checks and timing, the finished DEF from the best checkpoint, and
       via swaps after the reroute in every round.
     - Cases ``driver_swaps``, ``driver_forbid_swaps`` and ``driver_rounds``.
   * - A swap removes 0.044 um2 of open CA while a pad ending 0.305 um from a neighbour adds about 0.08 um2 of short
       CA. A maximum-weight objective refuses the swap that the owner script takes, so the tool can leave more single
       cuts than the owner script.
     - high
     - The objective is the count of single cuts removed, under a short-CA budget on each metal taken from the
       baseline. CA and timing only break ties, and the unfixed report says when both bars cannot be met.
     - Case ``vias_ca_budget`` and ``vias_plan``. The per-layer budget against the baseline is judged by ``make pktbuf-small-judge``.
   * - Metal1 cannot reach 35% in the rows. A plain filler carries only its rails, so a row at 65% holds about 31%,
       and the 2 x 5 um fill shape does not fit between the rails.
     - high
     - Metal1 fill sized to filler gaps, decaps in place of plain fillers where M1.b stays clean, Activ and GatPoly
       fill outside cells, and the density arithmetic of both blocks before their floorplans are frozen.
     - The arithmetic in :doc:`density`, ``fill_cases`` and ``fill_plan``, and the density judges of ``make pktbuf-small-judge``.
   * - A timing tolerance from the spread of three reroutes is either zero, because the router is deterministic for
       the same input, or so weak that an unchanged layout fails one of four figures in up to 47% of trials.
     - high
     - Five reroutes with different seeds, scaled for a 1% false failure over the four figures, with a floor,
       measured once per block before tuning. The reroutes were first of every signal net and are now of a random
       set of about 1% of them (see the last table).
     - ``make pktbuf-small-tolerance`` and ``make pktbuf-tolerance``, recorded in ``runs/``.
   * - Fill modelled as a grounded net is pessimistic for setup and optimistic for hold. Sixty um of Metal2 beside
       fill gains about 2.4 fF, about 4 ps of hold at fast behind sg13g2_buf_1.
     - high
     - Every corner is timed in on-chip-variation analysis with the layout without fill as the minimum parasitics
       and the fill as a grounded net as the maximum. A first test decides whether OpenRCX and sign-off's
       extraction see fill. (The first fix, hold as the worse of the two layouts, was replaced, see below.)
     - ``fill_extraction``, the probe at the start of every run (``driver/lihir.tcl``) and case ``timing_bound``
       (ctest ``timing_cases``).
   * - The platform's OpenRCX rules hold one nominal model, while sign-off times slow at maximum RC and fast at
       minimum RC, so the driver's slacks would be optimistic against the judge.
     - medium
     - The driver builds both RC corners as sign-off does, and its WNS and TNS on the routed start must equal
       sign-off's within a stated tolerance before tuning.
     - ``driver_timing``: the driver's WNS and TNS at both corners equal sign-off's on the routed test block crcsum.
   * - The CA check failed a correct engine. A 16-size rule differs from the exact integral by 0.3 to 1.5% on kinked
       A(x), while a size-drawing sampler resolves 0.2 to 0.4%, so an exact engine passes 130 comparisons at 99% only
       27% of the time. The engine also judged its own bar.
     - medium
     - The sampler tests A(x) at the engine's 16 sizes with a fixed seed at the level 1 - 0.01/N. The rule's error is
       bounded apart against an exact integral. The bar is judged by the sampler on both layouts with the same
       defects.
     - ``ca_sampler`` (the engine's A(x) against the sampler on crcsum), ``ca_area`` for the quadrature bound, ``sampler_cases``.
   * - The run-time lines summed to exactly 30 minutes and left out the deck, GDS streaming, density measurement and
       the noise reroutes. The CI lines left nothing for planted faults.
     - medium
     - The deck runs once on the final checkpoint, density comes from the master table and the DEF, the tolerance is
       measured outside the run, and planted faults run on saved small inputs.
     - The run record of each finishing run (``runs/``).
   * - The last round and the deck pass can only remove edits. Removing 4 points of fill from a Metal1 window at 38%
       leaves 34%, a density violation, and a reverted diode restores its antenna violation. A second deck run breaks
       the budget.
     - high
     - The last round and the deck pass replace each removed edit with another legal candidate where one exists, and
       density, antenna, extraction and timing are checked again after any late change.
     - ``fill_plan`` (removed fill refilled in its window) and the closing pass of ``driver/lihir.tcl``.
   * - Resetting one clock domain of pktbuf alone leaves its asynchronous FIFOs with a stale pointer. A port reset
       alone makes the core see 11 stale words, and a core reset alone replays five old words.
     - high
     - Either reset clears both sides of every crossing through a synchronised handshake, and no port accepts a
       transfer until both sides are clear.
     - Bench runs ``test=port_reset``, ``test=core_reset`` and ``test=first_cycle``, and the planted read-pointer fault.
   * - The timing judge may not see the fill, so a 60 ps setup loss caused by fill passes a 10 ps tolerance.
     - high
     - Timing is judged on an extraction that includes the fill, built from the finished DEF, and a check fails
       unless a fill shape beside a wire changes that wire's extracted capacitance.
     - ``fill_extraction``, the run's fill probe, and the judge's own timing of the finished DEF with fill, because sign-off's extraction does not see fill.
   * - Change-list keys rely on generated names such as ``_04512_``, which a netlist drop renumbers, so replay drops
       or mismatches most entries on combinational nets.
     - high
     - Each record carries a structural signature of its net built from cell types, pins and stable instance names,
       and replay matches by signature first, with the net name only as a hint.
     - ``core_changes`` (signatures under renumbered generated names).
   * - A jump that failed to route twice was enough to list a violation as unfixable, although a diode site was free.
     - high
     - A violation is unfixable only when every repair type has its own recorded failure, and a diode is tried in
       the same round after a failed jump.
     - Case ``antenna_retry`` (ctest ``antenna_cases``) and ``antenna_repair``.
   * - Hold with and without grounded fill does not bound real hold slack when floating fill lies near a capture
       clock branch, since the clock can gain more delay than the data.
     - high
     - First a 2 um fill keepout around every clock net, which left 233 of the LEF's 200 um windows short on the
       full block. Now the two-set timing bound: early paths see no fill and late paths grounded fill, so a hold
       check sees the capture clock with fill and the data without it. Clock nets get keepouts graded by the slack
       of the registers that they clock.
     - Case ``timing_bound`` (ctest ``timing_cases``), which the old worse-of-two figure passes and the bound fails,
       and ``fill_plan`` (a clock with little slack keeps its keepout).

Review of the changes for the first release
-------------------------------------------

The full-size run on the first start showed a start that missed setup, a tolerance of 204 ps of setup WNS from
whole-block reroutes, 233 short 200 um windows beside clock keepouts, 78 kit-deck antenna markers, 3 partially
annotated nets and a 57-minute run. The plan was changed to answer them and read again against the requirements.

.. list-table::
   :header-rows: 1
   :widths: 36 8 32 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The full block's start missed setup at slow by 150 ps on 41 endpoints at 8.9 ns. A block owner does not
       hand such a block to finishing, and a reroute of a failing block spreads far, so the timing bar had no teeth.
     - high
     - The start is the shortest core period, in steps of 0.1 ns, at which the stock flow's routed start meets setup
       and hold at both corners in signoff. Bank read data and the egress FIFO's free count are registered, which
       moved the limit.
     - The tries in ``runs/pktbuf-start.md``, each judged by ``signoff run --only timing``. The reduced block met
       at 6.0 ns (``runs/pktbuf_small/start.md``) and the full block at 7.3 ns, after a word stage before the packet checker, the removal of the
       placer's buffers from the bank read paths, and a setup margin of 0.3 ns on the full block.
   * - A tolerance from five reroutes of every signal net measures the spread of a new layout: 204 ps of setup WNS
       and 6.57 ns of TNS on the full block, so a finished layout 22 ps and 46% TNS worse than the start passed.
     - high
     - Five reroutes, each of a random set of about 1% of the signal nets with every other net held, made the way
       the driver reroutes, and timed as the judge times. A run that reroutes more nets than the set says so.
     - ``runs/pktbuf_small/tolerance.md``, ``runs/pktbuf/tolerance.md`` and crcsum's ``tolerance.md``, and the cases
       ``tolerance_statistic`` and ``tolerance_draw``. On the full block the rule gives 241 ps of setup WNS, more
       than the start's margin, because one run moved the worst path by 77 ps (listed in the README).
   * - The kit's strict antenna deck flags gates inside the SRAMs that no LEF antenna area shows (28 markers on the
       reduced start, 78 on the full one). A diode beside the driver changes none of its ratios, because the deck
       counts a net as protected once any diffusion over 0.16 um2 joins it, and every cell output has that.
     - high
     - A model of the deck from the gates behind each master pin, measured once from the GDS, compared with the
       deck marker for marker. Markers of Ant.a and Ant.c are the master's own and are listed with the deck's run
       on the master alone. Markers of the cumulative rules are repaired by a jump, or by a diode that joins the gate
       on the pin's own metal, which the deck does count.
     - ``antenna_deck`` (the model against the deck on two drawn layouts, and a diode case), and the model against
       the deck on both starts (28 and 78 markers matched).
   * - Fill feedback per net misses delay that adds up along a path: 20 nets each taking 4 ps of fill end a path
       with 60 ps of slack at -20 ps while no net grew past the tolerance.
     - high
     - Fill delay is budgeted per path. Each path's slack less the tolerance is shared among its nets by their
       delay, and the nets of a path that lost more than the tolerance get wider keepouts.
     - Case ``timing_path_budget`` (ctest ``timing_cases``).
   * - With the CA budget binding, the final short CA lies within one swap of the baseline's while the sampler's
       difference carries a standard error near 1.7 um2, so a correct layout fails about half the time.
     - high
     - The planner keeps a reserve of three times a bound on the standard error on each metal, with the sampler's
       sample count set in the specification at 150 defects per um2 of die.
     - ``vias_plan`` and the CA bar of the full block.
   * - The run-time budget did not close: the antenna deck cannot be split, a deck-driven revert ran the whole deck
       again, and one process of the DRC deck took 28 minutes on the full block.
     - high
     - The antenna markers come from the deck's model in the run and the deck runs in the judge. The DRC deck runs in
       groups of rule tables over cores, and a revert is rechecked on clips around it.
     - ``deck_split`` (the split deck and the clip recheck against one process), ``runs/pktbuf/deck_split.md``, and
       the stage table of the full block's run.
   * - Three nets of the full block's final layout carried partial parasitics in signoff, and the round checks never
       read the annotation.
     - high
     - The cause was a DEF-defined via whose metal lies on the net's own wire, which splits the wire when OpenDB
       orders the net for extraction. Such metal is left out of the via's definition. After every extraction both
       parasitic sets must annotate every loaded net, and an edit on a net that does not is a failed edit.
     - Case ``splice_defined_via`` and the annotation check of every round (``driver/annotation.tcl``).
   * - Every round of the reduced block's finishing run lost 26 to 30 ps of hold at an SRAM address pin: each
       antenna repair of the neighbouring data net (a jump, then two diodes joined by whole-net reroutes) drew that
       net off the track beside the address net, whose load fell by 6 fF. The tracing took each repair back and the
       planner planned another of the same cause, so only the closing pass was kept and the rounds' vias and fill
       were lost.
     - high
     - A repair taken back for timing is marked ``timing_lost`` and closes the repairs of the same cause on that
       pin. A net repaired by diodes alone keeps its wiring and is joined to each diode by a branch.
     - Cases ``rounds_taken_back`` and ``rounds_branch``, and ``runs/pktbuf_small/judge_cace171.md`` (round 2 kept, strict
       deck and LEF windows at zero).
   * - Moving a bank's read registers in front of its pins left timing-driven placement's buffers where the
       registers had been, so the read data ran 930 um out to a buffer and back through six repeaters.
     - high
     - The buffers between A_DOUT and the registers are removed before the registers move.
     - The full block's trials in ``runs/pktbuf-start.md`` (no bank read path fails from the word-stage trials on).
   * - The judge gave signoff's frozen check an exception for lihir's antenna diodes, which signoff does not count
       as changed cells, and an exception that matches nothing fails the check, so the full block failed a bar that
       its layout meets.
     - medium
     - No exception is given.
     - The full block's judge (failed with the exception) and ``signoff run --only frozen`` on the same layout
       without it (8 of 8 pass), recorded in the README.
   * - One marker of the router in a round's scratch reroute takes back every antenna repair of that round, as on
       the full block's round 1, whose six repairs were lost to one diode branch.
     - medium
     - A marker takes back the edits of the nets under it, found by its sources, its box, or else the nearest
       edited nets within its layer's largest spacing. Only a marker with no edited net within that reach takes
       back every edit of the round. Replay's reroute drops the diodes and jumps of the marked nets alone. A
       diode's take-back also removes the fillers that closed its row.
     - ``rounds_reroute_marker`` (two edited nets, one marked), ``reroute_marker_near``, ``replay_reroute_marker``,
       ``replay_reroute_routed``, ``revert_diode_fillers``, and the full block's finishing run
       (``runs/pktbuf/finish.md``), which lost the six repairs before the fix.
   * - The path list's reserve held back the block's whole tolerance above the start's worst slack. On the full
       block that tolerance is 241 ps of setup WNS, set by one of five 1% reroutes, so every net of a path under
       438 ps lay inside the margin and had no fill budget: round 1 refused 1,061,636 fill candidates by the budget,
       and 159 of the 214 LEF windows left low were held free by keepouts. A finishing run reroutes only the nets of
       its jumps and diodes, far fewer than the 1% set.
     - high
     - The reserve holds back the tolerance only up to the policy's margin of that side (0.05 ns of setup on
       pktbuf). The reduced block and crcsum, whose tolerances lie under their margins, are unchanged. Replaced for the
       second release by the reserve of max(W, 0) plus the block's own tolerance (below).
     - ``driver_margin`` (the reserve with the block's tolerance and with one of 0.24 ns), and the release run of
       the full block (``runs/pktbuf/finish.md``).

Review of the plan for the second release
-----------------------------------------

Release 1.0 met its setup bar on the full block only because that block's tolerance was 241 ps, more than the
start's 192 ps of slack, while the finishing run lost 32 ps to fill and via swaps and sent six nets to the router.
The plan then changed the tolerance and the budgets, added pktparse and the dropped pktbuf, and made replay match by
connectivity, and the changed plan was read once more against the requirements.

.. list-table::
   :header-rows: 1
   :widths: 36 8 32 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A tolerance from random sets of a fixed size depends on the draw. On the full block one set of 1% drew the
       few long nets of the worst path and gave 241 ps of setup WNS, while sets that miss them give the floor, and a
       finishing run's own set of long antenna nets is unlike a random one.
     - high
     - The judge reroutes exactly the nets that the run sent to the router, ten times on the start with the router's
       seeds 1 to 10 and every other net held, and takes the start's distance to a one-sided prediction bound, with
       floors. A run that sent none is held to the floors. Wherever the start meets setup or hold, the finished
       layout must meet it too.
     - Cases ``tolerance_statistic``, ``tolerance_draw`` and ``tolerance_judge``, and the run-set tolerance of the
       release layout (``runs/pktbuf/release_judge_tolerance.md``).
   * - A tolerance chosen by the number of nets that a run rerouted rewards rerouting more: a run with more nets
       than the set would be judged at a larger size and could lose more to fill.
     - high
     - The planners and the rounds always use the block's own figure, from ten sets of 0.1% of the nets (at least
       20), and the run records its rerouted nets only for the judge.
     - ``runs/pktbuf/tolerance.md`` and ``runs/pktbuf_small/tolerance.md``.
   * - The budgets were not tied to the bar. The path list held back the tolerance only up to the policy's 50 ps, so
       the full block's worst path (192 ps) kept 242 ps where the bar keeps 433 ps, swaps were barred only inside
       the margin, and edits were traced only when a whole timing figure lost more than the tolerance. Round 1 of the
       first release lost 32 ps on the worst path, which had no budget, to fill beyond one net's keepout.
     - high
     - Each path keeps max(W, 0) plus the tolerance, and antenna edits, swaps that add coupling, to their own net or
       to a net beside them, and fill share the rest by the nets' delay. A path that lost more than its budget has
       every kind of edit on and beside its nets traced and taken back, in a checkpoint round too.
     - Cases ``budget_shared`` and ``driver_budget``, ``runs/pktbuf/setup_loss.md``, and the full block's run with
       the budgets (``runs/pktbuf/finish.md`` and ``judge.md``: +0.1 ps of setup and -0.6 ps of hold against 3 ps).
   * - Replay after a re-place reuses stale geometry. A jumped gate that moved 40 um would be routed on the old
       hop's guides, detouring about 80 um or failing, which then reads as evidence that the violation cannot be
       fixed, and a site refused for a neighbour's wire stays barred after the neighbour moved.
     - medium
     - Nets and gate pins are found by signatures refined over their neighbours, never by generated names. A jump
       or diode whose gate pin moved is dropped as ``gate_moved`` and planned again by the rounds on the new
       geometry. Each learned record (an edit taken back for timing, a site refused by a check) carries its evidence
       and is carried into the rounds only where that evidence is found again.
     - Cases ``replay_learned`` (a moved gate, a moved neighbour, a path that gained slack), ``replay_rename`` and
       ``replay_ambiguous``, the full block's rename-only replay (``runs/pktbuf/rename_replay.md``), and the replay
       of the full block's list onto the dropped pktbuf (``runs/pktbuf_drop/replay.md``: 133 entries applied, 80
       adapted, and the rest dropped with a reason, most for a net or via that the drop's new route does not have).
   * - The run-time budget does not close on measured times: planning took 991 s against 240 (the via planner's
       round 1 alone 781 s on 4 of 15 cores), the split deck 447 s against 300, and the dropped block adds a 13th
       SRAM and replay's matching. CI took 1,635 to 1,840 s against 1,200.
     - medium
     - The planners take every core by default, and the via planner's exact stage, sort, prices and CA tiles run on
       the threads. A take-back indexes the DEF once instead of once per via swap. CI keeps starting from an empty
       build folder, so that every landing shows that the reduced start rebuilds from committed files, and each
       rehearsal's time is recorded against the aim.
     - ``engine_threads`` (the same plan on 1 and 4 threads), ``runs/pktbuf/runtime.md`` (round 1's via planner on
       4 and 12 threads, the take-back before and after), the full block's stage table in ``runs/pktbuf/finish.md``,
       and the CI times in ``runs/ci.md`` (873 s on a clean clone of adf9cf2, run 19). Planning remains over its
       240 s item on both full-size blocks (README, known issues).
