# Runs A and B of the second release: the reworked clock network at full size

Both runs are `make full` on the integration of the clock rework, its flow checks and the
first trim implementation. Run A took the tree of commit 32351c2 without that commit's
flash_ctrl and mdio_master changes. Run B is commit 2d5bf17. Placement picture of run B,
seed 2: `2026-12-21-a-placement.png`.

## Global plan

Every routed design of both runs took the nine globals of the plan, and the plan check
swapped the DCSCs where nextpnr reached the clk_link one first:

```
$gbuf$clk_sdram                              $glbnet$clk_sdram                               678 fabric       4
$gbuf$clk_host                               $glbnet$clk_host                               4307 fabric       5
u_clocks.rx_buffer                           clk_rx                                          239 fabric       6
u_clocks.link_select                         clk_dp                                        29964 fabric       7
u_clocks.dp_select                           clk_link                                          4 clock only   8
globals: plan of nine globals as expected
```

## Run A

The first attempt stopped in packing, because the DQ IDDRX1F had its reset tied low while
the output registers of the same I/O cell take rst_sdram (`IOLOGIC ... has conflicting LSR
signals`). With the IDDRX1F on rst_sdram, run A placed and routed, and clk_host missed
setup on seeds 3 and 4:

```
  clk_host                       125.00     126.52     124.49     124.33     129.97    -0.043
```

Both failing paths ended in the flash controller and the MDIO master. On seed 3 the path
started at `u_monitor.index_q[1]`, a register that synthesis had merged with the register
address copies of both units, so one flip-flop near the monitor fed decodes at the flash
pins 2.0 ns away. On seed 4 it ran through nine LUT levels from `data_left` to
`shift_out` in the flash byte decision.

The hold check stopped on the DQ pins (`delayed pin u_sdram_io.g_dq[10].pad has no launch
figure`), because they now pass an input delay. Their hold belongs to the SDRAM read
budget, which `flow/io_figures.py` recomputes on every routed design, so `flow/hold.py`
now names that budget for them instead of stopping.

## Fixes between the runs

- The bus input registers of flash_ctrl and mdio_master are kept, so each unit has its own
  copy beside it.
- The flash byte decision takes registered flags (byte end, header and data left), so it
  starts from flip-flops instead of from the counters.
- The DQ pins in `flow/hold.py` as above, and the three power-on crossing rows named after
  `rst_osc`, the power-on register now that the LUT chain is gone.

## Run B

| Seed | clk_dp | clk_host | clk_sdram | clk_rx | clk_osc | clk_ref | Setup | Hold (ns) |
|---|---|---|---|---|---|---|---|---|
| target | 100.00 | 125.00 | 133.33 | 125.00 | 25.00 | 50.00 | | |
| 2 (committed) | 113.87 | 136.11 | 171.91 | 189.39 | 377.07 | 663.57 | PASS | 0.062 |
| 3 | 114.69 | 132.14 | 154.34 | 202.35 | 371.89 | 641.03 | PASS | 0.166 |
| 4 | 113.75 | 142.96 | 165.84 | 202.47 | 368.73 | 663.57 | PASS | 0.155 |
| 5 | 111.98 | 143.04 | 174.16 | 195.92 | 377.07 | 663.57 | PASS | 0.166 |
| golden, seed 2 | 114.35 | 134.55 | 173.70 | 201.01 | 386.10 | 657.46 | PASS | PASS |

Before and after, worst over the four seeds:

| Clock | Run A (ns) | Run B (ns) |
|---|---|---|
| clk_host setup | -0.043 | +0.432 |
| clk_dp setup | +1.302 | +1.070 |
| clk_sdram setup | +1.359 | +1.021 |
| hold, committed seed | not run | +0.062 (clk_dp, engine LUT RAM write address) |

clk_osc now clocks six registers of the power-on counter, and its worst hold slack is
+0.378 ns on seed 2. Seed 2 uses 26,430 LUT4 (31.6%), 34,268 flip-flops, 101 DP16KD, 116
MULT18X18D and 176 I/O. Both bitstreams packed (1,060,259 and 1,058,758 bytes) and the
flash check passed.

## What failed or went unchecked

- `make full` ended with an error. The crossing check failed on the TRIM_STATUS row, whose
  source the first trim implementation named `trim_taken` and the routed design
  `dp_trim_taken`. The later trim RTL names it again, and the row follows it.
- `flow/io_figures.py` failed on two budgets, RGMII transmit (-0.141 / -0.142 ns) and the
  falling-edge bit of RGMII receive (-0.003 / -0.265 ns). Both rest on assumed figures and
  are the same on every seed, because their arcs run inside the I/O cells (`io_timing.rst`).
- The trim RTL of these runs is the first implementation, not the one that follows the
  settled trim set rules.
