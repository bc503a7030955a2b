// AHB-Lite slave

module pmv_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        register_write,
  output logic [3:0]  register_write_index,
  output logic [31:0] register_write_data,
  output logic [3:0]  register_read_index,
  input  logic [31:0] register_read_data,
  output logic        table_write_accepted,

  input  logic        pixel_ready,
  input  logic        switched_on,
  input  logic        link_ready,

  output logic        memory_request,
  output logic        memory_write_hold,
  output logic [11:0] memory_address_hold,
  output logic [31:0] memory_wdata_hold,
  input  logic        memory_acknowledge,
  input  logic        memory_error,
  input  logic [31:0] memory_rdata
);

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  logic        transfer;
  logic        register_region;
  logic        template_region;
  logic        feature_region;
  logic        memory_region;
  logic        size_ok;
  logic        read_only;
  logic        refused;

  logic [11:0] address;
  logic [31:0] write_data;

  logic        error_first;
  logic        reset_error;
  logic        read_wait;
  logic        write_accept;
  logic        memory_wait;
  logic        memory_first;
  logic        memory_write;
  logic        memory_issued;
  logic        memory_acknowledge_seen;
  logic        memory_answer;
  logic        memory_lost;
  logic        memory_issue;

  // Decode the address phase from the pins
  assign transfer        = ahb_hsel && ahb_hready && ((ahb_htrans == HTRANS_NONSEQ) || (ahb_htrans == HTRANS_SEQ));
  assign register_region = (ahb_haddr[15:6] == 10'd0) && (ahb_haddr[5:2] <= 4'd9);
  assign template_region = (ahb_haddr[15:13] == 3'b001);
  assign feature_region  = (ahb_haddr[15:11] == 5'b01000);
  assign memory_region   = template_region || feature_region;
  assign size_ok         = (ahb_hsize == 3'b010) && (ahb_haddr[1:0] == 2'b00);
  assign read_only       = (ahb_haddr[5:2] == 4'd0) || (ahb_haddr[5:2] == 4'd6)
                        || (ahb_haddr[5:2] == 4'd7) || (ahb_haddr[5:2] == 4'd8) || (ahb_haddr[5:2] == 4'd9);
  assign refused         = !size_ok
                        || !(register_region || memory_region)
                        || (register_region && ahb_hwrite && read_only)
                        || (memory_region && !(pixel_ready && switched_on));

  // Register the address and write data pins
  // The address keeps the fields in use, haddr[14] to tell features from templates and haddr[12:2].
  always_ff @(posedge clk) begin
    if (transfer) begin
      address <= {ahb_haddr[14], ahb_haddr[12:2]};
    end
    write_data <= ahb_hwdata;
  end

  // Synchronize the memory acknowledge
  pmv_sync #(
    .WIDTH (1)
  ) u_memory_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (memory_acknowledge),
    .data_out (memory_acknowledge_seen)
  );

  assign memory_answer = memory_wait && memory_issued && memory_request && memory_acknowledge_seen;
  assign memory_lost   = memory_wait && !memory_answer && !(pixel_ready && switched_on);
  assign memory_issue  = memory_wait && !(memory_first && memory_write) && !memory_issued && !memory_lost
                      && !memory_request && !memory_acknowledge_seen && link_ready;

  // Respond to each transfer
  // Reset holds the bus in OKAY wait states and the two edges after it give a two-cycle ERROR, so that
  // any transfer whose data phase the reset caught ends legally.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_hreadyout        <= 1'b0;
      ahb_hresp            <= 1'b0;
      error_first          <= 1'b0;
      reset_error          <= 1'b1;
      read_wait            <= 1'b0;
      write_accept         <= 1'b0;
      memory_wait          <= 1'b0;
      memory_first         <= 1'b0;
      memory_write         <= 1'b0;
      table_write_accepted <= 1'b0;
    end else begin
      write_accept         <= 1'b0;
      memory_first         <= 1'b0;
      table_write_accepted <= 1'b0;
      reset_error          <= 1'b0;
      if (!ahb_hreadyout) begin
        if (reset_error) begin
          ahb_hresp     <= 1'b1;
          error_first   <= 1'b1;
        end else if (error_first) begin
          ahb_hreadyout <= 1'b1;
          error_first   <= 1'b0;
        end else if (read_wait) begin
          ahb_hreadyout <= 1'b1;
          read_wait     <= 1'b0;
        end else if (memory_answer && !memory_error) begin
          ahb_hreadyout        <= 1'b1;
          memory_wait          <= 1'b0;
          table_write_accepted <= memory_write;
        end else if (memory_answer || memory_lost) begin
          ahb_hresp     <= 1'b1;
          error_first   <= 1'b1;
          memory_wait   <= 1'b0;
        end
      end else if (transfer) begin
        if (refused) begin
          ahb_hreadyout <= 1'b0;
          ahb_hresp     <= 1'b1;
          error_first   <= 1'b1;
        end else if (memory_region) begin
          ahb_hreadyout        <= 1'b0;
          ahb_hresp            <= 1'b0;
          memory_wait          <= 1'b1;
          memory_first         <= 1'b1;
          memory_write         <= ahb_hwrite;
        end else begin
          ahb_hreadyout <= ahb_hwrite;
          ahb_hresp     <= 1'b0;
          read_wait     <= !ahb_hwrite;
          write_accept  <= ahb_hwrite;
        end
      end else begin
        ahb_hreadyout <= 1'b1;
        ahb_hresp     <= 1'b0;
      end
    end
  end

  // Return read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_hrdata <= 32'd0;
    end else if (read_wait) begin
      ahb_hrdata <= register_read_data;
    end else if (memory_answer && !memory_error) begin
      ahb_hrdata <= memory_rdata;
    end
  end

  // Commit register writes once their data is registered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      register_write <= 1'b0;
    end else begin
      register_write <= write_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (write_accept) begin
      register_write_index <= address[3:0];
    end
  end

  assign register_write_data = write_data;
  assign register_read_index = address[3:0];

  // Hand template and feature accesses to the pixel domain
  // A read is issued in the first data-phase cycle, a write one cycle later with its registered data.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_request <= 1'b0;
      memory_issued  <= 1'b0;
    end else begin
      if (memory_issue) begin
        memory_request <= 1'b1;
      end else if (memory_acknowledge_seen) begin
        memory_request <= 1'b0;
      end
      if (memory_issue) begin
        memory_issued <= 1'b1;
      end else if (memory_answer || memory_lost) begin
        memory_issued <= 1'b0;
      end
    end
  end

  // Hold the access until the handshake is idle
  always_ff @(posedge clk) begin
    if (memory_issue) begin
      memory_write_hold   <= memory_write;
      memory_address_hold <= address[11] ? {3'b100, address[8:0]} : {1'b0, address[10:0]};
      memory_wdata_hold   <= write_data;
    end
  end

endmodule
