# Run A of 2026-12-22: make full on commit 072106b

`make full` in a working copy with an empty build folder, on commit 072106b, to see where
the repairs of this layout leave timing before the release run. The run took 22 min 19 s
of wall time beside three testbench builds. Placement picture of seed 2:
`2026-12-22-a-placement.png`.

Commit 072106b carries three repairs of release 1.2 and one timing change:

- the sequencer returns a READY event to its control frames when a force starts and
  holds the fire decision low while the force is seen;
- one preparation takes LAW_BASE, TEMPLATE_BASE, TRIM_BASE and the residual limit from
  the configuration copy of its allocation, registered in the sequencer;
- the receive parser clears its header byte ranges at the first byte of every frame;
- the delay unit starts a trial's step back from a register (`trial_back`), because the
  golden image of release 1.2 missed clk_host by 0.19 ns on the path from the trial's
  16-bit count through `trial_end` to the LSR of the RX cell's MOVE register in the I/O
  logic of the RGMII pins (`2026-12-21-bringup-c.md`).

| Seed | clk_dp | clk_host | clk_sdram | clk_rx | clk_osc | clk_ref | Setup | Hold |
|---|---|---|---|---|---|---|---|---|
| target | 100.00 | 125.00 | 133.33 | 125.00 | 25.00 | 50.00 | | |
| 2 (committed) | 114.04 (+1.231) | 133.76 (+0.524) | 160.36 (+1.264) | 206.95 | 336.47 | 735.29 | PASS | PASS (0.062) |
| 3 | 119.22 (+1.612) | 131.11 (+0.373) | 159.64 (+1.236) | 197.94 | 419.64 | 735.29 | PASS | PASS (0.166) |
| 4 | 114.31 (+1.252) | 127.88 (+0.180) | 151.49 (+0.899) | 191.31 | 369.69 | 735.29 | PASS | PASS (0.155) |
| 5 | 106.63 (+0.622) | 125.41 (+0.026) | 152.37 (+0.937) | 193.99 | 371.89 | 735.29 | PASS | PASS (0.155) |
| golden, seed 2 | 106.59 (+0.618) | 129.32 (+0.267) | 152.00 (+0.921) | 197.55 | 396.51 | 735.29 | PASS | PASS (0.155) |

Every seed and the golden image meet every clock in setup and hold, so the golden
configuration, both bitstreams and the flash image were written and the flash check
passed. In release 1.2 seed 3 had missed clk_host by 0.856 ns on the SDRAM host port's
ready into the request slice. That path was not changed, and seed 3 now keeps 0.373 ns,
so its miss was a matter of placement. seed 5 keeps only 0.026 ns on clk_host.

```
full: PASS
  committed PASS  worst slack   0.524 ns  build/pnr/seed-2/report.json
  other     PASS  worst slack   0.026 ns  build/pnr/seed-5/report.json
  committed PASS  worst hold slack  0.062 ns  build/pnr/seed-2/hold.txt
crossings: PASS
```

The crossing check, the I/O figures of both images (with the budgets of release 1.2,
unchanged), the placement picture, the images and the flash check passed. Seed 2 uses
29,030 LUT4 (34.7%) and 36,712 flip-flops (43.9%), the golden image 29,082 and 36,713.

Not run here: the release simulation checks, and the SDRAM clock-phase and capture-cycle
read-back of `flow/io_figures.py`, which came after this commit. The release runs of the
same RTL are `2026-12-22-release-a.md` and `2026-12-22-release-b.md`.
