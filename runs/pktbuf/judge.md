# Judging of pktbuf

Written by scripts/judge.tcl (`make pktbuf-judge`). The finished layout of `make pktbuf-finish` was judged against the routed start and the baseline of `make pktbuf-baseline`, each check in a fresh process. The judge took 4778 s on 4 cores. 2 bars failed.

| Bar | Start | Baseline | Final | Requirement | Result | Runs |
|---|---|---|---|---|---|---|
| Antenna, signoff check_antennas (nets) | 0 | 0 | 0 | 0 | pass | B signoff_start, signoff_baseline; J signoff_layout |
| Antenna, strict kit deck (markers) | 58 | 58 | 0 (0 not at the start) | 0, no set is listed | pass | B antenna_start, antenna_baseline; J antenna_final |
| Density, signoff drc with the kit's density rules (rules failing) | 8 | 6 | 0 | 0 | pass | B signoff_start, signoff_baseline; J signoff_decks |
| Density, scripts/density_tiles.py (windows out of limits) | 1037 | 594 | 156 | 0 | FAIL | B tiles_start, tiles_baseline; J tiles_final |
| Single-cut signal vias | 213246 | 57550 | 29693 | at most 28775 | FAIL | B count; J final_vias |
| Timing, setup WNS, slow (ns, fill extracted) | 0.1922 | 0.117 | 0.1603 | at least -0.0484 (tolerance 0.240585) | pass | J time_start, time_baseline, time_final |
| Timing, setup TNS, slow (ns, fill extracted) | 0.0 | 0.0 | 0.0 | at least -0.0300 (tolerance 0.030000) | pass | J time_start, time_baseline, time_final |
| Timing, hold WNS, fast (ns, fill extracted) | 0.0204 | 0.0186 | 0.0187 | at least 0.0174 (tolerance 0.003000) | pass | J time_start, time_baseline, time_final |
| Timing, hold TNS, fast (ns, fill extracted) | 0.0 | 0.0 | 0.0 | at least -0.0300 (tolerance 0.030000) | pass | J time_start, time_baseline, time_final |
| Sign-off timing checks that passed at the start (items) | 79 | - | 79 pass | all 79 pass | pass | B signoff_start; J signoff_layout |
| Short CA, Metal1 (um2) | - | 25263.6985 | 25255.0984 (pass, difference -13.0417 to -4.2101) | final <= baseline | pass | J sampler |
| Short CA, Metal2 (um2) | - | 24174.4021 | 23945.6258 (pass, difference -240.1506 to -217.4612) | final <= baseline | pass | J sampler |
| Short CA, Metal3 (um2) | - | 57801.9372 | 56786.1266 (pass, difference -1027.4696 to -1004.2005) | final <= baseline | pass | J sampler |
| Short CA, Metal4 (um2) | - | 6924.2483 | 6738.2482 (pass, difference -189.6439 to -182.3824) | final <= baseline | pass | J sampler |
| Short CA, Metal5 (um2) | - | 69162.1010 | 68976.3298 (pass, difference -189.5221 to -182.0426) | final <= baseline | pass | J sampler |
| Short CA, TopMetal1 (um2) | - | 1399.6224 | 1399.6224 (pass_identical, difference -0.0012 to 0.0012) | final <= baseline | pass | J sampler |
| Short CA, TopMetal2 (um2) | - | 8002.9471 | 8002.9471 (pass_identical, difference -0.0105 to 0.0105) | final <= baseline | pass | J sampler |
| Placement legal, signoff placement | pass | pass | pass | pass | pass | B signoff_start, signoff_baseline; J signoff_layout |
| Routing clean, signoff routing (router markers) | pass | pass | pass, 0 | pass | pass | B signoff_start, signoff_baseline; J signoff_layout |
| LVS, signoff lvs | pass | pass | pass | pass | pass | B signoff_start, signoff_baseline; J signoff_decks |
| Logic equal to synthesis, signoff equiv | not run | not run | pass | pass | pass | B signoff_start, signoff_baseline; J signoff_layout |
| Frozen against the start, signoff frozen | not run | not run | pass | pass | pass | B signoff_start, signoff_baseline; J signoff_layout |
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

- Density, scripts/density_tiles.py (windows out of limits): 156 against 0
- Single-cut signal vias: 29693 against at most 28775

Jobs that exited non-zero or did not start (a sign-off run exits 1 when a check fails):

- job signoff_decks failed, see /var/cache/lihir/release3/build/judge/pktbuf/signoff_decks.log
- job tiles failed, see /var/cache/lihir/release3/build/judge/pktbuf/tiles.log
