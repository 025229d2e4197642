// REQUESTS CUT BY A RESET
// Host SDRAM requests cut by a clk_sdram reset, a flash command cut by a clk_host reset,
// the clk_rx reset from time zero, and register writes cut by RXC stops in their headers.

// HOST PORT OF THE SDRAM CONTROLLER
int port_requests   = 0;
int port_words      = 0;
int port_read_words = 0;

always @(posedge dut.clk_host) begin
  if (dut.sd_req_valid === 1'b1 && dut.sd_req_ready === 1'b1) port_requests++;
  if (dut.sd_wdata_valid === 1'b1 && dut.sd_wdata_ready === 1'b1) port_words++;
  if (dut.sd_rdata_valid === 1'b1) port_read_words++;
end

// PLL_C loses lock once the port has moved `count` more words of the given kind.
task automatic sdram_reset_after(input bit read, input int count);
  int mark = read ? port_read_words : port_words;
  while ((read ? port_read_words : port_words) < mark + count) @(posedge dut.clk_host);
  transition = 1'b1;
  dut.u_clocks.pll_c.drop_lock();
  $display("[%0t] PLL_C lock dropped after %0d %s words at the host port", $time, count, read ? "read" : "written");
endtask

// The same request sent again with its own sequence number must get the cached 0x06 and
// must not reach the SDRAM.
task automatic expect_cached_error(input logic [7:0] op, input logic [23:0] address, input logic [15:0] words[$],
                                   input string what);
  rgmii_host_pkg::bytes_t data;
  rgmii_host_pkg::reply_t reply;
  int requests = port_requests;
  bit got;
  foreach (words[i]) begin
    data.push_back(words[i][15:8]);
    data.push_back(words[i][7:0]);
  end
  u_host.send_frame(u_host.udp_frame(u_host.request_payload(op, op == 8'h05 ? 16'(words.size()) : 16'd256,
                                                            u_host.nonce, u_host.session, u_host.last_seq,
                                                            32'(address), data)));
  u_host.wait_reply(op, u_host.last_seq, HOST_RETRY_CYCLES, got, reply);
  check(got && reply.status == 8'h06 && reply.data.size() == 0 && port_requests == requests,
        $sformatf("%s: repeat answered %0d with status %0d, %0d data bytes, %0d port requests", what, got,
                  reply.status, reply.data.size(), port_requests - requests));
endtask

// sdram_reset_host_requests: a 256-word read cut after 40 words have come back, and a
// 256-word write cut after the port has taken 100 words. Each ends with status 0x06 and no
// data, a repeat gets the cached reply, and the host sends the request again as a new one
// once STATUS reads sdram_ready.
task automatic scenario_sdram_reset_host_requests();
  localparam logic [23:0] BASE = 24'h200000;
  logic [15:0] first[$];
  logic [15:0] second[$];
  logic [15:0] words[$];
  rgmii_host_pkg::reply_t reply;
  bit ok;
  byte unsigned status;
  int fresh = 0;
  int neither = 0;
  wait_status(32'h0000_000C, 1000.0);
  for (int i = 0; i < 256; i++) begin
    first.push_back(16'h1000 + 16'(7 * i));
    second.push_back(16'hE000 - 16'(5 * i));
  end
  u_host.sdram_write(BASE, first, ok, status);
  check(ok && status == 0, $sformatf("first write: reply %0d status %0d", ok, status));

  // READ
  fork
    u_host.transact(8'h04, 32'(BASE), 16'd256, u_host.no_data, ok, reply);
    sdram_reset_after(1'b1, 40);
  join
  check(ok && reply.status == 8'h06 && reply.count == 16'd256 && reply.data.size() == 0,
        $sformatf("read cut by the clk_sdram reset: reply %0d status %0d count %0d, %0d data bytes", ok,
                  reply.status, reply.count, reply.data.size()));
  expect_cached_error(8'h04, BASE, words, "read");
  wait_status(32'h0000_0008, 1000.0);
  transition = 1'b0;
  u_host.sdram_read(BASE, 256, words, ok, status);
  check(ok && status == 0 && words.size() == 256 && words == first,
        $sformatf("read sent again as a new request: reply %0d status %0d, %0d words as written", ok, status,
                  words.size()));

  // WRITE
  fork
    u_host.sdram_write(BASE, second, ok, status);
    sdram_reset_after(1'b0, 100);
  join
  check(ok && status == 8'h06, $sformatf("write cut by the clk_sdram reset: reply %0d status %0d", ok, status));
  expect_cached_error(8'h05, BASE, second, "write");
  foreach (second[i]) begin
    logic [15:0] held = u_sdram.peek(BASE + 24'(i));
    if (held === second[i]) fresh++;
    else if (held !== first[i]) neither++;
  end
  $display("[%0t] cut write: %0d of 256 words written", $time, fresh);
  check(neither == 0, $sformatf("%0d words hold neither the old nor the new value after the cut write", neither));
  check(fresh <= 100, $sformatf("%0d words written, no more than the 100 taken", fresh));
  wait_status(32'h0000_0008, 1000.0);
  transition = 1'b0;
  u_host.sdram_write(BASE, second, ok, status);
  check(ok && status == 0, $sformatf("write sent again as a new request: reply %0d status %0d", ok, status));
  u_host.sdram_read(BASE, 256, words, ok, status);
  check(ok && status == 0 && words == second, $sformatf("new data read back: reply %0d status %0d", ok, status));
  host_rules_hold();
endtask

// flash_host_reset: PLL_B loses lock while the controller polls the flash during a sector
// erase. Chip select rises within two clk_host cycles, the flash goes on erasing, and the
// erase request gets no reply. After the quiet time the host opens a new session and reads
// a page of the erased sector. The read waits for the erase to finish, and no command but
// read status reaches the busy flash.
// The end of the erase is sampled on clk_osc, which runs through the clk_host reset. The
// bench missed the falling edge of the model's bit when it waited on it.
real flash_idle_time = 0.0;
bit  flash_was_busy  = 1'b0;

always @(posedge clk_osc) begin
  if (u_flash.wip === 1'b1) flash_was_busy = 1'b1;
  else if (flash_was_busy && flash_idle_time == 0.0) flash_idle_time = $realtime;
end

task automatic scenario_flash_host_reset();
  rgmii_host_pkg::bytes_t frame;
  logic [31:0] seq;
  logic [31:0] status;
  logic [31:0] value;
  int received;
  int edges = 0;
  int busy;
  int errors;
  attach_ready();
  u_flash.memory[16] = 8'h00;
  busy   = u_flash.busy_commands;
  errors = u_flash.protocol_errors;
  start_erase(seq, frame);
  wait (u_flash.wip === 1'b1);
  wait (flash_cs_n === 1'b0);
  #(60.0);

  received = u_host.frames_received;
  dut.u_clocks.pll_b.drop_lock();
  host_open = 1'b0;
  while (flash_cs_n !== 1'b1 && edges < 8) begin
    @(posedge dut.clk_host);
    edges++;
    #0.1;
  end
  check(flash_cs_n === 1'b1 && edges <= 2, $sformatf("chip select high %0d clk_host edges after the reset", edges));
  check(u_flash.wip === 1'b1, "the flash still erasing after the reset");

  wait_us(40.0);
  check(u_host.frames_received == received, "no reply to the erase request cut by the reset");
  host_write(REG_FLASH_ADDRESS, 32'h0000_0000);
  check(u_flash.wip === 1'b1, "the flash still erasing when the host has a new session");
  host_write(REG_FLASH_COMMAND, 32'(FLASH_READ));
  check(flash_idle_time > 0.0 && u_flash.wip === 1'b0, "read command completed after the erase");
  check(u_flash.busy_commands == busy, $sformatf("%0d commands reached the busy flash", u_flash.busy_commands - busy));
  host_read(REG_FLASH_STATUS, status);
  check(status[1:0] == 2'b00, $sformatf("FLASH_STATUS %h after the read, neither refused nor timed out", status));
  host_read(REG_FLASH_BUFFER + 16'd16, value);
  check(value == 32'hFFFF_FFFF, $sformatf("bytes 16 to 19 of the erased sector read %h", value));
  check(u_flash.erases == 1, $sformatf("%0d erases reached the flash", u_flash.erases));
  check(u_flash.protocol_errors - errors <= 1,
        $sformatf("%0d SPI errors at the flash, the cut transfer alone allowed", u_flash.protocol_errors - errors));
  host_rules_hold();
endtask

// reset_rx_from_zero: rst_rx is high from time zero and stays high until PLL_D first
// locks, as rst_host and rst_sdram are.
logic rx_reset_at_zero;
int   rx_released_unlocked = 0;

initial begin
  #0.1;
  rx_reset_at_zero = dut.rst_rx;
end

always @(negedge dut.rst_rx) if (dut.pll_d_locked !== 1'b1) rx_released_unlocked++;

task automatic scenario_reset_rx_from_zero();
  real locked;
  check(rx_reset_at_zero === 1'b1, $sformatf("rst_rx %b at time zero", rx_reset_at_zero));
  check(dut.rst_rx === 1'b1 && dut.pll_d_locked === 1'b0, "rst_rx high before PLL_D locks");
  wait (dut.pll_d_locked === 1'b1);
  locked = $realtime;
  wait (dut.rst_rx === 1'b0);
  $display("[%0t] rst_rx released %.1f ns after PLL_D locked", $time, $realtime - locked);
  check($realtime - locked < 30.0, $sformatf("rst_rx released %.1f ns after PLL_D locked", $realtime - locked));
  check(rx_released_unlocked == 0, $sformatf("rst_rx fell %0d times with PLL_D unlocked", rx_released_unlocked));
endtask

// rx_stop_in_header: RXC stops for 5 us 18, 25, 33 and 40 bytes after the SFD of a register
// write, and PLL_D loses lock. The parser is about four bytes behind the pins, so the first
// three cuts leave it inside the IPv4 header and the last inside the UDP pseudo header. The
// write is lost without a reply. A read with the same number, sent 30 us after RXC returns,
// is answered at its first send, and MAC_RX_FRAMES counts every frame sent but the cut write.
int rx_stop_bytes;
bit rx_stop_done;
bit rx_stop_reset_seen;

always begin
  wait (rx_stop_bytes != 0 && !rx_stop_done);
  @(posedge rgmii_rx_ctl);
  repeat (8 + rx_stop_bytes) @(posedge rgmii_rxc);
  @(negedge rgmii_rxc);
  force rgmii_rxc = 1'b0;
  wait_us(5.0);
  rx_stop_reset_seen = dut.rst_rx === 1'b1;
  release rgmii_rxc;
  rx_stop_done = 1'b1;
end

task automatic scenario_rx_stop_in_header();
  int cuts[$] = '{18, 25, 33, 40};
  rgmii_host_pkg::bytes_t read_frame;
  logic [31:0] seq, value, frames_before, frames_after;
  int unsigned sent;
  attach_ready();
  host_write(REG_FLASH_ADDRESS, 32'h0000_0C17);
  foreach (cuts[i]) begin
    host_read(REG_MAC_RX_FRAMES, frames_before);
    sent = u_host.frames_sent;
    seq  = u_host.last_seq + 1;
    read_frame = raw_request(OP_READ, 16'd1, u_host.nonce, u_host.session, seq, 32'(REG_FLASH_ADDRESS),
                             u_host.no_data);

    // the cut write
    rx_stop_done  = 1'b0;
    rx_stop_bytes = cuts[i];
    u_host.send_frame(write_request(seq, REG_FLASH_ADDRESS, 32'h0000_0BAD));
    wait (rx_stop_done);
    rx_stop_bytes = 0;
    check(rx_stop_reset_seen, $sformatf("cut at %0d bytes: rst_rx high while RXC is stopped", cuts[i]));
    wait_us(30.0);
    check(dut.rst_rx === 1'b0, $sformatf("cut at %0d bytes: rst_rx released 30 us after RXC returned", cuts[i]));

    // the read with the same number
    u_host.send_frame(read_frame);
    collect(20.0);
    check(collected.size() == 1 && collected[0].op == (OP_READ | 8'h80) && collected[0].seq == seq &&
          collected[0].status == 0 && collected[0].data.size() == 4 && u_host.get32(collected[0].data, 0) == 32'h0C17,
          $sformatf("cut at %0d bytes: the read after it answered at its first send, got%s", cuts[i], reply_list()));
    if (collected.size() == 0) begin
      u_host.send_frame(read_frame);
      collect(20.0);
    end
    u_host.last_seq = seq;

    // the counter read is counted before it is served
    host_read(REG_MAC_RX_FRAMES, frames_after);
    check(frames_after - frames_before == u_host.frames_sent - sent - 1,
          $sformatf("cut at %0d bytes: MAC_RX_FRAMES counted %0d frames, %0d sent with the cut write", cuts[i],
                    frames_after - frames_before, u_host.frames_sent - sent));
  end
  host_read(REG_FLASH_ADDRESS, value);
  check(value == 32'h0000_0C17 && writes_to(REG_FLASH_ADDRESS) == 1,
        $sformatf("FLASH_ADDRESS reads %h after %0d writes, the cut writes not executed", value,
                  writes_to(REG_FLASH_ADDRESS)));
  host_rules_hold();
endtask

// rx_stop_datagram_end: RXC stops for 5 us 124 to 130 bytes after the SFD of a register
// write of 16 words (UDP length 92, datagram at bytes 34 to 125), and PLL_D loses lock.
// The parser has taken three bytes fewer than the pins when the FIFO clear reaches it, so
// the stop at 128 bytes leaves it with bytes 0 to 124, one short of the datagram end, and
// the other stops put it from three bytes short to one past.
// Each write is lost without a reply. A read with the same number and a UDP checksum, sent
// 30 us after RXC returns, is answered at its first send, MAC_RX_FRAMES counts every frame
// sent but the cut write, and no cut write reaches FLASH_BUFFER.
int rx_stop_taken;

always @(posedge dut.clk_host)
  if (dut.u_host_proto.u_parse.clear === 1'b1 && dut.u_host_proto.u_parse.finish !== 1'b1 &&
      dut.u_host_proto.u_parse.pos != 0)
    rx_stop_taken = int'(dut.u_host_proto.u_parse.pos);

task automatic scenario_rx_stop_datagram_end();
  int cuts[$] = '{124, 125, 126, 127, 128, 129, 130};
  bit reached [int];
  rgmii_host_pkg::bytes_t data, read_frame;
  logic [31:0] seq, value, frames_before, frames_after;
  int unsigned sent;
  int buffer_writes = 0;
  attach_ready();
  host_write(REG_FLASH_ADDRESS, 32'h0000_0C26);
  for (int w = 0; w < 16; w++) begin
    data.push_back(8'hBA);
    data.push_back(8'hD0);
    data.push_back(8'h00);
    data.push_back(8'(w));
  end
  foreach (cuts[i]) begin
    host_read(REG_MAC_RX_FRAMES, frames_before);
    sent = u_host.frames_sent;
    seq  = u_host.last_seq + 1;
    read_frame = raw_request(OP_READ, 16'd1, u_host.nonce, u_host.session, seq, 32'(REG_FLASH_ADDRESS),
                             u_host.no_data);

    // the cut write
    rx_stop_taken = -1;
    rx_stop_done  = 1'b0;
    rx_stop_bytes = cuts[i];
    u_host.send_frame(raw_request(OP_WRITE, 16'd16, u_host.nonce, u_host.session, seq, 32'(REG_FLASH_BUFFER),
                                  data));
    wait (rx_stop_done);
    rx_stop_bytes = 0;
    reached[rx_stop_taken] = 1'b1;
    $display("[%0t] RXC stopped %0d bytes after the SFD, the parser had taken %0d bytes", $time, cuts[i],
             rx_stop_taken);
    check(rx_stop_reset_seen, $sformatf("cut at %0d bytes: rst_rx high while RXC is stopped", cuts[i]));
    wait_us(30.0);
    check(dut.rst_rx === 1'b0, $sformatf("cut at %0d bytes: rst_rx released 30 us after RXC returned", cuts[i]));

    // the read with the same number
    u_host.send_frame(read_frame);
    collect(20.0);
    check(collected.size() == 1 && collected[0].op == (OP_READ | 8'h80) && collected[0].seq == seq &&
          collected[0].status == 0 && collected[0].data.size() == 4 && u_host.get32(collected[0].data, 0) == 32'h0C26,
          $sformatf("cut at %0d bytes, parser at %0d: the read after it answered at its first send, got%s", cuts[i],
                    rx_stop_taken, reply_list()));
    if (collected.size() == 0) begin
      u_host.send_frame(read_frame);
      collect(20.0);
    end
    u_host.last_seq = seq;

    host_read(REG_MAC_RX_FRAMES, frames_after);
    check(frames_after - frames_before == u_host.frames_sent - sent - 1,
          $sformatf("cut at %0d bytes: MAC_RX_FRAMES counted %0d frames, %0d sent with the cut write", cuts[i],
                    frames_after - frames_before, u_host.frames_sent - sent));
  end

  // parser positions from three bytes short of the datagram end to one past it
  for (int taken = 123; taken <= 127; taken++)
    check(reached.exists(taken), $sformatf("no RXC stop left the parser with %0d bytes of the write", taken));
  for (int w = 0; w < 16; w++) buffer_writes += writes_to(REG_FLASH_BUFFER + 16'(4 * w));
  check(buffer_writes == 0, $sformatf("%0d writes to FLASH_BUFFER from the cut writes", buffer_writes));
  host_read(REG_FLASH_ADDRESS, value);
  check(value == 32'h0000_0C26 && writes_to(REG_FLASH_ADDRESS) == 1,
        $sformatf("FLASH_ADDRESS reads %h after %0d writes", value, writes_to(REG_FLASH_ADDRESS)));
  host_rules_hold();
endtask

`SCENARIO("sdram_reset_host_requests", scenario_sdram_reset_host_requests, 1, 4000)
`SCENARIO("flash_host_reset", scenario_flash_host_reset, 1, 3000)
`SCENARIO("reset_rx_from_zero", scenario_reset_rx_from_zero, 0, 200)
`SCENARIO("rx_stop_in_header", scenario_rx_stop_in_header, 1, 1000)
`SCENARIO("rx_stop_datagram_end", scenario_rx_stop_datagram_end, 1, 1500)
