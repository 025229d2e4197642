# Release run A of 2026-12-22: commit d4444fb, stopped after the coverage failure

`make release RELEASE_JOBS=3` on a clean clone of commit d4444fb with an empty build
folder. Commit d4444fb has the RTL of `2026-12-22-a.md` and the SDRAM clock-phase and
capture-cycle read-back of `flow/io_figures.py`. The run was stopped once every check but
`make full-rate-host` had ended, because the coverage check had failed on a testbench
expectation that the next commits change.

| Release check | Outcome | Time |
|---|---|---|
| `make xcheck` | passed, 42 passed, no unknown control output after reset | 293 s |
| `make model` | passed | 313 s |
| `make host-tool` | passed, planted DQ window failed its edge check | 415 s |
| `make write-reply-planted` | passed, the upload scenario failed on release 1.1's reply rule | 639 s |
| `make netlist-smoke` | passed, 200 passed | 869 s |
| `make coverage` | FAILED, `top_watchdog_trip` 50 passed, 8 failed | 980 s |
| `make full-rate` | passed, 8,457 passed, worst prefetch lead 40.111 µs | 993 s |
| `make full` | passed, every seed and the golden image | 1,497 s |
| `make full-rate-host` | stopped before its end | |

`make full` gave the figures of run A to the last digit (seed 2 clk_dp 114.04, clk_host
133.76, clk_sdram 160.36 MHz, worst seed 5 clk_host +0.026 ns, golden clk_host +0.267 ns,
hold 0.062 ns on seed 2), since the only RTL difference is an attribute. The routed I/O
check now prints the settings it read from the design:

```
SDRAM clock 180 degrees from the sdram_clk ODDRX1F, read capture on the falling edge of
16 DQ cells, CAPTURE_CYCLES 5: 4.5 cycles after READ
```

`watchdog_trip` expected the pins safe until the reply to the WATCHDOG_TIMEOUT = 0 write,
which comes microseconds after the trip has cleared. With the sequencer's resend after a
force, the control frames of the next event leave in that gap, and the scenario reported
them as "control frame while the outputs are forced safe" on all four connectors. The
scenario now expects safe pins until `watchdog_tripped` falls and checks that every
connector sends the event again after the clear. It passes on the repaired RTL and fails
its new check on commit cc825b8. The release run of the corrected bench is
`2026-12-22-release-b.md`.
