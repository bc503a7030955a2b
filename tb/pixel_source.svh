// Pixel sender and verdict checks

// Framing errors that a window can carry
localparam int FRAME_GOOD = 0;
localparam int FRAME_NO_WINDOW_START = 1;
localparam int FRAME_START_INSIDE = 2;
localparam int FRAME_NO_LINE_START = 3;
localparam int FRAME_EXTRA_LINE_START = 4;
localparam int FRAME_NO_LINE_END = 5;
localparam int FRAME_EXTRA_LINE_END = 6;
localparam int FRAME_LONG_LINE = 7;
localparam int FRAME_EXTRA_LINE = 8;
localparam int FRAME_NO_WINDOW_END = 9;
localparam int FRAME_EARLY_END = 10;
localparam int FRAME_PAIR = 11;  // two beats, the second an end mark

localparam logic [63:0] VERDICT_ERROR = 64'h4;
localparam int PENDING_LIMIT = 4;
localparam int SCOREBOARD_SIZE = 64;

// Pixels of the next window, magnitude in [7:0] and direction in [13:8]
logic [13:0] window_pixel [0:WINDOW_PIXELS-1];

// Plan of the next window
string       plan_name;
int          plan_frame;
int          plan_error_line;
int          plan_error_beat;
int          plan_idle_percent;
logic [63:0] plan_value;
logic [63:0] plan_alternative;
bit          plan_has_alternative;

// What the last send did
longint      sent_first_edge;
int          windows_started;
longint      sent_end_edge;
realtime     sent_end_ns;
int          sent_end_slot;
bit          sent_answered;
bit          sent_error;
bit          sent_aborted;

// Pending verdicts, in end-mark order
longint      board_due [0:SCOREBOARD_SIZE-1];
longint      board_end [0:SCOREBOARD_SIZE-1];
logic [63:0] board_value [0:SCOREBOARD_SIZE-1];
logic [63:0] board_alternative [0:SCOREBOARD_SIZE-1];
bit          board_has_alternative [0:SCOREBOARD_SIZE-1];
string       board_name [0:SCOREBOARD_SIZE-1];
int          board_head;
int          board_tail;

// Verdict history
int          verdict_sequence;
int          verdicts_seen;
longint      last_verdict_edge;
realtime     last_verdict_ns;
logic [63:0] last_verdict;
bit          verdict_held;
longint      last_latency;
bit          overrun_expected;
bit          pixel_abort;
bit          end_marks_quiet;
longint      pixel_accept_edge;

function automatic int pending_verdicts();
  return board_tail - board_head;
endfunction

function automatic string verdict_text(logic [63:0] v);
  return $sformatf("0x%016h (checked %0d accept %0d error %0d ambiguous %0d coarse %0d rotation %0d polarity %0d x %0d y %0d best %0d runner %0d margin %0d sequence %0d)",
                   v, v[0], v[1], v[2], v[3], v[7:4], v[11:8], v[13:12], $signed(v[19:14]), $signed(v[23:20]),
                   v[35:24], v[47:36], v[55:48], v[63:56]);
endfunction

function automatic logic [63:0] unchecked_verdict(logic [3:0] coarse);
  return {56'h0, coarse, 4'h0};
endfunction

// Coarse rotation of the window in window_pixel under a MAG_THRESH value
function automatic logic [3:0] coarse_rotation(logic [31:0] thresholds);
  int histogram [0:63];
  int folded;
  int best;
  int best_bin;
  int level;
  logic [7:0] magnitude;
  for (int d = 0; d < 64; d++)
    histogram[d] = 0;
  for (int i = 0; i < WINDOW_PIXELS; i++) begin
    magnitude = window_pixel[i][7:0];
    level = int'(magnitude >= thresholds[7:0]) + int'(magnitude >= thresholds[15:8]) +
            int'(magnitude >= thresholds[23:16]);
    if (level > 0)
      histogram[window_pixel[i][13:8]]++;
  end
  best = -1;
  best_bin = 0;
  for (int k = 0; k < 16; k++) begin
    folded = histogram[k] + histogram[k + 16] + histogram[k + 32] + histogram[k + 48];
    if (folded > best) begin
      best = folded;
      best_bin = k;
    end
  end
  return 4'(best_bin);
endfunction

// Fill the window with random gradients around one dominant edge direction
function automatic void make_random_window(int direction);
  logic [7:0] magnitude;
  logic [5:0] angle;
  for (int i = 0; i < WINDOW_PIXELS; i++) begin
    if (random_below(8) == 0) begin
      angle = 6'(direction + 16 * random_below(4) + random_below(3) - 1);
      magnitude = 8'(128 + random_below(128));
    end else begin
      angle = 6'(random_word());
      magnitude = random_below(3) == 0 ? 8'(random_word()) : 8'(random_below(16));
    end
    window_pixel[i] = {angle, magnitude};
  end
endfunction

// Fill the window with strong edges at one direction and weaker, more numerous ones at another
function automatic void make_two_level_window(int strong_direction, int weak_direction);
  for (int i = 0; i < WINDOW_PIXELS; i++) begin
    case (random_below(10))
      0:       window_pixel[i] = {6'(strong_direction + 16 * random_below(4)), 8'hFF};
      1, 2, 3: window_pixel[i] = {6'(weak_direction + 16 * random_below(4)), 8'h80};
      default: window_pixel[i] = {6'(random_word()), 8'h00};
    endcase
  end
endfunction

function automatic void plan_window(string name, logic [63:0] value);
  plan_name = name;
  plan_frame = FRAME_GOOD;
  plan_error_line = 0;
  plan_error_beat = 0;
  plan_idle_percent = 0;
  plan_value = value;
  plan_alternative = value;
  plan_has_alternative = 1'b0;
endfunction

function automatic void plan_either(logic [63:0] alternative);
  plan_alternative = alternative;
  plan_has_alternative = 1'b1;
endfunction

// Pixel domain is out of reset and takes beats at this edge
function automatic bit pixel_takes(longint edge_number);
  return rst_pix_n && edge_number >= pixel_accept_edge;
endfunction

// Record an end mark sampled at this edge
function automatic void record_end_mark(longint edge_number, realtime edge_ns, bit in_error);
  int slot;
  sent_end_edge = edge_number;
  sent_end_ns = edge_ns;
  if (pending_verdicts() >= PENDING_LIMIT) begin
    overrun_expected = 1'b1;
    sent_answered = 1'b0;
    if (!end_marks_quiet)
      note($sformatf("end mark of %s at edge %0d left unanswered, four verdicts pending", plan_name, edge_number));
    return;
  end
  slot = board_tail % SCOREBOARD_SIZE;
  board_due[slot] = edge_number + VERDICT_LATENCY;
  board_end[slot] = edge_number;
  board_name[slot] = plan_name;
  if (in_error) begin
    board_value[slot] = VERDICT_ERROR;
    board_has_alternative[slot] = 1'b0;
  end else begin
    board_value[slot] = plan_value;
    board_alternative[slot] = plan_alternative;
    board_has_alternative[slot] = plan_has_alternative;
    if (plan_value[0] || (plan_has_alternative && plan_alternative[0])) begin
      check_start_ns.push_back(edge_ns);
      check_end_ns.push_back(edge_ns + real'(VERDICT_LATENCY) * pix_period_ns);
      check_sure.push_back(plan_value[0] && (!plan_has_alternative || plan_alternative[0]));
    end
  end
  sent_end_slot = board_tail;
  sent_answered = 1'b1;
  board_tail++;
endfunction

// Change what a pending verdict must carry
function automatic void expect_verdict(int slot_number, logic [63:0] value, bit has_alternative, logic [63:0] alternative);
  int slot;
  if (slot_number < board_head || slot_number >= board_tail) begin
    fail($sformatf("bench: verdict %0d is no longer pending", slot_number));
    return;
  end
  slot = slot_number % SCOREBOARD_SIZE;
  board_value[slot] = value;
  board_alternative[slot] = alternative;
  board_has_alternative[slot] = has_alternative;
endfunction

// Drive idle cycles with random marks, which only beats may carry
task automatic pixel_idle(int cycles);
  repeat (cycles) begin
    @(negedge clk_pix);
    pix_valid = 1'b0;
    pix_mag = 16'(random_word());
    pix_dir = 12'(random_word());
    {pix_line_start, pix_line_end, pix_window_start, pix_window_end} = 4'(random_word());
  end
endtask

bit beat_in_error;

// Drive one beat in the next cycle; returns 1 if the window ended or the sender was stopped
task automatic drive_beat(int pixel_index, bit line_start, bit line_end, bit window_start, bit window_end,
                          output bit stop);
  longint edge_number;
  logic [13:0] first;
  logic [13:0] second;
  stop = 1'b0;
  if (plan_idle_percent > 0)
    while (random_below(100) < plan_idle_percent)
      pixel_idle(1 + random_below(3));
  @(negedge clk_pix);
  if (pixel_abort) begin
    pix_valid = 1'b0;
    sent_aborted = 1'b1;
    stop = 1'b1;
    return;
  end
  if (pixel_index >= 0 && pixel_index + 1 < WINDOW_PIXELS) begin
    first = window_pixel[pixel_index];
    second = window_pixel[pixel_index + 1];
  end else begin
    first = 14'(random_word());
    second = 14'(random_word());
  end
  pix_valid = 1'b1;
  pix_mag = {second[7:0], first[7:0]};
  pix_dir = {second[13:8], first[13:8]};
  pix_line_start = line_start;
  pix_line_end = line_end;
  pix_window_start = window_start;
  pix_window_end = window_end;
  edge_number = pix_cycle + 1;
  if (!pixel_takes(edge_number))
    return;
  if (pending_verdicts() > 0 && board_due[board_head % SCOREBOARD_SIZE] >= edge_number)
    beat_in_error = 1'b1;
  if (sent_first_edge < 0) begin
    sent_first_edge = edge_number;
    windows_started++;
  end
  if (window_end) begin
    record_end_mark(edge_number, $realtime + pix_period_ns / 2.0, beat_in_error);
    sent_error = beat_in_error;
    stop = 1'b1;
  end
endtask

// Send the planned window, starting at the next cycle
task automatic send_window();
  int lines;
  int beats;
  bit stop;
  bit line_start;
  bit line_end;
  bit window_start;
  bit window_end;
  sent_first_edge = -1;
  sent_end_edge = -1;
  sent_answered = 1'b0;
  sent_error = 1'b0;
  sent_aborted = 1'b0;
  beat_in_error = plan_frame != FRAME_GOOD;
  pixel_abort = 1'b0;

  // Open a window, abandon it a few lines in, and start the planned window inside it
  if (plan_frame == FRAME_START_INSIDE) begin
    for (int y = 0; y < plan_error_line; y++)
      for (int b = 0; b < WINDOW_BEATS; b++) begin
        drive_beat(y * 192 + 2 * b, b == 0, b == WINDOW_BEATS - 1, y == 0 && b == 0, 1'b0, stop);
        if (stop) begin
          pixel_idle(1);
          return;
        end
      end
    sent_first_edge = -1;
  end
  if (plan_frame == FRAME_PAIR) begin
    drive_beat(0, 1'b0, 1'b0, 1'b0, 1'b0, stop);
    if (!stop)
      drive_beat(2, 1'b0, 1'b0, 1'b0, 1'b1, stop);
    pixel_idle(1);
    return;
  end

  lines = plan_frame == FRAME_EXTRA_LINE ? WINDOW_LINES + 1 : WINDOW_LINES;
  for (int y = 0; y < lines; y++) begin
    beats = plan_frame == FRAME_LONG_LINE && y == plan_error_line ? WINDOW_BEATS + 1 : WINDOW_BEATS;
    for (int b = 0; b < beats; b++) begin
      line_start = b == 0;
      line_end = b == beats - 1;
      window_start = y == 0 && b == 0;
      window_end = y == lines - 1 && b == beats - 1;
      case (plan_frame)
        FRAME_NO_WINDOW_START: window_start = 1'b0;
        FRAME_START_INSIDE:    ;
        FRAME_NO_LINE_START:   if (y == plan_error_line && b == 0) line_start = 1'b0;
        FRAME_EXTRA_LINE_START: if (y == plan_error_line && b == plan_error_beat) line_start = 1'b1;
        FRAME_NO_LINE_END:     if (y == plan_error_line && b == beats - 1) line_end = 1'b0;
        FRAME_EXTRA_LINE_END:  if (y == plan_error_line && b == plan_error_beat) line_end = 1'b1;
        FRAME_NO_WINDOW_END:   window_end = 1'b0;
        FRAME_EARLY_END:       if (y == plan_error_line && b == plan_error_beat) window_end = 1'b1;
        default:               ;
      endcase
      drive_beat(y * 192 + 2 * b, line_start, line_end, window_start, window_end, stop);
      if (stop) begin
        pixel_idle(1);
        return;
      end
    end
  end

  // Close a window that lacked its end mark with a short extra line
  if (plan_frame == FRAME_NO_WINDOW_END) begin
    drive_beat(-1, 1'b1, 1'b0, 1'b0, 1'b0, stop);
    if (!stop)
      drive_beat(-1, 1'b0, 1'b1, 1'b0, 1'b1, stop);
  end
  pixel_idle(1);
endtask

// Wait until a given number of windows has started, then some more cycles
task automatic wait_window_start(int count, int cycles);
  while (windows_started < count)
    @(negedge clk_pix);
  wait_pix_edge(sent_first_edge + longint'(cycles));
endtask

// Wait until no verdict is pending
task automatic wait_verdicts_done();
  wait (board_head == board_tail);
endtask

// Check every verdict at its edge
initial begin
  int slot;
  bit matched;
  board_head = 0;
  board_tail = 0;
  verdict_sequence = 0;
  verdicts_seen = 0;
  verdict_held = 1'b0;
  overrun_expected = 1'b0;
  pixel_abort = 1'b0;
  end_marks_quiet = 1'b0;
  pixel_accept_edge = 0;
  last_verdict_edge = -1;
  windows_started = 0;
  last_latency = -1;
  pix_valid = 1'b0;
  pix_mag = 16'h0;
  pix_dir = 12'h0;
  pix_line_start = 1'b0;
  pix_line_end = 1'b0;
  pix_window_start = 1'b0;
  pix_window_end = 1'b0;
  forever begin
    @(posedge clk_pix);
    pix_cycle++;
    if (!monitors_on)
      continue;
    if (!rst_pix_n) begin
      if (vrd_valid)
        fail("vrd_valid during the pixel reset");
      continue;
    end
    slot = board_head % SCOREBOARD_SIZE;
    if (vrd_valid) begin
      if (pending_verdicts() == 0 || board_due[slot] != pix_cycle) begin
        if (pending_verdicts() == 0)
          fail($sformatf("vrd_valid with no verdict pending: %s", verdict_text(vrd_data)));
        else
          fail($sformatf("vrd_valid at edge %0d, but the next verdict (%s) is due at edge %0d: %s", pix_cycle,
                         board_name[slot], board_due[slot], verdict_text(vrd_data)));
      end else begin
        checks++;
        matched = vrd_data == (board_value[slot] | (64'(verdict_sequence % 256) << 56));
        if (!matched && board_has_alternative[slot])
          matched = vrd_data == (board_alternative[slot] | (64'(verdict_sequence % 256) << 56));
        if (!matched) begin
          fail($sformatf("verdict of %s: got %s", board_name[slot], verdict_text(vrd_data)));
          fail($sformatf("verdict of %s: expected %s%s", board_name[slot],
                         verdict_text(board_value[slot] | (64'(verdict_sequence % 256) << 56)),
                         board_has_alternative[slot] ? $sformatf(" or %s", verdict_text(board_alternative[slot] |
                                                                 (64'(verdict_sequence % 256) << 56))) : ""));
        end
        last_latency = pix_cycle - board_end[slot];
        board_head++;
      end
      verdict_sequence++;
      verdicts_seen++;
      last_verdict = vrd_data;
      last_verdict_edge = pix_cycle;
      last_verdict_ns = $realtime;
      verdict_held = 1'b1;
      $display("[%0.1f ns] %s: verdict %0d at edge %0d: %s", $realtime, test_name, verdicts_seen, pix_cycle,
               verdict_text(vrd_data));
    end else begin
      if (pending_verdicts() > 0 && board_due[slot] == pix_cycle) begin
        fail($sformatf("verdict of %s missing at edge %0d (end mark at edge %0d)", board_name[slot], pix_cycle,
                       board_end[slot]));
        board_head++;
      end
      if (verdict_held && vrd_data !== last_verdict)
        fail($sformatf("vrd_data changed between verdicts: %s", verdict_text(vrd_data)));
    end
  end
end

// Forget pending verdicts at a pixel reset, as the sender must
always @(negedge rst_pix_n) begin
  if (monitors_on) begin
    board_head = board_tail;
    verdict_sequence = 0;
    verdict_held = 1'b0;
    overrun_expected = 1'b0;
    pixel_abort = 1'b1;
    pixel_accept_edge = 64'h7FFF_FFFF_FFFF_FFFF;
  end
end

// Beats count from the third edge after rst_pix_n rises, the first after the pixel domain leaves reset
always @(posedge rst_pix_n)
  pixel_accept_edge = pix_cycle + 3;
