# Judging of pktbuf

Written by scripts/judge.tcl (`make pktbuf-judge`). The finished layout of `make pktbuf-finish` was judged against the routed start and the baseline of `make pktbuf-baseline`, each check in a fresh process. The judge took 2146 s on 4 cores. 2 bars failed.

| Bar | Start | Baseline | Final | Requirement | Result | Runs |
|---|---|---|---|---|---|---|
| Antenna, signoff check_antennas (nets) | 0 | 0 | 0 | 0 | pass | B signoff_start, signoff_baseline; J signoff_layout |
| Antenna, strict kit deck (markers) | 58 | 58 | 0 (0 not at the start) | 0, no set is listed | pass | B antenna_start, antenna_baseline; J antenna_final |
| Density, signoff drc with the kit's density rules (rules failing) | 8 | 6 | 0 | 0 | pass | B signoff_start, signoff_baseline; J signoff_decks |
| Density, scripts/density_tiles.py (windows out of limits) | 1037 | 594 | 183 | 0 | FAIL | B tiles_start, tiles_baseline; J tiles_final |
| Single-cut signal vias | 213246 | 57550 | 30429 | at most 28775 | FAIL | B count; J final_vias |
| Timing, setup WNS, slow (ns, fill extracted) | 0.1922 | 0.117 | 0.1927 | at least 0.1892 (tolerance 0.003000, met at the start) | pass | J time_start, time_baseline, time_final, run_set |
| Timing, setup TNS, slow (ns, fill extracted) | 0.0 | 0.0 | 0.0 | at least 0.0000 (tolerance 0.030000, met at the start) | pass | J time_start, time_baseline, time_final, run_set |
| Timing, hold WNS, fast (ns, fill extracted) | 0.0204 | 0.0186 | 0.0201 | at least 0.0174 (tolerance 0.003000, met at the start) | pass | J time_start, time_baseline, time_final, run_set |
| Timing, hold TNS, fast (ns, fill extracted) | 0.0 | 0.0 | 0.0 | at least 0.0000 (tolerance 0.030000, met at the start) | pass | J time_start, time_baseline, time_final, run_set |
| Sign-off timing checks that passed at the start (items) | 79 | - | 79 pass | all 79 pass | pass | B signoff_start; J signoff_layout |
| Short CA, Metal1 (um2) | - | 25255.1883 | 25244.8191 (pass, difference -14.8455 to -5.9443) | final <= baseline | pass | J sampler |
| Short CA, Metal2 (um2) | - | 24163.3445 | 23896.0888 (pass, difference -278.7295 to -255.8408) | final <= baseline | pass | J sampler |
| Short CA, Metal3 (um2) | - | 57821.1247 | 56786.8241 (pass, difference -1046.1373 to -1022.5132) | final <= baseline | pass | J sampler |
| Short CA, Metal4 (um2) | - | 6927.9916 | 6730.1493 (pass, difference -201.6279 to -194.0832) | final <= baseline | pass | J sampler |
| Short CA, Metal5 (um2) | - | 69163.1064 | 68975.0092 (pass, difference -191.8826 to -184.3345) | final <= baseline | pass | J sampler |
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
| setup_wns_slow | 0.1922 | 0.1922 | 0.1938 |
| setup_tns_slow | 0.0000 | 0.0000 | 0.0 |
| hold_wns_fast | 0.0204 | 0.0203 | 0.0203 |
| hold_tns_fast | 0.0000 | 0.0000 | 0.0 |

## Timing tolerance of the run's rerouted nets

The finishing run sent 6 nets to the router (`rerouted_nets.txt`): `net13142`, `net13143`, `net13278`, `net13443`, `net13481`, `net14115`. Each run rerouted exactly these nets on the start with the router's seed, every other net held, and was timed as the finished layout. The tolerance of each figure is max(S - m + 3.869751 s, floor), where 3.869751 is t(0.9975, 9) = 3.689662 times sqrt(1 + 1/10).

| Run | Seed | Failed seeds | Nets | Setup WNS slow | Setup TNS slow | Hold WNS fast | Hold TNS fast |
|---|---|---|---|---|---|---|---|
| 1 | 1 | - | 6 | 0.1924 | 0.0000 | 0.0204 | 0.0000 |
| 2 | 2 | - | 6 | 0.1924 | 0.0000 | 0.0204 | 0.0000 |
| 3 | 3 | - | 6 | 0.1924 | 0.0000 | 0.0204 | 0.0000 |
| 4 | 4 | - | 6 | 0.1924 | 0.0000 | 0.0204 | 0.0000 |
| 5 | 5 | - | 6 | 0.1924 | 0.0000 | 0.0204 | 0.0000 |
| 6 | 6 | - | 6 | 0.1924 | 0.0000 | 0.0204 | 0.0000 |
| 7 | 7 | - | 6 | 0.1924 | 0.0000 | 0.0204 | 0.0000 |
| 8 | 8 | - | 6 | 0.1924 | 0.0000 | 0.0204 | 0.0000 |
| 9 | 9 | - | 6 | 0.1924 | 0.0000 | 0.0204 | 0.0000 |
| 10 | 10 | - | 6 | 0.1924 | 0.0000 | 0.0204 | 0.0000 |
| Start | | | | 0.1922 | 0.0000 | 0.0204 | 0.0000 |
| Mean m | | | | 0.192400 | 0.000000 | 0.020400 | 0.000000 |
| Bound m - t s sqrt(1.1) | | | | 0.192400 | 0.000000 | 0.020400 | 0.000000 |
| Sample deviation s | | | | 0.000000 | 0.000000 | 0.000000 | 0.000000 |
| Tolerance | | | | 0.003000 | 0.030000 | 0.003000 | 0.030000 |

Figures in ns, from `build/judge/pktbuf/run_set/tolerance.tsv`.

Failed bars:

- Density, scripts/density_tiles.py (windows out of limits): 183 against 0
- Single-cut signal vias: 30429 against at most 28775

Jobs that exited non-zero or did not start (a sign-off run exits 1 when a check fails):

- job tiles failed, see build/judge/pktbuf/tiles.log
