# CI time

`bash .ci/run` had taken 30 min 3 s on commit 5da3f8f. Every run below is
`bash .ci/run` in a fresh clone, under a machine-wide lock that allows three top-level builds at a time, of the branch on the 15-core build machine,
timed from the moment the run held its slot, with the one-minute load average sampled every
30 s. The machine was shared, so the load includes other engineers' builds and place and
route.

## Where the time went

The top-level bench of commit e149345, built alone with 12 jobs:

```
- Verilator: Built from 15.757 MB sources in 63 modules, into 87.306 MB in 112 C++ files
- Verilator: Walltime 86.964 s (elab=0.818, cvt=81.633, bld=0.000)
809.78 s wall, 3428.71 s user
```

Of the 87 MB, 80 MB were the coroutines of the scenarios' initial blocks, up to 55,209 lines
in one function, and the largest file took 397 s to compile. Verilator inlines a task that
touches module state into every caller, and the register accesses of the scenarios carried
the whole host protocol (2,010 copies of `send_frame`, 1,041 of `transact`, 909 of
`open_session`) and the backdoor path (893 copies of `backdoor_try`). `no_inline_task` is
refused on such a task (`IMPURE`). CI built this bench twice side by side, once for the
testbench and once in the copy of planted fault 8.

## Fixes

- The host model puts every frame on the line from one process and runs every session open
  and request from another. tb_top runs every register access from one access process. The
  C++ fell to 33 MB.
- The first version of these processes made the bench five times slower. Each caller waited
  with `wait (done == serial)` on its own serial number, and every inlined copy became a
  trigger of its own, 1,290 in all, which the simulator evaluates at every step
  (`perf`: 75 % of `watchdog_trip` in the trigger scheduler). The callers now wait on the
  done count's changes, and the bench has 98 triggers against 168 before.
- The C++ is compiled at -O1.
- Verilator runs in the repository root on relative paths, so a copy of the repository
  gives the same C++ wherever its sources agree. The planted-fault copy takes over every
  object and precompiled header whose inputs are the same (`tb/reuse_objects.py`), and the
  top-level build holds a lock that the planted-fault runner also takes, so the original
  bench is built once. Run 3 still compiled all 80 files in the copy, because the check of
  an object's date against its dependency list refused the precompiled headers, whose list
  GCC writes after them. Commit 289aecd compares each object with its own inputs instead,
  and 79 of 80 are then taken over.
- A unit row of the planted-fault table runs its bench with `PLANTS=none`, and the delays
  unit no longer builds its four plants again in the copy.

| Top-level bench | Commit e149345 | This branch |
|---|---|---|
| C++ generated | 87.3 MB in 112 files | 28.8 MB in 73 files |
| Verilator's own run | 87 s | 39 s |
| Compile, CPU time | 3,429 s at -O2 | 560 s at -O1 (890 s at -O2) |
| Full builds per CI | 2 | 1, and 1 file in the row 8 copy |
| Triggers | 168 | 98 |
| `watchdog_trip`, CPU time | 13.3 s | 14.3 s |
| `template_rewrite_takes_effect`, CPU time | 19.4 s | 19.1 s |

The bench times were taken one after the other on the loaded machine.

## Runs

| Run | Commit | Time | Load average, mean and peak | Testbenches |
|---|---|---|---|---|
| before | 5da3f8f | 30 min 3 s | not recorded | `9091 passed, 0 failed` |
| 1 | 5e4b51d (-O2) | 23 min 5 s | 47, peak 70 | `10525 passed, 4 failed` |
| 2 | 51a8864 | 29 min 25 s | 52, peak 85 | `10501 passed, 5 failed` |
| 3 | 51a8864 | 13 min 40 s | 25, peak 45 | `10550 passed, 3 failed` |
| 4 | f6833c0 | 20 min 38 s | 67, peak 96 | `10525 passed, 4 failed` |
| 5 | a961adb | 19 min 40 s | 54, peak 74 | `10550 passed, 3 failed` |

In run 1 `unit_modes` hit the 15-minute limit of one run. Run 2 waited 14 minutes for a
slot, and its time is taken from its first build file to its log's end. It ran while the
machine was loaded far beyond its cores, and `unit_modes` and `unit_sequencer` hit the
limit, both still building their benches. In run 3 the top-level bench was built 5 min 12 s
after the start, synthesis and packing ended at 9 min 39 s, and the last unit directory
(`unit_modes`, 611 s) at 10 min 11 s. The runs of one CI took 4,870 s of CPU time in all,
`unit_modes` alone 897 s.

Run 4 had the fixed takeover, and its row 8 copy compiled one file:

```
reuse_objects: 79 of 80 objects and headers taken over from .../run4/build/tb/top
```

It ran beside other engineers' place and route, and `unit_modes` ran into the limit again
after 851 s of CPU time. That unit needs about 900 s of CPU time and built two benches at a
time with two jobs each. Commit a961adb builds three at a time, and the directory alone
then took 213 s at a load average of 45.

Run 5, on commit a961adb, ran at a mean load average of 54. `unit_modes` passed in 826 s
(877 s of CPU time), still close to the limit at that load. The top-level bench was built
8 min 22 s after the start and synthesis and packing ended at 14 min 23 s, and the row 8
copy again compiled one file.

The planted faults closed with `mutants: 8 passed, 0 failed` in every run. The failures
are the same three in runs 1, 3, 4 and 5, beside the time limits of `unit_modes` in runs 1, 2
and 4 and of `unit_sequencer` in run 2:

```
top_bringup_delay_refusals               73 passed, 1 failed (exit 1, 25 s, 15 s CPU)
top_reset_sdram_lock                     73 passed, 2 failed (exit 1, 29 s, 25 s CPU)
```

`make -C tb ci` on commit e149345 itself, run in a clone beside these, failed the same
three checks and two more, `unit_modes` at the time limit and `sdram_reset_host_requests`
with `SDRAM VIOLATION: command hold 0.251 ns < 0.800 ns` when PLL_C drops after 100 written
words. Every other run closed with the same count as on this branch. On this branch the
reply to that scenario's first 256-word write comes 8 ns later, its drop lands 312 ns later
and the scenario passes, so the case behind the violation is hidden and not fixed.

## Run on the release commit

`bash .ci/run` on a clean clone of commit 0b4d8fe, which follows the release run of commit
1397e0c, took 10 min 11 s with the load average sampled every 30 s (mean 19.5, peak 36.6,
its own jobs included). The only other work on the machine was two place-and-route runs of
another branch. It passed: testbenches `11454 passed, 0 failed`, model, flow and tool tests
203 passed, planted faults `8 passed, 0 failed`.

## Run on the repaired release

`bash .ci/run` on a clean clone of commit b1d2f0a, which carries the RTL of release run B
of 2026-12-22 and its new scenarios, took 5 min 20 s. The only other work on the machine
was the last minutes of that release run's full-rate-host simulation on one core, and the
load average had fallen to 0.03 by its end. It passed: testbenches `12128 passed, 0
failed`, model, flow and tool tests 216 passed, hold self-test 23 passed, flash-image
check 10 passed with its seven bad images failing, planted faults `8 passed, 0 failed`
(row 4 listed as equivalent).
