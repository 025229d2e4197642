# Release run D of 2026-12-22: the release run of commit cf475cf

`make release RELEASE_JOBS=3` on a clean clone of commit cf475cf with an empty build
folder, on the shared build machine, 1,349 s in all. Commit cf475cf has the RTL of commit
a0f035a (the receive parser's flags, header byte ranges and byte window cleared at the
end marker and at a FIFO clear, DR-25) and the testbench cases of that repair. Placement
picture of seed 2: `2026-12-22-release-d-placement.png`.

| Seed | clk_dp | clk_host | clk_sdram | clk_rx | clk_osc | clk_ref | Setup | Hold |
|---|---|---|---|---|---|---|---|---|
| target | 100.00 | 125.00 | 133.33 | 125.00 | 25.00 | 50.00 | | |
| 2 (committed) | 115.06 (+1.309) | 132.05 (+0.427) | 152.28 (+0.933) | 194.55 | 367.92 | 735.29 | PASS | PASS (0.155) |
| 3 | 117.00 (+1.453) | 141.86 (+0.951) | 161.29 (+1.300) | 202.39 | 377.07 | 735.29 | PASS | PASS (0.166) |
| 4 | 119.05 (+1.600) | 133.46 (+0.507) | 145.01 (+0.604) | 203.13 | 387.00 | 735.29 | PASS | PASS (0.166) |
| 5 | 115.15 (+1.316) | 132.86 (+0.473) | 144.20 (+0.565) | 191.98 | 380.66 | 735.29 | PASS | PASS (0.162) |
| golden, seed 2 | 106.38 (+0.600) | 128.53 (+0.220) | 144.24 (+0.567) | 204.46 | 369.69 | | PASS | PASS (0.166) |

Place and route gave the figures of run B of 2026-12-22 (`2026-12-22-b.md`, `make full`
on a0f035a) to the last digit, as the RTL and the flow settings are the same. Every seed
and the golden image meet every clock in setup and hold, and nextpnr's logs list no hold
violation. The worst hold path is on seed 2:

```
clk_dp  clk_dp  fabric  47121  0.000  0.20  0.155  g_replica[7].u_replica.read_addr_TRELLIS_FF_Q_4 -> g_replica[7].u_replica.g_pair[0].g_slot[1].memory.0.0.ADB9 (arrival 0.448, hold 0.093)
```

The crossing check passed on seed 2 with its 81 rows. The routed I/O check read the
SDRAM settings from the routed designs of seed 2 and of the golden image and found them
equal to the budget's:

```
SDRAM clock 180 degrees from the sdram_clk ODDRX1F, read capture on the falling edge of
16 DQ cells, CAPTURE_CYCLES 5: 4.5 cycles after READ
```

The budgets, the same on both images, are those of release run B to the last digit:
SDRAM commands +1.302/+2.494 ns, first write word +1.163/+2.494, read capture
+0.500/+0.716, RGMII receive rising-edge bit +0.497/+0.235, and the two listed short
budgets, RGMII transmit -0.141/-0.142 and the receive falling-edge bit -0.003/-0.265.
Both bitstreams and the flash image were packed, and the flash check passed:

```
ok    golden pattern at 0x200000: preamble at 0x20001D, LFE5U-85F, 13294 frames and their CRC read, DONE at 0x30DFBD, ends in sector 48
ok    jump to 0x200000, golden pattern at 0x200000
flash check: 10 passed, 0 failed
```

Seed 2 uses 29,074 LUT4 (34.8%) and 36,712 flip-flops (43.9%), 101 of 208 DP16KD, 116 of
156 MULT18X18D and 176 I/O; the golden image 29,100 LUT4 and 36,713 flip-flops.

| Release check | Outcome | Time |
|---|---|---|
| `make xcheck` | passed, 42 passed, 19 control pins without an unknown sample after reset | 100 s |
| `make host-tool` | passed, full session 43 passed, planted DQ window failed its edge check | 168 s |
| `make model` | passed, every model and broken variant as expected | 196 s |
| `make write-reply-planted` | passed, the upload scenario failed on release 1.1's reply rule | 275 s |
| `make netlist-smoke` | passed, `short` on the flattened netlist, 200 passed | 406 s |
| `make coverage` | passed, 97.7% of 3,257 RTL lines by the top-level testbench alone, all 87 counted top-level runs passing | 583 s |
| `make full-rate` | passed, 2,048 events, 8,457 passed, worst prefetch lead 40.111 µs | 605 s |
| `make full` | passed, every seed and the golden image | 893 s |
| `make full-rate-host` | passed, 3,104 events, 1,600 SDRAM writes over RGMII and no error reply, every event's delays equal to the model, 16,000 passed, uploads 2.554 to 2.575 ms at full load, worst prefetch lead 39.952 µs with host traffic and 40.111 µs without | 1,349 s |

The commits after cf475cf change run records and documents only.
