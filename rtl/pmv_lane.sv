// Scoring lane

module pmv_lane (
  input  logic        clk,
  input  logic [7:0]  pixel,
  input  logic [4:0]  weight,
  input  logic        restart,
  output logic [11:0] sum
);

  logic [1:0] pixel_class;
  logic [5:0] distance_code;
  logic       close;
  logic       apart;
  logic       high_class;
  logic       scored;
  logic [1:0] shift;
  logic [4:0] point_score;

  // Read the circular distance d, coded as (p - e + 2) mod 64, which is 1 to 3 for d <= 1 and 0 or 4 for d = 2
  assign pixel_class = pixel[7:6];
  assign distance_code = pixel[5:0];
  assign close = distance_code[5:3] == 3'd0 && distance_code[2:0] >= 3'd1 && distance_code[2:0] <= 3'd3;
  assign apart = distance_code[5:3] == 3'd0 && distance_code[1:0] == 2'd0;

  // Look up the score table
  assign high_class = pixel_class[1];
  assign scored = pixel_class != 2'd0 && (close || apart);
  assign shift = 2'(apart) + 2'(!high_class);
  assign point_score = scored ? weight >> shift : 5'd0;

  // Score and accumulate in one cycle, edge 7
  always_ff @(posedge clk) begin
    sum <= (restart ? 12'd0 : sum) + 12'(point_score);
  end

endmodule
