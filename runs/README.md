# Runs

| Run | Commit | Stage reached | WNS clk_pix (ns) | WNS clk_ahb (ns) | TNS (ns) | Hold | Overflow | DRC | Area | Record |
|---|---|---|---|---|---|---|---|---|---|---|
| trial-synth | 82f3f8a | synthesis at LANES 32, 30, 28 | | | | | | | 30,881 cells at LANES 30 | [trial_place.rst](trial_place.rst) |
| trial-place | 6f07f13 | placement and setup repair, slow corner | -0.187 | +1.149 | -0.217 | not run | not routed | not run | core 2,825 x 1,387 um, 51.8% | [trial_place.rst](trial_place.rst) |
| bench | a7a7849 | `signoff --only lock,design,bench,mutants` | | | | | | | 12 of 12 runs pass in 48 s; mutants 25 of 30 (all), 18 of 20 (control) | this table |
| mutants | 73b56a5 | `signoff --only lock,design,bench,mutants` | | | | | | | 12 of 12 runs pass; mutants 26 of 30 (all), 18 of 20 (control) | this table |
| first-full-pass | 8caca8b (stages), 7e3dae0 (final, sign-off) | detailed route, GDS, whole `signoff run` in func, func_off and shift at slow, typical and fast | -1.810 (func, slow) | met | -258.8 (func, slow) | -0.131 worst | none | 0 (kit deck), 6 router violations | 44,824 cells, 51.7%, die 2,918 x 1,459 um | [first_full_pass.rst](first_full_pass.rst) |
| second-pass | 01cadf3 (stages to detailed route), 97adc69 (ECO round 1), b727923 and after (round 2 variants) | two-round ECO variants, GDS, three whole `signoff run --record` | -0.225 (func, slow, round 1) | met | -0.647 (func, slow) | +0.026 worst | none | 0 router violations; TM1.b 3, 4 TopMetal1 spacing | 45,351 cells, 51.85% | [second_pass.rst](second_pass.rst) |
| third-pass | d55bbe9 (synthesis to grid), 1ddf48a (placement to detailed route), a015e56 and ccd2b31 (two ECO rounds), the recording commit | six runs to global route (3a to 3f); run 3f to GDS and a whole `signoff run --record` | -0.083 (func, slow) | met | -0.210 (func, slow) | met | none | 0 (kit deck), router clean; 1 antenna net | 44,966 cells, 51.38% | [third_pass.rst](third_pass.rst) |
| fourth-pass, release run 4 | a185871 (synthesis to global route), 32e3005 (detailed route, ECO, GDS), f740f8e (`make release`) | GDS, whole `signoff run --record`, own checks, views and their check, `signoff run --release` | +0.152 (func, slow) | met | 0 | +0.052 worst | none | 0 (kit deck), router clean, 0 antenna nets | 45,456 cells, 51.43%, die 2,925.72 x 1,462.86 um | [fourth_pass.rst](fourth_pass.rst) |
| fifth-pass, release run 5 | a14a0ce to 78cdad0 (global route to GDS), 78cdad0 (`make release`) | GDS, whole `signoff run --record`, own checks with the stricter antenna report, views and their check, `signoff run --release` | +0.153 (func, slow) | met | 0 | +0.050 worst | none | 0 (kit deck), router clean, 0 antenna nets; stricter deck 0 gates above 220 | 46,871 cells, 51.63%, die 2,925.72 x 1,462.86 um | [fifth_pass.rst](fifth_pass.rst) |
| sixth-pass, run 6a | 8cb54e9 (every stage, from an empty build folder) | GDS, whole `signoff run --record`, own checks; stopped in the view check | +0.164 (func, slow) | met | 0 | +0.050 worst | none | 0 (kit deck), router clean; 1 antenna net (200.37), SIGNOFF FAIL on antenna | 46,881 cells, 51.63% | [sixth_pass.rst](sixth_pass.rst) |
| sixth-pass, release run 6 | a921593 (every stage and `make release`, from an empty build folder) | GDS, whole `signoff run --record`, own checks, views and their check, `signoff run --release` | +0.163 (func, slow) | met | 0 | +0.050 worst | none | 0 (kit deck), router clean, 0 antenna nets; stricter deck 0 gates above 220 | 46,883 cells, 51.63%, die 2,925.72 x 1,462.86 um | [sixth_pass.rst](sixth_pass.rst) |
| revision-2, trials a to f | 990c665 to b61c158, on release run 6's database | the change's stage: patch, placement on fill, routing of the changed nets, GDS; frozen figures by `signoff --only frozen` | +0.130 to +0.163 (func, slow, own extraction) | met | 0 | +0.050 worst | none | router clean in every trial; 1 to 3 antenna nets in trials b and c, repaired | 46 cells added, 0 moved; 152, 171, 164, none, 123 and 113 nets rerouted | [revision_2.rst](revision_2.rst) |
| revision-2, trial f sign-off | b61c158 | whole `signoff run` of `wrasse_pmv_eco1`, stopped in DRC | +0.163 | met | 0 | +0.050 worst | none | equiv, rtl and gatesim FAIL on the STATUS write decode | 46 cells added, 113 nets rerouted | [revision_2.rst](revision_2.rst) |
| revision-2, trial g, release 1.3 | eca3021 | the change, GDS, whole `signoff run --record` of `wrasse_pmv_eco1`, own checks, views and their check, `signoff run --release` | +0.163 (func, slow) | met | 0 | +0.050 worst | none | 0 (kit deck), router clean, 0 antenna nets; SIGNOFF PASS 30 groups, release bars 31 | 46 cells added, 0 moved, 112 nets rerouted, 51.66% | [revision_2.rst](revision_2.rst) |
| release run 7 | 0cd96db (every stage of both revisions and `make release`, from an empty build folder in a clean clone) | release 1.2 and the change to GDS, whole `signoff run --record` of `wrasse_pmv` and `wrasse_pmv_eco1` side by side, own checks, views and their checks of both, `signoff run --release` of both | +0.163 (func, slow) | met | 0 | +0.050 worst | none | 0 (kit deck), router clean, 0 antenna nets; SIGNOFF PASS 28 and 29 groups (lock not applicable in the clone's folder), release bars 29 and 30, record 20 of 20 each | both databases equal to release run 6 and trial g byte for byte | [revision_2.rst](revision_2.rst) |
| run 7b | 0cd96db, in a checkout beside the lock, on a copy of run 7's build | whole `make signoff` of both revisions (the change's difference, stage and final database redone by date, to the same bytes) | +0.163 (func, slow) | met | 0 | +0.050 worst | none | SIGNOFF PASS 30 and 31 groups, lock and record 20 of 20 included; own checks of both pass | as run 7 | [revision_2.rst](revision_2.rst) |
| run 8, 32 lanes | a4fb01a (synthesis to the second ECO round, from an empty build folder), 197e01b (SRAM lead stage, final database, `make signoff --record` with the views) | GDS, whole `signoff run --record`, own checks, views and their check | +0.155 (func, slow) | met | 0 | +0.047 worst | none | 0 (kit deck), router clean, 0 antenna nets; stricter deck 0 gates flagged; SIGNOFF PASS 29 groups, lock included | 47,933 cells, 51.80%, die 2,933.28 x 1,466.64 um | [lanes_32.rst](lanes_32.rst) |
| change 2, first form | 7aa74d9 (netlist difference and the change on run 8's final database), 7764177 (`make signoff-eco --record` with the change's views) | the change, GDS, whole `signoff run --record` of `wrasse_pmv_eco2`, own checks, views and their check | +0.155 (func, slow) | met | 0 | +0.047 worst | none | 0 (kit deck), router clean, 0 antenna nets; stricter deck 0 gates flagged; SIGNOFF PASS 30 groups, lock and frozen included | 2 cells added, 0 moved, 5 nets rerouted; 51.80% | [overrun_reset.rst](overrun_reset.rst) |
| change 2, first form, release bars | 9181104 | `signoff run --release` of `wrasse_pmv_eco2` on the first form's database; replaced before hand-off | +0.155 (func, slow) | met | 0 | +0.047 worst | none | SIGNOFF PASS 31 groups, record 20 of 20 | as the first form | [overrun_reset.rst](overrun_reset.rst) |
| change 2 | 00834f2 (the change on run 8's final database and `make signoff-eco --record` with the change's views) | the change, GDS, whole `signoff run --record` of `wrasse_pmv_eco2`, own checks, views and their check | +0.155 (func, slow) | met | 0 | +0.047 worst | none | 0 (kit deck), router clean, 0 antenna nets; stricter deck 0 gates flagged; SIGNOFF PASS 30 groups, lock and frozen included | 1 cell added, 0 moved, 3 nets rerouted; 51.80% | [overrun_reset.rst](overrun_reset.rst) |
| change 2, release 1.4 | dd162ac | `signoff run --release` of `wrasse_pmv_eco2` on change 2's database | +0.155 (func, slow) | met | 0 | +0.047 worst | none | SIGNOFF PASS 31 groups, record 20 of 20 | as change 2 | [overrun_reset.rst](overrun_reset.rst), [release_1.4.rst](release_1.4.rst) |
