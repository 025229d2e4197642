`timescale 1ns / 1ps
// Unit testbench of host_proto against the RGMII host model, a register slave and an SDRAM host-port responder.

module tb_host_proto;
  import rgmii_host_pkg::*;

  localparam int QUIET        = 20_000;
  localparam int SD_TIMEOUT   = 5_000;
  localparam logic [15:0] STALL_ADDR = 16'h3000;   // a write here stalls like a flash erase

  localparam byte unsigned OP_OPEN = 8'h01, OP_REG_READ = 8'h02, OP_REG_WRITE = 8'h03,
                           OP_SDRAM_READ = 8'h04, OP_SDRAM_WRITE = 8'h05;

  // CLOCKS AND RESETS
  logic clk_host = 1'b0, clk_rx;
  always #4 clk_host = !clk_host;

  logic rst_host_request = 1'b1, rst_rx_request = 1'b1;
  logic rst_host, rst_rx;

  reset_sync u_rst_host (.clk(clk_host), .rst_in(rst_host_request), .rst_out(rst_host));
  reset_sync u_rst_rx   (.clk(clk_rx),   .rst_in(rst_rx_request),   .rst_out(rst_rx));

  // DUT
  logic        reg_valid, reg_write, reg_ready;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata, reg_rdata;
  logic        hs_req_valid, hs_req_ready, hs_req_write, hs_wdata_valid, hs_wdata_ready, hs_rdata_valid;
  logic        hs_reset = 1'b0;
  logic [23:0] hs_req_addr;
  logic [5:0]  hs_req_len;
  logic [15:0] hs_wdata, hs_rdata;
  wire         rgmii_rxc, rgmii_rx_ctl, rgmii_txc, rgmii_tx_ctl;
  wire  [3:0]  rgmii_rxd, rgmii_txd;
  logic        phy_mdc, phy_reset_n, reply_sent;
  logic        txc_delay_loadn = 1, txc_delay_move = 0, txc_delay_direction = 0, txc_delay_flag;
  logic        rx_delay_loadn = 1, rx_delay_move = 0, rx_delay_direction = 0, rx_delay_flag;
  logic        rx_frame_end, tx_frame_end, sdram_active;
  logic [2:0]  rx_frame_flags;
  wire         phy_mdio;

  assign #2 clk_rx = rgmii_rxc;

  host_proto #(.QUIET_CYCLES(QUIET), .PHY_RESET_CYCLES(1000), .SDRAM_TIMEOUT_CYCLES(SD_TIMEOUT)) dut (.*);

  rgmii_host #(.RXC_PERIOD_NS(8.0008)) host (
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd
  );

  // SCENARIO BOOKKEEPING
  // A check counts against the scenario that is running, or against the one it
  // names. run.sh expects every scenario of its list to report PASS.
  string scenario_names[$];
  int    scenario_errors[string];
  string current = "setup";
  int    errors = 0;

  function automatic void note_scenario(input string name);
    if (!scenario_errors.exists(name)) begin
      scenario_names.push_back(name);
      scenario_errors[name] = 0;
    end
  endfunction

  function automatic void scenario(input string name);
    note_scenario(name);
    current = name;
    $display("%t scenario %s", $time, name);
  endfunction

  function automatic void check_for(input string name, input bit condition, input string message);
    note_scenario(name);
    if (!condition) begin
      errors++;
      scenario_errors[name]++;
      $display("%t ERROR: %s: %s", $time, name, message);
    end
  endfunction

  function automatic void check(input bit condition, input string message);
    check_for(current, condition, message);
  endfunction

  // ================================================================
  // REGISTER SLAVE
  // ================================================================

  logic [31:0] regs [int];
  int unsigned writes_at [int];
  int          reg_latency = 2;
  int          stall_cycles = 30_000;
  bit          in_access, ready_seen;
  int          wait_left;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic        held_write;

  always @(posedge clk_host) begin
    check(!(ready_seen && reg_valid), "reg_valid high in the cycle after reg_ready");
    check(!(in_access && (!reg_valid || reg_addr != held_addr || reg_write != held_write ||
                          (held_write && reg_wdata != held_wdata)) && !rst_host),
          "register access changed before reg_ready");
    ready_seen = reg_ready;
  end

  always @(posedge clk_host or posedge rst_host) begin
    if (rst_host) begin
      reg_ready <= 1'b0;
      in_access <= 1'b0;
    end else begin
      reg_ready <= 1'b0;
      if (reg_valid && !reg_ready && !in_access) begin
        in_access  <= 1'b1;
        held_addr  <= reg_addr;
        held_write <= reg_write;
        held_wdata <= reg_wdata;
        wait_left  <= (reg_write && reg_addr == STALL_ADDR) ? stall_cycles : reg_latency;
      end else if (in_access) begin
        if (wait_left == 0) begin
          reg_ready <= 1'b1;
          in_access <= 1'b0;
          if (held_write) begin
            regs[int'(held_addr)] = held_wdata;
            writes_at[int'(held_addr)] = writes_at.exists(int'(held_addr)) ? writes_at[int'(held_addr)] + 1 : 1;
          end else begin
            reg_rdata <= regs.exists(int'(held_addr)) ? regs[int'(held_addr)] : {16'hA5A5, held_addr};
          end
        end else begin
          wait_left <= wait_left - 1;
        end
      end
    end
  end

  function automatic int unsigned writes(input logic [15:0] address);
    return writes_at.exists(int'(address)) ? writes_at[int'(address)] : 0;
  endfunction

  // ================================================================
  // SDRAM HOST-PORT RESPONDER
  // ================================================================

  // Words taken by the port wait in a queue before they reach the SDRAM, and the port
  // serves requests in order, so a read waits until the queue is empty. hs_reset drops
  // the queue and the request in progress, as a clk_sdram reset does in sdram_ctrl.
  typedef struct {
    int          addr;
    logic [15:0] data;
  } queued_t;

  logic [15:0] sdram [int];
  queued_t     queued[$];
  bit          sd_block = 1'b0;   // port closed, as while the SDRAM initialises
  bit          sd_hold  = 1'b0;   // queued words stay queued
  int          sd_words_left, sd_delay;
  logic [23:0] sd_addr;
  bit          sd_writing, sd_reading;

  // what the checks below look at
  bit          after_write, reading_behind;
  logic [23:0] behind_addr;
  longint      cycle = 0, last_word_cycle = -1, behind_return_cycle = -1;
  int          requests_taken = 0, write_words_taken = 0, read_words_sent = 0;
  event        behind_taken;

  always @(posedge clk_host) cycle <= cycle + 1;

  always @(posedge clk_host or posedge rst_host) begin
    if (rst_host) begin
      hs_req_ready   <= 1'b0;
      hs_wdata_ready <= 1'b0;
      hs_rdata_valid <= 1'b0;
      sd_writing     <= 1'b0;
      sd_reading     <= 1'b0;
    end else if (hs_reset) begin
      hs_req_ready   <= 1'b0;
      hs_wdata_ready <= 1'b0;
      hs_rdata_valid <= 1'b0;
      sd_writing     <= 1'b0;
      sd_reading     <= 1'b0;
      queued.delete();
    end else begin
      hs_rdata_valid <= 1'b0;
      hs_req_ready   <= !sd_block && !sd_writing && !sd_reading && ($urandom % 4 != 0);
      hs_wdata_ready <= sd_writing && ($urandom % 3 != 0);
      if (hs_req_valid && hs_req_ready) begin
        check(hs_req_len != 0 && hs_req_len <= 32, $sformatf("SDRAM burst length %0d", hs_req_len));
        requests_taken++;
        hs_req_ready   <= 1'b0;
        sd_addr        <= hs_req_addr;
        sd_words_left  <= int'(hs_req_len);
        sd_delay       <= 8;
        sd_writing     <= hs_req_write;
        sd_reading     <= !hs_req_write;
        after_write    <= hs_req_write;
        reading_behind <= !hs_req_write && hs_req_len == 6'd1 && after_write;
        if (!hs_req_write && hs_req_len == 6'd1 && after_write) begin
          behind_addr = hs_req_addr;
          -> behind_taken;
        end
      end
      if (hs_wdata_valid && hs_wdata_ready) begin
        check(sd_writing, "SDRAM write data outside a burst");
        queued.push_back('{int'(sd_addr), hs_wdata});
        write_words_taken++;
        last_word_cycle = cycle;
        sd_addr <= sd_addr + 24'd1;
        sd_words_left <= sd_words_left - 1;
        if (sd_words_left == 1) begin
          sd_writing     <= 1'b0;
          hs_wdata_ready <= 1'b0;
        end
      end
      if (!sd_hold && queued.size() != 0) begin
        sdram[queued[0].addr] = queued[0].data;
        queued.pop_front();
      end
      if (sd_reading && queued.size() == 0) begin
        if (sd_delay != 0) begin
          sd_delay <= sd_delay - 1;
        end else if ($urandom % 4 != 0) begin
          hs_rdata_valid <= 1'b1;
          hs_rdata       <= sdram.exists(int'(sd_addr)) ? sdram[int'(sd_addr)] : ~sd_addr[15:0];
          read_words_sent++;
          if (reading_behind) behind_return_cycle = cycle;
          sd_addr        <= sd_addr + 24'd1;
          sd_words_left  <= sd_words_left - 1;
          if (sd_words_left == 1) sd_reading <= 1'b0;
        end
      end
    end
  end

  // A write is answered with status 0 only after the read behind its last word has
  // returned, and never while one of its words is still queued.
  logic replying_q = 1'b0;
  int   write_replies = 0;

  always @(posedge clk_host) begin
    replying_q <= dut.replying;
    if (dut.replying && !replying_q && !dut.open_reply && dut.cache_op == OP_SDRAM_WRITE) begin
      write_replies++;
      if (dut.cache_status == 8'h00)
        check(queued.size() == 0 && behind_return_cycle > last_word_cycle,
              "write reply with status 0 before the read behind its last word returned");
    end
  end

  // A clk_sdram reset of 10 cycles, asserted between clk_host edges like a reset bridge,
  // followed by the SDRAM initialisation with the port closed.
  task automatic sdram_reset_pulse(input int init_cycles);
    @(negedge clk_host);
    hs_reset = 1'b1;
    sd_block = 1'b1;
    repeat (10) @(negedge clk_host);
    hs_reset = 1'b0;
    repeat (init_cycles) @(posedge clk_host);
    sd_block = 1'b0;
  endtask

  // ================================================================
  // TASKS
  // ================================================================


  // a raw request of the current host session
  function automatic bytes_t request(input byte unsigned op, input logic [15:0] count, input logic [31:0] seq,
                                     input logic [31:0] address, input bytes_t data,
                                     input logic [31:0] nonce = host.nonce,
                                     input logic [31:0] session = host.session);
    return host.udp_frame(host.request_payload(op, count, nonce, session, seq, address, data));
  endfunction

  function automatic bytes_t word_data(input logic [31:0] value);
    bytes_t d;
    host.put32(d, value);
    return d;
  endfunction

  // Collects every frame for a number of RXC cycles and counts protocol replies and ARP replies.
  reply_t collected[$];
  int     arp_replies;

  task automatic collect(input int cycles);
    frame_c f;
    reply_t r;
    collected.delete();
    arp_replies = 0;
    repeat (cycles) begin
      host.next_frame(1, f);
      if (f != null) begin
        if (host.is_arp_reply(f)) arp_replies++;
        else if (host.decode_reply(f, r)) collected.push_back(r);
      end
    end
  endtask

  task automatic wait_quiet_end();
    repeat (QUIET + 200) @(posedge clk_host);
  endtask

  // A clk_rx reset of 10 RXC cycles, 40 cycles after the event, so it cuts the
  // frame that the scenario sends at the same time.
  event rx_reset_pulse;

  always @(rx_reset_pulse) begin
    repeat (40) @(posedge rgmii_rxc);
    rst_rx_request = 1'b1;
    repeat (10) @(posedge rgmii_rxc);
    rst_rx_request = 1'b0;
  end

  // ================================================================
  // SCENARIOS
  // ================================================================

  bytes_t none;   // stays empty
  bit ok;
  byte unsigned status;
  logic [31:0] values[$], readback[$];
  logic [15:0] words[$], words_back[$];
  bytes_t frame, frame_a, frame_b, open_a;
  reply_t r;
  logic [31:0] seq, nonce_a, session_a;

  // Nothing may reach the register bus while the unit is quiet after a reset.
  int quiet_accesses = 0;
  always @(posedge clk_host) if (reg_valid && dut.quiet) quiet_accesses++;

  // QUIET TIME AT POWER-UP
  task automatic quiet_at_power_up();
    scenario("quiet_at_power_up");
    check(phy_reset_n == 1'b0, "PHY held in reset after rst_host");
    host.send_frame(host.arp_request());
    host.send_frame(request(OP_OPEN, 0, 0, 0, none, 32'h1111_0000, 0));
    collect(2_000);
    check(collected.size() == 0 && arp_replies == 0, "a packet was answered within the quiet time");
    check(phy_reset_n == 1'b1, "PHY released 1,000 cycles after rst_host");
    wait_quiet_end();
  endtask

  // ARP
  task automatic arp_reply();
    scenario("arp_reply");
    host.send_frame(host.arp_request());
    collect(1_000);
    check(arp_replies == 1, "one reply to an ARP request");
    host.send_frame(host.arp_request(32'hC0A8_0A21));
    host.send_frame(host.arp_request(), 1'b0);   // runt, no padding
    collect(1_000);
    check(arp_replies == 0, "reply to another address or to a runt");
  endtask

  // OPEN SESSION AND ITS REPEAT
  task automatic replay_open_repeat();
    scenario("replay_open_repeat");
    host.open_session(32'hA0A0_0001, ok);
    check(ok && host.session == 0 && host.last_seq == 0, "first session is count 0 at sequence 0");
    open_a = request(OP_OPEN, 0, 0, 0, none);
    host.send_frame(open_a);
    collect(1_000);
    check(collected.size() == 1 && collected[0].session == 0 && collected[0].seq == 0,
          "a repeat of the open changes nothing");
  endtask

  // REGISTER WRITES AND READS
  task automatic register_transfers();
    scenario("register_transfers");
    values = {32'h1234_5678, 32'h9ABC_DEF0, 32'h0000_0001, 32'hFFFF_FFFF};
    host.reg_write(16'h0100, values, ok, status);
    check(ok && status == 0, "reg write of 4 words");
    host.reg_read(16'h0100, 4, readback, ok, status);
    check(ok && status == 0 && readback == values, "reg read back of 4 words");
    values.delete();
    for (int i = 0; i < 64; i++) values.push_back($urandom);
    host.reg_write(16'h0200, values, ok, status);
    host.reg_read(16'h0200, 64, readback, ok, status);
    check(ok && status == 0 && readback == values, "reg read back of 64 words");
    host.reg_read(16'h0800, 1, readback, ok, status);
    check(ok && readback.size() == 1 && readback[0] == 32'hA5A5_0800, "reg read of an unwritten address");
  endtask

  // STATUS OF BAD REQUESTS
  task automatic status_codes();
    scenario("status_codes");
    begin
      int count_before = writes_at.size();
      host.transact(OP_REG_READ, 32'h0100, 0, none, ok, r);
      check(ok && r.status == 2, "count 0 gives BAD_COUNT");
      host.transact(OP_REG_READ, 32'h0100, 65, none, ok, r);
      check(ok && r.status == 2, "count 65 gives BAD_COUNT");
      host.transact(OP_SDRAM_READ, 32'h0100, 257, none, ok, r);
      check(ok && r.status == 2, "SDRAM count 257 gives BAD_COUNT");
      host.transact(OP_REG_WRITE, 32'h0100, 2, word_data(32'h1), ok, r);
      check(ok && r.status == 3, "short write data gives BAD_LENGTH");
      host.transact(OP_REG_READ, 32'h0100, 1, word_data(32'h1), ok, r);
      check(ok && r.status == 3, "data on a read gives BAD_LENGTH");
      host.transact(OP_REG_READ, 32'h0102, 1, none, ok, r);
      check(ok && r.status == 4, "unaligned register address gives BAD_ADDRESS");
      host.transact(OP_REG_READ, 32'hFFFC, 2, none, ok, r);
      check(ok && r.status == 4, "register range past 0xFFFC gives BAD_ADDRESS");
      host.transact(OP_REG_READ, 32'hFFFC, 1, none, ok, r);
      check(ok && r.status == 0 && r.data.size() == 4, "last register address is accepted");
      host.transact(OP_SDRAM_READ, 32'hFF_FFF0, 17, none, ok, r);
      check(ok && r.status == 4, "SDRAM range past the end gives BAD_ADDRESS");
      host.transact(8'h09, 32'h0, 1, none, ok, r);
      check(ok && r.status == 1 && r.data.size() == 0, "unknown op gives BAD_OP");
      check(writes_at.size() == count_before, "bad requests reached the register bus");
    end
  endtask

  // SDRAM WRITES AND READS
  task automatic sdram_transfers();
    scenario("sdram_transfers");
    for (int i = 0; i < 256; i++) words.push_back(16'($urandom));
    host.sdram_write(24'h00_1F0F, words, ok, status);
    check(ok && status == 0, "SDRAM write of 256 words");
    host.sdram_read(24'h00_1F0F, 256, words_back, ok, status);
    check(ok && status == 0 && words_back == words, "SDRAM read back of 256 words");
    words = {16'h0001, 16'h0002, 16'h0003};
    host.sdram_write(24'hFF_FFFD, words, ok, status);
    host.sdram_read(24'hFF_FFFD, 3, words_back, ok, status);
    check(ok && status == 0 && words_back == words, "SDRAM words at the top of the address space");
  endtask

  // BAD FRAMES ARE DROPPED
  task automatic bad_frames_dropped();
    scenario("bad_frames_dropped");
    seq = host.last_seq + 1;
    frame = request(OP_REG_WRITE, 1, seq, 32'h0300, word_data(32'h55));
    host.send_frame(frame, 1'b1, 1'b1);
    host.send_frame(frame, 1'b1, 1'b0, 30);
    host.send_frame(host.udp_frame(host.request_payload(OP_REG_WRITE, 1, host.nonce, host.session, seq, 32'h0300,
                    word_data(32'h55)), 48'h02_44_50_55_54_01));
    host.send_frame(host.udp_frame(host.request_payload(OP_REG_WRITE, 1, host.nonce, host.session, seq, 32'h0300,
                    word_data(32'h55)), host.DEVICE_MAC, 32'hC0A8_0A21));
    host.send_frame(host.udp_frame(host.request_payload(OP_REG_WRITE, 1, host.nonce, host.session, seq, 32'h0300,
                    word_data(32'h55)), host.DEVICE_MAC, host.DEVICE_IP, 16'd17489));
    host.send_frame(host.udp_frame(host.request_payload(OP_REG_WRITE, 1, host.nonce, host.session, seq, 32'h0300,
                    word_data(32'h55)), host.DEVICE_MAC, host.DEVICE_IP, host.DEVICE_PORT, 1'b1, 1'b1));
    host.send_frame(host.udp_frame(host.request_payload(OP_REG_WRITE, 1, host.nonce, host.session, seq, 32'h0300,
                    word_data(32'h55)), host.DEVICE_MAC, host.DEVICE_IP, host.DEVICE_PORT, 1'b1, 1'b0, 1'b1));
    host.send_frame(host.udp_frame(host.request_payload(OP_REG_WRITE, 1, host.nonce, host.session, seq, 32'h0300,
                    word_data(32'h55)), host.DEVICE_MAC, host.DEVICE_IP, host.DEVICE_PORT, 1'b1, 1'b0, 1'b0, 1'b1));
    begin
      bytes_t long_frame = frame;
      while (long_frame.size() < 1530) long_frame.push_back(8'h00);
      host.send_frame(long_frame);
    end
    collect(2_000);
    check(collected.size() == 0 && writes(16'h0300) == 0,
          "bad FCS, RX_ER, wrong MAC, IP or port, bad checksums, a fragment or an oversize frame was served");
    host.send_frame(host.udp_frame(host.request_payload(OP_REG_WRITE, 1, host.nonce, host.session, seq, 32'h0300,
                    word_data(32'h55)), host.DEVICE_MAC, host.DEVICE_IP, host.DEVICE_PORT, 1'b0));
    collect(1_000);
    check(collected.size() == 1 && collected[0].status == 0 && writes(16'h0300) == 1,
          "a good frame with UDP checksum zero is served once");
    host.last_seq = seq;
  endtask

  // A COPY OF 41 AFTER 42
  task automatic replay_delayed_duplicate();
    scenario("replay_delayed_duplicate");
    host.reg_write(16'h0400, {32'd41}, ok, status);
    frame_a = request(OP_REG_WRITE, 1, host.last_seq, 32'h0400, word_data(32'd41));
    host.reg_write(16'h0400, {32'd42}, ok, status);
    host.send_frame(frame_a);
    collect(1_000);
    check(collected.size() == 0 && regs[32'h0400] == 42 && writes(16'h0400) == 2,
          "a copy of 41 after 42 was executed or answered");
  endtask

  // RETRANSMITS AND ARP DURING AN ERASE
  task automatic replay_retransmit_during_erase();
    scenario("replay_retransmit_during_erase");
    seq = host.last_seq + 1;
    frame = request(OP_REG_WRITE, 1, seq, 32'(STALL_ADDR), word_data(32'hE4A5_E000));
    host.send_frame(frame);
    repeat (3) begin
      collect(2_000);
      check(collected.size() == 0, "reply before the erase ended");
      host.send_frame(frame);
    end
    host.send_frame(host.arp_request());
    collect(2_000);
    check_for("arp_while_running", arp_replies == 1 && collected.size() == 0, "ARP is answered while a request runs");
    collect(stall_cycles);
    check(collected.size() == 1 && collected[0].seq == seq && collected[0].status == 0,
          "one reply after the erase");
    host.send_frame(frame);
    collect(1_000);
    check(collected.size() == 1 && collected[0].seq == seq && writes(STALL_ADDR) == 1,
          "a later repeat gets the cached reply, no second erase");
    host.last_seq = seq;
  endtask

  // AN OPEN DURING AN ERASE
  task automatic replay_open_while_running();
    scenario("replay_open_while_running");
    seq = host.last_seq + 1;
    frame = request(OP_REG_WRITE, 1, seq, 32'(STALL_ADDR), word_data(32'hE4A5_E001));
    host.send_frame(frame);
    repeat (200) @(posedge clk_host);
    frame_b = request(OP_OPEN, 0, 0, 0, none, 32'hB0B0_0002, 0);
    host.send_frame(frame_b);
    collect(stall_cycles + 2_000);
    check(collected.size() == 1 && collected[0].op == (OP_REG_WRITE | 8'h80),
          "the open during the erase was not dropped");
    host.last_seq = seq;
    host.open_session(32'hB0B0_0002, ok);
    check(ok && host.session == 1 && host.last_seq == seq, "the open after it is served");
  endtask

  // REPEATS WITH THE WRONG NONCE OR COUNT
  task automatic replay_cache_mismatch();
    scenario("replay_cache_mismatch");
    host.reg_write(16'h0410, {32'h77}, ok, status);
    seq = host.last_seq;
    host.send_frame(request(OP_REG_WRITE, 1, seq, 32'h0410, word_data(32'h77), host.nonce ^ 32'h1, host.session));
    host.send_frame(request(OP_REG_WRITE, 1, seq, 32'h0410, word_data(32'h77), host.nonce, host.session + 1));
    collect(1_500);
    check(collected.size() == 0, "a repeat with a wrong nonce or count was answered");
    host.send_frame(request(OP_REG_WRITE, 1, seq, 32'h0410, word_data(32'h77)));
    collect(1_000);
    check(collected.size() == 1 && writes(16'h0410) == 1, "the right repeat gets the cache");
  endtask

  // A HELD REQUEST 101 OF THE OLD SESSION
  task automatic replay_stale_after_restart();
    scenario("replay_stale_after_restart");
    while (host.last_seq < 100) host.reg_read(16'h0000, 1, readback, ok, status);
    frame_a = request(OP_REG_WRITE, 1, 101, 32'h0500, word_data(32'hAAAA));
    host.open_session(32'hC0C0_0003, ok);
    check(ok && host.last_seq == 100, "B opens at sequence 100");
    host.reg_write(16'h0500, {32'hBBBB}, ok, status);
    check(ok && host.last_seq == 101, "B's 101 is executed");
    host.send_frame(frame_a);
    collect(1_500);
    check(collected.size() == 0 && regs[32'h0500] == 32'hBBBB && writes(16'h0500) == 1,
          "A's delayed 101 was executed or answered");
  endtask

  // A HELD OPEN OF THE OLD SESSION
  task automatic replay_old_open_reopens();
    scenario("replay_old_open_reopens");
    host.open_session(32'hD0D0_0004, ok);
    open_a    = request(OP_OPEN, 0, 0, 0, none);
    nonce_a   = host.nonce;
    session_a = host.session;
    frame_a   = request(OP_REG_WRITE, 1, host.last_seq + 1, 32'h0600, word_data(32'hA));
    host.open_session(32'hE0E0_0005, ok);
    host.send_frame(open_a);
    collect(1_000);
    check(collected.size() == 1 && collected[0].nonce == nonce_a && collected[0].session == host.session + 1,
          "the held open did not open a new session");
    host.send_frame(frame_a);
    host.send_frame(request(OP_REG_WRITE, 1, host.last_seq + 1, 32'h0600, word_data(32'hB)));
    collect(1_500);
    check(collected.size() == 0 && writes(16'h0600) == 0, "A's or B's request executed");
    host.open_session(32'hE0E0_0006, ok);
    host.reg_write(16'h0600, {32'hC}, ok, status);
    check(ok && regs[32'h0600] == 32'hC && writes(16'h0600) == 1, "B goes on");
  endtask

  // CLK_HOST RESET MID-REQUEST, QUIET TIME AND AN OLD SESSION
  task automatic host_reset_mid_request();
    scenario("host_reset_mid_request");
    nonce_a = host.nonce;
    seq = host.last_seq + 1;
    host.send_frame(request(OP_REG_WRITE, 1, seq, 32'(STALL_ADDR), word_data(32'hE4A5_E002)));
    wait (reg_valid && reg_addr == STALL_ADDR);
    repeat (100) @(posedge clk_host);
    rst_host_request = 1'b1;
    #1;
    check(!reg_valid && !hs_req_valid && !hs_wdata_valid, "a bus request stayed up in reset");
    repeat (20) @(posedge clk_host);
    rst_host_request = 1'b0;
    host.send_frame(request(OP_OPEN, 0, 0, 0, none, 32'hF0F0_0007, 0));
    host.send_frame(request(OP_REG_WRITE, 1, 1, 32'h0700, word_data(32'h1), nonce_a, 0));
    collect(2_000);
    check_for("replay_quiet_time", collected.size() == 0 && writes(16'h0700) == 0,
              "a packet was served within the quiet time");
    wait_quiet_end();
    host.open_session(32'hF0F0_0008, ok);
    check(ok && host.session == 0 && host.last_seq == 0, "the first session after a reset is count 0");
    host.send_frame(request(OP_REG_WRITE, 1, 1, 32'h0700, word_data(32'h1), nonce_a, 0));
    collect(1_500);
    check_for("replay_device_reset_old_session", collected.size() == 0 && writes(16'h0700) == 0,
              "the old host's request with the same count was executed");
    host.reg_write(16'h0700, {32'h2}, ok, status);
    check(ok && regs[32'h0700] == 2 && writes(16'h0700) == 1, "the new session goes on");
    check_for("replay_quiet_time", quiet_accesses == 0, "a register access during the quiet time");
  endtask

  // CLK_RX RESET MID-FRAME AND A FRAME IN THE FIRST CYCLE AFTER IT
  task automatic rx_reset_mid_frame();
    scenario("rx_reset_mid_frame");
    begin
      int unsigned resends_before = host.retransmits;
      -> rx_reset_pulse;
      host.reg_write(16'h0710, {32'h3}, ok, status);
      check(ok && writes(16'h0710) == 1 && host.retransmits > resends_before,
            "the frame cut by the reset was not lost, or the resend was not executed once");
      seq = host.last_seq + 1;
      frame = request(OP_REG_WRITE, 1, seq, 32'h0720, word_data(32'h4));
      rst_rx_request = 1'b1;
      repeat (5) @(posedge rgmii_rxc);
      rst_rx_request = 1'b0;
      host.send_frame(frame);
      collect(1_500);
      check(collected.size() <= 1 && writes(16'h0720) == collected.size(),
            "a frame in the first cycle after the reset was executed without a reply");
      host.send_frame(frame);
      collect(1_500);
      check(collected.size() == 1 && writes(16'h0720) == 1, "the resend is served once");
      host.last_seq = seq;
    end
  endtask

  // RUNTS THAT END INSIDE THE IPV4 OR UDP PSEUDO HEADER
  // Each runt is the start of a write, with a good FCS of its own, and its length counts
  // the bytes after the SFD, FCS included. The read that follows carries the same number,
  // because the runt must not have used it. Runts of 34 bytes and more end past the IPv4
  // header, so their read carries a UDP checksum.
  bytes_t read_frame;

  // A read left unanswered is sent again, so that the session stays in step for the
  // scenarios after a failure.
  task automatic expect_read(input string what);
    collect(1_000);
    check(collected.size() == 1 && collected[0].op == (OP_REG_READ | 8'h80) && collected[0].seq == seq &&
          collected[0].status == 0 && collected[0].data.size() == 4 && host.get32(collected[0].data, 0) == 32'h3,
          $sformatf("read after %s: %0d replies", what, collected.size()));
    if (collected.size() == 0) begin
      host.send_frame(read_frame);
      collect(1_000);
    end
    host.last_seq = seq;
  endtask

  task automatic runt_then_read();
    int lengths[$] = '{24, 28, 32, 34, 37, 38, 40, 41, 24, 28, 32};
    scenario("runt_then_read");
    foreach (lengths[i]) begin
      bit udp_checksum;
      string kind;
      bytes_t runt;
      udp_checksum = i < 8;
      kind  = udp_checksum ? "a UDP checksum" : "UDP checksum zero";
      seq   = host.last_seq + 1;
      frame = request(OP_REG_WRITE, 1, seq, 32'h0730, word_data(32'h6));
      runt  = frame[0:lengths[i] - 5];
      read_frame = host.udp_frame(host.request_payload(OP_REG_READ, 1, host.nonce, host.session, seq, 32'h0710, none),
                                  host.DEVICE_MAC, host.DEVICE_IP, host.DEVICE_PORT, udp_checksum);
      host.send_frame(runt, 1'b0);
      repeat (1_250) @(posedge clk_host);
      host.send_frame(read_frame);
      expect_read($sformatf("a runt of %0d bytes, read with %s", lengths[i], kind));
    end
    check(writes(16'h0730) == 0, "a runt reached the register bus");
  endtask

  // PARSER CLEAR AND BYTE DECODE, EVERY CYCLE
  // The parser's clear is a register. It must be high in every cycle in which an end marker
  // or a FIFO clear ends a frame: finish, or the FIFO clear flag a cycle late while no frame
  // is held. In any other cycle with clear high, everything it clears must be clear already.
  // take must be the byte decode of the word.
  logic tb_fifo_clearing = 1'b0, tb_out_of_reset = 1'b0;   // both as sampled at the edge before
  int unsigned clear_checked = 0, clear_ends = 0, clear_held = 0;

  always @(posedge clk_host) begin
    automatic logic ends = dut.u_parse.finish || (tb_fifo_clearing && !dut.u_parse.hold);
    automatic logic cleared = dut.u_parse.pos == 0 && dut.u_parse.at == 64'd1 && dut.u_parse.window == 0 &&
      !dut.u_parse.past_header && !dut.u_parse.udp_active && !dut.u_parse.udp_final &&
      dut.u_parse.udp_left == 0 && dut.u_parse.data_words == 0 && !dut.u_parse.mac_zone &&
      !dut.u_parse.ip_zone && !dut.u_parse.sha_zone && !dut.u_parse.pseudo_zone && !dut.u_parse.udp_zone &&
      !dut.u_parse.data_zone && !dut.u_parse.long_enough;
    if (tb_out_of_reset && !rst_host) begin
      clear_checked++;
      if (ends) clear_ends++;
      if (dut.u_parse.clear && !ends) clear_held++;
      if (ends && dut.u_parse.clear !== 1'b1)
        check_for("parser_clear_every_cycle", 1'b0, "a frame ended without the parser's clear");
      if (dut.u_parse.clear && !ends && !cleared)
        check_for("parser_clear_every_cycle", 1'b0, "the parser's clear reached a frame that had not ended");
      if (dut.u_parse.take !== (dut.u_parse.word_valid && !dut.u_parse.word[8]))
        check_for("parser_clear_every_cycle", 1'b0, "take differs from the byte decode of the word");
    end
    tb_fifo_clearing <= dut.fifo_clearing;
    tb_out_of_reset  <= !rst_host;
  end

  // CLK_RX RESET INSIDE THE IPV4 OR UDP PSEUDO HEADER
  // A clk_rx reset cuts a write at a chosen byte after its SFD. Once the FIFO has cleared,
  // a read with the same number must be answered at its first send. The parser is about six
  // bytes behind the line when the reset asserts, so cuts of 20 to 46 bytes leave it inside
  // the IPv4 header or the UDP pseudo header, and a cut of 17 bytes ahead of both.
  int   cut_bytes;
  event rx_reset_cut;

  always @(rx_reset_cut) begin
    @(posedge rgmii_rx_ctl);
    repeat (8 + cut_bytes) @(posedge rgmii_rxc);
    rst_rx_request = 1'b1;
    repeat (10) @(posedge rgmii_rxc);
    rst_rx_request = 1'b0;
  end

  // CLK_RX RESET WHILE A FRAME IS HELD
  // A clk_rx reset comes 2 bytes before to 14 bytes after the end of a read, so that on some
  // of the reads the receive FIFO clears while the parser holds the read's frame between its
  // end marker and its decision. Every read must be answered once, at its first send or,
  // when the reset came before its end marker, at its resend.
  task automatic rx_reset_while_held();
    int unsigned held_before = clear_held;
    scenario("rx_reset_while_held");
    for (int k = -2; k <= 14; k++) begin
      seq        = host.last_seq + 1;
      read_frame = request(OP_REG_READ, 1, seq, 32'h0710, none);
      cut_bytes  = (read_frame.size() < 60 ? 60 : read_frame.size()) + 4 + k;
      -> rx_reset_cut;
      host.send_frame(read_frame);
      collect(1_000);
      if (collected.size() == 0) begin
        host.send_frame(read_frame);
        collect(1_000);
      end
      check(collected.size() == 1 && collected[0].op == (OP_REG_READ | 8'h80) && collected[0].seq == seq &&
            collected[0].status == 0 && collected[0].data.size() == 4 && host.get32(collected[0].data, 0) == 32'h3,
            $sformatf("read with a clk_rx reset %0d bytes after its end: %0d replies", k, collected.size()));
      host.last_seq = seq;
    end
    check(clear_held > held_before, "no FIFO clear came while the parser held a frame");
  endtask

  task automatic rx_reset_in_header();
    int cuts[$] = '{17, 20, 25, 33, 38, 46};
    scenario("rx_reset_in_header");
    foreach (cuts[i]) begin
      seq   = host.last_seq + 1;
      frame = request(OP_REG_WRITE, 1, seq, 32'h0740, word_data(32'h7));
      read_frame = request(OP_REG_READ, 1, seq, 32'h0710, none);
      cut_bytes = cuts[i];
      -> rx_reset_cut;
      host.send_frame(frame);
      repeat (200) @(posedge clk_host);
      host.send_frame(read_frame);
      expect_read($sformatf("a write cut %0d bytes after its SFD", cuts[i]));
    end
    check(writes(16'h0740) == 0, "a cut write reached the register bus");
  endtask

  // FRAMES THAT END AT THE END OF THEIR UDP DATAGRAM
  // Bytes 38 and 39 give a UDP length L, so the datagram ends L + 34 bytes after the SFD,
  // counted as the runt lengths are. Every frame below ends, or is cut by a clk_rx reset,
  // between three bytes before and one byte after that point, and the read after it carries
  // a UDP checksum. The cut frames address 0x0900 to 0x09FC, which no other scenario uses.
  int unsigned cut_accesses = 0;
  int          parser_taken = -1;   // bytes of the frame the parser had when the clear reached it

  always @(posedge clk_host) begin
    if (reg_valid && reg_ready && reg_addr[15:8] == 8'h09) cut_accesses++;
    if (dut.u_parse.clear && !dut.u_parse.finish && dut.u_parse.pos != 0) parser_taken = int'(dut.u_parse.pos);
  end

  function automatic bytes_t write_words(input int words, input logic [31:0] seq_number);
    bytes_t data;
    for (int w = 0; w < words; w++) host.put32(data, 32'hC0DE_0000 + 32'(w));
    return request(OP_REG_WRITE, 16'(words), seq_number, 32'h0900, data);
  endfunction

  // The first bytes of a frame and an FCS of their own, then the read 10 us later.
  task automatic short_then_read(input bytes_t whole, input int length, input string what);
    bytes_t cut = whole[0:length - 5];
    read_frame = request(OP_REG_READ, 1, seq, 32'h0710, none);
    host.send_frame(cut, 1'b0);
    repeat (1_250) @(posedge clk_host);
    host.send_frame(read_frame);
    expect_read(what);
  endtask

  task automatic datagram_end_cut_then_read();
    int lengths[$] = '{32, 60, 92};      // one, eight and sixteen words
    int reset_words[$] = '{1, 16, 64};
    scenario("datagram_end_cut_then_read");

    // runts of a one-register read, UDP length 28
    for (int d = -3; d <= 1; d++) begin
      seq   = host.last_seq + 1;
      frame = request(OP_REG_READ, 1, seq, 32'h0900, none);
      short_then_read(frame, 62 + d, $sformatf("a runt of %0d bytes of a read", 62 + d));
    end

    // writes of 64 bytes and more that stop short of their datagram
    foreach (lengths[i]) begin
      for (int d = -3; d <= 1; d++) begin
        seq   = host.last_seq + 1;
        frame = write_words((lengths[i] - 28) / 4, seq);
        short_then_read(frame, lengths[i] + 34 + d,
                        $sformatf("%0d of %0d bytes of a write", lengths[i] + 34 + d, lengths[i] + 38));
      end
    end

    // other frames whose bytes 38 and 39 hold such a length
    for (int d = -3; d <= 1; d++) begin
      bytes_t other;

      seq   = host.last_seq + 1;
      other = request(OP_REG_READ, 1, seq, 32'h0900, none);
      other[12] = 8'h88;
      other[13] = 8'hB5;
      other[39] = 8'(64 - 34 - d);
      short_then_read(other, 64, $sformatf("EtherType 0x88B5, UDP length field %0d", 64 - 34 - d));

      seq   = host.last_seq + 1;
      other = host.arp_request({16'(64 - 34 - d), 16'h0A20});
      while (other.size() < 60) other.push_back(8'h00);
      short_then_read(other, 64, $sformatf("ARP for another address, bytes 38 and 39 %0d", 64 - 34 - d));

      seq   = host.last_seq + 1;
      other = write_words(1, seq);
      other[23] = 8'd6;
      other[39] = 8'(70 - 34 - d);
      short_then_read(other, 70, $sformatf("IPv4 protocol 6, bytes 38 and 39 %0d", 70 - 34 - d));
    end

    // clk_rx resets
    // The line runs five bytes ahead of the parser when the reset asserts. The cuts go one
    // byte wider on each side than the parser positions that must be reached, in case the
    // FIFO crossing moves one as the clocks drift.
    foreach (reset_words[i]) begin
      int length = 28 + 4 * reset_words[i];
      bit reached [int];
      for (int d = -4; d <= 2; d++) begin
        seq        = host.last_seq + 1;
        frame      = write_words(reset_words[i], seq);
        read_frame = request(OP_REG_READ, 1, seq, 32'h0710, none);
        cut_bytes  = length + 34 + d + 5;
        parser_taken = -1;
        -> rx_reset_cut;
        host.send_frame(frame);
        repeat (200) @(posedge clk_host);
        reached[parser_taken] = 1'b1;
        host.send_frame(read_frame);
        expect_read($sformatf("a %0d-word write cut at parser byte %0d, datagram end %0d", reset_words[i],
                              parser_taken, length + 34));
      end
      for (int k = length + 31; k <= length + 35; k++)
        check(reached.exists(k), $sformatf("no reset left the parser with %0d bytes of the %0d-word write",
                                           k, reset_words[i]));
    end

    check(cut_accesses == 0, $sformatf("%0d bus accesses from the frames cut at their datagram end",
                                       cut_accesses));
  endtask

  // SDRAM TIME-OUT
  // The registered time-out flag must equal the count compare in every cycle.
  always @(posedge clk_host)
    if (dut.sdram_stuck !== (dut.wait_count == SD_TIMEOUT))
      check_for("sdram_timeout", 1'b0, $sformatf("sdram_stuck %b with wait_count %0d", dut.sdram_stuck, dut.wait_count));

  // The SDRAM read word count steps on the registered op flags, which must equal the op
  // decode whenever a word is written.
  always @(posedge clk_host)
    if (dut.exec_write && (dut.is_reg_read || dut.is_reg_write) != dut.reg_op)
      check_for("sdram_transfers", 1'b0, $sformatf("op %h with registered flags %b%b", dut.op, dut.is_reg_read,
                                                   dut.is_reg_write));

  task automatic sdram_timeout();
    scenario("sdram_timeout");
    sd_block = 1'b1;
    host.retry_cycles = SD_TIMEOUT + 6_000;
    host.sdram_write(24'h00_0100, {16'h1, 16'h2}, ok, status);
    check(ok && status == 5, "no SDRAM_TIMEOUT status");
    sd_block = 1'b0;
    host.retry_cycles = 6_000;
    host.sdram_read(24'h00_1F0F, 4, words_back, ok, status);
    check(ok && status == 0 && words_back.size() == 4, "the port works again");
  endtask

  // WRITE REPLY WAITS FOR THE READ BEHIND
  task automatic sdram_write_read_behind();
    scenario("sdram_write_read_behind");
    words.delete();
    for (int i = 0; i < 40; i++) words.push_back(16'($urandom));
    sd_hold = 1'b1;
    fork
      begin
        int replies_before = write_replies;
        @(behind_taken);
        check(behind_addr == 24'h00_2027, $sformatf("read behind at %h, not at the last word", behind_addr));
        check(queued.size() == 40, "read behind issued before every word was queued");
        repeat (3_000) @(posedge clk_host);
        check(write_replies == replies_before, "write answered while its words were queued");
        sd_hold = 1'b0;
      end
      host.sdram_write(24'h00_2000, words, ok, status);
    join
    check(ok && status == 0, "write of 40 words not done");
    check(!sd_hold && queued.size() == 0, "reply before the queued words were written");
    host.sdram_read(24'h00_2000, 40, words_back, ok, status);
    check(ok && status == 0 && words_back == words, "read back after the write reply");
  endtask

  // CLK_SDRAM RESET AFTER THE LAST BURST, THE CACHED REPLY AND THE RESEND
  bit pulse_done;

  // The counterexample of the write model: every burst is queued, the reset drops the
  // queue, and the release 1.1 rule had already answered done.
  task automatic sdram_reset_on_write();
    logic [15:0] old_words[$];
    scenario("sdram_reset_on_write");
    words.delete();
    for (int i = 0; i < 64; i++) begin
      words.push_back(16'($urandom));
      sdram[32'h3000 + i] = 16'h0BAD;
    end
    sd_hold = 1'b1;
    pulse_done = 1'b0;
    fork
      begin
        @(behind_taken);
        repeat (20) @(posedge clk_host);
        sd_hold = 1'b0;
        sdram_reset_pulse(3_500);
        pulse_done = 1'b1;
      end
    join_none
    host.sdram_write(24'h00_3000, words, ok, status);
    check(ok && status == 8'h06, $sformatf("status %0d, not SDRAM reset, for a write met by a reset", status));
    seq = host.last_seq;
    for (int i = 0; i < 64; i++) old_words.push_back(sdram[32'h3000 + i]);
    check(old_words[63] == 16'h0BAD, "the words of the last burst reached the SDRAM through the reset");

    scenario("sdram_reset_cached_retransmit");
    begin
      int taken_before = requests_taken;
      bytes_t data;
      foreach (words[i]) host.put16(data, words[i]);
      frame = request(OP_SDRAM_WRITE, 64, seq, 32'h00_3000, data);
      host.send_frame(frame);
      collect(1_500);
      check(collected.size() == 1 && collected[0].seq == seq && collected[0].status == 8'h06 &&
            collected[0].data.size() == 0, "a retransmit does not get the cached SDRAM reset status");
      check(requests_taken == taken_before, "a retransmit of the failed write reached the port");
    end

    scenario("sdram_reset_resend");
    check(sd_block, "the port opened before the resend");
    host.sdram_write(24'h00_3000, words, ok, status);
    check(ok && status == 0 && host.last_seq == seq + 1, "the resend as a new request is not done");
    host.sdram_read(24'h00_3000, 64, words_back, ok, status);
    check(ok && status == 0 && words_back == words, "read back after the resend");
    while (!pulse_done) @(posedge clk_host);
  endtask

  // CLK_SDRAM RESET IN THE MIDDLE OF A BURST
  task automatic sdram_reset_mid_burst();
    scenario("sdram_reset_mid_burst");
    words.delete();
    for (int i = 0; i < 64; i++) words.push_back(16'($urandom));
    fork
      begin
        int taken_before = write_words_taken;
        while (write_words_taken < taken_before + 10) @(posedge clk_host);
        sdram_reset_pulse(500);
      end
      host.sdram_write(24'h00_4000, words, ok, status);
    join
    check(ok && status == 8'h06, $sformatf("status %0d, not SDRAM reset, for a write cut in a burst", status));
    begin
      int taken_after = requests_taken;
      int words_after = write_words_taken;
      repeat (1_000) @(posedge clk_host);
      check(requests_taken == taken_after && write_words_taken == words_after,
            "the cut write reached the port after the reset");
    end
    words.delete();
    for (int i = 0; i < 64; i++) words.push_back(16'($urandom));
    host.sdram_write(24'h00_4000, words, ok, status);
    host.sdram_read(24'h00_4000, 64, words_back, ok, status);
    check(ok && status == 0 && words_back == words, "a word of the cut write was left in the port");
  endtask

  // RESEND WHILE THE RESET IS STILL ASSERTED
  // The model's counterexample for a host that resends without polling sdram_ready: every
  // new request meets the reset and ends with status 6 again, without a port access.
  task automatic sdram_reset_resend_early();
    scenario("sdram_reset_resend_early");
    words.delete();
    for (int i = 0; i < 32; i++) words.push_back(16'($urandom));
    fork
      begin
        @(negedge clk_host);
        hs_reset = 1'b1;
        sd_block = 1'b1;
      end
      host.sdram_write(24'h00_5000, words, ok, status);
    join
    check(ok && status == 8'h06, $sformatf("status %0d, not SDRAM reset, for a write in the reset", status));
    begin
      int taken_before = requests_taken;
      repeat (2) begin
        host.sdram_write(24'h00_5000, words, ok, status);
        check(ok && status == 8'h06, $sformatf("status %0d for a resend while the reset is asserted", status));
      end
      check(requests_taken == taken_before, "a resend in the reset reached the port");
    end
    @(negedge clk_host);
    hs_reset = 1'b0;
    repeat (500) @(posedge clk_host);
    sd_block = 1'b0;
    host.sdram_write(24'h00_5000, words, ok, status);
    check(ok && status == 0, "the resend after the port opened is not done");
    host.sdram_read(24'h00_5000, 32, words_back, ok, status);
    check(ok && status == 0 && words_back == words, "read back after the late resend");
  endtask

  // CLK_SDRAM RESET DURING A READ
  task automatic sdram_reset_on_read();
    scenario("sdram_reset_on_read");
    fork
      begin
        int sent_before = read_words_sent;
        while (read_words_sent < sent_before + 20) @(posedge clk_host);
        sdram_reset_pulse(500);
      end
      host.sdram_read(24'h00_4000, 64, words_back, ok, status);
    join
    check(ok && status == 8'h06 && words_back.size() == 0, "a read met by a reset is not SDRAM reset without data");
    host.sdram_read(24'h00_4000, 64, words_back, ok, status);
    check(ok && status == 0 && words_back == words, "read after the reset");
  endtask

  // BACK-TO-BACK FRAMES AT THE MINIMUM GAP
  task automatic back_to_back_frames();
    scenario("back_to_back_frames");
    host.send_frame(host.arp_request());
    host.send_frame(request(OP_REG_READ, 1, host.last_seq + 1, 32'h0100, none));
    host.send_frame(host.arp_request());
    collect(1_500);
    $display("%0d ARP replies, %0d protocol replies", arp_replies, collected.size());
    check(arp_replies >= 1 && collected.size() == 1, "the request or the first ARP was not served");
    host.last_seq++;
  endtask

  // HOST SIDE RULES OVER THE WHOLE RUN
  task automatic host_link_rules();
    scenario("host_link_rules");
    check(host.fcs_errors == 0, "host saw frames with a bad FCS or preamble");
    check(host.gap_errors == 0, "host saw an inter-frame gap below 12 bytes");
    check(host.format_errors == 0, "host saw malformed replies");
  endtask

  initial begin
    host.retry_cycles = 6_000;
    repeat (20) @(posedge clk_host);
    rst_rx_request   = 1'b0;
    rst_host_request = 1'b0;
    @(negedge rst_host);

    quiet_at_power_up();
    arp_reply();
    replay_open_repeat();
    register_transfers();
    status_codes();
    sdram_transfers();
    bad_frames_dropped();
    replay_delayed_duplicate();
    replay_retransmit_during_erase();
    replay_open_while_running();
    replay_cache_mismatch();
    replay_stale_after_restart();
    replay_old_open_reopens();
    host_reset_mid_request();
    rx_reset_mid_frame();
    runt_then_read();
    rx_reset_in_header();
    rx_reset_while_held();
    datagram_end_cut_then_read();
    sdram_timeout();
    sdram_write_read_behind();
    sdram_reset_on_write();
    sdram_reset_mid_burst();
    sdram_reset_on_read();
    sdram_reset_resend_early();
    back_to_back_frames();
    host_link_rules();

    check_for("parser_clear_every_cycle", clear_checked > 0 && clear_ends > 0 && clear_held > 0,
              $sformatf("parser clear checked in %0d cycles, %0d frame ends, %0d clears of a held frame",
                        clear_checked, clear_ends, clear_held));
    $display("parser clear checked in %0d cycles: %0d frame ends, %0d clears of a held frame",
             clear_checked, clear_ends, clear_held);

    // SUMMARY
    begin
      int passed = 0, failed = 0;
      string name;
      $display("frames sent %0d, received %0d, retransmits %0d, errors %0d",
               host.frames_sent, host.frames_received, host.retransmits, errors);
      foreach (scenario_names[i]) begin
        name = scenario_names[i];
        $display("SCENARIO %s %s", name, scenario_errors[name] == 0 ? "PASS" : "FAIL");
        if (scenario_errors[name] == 0) passed++;
        else                            failed++;
      end
      $display("%0d passed, %0d failed", passed, failed);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL: time-out in scenario %s", current);
    $finish;
  end

endmodule
