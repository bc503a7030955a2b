// Pixel side of the AHB crossings

module pmv_pixel_bridge (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        memory_request,
  input  logic        memory_write_hold,
  input  logic [11:0] memory_address_hold,
  input  logic [31:0] memory_wdata_hold,
  output logic        memory_acknowledge,
  output logic        memory_error,
  output logic [31:0] memory_rdata,

  output logic        mem_req,
  output logic        mem_write,
  output logic [11:0] mem_addr,
  output logic [31:0] mem_wdata,
  input  logic        mem_done,
  input  logic [31:0] mem_rdata,

  input  logic        switched_on,
  input  logic        sw_reset_n,
  input  logic        check_busy,
  input  logic        end_check,
  input  logic        check_starting,
  output logic        table_write,

  input  logic        power_on_level,
  input  logic        tables_loaded_level,
  output logic        power_request,
  output logic        tables_loaded,

  input  logic        config_request,
  input  logic [57:0] config_hold,
  output logic        config_acknowledge,
  input  logic        window_first,
  output logic [23:0] mag_thresh_staged,
  output logic [23:0] mag_thresh_active,
  output logic [11:0] score_min,
  output logic [11:0] separation_min,
  output logic [9:0]  margin_min,

  input  logic        vrd_valid,
  input  logic [63:0] vrd_data,
  input  logic [12:0] search_cycles,
  input  logic        verdict_acknowledge,
  output logic        verdict_request,
  output logic [76:0] verdict_hold,

  input  logic        power_fault,
  input  logic        overrun,
  output logic [4:0]  status_levels,

  input  logic        overrun_clear_request,
  output logic        overrun_clear_acknowledge,
  output logic        overrun_clear
);

  // Reset values of MAG_THRESH, ACCEPT and POLARITY
  localparam logic [57:0] CONFIG_RESET = {10'h020, 12'h040, 12'h400, 24'h603010};

  typedef enum logic [1:0] {
    MEMORY_IDLE,
    MEMORY_BUSY,
    MEMORY_ANSWER
  } memory_state_t;

  memory_state_t memory_state;
  logic          memory_request_seen;
  logic          config_request_seen;
  logic          verdict_acknowledge_seen;
  logic          tables_loaded_seen;
  logic          tables_loaded_previous;
  logic          refuse;
  logic          aborted;
  logic [57:0]   config_staged;
  logic [57:0]   config_active;
  logic          verdict_waiting;
  logic          verdict_start;
  logic          pixel_ready;
  logic          overrun_clear_request_seen;

  // Synchronize the AHB-side levels
  pmv_sync #(
    .WIDTH (1)
  ) u_memory_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (memory_request),
    .data_out (memory_request_seen)
  );

  pmv_sync #(
    .WIDTH (1)
  ) u_config_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (config_request),
    .data_out (config_request_seen)
  );

  pmv_sync #(
    .WIDTH (1)
  ) u_verdict_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (verdict_acknowledge),
    .data_out (verdict_acknowledge_seen)
  );

  pmv_sync #(
    .WIDTH (2)
  ) u_control_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  ({tables_loaded_level, power_on_level}),
    .data_out ({tables_loaded_seen, power_request})
  );

  // Serve template and feature accesses
  assign refuse = check_busy || end_check || check_starting || !switched_on;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_state       <= MEMORY_IDLE;
      memory_acknowledge <= 1'b0;
      mem_req            <= 1'b0;
      table_write        <= 1'b0;
      aborted            <= 1'b0;
    end else begin
      mem_req     <= 1'b0;
      table_write <= 1'b0;
      case (memory_state)
        MEMORY_IDLE:
          if (memory_request_seen) begin
            if (refuse) begin
              memory_acknowledge <= 1'b1;
              memory_state       <= MEMORY_ANSWER;
            end else begin
              mem_req      <= 1'b1;
              table_write  <= memory_write_hold;
              aborted      <= 1'b0;
              memory_state <= MEMORY_BUSY;
            end
          end
        MEMORY_BUSY:
          if (mem_done || !switched_on) begin
            if (aborted || !memory_request_seen) begin
              memory_state <= MEMORY_IDLE;
            end else begin
              memory_acknowledge <= 1'b1;
              memory_state       <= MEMORY_ANSWER;
            end
          end else if (!memory_request_seen) begin
            aborted <= 1'b1;
          end
        MEMORY_ANSWER:
          if (!memory_request_seen) begin
            memory_acknowledge <= 1'b0;
            memory_state       <= MEMORY_IDLE;
          end
        default:
          memory_state <= MEMORY_IDLE;
      endcase
    end
  end

  // Hold the access and its answer for the crossing
  always_ff @(posedge clk) begin
    if ((memory_state == MEMORY_IDLE) && memory_request_seen) begin
      memory_error <= refuse;
      if (!refuse) begin
        mem_write <= memory_write_hold;
        mem_addr  <= memory_address_hold;
        mem_wdata <= memory_wdata_hold;
      end
    end else if ((memory_state == MEMORY_BUSY) && (mem_done || !switched_on)) begin
      memory_error <= !mem_done;
      memory_rdata <= mem_rdata;
    end
  end

  // Take a new tables flag only from a rise seen after the switched reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tables_loaded_previous <= 1'b0;
      tables_loaded          <= 1'b0;
    end else begin
      tables_loaded_previous <= tables_loaded_seen;
      if (!sw_reset_n || !tables_loaded_seen || table_write) begin
        tables_loaded <= 1'b0;
      end else if (!tables_loaded_previous) begin
        tables_loaded <= 1'b1;
      end
    end
  end

  // Stage the configuration and take it into use at a window's first beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_acknowledge <= 1'b0;
      config_staged      <= CONFIG_RESET;
      config_active      <= CONFIG_RESET;
    end else begin
      if (config_request_seen && !config_acknowledge) begin
        config_staged      <= config_hold;
        config_acknowledge <= 1'b1;
      end else if (!config_request_seen) begin
        config_acknowledge <= 1'b0;
      end
      if (window_first) begin
        config_active <= config_staged;
      end
    end
  end

  assign mag_thresh_staged = config_staged[23:0];
  assign mag_thresh_active = config_active[23:0];
  assign score_min         = config_active[35:24];
  assign separation_min    = config_active[47:36];
  assign margin_min        = config_active[57:48];

  // Send the last verdict to the register block
  assign verdict_start = verdict_waiting && !verdict_request && !verdict_acknowledge_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_waiting <= 1'b0;
      verdict_request <= 1'b0;
    end else begin
      if (vrd_valid) begin
        verdict_waiting <= 1'b1;
      end else if (verdict_start) begin
        verdict_waiting <= 1'b0;
      end
      if (verdict_start) begin
        verdict_request <= 1'b1;
      end else if (verdict_acknowledge_seen) begin
        verdict_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (verdict_start) begin
      verdict_hold <= {search_cycles, vrd_data};
    end
  end

  // Report the pixel-domain state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_ready <= 1'b0;
    end else begin
      pixel_ready <= 1'b1;
    end
  end

  assign status_levels = {overrun, power_fault, check_busy, switched_on, pixel_ready};

  // Clear STATUS.OVERRUN at the edge that first sees the request, and acknowledge at the same edge
  pmv_sync #(
    .WIDTH (1)
  ) u_overrun_clear_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (overrun_clear_request),
    .data_out (overrun_clear_request_seen)
  );

  assign overrun_clear = overrun_clear_request_seen && !overrun_clear_acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_clear_acknowledge <= 1'b0;
    end else begin
      overrun_clear_acknowledge <= overrun_clear_request_seen;
    end
  end

endmodule
