# Judging of pktparse

Written by scripts/judge.tcl (`make pktparse-judge`). The finished layout of `make pktparse-finish` was judged against the routed start and the baseline of `make pktparse-baseline`, each check in a fresh process. The judge took 1773 s on 4 cores. 2 bars failed.

| Bar | Start | Baseline | Final | Requirement | Result | Runs |
|---|---|---|---|---|---|---|
| Antenna, signoff check_antennas (nets) | 0 | 0 | 0 | 0 | pass | B signoff_start, signoff_baseline; J signoff_layout |
| Antenna, strict kit deck (markers) | 0 | 10 | 0 (0 not at the start) | 0, no set is listed | pass | B antenna_start, antenna_baseline; J antenna_final |
| Density, signoff drc with the kit's density rules (rules failing) | 12 | 10 | 0 | 0 | pass | B signoff_start, signoff_baseline; J signoff_decks |
| Density, scripts/density_tiles.py (windows out of limits) | 687 | 458 | 179 | 0 | FAIL | B tiles_start, tiles_baseline; J tiles_final |
| Single-cut signal vias | 224820 | 60308 | 34142 | at most 30154 | FAIL | B count; J final_vias |
| Timing, setup WNS, slow (ns, fill extracted) | 0.1125 | 0.0373 | 0.1127 | at least 0.1095 (tolerance 0.003000, met at the start) | pass | J time_start, time_baseline, time_final, run_set |
| Timing, setup TNS, slow (ns, fill extracted) | 0.0 | 0.0 | 0.0 | at least 0.0000 (tolerance 0.030000, met at the start) | pass | J time_start, time_baseline, time_final, run_set |
| Timing, hold WNS, fast (ns, fill extracted) | 0.0893 | 0.0898 | 0.088 | at least 0.0863 (tolerance 0.003000, met at the start) | pass | J time_start, time_baseline, time_final, run_set |
| Timing, hold TNS, fast (ns, fill extracted) | 0.0 | 0.0 | 0.0 | at least 0.0000 (tolerance 0.030000, met at the start) | pass | J time_start, time_baseline, time_final, run_set |
| Sign-off timing checks that passed at the start (items) | 75 | - | 75 pass | all 75 pass | pass | B signoff_start; J signoff_layout |
| Short CA, Metal1 (um2) | - | 26481.1153 | 26472.3299 (pass, difference -14.3040 to -3.3759) | final <= baseline | pass | J sampler |
| Short CA, Metal2 (um2) | - | 29468.7231 | 28983.0732 (pass, difference -501.8563 to -469.5473) | final <= baseline | pass | J sampler |
| Short CA, Metal3 (um2) | - | 48519.2877 | 47499.7643 (pass, difference -1035.0912 to -1004.0407) | final <= baseline | pass | J sampler |
| Short CA, Metal4 (um2) | - | 19831.9350 | 19558.7961 (pass, difference -279.5439 to -266.7883) | final <= baseline | pass | J sampler |
| Short CA, Metal5 (um2) | - | 16041.8490 | 15973.0023 (pass, difference -71.1775 to -66.5425) | final <= baseline | pass | J sampler |
| Short CA, TopMetal1 (um2) | - | 2165.7600 | 2165.7600 (pass_identical, difference -0.0033 to 0.0033) | final <= baseline | pass | J sampler |
| Short CA, TopMetal2 (um2) | - | 3386.8796 | 3386.8796 (pass_identical, difference -0.0100 to 0.0100) | final <= baseline | pass | J sampler |
| Placement legal, signoff placement | pass | pass | pass | pass | pass | B signoff_start, signoff_baseline; J signoff_layout |
| Routing clean, signoff routing (router markers) | pass | pass | pass, 0 | pass | pass | B signoff_start, signoff_baseline; J signoff_layout |
| LVS, signoff lvs | pass | pass | pass | pass | pass | B signoff_start, signoff_baseline; J signoff_decks |
| Logic equal to synthesis, signoff equiv | not run | not run | pass | pass | pass | B signoff_start, signoff_baseline; J signoff_layout |
| Frozen against the start, signoff frozen | not run | not run | pass | pass | pass | B signoff_start, signoff_baseline; J signoff_layout |
| No new DRC marker, signoff drc without density (markers) | 0 | 0 | 0 | no rule more than at the start | pass | B signoff_start, signoff_baseline; J signoff_decks |
| Clock and dont-touch wiring, lihir wire-diff | - | - | 1437 unchanged | unchanged | pass | J wire_diff |
| Finishing run, lihir finish (exit status) | - | - | 0 | 0 | pass | F finish.log |

Runs and their folders:

| Run | Make target | Folder |
|---|---|---|
| B | `make pktparse-baseline` | build/baseline/pktparse |
| F | `make pktparse-finish` | build/pktparse/finish |
| J | `make pktparse-judge` | build/judge/pktparse |

Sign-off's timing of the final layout, whose extraction does not see fill, is recorded here without a bar.

| Figure (ns) | Start | Baseline | Final |
|---|---|---|---|
| setup_wns_slow | 0.1125 | 0.1126 | 0.1174 |
| setup_tns_slow | 0.0000 | 0.0000 | 0.0 |
| hold_wns_fast | 0.0893 | 0.0893 | 0.0893 |
| hold_tns_fast | 0.0000 | 0.0000 | 0.0 |

## Timing tolerance of the run's rerouted nets

The finishing run sent 3 nets to the router (`rerouted_nets.txt`): `in_data[63]`, `in_data[7]`, `u_hash.key_window\[26\]`. Each run rerouted exactly these nets on the start with the router's seed, every other net held, and was timed as the finished layout. The tolerance of each figure is max(S - m + 3.869751 s, floor), where 3.869751 is t(0.9975, 9) = 3.689662 times sqrt(1 + 1/10).

| Run | Seed | Failed seeds | Nets | Setup WNS slow | Setup TNS slow | Hold WNS fast | Hold TNS fast |
|---|---|---|---|---|---|---|---|
| 1 | 1 | - | 3 | 0.1131 | 0.0000 | 0.0893 | 0.0000 |
| 2 | 2 | - | 3 | 0.1131 | 0.0000 | 0.0893 | 0.0000 |
| 3 | 3 | - | 3 | 0.1131 | 0.0000 | 0.0893 | 0.0000 |
| 4 | 4 | - | 3 | 0.1131 | 0.0000 | 0.0893 | 0.0000 |
| 5 | 5 | - | 3 | 0.1131 | 0.0000 | 0.0893 | 0.0000 |
| 6 | 6 | - | 3 | 0.1131 | 0.0000 | 0.0893 | 0.0000 |
| 7 | 7 | - | 3 | 0.1131 | 0.0000 | 0.0893 | 0.0000 |
| 8 | 8 | - | 3 | 0.1131 | 0.0000 | 0.0893 | 0.0000 |
| 9 | 9 | - | 3 | 0.1131 | 0.0000 | 0.0893 | 0.0000 |
| 10 | 10 | - | 3 | 0.1131 | 0.0000 | 0.0893 | 0.0000 |
| Start | | | | 0.1125 | 0.0000 | 0.0893 | 0.0000 |
| Mean m | | | | 0.113100 | 0.000000 | 0.089300 | 0.000000 |
| Bound m - t s sqrt(1.1) | | | | 0.113100 | 0.000000 | 0.089300 | 0.000000 |
| Sample deviation s | | | | 0.000000 | 0.000000 | 0.000000 | 0.000000 |
| Tolerance | | | | 0.003000 | 0.030000 | 0.003000 | 0.030000 |

Figures in ns, from `build/judge/pktparse/run_set/tolerance.tsv`.

Failed bars:

- Density, scripts/density_tiles.py (windows out of limits): 179 against 0
- Single-cut signal vias: 34142 against at most 30154

Jobs that exited non-zero or did not start (a sign-off run exits 1 when a check fails):

- job tiles failed, see build/judge/pktparse/tiles.log
