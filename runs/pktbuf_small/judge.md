# Judging of pktbuf_small

Written by scripts/judge.tcl (`make pktbuf-small-judge`). The finished layout of `make pktbuf-small-finish` was judged against the routed start and the baseline of `make pktbuf-small-baseline`, each check in a fresh process. The judge took 375 s on 4 cores. 2 bars failed.

| Bar | Start | Baseline | Final | Requirement | Result | Runs |
|---|---|---|---|---|---|---|
| Antenna, signoff check_antennas (nets) | 0 | 0 | 0 | 0 | pass | B signoff_start, signoff_baseline; J signoff_layout |
| Antenna, strict kit deck (markers) | 10 | 10 | 0 (0 not at the start) | 0, no set is listed | pass | B antenna_start, antenna_baseline; J antenna_final |
| Density, signoff drc with the kit's density rules (rules failing) | 8 | 6 | 0 | 0 | pass | B signoff_start, signoff_baseline; J signoff_decks |
| Density, scripts/density_tiles.py (windows out of limits) | 160 | 88 | 1 | 0 | FAIL | B tiles_start, tiles_baseline; J tiles_final |
| Single-cut signal vias | 32046 | 8632 | 5308 | at most 4316 | FAIL | B count; J final_vias |
| Timing, setup WNS, slow (ns, fill extracted) | 0.0356 | 0.026 | 0.0352 | at least 0.0326 (tolerance 0.003000, met at the start) | pass | J time_start, time_baseline, time_final, run_set |
| Timing, setup TNS, slow (ns, fill extracted) | 0.0 | 0.0 | 0.0 | at least 0.0000 (tolerance 0.030000, met at the start) | pass | J time_start, time_baseline, time_final, run_set |
| Timing, hold WNS, fast (ns, fill extracted) | 0.0916 | 0.0906 | 0.0915 | at least 0.0840 (tolerance 0.007600, met at the start) | pass | J time_start, time_baseline, time_final, run_set |
| Timing, hold TNS, fast (ns, fill extracted) | 0.0 | 0.0 | 0.0 | at least 0.0000 (tolerance 0.030000, met at the start) | pass | J time_start, time_baseline, time_final, run_set |
| Sign-off timing checks that passed at the start (items) | 79 | - | 79 pass | all 79 pass | pass | B signoff_start; J signoff_layout |
| Short CA, Metal1 (um2) | - | 4156.4602 | 4151.0064 (pass, difference -7.3441 to -3.6114) | final <= baseline | pass | J sampler |
| Short CA, Metal2 (um2) | - | 3809.2497 | 3751.9771 (pass, difference -61.7311 to -52.8663) | final <= baseline | pass | J sampler |
| Short CA, Metal3 (um2) | - | 6284.9476 | 6118.8529 (pass, difference -170.1518 to -162.0740) | final <= baseline | pass | J sampler |
| Short CA, Metal4 (um2) | - | 186.2988 | 172.2665 (pass, difference -14.6283 to -13.4447) | final <= baseline | pass | J sampler |
| Short CA, Metal5 (um2) | - | 1927.9049 | 1915.7365 (pass, difference -12.7480 to -11.5952) | final <= baseline | pass | J sampler |
| Short CA, TopMetal1 (um2) | - | 789.9891 | 789.9891 (pass_identical, difference -0.0032 to 0.0032) | final <= baseline | pass | J sampler |
| Short CA, TopMetal2 (um2) | - | 2370.2953 | 2370.2953 (pass_identical, difference -0.0145 to 0.0145) | final <= baseline | pass | J sampler |
| Placement legal, signoff placement | pass | pass | pass | pass | pass | B signoff_start, signoff_baseline; J signoff_layout |
| Routing clean, signoff routing (router markers) | pass | pass | pass, 0 | pass | pass | B signoff_start, signoff_baseline; J signoff_layout |
| LVS, signoff lvs | not run | not run | pass | pass | pass | B signoff_start, signoff_baseline; J signoff_decks |
| Logic equal to synthesis, signoff equiv | not run | not run | pass | pass | pass | B signoff_start, signoff_baseline; J signoff_layout |
| Frozen against the start, signoff frozen | not run | not run | pass | pass | pass | B signoff_start, signoff_baseline; J signoff_layout |
| No new DRC marker, signoff drc without density (markers) | 0 | 0 | 0 | no rule more than at the start | pass | B signoff_start, signoff_baseline; J signoff_decks |
| Clock and dont-touch wiring, lihir wire-diff | - | - | 166 unchanged | unchanged | pass | J wire_diff |
| Finishing run, lihir finish (exit status) | - | - | 0 | 0 | pass | F finish.log |

Runs and their folders:

| Run | Make target | Folder |
|---|---|---|
| B | `make pktbuf-small-baseline` | build/baseline/pktbuf_small |
| F | `make pktbuf-small-finish` | build/pktbuf_small/finish |
| J | `make pktbuf-small-judge` | build/judge/pktbuf_small |

Sign-off's timing of the final layout, whose extraction does not see fill, is recorded here without a bar.

| Figure (ns) | Start | Baseline | Final |
|---|---|---|---|
| setup_wns_slow | 0.0356 | 0.0356 | 0.0356 |
| setup_tns_slow | 0.0000 | 0.0000 | 0.0 |
| hold_wns_fast | 0.0916 | 0.0916 | 0.0915 |
| hold_tns_fast | 0.0000 | 0.0000 | 0.0 |

## Timing tolerance of the run's rerouted nets

The finishing run sent 1 net to the router (`rerouted_nets.txt`): `net1800`. Each run rerouted exactly these nets on the start with the router's seed, every other net held, and was timed as the finished layout. The tolerance of each figure is max(S - m + 3.869751 s, floor), where 3.869751 is t(0.9975, 9) = 3.689662 times sqrt(1 + 1/10).

| Run | Seed | Failed seeds | Nets | Setup WNS slow | Setup TNS slow | Hold WNS fast | Hold TNS fast |
|---|---|---|---|---|---|---|---|
| 1 | 1 | - | 1 | 0.0357 | 0.0000 | 0.0840 | 0.0000 |
| 2 | 2 | - | 1 | 0.0357 | 0.0000 | 0.0840 | 0.0000 |
| 3 | 3 | - | 1 | 0.0357 | 0.0000 | 0.0840 | 0.0000 |
| 4 | 4 | - | 1 | 0.0357 | 0.0000 | 0.0840 | 0.0000 |
| 5 | 5 | - | 1 | 0.0357 | 0.0000 | 0.0840 | 0.0000 |
| 6 | 6 | - | 1 | 0.0357 | 0.0000 | 0.0840 | 0.0000 |
| 7 | 7 | - | 1 | 0.0357 | 0.0000 | 0.0840 | 0.0000 |
| 8 | 8 | - | 1 | 0.0357 | 0.0000 | 0.0840 | 0.0000 |
| 9 | 9 | - | 1 | 0.0357 | 0.0000 | 0.0840 | 0.0000 |
| 10 | 10 | - | 1 | 0.0357 | 0.0000 | 0.0840 | 0.0000 |
| Start | | | | 0.0356 | 0.0000 | 0.0916 | 0.0000 |
| Mean m | | | | 0.035700 | 0.000000 | 0.084000 | 0.000000 |
| Bound m - t s sqrt(1.1) | | | | 0.035700 | 0.000000 | 0.084000 | 0.000000 |
| Sample deviation s | | | | 0.000000 | 0.000000 | 0.000000 | 0.000000 |
| Tolerance | | | | 0.003000 | 0.030000 | 0.007600 | 0.030000 |

Figures in ns, from `build/judge/pktbuf_small/run_set/tolerance.tsv`.

Failed bars:

- Density, scripts/density_tiles.py (windows out of limits): 1 against 0
- Single-cut signal vias: 5308 against at most 4316

Jobs that exited non-zero or did not start (a sign-off run exits 1 when a check fails):

- job tiles failed, see build/judge/pktbuf_small/tiles.log
