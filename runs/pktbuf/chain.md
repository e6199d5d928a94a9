# The full block's chain from a clean checkout, commit c70468d

`make pktbuf-chain` ran in a clean clone of commit c70468d with an empty build folder on a new machine of the same
kind (15 cores, 48 GiB), with `build/` linked to an empty cache folder. From its start it shared the machine with
trials of the dropped block's start, then with pktparse's chain and the dropped block's start (load average 5 to 22).
It took 7,169 s from the first stage to the judge's report and ended as the judge ends on this block, with two bars
missed and make's exit 2.

| Step | Wall time (s) | Result |
|---|---|---|
| start (`make pktbuf-start`, 8 cores) | 1,230 (synth 30, floorplan 23, place 256, cts 107, grt 162, route 558, finish 99, gds 12) | `6_final.odb` byte for byte the adopted start (sha256 `5cd010937a37f940...`) |
| tolerance (ten reroutes of 34 nets, three at a time) | 933 (reroutes 199 to 249 s each) | every figure at its floor, and each run's figures equal to those of the stored `runs/pktbuf/tolerance.tsv` |
| baseline (owner script 564 s; signoff on start and baseline 957 and 861 s; decks beside them) | 1,466 | the figures of runs/pktbuf/baseline.md |
| finishing run (`make pktbuf-finish`, 15 threads) | 1,096 | 30,429 single cuts, 182 windows by the engine's count, setup +192.7 ps, hold +20.1 ps |
| judge (4 cores) | 2,308 | the figures of runs/pktbuf/judge_ce7f093.md but its run time: 2 bars missed |

The judge's report differs from the committed runs/pktbuf/judge_ce7f093.md only in its own run time (2,308 s against 4,338 s),
and the tolerance table only in the reroutes' wall times, so every bar figure of the README's column for commit
cfb2c75 was reproduced from committed files: both antenna bars, signoff's density, timing within the run set's
tolerance, short CA, every invariant met; 183 LEF windows low and 30,429 single cuts against the bar of 28,775
missed.

The finishing run's items against the plan's budget (seconds):

| Item | Seconds | Budget |
|---|---|---|
| load and analysis | 74.5 | 120 |
| critical area before and after | 49.7 | 180 |
| planning (round 1's plan 257.2, round 2's take-back 11.6 and plan 135.4) | 404.2 | 240 |
| checks, extraction and timing | 280.3 | 720 |
| kit deck | 248.4 | 300 |
| clip recheck | 0 | 60 |
| margin | 37.3 | 120 |

Planning took 404 s against 679 s in the run alone on the earlier machine at commit 9530b97 (runs/pktbuf/finish.md),
with the same rounds and result; the machine here was not idle, so the difference is the host's, not the code's.
Planning remains over its 240 s item.
