# Run C of the second release: the trim set rules at full size

`make full` on commit baf2517, which adds to run B the trim RTL that follows the settled
trim set rules, the clock network scenarios and the listing of the two short RGMII
budgets. Placement picture of seed 2: `2026-12-21-c-placement.png`.

| Seed | clk_dp | clk_host | clk_sdram | clk_rx | clk_osc | clk_ref | Setup | Hold (ns) |
|---|---|---|---|---|---|---|---|---|
| target | 100.00 | 125.00 | 133.33 | 125.00 | 25.00 | 50.00 | | |
| 2 (committed) | 116.56 | 139.68 | 158.38 | 210.97 | 367.92 | 646.83 | PASS | 0.166 |
| 3 | 115.42 | 135.70 | 160.93 | 200.52 | 371.89 | 741.84 | PASS | 0.155 |
| 4 | 118.15 | 146.71 | 162.87 | 195.89 | 386.10 | 608.27 | PASS | 0.155 |
| 5 | 122.34 | 128.58 | 161.19 | 211.77 | 378.50 | 528.54 | PASS | 0.155 |
| golden, seed 2 | 114.92 | 139.24 | 177.34 | 200.64 | 367.92 | 624.61 | PASS | PASS |

```
  committed PASS  build/pnr/seed-2
  other     PASS  build/pnr/seed-3
  other     PASS  build/pnr/seed-4
  other     PASS  build/pnr/seed-5
  check crossings            FAILED
  check io-figures           passed
  check io-figures-golden    passed
full: FAIL
```

The one failure was the TRIM_STATUS crossing row, whose path still named the sequencer
register, while the routed design names the net `dp_trim_status[*]`. With the row changed,
`flow/crossings.py` passes on this run's seed 2 (TRIM_STATUS 1.87 ns of 8.0 ns, two nets).

Both RGMII budgets that are listed as short passed at their listed margins on every design
(`short, listed at -0.15 / -0.15` and `-0.01 / -0.27`). Seed 2 uses 26,412 LUT4 (31.6%).
Both bitstreams packed (1,059,247 and 1,059,875 bytes) and the flash check passed.

Not yet in this run: the self-timed PHY_RESET and the REF_LOSSES mask, which the top-level
scenarios asked for afterwards.
