# Release run A of release 1.1: commit 6edcf4c

Commit 6edcf4c, cloned into an empty folder. `make release` ran `make full` and the
release simulation checks side by side in 35 min 26 s, beside two testbench builds of
other branches. Placement picture of seed 2: `2026-12-21-release-a-placement.png`.

```
coverage passed in 2068 s
full-rate passed in 1452 s
full passed in 2126 s
model passed in 296 s
netlist-smoke passed in 1277 s
xcheck passed in 296 s
```

## Place and route

Seeds 2 (committed) to 5 and the golden image on seed 2, static placer. Every routed
design took the nine globals of the plan.

| Seed | clk_dp | clk_host | clk_sdram | clk_rx | clk_osc | clk_ref | Setup | Hold (ns) |
|---|---|---|---|---|---|---|---|---|
| target | 100.00 | 125.00 | 133.33 | 125.00 | 25.00 | 50.00 | | |
| 2 (committed) | 113.77 | 145.07 | 171.35 | 181.16 | 386.10 | 663.57 | PASS | 0.166 |
| 3 | 112.50 | 131.18 | 168.86 | 198.61 | 368.73 | 598.80 | PASS | 0.166 |
| 4 | 111.62 | 135.91 | 175.16 | 200.36 | 419.64 | 663.57 | PASS | -0.154 |
| 5 | 116.52 | 144.15 | 171.09 | 200.84 | 386.10 | 567.54 | PASS | 0.155 |
| golden, seed 2 | 110.35 | 131.16 | 167.11 | 202.68 | 419.64 | 552.79 | PASS | PASS |

```
  committed PASS  build/pnr/seed-2
  other     PASS  build/pnr/seed-3
  other     FAIL  build/pnr/seed-4: hold FAIL
  other     PASS  build/pnr/seed-5
seeds that failed: build/pnr/seed-4
  check crossings            passed
  check io-figures           passed
  check io-figures-golden    passed
  check flash-check          passed
  check hold-golden          passed
full: PASS
```

`make full` exited 0: the committed seed and two others meet setup and hold and every
other check passed, and it named seed 4 as failed. Seed 2 uses 26,468 LUT4 (31.6%),
34,299 flip-flops, 101 DP16KD, 116 MULT18X18D and 176 I/O. `diorite.bit` (1,061,023
bytes), `diorite_golden.bit` (1,061,662 bytes) and `flash.bin` (16,777,216 bytes) were
written and the flash check passed (10 passed). The RGMII transmit budget and the
falling-edge bit of RGMII receive passed at their listed margins on every design.

Seed 4 failed hold in the clk_ref domain:

```
  clk_ref      clk_ref      fabric      3   0.000   0.82   -0.154  u_ref_monitor.ref_divider_TRELLIS_FF_Q via u_ref_monitor.toggle_sync_cell.d_LUT4_B.D -> u_ref_monitor.toggle_sync_cell.d_TRELLIS_FF_Q.DI (arrival 0.939, hold 0.268)
  FAIL clk_ref -> clk_ref: slack -0.154 ns at u_ref_monitor.toggle_sync_cell.d_TRELLIS_FF_Q.DI
```

clk_ref reaches the reference divider's three registers through general routing, and on
this placement their clock arrivals differ by up to 0.82 ns. The clk_osc registers had
the same exposure in the first release, and the floorplan had already put them in a
small box. After this run the floorplan boxes the divider too (two by two tiles beside
the clk_ref pin). Seed 4 placed and routed again from this run's netlist with the box
meets setup (clk_host 125.98 MHz, the smallest margin) and hold, with nextpnr reporting
no hold violation:

```
  clk_ref      clk_ref      fabric      3   0.000   0.00    0.505  u_ref_monitor.ref_divider_TRELLIS_FF_Q via u_ref_monitor.ref_divider_TRELLIS_FF_Q_DI_LUT4_Z.D -> u_ref_monitor.ref_divider_TRELLIS_FF_Q.DI (arrival 0.773, hold 0.268)
  nextpnr: 0 hold/min time violations in /var/cache/diorite-paut/seed4fix/nextpnr.log
hold: PASS
```

## Release simulation checks

- Coverage: 97.2% of 2,575 RTL lines by the top-level testbench alone, 97.3% merged with
  the engine and pair benches. The seven trim scenarios ran without their vectors in this
  run, because the coverage rule did not generate them, and failed, so their lines count
  only as far as those runs reached. `rgmii_power_up` and `rgmii_phy_reset` failed one
  check each on a race between the PHY model's RXC edge and clk_rx in the same time step,
  `reset_host_first` on a stop that did not wait for STATUS running to read 0. The rule,
  the race and the stop are changed after this run, and the figures are from this run.
- Full rate: 2,048 events (two passes of the 1,024-law sequence) at 20,000 events a
  second, four templates per event, the trim set flipped in every pass, 2,048 windows on
  every connector, 62 compared bit for bit, UNDERRUNS 0, `8457 passed, 0 failed`,
  102.7 ms simulated.
- Netlist smoke: `short` on the flattened netlist, `200 passed, 0 failed`.
- Four-state run: 19 pins with 69,137 samples each and none unknown, `42 passed, 0 failed`.
- Protocol models: every model and broken-rule variant ended as expected, the trim set
  model with its eight variants included.

## What failed or went unchecked

- Seed 4 hold, above.
- The coverage run's scenario failures, above.
- `bash .ci/run` was not part of this run. The testbench run on commit 35312dd, at the
  same RTL, ended `8049 passed, 227 failed`: the two ownership scenarios still timed for
  the first release's clocks, `mdio` written for the held PHY_RESET, and scenarios whose
  stop did not wait for STATUS running to read 0 before the next start. The planted fault
  of row 8 timed out at 1,200 s building the top-level bench beside the testbench's own
  build.
