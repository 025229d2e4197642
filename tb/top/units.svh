// PHY MANAGEMENT, ENCODERS AND TRANSMIT MONITOR
// Each unit is reached through the RGMII pins and compared with a model or a count kept here.

localparam logic [15:0] REG_MONITOR_CHANNEL = 16'h0060;
localparam logic [15:0] REG_MONITOR_START   = 16'h0064;
localparam logic [15:0] REG_ENC0_COUNT      = 16'h00A0;
localparam logic [15:0] REG_ENC1_COUNT      = 16'h00B0;
localparam logic [15:0] REG_MDIO_COMMAND    = 16'h00C0;
localparam logic [15:0] REG_MDIO_STATUS     = 16'h00C4;
localparam logic [15:0] REG_PHY_RESET       = 16'h00C8;
localparam logic [15:0] REG_MONITOR_SAMPLES = 16'h3000;

localparam logic [4:0]  PHY_ADDRESS = 5'd1;

// With +corrupt_reference each scenario compares against one wrong value and must fail.
bit corrupt_reference = $test$plusargs("corrupt_reference");

// MDIO
// Returns MDIO_STATUS once the frame is done.
task automatic mdio_frame(input bit read, input logic [4:0] phy, input logic [4:0] register,
                          input logic [15:0] data, output logic [31:0] status);
  int polls = 0;
  reg_write(REG_MDIO_COMMAND, {5'd0, read, phy, register, data});
  do begin
    reg_read(REG_MDIO_STATUS, status);
    polls++;
  end while (status[1:0] != 2'b10 && polls < 100);
  check(status[3:0] == 4'b0010, $sformatf("MDIO %s of register %0d done, status %h after %0d polls",
                                          read ? "read" : "write", register, status, polls));
endtask

task automatic scenario_mdio();
  logic [31:0] status, value;
  int resets;
  real pulse_start;

  reg_read(REG_MDIO_STATUS, status);
  check(status == 0, $sformatf("MDIO_STATUS %h before the first frame", status));
  check(phy_reset_n === 1'b1 && u_phy.resets == 1, $sformatf("PHY out of its power-up reset, %0d pulses",
                                                               u_phy.resets));

  // identifier
  mdio_frame(1'b1, PHY_ADDRESS, 5'd2, 16'h0, status);
  check(status[31:16] == (u_phy.ID_HIGH ^ 16'(corrupt_reference)),
        $sformatf("PHY register 2 reads %h, model %h", status[31:16], u_phy.ID_HIGH));
  mdio_frame(1'b1, PHY_ADDRESS, 5'd3, 16'h0, status);
  check(status[31:16] == u_phy.ID_LOW, $sformatf("PHY register 3 reads %h, model %h", status[31:16],
                                                 u_phy.ID_LOW));

  // control register written and read back
  mdio_frame(1'b0, PHY_ADDRESS, 5'd0, 16'h0140, status);
  check(u_phy.control == 16'h0140, $sformatf("PHY control %h after the write of 0140", u_phy.control));
  mdio_frame(1'b1, PHY_ADDRESS, 5'd0, 16'h0, status);
  check(status[31:16] == 16'h0140, $sformatf("PHY control reads back %h", status[31:16]));

  // self-timed reset pulse on the pin, after the write's reply
  resets = u_phy.resets;
  reg_write(REG_PHY_RESET, 32'h1);
  pulse_start = $realtime;
  while (phy_reset_n === 1'b1 && $realtime - pulse_start < 5_000.0) #(10.0);
  check(phy_reset_n === 1'b0, "phy_reset_n falls within 5 us of the PHY_RESET reply");
  pulse_start = $realtime;
  while (phy_reset_n === 1'b0 && $realtime - pulse_start < 50_000.0) #(10.0);
  check(phy_reset_n === 1'b1 && u_phy.resets == resets + 1,
        $sformatf("phy_reset_n %b after the pulse, %0d pulses", phy_reset_n, u_phy.resets - resets));
  check(u_phy.reset_low_ns >= 0.99 * PHY_CYCLES * 8.0 && u_phy.reset_low_ns <= 1.01 * PHY_CYCLES * 8.0,
        $sformatf("reset pulse %.0f ns for PHY_RESET_CYCLES %0d", u_phy.reset_low_ns, PHY_CYCLES));
  wait_us(2.0);
  reg_read(REG_PHY_RESET, value);
  check(value == 0, $sformatf("PHY_RESET reads %h after the pulse", value));
  mdio_frame(1'b1, PHY_ADDRESS, 5'd0, 16'h0, status);
  check(status[31:16] == u_phy.CONTROL_RESET, $sformatf("PHY control %h after the reset pulse", status[31:16]));

  check(u_phy.errors == 0, $sformatf("%0d MDC or MDIO timing errors at the PHY", u_phy.errors));
  check(u_phy.frames_read == 4 && u_phy.frames_write == 1,
        $sformatf("PHY saw %0d read and %0d write frames, 4 and 1 sent", u_phy.frames_read, u_phy.frames_write));
  $display("MDC period %.1f ns, MDIO setup %.1f ns and hold %.1f ns at the PHY", u_phy.period_min_ns,
           u_phy.setup_min_ns, u_phy.hold_min_ns);
endtask

// ENCODERS
// The bench keeps its own count of every step and the count at every index rising edge.
int  encoder_count [2] = '{0, 0};
int  encoder_index [2] = '{0, 0};
bit  encoder_indexed [2] = '{1'b0, 1'b0};
logic [1:0] encoder_phase [2] = '{2'b00, 2'b00};   // {A, B}

task automatic encoder_pins(input int encoder);
  if (encoder == 0) {enc0_a, enc0_b} = encoder_phase[0];
  else              {enc1_a, enc1_b} = encoder_phase[1];
endtask

// One step, up when A leads B: {A, B} runs 00, 10, 11, 01.
task automatic encoder_step(input int encoder, input bit up);
  case ({encoder_phase[encoder], up})
    3'b00_1: encoder_phase[encoder] = 2'b10;
    3'b10_1: encoder_phase[encoder] = 2'b11;
    3'b11_1: encoder_phase[encoder] = 2'b01;
    3'b01_1: encoder_phase[encoder] = 2'b00;
    3'b00_0: encoder_phase[encoder] = 2'b01;
    3'b01_0: encoder_phase[encoder] = 2'b11;
    3'b11_0: encoder_phase[encoder] = 2'b10;
    default: encoder_phase[encoder] = 2'b00;
  endcase
  encoder_pins(encoder);
  encoder_count[encoder] += up ? 1 : -1;
endtask

task automatic encoder_index_pulse(input int encoder, input real high_ns);
  if (encoder == 0) enc0_index = 1'b1;
  else              enc1_index = 1'b1;
  encoder_index[encoder]   = encoder_count[encoder];
  encoder_indexed[encoder] = 1'b1;
  #(high_ns);
  if (encoder == 0) enc0_index = 1'b0;
  else              enc1_index = 1'b0;
endtask

// Runs of steps with direction changes and an index pulse between runs. Step spacing varies
// from 40 ns up, above the 17.6 ns that the interface note requires.
task automatic encoder_move(input int encoder, input int seed);
  int runs [6] = '{150, -60, 230, -310, 45, 120};
  int state = seed;
  foreach (runs[r]) begin
    for (int s = 0; s < (runs[r] < 0 ? -runs[r] : runs[r]); s++) begin
      state = state * 1103515245 + 12345;
      encoder_step(encoder, runs[r] > 0);
      #(40.0 + ((state >>> 16) & 63));
    end
    if (r % 2 == 1) encoder_index_pulse(encoder, 200.0);
    #(300.0);
  end
endtask

task automatic encoder_check(input int encoder, input string when);
  logic [15:0] base = encoder == 0 ? REG_ENC0_COUNT : REG_ENC1_COUNT;
  logic [31:0] count, index, status;
  reg_read(base, count);
  reg_read(base + 16'h4, index);
  reg_read(base + 16'h8, status);
  check($signed(count) == encoder_count[encoder],
        $sformatf("encoder %0d %s: count %0d, bench %0d", encoder, when, $signed(count), encoder_count[encoder]));
  check(status == {31'd0, encoder_indexed[encoder]},
        $sformatf("encoder %0d %s: status %h, index seen %0d and no illegal transition", encoder, when, status,
                  encoder_indexed[encoder]));
  if (encoder_indexed[encoder])
    check($signed(index) == encoder_index[encoder],
          $sformatf("encoder %0d %s: index count %0d, bench %0d", encoder, when, $signed(index),
                    encoder_index[encoder]));
endtask

task automatic scenario_encoders();
  logic [31:0] value;

  // both encoders at once, each with its own step times
  encoder_check(0, "at rest");
  encoder_check(1, "at rest");
  fork
    encoder_move(0, 7);
    encoder_move(1, 19);
  join
  if (corrupt_reference) encoder_count[0]++;
  wait_us(1.0);
  encoder_check(0, "after the first moves");
  encoder_check(1, "after the first moves");

  // load: the count is set, index_seen and the error count are cleared
  reg_write(REG_ENC0_COUNT, 32'hFFFF_FF9C);
  reg_write(REG_ENC1_COUNT, 32'h0001_2345);
  encoder_count[0]   = -100;
  encoder_count[1]   = 32'h0001_2345;
  encoder_indexed[0] = 1'b0;
  encoder_indexed[1] = 1'b0;
  reg_read(REG_ENC0_COUNT, value);
  check(value == 32'hFFFF_FF9C, $sformatf("ENC0_COUNT reads %h after a load of -100", value));
  reg_read(REG_ENC1_COUNT, value);
  check(value == 32'h0001_2345, $sformatf("ENC1_COUNT reads %h after a load of 00012345", value));
  encoder_check(0, "after the load");
  encoder_check(1, "after the load");

  // moving on from the loaded counts, through zero on encoder 0
  fork
    encoder_move(0, 3);
    encoder_move(1, 5);
  join
  wait_us(1.0);
  encoder_check(0, "after the second moves");
  encoder_check(1, "after the second moves");
endtask

// TRANSMIT MONITOR
// Event 0 is captured and every channel's start sample and 1,024 samples are read back.
// Sample k of channel c is the checker's expected output start + k of that channel, zero
// beyond the window.
logic [16:0] monitor_starts [32 * 32];   // bit 16 marks lines the file did not fill

task automatic load_starts(output int loaded);
  for (int i = 0; i < 32 * 32; i++) monitor_starts[i] = {1'b1, 16'h0};
  $readmemh({cases_dir, "/starts.hex"}, monitor_starts, 0, event_count * 32 - 1);
  loaded = 0;
  for (int i = 0; i < event_count * 32; i++) if (!monitor_starts[i][16]) loaded++;
endtask

function automatic logic [31:0] monitor_expected(input int number, input int channel, input int start, input int k);
  logic [95:0] line;
  logic [11:0] sample;
  if (start + k >= 1875) return 32'd0;
  line   = u_checker.samples(number, channel / 8, start + k);
  sample = line[12 * (channel % 8) +: 12];
  return {{20{sample[11]}}, sample};
endfunction

task automatic scenario_monitor();
  logic [31:0] values[$];
  logic [31:0] value;
  bit ok;
  byte unsigned status;
  int loaded;
  int starts_differ = 0;
  int samples_differ = 0;
  int samples_read = 0;
  int shown = 0;   // channels whose expected samples are not all zero

  configure();
  load_starts(loaded);
  check(loaded == event_count * 32, $sformatf("%0d start samples loaded", loaded));

  // arm before event 0 fires
  reg_write(REG_CONTROL, 32'h1);
  wait_control(0, 200.0);
  reg_read(REG_STATUS, value);
  check(value[7] == 1'b0, "monitor_done low before the arm");
  reg_write(REG_CONTROL, 32'h5);
  wait_us(2.0);
  u_trigger.fire();
  wait_windows(1, 100.0);
  wait_status(32'h0000_0080, 20.0);
  check(u_checker.complete_windows() == 1, "event 0 played on every connector");

  for (int channel = 0; channel < 32; channel++) begin
    int start;
    bit nonzero;
    reg_write(REG_MONITOR_CHANNEL, channel);
    reg_read(REG_MONITOR_START, value);
    start = monitor_starts[channel][15:0] + (corrupt_reference && channel == 5);
    if (value != start) begin
      if (starts_differ < 4) $display("[%0t] channel %0d start %0d, expected %0d", $time, channel, value, start);
      starts_differ++;
    end
    nonzero = 0;
    for (int block = 0; block < 16; block++) begin
      u_host.reg_read(REG_MONITOR_SAMPLES + 16'(256 * block), 64, values, ok, status);
      if (!ok || status != 0 || values.size() != 64) begin
        check(1'b0, $sformatf("MONITOR_SAMPLES read of channel %0d block %0d, reply %0d status %0d", channel,
                              block, ok, status));
        return;
      end
      foreach (values[i]) begin
        logic [31:0] expected = monitor_expected(0, channel, start, 64 * block + i);
        samples_read++;
        if (expected != 0) nonzero = 1'b1;
        if (values[i] !== expected) begin
          if (samples_differ < 4)
            $display("[%0t] channel %0d sample %0d reads %h, expected %h", $time, channel, 64 * block + i,
                     values[i], expected);
          samples_differ++;
        end
      end
    end
    if (nonzero) shown++;
  end
  check(starts_differ == 0, $sformatf("%0d of 32 start samples as in the model", 32 - starts_differ));
  check(samples_differ == 0 && samples_read == 32 * 1024,
        $sformatf("%0d of %0d monitor samples as in the model", samples_read - samples_differ, samples_read));
  check(shown == 32, $sformatf("%0d of 32 channels carry a waveform in the samples read", shown));
endtask

`SCENARIO("mdio", scenario_mdio, 1, 3000)
`SCENARIO("encoders", scenario_encoders, 1, 3000)
`SCENARIO("monitor", scenario_monitor, 1, 12000)
