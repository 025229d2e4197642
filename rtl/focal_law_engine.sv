// Focal-law delay engine: 32 focal delays by interleaved Newton square roots.
module focal_law_engine
  import diorite_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic               set,
  input  logic               mode,
  input  logic [6:0]         first_element,
  input  logic [31:0]        pitch,
  input  logic signed [47:0] focal_x,
  input  logic signed [47:0] focal_z,
  input  logic [15:0]        residual_limit,
  input  logic               ap_we,
  input  logic [4:0]         ap_index,
  input  logic [7:0]         ap_gain,
  input  logic [1:0]         ap_slot,
  input  logic               trim_enable,
  input  logic               trim_we,
  input  logic [4:0]         trim_index,
  input  logic signed [15:0] trim_data,
  input  logic               clk_host,
  input  logic               cal_we,
  input  logic [6:0]         cal_addr,
  input  logic signed [15:0] cal_data,
  output logic               busy,
  output logic               done,
  output logic [3:0]         reject_reasons,
  output logic               cfg_we,
  output logic               cfg_set,
  output logic [4:0]         cfg_channel,
  output logic [16:0]        cfg_word,
  output logic [7:0]         cfg_gain,
  output logic [1:0]         cfg_slot,
  output logic [63:0]        mux_select
);

  `include "rsqrt_seed_table.svh"

  // SCHEDULE
  // Every law follows the same fixed schedule, counted in cycles after start.
  localparam int SETUP_DX0        = 5;    // e0 * p leaves the multiplier
  localparam int SETUP_PP         = 6;    // p * p
  localparam int SETUP_SQUARES    = 7;    // first of dx0^2, zf^2, p * |dx0| enters
  localparam int STREAM_FIRST     = 15;   // S_0 at the normalizer
  localparam int STREAM_LAST      = STREAM_FIRST + 31;
  localparam int NORMALIZED_FIRST = STREAM_FIRST + 4;
  localparam int NEWTON_FIRST     = NORMALIZED_FIRST + 1;
  localparam int NEWTON_CYCLES    = 8 * 18 * 4;
  localparam int DELAY_FIRST      = NEWTON_FIRST + NEWTON_CYCLES + 6;
  localparam int DELAY_LAST       = DELAY_FIRST + 31;
  localparam int DONE_TICK        = DELAY_LAST + 5;

  localparam logic [37:0] ONE_SCALED         = 38'd1 << 35;
  localparam logic [37:0] CHECK_LOW          = 38'd1 << 34;
  localparam logic [37:0] CHECK_HIGH         = 38'd3 << 34;
  localparam logic [6:0]  LAST_FIRST_ELEMENT = 7'(NUM_ELEMENTS - NUM_CHANNELS);

  typedef struct packed {
    logic [35:0] y;           // inverse root, 2^35 scale
    logic [35:0] m;           // mantissa
    logic [5:0]  e;           // exponent
    logic [4:0]  index;       // aperture position
    logic        candidate;   // seed candidate from position i - 4
    logic        seed_ok;     // candidate passed the seed check
    logic        root;        // product is m * Y5
  } ring_t;

  // LAW FIELDS
  logic               set_q, mode_q, trim_enable_q;
  logic [6:0]         first_q;
  logic [31:0]        pitch_q;
  logic signed [47:0] focal_x_q, focal_z_q;
  logic [15:0]        limit_q;
  logic [9:0]         tick;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      tick <= '0;
    end else begin
      done <= busy && tick == 10'(DONE_TICK - 1);
      if (start && !busy) begin
        busy <= 1'b1;
        tick <= '0;
      end else if (busy) begin
        tick <= tick + 10'd1;
        if (tick == 10'(DONE_TICK - 1)) busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start && !busy) begin
      set_q         <= set;
      mode_q        <= mode;
      trim_enable_q <= trim_enable;
      first_q   <= first_element;
      pitch_q   <= pitch;
      focal_x_q <= focal_x;
      focal_z_q <= focal_z;
      limit_q   <= residual_limit;
    end
  end

  // MULTIPLIER
  logic [35:0] newton_a, newton_b, setup_a, setup_b, h_value;
  logic        newton_run;
  logic [71:0] product;

  focal_law_multiplier multiplier (
    .clk     (clk),
    .setup   (!newton_run),
    .a       (newton_a),
    .b       (newton_b),
    .setup_a (setup_a),
    .setup_b (setup_b),
    .product (product),
    .h_term  (h_value)
  );

  // SETUP PRODUCTS
  // The four products that start the difference recursion go through the Newton
  // multiplier before the loop runs, so no squaring multiplier is needed.
  logic signed [49:0] dx_first, dx_last;
  logic [48:0]        dx_first_abs, focal_z_abs;
  logic               dx_first_neg, dx_last_far, focal_z_zero;
  logic [63:0]        pitch_square;
  logic [65:0]        first_square;
  logic [67:0]        square, difference;
  logic               geometry_bad;

  // The setup steps are decoded from a one-hot train rather than from tick to keep
  // the operand select shallow.
  logic [15:0] setup_step;

  always_ff @(posedge clk) begin
    if (rst)
      setup_step <= '0;
    else
      setup_step <= {setup_step[14:0], start && !busy};
  end

  always_ff @(posedge clk) begin
    focal_z_abs  <= focal_z_q[47] ? 49'(-focal_z_q) : 49'(focal_z_q);
    focal_z_zero <= focal_z_q == '0;

    setup_a <= '0;
    setup_b <= '0;
    if (setup_step[0]) begin
      setup_a <= 36'(first_q);
      setup_b <= 36'(pitch_q);
    end
    if (setup_step[1]) begin
      setup_a <= 36'(pitch_q);
      setup_b <= 36'(pitch_q);
    end
    if (setup_step[SETUP_SQUARES]) begin
      setup_a <= dx_first_abs[35:0];
      setup_b <= dx_first_abs[35:0];
    end
    if (setup_step[SETUP_SQUARES + 1]) begin
      setup_a <= focal_z_abs[35:0];
      setup_b <= focal_z_abs[35:0];
    end
    if (setup_step[SETUP_SQUARES + 2]) begin
      setup_a <= 36'(pitch_q);
      setup_b <= dx_first_abs[35:0];
    end

    if (setup_step[SETUP_DX0])
      dx_first <= $signed({11'd0, product[38:0]}) - 50'(focal_x_q);
    if (setup_step[SETUP_PP]) begin
      pitch_square <= product[63:0];
      dx_first_abs <= dx_first[49] ? 49'(-dx_first) : 49'(dx_first);
      dx_first_neg <= dx_first[49];
      dx_last      <= dx_first + $signed({13'd0, pitch_q, 5'd0}) - $signed({18'd0, pitch_q});
    end
    if (setup_step[SETUP_PP + 1])
      dx_last_far <= !(dx_last[49:32] == '0 || (dx_last[49:32] == '1 && dx_last[31:0] != '0));
    if (rst || (start && !busy))
      geometry_bad <= 1'b0;
    else if (setup_step[SETUP_PP + 2])
      geometry_bad <= focal_z_zero || focal_z_abs[48:32] != '0
                   || dx_first_abs[48:32] != '0 || dx_last_far
                   || first_q > LAST_FIRST_ELEMENT;
  end

  // SQUARED DISTANCE STREAM
  logic stream_run;

  always_ff @(posedge clk) begin
    stream_run <= busy && tick >= 10'(STREAM_FIRST - 1) && tick < 10'(STREAM_LAST - 1);

    if (setup_step[SETUP_SQUARES + 5])
      first_square <= product[65:0];
    if (setup_step[SETUP_SQUARES + 6])
      square <= 68'(first_square) + 68'(product[65:0]);
    if (setup_step[SETUP_SQUARES + 7])
      difference <= dx_first_neg ? 68'(pitch_square) - {product[66:0], 1'b0}
                                 : 68'(pitch_square) + {product[66:0], 1'b0};
    if (stream_run) begin
      square     <= square + difference;
      difference <= difference + {3'd0, pitch_square, 1'b0};
    end
  end

  // NORMALIZATION
  logic [35:0] normalized_mantissa;
  logic [5:0]  normalized_exponent;
  logic [41:0] mantissa_mem [32];
  logic [41:0] mantissa_read;
  logic [4:0]  normalized_index;
  logic        normalized_write;

  focal_law_normalize normalize (
    .clk      (clk),
    .square   (square[65:0]),
    .mantissa (normalized_mantissa),
    .exponent (normalized_exponent)
  );

  assign normalized_index = 5'(tick - 10'(NORMALIZED_FIRST));

  always_ff @(posedge clk) begin
    normalized_write <= busy && tick >= 10'(NORMALIZED_FIRST - 1) && tick < 10'(NORMALIZED_FIRST + 31);
    if (normalized_write)
      mantissa_mem[normalized_index] <= {normalized_exponent, normalized_mantissa};
  end

  // NEWTON LOOP
  // Four stages around the multiplier carry four recursions (aperture position mod 4),
  // so each context returns to the operand select exactly when its product is ready.
  ring_t       ring_0, ring_1, ring_2, ring_3;   // ring_0 beside the operands, ring_3 beside the product
  ring_t       ring_next;
  logic [35:0] seed_table, seed_value;
  logic [1:0]  issue_slot, issue_step, step_next;
  logic [2:0]  issue_pass, issue_group, pass_next, group_next;
  logic        step_square, step_product, pass_first, pass_seed, pass_last, group_later;
  logic [35:0] t_value, y_saturated, y_next;
  logic [37:0] u_value;
  logic        newton_last;

  assign mantissa_read = mantissa_mem[{issue_group, issue_slot}];
  assign newton_last = issue_group == 3'd7 && issue_pass == 3'd5 && issue_step == 2'd2 && issue_slot == 2'd3;

  always_ff @(posedge clk) begin
    if (rst || !busy) begin
      newton_run <= 1'b0;
    end else if (tick == 10'(NEWTON_FIRST - 1)) begin
      newton_run <= 1'b1;
    end else if (newton_run && newton_last) begin
      newton_run <= 1'b0;
    end
  end

  // The pass and step decodes are registered beside the counters to keep them out of
  // the operand select.
  always_comb begin
    step_next  = issue_step;
    pass_next  = issue_pass;
    group_next = issue_group;
    if (issue_slot == 2'd3) begin
      step_next = issue_step == 2'd2 ? 2'd0 : issue_step + 2'd1;
      if (issue_step == 2'd2) begin
        pass_next = issue_pass == 3'd5 ? 3'd0 : issue_pass + 3'd1;
        if (issue_pass == 3'd5) group_next = issue_group + 3'd1;
      end
    end
    if (!newton_run) begin
      step_next  = '0;
      pass_next  = '0;
      group_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    issue_slot   <= newton_run ? issue_slot + 2'd1 : 2'd0;
    issue_step   <= step_next;
    issue_pass   <= pass_next;
    issue_group  <= group_next;
    step_square  <= step_next == 2'd0;
    step_product <= step_next == 2'd1;
    pass_first   <= pass_next == 3'd0;
    pass_seed    <= pass_next == 3'd1;
    pass_last    <= pass_next == 3'd5;
    group_later  <= group_next != 3'd0;
  end

  // operand select
  // T drops product bit 71. Newton steps approach the root from below and the seeds
  // are at most 2^35, so Y stays within a few units of 2^35 and T below 2^36.
  always_comb begin
    t_value      = product[70:35];
    u_value      = product[71:34];
    y_saturated  = product[71] ? '1 : product[70:35];
    y_next       = (pass_seed && !(ring_3.candidate && ring_3.seed_ok)) ? seed_value : y_saturated;

    ring_next      = ring_3;
    ring_next.root = 1'b0;
    newton_a       = ring_3.y;
    newton_b       = ring_3.y;

    if (step_square) begin
      if (pass_first) begin
        ring_next.m         = mantissa_read[35:0];
        ring_next.e         = mantissa_read[41:36];
        ring_next.index     = {issue_group, issue_slot};
        ring_next.candidate = group_later && mantissa_read[41:36] == ring_3.e;
        ring_next.seed_ok   = 1'b0;
      end else begin
        ring_next.y = y_next;
        newton_a    = y_next;
        newton_b    = y_next;
      end
    end else if (step_product) begin
      newton_a = ring_3.m;
      newton_b = t_value;
    end else begin
      if (pass_first)
        ring_next.seed_ok = u_value >= CHECK_LOW && u_value < CHECK_HIGH;
      if (pass_last) begin
        newton_a       = ring_3.m;
        newton_b       = ring_3.y;
        ring_next.root = 1'b1;
      end else begin
        newton_a = ring_3.y;
        newton_b = h_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (newton_run) begin
      ring_0 <= ring_next;
    end else begin
      ring_0      <= ring_3;
      ring_0.root <= 1'b0;
    end
    ring_1     <= ring_0;
    ring_2     <= ring_1;
    ring_3     <= ring_2;
    seed_table <= rsqrt_seed(ring_1.m[35:30]);
    seed_value <= seed_table;

    if (rst) begin
      ring_0.root <= 1'b0;
      ring_1.root <= 1'b0;
      ring_2.root <= 1'b0;
      ring_3.root <= 1'b0;
    end
  end

  // RESIDUAL CHECK
  logic [37:0] residual_u;
  logic        residual_check, residual_bad;

  always_ff @(posedge clk) begin
    residual_check <= newton_run && pass_last && !step_square && !step_product;
    residual_u     <= u_value;
    if (rst || (start && !busy))
      residual_bad <= 1'b0;
    else if (residual_check && (residual_u > ONE_SCALED + 38'(limit_q)
                                || residual_u < ONE_SCALED - 38'(limit_q)))
      residual_bad <= 1'b1;
  end

  // ROOTS
  logic [28:0] harvest_bits, root_value, root_max, root_min;
  logic [5:0]  harvest_shift;
  logic [4:0]  harvest_index, root_index;
  logic        harvest_valid, root_valid;
  logic [28:0] root_mem [32];

  always_ff @(posedge clk) begin
    harvest_valid <= ring_3.root;
    harvest_bits  <= product[71:43];
    harvest_shift <= 6'd32 - ring_3.e;
    harvest_index <= ring_3.index;

    root_valid <= harvest_valid;
    root_value <= harvest_bits >> harvest_shift;
    root_index <= harvest_index;

    if (root_valid) begin
      root_mem[root_index] <= root_value;
      if (root_index == '0 || root_value > root_max) root_max <= root_value;
      if (root_index == '0 || root_value < root_min) root_min <= root_value;
    end

    if (rst) begin
      harvest_valid <= 1'b0;
      root_valid    <= 1'b0;
    end
  end

  // APERTURE AND CALIBRATION TABLES
  logic [9:0]                aperture_mem [32];
  logic signed [15:0]        trim_mem [32];
  (* ram_style = "block" *)
  logic signed [15:0]        cal_mem [NUM_ELEMENTS];
  logic signed [15:0]        cal_value;
  logic [6:0]                cal_read_address;

  always_ff @(posedge clk)
    if (ap_we && !rst) aperture_mem[ap_index] <= {ap_gain, ap_slot};

  // Trims come in after the gains and slots, on a strobe of their own.
  always_ff @(posedge clk)
    if (trim_we && !rst) trim_mem[trim_index] <= trim_data;

  // The ports run on unrelated clocks. A host write that meets the read of the same
  // element can hand that one law a corrupt calibration, so the host writes the table
  // while the sequence is stopped.
  always_ff @(posedge clk_host)
    if (cal_we) cal_mem[cal_addr] <= cal_data;

  always_ff @(posedge clk)
    cal_value <= cal_mem[cal_read_address];

  // DELAYS AND CHANNEL WRITES
  logic [4:0]         delay_index;
  logic               delay_run, delay_valid_0, delay_valid_1, delay_valid_2;
  logic [28:0]        delay_root, delay_span;
  logic [9:0]         delay_aperture_0, delay_aperture_1, delay_gain_slot;
  logic signed [15:0] delay_trim_0, delay_trim_1;
  logic [6:0]         element_0, element_1, element_2;
  logic signed [15:0] cal_held;
  logic signed [16:0] correction_2;
  logic [21:0]        focal_2;
  logic               focal_bad, correction_bad;
  logic [63:0]        select_shadow;

  assign delay_index = 5'(tick - 10'(DELAY_FIRST));
  assign cal_read_address = first_q + 7'(delay_index);

  always_ff @(posedge clk) begin
    delay_run        <= busy && tick >= 10'(DELAY_FIRST - 1) && tick < 10'(DELAY_LAST);
    delay_valid_0    <= delay_run;
    delay_root       <= root_mem[delay_index];
    delay_aperture_0 <= aperture_mem[delay_index];
    delay_trim_0     <= trim_mem[delay_index];
    element_0        <= first_q + 7'(delay_index);

    // The block RAM output is slow, so it is registered before any arithmetic.
    delay_valid_1    <= delay_valid_0;
    delay_span       <= mode_q ? delay_root - root_min : root_max - delay_root;
    cal_held         <= cal_value;
    delay_aperture_1 <= delay_aperture_0;
    delay_trim_1     <= trim_enable_q ? delay_trim_0 : '0;
    element_1        <= element_0;

    delay_valid_2    <= delay_valid_1;
    focal_2          <= 22'((30'(delay_span) + 30'd128) >> 8);
    correction_2     <= 17'(cal_held) + 17'(delay_trim_1);
    delay_gain_slot  <= delay_aperture_1;
    element_2        <= element_1;

    cfg_we      <= delay_valid_2;
    cfg_set     <= set_q;
    cfg_channel <= element_2[4:0];
    cfg_word    <= 17'(focal_2) + 17'(PEDESTAL_STEPS) + 17'(correction_2);
    cfg_gain    <= delay_gain_slot[9:2];
    cfg_slot    <= delay_gain_slot[1:0];

    if (start && !busy) begin
      focal_bad      <= 1'b0;
      correction_bad <= 1'b0;
    end else if (delay_valid_2) begin
      if (focal_2 > 22'(FOCAL_MAX_STEPS)) focal_bad <= 1'b1;
      if (correction_2 > 17'(CORRECTION_LIMIT) || correction_2 < -17'(CORRECTION_LIMIT))
        correction_bad <= 1'b1;
    end

    if (delay_valid_2)
      select_shadow[2*element_2[4:0] +: 2] <= element_2[6:5];
    if (busy && tick == 10'(DONE_TICK - 1))
      mux_select <= reject_reasons != '0 ? '0 : select_shadow;

    if (rst) begin
      focal_bad      <= 1'b0;
      correction_bad <= 1'b0;
      mux_select     <= '0;
      delay_run      <= 1'b0;
      delay_valid_0  <= 1'b0;
      delay_valid_1  <= 1'b0;
      delay_valid_2  <= 1'b0;
      cfg_we         <= 1'b0;
    end
  end

  // The sequencer starts a law only after its last trim word, so a trim is never
  // written while the delay stage may read it.
`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && trim_we)
      assert (!busy) else $error("focal_law_engine: trim %0d written while a law runs", trim_index);
`endif

  // RESULT
  always_comb begin
    reject_reasons = '0;
    reject_reasons[REJECT_GEOMETRY] = geometry_bad;
    if (!geometry_bad) begin
      reject_reasons[REJECT_RESIDUAL]   = residual_bad;
      reject_reasons[REJECT_FOCAL]      = focal_bad;
      reject_reasons[REJECT_CORRECTION] = correction_bad;
    end
  end

endmodule
