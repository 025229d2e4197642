# Trim sets at the top level: three disagreements with the interface note

The trim scenarios of `tb/top/trim.svh` were first run on the trim RTL of commit cf35f64,
merged with the model and the interface note of commit 008b76e. The bench was built with
`make -C tb TOP_BUILD_JOBS=3`, and the eight scenarios and the two planted runs ran three
at a time through their `tb/Makefile` targets. Each takes about a minute of wall time on
the shared machine. The RTL was written against the interface note as it stood before
commit ccc7a65, which changed when TRIM_STATUS follows a flip and what a restart at
entry 0 takes. Every failure below comes from one of the three rules that commit changed.
No frame failed in a case that those rules do not decide.

## Failures and their causes

TRIM_STATUS follows the flip at the preparation of entry 0 instead of at that entry's
first window ("Trim sets": "TRIM_STATUS reports the set and enable of the last window
that started, not of the last preparation"). In `trim_range_limits` the flip to set 1 is
written with events 1 and 2 prepared. Once window 2 has ended, event 3 of pass 0 waits for
its trigger and entry 0 of pass 1 has been prepared, and TRIM_STATUS must still read 2:

```
[355748000] FAIL: after event 2: TRIM_STATUS 3, expected 2
[415677000] FAIL: after event 3: TRIM_STATUS 3, expected 2
```

The first preparation after a clk_dp reset, or after a start written while STATUS running
reads 1, uses the kept set even at entry 0 (`hold_taken` in `event_sequencer`). The note
says that entry 0 always takes the request. In `trim_reset_mid_pass` the flip to set 1 is
written with entry 0 of pass 1 (event 4) already prepared on set 0, and a dp_reset cuts
window 3. Event 4 is prepared again and must play set 1, but plays set 0, and event 5,
which set 1 rejects, then fires with its delays:

```
[452360000] FAIL connector A: window of event 4, 789 frames differ
[452380000] FAIL connector A: event 5 payload 01be0000100900000005ffff, expected 1cb100001009000000050000
[474929000] FAIL connector A: enabled frame in silent event 5
```

The same rule fails `trim_flip_during_reset` (a flip to set 0 written while rst_dp is
high in window 7, and event 8 at entry 0 plays set 1) and `trim_stop_start` (run cleared
and set again 10 µs into window 3, and event 4 plays set 0).

The set kept through a reset is the one taken at the last preparation, not the set of the
pass in progress. In `trim_flip_reset_at_pass_end` a dp_reset falls after entry 0 of pass
1 has been prepared on set 1 and before event 3 of pass 0 has fired. Event 3 is prepared
again with set 1, so pass 0 ends on the other set, which is the trim set model's
variant 5:

```
[399229000] FAIL: dp_reset: entry 3 of pass 0 prepared again: TRIM_STATUS 3, expected 2
[437400000] FAIL connector A: window of event 3, 537 frames differ
```

The fix belongs in `event_sequencer`: a TRIM_STATUS register that takes the set of each
window at its fire and is kept outside the reset, preparations after a reset that read it
except at entry 0, and entry 0 that always takes the request. It is not made here.

## Results on commit cf35f64

| Run | Result | Cause of the failures |
|---|---|---|
| `trim_range_limits` | 101 passed, 2 failed | TRIM_STATUS at the preparation |
| `trim_flip_pass` | 320 passed, 8 failed | TRIM_STATUS at the preparation |
| `trim_host_rule` | 138 passed, 1 failed | TRIM_STATUS at the preparation |
| `trim_reset_mid_pass` | 237 passed, 56 failed | entry 0 after a reset, and the cascade of event 5 |
| `trim_flip_during_reset` | 315 passed, 50 failed | entry 0 after a reset |
| `trim_stop_start` | 174 passed, 29 failed | entry 0 after a restart |
| `trim_flip_reset_at_pass_end` | 200 passed, 18 failed | the set kept through the reset |
| `trim_disabled_first_release` | 115 passed, 0 failed | |
| `trim_enable_planted` | failed on its frames, as it must | |
| `trim_request_planted` | failed on its frames, as it must | |

Every window of `trim_range_limits` matched the model on all 32 channels, including the
delay words 0 and 86,015 of entry 0 and the two silent events at +2,049 and -2,049. The
planted runs prove nothing on this RTL, because the scenarios they change fail already.
They must be run again once the scenarios pass.

## Whole testbench

`make -C tb ci`, run with the same targets three at a time on commit f80e645 (the trim
RTL of cf35f64 and the scenarios above), ended with `8729 passed, 164 failed` in 13 min
21 s. The 164 failures are exactly those of the seven trim scenarios in the table. Every
other top-level scenario, unit bench and planted run passed.

## Second run, on the sequencer brought to the settled rules

The RTL of commit e13b5ff (merged here as c8cfa5f) takes TRIM_STATUS at the trigger that
starts a window, keeps it through the reset and lets entry 0 take the request. The same
ten runs, three at a time, took 2 min:

| Run | Result |
|---|---|
| `trim_range_limits` | 103 passed, 0 failed |
| `trim_flip_pass` | 328 passed, 0 failed |
| `trim_flip_during_reset` | 365 passed, 0 failed |
| `trim_flip_reset_at_pass_end` | 218 passed, 0 failed |
| `trim_host_rule` | 173 passed, 0 failed |
| `trim_disabled_first_release` | 115 passed, 0 failed |
| `trim_reset_mid_pass` | 288 passed, 5 failed |
| `trim_stop_start` | 174 passed, 29 failed |
| `trim_enable_planted` | failed on its frames, as it must |
| `trim_request_planted` | failed on its frames, as it must |

Both remaining failures were the bench's. `trim_reset_mid_pass` cut window 5, but once
entry 0 has taken set 1, entry 1 is a silent event, and the checker cannot follow a silent
window that a reset cuts:

```
[511427000] FAIL connector A: control frame of event 6 3714 cycles after the silent event's trigger
[1921686000] FAIL: reference loss: 11 events complete, 10 expected
```

The second reset now cuts window 6 (entry 2), and entry 3 resumes. `trim_stop_start`
expected event 4 (entry 0) to be prepared again after run was cleared and set 10 µs into
window 3. The configuration copy is held while a window plays, so clk_dp never sees the
stop, and event 4 plays the preparation it had, on set 0. The scenario now expects that.
Neither change has been run yet, because the bench takes about 30 minutes to build on the
shared machine.

