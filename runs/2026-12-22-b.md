# Run B of 2026-12-22: make full on commit a0f035a

`make full` on a clean clone of commit a0f035a with an empty build folder, to see where
the receive parser's end-of-frame clear (DR-25, first form) leaves the full design before
the release run. The run took 22 min 14 s beside a CI run and an out-of-context run of
`host_proto`. Placement picture of seed 2: `2026-12-22-b-placement.png`.

Commit a0f035a changes only `host_rx` from release 1.2.1 (commit e9a6fcc): every flag of
a frame, the byte window, udp_left and data_words are cleared at the end marker and at a
FIFO clear instead of at the next frame's first byte.

| Seed | clk_dp | clk_host | clk_sdram | clk_rx | clk_osc | clk_ref | Setup | Hold |
|---|---|---|---|---|---|---|---|---|
| target | 100.00 | 125.00 | 133.33 | 125.00 | 25.00 | 50.00 | | |
| 2 (committed) | 115.06 (+1.309) | 132.05 (+0.427) | 152.28 (+0.933) | 194.55 | 367.92 | 735.29 | PASS | PASS (0.155) |
| 3 | 117.00 (+1.453) | 141.86 (+0.951) | 161.29 (+1.300) | 202.39 | 377.07 | 735.29 | PASS | PASS (0.166) |
| 4 | 119.05 (+1.600) | 133.46 (+0.507) | 145.01 (+0.604) | 203.13 | 387.00 | 735.29 | PASS | PASS (0.166) |
| 5 | 115.15 (+1.316) | 132.86 (+0.473) | 144.20 (+0.565) | 191.98 | 380.66 | 735.29 | PASS | PASS (0.162) |
| golden, seed 2 | 106.38 (+0.600) | 128.53 (+0.220) | 144.24 (+0.567) | 204.46 | 369.69 | 735.29 | PASS | PASS (0.166) |

```
full: PASS
crossings: PASS
SDRAM clock 180 degrees from the sdram_clk ODDRX1F, read capture on the falling edge of 16 DQ cells, CAPTURE_CYCLES 5: 4.5 cycles after READ
flash check: 10 passed, 0 failed
```

Every seed and the golden image meet every clock in setup and hold, and every check of
`make full` passed. Seed 2 uses 29,074 LUT4 and 36,712 flip-flops. The routed I/O
margins are those of release run B to the last digit.

The same RTL timed out of context missed 166.67 MHz on clk_host on all four seeds
(157.04 to 165.02 MHz, `2026-12-22-ooc-b.md`), so the clear was cut down to the one-bit
flags and three clk_host paths were shortened before the release run. This layout was
not used further.
