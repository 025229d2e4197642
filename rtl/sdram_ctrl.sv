// SDR SDRAM controller with a prefetch read port, a host port and a self-test port.
module sdram_ctrl #(
  parameter int INIT_CYCLES      = 13_334,   // 100 us at 133.33 MHz
  parameter int REFRESH_INTERVAL = 1_000,    // 7.5 us
  parameter int CAPTURE_CYCLES   = 4         // pin register edge of a READ to the read capture edge
) (
  input  logic        clk_sdram,
  input  logic        rst_sdram,
  output logic        init_done,

  // PREFETCH READ PORT (clk_dp)
  input  logic        clk_dp,
  input  logic        rst_dp,
  input  logic        pf_req_valid,
  output logic        pf_req_ready,
  input  logic [23:0] pf_req_addr,
  input  logic [9:0]  pf_req_len,
  output logic        pf_data_valid,
  output logic [15:0] pf_data,

  // HOST PORT (clk_host)
  input  logic        clk_host,
  input  logic        rst_host,
  input  logic        hs_req_valid,
  output logic        hs_req_ready,
  input  logic        hs_req_write,
  input  logic [23:0] hs_req_addr,
  input  logic [5:0]  hs_req_len,
  input  logic        hs_wdata_valid,
  output logic        hs_wdata_ready,
  input  logic [15:0] hs_wdata,
  output logic        hs_rdata_valid,
  output logic [15:0] hs_rdata,
  output logic        hs_reset,         // rst_sdram as the host port sees it

  // SELF-TEST PORT (clk_sdram)
  input  logic        st_req_valid,
  input  logic        st_req_write,
  input  logic [23:0] st_req_addr,
  input  logic [5:0]  st_req_len,     // 1 to 32
  output logic        st_req_taken,   // registered, a cycle after the take
  input  logic [15:0] st_wdata,       // word of the next write, advanced by st_write
  output logic        st_write,
  output logic        st_rdata_valid,
  output logic [15:0] st_rdata,

  // TO SDRAM_IO
  output logic        sd_cke,
  output logic        sd_cs_n,
  output logic        sd_ras_n,
  output logic        sd_cas_n,
  output logic        sd_we_n,
  output logic [1:0]  sd_ba,
  output logic [12:0] sd_a,
  output logic [1:0]  sd_dqm,
  output logic [15:0] sd_dq_o,
  output logic        sd_dq_oe,
  input  logic [15:0] sd_dq_i
);

  // SDRAM TIMING IN CLK_SDRAM CYCLES (7.5 ns)
  localparam int T_RCD          = 3;    // 20 ns
  localparam int T_RP           = 3;    // 20 ns
  localparam int T_RAS          = 6;    // 45 ns, and T_RAS + T_RP covers tRC 67.5 ns
  localparam int T_RFC          = 9;    // 66 ns
  localparam int T_WR           = 2;    // 15 ns
  localparam int T_MRD          = 2;
  localparam int CAS_LATENCY    = 3;
  localparam int READ_LATENCY   = CAPTURE_CYCLES + 2;   // sdram_io: output register, capture, second register
  localparam int READ_TO_WRITE  = 13;   // a full burst of 8 and tHZ must clear the bus
  localparam int INIT_REFRESHES = 8;
  localparam logic [12:0] MODE_WORD = 13'h0233;   // single-word writes, CL 3, sequential bursts of 8

  // The SDRAM drives a word CAS_LATENCY of its clock edges after the READ, which is as
  // soon as the capture can take it even with no delay on the way out and back.
  if (CAPTURE_CYCLES < CAS_LATENCY || CAPTURE_CYCLES > CAS_LATENCY + 2) begin : g_capture_check
    $error("sdram_ctrl: CAPTURE_CYCLES %0d outside %0d to %0d", CAPTURE_CYCLES, CAS_LATENCY, CAS_LATENCY + 2);
  end

  // FIFO SIZES
  localparam int PF_DEPTH   = 1024;
  localparam int HS_DEPTH   = 64;
  localparam int ROOM_SLACK = 16;   // one unaccounted burst plus the next
  localparam int PF_LIMIT   = PF_DEPTH - ROOM_SLACK;
  localparam int HS_LIMIT   = HS_DEPTH - ROOM_SLACK;

  localparam int INIT_W    = $clog2(INIT_CYCLES + 1);
  localparam int REFRESH_W = $clog2(REFRESH_INTERVAL);

  // the refresh tick is looked ahead from a count of one
  if (REFRESH_INTERVAL < 2) begin : g_bad_interval
    $error("sdram_ctrl REFRESH_INTERVAL must be at least 2");
  end

  typedef enum logic [3:0] {
    CMD_MODE      = 4'b0000,
    CMD_REFRESH   = 4'b0001,
    CMD_PRECHARGE = 4'b0010,
    CMD_ACTIVE    = 4'b0011,
    CMD_WRITE     = 4'b0100,
    CMD_READ      = 4'b0101,
    CMD_NOP       = 4'b0111,
    CMD_INHIBIT   = 4'b1111
  } command_t;

  // ================================================================
  // RESETS
  // ================================================================

  logic rst_sd, rst_dp_local, rst_host_local;

  // The controller's own reset asserts on a clk_sdram edge as well as releasing on one. The
  // output registers and the pin registers behind them then move to CKE low and no command
  // at an edge, with the SDRAM's setup and hold met, rather than at the moment PLL_C drops
  // lock. The ports below still close at once.
  (* async_reg = "true" *) logic [1:0] reset_sd_chain;

  initial reset_sd_chain = 2'b11;

  always_ff @(posedge clk_sdram) reset_sd_chain <= {reset_sd_chain[0], rst_sdram};

  assign rst_sd = reset_sd_chain[1];

  reset_sync reset_dp   (.clk(clk_dp),    .rst_in(rst_dp),    .rst_out(rst_dp_local));
  reset_sync reset_host (.clk(clk_host),  .rst_in(rst_host),  .rst_out(rst_host_local));

  // A clk_sdram reset closes both ports at the moment it asserts. Through init_done alone they
  // would stay open for up to three of their own cycles, and a request taken then is lost.
  logic sd_reset_dp, sd_reset_host;

  reset_sync reset_sd_dp   (.clk(clk_dp),   .rst_in(rst_sdram), .rst_out(sd_reset_dp));
  reset_sync reset_sd_host (.clk(clk_host), .rst_in(rst_sdram), .rst_out(sd_reset_host));

  assign hs_reset = sd_reset_host;

  // ================================================================
  // FIFOS
  // ================================================================

  logic pf_ack, hs_ack;   // request acknowledges from clk_sdram

  // prefetch read data, clk_sdram to clk_dp
  logic                pf_push;
  logic [15:0]         pf_push_data;
  logic                pf_fifo_hold, pf_fifo_clearing_sd, pf_fifo_clearing_dp;
  logic [10:0]         pf_fifo_count;
  logic [15:0]         pf_fifo_data;
  logic                pf_fifo_empty;
  logic                pf_fifo_full_unused;
  logic [10:0]         pf_fifo_level_unused;

  async_fifo #(.WIDTH(16), .DEPTH(PF_DEPTH)) pf_fifo (
    .wr_clk(clk_sdram), .wr_rst(rst_sd), .wr_en(pf_push), .wr_data(pf_push_data),
    .wr_hold(pf_fifo_hold), .wr_full(pf_fifo_full_unused), .wr_clearing(pf_fifo_clearing_sd), .wr_count(pf_fifo_count),
    .rd_clk(clk_dp), .rd_rst(rst_dp_local), .rd_en(1'b1), .rd_hold(1'b0),
    .rd_data(pf_fifo_data), .rd_empty(pf_fifo_empty), .rd_clearing(pf_fifo_clearing_dp),
    .rd_count(pf_fifo_level_unused)
  );

  // host write data, clk_host to clk_sdram
  logic                hs_wfifo_push, hs_wfifo_full, hs_wfifo_clearing_host;
  logic                hs_wfifo_pop, hs_wfifo_empty, hs_wfifo_clearing_sd;
  logic [15:0]         hs_wfifo_data;
  logic [6:0]          hs_wfifo_count;
  logic [6:0]          hs_wfifo_level_unused;

  async_fifo #(.WIDTH(16), .DEPTH(HS_DEPTH), .BLOCK_RAM(1'b0), .READ_REGISTER(1'b0)) hs_wfifo (
    .wr_clk(clk_host), .wr_rst(rst_host_local), .wr_en(hs_wfifo_push), .wr_data(hs_wdata),
    .wr_hold(1'b0), .wr_full(hs_wfifo_full), .wr_clearing(hs_wfifo_clearing_host),
    .wr_count(hs_wfifo_level_unused),
    .rd_clk(clk_sdram), .rd_rst(rst_sd), .rd_en(hs_wfifo_pop), .rd_hold(1'b0),
    .rd_data(hs_wfifo_data), .rd_empty(hs_wfifo_empty), .rd_clearing(hs_wfifo_clearing_sd),
    .rd_count(hs_wfifo_count)
  );

  // host read data, clk_sdram to clk_host
  logic                hs_push;
  logic [15:0]         hs_push_data;
  logic                hs_rfifo_hold, hs_rfifo_clearing_sd, hs_rfifo_clearing_host;
  logic [6:0]          hs_rfifo_count;
  logic [15:0]         hs_rfifo_data;
  logic                hs_rfifo_empty;
  logic                hs_rfifo_full_unused;
  logic [6:0]          hs_rfifo_level_unused;

  async_fifo #(.WIDTH(16), .DEPTH(HS_DEPTH), .BLOCK_RAM(1'b0), .READ_REGISTER(1'b0)) hs_rfifo (
    .wr_clk(clk_sdram), .wr_rst(rst_sd), .wr_en(hs_push), .wr_data(hs_push_data),
    .wr_hold(hs_rfifo_hold), .wr_full(hs_rfifo_full_unused), .wr_clearing(hs_rfifo_clearing_sd), .wr_count(hs_rfifo_count),
    .rd_clk(clk_host), .rd_rst(rst_host_local), .rd_en(1'b1), .rd_hold(1'b0),
    .rd_data(hs_rfifo_data), .rd_empty(hs_rfifo_empty), .rd_clearing(hs_rfifo_clearing_host),
    .rd_count(hs_rfifo_level_unused)
  );

  // ================================================================
  // PREFETCH PORT, CLK_DP
  // ================================================================

  logic        pf_request;          // level towards clk_sdram
  (* keep *) logic [23:0] pf_request_addr;   // named for the crossing check
  (* keep *) logic [9:0]  pf_request_len;
  logic        pf_ack_dp, init_done_dp;

  // The acknowledge synchronizers take no port reset. After a release they
  // still show the acknowledge of a request that the reset dropped, and the
  // port stays busy until it falls.
  sync_bit sync_pf_ack    (.clk(clk_dp), .rst(1'b0),         .d(pf_ack),    .q(pf_ack_dp));
  sync_bit sync_init_dp   (.clk(clk_dp), .rst(rst_dp_local), .d(init_done), .q(init_done_dp));

  assign pf_req_ready = !pf_request && !pf_ack_dp && !pf_fifo_clearing_dp && init_done_dp && !sd_reset_dp;

  always_ff @(posedge clk_dp or posedge rst_dp_local) begin
    if (rst_dp_local) begin
      pf_request      <= 1'b0;
      pf_request_addr <= '0;
      pf_request_len  <= '0;
    end else if (pf_fifo_clearing_dp) begin
      pf_request      <= 1'b0;
    end else if (pf_req_valid && pf_req_ready) begin
      pf_request      <= 1'b1;
      pf_request_addr <= pf_req_addr;
      pf_request_len  <= pf_req_len;
    end else if (pf_ack_dp) begin
      pf_request      <= 1'b0;
    end
  end

  always_ff @(posedge clk_dp or posedge rst_dp_local) begin
    if (rst_dp_local) begin
      pf_data_valid <= 1'b0;
      pf_data       <= '0;
    end else begin
      pf_data_valid <= !pf_fifo_empty;
      if (!pf_fifo_empty) pf_data <= pf_fifo_data;
    end
  end

  // ================================================================
  // HOST PORT, CLK_HOST
  // ================================================================

  logic        hs_request;          // level towards clk_sdram
  (* keep *) logic        hs_request_write;  // named for the crossing check
  (* keep *) logic [23:0] hs_request_addr;
  (* keep *) logic [5:0]  hs_request_len;
  logic        hs_ack_host, init_done_host, hs_clearing_host;

  sync_bit sync_hs_ack    (.clk(clk_host), .rst(1'b0),           .d(hs_ack),    .q(hs_ack_host));
  sync_bit sync_init_host (.clk(clk_host), .rst(rst_host_local), .d(init_done), .q(init_done_host));

  assign hs_clearing_host = hs_wfifo_clearing_host || hs_rfifo_clearing_host;
  assign hs_req_ready     = !hs_request && !hs_ack_host && !hs_clearing_host && init_done_host && !sd_reset_host;
  assign hs_wdata_ready   = !hs_wfifo_full && init_done_host && !sd_reset_host;
  assign hs_wfifo_push    = hs_wdata_valid && hs_wdata_ready;

  always_ff @(posedge clk_host or posedge rst_host_local) begin
    if (rst_host_local) begin
      hs_request       <= 1'b0;
      hs_request_write <= 1'b0;
      hs_request_addr  <= '0;
      hs_request_len   <= '0;
    end else if (hs_clearing_host) begin
      hs_request       <= 1'b0;
    end else if (hs_req_valid && hs_req_ready) begin
      hs_request       <= 1'b1;
      hs_request_write <= hs_req_write;
      hs_request_addr  <= hs_req_addr;
      hs_request_len   <= hs_req_len;
    end else if (hs_ack_host) begin
      hs_request       <= 1'b0;
    end
  end

  always_ff @(posedge clk_host or posedge rst_host_local) begin
    if (rst_host_local) begin
      hs_rdata_valid <= 1'b0;
      hs_rdata       <= '0;
    end else begin
      hs_rdata_valid <= !hs_rfifo_empty;
      if (!hs_rfifo_empty) hs_rdata <= hs_rfifo_data;
    end
  end

  // ================================================================
  // REQUEST CAPTURE, CLK_SDRAM
  // ================================================================

  // The request fields are held by the source domain from the rise of the
  // request level until the acknowledge returns, so they are stable for at
  // least two clk_sdram cycles when sampled here.
  logic        pf_request_sd, hs_request_sd;
  logic        pf_stop, hs_stop;
  logic        pf_next_valid, hs_next_valid, hs_next_write;
  logic        hs_next_test;         // the host slot holds a self-test request
  logic        st_capture;
  logic [23:0] pf_next_addr, hs_next_addr;
  logic [9:0]  pf_next_len;
  logic [5:0]  hs_next_len;
  logic        pf_waiting, hs_waiting;   // queued, planned, not stopped, write data in
  logic        take_pf, take_host;
  logic        pf_stop_q, hs_stop_q, hs_rfifo_stop_q;

  // first-burst split of each queued request, one cycle after it is queued
  logic [3:0]  pf_plan_burst, hs_plan_burst;
  logic [6:0]  pf_plan_blocks, hs_plan_blocks;
  logic [2:0]  pf_plan_tail, hs_plan_tail;
  logic        pf_plan_last, hs_plan_last, pf_plan_cross, hs_plan_cross;

  // The first burst runs to the next boundary of 8 words. The rest is counted
  // as whole bursts of 8 and a tail.
  logic [3:0]  pf_split_boundary, hs_split_boundary, pf_split_burst, hs_split_burst;
  logic [9:0]  pf_split_diff, hs_split_diff;
  logic        pf_split_short, hs_split_short;
  logic [9:0]  pf_split_rest, hs_split_rest;

  // Whether a length ends before, or exactly at, the first boundary is looked
  // up from its low four bits and the start column rather than taken from the
  // subtraction, which keeps the carry chain off the plan flags.
  function automatic logic [127:0] first_burst_table(input bit inclusive);
    for (int i = 0; i < 128; i++)
      first_burst_table[i] = inclusive ? (i >> 3) + (i & 7) <= 8 : (i >> 3) + (i & 7) < 8;
  endfunction

  localparam logic [127:0] ENDS_BEFORE_BOUNDARY = first_burst_table(1'b0);
  localparam logic [127:0] ENDS_AT_BOUNDARY     = first_burst_table(1'b1);

  logic pf_split_last, hs_split_last;

  assign pf_split_boundary = 4'd8 - {1'b0, pf_next_addr[2:0]};
  assign pf_split_diff     = pf_next_len - {6'd0, pf_split_boundary};
  assign pf_split_short    = pf_next_len[9:4] == 0 && ENDS_BEFORE_BOUNDARY[{pf_next_len[3:0], pf_next_addr[2:0]}];
  assign pf_split_last     = pf_next_len[9:4] == 0 && ENDS_AT_BOUNDARY[{pf_next_len[3:0], pf_next_addr[2:0]}];
  assign pf_split_burst    = pf_split_short ? pf_next_len[3:0] : pf_split_boundary;
  assign pf_split_rest     = pf_split_short ? 10'd0 : pf_split_diff;

  assign hs_split_boundary = 4'd8 - {1'b0, hs_next_addr[2:0]};
  assign hs_split_diff     = {4'd0, hs_next_len} - {6'd0, hs_split_boundary};
  assign hs_split_short    = hs_next_len[5:4] == 0 && ENDS_BEFORE_BOUNDARY[{hs_next_len[3:0], hs_next_addr[2:0]}];
  assign hs_split_last     = hs_next_len[5:4] == 0 && ENDS_AT_BOUNDARY[{hs_next_len[3:0], hs_next_addr[2:0]}];
  assign hs_split_burst    = hs_split_short ? hs_next_len[3:0] : hs_split_boundary;
  assign hs_split_rest     = hs_split_short ? 10'd0 : hs_split_diff;

  // The self-test shares the host slot and takes it only when no host request is
  // waiting to be captured, so a host request waits for one self-test job at most.
  // The capture reads only flip-flops, the registered stop among them, and the engine
  // sees the take a cycle later through st_req_taken. This keeps the host FIFOs' clear
  // logic, placed across the controller, off the engine's request counters.
  assign st_capture = st_req_valid && !st_req_taken && !hs_next_valid && !(hs_request_sd && !hs_ack) && init_done
                      && !hs_stop_q;

  sync_bit sync_pf_request (.clk(clk_sdram), .rst(rst_sd), .d(pf_request), .q(pf_request_sd));
  sync_bit sync_hs_request (.clk(clk_sdram), .rst(rst_sd), .d(hs_request), .q(hs_request_sd));

  assign pf_stop = pf_fifo_clearing_sd;
  assign hs_stop = hs_wfifo_clearing_sd || hs_rfifo_clearing_sd;

  always_ff @(posedge clk_sdram or posedge rst_sd) begin
    if (rst_sd) begin
      pf_ack        <= 1'b0;
      pf_next_valid <= 1'b0;
      pf_next_addr  <= '0;
      pf_next_len   <= '0;
      hs_ack        <= 1'b0;
      hs_next_valid <= 1'b0;
      hs_next_write <= 1'b0;
      hs_next_addr  <= '0;
      hs_next_len   <= '0;
      hs_next_test  <= 1'b0;
      st_req_taken  <= 1'b0;
      pf_waiting    <= 1'b0;
      hs_waiting    <= 1'b0;
      pf_plan_burst <= '0;
      pf_plan_blocks <= '0;
      pf_plan_tail  <= '0;
      pf_plan_last  <= 1'b0;
      pf_plan_cross <= 1'b0;
      hs_plan_burst <= '0;
      hs_plan_blocks <= '0;
      hs_plan_tail  <= '0;
      hs_plan_last  <= 1'b0;
      hs_plan_cross <= 1'b0;
    end else begin
      // The fields are loaded whether or not a stop refuses the request,
      // which keeps the stop off their enables. They are read only while
      // the request is valid.
      if (pf_request_sd && !pf_ack && !pf_next_valid && init_done) begin
        pf_next_addr <= pf_request_addr;
        pf_next_len  <= pf_request_len;
      end
      if (hs_request_sd && !hs_ack && !hs_next_valid && init_done) begin
        hs_next_write <= hs_request_write;
        hs_next_addr  <= hs_request_addr;
        hs_next_len   <= hs_request_len;
        hs_next_test  <= 1'b0;
      end else if (st_capture) begin
        hs_next_write <= st_req_write;
        hs_next_addr  <= st_req_addr;
        hs_next_len   <= st_req_len;
        hs_next_test  <= 1'b1;
      end

      // prefetch
      if (!pf_request_sd) begin
        pf_ack <= 1'b0;
      end else if (!pf_ack && !pf_next_valid && !pf_stop && init_done) begin
        pf_ack        <= 1'b1;
        pf_next_valid <= pf_request_len != 0;
      end
      if (pf_stop || take_pf) pf_next_valid <= 1'b0;

      // host
      if (!hs_request_sd) begin
        hs_ack <= 1'b0;
      end else if (!hs_ack && !hs_next_valid && !hs_stop && init_done) begin
        hs_ack        <= 1'b1;
        hs_next_valid <= hs_request_len != 0;
      end
      // A capture in the first cycle of a host stop is a self-test job and stays.
      if (st_capture) hs_next_valid <= 1'b1;
      if ((hs_stop && !hs_next_test && !st_capture) || take_host) hs_next_valid <= 1'b0;
      st_req_taken <= st_capture;

      // A request can be taken in the cycle after it waits. A queued request
      // never changes while it waits, because a new one is captured only when
      // the queue is empty.
      pf_waiting <= init_done && pf_next_valid && !take_pf && !pf_stop;
      hs_waiting <= init_done && hs_next_valid && !take_host && !(hs_stop && !hs_next_test) &&
                    (!hs_next_write || hs_next_test || hs_wfifo_count >= {1'b0, hs_next_len});

      pf_plan_burst  <= pf_split_burst;
      pf_plan_blocks <= pf_split_rest[9:3];
      pf_plan_tail   <= pf_split_rest[2:0];
      pf_plan_last   <= pf_split_last;
      pf_plan_cross  <= pf_next_addr[8:3] == 6'h3f && !pf_split_short;

      hs_plan_burst  <= hs_next_write ? 4'd1 : hs_split_burst;
      hs_plan_blocks <= hs_split_rest[9:3];
      hs_plan_tail   <= hs_split_rest[2:0];
      hs_plan_last   <= hs_next_write ? hs_next_len == 6'd1 : hs_split_last;
      hs_plan_cross  <= hs_next_write ? hs_next_addr[8:0] == 9'h1ff
                                      : hs_next_addr[8:3] == 6'h3f && !hs_split_short;
    end
  end

  // ================================================================
  // COMMAND SCHEDULER, CLK_SDRAM
  // ================================================================

  logic                 init_wait, init_precharge, init_refresh, init_mode;   // power-up steps, one-hot
  logic [INIT_W-1:0]    init_count;
  logic [3:0]           init_refreshes;
  logic [REFRESH_W-1:0] refresh_timer;
  logic                 refresh_tick;   // refresh_timer is zero
  logic                 refresh_due;

  logic [3:0]  act_wait;
  logic [2:0]  col_wait, pre_wait;
  logic [3:0]  write_wait;
  logic [2:0]  burst_left;
  logic        burst_host, burst_test;
  logic        act_ready, pre_ready, burst_idle;   // the waits above are zero
  logic        read_timing, write_timing;          // tRCD and burst or read-to-write spacing met

  logic        row_open;
  logic [14:0] open_page;           // {row, bank}
  logic        activated;           // ACTIVE in the previous cycle

  // The current job carries the plan of its next column command, worked out
  // one command ahead to keep the issue decision short.
  logic        job_active, job_host, job_write;
  logic        job_test;            // a host-slot job of the self-test
  logic [23:0] job_addr;
  logic [5:0]  job_left;            // writes only
  logic [6:0]  job_blocks;          // reads: bursts of 8 after the next one
  logic [2:0]  job_tail;            // reads: words after those
  logic [3:0]  job_burst;           // words in the next column command
  logic        job_last;            // the next column command ends the job
  logic        job_cross;           // the next column command ends the row
  logic        row_hit;             // the open row is the job's row

  // Row match of each queued request, compared a cycle early against the
  // open row and against the job's row in case that row is opened meanwhile.
  logic        pf_page_open, pf_page_job, hs_page_open, hs_page_job;

  // One registered qualifier per branch of the decision, so that each
  // command is a single gate of a qualifier and its spacing flags.
  logic        pre_go, ref_go, act_go, rd_go, wr_go;
  logic        st_go;               // wr_go of a self-test job

  logic [10:0] pf_headroom;         // fill limit less the words in flight
  logic [6:0]  hs_headroom;
  logic        room_ok;             // the job's read FIFO has room and is not stopping

  command_t    command;
  logic [12:0] command_addr;
  logic [1:0]  command_bank;
  logic        issue_precharge, issue_refresh, issue_mode, issue_active, issue_read, issue_write;
  logic        issue_column, take, hit_at_take, job_stop;
  logic        refresh_due_d, row_open_d, row_hit_d, job_active_d, job_write_d, job_test_d;

  // DECISION
  assign issue_precharge = init_precharge || (pre_go && burst_idle && pre_ready);
  assign issue_refresh   = act_ready && (init_refresh || (ref_go && burst_idle));
  assign issue_mode      = init_mode && act_ready;
  assign issue_active    = act_go && act_ready;
  assign issue_read      = rd_go && read_timing && room_ok;
  assign issue_write     = wr_go && write_timing && (job_test || !hs_wfifo_empty);
  assign issue_column    = issue_read || issue_write;

  // The FIFO checks its own empty flag, which keeps that flag off the pop enable.
  assign hs_wfifo_pop = wr_go && write_timing && !job_test;
  // st_write has a qualifier of its own rather than wr_go and job_test. Synthesis
  // otherwise shares it with issue_write, which puts the host FIFO's empty flag on the
  // engine's write stream.
  assign st_write     = st_go && write_timing;

  assign take_pf   = !job_active && pf_waiting;
  assign take_host = !job_active && !pf_waiting && hs_waiting;
  assign take      = take_pf || take_host;

  // NEXT STATE OF ROWS, JOB AND REFRESH
  assign job_stop    = job_host ? hs_stop_q && !job_test : pf_stop_q;
  assign hit_at_take = row_open && (pf_waiting ? (activated ? pf_page_job : pf_page_open)
                                               : (activated ? hs_page_job : hs_page_open));

  assign refresh_due_d = init_done && (refresh_tick || (refresh_due && !issue_refresh));
  assign row_open_d    = issue_active || (row_open && !issue_precharge);
  assign row_hit_d     = issue_active ||
                         (!issue_precharge && (take ? hit_at_take : row_hit && !(issue_column && job_cross)));
  assign job_active_d  = take || (job_active && !(issue_column && job_last) && !job_stop);
  assign job_write_d   = take ? !pf_waiting && hs_next_write : job_write;
  assign job_test_d    = take ? !pf_waiting && hs_next_test : job_test;

  // A read job cannot issue a WRITE, nor a write job a READ, and a row that
  // takes a column command stays open. So the read qualifier is worked out
  // as if no WRITE were issued, the write qualifier as if no READ were, and
  // the ACTIVE qualifier as if neither were. This keeps the slower WRITE
  // decision off the other qualifiers.
  logic row_hit_rd_d, row_hit_wr_d, job_active_rd_d, job_active_wr_d, job_active_idle_d;

  assign row_hit_rd_d      = issue_active ||
                             (!issue_precharge && (take ? hit_at_take : row_hit && !(issue_read && job_cross)));
  assign row_hit_wr_d      = issue_active ||
                             (!issue_precharge && (take ? hit_at_take : row_hit && !(issue_write && job_cross)));
  assign job_active_rd_d   = take || (job_active && !(issue_read && job_last) && !job_stop);
  assign job_active_wr_d   = take || (job_active && !(issue_write && job_last) && !job_stop);
  assign job_active_idle_d = take || (job_active && !job_stop);

  always_comb begin
    command      = CMD_NOP;
    command_addr = '0;
    command_bank = '0;
    if (issue_precharge) begin
      command          = CMD_PRECHARGE;
      command_addr[10] = 1'b1;
    end
    if (issue_refresh) command = CMD_REFRESH;
    if (issue_mode) begin
      command      = CMD_MODE;
      command_addr = MODE_WORD;
    end
    if (issue_active) begin
      command      = CMD_ACTIVE;
      command_addr = job_addr[23:11];
      command_bank = job_addr[10:9];
    end
    if (issue_read || issue_write) begin
      if (issue_read) command = CMD_READ;
      else            command = CMD_WRITE;
      command_addr[8:0] = job_addr[8:0];
      command_bank      = job_addr[10:9];
    end
  end

  // power-up sequence and refresh timer
  always_ff @(posedge clk_sdram or posedge rst_sd) begin
    if (rst_sd) begin
      init_wait      <= 1'b1;
      init_precharge <= 1'b0;
      init_refresh   <= 1'b0;
      init_mode      <= 1'b0;
      init_count     <= '0;
      init_refreshes <= '0;
      init_done      <= 1'b0;
      sd_cke         <= 1'b0;
      refresh_timer  <= '0;
      refresh_tick   <= 1'b1;
      refresh_due    <= 1'b0;
    end else begin
      if (init_wait) begin
        init_count <= init_count + 1'b1;
        if (init_count == INIT_W'(INIT_CYCLES / 2)) sd_cke <= 1'b1;
        if (init_count == INIT_W'(INIT_CYCLES - 1)) begin
          init_wait      <= 1'b0;
          init_precharge <= 1'b1;
        end
      end

      if (init_precharge) begin
        init_precharge <= 1'b0;
        init_refresh   <= 1'b1;
      end

      if (init_refresh && issue_refresh) begin
        init_refreshes <= init_refreshes + 1'b1;
        if (init_refreshes == 4'(INIT_REFRESHES - 1)) begin
          init_refresh <= 1'b0;
          init_mode    <= 1'b1;
        end
      end

      if (init_mode && issue_mode) begin
        init_mode <= 1'b0;
        init_done <= 1'b1;
      end

      // the timer stands at zero until the power-up sequence ends
      if (init_done) begin
        refresh_timer <= refresh_tick ? REFRESH_W'(REFRESH_INTERVAL - 1) : refresh_timer - 1'b1;
        refresh_tick  <= !refresh_tick && refresh_timer == REFRESH_W'(1);
      end
      refresh_due <= refresh_due_d;
    end
  end

  // bank state, spacing counters and the current job
  always_ff @(posedge clk_sdram or posedge rst_sd) begin
    if (rst_sd) begin
      act_wait     <= '0;
      col_wait     <= '0;
      pre_wait     <= '0;
      write_wait   <= '0;
      burst_left   <= '0;
      burst_host   <= 1'b0;
      burst_test   <= 1'b0;
      act_ready    <= 1'b1;
      pre_ready    <= 1'b1;
      burst_idle   <= 1'b1;
      read_timing  <= 1'b1;
      write_timing <= 1'b1;
      pf_stop_q       <= 1'b1;
      hs_stop_q       <= 1'b1;
      hs_rfifo_stop_q <= 1'b1;
      row_open     <= 1'b0;
      open_page    <= '0;
      activated    <= 1'b0;
      pf_page_open <= 1'b0;
      pf_page_job  <= 1'b0;
      hs_page_open <= 1'b0;
      hs_page_job  <= 1'b0;
      pre_go       <= 1'b0;
      ref_go       <= 1'b0;
      act_go       <= 1'b0;
      rd_go        <= 1'b0;
      wr_go        <= 1'b0;
      st_go        <= 1'b0;
      job_active   <= 1'b0;
      job_host     <= 1'b0;
      job_test     <= 1'b0;
      job_write    <= 1'b0;
      job_addr     <= '0;
      job_left     <= '0;
      job_blocks   <= '0;
      job_tail     <= '0;
      job_burst    <= '0;
      job_last     <= 1'b0;
      job_cross    <= 1'b0;
      row_hit      <= 1'b0;
    end else begin
      // spacing
      if (act_wait   != 0) act_wait   <= act_wait - 1'b1;
      if (col_wait   != 0) col_wait   <= col_wait - 1'b1;
      if (pre_wait   != 0) pre_wait   <= pre_wait - 1'b1;
      if (write_wait != 0) write_wait <= write_wait - 1'b1;
      if (burst_left != 0) burst_left <= burst_left - 1'b1;

      if (issue_precharge) act_wait <= 4'(T_RP - 1);
      if (issue_refresh)   act_wait <= 4'(T_RFC - 1);
      if (issue_mode)      act_wait <= 4'(T_MRD - 1);
      if (issue_active) begin
        col_wait <= 3'(T_RCD - 1);
        pre_wait <= 3'(T_RAS - 1);
      end
      if (issue_read) begin
        burst_left <= 3'(job_burst - 1);
        burst_host <= job_host;
        burst_test <= job_test;
        write_wait <= 4'(READ_TO_WRITE - 1);
      end
      if (issue_write && pre_wait < 3'(T_WR)) pre_wait <= 3'(T_WR - 1);

      act_ready    <= !(issue_precharge || issue_refresh || issue_mode) && act_wait <= 4'd1;
      pre_ready    <= !issue_active && !issue_write && pre_wait <= 3'd1;
      burst_idle   <= issue_read ? job_burst == 4'd1 : burst_left <= 3'd1;
      read_timing  <= !issue_active && col_wait <= 3'd1 &&
                      (issue_read ? job_burst == 4'd1 : burst_left <= 3'd1);
      write_timing <= !issue_active && col_wait <= 3'd1 && !issue_read && write_wait <= 4'd1;

      pf_stop_q       <= pf_stop;
      hs_stop_q       <= hs_stop;
      hs_rfifo_stop_q <= hs_rfifo_clearing_sd;

      // rows and qualifiers
      row_open   <= row_open_d;
      row_hit    <= row_hit_d;
      job_active <= job_active_d;
      job_write  <= job_write_d;
      activated  <= issue_active;
      if (issue_active) open_page <= job_addr[23:9];

      pf_page_open <= open_page == pf_next_addr[23:9];
      pf_page_job  <= job_addr[23:9] == pf_next_addr[23:9];
      hs_page_open <= open_page == hs_next_addr[23:9];
      hs_page_job  <= job_addr[23:9] == hs_next_addr[23:9];

      pre_go <= row_open_d && (refresh_due_d || (job_active_d && !row_hit_d));
      ref_go <= refresh_due_d && !row_open_d;
      act_go <= !refresh_due_d && job_active_idle_d && !row_open_d;
      rd_go  <= !refresh_due_d && job_active_rd_d && row_hit_rd_d && !job_write_d;
      wr_go  <= !refresh_due_d && job_active_wr_d && row_hit_wr_d && job_write_d && !hs_stop;
      st_go  <= !refresh_due_d && job_active_wr_d && row_hit_wr_d && job_write_d && !hs_stop && job_test_d;

      // jobs
      if (take) begin
        job_host   <= !pf_waiting;
        job_test   <= job_test_d;
        job_addr   <= pf_waiting ? pf_next_addr   : hs_next_addr;
        job_left   <= pf_waiting ? 6'd0           : hs_next_len;
        job_burst  <= pf_waiting ? pf_plan_burst  : hs_plan_burst;
        job_blocks <= pf_waiting ? pf_plan_blocks : hs_plan_blocks;
        job_tail   <= pf_waiting ? pf_plan_tail   : hs_plan_tail;
        job_last   <= pf_waiting ? pf_plan_last   : hs_plan_last;
        job_cross  <= pf_waiting ? pf_plan_cross  : hs_plan_cross;
      end else begin
        if (issue_column) job_addr <= job_addr + {20'd0, job_burst};

        if (issue_write) begin
          job_left  <= job_left - 6'd1;
          job_last  <= job_left == 6'd2;
          job_cross <= job_addr[8:0] == 9'h1fe;
        end

        // every read burst after the first starts on a boundary of 8
        if (issue_read) begin
          if (job_blocks != 0) begin
            job_burst  <= 4'd8;
            job_blocks <= job_blocks - 7'd1;
          end else begin
            job_burst  <= {1'b0, job_tail};
            job_tail   <= '0;
          end
          job_last  <= job_blocks == 0 || (job_blocks == 7'd1 && job_tail == 0);
          job_cross <= job_addr[8:3] == 6'h3e && job_blocks != 0;
        end
      end
    end
  end

  // ================================================================
  // READ DATA RETURN
  // ================================================================

  // tag[k] belongs to the word on sd_dq_i k cycles after the command left. The attribute
  // carries CAPTURE_CYCLES into the netlist, where the SDRAM read budget check reads it.
  (* capture_cycles = CAPTURE_CYCLES *)
  logic [READ_LATENCY:0] tag_valid;
  logic [READ_LATENCY:0] tag_host, tag_test;
  logic                  pf_arrive, hs_arrive, st_arrive;
  logic [3:0]            job_burst_less1;
  logic                  room_host, room_test;

  always_ff @(posedge clk_sdram or posedge rst_sd) begin
    if (rst_sd) begin
      tag_valid <= '0;
      tag_host  <= '0;
      tag_test  <= '0;
    end else begin
      tag_valid <= {tag_valid[READ_LATENCY-1:0], issue_read || burst_left != 0};
      tag_host  <= {tag_host[READ_LATENCY-1:0],  issue_read ? job_host : burst_host};
      tag_test  <= {tag_test[READ_LATENCY-1:0],  issue_read ? job_test : burst_test};
    end
  end

  assign pf_arrive = tag_valid[READ_LATENCY] && !tag_host[READ_LATENCY];
  assign hs_arrive = tag_valid[READ_LATENCY] &&  tag_host[READ_LATENCY] && !tag_test[READ_LATENCY];
  assign st_arrive = tag_valid[READ_LATENCY] &&  tag_test[READ_LATENCY];

  assign job_burst_less1 = job_burst - 4'd1;
  assign room_host       = job_active ? job_host : !pf_waiting;
  assign room_test       = job_active ? job_test : !pf_waiting && hs_next_test;

  always_ff @(posedge clk_sdram or posedge rst_sd) begin
    if (rst_sd) begin
      pf_push      <= 1'b0;
      hs_push      <= 1'b0;
      st_rdata_valid <= 1'b0;
      pf_push_data <= '0;
      hs_push_data <= '0;
      pf_headroom  <= 11'(PF_LIMIT);
      hs_headroom  <= 7'(HS_LIMIT);
      room_ok      <= 1'b0;
    end else begin
      pf_push      <= pf_arrive;
      hs_push      <= hs_arrive;
      st_rdata_valid <= st_arrive;
      pf_push_data <= sd_dq_i;
      hs_push_data <= sd_dq_i;

      // The four outcomes of a READ and a push are added side by side, so
      // that the room check below needs a single compare.
      if (issue_read && !job_host)
        pf_headroom <= pf_push ? pf_headroom - 11'(job_burst_less1) : pf_headroom - 11'(job_burst);
      else
        pf_headroom <= pf_push ? pf_headroom + 11'd1 : pf_headroom;

      if (issue_read && job_host && !job_test)
        hs_headroom <= hs_push ? hs_headroom - 7'(job_burst_less1) : hs_headroom - 7'(job_burst);
      else
        hs_headroom <= hs_push ? hs_headroom + 7'd1 : hs_headroom;

      // Room is checked for the port of the job that can read in the next
      // cycle, which is the one about to be taken when no job runs. The stop
      // of that port is selected beside the compares and gates them last. The
      // self-test checks every word as it arrives and always has room.
      room_ok <= room_test ||
                 ((room_host ? hs_rfifo_count <= hs_headroom : pf_fifo_count <= pf_headroom) &&
                  !(room_host ? hs_stop : pf_stop));
    end
  end

  // Hold each FIFO's clear until the words already asked of the SDRAM have
  // passed, so none of them lands after the clear. Reads are gated by the
  // registered stop, so the first stop cycle can still issue one and is held
  // as well.
  assign pf_fifo_hold  = pf_headroom != 11'(PF_LIMIT) || !pf_stop_q;
  assign hs_rfifo_hold = hs_headroom != 7'(HS_LIMIT) || !hs_rfifo_stop_q;

  assign st_rdata = hs_push_data;

  // ================================================================
  // OUTPUT REGISTERS
  // ================================================================

  always_ff @(posedge clk_sdram or posedge rst_sd) begin
    if (rst_sd) begin
      {sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n} <= CMD_INHIBIT;
      sd_a     <= '0;
      sd_ba    <= '0;
      sd_dqm   <= 2'b11;
      sd_dq_o  <= '0;
      sd_dq_oe <= 1'b0;
    end else begin
      {sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n} <= command;
      sd_a     <= command_addr;
      sd_ba    <= command_bank;
      sd_dqm   <= init_done ? 2'b00 : 2'b11;
      sd_dq_o  <= job_test ? st_wdata : hs_wfifo_data;
      sd_dq_oe <= issue_write;
    end
  end

`ifndef SYNTHESIS
  // SELF-TEST PORT CHECKS
  // The engine must drop its request at the edge that shows it the grant, or the
  // slot would take the same job twice.
  logic st_taken_before;

  always_ff @(posedge clk_sdram or posedge rst_sd)
    if (rst_sd) st_taken_before <= 1'b0;
    else        st_taken_before <= st_req_taken;

  always_ff @(posedge clk_sdram)
    if (!rst_sd) begin
      assert (!(st_taken_before && st_req_valid))
        else $error("sdram_ctrl: self-test request still valid a cycle after its grant");
      assert (st_go == (wr_go && job_test))
        else $error("sdram_ctrl: st_go differs from wr_go of a self-test job");
    end
`endif

endmodule
