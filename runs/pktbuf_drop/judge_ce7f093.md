# Judging of pktbuf_drop

Written by scripts/judge.tcl (`make pktbuf-drop-judge`). The finished layout of `make pktbuf-drop-finish` was judged against the routed start and the baseline of `make pktbuf-drop-baseline`, each check in a fresh process. The judge took 2440 s on 4 cores. 2 bars failed.

| Bar | Start | Baseline | Final | Requirement | Result | Runs |
|---|---|---|---|---|---|---|
| Antenna, signoff check_antennas (nets) | 1 | 1 | 0 | 0 | pass | B signoff_start, signoff_baseline; J signoff_layout |
| Antenna, strict kit deck (markers) | 88 | 118 | 0 (0 not at the start) | 0, no set is listed | pass | B antenna_start, antenna_baseline; J antenna_final |
| Density, signoff drc with the kit's density rules (rules failing) | 9 | 9 | 0 | 0 | pass | B signoff_start, signoff_baseline; J signoff_decks |
| Density, scripts/density_tiles.py (windows out of limits) | 1030 | 919 | 208 | 0 | FAIL | B tiles_start, tiles_baseline; J tiles_final |
| Single-cut signal vias | 234602 | 65337 | 40655 | at most 32668 | FAIL | B count; J final_vias |
| Timing, setup WNS, slow (ns, fill extracted) | 0.0392 | 0.0195 | 0.04 | at least 0.0362 (tolerance 0.003000, met at the start) | pass | J time_start, time_baseline, time_final, run_set |
| Timing, setup TNS, slow (ns, fill extracted) | 0.0 | 0.0 | 0.0 | at least 0.0000 (tolerance 0.030000, met at the start) | pass | J time_start, time_baseline, time_final, run_set |
| Timing, hold WNS, fast (ns, fill extracted) | 0.043 | 0.0425 | 0.0429 | at least 0.0400 (tolerance 0.003000, met at the start) | pass | J time_start, time_baseline, time_final, run_set |
| Timing, hold TNS, fast (ns, fill extracted) | 0.0 | 0.0 | 0.0 | at least 0.0000 (tolerance 0.030000, met at the start) | pass | J time_start, time_baseline, time_final, run_set |
| Sign-off timing checks that passed at the start (items) | 79 | - | 79 pass | all 79 pass | pass | B signoff_start; J signoff_layout |
| Short CA, Metal1 (um2) | - | 26830.0781 | 26821.2157 (pass, difference -13.2783 to -4.4964) | final <= baseline | pass | J sampler |
| Short CA, Metal2 (um2) | - | 26273.6221 | 25441.6520 (pass, difference -844.8675 to -819.1263) | final <= baseline | pass | J sampler |
| Short CA, Metal3 (um2) | - | 60723.0638 | 59497.6063 (pass, difference -1238.1507 to -1212.8122) | final <= baseline | pass | J sampler |
| Short CA, Metal4 (um2) | - | 9146.7637 | 8906.8806 (pass, difference -244.5295 to -235.2683) | final <= baseline | pass | J sampler |
| Short CA, Metal5 (um2) | - | 77416.8769 | 77182.2723 (pass, difference -239.1590 to -230.0810) | final <= baseline | pass | J sampler |
| Short CA, TopMetal1 (um2) | - | 1399.6224 | 1399.6224 (pass_identical, difference -0.0012 to 0.0012) | final <= baseline | pass | J sampler |
| Short CA, TopMetal2 (um2) | - | 8002.9471 | 8002.9471 (pass_identical, difference -0.0105 to 0.0105) | final <= baseline | pass | J sampler |
| Placement legal, signoff placement | pass | pass | pass | pass | pass | B signoff_start, signoff_baseline; J signoff_layout |
| Routing clean, signoff routing (router markers) | pass | pass | pass, 0 | pass | pass | B signoff_start, signoff_baseline; J signoff_layout |
| LVS, signoff lvs | pass | pass | pass | pass | pass | B signoff_start, signoff_baseline; J signoff_decks |
| Logic equal to synthesis, signoff equiv | not run | not run | pass | pass | pass | B signoff_start, signoff_baseline; J signoff_layout |
| Frozen against the start, signoff frozen | not run | not run | pass | pass | pass | B signoff_start, signoff_baseline; J signoff_layout |
| No new DRC marker, signoff drc without density (markers) | 0 | 0 | 0 | no rule more than at the start | pass | B signoff_start, signoff_baseline; J signoff_decks |
| Clock and dont-touch wiring, lihir wire-diff | - | - | 720 unchanged | unchanged | pass | J wire_diff |
| Finishing run, lihir finish (exit status) | - | - | 0 | 0 | pass | F finish.log |

Runs and their folders:

| Run | Make target | Folder |
|---|---|---|
| B | `make pktbuf-drop-baseline` | build/baseline/pktbuf_drop |
| F | `make pktbuf-drop-finish` | build/pktbuf_drop/finish |
| J | `make pktbuf-drop-judge` | build/judge/pktbuf_drop |

Sign-off's timing of the final layout, whose extraction does not see fill, is recorded here without a bar.

| Figure (ns) | Start | Baseline | Final |
|---|---|---|---|
| setup_wns_slow | 0.0392 | 0.0392 | 0.0446 |
| setup_tns_slow | 0.0000 | 0.0000 | 0.0 |
| hold_wns_fast | 0.0430 | 0.0430 | 0.043 |
| hold_tns_fast | 0.0000 | 0.0000 | 0.0 |

## Timing tolerance of the run's rerouted nets

The finishing run sent 13 nets to the router (`rerouted_nets.txt`): `net12913`, `net12945`, `net12947`, `net13036`, `net13063`, `net13293`, `net13352`, `net13501`, `net13509`, `net15312`, `net17464`, `net18157`, `net817`. Each run rerouted exactly these nets on the start with the router's seed, every other net held, and was timed as the finished layout. The tolerance of each figure is max(S - m + 3.869751 s, floor), where 3.869751 is t(0.9975, 9) = 3.689662 times sqrt(1 + 1/10).

| Run | Seed | Failed seeds | Nets | Setup WNS slow | Setup TNS slow | Hold WNS fast | Hold TNS fast |
|---|---|---|---|---|---|---|---|
| 1 | 1 | - | 13 | 0.0391 | 0.0000 | 0.0430 | 0.0000 |
| 2 | 2 | - | 13 | 0.0391 | 0.0000 | 0.0430 | 0.0000 |
| 3 | 3 | - | 13 | 0.0391 | 0.0000 | 0.0430 | 0.0000 |
| 4 | 4 | - | 13 | 0.0391 | 0.0000 | 0.0430 | 0.0000 |
| 5 | 5 | - | 13 | 0.0391 | 0.0000 | 0.0430 | 0.0000 |
| 6 | 6 | - | 13 | 0.0391 | 0.0000 | 0.0430 | 0.0000 |
| 7 | 7 | - | 13 | 0.0391 | 0.0000 | 0.0430 | 0.0000 |
| 8 | 8 | - | 13 | 0.0391 | 0.0000 | 0.0430 | 0.0000 |
| 9 | 9 | - | 13 | 0.0391 | 0.0000 | 0.0430 | 0.0000 |
| 10 | 10 | - | 13 | 0.0391 | 0.0000 | 0.0430 | 0.0000 |
| Start | | | | 0.0392 | 0.0000 | 0.0430 | 0.0000 |
| Mean m | | | | 0.039100 | 0.000000 | 0.043000 | 0.000000 |
| Bound m - t s sqrt(1.1) | | | | 0.039100 | 0.000000 | 0.043000 | 0.000000 |
| Sample deviation s | | | | 0.000000 | 0.000000 | 0.000000 | 0.000000 |
| Tolerance | | | | 0.003000 | 0.030000 | 0.003000 | 0.030000 |

Figures in ns, from `build/judge/pktbuf_drop/run_set/tolerance.tsv`.

Failed bars:

- Density, scripts/density_tiles.py (windows out of limits): 208 against 0
- Single-cut signal vias: 40655 against at most 32668

Jobs that exited non-zero or did not start (a sign-off run exits 1 when a check fails):

- job tiles failed, see build/judge/pktbuf_drop/tiles.log
