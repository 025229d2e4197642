// Clause 22 management slave of the Ethernet PHY, with checks of MDC and of the MDIO timing at the PHY.
module phy_model #(
  parameter logic [4:0]  ADDRESS         = 5'd1,
  parameter logic [15:0] ID_HIGH         = 16'h0022,   // register 2
  parameter logic [15:0] ID_LOW          = 16'h1622,   // register 3
  parameter logic [15:0] CONTROL_RESET   = 16'h1140,   // register 0 after a reset
  parameter logic [15:0] STATUS_VALUE    = 16'h7949,   // register 1
  parameter real         OUTPUT_DELAY_NS = 300.0,      // clause 22 range 0 to 300 ns after the rising MDC edge
  parameter real         MIN_PERIOD_NS   = 400.0,
  parameter real         MIN_PULSE_NS    = 160.0,      // MDC high and low times
  parameter real         SETUP_NS        = 10.0,
  parameter real         HOLD_NS         = 10.0,
  parameter real         RX_DELAY_NS     = 2.0,        // internal receive delay, on by strap
  parameter real         TX_SETUP_NS     = 1.0,        // TXD and TX_CTL before TXC, transmit delay off
  parameter real         TX_HOLD_NS      = 1.0
) (
  input  logic       mdc,
  inout  wire        mdio,
  input  logic       reset_n,

  // RGMII
  input  logic       rxc_line,       // receive clock with edges on the data edges
  output logic       rxc,            // RXC at the FPGA
  input  logic       txc,
  input  logic       tx_ctl,
  input  logic [3:0] txd
);

  // RESULTS
  int  errors        = 0;
  int  frames_read   = 0;
  int  frames_write  = 0;
  int  frames_other  = 0;   // another PHY address
  int  resets        = 0;   // rising edges of reset_n
  real reset_low_ns  = 0.0; // length of the last reset pulse
  real period_min_ns = 1.0e9;
  real setup_min_ns  = 1.0e9;
  real hold_min_ns   = 1.0e9;

  function automatic void fail(input string what);
    errors++;
    $display("[%0t] PHY MODEL ERROR: %s", $time, what);
  endfunction

  // REGISTERS
  logic [15:0] control = CONTROL_RESET;

  function automatic logic [15:0] read_register(input logic [4:0] number);
    case (number)
      5'd0:    return control;
      5'd1:    return STATUS_VALUE;
      5'd2:    return ID_HIGH;
      5'd3:    return ID_LOW;
      default: return 16'h0000;
    endcase
  endfunction

  // OWN DRIVER
  // The PHY's output may change at any time from the rising MDC edge to OUTPUT_DELAY_NS
  // after it. The model shows the wrong bit over that whole span, and turns its driver on at
  // the edge and off only at the end of it, so either timing extreme meets the station.
  logic drive_enable = 1'b0;
  logic drive_value  = 1'b1;
  real  release_time = -1.0;

  assign mdio = drive_enable ? drive_value : 1'bz;

  task automatic drive_bit(input logic value);
    if (!drive_enable || drive_value != value) begin
      drive_enable = 1'b1;
      drive_value  = !value;
      fork
        begin
          #(OUTPUT_DELAY_NS);
          drive_value = value;
        end
      join_none
    end
  endtask

  task automatic drive_release();
    fork
      begin
        #(OUTPUT_DELAY_NS);
        drive_enable = 1'b0;
        release_time = $realtime;
      end
    join_none
  endtask

  // MDC TIMING
  real rise_time = -1.0;
  real fall_time = -1.0;

  always @(posedge mdc) begin
    if (rise_time >= 0.0 && $realtime - rise_time < period_min_ns) period_min_ns = $realtime - rise_time;
    if (rise_time >= 0.0 && $realtime - rise_time < MIN_PERIOD_NS)
      fail($sformatf("MDC period %.1f ns, below %.1f ns", $realtime - rise_time, MIN_PERIOD_NS));
    if (fall_time >= 0.0 && $realtime - fall_time < MIN_PULSE_NS)
      fail($sformatf("MDC low for %.1f ns, below %.1f ns", $realtime - fall_time, MIN_PULSE_NS));
    rise_time = $realtime;
  end

  always @(negedge mdc) begin
    if (rise_time >= 0.0 && $realtime - rise_time < MIN_PULSE_NS)
      fail($sformatf("MDC high for %.1f ns, below %.1f ns", $realtime - rise_time, MIN_PULSE_NS));
    fall_time = $realtime;
  end

  // MDIO SETUP AND HOLD
  // Only changes made by the station count. A change in the instant that this model lets go
  // of the pin is the pull-up taking over.
  real change_time = -1.0;

  always @(mdio) begin
    if (!drive_enable && $realtime != release_time && reset_n === 1'b1) begin
      change_time = $realtime;
      if (rise_time >= 0.0 && $realtime - rise_time < hold_min_ns) hold_min_ns = $realtime - rise_time;
      if (rise_time >= 0.0 && $realtime - rise_time < HOLD_NS)
        fail($sformatf("MDIO changed %.1f ns after the rising MDC edge, hold %.1f ns", $realtime - rise_time,
                       HOLD_NS));
    end
  end

  always @(posedge mdc) begin
    if (!drive_enable && reset_n === 1'b1) begin
      if (change_time >= 0.0 && $realtime - change_time < setup_min_ns) setup_min_ns = $realtime - change_time;
      if (change_time >= 0.0 && $realtime - change_time < SETUP_NS)
        fail($sformatf("MDIO changed %.1f ns before the rising MDC edge, setup %.1f ns", $realtime - change_time,
                       SETUP_NS));
    end
  end

  // FRAMES
  // position counts the bits of a frame from the first bit of ST (frame bit 32). A frame
  // needs 32 ones of preamble before it.
  int          ones     = 0;
  int          position = -1;
  logic [31:0] received;
  logic [1:0]  operation;
  logic [4:0]  phy_address, register_number;
  logic [15:0] answer;
  bit          answering;

  always @(posedge mdc) begin
    logic value;
    value = mdio;
    if (reset_n !== 1'b1) begin
      ones     = 0;
      position = -1;
    end else if (position < 0) begin
      if (value === 1'b1) ones++;
      else if (value === 1'b0 && ones >= 32) begin
        position = 0;
        received = 32'h0;
      end else ones = 0;
    end else begin
      position++;
      received = {received[30:0], value === 1'b1};

      if (position == 1 && received[1:0] != 2'b01) begin
        fail("start of frame is not 01");
        position = -1;
        ones     = 0;
      end

      // header
      if (position == 13) begin
        operation       = received[11:10];
        phy_address     = received[9:5];
        register_number = received[4:0];
        answering       = operation == 2'b10 && phy_address == ADDRESS;
        answer          = read_register(register_number);
      end

      // read: zero in the second turnaround bit, then the data, then the pin is let go
      if (answering && position == 14) drive_bit(1'b0);
      if (answering && position >= 15 && position <= 30) drive_bit(answer[30 - position]);
      if (answering && position == 31) drive_release();

      if (position == 31) begin
        ones     = 0;
        position = -1;
        if (phy_address != ADDRESS) frames_other++;
        else if (operation == 2'b10) frames_read++;
        else if (operation == 2'b01) begin
          frames_write++;
          if (received[17:16] != 2'b10) fail($sformatf("write turnaround %b, expected 10", received[17:16]));
          if (register_number == 5'd0) control = received[15:0] & 16'h7FFF;   // reset bit clears itself
        end else fail($sformatf("operation code %b", operation));
      end
    end
  end

  // RGMII RECEIVE DELAY
  // The strap keeps it on through every reset, so it is applied from time zero.
  initial rxc = 1'b0;

  always @(rxc_line) rxc <= #(RX_DELAY_NS) rxc_line;

  // RGMII TRANSMIT TIMING
  // With the transmit delay off, TXC must arrive already delayed from the data edges. The
  // pins settle from unknown at time zero, and those events are not edges.
  int  tx_edges         = 0;
  int  tx_timing_errors = 0;
  real tx_setup_min_ns  = 1.0e9;
  real tx_hold_min_ns   = 1.0e9;
  real tx_data_change   = -1.0e9;
  real tx_clock_edge    = -1.0e9;
  real tx_setup_ns, tx_hold_ns;

  always @(tx_ctl, txd) if ($realtime > 0.0) begin
    tx_hold_ns     = $realtime - tx_clock_edge;
    tx_data_change = $realtime;
    if (tx_edges > 0 && tx_hold_ns < tx_hold_min_ns) tx_hold_min_ns = tx_hold_ns;
    if (tx_edges > 0 && tx_hold_ns < TX_HOLD_NS) begin
      tx_timing_errors++;
      if (tx_timing_errors <= 5) $display("[%0t] PHY MODEL ERROR: TXD hold %.3f ns", $time, tx_hold_ns);
    end
  end

  always @(txc) if ($realtime > 0.0) begin
    tx_setup_ns   = $realtime - tx_data_change;
    tx_clock_edge = $realtime;
    tx_edges++;
    if (tx_setup_ns < tx_setup_min_ns) tx_setup_min_ns = tx_setup_ns;
    if (tx_setup_ns < TX_SETUP_NS) begin
      tx_timing_errors++;
      if (tx_timing_errors <= 5) $display("[%0t] PHY MODEL ERROR: TXD setup %.3f ns", $time, tx_setup_ns);
    end
  end

  // RESET
  real reset_fall = 0.0;

  always @(negedge reset_n) begin
    reset_fall   = $realtime;
    control      = CONTROL_RESET;
    drive_enable = 1'b0;
    ones         = 0;
    position     = -1;
  end

  always @(posedge reset_n) begin
    resets++;
    reset_low_ns = $realtime - reset_fall;
  end

endmodule
