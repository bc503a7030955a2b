// Wrasse-PMV top level

module wrasse_pmv #(
  parameter int LANES = 32
) (
  input  logic        clk_pix,
  input  logic        rst_pix_n,
  input  logic        pix_valid,
  input  logic [15:0] pix_mag,
  input  logic [11:0] pix_dir,
  input  logic        pix_line_start,
  input  logic        pix_line_end,
  input  logic        pix_window_start,
  input  logic        pix_window_end,
  output logic        vrd_valid,
  output logic [63:0] vrd_data,

  input  logic        clk_ahb,
  input  logic        rst_ahb_n,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  output logic        pwr_sw_req,
  input  logic        pwr_sw_ack,

  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  logic        rst_pix_sync_n;
  logic        rst_ahb_sync_n;

  logic        window_first;
  logic        check_starting;
  logic        win_wr_valid;
  logic [3:0]  win_wr_bank;
  logic [8:0]  win_wr_addr;
  logic        win_wr_high;
  logic [15:0] win_wr_data;
  logic        hist_clear;
  logic [1:0]  hist_valid;
  logic [11:0] hist_dir;
  logic        hist_finish;
  logic        end_valid;
  logic        end_error;
  logic        end_check;
  logic [3:0]  coarse_rotation;

  logic        check_start;
  logic        verdict_pending;
  logic        check_busy;
  logic        overrun;
  logic        overrun_clear;
  logic        overrun_clear_request;
  logic        overrun_clear_acknowledge;
  logic [12:0] search_cycles;

  logic        isolation_open;
  logic        sw_inputs_enable;
  logic        sw_clock_enable;
  logic        sw_reset_n;
  logic        power_fault;
  logic        power_request;

  logic        table_write;
  logic        tables_loaded_pixel;
  logic [23:0] mag_thresh_staged;
  logic [23:0] mag_thresh_active;
  logic [11:0] score_min;
  logic [11:0] separation_min;
  logic [9:0]  margin_min;
  logic [4:0]  status_levels;

  logic        mem_req;
  logic        mem_write;
  logic [11:0] mem_addr;
  logic [31:0] mem_wdata;
  logic        mem_done;
  logic [31:0] mem_rdata;

  logic        result_valid;
  logic [3:0]  result_rotation;
  logic [5:0]  result_x_offset;
  logic [3:0]  result_y_offset;
  logic [11:0] result_best;
  logic [11:0] result_runner_up;
  logic [1:0]  result_polarity;
  logic [9:0]  result_margin;
  logic [12:0] result_search_cycles;

  logic        memory_request;
  logic        memory_write_hold;
  logic [11:0] memory_address_hold;
  logic [31:0] memory_wdata_hold;
  logic        memory_acknowledge;
  logic        memory_error;
  logic [31:0] memory_rdata;
  logic        config_request;
  logic [57:0] config_hold;
  logic        config_acknowledge;
  logic        verdict_request;
  logic [76:0] verdict_hold;
  logic        verdict_acknowledge;
  logic        power_on;
  logic        tables_loaded;

  logic        register_write;
  logic [3:0]  register_write_index;
  logic [31:0] register_write_data;
  logic [3:0]  register_read_index;
  logic [31:0] register_read_data;
  logic        table_write_accepted;
  logic        ahb_pixel_ready;
  logic        ahb_switched_on;
  logic        link_ready;

  logic        clk_sw;
  logic        switched_rst_n;
  logic        switched_win_wr_valid;
  logic [3:0]  switched_win_wr_bank;
  logic [8:0]  switched_win_wr_addr;
  logic        switched_win_wr_high;
  logic [15:0] switched_win_wr_data;
  logic        switched_check_start;
  logic [3:0]  switched_check_coarse;
  logic        switched_mem_req;
  logic        switched_mem_write;
  logic [11:0] switched_mem_addr;
  logic [31:0] switched_mem_wdata;
  logic        switched_mem_done;
  logic [31:0] switched_mem_rdata;
  logic        switched_result_valid;
  logic [3:0]  switched_result_rotation;
  logic [5:0]  switched_result_x_offset;
  logic [3:0]  switched_result_y_offset;
  logic [11:0] switched_result_best;
  logic [11:0] switched_result_runner_up;
  logic [1:0]  switched_result_polarity;
  logic [9:0]  switched_result_margin;
  logic [12:0] switched_result_search_cycles;

  // Scan chains are inserted by the flow
  assign scan_out = 8'd0;

  // Release the resets
  pmv_reset_sync u_pix_reset_sync (
    .clk       (clk_pix),
    .rst_in_n  (rst_pix_n),
    .test_mode (test_mode),
    .rst_out_n (rst_pix_sync_n)
  );

  pmv_reset_sync u_ahb_reset_sync (
    .clk       (clk_ahb),
    .rst_in_n  (rst_ahb_n),
    .test_mode (test_mode),
    .rst_out_n (rst_ahb_sync_n)
  );

  // Pixel domain
  pmv_input_stage u_input_stage (
    .clk               (clk_pix),
    .rst_n             (rst_pix_sync_n),
    .pix_valid         (pix_valid),
    .pix_mag           (pix_mag),
    .pix_dir           (pix_dir),
    .pix_line_start    (pix_line_start),
    .pix_line_end      (pix_line_end),
    .pix_window_start  (pix_window_start),
    .pix_window_end    (pix_window_end),
    .mag_thresh_staged (mag_thresh_staged),
    .mag_thresh_active (mag_thresh_active),
    .tables_loaded     (tables_loaded_pixel),
    .switched_on       (isolation_open),
    .table_write       (table_write),
    .verdict_pending   (verdict_pending),
    .window_first      (window_first),
    .check_starting    (check_starting),
    .win_wr_valid      (win_wr_valid),
    .win_wr_bank       (win_wr_bank),
    .win_wr_addr       (win_wr_addr),
    .win_wr_high       (win_wr_high),
    .win_wr_data       (win_wr_data),
    .hist_clear        (hist_clear),
    .hist_valid        (hist_valid),
    .hist_dir          (hist_dir),
    .hist_finish       (hist_finish),
    .end_valid         (end_valid),
    .end_error         (end_error),
    .end_check         (end_check)
  );

  pmv_histogram u_histogram (
    .clk         (clk_pix),
    .rst_n       (rst_pix_sync_n),
    .clear       (hist_clear),
    .count_valid (hist_valid),
    .count_dir   (hist_dir),
    .finish      (hist_finish),
    .peak        (coarse_rotation)
  );

  pmv_output_stage u_output_stage (
    .clk                  (clk_pix),
    .rst_n                (rst_pix_sync_n),
    .end_valid            (end_valid),
    .end_error            (end_error),
    .end_check            (end_check),
    .coarse_rotation      (coarse_rotation),
    .switched_on          (isolation_open),
    .score_min            (score_min),
    .separation_min       (separation_min),
    .margin_min           (margin_min),
    .check_start          (check_start),
    .result_valid         (result_valid),
    .result_rotation      (result_rotation),
    .result_x_offset      (result_x_offset),
    .result_y_offset      (result_y_offset),
    .result_best          (result_best),
    .result_runner_up     (result_runner_up),
    .result_polarity      (result_polarity),
    .result_margin        (result_margin),
    .result_search_cycles (result_search_cycles),
    .verdict_pending      (verdict_pending),
    .check_busy           (check_busy),
    .overrun              (overrun),
    .overrun_clear        (overrun_clear),
    .vrd_valid            (vrd_valid),
    .vrd_data             (vrd_data),
    .search_cycles        (search_cycles)
  );

  pmv_power_control u_power_control (
    .clk              (clk_pix),
    .rst_n            (rst_pix_sync_n),
    .test_mode        (test_mode),
    .pwr_sw_ack       (pwr_sw_ack),
    .power_request    (power_request),
    .pwr_sw_req       (pwr_sw_req),
    .isolation_open   (isolation_open),
    .sw_inputs_enable (sw_inputs_enable),
    .sw_clock_enable  (sw_clock_enable),
    .sw_reset_n       (sw_reset_n),
    .power_fault      (power_fault)
  );

  pmv_pixel_bridge u_pixel_bridge (
    .clk                 (clk_pix),
    .rst_n               (rst_pix_sync_n),
    .memory_request      (memory_request),
    .memory_write_hold   (memory_write_hold),
    .memory_address_hold (memory_address_hold),
    .memory_wdata_hold   (memory_wdata_hold),
    .memory_acknowledge  (memory_acknowledge),
    .memory_error        (memory_error),
    .memory_rdata        (memory_rdata),
    .mem_req             (mem_req),
    .mem_write           (mem_write),
    .mem_addr            (mem_addr),
    .mem_wdata           (mem_wdata),
    .mem_done            (mem_done),
    .mem_rdata           (mem_rdata),
    .switched_on         (isolation_open),
    .sw_reset_n          (sw_reset_n),
    .check_busy          (check_busy),
    .end_check           (end_check),
    .check_starting      (check_starting),
    .table_write         (table_write),
    .power_on_level      (power_on),
    .tables_loaded_level (tables_loaded),
    .power_request       (power_request),
    .tables_loaded       (tables_loaded_pixel),
    .config_request      (config_request),
    .config_hold         (config_hold),
    .config_acknowledge  (config_acknowledge),
    .window_first        (window_first),
    .mag_thresh_staged   (mag_thresh_staged),
    .mag_thresh_active   (mag_thresh_active),
    .score_min           (score_min),
    .separation_min      (separation_min),
    .margin_min          (margin_min),
    .vrd_valid           (vrd_valid),
    .vrd_data            (vrd_data),
    .search_cycles       (search_cycles),
    .verdict_acknowledge (verdict_acknowledge),
    .verdict_request     (verdict_request),
    .verdict_hold        (verdict_hold),
    .power_fault         (power_fault),
    .overrun             (overrun),
    .status_levels       (status_levels),

    .overrun_clear_request     (overrun_clear_request),
    .overrun_clear_acknowledge (overrun_clear_acknowledge),
    .overrun_clear             (overrun_clear)
  );

  // AHB domain
  pmv_ahb_slave u_ahb_slave (
    .clk                  (clk_ahb),
    .rst_n                (rst_ahb_sync_n),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .ahb_hrdata           (ahb_hrdata),
    .register_write       (register_write),
    .register_write_index (register_write_index),
    .register_write_data  (register_write_data),
    .register_read_index  (register_read_index),
    .register_read_data   (register_read_data),
    .table_write_accepted (table_write_accepted),
    .pixel_ready          (ahb_pixel_ready),
    .switched_on          (ahb_switched_on),
    .link_ready           (link_ready),
    .memory_request       (memory_request),
    .memory_write_hold    (memory_write_hold),
    .memory_address_hold  (memory_address_hold),
    .memory_wdata_hold    (memory_wdata_hold),
    .memory_acknowledge   (memory_acknowledge),
    .memory_error         (memory_error),
    .memory_rdata         (memory_rdata)
  );

  pmv_registers u_registers (
    .clk                  (clk_ahb),
    .rst_n                (rst_ahb_sync_n),
    .register_write       (register_write),
    .register_write_index (register_write_index),
    .register_write_data  (register_write_data),
    .register_read_index  (register_read_index),
    .register_read_data   (register_read_data),
    .table_write_accepted (table_write_accepted),
    .status_levels        (status_levels),
    .pixel_ready          (ahb_pixel_ready),
    .switched_on          (ahb_switched_on),
    .link_ready           (link_ready),
    .power_on             (power_on),
    .tables_loaded        (tables_loaded),
    .config_request       (config_request),
    .config_hold          (config_hold),
    .config_acknowledge   (config_acknowledge),

    .overrun_clear_request     (overrun_clear_request),
    .overrun_clear_acknowledge (overrun_clear_acknowledge),
    .verdict_request      (verdict_request),
    .verdict_hold         (verdict_hold),
    .verdict_acknowledge  (verdict_acknowledge)
  );

  // Isolation and the switched domain
  pmv_isolation u_isolation (
    .isolation_open                (isolation_open),
    .sw_inputs_enable              (sw_inputs_enable),
    .sw_reset_n                    (sw_reset_n),
    .win_wr_valid                  (win_wr_valid),
    .win_wr_bank                   (win_wr_bank),
    .win_wr_addr                   (win_wr_addr),
    .win_wr_high                   (win_wr_high),
    .win_wr_data                   (win_wr_data),
    .check_start                   (check_start),
    .check_coarse                  (coarse_rotation),
    .mem_req                       (mem_req),
    .mem_write                     (mem_write),
    .mem_addr                      (mem_addr),
    .mem_wdata                     (mem_wdata),
    .switched_rst_n                (switched_rst_n),
    .switched_win_wr_valid         (switched_win_wr_valid),
    .switched_win_wr_bank          (switched_win_wr_bank),
    .switched_win_wr_addr          (switched_win_wr_addr),
    .switched_win_wr_high          (switched_win_wr_high),
    .switched_win_wr_data          (switched_win_wr_data),
    .switched_check_start          (switched_check_start),
    .switched_check_coarse         (switched_check_coarse),
    .switched_mem_req              (switched_mem_req),
    .switched_mem_write            (switched_mem_write),
    .switched_mem_addr             (switched_mem_addr),
    .switched_mem_wdata            (switched_mem_wdata),
    .switched_mem_done             (switched_mem_done),
    .switched_mem_rdata            (switched_mem_rdata),
    .switched_result_valid         (switched_result_valid),
    .switched_result_rotation      (switched_result_rotation),
    .switched_result_x_offset      (switched_result_x_offset),
    .switched_result_y_offset      (switched_result_y_offset),
    .switched_result_best          (switched_result_best),
    .switched_result_runner_up     (switched_result_runner_up),
    .switched_result_polarity      (switched_result_polarity),
    .switched_result_margin        (switched_result_margin),
    .switched_result_search_cycles (switched_result_search_cycles),
    .mem_done                      (mem_done),
    .mem_rdata                     (mem_rdata),
    .result_valid                  (result_valid),
    .result_rotation               (result_rotation),
    .result_x_offset               (result_x_offset),
    .result_y_offset               (result_y_offset),
    .result_best                   (result_best),
    .result_runner_up              (result_runner_up),
    .result_polarity               (result_polarity),
    .result_margin                 (result_margin),
    .result_search_cycles          (result_search_cycles)
  );

  pmv_clock_gate u_sw_clock_gate (
    .clk         (clk_pix),
    .enable      (sw_clock_enable),
    .test_enable (scan_en),
    .gated_clock (clk_sw)
  );

  pmv_switched #(
    .LANES (LANES)
  ) u_sw (
    .clk_sw               (clk_sw),
    .rst_sw_n             (switched_rst_n),
    .win_wr_valid         (switched_win_wr_valid),
    .win_wr_bank          (switched_win_wr_bank),
    .win_wr_addr          (switched_win_wr_addr),
    .win_wr_high          (switched_win_wr_high),
    .win_wr_data          (switched_win_wr_data),
    .check_start          (switched_check_start),
    .check_coarse         (switched_check_coarse),
    .mem_req              (switched_mem_req),
    .mem_write            (switched_mem_write),
    .mem_addr             (switched_mem_addr),
    .mem_wdata            (switched_mem_wdata),
    .mem_done             (switched_mem_done),
    .mem_rdata            (switched_mem_rdata),
    .result_valid         (switched_result_valid),
    .result_rotation      (switched_result_rotation),
    .result_x_offset      (switched_result_x_offset),
    .result_y_offset      (switched_result_y_offset),
    .result_best          (switched_result_best),
    .result_runner_up     (switched_result_runner_up),
    .result_polarity      (switched_result_polarity),
    .result_margin        (switched_result_margin),
    .result_search_cycles (switched_result_search_cycles)
  );

endmodule
