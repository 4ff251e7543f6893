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

  localparam int HISTORY = 256;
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
  // range_event_edge is the edge at which a pipe's out-of-range bit last set, so that a clear at the
  // same edge keeps it.
  bit core_seen;
  int core_first_edge;
  logic [31:0] epoch;
  logic [5:0] errors_value;
  int range_event_edge [4];
  bit scan_busy_value;
  int drain_edge;

  // Scan progress model
  // Each pipe's count after an edge lies between a low bound, raised by the indices whose first beat was presented,
  // and a high bound, raised by the idle cycles of the scan and held within 4 of those indices. slots counts the
  // idle cycles, so that a read that fixes the count can carry a new high bound forward.
  logic [3:0] request_at [HISTORY];
  int progress_low [4];
  int progress_high [4];
  int progress_slots [4];
  int progress_floor;
  bit progress_known;
  bit progress_reading;
  int progress_generation;
  int progress_scan_edge;
  int progress_abort_edge;
  int progress_low_at [4][HISTORY];
  int progress_high_at [4][HISTORY];
  int progress_slots_at [4][HISTORY];
  bit progress_known_at [HISTORY];
  int progress_generation_at [HISTORY];

  // Register values after each edge
  int history_cycle [HISTORY];
  logic [31:0] history_value [3][HISTORY];

  // Stream model
  // closing is set once only the all-zero closing beat of an aborted packet may follow.
  bit stream_active;
  int beats_accepted;
  bit packet_started;
  bit closing;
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

  // CTRL or ERRORS write waiting for its edge W + 1
  // It is kept apart from the channel state, because a configuration reset after W loses only the
  // response.
  bit core_write_pending;
  int core_write_edge;
  logic [7:0] core_write_address;
  logic [31:0] core_write_data;
  logic [3:0] core_write_strobe;
  logic [1:0] core_write_response;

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

  // Tell whether a flip drains after edge x
  function automatic bit draining_after(input int x);
    return x - drain_edge >= 0 && x - drain_edge <= 5;
  endfunction

  // Tell whether a write crosses to the core
  function automatic bit crossing_write(input logic [7:0] address, input logic [31:0] data,
                                        input logic [3:0] strobe);
    case (int'(address[7:2]))
      0: return strobe[0] && data[2:0] != 0;
      4: return strobe[0] && data[5:0] != 0;
      default: return 0;
    endcase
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
    progress_generation = 0;
    progress_scan_edge = NEVER;
    progress_abort_edge = NEVER;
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
    scan_busy_value = 0;
    drain_edge = NEVER;
    stream_active = 0;
    beats_accepted = 0;
    packet_started = 0;
    closing = 0;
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
    core_write_pending = 0;
    core_write_edge = NEVER;
    core_write_address = '0;
    core_write_data = '0;
    core_write_strobe = '0;
    core_write_response = OKAY;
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

  // Perform a CTRL or ERRORS write held at clk_cfg edge W
  // The write is judged on the state after edge W and performed at edge W + 1. A core reset at edge W - 1, W or
  // W + 1 refuses it, the first two because the core still counts as down at W.
  task automatic perform_core_write(input logic [7:0] address, input logic [31:0] data,
                                    input logic [3:0] strobe, input int held_edge, output logic [1:0] response);
    int edge_number;
    bit do_flip;
    bit do_scan;
    bit do_abort;
    bit busy;
    bit open;

    edge_number = held_edge + 1;
    response = OKAY;
    if (!crossing_write(address, data, strobe)) begin
      response = core_reset_between(held_edge - 1, held_edge) ? SLVERR : OKAY;
      return;
    end
    if (core_reset_between(held_edge - 1, held_edge + 1)) begin
      response = SLVERR;
      return;
    end

    // Clear ERRORS bits, keeping an out-of-range bit set at the same edge
    if (int'(address[7:2]) == 4) begin
      for (int b = 0; b < 6; b++) begin
        if (data[b] && !(b < 4 && range_event_edge[b] == edge_number)) begin
          errors_value[b] = 0;
        end
      end
      return;
    end

    // Judge the commands on the state after edge W
    do_flip = data[0];
    do_scan = data[1];
    do_abort = data[2];
    busy = scan_busy_value;
    open = open_in_cycle[held_edge % HISTORY];
    if ((do_flip && (busy || draining_after(held_edge))) || (do_scan && (busy || open))) begin
      response = SLVERR;
      errors_value[4] = 1;
      return;
    end

    // Perform ABORT, FLIP and SCAN in order
    if (do_abort) begin
      perform_abort(edge_number);
    end

    // Freeze the snapshot
    if (do_flip) begin
      for (int p = 0; p < 4; p++) begin
        for (int i = 0; i < INDICES; i++) begin
          snapshot[p][i] = counter[p][i];
        end
      end
      epoch = epoch + 1;
      drain_edge = edge_number;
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
      packet_started = 0;
      closing = 0;
      previous_held = 0;
      scan_busy_value = 1;
      progress_scan_edge = edge_number;
    end
  endtask

  // Stop a scan
  // A busy scan has not yet presented the first beat of its last index. An open packet then ends with the
  // closing beat, and a scan that presented nothing sends nothing.
  task automatic perform_abort(input int abort_edge);
    progress_abort_edge = abort_edge;
    if (scan_busy_value) begin
      if (open_in_cycle[(abort_edge - 1) % HISTORY]) begin
        closing = 1;
      end else begin
        stream_active = 0;
      end
      errors_value[5] = 1;
    end
    scan_busy_value = 0;
  endtask

  // Judge a write when its response rises at edge B
  task automatic judge_write(input int response_edge, input logic [1:0] response_seen);
    int offset;
    bit crossing;
    offset = int'(write_address[7:2]);
    if (trace) begin
      $display("trace %0d: write 0x%08h strobe %04b to 0x%02h held at %0d, response %0d at %0d (busy %0d, open %0d)",
               cycle, write_data, write_strobe, write_address, write_held_edge, response_seen, response_edge,
               scan_busy_value, open_in_cycle[write_held_edge % HISTORY]);
    end
    case (offset)
      0, 4: begin
        crossing = crossing_write(write_address, write_data, write_strobe);
        if (core_reset_between(write_held_edge - 1, crossing ? write_held_edge + 1 : write_held_edge)) begin
          write_expected = SLVERR;
        end else if (crossing) begin
          if (response_edge != write_held_edge + 2) begin
            fail($sformatf("write to offset 0x%02h held at edge %0d: cfg_bvalid rose at %0d, expected %0d",
                           write_address, write_held_edge, response_edge, write_held_edge + 2));
          end
          write_expected = core_write_response;
        end else begin
          write_expected = OKAY;
        end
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

  // Check the data of a read
  task automatic check_read(input logic [7:0] address, input int accept_edge, input logic [31:0] data,
                            input logic [1:0] response);
    int offset;
    int x;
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

    // Compare core registers with their values after edge E - 1
    // STATUS.core_in_reset alone follows rst_core_n at edge E itself. Nothing is judged before the first
    // core reset has acted.
    x = accept_edge - 1;
    if (!core_seen || x < core_first_edge || history_cycle[x % HISTORY] != x) begin
      return;
    end
    expected = history_value[offset == 1 ? STATUS : (offset == 3 ? EPOCH : ERRORS)][x % HISTORY];
    if (offset == 1) begin
      expected[2] = core_reset_at[accept_edge % HISTORY] || core_reset_at[x % HISTORY];
    end
    if (data != expected) begin
      fail($sformatf("read of offset 0x%02h accepted at %0d: 0x%08h, expected 0x%08h", address, accept_edge, data,
                     expected));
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
      if (progress_high[p] < progress_low[p]) begin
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
    if (history_cycle[slot] != x || !progress_known_at[slot]) begin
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
  endtask

  // Process the stream at edge e (cycle e - 1 and the handshake at e)
  // Beat 2 x INDICES - 2 is the first beat of the last index. The edge that first presents it is the edge at
  // which the index entered the stream register, so scan busy falls there.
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
      if (closing) begin
        if (tdata != '0 || !tlast) begin
          fail($sformatf("aborted packet: beat %0d is 0x%032h tlast %0d, expected the all-zero closing beat",
                         beat, tdata, tlast));
        end
      end else if (stream_active) begin
        if (tdata != beat_data(beat) || tlast != (beat == BEATS - 1)) begin
          fail($sformatf("snapshot beat %0d (index %0d): 0x%032h tlast %0d, expected 0x%032h tlast %0d", beat,
                         beat / 2, tdata, tlast, beat_data(beat), beat == BEATS - 1));
        end
        progress_beat(beat);
        if (beat == BEATS - 2) begin
          scan_busy_value = 0;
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
      closing = 0;
      packet_started = 0;
      previous_held = 0;
      beats_accepted = 0;
      return;
    end

    // Take the handshake
    accepted = tvalid && tready;
    if (accepted) begin
      previous_held = 0;
      if (tlast) begin
        stream_active = 0;
        closing = 0;
        packet_started = 0;
        beats_accepted = 0;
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

  // Store the register state after edge x
  task automatic finalize_history(input int x);
    int slot;
    slot = x % HISTORY;
    history_cycle[slot] = x;
    history_value[STATUS][slot] = {28'd0, open_in_cycle[slot], core_reset_at[slot], draining_after(x),
                                   scan_busy_value};
    history_value[EPOCH][slot] = epoch;
    history_value[ERRORS][slot] = {26'd0, errors_value};
    for (int p = 0; p < 4; p++) begin
      if (progress_reading && progress_high[p] > progress_floor + 4) begin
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
    scan_busy_value = 0;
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

    // Perform a CTRL or ERRORS write held at edge t - 3
    if (core_write_pending && t == core_write_edge + 3) begin
      perform_core_write(core_write_address, core_write_data, core_write_strobe, core_write_edge,
                         core_write_response);
      core_write_pending = 0;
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
    if (cfg_seen && !cfg_reset_active && cfg_bvalid && cfg_bresp != write_expected) begin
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
          if (write_address[7:2] inside {0, 4}) begin
            if (core_write_pending) begin
              fail("scoreboard: a CTRL or ERRORS write held while another waits for its edge");
            end
            core_write_pending = 1;
            core_write_edge = t;
            core_write_address = write_address;
            core_write_data = write_data;
            core_write_strobe = write_strobe;
          end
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

    // Reset registers of cycle t - 2
    if (core_seen && t >= 2 && core_reset_at[(t - 2) % HISTORY]) begin
      reset_registers();
    end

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

    // Set out-of-range bits at edge t - 1 for requests sampled at edge t - 2
    for (int p = 0; p < 4; p++) begin
      if (pending_range[p]) begin
        errors_value[p] = 1;
        range_event_edge[p] = t - 1;
      end
    end
    pending_range = '0;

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
      if (write_address_held || write_data_held || read_outstanding || core_write_pending) begin
        fail("scoreboard: AXI4-Lite transfer outstanding at the end of the run");
      end
      if (stream_active || closing || packet_started) begin
        fail("scoreboard: snapshot packet still expected at the end of the run");
      end
      end_ready = 1;
    end
  end

endmodule
