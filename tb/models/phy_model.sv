// Ethernet PHY at its RGMII and management pins, with the timing checks of its receivers.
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
  parameter bit          RX_DELAY_STRAP  = 1'b1,       // internal receive delay on
  parameter bit          TX_DELAY_STRAP  = 1'b0,       // internal transmit delay off
  parameter real         RX_DELAY_NS     = 2.0,
  parameter real         TX_DELAY_NS     = 2.0,
  parameter real         RX_SKEW_NS      = 0.8,        // data uncertain either side of its edge
  parameter real         TX_SETUP_NS     = 1.0,        // TsetupR
  parameter real         TX_HOLD_NS      = 1.0,        // TholdR
  parameter real         TXC_PERIOD_MIN_NS = 7.2,
  parameter real         TXC_PERIOD_MAX_NS = 8.8,
  parameter real         TXC_PULSE_MIN_NS  = 3.6       // 45 % duty cycle
) (
  input  logic       mdc,
  inout  wire  mdio,
  input  logic       reset_n,

  // RGMII towards the FPGA
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd,
  input  logic       txc,
  input  logic       tx_ctl,
  input  logic [3:0] txd,

  // line side, as the PHY's own logic sends and takes it, edge-aligned
  input  logic       line_rxc,
  input  logic       line_rx_ctl,
  input  logic [3:0] line_rxd,
  output logic       line_txc,
  output logic       line_tx_ctl,
  output logic [3:0] line_txd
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
  real tx_setup_min_ns = 1.0e9;   // at the PHY's own sampling clock
  real tx_hold_min_ns  = 1.0e9;
  int  tx_edges      = 0;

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

  // STRAPS
  // The delays are read from the strap pins at every rising edge of reset_n, so neither
  // depends on an MDIO write. A bench can try the other strap with +phy_rx_delay_strap=0
  // or +phy_tx_delay_strap=1.
  bit rx_delay_on = RX_DELAY_STRAP;
  bit tx_delay_on = TX_DELAY_STRAP;
  int strap;

  always @(posedge reset_n) begin
    rx_delay_on = RX_DELAY_STRAP;
    tx_delay_on = TX_DELAY_STRAP;
    if ($value$plusargs("phy_rx_delay_strap=%d", strap)) rx_delay_on = strap != 0;
    if ($value$plusargs("phy_tx_delay_strap=%d", strap)) tx_delay_on = strap != 0;
  end

  // RECEIVE PATH
  // A PHY in reset has no link, so RXC stops and no frame passes in either direction.
  // Every data change is shown as the wrong value for RX_SKEW_NS either side of its
  // nominal edge, so a capture edge that falls in that span takes a wrong bit. With the
  // receive delay on, RXC follows the nominal edge by RX_DELAY_NS, which leaves
  // RX_DELAY_NS - RX_SKEW_NS of setup and as much hold at 2.0 ns.
  logic       rxc_delayed = 1'b0;
  logic [4:0] rx_last     = 5'd0;
  logic [4:0] rx_pins     = 5'd0;

  always @(line_rxc) begin
    automatic logic value = line_rxc;
    automatic real  delay = RX_SKEW_NS + (rx_delay_on ? RX_DELAY_NS : 0.0);
    fork
      begin
        #(delay);
        rxc_delayed = value;
      end
    join_none
  end

  always @(line_rx_ctl or line_rxd) begin
    automatic logic [4:0] previous = rx_last;
    automatic logic [4:0] next     = {line_rx_ctl, line_rxd};
    rx_last = next;
    fork
      begin
        rx_pins = ~previous;
        #(RX_SKEW_NS);
        rx_pins = ~next;
        #(RX_SKEW_NS);
        rx_pins = next;
      end
    join_none
  end

  assign rxc           = reset_n === 1'b1 && rxc_delayed;

  real rxc_rise = -1.0e9;   // last rising edge at the FPGA pin

  always @(posedge rxc) rxc_rise = $realtime;
  assign {rx_ctl, rxd} = reset_n === 1'b1 ? rx_pins : 5'd0;

  // TRANSMIT PATH
  // TXD and TX_CTL are sampled on both edges of TXC, delayed inside the PHY only when its
  // transmit delay is strapped on.
  logic txc_sample = 1'b0;

  always @(txc) begin
    automatic logic value = txc;
    if (!tx_delay_on) txc_sample = value;
    else
      fork
        begin
          #(TX_DELAY_NS);
          txc_sample = value;
        end
      join_none
  end

  assign line_txc           = reset_n === 1'b1 && txc;
  assign {line_tx_ctl, line_txd} = reset_n === 1'b1 ? {tx_ctl, txd} : 5'd0;

  // TXD SETUP AND HOLD
  real tx_change = -1.0e9;
  real tx_sample = -1.0e9;

  always @(tx_ctl or txd) begin
    tx_change = $realtime;
    if (reset_n === 1'b1 && $realtime - tx_sample < tx_hold_min_ns) tx_hold_min_ns = $realtime - tx_sample;
    if (reset_n === 1'b1 && $realtime - tx_sample < TX_HOLD_NS)
      fail($sformatf("TXD changed %.3f ns after the TXC edge, hold %.1f ns", $realtime - tx_sample, TX_HOLD_NS));
  end

  always @(txc_sample) begin
    if (reset_n === 1'b1) begin
      tx_edges++;
      if ($realtime - tx_change < tx_setup_min_ns) tx_setup_min_ns = $realtime - tx_change;
      if ($realtime - tx_change < TX_SETUP_NS)
        fail($sformatf("TXD changed %.3f ns before the TXC edge, setup %.1f ns", $realtime - tx_change,
                       TX_SETUP_NS));
    end
    tx_sample = $realtime;
  end

  // TXC PERIOD AND DUTY CYCLE
  // An edge more than two periods after the one before starts the count again.
  real txc_rise = -1.0e9;
  real txc_fall = -1.0e9;

  always @(posedge txc) begin
    if (reset_n === 1'b1 && $realtime - txc_fall < 2.0 * TXC_PERIOD_MAX_NS) begin
      if ($realtime - txc_fall < TXC_PULSE_MIN_NS)
        fail($sformatf("TXC low for %.3f ns, below %.1f ns", $realtime - txc_fall, TXC_PULSE_MIN_NS));
      if ($realtime - txc_rise < TXC_PERIOD_MIN_NS || $realtime - txc_rise > TXC_PERIOD_MAX_NS)
        fail($sformatf("TXC period %.3f ns, outside %.1f to %.1f ns", $realtime - txc_rise, TXC_PERIOD_MIN_NS,
                       TXC_PERIOD_MAX_NS));
    end
    txc_rise = $realtime;
  end

  always @(negedge txc) begin
    if (reset_n === 1'b1 && $realtime - txc_rise < 2.0 * TXC_PERIOD_MAX_NS && $realtime - txc_rise < TXC_PULSE_MIN_NS)
      fail($sformatf("TXC high for %.3f ns, below %.1f ns", $realtime - txc_rise, TXC_PULSE_MIN_NS));
    txc_fall = $realtime;
  end

endmodule
