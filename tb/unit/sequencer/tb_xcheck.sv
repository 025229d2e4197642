`timescale 1ns / 1ps
module tb_xcheck;
  logic clk = 0, clk_host = 0, rst = 1;
  always #5 clk = ~clk;
  always #4 clk_host = ~clk_host;

  logic run = 0, seq_we = 0, trigger_q = 0, phase = 0;
  logic pf_req_ready = 0, pf_data_valid = 0, eng_busy = 0, eng_done = 0;
  logic [15:0] pf_data = 0;
  logic [3:0] ctl_sent = 0;

  logic frame_align, pf_req_valid, eng_start, ap_we, tw_en, window_active, window_enable, ctl_req, running;
  logic cnt_fired, cnt_underrun, cnt_overrun, cnt_reject, cnt_abort, event_set, sample_phase, eng_set;
  logic trim_we, eng_trim_enable, trim_status_set, trim_status_enable;
  logic [10:0] sample_index;
  logic [23:0] pf_req_addr;
  logic [9:0] pf_req_len;
  logic [3:0][79:0] ctl_payload;

  event_sequencer #(.START_OFFSET(41)) dut (
    .clk(clk), .rst(rst), .run(run), .trim_follow(1'b0), .resume_event(32'd0), .resume_index(10'd0),
    .seq_length(11'd1), .law_base(24'h000800), .template_base(24'h040000), .mux_settle(16'd10),
    .trim_base(19'h00100), .trim_set_request(1'b1), .trim_enable_request(1'b1), .residual_limit(16'd4096),
    .clk_host(clk_host), .seq_we(seq_we), .seq_addr(10'd0), .seq_wdata(12'd3),
    .trigger_q(trigger_q), .frame_align(frame_align), .frame_phase(phase), .frame_stretch(1'b0),
    .pf_req_valid(pf_req_valid), .pf_req_ready(pf_req_ready), .pf_req_addr(pf_req_addr), .pf_req_len(pf_req_len),
    .pf_data_valid(pf_data_valid), .pf_data(pf_data),
    .eng_start(eng_start), .eng_set(eng_set), .eng_mode(), .eng_first_element(), .eng_pitch(),
    .eng_focal_x(), .eng_focal_z(), .ap_we(ap_we), .ap_index(), .ap_gain(), .ap_slot(),
    .eng_trim_enable(eng_trim_enable), .trim_we(trim_we), .trim_index(), .trim_data(),
    .eng_busy(eng_busy), .eng_done(eng_done), .eng_reject_reasons(4'd0), .eng_mux_select(64'd0), .eng_residual_limit(),
    .tw_en(tw_en), .tw_bank(), .tw_slot(), .tw_addr(), .tw_data(),
    .sample_phase(sample_phase), .window_active(window_active), .sample_index(sample_index),
    .event_set(event_set), .window_enable(window_enable),
    .ctl_req(ctl_req), .ctl_payload(ctl_payload), .ctl_sent(ctl_sent), .safe_forced(1'b0), .running(running),
    .trim_status_set(trim_status_set), .trim_status_enable(trim_status_enable),
    .cnt_fired(cnt_fired), .cnt_underrun(cnt_underrun), .cnt_overrun(cnt_overrun),
    .cnt_reject(cnt_reject), .cnt_abort(cnt_abort));

  always @(posedge clk) phase <= ~phase;

  // PREFETCH RESPONDER
  // Words are streamed back at one a cycle, a few cycles after each request.
  integer words_owed = 0, wait_left = 0;
  always @(posedge clk) begin
    pf_data_valid <= 1'b0;
    if (pf_req_valid && pf_req_ready) begin
      words_owed = words_owed + pf_req_len;
      wait_left = 4;
    end
    if (wait_left > 0) wait_left = wait_left - 1;
    else if (words_owed > 0) begin
      pf_data_valid <= 1'b1;
      pf_data <= 16'h0101;
      words_owed = words_owed - 1;
    end
  end

  // ENGINE STUB
  integer engine_left = 0;
  always @(posedge clk) begin
    eng_done <= 1'b0;
    if (eng_start) begin eng_busy <= 1'b1; engine_left = 20; end
    else if (engine_left > 0) begin
      engine_left = engine_left - 1;
      if (engine_left == 0) begin eng_busy <= 1'b0; eng_done <= 1'b1; end
    end
  end

  // LINK STAND-IN: ctl_sent five cycles after ctl_req rises, once per request
  integer request_age = 0;
  always @(posedge clk) begin
    request_age = ctl_req ? request_age + 1 : 0;
    ctl_sent <= (request_age == 5) ? 4'hF : 4'h0;
  end

  // X CHECK
  integer errors = 0, cycles = 0, fired = 0;
  wire [25:0] controls = {frame_align, pf_req_valid, eng_start, ap_we, tw_en, window_active, window_enable, ctl_req,
                          running, cnt_fired, cnt_underrun, cnt_overrun, cnt_reject, cnt_abort, event_set,
                          sample_phase, eng_set, sample_index[10:6], trim_we, eng_trim_enable, trim_status_set,
                          trim_status_enable};
  // Icarus 13 returns 1 from $isunknown on a concatenation of these ports even when every bit is
  // known, so each bus is tested on its own.
  always @(posedge clk) if (!rst) begin
    #1;
    cycles = cycles + 1;
    if (cnt_fired) fired = fired + 1;
    if ($isunknown(controls) || (pf_req_valid && ($isunknown(pf_req_addr) || $isunknown(pf_req_len))) ||
        (ctl_req && $isunknown(ctl_payload))) begin
      errors = errors + 1;
      if (errors < 4) $display("FAIL cycle %0d: unknown output %b, request %h %h", cycles, controls, pf_req_addr, pf_req_len);
    end
  end

  // The sequence table entry is written before the release, unless +no_table leaves it unknown
  // to show that the check sees it. Everything else starts unknown.
  initial begin
    if (!$test$plusargs("no_table")) begin
      @(posedge clk_host); #1 seq_we = 1;
      @(posedge clk_host); #1 seq_we = 0;
    end
    repeat (3) @(posedge clk);
    #1 rst = 0;
    repeat (20) @(posedge clk);
    #1 run = 1; pf_req_ready = 1;
    wait (dut.slot_state[0] == 3'd5);
    @(posedge clk); #1 trigger_q = 1;
    @(posedge clk); #1 trigger_q = 0;
    repeat (4200) @(posedge clk);
    #1 run = 0;
    repeat (200) @(posedge clk);
    if (fired != 1) begin errors = errors + 1; $display("FAIL: %0d events fired, expected 1", fired); end
    $display("  %0d cycles checked after reset, %0d fired", cycles, fired);
    $display("SCENARIO seq_xcheck_icarus %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL: time-out");
    $display("SCENARIO seq_xcheck_icarus FAIL");
    $finish;
  end
endmodule
