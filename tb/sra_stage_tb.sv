// Stateful counter stage testbench

`timescale 1ns/1ps

module sra_stage_tb;

  localparam int INDICES = 192;
  localparam int BEATS = 2 * INDICES;
  localparam int SCAN_TIMEOUT = 3000 * INDICES / 128;
  localparam int HISTORY_CYCLES = 65536;
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] OP_SELECT = 8'h08;
  localparam logic [7:0] EPOCH = 8'h0C;
  localparam logic [7:0] ERRORS = 8'h10;
  localparam logic [7:0] CONFIG = 8'h14;
  localparam logic [7:0] SCAN_PROGRESS = 8'h18;
  localparam logic [31:0] FLIP = 32'd1;
  localparam logic [31:0] SCAN = 32'd2;
  localparam logic [31:0] ABORT = 32'd4;
  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int ANY = -1;
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_HOLD = 3;
  localparam int READY_PULSE = 4;

  typedef struct packed {
    int edge_number;
    logic [7:0] index;
    logic [1:0] op;
    logic [31:0] operand;
  } request_t;

  typedef struct packed {
    int pipe;
    request_t request;
  } order_t;

  // Clocks and resets
  logic clk_core;
  logic clk_cfg;
  logic rst_core_n;
  logic rst_cfg_n;
  int cycle;
  realtime negedge_time;
  int negedge_cycle;
  real period_ns;

  // Design ports
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic [3:0] update_valid;
  logic [31:0] update_index;
  logic [7:0] update_op;
  logic [127:0] update_operand;
  logic [3:0] response_valid;
  logic [255:0] response_result;
  logic [511:0] dma_in_data;
  logic [63:0] dma_in_side;
  logic dma_in_valid;
  logic [511:0] dma_out_data;
  logic [63:0] dma_out_side;
  logic dma_out_valid;
  logic snap_tvalid;
  logic [127:0] snap_tdata;
  logic snap_tlast;
  logic snap_tready;
  logic cfg_awvalid;
  logic cfg_awready;
  logic [7:0] cfg_awaddr;
  logic cfg_wvalid;
  logic cfg_wready;
  logic [31:0] cfg_wdata;
  logic [3:0] cfg_wstrb;
  logic cfg_bvalid;
  logic cfg_bready;
  logic [1:0] cfg_bresp;
  logic cfg_arvalid;
  logic cfg_arready;
  logic [7:0] cfg_araddr;
  logic cfg_rvalid;
  logic cfg_rready;
  logic [31:0] cfg_rdata;
  logic [1:0] cfg_rresp;

  // Traffic settings
  int traffic_on [4];
  int idle_phase [4];
  int busy_percent [4];
  int burst_busy [4];
  int burst_idle [4];
  int hot_base [4];
  int cold_low [4];
  int cold_high [4];
  int fixed_op [4];
  int hot_count;
  int hot_percent;
  int repeat_percent;
  int range_percent;
  int last_index [4];
  request_t directed [4][$];
  order_t schedule_orders [$];

  // Stream sink settings
  int ready_mode;
  int ready_percent;
  int ready_hold_beat;
  int ready_pulse_edge;
  int ready_pulse_second;

  // Observed stream and responses
  int beats_in_packet;
  int packets_closed;
  int last_packet_beats;
  int tlast_edge;
  int first_beat_edge;
  int last_index_edge;
  bit beat_waiting;
  int responses_seen;
  int response_history [HISTORY_CYCLES];
  int request_cycles [4][$];
  int latency_max;
  int watchdog_cycles;

  // Random sources
  logic [63:0] stimulus_state;
  logic [63:0] test_state;

  // Last transfer
  logic [1:0] last_response;
  int last_held_edge;
  int last_response_edge;
  bit last_lost;
  bit last_read_lost;
  int last_accept_edge;

  // Transfer orders
  int write_orders = 0;
  int write_orders_done = 0;
  logic [7:0] write_order_address;
  logic [31:0] write_order_data;
  logic [3:0] write_order_strobe;
  int write_order_address_delay;
  int write_order_data_delay;
  int write_order_bready_wait;
  int write_order_start;
  int read_orders = 0;
  int read_orders_done = 0;
  logic [7:0] read_order_address;
  int read_order_rready_wait;
  int read_order_start;
  logic [31:0] last_read_data;

  // Scoreboard handshake
  logic end_request;
  logic end_ready;

  // Design
  sra_stage dut (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .upd0_valid(update_valid[0]),
    .upd0_index(update_index[7:0]),
    .upd0_op(update_op[1:0]),
    .upd0_operand(update_operand[31:0]),
    .rsp0_valid(response_valid[0]),
    .rsp0_result(response_result[63:0]),
    .upd1_valid(update_valid[1]),
    .upd1_index(update_index[15:8]),
    .upd1_op(update_op[3:2]),
    .upd1_operand(update_operand[63:32]),
    .rsp1_valid(response_valid[1]),
    .rsp1_result(response_result[127:64]),
    .upd2_valid(update_valid[2]),
    .upd2_index(update_index[23:16]),
    .upd2_op(update_op[5:4]),
    .upd2_operand(update_operand[95:64]),
    .rsp2_valid(response_valid[2]),
    .rsp2_result(response_result[191:128]),
    .upd3_valid(update_valid[3]),
    .upd3_index(update_index[31:24]),
    .upd3_op(update_op[7:6]),
    .upd3_operand(update_operand[127:96]),
    .rsp3_valid(response_valid[3]),
    .rsp3_result(response_result[255:192]),
    .dma_in_data(dma_in_data),
    .dma_in_side(dma_in_side),
    .dma_in_valid(dma_in_valid),
    .dma_out_data(dma_out_data),
    .dma_out_side(dma_out_side),
    .dma_out_valid(dma_out_valid),
    .snap_tvalid(snap_tvalid),
    .snap_tdata(snap_tdata),
    .snap_tlast(snap_tlast),
    .snap_tready(snap_tready),
    .cfg_awvalid(cfg_awvalid),
    .cfg_awready(cfg_awready),
    .cfg_awaddr(cfg_awaddr),
    .cfg_wvalid(cfg_wvalid),
    .cfg_wready(cfg_wready),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_bvalid(cfg_bvalid),
    .cfg_bready(cfg_bready),
    .cfg_bresp(cfg_bresp),
    .cfg_arvalid(cfg_arvalid),
    .cfg_arready(cfg_arready),
    .cfg_araddr(cfg_araddr),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rready(cfg_rready),
    .cfg_rdata(cfg_rdata),
    .cfg_rresp(cfg_rresp)
  );

  // Reference model and checks
  sra_stage_scoreboard #(.INDICES(INDICES)) scoreboard (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .update_valid(update_valid),
    .update_index(update_index),
    .update_op(update_op),
    .update_operand(update_operand),
    .response_valid(response_valid),
    .response_result(response_result),
    .dma_in_data(dma_in_data),
    .dma_in_side(dma_in_side),
    .dma_in_valid(dma_in_valid),
    .dma_out_data(dma_out_data),
    .dma_out_side(dma_out_side),
    .dma_out_valid(dma_out_valid),
    .snap_tvalid(snap_tvalid),
    .snap_tdata(snap_tdata),
    .snap_tlast(snap_tlast),
    .snap_tready(snap_tready),
    .cfg_awvalid(cfg_awvalid),
    .cfg_awready(cfg_awready),
    .cfg_awaddr(cfg_awaddr),
    .cfg_wvalid(cfg_wvalid),
    .cfg_wready(cfg_wready),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_bvalid(cfg_bvalid),
    .cfg_bready(cfg_bready),
    .cfg_bresp(cfg_bresp),
    .cfg_arvalid(cfg_arvalid),
    .cfg_arready(cfg_arready),
    .cfg_araddr(cfg_araddr),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rready(cfg_rready),
    .cfg_rdata(cfg_rdata),
    .cfg_rresp(cfg_rresp),
    .end_request(end_request),
    .end_ready(end_ready)
  );

  // Report a failure and stop
  task automatic fail(input string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    $finish;
  endtask

  // Draw stimulus numbers
  function automatic logic [31:0] stimulus_random();
    stimulus_state ^= stimulus_state << 13;
    stimulus_state ^= stimulus_state >> 7;
    stimulus_state ^= stimulus_state << 17;
    return stimulus_state[63:32];
  endfunction

  // Draw test numbers
  function automatic logic [31:0] test_random();
    test_state ^= test_state << 13;
    test_state ^= test_state >> 7;
    test_state ^= test_state << 17;
    return test_state[63:32];
  endfunction

  // Generate both clocks
  // Every second clk_core rising edge raises clk_cfg in the same step, so both domains see one edge.
  initial begin : clocks
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    high_ns = $floor(period_ns * 1000.0 / 2.0) / 1000.0;
    low_ns = period_ns - high_ns;
    clk_core = 0;
    clk_cfg = 0;
    cycle = 0;
    negedge_time = 0;
    negedge_cycle = 0;
    forever begin
      #(low_ns);
      clk_core = 1;
      cycle = cycle + 1;
      clk_cfg = !clk_cfg;
      #(high_ns);
      clk_core = 0;
      negedge_time = $realtime;
      negedge_cycle = cycle;
    end
  end

  // Choose a request slot
  function automatic bit pattern_slot(input int pipe, input int edge_number);
    int period;
    if (idle_phase[pipe] >= 0 && edge_number % 16 == idle_phase[pipe]) begin
      return 0;
    end
    period = burst_busy[pipe] + burst_idle[pipe];
    if (burst_idle[pipe] > 0 && edge_number % period >= burst_busy[pipe]) begin
      return 0;
    end
    return int'(stimulus_random() % 100) < busy_percent[pipe];
  endfunction

  // Sort queued requests by edge
  task automatic take_orders();
    while (schedule_orders.size() > 0) begin
      order_t order;
      int position;
      order = schedule_orders.pop_front();
      if (order.request.edge_number <= cycle + 1) begin
        fail($sformatf("bench: request for edge %0d scheduled too late", order.request.edge_number));
      end
      position = directed[order.pipe].size();
      while (position > 0 && directed[order.pipe][position - 1].edge_number > order.request.edge_number) begin
        position--;
      end
      if (position > 0 && directed[order.pipe][position - 1].edge_number == order.request.edge_number) begin
        fail($sformatf("bench: two requests for edge %0d on pipe %0d", order.request.edge_number, order.pipe));
      end
      directed[order.pipe].insert(position, order.request);
    end
  endtask

  // Drive inputs at the falling edge
  always @(negedge clk_core) begin : stimulus
    int next_edge;
    next_edge = cycle + 1;
    take_orders();

    // Drive update requests
    for (int p = 0; p < 4; p++) begin
      logic valid;
      logic [7:0] index;
      logic [1:0] op;
      logic [31:0] operand;
      int draw;
      valid = 0;
      operand = stimulus_random();
      index = operand[7:0];
      op = operand[9:8];
      operand = stimulus_random();
      if (directed[p].size() > 0 && directed[p][0].edge_number < next_edge) begin
        fail($sformatf("bench: directed request for edge %0d on pipe %0d missed", directed[p][0].edge_number, p));
      end
      if (directed[p].size() > 0 && directed[p][0].edge_number == next_edge) begin
        valid = 1;
        index = directed[p][0].index;
        op = directed[p][0].op;
        operand = directed[p][0].operand;
        void'(directed[p].pop_front());
      end else if (traffic_on[p] != 0 && pattern_slot(p, next_edge)) begin
        valid = 1;
        draw = int'(stimulus_random() % 100);
        if (draw < range_percent) begin
          index = 8'(INDICES + stimulus_random() % (256 - INDICES));
        end else if (draw < range_percent + repeat_percent) begin
          index = 8'(last_index[p]);
        end else if (draw < range_percent + repeat_percent + hot_percent) begin
          index = 8'(hot_base[p] + stimulus_random() % hot_count);
        end else begin
          index = 8'(cold_low[p] + stimulus_random() % (cold_high[p] - cold_low[p] + 1));
        end
        if (fixed_op[p] >= 0) begin
          op = 2'(fixed_op[p]);
        end
        case (stimulus_random() % 8)
          0: operand = '0;
          1: operand = '1;
          2, 3: operand = stimulus_random() % 1000;
          default: operand = stimulus_random();
        endcase
      end
      if (valid) begin
        last_index[p] = int'(index);
      end
      update_valid[p] = valid;
      update_index[8*p +: 8] = index;
      update_op[2*p +: 2] = op;
      update_operand[32*p +: 32] = operand;
    end

    // Drive the pass-through bus
    for (int k = 0; k < 16; k++) begin
      dma_in_data[32*k +: 32] = stimulus_random();
    end
    dma_in_side = {stimulus_random(), stimulus_random()};
    dma_in_valid = dma_in_side[17];

    // Drive the stream sink
    case (ready_mode)
      READY_HIGH: snap_tready = 1;
      READY_LOW: snap_tready = 0;
      READY_RANDOM: snap_tready = int'(stimulus_random() % 100) < ready_percent;
      READY_HOLD: snap_tready = beats_in_packet != ready_hold_beat;
      default: snap_tready = next_edge == ready_pulse_edge || next_edge == ready_pulse_second;
    endcase
  end

  // Observe the stream and the responses
  always @(posedge clk_core) begin : monitor
    int count;

    // Note the edges that first present the first beat and the last index
    if (rst_core_n && snap_tvalid && !beat_waiting) begin
      if (beats_in_packet == 0) begin
        first_beat_edge <= cycle - 1;
      end
      if (beats_in_packet == BEATS - 2) begin
        last_index_edge <= cycle - 1;
      end
    end
    beat_waiting <= rst_core_n && snap_tvalid && !snap_tready;

    // Count accepted beats
    if (!rst_core_n) begin
      beats_in_packet <= 0;
    end else if (snap_tvalid && snap_tready) begin
      if (snap_tlast) begin
        packets_closed <= packets_closed + 1;
        last_packet_beats <= beats_in_packet + 1;
        tlast_edge <= cycle;
        beats_in_packet <= 0;
      end else begin
        beats_in_packet <= beats_in_packet + 1;
      end
    end

    // Measure latency
    count = 0;
    for (int p = 0; p < 4; p++) begin
      if (response_valid[p]) begin
        count++;
        if (request_cycles[p].size() > 0) begin
          int latency;
          latency = (cycle - 1) - request_cycles[p].pop_front();
          if (latency > latency_max) begin
            latency_max = latency;
          end
        end
      end
      if (!rst_core_n) begin
        request_cycles[p].delete();
      end else if (update_valid[p]) begin
        request_cycles[p].push_back(cycle - 1);
      end
    end
    responses_seen <= responses_seen + count;
    if (cycle < HISTORY_CYCLES) begin
      response_history[cycle] <= responses_seen + count;
    end

    // Stop a run that hangs
    if (cycle > watchdog_cycles) begin
      fail("watchdog expired");
    end
  end

  // Wait for a number of clk_core edges
  task automatic wait_edges(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Wait for the falling edge in a cycle
  task automatic at_negedge(input int cycle_number);
    if (cycle > cycle_number || (negedge_cycle == cycle_number && $realtime != negedge_time)) begin
      fail($sformatf("bench: cycle %0d already passed", cycle_number));
    end
    while (!(cycle == cycle_number && $realtime == negedge_time)) begin
      @(negedge clk_core);
    end
  endtask

  // Wait for the first half of a clk_cfg cycle
  task automatic align_cfg();
    if (!($realtime == negedge_time && clk_cfg)) begin
      do begin
        @(negedge clk_core);
      end while (!clk_cfg);
    end
  endtask

  // Find the next clk_cfg edge at or after an edge
  function automatic int cfg_edge_after(input int edge_number);
    return (edge_number % 2 == 1) ? edge_number : edge_number + 1;
  endfunction

  // Run one AXI4-Lite write
  task automatic write_transfer(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input int address_delay, input int data_delay, input int bready_wait,
                                input int start_edge);
    write_order_address = address;
    write_order_data = data;
    write_order_strobe = strobe;
    write_order_address_delay = address_delay;
    write_order_data_delay = data_delay;
    write_order_bready_wait = bready_wait;
    write_order_start = start_edge;
    write_orders++;
    wait (write_orders_done == write_orders);
  endtask

  // Run one AXI4-Lite read
  task automatic read_transfer(input logic [7:0] address, input int rready_wait, input int start_edge,
                               output logic [31:0] data);
    read_order_address = address;
    read_order_rready_wait = rready_wait;
    read_order_start = start_edge;
    read_orders++;
    wait (read_orders_done == read_orders);
    data = last_read_data;
  endtask

  // Drive the write channels
  initial begin : write_agent
    int count;
    int address_edge;
    int data_edge;
    int seen_count;
    bit address_done;
    bit data_done;
    bit seen;
    forever begin
      wait (write_orders != write_orders_done);

      // Present in the first half of a clk_cfg cycle
      if (write_order_start > 0) begin
        if (write_order_start % 2 == 0) begin
          fail($sformatf("bench: write start edge %0d is not a clk_cfg edge", write_order_start));
        end
        at_negedge(write_order_start - 2);
      end else begin
        align_cfg();
      end
      address_done = 0;
      data_done = 0;
      seen = 0;
      seen_count = 0;
      count = 0;
      address_edge = 0;
      data_edge = 0;
      last_lost = 0;
      last_response = 2'b11;
      last_response_edge = 0;

      // Step through clk_cfg cycles
      forever begin
        cfg_awvalid = !address_done && count >= write_order_address_delay;
        cfg_awaddr = write_order_address;
        cfg_wvalid = !data_done && count >= write_order_data_delay;
        cfg_wdata = write_order_data;
        cfg_wstrb = write_order_strobe;
        cfg_bready = write_order_bready_wait < 0 || (seen && count - seen_count >= write_order_bready_wait);
        @(posedge clk_cfg);
        if (!rst_cfg_n) begin
          last_lost = 1;
          break;
        end
        if (cfg_awvalid && cfg_awready) begin
          address_done = 1;
          address_edge = cycle;
        end
        if (cfg_wvalid && cfg_wready) begin
          data_done = 1;
          data_edge = cycle;
        end
        if (cfg_bvalid && !seen) begin
          seen = 1;
          seen_count = count;
          last_response_edge = cycle - 2;
        end
        if (cfg_bvalid && cfg_bready) begin
          last_response = cfg_bresp;
          break;
        end
        count++;
        if (count > 400) begin
          fail($sformatf("write to 0x%02h got no response", write_order_address));
        end
        @(negedge clk_core);
      end
      last_held_edge = (address_edge > data_edge) ? address_edge : data_edge;

      // Drop the channels
      @(negedge clk_core);
      cfg_awvalid = 0;
      cfg_wvalid = 0;
      cfg_bready = 0;
      write_orders_done++;
    end
  end

  // Drive the read channels
  initial begin : read_agent
    int count;
    int seen_count;
    bit address_done;
    bit seen;
    forever begin
      wait (read_orders != read_orders_done);

      // Present in the first half of a clk_cfg cycle
      if (read_order_start > 0) begin
        at_negedge(read_order_start - 2);
      end else begin
        align_cfg();
      end
      address_done = 0;
      seen = 0;
      seen_count = 0;
      count = 0;
      last_read_data = '0;
      last_read_lost = 0;

      // Step through clk_cfg cycles
      forever begin
        cfg_arvalid = !address_done;
        cfg_araddr = read_order_address;
        cfg_rready = read_order_rready_wait < 0 || (seen && count - seen_count >= read_order_rready_wait);
        @(posedge clk_cfg);
        if (!rst_cfg_n) begin
          last_read_lost = 1;
          break;
        end
        if (cfg_arvalid && cfg_arready) begin
          address_done = 1;
          last_accept_edge = cycle;
        end
        if (cfg_rvalid && !seen) begin
          seen = 1;
          seen_count = count;
        end
        if (cfg_rvalid && cfg_rready) begin
          last_read_data = cfg_rdata;
          break;
        end
        count++;
        if (count > 400) begin
          fail($sformatf("read of 0x%02h got no data", read_order_address));
        end
        @(negedge clk_core);
      end

      // Drop the channels
      @(negedge clk_core);
      cfg_arvalid = 0;
      cfg_rready = 0;
      read_orders_done++;
    end
  end

  // Write a register and check the response
  task automatic write_register(input logic [7:0] address, input logic [31:0] data, input int expected);
    write_transfer(address, data, 4'hF, 0, 0, -1, 0);
    if (expected != ANY && int'(last_response) != expected) begin
      fail($sformatf("write of 0x%08h to 0x%02h: response %0d, expected %0d", data, address, last_response,
                     expected));
    end
  endtask

  // Issue a command and check the response
  task automatic command(input logic [31:0] bits, input int expected);
    write_register(CTRL, bits, expected);
  endtask

  // Read a register
  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    read_transfer(address, -1, 0, data);
  endtask

  // Measure the edges from a write's first clk_cfg edge to its response
  task automatic measure_write(input logic [7:0] address, input logic [31:0] data, output int latency);
    int start_edge;
    start_edge = cfg_edge_after(cycle + 4);
    write_transfer(address, data, 4'hF, 0, 0, -1, start_edge);
    latency = last_response_edge - start_edge;
  endtask

  // Queue a request for an edge
  task automatic schedule(input int pipe, input int edge_number, input int index, input int op,
                          input logic [31:0] operand);
    schedule_orders.push_back({pipe, edge_number, 8'(index), 2'(op), operand});
  endtask

  // Wait until every queued request has been sent
  task automatic wait_directed();
    while (schedule_orders.size() + directed[0].size() + directed[1].size() + directed[2].size() + directed[3].size() > 0) begin
      @(posedge clk_core);
    end
    wait_edges(8);
  endtask

  // Set steady traffic on every pipe
  task automatic traffic_steady(input int percent);
    for (int p = 0; p < 4; p++) begin
      traffic_on[p] = 1;
      idle_phase[p] = (4 * p + 3) % 16;
      busy_percent[p] = percent;
      burst_busy[p] = 0;
      burst_idle[p] = 0;
      hot_base[p] = 8 * p;
      cold_low[p] = 0;
      cold_high[p] = INDICES - 1;
      fixed_op[p] = -1;
    end
    hot_count = 3;
    hot_percent = 30;
    repeat_percent = 15;
    range_percent = 2;
  endtask

  // Stop the pattern traffic
  task automatic traffic_off();
    for (int p = 0; p < 4; p++) begin
      traffic_on[p] = 0;
    end
  endtask

  // Wait for the responses of the last requests
  task automatic wait_quiet();
    traffic_off();
    wait_directed();
  endtask

  // Wait for a packet to close
  task automatic wait_packets(input int target, input int timeout);
    int limit;
    limit = cycle + timeout;
    while (packets_closed < target) begin
      @(posedge clk_core);
      if (cycle > limit) begin
        fail($sformatf("snapshot packet %0d did not close within %0d cycles (%0d beats accepted)", target, timeout,
                       beats_in_packet));
      end
    end
  endtask

  // Scan and wait for the packet
  task automatic scan_and_wait(input logic [31:0] bits, input int timeout);
    int target;
    target = packets_closed + 1;
    command(bits, OKAY);
    wait_packets(target, timeout);
  endtask

  // Wait until a beat is on the stream
  task automatic wait_beat(input int beat, input int timeout);
    int limit;
    limit = cycle + timeout;
    while (!(snap_tvalid && beats_in_packet == beat)) begin
      @(posedge clk_core);
      if (cycle > limit) begin
        fail($sformatf("snapshot beat %0d not presented within %0d cycles", beat, timeout));
      end
    end
  endtask

  // Hold one reset for a number of edges
  task automatic pulse_core_reset(input int first_edge, input int edges);
    at_negedge(first_edge - 1);
    rst_core_n = 0;
    at_negedge(first_edge + edges - 1);
    rst_core_n = 1;
  endtask

  task automatic pulse_cfg_reset(input int first_edge, input int edges);
    if (first_edge % 2 == 0) begin
      fail("bench: rst_cfg_n must start at a clk_cfg edge");
    end
    at_negedge(first_edge - 2);
    rst_cfg_n = 0;
    at_negedge(first_edge + 2 * edges - 2);
    rst_cfg_n = 1;
  endtask

  // Start from both resets at their minimum length
  // A later test of a list starts from both resets again, once the earlier test is quiet.
  task automatic start_run();
    int reset_edge;
    if (cycle <= 4) begin
      at_negedge(4);
      rst_core_n = 1;
      rst_cfg_n = 1;
    end else begin
      ready_mode = READY_HIGH;
      both_resets_quiet(reset_edge);
    end
    wait_edges(4);
  endtask

  // Read a register with its address accepted at a given clk_cfg edge
  task automatic read_at(input logic [7:0] address, input int accept_edge, output logic [31:0] data);
    read_transfer(address, -1, accept_edge, data);
    if (last_accept_edge != accept_edge) begin
      fail($sformatf("bench: read of 0x%02h accepted at %0d, planned for %0d", address, last_accept_edge,
                     accept_edge));
    end
  endtask

  // Check one bit of a register read at a given clk_cfg edge
  task automatic expect_bit_at(input logic [7:0] address, input int accept_edge, input int bit_number,
                               input bit expected, input string label);
    logic [31:0] data;
    read_at(address, accept_edge, data);
    if (data[bit_number] != expected) begin
      fail($sformatf("register 0x%02h reads 0x%08h at edge %0d %s, expected bit %0d at %0d", address, data,
                     accept_edge, label, bit_number, expected));
    end
  endtask

  // Check a register value in the test itself
  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h", address, data, expected,
                     mask));
    end
  endtask

  // Clear every ERRORS bit
  task automatic clear_errors();
    write_register(ERRORS, 32'h3F, OKAY);
  endtask

  // Finish a passing run
  task automatic finish_run();
    traffic_off();
    ready_mode = READY_HIGH;
    wait_directed();
    wait_edges(16);
    end_request = 1;
    wait_edges(4);
    if (!end_ready) begin
      fail("scoreboard did not confirm the end of the run");
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // Reset the core with its end at a clk_cfg edge
  task automatic core_reset_quiet(output int end_edge);
    int first_edge;
    wait_quiet();
    first_edge = cfg_edge_after(cycle + 4);
    pulse_core_reset(first_edge, 4);
    end_edge = first_edge + 4;
  endtask

  // Model cases on forwarding
  task automatic model_forwarding();
    int base;
    $display("hazards: model cases no_forward_from_r6 and oldest_match_wins");
    core_reset_quiet(base);
    base += 4;
    schedule(0, base, 0, 1, 32'd1);
    schedule(0, base + 1, 1, 1, 32'd1);
    schedule(0, base + 2, 1, 1, 32'd1);
    schedule(0, base + 3, 0, 1, 32'd1);
    for (int k = 0; k < 3; k++) begin
      schedule(1, base + k, 0, 1, 32'd1);
    end
    wait_directed();
  endtask

  // Model cases on the flip edge
  task automatic model_flip(input int latency, input int offset, input bit later_add, input string name);
    int base;
    int start_edge;
    int flip_edge;
    int packets;
    $display("flip_edge: model case %s", name);
    core_reset_quiet(base);
    start_edge = cfg_edge_after(cycle + 12);
    flip_edge = start_edge + latency - 1;
    for (int p = 0; p < 4; p++) begin
      schedule(p, flip_edge + offset, 0, 1, 32'd1);
    end
    packets = packets_closed;
    write_transfer(CTRL, FLIP | SCAN, 4'hF, 0, 0, -1, start_edge);
    if (last_response != 2'b00 || last_response_edge - 1 != flip_edge) begin
      fail($sformatf("bench: %s flip at %0d with response %0d, predicted %0d", name, last_response_edge - 1,
                     last_response, flip_edge));
    end
    wait_packets(packets + 1, 1000);
    if (later_add) begin
      for (int p = 0; p < 4; p++) begin
        schedule(p, cycle + 4, 0, 1, 32'd1);
      end
      wait_directed();
    end
  endtask

  // Model case on the scan FIFO
  task automatic model_fifo();
    int base;
    int packets;
    $display("scan_fifo: model case fifo_ignores_reads_in_flight");
    core_reset_quiet(base);
    ready_mode = READY_LOW;
    packets = packets_closed;
    command(SCAN, OKAY);
    wait_edges(40);
    ready_mode = READY_HIGH;
    wait_packets(packets + 1, 1000);

    // Repeat with counts in the snapshot
    for (int i = 0; i < INDICES; i++) begin
      for (int p = 0; p < 4; p++) begin
        schedule(p, cycle + 8 + i, i, 1, 32'(1000 * p + i + 1));
      end
    end
    wait_directed();
    command(FLIP, OKAY);
    wait_edges(12);
    traffic_steady(100);
    idle_phase[0] = -1;
    busy_percent[0] = 0;
    for (int p = 1; p < 4; p++) begin
      idle_phase[p] = -1;
    end
    ready_mode = READY_LOW;
    packets = packets_closed;
    command(SCAN, OKAY);
    wait_edges(40);
    traffic_steady(100);
    ready_mode = READY_HIGH;
    wait_packets(packets + 1, SCAN_TIMEOUT);
    traffic_off();
  endtask

  // Start the model numbering after both resets
  task automatic both_resets_quiet(output int first_edge);
    int reset_edge;
    wait_quiet();
    reset_edge = cfg_edge_after(cycle + 4);
    fork
      pulse_core_reset(reset_edge, 4);
      pulse_cfg_reset(reset_edge, 2);
    join
    first_edge = reset_edge + 4;
  endtask

  // Model cases on the command handshake
  task automatic model_commands();
    int edge_one;
    logic [31:0] data;
    $display("commands: model cases level_instead_of_edge and outcome_never_dropped");
    both_resets_quiet(edge_one);
    write_transfer(CTRL, FLIP, 4'hF, 0, 0, 2, edge_one + 2);
    if (last_response != 2'b00) begin
      fail("FLIP after both resets refused");
    end
    expect_register(EPOCH, 32'd1, '1);
    expect_register(ERRORS, 32'h0, 32'h3F);
    wait_edges(10);
    command(FLIP, OKAY);
    expect_register(EPOCH, 32'd2, '1);

    // Abort event against a clear
    $display("commands: model case clear_wins_over_abort_event");
    both_resets_quiet(edge_one);
    ready_mode = READY_PULSE;
    ready_pulse_edge = edge_one + 11;
    ready_pulse_second = edge_one + 15;
    write_transfer(CTRL, SCAN, 4'hF, 0, 0, -1, edge_one + 2);
    write_transfer(CTRL, ABORT, 4'hF, 0, 0, -1, edge_one + 8);
    write_transfer(ERRORS, 32'h20, 4'hF, 0, 0, -1, edge_one + 14);
    read_register(ERRORS, data);
    $display("commands: closing beat accepted at edge %0d, clear performed at edge %0d, ERRORS 0x%02h",
             tlast_edge - edge_one + 1, last_response_edge - edge_one, data);
    ready_mode = READY_HIGH;
    wait_edges(20);
    clear_errors();
  endtask

  // Model cases on the core reset
  task automatic model_core_reset();
    int edge_one;
    int packets;
    int start_edge;
    int flip_edge;
    $display("reset_core: model case request_held_through_core_reset");
    both_resets_quiet(edge_one);
    fork
      write_transfer(CTRL, FLIP, 4'hF, 0, 0, 3, edge_one + 2);
      pulse_core_reset(edge_one + 3, 4);
    join
    if (last_response != 2'b10) begin
      fail("FLIP met by a core reset got OKAY");
    end
    wait_edges(4);
    expect_register(EPOCH, 32'd0, '1);

    // Scan of the frozen copy
    $display("reset_core: model case scan_reads_live_copy");
    core_reset_quiet(edge_one);
    start_edge = cfg_edge_after(cycle + 12);
    flip_edge = start_edge + 1;
    for (int p = 0; p < 4; p++) begin
      schedule(p, flip_edge + 1, 0, 1, 32'd1);
    end
    packets = packets_closed;
    write_transfer(CTRL, SCAN, 4'hF, 0, 0, -1, start_edge);
    wait_packets(packets + 1, 1000);
  endtask

  // Model case on a write in a core reset
  task automatic model_write_in_reset();
    int reset_edge;
    int edge_one;
    $display("reset_both: model case no_slverr_while_core_in_reset");
    wait_quiet();
    reset_edge = cfg_edge_after(cycle + 4);
    edge_one = reset_edge + 4;
    fork
      pulse_core_reset(reset_edge, 7);
      pulse_cfg_reset(reset_edge, 2);
      write_transfer(CTRL, FLIP, 4'hF, 0, 0, 3, edge_one + 2);
    join
    if (last_response != 2'b10) begin
      fail("FLIP accepted in a core reset got OKAY");
    end
    wait_edges(8);
    expect_register(EPOCH, 32'd0, '1);
  endtask

  // Sustained workload
  task automatic run_workload();
    logic [31:0] data;
    int indices;
    int scan_edge;
    int snapshot_cycles;
    int measure_start;
    int measure_end;
    int periods;
    int responses;
    int target;

    $display("workload: 15 of 16 slots on every pipe, flips and scans in traffic");
    start_run();

    // Start the traffic
    read_register(CONFIG, data);
    indices = int'(data[15:0]);
    traffic_steady(100);
    ready_mode = READY_HIGH;
    wait_edges(48);
    measure_start = cycle + 16 - cycle % 16;

    // Scan with snap_tready high
    $display("workload: FLIP and SCAN with snap_tready high at cycle %0d", cycle);
    target = packets_closed + 1;
    command(FLIP | SCAN, OKAY);
    scan_edge = last_response_edge;
    wait_edges(200);
    command(FLIP, SLVERR);
    read_register(STATUS, data);
    write_register(OP_SELECT, 32'h1B4E93E4, OKAY);
    for (int k = 0; k < 6; k++) begin
      wait_edges(150);
      read_register(EPOCH, data);
      read_register(ERRORS, data);
      read_register(STATUS, data);
      if (k == 2) begin
        clear_errors();
      end
    end
    wait_packets(target, 2400);
    snapshot_cycles = tlast_edge - scan_edge;
    $display("workload: snapshot of %0d beats in %0d cycles", last_packet_beats, snapshot_cycles);
    if (last_packet_beats != BEATS) begin
      fail($sformatf("snapshot packet of %0d beats, expected %0d", last_packet_beats, BEATS));
    end
    // Scale the 2,100-cycle bound, which is stated for 128 indices
    if (snapshot_cycles * 128 > 2100 * INDICES) begin
      fail($sformatf("snapshot took %0d cycles, more than %0d", snapshot_cycles, 2100 * INDICES / 128));
    end

    // Scan with a random sink
    $display("workload: FLIP, then SCAN with snap_tready random at cycle %0d", cycle);
    command(FLIP, OKAY);
    wait_edges(24);
    write_register(OP_SELECT, 32'hE4E4E4E4, OKAY);
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    scan_and_wait(SCAN, SCAN_TIMEOUT);
    ready_mode = READY_HIGH;
    read_register(EPOCH, data);
    if (data != 32'd2) begin
      fail($sformatf("EPOCH reads %0d after two accepted flips", data));
    end

    // Abort a stalled scan
    $display("workload: ABORT of a stalled scan at cycle %0d", cycle);
    ready_mode = READY_LOW;
    target = packets_closed + 1;
    command(FLIP | SCAN, OKAY);
    wait_edges(120);
    command(ABORT, OKAY);
    ready_mode = READY_HIGH;
    wait_packets(target, 200);
    clear_errors();

    // Measure whole periods
    measure_end = cycle;
    traffic_off();
    wait_edges(24);
    periods = (measure_end + 5 - measure_start) / 16;
    responses = response_history[measure_start + 16 * periods] - response_history[measure_start];
    $display("workload: %0d responses in %0d periods from cycle %0d", responses, periods, measure_start);
    $display("FIGURE updates_per_cycle %0.4f", real'(responses) / real'(16 * periods));
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE snapshot_cycles %0d", snapshot_cycles);
    $display("FIGURE indices %0d", indices);
  endtask

  // Requests that meet on one counter
  task automatic run_hazards();
    logic [31:0] data;
    int base;
    int latency;
    int start_edge;
    int response_edge;

    $display("hazards: same-index requests at distances 1 to 8");
    start_run();
    base = cycle + 20;
    for (int p = 0; p < 4; p++) begin
      int edge_number;
      edge_number = base;
      for (int distance = 1; distance <= 8; distance++) begin
        for (int pair = 0; pair < 16; pair++) begin
          int index;
          index = 4 * p + pair % 3;
          schedule(p, edge_number, index, (pair + p) % 4, test_random());
          schedule(p, edge_number + distance, index, (pair / 4 + p) % 4, test_random());
          edge_number += distance + 1;
        end
      end
    end
    wait_directed();

    // Chains on one index
    $display("hazards: chains of four on one index");
    base = cycle + 20;
    for (int p = 0; p < 4; p++) begin
      int edge_number;
      edge_number = base;
      for (int chain = 0; chain < 64; chain++) begin
        for (int k = 0; k < 4; k++) begin
          schedule(p, edge_number, 20 + p, (chain + k) % 4, (k == 0) ? 32'hFFFF_FFFF : test_random() % 5000);
          edge_number += 1 + int'((chain >> (2 * k)) % 4);
        end
        edge_number += 2;
      end
    end
    wait_directed();

    // Byte field wrap
    $display("hazards: COUNT byte field wraps within 40 bits");
    base = cycle + 20;
    for (int k = 0; k < 270; k++) begin
      schedule(0, base + k, 40, 0, 32'hFFFF_FFFF);
      schedule(1, base + k, 41, 1, 32'hFFFF_FFFF);
      schedule(2, base + k, 42, (k % 3 == 0) ? 2 : 1, 32'hFFFF_FFFF - k);
      schedule(3, base + k, 43, (k % 5 == 0) ? 3 : 0, 32'hFFFF_FF00 + k);
    end
    for (int k = 0; k < 8; k++) begin
      schedule(1, base + 272 + k, 41, (k % 2 == 0) ? 0 : 2, 32'hFFFF_FFFF);
    end
    wait_directed();

    // Out-of-range indices
    $display("hazards: out-of-range indices with every op code");
    base = cycle + 20;
    for (int p = 0; p < 4; p++) begin
      for (int op = 0; op < 4; op++) begin
        schedule(p, base + 2 * op + p, INDICES + 17 * op + p, op, test_random());
        schedule(p, base + 2 * op + p + 1, 40 + p, op, 32'd7);
      end
      schedule(p, base + 20, 255, 1, 32'd1);
      schedule(p, base + 21, 40 + p, 3, 32'd0);
    end
    wait_directed();
    read_register(ERRORS, data);
    if (data[3:0] != 4'hF) begin
      fail($sformatf("ERRORS reads 0x%08h after out-of-range requests on every pipe", data));
    end
    clear_errors();
    read_register(ERRORS, data);

    // Random traffic with table changes
    $display("hazards: random same-index traffic with OP_SELECT changes");
    traffic_steady(75);
    hot_count = 2;
    hot_percent = 35;
    repeat_percent = 40;
    range_percent = 4;
    for (int k = 0; k < 16; k++) begin
      wait_edges(40 + int'(test_random() % 60));
      write_register(OP_SELECT, test_random(), OKAY);
      if (k % 4 == 3) begin
        read_register(OP_SELECT, data);
        read_register(ERRORS, data);
        clear_errors();
      end
    end
    write_register(OP_SELECT, 32'hE4E4E4E4, OKAY);
    wait_quiet();

    // Edge at which OP_SELECT applies
    $display("hazards: requests at every edge around an OP_SELECT write");
    measure_write(OP_SELECT, 32'hE4E4E4E4, latency);
    for (int trial = 0; trial < 2; trial++) begin
      int predicted;
      start_edge = cfg_edge_after(cycle + 30);
      predicted = start_edge + latency;
      for (int offset = -4; offset <= 4; offset++) begin
        for (int p = 0; p < 4; p++) begin
          schedule(p, predicted + offset, 48 + p, 0, 32'd3 + offset);
          schedule(p, predicted + offset + 12, 52 + p, 1, 32'd5);
        end
      end
      write_transfer(OP_SELECT, (trial == 0) ? 32'h1BE59E55 : 32'hE4E4E4E4, 4'hF, 0, 0, -1, start_edge);
      response_edge = last_response_edge;
      if (response_edge != predicted) begin
        fail($sformatf("bench: OP_SELECT write took effect at %0d, predicted %0d", response_edge, predicted));
      end
      $display("hazards: OP_SELECT written at edge %0d with requests from %0d to %0d", response_edge,
               predicted - 4, predicted + 4);
      wait_directed();
    end

    model_forwarding();

    // Snapshot of the counters
    $display("hazards: FLIP and SCAN of the counters");
    scan_and_wait(FLIP | SCAN, 1500);
  endtask

  // Requests around the flip edge
  task automatic flip_round(input int latency, input logic [31:0] bits, input int base, input string label);
    int start_edge;
    int flip_edge;
    int packets;
    logic [31:0] data;

    // Prepare first-ever and first-of-epoch requests
    start_edge = cfg_edge_after(cycle + 40);
    flip_edge = start_edge + latency - 1;
    for (int offset = -4; offset <= 8; offset++) begin
      schedule(0, flip_edge + offset, base + offset + 4, 1, 32'd100 + offset);
      schedule(3, flip_edge + offset, 70 + offset + 4, 1, 32'd7);
    end
    for (int offset = -4; offset <= 8; offset += 2) begin
      schedule(1, flip_edge + offset, base + 20 + offset + 4, 0, 32'd10 + offset);
      schedule(1, flip_edge + offset + 1, base + 20 + offset + 4, 2, 32'd1000 + offset);
      schedule(2, flip_edge + offset - 1, base + 40 + offset + 3, 3, 32'd0);
      schedule(2, flip_edge + offset, base + 40 + offset + 3, 1, 32'd55);
    end

    // Flip at the predicted edge
    packets = packets_closed;
    write_transfer(CTRL, bits, 4'hF, 0, 0, -1, start_edge);
    if (last_response != 2'b00) begin
      fail($sformatf("%s: flip refused", label));
    end
    if (last_response_edge - 1 != flip_edge) begin
      fail($sformatf("bench: flip performed at %0d, predicted %0d", last_response_edge - 1, flip_edge));
    end
    $display("%s: flip at edge %0d with first updates from %0d to %0d", label, flip_edge, flip_edge - 4,
             flip_edge + 8);
    wait_directed();
    if (bits & SCAN) begin
      wait_packets(packets + 1, SCAN_TIMEOUT);
    end else begin
      scan_and_wait(SCAN, SCAN_TIMEOUT);
    end

    // Update every touched index again
    for (int offset = -4; offset <= 8; offset++) begin
      schedule(0, cycle + 10 + offset + 4, base + offset + 4, 1, 32'd1);
      schedule(1, cycle + 10 + offset + 4, base + 20 + offset + 4, 1, 32'd1);
      schedule(2, cycle + 10 + offset + 4, base + 40 + offset + 4, 3, 32'd0);
      schedule(3, cycle + 10 + offset + 4, 70 + offset + 4, 1, 32'd1);
    end
    wait_directed();
    scan_and_wait(FLIP | SCAN, SCAN_TIMEOUT);
    read_register(EPOCH, data);
  endtask

  // Update one index on every edge from the end of a core reset to the flip
  // The requests fill every edge from the first one after the reset to the flip. A valid-tag set
  // lost at the first write to copy B then stays lost, because no other lookup comes between, and
  // the request six edges after the flip reads copy B from the bank.
  task automatic reset_to_flip(input int latency);
    int first_edge;
    int end_edge;
    int start_edge;
    int flip_edge;
    $display("flip_edge: each index on every edge from a core reset to the flip");
    for (int index = 0; index < INDICES; index++) begin
      wait_quiet();
      first_edge = cfg_edge_after(cycle + 4);
      end_edge = first_edge + 4;
      start_edge = end_edge + 2;
      flip_edge = start_edge + latency - 1;
      for (int p = 0; p < 4; p++) begin
        for (int at = end_edge; at <= flip_edge; at++) begin
          schedule(p, at, index, p % 2, 32'(index + 1));
        end
        schedule(p, flip_edge + 6, index, 1, 32'd1);
      end
      pulse_core_reset(first_edge, 4);
      write_transfer(CTRL, FLIP, 4'hF, 0, 0, -1, start_edge);
      if (last_response != 2'b00 || last_response_edge - 1 != flip_edge) begin
        fail($sformatf("bench: flip at %0d with response %0d, predicted %0d", last_response_edge - 1,
                       last_response, flip_edge));
      end
    end
    wait_directed();
  endtask

  // Flip edge cases
  task automatic run_flip_edge();
    int latency;

    $display("flip_edge: first updates around the flip edge");
    start_run();

    // Write first-of-epoch indices in epoch 0
    for (int k = 0; k < 13; k++) begin
      schedule(3, cycle + 10 + k, 70 + k, 1, 32'd1000 + k);
    end
    wait_directed();

    // Calibrate the command latency
    measure_write(CTRL, FLIP, latency);
    $display("flip_edge: command performed %0d edges after its first clk_cfg edge", latency - 1);

    // Background traffic on other indices
    traffic_steady(50);
    for (int p = 0; p < 4; p++) begin
      cold_low[p] = 112;
      cold_high[p] = 127;
      hot_base[p] = 112;
    end
    range_percent = 0;
    repeat_percent = 10;
    hot_percent = 20;

    flip_round(latency, FLIP, 0, "flip_edge FLIP");
    flip_round(latency, FLIP | SCAN, 56, "flip_edge FLIP|SCAN");
    traffic_off();
    flip_round(latency, FLIP, 0, "flip_edge quiet FLIP");
    model_flip(latency, 0, 0, "drain_one_edge_short");
    model_flip(latency, 0, 0, "lookup_ignores_stamp");
    model_flip(latency, 0, 1, "previous_epoch_write_keeps_valid");
    model_flip(latency, -1, 1, "set_wins_over_clear");
    reset_to_flip(latency);
  endtask

  // Scan FIFO with uneven pipes
  task automatic run_scan_fifo();
    logic [31:0] data;

    $display("scan_fifo: pipe 0 idle in long bursts, the others at 15 of 16");
    start_run();
    traffic_steady(100);
    idle_phase[0] = 0;
    idle_phase[1] = 3;
    idle_phase[2] = 9;
    idle_phase[3] = 14;
    burst_busy[0] = 96;
    burst_idle[0] = 160;
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    wait_edges(300);
    scan_and_wait(FLIP | SCAN, SCAN_TIMEOUT);
    if (last_packet_beats != BEATS) begin
      fail($sformatf("packet of %0d beats", last_packet_beats));
    end

    // Idle pipe 2 with neighbors at adjacent phases
    $display("scan_fifo: pipe 2 idle, the others at adjacent phases");
    burst_idle[0] = 0;
    traffic_on[2] = 0;
    idle_phase[0] = 5;
    idle_phase[1] = 6;
    idle_phase[3] = 7;
    ready_percent = 50;
    wait_edges(100);
    scan_and_wait(FLIP | SCAN, SCAN_TIMEOUT);
    if (last_packet_beats != BEATS) begin
      fail($sformatf("packet of %0d beats", last_packet_beats));
    end
    read_register(STATUS, data);
    model_fifo();
  endtask

  // Aborted scans
  task automatic run_abort();
    logic [31:0] data;
    int packets;
    int latency;
    int start_edge;

    $display("abort: ABORT with snap_tready low, then FLIP and a full scan");
    start_run();
    measure_write(CTRL, ABORT, latency);
    traffic_steady(60);
    range_percent = 0;
    wait_edges(200);

    // Stall the stream through a scan
    // ERRORS is read at edge B of the ABORT, the first that shows its bit.
    ready_mode = READY_LOW;
    packets = packets_closed;
    command(FLIP | SCAN, OKAY);
    wait_edges(160);
    expect_register(STATUS, 32'h9, 32'h9);
    start_edge = cfg_edge_after(cycle + 6);
    fork
      write_transfer(CTRL, ABORT, 4'hF, 0, 0, -1, start_edge);
      expect_bit_at(ERRORS, start_edge + latency, 5, 1, "at edge B of an ABORT");
    join
    if (last_response != 2'b00) begin
      fail("ABORT of a stalled scan refused");
    end
    expect_register(STATUS, 32'h8, 32'h9);
    expect_register(ERRORS, 32'h20, 32'h20);
    command(FLIP, OKAY);
    ready_mode = READY_HIGH;
    wait_packets(packets + 1, 200);
    if (last_packet_beats != 2) begin
      fail($sformatf("aborted packet of %0d beats, expected 2", last_packet_beats));
    end
    clear_errors();
    scan_and_wait(SCAN, SCAN_TIMEOUT);

    // Abort at the last index
    for (int hold = BEATS - 3; hold <= BEATS - 1; hold++) begin
      $display("abort: ABORT while beat %0d is presented", hold);
      ready_mode = READY_HOLD;
      ready_hold_beat = hold;
      packets = packets_closed;
      command(FLIP | SCAN, OKAY);
      wait_beat(hold, SCAN_TIMEOUT);
      wait_edges(20);
      command(ABORT, OKAY);
      read_register(ERRORS, data);
      ready_mode = READY_HIGH;
      wait_packets(packets + 1, 200);
      $display("abort: packet of %0d beats, ERRORS 0x%02h", last_packet_beats, data);
      if (hold >= BEATS - 2 && (last_packet_beats != BEATS || data[5])) begin
        fail("ABORT after the last index was presented changed the packet");
      end
      clear_errors();
    end

    // Abort inside a packet with no beat presented
    // STATUS is read at edge B of the ABORT, which shows scan_busy low and the packet still open.
    $display("abort: ABORT between beats");
    ready_mode = READY_HIGH;
    packets = packets_closed;
    command(FLIP | SCAN, OKAY);
    wait_beat(2, SCAN_TIMEOUT);
    for (int p = 1; p < 4; p++) begin
      idle_phase[p] = -1;
      busy_percent[p] = 100;
    end
    wait_edges(120);
    expect_register(STATUS, 32'h9, 32'h9);
    start_edge = cfg_edge_after(cycle + 6);
    fork
      write_transfer(CTRL, ABORT, 4'hF, 0, 0, -1, start_edge);
      read_at(STATUS, start_edge + latency, data);
    join
    if (last_response != 2'b00) begin
      fail("ABORT between beats refused");
    end
    if (data[3:0] != 4'h8) begin
      fail($sformatf("STATUS reads 0x%02h at edge B of an ABORT between beats, expected 0x08", data));
    end
    expect_register(ERRORS, 32'h20, 32'h20);
    wait_packets(packets + 1, 200);
    $display("abort: packet of %0d beats", last_packet_beats);
    clear_errors();

    // Abort with reads in flight on pipe 0 alone
    $display("abort: ABORT with snapshot reads in flight on pipe 0 only");
    traffic_steady(100);
    for (int p = 1; p < 4; p++) begin
      idle_phase[p] = -1;
    end
    idle_phase[0] = 0;
    for (int phase = 0; phase < 16; phase++) begin
      int start_edge;
      command(SCAN, OKAY);
      start_edge = cfg_edge_after(cycle + 2 + phase);
      write_transfer(CTRL, ABORT, 4'hF, 0, 0, -1, start_edge);
      if (last_response != 2'b00) begin
        fail("ABORT refused");
      end
    end
    expect_register(ERRORS, 32'h20, 32'h20);
    clear_errors();
    traffic_steady(60);
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    scan_and_wait(FLIP | SCAN, SCAN_TIMEOUT);
    if (last_packet_beats != BEATS) begin
      fail($sformatf("scan after aborts gave %0d beats", last_packet_beats));
    end

    // Abort before any beat
    // ERRORS is read at edge B - 2 of the ABORT, the last that does not show its bit.
    $display("abort: ABORT before any beat is presented");
    ready_mode = READY_HIGH;
    packets = packets_closed;
    command(FLIP | SCAN, OKAY);
    start_edge = cfg_edge_after(cycle + 2);
    fork
      write_transfer(CTRL, ABORT, 4'hF, 0, 0, -1, start_edge);
      expect_bit_at(ERRORS, start_edge + latency - 2, 5, 0, "at edge B - 2 of an ABORT");
    join
    if (last_response != 2'b00) begin
      fail("ABORT before any beat refused");
    end
    expect_register(ERRORS, 32'h20, 32'h20);
    wait_edges(300);
    if (packets_closed != packets || snap_tvalid) begin
      fail("a beat was sent after an ABORT before the first beat");
    end
    clear_errors();
    command(ABORT, OKAY);
    expect_register(ERRORS, 32'h0, 32'h20);
    scan_and_wait(SCAN, SCAN_TIMEOUT);
  endtask

  // Read STATUS at the edges at which scan_busy and packet_open change
  // With no update traffic the scan's edges repeat exactly, so the edge of the first beat is measured in one scan
  // and read in the next. A request that takes pipe 0's first read slot moves that edge by one. The sink sets
  // the fall of scan_busy, by accepting the beat before the last index, and the fall of packet_open.
  task automatic status_scan_edges(input int latency);
    int start_edge;
    int scan_edge;
    int read_edge;
    int packets;
    int first_beat [2];

    // Rise of scan_busy
    $display("commands: STATUS around the edges of a scan");
    for (int offset = -2; offset <= 0; offset += 2) begin
      packets = packets_closed;
      start_edge = cfg_edge_after(cycle + 8);
      scan_edge = start_edge + latency - 1;
      fork
        scan_at(start_edge, latency);
        expect_bit_at(STATUS, scan_edge + 1 + offset, 0, offset == 0,
                      $sformatf("%0d edges from edge B of a SCAN", offset));
      join
      wait_packets(packets + 1, 2000);
    end

    // Rise of packet_open
    for (int shift = 0; shift < 2; shift++) begin
      for (int pass = 0; pass < 2; pass++) begin
        packets = packets_closed;
        start_edge = cfg_edge_after(cycle + 8);
        scan_edge = start_edge + latency - 1;
        if (shift == 1) begin
          schedule(0, scan_edge, 4, 3, 32'd0);
        end
        if (pass == 0) begin
          scan_at(start_edge, latency);
          wait_packets(packets + 1, 2000);
          first_beat[shift] = first_beat_edge - scan_edge;
          $display("commands: first beat presented %0d edges after the SCAN edge", first_beat[shift]);
        end else begin
          read_edge = cfg_edge_after(scan_edge + first_beat[shift]);
          fork
            scan_at(start_edge, latency);
            expect_bit_at(STATUS, read_edge, 3, read_edge - 1 >= scan_edge + first_beat[shift],
                          "around the first beat");
          join
          wait_packets(packets + 1, 2000);
          if (first_beat_edge != scan_edge + first_beat[shift]) begin
            fail("bench: the first beat moved between two scans with no traffic");
          end
        end
        wait_directed();
      end
    end
    if (first_beat[0] % 2 == first_beat[1] % 2) begin
      fail("bench: the first beats of both scans fall at the same clk_core phase");
    end

    // Fall of scan_busy and of packet_open
    for (int late = 0; late < 2; late++) begin
      packets = packets_closed;
      ready_mode = READY_HOLD;
      ready_hold_beat = BEATS - 3;
      command(SCAN, OKAY);
      wait_beat(BEATS - 3, 2000);
      wait_edges(20);
      read_edge = cfg_edge_after(cycle + 8);
      ready_pulse_edge = read_edge - 1 + late;
      ready_pulse_second = -1;
      ready_mode = READY_PULSE;
      expect_bit_at(STATUS, read_edge, 0, late == 1, "around the edge of the last index");
      if (last_index_edge != read_edge - 1 + late) begin
        fail($sformatf("bench: last index presented at %0d, planned for %0d", last_index_edge, read_edge - 1 + late));
      end
      wait_edges(1);
      ready_mode = READY_HOLD;
      ready_hold_beat = BEATS - 1;
      wait_beat(BEATS - 1, 100);
      read_edge = cfg_edge_after(cycle + 8);
      ready_pulse_edge = read_edge - 1 + late;
      ready_mode = READY_PULSE;
      expect_bit_at(STATUS, read_edge, 3, late == 1, "around the acceptance of snap_tlast");
      wait_packets(packets + 1, 100);
      if (tlast_edge != read_edge - 1 + late) begin
        fail($sformatf("bench: snap_tlast accepted at %0d, planned for %0d", tlast_edge, read_edge - 1 + late));
      end
      ready_mode = READY_HIGH;
    end
  endtask

  // Commands, events and the clock crossing
  task automatic run_commands();
    logic [31:0] data;
    int latency;
    int flips;
    int packets;

    // A request sampled at an even edge s is read at s + 1, before its bit sets, and one sampled at an odd
    // edge is read at s + 2, just after.
    $display("commands: out-of-range events at both clk_core phases");
    start_run();
    for (int p = 0; p < 4; p++) begin
      for (int phase = 0; phase < 2; phase++) begin
        int edge_number;
        edge_number = cycle + 8;
        if (edge_number % 2 != phase) begin
          edge_number++;
        end
        schedule(p, edge_number, INDICES + p, 1, 32'd1);
        expect_bit_at(ERRORS, cfg_edge_after(edge_number + 1), p, phase == 1, "after an out-of-range request");
        wait_directed();
        expect_register(ERRORS, 32'd1 << p, 32'h3F);
        clear_errors();
        expect_register(ERRORS, 32'h0, 32'h3F);
      end
    end

    // Events around the clear
    $display("commands: out-of-range events around an ERRORS clear");
    measure_write(ERRORS, 32'h3F, latency);
    for (int offset = -6; offset <= 3; offset++) begin
      int start_edge;
      int clear_edge;
      int pipe;
      pipe = (offset + 6) % 4;
      start_edge = cfg_edge_after(cycle + 24);
      clear_edge = start_edge + latency - 1;
      schedule(pipe, clear_edge + offset, 200, 0, 32'd1);
      fork
        write_transfer(ERRORS, 32'd1 << pipe, 4'hF, 0, 0, -1, start_edge);
        expect_bit_at(ERRORS, clear_edge + 1, pipe, offset == -1, "at edge B of the clear");
      join
      if (last_response_edge - 1 != clear_edge) begin
        fail($sformatf("bench: clear performed at %0d, predicted %0d", last_response_edge - 1, clear_edge));
      end
      wait_directed();
      read_register(ERRORS, data);
      $display("commands: event %0d edges from the clear leaves bit %0d at %0d", offset, pipe, data[pipe]);
      if (data[pipe] != (offset >= -1)) begin
        fail("an event that sets its bit at or after the clear edge was lost, or one before it survived");
      end
      clear_errors();
    end

    // Flip spacing
    $display("commands: FLIP after FLIP at every spacing");
    traffic_steady(80);
    flips = 0;
    for (int gap = 0; gap <= 12; gap++) begin
      int start_edge;
      int first_flip;
      command(FLIP, OKAY);
      first_flip = last_response_edge - 1;
      flips++;
      start_edge = cfg_edge_after(cycle + 2 + gap);
      write_transfer(CTRL, FLIP, 4'hF, 0, 0, -1, start_edge);
      if (last_response == 2'b00) begin
        flips++;
      end
      $display("commands: FLIP %0d edges after a FLIP: response %0d", last_response_edge - 1 - first_flip,
               last_response);
      read_register(EPOCH, data);
      if (data != 32'(flips)) begin
        fail($sformatf("EPOCH reads %0d after %0d accepted flips", data, flips));
      end
      wait_edges(12);
    end
    expect_register(ERRORS, 32'h10, 32'h10);
    clear_errors();

    // Drain edges
    $display("commands: STATUS around the drain of a FLIP, ERRORS around a refused FLIP");
    for (int offset = -1; offset <= 7; offset += 2) begin
      int start_edge;
      int flip_edge;
      start_edge = cfg_edge_after(cycle + 8);
      flip_edge = start_edge + latency - 1;
      fork
        write_transfer(CTRL, FLIP, 4'hF, 0, 0, -1, start_edge);
        expect_bit_at(STATUS, flip_edge + offset, 1, offset >= 1 && offset <= 5,
                      $sformatf("%0d edges from the FLIP edge", offset));
      join
      if (last_response != 2'b00 || last_response_edge - 1 != flip_edge) begin
        fail("bench: FLIP refused or off its planned edge");
      end
      wait_edges(12);
    end
    for (int offset = -2; offset <= 0; offset += 2) begin
      int start_edge;
      start_edge = cfg_edge_after(cycle + 8);
      fork
        begin
          write_transfer(CTRL, FLIP, 4'hF, 0, 0, -1, start_edge);
          write_transfer(CTRL, FLIP, 4'hF, 0, 0, -1, start_edge + 6);
        end
        expect_bit_at(ERRORS, start_edge + 6 + latency + offset, 4, offset == 0,
                      $sformatf("%0d edges from edge B of a refused FLIP", offset));
      join
      if (last_response != 2'b10) begin
        fail("a FLIP six edges after a FLIP got OKAY");
      end
      wait_edges(12);
      clear_errors();
    end

    // Commands refused during a scan
    $display("commands: commands during a scan");
    packets = packets_closed;
    command(FLIP, OKAY);
    command(SCAN, OKAY);
    command(FLIP, SLVERR);
    command(SCAN, SLVERR);
    command(ABORT | FLIP, SLVERR);
    command(ABORT | SCAN, SLVERR);
    command(FLIP | SCAN, SLVERR);
    command(32'hFFFF_FFF8, OKAY);
    expect_register(STATUS, 32'h1, 32'h1);
    expect_register(ERRORS, 32'h10, 32'h30);
    wait_packets(packets + 1, SCAN_TIMEOUT);
    if (last_packet_beats != BEATS) begin
      fail("a refused ABORT cut the packet");
    end
    clear_errors();

    // Commands while an aborted packet is open
    $display("commands: commands while an aborted packet is open");
    ready_mode = READY_LOW;
    packets = packets_closed;
    command(SCAN, OKAY);
    wait_edges(200);
    command(ABORT, OKAY);
    read_register(EPOCH, data);
    flips = int'(data);
    command(FLIP | SCAN, SLVERR);
    command(SCAN, SLVERR);
    expect_register(EPOCH, 32'(flips), '1);
    command(ABORT | FLIP, OKAY);
    expect_register(EPOCH, 32'(flips + 1), '1);
    ready_mode = READY_HIGH;
    wait_packets(packets + 1, 300);
    clear_errors();
    scan_and_wait(SCAN, SCAN_TIMEOUT);

    // SCAN at the edge at which the packet closes
    $display("commands: SCAN around the acceptance of snap_tlast");
    traffic_off();
    wait_edges(16);
    measure_write(ERRORS, 32'h3F, latency);
    for (int offset = -2; offset <= 1; offset++) begin
      int start_edge;
      int scan_edge;
      ready_mode = READY_HOLD;
      ready_hold_beat = BEATS - 1;
      packets = packets_closed;
      command(SCAN, OKAY);
      wait_beat(BEATS - 1, 2000);
      start_edge = cfg_edge_after(cycle + 12);
      scan_edge = start_edge + latency - 1;
      ready_pulse_edge = scan_edge + offset;
      ready_mode = READY_PULSE;
      write_transfer(CTRL, SCAN, 4'hF, 0, 0, -1, start_edge);
      $display("commands: snap_tlast accepted %0d edges from the SCAN: response %0d", offset, last_response);
      if ((offset < 0) != (last_response == 2'b00)) begin
        fail("SCAN outcome does not follow the packet state before its edge");
      end
      ready_mode = READY_HIGH;
      wait_packets(packets + 1, 100);
      if (last_response != 2'b00) begin
        scan_and_wait(SCAN, 2000);
      end else begin
        wait_packets(packets + 2, 2000);
      end
      clear_errors();
    end

    // Scan edges
    status_scan_edges(latency);

    // Idle commands
    $display("commands: commands with nothing running");
    command(ABORT, OKAY);
    command(32'h0, OKAY);
    expect_register(ERRORS, 32'h0, 32'h3F);
    expect_register(STATUS, 32'h0, 32'hF);
    scan_and_wait(ABORT | FLIP | SCAN, 2000);
    model_commands();
  endtask

  // AXI4-Lite slave
  task automatic run_axi();
    logic [31:0] data;
    logic [31:0] read_data;

    $display("axi: reset values and every offset");
    start_run();
    for (int offset = 0; offset < 256; offset += 4) begin
      read_register(8'(offset), data);
    end
    for (int offset = 1; offset < 32; offset += 3) begin
      read_register(8'(offset), data);
    end
    expect_register(OP_SELECT, 32'hE4E4E4E4, '1);
    expect_register(CONFIG, {16'h0464, 16'(INDICES)}, '1);

    // Address and data order
    $display("axi: W before AW, AW before W, partial WSTRB");
    write_transfer(OP_SELECT, 32'h11223344, 4'hF, 5, 0, -1, 0);
    expect_register(OP_SELECT, 32'h11223344, '1);
    write_transfer(OP_SELECT, 32'hAABBCCDD, 4'hF, 0, 6, -1, 0);
    expect_register(OP_SELECT, 32'hAABBCCDD, '1);
    for (int strobe = 0; strobe < 16; strobe++) begin
      write_transfer(OP_SELECT, test_random(), 4'(strobe), strobe % 3, (strobe / 3) % 3, -1, 0);
      read_register(OP_SELECT, data);
    end
    write_transfer(OP_SELECT, 32'hE4E4E4E4, 4'hF, 0, 0, -1, 0);

    // Read-only and unmapped offsets
    $display("axi: writes to read-only and unmapped offsets");
    write_register(STATUS, '1, SLVERR);
    write_register(EPOCH, '1, SLVERR);
    write_register(CONFIG, '1, SLVERR);
    write_register(SCAN_PROGRESS, '1, SLVERR);
    for (int offset = 8'h1C; offset < 256; offset += 20) begin
      write_register(8'(offset), '1, SLVERR);
    end
    expect_register(CONFIG, {16'h0464, 16'(INDICES)}, '1);
    expect_register(EPOCH, 32'h0, '1);

    // Byte 0 off
    $display("axi: CTRL and ERRORS writes without byte 0");
    write_transfer(CTRL, FLIP | SCAN, 4'hE, 0, 0, -1, 0);
    if (last_response != 2'b00) begin
      fail("CTRL write without byte 0 refused");
    end
    expect_register(EPOCH, 32'h0, '1);
    schedule(2, cycle + 6, 250, 0, 32'd0);
    wait_directed();
    write_transfer(ERRORS, 32'h3F, 4'hE, 0, 0, -1, 0);
    expect_register(ERRORS, 32'h4, 32'h3F);
    write_transfer(ERRORS, 32'h3B, 4'h1, 0, 0, -1, 0);
    expect_register(ERRORS, 32'h4, 32'h3F);
    write_transfer(ERRORS, 32'h04, 4'h1, 0, 0, -1, 0);
    expect_register(ERRORS, 32'h0, 32'h3F);

    // Held responses
    $display("axi: cfg_bready and cfg_rready held low");
    traffic_steady(80);
    write_transfer(OP_SELECT, 32'h4E4E4E4E, 4'hF, 0, 0, 9, 0);
    read_transfer(OP_SELECT, 7, 0, data);
    read_transfer(EPOCH, 11, 0, data);
    write_transfer(CTRL, FLIP, 4'hF, 2, 0, 6, 0);
    read_transfer(EPOCH, 3, 0, data);

    // Held responses with the bus moving
    $display("axi: responses held while the master drives other offsets, data and strobes");
    write_held_bus_moving(OP_SELECT, 8'h40, '{STATUS, EPOCH, CONFIG, 8'h18, 8'h1C, 8'h47, 8'hFC, CTRL});
    write_held_bus_moving(8'h40, OP_SELECT, '{OP_SELECT, 8'h0B, CTRL, ERRORS, 8'h5C});
    write_held_bus_moving(CTRL, 8'h18, '{CONFIG, 8'h1A, 8'hE0, OP_SELECT});
    fork
      read_held_bus_moving(8'h44, EPOCH, '{EPOCH, STATUS, OP_SELECT, 8'h0E, CONFIG});
      begin
        wait_edges(4);
        command(FLIP, OKAY);
      end
    join
    fork
      read_held_bus_moving(EPOCH, 8'h5C, '{8'h44, CONFIG, STATUS, 8'h09, 8'hFC});
      begin
        wait_edges(4);
        command(FLIP, OKAY);
      end
    join
    write_register(OP_SELECT, 32'hE4E4E4E4, OKAY);

    // Read and write together
    $display("axi: reads and writes in the same cycle");
    for (int k = 0; k < 8; k++) begin
      fork
        write_transfer(OP_SELECT, test_random(), 4'hF, k % 2, k / 4, k % 3 - 1, 0);
        read_transfer(OP_SELECT, k % 2 - 1, 0, read_data);
      join
      wait_edges(2 * k);
    end
    for (int k = 0; k < 8; k++) begin
      int start_edge;
      start_edge = cfg_edge_after(cycle + 10);
      fork
        write_transfer(CTRL, FLIP, 4'hF, 0, 0, -1, start_edge);
        begin
          read_transfer(EPOCH, -1, start_edge + 2 * (k % 4), read_data);
          read_transfer(EPOCH, -1, 0, read_data);
        end
      join
      wait_edges(16);
    end

    // One write at a time
    $display("axi: a second write address waits for the first response");
    overlapped_writes();
    $display("axi: a second address or data offer waits for the first write");
    offered_twice(1);
    offered_twice(0);
    write_register(OP_SELECT, 32'hE4E4E4E4, OKAY);
    scan_and_wait(FLIP | SCAN, SCAN_TIMEOUT);
  endtask

  // Present the next write before the first response is taken
  task automatic overlapped_writes();
    int count;
    int responses;
    bit first_address;
    bit first_data;
    bit second_address;
    bit second_data;
    align_cfg();
    first_address = 0;
    first_data = 0;
    second_address = 0;
    second_data = 0;
    responses = 0;
    count = 0;

    // Offer the second write while the first response waits
    forever begin
      cfg_awvalid = !(first_address && second_address);
      cfg_awaddr = OP_SELECT;
      cfg_wvalid = !(first_data && second_data);
      cfg_wdata = (first_data) ? 32'h93939393 : 32'h39393939;
      cfg_wstrb = 4'hF;
      cfg_bready = (count >= 8);
      @(posedge clk_cfg);
      if (cfg_bvalid && cfg_bready) begin
        responses++;
      end
      if (cfg_awvalid && cfg_awready) begin
        if (first_address) begin
          second_address = 1;
        end
        first_address = 1;
      end
      if (cfg_wvalid && cfg_wready) begin
        if (first_data) begin
          second_data = 1;
        end
        first_data = 1;
      end
      count++;
      if (responses == 2) begin
        break;
      end
      if (count > 100) begin
        fail("overlapped writes did not finish");
      end
      @(negedge clk_core);
    end
    @(negedge clk_core);
    cfg_awvalid = 0;
    cfg_wvalid = 0;
    cfg_bready = 0;
    expect_register(OP_SELECT, 32'h93939393, '1);
  endtask

  // Offer one channel twice before the other channel comes
  task automatic offered_twice(input bit data_first);
    int count;
    int responses;
    bit first_taken;
    bit second_taken;
    bit other_first;
    bit other_second;
    logic [31:0] first_value;
    logic [31:0] second_value;
    first_value = data_first ? 32'h2D2D2D2D : 32'h72727272;
    second_value = data_first ? 32'hD2D2D2D2 : 32'h27272727;
    align_cfg();
    count = 0;
    responses = 0;
    first_taken = 0;
    second_taken = 0;
    other_first = 0;
    other_second = 0;

    // Hold the second offer until the first write has its response
    forever begin
      if (data_first) begin
        cfg_wvalid = !second_taken;
        cfg_wdata = first_taken ? second_value : first_value;
        cfg_wstrb = 4'hF;
        cfg_awvalid = count >= 8 && !other_second && (!other_first || responses >= 1);
        cfg_awaddr = OP_SELECT;
      end else begin
        cfg_awvalid = !second_taken;
        cfg_awaddr = OP_SELECT;
        cfg_wvalid = count >= 8 && !other_second && (!other_first || responses >= 1);
        cfg_wdata = other_first ? second_value : first_value;
        cfg_wstrb = 4'hF;
      end
      cfg_bready = 1;
      @(posedge clk_cfg);
      if (cfg_bvalid && cfg_bready) begin
        responses++;
      end
      if (data_first ? (cfg_wvalid && cfg_wready) : (cfg_awvalid && cfg_awready)) begin
        if (first_taken) begin
          second_taken = 1;
        end
        first_taken = 1;
      end
      if (data_first ? (cfg_awvalid && cfg_awready) : (cfg_wvalid && cfg_wready)) begin
        if (other_first) begin
          other_second = 1;
        end
        other_first = 1;
      end
      count++;
      if (responses == 2) begin
        break;
      end
      if (count > 100) begin
        fail("writes offered twice did not finish");
      end
      @(negedge clk_core);
    end
    @(negedge clk_core);
    cfg_awvalid = 0;
    cfg_wvalid = 0;
    cfg_bready = 0;
    expect_register(OP_SELECT, second_value, '1);
  endtask

  // Hold a write response while the master moves the write channels
  // Once the first write is taken the valids stay low for a while, and most offsets then put on the bus decode
  // to the other response. The second write is offered with bready still low, so it must wait for the handshake.
  task automatic write_held_bus_moving(input logic [7:0] address, input logic [7:0] second_address,
                                       input logic [7:0] moving [$]);
    int count;
    int responses;
    int held;
    bit first_address;
    bit first_data;
    bit second_address_taken;
    bit second_data_taken;
    logic [31:0] first_value;
    align_cfg();
    count = 0;
    responses = 0;
    held = 0;
    first_address = 0;
    first_data = 0;
    second_address_taken = 0;
    second_data_taken = 0;
    first_value = (address == CTRL) ? 32'h0000_FF00 : test_random();

    forever begin
      // Offer the first write
      if (!(first_address && first_data)) begin
        cfg_awvalid = !first_address;
        cfg_awaddr = address;
        cfg_wvalid = !first_data;
        cfg_wdata = first_value;
        cfg_wstrb = 4'hF;

      // Move address, data and strobes with the valids low
      end else if (count < 12) begin
        cfg_awvalid = 0;
        cfg_awaddr = moving[test_random() % moving.size()];
        cfg_wvalid = 0;
        cfg_wdata = test_random();
        cfg_wstrb = 4'(test_random());

      // Offer the second write
      end else begin
        cfg_awvalid = !second_address_taken;
        cfg_awaddr = second_address;
        cfg_wvalid = !second_data_taken;
        cfg_wdata = 32'h1B1B_1B1B;
        cfg_wstrb = 4'hF;
      end
      cfg_bready = responses > 0 || count >= 16;
      @(posedge clk_cfg);

      // Take handshakes
      if (cfg_bvalid && !cfg_bready) begin
        held++;
      end
      if (cfg_bvalid && cfg_bready) begin
        responses++;
      end
      if (cfg_awvalid && cfg_awready) begin
        second_address_taken = first_address;
        first_address = 1;
      end
      if (cfg_wvalid && cfg_wready) begin
        second_data_taken = first_data;
        first_data = 1;
      end
      count++;
      if (responses == 2) begin
        break;
      end
      if (count > 100) begin
        fail("writes with the bus moving did not finish");
      end
      @(negedge clk_core);
    end
    @(negedge clk_core);
    cfg_awvalid = 0;
    cfg_wvalid = 0;
    cfg_bready = 0;
    if (held < 12) begin
      fail($sformatf("bench: write response to 0x%02h held for %0d clk_cfg edges only", address, held));
    end
  endtask

  // Hold read data while the master moves the read address
  // Same plan as write_held_bus_moving, on the read channels.
  task automatic read_held_bus_moving(input logic [7:0] address, input logic [7:0] second_address,
                                      input logic [7:0] moving [$]);
    int count;
    int responses;
    int held;
    bit first_taken;
    bit second_taken;
    align_cfg();
    count = 0;
    responses = 0;
    held = 0;
    first_taken = 0;
    second_taken = 0;

    forever begin
      // Offer the first read, move the address, then offer the second read
      if (!first_taken) begin
        cfg_arvalid = 1;
        cfg_araddr = address;
      end else if (count < 12) begin
        cfg_arvalid = 0;
        cfg_araddr = moving[test_random() % moving.size()];
      end else begin
        cfg_arvalid = !second_taken;
        cfg_araddr = second_address;
      end
      cfg_rready = responses > 0 || count >= 16;
      @(posedge clk_cfg);

      // Take handshakes
      if (cfg_rvalid && !cfg_rready) begin
        held++;
      end
      if (cfg_rvalid && cfg_rready) begin
        responses++;
      end
      if (cfg_arvalid && cfg_arready) begin
        second_taken = first_taken;
        first_taken = 1;
      end
      count++;
      if (responses == 2) begin
        break;
      end
      if (count > 100) begin
        fail("reads with the bus moving did not finish");
      end
      @(negedge clk_core);
    end
    @(negedge clk_core);
    cfg_arvalid = 0;
    cfg_rready = 0;
    if (held < 12) begin
      fail($sformatf("bench: read data of 0x%02h held for %0d clk_cfg edges only", address, held));
    end
  endtask

  // Core reset alone
  task automatic run_reset_core();
    logic [31:0] data;
    int latency;
    int packets;

    $display("reset_core: model case no_zero_for_invalid_copy");
    start_run();
    scan_and_wait(SCAN, 1000);
    model_core_reset();

    $display("reset_core: rst_core_n alone in mid-traffic");
    traffic_steady(100);
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    wait_edges(30);
    command(FLIP, OKAY);
    for (int k = 0; k < 3; k++) begin
      int first_edge;
      first_edge = cycle + 10 + k;
      for (int p = 0; p < 4; p++) begin
        schedule(p, first_edge + 4 + 2 * k, 5 + p, 1, 32'd9);
        schedule(p, first_edge + 5 + 2 * k, (k == 0) ? 200 : 5 + p, 1, 32'd9);
      end
      pulse_core_reset(first_edge, 4 + 2 * k);
      read_register(STATUS, data);
      read_register(EPOCH, data);
      wait_edges(20);
      read_register(EPOCH, data);
      read_register(ERRORS, data);
    end

    // Reset in a scan
    $display("reset_core: rst_core_n in an open packet");
    wait_edges(40);
    command(FLIP | SCAN, OKAY);
    packets = packets_closed;
    wait_beat(60, SCAN_TIMEOUT);
    pulse_core_reset(cycle + 2, 4);
    wait_edges(8);
    if (packets_closed != packets) begin
      fail("a packet closed across a core reset");
    end
    expect_register(EPOCH, 32'h0, '1);
    scan_and_wait(SCAN, SCAN_TIMEOUT);
    scan_and_wait(FLIP | SCAN, SCAN_TIMEOUT);

    // Reset in each cycle of a command transfer
    $display("reset_core: rst_core_n in each cycle of a CTRL write");
    measure_write(CTRL, FLIP, latency);
    for (int offset = -3; offset <= latency + 2; offset++) begin
      int start_edge;
      start_edge = cfg_edge_after(cycle + 16);
      for (int p = 0; p < 4; p++) begin
        schedule(p, start_edge + offset + 4 + p % 2, 9, 1, 32'd1);
      end
      fork
        write_transfer(CTRL, FLIP, 4'hF, 0, 0, -1, start_edge);
        pulse_core_reset(start_edge + offset, 4);
      join
      $display("reset_core: reset from %0d edges after the write: response %0d at %0d", offset, last_response,
               last_response_edge);
      if (last_response == 2'b00 && last_response_edge - 1 >= start_edge + offset) begin
        fail("a CTRL write that met a core reset got OKAY");
      end
      wait_edges(12);
      read_register(EPOCH, data);
    end

    // Reset in each cycle of an ERRORS clear
    $display("reset_core: rst_core_n in each cycle of an ERRORS clear");
    for (int offset = -3; offset <= latency + 2; offset++) begin
      int start_edge;
      start_edge = cfg_edge_after(cycle + 16);
      for (int p = 0; p < 4; p++) begin
        schedule(p, start_edge + offset + 4 + p, INDICES + 3 * p, 2, 32'd1);
      end
      fork
        write_transfer(ERRORS, 32'h3F, 4'hF, 0, 0, -1, start_edge);
        pulse_core_reset(start_edge + offset, 4);
      join
      wait_edges(16);
      read_register(ERRORS, data);
      $display("reset_core: clear with reset from %0d edges: response %0d, ERRORS 0x%02h", offset, last_response,
               data);
    end

    // Reset in each cycle of a status read
    $display("reset_core: rst_core_n in each cycle of a STATUS read");
    for (int offset = -3; offset <= 8; offset++) begin
      int start_edge;
      start_edge = cfg_edge_after(cycle + 16);
      fork
        read_transfer(STATUS, offset % 3, start_edge, data);
        pulse_core_reset(start_edge + offset, 4);
      join
      wait_edges(8);
    end

    // Command in the first cycle after a reset
    $display("reset_core: commands and requests in the first cycle after the reset");
    for (int k = 0; k < 4; k++) begin
      int first_edge;
      first_edge = cfg_edge_after(cycle + 10) + k;
      fork
        pulse_core_reset(first_edge, 4);
        write_transfer(CTRL, FLIP, 4'hF, 0, 0, -1, cfg_edge_after(first_edge + 4));
      join
      $display("reset_core: FLIP held at %0d after reset end %0d: response %0d", last_held_edge, first_edge + 4,
               last_response);
      wait_edges(20);
      read_register(EPOCH, data);
    end
    scan_and_wait(FLIP | SCAN, SCAN_TIMEOUT);
  endtask

  // Configuration reset alone
  task automatic run_reset_cfg();
    logic [31:0] data;
    logic [31:0] expected_errors;
    int flips;

    $display("reset_cfg: rst_cfg_n alone in mid-traffic");
    start_run();
    write_register(OP_SELECT, 32'h1B1B1B1B, OKAY);
    traffic_steady(100);
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    wait_edges(30);
    command(FLIP | SCAN, OKAY);
    for (int k = 0; k < 3; k++) begin
      int first_edge;
      first_edge = cfg_edge_after(cycle + 10);
      pulse_cfg_reset(first_edge, 2 + k);
      fork
        write_transfer(OP_SELECT, 32'h27272727, 4'hF, 0, 0, -1, 0);
        read_transfer(STATUS, -1, 0, data);
      join
      wait_edges(40);
    end
    wait_packets(1, SCAN_TIMEOUT);

    // Reset in each cycle of a command transfer
    $display("reset_cfg: rst_cfg_n in each cycle of a CTRL write");
    wait_quiet();
    read_register(EPOCH, data);
    flips = int'(data);
    for (int offset = -2; offset <= 8; offset += 2) begin
      int start_edge;
      start_edge = cfg_edge_after(cycle + 16);
      fork
        write_transfer(CTRL, FLIP, 4'hF, 0, 0, -1, start_edge);
        pulse_cfg_reset(start_edge + offset, 2);
      join
      wait_edges(30);
      if (offset > 0) begin
        flips++;
      end
      read_register(EPOCH, data);
      $display("reset_cfg: reset %0d edges after the write: lost %0d, EPOCH %0d", offset, last_lost, data);
      if (data != 32'(flips)) begin
        fail($sformatf("EPOCH reads %0d, expected %0d", data, flips));
      end
    end

    // Reset in each cycle of an ERRORS clear
    $display("reset_cfg: rst_cfg_n in each cycle of an ERRORS clear");
    for (int offset = -2; offset <= 8; offset += 2) begin
      int start_edge;
      for (int p = 0; p < 4; p++) begin
        schedule(p, cycle + 4 + p, INDICES + p, 1, 32'd1);
      end
      wait_directed();
      start_edge = cfg_edge_after(cycle + 16);
      fork
        write_transfer(ERRORS, 32'h5, 4'hF, 0, 0, -1, start_edge);
        pulse_cfg_reset(start_edge + offset, 2);
      join
      wait_edges(30);
      expected_errors = (offset > 0) ? 32'hA : 32'hF;
      read_register(ERRORS, data);
      $display("reset_cfg: clear with reset %0d edges after it: ERRORS 0x%02h", offset, data);
      if (data != expected_errors) begin
        fail($sformatf("ERRORS reads 0x%02h, expected 0x%02h", data, expected_errors));
      end
      clear_errors();
    end

    // Reset in each cycle of a status read
    $display("reset_cfg: rst_cfg_n in each cycle of a STATUS read");
    for (int offset = -2; offset <= 8; offset += 2) begin
      int start_edge;
      start_edge = cfg_edge_after(cycle + 16);
      fork
        read_transfer(STATUS, 2, start_edge, data);
        pulse_cfg_reset(start_edge + offset, 2);
      join
      $display("reset_cfg: read with reset %0d edges after it: lost %0d", offset, last_read_lost);
      wait_edges(8);
    end

    // Response and read data held when the reset comes
    $display("reset_cfg: rst_cfg_n while a response waits for cfg_bready and read data for cfg_rready");
    fork
      write_transfer(OP_SELECT, 32'h4E4E4E4E, 4'hF, 0, 0, 40, 0);
      read_transfer(EPOCH, 40, 0, data);
      begin
        wait_edges(30);
        pulse_cfg_reset(cfg_edge_after(cycle + 2), 2);
      end
    join
    if (!last_lost || !last_read_lost) begin
      fail("bench: the response or the read data finished before the reset");
    end
    expect_register(OP_SELECT, 32'hE4E4E4E4, '1);
    traffic_steady(100);
    wait_edges(40);
    scan_and_wait(FLIP | SCAN, SCAN_TIMEOUT);
  endtask

  // Both resets
  task automatic run_reset_both();
    logic [31:0] data;

    $display("reset_both: both resets together in mid-traffic");
    start_run();
    model_write_in_reset();
    write_register(OP_SELECT, 32'h4E1BE4B1, OKAY);
    traffic_steady(100);
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    wait_edges(20);
    command(FLIP | SCAN, OKAY);
    wait_beat(30, SCAN_TIMEOUT);
    fork
      pulse_core_reset(cfg_edge_after(cycle + 2), 4);
      pulse_cfg_reset(cfg_edge_after(cycle + 2), 2);
    join
    fork
      write_transfer(CTRL, FLIP | SCAN, 4'hF, 0, 0, -1, 0);
      read_transfer(EPOCH, -1, 0, data);
    join
    wait_edges(40);

    // Overlapping resets
    $display("reset_both: overlapping resets of different lengths");
    for (int k = 0; k < 4; k++) begin
      int first_edge;
      first_edge = cfg_edge_after(cycle + 12);
      fork
        pulse_core_reset(first_edge + k, 4 + 3 * k);
        pulse_cfg_reset(first_edge + 2 * (k % 2), 2 + k);
        begin
          if (k % 2 == 1) begin
            write_transfer(CTRL, FLIP, 4'hF, 0, 0, -1, first_edge + 2);
          end
        end
      join
      fork
        write_transfer(OP_SELECT, 32'h1B1B1B1B, 4'hF, 0, 0, -1, 0);
        read_transfer(STATUS, -1, 0, data);
      join
      wait_edges(30);
      read_register(EPOCH, data);
      read_register(ERRORS, data);
    end

    // Resets in a command transfer
    $display("reset_both: both resets in a CTRL write");
    wait_quiet();
    for (int offset = -2; offset <= 6; offset += 2) begin
      int start_edge;
      start_edge = cfg_edge_after(cycle + 16);
      fork
        write_transfer(CTRL, FLIP, 4'hF, 0, 0, -1, start_edge);
        pulse_core_reset(start_edge + offset, 4);
        pulse_cfg_reset(start_edge + offset, 2);
      join
      wait_edges(30);
      expect_register(EPOCH, 32'h0, '1);
    end
    traffic_steady(100);
    wait_edges(40);
    scan_and_wait(FLIP | SCAN, SCAN_TIMEOUT);
  endtask

  // Random commands, resets and stalls
  task automatic run_random();
    logic [31:0] data;
    logic [31:0] read_data;
    int action;
    int pipe;

    $display("random: commands, resets and sink stalls in random traffic");
    start_run();
    traffic_steady(90);
    for (int step = 0; step < 500; step++) begin
      action = int'(test_random() % 100);
      if (step % 100 == 0) begin
        $display("random: step %0d at cycle %0d, %0d packets closed", step, cycle, packets_closed);
      end

      // Change one pipe
      if (action < 8) begin
        pipe = int'(test_random() % 4);
        idle_phase[pipe] = int'(test_random() % 17) - 1;
        busy_percent[pipe] = 30 + int'(test_random() % 71);
        burst_busy[pipe] = 32 + int'(test_random() % 64);
        burst_idle[pipe] = (test_random() % 3 == 0) ? int'(test_random() % 100) : 0;
        fixed_op[pipe] = int'(test_random() % 5) - 1;

      // Change the sink
      end else if (action < 16) begin
        ready_mode = int'(test_random() % 4);
        ready_percent = 20 + int'(test_random() % 80);
        ready_hold_beat = int'(test_random() % BEATS);

      // Issue a command
      end else if (action < 40) begin
        command(test_random() % 8, ANY);

      // Clear or set registers
      end else if (action < 48) begin
        write_register(ERRORS, test_random() % 64, ANY);
      end else if (action < 54) begin
        write_register(OP_SELECT, test_random(), ANY);

      // Read a register
      end else if (action < 72) begin
        read_register(8'(4 * (test_random() % 8)), data);
      end else if (action < 77) begin
        fork
          write_transfer(8'(4 * (test_random() % 6)), test_random() % 8, 4'(test_random()), int'(test_random() % 3),
                         int'(test_random() % 3), int'(test_random() % 4) - 1, 0);
          read_transfer(8'(4 * (test_random() % 6)), int'(test_random() % 4) - 1, 0, read_data);
        join

      // Reset one side
      end else if (action < 80) begin
        pulse_core_reset(cycle + 2 + int'(test_random() % 2), 4 + int'(test_random() % 5));
      end else if (action < 82) begin
        pulse_cfg_reset(cfg_edge_after(cycle + 3), 2 + int'(test_random() % 3));
      end else begin
        wait_edges(int'(test_random() % 60));
      end
    end

    // Close any open packet
    ready_mode = READY_HIGH;
    command(ABORT, OKAY);
    wait_edges(300);
    read_register(STATUS, data);
    if (data[3] || data[0]) begin
      fail($sformatf("STATUS 0x%02h after the final ABORT", data));
    end
    traffic_steady(100);
    scan_and_wait(FLIP | SCAN, SCAN_TIMEOUT);
  endtask

  // Count flips past the bit-18 carry of EPOCH
  // Each FLIP starts eight edges after the one before, the closest clk_cfg spacing that clears
  // the previous flip's drain, so the run takes about 2.1 million cycles.
  task automatic run_epoch();
    localparam int FLIPS = (1 << 18) + 1;
    logic [31:0] data;
    int start_edge;
    int target;

    $display("epoch: %0d flips with no update traffic", FLIPS);
    watchdog_cycles = 8 * FLIPS + 20000;
    start_run();

    // Load counters at the bank edges
    for (int p = 0; p < 4; p++) begin
      schedule(p, cycle + 4, 0, 1, 32'h1000 + p);
      schedule(p, cycle + 5, 63, 0, 32'd17);
      schedule(p, cycle + 6, 64, 2, 32'hFFFF_FFF0);
      schedule(p, cycle + 7, INDICES - 1, 1, 32'h8000_0000);
    end
    wait_directed();

    // Flip and read EPOCH at every carry
    start_edge = cfg_edge_after(cycle + 3);
    for (int flips = 1; flips < FLIPS; flips++) begin
      write_transfer(CTRL, FLIP, 4'hF, 0, 0, -1, start_edge);
      if (last_response != 2'b00) begin
        fail($sformatf("FLIP %0d refused", flips));
      end
      if ((flips & (flips - 1)) == 0 || flips == FLIPS - 2) begin
        read_register(EPOCH, data);
        $display("epoch: EPOCH reads 0x%08h after %0d flips at cycle %0d", data, flips, cycle);
        if (data != 32'(flips)) begin
          fail($sformatf("EPOCH reads 0x%08h after %0d flips", data, flips));
        end
      end
      start_edge = start_edge + 8;
      if (start_edge < cycle + 3) begin
        start_edge = cfg_edge_after(cycle + 3);
      end
    end

    // Flip once more and scan the counters
    target = packets_closed + 1;
    write_transfer(CTRL, FLIP | SCAN, 4'hF, 0, 0, -1, start_edge);
    if (last_response != 2'b00) begin
      fail("final FLIP with SCAN refused");
    end
    expect_register(EPOCH, 32'(FLIPS), '1);
    wait_packets(target, SCAN_TIMEOUT);
  endtask

  // Read SCAN_PROGRESS with its address accepted at a given clk_cfg edge
  task automatic progress_at(input int accept_edge, output logic [31:0] data);
    read_at(SCAN_PROGRESS, accept_edge, data);
  endtask

  // Check SCAN_PROGRESS against one value
  task automatic expect_progress(input logic [31:0] expected, input string label);
    logic [31:0] data;
    read_register(SCAN_PROGRESS, data);
    if (data != expected) begin
      fail($sformatf("SCAN_PROGRESS reads 0x%08h %s, expected 0x%08h", data, label, expected));
    end
  endtask

  // Check that no byte of SCAN_PROGRESS went down
  task automatic expect_no_lower(input logic [31:0] earlier, input logic [31:0] later, input string label);
    for (int p = 0; p < 4; p++) begin
      if (later[8*p +: 8] < earlier[8*p +: 8]) begin
        fail($sformatf("SCAN_PROGRESS went from 0x%08h to 0x%08h %s", earlier, later, label));
      end
    end
  endtask

  // Issue a SCAN at a planned clk_cfg edge and check its edge B
  task automatic scan_at(input int start_edge, input int latency);
    write_transfer(CTRL, SCAN, 4'hF, 0, 0, -1, start_edge);
    if (last_response != 2'b00 || last_response_edge != start_edge + latency) begin
      fail($sformatf("bench: SCAN from %0d got response %0d at %0d, planned OKAY at %0d", start_edge,
                     last_response, last_response_edge, start_edge + latency));
    end
  endtask

  // Scan with no update traffic, so that every byte ends at INDICES
  task automatic full_scan_quiet();
    traffic_off();
    wait_directed();
    ready_mode = READY_HIGH;
    scan_and_wait(SCAN, SCAN_TIMEOUT);
    expect_progress({4{8'(INDICES)}}, "after a whole scan");
  endtask

  // Keep every pipe busy over a range of edges, except at the edges listed for it
  task automatic busy_except(input int first_edge, input int last_edge, input int idle_edges [4][$]);
    for (int p = 0; p < 4; p++) begin
      for (int e = first_edge; e <= last_edge; e++) begin
        if (!(e inside {idle_edges[p]})) begin
          schedule(p, e, 4 * p + 1, 3, 32'd0);
        end
      end
    end
  endtask

  // Scan progress
  task automatic run_progress();
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] held;
    int latency;
    int start_edge;
    int scan_edge;
    int abort_edge;
    int first_edge;
    int packets;
    int reads;
    int slots;
    bit between;
    int idle_edges [4][$];

    $display("progress: zero after both resets");
    start_run();
    expect_progress('0, "after both resets");
    measure_write(CTRL, ABORT, latency);

    // Count with one idle cycle in 16 on every pipe
    // The snapshot time leaves room for about four unused idle cycles in a scan, so each byte must stay
    // within four of the reads that its pipe's idle cycles allowed since the SCAN. An idle cycle begins at an
    // edge that samples no request, and its read is issued at the edge that ends it.
    $display("progress: counting in a scan with one idle cycle in 16 on every pipe");
    traffic_steady(100);
    range_percent = 0;
    wait_edges(40);
    packets = packets_closed;
    start_edge = cfg_edge_after(cycle + 6);
    scan_at(start_edge, latency);
    scan_edge = start_edge + latency - 1;
    previous = '0;
    reads = 0;
    between = 0;
    while (packets_closed == packets) begin
      wait_edges(29 + 2 * (reads % 5));
      read_register(SCAN_PROGRESS, data);
      reads++;
      expect_no_lower(previous, data, "in a scan");
      for (int p = 0; p < 4; p++) begin
        slots = 0;
        for (int e = scan_edge; e < last_accept_edge - 1; e++) begin
          slots += (e % 16 == idle_phase[p]) ? 1 : 0;
        end
        if (slots > INDICES) begin
          slots = INDICES;
        end
        if (int'(data[8*p +: 8]) < slots - 4) begin
          fail($sformatf("SCAN_PROGRESS pipe %0d reads %0d after %0d idle cycles", p, data[8*p +: 8], slots));
        end
        if (data[8*p +: 8] > 0 && data[8*p +: 8] < 8'(INDICES)) begin
          between = 1;
        end
      end
      previous = data;
      if (cycle - scan_edge > SCAN_TIMEOUT) begin
        fail("scan with one idle cycle in 16 did not end");
      end
    end
    $display("progress: %0d reads in the scan, last 0x%08h", reads, previous);
    if (!between) begin
      fail("no SCAN_PROGRESS read fell inside the scan");
    end

    // Hold the count after the end and refuse writes
    $display("progress: held after the end, writes refused");
    expect_progress({4{8'(INDICES)}}, "after the scan");
    wait_edges(150);
    expect_progress({4{8'(INDICES)}}, "150 edges after the scan");
    write_register(SCAN_PROGRESS, '0, SLVERR);
    for (int strobe = 0; strobe < 16; strobe += 5) begin
      write_transfer(SCAN_PROGRESS, 32'h0102_0304, 4'(strobe), 0, 0, -1, 0);
      if (last_response != 2'b10) begin
        fail($sformatf("write to SCAN_PROGRESS with strobe %04b got OKAY", 4'(strobe)));
      end
    end
    expect_progress({4{8'(INDICES)}}, "after writes to it");
    expect_register(ERRORS, 32'h0, 32'h3F);

    // Clear at the SCAN edge
    // Reads accepted at B - 2, B and B + 2 of the SCAN write, each after a whole scan.
    for (int offset = -2; offset <= 2; offset += 2) begin
      $display("progress: read accepted %0d edges from edge B of a SCAN", offset);
      full_scan_quiet();
      packets = packets_closed;
      start_edge = cfg_edge_after(cycle + 8);
      fork
        scan_at(start_edge, latency);
        progress_at(start_edge + latency + offset, data);
      join
      if (offset < 0 && data != {4{8'(INDICES)}}) begin
        fail($sformatf("SCAN_PROGRESS reads 0x%08h before the SCAN edge", data));
      end
      if (offset == 0 && data != '0) begin
        fail($sformatf("SCAN_PROGRESS reads 0x%08h at edge B of the SCAN", data));
      end
      wait_packets(packets + 1, SCAN_TIMEOUT);
    end

    // Hold the reads off through the drain of a FLIP written with the SCAN
    for (int offset = 0; offset <= 6; offset += 6) begin
      $display("progress: read accepted %0d edges from edge B of a FLIP with SCAN", offset);
      full_scan_quiet();
      packets = packets_closed;
      start_edge = cfg_edge_after(cycle + 8);
      fork
        write_transfer(CTRL, FLIP | SCAN, 4'hF, 0, 0, -1, start_edge);
        progress_at(start_edge + latency + offset, data);
      join
      if (last_response != 2'b00 || last_response_edge != start_edge + latency) begin
        fail("bench: FLIP with SCAN refused or off its planned edge");
      end
      if (data != '0) begin
        fail($sformatf("SCAN_PROGRESS reads 0x%08h %0d edges after edge B of a FLIP with SCAN", data, offset));
      end
      wait_packets(packets + 1, SCAN_TIMEOUT);
    end

    // Pipe 3 without idle cycles
    $display("progress: pipe 3 without idle cycles from before the SCAN");
    traffic_steady(100);
    range_percent = 0;
    idle_phase[3] = -1;
    wait_edges(40);
    packets = packets_closed;
    command(SCAN, OKAY);
    wait_edges(200);
    read_register(SCAN_PROGRESS, data);
    if (data[31:24] != 0 || data[7:0] == 0 || data[15:8] == 0 || data[23:16] == 0
        || data[7:0] > 4 || data[15:8] > 4 || data[23:16] > 4) begin
      fail($sformatf("SCAN_PROGRESS reads 0x%08h with pipe 3 busy, expected pipe 3 at zero and the others at 1 to 4",
                     data));
    end
    wait_edges(150);
    previous = data;
    read_register(SCAN_PROGRESS, data);
    expect_no_lower(previous, data, "with pipe 3 busy");
    if (data[31:24] != 0) begin
      fail($sformatf("SCAN_PROGRESS reads 0x%08h with pipe 3 busy", data));
    end

    // Resume pipe 3, then stop it inside the scan
    $display("progress: pipe 3 resumes, stops inside the scan and resumes");
    idle_phase[3] = 15;
    wait_edges(400);
    previous = data;
    read_register(SCAN_PROGRESS, data);
    expect_no_lower(previous, data, "after pipe 3 resumed");
    if (data[31:24] == 0) begin
      fail($sformatf("SCAN_PROGRESS reads 0x%08h after pipe 3 resumed", data));
    end
    idle_phase[3] = -1;
    wait_edges(20);
    read_register(SCAN_PROGRESS, held);
    wait_edges(160);
    read_register(SCAN_PROGRESS, data);
    expect_no_lower(held, data, "with pipe 3 stopped");
    if (data[31:24] != held[31:24]) begin
      fail($sformatf("SCAN_PROGRESS pipe 3 moved from %0d to %0d with no idle cycle", held[31:24], data[31:24]));
    end

    // Refuse a SCAN inside the scan
    $display("progress: a refused SCAN inside the scan");
    command(SCAN, SLVERR);
    previous = data;
    read_register(SCAN_PROGRESS, data);
    expect_no_lower(previous, data, "after a refused SCAN");
    clear_errors();
    idle_phase[3] = 15;
    wait_packets(packets + 1, 2 * SCAN_TIMEOUT);
    expect_progress({4{8'(INDICES)}}, "after the scan with pipe 3 stopped");

    // Refuse a SCAN while the last beat waits
    $display("progress: a refused SCAN with the packet still open");
    traffic_off();
    wait_directed();
    ready_mode = READY_HOLD;
    ready_hold_beat = BEATS - 1;
    packets = packets_closed;
    command(SCAN, OKAY);
    wait_beat(BEATS - 1, SCAN_TIMEOUT);
    wait_edges(10);
    command(SCAN, SLVERR);
    expect_progress({4{8'(INDICES)}}, "after a refused SCAN with the packet open");
    ready_mode = READY_HIGH;
    wait_packets(packets + 1, 200);
    clear_errors();

    // Abort in traffic and read at edge B of the ABORT
    $display("progress: ABORT inside a scan in traffic");
    traffic_steady(100);
    range_percent = 0;
    packets = packets_closed;
    command(SCAN, OKAY);
    wait_edges(600);
    start_edge = cfg_edge_after(cycle + 6);
    fork
      write_transfer(CTRL, ABORT, 4'hF, 0, 0, -1, start_edge);
      progress_at(start_edge + latency, held);
    join
    if (last_response_edge != start_edge + latency) begin
      fail("bench: ABORT response off its planned edge");
    end
    for (int p = 0; p < 4; p++) begin
      if (held[8*p +: 8] == 0 || held[8*p +: 8] >= 8'(INDICES)) begin
        fail($sformatf("SCAN_PROGRESS reads 0x%08h at the ABORT, expected every pipe inside the scan", held));
      end
    end
    wait_edges(200);
    expect_progress(held, "200 edges after the ABORT");
    wait_packets(packets + 1, 400);
    wait_edges(50);
    expect_progress(held, "after the aborted packet closed");
    clear_errors();

    // Place idle cycles around the SCAN and ABORT edges
    // An edge listed here samples no request, so its pipe may issue a read at the next edge. Around the SCAN
    // edge S, pipe 0 is idle at S - 1, pipe 1 at S and pipe 2 at S + 1. Around the ABORT edge A, pipe 2 is idle
    // at A - 2, pipe 0 at A - 1 and pipe 1 at A. Pipe 3 is never idle, so no beat is sent.
    $display("progress: idle cycles placed at the SCAN and ABORT edges");
    traffic_off();
    wait_directed();
    start_edge = cfg_edge_after(cycle + 24);
    scan_edge = start_edge + latency - 1;
    abort_edge = scan_edge + 40;
    for (int p = 0; p < 4; p++) begin
      idle_edges[p].delete();
    end
    idle_edges[0] = '{scan_edge - 1, abort_edge - 1};
    idle_edges[1] = '{scan_edge, abort_edge};
    idle_edges[2] = '{scan_edge + 1, abort_edge - 2};
    busy_except(cycle + 8, abort_edge + 24, idle_edges);
    fork
      scan_at(start_edge, latency);
      progress_at(scan_edge + 1, data);
    join
    if (data != '0) begin
      fail($sformatf("SCAN_PROGRESS reads 0x%08h at edge B of the SCAN", data));
    end
    progress_at(scan_edge + 11, data);
    if (data != 32'h0001_0100) begin
      fail($sformatf("SCAN_PROGRESS reads 0x%08h after the idle cycles at the SCAN, expected 0x00010100", data));
    end
    fork
      write_transfer(CTRL, ABORT, 4'hF, 0, 0, -1, abort_edge + 1 - latency);
      progress_at(abort_edge + 1, data);
    join
    if (last_response_edge != abort_edge + 1) begin
      fail("bench: ABORT response off its planned edge");
    end
    if (data != 32'h0002_0101) begin
      fail($sformatf("SCAN_PROGRESS reads 0x%08h at edge B of the ABORT, expected 0x00020101", data));
    end
    wait_directed();
    wait_edges(40);
    expect_progress(32'h0002_0101, "after the ABORT with the pipes idle");
    expect_register(ERRORS, 32'h20, 32'h3F);
    clear_errors();

    // Read through a core reset
    // The reset starts at a clk_cfg edge and lasts six edges, so reads fall on its first edge, inside it
    // and on the first edge after it.
    for (int offset = 0; offset <= 6; offset += 2) begin
      $display("progress: core reset in a scan, read accepted %0d edges from its first edge", offset);
      ready_mode = READY_HIGH;
      command(SCAN, OKAY);
      wait_edges(60);
      read_register(SCAN_PROGRESS, previous);
      if (previous == '0) begin
        fail("SCAN_PROGRESS reads zero 60 edges into a scan with idle pipes");
      end
      first_edge = cfg_edge_after(cycle + 8);
      fork
        pulse_core_reset(first_edge, 6);
        progress_at(first_edge + offset, data);
      join
      if (data != '0) begin
        fail($sformatf("SCAN_PROGRESS reads 0x%08h %0d edges into a core reset", data, offset));
      end
      wait_edges(8);
      expect_progress('0, "after a core reset");
    end

    // Read through a configuration reset
    $display("progress: configuration reset after a whole scan and inside a scan");
    full_scan_quiet();
    first_edge = cfg_edge_after(cycle + 8);
    fork
      pulse_cfg_reset(first_edge, 2);
      progress_at(first_edge + 4, data);
    join
    if (data != {4{8'(INDICES)}}) begin
      fail($sformatf("SCAN_PROGRESS reads 0x%08h in the first cycle after a configuration reset", data));
    end
    traffic_steady(100);
    range_percent = 0;
    packets = packets_closed;
    command(SCAN, OKAY);
    wait_edges(300);
    read_register(SCAN_PROGRESS, previous);
    first_edge = cfg_edge_after(cycle + 8);
    fork
      pulse_cfg_reset(first_edge, 3);
      progress_at(first_edge + 6, data);
    join
    expect_no_lower(previous, data, "across a configuration reset");
    wait_packets(packets + 1, SCAN_TIMEOUT);
    expect_progress({4{8'(INDICES)}}, "after a scan across a configuration reset");

    // Lose the response of a SCAN to a configuration reset
    $display("progress: a SCAN whose response is lost to a configuration reset");
    full_scan_quiet();
    packets = packets_closed;
    start_edge = cfg_edge_after(cycle + 8);
    fork
      write_transfer(CTRL, SCAN, 4'hF, 0, 0, -1, start_edge);
      pulse_cfg_reset(start_edge + 2, 2);
    join
    if (!last_lost) begin
      fail("bench: the SCAN response came before the configuration reset");
    end
    wait_edges(60);
    read_register(SCAN_PROGRESS, data);
    wait_packets(packets + 1, SCAN_TIMEOUT);
    expect_progress({4{8'(INDICES)}}, "after a SCAN whose response was lost");

    // Read after both resets
    $display("progress: both resets after a whole scan");
    full_scan_quiet();
    first_edge = cfg_edge_after(cycle + 8);
    fork
      pulse_core_reset(first_edge, 4);
      pulse_cfg_reset(first_edge, 2);
      progress_at(first_edge + 4, data);
    join
    if (data != '0) begin
      fail($sformatf("SCAN_PROGRESS reads 0x%08h in the first cycle after both resets", data));
    end
    traffic_steady(100);
    wait_edges(100);
    expect_progress('0, "in traffic after both resets");
    scan_and_wait(FLIP | SCAN, SCAN_TIMEOUT);
    expect_progress({4{8'(INDICES)}}, "after the last scan");
  endtask

  // Select and run a test
  initial begin : run
    string test_name;
    int seed;

    // Hold every input at its reset level
    rst_core_n = 0;
    rst_cfg_n = 0;
    scan_en = 0;
    scan_in = '0;
    update_valid = '0;
    update_index = '0;
    update_op = '0;
    update_operand = '0;
    dma_in_data = '0;
    dma_in_side = '0;
    dma_in_valid = 0;
    snap_tready = 0;
    cfg_awvalid = 0;
    cfg_awaddr = '0;
    cfg_wvalid = 0;
    cfg_wdata = '0;
    cfg_wstrb = '0;
    cfg_bready = 0;
    cfg_arvalid = 0;
    cfg_araddr = '0;
    cfg_rready = 0;
    end_request = 0;
    for (int p = 0; p < 4; p++) begin
      traffic_on[p] = 0;
      idle_phase[p] = 0;
      busy_percent[p] = 0;
      burst_busy[p] = 0;
      burst_idle[p] = 0;
      hot_base[p] = 0;
      cold_low[p] = 0;
      cold_high[p] = INDICES - 1;
      fixed_op[p] = -1;
      last_index[p] = 0;
      directed[p].delete();
      request_cycles[p].delete();
    end
    schedule_orders.delete();
    hot_count = 1;
    hot_percent = 0;
    repeat_percent = 0;
    range_percent = 0;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    ready_hold_beat = -1;
    ready_pulse_edge = -1;
    ready_pulse_second = -1;
    beats_in_packet = 0;
    packets_closed = 0;
    last_packet_beats = 0;
    tlast_edge = 0;
    first_beat_edge = 0;
    last_index_edge = 0;
    beat_waiting = 0;
    responses_seen = 0;
    latency_max = 0;
    last_response = '0;
    last_held_edge = 0;
    last_response_edge = 0;
    last_lost = 0;
    last_read_lost = 0;
    last_accept_edge = 0;
    watchdog_cycles = 40000 * INDICES / 128;

    // Read the run options
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    stimulus_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    test_state = 64'hD1B5_4A32_D192_ED03 ^ (64'(seed) << 17);
    $display("test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns);

    // Run each test of a comma-separated list
    while (test_name.len() > 0) begin
      string name;
      int cut;
      cut = test_name.len();
      for (int k = 0; k < test_name.len(); k++) begin
        if (test_name[k] == ",") begin
          cut = k;
          break;
        end
      end
      name = test_name.substr(0, cut - 1);
      test_name = (cut < test_name.len()) ? test_name.substr(cut + 1, test_name.len() - 1) : "";
      case (name)
        "workload": run_workload();
        "hazards": run_hazards();
        "flip_edge": run_flip_edge();
        "scan_fifo": run_scan_fifo();
        "abort": run_abort();
        "commands": run_commands();
        "axi": run_axi();
        "reset_core": run_reset_core();
        "reset_cfg": run_reset_cfg();
        "reset_both": run_reset_both();
        "random": run_random();
        "epoch": run_epoch();
        "progress": run_progress();
        default: fail($sformatf("unknown test %s", name));
      endcase
    end
    finish_run();
  end

endmodule
