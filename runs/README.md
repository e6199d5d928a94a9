# Run records

Each block has a folder here with the records of the runs that decided something. The tools write the tables, and
we write the notes around them. Every file names the make target that produced it, and the tools' own outputs stay
under `build/`.

| File | Content | Written by |
|---|---|---|
| `start.md` | the routed start of the block as the stock flow leaves it, with sign-off's figures | hand, from `make BLOCK-baseline` |
| `baseline.md` | the stock antenna repair and fill plus the owner via script on that start, with the same figures | hand, from `make BLOCK-baseline` |
| `tolerance.tsv` | the block's own timing tolerance of the four figures, from ten reroutes of 0.1% of the start's nets, with each run's record, in ns | `make BLOCK-tolerance` |
| `tolerance.md` | the ten reroutes and the tolerance they give | hand, from `make BLOCK-tolerance` |
| `finish.md` | lihir's rounds, stage times and what it left, on the full block | hand, from `make pktbuf-finish` |
| `judge.md` | every bar of the specification on the finished layout against the start and the baseline, pass or fail, with the run that made each figure, and the timing tolerance of the run's own rerouted nets with its ten reroutes | `make BLOCK-judge` |
| `judge_COMMIT.md` | an earlier `judge.md`, kept under the commit of the run it judged | `make BLOCK-judge` |
| `chain.md` | a chain run as one target, what each step kept or ran or how long it took, and its bars beside the earlier run's (pktbuf, pktparse) | hand, from `make BLOCK-chain` |
| `rename_replay.md` | the full block's change list replayed onto its start with every generated name changed, by kind and outcome, against the finished layout | hand, from `make pktbuf-rename-replay` |
| `bench.md` | the block's testbench against each RTL commit, the mismatches found and the planted faults it caught (pktparse) | hand, from `make pktparse-bench` |
| `extra_rules.md` | the kit's extra DRC rules (`sg13g2_maximal.drc`) run once on a finished layout, which signoff leaves out above 10,000 cells | hand, from a `klayout` run |
| `replay.md` | a change list replayed onto a changed block (the dropped pktbuf), its entries by kind, outcome and reason, and replay with its rounds against a fresh run | hand, from `make pktbuf-drop-chain` |

Records written before commit 9d8d37d name some commits that are not in this history (06801b3, 0c19bb7, 1842875,
1d74dfc, 205abba, 211e7ac, 2cdaa5d, 2fe09ca, 361fbb7, 36b868f, 3dbe0b2, 5539441, 70f6719, 94074aa, af75e3b, b8c1552,
cace171, d08703d, fb92cac). They were made on a line of work that did not land as such. Its last state came into
this history as commits 9d8d37d to 0cc9b31, which were not compared file by file with each commit named, so a figure
that names one of them is of code close to, but not proven equal to, that of 0cc9b31.

`release-2.0.md`, at the top of this folder, records the three full-size chains of release 2.0, run from one clean
checkout, with each step's time. `pktbuf-rebuild.md` records the three pktbuf starts made again from the mended scheduler, the
changes that their first builds called for, and the steps that ran again on them.

BLOCK stands for the block's target name (`pktbuf`, `pktbuf-small`, `pktparse`, `pktbuf-drop`), and the folder is
named after its flow name (`pktbuf`, `pktbuf_small`, `pktparse`, `pktbuf_drop`).

The judge takes its timing figures from lihir's own extraction (`bin/lihir time`), which bounds the fill with two
parasitic sets in on-chip-variation analysis, the layout without fill as the minimum and with grounded fill as the
maximum, because sign-off's extraction does not see fill. Its tolerance comes from ten reroutes of exactly the nets
that the finishing run sent to the router (`rerouted_nets.txt`), made by the judge beside its other checks.
`tclsh scripts/judge_timing.tcl BLOCK FOLDER` judges the timing bars alone of any finished layout in the same way. Sign-off's timing of the finished layout is recorded
in `judge.md` as well, without a bar. A check that did not run shows "not run" and fails its bar.
