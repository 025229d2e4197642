// Ethernet MAC, ARP, IPv4 and UDP, and the register protocol with its session and replay rule.
module host_proto
  import eth_pkg::*;
#(
  parameter logic [47:0] MAC_ADDRESS          = 48'h02_44_50_55_54_00,
  parameter logic [31:0] IP_ADDRESS           = 32'hC0A8_0A20,   // 192.168.10.32
  parameter logic [15:0] UDP_PORT             = 16'd17488,
  parameter int          QUIET_CYCLES         = 125_000_000,     // 1 s at 125 MHz
  parameter int          PHY_RESET_CYCLES     = 1_250_000,       // 10 ms, not above QUIET_CYCLES
  parameter int          SDRAM_TIMEOUT_CYCLES = 1_000_000,       // 8 ms without progress
  parameter int          TXC_DELAY_TAPS       = 80,
  parameter int          RX_DELAY_TAPS        = 0
) (
  input  logic        clk_host,
  input  logic        rst_host,

  // REGISTER BUS MASTER
  output logic        reg_valid,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ready,
  input  logic [31:0] reg_rdata,

  // SDRAM HOST PORT
  output logic        hs_req_valid,
  input  logic        hs_req_ready,
  output logic        hs_req_write,
  output logic [23:0] hs_req_addr,
  output logic [5:0]  hs_req_len,
  output logic        hs_wdata_valid,
  input  logic        hs_wdata_ready,
  output logic [15:0] hs_wdata,
  input  logic        hs_rdata_valid,
  input  logic [15:0] hs_rdata,
  input  logic        hs_reset,         // clk_sdram reset seen by the host port

  // RGMII
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  input  logic        clk_rx,
  input  logic        rst_rx,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,

  // RGMII DELAY CONTROL
  input  logic        txc_delay_loadn,
  input  logic        txc_delay_move,
  input  logic        txc_delay_direction,
  output logic        txc_delay_flag,
  input  logic        rx_delay_loadn,
  input  logic        rx_delay_move,
  input  logic        rx_delay_direction,
  output logic        rx_delay_flag,

  // FRAME ENDS AND SDRAM ACTIVITY FOR THE DELAY UNIT
  output logic        rx_frame_end,     // an end marker left the receive FIFO
  output logic [2:0]  rx_frame_flags,   // {FCS bad, RX_ER seen, good}
  output logic        tx_frame_end,     // an ARP or protocol reply has been sent
  output logic        sdram_active,     // a request is in one of the SDRAM states

  // PHY RESET
  output logic        phy_reset_n,
  output logic        reply_sent        // one-cycle pulse after a reply's gap
);

  localparam int FIFO_DEPTH = 64;   // the parser drains a byte a cycle, see host_protocol.rst
  localparam int QUIET_W    = $clog2(QUIET_CYCLES + 1);
  localparam int TIMEOUT_W  = $clog2(SDRAM_TIMEOUT_CYCLES + 1);

  // ================================================================
  // RECEIVE PATH
  // ================================================================

  logic                          fifo_write, fifo_full;
  logic [8:0]                    fifo_wdata, fifo_rdata;
  logic [$clog2(FIFO_DEPTH):0]   fifo_count;
  logic                          fifo_read, fifo_empty, fifo_clearing;
  logic                          fifo_clearing_rx_unused;
  logic [$clog2(FIFO_DEPTH):0]   fifo_level_unused;

  eth_rx #(.FIFO_DEPTH(FIFO_DEPTH), .RX_DELAY_TAPS(RX_DELAY_TAPS)) u_rx (
    .clk_rx, .rst_rx, .rgmii_rx_ctl, .rgmii_rxd,
    .rx_delay_loadn, .rx_delay_move, .rx_delay_direction, .rx_delay_flag,
    .fifo_write, .fifo_data(fifo_wdata), .fifo_full, .fifo_count
  );

  // The write side is also reset by clk_host, through its own bridge, so that it refuses bytes
  // from the moment clk_host enters reset rather than a synchronizer later. Both inputs of the
  // OR are register outputs.
  logic host_reset_rx;

  reset_sync u_host_reset_rx (.clk(clk_rx), .rst_in(rst_host), .rst_out(host_reset_rx));

  async_fifo #(.WIDTH(9), .DEPTH(FIFO_DEPTH), .BLOCK_RAM(1'b0)) u_rx_fifo (
    .wr_clk(clk_rx), .wr_rst(rst_rx || host_reset_rx), .wr_en(fifo_write), .wr_data(fifo_wdata), .wr_hold(1'b0),
    .wr_full(fifo_full), .wr_clearing(fifo_clearing_rx_unused), .wr_count(fifo_count),
    .rd_clk(clk_host), .rd_rst(rst_host), .rd_en(fifo_read), .rd_hold(1'b0),
    .rd_data(fifo_rdata), .rd_empty(fifo_empty), .rd_clearing(fifo_clearing), .rd_count(fifo_level_unused)
  );

  logic        capture_enable, arp_enable;
  logic        parse_write;
  logic [7:0]  parse_index;
  logic [15:0] parse_data;
  logic        request_valid, request_done;
  logic [47:0] peer_mac;
  logic [31:0] peer_ip;
  logic [15:0] peer_port;
  logic [7:0]  op;
  logic [15:0] count;
  logic [31:0] nonce, session, seq_number, address;
  logic [15:0] data_bytes;
  logic        arp_valid;
  logic [47:0] arp_mac;
  logic [31:0] arp_ip;

  host_rx #(.MAC_ADDRESS(MAC_ADDRESS), .IP_ADDRESS(IP_ADDRESS), .UDP_PORT(UDP_PORT)) u_parse (
    .clk(clk_host), .rst(rst_host),
    .fifo_read, .fifo_data(fifo_rdata), .fifo_empty, .fifo_clearing,
    .capture_enable, .arp_enable,
    .buffer_write(parse_write), .buffer_index(parse_index), .buffer_data(parse_data),
    .request_valid, .request_done,
    .peer_mac, .peer_ip, .peer_port, .op, .count, .nonce, .session, .seq_number, .address, .data_bytes,
    .arp_valid, .arp_mac, .arp_ip
  );

  // ================================================================
  // QUIET TIME AND PHY RESET
  // ================================================================

  // Every packet is dropped for QUIET_CYCLES after a reset, so that none sent before
  // the reset can meet the new session state. ARP is dropped as well.
  logic [QUIET_W-1:0] quiet_count;
  logic               quiet;

  always_ff @(posedge clk_host or posedge rst_host) begin
    if (rst_host) begin
      quiet_count <= '0;
      quiet       <= 1'b1;
      phy_reset_n <= 1'b0;
    end else begin
      if (quiet) quiet_count <= quiet_count + QUIET_W'(1);
      if (quiet_count == QUIET_W'(QUIET_CYCLES - 1))     quiet       <= 1'b0;
      if (quiet_count == QUIET_W'(PHY_RESET_CYCLES - 1)) phy_reset_n <= 1'b1;
    end
  end

  // ================================================================
  // PAYLOAD AND REPLY BUFFER
  // ================================================================

  // Two halves of 256 words. The parser writes request data into the receive half. A
  // request runs in that half, and its reply data goes there too. When it finishes the
  // halves swap, so the cached reply is never touched by a later packet.
  logic        cache_half, replying, busy;
  logic        exec_write;
  logic [7:0]  exec_word, tx_index;
  logic [15:0] exec_wdata;
  logic        buffer_we;
  logic [8:0]  buffer_waddr, buffer_raddr;
  logic [15:0] buffer_wdata, buffer_word;

  // exec_write is high only in a busy state, so it chooses the write address and data
  // and keeps the state decode off the buffer's inputs. The write port takes a register
  // stage, so a word lands a cycle late. No read comes that soon, because request data is
  // read from START on and reply data only after the reply header.
  always_ff @(posedge clk_host or posedge rst_host) begin
    if (rst_host) buffer_we <= 1'b0;
    else          buffer_we <= exec_write || (!busy && parse_write);
  end

  always_ff @(posedge clk_host) begin
    buffer_waddr <= {!cache_half, exec_write ? exec_word : parse_index};
    buffer_wdata <= exec_write ? exec_wdata : parse_data;
  end

  assign buffer_raddr = replying ? {cache_half, tx_index} : {!cache_half, exec_word};

  // One DP16KD, written on port A and read on port B with the output register
  // on. buffer_word follows buffer_raddr by two cycles. yosys would map the
  // buffer without that register, and its 5.05 ns clock to output then leaves
  // too little of the clk_host cycle for the byte and word multiplexers.
  logic [13:0] write_address, read_address;
  logic [17:0] write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] read_data, port_a_data;   // 16 bits used, port A only writes
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_address = {1'b0, buffer_waddr, 4'b0011};   // both byte enables
  assign write_data    = {2'b00, buffer_wdata};
  assign read_address  = {1'b0, buffer_raddr, 4'b0000};
  assign buffer_word   = read_data[15:0];

  DP16KD #(
    .DATA_WIDTH_A(18), .DATA_WIDTH_B(18), .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
    .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"), .RESETMODE("SYNC"),
    .CSDECODE_A("0b000"), .CSDECODE_B("0b000"), .GSR("DISABLED")
  ) u_buffer (
    .CLKA(clk_host), .CEA(1'b1), .OCEA(1'b1), .WEA(buffer_we), .RSTA(1'b0),
    .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
    .ADA0(write_address[0]), .ADA1(write_address[1]), .ADA2(write_address[2]), .ADA3(write_address[3]),
    .ADA4(write_address[4]), .ADA5(write_address[5]), .ADA6(write_address[6]), .ADA7(write_address[7]),
    .ADA8(write_address[8]), .ADA9(write_address[9]), .ADA10(write_address[10]),
    .ADA11(write_address[11]), .ADA12(write_address[12]), .ADA13(write_address[13]),
    .DIA0(write_data[0]), .DIA1(write_data[1]), .DIA2(write_data[2]), .DIA3(write_data[3]),
    .DIA4(write_data[4]), .DIA5(write_data[5]), .DIA6(write_data[6]), .DIA7(write_data[7]),
    .DIA8(write_data[8]), .DIA9(write_data[9]), .DIA10(write_data[10]), .DIA11(write_data[11]),
    .DIA12(write_data[12]), .DIA13(write_data[13]), .DIA14(write_data[14]), .DIA15(write_data[15]),
    .DIA16(write_data[16]), .DIA17(write_data[17]),
    .DOA0(port_a_data[0]), .DOA1(port_a_data[1]), .DOA2(port_a_data[2]), .DOA3(port_a_data[3]),
    .DOA4(port_a_data[4]), .DOA5(port_a_data[5]), .DOA6(port_a_data[6]), .DOA7(port_a_data[7]),
    .DOA8(port_a_data[8]), .DOA9(port_a_data[9]), .DOA10(port_a_data[10]), .DOA11(port_a_data[11]),
    .DOA12(port_a_data[12]), .DOA13(port_a_data[13]), .DOA14(port_a_data[14]), .DOA15(port_a_data[15]),
    .DOA16(port_a_data[16]), .DOA17(port_a_data[17]),

    .CLKB(clk_host), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
    .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
    .ADB0(read_address[0]), .ADB1(read_address[1]), .ADB2(read_address[2]), .ADB3(read_address[3]),
    .ADB4(read_address[4]), .ADB5(read_address[5]), .ADB6(read_address[6]), .ADB7(read_address[7]),
    .ADB8(read_address[8]), .ADB9(read_address[9]), .ADB10(read_address[10]),
    .ADB11(read_address[11]), .ADB12(read_address[12]), .ADB13(read_address[13]),
    .DIB0(1'b0), .DIB1(1'b0), .DIB2(1'b0), .DIB3(1'b0), .DIB4(1'b0), .DIB5(1'b0),
    .DIB6(1'b0), .DIB7(1'b0), .DIB8(1'b0), .DIB9(1'b0), .DIB10(1'b0), .DIB11(1'b0),
    .DIB12(1'b0), .DIB13(1'b0), .DIB14(1'b0), .DIB15(1'b0), .DIB16(1'b0), .DIB17(1'b0),
    .DOB0(read_data[0]), .DOB1(read_data[1]), .DOB2(read_data[2]), .DOB3(read_data[3]),
    .DOB4(read_data[4]), .DOB5(read_data[5]), .DOB6(read_data[6]), .DOB7(read_data[7]),
    .DOB8(read_data[8]), .DOB9(read_data[9]), .DOB10(read_data[10]), .DOB11(read_data[11]),
    .DOB12(read_data[12]), .DOB13(read_data[13]), .DOB14(read_data[14]), .DOB15(read_data[15]),
    .DOB16(read_data[16]), .DOB17(read_data[17])
  );

  // ================================================================
  // SESSION AND EXECUTION
  // ================================================================

  typedef enum logic [4:0] {
    IDLE, COMPARE, DECIDE, CHECK, START,
    REG_FETCH, REG_WAIT, REG_LOW, REG_NEXT,
    SD_REQUEST, SD_FETCH, SD_WDATA, SD_RDATA, SD_DRAIN, SD_BEHIND,
    FINISH, REPLY
  } state_t;

  (* fsm_encoding = "one-hot" *) state_t state;   // one bit per state keeps each transition shallow
  logic        session_open, session_last;
  logic [31:0] session_nonce, session_count, last, next_sequence;
  logic        cache_valid;
  logic [7:0]  cache_op, cache_status;
  logic [15:0] cache_count;
  logic [31:0] cache_address;
  logic [9:0]  cache_data_bytes;
  logic        open_reply, reply_request, reply_done;

  // decision flags
  logic        is_open, nonce_match, session_match, is_next, is_last, no_data;
  logic        count_ok, length_ok, address_ok, op_known, is_reg_read, is_reg_write;
  logic [7:0]  status;

  // execution
  logic [8:0]  remaining;
  logic [5:0]  burst_left;
  logic [23:0] sdram_addr;
  logic [23:0] behind_addr;         // last word of the request
  logic [1:0]  fetch_step;
  logic [15:0] read_low;
  logic [TIMEOUT_W-1:0] wait_count;

  logic        reg_op, read_op;
  logic [5:0]  burst;

  assign reg_op  = op == OP_REG_READ || op == OP_REG_WRITE;
  assign read_op = op == OP_REG_READ || op == OP_SDRAM_READ;
  assign burst   = remaining > 9'(SDRAM_BURST_MAX) ? 6'(SDRAM_BURST_MAX) : remaining[5:0];

  assign busy           = state != IDLE && state != COMPARE && state != DECIDE;
  assign capture_enable = state == IDLE;
  assign replying       = state == REPLY;

  // SDRAM progress watchdog
  logic sdram_wait, sdram_stuck;

  assign sdram_wait  = state == SD_REQUEST || state == SD_WDATA || state == SD_RDATA || state == SD_DRAIN ||
                       state == SD_BEHIND;

  // A clk_sdram reset drops the words that sdram_ctrl holds, and the port stays closed
  // until the SDRAM has been initialised again. hs_reset asserts asynchronously and comes
  // from the far side of the device, so it is synchronized before it can end a request.
  logic sdram_reset, sdram_in_request;

  sync_bit u_sdram_reset (.clk(clk_host), .rst(rst_host), .d(hs_reset), .q(sdram_reset));

  assign sdram_in_request = sdram_wait || state == SD_FETCH;

  // sdram_stuck is wait_count == SDRAM_TIMEOUT_CYCLES, registered so that the time-out's
  // status write does not wait for the count compare. The count restarts a cycle after the
  // port moves a word or request, or after the state leaves the SDRAM waits, so the port's
  // ready flags end at a flip-flop.
  logic sdram_progress, sdram_waiting;

  always_ff @(posedge clk_host or posedge rst_host) begin
    if (rst_host) begin
      sdram_progress <= 1'b0;
      sdram_waiting  <= 1'b0;
    end else begin
      sdram_progress <= (hs_req_valid && hs_req_ready) || (hs_wdata_valid && hs_wdata_ready) || hs_rdata_valid;
      sdram_waiting  <= sdram_wait;
    end
  end

  always_ff @(posedge clk_host or posedge rst_host) begin
    if (rst_host) begin
      wait_count  <= '0;
      sdram_stuck <= 1'b0;
    end else if (!sdram_waiting || sdram_progress) begin
      wait_count  <= '0;
      sdram_stuck <= 1'b0;
    end else if (!sdram_stuck) begin
      wait_count  <= wait_count + TIMEOUT_W'(1);
      sdram_stuck <= wait_count == TIMEOUT_W'(SDRAM_TIMEOUT_CYCLES - 1);
    end
  end

  always_ff @(posedge clk_host or posedge rst_host) begin
    if (rst_host) begin
      state          <= IDLE;
      request_done   <= 1'b0;
      session_open   <= 1'b0;
      session_nonce  <= '0;
      session_count  <= '0;
      last           <= '0;
      next_sequence  <= 32'd1;
      cache_valid    <= 1'b0;
      cache_half     <= 1'b0;
      cache_op       <= '0;
      cache_status   <= '0;
      cache_count    <= '0;
      cache_address  <= '0;
      cache_data_bytes <= '0;
      open_reply     <= 1'b0;
      reply_request  <= 1'b0;
      status         <= STATUS_OK;
      reg_valid      <= 1'b0;
      reg_write      <= 1'b0;
      reg_addr       <= '0;
      reg_wdata      <= '0;
      hs_req_valid   <= 1'b0;
      hs_req_write   <= 1'b0;
      hs_req_addr    <= '0;
      hs_req_len     <= '0;
      hs_wdata_valid <= 1'b0;
      hs_wdata       <= '0;
      exec_write     <= 1'b0;
      exec_word      <= '0;
      exec_wdata     <= '0;
      remaining      <= '0;
      burst_left     <= '0;
      sdram_addr     <= '0;
      fetch_step     <= '0;
      read_low       <= '0;
    end else begin
      request_done <= 1'b0;
      exec_write   <= 1'b0;

      case (state)
        IDLE: if (request_valid && !request_done) state <= COMPARE;

        // SESSION RULE
        COMPARE: state <= DECIDE;

        DECIDE: begin
          request_done <= 1'b1;
          state        <= IDLE;
          if (quiet) begin
            // dropped
          end else if (is_open) begin
            if (no_data && session_open && nonce_match) begin
              open_reply <= 1'b1;
              state      <= REPLY;
            end else if (no_data && !(session_open && session_last)) begin
              session_open  <= 1'b1;
              session_nonce <= nonce;
              session_count <= session_open ? session_count + 32'd1 : 32'd0;
              cache_valid   <= 1'b0;
              open_reply    <= 1'b1;
              state         <= REPLY;
            end
          end else if (session_open && nonce_match && session_match) begin
            if (is_next) begin
              last          <= seq_number;
              next_sequence <= seq_number + 32'd1;
              cache_valid   <= 1'b0;
              state         <= CHECK;
            end else if (is_last && cache_valid) begin
              open_reply <= 1'b0;
              state      <= REPLY;
            end
          end
        end

        // OPERATION CHECKS
        CHECK: state <= START;

        START: begin
          remaining  <= count[8:0];
          exec_word  <= '0;
          sdram_addr <= address[23:0];
          reg_addr   <= address[15:0];
          reg_write  <= op == OP_REG_WRITE;
          fetch_step <= '0;
          if (!op_known)        status <= STATUS_BAD_OP;
          else if (!count_ok)   status <= STATUS_BAD_COUNT;
          else if (!length_ok)  status <= STATUS_BAD_LENGTH;
          else if (!address_ok) status <= STATUS_BAD_ADDRESS;
          else                  status <= STATUS_OK;

          if (!(op_known && count_ok && length_ok && address_ok)) begin
            state <= FINISH;
          end else if (is_reg_read) begin
            reg_valid <= 1'b1;
            state     <= REG_WAIT;
          end else if (is_reg_write) begin
            state <= REG_FETCH;
          end else begin
            state <= SD_REQUEST;
          end
        end

        // REGISTER ACCESS
        // Word i of a register write sits at buffer words 2i (high half) and 2i+1.
        REG_FETCH: begin
          fetch_step <= fetch_step + 2'd1;
          case (fetch_step)
            2'd0: exec_word <= exec_word + 8'd1;
            2'd1: exec_word <= exec_word - 8'd1;
            2'd2: reg_wdata[31:16] <= buffer_word;
            default: begin
              reg_wdata[15:0] <= buffer_word;
              reg_valid       <= 1'b1;
              state           <= REG_WAIT;
            end
          endcase
        end

        REG_WAIT: begin
          if (reg_ready) begin
            reg_valid <= 1'b0;
            read_low  <= reg_rdata[15:0];
            if (!reg_write) begin
              exec_write <= 1'b1;
              exec_wdata <= reg_rdata[31:16];
              state      <= REG_LOW;
            end else begin
              state <= REG_NEXT;
            end
          end
        end

        REG_LOW: begin
          exec_write <= 1'b1;
          exec_word  <= exec_word + 8'd1;
          exec_wdata <= read_low;
          state      <= REG_NEXT;
        end

        REG_NEXT: begin
          remaining  <= remaining - 9'd1;
          reg_addr   <= reg_addr + 16'd4;
          exec_word  <= reg_write ? exec_word + 8'd2 : exec_word + 8'd1;
          fetch_step <= '0;
          if (remaining == 9'd1) begin
            state <= FINISH;
          end else if (reg_write) begin
            state <= REG_FETCH;
          end else begin
            reg_valid <= 1'b1;
            state     <= REG_WAIT;
          end
        end

        // SDRAM ACCESS IN BURSTS OF AT MOST 32 WORDS
        SD_REQUEST: begin
          hs_req_valid <= 1'b1;
          hs_req_write <= op == OP_SDRAM_WRITE;
          hs_req_addr  <= sdram_addr;
          hs_req_len   <= burst;
          if (hs_req_valid && hs_req_ready) begin
            hs_req_valid <= 1'b0;
            burst_left   <= hs_req_len;
            sdram_addr   <= sdram_addr + 24'(hs_req_len);
            fetch_step   <= '0;
            if (hs_req_write) state <= SD_FETCH;
            else              state <= SD_RDATA;
          end
        end

        SD_FETCH: begin
          fetch_step <= fetch_step + 2'd1;
          if (fetch_step == 2'd2) begin
            hs_wdata       <= buffer_word;
            hs_wdata_valid <= 1'b1;
            state          <= SD_WDATA;
          end
        end

        SD_WDATA: begin
          if (hs_wdata_ready) begin
            hs_wdata_valid <= 1'b0;
            exec_word      <= exec_word + 8'd1;
            remaining      <= remaining - 9'd1;
            burst_left     <= burst_left - 6'd1;
            fetch_step     <= '0;
            if (burst_left != 6'd1)     state <= SD_FETCH;
            else if (remaining != 9'd1) state <= SD_REQUEST;
            else                        state <= SD_DRAIN;
          end
        end

        SD_RDATA: begin
          if (hs_rdata_valid) begin
            exec_write <= 1'b1;
            exec_wdata <= hs_rdata;
            remaining  <= remaining - 9'd1;
            burst_left <= burst_left - 6'd1;
            if (burst_left == 6'd1 && remaining == 9'd1) state <= FINISH;
            else if (burst_left == 6'd1)                 state <= SD_REQUEST;
          end
        end

        // READ BEHIND THE LAST BURST
        // The port serves requests in order, so the returned word shows that every word
        // of the request is in the SDRAM. The word itself is dropped.
        SD_DRAIN: begin
          hs_req_valid <= 1'b1;
          hs_req_write <= 1'b0;
          hs_req_addr  <= behind_addr;
          hs_req_len   <= 6'd1;
          if (hs_req_valid && hs_req_ready) begin
            hs_req_valid <= 1'b0;
            state        <= SD_BEHIND;
          end
        end

        SD_BEHIND: if (hs_rdata_valid) state <= FINISH;

        FINISH: begin
          cache_valid      <= 1'b1;
          cache_half       <= !cache_half;
          cache_op         <= op;
          cache_status     <= status;
          cache_count      <= count;
          cache_address    <= address;
          cache_data_bytes <= status != STATUS_OK  ? 10'd0 :
                              op == OP_REG_READ    ? {count[7:0], 2'b00} :
                              op == OP_SDRAM_READ  ? {count[8:0], 1'b0} : 10'd0;
          open_reply       <= 1'b0;
          state            <= REPLY;
        end

        REPLY: if (reply_done) state <= IDLE;

        default: state <= IDLE;
      endcase

      // An SDRAM read word is written in the cycle after it arrives, which can already be
      // the next state, so the word index steps on the write itself. The registered op
      // flags stand still from COMPARE on, so they tell a register request apart here.
      if (exec_write && !is_reg_read && !is_reg_write) exec_word <= exec_word + 8'd1;

      // SDRAM TIME-OUT
      if (sdram_wait && sdram_stuck) begin
        hs_req_valid   <= 1'b0;
        hs_wdata_valid <= 1'b0;
        status         <= STATUS_SDRAM_TIMEOUT;
        state          <= FINISH;
      end

      // SDRAM RESET
      // The request stops where it stands, so no word of it reaches the port after the
      // reset and none is left behind for the next request.
      if (sdram_in_request && sdram_reset) begin
        hs_req_valid   <= 1'b0;
        hs_wdata_valid <= 1'b0;
        status         <= STATUS_SDRAM_RESET;
        state          <= FINISH;
      end

      reply_request <= state == REPLY && !reply_done;
    end
  end

  // COMPARE AND CHECK FLAGS
  // The end addresses take a stage of their own. The request fields stand still from
  // the end of the frame until the request has finished, and START reads address_ok
  // four cycles after request_valid, so both stages have settled by then.
  logic [16:0] reg_end;
  logic [24:0] sdram_end;

  always_ff @(posedge clk_host) begin
    reg_end     <= {3'd0, address[15:2]} + {1'b0, count};
    sdram_end   <= {1'b0, address[23:0]} + {9'd0, count};
    behind_addr <= sdram_end[23:0] - 24'd1;
  end

  always_ff @(posedge clk_host) begin
    is_open       <= op == OP_OPEN;
    nonce_match   <= nonce == session_nonce;
    session_match <= session == session_count;
    session_last  <= session_count == '1;
    is_next       <= seq_number == next_sequence;
    is_last       <= seq_number == last;
    no_data       <= data_bytes == 16'd0;

    op_known   <= reg_op || op == OP_SDRAM_READ || op == OP_SDRAM_WRITE;
    is_reg_read  <= op == OP_REG_READ;
    is_reg_write <= op == OP_REG_WRITE;
    count_ok   <= count != 16'd0 && count <= (reg_op ? 16'(REG_COUNT_MAX) : 16'(SDRAM_COUNT_MAX));
    length_ok  <= read_op               ? data_bytes == 16'd0 :
                  op == OP_REG_WRITE    ? data_bytes == {count[13:0], 2'b00} :
                                          data_bytes == {count[14:0], 1'b0};
    address_ok <= reg_op ? address[31:16] == 16'd0 && address[1:0] == 2'd0 && reg_end <= 17'h0_4000
                         : address[31:24] == 8'd0 && sdram_end <= 25'h100_0000;
  end

  // ================================================================
  // TRANSMIT PATH
  // ================================================================

  logic arp_pending, arp_done;

  assign arp_enable = !arp_pending && !quiet;

  always_ff @(posedge clk_host or posedge rst_host) begin
    if (rst_host)       arp_pending <= 1'b0;
    else if (arp_valid) arp_pending <= 1'b1;
    else if (arp_done)  arp_pending <= 1'b0;
  end

  eth_tx #(
    .MAC_ADDRESS(MAC_ADDRESS), .IP_ADDRESS(IP_ADDRESS), .UDP_PORT(UDP_PORT), .TXC_DELAY_TAPS(TXC_DELAY_TAPS)
  ) u_tx (
    .clk_host, .rst_host,
    .arp_request(arp_pending), .arp_done, .arp_mac, .arp_ip,
    .reply_request, .reply_done, .peer_mac, .peer_ip, .peer_port,
    .reply_op(open_reply ? OP_OPEN | OP_REPLY : cache_op | OP_REPLY),
    .reply_status(open_reply ? STATUS_OK : cache_status),
    .reply_count(open_reply ? 16'd0 : cache_count),
    .reply_nonce(session_nonce),
    .reply_session(session_count),
    .reply_sequence(last),
    .reply_address(open_reply ? 32'd0 : cache_address),
    .reply_data_bytes(open_reply ? 10'd0 : cache_data_bytes),
    .buffer_index(tx_index), .buffer_word,
    .txc_delay_loadn, .txc_delay_move, .txc_delay_direction, .txc_delay_flag,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd
  );

  assign reply_sent = reply_done;

  // FRAME ENDS AND SDRAM ACTIVITY
  always_ff @(posedge clk_host) begin
    rx_frame_end   <= fifo_read && !fifo_empty && fifo_rdata[8] && !rst_host;
    rx_frame_flags <= fifo_rdata[2:0];
    tx_frame_end   <= (arp_done || reply_done) && !rst_host;
    sdram_active   <= sdram_in_request;
  end

endmodule
