# Release run B of 2026-12-22: the release run of commit 38ae907

`make release RELEASE_JOBS=3` on a clean clone of commit 38ae907 with an empty build
folder, on the shared build machine. Commit 38ae907 has the RTL of run A
(`2026-12-22-a.md`) and release run A (`2026-12-22-release-a.md`), the corrected
`watchdog_trip` scenario and the new scenarios and unit cases of the four repairs.
Placement picture of seed 2: `2026-12-22-release-b-placement.png`.

| Seed | clk_dp | clk_host | clk_sdram | clk_rx | clk_osc | clk_ref | Setup | Hold |
|---|---|---|---|---|---|---|---|---|
| target | 100.00 | 125.00 | 133.33 | 125.00 | 25.00 | 50.00 | | |
| 2 (committed) | 114.04 (+1.231) | 133.76 (+0.524) | 160.36 (+1.264) | 206.95 | 336.47 | 735.29 | PASS | PASS (0.062) |
| 3 | 119.22 (+1.612) | 131.11 (+0.373) | 159.64 (+1.236) | 197.94 | 419.64 | 735.29 | PASS | PASS (0.166) |
| 4 | 114.31 (+1.252) | 127.88 (+0.180) | 151.49 (+0.899) | 191.31 | 369.69 | 735.29 | PASS | PASS (0.155) |
| 5 | 106.63 (+0.622) | 125.41 (+0.026) | 152.37 (+0.937) | 193.99 | 371.89 | 735.29 | PASS | PASS (0.155) |
| golden, seed 2 | 106.59 (+0.618) | 129.32 (+0.267) | 152.00 (+0.921) | 197.55 | 396.51 | 735.29 | PASS | PASS (0.155) |

Place and route gave the figures of run A and release run A to the last digit, as the
RTL and the flow settings are the same. Every seed and the golden image meet every
clock in setup and hold, which release 1.2 did not reach on seed 3 (clk_host -0.856 ns)
and on the golden image (clk_host -0.19 ns). The worst hold path is on seed 2:

```
clk_dp  clk_dp  fabric  47121  0.000  0.20  0.062  u_sequencer.trim_index -> u_engine.trim_mem WAD2
```

The crossing check passed on seed 2 with its 81 rows. The routed I/O check read the
SDRAM settings from both images and found them equal to the budget's:

```
SDRAM clock 180 degrees from the sdram_clk ODDRX1F, read capture on the falling edge of
16 DQ cells, CAPTURE_CYCLES 5: 4.5 cycles after READ
```

The budgets are those of release 1.2 to the last digit: SDRAM commands +1.302/+2.494
ns, first write word +1.163/+2.494, read capture +0.500/+0.716, RGMII receive
rising-edge bit +0.497/+0.235, and the two listed short budgets, RGMII transmit
-0.141/-0.142 and the receive falling-edge bit -0.003/-0.265. Both bitstreams and the
flash image were packed, and the flash check passed:

```
ok    golden pattern at 0x200000: preamble at 0x20001D, LFE5U-85F, 13294 frames and their CRC read, DONE at 0x30E8BD, ends in sector 48
ok    jump to 0x200000, golden pattern at 0x200000
flash check: 10 passed, 0 failed
```

Seed 2 uses 29,030 LUT4 (34.7%) and 36,712 flip-flops (43.9%), the golden image 29,082
and 36,713.

| Release check | Outcome | Time |
|---|---|---|
| `make xcheck` | passed, 42 passed, 19 control pins without an unknown sample after reset | 191 s |
| `make model` | passed, every model and broken variant as expected (the ownership model before its variant 8) | 223 s |
| `make host-tool` | passed, full session 43 passed, planted DQ window failed its edge check | 274 s |
| `make write-reply-planted` | passed, the upload scenario failed on release 1.1's reply rule | 452 s |
| `make netlist-smoke` | passed, `short` on the flattened netlist, 200 passed | 607 s |
| `make full-rate` | passed, 2,048 events on every connector, 62 windows compared bit for bit, 8,457 passed, worst prefetch lead 40.111 µs | 766 s |
| `make coverage` | passed, 97.7% of 3,255 RTL lines by the top-level testbench alone, all 85 counted top-level runs passing | 769 s |
| `make full` | passed, every seed and the golden image | 1,200 s |
| `make full-rate-host` | passed, 3,104 events, 1,600 SDRAM writes over RGMII and no error reply, every event's delays equal to the model, 16,000 passed, uploads 2.554 to 2.575 ms at full load, worst prefetch lead 39.952 µs with host traffic and 40.111 µs without | 1,547 s |

The host tool's full session counted 43 checks against 44 in release 1.2. Its meter step
reads the meters until two gates have ended since the first read, every 5 s of wall
time, so the number of reads, each a check, follows the pace of the simulation. Here it
took two reads after the first. Not run here: the ownership model with its variant 8, which came after this commit
and was run on its own by `murphi/run.sh` on commit 994105a (`doc/protocol_models.rst`).
