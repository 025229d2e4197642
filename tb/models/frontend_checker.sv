// Decodes the four front-end connectors and checks every frame against the model's events.
module frontend_checker #(
  parameter int  T_LAT      = 64,
  parameter int  MAX_EVENTS = 32,
  parameter real QUARTER_NS = 2.5
) (
  input  logic [3:0]       fe_clk,
  input  logic [3:0]       fe_strobe,
  input  logic [3:0][23:0] fe_data,
  input  logic             trigger,
  input  logic             must_be_safe,   // every frame must be a safe frame
  input  logic             transition      // framing errors and cut windows are tolerated
);

  localparam int WINDOW      = 1875;
  localparam int EVENT_LINES = 1 + 4 + WINDOW;
  localparam int SHOW_LIMIT  = 4;

  // FRAME KINDS of link_decoder
  localparam int KIND_SAMPLE  = 0;
  localparam int KIND_SAFE    = 1;
  localparam int KIND_CONTROL = 2;
  localparam int KIND_STRETCH = 3;
  localparam int KIND_ERROR   = 4;

  // EXPECTED EVENTS, one spare bit per line marks lines the file did not fill
  logic [384:0] lines [MAX_EVENTS * EVENT_LINES];
  int           event_count;

  // SECOND EXPECTATION
  // Where an event may play either of two configurations, a scenario loads the second set of
  // windows. A window then passes when it matches either set in full, and window_match keeps
  // which one it matched.
  logic [384:0] second_lines [MAX_EVENTS * EVENT_LINES];
  bit           second_loaded;
  int           window_match [4][MAX_EVENTS];   // -1 none, 0 the first set, 1 the second

  // RESULTS
  int passed;
  int failed;
  int windows_checked  [4];
  int windows_cut      [4];
  int silent_checked   [4];
  int controls_checked [4];
  int resends          [4];
  int skipped_events   [4];
  int beyond_vectors   [4];
  int last_event       [4];   // event number of the last control frame, -1 before any
  int safe_frames      [4];   // while forced safe
  int channel_windows  [32];  // windows matched in full with a non-zero sample, by channel 8X + c
  bit allow_skip;             // a reset may abort a window; its event is then not repeated

  // PER-CONNECTOR STATE
  bit     armed          [4];  // control frame seen, its window not yet run
  bit     cut            [4];  // window cut short, its remaining frames are not compared
  bit     window_seen    [4];
  bit     idle_reported  [4];  // one failure per gap for data outside a window
  bit     in_window      [4];
  longint window_start   [4];
  int     window_frame   [4];
  int     window_errors  [4];
  int     second_errors  [4];
  int     frames_shown   [4];
  bit     channel_differs [4][8];
  bit     second_differs  [4][8];
  bit     channel_active  [4][8];
  real    window_start_ns [4];   // pin time of the first sample frame
  real    window_end_ns   [4];   // pin time at which the last sample frame ended
  longint control_index  [4];
  int     trigger_before [4];  // decoder trigger count at the control frame
  longint first_trigger  [4];  // capture cycle of the first trigger after it, -1 before one

  // DECODERS
  for (genvar x = 0; x < 4; x++) begin : g_link
    link_decoder #(.CONNECTOR(x), .QUARTER_NS(QUARTER_NS)) u_decoder (
      .fe_clk(fe_clk[x]), .fe_strobe(fe_strobe[x]), .fe_data(fe_data[x]), .trigger
    );

    int seen = 0;
    always @(u_decoder.report_count) if (u_decoder.report_count == seen + 1) begin
      seen++;
      take(x, u_decoder.report_kind, u_decoder.report_bits, u_decoder.report_enable,
           u_decoder.report_index, u_decoder.trigger_index, u_decoder.trigger_count,
           u_decoder.report_reason, u_decoder.report_time);
    end
  end

  initial begin
    passed      = 0;
    failed      = 0;
    event_count = 0;
    allow_skip  = 1'b0;
    second_loaded = 1'b0;
    clear_matches();
    for (int x = 0; x < 4; x++) begin
      windows_checked[x]  = 0;
      windows_cut[x]      = 0;
      silent_checked[x]   = 0;
      controls_checked[x] = 0;
      resends[x]          = 0;
      skipped_events[x]   = 0;
      beyond_vectors[x]   = 0;
      last_event[x]       = -1;
      safe_frames[x]      = 0;
      cut[x]              = 1'b0;
      window_seen[x]      = 1'b0;
      armed[x]            = 1'b0;
      in_window[x]        = 1'b0;
      window_start_ns[x]  = -1.0;
      window_end_ns[x]    = -1.0;
    end
    foreach (channel_windows[c]) channel_windows[c] = 0;
  end

  // Returns the number of events read, 0 when a file is short.
  task automatic load(input string path, input int events, output int loaded);
    loaded = 0;
    if (events < 1 || events > MAX_EVENTS) begin
      $display("checker: %0d events is outside 1 to %0d", events, MAX_EVENTS);
      return;
    end
    for (int i = 0; i < events * EVENT_LINES; i++) lines[i] = {1'b1, 384'h0};
    $readmemh(path, lines, 0, events * EVENT_LINES - 1);
    for (int i = 0; i < events * EVENT_LINES; i++)
      if (lines[i][384]) begin
        $display("checker: %s ends at line %0d of %0d", path, i, events * EVENT_LINES);
        return;
      end
    event_count = events;
    loaded      = events;
  endtask

  // The second set, with the same number of events as the first.
  task automatic load_second(input string path, output int loaded);
    loaded = 0;
    for (int i = 0; i < event_count * EVENT_LINES; i++) second_lines[i] = {1'b1, 384'h0};
    $readmemh(path, second_lines, 0, event_count * EVENT_LINES - 1);
    for (int i = 0; i < event_count * EVENT_LINES; i++)
      if (second_lines[i][384]) begin
        $display("checker: %s ends at line %0d of %0d", path, i, event_count * EVENT_LINES);
        return;
      end
    second_loaded = event_count > 0;
    loaded        = event_count;
  endtask

  function automatic void clear_matches();
    for (int x = 0; x < 4; x++)
      for (int e = 0; e < MAX_EVENTS; e++) window_match[x][e] = -1;
  endfunction

  function automatic string name(input int x);
    return $sformatf("%c", 8'd65 + x[7:0]);
  endfunction

  function automatic void fail(input int x, input string what);
    failed++;
    $display("[%0t] FAIL connector %s: %s", $time, name(x), what);
  endfunction

  function automatic bit silent(input int number);
    return lines[number * EVENT_LINES][0];
  endfunction

  function automatic logic [95:0] payload(input int number, input int x);
    return lines[number * EVENT_LINES + 1 + x][95:0];
  endfunction

  function automatic logic [95:0] samples(input int number, input int x, input int n);
    return lines[number * EVENT_LINES + 5 + n][96 * x +: 96];
  endfunction

  function automatic logic [95:0] second_samples(input int number, input int x, input int n);
    return second_lines[number * EVENT_LINES + 5 + n][96 * x +: 96];
  endfunction

  function automatic bit trigger_seen(input int x, input longint capture);
    case (x)
      0:       return g_link[0].u_decoder.trigger_at(capture);
      1:       return g_link[1].u_decoder.trigger_at(capture);
      2:       return g_link[2].u_decoder.trigger_at(capture);
      default: return g_link[3].u_decoder.trigger_at(capture);
    endcase
  endfunction

  // CHANNELS
  // Sample c of a frame is bits 12c+11:12c. A channel counts a window when every sample of
  // it matched in place and one of them was not zero, so a shift of its samples can't pass.
  function automatic void compare_channels(input int x, input logic [95:0] bits, input logic [95:0] expected);
    for (int c = 0; c < 8; c++) begin
      if (bits[12 * c +: 12] !== expected[12 * c +: 12]) channel_differs[x][c] = 1'b1;
      if (expected[12 * c +: 12] != 0) channel_active[x][c] = 1'b1;
    end
  endfunction

  // Counts a frame against the second set and returns whether it differs from it as well.
  function automatic bit differs_from_second(input int x, input logic [95:0] bits, input bit enable,
                                             input int number, input int n);
    logic [95:0] expected;
    if (!second_loaded) return 1'b1;
    expected = second_samples(number, x, n);
    for (int c = 0; c < 8; c++) if (bits[12 * c +: 12] !== expected[12 * c +: 12]) second_differs[x][c] = 1'b1;
    if (!enable || bits !== expected) begin
      second_errors[x]++;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // WINDOW CLOSE
  function automatic void close_window(input int x, input bit cut_short);
    int number = last_event[x];
    in_window[x] = 1'b0;
    armed[x]     = 1'b0;
    if (cut_short) begin
      cut[x] = 1'b1;
      windows_cut[x]++;
      $display("[%0t] connector %s: window of event %0d cut at frame %0d", $time, name(x), number,
               window_frame[x]);
    end else if (window_errors[x] == 0) begin
      passed++;
      windows_checked[x]++;
      if (number < MAX_EVENTS) window_match[x][number] = 0;
      for (int c = 0; c < 8; c++) if (!channel_differs[x][c] && channel_active[x][c]) channel_windows[8 * x + c]++;
    end else if (second_loaded && second_errors[x] == 0) begin
      passed++;
      windows_checked[x]++;
      if (number < MAX_EVENTS) window_match[x][number] = 1;
      for (int c = 0; c < 8; c++) if (!second_differs[x][c] && channel_active[x][c]) channel_windows[8 * x + c]++;
    end else if (second_loaded) begin
      fail(x, $sformatf("window of event %0d, %0d frames differ from the first set and %0d from the second",
                        number, window_errors[x], second_errors[x]));
    end else begin
      fail(x, $sformatf("window of event %0d, %0d frames differ", number, window_errors[x]));
    end
  endfunction

  // CONTROL FRAME
  function automatic void take_control(input int x, input logic [95:0] bits, input longint index,
                                       input int triggers, input longint trigger_index);
    int number = bits[47:16];

    if (in_window[x]) begin
      if (transition) close_window(x, 1'b1);
      else begin
        fail(x, $sformatf("control frame inside the window of event %0d", last_event[x]));
        in_window[x] = 1'b0;
      end
    end
    if (must_be_safe) fail(x, "control frame while the outputs are forced safe");

    // the previous event, if silent, ran its window since its control frame
    if (armed[x] && number != last_event[x] && last_event[x] >= 0 && last_event[x] < event_count &&
        silent(last_event[x])) begin
      if (first_trigger[x] < 0)
        fail(x, $sformatf("silent event %0d passed without a trigger", last_event[x]));
      else if (index - first_trigger[x] < T_LAT + 2 * WINDOW)
        fail(x, $sformatf("control frame of event %0d %0d cycles after the silent event's trigger",
                          number, index - first_trigger[x]));
      else begin
        passed++;
        silent_checked[x]++;
      end
    end

    // a fired event that is not silent must have shown its window
    if (armed[x] && number != last_event[x] && last_event[x] >= 0 && last_event[x] < event_count &&
        !silent(last_event[x]) && !window_seen[x] && !allow_skip)
      fail(x, $sformatf("event %0d has no window before event %0d", last_event[x], number));

    // order: the same event again, the next one, or a jump after an aborted window
    if (number == last_event[x]) resends[x]++;
    else if (number != last_event[x] + 1) begin
      if (allow_skip && number > last_event[x]) skipped_events[x] += number - last_event[x] - 1;
      else fail(x, $sformatf("event %0d follows event %0d", number, last_event[x]));
    end

    if (number != last_event[x]) window_seen[x] = 1'b0;
    last_event[x]     = number;
    armed[x]          = 1'b1;
    cut[x]            = 1'b0;
    control_index[x]  = index;
    trigger_before[x] = triggers;
    first_trigger[x]  = -1;
    idle_reported[x]  = 1'b0;

    if (number >= event_count || number < 0) begin
      beyond_vectors[x]++;
      return;
    end
    if (bits !== payload(number, x))
      fail(x, $sformatf("event %0d payload %h, expected %h", number, bits, payload(number, x)));
    else begin
      passed++;
      controls_checked[x]++;
    end
  endfunction

  // SAMPLE OR SAFE FRAME
  function automatic void take_samples(input int x, input int kind, input logic [95:0] bits,
                                       input bit enable, input longint index,
                                       input longint trigger_index, input int triggers, input real time_ns);
    int number = last_event[x];

    if (must_be_safe && kind != KIND_SAFE && !transition)
      fail(x, $sformatf("frame %h enable %0d while the outputs are forced safe", bits, enable));
    if (must_be_safe && kind == KIND_SAFE) safe_frames[x]++;

    if (in_window[x]) begin
      int n = window_frame[x];
      bit differs_second;
      if (index != window_start[x] + 2 * n) begin
        if (transition || must_be_safe) close_window(x, 1'b1);
        else begin
          fail(x, $sformatf("window frame %0d of event %0d at cycle %0d, expected %0d", n, number,
                            index, window_start[x] + 2 * n));
          in_window[x] = 1'b0;
        end
        return;
      end
      if (n == WINDOW) begin
        if (enable) begin
          window_errors[x]++;
          second_errors[x]++;
        end
        window_end_ns[x] = time_ns;
        close_window(x, 1'b0);
        return;
      end
      compare_channels(x, bits, samples(number, x, n));
      differs_second = differs_from_second(x, bits, enable, number, n);
      if (!enable || bits !== samples(number, x, n)) begin
        if (transition || must_be_safe) begin
          close_window(x, 1'b1);
          return;
        end
        if (frames_shown[x] < SHOW_LIMIT && differs_second) begin
          $display("[%0t] connector %s event %0d sample %0d: enable %0d %h, expected %h", $time,
                   name(x), number, n, enable, bits, samples(number, x, n));
          frames_shown[x]++;
        end
        window_errors[x]++;
      end
      window_frame[x]++;
      return;
    end

    if (!enable) begin
      if (bits != 0 && !transition && !idle_reported[x]) begin
        fail(x, $sformatf("disabled frame with data %h outside a window, after event %0d", bits, number));
        idle_reported[x] = 1'b1;
      end
      return;
    end

    // first enabled frame: the window of the armed event starts here
    if (cut[x]) return;
    if (!armed[x]) begin
      if (!transition) fail(x, "enabled frame without a control frame before it");
      return;
    end
    if (number >= event_count) return;
    if (silent(number)) begin
      fail(x, $sformatf("enabled frame in silent event %0d", number));
      cut[x] = 1'b1;
      return;
    end
    // a later trigger may fall in the T_LAT gap, so any of the recent captures can be the one
    if (triggers == trigger_before[x] || !trigger_seen(x, index - T_LAT)) begin
      fail(x, $sformatf("window of event %0d starts %0d cycles after the last trigger capture, expected %0d",
                        number, index - trigger_index, T_LAT));
    end
    in_window[x]     = 1'b1;
    window_seen[x]   = 1'b1;
    window_start[x]  = index;
    window_frame[x]  = 1;
    window_errors[x] = 0;
    second_errors[x] = 0;
    frames_shown[x]  = 0;
    window_start_ns[x] = time_ns;
    for (int c = 0; c < 8; c++) begin
      channel_differs[x][c] = 1'b0;
      second_differs[x][c]  = 1'b0;
      channel_active[x][c]  = 1'b0;
    end
    compare_channels(x, bits, samples(number, x, 0));
    if (bits !== samples(number, x, 0)) begin
      if (differs_from_second(x, bits, enable, number, 0)) begin
        $display("[%0t] connector %s event %0d sample 0: %h, expected %h", $time, name(x), number,
                 bits, samples(number, x, 0));
        frames_shown[x]++;
      end
      window_errors[x]++;
    end else begin
      void'(differs_from_second(x, bits, enable, number, 0));
    end
  endfunction

  function automatic void take(input int x, input int kind, input logic [95:0] bits,
                               input bit enable, input longint index, input longint trigger_index,
                               input int triggers, input string reason, input real time_ns);
    // triggers come tens of microseconds apart, so the next report still sees this capture
    if (armed[x] && first_trigger[x] < 0 && triggers > trigger_before[x]) first_trigger[x] = trigger_index;
    case (kind)
      KIND_ERROR: begin
        if (!transition) fail(x, $sformatf("link error: %s", reason));
        if (in_window[x]) close_window(x, 1'b1);
      end
      KIND_STRETCH: begin
        if (in_window[x]) begin
          if (transition || must_be_safe) close_window(x, 1'b1);
          else begin
            fail(x, $sformatf("stretch inside the window of event %0d", last_event[x]));
            in_window[x] = 1'b0;
          end
        end
      end
      KIND_CONTROL: take_control(x, bits, index, triggers, trigger_index);
      default:      take_samples(x, kind, bits, enable, index, trigger_index, triggers, time_ns);
    endcase
  endfunction

  // Events whose windows were compared in full on every connector.
  function automatic int complete_windows();
    int least = windows_checked[0];
    for (int x = 1; x < 4; x++) if (windows_checked[x] < least) least = windows_checked[x];
    return least;
  endfunction

  function automatic int complete_silent();
    int least = silent_checked[0];
    for (int x = 1; x < 4; x++) if (silent_checked[x] < least) least = silent_checked[x];
    return least;
  endfunction

  // Channels that have matched fewer than `least` windows.
  function automatic int channels_below(input int least);
    int count = 0;
    foreach (channel_windows[c]) if (channel_windows[c] < least) count++;
    return count;
  endfunction

  function automatic void summary();
    string line = "windows by channel:";
    foreach (channel_windows[c]) line = {line, $sformatf(" %0d", channel_windows[c])};
    $display("%s", line);
    for (int x = 0; x < 4; x++)
      $display("connector %s: %0d control frames, %0d windows, %0d silent, %0d cut, %0d resends, %0d skipped, %0d beyond the vectors, %0d CRC and %0d framing errors",
               name(x), controls_checked[x], windows_checked[x], silent_checked[x], windows_cut[x],
               resends[x], skipped_events[x], beyond_vectors[x],
               x == 0 ? g_link[0].u_decoder.crc_errors : x == 1 ? g_link[1].u_decoder.crc_errors :
               x == 2 ? g_link[2].u_decoder.crc_errors : g_link[3].u_decoder.crc_errors,
               x == 0 ? g_link[0].u_decoder.framing_errors : x == 1 ? g_link[1].u_decoder.framing_errors :
               x == 2 ? g_link[2].u_decoder.framing_errors : g_link[3].u_decoder.framing_errors);
  endfunction

endmodule
