// REGISTER PROTOCOL AND ETHERNET CASES
// Requests are built by hand where a case needs a packet that the host model would not send
// on its own. Register writes are counted on the bus between u_host_proto and u_host_regs,
// which is only read.

localparam logic [7:0]  OP_OPEN           = 8'h01;
localparam logic [7:0]  OP_READ           = 8'h02;
localparam logic [7:0]  OP_WRITE          = 8'h03;

localparam logic [15:0] REG_MAC_RX_FRAMES = 16'h0150;

// BUS OBSERVATION
int bus_writes [logic [15:0]];
int bus_accesses   = 0;
int quiet_accesses = 0;

always @(posedge dut.clk_host) begin
  if (dut.reg_valid === 1'b1 && dut.reg_ready === 1'b1) begin
    bus_accesses++;
    if (dut.reg_write === 1'b1) begin
      if (bus_writes.exists(dut.reg_addr)) bus_writes[dut.reg_addr]++;
      else                                 bus_writes[dut.reg_addr] = 1;
    end
  end
  if (dut.reg_valid === 1'b1 && dut.u_host_proto.quiet === 1'b1) quiet_accesses++;
end

function automatic int writes_to(input logic [15:0] address);
  return bus_writes.exists(address) ? bus_writes[address] : 0;
endfunction

// FRAMES
function automatic rgmii_host_pkg::bytes_t word_bytes(input logic [31:0] value);
  return {value[31:24], value[23:16], value[15:8], value[7:0]};
endfunction

function automatic rgmii_host_pkg::bytes_t raw_request(input logic [7:0] op, input logic [15:0] count,
                                                      input logic [31:0] nonce, input logic [31:0] session,
                                                      input logic [31:0] seq, input logic [31:0] address,
                                                      input rgmii_host_pkg::bytes_t data);
  return u_host.udp_frame(u_host.request_payload(op, count, nonce, session, seq, address, data));
endfunction

// A write of one register in the current session of the host model.
function automatic rgmii_host_pkg::bytes_t write_request(input logic [31:0] seq, input logic [15:0] address,
                                                        input logic [31:0] value);
  return raw_request(OP_WRITE, 16'd1, u_host.nonce, u_host.session, seq, 32'(address), word_bytes(value));
endfunction

function automatic rgmii_host_pkg::bytes_t open_request(input logic [31:0] nonce);
  rgmii_host_pkg::bytes_t none;
  return raw_request(OP_OPEN, 16'd0, nonce, 32'd0, 32'd0, 32'd0, none);
endfunction

// Every frame the device sends for the given time, protocol replies and ARP replies apart.
rgmii_host_pkg::reply_t collected[$];
rgmii_host_pkg::frame_c arp_collected[$];
int other_frames;

task automatic collect(input real us);
  rgmii_host_pkg::frame_c f;
  rgmii_host_pkg::reply_t r;
  real stop = $realtime + us * 1000.0;
  collected.delete();
  arp_collected.delete();
  other_frames = 0;
  while ($realtime < stop) begin
    u_host.next_frame(1, f);
    if (f != null) begin
      if (u_host.is_arp_reply(f))        arp_collected.push_back(f);
      else if (u_host.decode_reply(f, r)) collected.push_back(r);
      else                               other_frames++;
    end
  end
endtask

function automatic string reply_list();
  string text = "";
  foreach (collected[i])
    text = {text, $sformatf(" (op %h seq %0d session %0d status %0d)", collected[i].op, collected[i].seq,
                            collected[i].session, collected[i].status)};
  return text;
endfunction

task automatic host_rules_hold();
  check(u_host.fcs_errors == 0 && u_host.format_errors == 0 && u_host.gap_errors == 0,
        $sformatf("host saw %0d FCS, %0d format and %0d gap errors", u_host.fcs_errors, u_host.format_errors,
                  u_host.gap_errors));
endtask

// CLK_HOST RESET
// PLL_B lock is forced low for 1 us where it leaves the clock generator, and its outputs run
// on, as the PLL model's do when lock drops. A glitch of clk_osc would drop PLL_C as well,
// and the SDRAM model does not accept the CKE low that the clk_sdram reset then drives.
real host_reset_time;

task automatic host_clock_reset();
  force dut.pll_b_locked = 1'b0;
  wait (dut.rst_host === 1'b1);
  host_reset_time = $realtime;
  host_open = 1'b0;
  wait_us(1.0);
  release dut.pll_b_locked;
endtask

task automatic wait_host_release(input real limit_us);
  real start = $realtime;
  while (dut.rst_host !== 1'b0 && ($realtime - start) < limit_us * 1000.0) #(10.0);
  check(dut.rst_host === 1'b0, $sformatf("clk_host reset released within %.0f us", limit_us));
  $display("[%0t] clk_host reset held %.2f us", $time, ($realtime - host_reset_time) / 1000.0);
endtask

// The first STATUS read opens the session, and reads go on until PLL_A is locked.
task automatic attach_ready();
  wait_status(32'h0000_0004, 1000.0);
endtask

// FLASH ERASE
// Sector 0 belongs to the update image, so the erase is allowed. The model takes 300 us.
task automatic start_erase(output logic [31:0] seq, output rgmii_host_pkg::bytes_t frame);
  host_write(REG_FLASH_ADDRESS, 32'h0000_0000);
  seq   = u_host.last_seq + 1;
  frame = write_request(seq, REG_FLASH_COMMAND, 32'd3);
  u_host.send_frame(frame);
endtask

// ================================================================
// REPLAY CASES
// ================================================================

// replay_retransmit_during_erase: repeats of the erase request while it runs are dropped,
// an ARP request is answered, one reply comes after the erase and a later repeat gets the
// cached reply without a second erase
task automatic scenario_replay_retransmit_erase();
  rgmii_host_pkg::bytes_t frame;
  logic [31:0] seq;
  int erases_before;
  real started;
  attach_ready();
  erases_before = u_flash.erases;
  start_erase(seq, frame);
  started = $realtime;
  repeat (3) begin
    collect(40.0);
    check(collected.size() == 0, $sformatf("no reply while the erase runs, got%s", reply_list()));
    u_host.send_frame(frame);
  end
  u_host.send_frame(u_host.arp_request());
  collect(20.0);
  check(arp_collected.size() == 1 && collected.size() == 0,
        $sformatf("%0d ARP replies and %0d protocol replies while the erase runs", arp_collected.size(),
                  collected.size()));
  collect(400.0);
  check(collected.size() == 1 && collected[0].seq == seq && collected[0].status == 0,
        $sformatf("one reply after the erase, got%s", reply_list()));
  check($realtime - started > 250_000.0, $sformatf("erase answered %.0f us after it was sent",
                                                   ($realtime - started) / 1000.0));
  u_host.send_frame(frame);
  collect(30.0);
  check(collected.size() == 1 && collected[0].seq == seq, $sformatf("a later repeat gets the cached reply, got%s",
                                                                    reply_list()));
  wait_us(20.0);
  check(u_flash.erases == erases_before + 1 && writes_to(REG_FLASH_COMMAND) == 1,
        $sformatf("%0d erases and %0d FLASH_COMMAND writes, 1 expected", u_flash.erases - erases_before,
                  writes_to(REG_FLASH_COMMAND)));
  u_host.last_seq = seq;
  host_rules_hold();
endtask

// replay_open_while_running: an open-session during the erase is dropped, the next is served
task automatic scenario_replay_open_running();
  rgmii_host_pkg::bytes_t frame;
  logic [31:0] seq;
  logic [31:0] session_before;
  bit ok;
  attach_ready();
  session_before = u_host.session;
  start_erase(seq, frame);
  wait_us(20.0);
  u_host.send_frame(open_request(32'hB0B0_0002));
  collect(400.0);
  check(collected.size() == 1 && collected[0].op == (OP_WRITE | 8'h80) && collected[0].seq == seq,
        $sformatf("only the erase is answered, got%s", reply_list()));
  u_host.last_seq = seq;
  u_host.open_session(32'hB0B0_0002, ok);
  check(ok && u_host.session == session_before + 1 && u_host.last_seq == seq,
        $sformatf("the open after the erase gives count %0d and last %0d", u_host.session, u_host.last_seq));
  host_write(REG_FLASH_ADDRESS, 32'h0000_1000);
  host_rules_hold();
endtask

// replay_old_open_reopens: A's duplicated open, held until B has opened, opens a new count.
// A's held request and B's next request are then dropped, and B opens again and goes on.
task automatic scenario_replay_old_open();
  rgmii_host_pkg::bytes_t open_a, held_a, next_b;
  logic [31:0] nonce_a, session_a, value;
  bit ok;
  attach_ready();
  host_write(REG_FLASH_ADDRESS, 32'h0000_0A00);
  nonce_a   = u_host.nonce;
  session_a = u_host.session;
  open_a    = open_request(nonce_a);
  held_a    = write_request(u_host.last_seq + 1, REG_FLASH_ADDRESS, 32'h0000_0AAA);

  u_host.open_session(32'hB0B0_0003, ok);
  check(ok && u_host.session == session_a + 1, $sformatf("B opened with count %0d", u_host.session));
  u_host.send_frame(open_a);
  collect(20.0);
  check(collected.size() == 1 && collected[0].nonce == nonce_a && collected[0].session == session_a + 2,
        $sformatf("A's held open opens count %0d, got%s", session_a + 2, reply_list()));

  next_b = write_request(u_host.last_seq + 1, REG_FLASH_ADDRESS, 32'h0000_0BBB);
  u_host.send_frame(held_a);
  u_host.send_frame(next_b);
  collect(30.0);
  check(collected.size() == 0 && writes_to(REG_FLASH_ADDRESS) == 1,
        $sformatf("A's held request and B's request dropped, got%s and %0d writes", reply_list(),
                  writes_to(REG_FLASH_ADDRESS)));

  u_host.open_session(32'hB0B0_0003, ok);
  check(ok && u_host.session == session_a + 3, $sformatf("B opened again with count %0d", u_host.session));
  host_write(REG_FLASH_ADDRESS, 32'h0000_0B0B);
  host_read(REG_FLASH_ADDRESS, value);
  check(value == 32'h0000_0B0B && writes_to(REG_FLASH_ADDRESS) == 2,
        $sformatf("B goes on: register reads %h after %0d writes", value, writes_to(REG_FLASH_ADDRESS)));
  host_rules_hold();
endtask

// replay_device_reset_old_session: after a clk_host reset B opens with the count that A had,
// and A's request with that count is dropped because the nonce differs
task automatic scenario_replay_device_reset();
  rgmii_host_pkg::bytes_t held_a;
  logic [31:0] nonce_a, session_a, value;
  bit ok;
  attach_ready();
  nonce_a   = u_host.nonce;
  session_a = u_host.session;
  held_a    = raw_request(OP_WRITE, 16'd1, nonce_a, session_a, 32'd1, 32'(REG_FLASH_ADDRESS),
                          word_bytes(32'h0000_0AAA));
  check(session_a == 0, $sformatf("A holds count %0d, the first after power-up", session_a));

  host_clock_reset();
  wait_host_release(100.0);
  u_host.open_session(32'hB0B0_0004, ok);
  check(ok && u_host.session == session_a && u_host.last_seq == 0,
        $sformatf("B opened with count %0d and last %0d after the reset", u_host.session, u_host.last_seq));

  // A's request carries count 0 and number 1, as B's next request will
  u_host.send_frame(held_a);
  collect(30.0);
  check(collected.size() == 0 && writes_to(REG_FLASH_ADDRESS) == 0,
        $sformatf("A's request dropped, got%s", reply_list()));
  host_write(REG_FLASH_ADDRESS, 32'h0000_0B0B);
  host_read(REG_FLASH_ADDRESS, value);
  check(value == 32'h0000_0B0B && writes_to(REG_FLASH_ADDRESS) == 1,
        $sformatf("B's request 1 executed once, register reads %h", value));
  host_rules_hold();
endtask

// replay_quiet_time: a packet cut by a clk_host reset and packets within the quiet time get
// no reply and reach no register. The first open-session after the quiet time is served.
task automatic scenario_replay_quiet_time();
  rgmii_host_pkg::bytes_t long_write, open_frame;
  logic [31:0] values[$];
  logic [31:0] value;
  real released, served;
  int sent = 0;
  bit ok;
  attach_ready();
  for (int i = 0; i < 64; i++) values.push_back(32'h5100_0000 + 32'(i));
  begin
    rgmii_host_pkg::bytes_t data;
    foreach (values[i]) data = {data, word_bytes(values[i])};
    long_write = raw_request(OP_WRITE, 16'd64, u_host.nonce, u_host.session, u_host.last_seq + 1, 32'h0000_0100,
                             data);
  end

  // the reset falls 1 us into a frame of 2.8 us
  fork
    u_host.send_frame(long_write);
    begin
      wait_us(1.0);
      host_clock_reset();
    end
  join
  check(dut.rst_host === 1'b1, "the write frame ended inside the clk_host reset");
  wait_host_release(100.0);
  released = $realtime;

  // in the first cycle after the release, then every 10 us
  open_frame = open_request(32'hC0C0_0005);
  served = 0.0;
  while (served == 0.0 && $realtime - released < 200_000.0) begin
    u_host.send_frame(sent % 3 == 1 ? u_host.arp_request() :
                      sent % 3 == 2 ? raw_request(OP_WRITE, 16'd1, 32'hC0C0_0005, 32'd0, 32'd1, 32'(REG_FLASH_ADDRESS),
                                                  word_bytes(32'h0000_0CCC)) : open_frame);
    sent++;
    collect(10.0);
    if (collected.size() != 0 || arp_collected.size() != 0) served = $realtime;
  end
  $display("[%0t] first reply %.1f us after the clk_host reset ended, %0d packets sent", $time,
           (served - released) / 1000.0, sent);
  check(served - released > QUIET_CYCLES * 8.0 && served - released < QUIET_CYCLES * 8.0 + 40_000.0,
        $sformatf("first reply %.1f us after the release, quiet time %.0f us", (served - released) / 1000.0,
                  QUIET_CYCLES * 8.0 / 1000.0));
  check(quiet_accesses == 0, $sformatf("%0d register accesses in the quiet time", quiet_accesses));

  u_host.nonce = 32'hC0C0_0005;
  u_host.open_session(32'hC0C0_0005, ok);
  check(ok && u_host.session == 0 && u_host.last_seq == 0,
        $sformatf("session after the quiet time: count %0d, last %0d", u_host.session, u_host.last_seq));
  host_open = ok;
  host_read(REG_FLASH_ADDRESS, value);
  check(value == 32'h0 && writes_to(REG_FLASH_ADDRESS) == 0 && writes_to(16'h0100) == 0,
        $sformatf("FLASH_ADDRESS reads %h, %0d writes to it and %0d to the cut frame's address", value,
                  writes_to(REG_FLASH_ADDRESS), writes_to(16'h0100)));
  host_rules_hold();
endtask

// replay_open_repeat: a repeat of the current open returns the same count and number and
// leaves the cached reply in place
task automatic scenario_replay_open_repeat();
  rgmii_host_pkg::bytes_t last_write;
  logic [31:0] seq;
  attach_ready();
  host_write(REG_FLASH_ADDRESS, 32'h0000_0D01);
  host_write(REG_FLASH_ADDRESS, 32'h0000_0D02);
  seq = u_host.last_seq;
  last_write = write_request(seq, REG_FLASH_ADDRESS, 32'h0000_0D02);

  repeat (2) begin
    u_host.send_frame(open_request(u_host.nonce));
    collect(20.0);
    check(collected.size() == 1 && collected[0].op == (OP_OPEN | 8'h80) && collected[0].session == u_host.session &&
          collected[0].seq == seq, $sformatf("repeat of the open, count %0d and last %0d expected, got%s",
                                             u_host.session, seq, reply_list()));
  end
  u_host.send_frame(last_write);
  collect(20.0);
  check(collected.size() == 1 && collected[0].seq == seq && writes_to(REG_FLASH_ADDRESS) == 2,
        $sformatf("the last request still gets its cached reply, got%s", reply_list()));
  host_write(REG_FLASH_ADDRESS, 32'h0000_0D03);
  check(u_host.last_seq == seq + 1, "the next number is executed after the repeats");
  host_rules_hold();
endtask

// replay_cache_mismatch: a repeat of last with the right number and a wrong nonce or count
// is dropped, the right one gets the cache
task automatic scenario_replay_cache_mismatch();
  logic [31:0] seq;
  attach_ready();
  host_write(REG_FLASH_ADDRESS, 32'h0000_0E77);
  seq = u_host.last_seq;
  u_host.send_frame(raw_request(OP_WRITE, 16'd1, u_host.nonce ^ 32'h1, u_host.session, seq,
                                32'(REG_FLASH_ADDRESS), word_bytes(32'h0000_0E77)));
  u_host.send_frame(raw_request(OP_WRITE, 16'd1, u_host.nonce, u_host.session + 1, seq,
                                32'(REG_FLASH_ADDRESS), word_bytes(32'h0000_0E77)));
  collect(30.0);
  check(collected.size() == 0, $sformatf("repeats with a wrong nonce or count dropped, got%s", reply_list()));
  u_host.send_frame(write_request(seq, REG_FLASH_ADDRESS, 32'h0000_0E77));
  collect(20.0);
  check(collected.size() == 1 && collected[0].seq == seq && writes_to(REG_FLASH_ADDRESS) == 1,
        $sformatf("the right repeat gets the cache, got%s and %0d writes", reply_list(),
                  writes_to(REG_FLASH_ADDRESS)));
  host_rules_hold();
endtask

// ================================================================
// ETHERNET ERRORS AND STALLS
// ================================================================

// Registers that a dropped frame could reach, read before and after.
localparam int WATCHED = 4;
localparam logic [15:0] WATCHED_ADDRESS [WATCHED] = '{REG_FLASH_ADDRESS, REG_MUX_SETTLE, REG_WD_TIMEOUT,
                                                     REG_CONTROL};

task automatic read_watched(output logic [31:0] values [WATCHED]);
  for (int i = 0; i < WATCHED; i++) host_read(WATCHED_ADDRESS[i], values[i]);
endtask

// Every malformed or misaddressed copy of one write is dropped and the registers keep their
// values. The good copy is then executed once.
task automatic scenario_ethernet_dropped();
  rgmii_host_pkg::bytes_t good, bad, payload;
  logic [31:0] values_before [WATCHED];
  logic [31:0] values_after [WATCHED];
  logic [31:0] seq;
  int writes_before, accesses_before;
  int unsigned sent_before;
  string kinds [$];
  attach_ready();
  host_write(REG_FLASH_ADDRESS, 32'h0000_0F00);
  read_watched(values_before);
  seq = u_host.last_seq + 1;
  payload = u_host.request_payload(OP_WRITE, 16'd1, u_host.nonce, u_host.session, seq, 32'(REG_FLASH_ADDRESS),
                                   word_bytes(32'h0000_0F55));
  good = u_host.udp_frame(payload);
  writes_before   = writes_to(REG_FLASH_ADDRESS);
  accesses_before = bus_accesses;
  sent_before     = u_host.frames_sent;

  u_host.send_frame(good, 1'b1, 1'b1);
  kinds.push_back("bad FCS");
  u_host.send_frame(good, 1'b1, 1'b0, 30);
  kinds.push_back("RX_ER");
  bad = good;
  bad = bad[0:49];
  u_host.send_frame(bad, 1'b0);
  kinds.push_back("runt of 54 bytes");
  u_host.send_frame(u_host.udp_frame(payload, 48'h02_44_50_55_54_01));
  kinds.push_back("another MAC");
  u_host.send_frame(u_host.udp_frame(payload, 48'hFF_FF_FF_FF_FF_FF));
  kinds.push_back("broadcast MAC");

  // +plant_good_frame hides the good copy in the burst, and the drop checks must then fail
  if ($test$plusargs("plant_good_frame")) begin
    u_host.send_frame(good);
    kinds.push_back("good copy");
  end
  u_host.send_frame(u_host.udp_frame(payload, u_host.DEVICE_MAC, 32'hC0A8_0A21));
  kinds.push_back("another IP address");
  u_host.send_frame(u_host.udp_frame(payload, u_host.DEVICE_MAC, u_host.DEVICE_IP, 16'd17489));
  kinds.push_back("another UDP port");
  u_host.send_frame(u_host.udp_frame(payload, u_host.DEVICE_MAC, u_host.DEVICE_IP, u_host.DEVICE_PORT, 1'b1, 1'b1));
  kinds.push_back("bad IP checksum");
  u_host.send_frame(u_host.udp_frame(payload, u_host.DEVICE_MAC, u_host.DEVICE_IP, u_host.DEVICE_PORT, 1'b1, 1'b0,
                                     1'b1));
  kinds.push_back("bad UDP checksum");
  u_host.send_frame(u_host.udp_frame(payload, u_host.DEVICE_MAC, u_host.DEVICE_IP, u_host.DEVICE_PORT, 1'b1, 1'b0,
                                     1'b0, 1'b1));
  kinds.push_back("fragment");
  bad = good;
  bad[12] = 8'h86;
  bad[13] = 8'hDD;
  u_host.send_frame(bad);
  kinds.push_back("unknown EtherType");
  bad = good;
  while (bad.size() < 1530) bad.push_back(8'h00);
  u_host.send_frame(bad);
  kinds.push_back("1,534 bytes");
  u_host.send_frame(u_host.arp_request(32'hC0A8_0A21));
  kinds.push_back("ARP for another address");
  u_host.send_frame(u_host.arp_request(), 1'b0);
  kinds.push_back("ARP runt");
  bad = u_host.arp_request();
  bad[21] = 8'h02;
  u_host.send_frame(bad);
  kinds.push_back("ARP reply");
  collect(30.0);

  check(u_host.frames_sent - sent_before == kinds.size(), $sformatf("%0d bad frames sent", kinds.size()));
  check(collected.size() == 0 && arp_collected.size() == 0 && other_frames == 0,
        $sformatf("%0d protocol, %0d ARP and %0d other frames sent in answer to dropped frames", collected.size(),
                  arp_collected.size(), other_frames));
  check(bus_accesses == accesses_before && writes_to(REG_FLASH_ADDRESS) == writes_before,
        $sformatf("%0d register accesses from dropped frames", bus_accesses - accesses_before));
  // the good copy, still the next number, then with UDP checksum zero as a repeat
  u_host.send_frame(good);
  collect(20.0);
  check(collected.size() == 1 && collected[0].seq == seq && collected[0].status == 0,
        $sformatf("the good copy is served, got%s", reply_list()));
  u_host.last_seq = seq;
  u_host.send_frame(u_host.udp_frame(payload, u_host.DEVICE_MAC, u_host.DEVICE_IP, u_host.DEVICE_PORT, 1'b0));
  collect(20.0);
  check(collected.size() == 1 && writes_to(REG_FLASH_ADDRESS) == writes_before + 1,
        $sformatf("a repeat with UDP checksum zero gets the cache, %0d writes", writes_to(REG_FLASH_ADDRESS) -
                  writes_before));

  // only the good copy changed a register
  values_before[0] = 32'h0000_0F55;
  read_watched(values_after);
  for (int i = 0; i < WATCHED; i++)
    check(values_after[i] == values_before[i], $sformatf("register %h reads %h, %h expected",
                                                         WATCHED_ADDRESS[i], values_after[i], values_before[i]));
  host_rules_hold();
endtask

// A runt of 20 bytes and its FCS, the start of a write that ends inside the IPv4 header,
// gets no reply and changes no register. A read with the same number 10 us later is
// answered at its first send, and MAC_RX_FRAMES counts both frames, the runt having a good FCS.
task automatic scenario_ethernet_runt_read();
  rgmii_host_pkg::bytes_t runt, read_frame;
  logic [31:0] seq, frames_before, frames_after;
  int unsigned sent;
  attach_ready();
  host_write(REG_FLASH_ADDRESS, 32'h0000_0C20);
  host_read(REG_MAC_RX_FRAMES, frames_before);
  sent = u_host.frames_sent;
  seq  = u_host.last_seq + 1;
  runt = write_request(seq, REG_FLASH_ADDRESS, 32'h0000_0BAD);
  runt = runt[0:19];
  read_frame = raw_request(OP_READ, 16'd1, u_host.nonce, u_host.session, seq, 32'(REG_FLASH_ADDRESS),
                           u_host.no_data);

  u_host.send_frame(runt, 1'b0);
  wait_us(10.0);
  u_host.send_frame(read_frame);
  collect(20.0);
  check(collected.size() == 1 && collected[0].op == (OP_READ | 8'h80) && collected[0].seq == seq &&
        collected[0].status == 0 && collected[0].data.size() == 4 && u_host.get32(collected[0].data, 0) == 32'h0C20,
        $sformatf("the read after a runt of 20 bytes answered at its first send, got%s", reply_list()));
  if (collected.size() == 0) begin
    u_host.send_frame(read_frame);
    collect(20.0);
  end
  u_host.last_seq = seq;

  host_read(REG_MAC_RX_FRAMES, frames_after);
  check(frames_after - frames_before == u_host.frames_sent - sent,
        $sformatf("MAC_RX_FRAMES counted %0d frames, %0d sent", frames_after - frames_before,
                  u_host.frames_sent - sent));
  check(writes_to(REG_FLASH_ADDRESS) == 1, $sformatf("%0d writes to FLASH_ADDRESS, the runt's not executed",
                                                     writes_to(REG_FLASH_ADDRESS)));
  host_rules_hold();
endtask

// The first 57 bytes of a register read and their FCS, 61 bytes after the SFD, end one
// byte before the end of the read's UDP datagram (bytes 34 to 61). The runt gets no reply
// and changes no register. The whole read, with the same number and a UDP checksum, 10 us
// later is answered at its first send, and MAC_RX_FRAMES counts both frames.
task automatic scenario_ethernet_runt_datagram_end();
  rgmii_host_pkg::bytes_t runt, read_frame;
  logic [31:0] values_before [WATCHED];
  logic [31:0] values_after [WATCHED];
  logic [31:0] seq, frames_before, frames_after;
  int unsigned sent;
  int accesses_before;
  attach_ready();
  host_write(REG_FLASH_ADDRESS, 32'h0000_0C3D);
  read_watched(values_before);
  host_read(REG_MAC_RX_FRAMES, frames_before);
  sent = u_host.frames_sent;
  accesses_before = bus_accesses;
  seq  = u_host.last_seq + 1;
  read_frame = raw_request(OP_READ, 16'd1, u_host.nonce, u_host.session, seq, 32'(REG_FLASH_ADDRESS),
                           u_host.no_data);
  runt = read_frame[0:56];
  check({read_frame[38], read_frame[39]} == 16'd28 && {read_frame[40], read_frame[41]} != 16'd0,
        $sformatf("the read has UDP length %0d and checksum %h", {read_frame[38], read_frame[39]},
                  {read_frame[40], read_frame[41]}));

  u_host.send_frame(runt, 1'b0);
  wait_us(10.0);
  u_host.send_frame(read_frame);
  collect(20.0);
  check(collected.size() == 1 && collected[0].op == (OP_READ | 8'h80) && collected[0].seq == seq &&
        collected[0].status == 0 && collected[0].data.size() == 4 && u_host.get32(collected[0].data, 0) == 32'h0C3D,
        $sformatf("the read after a runt of 61 bytes answered at its first send, got%s", reply_list()));
  check(bus_accesses - accesses_before == 1,
        $sformatf("%0d register accesses for the runt and the read", bus_accesses - accesses_before));
  if (collected.size() == 0) begin
    u_host.send_frame(read_frame);
    collect(20.0);
  end
  u_host.last_seq = seq;

  host_read(REG_MAC_RX_FRAMES, frames_after);
  check(frames_after - frames_before == u_host.frames_sent - sent,
        $sformatf("MAC_RX_FRAMES counted %0d frames, %0d sent", frames_after - frames_before,
                  u_host.frames_sent - sent));
  read_watched(values_after);
  for (int i = 0; i < WATCHED; i++)
    check(values_after[i] == values_before[i], $sformatf("register %h reads %h, %h expected",
                                                         WATCHED_ADDRESS[i], values_after[i], values_before[i]));
  check(writes_to(REG_FLASH_ADDRESS) == 1, $sformatf("%0d writes to FLASH_ADDRESS", writes_to(REG_FLASH_ADDRESS)));
  host_rules_hold();
endtask

// ARP requests, broadcast and to the station address, each answered once with the
// device's addresses, while a protocol session goes on
task automatic scenario_ethernet_arp();
  rgmii_host_pkg::bytes_t unicast;
  logic [31:0] value;
  attach_ready();
  u_host.send_frame(u_host.arp_request());
  collect(20.0);
  check(arp_collected.size() == 1 && collected.size() == 0,
        $sformatf("%0d replies to a broadcast ARP request", arp_collected.size()));
  if (arp_collected.size() == 1) begin
    rgmii_host_pkg::bytes_t d = arp_collected[0].data;
    check({d[6], d[7], d[8], d[9], d[10], d[11]} == u_host.DEVICE_MAC && {d[12], d[13]} == 16'h0806 &&
          {d[14], d[15], d[16], d[17], d[18], d[19]} == 48'h0001_0800_0604,
          "ARP reply source, EtherType and hardware fields");
  end

  unicast = u_host.arp_request();
  for (int i = 0; i < 6; i++) unicast[i] = u_host.DEVICE_MAC[47 - 8 * i -: 8];
  u_host.send_frame(unicast);
  collect(20.0);
  check(arp_collected.size() == 1, $sformatf("%0d replies to an ARP request to the station address",
                                             arp_collected.size()));

  host_write(REG_FLASH_ADDRESS, 32'h0000_0A49);
  u_host.send_frame(u_host.arp_request());
  host_read(REG_FLASH_ADDRESS, value);
  check(value == 32'h0000_0A49, "the session goes on around an ARP request");
  host_rules_hold();
endtask

// Frames at the minimum gap: bad frames ahead of a good request, an ARP request ahead of a
// read, and a burst of twelve, are all taken apart correctly. The host model ends a frame
// with one idle byte time before it counts the gap, so a gap of 11 makes the 12 of the
// standard.
task automatic send_tight(input rgmii_host_pkg::bytes_t frame, input bit pad = 1'b1, input bit bad_fcs = 1'b0);
  u_host.send_frame(frame, pad, bad_fcs, -1, 7, 11);
endtask

task automatic scenario_ethernet_back_to_back();
  rgmii_host_pkg::bytes_t good, other_mac, read_frame, other_port;
  logic [31:0] seq;
  int writes_before;
  attach_ready();
  writes_before = writes_to(REG_FLASH_ADDRESS);
  seq  = u_host.last_seq + 1;
  good = write_request(seq, REG_FLASH_ADDRESS, 32'h0000_0B2B);
  other_mac = u_host.udp_frame(u_host.request_payload(OP_WRITE, 16'd1, u_host.nonce, u_host.session, seq,
                                                      32'(REG_FLASH_ADDRESS), word_bytes(32'h0000_0BAD)),
                               48'h02_44_50_55_54_01);

  send_tight(good, 1'b1, 1'b1);
  send_tight(other_mac);
  send_tight(u_host.arp_request(), 1'b0);
  send_tight(good);
  collect(20.0);
  check(collected.size() == 1 && collected[0].seq == seq && writes_to(REG_FLASH_ADDRESS) == writes_before + 1,
        $sformatf("the good request after three bad frames at the minimum gap, got%s", reply_list()));
  u_host.last_seq = seq;

  read_frame = raw_request(OP_READ, 16'd1, u_host.nonce, u_host.session, seq + 1, 32'(REG_FLASH_ADDRESS),
                           u_host.no_data);
  send_tight(u_host.arp_request());
  send_tight(read_frame);
  collect(20.0);
  check(arp_collected.size() == 1 && collected.size() == 1 && collected[0].data.size() == 4 &&
        collected[0].data[2] == 8'h0B && collected[0].data[3] == 8'h2B,
        $sformatf("ARP request and read at the minimum gap: %0d ARP replies, protocol replies%s", arp_collected.size(),
                  reply_list()));
  u_host.last_seq = seq + 1;

  // eleven frames to another port, then the request
  other_port = u_host.udp_frame(u_host.request_payload(OP_WRITE, 16'd1, u_host.nonce, u_host.session, seq + 2,
                                                       32'(REG_FLASH_ADDRESS), word_bytes(32'h0000_0BAD)),
                                u_host.DEVICE_MAC, u_host.DEVICE_IP, 16'd17490);
  repeat (11) send_tight(other_port);
  send_tight(write_request(seq + 2, REG_FLASH_ADDRESS, 32'h0000_0B3B));
  collect(20.0);
  check(collected.size() == 1 && writes_to(REG_FLASH_ADDRESS) == writes_before + 2,
        $sformatf("the last of twelve frames at the minimum gap is served once, got%s", reply_list()));
  u_host.last_seq = seq + 2;
  host_rules_hold();
endtask

// A slow host: long preambles and idle gaps, a reply left unread and the request sent again
// long after, and a host that resends before the reply arrives.
task automatic scenario_ethernet_slow_host();
  rgmii_host_pkg::bytes_t frame;
  logic [31:0] seq, value;
  int writes_before;
  attach_ready();
  writes_before = writes_to(REG_FLASH_ADDRESS);

  // 15-byte preamble, 200 idle byte times after each frame
  seq = u_host.last_seq + 1;
  frame = write_request(seq, REG_FLASH_ADDRESS, 32'h0000_05A1);
  u_host.send_frame(frame, 1'b1, 1'b0, -1, 15, 200);
  collect(20.0);
  check(collected.size() == 1 && collected[0].seq == seq, $sformatf("long preamble and gap, got%s", reply_list()));

  // the reply is ignored and the host resends 300 us later
  wait_us(300.0);
  u_host.send_frame(frame, 1'b1, 1'b0, -1, 7, 12);
  collect(20.0);
  check(collected.size() == 1 && collected[0].seq == seq && writes_to(REG_FLASH_ADDRESS) == writes_before + 1,
        $sformatf("a late resend gets the cached reply, got%s", reply_list()));
  u_host.last_seq = seq;

  // the next request sent three times at the minimum gap, as by a host whose timer is too short
  frame = write_request(seq + 1, REG_FLASH_ADDRESS, 32'h0000_05A2);
  repeat (3) u_host.send_frame(frame);
  collect(20.0);
  check(collected.size() >= 1 && collected.size() <= 3 && writes_to(REG_FLASH_ADDRESS) == writes_before + 2,
        $sformatf("three quick copies executed once, %0d replies", collected.size()));
  foreach (collected[i]) check(collected[i].seq == seq + 1, "every reply is for the repeated request");
  u_host.last_seq = seq + 1;

  // a preamble of one byte is still a frame
  frame = write_request(seq + 2, REG_FLASH_ADDRESS, 32'h0000_05A3);
  u_host.send_frame(frame, 1'b1, 1'b0, -1, 1, 12);
  collect(20.0);
  check(collected.size() == 1 && collected[0].seq == seq + 2, $sformatf("one-byte preamble, got%s", reply_list()));
  u_host.last_seq = seq + 2;
  host_read(REG_FLASH_ADDRESS, value);
  check(value == 32'h0000_05A3, $sformatf("FLASH_ADDRESS reads %h", value));
  host_rules_hold();
endtask

`SCENARIO("replay_retransmit_during_erase", scenario_replay_retransmit_erase, 1, 3000)
`SCENARIO("replay_open_while_running", scenario_replay_open_running, 1, 3000)
`SCENARIO("replay_old_open_reopens", scenario_replay_old_open, 1, 3000)
`SCENARIO("replay_device_reset_old_session", scenario_replay_device_reset, 1, 3000)
`SCENARIO("replay_quiet_time", scenario_replay_quiet_time, 1, 3000)
`SCENARIO("replay_open_repeat", scenario_replay_open_repeat, 1, 3000)
`SCENARIO("replay_cache_mismatch", scenario_replay_cache_mismatch, 1, 3000)
`SCENARIO("ethernet_dropped_frames", scenario_ethernet_dropped, 1, 3000)
`SCENARIO("ethernet_runt_read", scenario_ethernet_runt_read, 1, 3000)
`SCENARIO("ethernet_runt_datagram_end", scenario_ethernet_runt_datagram_end, 1, 3000)
`SCENARIO("ethernet_arp", scenario_ethernet_arp, 1, 3000)
`SCENARIO("ethernet_back_to_back", scenario_ethernet_back_to_back, 1, 3000)
`SCENARIO("ethernet_slow_host", scenario_ethernet_slow_host, 1, 3000)
