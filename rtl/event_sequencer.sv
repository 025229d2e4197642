// Event sequencer: sequence table, law and template prefetch, slot ownership and event windows.
module event_sequencer
  import diorite_pkg::*;
#(
  parameter int START_OFFSET   = 40,            // t0 to sample 0 out of the sequencer
  parameter int SAMPLE_LATENCY = PAIR_LATENCY   // sample out of the sequencer to the link input
) (
  input  logic              clk,      // clk_dp
  input  logic              rst,

  // RUN CONTROL AND CONFIGURATION
  input  logic              run,
  input  logic              trim_follow,      // snapshot taken with the sequence stopped
  input  logic [31:0]       resume_event,
  input  logic [9:0]        resume_index,
  input  logic [10:0]       seq_length,
  input  logic [23:0]       law_base,
  input  logic [23:0]       template_base,
  input  logic [15:0]       mux_settle,
  input  logic [23:5]       trim_base,
  input  logic              trim_set_request,
  input  logic              trim_enable_request,
  input  logic [15:0]       residual_limit,

  // SEQUENCE TABLE WRITE PORT
  input  logic              clk_host,
  input  logic              seq_we,
  input  logic [9:0]        seq_addr,
  input  logic [11:0]       seq_wdata,

  // TRIGGER AND FRAME TIMER
  input  logic              trigger_q,
  output logic              frame_align,
  input  logic              frame_phase,
  input  logic              frame_stretch,

  // SDRAM PREFETCH PORT
  output logic              pf_req_valid,
  input  logic              pf_req_ready,
  output logic [23:0]       pf_req_addr,
  output logic [9:0]        pf_req_len,
  input  logic              pf_data_valid,
  input  logic [15:0]       pf_data,

  // DELAY ENGINE
  output logic              eng_start,
  output logic              eng_set,
  output logic              eng_mode,
  output logic [6:0]        eng_first_element,
  output logic [31:0]       eng_pitch,
  output logic signed [47:0] eng_focal_x,
  output logic signed [47:0] eng_focal_z,
  output logic              ap_we,
  output logic [4:0]        ap_index,
  output logic [7:0]        ap_gain,
  output logic [1:0]        ap_slot,
  output logic              eng_trim_enable,
  output logic              trim_we,
  output logic [4:0]        trim_index,
  output logic signed [15:0] trim_data,
  input  logic              eng_busy,
  input  logic              eng_done,
  input  logic [3:0]        eng_reject_reasons,
  input  logic [63:0]       eng_mux_select,
  output logic [15:0]       eng_residual_limit,

  // TEMPLATE WRITE BUS
  output logic              tw_en,
  output logic              tw_bank,
  output logic [1:0]        tw_slot,
  output logic [8:0]        tw_addr,
  output logic [15:0]       tw_data,

  // EVENT WINDOW
  output logic              sample_phase,
  output logic              window_active,
  output logic [10:0]       sample_index,
  output logic              event_set,
  output logic              window_enable,

  // CONTROL FRAMES
  output logic              ctl_req,
  output logic [3:0][79:0]  ctl_payload,
  input  logic [3:0]        ctl_sent,
  input  logic              safe_forced,

  // STATUS AND COUNTER PULSES
  output logic              running,
  output logic              trim_status_set,
  output logic              trim_status_enable,
  output logic              cnt_fired,
  output logic              cnt_underrun,
  output logic              cnt_overrun,
  output logic              cnt_reject,
  output logic              cnt_abort
);

  // ================================================================
  // WINDOW TIMING, IN CYCLES FROM T0
  // ================================================================

  localparam int FIRE_CYCLE    = 2;
  localparam int ALIGN_CYCLE   = START_OFFSET - 2;
  localparam int WINDOW_CYCLES = 2 * WINDOW_SAMPLES;
  localparam int LAST_SAMPLE   = WINDOW_SAMPLES - 1;

  // The window closes when its last sample has reached the link, so the next
  // control frames never share the link with a window's frames, silent ones included.
  localparam int CLOSE_CYCLE   = START_OFFSET + WINDOW_CYCLES + SAMPLE_LATENCY;
  localparam int WINDOW_W      = $clog2(CLOSE_CYCLE + 1);

  // The align register is written from the window counter, which starts at the fire.
  if (ALIGN_CYCLE - 1 < FIRE_CYCLE) begin : g_offset_check
    $error("event_sequencer: START_OFFSET %0d is below the minimum of %0d", START_OFFSET, FIRE_CYCLE + 3);
  end

  // ================================================================
  // TYPES AND STATE
  // ================================================================

  typedef enum logic [2:0] {
    SLOT_FREE, SLOT_PREP, SLOT_LOADED, SLOT_CONTROL, SLOT_SETTLING, SLOT_READY, SLOT_PLAYING
  } slot_state_t;

  typedef enum logic [1:0] {RUN_IDLE, RUN_ACTIVE, RUN_STOP} run_state_t;
  typedef enum logic [1:0] {FETCH_IDLE, FETCH_LAW, FETCH_LOAD, FETCH_TRIM} fetch_state_t;
  typedef enum logic [2:0] {
    ENGINE_IDLE, ENGINE_APERTURE, ENGINE_START, ENGINE_WAIT, ENGINE_DONE
  } engine_state_t;

  run_state_t run_state;

  // Ownership table, one entry per slot (bank and delay set together)
  slot_state_t       slot_state  [2];
  logic [31:0]       slot_owner  [2];
  logic [11:0]       slot_law    [2];
  logic [9:0]        slot_index  [2];
  logic              slot_silent [2];
  logic [63:0]       slot_select [2];
  logic              slot_trim_set    [2];
  logic              slot_trim_enable [2];

  logic [31:0]       next_prep;
  logic [9:0]        prep_index;
  logic [31:0]       next_fire;

  // Window
  logic              window_open;           // from the fire to CLOSE_CYCLE
  logic              window_slot;
  logic              window_silent;
  logic [WINDOW_W-1:0] window_cycle;
  logic              sample_second;

  // Registered, because it crosses into clk_host and locks the table writes there.
  always_ff @(posedge clk) running <= !rst && run_state != RUN_IDLE;

  // ================================================================
  // SEQUENCE TABLE
  // ================================================================

  logic [11:0] sequence_table [SEQ_ENTRIES];
  logic [11:0] table_law;

  // ISSUE STAGES
  logic        read_valid;
  logic        read_slot;
  logic [31:0] read_event;
  logic [9:0]  read_index;
  logic        alloc_valid;
  logic        alloc_slot;
  logic [31:0] alloc_event;
  logic [9:0]  alloc_index;
  logic        alloc_trim_set;
  logic        alloc_trim_enable;

  always_ff @(posedge clk_host) begin
    if (seq_we) sequence_table[seq_addr] <= seq_wdata;
  end

  always_ff @(posedge clk) begin
    table_law <= sequence_table[read_index];
  end

  // ================================================================
  // PREPARATION ISSUE: SELECT, TABLE READ, ALLOCATION
  // ================================================================

  logic fetch_busy;
  logic select_now;
  logic [9:0] index_after;

  // The select stalls while an issue is in the read or allocation stage,
  // because next_prep moves only at allocation.
  assign select_now = run_state == RUN_ACTIVE && !fetch_busy && !read_valid && !alloc_valid &&
                      slot_state[next_prep[0]] == SLOT_FREE;

  assign index_after = ({1'b0, alloc_index} + 11'd1 >= seq_length) ? 10'd0 : alloc_index + 10'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid  <= 1'b0;
      alloc_valid <= 1'b0;
    end else begin
      read_valid  <= select_now;
      alloc_valid <= read_valid && run_state == RUN_ACTIVE;
    end

    if (select_now) begin
      read_slot  <= next_prep[0];
      read_event <= next_prep;
      read_index <= prep_index;
    end
    alloc_slot  <= read_slot;
    alloc_event <= read_event;
    alloc_index <= read_index;
  end

  // ================================================================
  // LAW RECORD AND TEMPLATE FETCH
  // ================================================================

  fetch_state_t  fetch_state;
  engine_state_t engine_state;
  logic          fetch_slot;
  logic [11:0]   fetch_law;
  logic [9:0]    fetch_index;
  logic          fetch_trim_set;
  logic          fetch_trim_enable;
  logic          law_asked;
  logic          trim_asked;
  logic          trim_due;
  logic [5:0]    law_word;           // law record word, then trim word
  logic [2:0]    template_asked;
  logic [11:0]   template_word;      // 2,048 when the bank is complete
  logic [11:0]   words_due;
  logic          word_taken;
  logic          request_taken;
  logic          fetch_loaded;
  logic [23:0]   fetch_law_base;
  logic [23:0]   fetch_template_base;
  logic [23:5]   fetch_trim_base;

  // Law record fields
  logic          record_mode;        // word 0, bit 0
  logic [7:0]    record_first;       // word 0, bits 15:8
  logic [3:0][15:0] record_slots;    // words 9 to 12
  logic [3:0][7:0]  template_number; // words 13 and 14
  logic [15:0]   gain_words [16];    // words 16 to 31
  logic [5:0]    ap_count;
  logic [15:0]   gain_word;
  logic [15:0]   slot_word;

  assign fetch_busy    = fetch_state != FETCH_IDLE;
  assign trim_due      = fetch_trim_enable && !trim_asked;
  assign word_taken    = pf_data_valid && words_due != 0;
  assign request_taken = pf_req_valid && pf_req_ready;
  assign fetch_loaded  = fetch_state == FETCH_LOAD && engine_state == ENGINE_DONE && template_word[11];

  // Words due
  always_ff @(posedge clk) begin
    if (rst) words_due <= '0;
    else     words_due <= words_due + (request_taken ? {2'b00, pf_req_len} : 12'd0) - {11'd0, word_taken};
  end

  // Requests
  always_ff @(posedge clk) begin
    if (rst) begin
      pf_req_valid   <= 1'b0;
      law_asked      <= 1'b0;
      trim_asked     <= 1'b0;
      template_asked <= '0;
    end else if (fetch_state == FETCH_LAW && !law_asked) begin
      pf_req_valid   <= 1'b1;
      pf_req_addr    <= fetch_law_base + {6'd0, fetch_law, 6'd0};
      pf_req_len     <= 10'(LAW_WORDS);
      law_asked      <= 1'b1;
    end else if ((fetch_state == FETCH_LAW || fetch_state == FETCH_TRIM) && trim_due &&
                 (!pf_req_valid || pf_req_ready)) begin
      pf_req_valid   <= 1'b1;
      pf_req_addr    <= {fetch_trim_base + {8'd0, fetch_trim_set, fetch_index}, 5'd0};
      pf_req_len     <= 10'(NUM_CHANNELS);
      trim_asked     <= 1'b1;
    end else if ((fetch_state == FETCH_LOAD || fetch_state == FETCH_TRIM) && !trim_due && !template_asked[2] &&
                 (!pf_req_valid || pf_req_ready)) begin
      pf_req_valid   <= 1'b1;
      pf_req_addr    <= fetch_template_base + {7'd0, template_number[template_asked[1:0]], 9'd0};
      pf_req_len     <= 10'(TEMPLATE_LEN);
      template_asked <= template_asked + 3'd1;
    end else if (request_taken) begin
      pf_req_valid   <= 1'b0;
    end

    if (fetch_state == FETCH_IDLE) begin
      law_asked      <= 1'b0;
      trim_asked     <= 1'b0;
      template_asked <= '0;
    end
  end

  // Law record capture
  always_ff @(posedge clk) begin
    if (word_taken && fetch_state == FETCH_LAW) begin
      case (law_word)
        6'd0:  {record_first, record_mode} <= {pf_data[15:8], pf_data[0]};
        6'd1:  eng_pitch[15:0]        <= pf_data;
        6'd2:  eng_pitch[31:16]       <= pf_data;
        6'd3:  eng_focal_x[15:0]      <= pf_data;
        6'd4:  eng_focal_x[31:16]     <= pf_data;
        6'd5:  eng_focal_x[47:32]     <= pf_data;
        6'd6:  eng_focal_z[15:0]      <= pf_data;
        6'd7:  eng_focal_z[31:16]     <= pf_data;
        6'd8:  eng_focal_z[47:32]     <= pf_data;
        6'd9:  record_slots[0]        <= pf_data;
        6'd10: record_slots[1]        <= pf_data;
        6'd11: record_slots[2]        <= pf_data;
        6'd12: record_slots[3]        <= pf_data;
        6'd13: template_number[1:0]   <= pf_data;
        6'd14: template_number[3:2]   <= pf_data;
        default: ;
      endcase
      if (law_word[5:4] == 2'b01) gain_words[law_word[3:0]] <= pf_data;
    end
  end

  assign eng_mode = record_mode;

  // A first element above 127 cannot be passed in seven bits. It goes to the
  // engine as 127, which it rejects as geometry like every e0 above 96.
  assign eng_first_element = record_first[7] ? 7'd127 : record_first[6:0];

  // Fetch sequence
  // The bases and the residual limit are taken in the cycle of the allocation, which
  // also reads the trim request and the length, so one preparation sees one copy of
  // the configuration however the copy changes while it runs.
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_state <= FETCH_IDLE;
      fetch_slot  <= 1'b0;
      fetch_trim_enable <= 1'b0;
    end else begin
      case (fetch_state)
        FETCH_IDLE:
          if (alloc_valid && run_state == RUN_ACTIVE) begin
            fetch_state         <= FETCH_LAW;
            fetch_slot          <= alloc_slot;
            fetch_trim_set      <= alloc_trim_set;
            fetch_trim_enable   <= alloc_trim_enable;
            fetch_law_base      <= law_base;
            fetch_template_base <= template_base;
            fetch_trim_base     <= trim_base;
            eng_residual_limit  <= residual_limit;
          end
        FETCH_LAW:
          if (word_taken && law_word == 6'(LAW_WORDS - 1)) begin
            if (fetch_trim_enable) fetch_state <= FETCH_TRIM;
            else                   fetch_state <= FETCH_LOAD;
          end
        FETCH_TRIM:
          if (word_taken && law_word == 6'(NUM_CHANNELS - 1)) fetch_state <= FETCH_LOAD;
        FETCH_LOAD:
          if (fetch_loaded) fetch_state <= FETCH_IDLE;
        default:
          fetch_state <= FETCH_IDLE;
      endcase
    end

    if (fetch_state == FETCH_IDLE) begin
      fetch_law     <= table_law;
      fetch_index   <= alloc_index;
      law_word      <= '0;
      template_word <= '0;
    end else if (word_taken) begin
      if (fetch_state == FETCH_LOAD) template_word <= template_word + 12'd1;
      else                           law_word      <= law_word + 6'd1;
    end
  end

  // TEMPLATE WRITE BUS
  always_ff @(posedge clk) begin
    if (rst) tw_en <= 1'b0;
    else     tw_en <= word_taken && fetch_state == FETCH_LOAD;
    tw_bank <= fetch_slot;
    tw_slot <= template_word[10:9];
    tw_addr <= template_word[8:0];
    tw_data <= pf_data;
  end

  // TRIM WORDS TO THE ENGINE
  always_ff @(posedge clk) begin
    if (rst) trim_we <= 1'b0;
    else     trim_we <= word_taken && fetch_state == FETCH_TRIM;
    trim_index <= law_word[4:0];
    trim_data  <= pf_data;
  end

  // APERTURE TABLE AND ENGINE START
  assign gain_word       = gain_words[ap_count[4:1]];
  assign slot_word       = record_slots[ap_count[4:3]];
  assign eng_set         = fetch_slot;
  assign eng_trim_enable = fetch_trim_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_state <= ENGINE_IDLE;
      ap_we        <= 1'b0;
      eng_start    <= 1'b0;
    end else begin
      ap_we     <= 1'b0;
      eng_start <= 1'b0;
      case (engine_state)
        ENGINE_IDLE:
          if (fetch_state == FETCH_LAW && word_taken && law_word == 6'(LAW_WORDS - 1))
            engine_state <= ENGINE_APERTURE;
        ENGINE_APERTURE: begin
          ap_we <= 1'b1;
          if (ap_count == 6'd31) engine_state <= ENGINE_START;
        end
        // The engine starts only after the last trim word, which the aperture table
        // then already holds.
        ENGINE_START:
          if (!eng_busy && fetch_state == FETCH_LOAD) begin
            eng_start    <= 1'b1;
            engine_state <= ENGINE_WAIT;
          end
        ENGINE_WAIT:
          if (eng_done) engine_state <= ENGINE_DONE;
        ENGINE_DONE:
          if (fetch_loaded) engine_state <= ENGINE_IDLE;
        default:
          engine_state <= ENGINE_IDLE;
      endcase
    end

    if (engine_state == ENGINE_APERTURE) ap_count <= ap_count + 6'd1;
    else                                 ap_count <= '0;

    ap_index <= ap_count[4:0];
    ap_gain  <= ap_count[0] ? gain_word[15:8] : gain_word[7:0];
    ap_slot  <= slot_word[2 * ap_count[2:0] +: 2];
  end

  // ================================================================
  // TRIGGER DECISION AND FIRE
  // ================================================================

  logic trigger_prev;
  logic trigger_edge;
  logic fire_slot;
  logic fire_ready;
  logic force_seen;
  logic decide_valid;
  logic decide_slot;
  logic window_close;

  initial trigger_prev = 1'b1;

  // Not reset, so an edge that came during the reset is never taken for a new one.
  always_ff @(posedge clk) trigger_prev <= trigger_q;

  assign trigger_edge = trigger_q && !trigger_prev;
  assign fire_slot    = next_fire[0];
  assign fire_ready   = slot_state[fire_slot] == SLOT_READY && slot_owner[fire_slot] == next_fire &&
                        !force_seen;
  assign window_close = window_open && window_cycle == WINDOW_W'(CLOSE_CYCLE - 1);

  // Nothing may sit between the decision and the fire: a second trigger two
  // cycles later must already read the window as open. Triggers are counted
  // only while running, so none is counted after a reset until run is seen again.
  always_ff @(posedge clk) begin
    if (rst) begin
      decide_valid <= 1'b0;
      cnt_underrun <= 1'b0;
      cnt_overrun  <= 1'b0;
    end else begin
      decide_valid <= run_state == RUN_ACTIVE && trigger_edge && !window_open && fire_ready;
      cnt_overrun  <= run_state == RUN_ACTIVE && trigger_edge && window_open;
      cnt_underrun <= run_state == RUN_ACTIVE && trigger_edge && !window_open && !fire_ready;
    end
    decide_slot <= fire_slot;
  end

  // WINDOW
  initial window_open = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_open   <= 1'b0;
      window_slot   <= 1'b0;
      window_silent <= 1'b0;
      window_cycle  <= '0;
      window_active <= 1'b0;
      sample_index  <= '0;
      sample_second <= 1'b0;
      event_set     <= 1'b0;
      frame_align   <= 1'b0;
      cnt_fired     <= 1'b0;
      cnt_reject    <= 1'b0;
    end else begin
      cnt_fired  <= decide_valid;
      cnt_reject <= decide_valid && slot_silent[decide_slot];

      if (decide_valid) begin
        window_open   <= 1'b1;
        window_slot   <= decide_slot;
        window_silent <= slot_silent[decide_slot];
        window_cycle  <= WINDOW_W'(FIRE_CYCLE);
      end else if (window_close) begin
        window_open   <= 1'b0;
      end else if (window_open) begin
        window_cycle  <= window_cycle + 1'b1;
      end

      frame_align <= window_open && window_cycle == WINDOW_W'(ALIGN_CYCLE - 1);

      if (window_open && window_cycle == WINDOW_W'(START_OFFSET - 1)) begin
        window_active <= 1'b1;
        sample_index  <= '0;
        sample_second <= 1'b0;
        event_set     <= window_slot;
      end else if (window_active) begin
        sample_second <= !sample_second;
        if (sample_second) begin
          if (sample_index == 11'(LAST_SAMPLE)) window_active <= 1'b0;
          else                                  sample_index  <= sample_index + 11'd1;
        end
      end
    end
  end

  assign sample_phase  = frame_phase;
  assign window_enable = window_active && !window_silent;

  // ABORT COUNT
  // The counter crossing is held in reset with the domain, so a window cut
  // short is remembered through the reset in a flag that the reset does not
  // clear, and counted in the first cycle after the release.
  logic abort_pending;

  initial abort_pending = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      abort_pending <= abort_pending || window_open;
      cnt_abort     <= 1'b0;
    end else begin
      abort_pending <= 1'b0;
      cnt_abort     <= abort_pending;
    end
  end

  // ================================================================
  // CONTROL FRAMES AND SETTLING
  // ================================================================

  logic [3:0]  control_sent;
  logic [3:0]  sent_now;
  logic [3:0]  force_history;
  logic [16:0] settle_count;
  logic        settle_zero;    // settle_count == 0, kept beside it
  logic        owner_match  [2];
  logic        control_go   [2];
  logic        control_done [2];

  // A ctl_sent counts only if the force was low for the whole frame, from its
  // capture four cycles earlier, because the sequencer sees the force later than the link.
  assign force_seen = safe_forced || |force_history;
  assign sent_now   = control_sent | ctl_sent;

  always_ff @(posedge clk) begin
    if (rst) force_history <= '0;
    else     force_history <= {force_history[2:0], safe_forced};
  end

  // The owner compare is registered to keep the 32-bit compare off the slot state
  // logic. It can be a cycle stale only after next_fire or an owner changes: a fire
  // opens the window in that cycle, a run start finds both slots free, and an
  // allocation leaves its slot in PREP, so control_go never sees the stale value.
  always_ff @(posedge clk)
    for (int s = 0; s < 2; s++) owner_match[s] <= slot_owner[s] == next_fire;

  for (genvar s = 0; s < 2; s++) begin : g_control
    assign control_go[s]   = run_state == RUN_ACTIVE && slot_state[s] == SLOT_LOADED &&
                             owner_match[s] && !window_open;
    assign control_done[s] = slot_state[s] == SLOT_CONTROL && !force_seen && &sent_now;
  end

  assign ctl_req = run_state == RUN_ACTIVE &&
                   (slot_state[0] == SLOT_CONTROL || slot_state[1] == SLOT_CONTROL);

  always_ff @(posedge clk) begin
    if (rst || force_seen || !ctl_req) control_sent <= '0;
    else                               control_sent <= sent_now;

    // Only the next event to fire can enter CONTROL, so the payload follows its
    // slot until ctl_req rises and is held from then on.
    if (!ctl_req) begin
      for (int connector = 0; connector < NUM_CONNECTORS; connector++)
        ctl_payload[connector] <= {8'd0, 2'(connector), slot_index[fire_slot], slot_law[fire_slot],
                                   slot_owner[fire_slot], slot_select[fire_slot][16 * connector +: 16]};
    end

    // The count runs two cycles past mux_settle because safe_forced reaches this
    // domain through a two-flop synchronizer, so a force that hits the pins in the
    // last cycles of settling is still seen before the event becomes ready.
    if (control_done[0] || control_done[1]) begin
      settle_count <= {1'b0, mux_settle} + 17'd2;
      settle_zero  <= 1'b0;
    end else if (settle_count != 0) begin
      settle_count <= settle_count - 17'd1;
      settle_zero  <= settle_count == 17'd1;
    end
  end

  // ================================================================
  // OWNERSHIP TABLE
  // ================================================================

  logic stop_done;

  assign stop_done = run_state == RUN_STOP && !fetch_busy && !window_open && !decide_valid;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      case (slot_state[s])
        SLOT_FREE:
          if (alloc_valid && run_state == RUN_ACTIVE && alloc_slot == 1'(s)) begin
            slot_state[s] <= SLOT_PREP;
            slot_owner[s] <= alloc_event;
            slot_law[s]   <= table_law;
            slot_index[s] <= alloc_index;
            slot_trim_set[s]    <= alloc_trim_set;
            slot_trim_enable[s] <= alloc_trim_enable;
          end
        SLOT_PREP:
          if (fetch_loaded && fetch_slot == 1'(s)) slot_state[s] <= SLOT_LOADED;
        SLOT_LOADED:
          if (control_go[s]) slot_state[s] <= SLOT_CONTROL;
        SLOT_CONTROL:
          if (control_done[s]) slot_state[s] <= SLOT_SETTLING;
        SLOT_SETTLING:
          // A force in the same cycle as the end of the count wins
          if (safe_forced)            slot_state[s] <= SLOT_CONTROL;
          else if (settle_zero)       slot_state[s] <= SLOT_READY;
        // A force after the settling sends the control frames again. A fire already
        // decided goes ahead, because its trigger came before the force was seen.
        SLOT_READY:
          if (decide_valid && decide_slot == 1'(s)) slot_state[s] <= SLOT_PLAYING;
          else if (force_seen)                      slot_state[s] <= SLOT_CONTROL;
        SLOT_PLAYING:
          if (window_close && window_slot == 1'(s)) slot_state[s] <= SLOT_FREE;
        default:
          slot_state[s] <= SLOT_FREE;
      endcase

      if (engine_state == ENGINE_WAIT && eng_done && fetch_slot == 1'(s)) begin
        slot_silent[s] <= eng_reject_reasons != 0;
        slot_select[s] <= eng_reject_reasons != 0 ? 64'd0 : eng_mux_select;
      end

      if (rst || stop_done) slot_state[s] <= SLOT_FREE;
    end
  end

  // POINTERS AND RUN STATE
  // A stop lets the open window and the fetch in flight finish, because the
  // SDRAM stream cannot be cancelled outside a reset, and then frees both slots.
  always_ff @(posedge clk) begin
    if (rst) begin
      run_state <= RUN_IDLE;
    end else begin
      case (run_state)
        RUN_IDLE:
          if (run) begin
            run_state  <= RUN_ACTIVE;
            next_prep  <= resume_event;
            prep_index <= resume_index;
            next_fire  <= resume_event;
          end
        RUN_ACTIVE:
          if (!run) run_state <= RUN_STOP;
        RUN_STOP:
          if (stop_done) run_state <= RUN_IDLE;
        default:
          run_state <= RUN_IDLE;
      endcase

      if (alloc_valid && run_state == RUN_ACTIVE) begin
        next_prep  <= alloc_event + 32'd1;
        prep_index <= index_after;
      end
      if (decide_valid) next_fire <= next_fire + 32'd1;
    end
  end

  // TRIM SETS
  // Both sets stay out of the clk_dp reset. Every start prepares from the set of the last
  // window started, because a reset can discard entry 0 of the next pass together with the
  // last event of the old one, and that event must be prepared again on the old set.
  logic pass_trim_set, pass_trim_enable;   // set of the pass being prepared

  initial begin
    pass_trim_set      = 1'b0;
    pass_trim_enable   = 1'b0;
    trim_status_set    = 1'b0;
    trim_status_enable = 1'b0;
  end

  assign alloc_trim_set    = alloc_index == '0 ? trim_set_request    : pass_trim_set;
  assign alloc_trim_enable = alloc_index == '0 ? trim_enable_request : pass_trim_enable;

  always_ff @(posedge clk) begin
    if (!rst) begin
      if (run_state == RUN_IDLE && run) begin
        pass_trim_set    <= trim_status_set;
        pass_trim_enable <= trim_status_enable;
      end else if (alloc_valid && run_state == RUN_ACTIVE) begin
        pass_trim_set    <= alloc_trim_set;
        pass_trim_enable <= alloc_trim_enable;
      end

      // The follow also waits for RUN_IDLE, because STATUS running reaches clk_host late
      // and reads 0 for a few cycles after a start and after a clk_host reset.
      if (decide_valid) begin
        trim_status_set    <= slot_trim_set[decide_slot];
        trim_status_enable <= slot_trim_enable[decide_slot];
      end else if (run_state == RUN_IDLE && trim_follow) begin
        trim_status_set    <= trim_set_request;
        trim_status_enable <= trim_enable_request;
      end
    end
  end

  // ================================================================
  // SIMULATION CHECKS
  // ================================================================

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!rst) begin
      if (alloc_valid && run_state == RUN_ACTIVE)
        assert (slot_state[alloc_slot] == SLOT_FREE)
          else $error("event_sequencer: slot %0d allocated while owned", alloc_slot);
      if (pf_data_valid)
        assert (words_due != 0)
          else $error("event_sequencer: prefetch word with no request due");
      if (window_active)
        assert (frame_phase == sample_second && !frame_stretch)
          else $error("event_sequencer: window sample off the frame phase");
      if (tw_en)
        assert (!(window_open && tw_bank == window_slot))
          else $error("event_sequencer: bank %0d written while its event plays", tw_bank);
      if (eng_start)
        assert (!(window_open && eng_set == window_slot))
          else $error("event_sequencer: delay set %0d started while its event plays", eng_set);
      for (int s = 0; s < 2; s++) begin
        if (run_state == RUN_ACTIVE && slot_state[s] == SLOT_LOADED && !window_open)
          assert (owner_match[s] == (slot_owner[s] == next_fire))
            else $error("event_sequencer: owner compare of slot %0d stale when it is used", s);
        if (slot_state[s] == SLOT_SETTLING)
          assert (settle_zero == (settle_count == 0))
            else $error("event_sequencer: settle flag differs from its count");
      end
    end
  end
`endif

endmodule
