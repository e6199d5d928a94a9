# Judging of pktbuf_drop

Written by scripts/judge.tcl (`make pktbuf-drop-judge`). The finished layout of `make pktbuf-drop-finish` was judged against the routed start and the baseline of `make pktbuf-drop-baseline`, each check in a fresh process. The judge took 3085 s on 4 cores. 4 bars failed.

| Bar | Start | Baseline | Final | Requirement | Result | Runs |
|---|---|---|---|---|---|---|
| Antenna, signoff check_antennas (nets) | 1 | 1 | 3 | 0 | FAIL | B signoff_start, signoff_baseline; J signoff_layout |
| Antenna, strict kit deck (markers) | 170 | 178 | 40 (0 not at the start) | 0, no set is listed | FAIL | B antenna_start, antenna_baseline; J antenna_final |
| Density, signoff drc with the kit's density rules (rules failing) | 9 | 9 | 0 | 0 | pass | B signoff_start, signoff_baseline; J signoff_decks |
| Density, scripts/density_tiles.py (windows out of limits) | 1027 | 918 | 274 | 0 | FAIL | B tiles_start, tiles_baseline; J tiles_final |
| Single-cut signal vias | 241542 | 68908 | 54578 | at most 34454 | FAIL | B count; J final_vias |
| Timing, setup WNS, slow (ns, fill extracted) | -0.4379 | -0.4821 | -0.4218 | at least -0.4409 (tolerance 0.003000) | pass | J time_start, time_baseline, time_final, run_set |
| Timing, setup TNS, slow (ns, fill extracted) | -7.3281 | -9.7427 | -6.7451 | at least -7.3581 (tolerance 0.030000) | pass | J time_start, time_baseline, time_final, run_set |
| Timing, hold WNS, fast (ns, fill extracted) | 0.0491 | 0.048 | 0.0487 | at least 0.0385 (tolerance 0.010600, met at the start) | pass | J time_start, time_baseline, time_final, run_set |
| Timing, hold TNS, fast (ns, fill extracted) | 0.0 | 0.0 | 0.0 | at least 0.0000 (tolerance 0.030000, met at the start) | pass | J time_start, time_baseline, time_final, run_set |
| Sign-off timing checks that passed at the start (items) | 78 | - | 78 pass | all 78 pass | pass | B signoff_start; J signoff_layout |
| Short CA, Metal1 (um2) | - | 27756.1001 | 27748.0852 (pass, difference -12.4589 to -3.6205) | final <= baseline | pass | J sampler |
| Short CA, Metal2 (um2) | - | 28268.2153 | 27294.4143 (pass, difference -987.1945 to -960.4597) | final <= baseline | pass | J sampler |
| Short CA, Metal3 (um2) | - | 67763.5505 | 66396.5744 (pass, difference -1380.0721 to -1353.9262) | final <= baseline | pass | J sampler |
| Short CA, Metal4 (um2) | - | 10158.1736 | 9869.2661 (pass, difference -294.0103 to -283.8372) | final <= baseline | pass | J sampler |
| Short CA, Metal5 (um2) | - | 74136.2379 | 73894.1198 (pass, difference -246.8081 to -237.4604) | final <= baseline | pass | J sampler |
| Short CA, TopMetal1 (um2) | - | 1399.6224 | 1399.6224 (pass_identical, difference -0.0012 to 0.0012) | final <= baseline | pass | J sampler |
| Short CA, TopMetal2 (um2) | - | 8002.9471 | 8002.9471 (pass_identical, difference -0.0105 to 0.0105) | final <= baseline | pass | J sampler |
| Placement legal, signoff placement | pass | pass | pass | pass | pass | B signoff_start, signoff_baseline; J signoff_layout |
| Routing clean, signoff routing (router markers) | pass | pass | pass, 0 | pass | pass | B signoff_start, signoff_baseline; J signoff_layout |
| LVS, signoff lvs | pass | pass | pass | pass | pass | B signoff_start, signoff_baseline; J signoff_decks |
| Logic equal to synthesis, signoff equiv | not run | not run | pass | pass | pass | B signoff_start, signoff_baseline; J signoff_layout |
| Frozen against the start, signoff frozen | not run | not run | pass | pass | pass | B signoff_start, signoff_baseline; J signoff_layout |
| No new DRC marker, signoff drc without density (markers) | 0 | 0 | 0 | no rule more than at the start | pass | B signoff_start, signoff_baseline; J signoff_decks |
| Clock and dont-touch wiring, lihir wire-diff | - | - | 853 unchanged | unchanged | pass | J wire_diff |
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
| setup_wns_slow | -0.4379 | -0.4379 | -0.4154 |
| setup_tns_slow | -7.3282 | -7.3277 | -6.4429 |
| hold_wns_fast | 0.0491 | 0.0491 | 0.0488 |
| hold_tns_fast | 0.0000 | 0.0000 | 0.0 |

## Timing tolerance of the run's rerouted nets

The finishing run sent 15 nets to the router (`rerouted_nets.txt`): `bank_data\[123\]`, `bank_data\[26\]`, `net13160`, `net13188`, `net13218`, `net13458`, `net14068`, `net16968`, `net16969`, `net17686`, `net17697`, `net17716`, `net17721`, `net17792`, `net17811`. Each run rerouted exactly these nets on the start with the router's seed, every other net held, and was timed as the finished layout. The tolerance of each figure is max(S - m + 3.869751 s, floor), where 3.869751 is t(0.9975, 9) = 3.689662 times sqrt(1 + 1/10).

| Run | Seed | Failed seeds | Nets | Setup WNS slow | Setup TNS slow | Hold WNS fast | Hold TNS fast |
|---|---|---|---|---|---|---|---|
| 1 | 1 | - | 15 | -0.4331 | -7.1246 | 0.0385 | 0.0000 |
| 2 | 2 | - | 15 | -0.4333 | -7.1671 | 0.0385 | 0.0000 |
| 3 | 3 | - | 15 | -0.4332 | -7.1280 | 0.0385 | 0.0000 |
| 4 | 4 | - | 15 | -0.4332 | -7.1280 | 0.0385 | 0.0000 |
| 5 | 5 | - | 15 | -0.4333 | -7.1671 | 0.0385 | 0.0000 |
| 6 | 6 | - | 15 | -0.4332 | -7.1280 | 0.0385 | 0.0000 |
| 7 | 7 | - | 15 | -0.4333 | -7.1671 | 0.0385 | 0.0000 |
| 8 | 8 | - | 15 | -0.4332 | -7.1299 | 0.0385 | 0.0000 |
| 9 | 9 | - | 15 | -0.4331 | -7.1245 | 0.0385 | 0.0000 |
| 10 | 10 | - | 15 | -0.4333 | -7.1669 | 0.0385 | 0.0000 |
| Start | | | | -0.4379 | -7.3281 | 0.0491 | 0.0000 |
| Mean m | | | | -0.433220 | -7.143120 | 0.038500 | 0.000000 |
| Bound m - t s sqrt(1.1) | | | | -0.433525 | -7.223063 | 0.038500 | 0.000000 |
| Sample deviation s | | | | 0.000079 | 0.020658 | 0.000000 | 0.000000 |
| Tolerance | | | | 0.003000 | 0.030000 | 0.010600 | 0.030000 |

Figures in ns, from `build/judge/pktbuf_drop/run_set/tolerance.tsv`.

Failed bars:

- Antenna, signoff check_antennas (nets): 3 against 0
- Antenna, strict kit deck (markers): 40 (0 not at the start) against 0, no set is listed
- Density, scripts/density_tiles.py (windows out of limits): 274 against 0
- Single-cut signal vias: 54578 against at most 34454

Jobs that exited non-zero or did not start (a sign-off run exits 1 when a check fails):

- job signoff_layout failed, see build/judge/pktbuf_drop/signoff_layout.log
- job tiles failed, see build/judge/pktbuf_drop/tiles.log
