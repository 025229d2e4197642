# host_proto out of context with the end-of-frame clear from a register

`make ooc-seeds UNIT=host_proto` (static placer, seeds 2 to 5, clk_host and rgmii_rxc at
166.67 MHz as `OOC_CLOCKS_host_proto` sets them), yosys 0.69 and nextpnr-ecp5 0.11.1,
OOC_JOBS=4. The closing row is a clean clone of commit 7ab8c6b with an empty build
folder (30 s). The rows before it ran in the development tree on the shared machine,
beside a full-size run, with the RTL of each step. The receive parser's end-of-frame
clear (DR-25) is whole in every row: the flags, the byte ranges, the byte window,
udp_left and data_words are cleared at the end marker and at a FIFO clear. Placement of
the closing run on seed 2: `2026-12-22-ooc-c-placement.png` (the boxes are the full
design's regions, which these runs do not apply).

clk_host Fmax in MHz (target 166.67).

| RTL | Seed 2 | Seed 3 | Seed 4 | Seed 5 | rgmii_rxc worst |
|---|---|---|---|---|---|
| 91e62d7, release 1.2.2 | 159.01 | 157.04 | 162.55 | 165.02 | 189.75 |
| 1: clear from a register (not committed) | 157.68 | 165.59 | 171.20 | 171.44 | 193.65 |
| 2: 1 with sdram_stuck registered (not committed) | 171.70 | 162.26 | 161.32 | 161.37 | 183.65 |
| 3: 7ab8c6b, 2 with take registered, the SDRAM wait count on registered inputs and the read word count on the registered op flags | 180.67 | 173.94 | 174.89 | 172.95 | 188.22 |

```
build/ooc/host_proto/static-seeds.txt (7ab8c6b, clean clone)
  clock                          target static-seed-2 static-seed-3 static-seed-4 static-seed-5  worst ns
  clk_host                       166.67     180.67     173.94     174.89     172.95     0.218
  rgmii_rxc                      166.67     193.84     204.62     194.78     188.22     0.687
timing_report: PASS
```

The run on 91e62d7 in the development tree gave the figures of the clean clones listed
for that commit to the last digit, and failed.

## Causes and fixes

On 91e62d7 seeds 2 and 3 ended on the registered FIFO clear flag, through the abort and
finish decode into the enables of the parser's flip-flops (6.29 and 6.37 ns, four
LUTs), and seeds 4 and 5 on the receive FIFO's clear state into its pop and read
pointer (6.15 and 6.06 ns).

1. The clear is a register, set in the cycle that pops the end marker and in every
   cycle that the FIFO clears. It is high in every cycle in which abort or finish was,
   and otherwise only while a frame is held between its end marker and its decision,
   when everything it clears is clear already. The clear paths left the worst list.
   Seeds 2 and 3 then ended on the SDRAM time-out: the wait count compare and the
   SDRAM wait states into the enable of status (6.34 ns, five LUTs on seed 2).
2. sdram_stuck became a register, equal to wait_count == SDRAM_TIMEOUT_CYCLES in every
   cycle. Seeds 3 to 5 then ended on the restart of the wait count (the port's ready
   flags and the SDRAM wait states into its enable), on a decode of op into a register
   of the session state machine, and on the parser's byte decode into the byte-range
   enables (6.16 to 6.20 ns, three to five LUTs).
3. take is a register of its own; the wait count restarts from registered copies of the
   port's progress and the SDRAM wait states, so the time-out comes one cycle later of
   1,000,000; the read word count steps on the registered is_reg_read and is_reg_write
   flags.

The worst paths of the closing run, none of them on the clear:

| Seed | ns | From | To | Logic cells | Routing ns |
|---|---|---|---|---|---|
| 2 | 5.535 | udp_length | udp_length_ok (carry chain) | 9 | 3.54 |
| 3 | 5.749 | op | count_ok (carry chain) | 12 | 3.69 |
| 4 | 5.718 | a session state flip-flop | enable of reg_valid | 5 | 4.22 |
| 5 | 5.782 | a byte-range flag | dst_ours | 6 | 3.74 |

The unit testbench checks every rewrite in every cycle against the form it replaced
(`parser_clear_every_cycle`, and the checks of sdram_stuck and the op flags in
`sdram_timeout` and `sdram_transfers`), and `rx_reset_while_held` makes the FIFO clear
while a frame is held (36 such cycles). 33 passed, 0 failed. Each of the five plants
`clear_no_marker`, `clear_on_empty`, `take_marker`, `stuck_early` and `op_flags` of
`tb/unit/host_proto/run.sh` failed the bench when run by hand.
