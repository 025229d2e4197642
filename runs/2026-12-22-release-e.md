# Release run E of 2026-12-22: the release run of commit f1c36d6

`make release` (RELEASE_JOBS=3) on a clean clone of commit f1c36d6 with an empty build
folder, on the shared build machine beside a CI run of the same commit for its first
12 minutes, 1,575 s in all. Commit f1c36d6 has the RTL of commit e1e91f8: the receive
parser's end-of-frame clear (DR-25) from a register, the parser's byte decode and the
SDRAM time-out flag registered, the SDRAM wait count restarted from registered inputs,
the read word count on the registered op flags (commit 7ab8c6b), and the encoders on a
clk_host reset copy of their own (commit e1e91f8). Placement picture of seed 2:
`2026-12-22-release-e-placement.png`.

| Seed | clk_dp | clk_host | clk_sdram | clk_rx | clk_osc | clk_ref | Setup | Hold |
|---|---|---|---|---|---|---|---|---|
| target | 100.00 | 125.00 | 133.33 | 125.00 | 25.00 | 50.00 | | |
| 2 (committed) | 112.57 (+1.117) | 131.04 (+0.369) | 150.42 (+0.852) | 194.21 | 386.10 | 735.29 | PASS | PASS (0.166) |
| 3 | 118.72 (+1.577) | 132.17 (+0.434) | 147.91 (+0.739) | 204.21 | 368.73 | 735.29 | PASS | PASS (0.062) |
| 4 | 111.04 (+0.994) | 128.11 (+0.194) | 164.10 (+1.406) | 198.61 | 369.00 | 735.29 | PASS | PASS (0.166) |
| 5 | 110.42 (+0.944) | 136.65 (+0.682) | 152.91 (+0.960) | 190.66 | 368.73 | 735.29 | PASS | PASS (0.155) |
| golden, seed 2 | 112.98 (+1.149) | 135.72 (+0.632) | 156.01 (+1.090) | 205.85 | 366.84 | 735.29 | PASS | PASS (0.166) |

Place and route gave the figures of run D of 2026-12-22 (`2026-12-22-d.md`) to the last
digit, as the RTL and the flow settings are the same. Every seed and the golden image
meet every clock in setup and hold, and nextpnr's logs list no hold violation on any
of them. The worst hold path is on seed 3:

```
clk_dp  clk_dp  fabric  47121  0.000  0.20  0.062  u_sequencer.trim_index_TRELLIS_FF_Q_2 via u_engine.trim_mem.0.1$RAMW_SLICE.C0 -> u_engine.trim_mem.0.1$DPRAM_COMB0.WAD2 (arrival 0.582, hold 0.320)
```

The crossing check passed on seed 2 with its 81 rows. The routed I/O check read the
SDRAM settings from the routed designs of seed 2 and of the golden image and found them
equal to the budget's:

```
SDRAM clock 180 degrees from the sdram_clk ODDRX1F, read capture on the falling edge of
16 DQ cells, CAPTURE_CYCLES 5: 4.5 cycles after READ
```

The budgets, the same on both images, are those of release run D to the last digit:
SDRAM commands +1.302/+2.494 ns, first write word +1.163/+2.494, read capture
+0.500/+0.716, RGMII receive rising-edge bit +0.497/+0.235, and the two listed short
budgets, RGMII transmit -0.141/-0.142 and the receive falling-edge bit -0.003/-0.265.
Both bitstreams and the flash image were packed, and the flash check passed:

```
ok    golden pattern at 0x200000: preamble at 0x20001D, LFE5U-85F, 13294 frames and their CRC read, DONE at 0x30E90C, ends in sector 48
ok    jump to 0x200000, golden pattern at 0x200000
flash check: 10 passed, 0 failed
```

Seed 2 uses 29,119 LUT4 (34.8%) and 36,717 flip-flops (43.9%), 101 of 208 DP16KD, 116 of
156 MULT18X18D and 176 I/O; the golden image 29,127 LUT4 and 36,718 flip-flops.

| Release check | Outcome | Time |
|---|---|---|
| `make xcheck` | passed, 42 passed, 19 control pins without an unknown sample after reset | 417 s |
| `make host-tool` | passed, full session 44 passed, planted DQ window failed its edge check | 589 s |
| `make model` | passed, every model and broken variant as expected | 679 s |
| `make write-reply-planted` | passed, the upload scenario failed on release 1.1's reply rule | 768 s |
| `make netlist-smoke` | passed, `short` on the flattened netlist, 200 passed | 1,012 s |
| `make full-rate` | passed, 2,048 events, 8,457 passed, worst prefetch lead 40.111 µs | 1,172 s |
| `make coverage` | passed, 97.7% of 3,269 RTL lines by the top-level testbench alone, all 87 counted top-level runs passing | 1,199 s |
| `make full` | passed, every seed and the golden image | 1,575 s |
| `make full-rate-host` | FAILED: the Verilator build stopped on internal compiler errors (cc1plus segmentation faults) while `make full-rate` compiled the same `tb_full_rate` objects in the same folder; no simulation ran | 85 s |

`make release` therefore ended with `full-rate-host: no pass` and exit code 2. This is
the build race of README known issue 13: the two full-rate checks start side by side and
both build `tb_full_rate` into `build/release/full_rate/obj`.

## full-rate-host run again

`make full-rate-host` was run again in the same clone once `make full-rate` had built
its bench, with no other change:

| Check | Outcome | Time |
|---|---|---|
| `make full-rate-host`, run again | passed, 3,104 events, 1,600 SDRAM writes over RGMII and no error reply, every event's delays equal to the model, 16,000 passed, uploads 2.554 to 2.575 ms at full load, worst prefetch lead 39.952 µs with host traffic and 40.111 µs without | 1,337 s, of which the simulation 1,304 s |

```
uploads at full load: 2553.9 to 2574.6 us, 25.45 to 25.66 MB/s
host: 1600 SDRAM write requests, 3619 frames sent, 3616 received, 3 resent, 0 error replies
delays: 3104 events checked on every channel, 0 differ
16000 passed, 0 failed
```

These are the figures of release run D to the last digit. Every release check has
therefore passed on the RTL of commit f1c36d6, `make full-rate-host` at its second run.

The commits after f1c36d6 change run records and documents only.
