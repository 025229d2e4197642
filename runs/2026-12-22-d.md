# Run D of 2026-12-22: make full with the RTL of commit e1e91f8

`make full` in the development tree, on the shared machine beside out-of-context runs,
with the RTL files of commit e1e91f8: the RTL of run C (`2026-12-22-c.md`, commit
7ab8c6b) with the encoders on a clk_host reset copy of their own. The run took
13 min 27 s. Placement picture of seed 2: `2026-12-22-d-placement.png`.

| Seed | clk_dp | clk_host | clk_sdram | clk_rx | clk_osc | clk_ref | Setup | Hold |
|---|---|---|---|---|---|---|---|---|
| target | 100.00 | 125.00 | 133.33 | 125.00 | 25.00 | 50.00 | | |
| 2 (committed) | 112.57 (+1.117) | 131.04 (+0.369) | 150.42 (+0.852) | 194.21 | 386.10 | 735.29 | PASS | PASS (0.166) |
| 3 | 118.72 (+1.577) | 132.17 (+0.434) | 147.91 (+0.739) | 204.21 | 368.73 | 735.29 | PASS | PASS (0.062) |
| 4 | 111.04 (+0.994) | 128.11 (+0.194) | 164.10 (+1.406) | 198.61 | 369.00 | 735.29 | PASS | PASS (0.166) |
| 5 | 110.42 (+0.944) | 136.65 (+0.682) | 152.91 (+0.960) | 190.66 | 368.73 | 735.29 | PASS | PASS (0.155) |
| golden, seed 2 | 112.98 (+1.149) | 135.72 (+0.632) | 156.01 (+1.090) | 205.85 | 366.84 | 735.29 | PASS | PASS (0.166) |

```
check synth passed, golden passed, seeds-report passed, crossings passed, io-figures passed,
io-figures-golden passed, placement passed, images passed, flash-check passed, hold-golden passed
flash check: 10 passed, 0 failed
full: PASS
```

Every seed and the golden image meet every clock in setup and hold, and every check of
`make full` passed. Seed 2 uses 29,119 LUT4 and 36,717 flip-flops, the golden image
29,127 and 36,718. The golden image's clk_host went from 116.97 MHz in run C to
135.72 MHz.

Worst clk_host paths: seeds 2, 3 and 5 end in the flash controller's engine state and
shift register (7.32 to 7.63 ns, six or seven LUTs, no route above 1.2 ns); seed 4 on a
route of 3.08 ns from the synchronized SDRAM reset into the enable of the host request
slice (7.81 ns, three LUTs). The delay unit's MOVE path of run C is no longer the worst
on any seed. The worst hold path is on seed 3, clk_dp, from the sequencer's trim index
into the write address of the engine's trim LUT RAM:

```
clk_dp  clk_dp  fabric  47121  0.000  0.20  0.062  u_sequencer.trim_index_TRELLIS_FF_Q_2 via u_engine.trim_mem.0.1$RAMW_SLICE.C0 -> u_engine.trim_mem.0.1$DPRAM_COMB0.WAD2 (arrival 0.582, hold 0.320)
```

The release run of commit f1c36d6, whose RTL is that of this run, is `2026-12-22-release-e.md`.
