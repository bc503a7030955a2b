// Order of the input gates' enable and the switched reset

module inputs_gate_order (
  input logic clk,
  input logic rst_n,
  input logic pwr_sw_ack,
  input logic power_request
);

  logic pwr_sw_req;
  logic isolation_open;
  logic sw_inputs_enable;
  logic sw_clock_enable;
  logic sw_reset_n;
  logic power_fault;
  logic checked;
  logic previous_enable;

  // The controller in functional mode
  pmv_power_control u_power_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .pwr_sw_ack       (pwr_sw_ack),
    .power_request    (power_request),
    .pwr_sw_req       (pwr_sw_req),
    .isolation_open   (isolation_open),
    .sw_inputs_enable (sw_inputs_enable),
    .sw_clock_enable  (sw_clock_enable),
    .sw_reset_n       (sw_reset_n),
    .power_fault      (power_fault)
  );

  // Start in the pixel reset
  always_comb begin
    if (!checked) begin
      starts_in_reset : assume (!rst_n);
    end
  end

  // Require the switched reset asserted after every edge that changes the enable
  always_ff @(posedge clk) begin
    checked <= 1'b1;
    previous_enable <= sw_inputs_enable;
    if (checked && sw_inputs_enable != previous_enable) begin
      enable_changes_in_reset : assert (!sw_reset_n);
    end
  end

  initial begin
    checked = 1'b0;
  end

endmodule
