# Release run C of 2026-12-22: the release run of commit 38ec7fa

`make release RELEASE_JOBS=3` on a clean clone of commit 38ec7fa with an empty build
folder, on the shared build machine, 1,631 s in all. Commit 38ec7fa has the receive
parser's end-of-frame clear on its flags only, with three rewritten clk_host paths
(`2026-12-22-ooc-b.md`). Placement picture of seed 2:
`2026-12-22-release-c-placement.png`.

The run failed: `make full` missed clk_host on the committed seed, and `seeds-report`,
the images and the flash check failed with it.

| Seed | clk_dp | clk_host | clk_sdram | clk_rx | Setup | Hold |
|---|---|---|---|---|---|---|
| target | 100.00 | 125.00 | 133.33 | 125.00 | | |
| 2 (committed) | 111.86 | 111.48 (-0.970) | 148.41 | 205.72 | FAIL | PASS (0.155) |
| 3 | | 139.14 | | | PASS | PASS (0.155) |
| 4 | | 137.89 | | | PASS | PASS (0.166) |
| 5 | | 126.52 (+0.096) | | | PASS | PASS (0.062) |
| golden, seed 2 | 112.01 | 128.52 (+0.219) | 153.44 | | PASS | PASS (0.166) |

Blank cells were in the run's logs, which the build machine did not keep; the figures
above were read from them before they were lost. The failing path of seed 2 starts at
the SDRAM controller's host-port ready (`u_sdram` `hs_req_ready`, from the host write
FIFO's read request through the host acknowledge into the request) and ends at the LSR
input of the request register slice (`u_sdram_request_slice.skid_valid`), with one route
of 3.58 ns from (80,21) to (50,56). None of the three rewritten paths is on it. Seed 2
used 29,033 LUT4 and 36,713 flip-flops.

| Release check | Outcome | Time |
|---|---|---|
| `make xcheck` | passed | 377 s |
| `make host-tool` | passed | 478 s |
| `make model` | passed | 489 s |
| `make write-reply-planted` | passed | 653 s |
| `make netlist-smoke` | passed | 828 s |
| `make full-rate` | passed | 932 s |
| `make coverage` | passed | 1,035 s |
| `make full-rate-host` | passed | 1,631 s |
| `make full` | FAILED, clk_host on seed 2 | |

## What followed

The RTL went back to the form of a0f035a (commit cf475cf), whose full-size layout meets
every clock with hold on all four seeds and the golden image (`2026-12-22-b.md`).
