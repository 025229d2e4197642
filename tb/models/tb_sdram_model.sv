// SDRAM model testbench: a legal command stream, then one planted violation per run.
module tb_sdram_model;

  localparam real PERIOD_NS = 7.5;

  logic        clk;
  logic        cke;
  logic        cs_n;
  logic        ras_n;
  logic        cas_n;
  logic        we_n;
  logic [1:0]  ba;
  logic [12:0] a;
  logic [1:0]  dqm;
  wire  [15:0] dq;
  logic [15:0] dq_out;
  logic        dq_oe;

  assign dq = dq_oe ? dq_out : 16'bz;

  sdram_model u_sdram (.clk, .cke, .cs_n, .ras_n, .cas_n, .we_n, .ba, .a, .dqm, .dq);

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  int    passed;
  int    failed;
  string plant;

  function automatic void check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endfunction

  // COMMAND DRIVER, changes at the falling edge so the pins have half a cycle either side
  task automatic command(input logic [2:0] code, input logic [1:0] bank, input logic [12:0] address);
    @(negedge clk);
    {cs_n, ras_n, cas_n, we_n} = {1'b0, code};
    ba = bank;
    a  = address;
    @(negedge clk);
    {cs_n, ras_n, cas_n, we_n} = 4'b0111;
  endtask

  task automatic nops(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic activate(input int bank, input int row);
    command(3'b011, bank[1:0], row[12:0]);
  endtask

  task automatic precharge_all();
    command(3'b010, 2'd0, 13'h400);
  endtask

  task automatic refresh();
    command(3'b001, 2'd0, 13'h0);
  endtask

  // Burst of 8 with the data on the command edge and the seven after it.
  task automatic write_burst(input int bank, input int column, input logic [15:0] first,
                             input bit cut_by_precharge = 1'b0);
    @(negedge clk);
    {cs_n, ras_n, cas_n, we_n} = 4'b0100;
    ba     = bank[1:0];
    a      = column[12:0];
    dq_oe  = 1'b1;
    dq_out = first;
    for (int i = 1; i < 8; i++) begin
      if (plant == "data_hold" && i == 4) begin
        @(posedge clk);
        #0.5;
      end else @(negedge clk);
      {cs_n, ras_n, cas_n, we_n} = (cut_by_precharge && i == 7) ? 4'b0010 : 4'b0111;
      dq_out = first + i[15:0];
    end
    @(negedge clk);
    dq_oe = 1'b0;
  endtask

  task automatic read_burst(input int bank, input int column, output logic [15:0] words [8]);
    @(negedge clk);
    {cs_n, ras_n, cas_n, we_n} = 4'b0101;
    ba = bank[1:0];
    a  = column[12:0];
    @(negedge clk);
    {cs_n, ras_n, cas_n, we_n} = 4'b0111;
    @(posedge clk);
    @(posedge clk);
    for (int i = 0; i < 8; i++) begin
      @(posedge clk);
      words[i] = dq;
    end
  endtask

  initial begin
    logic [15:0] words [8];
    int loaded;

    passed = 0;
    failed = 0;
    if (!$value$plusargs("plant=%s", plant)) plant = "";
    {cs_n, ras_n, cas_n, we_n} = 4'b1111;
    cke    = 1'b1;
    ba     = 2'd0;
    a      = 13'h0;
    dqm    = 2'b00;
    dq_oe  = 1'b0;
    dq_out = 16'h0;

    // BACKDOOR
    u_sdram.poke(24'h000A05, 16'h1234);
    check(u_sdram.peek(24'h000A05) == 16'h1234, "backdoor poke and peek");

    // INITIALIZATION
    if (plant == "init") nops(100);
    else #(100_100.0);
    precharge_all();
    nops(3);
    refresh();
    nops(9);
    refresh();
    nops(9);
    command(3'b000, 2'd0, 13'h033);   // CL3, sequential bursts of 8
    nops(2);

    // WRITE AND READ BACK
    activate(1, 300);
    nops(plant == "trcd" ? 0 : 2);
    write_burst(1, 8, 16'hBEE0);
    read_burst(1, 8, words);
    for (int i = 0; i < 8; i++)
      check(words[i] == 16'hBEE0 + i[15:0], $sformatf("read word %0d %h", i, words[i]));

    // two bursts back to back in page mode, the second READ on the eighth edge after the first
    write_burst(1, 16, 16'hD000);
    @(negedge clk);
    {cs_n, ras_n, cas_n, we_n} = 4'b0101;
    ba = 2'd1;
    a  = 13'd8;
    fork
      begin
        @(posedge clk);
        repeat (3) @(posedge clk);
        for (int i = 0; i < 16; i++) begin
          automatic logic [15:0] want = (i < 8) ? 16'hBEE0 + i[15:0] : 16'hD000 + i[15:0] - 16'd8;
          check(dq === want, $sformatf("back-to-back word %0d %h, expected %h", i, dq, want));
          @(posedge clk);
        end
      end
      begin
        @(negedge clk);
        {cs_n, ras_n, cas_n, we_n} = 4'b0111;
        repeat (7) @(negedge clk);
        {cs_n, ras_n, cas_n, we_n} = 4'b0101;
        a = 13'd16;
        @(negedge clk);
        {cs_n, ras_n, cas_n, we_n} = 4'b0111;
      end
    join

    // the backdoor uses the controller's map, row 300 bank 1 column 10 is word {300, 1, 10}
    check(u_sdram.peek({13'd300, 2'd1, 9'd10}) == 16'hBEE2, "backdoor address map");

    // a word planted by the backdoor reads through the pins
    u_sdram.poke({13'd300, 2'd1, 9'd16}, 16'hC0DE);
    read_burst(1, 16, words);
    check(words[0] == 16'hC0DE, "backdoor word read through the pins");

    // PRECHARGE, tRAS and tWR met by the reads above
    if (plant == "twr") begin
      write_burst(1, 24, 16'h0, 1'b1);
    end
    command(3'b010, 2'd1, 13'h0);
    nops(plant == "trp" ? 0 : 2);
    activate(1, 301);
    nops(plant == "tras" ? 2 : 5);
    command(3'b010, 2'd1, 13'h0);
    nops(3);

    // DESELECT, planted 0.5 ns after an edge, inside its hold
    if (plant == "select_hold") begin
      @(posedge clk);
      #0.5;
    end else @(negedge clk);
    cs_n = 1'b1;
    nops(2);
    cs_n = 1'b0;

    // REFRESH SPACING
    for (int i = 0; i < 20; i++) begin
      refresh();
      nops(plant == "trfc" ? 6 : 9);
      if (plant != "trfc") #(plant == "refresh" ? 16_000.0 : 7_000.0);
    end
    check(u_sdram.refreshes == 20, "refreshes counted");

    // BACKDOOR IMAGE
    if ($test$plusargs("image")) begin
      string path;
      void'($value$plusargs("image=%s", path));
      u_sdram.load_hex(path, 4, loaded);
      check(loaded == 4, "image lines loaded");
    end

    check(u_sdram.violations == 0, "no violation");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) $fatal(1, "SDRAM model testbench failed");
    $finish;
  end

endmodule
