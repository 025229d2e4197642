// Focal-law delay engine against the model's law vectors.
module tb_focal_law_engine;

  import diorite_pkg::*;

  localparam int MAX_LAWS      = 1024;
  localparam int CYCLE_LIMIT   = 1000;   // 10 us at 100 MHz
  localparam int RESIDUAL_RUNS = 4;      // accepted laws run again with residual_limit 0

  logic clk      = 1'b0;
  logic clk_host = 1'b0;
  logic rst;

  always #5 clk = ~clk;
  always #4 clk_host = ~clk_host;

  // ENGINE PORTS
  logic               start;
  logic               set;
  logic               mode;
  logic [6:0]         first_element;
  logic [31:0]        pitch;
  logic signed [47:0] focal_x;
  logic signed [47:0] focal_z;
  logic [15:0]        residual_limit;
  logic               ap_we;
  logic [4:0]         ap_index;
  logic [7:0]         ap_gain;
  logic [1:0]         ap_slot;
  logic               trim_enable;
  logic               trim_we;
  logic [4:0]         trim_index;
  logic signed [15:0] trim_data;
  logic               cal_we;
  logic [6:0]         cal_addr;
  logic signed [15:0] cal_data;
  logic               busy;
  logic               done;
  logic [3:0]         reject_reasons;
  logic               cfg_we;
  logic               cfg_set;
  logic [4:0]         cfg_channel;
  logic [16:0]        cfg_word;
  logic [7:0]         cfg_gain;
  logic [1:0]         cfg_slot;
  logic [63:0]        mux_select;

  focal_law_engine u_engine (
    .clk, .rst, .start, .set, .mode, .first_element, .pitch, .focal_x, .focal_z,
    .residual_limit,
    .ap_we, .ap_index, .ap_gain, .ap_slot,
    .trim_enable, .trim_we, .trim_index, .trim_data,
    .clk_host, .cal_we, .cal_addr, .cal_data,
    .busy, .done, .reject_reasons,
    .cfg_we, .cfg_set, .cfg_channel, .cfg_word, .cfg_gain, .cfg_slot,
    .mux_select
  );

  // VECTORS, one spare bit per line marks lines the file did not fill
  logic [31:0] meta     [1];
  logic [16:0] laws     [MAX_LAWS * LAW_WORDS];
  logic [16:0] limits   [MAX_LAWS];
  logic [16:0] cal      [NUM_ELEMENTS];
  logic [80:0] expected [MAX_LAWS * 33];
  int          law_count;

  int passed;
  int failed;
  int worst_cycles;

  // CFG BUS CAPTURE
  logic [26:0] captured [NUM_CHANNELS];
  int          writes   [NUM_CHANNELS];
  int          wrong_set;
  logic        expected_set;

  always @(posedge clk) begin
    if (cfg_we) begin
      captured[cfg_channel] <= {cfg_word, cfg_gain, cfg_slot};
      writes[cfg_channel]   <= writes[cfg_channel] + 1;
      if (cfg_set !== expected_set) wrong_set <= wrong_set + 1;
    end
  end

  function automatic void check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endfunction

  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  // CALIBRATION, written on clk_host
  task automatic write_calibration();
    for (int e = 0; e < NUM_ELEMENTS; e++) begin
      @(posedge clk_host);
      #1;
      cal_we   = 1'b1;
      cal_addr = e;
      cal_data = cal[e][15:0];
    end
    @(posedge clk_host);
    #1 cal_we = 1'b0;
  endtask

  // Trims of the law block, or those of trim_override where its flag bit is set
  logic [16:0] trim_override [NUM_CHANNELS];

  // Aperture table, trims on their own strobe, and start pulse from law record `law`.
  task automatic start_law(input int law, input logic [15:0] limit, input logic law_set);
    int base = law * LAW_WORDS;

    for (int i = 0; i < NUM_CHANNELS; i++) begin
      ap_we    = 1'b1;
      ap_index = i;
      ap_slot  = laws[base + 9 + i / 8][2 * (i % 8) +: 2];
      ap_gain  = laws[base + 16 + i / 2][8 * (i % 2) +: 8];
      next_cycle();
    end
    ap_we = 1'b0;

    for (int i = 0; i < NUM_CHANNELS; i++) begin
      trim_we    = 1'b1;
      trim_index = i;
      trim_data  = trim_override[i][16] ? trim_override[i][15:0] : laws[base + 32 + i][15:0];
      next_cycle();
    end
    trim_we = 1'b0;
    next_cycle();

    foreach (writes[c]) writes[c] = 0;
    wrong_set      = 0;
    expected_set   = law_set;
    mode           = laws[base][0];
    first_element  = laws[base][14:8];
    pitch          = {laws[base + 2][15:0], laws[base + 1][15:0]};
    focal_x        = {laws[base + 5][15:0], laws[base + 4][15:0], laws[base + 3][15:0]};
    focal_z        = {laws[base + 8][15:0], laws[base + 7][15:0], laws[base + 6][15:0]};
    residual_limit = limit;
    set            = law_set;
    start          = 1'b1;
    next_cycle();
    start = 1'b0;
  endtask

  // Start-to-done cycle count, then the outputs.
  task automatic run_law(input int law, input logic [15:0] limit, input logic law_set,
                         output logic [3:0] reasons, output logic [63:0] select, output int cycles);
    start_law(law, limit, law_set);
    cycles = 1;
    while (done !== 1'b1 && cycles <= 4 * CYCLE_LIMIT) begin
      next_cycle();
      cycles++;
    end
    reasons = reject_reasons;
    select  = mux_select;

    // late cfg writes would land after this
    repeat (4) next_cycle();
  endtask

  initial begin
    logic [3:0]  reasons;
    logic [63:0] select;
    logic [79:0] head;
    int          cycles;
    int          bad;
    int          residual_runs;
    string       dir;

    passed       = 0;
    failed       = 0;
    worst_cycles = 0;
    if (!$value$plusargs("cases=%s", dir)) dir = "tests/cases/engine";

    // LOAD
    meta[0] = '1;
    $readmemh({dir, "/meta.hex"}, meta);
    law_count = meta[0];
    if (law_count < 1 || law_count > MAX_LAWS) begin
      $display("engine vectors: %0d laws in meta.hex, outside 1 to %0d", law_count, MAX_LAWS);
      $display("0 passed, 1 failed");
      $fatal(1, "no vectors");
    end
    for (int i = 0; i < law_count * LAW_WORDS; i++) laws[i] = {1'b1, 16'h0};
    for (int i = 0; i < law_count; i++) limits[i] = {1'b1, 16'h0};
    for (int i = 0; i < law_count * 33; i++) expected[i] = {1'b1, 80'h0};
    foreach (cal[i]) cal[i] = {1'b1, 16'h0};
    $readmemh({dir, "/laws.hex"}, laws, 0, law_count * LAW_WORDS - 1);
    $readmemh({dir, "/limits.hex"}, limits, 0, law_count - 1);
    $readmemh({dir, "/cal.hex"}, cal);
    $readmemh({dir, "/expected.hex"}, expected, 0, law_count * 33 - 1);
    bad = 0;
    for (int i = 0; i < law_count * LAW_WORDS; i++) if (laws[i][16]) bad++;
    for (int i = 0; i < law_count; i++) if (limits[i][16]) bad++;
    for (int i = 0; i < law_count * 33; i++) if (expected[i][80]) bad++;
    foreach (cal[i]) if (cal[i][16]) bad++;
    if (bad != 0) begin
      $display("engine vectors: %0d lines missing", bad);
      $display("0 passed, 1 failed");
      $fatal(1, "short vector files");
    end

    // RESET
    rst            = 1'b1;
    start          = 1'b0;
    set            = 1'b0;
    mode           = 1'b0;
    first_element  = '0;
    pitch          = '0;
    focal_x        = '0;
    focal_z        = '0;
    residual_limit = 16'(RESIDUAL_LIMIT);
    ap_we          = 1'b0;
    ap_index       = '0;
    ap_gain        = '0;
    ap_slot        = '0;
    trim_enable    = 1'b1;
    trim_we        = 1'b0;
    trim_index     = '0;
    trim_data      = '0;
    foreach (trim_override[i]) trim_override[i] = '0;
    cal_we         = 1'b0;
    cal_addr       = '0;
    cal_data       = '0;
    repeat (4) next_cycle();
    rst = 1'b0;
    next_cycle();
    write_calibration();
    repeat (4) next_cycle();

    // LAWS
    for (int law = 0; law < law_count; law++) begin
      run_law(law, limits[law][15:0], law[0], reasons, select, cycles);
      if (cycles > worst_cycles) worst_cycles = cycles;
      check(cycles <= CYCLE_LIMIT, $sformatf("law %0d took %0d cycles", law, cycles));
      check(wrong_set == 0, $sformatf("law %0d: %0d cfg writes to the wrong set", law, wrong_set));

      head = expected[law * 33][79:0];
      if (reasons !== head[75:72]) begin
        check(1'b0, $sformatf("law %0d: reject reasons %b, expected %b", law, reasons, head[75:72]));
        continue;
      end
      if (reasons != 0) begin
        passed++;
        continue;
      end

      bad = 0;
      if (select !== head[63:0]) begin
        $display("law %0d: select %h, expected %h", law, select, head[63:0]);
        bad++;
      end
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        automatic logic [26:0] want = expected[law * 33 + 1 + c][26:0];
        if (writes[c] != 1 || captured[c] !== want) begin
          if (bad < 4)
            $display("law %0d channel %0d: %0d writes, word %0d gain %0d slot %0d, expected word %0d gain %0d slot %0d",
                     law, c, writes[c], captured[c][26:10], captured[c][9:2], captured[c][1:0],
                     want[26:10], want[9:2], want[1:0]);
          bad++;
        end
      end
      check(bad == 0, $sformatf("law %0d: %0d fields differ", law, bad));
    end

    // FORCED RESIDUAL
    // With a limit of 0 any non-zero residual rejects, so an accepted law must now reject.
    residual_runs = 0;
    for (int law = 0; law < law_count && residual_runs < RESIDUAL_RUNS; law++) begin
      if (expected[law * 33][75:72] != 0) continue;
      run_law(law, 16'd0, 1'b1, reasons, select, cycles);
      check(reasons[REJECT_RESIDUAL] === 1'b1,
            $sformatf("law %0d with residual_limit 0: reasons %b, residual bit expected", law, reasons));
      residual_runs++;
    end
    check(residual_runs == RESIDUAL_RUNS, "accepted laws found for the forced residual runs");

    // RESET MID-LAW, THEN AN APERTURE WRITE IN THE FIRST CYCLE AFTER IT
    begin
      automatic int law = 0;
      while (law < law_count && expected[law * 33][75:72] != 0) law++;
      if (law + 1 < law_count) begin
        start_law(law + 1, limits[law + 1][15:0], 1'b1);
        repeat (100) next_cycle();
        rst = 1'b1;
        repeat (3) next_cycle();
        rst = 1'b0;
        run_law(law, limits[law][15:0], 1'b0, reasons, select, cycles);
        bad = 0;
        for (int c = 0; c < NUM_CHANNELS; c++)
          if (writes[c] != 1 || captured[c] !== expected[law * 33 + 1 + c][26:0]) bad++;
        check(reasons == 0 && bad == 0 && select === expected[law * 33][63:0],
              $sformatf("law %0d after a mid-law reset: reasons %b, %0d channels differ", law, reasons, bad));
      end
    end

    // CORRECTION RANGE ON CAL + TRIM
    // One aperture position of an accepted law gets a trim that puts cal + trim at each
    // limit and one step beyond. The limits play with that channel's word moved by the
    // trim, and a step beyond rejects the law for its correction alone. With the trims
    // disabled the same law plays as with zero trims.
    begin
      automatic int law = 0;
      automatic int position = -1;
      automatic int sums [4] = '{CORRECTION_LIMIT, -CORRECTION_LIMIT, CORRECTION_LIMIT + 1, -CORRECTION_LIMIT - 1};
      int base, element, channel, vector_trim, calibration, trim;
      logic [26:0] want;

      while (law < law_count && expected[law * 33][75:72] != 0) law++;
      base = law * LAW_WORDS;
      for (int i = 0; i < NUM_CHANNELS && position < 0; i++) begin
        calibration = $signed(cal[laws[base][14:8] + i][15:0]);
        if (calibration - CORRECTION_LIMIT - 1 >= -32768 && calibration + CORRECTION_LIMIT + 1 <= 32767) position = i;
      end
      check(law < law_count && position >= 0, "accepted law with room for the range trims");

      if (law < law_count && position >= 0) begin
        element     = laws[base][14:8] + position;
        channel     = element % NUM_CHANNELS;
        calibration = $signed(cal[element][15:0]);
        vector_trim = $signed(laws[base + 32 + position][15:0]);
        foreach (sums[k]) begin
          trim = sums[k] - calibration;
          trim_override[position] = {1'b1, 16'(trim)};
          run_law(law, limits[law][15:0], 1'b0, reasons, select, cycles);
          if (k < 2) begin
            bad = 0;
            for (int c = 0; c < NUM_CHANNELS; c++) begin
              want = expected[law * 33 + 1 + c][26:0];
              if (c == channel) want[26:10] = 17'(int'(want[26:10]) - vector_trim + trim);
              if (writes[c] != 1 || captured[c] !== want) bad++;
            end
            check(reasons == 0 && bad == 0,
                  $sformatf("law %0d, cal + trim %0d at position %0d: reasons %b, %0d channels differ",
                            law, sums[k], position, reasons, bad));
          end else begin
            check(reasons == 4'(1 << REJECT_CORRECTION) && select == '0,
                  $sformatf("law %0d, cal + trim %0d at position %0d: reasons %b, correction reject expected",
                            law, sums[k], position, reasons));
          end
        end

        trim_override[position] = {1'b1, 16'(4 * CORRECTION_LIMIT)};
        trim_enable = 1'b0;
        run_law(law, limits[law][15:0], 1'b0, reasons, select, cycles);
        bad = 0;
        for (int c = 0; c < NUM_CHANNELS; c++) begin
          want = expected[law * 33 + 1 + c][26:0];
          want[26:10] = 17'(int'(want[26:10]) - $signed(laws[base + 32 + ((c - int'(laws[base][14:8]) + 128) % NUM_CHANNELS)][15:0]));
          if (writes[c] != 1 || captured[c] !== want) bad++;
        end
        check(reasons == 0 && bad == 0,
              $sformatf("law %0d with the trims disabled: reasons %b, %0d channels differ", law, reasons, bad));
        trim_enable = 1'b1;
        trim_override[position] = '0;
      end
    end

    $display("worst start-to-done %0d cycles over %0d laws", worst_cycles, law_count);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) $fatal(1, "delay engine testbench failed");
    $finish;
  end

endmodule
