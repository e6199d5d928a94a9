# Setup loss of the full block in round 1 of release 1.0

Round 1 of the release run (runs/pktbuf/finish.md) took the full block's setup WNS at slow from +192.2 ps to
+160.1 ps, and round 2 kept +160.3 ps. The worst path's reserve was 242.2 ps (W = 192.2 ps plus the tolerance held
back up to the policy's 50 ps), so the path had no fill budget at all. The round passed only because the block's
tolerance was 241 ps. We read the archived work folder of that run (start, round 1 and its judge folder) and
extracted the round's candidate again with parts of its fill removed.

## Where the 32 ps went

Round 1's antenna reroute failed, so its candidate holds only via swaps and fill. The judge times the layout before
the fill (`prefill`, the swaps alone, no fill) beside the candidate, which makes the split exact:

| Layout | Slack of `deficit[61]` | Against the start |
|---|---|---|
| start | +192.2 ps | |
| swaps only, no fill (`prefill.paths.tsv`) | +196.4 ps | +4.2 ps |
| swaps and fill, fill grounded (`candidate.paths.tsv`) | +160.1 ps | -32.1 ps |

The eight paths into `gen_egress[0].u_scheduler.deficit[*]` that lay under the reserve all lost 31.8 to 32.1 ps.
All eight, and 135 other setup paths, run through `net15414`, a buffered net of about 500 um (292 um of it one Metal5
run) driven at 6.2 kohm. Stage by stage, against the prefill timing:

| Stage | Load before, fF | Load with fill, fF | Stage delay | Note |
|---|---|---|---|---|
| `net15414` | 100.48 | 105.41 | +22 ps | the wire gains 4.93 fF (80.77 to 85.69 fF in the SPEF) |
| `net15413` | 79.74 | 79.83 | +7 ps | the next stage, slowed by the slew of `net15414` |
| 22 other data stages | | | 0 or +1 ps each, +8 ps in all | 0 to 0.28 fF each |
| launch clock, 4 stages | | | +1, 0, 0, -1 ps | 0.04 to 0.65 fF each |

So the via pads and the launch clock's fill cost nothing measurable on this path. The margin let the round make 46
swaps on 16 of the path's 28 nets and refused 166 sites on them, and the lower cut resistance gave the path 4.2 ps. Across the block the extraction saw no load change on 34,189 of 34,541 nets after
182,025 swaps, and at most 0.04 fF on the rest, so OpenRCX does not see the pads' coupling at all.

## The fill beside `net15414`

`net15414` lay on the worst path with a budget of zero and kept the setup margin's keepout of 2 um on every metal
layer. The packed passes placed fill right at that edge: 29 TopMetal1 shapes 2.01 um beside its Metal5 run and 80
Metal4 shapes 2.0 um from it. Beyond the keepout no charge falls on the net. The lateral charge stops at the
2 um coupling distance, the TopMetal1 fade over Metal5 ends at 1.46 um, and fill on the layer below a wire has no
reach, so the planner charged these shapes 0 ps and its zero budget refused none of them.

We extracted round 1's candidate again (driver extraction, fill grounded, slow corner) with fill removed:

| Fill removed | `net15414` wire, fF | Given back | Driver delay, 6.2 kohm |
|---|---|---|---|
| none | 85.69 | | |
| every TopMetal1 shape | 82.92 | 2.78 fF | 17 ps |
| the 35 TopMetal1 shapes within 4 um of the net | 82.92 | 2.78 fF | 17 ps |
| every Metal4 shape | 83.46 | 2.24 fF | 14 ps |
| the 171 Metal4 shapes within 4 um of the net | 83.46 | 2.24 fF | 14 ps |
| every Metal3 shape | 85.47 | 0.23 fF | 1 ps |
| every Metal5 or every TopMetal2 shape | 85.63, 85.69 | 0.07 fF, 0 | 0 |

The loss is local, from a few hundred shapes within 4 um of one net. It does not follow from the measured pair
figures, though. The same net extracted alone with the fill around it within 6 um gains only 0.38 fF, and its
Metal5 run alone with the real fill gains nothing, so OpenRCX gives fill 2 to 4 um from a wire about ten times the
coupling in the block's own wiring that it gives on an isolated wire. No charge table measured on isolated wires
(scripts/fill_coupling.tsv) can price fill beyond a keepout reliably.

## Cause

The cause is fill beyond the keepout of a long, weakly driven net whose path had no budget, which the planner
charged nothing and which cost 29 ps in the extraction. Nothing after the extraction caught it. The driver traced
edits only when a whole WNS or TNS figure lost more than the tolerance, so with 241 ps of tolerance the round was a
checkpoint and its fill stayed in the final layout. The reserve held back only 50 ps of that tolerance, which left
the paths between 242 and 433 ps of slack a budget that the rule of the specification would not have given them.

## Fix

The fix follows the plan's budget rule and checks the estimate after the extraction, since the charges cannot see
such fill beforehand.

- The path list keeps max(W, 0) plus the whole tolerance as every path's reserve, no longer the tolerance up to the
  policy's margin.
- Antenna edits, via swaps that add coupling and fill draw on one budget of each path. A swap is charged to its own
  net and to every net beside its new metal, and the solver keeps the sum of the swaps it takes within half of what
  the antenna edits left of each net's share. The fill planner spends the rest. The planners pass their charges on in
  files (`--charges`, `--spent`).
- After every extraction the driver compares each path with the start. A path that lost more than its budget has the
  edits on and beside its nets traced and taken back in the next round, a checkpoint round included, and its nets
  that grew most get a wider keepout.
- The fill planner's figures by pair of layers are generated at build time from `scripts/fill_coupling.tsv`.

Run on the archived round 1 (start, candidate and prefill path lists), the driver's new check finds the eight
`deficit` paths over their budget and the fill beside them to take back, whatever the tolerance:

| Reserve of the start's path list | Paths over their budget | Of them lost before the fill | Nets widened on the setup paths |
|---|---|---|---|
| W + 50 ps, as in the release (242.2 ps) | 14 setup, 2 hold | the 2 hold paths (SRAM pins, 1.7 and 5.5 ps) | 10 |
| W + 20 ps (212.2 ps) | 8 setup, 2 hold | the 2 hold paths | 10, `net15414` and `net15413` among them |

With W + 20 ps the fill within 4 um of the eight paths' nets, on every metal layer, is 80 of round 1's fill records
(15,864 of its 242,799 metal shapes). A fill record is a 100 um tile of one layer, so the take-back removes far more
fill than the 206 shapes that cost the path, and the next round fills those windows again.

## Planners on round 1's inputs

We ran `lihir-engine antenna`, `vias` and `fill` of this branch on the archived inputs of round 1 (start DEF, start
timing export, the round's short-CA budget, empty keepouts), as round 1 ran them, with the reserve of the path list
set three ways. The via planner ran on the start DEF, as in the release, where the reroute of the antenna edits
failed, and the fill planner on its output with its charges. All on 4 threads on a machine with a load of about 33.

| Figure | Release 1.0, round 1 | Reserve W + 50 ps | Reserve W + 20 ps | Reserve W + 241 ps |
|---|---|---|---|---|
| Setup reserve | 242.2 ps | 242.2 ps | 212.2 ps | 432.8 ps |
| Setup paths without budget, of 7,577 | 8 | 8 | 3 | 99 |
| Worst path's budget (`deficit[61]`) | 0 | 0 | 0 | 0 |
| Antenna repairs planned | 6 | 6 | 6 | 6 |
| Single cuts after the via planner | 31,221 | 33,548 | 32,938 | 46,315 |
| Sites refused for timing (`timing_margin`) | 249 | 2,534 | 2,014 | 12,548 |
| Sites refused by the short-CA budget | 1,584 | 2,502 | 2,371 | 5,063 |
| Delay the swaps drew on path budgets | not charged | 48,658 ps on 13,355 nets | 49,114 ps on 13,359 nets | 40,933 ps on 13,063 nets |
| Fill candidates refused by a budget | 827,092 | 1,083,057 | 993,100 | 1,356,963 |
| Fill delay charged | 188,348 ps | 178,863 ps | 181,434 ps | 157,498 ps |
| LEF 200 um windows low after the fill | 157 | 172 | 167 | 258 |

The release's final layout kept 29,693 single cuts and 156 low windows after round 2, and round 1's figures above
are the ones comparable with a single planning pass. The column at the release's reserve isolates the shared budget:
the swaps' charges cost 2,327 single cuts and, by taking part of each share from the fill, 15 windows. The whole
241 ps held back costs 15,094 single cuts and 101 windows, most of them on Metal2 and Metal4. The margin then reaches
W + 246 ps, and 425 nets keep fill 2 um away on every layer, against 46 at the release's reserve. Neither planner charged `net15414` anything at any
reserve, because its share is zero and no swap or fill that they charge lies within their reach of it.

A first version split each net's allowance evenly over the sites whose swaps would charge it. At the release's
reserve it kept 50,904 single cuts with 24,114 sites refused for timing, so the solver now keeps the sum instead.

## Not checked

- No finishing run was made with this branch on either pktbuf block, so the round-by-round effect of the take-back
  (how much of the 32 ps round 2 would win back, and what the retaken fill costs in windows) is not measured.
- The antenna repairs' charges were computed but not passed on to the via planner here, because the release's round
  1 lost its reroute. They draw 20 to 31 ps each on three SRAM address and data nets.
- Why OpenRCX couples fill 2 to 4 um away ten times more in the block than on the isolated net was not found.
- The driver's extraction saw no coupling of the via pads at all (Swaps above), so the swaps' charges rest on the
  planner's plate estimate alone.
