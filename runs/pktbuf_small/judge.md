# Judging of pktbuf_small

Written by scripts/judge.tcl (`make pktbuf-small-judge`). The finished layout of `make pktbuf-small-finish` was judged against the routed start and the baseline of `make pktbuf-small-baseline`, each check in a fresh process. The judge took 232 s on 12 cores. 3 bars failed.

| Bar | Start | Baseline | Final | Requirement | Result | Runs |
|---|---|---|---|---|---|---|
| Antenna, signoff check_antennas (nets) | 0 | 0 | 0 | 0 | pass | B signoff_start, signoff_baseline; J signoff_layout |
| Antenna, strict kit deck (markers) | 20 | 20 | 20 (0 not at the start) | 0, no set is listed | FAIL | B antenna_start, antenna_baseline; J antenna_final |
| Density, signoff drc with the kit's density rules (rules failing) | 8 | 6 | 0 | 0 | pass | B signoff_start, signoff_baseline; J signoff_decks |
| Density, scripts/density_tiles.py (windows out of limits) | 160 | 91 | 11 | 0 | FAIL | B tiles_start, tiles_baseline; J tiles_final |
| Single-cut signal vias | 31974 | 8798 | 4718 | at most 4399 | FAIL | B count; J final_vias |
| Timing, setup WNS, slow (ns, fill extracted) | 0.0036 | -0.0007 | 0.0024 | at least 0.0006 (tolerance 0.003000) | pass | J time_start, time_baseline, time_final |
| Timing, setup TNS, slow (ns, fill extracted) | 0.0 | -0.0007 | 0.0 | at least -0.0300 (tolerance 0.030000) | pass | J time_start, time_baseline, time_final |
| Timing, hold WNS, fast (ns, fill extracted) | 0.0668 | 0.0652 | 0.0666 | at least 0.0638 (tolerance 0.003000) | pass | J time_start, time_baseline, time_final |
| Timing, hold TNS, fast (ns, fill extracted) | 0.0 | 0.0 | 0.0 | at least -0.0300 (tolerance 0.030000) | pass | J time_start, time_baseline, time_final |
| Sign-off timing checks that passed at the start (items) | 79 | - | 79 pass | all 79 pass | pass | B signoff_start; J signoff_layout |
| Short CA, Metal1 (um2) | - | 4088.1664 | 4083.9953 (pass, difference -6.0198 to -2.3704) | final <= baseline | pass | J sampler |
| Short CA, Metal2 (um2) | - | 3794.7614 | 3755.3315 (pass, difference -43.7453 to -35.1674) | final <= baseline | pass | J sampler |
| Short CA, Metal3 (um2) | - | 6442.6911 | 6285.0169 (pass, difference -161.6888 to -153.6970) | final <= baseline | pass | J sampler |
| Short CA, Metal4 (um2) | - | 169.0837 | 157.8881 (pass, difference -11.7387 to -10.6613) | final <= baseline | pass | J sampler |
| Short CA, Metal5 (um2) | - | 1796.8924 | 1786.6114 (pass, difference -10.7680 to -9.7975) | final <= baseline | pass | J sampler |
| Short CA, TopMetal1 (um2) | - | 789.9891 | 789.9891 (pass_identical, difference -0.0032 to 0.0032) | final <= baseline | pass | J sampler |
| Short CA, TopMetal2 (um2) | - | 2370.2953 | 2370.2953 (pass_identical, difference -0.0145 to 0.0145) | final <= baseline | pass | J sampler |
| Placement legal, signoff placement | pass | pass | pass | pass | pass | B signoff_start, signoff_baseline; J signoff_layout |
| Routing clean, signoff routing (router markers) | pass | pass | pass, 0 | pass | pass | B signoff_start, signoff_baseline; J signoff_layout |
| LVS, signoff lvs | not run | not run | pass | pass | pass | B signoff_start, signoff_baseline; J signoff_decks |
| Logic equal to synthesis, signoff equiv | not run | not run | pass | pass | pass | B signoff_start, signoff_baseline; J signoff_layout |
| Frozen against the start, signoff frozen | not run | not run | pass | pass | pass | B signoff_start, signoff_baseline; J signoff_layout |
| No new DRC marker, signoff drc without density (markers) | 0 | 0 | 0 | no rule more than at the start | pass | B signoff_start, signoff_baseline; J signoff_decks |
| Clock and dont-touch wiring, lihir wire-diff | - | - | 137 unchanged | unchanged | pass | J wire_diff |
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
| setup_wns_slow | 0.0036 | 0.0036 | 0.0039 |
| setup_tns_slow | 0.0000 | 0.0000 | 0.0 |
| hold_wns_fast | 0.0668 | 0.0668 | 0.0666 |
| hold_tns_fast | 0.0000 | 0.0000 | 0.0 |

Failed bars:

- Antenna, strict kit deck (markers): 20 (0 not at the start) against 0, no set is listed
- Density, scripts/density_tiles.py (windows out of limits): 11 against 0
- Single-cut signal vias: 4718 against at most 4399

Jobs that exited non-zero or did not start (a sign-off run exits 1 when a check fails):

- job signoff_decks failed, see /work/main/build/judge/pktbuf_small/signoff_decks.log
- job tiles failed, see /work/main/build/judge/pktbuf_small/tiles.log
