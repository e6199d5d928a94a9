# Run records

Each block has a folder here with the records of the runs that decided something. The tools write the tables, and
we write the notes around them. Every file names the make target that produced it, and the tools' own outputs stay
under `build/`.

| File | Content | Written by |
|---|---|---|
| `start.md` | the routed start of the block as the stock flow leaves it, with sign-off's figures | hand, from `make BLOCK-baseline` |
| `baseline.md` | the stock antenna repair and fill plus the owner via script on that start, with the same figures | hand, from `make BLOCK-baseline` |
| `tolerance.tsv` | the timing tolerance of the four figures, from five reroutes of 1% of the start's nets, in ns | `make BLOCK-tolerance` |
| `tolerance.md` | the five reroutes and the tolerance they give | hand, from `make BLOCK-tolerance` |
| `finish.md` | lihir's rounds, stage times and what it left, on the full block | hand, from `make pktbuf-finish` |
| `judge.md` | every bar of the specification on the finished layout against the start and the baseline, pass or fail, with the run that made each figure | `make BLOCK-judge` |

BLOCK stands for `pktbuf` or `pktbuf-small`, and the folder is named after the block's flow name (`pktbuf`,
`pktbuf_small`).

The judge takes its timing figures from lihir's own extraction (`bin/lihir time`), which bounds the fill with two
parasitic sets in on-chip-variation analysis, the layout without fill as the minimum and with grounded fill as the
maximum, because sign-off's extraction does not see fill. Sign-off's timing of the finished layout is recorded
in `judge.md` as well, without a bar. A check that did not run shows "not run" and fails its bar.
