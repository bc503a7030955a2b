// Band shifter

module pmv_shifter #(
  parameter int LANES = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [11:0][31:0]     band,
  input  logic [8:0]            window_start,
  input  logic                  window_inside,
  input  logic [1:0]            window_offset,
  input  logic [3:0]            window_rotate,
  input  logic [5:0]            window_distance,
  input  logic [4:0]            window_weight,
  input  logic                  window_valid,
  input  logic                  window_first,
  input  logic                  window_last,
  input  logic                  window_polarity,
  input  logic [3:0]            window_tag,
  output logic [LANES-1:0][7:0] lane_pixel,
  output logic [4:0]            pixel_weight,
  output logic                  pixel_valid,
  output logic                  pixel_first,
  output logic                  pixel_last,
  output logic                  pixel_polarity,
  output logic [3:0]            pixel_tag
);

  // Pixels from g0 on that a lane can need, for offsets 0 to 3
  localparam int SPAN = LANES + 3;

  logic [8:0]                band_start;
  logic                      band_inside;
  logic [LANES-1:0]          in_columns;
  logic [1:0]                band_offset;
  logic [3:0]                band_rotate;
  logic [5:0]                band_distance;
  logic [4:0]                band_weight;
  logic                      band_valid;
  logic                      band_first;
  logic                      band_last;
  logic                      band_polarity;
  logic [3:0]                band_tag;

  logic [11:0][31:0]         by_one;
  logic [11:0][31:0]         by_three;
  logic [SPAN-1:0][7:0]      rotated;

  logic [SPAN-1:0][7:0]      ordered;
  logic [LANES-1:0]          ordered_mask;
  logic [1:0]                ordered_offset;
  logic [5:0]                ordered_distance;
  logic [4:0]                ordered_weight;
  logic                      ordered_valid;
  logic                      ordered_first;
  logic                      ordered_last;
  logic                      ordered_polarity;
  logic [3:0]                ordered_tag;

  // Align the sideband with the band, edge 4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_valid <= 1'b0;
      band_first <= 1'b0;
      band_last <= 1'b0;
      band_polarity <= 1'b0;
    end else begin
      band_valid <= window_valid;
      band_first <= window_first;
      band_last <= window_last;
      band_polarity <= window_polarity;
    end
  end

  always_ff @(posedge clk) begin
    band_start <= window_start;
    band_inside <= window_inside;
    band_offset <= window_offset;
    band_rotate <= window_rotate;
    band_distance <= window_distance;
    band_weight <= window_weight;
    band_tag <= window_tag;
  end

  // Rotate by whole banks so that word 0 holds group g0, in steps of 1, 2 and then 4 or 8
  for (genvar j = 0; j < 12; j++) begin : rotate
    assign by_one[j] = band_rotate[0] ? band[(j + 1) % 12] : band[j];
    assign by_three[j] = band_rotate[1] ? by_one[(j + 2) % 12] : by_one[j];
  end

  for (genvar m = 0; m < SPAN; m++) begin : span
    localparam int WORD = m / 4;
    localparam int LOW = 8 * (m % 4);

    logic [3:0][7:0] choice;

    assign choice[0] = by_three[WORD][LOW +: 8];
    assign choice[1] = by_three[(WORD + 4) % 12][LOW +: 8];
    assign choice[2] = by_three[(WORD + 8) % 12][LOW +: 8];
    assign choice[3] = by_three[WORD][LOW +: 8];
    assign rotated[m] = choice[band_rotate[3:2]];
  end

  // Mask the lanes outside the window, 0 <= x0 + i <= 191, from the band start
  // that the address stage computed. The compare follows the add three edges
  // later, since the two together did not fit one cycle at the slow corner.
  for (genvar i = 0; i < LANES; i++) begin : column
    localparam logic signed [8:0] LOWEST = 9'(-i);
    localparam logic signed [8:0] HIGHEST = 9'(191 - i);

    assign in_columns[i] = $signed(band_start) >= LOWEST && $signed(band_start) <= HIGHEST;
  end

  // Register stage 1, edge 5
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ordered_valid <= 1'b0;
      ordered_first <= 1'b0;
      ordered_last <= 1'b0;
      ordered_polarity <= 1'b0;
    end else begin
      ordered_valid <= band_valid;
      ordered_first <= band_first;
      ordered_last <= band_last;
      ordered_polarity <= band_polarity;
    end
  end

  always_ff @(posedge clk) begin
    ordered <= rotated;
    ordered_mask <= in_columns & {LANES{band_inside}};
    ordered_offset <= band_offset;
    ordered_distance <= band_distance;
    ordered_weight <= band_weight;
    ordered_tag <= band_tag;
  end

  // Select each lane's pixel, clear the class of a masked lane and code the
  // distance to the point's direction, edge 6. The distance add sits here,
  // ahead of the lane pixel register, so that the lane's score and accumulate
  // cycle carries no broadcast of the direction.
  for (genvar i = 0; i < LANES; i++) begin : lane
    logic [3:0][7:0] candidate;
    logic [7:0]      chosen;

    assign candidate = {ordered[i + 3], ordered[i + 2], ordered[i + 1], ordered[i]};
    assign chosen = candidate[ordered_offset];

    always_ff @(posedge clk) begin
      lane_pixel[i] <= {chosen[7:6] & {2{ordered_mask[i]}}, chosen[5:0] + ordered_distance};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
      pixel_first <= 1'b0;
      pixel_last <= 1'b0;
      pixel_polarity <= 1'b0;
    end else begin
      pixel_valid <= ordered_valid;
      pixel_first <= ordered_first;
      pixel_last <= ordered_last;
      pixel_polarity <= ordered_polarity;
    end
  end

  always_ff @(posedge clk) begin
    pixel_weight <= ordered_weight;
    pixel_tag <= ordered_tag;
  end

endmodule
