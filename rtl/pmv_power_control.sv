// Switched domain power control

module pmv_power_control (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic pwr_sw_ack,
  input  logic power_request,

  output logic pwr_sw_req,
  output logic isolation_open,
  output logic sw_inputs_enable,
  output logic sw_clock_enable,
  output logic sw_reset_n,
  output logic power_fault
);

  typedef enum logic [3:0] {
    STATE_OFF,
    STATE_REQUEST,
    STATE_RESET,
    STATE_SETTLE,
    STATE_ON,
    STATE_ISOLATE,
    STATE_HALT,
    STATE_STOP,
    STATE_RELEASE
  } power_state_t;

  localparam logic [3:0] RESET_CYCLES  = 4'd15;
  localparam logic [3:0] SETTLE_CYCLES = 4'd1;

  power_state_t state;
  power_state_t state_next;
  logic [3:0]   count;
  logic         pwr_sw_req_q;
  logic         isolation_open_q;
  logic         sw_inputs_enable_q;
  logic         sw_clock_enable_q;
  logic         sw_reset_n_q;
  logic         acknowledge;
  logic         supplied;
  logic         leave;

  // Synchronize the board acknowledge
  pmv_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (pwr_sw_ack),
    .data_out (acknowledge)
  );

  // Sequence the switched domain
  assign supplied = (state == STATE_RESET) || (state == STATE_SETTLE) || (state == STATE_ON)
                 || (state == STATE_ISOLATE) || (state == STATE_HALT) || (state == STATE_STOP);
  assign leave    = !acknowledge || !power_request;

  always_comb begin
    state_next = state;
    case (state)
      STATE_OFF:
        if (power_request && !power_fault && !acknowledge) begin
          state_next = STATE_REQUEST;
        end
      STATE_REQUEST:
        if (!power_request) begin
          state_next = STATE_RELEASE;
        end else if (acknowledge) begin
          state_next = STATE_RESET;
        end
      STATE_RESET:
        if (leave) begin
          state_next = STATE_ISOLATE;
        end else if (count == RESET_CYCLES) begin
          state_next = STATE_SETTLE;
        end
      STATE_SETTLE:
        if (leave) begin
          state_next = STATE_ISOLATE;
        end else if (count == SETTLE_CYCLES) begin
          state_next = STATE_ON;
        end
      STATE_ON:
        if (leave) begin
          state_next = STATE_ISOLATE;
        end
      STATE_ISOLATE:
        state_next = STATE_HALT;
      STATE_HALT:
        state_next = STATE_STOP;
      STATE_STOP:
        state_next = STATE_RELEASE;
      STATE_RELEASE:
        if (!acknowledge) begin
          state_next = STATE_OFF;
        end
      default:
        state_next = STATE_OFF;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_OFF;
      count <= 4'd0;
    end else begin
      state <= state_next;
      count <= (state_next == state) ? count + 4'd1 : 4'd0;
    end
  end

  // Drive the domain controls from registers. The switched clock stops an edge before the input gates
  // close, so that its last pulse has ended and every input of the domain is low from that edge on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pwr_sw_req_q       <= 1'b0;
      sw_inputs_enable_q <= 1'b0;
      sw_clock_enable_q  <= 1'b0;
      sw_reset_n_q       <= 1'b0;
      isolation_open_q   <= 1'b0;
    end else begin
      pwr_sw_req_q       <= (state_next != STATE_OFF) && (state_next != STATE_RELEASE);
      sw_inputs_enable_q <= (state_next != STATE_OFF) && (state_next != STATE_RELEASE)
                            && (state_next != STATE_REQUEST) && (state_next != STATE_STOP);
      sw_clock_enable_q  <= (state_next == STATE_RESET) || (state_next == STATE_SETTLE)
                            || (state_next == STATE_ON) || (state_next == STATE_ISOLATE);
      sw_reset_n_q       <= (state_next == STATE_SETTLE) || (state_next == STATE_ON)
                            || ((state_next == STATE_ISOLATE) && ((state == STATE_SETTLE) || (state == STATE_ON)));
      isolation_open_q   <= state_next == STATE_ON;
    end
  end

  // Hold the domain on in test mode
  // The static pin overrides the registers directly, because the registers join scan chains and
  // toggle while they shift.
  assign pwr_sw_req       = pwr_sw_req_q || test_mode;
  assign sw_inputs_enable = sw_inputs_enable_q || test_mode;
  assign sw_clock_enable  = sw_clock_enable_q || test_mode;
  assign sw_reset_n       = sw_reset_n_q || test_mode;
  assign isolation_open   = isolation_open_q || test_mode;

  // Flag a fall of the acknowledge while the request stands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_fault <= 1'b0;
    end else begin
      power_fault <= power_request && (power_fault || (supplied && !acknowledge));
    end
  end

endmodule
