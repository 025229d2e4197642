# Units out of context after the repairs of release 1.2

The three units whose RTL changed for the new layout (`event_sequencer`, `delay_ctrl`,
and `host_proto` through `host_rx`) were placed and routed alone with
`make ooc-seeds UNIT=<unit> OOC_JOBS=2`, static placer, on the committed seed 2 and seeds
3 to 5, one unit after another beside release run B. The RTL is that of commit 38ae907,
which is the same for every unit as commit d4444fb. Each clock port is timed a third above
its clock (`OOC_CLOCKS_<unit>` in the Makefile). yosys 0.69, nextpnr-ecp5 0.11.1.

Placement of `host_proto` on seed 2, drawn by `flow/placement_png.py`:
`2026-12-22-ooc-placement.png`. The boxes are the full design's floorplan regions, which
these runs do not apply.

Fmax in MHz.

| Unit | Clock | Target | Seed 2 | Seed 3 | Seed 4 | Seed 5 | Worst slack |
|---|---|---|---|---|---|---|---|
| event_sequencer | clk (clk_dp) | 133.33 | 154.63 | 161.71 | 163.53 | 153.89 | +1.002 ns |
| delay_ctrl | clk_host | 166.67 | 176.09 | 191.53 | 195.43 | 196.19 | +0.321 ns |
| host_proto | clk_host | 166.67 | 170.79 | 175.22 | 179.89 | 172.06 | +0.145 ns |
| host_proto | rgmii_rxc | 166.67 | 196.46 | 190.01 | 195.81 | 191.24 | +0.737 ns |

```
build/ooc/host_proto/static-seeds.txt
  clock                          target static-seed-2 static-seed-3 static-seed-4 static-seed-5  worst ns
  clk_host                       166.67     170.79     175.22     179.89     172.06     0.145
  rgmii_rxc                      166.67     196.46     190.01     195.81     191.24     0.737
timing_report: PASS
```

Every unit meets a third above its clock on all four seeds. `host_proto`, which missed
clk_host by 0.03 to 0.22 ns on seeds 2 to 5 at commit a486401, now keeps 0.145 ns or
more. Its RTL changed only in `host_rx`, where four flag clears were added at the first
byte of a frame, so the gain is mostly a change of placement, not of logic depth. The
other units of the table in `2026-12-21-sdram-selftest.md` did not change and were not
run again.
