# Judging of pktbuf

Written by scripts/judge.tcl (`make pktbuf-judge`). The finished layout of `make pktbuf-finish` was judged against the routed start and the baseline of `make pktbuf-baseline`, each check in a fresh process. The judge took 2381 s on 4 cores. 3 bars failed.

| Bar | Start | Baseline | Final | Requirement | Result | Runs |
|---|---|---|---|---|---|---|
| Antenna, signoff check_antennas (nets) | 0 | 0 | 0 | 0 | pass | B signoff_start, signoff_baseline; J signoff_layout |
| Antenna, strict kit deck (markers) | 58 | 58 | 0 (0 not at the start) | 0, no set is listed | pass | B antenna_start, antenna_baseline; J antenna_final |
| Density, signoff drc with the kit's density rules (rules failing) | 8 | 6 | 0 | 0 | pass | B signoff_start, signoff_baseline; J signoff_decks |
| Density, scripts/density_tiles.py (windows out of limits) | 1037 | 594 | 214 | 0 | FAIL | B tiles_start, tiles_baseline; J tiles_final |
| Single-cut signal vias | 213246 | 57550 | 31092 | at most 28775 | FAIL | B count; J final_vias |
| Timing, setup WNS, slow (ns, fill extracted) | 0.1922 | 0.117 | 0.1654 | at least -0.0484 (tolerance 0.240585) | pass | J time_start, time_baseline, time_final |
| Timing, setup TNS, slow (ns, fill extracted) | 0.0 | 0.0 | 0.0 | at least -0.0300 (tolerance 0.030000) | pass | J time_start, time_baseline, time_final |
| Timing, hold WNS, fast (ns, fill extracted) | 0.0204 | 0.0186 | 0.0191 | at least 0.0174 (tolerance 0.003000) | pass | J time_start, time_baseline, time_final |
| Timing, hold TNS, fast (ns, fill extracted) | 0.0 | 0.0 | 0.0 | at least -0.0300 (tolerance 0.030000) | pass | J time_start, time_baseline, time_final |
| Sign-off timing checks that passed at the start (items) | 79 | - | 79 pass | all 79 pass | pass | B signoff_start; J signoff_layout |
| Short CA, Metal1 (um2) | - | 25258.3837 | 25250.0201 (pass, difference -12.8123 to -3.9663) | final <= baseline | pass | J sampler |
| Short CA, Metal2 (um2) | - | 24175.0404 | 23909.3859 (pass, difference -277.1310 to -254.2370) | final <= baseline | pass | J sampler |
| Short CA, Metal3 (um2) | - | 57810.5213 | 56788.4504 (pass, difference -1033.7509 to -1010.4396) | final <= baseline | pass | J sampler |
| Short CA, Metal4 (um2) | - | 6925.9474 | 6738.0416 (pass, difference -191.5545 to -184.2830) | final <= baseline | pass | J sampler |
| Short CA, Metal5 (um2) | - | 69163.1064 | 68979.1673 (pass, difference -187.6813 to -180.2197) | final <= baseline | pass | J sampler |
| Short CA, TopMetal1 (um2) | - | 1399.6224 | 1399.6224 (pass_identical, difference -0.0012 to 0.0012) | final <= baseline | pass | J sampler |
| Short CA, TopMetal2 (um2) | - | 8002.9471 | 8002.9471 (pass_identical, difference -0.0105 to 0.0105) | final <= baseline | pass | J sampler |
| Placement legal, signoff placement | pass | pass | pass | pass | pass | B signoff_start, signoff_baseline; J signoff_layout |
| Routing clean, signoff routing (router markers) | pass | pass | pass, 0 | pass | pass | B signoff_start, signoff_baseline; J signoff_layout |
| LVS, signoff lvs | pass | pass | pass | pass | pass | B signoff_start, signoff_baseline; J signoff_decks |
| Logic equal to synthesis, signoff equiv | not run | not run | pass | pass | pass | B signoff_start, signoff_baseline; J signoff_layout |
| Frozen against the start, signoff frozen | not run | not run | fail | pass | FAIL | B signoff_start, signoff_baseline; J signoff_layout |
| No new DRC marker, signoff drc without density (markers) | 0 | 0 | 0 | no rule more than at the start | pass | B signoff_start, signoff_baseline; J signoff_decks |
| Clock and dont-touch wiring, lihir wire-diff | - | - | 700 unchanged | unchanged | pass | J wire_diff |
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
| setup_wns_slow | 0.1922 | 0.1922 | 0.1964 |
| setup_tns_slow | 0.0000 | 0.0000 | 0.0 |
| hold_wns_fast | 0.0204 | 0.0203 | 0.02 |
| hold_tns_fast | 0.0000 | 0.0000 | 0.0 |

Failed bars:

- Density, scripts/density_tiles.py (windows out of limits): 214 against 0
- Single-cut signal vias: 31092 against at most 28775
- Frozen against the start, signoff frozen: listed: 1 frozen.except names that match no change: lihir_antenna_*

Jobs that exited non-zero or did not start (a sign-off run exits 1 when a check fails):

- job signoff_decks failed, see /work/main/build/judge/pktbuf/signoff_decks.log
- job signoff_layout failed, see /work/main/build/judge/pktbuf/signoff_layout.log
- job tiles failed, see /work/main/build/judge/pktbuf/tiles.log
