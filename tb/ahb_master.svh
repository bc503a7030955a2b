// AHB-Lite master and response checks

localparam logic [1:0] HTRANS_IDLE = 2'b00;
localparam logic [1:0] HTRANS_BUSY = 2'b01;
localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
localparam logic [1:0] HTRANS_SEQ = 2'b11;

localparam logic [15:0] ADDRESS_ID = 16'h0000;
localparam logic [15:0] ADDRESS_CTRL = 16'h0004;
localparam logic [15:0] ADDRESS_STATUS = 16'h0008;
localparam logic [15:0] ADDRESS_MAG_THRESH = 16'h000C;
localparam logic [15:0] ADDRESS_ACCEPT = 16'h0010;
localparam logic [15:0] ADDRESS_POLARITY = 16'h0014;
localparam logic [15:0] ADDRESS_VERDICT_LO = 16'h0018;
localparam logic [15:0] ADDRESS_VERDICT_HI = 16'h001C;
localparam logic [15:0] ADDRESS_SEARCH_CYCLES = 16'h0020;
localparam logic [15:0] ADDRESS_VERDICT_COUNT = 16'h0024;
localparam logic [15:0] ADDRESS_EDGE_BASE = 16'h2000;
localparam logic [15:0] ADDRESS_FEATURE_BASE = 16'h4000;

localparam logic [31:0] ID_VALUE = 32'h504D_5602;
localparam logic [31:0] MAG_THRESH_RESET = 32'h0060_3010;
localparam logic [31:0] ACCEPT_RESET = 32'h0040_0400;
localparam logic [31:0] POLARITY_RESET = 32'h0000_0020;
localparam logic [31:0] MAG_THRESH_MASK = 32'h00FF_FFFF;
localparam logic [31:0] ACCEPT_MASK = 32'h0FFF_0FFF;
localparam logic [31:0] POLARITY_MASK = 32'h0000_03FF;

localparam logic [31:0] STATUS_PIX_READY = 32'h01;
localparam logic [31:0] STATUS_SW_ON = 32'h02;
localparam logic [31:0] STATUS_CHECK_BUSY = 32'h04;
localparam logic [31:0] STATUS_POWER_FAULT = 32'h08;
localparam logic [31:0] STATUS_OVERRUN = 32'h10;

localparam logic [31:0] CTRL_POWER_ON = 32'h1;
localparam logic [31:0] CTRL_TABLES_LOADED = 32'h2;

// Expected responses
localparam logic [3:0] RESPONSE_ZERO_WAIT = 4'd0;     // OKAY, no wait state
localparam logic [3:0] RESPONSE_REGISTER_READ = 4'd1; // OKAY after exactly one wait state
localparam logic [3:0] RESPONSE_REFUSED = 4'd2;       // two-cycle ERROR at once
localparam logic [3:0] RESPONSE_MEMORY_OKAY = 4'd3;
localparam logic [3:0] RESPONSE_MEMORY_ERROR = 4'd4;
localparam logic [3:0] RESPONSE_MEMORY_EITHER = 4'd5;
localparam logic [3:0] RESPONSE_MEMORY_AUTO = 4'd6;   // from the check intervals that the pixel side records
localparam logic [3:0] RESPONSE_CAUGHT = 4'd7;        // a reset may catch it: ERROR, or the normal response

localparam int TABLE_WORDS = 2560;
localparam int MEMORY_WAIT_LIMIT = 64;

typedef struct packed {
  logic [1:0]  trans;
  logic        select;
  logic        write;
  logic [15:0] address;
  logic [2:0]  size;
  logic [2:0]  burst;
  logic [3:0]  protection;
  logic [31:0] write_data;
  logic [3:0]  response;
  logic [31:0] read_mask;
  logic [31:0] read_value;
  logic [3:0]  other_waits;
  logic        counted;
  logic [31:0] id;
} ahb_transfer_t;

ahb_transfer_t ahb_queue[$];
int unsigned   ahb_issued;
int unsigned   ahb_completed;
logic [31:0]   ahb_result_data [0:1023];
bit            ahb_result_error [0:1023];
int            ahb_result_waits [0:1023];
realtime       ahb_result_start_ns [0:1023];
realtime       ahb_result_end_ns [0:1023];

ahb_transfer_t ahb_address_phase;
ahb_transfer_t ahb_data_phase;
bit            ahb_data_valid;
int            ahb_data_waits;
bit            ahb_data_error_cycle;
bit            ahb_data_reset;
realtime       ahb_data_start_ns;
bit            ahb_reset_event;
int            ahb_release_edge;
int            ahb_caught_idle;
bit            ahb_other_data;
bit            ahb_other_ready;
int            ahb_other_left;
int            memory_waits_min;
int            memory_waits_max;
int            memory_errors;

// Shadow of the template and feature banks: the stored word, or either of two after a write with unknown effect.
// It is kept across power cycles because the macro models keep their contents, so a phantom or lost write still shows.
logic [31:0]   table_value [0:TABLE_WORDS-1];
logic [31:0]   table_other [0:TABLE_WORDS-1];
bit            table_known [0:TABLE_WORDS-1];
bit            table_ambiguous [0:TABLE_WORDS-1];

// Checks of checked windows, as the pixel side records them
realtime       check_start_ns[$];
realtime       check_end_ns[$];
bit            check_sure[$];

// The bus ready is this slave's except in the data phase of another slave
assign ahb_hready = ahb_other_data ? ahb_other_ready : ahb_hreadyout;

always @(negedge rst_ahb_n)
  ahb_reset_event = 1'b1;

function automatic bit is_table_address(logic [15:0] address);
  return (address >= ADDRESS_EDGE_BASE && address < 16'h4000) || (address >= ADDRESS_FEATURE_BASE && address < 16'h4800);
endfunction

function automatic int table_index(logic [15:0] address);
  if (address >= ADDRESS_FEATURE_BASE)
    return 2048 + int'(address[12:2]);
  return int'(address[12:2]);
endfunction

function automatic logic [15:0] table_address(int index);
  if (index >= 2048)
    return ADDRESS_FEATURE_BASE + 16'((index - 2048) * 4);
  return ADDRESS_EDGE_BASE + 16'(index * 4);
endfunction

function automatic ahb_transfer_t idle_transfer();
  ahb_transfer_t t;
  t = '0;
  t.trans = HTRANS_IDLE;
  t.select = random_word() % 4 == 0;
  t.address = 16'(random_word());
  t.size = 3'd2;
  t.response = RESPONSE_ZERO_WAIT;
  return t;
endfunction

function automatic ahb_transfer_t make_transfer(bit write, logic [15:0] address, logic [31:0] data, logic [3:0] response);
  ahb_transfer_t t;
  t = '0;
  t.trans = HTRANS_NONSEQ;
  t.select = 1'b1;
  t.write = write;
  t.address = address;
  t.size = 3'd2;
  t.burst = 3'd0;
  t.protection = 4'b0011;
  t.write_data = data;
  t.response = response;
  return t;
endfunction

function automatic int unsigned ahb_push(ahb_transfer_t t);
  t.counted = 1'b1;
  t.id = ahb_issued;
  ahb_issued++;
  ahb_queue.push_back(t);
  return t.id;
endfunction

// Wait on one event rather than on an expression, since every inlined wait on an expression costs a trigger
event ahb_progress;

task automatic ahb_wait(int unsigned id);
  while (ahb_completed <= id)
    @(ahb_progress);
endtask

task automatic ahb_drain();
  while (ahb_completed != ahb_issued)
    @(ahb_progress);
endtask

function automatic void drive_address(ahb_transfer_t t);
  ahb_hsel = t.select;
  ahb_haddr = t.address;
  ahb_htrans = t.trans;
  ahb_hwrite = t.write;
  ahb_hsize = t.size;
  ahb_hburst = t.burst;
  ahb_hprot = t.protection;
endfunction

// Pick the response of a template or feature access from the checks around it
function automatic logic [3:0] memory_response_from_checks(realtime start_ns, realtime end_ns);
  realtime margin;
  margin = 3.0 * pix_period_ns;
  for (int i = 0; i < check_start_ns.size(); i++) begin
    if (end_ns < check_start_ns[i] - margin || start_ns > check_end_ns[i] + margin)
      continue;
    if (check_sure[i] && start_ns > check_start_ns[i] + margin && end_ns < check_end_ns[i] - margin)
      return RESPONSE_MEMORY_ERROR;
    return RESPONSE_MEMORY_EITHER;
  end
  return RESPONSE_MEMORY_OKAY;
endfunction

function automatic string transfer_text(ahb_transfer_t t);
  return $sformatf("%s 0x%04h size %0d htrans %0d hsel %0d", t.write ? "write" : "read", t.address, t.size, t.trans,
                   t.select);
endfunction

// Check a read against the table shadow and learn the word
function automatic void table_read_check(ahb_transfer_t t, logic [31:0] data);
  int index;
  index = table_index(t.address);
  if (!table_known[index]) begin
    table_known[index] = 1'b1;
    table_value[index] = data;
    return;
  end
  checks++;
  if (data == table_value[index]) begin
    table_ambiguous[index] = 1'b0;
    return;
  end
  if (table_ambiguous[index] && data == table_other[index]) begin
    table_value[index] = data;
    table_ambiguous[index] = 1'b0;
    return;
  end
  if (table_ambiguous[index])
    fail($sformatf("table read 0x%04h returned 0x%08h, expected 0x%08h or 0x%08h", t.address, data, table_value[index],
                   table_other[index]));
  else
    fail($sformatf("table read 0x%04h returned 0x%08h, expected 0x%08h", t.address, data, table_value[index]));
  table_value[index] = data;
endfunction

function automatic void table_write_done(ahb_transfer_t t, bit performed, bit maybe);
  int index;
  index = table_index(t.address);
  if (performed) begin
    table_value[index] = t.write_data;
    table_known[index] = 1'b1;
    table_ambiguous[index] = 1'b0;
  end else if (maybe && table_known[index] && table_value[index] != t.write_data) begin
    table_other[index] = t.write_data;
    table_ambiguous[index] = 1'b1;
  end
endfunction

// A wait cycle of the data phase
function automatic void ahb_wait_cycle(bit response_error);
  ahb_transfer_t t;
  t = ahb_data_phase;
  if (ahb_data_error_cycle && !ahb_data_reset)
    fail($sformatf("%s: ERROR first cycle not followed by HREADYOUT = 1", transfer_text(t)));
  ahb_data_error_cycle = response_error;
  ahb_data_waits++;
  if (ahb_data_waits > 2000 && !ahb_data_reset) begin
    fail($sformatf("%s: no response after 2000 cycles", transfer_text(t)));
    $fatal(1, "bench stopped");
  end
endfunction

// The data phase ends at this edge
function automatic void ahb_finish(bit response_error, logic [31:0] data);
  ahb_transfer_t t;
  logic [3:0] response;
  bit transfer;
  bit table_access;
  string text;
  t = ahb_data_phase;
  text = transfer_text(t);
  transfer = t.select && t.trans[1];
  table_access = transfer && is_table_address(t.address) && t.size == 3'd2 && t.address[1:0] == 2'b00;
  response = t.response;
  if (response == RESPONSE_MEMORY_AUTO)
    response = memory_response_from_checks(ahb_data_start_ns, $realtime);
  checks++;

  // Check the ERROR shape
  if (response_error && !ahb_data_error_cycle)
    fail($sformatf("%s: ERROR without its first cycle (HREADYOUT = 0, HRESP = 1)", text));

  if (ahb_data_reset) begin
    if (!response_error)
      fail($sformatf("%s: held by the AHB reset, but ended with OKAY after %0d wait states", text, ahb_data_waits));
    else if (t.write && table_access)
      table_write_done(t, 1'b0, 1'b1);
    if (!transfer)
      ahb_caught_idle++;
  end else begin
    case (response)
      RESPONSE_ZERO_WAIT: begin
        if (ahb_data_waits != 0 || response_error)
          fail($sformatf("%s: expected OKAY with no wait state, got %s after %0d wait states", text,
                         response_error ? "ERROR" : "OKAY", ahb_data_waits));
      end
      RESPONSE_REGISTER_READ: begin
        if (ahb_data_waits != 1 || response_error)
          fail($sformatf("%s: expected OKAY after one wait state, got %s after %0d wait states", text,
                         response_error ? "ERROR" : "OKAY", ahb_data_waits));
        else if ((data & t.read_mask) != (t.read_value & t.read_mask))
          fail($sformatf("%s: read 0x%08h, expected 0x%08h under mask 0x%08h", text, data, t.read_value, t.read_mask));
      end
      RESPONSE_REFUSED: begin
        if (ahb_data_waits != 1 || !response_error)
          fail($sformatf("%s: expected the two-cycle ERROR at once, got %s after %0d wait states", text,
                         response_error ? "ERROR" : "OKAY", ahb_data_waits));
      end
      RESPONSE_MEMORY_OKAY, RESPONSE_MEMORY_ERROR, RESPONSE_MEMORY_EITHER: begin
        if (ahb_data_waits < 1 || ahb_data_waits > MEMORY_WAIT_LIMIT)
          fail($sformatf("%s: template access took %0d wait states", text, ahb_data_waits));
        if (response == RESPONSE_MEMORY_OKAY && response_error)
          fail($sformatf("%s: expected OKAY, got ERROR", text));
        if (response == RESPONSE_MEMORY_ERROR && !response_error)
          fail($sformatf("%s: expected ERROR (check running), got OKAY", text));
        if (ahb_data_waits < memory_waits_min)
          memory_waits_min = ahb_data_waits;
        if (ahb_data_waits > memory_waits_max)
          memory_waits_max = ahb_data_waits;
        if (response_error)
          memory_errors++;
        if (table_access && !response_error) begin
          if (t.write)
            table_write_done(t, 1'b1, 1'b0);
          else
            table_read_check(t, data);
        end
      end
      RESPONSE_CAUGHT: begin
        if (!response_error) begin
          if (table_access && t.write)
            table_write_done(t, 1'b1, 1'b0);
          else if (table_access)
            table_read_check(t, data);
          else if (!t.write && (data & t.read_mask) != (t.read_value & t.read_mask))
            fail($sformatf("%s: read 0x%08h, expected 0x%08h under mask 0x%08h", text, data, t.read_value,
                           t.read_mask));
        end else if (table_access && t.write) begin
          table_write_done(t, 1'b0, 1'b1);
        end
      end
      default: fail($sformatf("%s: unknown response class %0d", text, response));
    endcase
  end

  if (t.counted) begin
    ahb_result_data[t.id % 1024] = data;
    ahb_result_error[t.id % 1024] = response_error;
    ahb_result_waits[t.id % 1024] = ahb_data_waits;
    ahb_result_start_ns[t.id % 1024] = ahb_data_start_ns;
    ahb_result_end_ns[t.id % 1024] = $realtime;
    ahb_completed = t.id + 1;
    -> ahb_progress;
  end
endfunction

// Edge after the rise of rst_ahb_n at which the two-cycle ERROR ends; test mode bypasses the two synchronizer stages
function automatic int ahb_release_last();
  return test_mode ? 3 : 5;
endfunction

// Check the slave's outputs at each clk_ahb edge of its reset and return the edge's number after rst_ahb_n rose, 0 while it
// is low and -1 once the sequence is over. The synchronizer releases the slave just after the second edge, so the first
// cycle after the release ends at the fourth edge and the second at the fifth.
function automatic int ahb_reset_step();
  int edge_number;
  logic expected_ready;
  logic expected_error;
  if (!rst_ahb_n || ahb_reset_event)
    ahb_release_edge = rst_ahb_n ? 1 : 0;
  else if (ahb_release_edge >= 0)
    ahb_release_edge++;
  ahb_reset_event = 1'b0;
  edge_number = ahb_release_edge;
  if (edge_number < 0)
    return edge_number;
  expected_ready = edge_number == ahb_release_last();
  expected_error = edge_number >= ahb_release_last() - 1;
  checks++;
  if (ahb_hreadyout !== expected_ready || ahb_hresp !== expected_error) begin
    if (edge_number == 0)
      fail($sformatf("HREADYOUT = %b and HRESP = %b during the AHB reset, expected 0 and 0", ahb_hreadyout, ahb_hresp));
    else
      fail($sformatf("HREADYOUT = %b and HRESP = %b at the clk_ahb edge %0d after rst_ahb_n rose, expected %b and %b",
                     ahb_hreadyout, ahb_hresp, edge_number, expected_ready, expected_error));
  end
  if (edge_number == ahb_release_last())
    ahb_release_edge = -1;
  return edge_number;
endfunction

// Run the bus: sample at the rising edge, drive after the falling edge
initial begin
  logic sampled_ready;
  logic sampled_error;
  logic [31:0] sampled_data;
  bit taken;
  bit caught;
  int release_edge;
  ahb_transfer_t next_transfer;
  ahb_issued = 0;
  ahb_completed = 0;
  ahb_reset_event = 1'b0;
  ahb_release_edge = -1;
  ahb_caught_idle = 0;
  ahb_other_data = 1'b0;
  ahb_other_ready = 1'b1;
  ahb_other_left = 0;
  ahb_data_valid = 1'b0;
  ahb_data_waits = 0;
  ahb_data_error_cycle = 1'b0;
  ahb_data_reset = 1'b0;
  memory_waits_min = 1000;
  memory_waits_max = 0;
  memory_errors = 0;
  for (int i = 0; i < TABLE_WORDS; i++) begin
    table_known[i] = 1'b0;
    table_ambiguous[i] = 1'b0;
    table_value[i] = 32'h0;
    table_other[i] = 32'h0;
  end
  ahb_address_phase = '0;
  ahb_data_phase = '0;
  drive_address(ahb_address_phase);
  ahb_hwdata = 32'h0;
  wait (monitors_on);
  forever begin
    @(posedge clk_ahb);
    sampled_ready = ahb_hready;
    sampled_error = ahb_hresp;
    sampled_data = ahb_hrdata;
    release_edge = ahb_reset_step();
    caught = release_edge >= 0 && release_edge < ahb_release_last();
    if (caught)
      ahb_data_reset = 1'b1;

    // Not selected and idle data phases see OKAY without wait states from this slave
    if (ahb_other_data && release_edge < 0 && !ahb_data_reset && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      fail("HREADYOUT or HRESP not at OKAY during another slave's data phase");

    taken = 1'b0;
    if (sampled_ready) begin
      if (ahb_data_valid && !ahb_other_data)
        ahb_finish(sampled_error, sampled_data);
      else if (ahb_data_valid && ahb_data_phase.counted) begin
        ahb_completed = ahb_data_phase.id + 1;
        -> ahb_progress;
      end
      ahb_data_phase = ahb_address_phase;
      ahb_data_valid = 1'b1;
      ahb_data_waits = 0;
      ahb_data_error_cycle = 1'b0;
      ahb_data_reset = caught;
      ahb_data_start_ns = $realtime;
      taken = 1'b1;
    end else if (ahb_data_valid && !ahb_other_data) begin
      ahb_wait_cycle(sampled_error);
    end

    @(negedge clk_ahb);
    if (taken) begin
      ahb_other_data = ahb_data_phase.trans[1] && !ahb_data_phase.select && ahb_data_phase.other_waits != 0;
      ahb_other_left = int'(ahb_data_phase.other_waits);
      ahb_other_ready = !ahb_other_data;
      // Pop into a local first: Verilator 5.046 lost the popped transfer when it was assigned in an if-else
      next_transfer = idle_transfer();
      if (ahb_queue.size() != 0)
        next_transfer = ahb_queue.pop_front();
      ahb_address_phase = next_transfer;
      drive_address(ahb_address_phase);
      ahb_hwdata = ahb_data_phase.write ? ahb_data_phase.write_data : random_word();
    end else begin
      if (ahb_other_data) begin
        ahb_other_left--;
        ahb_other_ready = ahb_other_left <= 0;
      end

      // An IDLE address phase may turn into a transfer while HREADY is low
      if (ahb_address_phase.trans == HTRANS_IDLE && !ahb_address_phase.counted && ahb_queue.size() != 0) begin
        next_transfer = ahb_queue.pop_front();
        ahb_address_phase = next_transfer;
        drive_address(ahb_address_phase);
      end
    end
  end
end

// Register access tasks
task automatic register_write(logic [15:0] address, logic [31:0] data);
  int unsigned id;
  id = ahb_push(make_transfer(1'b1, address, data, RESPONSE_ZERO_WAIT));
  ahb_wait(id);
endtask

task automatic register_read(logic [15:0] address, output logic [31:0] data);
  int unsigned id;
  ahb_transfer_t t;
  t = make_transfer(1'b0, address, 32'h0, RESPONSE_REGISTER_READ);
  t.read_mask = 32'h0;
  id = ahb_push(t);
  ahb_wait(id);
  data = ahb_result_data[id % 1024];
endtask

task automatic register_expect(logic [15:0] address, logic [31:0] value, logic [31:0] mask);
  int unsigned id;
  ahb_transfer_t t;
  t = make_transfer(1'b0, address, 32'h0, RESPONSE_REGISTER_READ);
  t.read_value = value;
  t.read_mask = mask;
  id = ahb_push(t);
  ahb_wait(id);
endtask

task automatic refused_access(bit write, logic [15:0] address, logic [2:0] size);
  int unsigned id;
  ahb_transfer_t t;
  t = make_transfer(write, address, random_word(), RESPONSE_REFUSED);
  t.size = size;
  id = ahb_push(t);
  ahb_wait(id);
endtask

// Write a read-only register, which refuses it
task automatic read_only_write(logic [15:0] address, logic [31:0] data);
  int unsigned id;
  id = ahb_push(make_transfer(1'b1, address, data, RESPONSE_REFUSED));
  ahb_wait(id);
endtask

// Template and feature access tasks
task automatic table_write(int index, logic [31:0] data, logic [3:0] response, output bit error);
  int unsigned id;
  id = ahb_push(make_transfer(1'b1, table_address(index), data, response));
  ahb_wait(id);
  error = ahb_result_error[id % 1024];
endtask

task automatic table_read(int index, logic [3:0] response, output bit error);
  int unsigned id;
  id = ahb_push(make_transfer(1'b0, table_address(index), 32'h0, response));
  ahb_wait(id);
  error = ahb_result_error[id % 1024];
endtask
