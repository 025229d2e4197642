# host_proto out of context after the end-of-frame clear of the receive parser

The receive parser (`host_rx`) now clears the flags of a frame at its end marker and at a
FIFO clear (DR-25 in `doc/design_review.rst`). `host_proto`, which contains the parser,
was placed and routed alone after each step with `make ooc-seeds UNIT=host_proto`, static
placer, seeds 2 to 5, clk_host and rgmii_rxc at 166.67 MHz (`OOC_CLOCKS_host_proto`).
yosys 0.69, nextpnr-ecp5 0.11.1. Runs A to C used OOC_JOBS=2 or 4 on the shared machine
beside a full-size run, a CI run and each other. Placement of the last run on seed 2:
`2026-12-22-ooc-b-placement.png` (the boxes are the full design's regions, which these
runs do not apply).

clk_host Fmax in MHz (target 166.67).

| RTL | Seed 2 | Seed 3 | Seed 4 | Seed 5 | clk_rx worst |
|---|---|---|---|---|---|
| e9a6fcc, before the mend (`2026-12-22-ooc.md`) | 170.79 | 175.22 | 179.89 | 172.06 | 190.01 |
| a0f035a, every flag, the window, udp_left and data_words cleared at the end | 159.01 | 157.04 | 162.55 | 165.02 | 189.75 |
| A: only the one-bit flags cleared at the end (not committed) | 161.66 | 172.44 | 169.00 | 162.34 | 188.68 |
| B: A with the IPv4 UDP length stored and sdram_stuck registered (not committed) | 181.00 | 176.40 | 167.48 | 153.19 | 192.49 |
| C: 38ec7fa, B with the read word count on the registered op flags | 173.40 | 175.04 | 161.79 | 168.18 | 192.68 |

```
build/ooc/host_proto/static-seeds.txt (38ec7fa)
  clock                          target static-seed-2 static-seed-3 static-seed-4 static-seed-5  worst ns
  clk_host                       166.67     173.40     175.04     161.79     168.18    -0.181
  rgmii_rxc                      166.67     196.70     213.54     192.68     195.47     0.810
timing_report: PASS
```

## Cause and fix

On a0f035a seeds 2 and 3 ended on the registered FIFO clear flag, through the abort and
finish decode into the enables of the parser's flip-flops (6.29 and 6.37 ns, four LUTs),
which then had about 70 more flip-flops under that clear.
The byte window and udp_left are loaded before a frame reads them, and data_words is
cleared at byte 0 as before, so only the ten one-bit flags stayed under the
end-of-frame clear (run A). Run A then ended on seed 2 on the UDP length check at the end
marker (an adder and a 16-bit compare from udp_length to udp_length_ok) and on seed 5 on
the SDRAM progress count compare into the status enable. Run B stores the IPv4 total
length less 20 with the header field and registers sdram_stuck. It ended on seed 5 on a
decode of op into the SDRAM read word count (6.53 ns, five LUTs), which run C takes from
the registered is_reg_read and is_reg_write flags. Each rewrite gives the same value in
every cycle, and the unit testbench checks the two registered forms against the
combinational ones in every cycle that reads them.

## What is unmet

Seed 4 of run C misses by 0.181 ns. Its path is in `eth_tx`, which did not change, from
the SFD flag into the frame phase, with one route of 1.77 ns (6.18 ns in all).

```
setup 0.00 6.18 u_host_proto.u_tx.phase_TRELLIS_FF_Q.DI
routing 1.77 5.85 u_host_proto.u_tx.sfd1_TRELLIS_FF_Q_DI[3] (71,57) -> (88,59)
```

The Makefile's rule, the committed seed and one other, passes. The three changes
moved the worst path of each seed to a different unit each time, so no further step was
taken on this layout.

## What followed

The release run of 38ec7fa (`2026-12-22-release-c.md`) missed clk_host by 0.970 ns on the
committed seed, on a route from the SDRAM controller's host-port ready to the request
register slice that none of the three rewrites touched. The RTL went back to the form of
a0f035a, whose full-size layout meets every clock with hold on all four seeds and the
golden image (`2026-12-22-b.md`). The out-of-context figures that stand for `host_proto`
are therefore those of a0f035a, short of 166.67 MHz on all four seeds, as the README's
known issues list.
