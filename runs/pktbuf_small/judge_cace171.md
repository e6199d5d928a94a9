# Judging of pktbuf_small

Written by scripts/judge.tcl (`make pktbuf-small-judge`). The finished layout of `make pktbuf-small-finish` was judged against the routed start and the baseline of `make pktbuf-small-baseline`, each check in a fresh process. The judge took 545 s on 12 cores. 2 bars failed.

| Bar | Start | Baseline | Final | Requirement | Result | Runs |
|---|---|---|---|---|---|---|
| Antenna, signoff check_antennas (nets) | 0 | 0 | 0 | 0 | pass | B signoff_start, signoff_baseline; J signoff_layout |
| Antenna, strict kit deck (markers) | 10 | 10 | 0 (0 not at the start) | 0, no set is listed | pass | B antenna_start, antenna_baseline; J antenna_final |
| Density, signoff drc with the kit's density rules (rules failing) | 8 | 6 | 0 | 0 | pass | B signoff_start, signoff_baseline; J signoff_decks |
| Density, scripts/density_tiles.py (windows out of limits) | 160 | 91 | 2 | 0 | FAIL | B tiles_start, tiles_baseline; J tiles_final |
| Single-cut signal vias | 31232 | 8538 | 5324 | at most 4269 | FAIL | B count; J final_vias |
| Timing, setup WNS, slow (ns, fill extracted) | 0.0144 | 0.0021 | 0.0143 | at least 0.0114 (tolerance 0.003000, met at the start) | pass | J time_start, time_baseline, time_final, run_set |
| Timing, setup TNS, slow (ns, fill extracted) | 0.0 | 0.0 | 0.0 | at least 0.0000 (tolerance 0.030000, met at the start) | pass | J time_start, time_baseline, time_final, run_set |
| Timing, hold WNS, fast (ns, fill extracted) | 0.0634 | 0.0623 | 0.0628 | at least 0.0604 (tolerance 0.003000, met at the start) | pass | J time_start, time_baseline, time_final, run_set |
| Timing, hold TNS, fast (ns, fill extracted) | 0.0 | 0.0 | 0.0 | at least 0.0000 (tolerance 0.030000, met at the start) | pass | J time_start, time_baseline, time_final, run_set |
| Sign-off timing checks that passed at the start (items) | 79 | - | 79 pass | all 79 pass | pass | B signoff_start; J signoff_layout |
| Short CA, Metal1 (um2) | - | 4029.6777 | 4025.1122 (pass, difference -6.3893 to -2.7889) | final <= baseline | pass | J sampler |
| Short CA, Metal2 (um2) | - | 3701.2483 | 3654.7487 (pass, difference -50.7820 to -42.2687) | final <= baseline | pass | J sampler |
| Short CA, Metal3 (um2) | - | 6108.1236 | 5939.3192 (pass, difference -172.7426 to -164.8999) | final <= baseline | pass | J sampler |
| Short CA, Metal4 (um2) | - | 212.8112 | 199.0193 (pass, difference -14.4175 to -13.1761) | final <= baseline | pass | J sampler |
| Short CA, Metal5 (um2) | - | 1999.8792 | 1987.2908 (pass, difference -13.1598 to -12.0221) | final <= baseline | pass | J sampler |
| Short CA, TopMetal1 (um2) | - | 789.9891 | 789.9891 (pass_identical, difference -0.0032 to 0.0032) | final <= baseline | pass | J sampler |
| Short CA, TopMetal2 (um2) | - | 2370.2953 | 2370.2953 (pass_identical, difference -0.0145 to 0.0145) | final <= baseline | pass | J sampler |
| Placement legal, signoff placement | pass | pass | pass | pass | pass | B signoff_start, signoff_baseline; J signoff_layout |
| Routing clean, signoff routing (router markers) | pass | pass | pass, 0 | pass | pass | B signoff_start, signoff_baseline; J signoff_layout |
| LVS, signoff lvs | not run | not run | pass | pass | pass | B signoff_start, signoff_baseline; J signoff_decks |
| Logic equal to synthesis, signoff equiv | not run | not run | pass | pass | pass | B signoff_start, signoff_baseline; J signoff_layout |
| Frozen against the start, signoff frozen | not run | not run | pass | pass | pass | B signoff_start, signoff_baseline; J signoff_layout |
| No new DRC marker, signoff drc without density (markers) | 0 | 0 | 0 | no rule more than at the start | pass | B signoff_start, signoff_baseline; J signoff_decks |
| Clock and dont-touch wiring, lihir wire-diff | - | - | 175 unchanged | unchanged | pass | J wire_diff |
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
| setup_wns_slow | 0.0144 | 0.0144 | 0.0146 |
| setup_tns_slow | 0.0000 | 0.0000 | 0.0 |
| hold_wns_fast | 0.0634 | 0.0634 | 0.0628 |
| hold_tns_fast | 0.0000 | 0.0000 | 0.0 |

## Timing tolerance of the run's rerouted nets

The finishing run sent 1 net to the router (`rerouted_nets.txt`): `net2241`. Each run rerouted exactly these nets on the start with the router's seed, every other net held, and was timed as the finished layout. The tolerance of each figure is max(S - m + 3.869751 s, floor), where 3.869751 is t(0.9975, 9) = 3.689662 times sqrt(1 + 1/10).

| Run | Seed | Failed seeds | Nets | Setup WNS slow | Setup TNS slow | Hold WNS fast | Hold TNS fast |
|---|---|---|---|---|---|---|---|
| 1 | 1 | - | 1 | 0.0144 | 0.0000 | 0.0636 | 0.0000 |
| 2 | 2 | - | 1 | 0.0144 | 0.0000 | 0.0636 | 0.0000 |
| 3 | 3 | - | 1 | 0.0144 | 0.0000 | 0.0636 | 0.0000 |
| 4 | 4 | - | 1 | 0.0144 | 0.0000 | 0.0636 | 0.0000 |
| 5 | 5 | - | 1 | 0.0144 | 0.0000 | 0.0636 | 0.0000 |
| 6 | 6 | - | 1 | 0.0144 | 0.0000 | 0.0636 | 0.0000 |
| 7 | 7 | - | 1 | 0.0144 | 0.0000 | 0.0636 | 0.0000 |
| 8 | 8 | - | 1 | 0.0144 | 0.0000 | 0.0636 | 0.0000 |
| 9 | 9 | - | 1 | 0.0144 | 0.0000 | 0.0636 | 0.0000 |
| 10 | 10 | - | 1 | 0.0144 | 0.0000 | 0.0636 | 0.0000 |
| Start | | | | 0.0144 | 0.0000 | 0.0634 | 0.0000 |
| Mean m | | | | 0.014400 | 0.000000 | 0.063600 | 0.000000 |
| Bound m - t s sqrt(1.1) | | | | 0.014400 | 0.000000 | 0.063600 | 0.000000 |
| Sample deviation s | | | | 0.000000 | 0.000000 | 0.000000 | 0.000000 |
| Tolerance | | | | 0.003000 | 0.030000 | 0.003000 | 0.030000 |

Figures in ns, from `build/judge/pktbuf_small/run_set/tolerance.tsv`.

Failed bars:

- Density, scripts/density_tiles.py (windows out of limits): 2 against 0
- Single-cut signal vias: 5324 against at most 4269

Jobs that exited non-zero or did not start (a sign-off run exits 1 when a check fails):

- job signoff_decks failed, see build/judge/pktbuf_small/signoff_decks.log
- job tiles failed, see build/judge/pktbuf_small/tiles.log
