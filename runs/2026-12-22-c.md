# Run C of 2026-12-22: make full with the RTL of commit 7ab8c6b

`make full` in the development tree, on the shared machine beside out-of-context runs
and unit testbench runs, with the RTL files of commit 7ab8c6b (the receive parser's
end-of-frame clear from a register, take registered, the SDRAM wait count on registered
inputs, the read word count on the registered op flags). The run took 12 min 49 s.
Placement picture of seed 2: `2026-12-22-c-placement.png`.

| Seed | clk_dp | clk_host | clk_sdram | clk_rx | clk_osc | clk_ref | Setup | Hold |
|---|---|---|---|---|---|---|---|---|
| target | 100.00 | 125.00 | 133.33 | 125.00 | 25.00 | 50.00 | | |
| 2 (committed) | 119.77 (+1.651) | 127.02 (+0.127) | 152.28 (+0.933) | 194.17 | 421.94 | 735.29 | PASS | PASS (0.166) |
| 3 | 111.98 (+1.070) | 131.98 (+0.423) | 151.56 (+0.902) | 196.54 | 363.37 | 735.29 | PASS | PASS (0.155) |
| 4 | 110.46 (+0.947) | 136.91 (+0.696) | 155.09 (+1.052) | 192.12 | 409.33 | 735.29 | PASS | PASS (0.166) |
| 5 | 115.38 (+1.333) | 129.08 (+0.253) | 165.89 (+1.472) | 191.06 | 387.60 | 735.29 | PASS | PASS (0.155) |
| golden, seed 2 | 116.39 (+1.408) | 116.97 (-0.549) | 152.49 (+0.942) | 211.60 | 369.69 | 735.29 | FAIL | PASS (0.166) |

```
ERROR: Max frequency for clock      '$glbnet$clk_host': 116.97 MHz (FAIL at 125.00 MHz)
  FAIL clk_host reaches 116.97 MHz of 125.00 MHz
golden FAILED
crossings passed
full: FAIL
```

The golden image missed clk_host, so its bitstream, the flash image and the flash check
were not made. Every seed met every clock, and the crossings and both I/O checks passed.
Seed 2 uses 29,105 LUT4 and 36,716 flip-flops.

## The golden image's path

```
clk-to-q 0.460 rst_host_regs_TRELLIS_FF_Q               (58,25)
routing  3.347 -> u_host_regs bus decode LUT             (87,53)
logic    0.208, routing 0.419, logic 0.208 (in_access, bringup_valid)
routing  1.686 -> u_delays.active enable LUT             (91,66)
logic    0.208, routing 2.013 -> u_delays.active CE      (105,51)   8.549 ns in all
```

rst_host_regs served host_regs (267 reset inputs) and both encoders (142). The placer put
its flip-flop by the encoders' index synchronizers, far from the bus decode of host_regs
that also reads it. Commit e1e91f8 gives the encoders a reset copy of their own
(`2026-12-22-d.md`).

On all four seeds the worst clk_host path started at the delay unit's trial state and ran
through the goal compare. On seeds 2, 4 and 5 it ended at the RX delay cell's MOVE
flip-flop, which sits by the RGMII receive pins (7.30 to 7.87 ns, with one route of 2.2
to 2.5 ns), and on seed 3 at the enable of the delay unit's phase count (7.58 ns).
