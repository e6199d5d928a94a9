# Judging of pktbuf_small

Written by scripts/judge.tcl (`make pktbuf-small-judge`). The finished layout of `make pktbuf-small-finish` was judged against the routed start and the baseline of `make pktbuf-small-baseline`, each check in a fresh process. The judge took 258 s on 6 cores. 1 bars failed.

| Bar | Start | Baseline | Final | Requirement | Result | Runs |
|---|---|---|---|---|---|---|
| Antenna, signoff check_antennas (nets) | 0 | 0 | 0 | 0 | pass | B signoff_start, signoff_baseline; J signoff_layout |
| Antenna, strict kit deck (markers) | 10 | 10 | 0 (0 not at the start) | 0, no set is listed | pass | B antenna_start, antenna_baseline; J antenna_final |
| Density, signoff drc with the kit's density rules (rules failing) | 8 | 6 | 0 | 0 | pass | B signoff_start, signoff_baseline; J signoff_decks |
| Density, scripts/density_tiles.py (windows out of limits) | 160 | 91 | 0 | 0 | pass | B tiles_start, tiles_baseline; J tiles_final |
| Single-cut signal vias | 31232 | 8538 | 4545 | at most 4269 | FAIL | B count; J final_vias |
| Timing, setup WNS, slow (ns, fill extracted) | 0.0144 | 0.0021 | 0.0123 | at least 0.0114 (tolerance 0.003000) | pass | J time_start, time_baseline, time_final |
| Timing, setup TNS, slow (ns, fill extracted) | 0.0 | 0.0 | 0.0 | at least -0.0300 (tolerance 0.030000) | pass | J time_start, time_baseline, time_final |
| Timing, hold WNS, fast (ns, fill extracted) | 0.0634 | 0.0623 | 0.0624 | at least 0.0558 (tolerance 0.007578) | pass | J time_start, time_baseline, time_final |
| Timing, hold TNS, fast (ns, fill extracted) | 0.0 | 0.0 | 0.0 | at least -0.0300 (tolerance 0.030000) | pass | J time_start, time_baseline, time_final |
| Sign-off timing checks that passed at the start (items) | 79 | - | 79 pass | all 79 pass | pass | B signoff_start; J signoff_layout |
| Short CA, Metal1 (um2) | - | 4033.8974 | 4029.1653 (pass, difference -6.5506 to -2.9607) | final <= baseline | pass | J sampler |
| Short CA, Metal2 (um2) | - | 3704.0347 | 3668.4145 (pass, difference -39.8095 to -31.4828) | final <= baseline | pass | J sampler |
| Short CA, Metal3 (um2) | - | 6104.1569 | 5948.5329 (pass, difference -159.5428 to -151.7412) | final <= baseline | pass | J sampler |
| Short CA, Metal4 (um2) | - | 212.4942 | 199.4725 (pass, difference -13.6424 to -12.4114) | final <= baseline | pass | J sampler |
| Short CA, Metal5 (um2) | - | 1994.4620 | 1982.1766 (pass, difference -12.8577 to -11.7188) | final <= baseline | pass | J sampler |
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

Failed bars:

- Single-cut signal vias: 4545 against at most 4269

Jobs that exited non-zero or did not start (a sign-off run exits 1 when a check fails):

- job signoff_decks failed, see /work/main/build/judge/pktbuf_small/signoff_decks.log
