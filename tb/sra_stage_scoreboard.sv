// Stateful counter stage scoreboard

module sra_stage_scoreboard #(
  parameter int INDICES = 192
) (
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,
  input  logic [3:0]   update_valid,
  input  logic [31:0]  update_index,
  input  logic [7:0]   update_op,
  input  logic [127:0] update_operand,
  input  logic [3:0]   response_valid,
  input  logic [255:0] response_result,
  input  logic [511:0] dma_in_data,
  input  logic [63:0]  dma_in_side,
  input  logic         dma_in_valid,
  input  logic [511:0] dma_out_data,
  input  logic [63:0]  dma_out_side,
  input  logic         dma_out_valid,
  input  logic         snap_tvalid,
  input  logic [127:0] snap_tdata,
  input  logic         snap_tlast,
  input  logic         snap_tready,
  input  logic         cfg_awvalid,
  input  logic         cfg_awready,
  input  logic [7:0]   cfg_awaddr,
  input  logic         cfg_wvalid,
  input  logic         cfg_wready,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  input  logic         cfg_bvalid,
  input  logic         cfg_bready,
  input  logic [1:0]   cfg_bresp,
  input  logic         cfg_arvalid,
  input  logic         cfg_arready,
  input  logic [7:0]   cfg_araddr,
  input  logic         cfg_rvalid,
  input  logic         cfg_rready,
  input  logic [31:0]  cfg_rdata,
  input  logic [1:0]   cfg_rresp,
  input  logic         end_request,
  output logic         end_ready
);

  // Core events other than commands may reach a register read up to FUZZ cycles late, because the
  // specification leaves that lag open. Command effects are strict from the edge at which the
  // command's cfg_bvalid rises.
  localparam int HISTORY = 256;
  localparam int FUZZ = 4;
  localparam int BEATS = 2 * INDICES;
  localparam int NEVER = -1000000;
  localparam logic [31:0] CONFIG_VALUE = {4'd0, 4'd4, 4'd6, 4'd4, 16'(INDICES)};
  localparam logic [31:0] OP_SELECT_RESET = 32'hE4E4_E4E4;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int STATUS = 0;
  localparam int EPOCH = 1;
  localparam int ERRORS = 2;
  localparam int SCAN_PROGRESS = 6;

  // Edge count
  int cycle;
  bit trace;

  // Per-edge samples
  bit core_reset_at [HISTORY];
  bit cfg_edge_at [HISTORY];
  logic [576:0] dma_sample [4];

  // Counters and snapshots
  logic [63:0] counter [4][INDICES];
  logic [63:0] snapshot [4][INDICES];
  logic [63:0] packet_source [4][INDICES];

  // Expected responses by observation edge
  bit expect_valid [4][8];
  logic [63:0] expect_value [4][8];

  // Requests of the previous edge
  logic [3:0] previous_valid;
  logic [31:0] previous_index;
  logic [7:0] previous_op;
  logic [127:0] previous_operand;
  bit [3:0] pending_range;

  // OP_SELECT changes
  int opsel_edge [16];
  logic [31:0] opsel_value [16];
  int opsel_count;

  // Register model
  bit core_seen;
  int core_first_edge;
  logic [31:0] epoch;
  logic [5:0] errors_value;
  logic [5:0] errors_unknown;
  int errors_unknown_since [6];
  int range_event_edge [4];
  bit scan_busy_value;
  bit scan_busy_unknown;
  int drain_edge;
  int uncertain_until;
  int last_request_edge;
  logic [31:0] strict_mask [3];

  // Scan progress model
  // Each pipe's count after an edge lies between a low bound, raised by the indices whose first beat was presented,
  // and a high bound, raised by the idle cycles of the scan and held within 4 of those indices. slots counts the
  // idle cycles, so that a read that fixes the count can carry a new high bound forward. A SCAN or ABORT cut by
  // rst_cfg_n leaves the high bound open until a read.
  logic [3:0] request_at [HISTORY];
  int progress_low [4];
  int progress_high [4];
  int progress_slots [4];
  int progress_floor;
  bit progress_known;
  bit progress_reading;
  bit progress_open;
  int progress_generation;
  int progress_scan_edge;
  int progress_abort_edge;
  int progress_low_at [4][HISTORY];
  int progress_high_at [4][HISTORY];
  int progress_slots_at [4][HISTORY];
  bit progress_known_at [HISTORY];
  int progress_generation_at [HISTORY];

  // Register history by cycle
  // Each cycle keeps the register values, the bits that may read either way and the bits changed by a
  // command at the edge that began the cycle.
  int history_cycle [HISTORY];
  logic [31:0] history_value [3][HISTORY];
  logic [31:0] history_unknown [3][HISTORY];
  logic [31:0] history_strict [3][HISTORY];

  // Stream model
  // close_mode is 0 for real beats, 1 once only the all-zero closing beat may follow, and 2 where the
  // specification allows either after an ABORT.
  bit stream_active;
  int beats_accepted;
  int max_presented;
  bit packet_started;
  int close_mode;
  bit aborted_before;
  bit previous_held;
  logic [127:0] previous_data;
  bit previous_last;
  bit open_in_cycle [HISTORY];
  logic previous_tvalid;
  logic [127:0] previous_tdata;
  logic previous_tlast;
  logic previous_tready;

  // AXI4-Lite write state
  bit cfg_seen;
  bit cfg_reset_active;
  bit write_address_held;
  bit write_data_held;
  logic [7:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  int write_held_edge;
  bit write_response_risen;
  logic [1:0] write_expected;
  bit write_either;
  bit lost_command_pending;
  int lost_command_edge;
  logic [7:0] lost_address;
  logic [31:0] lost_data;
  logic [3:0] lost_strobe;
  int lost_held_edge;

  // AXI4-Lite read state
  bit read_outstanding;
  logic [7:0] read_address;
  int read_accept_edge;
  bit read_response_risen;
  bit read_checked;
  logic [31:0] read_seen_data;
  logic [1:0] read_seen_response;

  // Previous cycle of the response channels
  logic previous_bvalid;
  logic [1:0] previous_bresp;
  logic previous_rvalid;
  logic [31:0] previous_rdata;
  logic [1:0] previous_rresp;

  // Report a mismatch and stop
  task automatic fail(input string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    $finish;
  endtask

  // Compute a function
  function automatic logic [63:0] apply_function(input logic [1:0] code, input logic [63:0] value,
                                                 input logic [31:0] operand);
    logic [63:0] wide;
    wide = {32'd0, operand};
    case (code)
      2'd0: return {value[63:40] + 24'd1, value[39:0] + wide[39:0]};
      2'd1: return value + wide;
      2'd2: return (value > wide) ? value : wide;
      default: return value;
    endcase
  endfunction

  // Look up OP_SELECT in force at an edge
  function automatic logic [31:0] opsel_at(input int edge_number);
    for (int k = opsel_count - 1; k >= 0 && k >= opsel_count - 16; k--) begin
      if (opsel_edge[k % 16] <= edge_number) begin
        return opsel_value[k % 16];
      end
    end
    return OP_SELECT_RESET;
  endfunction

  // Record an OP_SELECT change
  task automatic opsel_change(input int edge_number, input logic [31:0] value);
    opsel_edge[opsel_count % 16] = edge_number;
    opsel_value[opsel_count % 16] = value;
    opsel_count++;
  endtask

  // Check for a core reset in an edge range
  function automatic bit core_reset_between(input int first, input int last);
    for (int x = first; x <= last; x++) begin
      if (x >= 0 && core_reset_at[x % HISTORY]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Drain state of a cycle: 0, 1, or 2 for either
  function automatic int drain_state(input int x);
    int distance;
    distance = x - drain_edge;
    if (distance >= 0 && distance <= 5) begin
      return 1;
    end
    if (distance == 6) begin
      return 2;
    end
    return 0;
  endfunction

  // Expected beat of the open packet
  function automatic logic [127:0] beat_data(input int beat);
    int index;
    index = beat / 2;
    if (beat % 2 == 0) begin
      return {packet_source[1][index], packet_source[0][index]};
    end
    return {packet_source[3][index], packet_source[2][index]};
  endfunction

  // Initialize the model
  initial begin
    cycle = 0;
    trace = $test$plusargs("trace");
    for (int x = 0; x < HISTORY; x++) begin
      core_reset_at[x] = 0;
      cfg_edge_at[x] = 0;
      history_cycle[x] = NEVER;
      open_in_cycle[x] = 0;
      request_at[x] = '0;
      progress_known_at[x] = 0;
      progress_generation_at[x] = 0;
    end
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 8; k++) begin
        expect_valid[p][k] = 0;
        expect_value[p][k] = '0;
      end
      for (int i = 0; i < INDICES; i++) begin
        counter[p][i] = '0;
        snapshot[p][i] = '0;
        packet_source[p][i] = '0;
      end
      range_event_edge[p] = NEVER;
      dma_sample[p] = '0;
      progress_low[p] = 0;
      progress_high[p] = INDICES;
      progress_slots[p] = 0;
    end
    progress_floor = 0;
    progress_known = 0;
    progress_reading = 0;
    progress_open = 0;
    progress_generation = 0;
    progress_scan_edge = NEVER;
    progress_abort_edge = NEVER;
    for (int b = 0; b < 6; b++) begin
      errors_unknown_since[b] = NEVER;
    end
    previous_valid = '0;
    previous_index = '0;
    previous_op = '0;
    previous_operand = '0;
    pending_range = '0;
    opsel_count = 0;
    core_seen = 0;
    core_first_edge = NEVER;
    epoch = '0;
    errors_value = '0;
    errors_unknown = '0;
    scan_busy_value = 0;
    scan_busy_unknown = 0;
    drain_edge = NEVER;
    uncertain_until = NEVER;
    last_request_edge = NEVER;
    for (int r = 0; r < 3; r++) begin
      strict_mask[r] = '0;
    end
    stream_active = 0;
    beats_accepted = 0;
    max_presented = -1;
    packet_started = 0;
    close_mode = 0;
    aborted_before = 0;
    previous_held = 0;
    previous_data = '0;
    previous_last = 0;
    previous_tvalid = 0;
    previous_tdata = '0;
    previous_tlast = 0;
    previous_tready = 0;
    cfg_seen = 0;
    cfg_reset_active = 0;
    write_address_held = 0;
    write_data_held = 0;
    write_address = '0;
    write_data = '0;
    write_strobe = '0;
    write_held_edge = NEVER;
    write_response_risen = 0;
    write_expected = OKAY;
    write_either = 0;
    lost_command_pending = 0;
    lost_command_edge = NEVER;
    lost_address = '0;
    lost_data = '0;
    lost_strobe = '0;
    lost_held_edge = NEVER;
    read_outstanding = 0;
    read_address = '0;
    read_accept_edge = NEVER;
    read_response_risen = 0;
    read_checked = 0;
    read_seen_data = '0;
    read_seen_response = OKAY;
    previous_bvalid = 0;
    previous_bresp = OKAY;
    previous_rvalid = 0;
    previous_rdata = '0;
    previous_rresp = OKAY;
    end_ready = 0;
  end

  // Set an ERRORS bit
  task automatic set_error(input int bit_number, input bit strict);
    errors_value[bit_number] = 1;
    errors_unknown[bit_number] = 0;
    if (strict) begin
      strict_mask[ERRORS][bit_number] = 1;
    end
  endtask

  // Perform a command or clear at edge F
  task automatic perform_core_write(input logic [7:0] address, input logic [31:0] data,
                                    input logic [3:0] strobe, input int held_edge, input int flip_edge,
                                    input bit response_known, input logic [1:0] response_seen,
                                    output logic [1:0] expected, output bit either);
    int offset;
    bit reset_window;
    int refusal;
    bit do_flip;
    bit do_scan;
    bit do_abort;
    int busy;
    int drain;
    bit open;

    offset = int'(address[7:2]);
    either = 0;
    expected = OKAY;
    if (held_edge <= flip_edge) begin
      reset_window = core_reset_between(held_edge, flip_edge);
    end else begin
      reset_window = core_reset_between(flip_edge, flip_edge + 1);
    end

    // Judge a write with byte 0 off
    if (!strobe[0]) begin
      expected = OKAY;
      either = reset_window || core_reset_at[(flip_edge + 1) % HISTORY];
      return;
    end

    // Refuse anything that meets a core reset
    if (reset_window) begin
      expected = SLVERR;
      return;
    end

    // Allow either response when the reset starts at the response edge
    if (core_reset_at[(flip_edge + 1) % HISTORY]) begin
      either = 1;
    end

    // Clear ERRORS bits
    if (offset == 4) begin
      for (int b = 0; b < 6; b++) begin
        if (data[b]) begin
          strict_mask[ERRORS][b] = 1;
          errors_unknown[b] = 0;
          errors_value[b] = 0;
          if (b < 4 && range_event_edge[b] >= flip_edge - 3 && range_event_edge[b] < flip_edge) begin
            errors_unknown[b] = 1;
            errors_unknown_since[b] = flip_edge;
          end
        end
      end
      return;
    end

    // Judge the commands on the state before the edge
    do_flip = data[0];
    do_scan = data[1];
    do_abort = data[2];
    if (!(do_flip || do_scan || do_abort)) begin
      return;
    end
    busy = scan_busy_unknown ? 2 : int'(scan_busy_value);
    drain = drain_state(flip_edge - 1);
    open = open_in_cycle[(flip_edge - 1) % HISTORY];
    refusal = 0;
    if (do_flip && (busy == 1 || drain == 1)) begin
      refusal = 1;
    end
    if (do_scan && (busy == 1 || open)) begin
      refusal = 1;
    end
    if (refusal == 0) begin
      if (do_flip && (busy == 2 || drain == 2)) begin
        refusal = 2;
      end
      if (do_scan && busy == 2) begin
        refusal = 2;
      end
    end

    // Take the outcome from the response where the state allows either
    if (refusal == 2) begin
      if (!response_known) begin
        fail("scoreboard: a command with an open outcome has no response to resolve it");
      end
      refusal = (response_seen == SLVERR) ? 1 : 0;
      if (refusal == 0 && busy == 2) begin
        scan_busy_value = 0;
        scan_busy_unknown = 0;
      end
    end
    if (refusal == 1) begin
      expected = SLVERR;
      set_error(4, 1);
      return;
    end

    // Perform ABORT, FLIP and SCAN in order
    if (do_abort) begin
      perform_abort(flip_edge);
    end

    // Freeze the snapshot
    if (do_flip) begin
      for (int p = 0; p < 4; p++) begin
        for (int i = 0; i < INDICES; i++) begin
          snapshot[p][i] = counter[p][i];
        end
      end
      epoch = epoch + 1;
      strict_mask[EPOCH] = '1;
      drain_edge = flip_edge;
      strict_mask[STATUS][1] = 1;
    end

    // Open the packet
    if (do_scan) begin
      for (int p = 0; p < 4; p++) begin
        for (int i = 0; i < INDICES; i++) begin
          packet_source[p][i] = snapshot[p][i];
        end
      end
      stream_active = 1;
      beats_accepted = 0;
      max_presented = -1;
      packet_started = 0;
      close_mode = 0;
      previous_held = 0;
      scan_busy_value = 1;
      scan_busy_unknown = 0;
      strict_mask[STATUS][0] = 1;
      progress_scan_edge = flip_edge;
    end
  endtask

  // Stop a scan
  task automatic perform_abort(input int abort_edge);
    bit running;
    running = scan_busy_value || scan_busy_unknown;
    progress_abort_edge = abort_edge;

    // Close or drop the packet unless its last index was presented
    if (stream_active && close_mode == 0 && max_presented < BEATS - 2) begin
      if (packet_started) begin
        if (scan_busy_value && !scan_busy_unknown) begin
          close_mode = 1;
          set_error(5, 1);
        end else begin
          close_mode = 2;
          aborted_before = errors_value[5];
          errors_unknown[5] = 1;
          errors_unknown_since[5] = abort_edge;
          strict_mask[ERRORS][5] = 1;
        end
      end else if (running) begin
        stream_active = 0;
        set_error(5, 1);
      end
    end

    // Clear scan busy at once
    scan_busy_value = 0;
    scan_busy_unknown = 0;
    strict_mask[STATUS][0] = 1;
  endtask

  // Judge a write when its response rises at edge B
  task automatic judge_write(input int response_edge, input logic [1:0] response_seen);
    int offset;
    offset = int'(write_address[7:2]);
    if (trace) begin
      $display("trace %0d: write 0x%08h strobe %04b to 0x%02h held at %0d, response %0d at %0d (busy %0d/%0d, drain %0d, open %0d)",
               cycle, write_data, write_strobe, write_address, write_held_edge, response_seen, response_edge,
               scan_busy_value, scan_busy_unknown, drain_state(response_edge - 2), open_in_cycle[(response_edge - 2) % HISTORY]);
    end
    write_either = 0;
    case (offset)
      0, 4: begin
        perform_core_write(write_address, write_data, write_strobe, write_held_edge, response_edge - 1, 1,
                           response_seen, write_expected, write_either);
      end
      2: begin
        logic [31:0] value;
        value = opsel_at(response_edge);
        for (int b = 0; b < 4; b++) begin
          if (write_strobe[b]) begin
            value[8*b +: 8] = write_data[8*b +: 8];
          end
        end
        opsel_change(response_edge, value);
        write_expected = OKAY;
      end
      default: begin
        write_expected = SLVERR;
      end
    endcase
  endtask

  // Allowed values of a register bit in a read window
  task automatic allowed_bits(input int register, input int accept_edge, output logic [31:0] allow_zero,
                              output logic [31:0] allow_one);
    int low;
    int x;
    allow_zero = '0;
    allow_one = '0;
    for (int b = 0; b < 32; b++) begin
      low = accept_edge - 1 - FUZZ;
      for (x = accept_edge - 1; x > accept_edge - 1 - FUZZ; x--) begin
        if (history_cycle[x % HISTORY] == x && history_strict[register][x % HISTORY][b]) begin
          low = x;
          break;
        end
      end
      for (x = low; x <= accept_edge - 1; x++) begin
        if (x < 0 || history_cycle[x % HISTORY] != x || history_unknown[register][x % HISTORY][b]) begin
          allow_zero[b] = 1;
          allow_one[b] = 1;
        end else if (history_value[register][x % HISTORY][b]) begin
          allow_one[b] = 1;
        end else begin
          allow_zero[b] = 1;
        end
      end
    end
  endtask

  // Check the data of a read
  task automatic check_read(input logic [7:0] address, input int accept_edge, input logic [31:0] data,
                            input logic [1:0] response);
    int offset;
    logic [31:0] allow_zero;
    logic [31:0] allow_one;
    logic [31:0] expected;
    offset = int'(address[7:2]);
    if (trace) begin
      $display("trace %0d: read of 0x%02h accepted at %0d: 0x%08h response %0d", cycle, address, accept_edge, data,
               response);
    end
    case (offset)
      0: expected = '0;
      2: expected = opsel_at(accept_edge);
      5: expected = CONFIG_VALUE;
      default: expected = '0;
    endcase
    if (offset <= SCAN_PROGRESS && response != OKAY) begin
      fail($sformatf("read of offset 0x%02h: response %0d, expected OKAY", address, response));
    end
    if (offset > SCAN_PROGRESS && response != SLVERR) begin
      fail($sformatf("read of unmapped offset 0x%02h: response %0d, expected SLVERR", address, response));
    end

    // Compare SCAN_PROGRESS against its bounds
    if (offset == SCAN_PROGRESS) begin
      check_progress(address, accept_edge, data);
      return;
    end

    // Compare fixed registers
    if (offset == 0 || offset == 2 || offset >= 5) begin
      if (data != expected) begin
        fail($sformatf("read of offset 0x%02h accepted at %0d: 0x%08h, expected 0x%08h", address,
                       accept_edge, data, expected));
      end
      return;
    end

    // Compare core registers against their window
    allowed_bits(offset == 1 ? STATUS : (offset == 3 ? EPOCH : ERRORS), accept_edge, allow_zero, allow_one);
    if (offset == 1) begin
      allow_one[31:4] = '0;
      if (core_reset_at[accept_edge % HISTORY]) begin
        allow_one[2] = 1;
      end else begin
        allow_zero[2] = 1;
      end
    end
    if (offset == 4) begin
      allow_one[31:6] = '0;
    end
    for (int b = 0; b < 32; b++) begin
      if ((data[b] && !allow_one[b]) || (!data[b] && !allow_zero[b])) begin
        fail($sformatf("read of offset 0x%02h accepted at %0d: 0x%08h, bit %0d not allowed (may be one 0x%08h, zero 0x%08h)",
                       address, accept_edge, data, b, allow_one, allow_zero));
      end
    end

    // Resolve open ERRORS bits from what was read
    if (offset == 4) begin
      for (int b = 0; b < 6; b++) begin
        if (errors_unknown[b] && accept_edge > errors_unknown_since[b] + 2 * FUZZ) begin
          errors_unknown[b] = 0;
          errors_value[b] = data[b];
        end else if (errors_unknown[b] && data[b]) begin
          errors_unknown[b] = 0;
          errors_value[b] = 1;
        end
      end
    end
  endtask

  // Advance the scan progress model over edge x
  // A cycle in which no request of a pipe is sampled lets a read be issued at the edge that ends it, so edge x
  // can count a read when edge x - 1 sampled no request. A flip's drain holds the reads off up to edge F + 6.
  // The count of edge x is taken before a command performed at x, so a read issued at an ABORT edge counts and
  // one at a SCAN edge does not.
  task automatic progress_step(input int x);
    if (!core_seen || x < core_first_edge) begin
      return;
    end
    if (core_reset_at[x % HISTORY]) begin
      for (int p = 0; p < 4; p++) begin
        progress_low[p] = 0;
        progress_high[p] = 0;
        progress_slots[p] = 0;
      end
      progress_floor = 0;
      progress_known = 1;
      progress_reading = 0;
      progress_open = 0;
      progress_generation++;
      return;
    end

    // Count the idle cycles of a running scan
    if (progress_reading && x - drain_edge > 6) begin
      for (int p = 0; p < 4; p++) begin
        if (!request_at[(x - 1) % HISTORY][p]) begin
          progress_slots[p]++;
          if (progress_high[p] < INDICES) begin
            progress_high[p]++;
          end
        end
      end
    end

    // Apply the commands of the edge
    if (progress_abort_edge == x) begin
      progress_reading = 0;
    end
    if (progress_scan_edge == x) begin
      for (int p = 0; p < 4; p++) begin
        progress_low[p] = 0;
        progress_high[p] = 0;
        progress_slots[p] = 0;
      end
      progress_floor = 0;
      progress_reading = 1;
      progress_generation++;
    end
    if (progress_open) begin
      for (int p = 0; p < 4; p++) begin
        progress_high[p] = INDICES;
      end
    end
  endtask

  // Raise the low bounds for a presented beat
  // Beat 2i comes from the stream register, which then holds index i of every pipe.
  task automatic progress_beat(input int beat);
    if (progress_floor < beat / 2 + 1) begin
      progress_floor = beat / 2 + 1;
    end
    for (int p = 0; p < 4; p++) begin
      if (progress_low[p] < progress_floor) begin
        progress_low[p] = progress_floor;
      end
      if (progress_high[p] < progress_low[p] && !progress_open) begin
        fail($sformatf("snapshot beat %0d presented after %0d idle cycles of pipe %0d in the scan", beat,
                       progress_high[p], p));
      end
    end
  endtask

  // Check a SCAN_PROGRESS read and fix the count from it
  task automatic check_progress(input logic [7:0] address, input int accept_edge, input logic [31:0] data);
    int x;
    int slot;
    int seen;
    int low;
    int high;

    // Expect zero at an edge in core reset
    if (core_reset_at[accept_edge % HISTORY]) begin
      if (data != '0) begin
        fail($sformatf("read of offset 0x%02h accepted at %0d in core reset: 0x%08h, expected 0", address,
                       accept_edge, data));
      end
      return;
    end

    // Skip a read whose cycle is not modelled
    x = accept_edge - 1;
    slot = x % HISTORY;
    if (history_cycle[slot] != x || !progress_known_at[slot] || x <= uncertain_until) begin
      return;
    end

    // Compare every byte with its bounds
    for (int p = 0; p < 4; p++) begin
      seen = int'(data[8*p +: 8]);
      low = progress_low_at[p][slot];
      high = progress_high_at[p][slot];
      if (trace) begin
        $display("trace %0d: SCAN_PROGRESS pipe %0d reads %0d, bounds %0d to %0d", cycle, p, seen, low, high);
      end
      if (seen < low || seen > high) begin
        fail($sformatf("read of offset 0x%02h accepted at %0d: 0x%08h, pipe %0d reads %0d, expected %0d to %0d",
                       address, accept_edge, data, p, seen, low, high));
      end
    end

    // Carry the fixed count forward
    if (progress_generation_at[slot] != progress_generation) begin
      return;
    end
    for (int p = 0; p < 4; p++) begin
      seen = int'(data[8*p +: 8]);
      high = seen + progress_slots[p] - progress_slots_at[p][slot];
      if (progress_low[p] < seen) begin
        progress_low[p] = seen;
      end
      if (progress_high[p] > high) begin
        progress_high[p] = (high < INDICES) ? high : INDICES;
      end
    end
    progress_open = 0;
  endtask

  // Process the stream at edge e (cycle e - 1 and the handshake at e)
  task automatic process_stream(input int e, input logic tvalid, input logic [127:0] tdata, input logic tlast,
                                input logic tready);
    int x;
    int beat;
    bit accepted;
    x = e - 1;

    // Check idle data
    if (!tvalid && tdata != '0) begin
      fail($sformatf("snap_tdata 0x%032h while snap_tvalid is low", tdata));
    end

    // Check that a presented beat holds
    if (previous_held && (!tvalid || tdata != previous_data || tlast != previous_last)) begin
      fail($sformatf("snapshot beat changed before it was accepted (tvalid %0d, tdata 0x%032h, expected 0x%032h)",
                     tvalid, tdata, previous_data));
    end

    // Judge a new beat
    if (tvalid && !previous_held) begin
      beat = beats_accepted;
      if (close_mode == 2) begin
        if (tdata == '0 && tlast) begin
          close_mode = 1;
          errors_unknown[5] = 0;
          errors_value[5] = 1;
        end else begin
          close_mode = 0;
          errors_unknown[5] = 0;
          errors_value[5] = aborted_before;
        end
      end
      if (close_mode == 1) begin
        if (tdata != '0 || !tlast) begin
          fail($sformatf("aborted packet: beat %0d is 0x%032h tlast %0d, expected the all-zero closing beat",
                         beat, tdata, tlast));
        end
      end else if (stream_active) begin
        if (tdata != beat_data(beat) || tlast != (beat == BEATS - 1)) begin
          fail($sformatf("snapshot beat %0d (index %0d): 0x%032h tlast %0d, expected 0x%032h tlast %0d", beat,
                         beat / 2, tdata, tlast, beat_data(beat), beat == BEATS - 1));
        end
        if (beat > max_presented) begin
          max_presented = beat;
        end
        progress_beat(beat);
        // Let scan busy read either way near the end, because the last index may already sit in a FIFO of
        // four entries or in the packer while an earlier index is presented.
        if (beat >= 2 * (INDICES - 7) && scan_busy_value) begin
          scan_busy_unknown = 1;
        end
        if (beat >= BEATS - 2) begin
          scan_busy_value = 0;
          scan_busy_unknown = 0;
        end
      end else begin
        fail($sformatf("snapshot beat 0x%032h presented with no scan or open packet", tdata));
      end
    end
    if (tvalid) begin
      packet_started = 1;
    end
    open_in_cycle[x % HISTORY] = packet_started;

    // Drop everything at a core reset
    if (core_reset_at[e % HISTORY]) begin
      stream_active = 0;
      close_mode = 0;
      packet_started = 0;
      previous_held = 0;
      beats_accepted = 0;
      max_presented = -1;
      return;
    end

    // Take the handshake
    accepted = tvalid && tready;
    if (accepted) begin
      previous_held = 0;
      if (tlast) begin
        stream_active = 0;
        close_mode = 0;
        packet_started = 0;
        beats_accepted = 0;
        max_presented = -1;
      end else begin
        beats_accepted++;
      end
    end else if (tvalid) begin
      previous_held = 1;
      previous_data = tdata;
      previous_last = tlast;
    end else begin
      previous_held = 0;
    end
  endtask

  // Store the register state of cycle x
  task automatic finalize_history(input int x);
    int slot;
    int drain;
    slot = x % HISTORY;
    history_cycle[slot] = x;
    drain = drain_state(x);
    history_value[STATUS][slot] = {28'd0, open_in_cycle[slot], core_reset_at[slot], drain == 1, scan_busy_value};
    history_unknown[STATUS][slot] = {30'd0, drain == 2, scan_busy_unknown};
    history_value[EPOCH][slot] = epoch;
    history_unknown[EPOCH][slot] = '0;
    history_value[ERRORS][slot] = {26'd0, errors_value};
    history_unknown[ERRORS][slot] = {26'd0, errors_unknown};
    if (!core_seen || x < core_first_edge || x <= uncertain_until) begin
      for (int r = 0; r < 3; r++) begin
        history_unknown[r][slot] = '1;
      end
    end
    for (int r = 0; r < 3; r++) begin
      history_strict[r][slot] = strict_mask[r];
      strict_mask[r] = '0;
    end
    for (int p = 0; p < 4; p++) begin
      if (progress_reading && !progress_open && progress_high[p] > progress_floor + 4) begin
        progress_high[p] = progress_floor + 4;
      end
      progress_low_at[p][slot] = progress_low[p];
      progress_high_at[p][slot] = progress_high[p];
      progress_slots_at[p][slot] = progress_slots[p];
    end
    progress_known_at[slot] = progress_known;
    progress_generation_at[slot] = progress_generation;
  endtask

  // Reset the core side of the model
  task automatic reset_registers();
    epoch = '0;
    errors_value = '0;
    errors_unknown = '0;
    scan_busy_value = 0;
    scan_busy_unknown = 0;
    drain_edge = NEVER;
    for (int p = 0; p < 4; p++) begin
      range_event_edge[p] = NEVER;
    end
  endtask

  // Check every edge
  always @(posedge clk_core) begin : check
    int t;
    logic [576:0] dma_now;
    bit cfg_edge;
    bit b_handshake;
    bit r_handshake;
    int offset;

    cycle++;
    t = cycle;
    cfg_edge = clk_cfg;
    core_reset_at[t % HISTORY] = !rst_core_n;
    cfg_edge_at[t % HISTORY] = cfg_edge;
    request_at[t % HISTORY] = update_valid;
    if (!rst_core_n && !core_seen) begin
      core_seen = 1;
      core_first_edge = t;
    end

    // Check the pass-through
    dma_now = {dma_in_valid, dma_in_side, dma_in_data};
    if (t >= 3 && {dma_out_valid, dma_out_side, dma_out_data} != dma_sample[(t - 2) % 4]) begin
      fail("pass-through output differs from the input two edges earlier");
    end
    dma_sample[t % 4] = dma_now;

    // Check outputs in configuration reset
    // The five handshake outputs are gated by rst_cfg_n, so they are checked from the cycle in
    // which it falls, ahead of the first edge that samples it.
    if (!rst_cfg_n && (cfg_awready || cfg_wready || cfg_bvalid || cfg_arready || cfg_rvalid)) begin
      fail("AXI4-Lite ready or valid high while rst_cfg_n is asserted");
    end

    // Check that responses hold
    if (cfg_seen && !cfg_reset_active && rst_cfg_n) begin
      if (previous_bvalid && (!cfg_bvalid || cfg_bresp != previous_bresp)) begin
        fail("cfg_bvalid or cfg_bresp changed before cfg_bready");
      end
      if (previous_rvalid && (!cfg_rvalid || cfg_rdata != previous_rdata || cfg_rresp != previous_rresp)) begin
        fail("cfg_rvalid, cfg_rdata or cfg_rresp changed before cfg_rready");
      end
    end

    // Detect a rising write response (edge B = t - 1)
    if (cfg_seen && !cfg_reset_active && cfg_bvalid && !write_response_risen) begin
      if (!(write_address_held && write_data_held)) begin
        fail("cfg_bvalid rose without a complete write");
      end
      if (!cfg_edge_at[(t - 1) % HISTORY]) begin
        fail("cfg_bvalid rose between clk_cfg edges");
      end
      write_response_risen = 1;
      judge_write(t - 1, cfg_bresp);
    end
    if (cfg_seen && !cfg_reset_active && cfg_bvalid && !write_either && cfg_bresp != write_expected) begin
      fail($sformatf("write of 0x%08h (strobe %04b) to offset 0x%02h: response %0d, expected %0d", write_data,
                     write_strobe, write_address, cfg_bresp, write_expected));
    end

    // Detect rising read data
    if (cfg_seen && !cfg_reset_active && cfg_rvalid && !read_response_risen) begin
      if (!read_outstanding) begin
        fail("cfg_rvalid rose without a read");
      end
      read_response_risen = 1;
      read_seen_data = cfg_rdata;
      read_seen_response = cfg_rresp;
    end

    // Take clk_cfg handshakes
    b_handshake = 0;
    r_handshake = 0;
    if (cfg_edge) begin
      if (!rst_cfg_n) begin
        if (write_address_held && write_data_held && !write_response_risen && write_address[7:2] inside {0, 4}
            && write_strobe[0]) begin
          lost_command_pending = 1;
          lost_command_edge = t;
          lost_address = write_address;
          lost_data = write_data;
          lost_strobe = write_strobe;
          lost_held_edge = write_held_edge;
          uncertain_until = t + 16;
          if (write_address[7:2] == 0 && write_data[2:1] != 0) begin
            progress_open = 1;
          end
          if (last_request_edge >= write_held_edge) begin
            fail("bench: update sampled while a command cut by rst_cfg_n has an open edge");
          end
          for (int x = write_held_edge; x <= t - 2; x++) begin
            for (int r = 0; r < 3; r++) begin
              history_unknown[r][x % HISTORY] = '1;
            end
          end
        end
        if (write_address_held && write_data_held && !write_response_risen && write_address[7:2] == 2) begin
          fail("bench: an OP_SELECT write cut by rst_cfg_n is not modelled");
        end
        if (!cfg_seen) begin
          cfg_seen = 1;
        end
        if (!cfg_reset_active) begin
          opsel_change(t, OP_SELECT_RESET);
        end
        cfg_reset_active = 1;
        write_address_held = 0;
        write_data_held = 0;
        write_response_risen = 0;
        write_held_edge = NEVER;
        read_outstanding = 0;
        read_response_risen = 0;
        read_checked = 0;
      end else if (cfg_seen) begin

        // Check the first edge with rst_cfg_n high
        if (cfg_reset_active) begin
          if ((cfg_awvalid && !cfg_awready) || (cfg_wvalid && !cfg_wready) || (cfg_arvalid && !cfg_arready)) begin
            fail("AXI4-Lite transfer not accepted in the first cycle after rst_cfg_n");
          end
        end
        cfg_reset_active = 0;

        // Close responses
        if (cfg_bvalid && cfg_bready) begin
          b_handshake = 1;
          write_address_held = 0;
          write_data_held = 0;
          write_response_risen = 0;
          write_held_edge = NEVER;
        end
        if (cfg_rvalid && cfg_rready) begin
          r_handshake = 1;
          read_outstanding = 0;
          read_response_risen = 0;
          read_checked = 0;
        end

        // Take address and data
        if (cfg_awvalid && cfg_awready) begin
          if (write_address_held) begin
            fail("write address accepted while a write is outstanding");
          end
          write_address_held = 1;
          write_address = cfg_awaddr;
        end
        if (cfg_wvalid && cfg_wready) begin
          if (write_data_held) begin
            fail("write data accepted while a write is outstanding");
          end
          write_data_held = 1;
          write_data = cfg_wdata;
          write_strobe = cfg_wstrb;
        end
        if (write_address_held && write_data_held && write_held_edge == NEVER) begin
          write_held_edge = t;
        end
        if (cfg_arvalid && cfg_arready) begin
          if (read_outstanding) begin
            fail("read address accepted while a read is outstanding");
          end
          read_outstanding = 1;
          read_address = cfg_araddr;
          read_accept_edge = t;
        end
      end
    end
    previous_bvalid = cfg_bvalid && !b_handshake && !(cfg_edge && !rst_cfg_n);
    previous_bresp = cfg_bresp;
    previous_rvalid = cfg_rvalid && !r_handshake && !(cfg_edge && !rst_cfg_n);
    previous_rdata = cfg_rdata;
    previous_rresp = cfg_rresp;

    // Perform a command cut by rst_cfg_n, at the reset edge
    if (lost_command_pending && t == lost_command_edge + 2) begin
      logic [1:0] unused_response;
      bit unused_either;
      perform_core_write(lost_address, lost_data, lost_strobe, lost_held_edge, lost_command_edge, 0, OKAY,
                         unused_response, unused_either);
      lost_command_pending = 0;
    end

    // Reset registers of cycle t - 2
    if (core_seen && t >= 2 && core_reset_at[(t - 2) % HISTORY]) begin
      reset_registers();
    end

    // Apply range events of edge t - 2
    for (int p = 0; p < 4; p++) begin
      if (pending_range[p]) begin
        set_error(p, 0);
        range_event_edge[p] = t - 2;
      end
    end
    pending_range = '0;

    // Advance scan progress over edge t - 2
    if (t >= 2) begin
      progress_step(t - 2);
    end

    // Process the stream of edge t - 1
    if (core_seen && t - 2 >= core_first_edge) begin
      process_stream(t - 1, previous_tvalid, previous_tdata, previous_tlast, previous_tready);
    end
    previous_tvalid = snap_tvalid;
    previous_tdata = snap_tdata;
    previous_tlast = snap_tlast;
    previous_tready = snap_tready;

    // Store the state of cycle t - 2
    if (t >= 2) begin
      finalize_history(t - 2);
    end

    // Check read data
    if (read_response_risen && !read_checked) begin
      check_read(read_address, read_accept_edge, read_seen_data, read_seen_response);
      read_checked = 1;
    end

    // Reset counters at edge t - 1
    if (core_seen && core_reset_at[(t - 1) % HISTORY]) begin
      for (int p = 0; p < 4; p++) begin
        for (int i = 0; i < INDICES; i++) begin
          counter[p][i] = '0;
          snapshot[p][i] = '0;
        end
        for (int k = 0; k < 8; k++) begin
          expect_valid[p][k] = 0;
        end
      end
    end

    // Execute requests sampled at edge t - 1
    if (core_seen && !core_reset_at[(t - 1) % HISTORY] && t - 1 > core_first_edge) begin
      logic [31:0] table_value;
      table_value = opsel_at(t - 1);
      for (int p = 0; p < 4; p++) begin
        if (previous_valid[p]) begin
          logic [7:0] index;
          logic [1:0] op;
          logic [1:0] code;
          logic [31:0] operand;
          logic [63:0] result;
          index = previous_index[8*p +: 8];
          op = previous_op[2*p +: 2];
          operand = previous_operand[32*p +: 32];
          code = table_value[8*p + 2*op +: 2];
          if (int'(index) >= INDICES) begin
            result = '0;
            pending_range[p] = 1;
          end else begin
            result = apply_function(code, counter[p][index], operand);
            counter[p][index] = result;
          end
          if (lost_command_pending || t - 1 <= uncertain_until) begin
            fail("bench: update sampled while a command cut by rst_cfg_n has an open edge");
          end
          last_request_edge = t - 1;
          expect_valid[p][(t + 5) % 8] = 1;
          expect_value[p][(t + 5) % 8] = result;
        end
      end
    end
    previous_valid = update_valid;
    previous_index = update_index;
    previous_op = update_op;
    previous_operand = update_operand;

    // Check responses of cycle t - 1
    if (core_seen && t - 1 >= core_first_edge) begin
      for (int p = 0; p < 4; p++) begin
        bit valid_expected;
        logic [63:0] value_expected;
        logic [63:0] value_seen;
        valid_expected = expect_valid[p][t % 8];
        value_expected = valid_expected ? expect_value[p][t % 8] : 64'd0;
        value_seen = response_result[64*p +: 64];
        if (response_valid[p] != valid_expected) begin
          fail($sformatf("pipe %0d: rsp_valid %0d, expected %0d", p, response_valid[p], valid_expected));
        end
        if (value_seen != value_expected) begin
          fail($sformatf("pipe %0d: rsp_result 0x%016h, expected 0x%016h (rsp_valid %0d)", p, value_seen,
                         value_expected, valid_expected));
        end
        expect_valid[p][t % 8] = 0;
      end
    end

    // Confirm a quiet end
    if (end_request && !end_ready) begin
      for (int p = 0; p < 4; p++) begin
        for (int k = 0; k < 8; k++) begin
          if (expect_valid[p][k]) begin
            fail("scoreboard: responses outstanding at the end of the run");
          end
        end
      end
      if (write_address_held || write_data_held || read_outstanding || lost_command_pending) begin
        fail("scoreboard: AXI4-Lite transfer outstanding at the end of the run");
      end
      if (stream_active || close_mode != 0 || packet_started) begin
        fail("scoreboard: snapshot packet still expected at the end of the run");
      end
      end_ready = 1;
    end
  end

endmodule
