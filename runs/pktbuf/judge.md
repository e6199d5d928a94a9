# Judging of pktbuf

Written by scripts/judge.tcl (`make pktbuf-judge`). The finished layout of `make pktbuf-finish` was judged against the routed start and the baseline of `make pktbuf-baseline`, each check in a fresh process. The judge took 2534 s on 4 cores. 4 bars failed.

| Bar | Start | Baseline | Final | Requirement | Result | Runs |
|---|---|---|---|---|---|---|
| Antenna, signoff check_antennas (nets) | 0 | 0 | 0 | 0 | pass | B signoff_start, signoff_baseline; J signoff_layout |
| Antenna, strict kit deck (markers) | 82 | 92 | 22 (0 not at the start) | 0, no set is listed | FAIL | B antenna_start, antenna_baseline; J antenna_final |
| Density, signoff drc with the kit's density rules (rules failing) | 8 | 8 | 0 | 0 | pass | B signoff_start, signoff_baseline; J signoff_decks |
| Density, scripts/density_tiles.py (windows out of limits) | 1039 | 938 | 182 | 0 | FAIL | B tiles_start, tiles_baseline; J tiles_final |
| Single-cut signal vias | 213675 | 58381 | 37151 | at most 29190 | FAIL | B count; J final_vias |
| Timing, setup WNS, slow (ns, fill extracted) | 0.1266 | 0.0664 | 0.1283 | at least 0.1224 (tolerance 0.004200, met at the start) | pass | J time_start, time_baseline, time_final, run_set |
| Timing, setup TNS, slow (ns, fill extracted) | 0.0 | 0.0 | 0.0 | at least 0.0000 (tolerance 0.030000, met at the start) | pass | J time_start, time_baseline, time_final, run_set |
| Timing, hold WNS, fast (ns, fill extracted) | 0.051 | 0.0493 | 0.0509 | at least 0.0480 (tolerance 0.003000, met at the start) | pass | J time_start, time_baseline, time_final, run_set |
| Timing, hold TNS, fast (ns, fill extracted) | 0.0 | 0.0 | 0.0 | at least 0.0000 (tolerance 0.030000, met at the start) | pass | J time_start, time_baseline, time_final, run_set |
| Sign-off timing checks that passed at the start (items) | 79 | - | 79 pass | all 79 pass | pass | B signoff_start; J signoff_layout |
| Short CA, Metal1 (um2) | - | 24603.6808 | 24660.3719 (fail, difference 52.0873 to 61.3431) | final <= baseline | FAIL | J sampler |
| Short CA, Metal2 (um2) | - | 23803.3933 | 23012.8176 (pass, difference -802.7780 to -778.4248) | final <= baseline | pass | J sampler |
| Short CA, Metal3 (um2) | - | 55536.1392 | 54472.6121 (pass, difference -1075.2412 to -1051.8602) | final <= baseline | pass | J sampler |
| Short CA, Metal4 (um2) | - | 6990.0310 | 6787.2707 (pass, difference -206.6470 to -198.9004) | final <= baseline | pass | J sampler |
| Short CA, Metal5 (um2) | - | 64830.7525 | 64627.8001 (pass, difference -206.7799 to -199.1482) | final <= baseline | pass | J sampler |
| Short CA, TopMetal1 (um2) | - | 1399.6224 | 1399.6224 (pass_identical, difference -0.0012 to 0.0012) | final <= baseline | pass | J sampler |
| Short CA, TopMetal2 (um2) | - | 8002.9471 | 8002.9471 (pass_identical, difference -0.0105 to 0.0105) | final <= baseline | pass | J sampler |
| Placement legal, signoff placement | pass | pass | pass | pass | pass | B signoff_start, signoff_baseline; J signoff_layout |
| Routing clean, signoff routing (router markers) | pass | pass | pass, 0 | pass | pass | B signoff_start, signoff_baseline; J signoff_layout |
| LVS, signoff lvs | pass | pass | pass | pass | pass | B signoff_start, signoff_baseline; J signoff_decks |
| Logic equal to synthesis, signoff equiv | not run | not run | pass | pass | pass | B signoff_start, signoff_baseline; J signoff_layout |
| Frozen against the start, signoff frozen | not run | not run | pass | pass | pass | B signoff_start, signoff_baseline; J signoff_layout |
| No new DRC marker, signoff drc without density (markers) | 0 | 0 | 0 | no rule more than at the start | pass | B signoff_start, signoff_baseline; J signoff_decks |
| Clock and dont-touch wiring, lihir wire-diff | - | - | 686 unchanged | unchanged | pass | J wire_diff |
| Finishing run, lihir finish (exit status) | - | - | 0 | 0 | pass | F finish.log |

Runs and their folders:

| Run | Make target | Folder |
|---|---|---|
| B | `make pktbuf-baseline` | build/baseline/pktbuf |
| F | `make pktbuf-finish` | build/pktbuf/finish |
| J | `make pktbuf-judge` | build/judge/pktbuf |

Sign-off's timing of the final layout, whose extraction does not see fill, is recorded here without a bar.

| Figure (ns) | Start | Baseline | Final |
|---|---|---|---|
| setup_wns_slow | 0.1266 | 0.1266 | 0.1308 |
| setup_tns_slow | 0.0000 | 0.0000 | 0.0 |
| hold_wns_fast | 0.0510 | 0.0510 | 0.051 |
| hold_tns_fast | 0.0000 | 0.0000 | 0.0 |

## Timing tolerance of the run's rerouted nets

The finishing run sent 9 nets to the router (`rerouted_nets.txt`): `net12777`, `net12779`, `net13024`, `net13025`, `net13062`, `net13269`, `net13427`, `net13496`, `net13839`. Each run rerouted exactly these nets on the start with the router's seed, every other net held, and was timed as the finished layout. The tolerance of each figure is max(S - m + 3.869751 s, floor), where 3.869751 is t(0.9975, 9) = 3.689662 times sqrt(1 + 1/10).

| Run | Seed | Failed seeds | Nets | Setup WNS slow | Setup TNS slow | Hold WNS fast | Hold TNS fast |
|---|---|---|---|---|---|---|---|
| 1 | 1 | - | 9 | 0.1224 | 0.0000 | 0.0501 | 0.0000 |
| 2 | 2 | - | 9 | 0.1224 | 0.0000 | 0.0501 | 0.0000 |
| 3 | 3 | - | 9 | 0.1224 | 0.0000 | 0.0501 | 0.0000 |
| 4 | 4 | - | 9 | 0.1224 | 0.0000 | 0.0501 | 0.0000 |
| 5 | 5 | - | 9 | 0.1224 | 0.0000 | 0.0501 | 0.0000 |
| 6 | 6 | - | 9 | 0.1224 | 0.0000 | 0.0501 | 0.0000 |
| 7 | 7 | - | 9 | 0.1224 | 0.0000 | 0.0501 | 0.0000 |
| 8 | 8 | - | 9 | 0.1224 | 0.0000 | 0.0501 | 0.0000 |
| 9 | 9 | - | 9 | 0.1224 | 0.0000 | 0.0501 | 0.0000 |
| 10 | 10 | - | 9 | 0.1224 | 0.0000 | 0.0501 | 0.0000 |
| Start | | | | 0.1266 | 0.0000 | 0.0510 | 0.0000 |
| Mean m | | | | 0.122400 | 0.000000 | 0.050100 | 0.000000 |
| Bound m - t s sqrt(1.1) | | | | 0.122400 | 0.000000 | 0.050100 | 0.000000 |
| Sample deviation s | | | | 0.000000 | 0.000000 | 0.000000 | 0.000000 |
| Tolerance | | | | 0.004200 | 0.030000 | 0.003000 | 0.030000 |

Figures in ns, from `build/judge/pktbuf/run_set/tolerance.tsv`.

Failed bars:

- Antenna, strict kit deck (markers): 22 (0 not at the start) against 0, no set is listed
- Density, scripts/density_tiles.py (windows out of limits): 182 against 0
- Single-cut signal vias: 37151 against at most 29190
- Short CA, Metal1 (um2): 24660.3719 (fail, difference 52.0873 to 61.3431) against final <= baseline

Jobs that exited non-zero or did not start (a sign-off run exits 1 when a check fails):

- job sampler failed, see build/judge/pktbuf/sampler.log
- job tiles failed, see build/judge/pktbuf/tiles.log
