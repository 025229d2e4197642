Protocol models
===============

Two protocols are main jobs of their units, so we checked them in Murphi before any RTL
was written. Bank and delay-set ownership is shared by the prefetch, the delay engine
and event playback, and is modelled twice: once as messages and once as the sequencer's
preparation pipeline, cycle by cycle. The two trim sets of the second release share
that ownership with the host and have a small model of their own. The register
protocol's replay and ordering rules are modelled over a network that loses, duplicates
and reorders packets. The third release adds a model of the SDRAM write acknowledge, which
joins the replay rule to the host port and the clk_sdram reset. That model was written
after the RTL change and checks the rule as it was built.

Each model is the smallest at which requests collide. Fields that mean nothing in the
current state are undefined, so idle records do not multiply the states. Each rule that
the models settled is written into the specification ("Events" and "Reference loss")
or, for the register protocol, listed below for the protocol and its interface
description. Every counterexample and decided case is a directed testbench case in
``test_plan.rst``.

Running
-------

``make -C murphi`` (or ``murphi/run.sh``) translates each model with rumur, compiles the
verifier with ``cc -O2 -mcx16`` and runs it with one thread, so that traces are the
shortest and repeat from run to run. It then runs every broken variant, which is the
same model with one rule changed through its ``BROKEN`` constant. The run fails if a
model reports an error, if a variant is not caught with its own message, or if a tool,
a state count or a verdict is missing. A time-out of 300 s counts as a failure. Outputs
go to ``build/murphi/``, with a summary in ``summary.txt``.

The figures below come from one ``make model`` on commit 9ab97cb with rumur 2025.02.02
(Debian package) on the 15-core build machine while other jobs loaded it. The whole run took
9 min 48 s, most of it compiling the generated C. The longest verifier run took 52.2 s,
against the 300 s allowed for each. The ownership row comes from ``murphi/run.sh`` on
commit 994105a, which added the safe frame to the multiplexer and variant 8. That run
took 4 min 24 s.

=================== ========= ======= ==========================================
Model               States    Seconds Result
=================== ========= ======= ==========================================
ownership           931,405   57.0    no error, liveness proved, no deadlock
prefetch_pipeline   8,371     0.7     no error, liveness proved, no deadlock
replay              616,299   52.2    no error, liveness proved, no deadlock
trim_sets           6,762     0.1     no error, liveness proved, no deadlock
sdram_write         2,464     0.0     no error, liveness proved, no deadlock
=================== ========= ======= ==========================================

Deadlock detection is rumur's ``stuck`` mode (a state with no enabled rule). Each model
also has a liveness property, checked as "from every reachable state a good state can
still be reached".

Ownership of banks and delay sets
---------------------------------

``murphi/ownership.m`` follows events through two slots (bank and delay set N mod 2),
with event numbers counted modulo 4. Its processes are the prefetch, the delay engine
(which may reject any law), the four connectors, the SDRAM side with a two-word read
FIFO, the clk_host position counter, and playback. Triggers, window ends, forced safe
frames (interlock or watchdog) and clk_dp resets arrive at any point. A safe frame
leaves a connector's multiplexer without an event, so the next event sends its control
frames again after every force, from any state up to READY. The preparation pipeline
model below keeps the multiplexer through a force and does not check this rule. A law record is one
FIFO word and the templates are two, which is enough for a reset to land between them.

The SDRAM command crossing is a four-phase mailbox whose request and acknowledge are
seen on the far side after a delay of the checker's choosing. A request can therefore
be missed, or seen after the reset has already dropped it. In the second case the SDRAM
side reads the command's reset value and starts a phantom read.

Checks:

- An event fires only as the next event of the sequence, with its own bank and delay
  set, both fully written, and with every connector's multiplexer holding its own
  control frame and no safe frame after it.
- No bank or delay set is written while a window plays from it, and the multiplexer does
  not change during a window.
- Every prefetch word, delay engine result and mailbox acknowledge arrives in a state
  that expects it. Anything else is an error, which catches stale words after a reset.
- The clk_host count of window starts equals the number of windows the acquisition board
  has seen, once no notice is in flight.
- A window can always start again (liveness), and no state is stuck.

Two things bound the model. A path has at most two resets, so that a hang cannot hide
behind the escape a reset offers, and the two still cover a reset during the cancel that
follows a reset. A window end waits for the previous window-start notice to reach
clk_host, which the window's 3,750 cycles guarantee.

Left out: the run bit and stopping, host writes to templates or laws (their order is
free), the template contents, the monitor, and the time taken by each step. The
notice toggle is modelled as surviving the reset, which the specification requires.

Found and decided:

- The SDRAM side must cancel the old stream, including a phantom read, and clear the FIFO
  before the prefetch reads again (variant 4). The model sends the cancel as the first
  command after the release, while the specification makes the reset itself the cancel
  request. Both give the same guarantee, because no request is accepted and no FIFO word
  is read before the clear has been acknowledged in clk_dp.
- The reset must outlast the crossings. Released while the SDRAM side still acknowledges
  an old command, the new sequencer takes that acknowledge for its own request (variant
  7). Released before the last window-start notice is counted, it replays a law
  (variant 5).
- A silent event goes through control frames and settling like any other. Skipping them
  leaves it loaded but never ready, and the sequence hangs (variant 6).
- The rejection counter counts silent windows, so that a rejected law discarded by a
  reset is counted once.

Preparation pipeline
--------------------

``murphi/prefetch_pipeline.m`` is the sequencer's control, one rule per clk_dp edge. All
registers take their next values from the values before the edge. The tables are the
ownership table (state, owner event and law per slot), the sequence table (three entries
holding laws 2, 0 and 1, so that a wrong index gives a wrong law), and the pointers
next_prep, the sequence index and next_fire. The stages are the ones in the
specification's cycle table: select, sequence table read and allocation for preparation,
and the trigger register, fire decision and fire for playback. The control frames pass
through two link stages to the pins, where a forced cycle replaces them. The inputs at
each edge are the trigger level, the force, data phase done, window end and reset, in
every combination. ``mux_settle`` is zero, its smallest value, which leaves the least
room for a late force.

Checks are the same as in the message model, plus "a slot is allocated only when free"
and "the owners are always the next two events".

Left out: the data phase is one done input (the message model covers it), the four
connectors move in step, and the clk_dp reset clears the domain in one edge and reloads
the position from the checker's count.

Found and decided:

- The select must stall while an issue is in the read or allocation stage. Without it the
  same event is allocated twice within four edges (variant 1).
- A control frame counts as sent only when it has left the pins unforced. Counted at the
  link input, a force that reaches the pins two cycles later destroys the frame after the
  event has become ready, and the event fires with the previous multiplexer settings
  (variant 2).
- The pipeline's valid bits are cleared by the reset. Kept, they allocate an event from
  before the reset on top of the reloaded pointers (variant 3).
- Nothing can be placed between the fire decision and the fire. One extra stage lets a
  second trigger two cycles later fire the same event (variant 4).
- A trigger decided in the cycle that readiness is written counts an underrun, and one
  cycle later it fires. Both cases are reachable in the model and hold.

Trim sets
---------

``murphi/trim_sets.m`` follows the trim sets through a sequence of two entries, so entry 1
is both the middle and the end of a pass. Its processes are the host, which sets and
clears run, flips TRIM_CONTROL and uploads into a set in two steps (start and reply),
the configuration snapshot into clk_dp, the sequencer with its stop, the preparation,
whose trim burst is read in two steps, the trigger and window end, and the clk_dp reset
with its release. At most two events are prepared or playing, as the banks and delay
sets allow, and one preparation runs at a time. Run, the request and the position
reach clk_dp only through the snapshot, and clk_dp holds their reset values from the
release until the first snapshot. A path has at most two resets.

The rule in the model is the one in ``interface.rst`` ("Trim sets"): entry 0's
preparation takes the request, every other preparation uses its pass's set, TRIM_STATUS
is the set of the last window started and is kept through the reset, every start uses
the kept set, TRIM_STATUS follows the request only on a snapshot taken with run and
STATUS running low in clk_host, and the host writes a set only when it is neither
requested nor in TRIM_STATUS, and neither writes nor flips again after a flip until
TRIM_STATUS follows.

Checks:

- No preparation reads a trim set while the host writes it (an invariant over the two
  steps of each).
- Every event of a pass plays the set of the pass's entry 0.
- Events fire in sequence order.
- TRIM_STATUS can always reach the request (liveness), and no state is stuck.

Left out: the enable (it travels with the set), the trim contents, the banks, delay sets
and control frames (the ownership model has them), the window-start notice (counted at
the fire, as the release waits for it), the clk_host reset, a clk_sdram reset (it
reaches the sequencer as a clk_dp reset), and the time taken by each step. The host sees
STATUS running and TRIM_STATUS without delay, and a synchronizer's delay only keeps it
waiting longer.

Found and decided:

- TRIM_STATUS must be the set of the last window started, not the set taken at entry 0's
  preparation, which is how the rule was first written (variant 5, 19 steps). Entry 0 of
  the next pass can be prepared while the last event of the old pass waits for its
  trigger. A reset then discards both, and the old event is prepared again after the
  release with the new set, so the pass ends on the other set. The host had also seen
  TRIM_STATUS change and could write the old set.
- After the flip the host must not flip again until TRIM_STATUS follows (variant 6). A
  second flip back makes the request equal TRIM_STATUS again while a prepared pass reads
  the set of the first flip, and the host writes it.
- The follow while stopped must be decided in clk_host from run and STATUS running as the
  host sees them, and carried by the snapshot (variant 8, 19 steps). On clk_dp's own copy
  of run, a start written while STATUS running still reads 1 can arrive after the
  sequencer has stopped and followed the request, and the pass goes on in its middle
  with the other set.
- Before the first snapshot after a release, clk_dp holds run at 0 and the request at 0.
  The model lets nothing follow them, which the snapshot rule above already ensures.
- Whether the first preparation after a start at entry 0 takes the request or uses the
  kept set makes no difference (variant 7 holds). We keep the simpler rule that entry 0
  always takes the request, so a start with the sequence stopped takes it too.

Register protocol replay
------------------------

``murphi/replay.m`` has one host, one device, and a network of three packets in flight
that may lose, duplicate and reorder any of them. The host restarts at any time with a
fresh nonce (three on a path), and the device has one clk_host reset. Requests are
numbered 1 to 3. A request runs until the device finishes it, as a flash erase does.

The rule from the architecture, with the session carried in every request, still fails
in two ways:

- A delayed duplicate of an old open-session reopens that old session, after which a
  delayed request of the old host executes under it (variant 6, 11 steps). The host
  nonce alone cannot tell a new open from a stale one.
- After a device reset, a request from before the reset can match a new session (variant
  5, 11 steps, and variant 7 when only a device number is used, 10 steps).

We therefore decided the following for the register protocol. The model checks exactly
this rule.

- The open-session request carries the host nonce. For a nonce other than the current
  session's, the device opens a new session with the next value of its session count.
  The reply carries the nonce, the session count and the current sequence number. A
  repeat of the current nonce changes nothing and gets the same reply.
- Every request and reply carries the nonce and the session count. The device discards a
  request whose pair is not the current session's. It executes only last+1, resends the
  cached reply for a repeat of last when nonce, count and number all match, and discards
  everything else.
- While a request runs, the device drops every packet, open-session included. The host
  resends.
- The host uses a fresh nonce for every open-session it starts, and resends only the same
  packet.
- After a clk_host reset the device drops every packet for 1 s. A packet is assumed to
  live less than that between the main board and this board. This is an assumed figure.

Checks: each request executes at most once and in order, no request of an old host
session executes after the current host's open-session has reached the device, and a
reply the host accepts comes from the request it sent. The liveness property says that
the host can always finish a request while it has fresh nonces and the device has
session numbers left.

Variants 3 (the host matches replies on the number only) and 4 (the cache matches on the
number only) still hold. Dropping packets while a request runs already keeps an old
reply away from a host that waits for the same number. Both matches are kept as written.

Left out: packet contents, the operations themselves, the MAC and UDP layers, ARP, and
the host's time-outs (a resend can happen at any point).

SDRAM write acknowledge
-----------------------

``murphi/sdram_write.m`` has one host that uploads two data sets in turn, one device, a
link that carries one packet each way and may lose it, the host port of ``sdram_ctrl`` as
an in-order queue of five entries, the SDRAM itself, and two clk_sdram resets on a path.
An upload is two words at two addresses, each in a burst of its own, so that a reset can
fall between the bursts, between a burst and its word, and between the last word and the
read behind it. The reset empties the queue and closes the port, the release opens it for
initialisation, and the port opens again once the initialisation ends. hs_reset is a
level that the device's synchronizer sees before the release.

The rule in the model is the one in ``host_protocol.rst`` ("SDRAM reset"):

- The device executes only last+1, resends the cached reply for a repeat of last, and drops
  every packet while a request runs.
- After the last word it queues a one-word read of the last address and answers status 0
  only when that word returns.
- A request that is running when it sees hs_reset, or that starts while it is asserted,
  ends at once with status 0x06 and queues nothing more. The reply is cached.
- On 0x06 the host waits for sdram_ready and sends the upload again with the next number.

Checks:

- When the host has an upload answered with status 0, every word of it is in the SDRAM
  (an invariant, which also holds after the last upload, so a late word of an older
  upload would be caught).
- The controller never sees a write word without its request, or a request without its
  word.
- The host can always finish both uploads (liveness), and no state is stuck.

Left out: the replay cases with reordering, duplication and host restarts
(``murphi/replay.m`` has them), the burst length and addresses beyond two, the prefetch
port, the clk_host reset, the SDRAM time-out, and the word returned by the read, whose
value the device drops. The model assumes that a read word already on its way when the
reset asserts reaches the device before the port opens again. In the RTL the read FIFO is
cleared by the reset, and the initialisation lasts more than 100 µs.

Found and decided:

- The release 1.1 rule, a reply once the last burst is taken, lets a reset drop the queued
  words after the host has been told done (variants 1 and 3, 7 steps each). The invariant
  fails whether or not the device also sees the reset.
- The request must stop at once when it sees the reset. A request that only notes the reset
  and goes on, as a sticky status flag would let it, hands the rest of its words to the
  port after the release without the burst requests that the reset dropped, and the
  controller writes them as part of something else (variant 4, 9 steps). Ignoring the reset
  fails the same way (variant 2).
- The host must send the upload again as a new request. A retransmit of the same number
  gets the cached 0x06 for ever (variant 5, liveness).
- The host must wait for sdram_ready before it resends (variant 7, 24 steps). A resend
  while the reset is held meets it again, and each resend costs a sequence number without
  progress. The model bounds the numbers, so this shows as a stuck state.
- The read behind may be at any address (variant 6 holds), because the port is in order.
  We read the last word of the write.

Broken rules
------------

Every variant below is one rule changed in the model. The runner requires each one to
fail with the error shown, or to hold where the table says so. The trace length is the
number of rules in rumur's counterexample, with one thread.

======================== =============================================================== ========================================================= =====
Variant                  Changed rule                                                    Error                                                     Trace
======================== =============================================================== ========================================================= =====
ownership 1              bank and delay set released at the fire, not at the window end  delay set written while its event plays                   57
ownership 2              a rejected law is dropped at rejection, without a trigger       event fired out of sequence order                         47
ownership 3              a force during control frames or settling does not resend       event fired with the previous multiplexer settings        26
ownership 4              no cancel after a clk_dp reset                                  prefetch beat with no preparation running                 10
ownership 5              reset released before the last notice is counted                event fired out of sequence order                         61
ownership 6              a silent event sends no control frames                          liveness "a window starts again" violated                 154
ownership 7              reset released before the mailbox is idle                       acknowledge without a request                             7
ownership 8              a force leaves a ready event ready                              event fired after a force without its control frames      26
prefetch_pipeline 1      select does not stall for the read stage                        slot allocated while owned                                4
prefetch_pipeline 2      control frame counted as sent at the link input                 event fired with the previous multiplexer settings        9
prefetch_pipeline 3      pipeline valid bits kept through the reset                      owners are the next two events                            12
prefetch_pipeline 4      one extra stage between fire decision and fire                  fire written to a slot that is not the ready next event   14
replay 1                 requests carry no session                                       stale request executed                                    9
replay 2                 execute any number but last (the rule before review)            request executed twice                                    14
replay 3                 host matches replies on the number only                         holds                                                     
replay 4                 cache matched on the number only                                holds                                                     
replay 5                 no quiet time after a device reset                              request executed twice                                    11
replay 6                 session is the host nonce only                                  stale request executed                                    11
replay 7                 session is the device count only                                stale request executed                                    10
trim_sets 1              first preparation after a start takes the request               event of a pass played from another trim set              14
trim_sets 2              host writes the requested set                                   no trim set read while the host writes it                 6
trim_sets 3              host writes the set in TRIM_STATUS                              no trim set read while the host writes it                 6
trim_sets 4              TRIM_STATUS lost in the clk_dp reset (back to set 0)            no trim set read while the host writes it                 13
trim_sets 5              TRIM_STATUS taken at entry 0's preparation                      event of a pass played from another trim set              19
trim_sets 6              host flips again before TRIM_STATUS has followed                no trim set read while the host writes it                 7
trim_sets 7              first preparation after a start uses the kept set at entry 0    holds
trim_sets 8              TRIM_STATUS follows on clk_dp's copy of run                     event of a pass played from another trim set              19
sdram_write 1            write answered once its last burst is queued, reset not seen    an acknowledged upload is in the SDRAM                    7
sdram_write 2            reset not seen, write answered after the read behind            write word without its request                            9
sdram_write 3            write answered once its last burst is queued                    an acknowledged upload is in the SDRAM                    7
sdram_write 4            reset noted but the request goes on, ends with 0x06             write word without its request                            9
sdram_write 5            host retransmits the same number after 0x06                     liveness "the host finishes its uploads" violated         7
sdram_write 6            read behind at the first word of the write                      holds
sdram_write 7            host resends without waiting for sdram_ready                    deadlock                                                  24
======================== =============================================================== ========================================================= =====
