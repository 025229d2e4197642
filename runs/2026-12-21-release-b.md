# Release run B of release 1.1: make full on commit ae65941

`make full` on a clean clone of commit ae65941, which has the RTL of release run A
(commit 6edcf4c) and the floorplan box for the clk_ref divider. It ran in 36 min 8 s
beside a CI run of the same commit. Placement picture of seed 2:
`2026-12-21-release-b-placement.png`.

| Seed | clk_dp | clk_host | clk_sdram | clk_rx | clk_osc | clk_ref | Setup | Hold (ns) |
|---|---|---|---|---|---|---|---|---|
| target | 100.00 | 125.00 | 133.33 | 125.00 | 25.00 | 50.00 | | |
| 2 (committed) | 121.77 | 138.79 | 169.41 | 202.35 | 416.84 | 643.50 | PASS | 0.163 |
| 3 | 113.75 | 126.12 | 152.32 | 205.55 | 346.50 | 735.29 | PASS | 0.062 |
| 4 | 117.83 | 125.98 | 167.67 | 196.85 | 378.64 | 735.29 | PASS | 0.155 |
| 5 | 117.25 | 133.76 | 162.89 | 200.96 | 371.89 | 735.29 | PASS | 0.062 |
| golden, seed 2 | 117.88 | 133.30 | 172.95 | 207.77 | 371.89 | 735.29 | PASS | PASS |

```
  committed PASS  build/pnr/seed-2
  other     PASS  build/pnr/seed-3
  other     PASS  build/pnr/seed-4
  other     PASS  build/pnr/seed-5
seeds that failed: none
  check crossings            passed
  check io-figures           passed
  check io-figures-golden    passed
  check flash-check          passed
  check hold-golden          passed
full: PASS
```

Every seed meets every clock in setup and hold. Seed 4, which failed hold on the clk_ref
divider in release run A, passes with the divider boxed (the same placement as the check
recorded there, since the netlist and floorplan are the same). The worst hold paths are
the write addresses of the engine's distributed RAMs on clk_dp (0.062 ns on seeds 3 and
5), and clk_osc and clk_ref keep 0.5 ns or more on every seed.

```
  clk_dp       clk_dp       fabric  46280   0.000   0.20    0.062  u_sequencer.trim_index_TRELLIS_FF_Q_2 via u_engine.trim_mem.0.2$RAMW_SLICE.C0 -> u_engine.trim_mem.0.2$DPRAM_COMB0.WAD2 (arrival 0.582, hold 0.320)
```

The clk_host margin is small on seeds 3 and 4 (126.12 and 125.98 MHz). Seed 2 uses
26,468 LUT4 (31.6%). The RGMII transmit budget and the falling-edge bit of RGMII receive
passed at their listed margins, the other budgets with positive margins, on every design.
`diorite.bit` (1,059,340 bytes), `diorite_golden.bit` (1,059,970 bytes) and `flash.bin`
(16,777,216 bytes) were written and the flash check passed (10 passed).

`make unit-resources` on the same clone gave the engine 3,374 LUT4 with the trim, 1.8%
above release 1.0's 3,313 (`doc/specification.rst`, Measured resources).

Not run here: the release simulation checks, which ran on the same RTL in release run A.
