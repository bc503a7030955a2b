// Control and status registers

module pmv_registers (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        register_write,
  input  logic [3:0]  register_write_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] register_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]  register_read_index,
  output logic [31:0] register_read_data,
  input  logic        table_write_accepted,

  input  logic [4:0]  status_levels,
  output logic        pixel_ready,
  output logic        switched_on,
  output logic        link_ready,

  output logic        power_on,
  output logic        tables_loaded,

  output logic        config_request,
  output logic [57:0] config_hold,
  input  logic        config_acknowledge,

  output logic        overrun_clear_request,
  input  logic        overrun_clear_acknowledge,

  input  logic        verdict_request,
  input  logic [76:0] verdict_hold,
  output logic        verdict_acknowledge
);

  localparam logic [31:0] ID_VALUE = 32'h504D5602;

  localparam logic [3:0] INDEX_ID            = 4'd0;
  localparam logic [3:0] INDEX_CTRL          = 4'd1;
  localparam logic [3:0] INDEX_STATUS        = 4'd2;
  localparam logic [3:0] INDEX_MAG_THRESH    = 4'd3;
  localparam logic [3:0] INDEX_ACCEPT        = 4'd4;
  localparam logic [3:0] INDEX_POLARITY      = 4'd5;
  localparam logic [3:0] INDEX_VERDICT_LO    = 4'd6;
  localparam logic [3:0] INDEX_VERDICT_HI    = 4'd7;
  localparam logic [3:0] INDEX_SEARCH_CYCLES = 4'd8;
  localparam logic [3:0] INDEX_VERDICT_COUNT = 4'd9;

  // A handshake may start only after its acknowledge synchronizer has seen the other side idle for
  // this many cycles after reset, because a short reset pulse can leave an earlier acknowledge high.
  localparam logic [2:0] LINK_GUARD = 3'd6;

  logic [4:0]  status;
  logic        switched_on_previous;
  logic [2:0]  link_count;

  logic        write_ctrl;
  logic        write_mag_thresh;
  logic        write_accept;
  logic        write_polarity;
  logic        power_on_next;
  logic        tables_loaded_next;
  logic [23:0] mag_thresh;
  logic [23:0] mag_thresh_next;
  logic [11:0] score_min;
  logic [11:0] score_min_next;
  logic [11:0] separation_min;
  logic [11:0] separation_min_next;
  logic [9:0]  margin_min;
  logic [9:0]  margin_min_next;

  logic        config_dirty;
  logic        config_acknowledge_seen;
  logic        config_start;

  logic        verdict_request_seen;

  logic        write_overrun_clear;
  logic        overrun_clear_queued;
  logic        overrun_clear_start;
  logic        overrun_clear_acknowledge_seen;
  logic        overrun_clear_busy;
  logic [63:0] verdict;
  logic [12:0] search_cycles;
  logic [31:0] verdict_count;

  // Synchronize the pixel-domain status
  pmv_sync #(
    .WIDTH (5)
  ) u_status_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (status_levels),
    .data_out (status)
  );

  assign pixel_ready = status[0];
  assign switched_on = status[1];

  // Count the guard cycles after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_count <= 3'd0;
    end else if (!link_ready) begin
      link_count <= link_count + 3'd1;
    end
  end

  assign link_ready = (link_count == LINK_GUARD);

  // Decode register writes
  assign write_ctrl       = register_write && (register_write_index == INDEX_CTRL);
  assign write_mag_thresh = register_write && (register_write_index == INDEX_MAG_THRESH);
  assign write_accept     = register_write && (register_write_index == INDEX_ACCEPT);
  assign write_polarity   = register_write && (register_write_index == INDEX_POLARITY);

  // Compute the next values, which a read in the same cycle already returns
  assign power_on_next       = write_ctrl ? register_write_data[0] : power_on;
  assign tables_loaded_next  = (table_write_accepted || (switched_on_previous && !switched_on)) ? 1'b0
                             : write_ctrl ? (register_write_data[1] && (switched_on || tables_loaded))
                             : tables_loaded;
  assign mag_thresh_next     = write_mag_thresh ? register_write_data[23:0] : mag_thresh;
  assign score_min_next      = write_accept ? register_write_data[11:0] : score_min;
  assign separation_min_next = write_accept ? register_write_data[27:16] : separation_min;
  assign margin_min_next     = write_polarity ? register_write_data[9:0] : margin_min;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_on             <= 1'b0;
      tables_loaded        <= 1'b0;
      switched_on_previous <= 1'b0;
      mag_thresh           <= 24'h603010;
      score_min            <= 12'h400;
      separation_min       <= 12'h040;
      margin_min           <= 10'h020;
    end else begin
      power_on             <= power_on_next;
      tables_loaded        <= tables_loaded_next;
      switched_on_previous <= switched_on;
      mag_thresh           <= mag_thresh_next;
      score_min            <= score_min_next;
      separation_min       <= separation_min_next;
      margin_min           <= margin_min_next;
    end
  end

  // Copy the configuration set to the pixel domain
  // A set is sent again whenever the pixel domain has been in reset, since that restores its defaults.
  pmv_sync #(
    .WIDTH (1)
  ) u_config_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (config_acknowledge),
    .data_out (config_acknowledge_seen)
  );

  assign config_start = config_dirty && pixel_ready && link_ready
                     && !config_request && !config_acknowledge_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_dirty   <= 1'b1;
      config_request <= 1'b0;
    end else begin
      if (write_mag_thresh || write_accept || write_polarity || !pixel_ready) begin
        config_dirty <= 1'b1;
      end else if (config_start) begin
        config_dirty <= 1'b0;
      end
      if (config_start) begin
        config_request <= 1'b1;
      end else if (config_acknowledge_seen) begin
        config_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (config_start) begin
      config_hold <= {margin_min, separation_min, score_min, mag_thresh};
    end
  end

  // Clear STATUS.OVERRUN in the pixel domain by a four-phase handshake
  // A write of 1 queues a clear, which starts once the previous handshake is idle. From the cycle of
  // the write's commit until the handshake is idle again, STATUS.OVERRUN reads 0; by then the
  // synchronized flag carries the value from the clearing edge on, so a new overrun is not lost.
  assign write_overrun_clear = register_write && (register_write_index == INDEX_STATUS) && register_write_data[4];

  pmv_sync #(
    .WIDTH (1)
  ) u_overrun_clear_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (overrun_clear_acknowledge),
    .data_out (overrun_clear_acknowledge_seen)
  );

  assign overrun_clear_start = overrun_clear_queued && link_ready
                            && !overrun_clear_request && !overrun_clear_acknowledge_seen;
  assign overrun_clear_busy  = write_overrun_clear || overrun_clear_queued
                            || overrun_clear_request || overrun_clear_acknowledge_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_clear_queued  <= 1'b0;
      overrun_clear_request <= 1'b0;
    end else begin
      if (write_overrun_clear) begin
        overrun_clear_queued <= 1'b1;
      end else if (overrun_clear_start) begin
        overrun_clear_queued <= 1'b0;
      end
      if (overrun_clear_start) begin
        overrun_clear_request <= 1'b1;
      end else if (overrun_clear_acknowledge_seen) begin
        overrun_clear_request <= 1'b0;
      end
    end
  end

  // Take each verdict from the pixel domain
  pmv_sync #(
    .WIDTH (1)
  ) u_verdict_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (verdict_request),
    .data_out (verdict_request_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_acknowledge <= 1'b0;
      verdict             <= 64'd0;
      search_cycles       <= 13'd0;
      verdict_count       <= 32'd0;
    end else if (verdict_request_seen && !verdict_acknowledge) begin
      verdict_acknowledge <= 1'b1;
      verdict             <= verdict_hold[63:0];
      verdict_count       <= verdict_count + 32'd1;
      if (verdict_hold[0]) begin
        search_cycles <= verdict_hold[76:64];
      end
    end else if (!verdict_request_seen) begin
      verdict_acknowledge <= 1'b0;
    end
  end

  // Select the read data
  always_comb begin
    case (register_read_index)
      INDEX_ID:            register_read_data = ID_VALUE;
      INDEX_CTRL:          register_read_data = {30'd0, tables_loaded_next, power_on_next};
      INDEX_STATUS:        register_read_data = {27'd0, status[4] && !overrun_clear_busy, status[3:0]};
      INDEX_MAG_THRESH:    register_read_data = {8'd0, mag_thresh_next};
      INDEX_ACCEPT:        register_read_data = {4'd0, separation_min_next, 4'd0, score_min_next};
      INDEX_POLARITY:      register_read_data = {22'd0, margin_min_next};
      INDEX_VERDICT_LO:    register_read_data = verdict[31:0];
      INDEX_VERDICT_HI:    register_read_data = verdict[63:32];
      INDEX_SEARCH_CYCLES: register_read_data = {19'd0, search_cycles};
      INDEX_VERDICT_COUNT: register_read_data = verdict_count;
      default:             register_read_data = 32'd0;
    endcase
  end

endmodule
