// Checked verdict from the search rules

// The cases and this model use the design's default width
localparam int MODEL_LANES = 32;
localparam int MODEL_PASSES = 45;

logic [1:0]  model_class [0:WINDOW_PIXELS-1];
int          model_score [0:MODEL_PASSES-1][0:MODEL_LANES-1];
int          model_polarity_sum [0:3];
int          model_best_pass;
int          model_best_lane;

// Score of one point on the pixel at (x, y)
function automatic int model_point_score(int x, int y, logic [5:0] expected, int weight);
  logic [5:0] difference;
  int distance;
  int level;
  int shift;
  if (x < 0 || x > 191 || y < 0 || y > 127)
    return 0;
  level = int'(model_class[192 * y + x]);
  if (level == 0)
    return 0;
  difference = window_pixel[192 * y + x][13:8] - expected;
  distance = difference <= 6'd32 ? int'(difference) : 64 - int'(difference);
  if (distance >= 3)
    return 0;
  shift = (distance <= 1 ? 0 : 1) + (level >= 2 ? 0 : 1);
  return weight >> shift;
endfunction

function automatic int point_dx(logic [31:0] word);
  return int'($signed(word[7:0]));
endfunction

function automatic int point_dy(logic [31:0] word);
  return int'($signed(word[15:8]));
endfunction

// Verdict of the window in window_pixel against the tables in case_table, sequence number 0
function automatic logic [63:0] model_verdict(logic [31:0] thresholds, logic [31:0] accept, logic [31:0] polarity);
  logic [3:0] coarse;
  logic [3:0] rotation;
  logic [31:0] word;
  logic [63:0] verdict;
  int magnitude;
  int sum;
  int best;
  int runner;
  int best_row;
  int best_x;
  int dx;
  int dy;
  int turned_x;
  int turned_y;
  int hypothesis;
  int margin;
  bit ambiguous;

  // Classify the pixels
  for (int i = 0; i < WINDOW_PIXELS; i++) begin
    magnitude = int'(window_pixel[i][7:0]);
    model_class[i] = 2'(int'(magnitude >= int'(thresholds[7:0])) + int'(magnitude >= int'(thresholds[15:8])) +
                        int'(magnitude >= int'(thresholds[23:16])));
  end
  coarse = coarse_rotation(thresholds);

  // Score every candidate
  for (int p = 0; p < MODEL_PASSES; p++) begin
    rotation = coarse + 4'(p / 9) - 4'd2;
    for (int i = 0; i < MODEL_LANES; i++)
      model_score[p][i] = 0;
    for (int k = 0; k < 128; k++) begin
      word = case_table[128 * int'(rotation) + k];
      for (int i = 0; i < MODEL_LANES; i++)
        model_score[p][i] += model_point_score(96 + point_dx(word) + i - MODEL_LANES / 2,
                                               64 + point_dy(word) + p % 9 - 4, word[21:16], int'(word[26:22]));
    end
  end

  // Best candidate, the first in search order at the highest score
  model_best_pass = 0;
  model_best_lane = 0;
  best = model_score[0][0];
  for (int p = 0; p < MODEL_PASSES; p++)
    for (int i = 0; i < MODEL_LANES; i++)
      if (model_score[p][i] > best) begin
        best = model_score[p][i];
        model_best_pass = p;
        model_best_lane = i;
      end

  // Runner-up outside the best candidate's neighbourhood
  runner = 0;
  for (int p = 0; p < MODEL_PASSES; p++)
    for (int i = 0; i < MODEL_LANES; i++)
      if (p / 9 != model_best_pass / 9 || p % 9 - model_best_pass % 9 > 1 || model_best_pass % 9 - p % 9 > 1 ||
          i - model_best_lane > 2 || model_best_lane - i > 2)
        if (model_score[p][i] > runner)
          runner = model_score[p][i];

  // Feature sums at the four quarter turns
  rotation = coarse + 4'(model_best_pass / 9) - 4'd2;
  best_row = model_best_pass % 9 - 4;
  best_x = model_best_lane - MODEL_LANES / 2;
  for (int q = 0; q < 4; q++) begin
    model_polarity_sum[q] = 0;
    for (int k = 0; k < 32; k++) begin
      word = case_table[2048 + 32 * int'(rotation) + k];
      dx = point_dx(word);
      dy = point_dy(word);
      case (q)
        0: begin turned_x = dx; turned_y = dy; end
        1: begin turned_x = -dy; turned_y = dx; end
        2: begin turned_x = -dx; turned_y = -dy; end
        default: begin turned_x = dy; turned_y = -dx; end
      endcase
      model_polarity_sum[q] += model_point_score(96 + best_x + turned_x, 64 + best_row + turned_y,
                                                 word[21:16] + 6'(16 * q), int'(word[26:22]));
    end
  end
  hypothesis = 0;
  for (int q = 1; q < 4; q++)
    if (model_polarity_sum[q] > model_polarity_sum[hypothesis])
      hypothesis = q;
  margin = model_polarity_sum[hypothesis];
  sum = 0;
  for (int q = 0; q < 4; q++)
    if (q != hypothesis && model_polarity_sum[q] > sum)
      sum = model_polarity_sum[q];
  margin -= sum;

  // Judge and pack
  ambiguous = margin < int'(polarity[9:0]);
  verdict = 64'h0;
  verdict[0] = 1'b1;
  verdict[1] = best >= int'(accept[11:0]) && best - runner >= int'(accept[27:16]) && !ambiguous;
  verdict[3] = ambiguous;
  verdict[7:4] = coarse;
  verdict[11:8] = rotation;
  verdict[13:12] = 2'(hypothesis);
  verdict[19:14] = 6'(best_x);
  verdict[23:20] = 4'(best_row);
  verdict[35:24] = 12'(best);
  verdict[47:36] = 12'(runner);
  verdict[55:48] = margin > 255 ? 8'd255 : 8'(margin);
  return verdict;
endfunction
