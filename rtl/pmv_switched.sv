// Switched domain

module pmv_switched #(
  parameter int LANES = 32
) (
  input  logic        clk_sw,
  input  logic        rst_sw_n,
  input  logic        win_wr_valid,
  input  logic [3:0]  win_wr_bank,
  input  logic [8:0]  win_wr_addr,
  input  logic        win_wr_high,
  input  logic [15:0] win_wr_data,
  input  logic        check_start,
  input  logic [3:0]  check_coarse,
  input  logic        mem_req,
  input  logic        mem_write,
  input  logic [11:0] mem_addr,
  input  logic [31:0] mem_wdata,
  output logic        mem_done,
  output logic [31:0] mem_rdata,
  output logic        result_valid,
  output logic [3:0]  result_rotation,
  output logic [5:0]  result_x_offset,
  output logic [3:0]  result_y_offset,
  output logic [11:0] result_best,
  output logic [11:0] result_runner_up,
  output logic [1:0]  result_polarity,
  output logic [9:0]  result_margin,
  output logic [12:0] result_search_cycles
);

  logic                   template_read;
  logic                   template_bank;
  logic [8:0]             template_address;
  logic                   feature_read;
  logic [8:0]             feature_address;
  logic [3:0][26:0]       edge_point;
  logic [26:0]            feature_point;

  logic [11:0]            bank_enable;
  logic [11:0][8:0]       bank_address;
  logic [11:0][31:0]      band;

  logic [8:0]             window_start;
  logic                   window_inside;
  logic [1:0]             window_offset;
  logic [3:0]             window_rotate;
  logic [5:0]             window_distance;
  logic [4:0]             window_weight;
  logic                   window_valid;
  logic                   window_first;
  logic                   window_last;
  logic                   window_polarity;
  logic [3:0]             window_tag;
  logic [3:0]             cycle_tag;
  logic [3:0]             first_rotation;

  logic [LANES-1:0][7:0]  lane_pixel;
  logic [4:0]             pixel_weight;
  logic                   pixel_valid;
  logic                   pixel_first;
  logic                   pixel_last;
  logic                   pixel_polarity;
  logic [3:0]             pixel_tag;

  logic [LANES-1:0][11:0] lane_sum;

  logic [3:0]             best_row;
  logic [4:0]             best_lane;

  // Store the tables and the window
  pmv_template_memory u_template (
    .clk              (clk_sw),
    .rst_n            (rst_sw_n),
    .template_read    (template_read),
    .template_bank    (template_bank),
    .template_address (template_address),
    .feature_read     (feature_read),
    .feature_address  (feature_address),
    .edge_point       (edge_point),
    .feature_point    (feature_point),
    .mem_req          (mem_req),
    .mem_write        (mem_write),
    .mem_addr         (mem_addr),
    .mem_wdata        (mem_wdata),
    .mem_done         (mem_done),
    .mem_rdata        (mem_rdata)
  );

  pmv_window_memory u_window (
    .clk           (clk_sw),
    .rst_n         (rst_sw_n),
    .write_valid   (win_wr_valid),
    .write_bank    (win_wr_bank),
    .write_address (win_wr_addr),
    .write_high    (win_wr_high),
    .write_data    (win_wr_data),
    .read_enable   (bank_enable),
    .read_address  (bank_address),
    .band          (band)
  );

  // Issue the points and compute the addresses
  pmv_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk              (clk_sw),
    .rst_n            (rst_sw_n),
    .check_start      (check_start),
    .check_coarse     (check_coarse),
    .best_rotation    (result_rotation),
    .best_row         (best_row),
    .best_lane        (best_lane),
    .template_read    (template_read),
    .template_bank    (template_bank),
    .template_address (template_address),
    .feature_read     (feature_read),
    .feature_address  (feature_address),
    .edge_point       (edge_point),
    .feature_point    (feature_point),
    .bank_enable      (bank_enable),
    .bank_address     (bank_address),
    .window_start     (window_start),
    .window_inside    (window_inside),
    .window_offset    (window_offset),
    .window_rotate    (window_rotate),
    .window_distance  (window_distance),
    .window_weight    (window_weight),
    .window_valid     (window_valid),
    .window_first     (window_first),
    .window_last      (window_last),
    .window_polarity  (window_polarity),
    .window_tag       (window_tag),
    .cycle_tag        (cycle_tag),
    .first_rotation   (first_rotation),
    .issued_points    (result_search_cycles)
  );

  // Align the band to the lanes
  pmv_shifter #(
    .LANES (LANES)
  ) u_shifter (
    .clk             (clk_sw),
    .rst_n           (rst_sw_n),
    .band            (band),
    .window_start    (window_start),
    .window_inside   (window_inside),
    .window_offset   (window_offset),
    .window_rotate   (window_rotate),
    .window_distance (window_distance),
    .window_weight   (window_weight),
    .window_valid    (window_valid),
    .window_first    (window_first),
    .window_last     (window_last),
    .window_polarity (window_polarity),
    .window_tag      (window_tag),
    .lane_pixel      (lane_pixel),
    .pixel_weight    (pixel_weight),
    .pixel_valid     (pixel_valid),
    .pixel_first     (pixel_first),
    .pixel_last      (pixel_last),
    .pixel_polarity  (pixel_polarity),
    .pixel_tag       (pixel_tag)
  );

  // Score and accumulate in the lanes
  for (genvar i = 0; i < LANES; i++) begin : lane
    pmv_lane u_lane (
      .clk           (clk_sw),
      .pixel         (lane_pixel[i]),
      .weight        (pixel_weight),
      .restart       (pixel_first),
      .sum           (lane_sum[i])
    );
  end

  // Check that every point reaches its accumulate 7 cycles after its read. The tags feed only this
  // assertion, so synthesis removes them. The check rests while the switched reset is asserted, and the
  // empty reset branch keeps the if-else form that the synthesis front end expects of this sensitivity list.
  always @(posedge clk_sw or negedge rst_sw_n) begin
    if (!rst_sw_n) begin
    end else begin
      read_to_accumulate : assert (!pixel_valid || cycle_tag - pixel_tag == 4'd7);
    end
  end

  // Reduce to the best candidate and runner-up
  pmv_reduction #(
    .LANES (LANES)
  ) u_reduction (
    .clk            (clk_sw),
    .rst_n          (rst_sw_n),
    .check_start    (check_start),
    .first_rotation (first_rotation),
    .pass_end       (pixel_last && !pixel_polarity),
    .lane_sum       (lane_sum),
    .best_rotation  (result_rotation),
    .best_row       (best_row),
    .best_lane      (best_lane),
    .best_score     (result_best),
    .runner_up      (result_runner_up),
    .best_x_offset  (result_x_offset),
    .best_y_offset  (result_y_offset)
  );

  // Resolve the polarity from the sums of lane 0
  pmv_polarity u_polarity (
    .clk          (clk_sw),
    .rst_n        (rst_sw_n),
    .check_start  (check_start),
    .score_valid  (pixel_polarity),
    .score_last   (pixel_last),
    .lane_sum     (lane_sum[0]),
    .polarity     (result_polarity),
    .margin       (result_margin),
    .result_valid (result_valid)
  );

endmodule
