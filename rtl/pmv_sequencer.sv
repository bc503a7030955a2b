// Sequencer and address stage

module pmv_sequencer #(
  parameter int LANES = 32
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 check_start,
  input  logic [3:0]           check_coarse,
  input  logic [3:0]           best_rotation,
  input  logic [3:0]           best_row,
  input  logic [4:0]           best_lane,
  output logic                 template_read,
  output logic                 template_bank,
  output logic [8:0]           template_address,
  output logic                 feature_read,
  output logic [8:0]           feature_address,
  input  logic [3:0][26:0]     edge_point,
  input  logic [26:0]          feature_point,
  output logic [11:0]          bank_enable,
  output logic [11:0][8:0]     bank_address,
  output logic [8:0]           window_start,
  output logic                 window_inside,
  output logic [1:0]           window_offset,
  output logic [3:0]           window_rotate,
  output logic [5:0]           window_distance,
  output logic [4:0]           window_weight,
  output logic                 window_valid,
  output logic                 window_first,
  output logic                 window_last,
  output logic                 window_polarity,
  output logic [3:0]           window_tag,
  output logic [3:0]           cycle_tag,
  output logic [3:0]           first_rotation,
  output logic [12:0]          issued_points
);

  // Band start of lane 0, banks read per point
  localparam logic [8:0] START_BASE = 9'(96 - LANES / 2);
  localparam int GROUPS = (LANES + 6) / 4;

  // Base row 64 + oy at row index 0, where oy is -4
  localparam logic [8:0] ROW_BASE = 9'd60;

  // Settle time of the best candidate after the last pass, set by the reduction's tree
  localparam logic [7:0] SETTLE_CYCLES = 8'd5;

  typedef enum logic [1:0] {
    IDLE,
    SEARCH,
    SETTLE,
    POLARITY
  } phase_t;

  phase_t      phase;
  logic [7:0]  cycle;
  logic [2:0]  pass_step;
  logic [3:0]  pass_row;
  logic [3:0]  pass_rotation;
  logic        search_issue;
  logic        polarity_issue;
  logic        last_pass;

  logic        read_valid;
  logic        read_first;
  logic        read_last;
  logic        read_polarity;
  logic [1:0]  read_turn;
  logic        read_half;
  logic        read_bank;
  logic [3:0]  read_tag;

  logic        point_valid;
  logic        point_first;
  logic        point_last;
  logic        point_polarity;
  logic [3:0]  point_tag;
  logic [4:0]  point_select;
  logic        point_swap;
  logic        point_invert_x;
  logic        point_invert_y;
  logic [8:0]  point_base_x;
  logic [8:0]  point_base_y;
  logic [1:0]  point_turn;

  logic        invert_x;
  logic        invert_y;
  logic [26:0] point_word;
  logic [7:0]  point_dx;
  logic [7:0]  point_dy;
  logic [5:0]  point_direction;
  logic [4:0]  point_weight;
  logic [7:0]  operand_x;
  logic [7:0]  operand_y;
  logic [8:0]  start_x;
  logic [8:0]  row_y;

  logic        bank_valid;
  logic        bank_first;
  logic        bank_last;
  logic        bank_polarity;
  logic        bank_inside;
  logic [3:0]  bank_tag;
  logic [8:0]  bank_start;
  logic [6:0]  bank_row;
  logic [5:0]  bank_distance;
  logic [4:0]  bank_weight;
  logic [6:0]  group_start;
  logic [6:0]  group_shifted;
  logic [2:0]  group_wraps;
  logic [3:0]  rotate;

  // Step the phases and passes
  assign search_issue = phase == SEARCH && !cycle[7];
  assign polarity_issue = phase == POLARITY;
  assign last_pass = pass_step == 3'd4 && pass_row == 4'd8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      cycle <= 8'd0;
      pass_step <= 3'd0;
      pass_row <= 4'd0;
      pass_rotation <= 4'd0;
      first_rotation <= 4'd0;
    end else if (check_start) begin
      phase <= SEARCH;
      cycle <= 8'd0;
      pass_step <= 3'd0;
      pass_row <= 4'd0;
      pass_rotation <= check_coarse - 4'd2;
      first_rotation <= check_coarse - 4'd2;
    end else begin
      case (phase)
        SEARCH: begin
          if (cycle == 8'd135) begin
            cycle <= 8'd0;
            if (last_pass) begin
              phase <= SETTLE;
            end else if (pass_row == 4'd8) begin
              pass_row <= 4'd0;
              pass_step <= pass_step + 3'd1;
              pass_rotation <= pass_rotation + 4'd1;
            end else begin
              pass_row <= pass_row + 4'd1;
            end
          end else begin
            cycle <= cycle + 8'd1;
          end
        end
        SETTLE: begin
          if (cycle == SETTLE_CYCLES - 8'd1) begin
            phase <= POLARITY;
            cycle <= 8'd0;
          end else begin
            cycle <= cycle + 8'd1;
          end
        end
        POLARITY: begin
          if (cycle == 8'd127) begin
            phase <= IDLE;
            cycle <= 8'd0;
          end else begin
            cycle <= cycle + 8'd1;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // Count the template points issued in this check
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_points <= 13'd0;
    end else if (check_start) begin
      issued_points <= 13'd0;
    end else if (search_issue) begin
      issued_points <= issued_points + 13'd1;
    end
  end

  // Tag each read for the read to accumulate check
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_tag <= 4'd0;
    end else begin
      cycle_tag <= cycle_tag + 4'd1;
    end
  end

  // Address the template and feature banks
  assign template_read = search_issue;
  assign template_bank = pass_rotation[3];
  assign template_address = {pass_rotation[2:0], cycle[6:1]};
  assign feature_read = polarity_issue;
  assign feature_address = {best_rotation, cycle[4:0]};

  // Flag the read, edge 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_last <= 1'b0;
      read_polarity <= 1'b0;
    end else begin
      read_valid <= search_issue || polarity_issue;
      read_first <= (search_issue && cycle[6:0] == 7'd0) || (polarity_issue && cycle[4:0] == 5'd0);
      read_last <= (search_issue && cycle[6:0] == 7'd127) || (polarity_issue && cycle[4:0] == 5'd31);
      read_polarity <= polarity_issue;
    end
  end

  always_ff @(posedge clk) begin
    read_turn <= cycle[6:5];
    read_half <= cycle[0];
    read_bank <= pass_rotation[3];
    read_tag <= cycle_tag;
  end

  // Turn feature points by quarter turns. A negated coordinate is taken as ~v, and its + 1 goes into the base.
  assign invert_x = read_polarity && (read_turn[0] ^ read_turn[1]);
  assign invert_y = read_polarity && read_turn[1];

  // Load the point stage, edge 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_valid <= 1'b0;
      point_first <= 1'b0;
      point_last <= 1'b0;
      point_polarity <= 1'b0;
    end else begin
      point_valid <= read_valid;
      point_first <= read_first;
      point_last <= read_last;
      point_polarity <= read_polarity;
    end
  end

  always_ff @(posedge clk) begin
    point_tag <= read_tag;
    point_select[0] <= !read_polarity && !read_bank && !read_half;
    point_select[1] <= !read_polarity && !read_bank && read_half;
    point_select[2] <= !read_polarity && read_bank && !read_half;
    point_select[3] <= !read_polarity && read_bank && read_half;
    point_select[4] <= read_polarity;
    point_swap <= read_polarity && read_turn[0];
    point_invert_x <= invert_x;
    point_invert_y <= invert_y;
    point_turn <= read_polarity ? read_turn : 2'd0;
    if (read_polarity) begin
      point_base_x <= START_BASE + 9'(best_lane) + 9'(invert_x);
      point_base_y <= ROW_BASE + 9'(best_row) + 9'(invert_y);
    end else begin
      point_base_x <= START_BASE;
      point_base_y <= ROW_BASE + 9'(pass_row);
    end
  end

  // Select the point
  assign point_word = ({27{point_select[0]}} & edge_point[0])
                    | ({27{point_select[1]}} & edge_point[1])
                    | ({27{point_select[2]}} & edge_point[2])
                    | ({27{point_select[3]}} & edge_point[3])
                    | ({27{point_select[4]}} & feature_point);

  assign point_dx = point_word[7:0];
  assign point_dy = point_word[15:8];
  assign point_direction = point_word[21:16];
  assign point_weight = point_word[26:22];

  // Add the band start and row
  assign operand_x = (point_swap ? point_dy : point_dx) ^ {8{point_invert_x}};
  assign operand_y = (point_swap ? point_dx : point_dy) ^ {8{point_invert_y}};
  assign start_x = {operand_x[7], operand_x} + point_base_x;
  assign row_y = {operand_y[7], operand_y} + point_base_y;

  // Load the bank stage, edge 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_valid <= 1'b0;
      bank_first <= 1'b0;
      bank_last <= 1'b0;
      bank_polarity <= 1'b0;
      bank_inside <= 1'b0;
    end else begin
      bank_valid <= point_valid;
      bank_first <= point_first;
      bank_last <= point_last;
      bank_polarity <= point_polarity;
      bank_inside <= point_valid && row_y[8:7] == 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    bank_start <= start_x;
    bank_row <= row_y[6:0];
    bank_distance <= 6'd2 - point_direction - {point_turn, 4'd0};
    bank_weight <= point_weight;
    bank_tag <= point_tag;
  end

  // Address and enable each bank from compares of g0. Bank b holds group 12 c + b, where c counts the
  // thresholds that g0 passes, and is read when that group is one of the GROUPS from g0 on inside the window.
  assign group_start = bank_start[8:2];

  for (genvar b = 0; b < 12; b++) begin : bank
    logic [2:0] passed;
    logic [3:0] needed;

    for (genvar k = 0; k < 4; k++) begin : column
      localparam logic signed [6:0] LAST_START = 7'(12 * k + b);
      localparam logic signed [6:0] FIRST_START = 7'(12 * k + b - GROUPS + 1);

      if (k < 3) begin : threshold
        assign passed[k] = $signed(group_start) > LAST_START;
      end
      assign needed[k] = $signed(group_start) >= FIRST_START && $signed(group_start) <= LAST_START;
    end

    assign bank_address[b] = {bank_row, passed[1], passed[0] ^ passed[1] ^ passed[2]};
    assign bank_enable[b] = bank_inside && |needed;
  end

  // Find the bank of g0 for the rotate
  assign group_shifted = group_start + 7'd12;
  assign group_wraps = 3'(group_shifted >= 7'd12)
                     + 3'(group_shifted >= 7'd24)
                     + 3'(group_shifted >= 7'd36)
                     + 3'(group_shifted >= 7'd48)
                     + 3'(group_shifted >= 7'd60);
  assign rotate = 4'(group_shifted - 7'd12 * 7'(group_wraps));

  // Load the window stage, edge 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      window_first <= 1'b0;
      window_last <= 1'b0;
      window_polarity <= 1'b0;
    end else begin
      window_valid <= bank_valid;
      window_first <= bank_first;
      window_last <= bank_last;
      window_polarity <= bank_polarity;
    end
  end

  always_ff @(posedge clk) begin
    window_start <= bank_start;
    window_inside <= bank_inside;
    window_offset <= bank_start[1:0];
    window_rotate <= rotate;
    window_distance <= bank_distance;
    window_weight <= bank_weight;
    window_tag <= bank_tag;
  end

endmodule
