// Reset X check harness

`timescale 1ns / 10ps

module xcheck_tb;

  localparam int RESET_START = 2;
  localparam int RESET_END = 6;
  localparam int CHECK_FROM = RESET_START + 1;
  localparam int TRAFFIC_FROM = RESET_END + 1;
  localparam int DMA_FROM = 20;
  localparam int MAX_REPORTS = 40;

  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] OP_SELECT = 8'h08;
  localparam logic [7:0] EPOCH = 8'h0C;
  localparam logic [7:0] ERRORS = 8'h10;
  localparam logic [7:0] CONFIG = 8'h14;

  // Ports, unknown until driven
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n;
  logic rst_cfg_n;
  logic scan_en;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;

  logic [3:0] upd_valid;
  logic [7:0] upd_index [4];
  logic [1:0] upd_op [4];
  logic [31:0] upd_operand [4];
  wire  [3:0] rsp_valid;
  wire  [63:0] rsp_result [4];

  logic [511:0] dma_in_data;
  logic [63:0] dma_in_side;
  logic dma_in_valid;
  wire  [511:0] dma_out_data;
  wire  [63:0] dma_out_side;
  wire  dma_out_valid;

  wire  snap_tvalid;
  wire  [127:0] snap_tdata;
  wire  snap_tlast;
  logic snap_tready;

  logic cfg_awvalid;
  logic [7:0] cfg_awaddr;
  logic cfg_wvalid;
  logic [31:0] cfg_wdata;
  logic [3:0] cfg_wstrb;
  logic cfg_bready;
  logic cfg_arvalid;
  logic [7:0] cfg_araddr;
  logic cfg_rready;
  wire  cfg_awready;
  wire  cfg_wready;
  wire  cfg_bvalid;
  wire  [1:0] cfg_bresp;
  wire  cfg_arready;
  wire  cfg_rvalid;
  wire  [31:0] cfg_rdata;
  wire  [1:0] cfg_rresp;

  sra_stage dut (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .upd0_valid(upd_valid[0]),
    .upd0_index(upd_index[0]),
    .upd0_op(upd_op[0]),
    .upd0_operand(upd_operand[0]),
    .rsp0_valid(rsp_valid[0]),
    .rsp0_result(rsp_result[0]),
    .upd1_valid(upd_valid[1]),
    .upd1_index(upd_index[1]),
    .upd1_op(upd_op[1]),
    .upd1_operand(upd_operand[1]),
    .rsp1_valid(rsp_valid[1]),
    .rsp1_result(rsp_result[1]),
    .upd2_valid(upd_valid[2]),
    .upd2_index(upd_index[2]),
    .upd2_op(upd_op[2]),
    .upd2_operand(upd_operand[2]),
    .rsp2_valid(rsp_valid[2]),
    .rsp2_result(rsp_result[2]),
    .upd3_valid(upd_valid[3]),
    .upd3_index(upd_index[3]),
    .upd3_op(upd_op[3]),
    .upd3_operand(upd_operand[3]),
    .rsp3_valid(rsp_valid[3]),
    .rsp3_result(rsp_result[3]),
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

  // Clocks
  // clk_core edge n rises at 10n - 5 ns, and clk_cfg rises with every odd edge. Both change
  // in one block, so that shared edges fall in one time step.
  initial begin
    forever begin
      #5 clk_core = 1'b1;
      clk_cfg = 1'b1;
      #5 clk_core = 1'b0;
      #5 clk_core = 1'b1;
      #5 clk_core = 1'b0;
      clk_cfg = 1'b0;
    end
  end

  // Settings
  int cycles;
  int seed;
  bit skip_core_reset;
  bit skip_cfg_reset;
  bit known_idle;

  // Register accesses
  // Each access is one write or one read: kind, offset, data, strobe, the cfg cycles by which
  // the address trails the data, the cfg cycles before bready or rready, and the gap after.
  typedef struct packed {
    bit        write;
    bit [7:0]  address;
    bit [31:0] data;
    bit [3:0]  strobe;
    bit [3:0]  address_delay;
    bit [3:0]  ready_delay;
    bit [7:0]  gap;
  } access_t;

  localparam int ACCESSES = 22;
  access_t script [ACCESSES];

  function automatic access_t entry(bit write, bit [7:0] address, bit [31:0] data, bit [3:0] strobe,
                                    int address_delay, int ready_delay, int gap);
    entry.write = write;
    entry.address = address;
    entry.data = data;
    entry.strobe = strobe;
    entry.address_delay = address_delay;
    entry.ready_delay = ready_delay;
    entry.gap = gap;
  endfunction

  initial begin
    script[0] = entry(1, OP_SELECT, 32'h1B4EE4B1, 4'hF, 0, 0, 2);
    script[1] = entry(0, CONFIG, 0, 0, 0, 1, 0);
    script[2] = entry(0, OP_SELECT, 0, 0, 0, 0, 3);
    script[3] = entry(1, CTRL, 32'h3, 4'h1, 2, 1, 0);
    script[4] = entry(0, STATUS, 0, 0, 0, 0, 0);
    script[5] = entry(0, EPOCH, 0, 0, 0, 2, 4);
    script[6] = entry(0, ERRORS, 0, 0, 0, 0, 0);
    script[7] = entry(0, 8'h40, 0, 0, 0, 0, 0);
    script[8] = entry(1, STATUS, 32'h1, 4'hF, 0, 0, 1);
    script[9] = entry(1, CTRL, 32'h1, 4'h1, 0, 3, 20);
    script[10] = entry(0, STATUS, 0, 0, 0, 0, 60);
    script[11] = entry(0, STATUS, 0, 0, 0, 0, 60);
    script[12] = entry(1, ERRORS, 32'h3F, 4'h1, 1, 0, 0);
    script[13] = entry(0, ERRORS, 0, 0, 0, 0, 100);
    script[14] = entry(0, STATUS, 0, 0, 0, 0, 100);
    script[15] = entry(0, STATUS, 0, 0, 0, 1, 100);
    script[16] = entry(0, STATUS, 0, 0, 0, 0, 10);
    script[17] = entry(1, CTRL, 32'h3, 4'h1, 0, 0, 10);
    script[18] = entry(0, EPOCH, 0, 0, 0, 0, 40);
    script[19] = entry(1, CTRL, 32'h4, 4'h1, 0, 0, 10);
    script[20] = entry(1, 8'h80, 32'h1, 4'hF, 0, 0, 0);
    script[21] = entry(0, ERRORS, 0, 0, 0, 0, 0);
  end

  // Master state
  int access = 0;
  int step = 0;
  int gap = 0;
  bit aw_done, w_done, b_done, ar_done, r_done;
  bit aw_fire, w_fire, b_fire, ar_fire, r_fire;
  logic [1:0] seen_bresp;
  logic [1:0] seen_rresp;
  logic [31:0] seen_rdata;
  int writes_done = 0;
  int reads_done = 0;

  // Drive the AXI4-Lite master after a clk_cfg edge
  task automatic drive_config(int cycle);
    access_t current;
    current = script[access % ACCESSES];
    aw_done |= aw_fire;
    w_done |= w_fire;
    ar_done |= ar_fire;
    if (b_fire) begin
      $display("WRITE %0d %02h bresp %b", cycle, current.address, seen_bresp);
      writes_done++;
    end
    if (r_fire) begin
      $display("READ %0d %02h rdata %h rresp %b", cycle, current.address, seen_rdata, seen_rresp);
      reads_done++;
    end

    // move to the next access
    if (b_fire || r_fire) begin
      gap = current.gap;
      access++;
      step = 0;
      {aw_done, w_done, b_done, ar_done, r_done} = '0;
    end
    {cfg_awvalid, cfg_wvalid, cfg_bready, cfg_arvalid, cfg_rready} = '0;
    idle_config();
    if (access < ACCESSES && cycle >= TRAFFIC_FROM && gap > 0) begin
      gap--;
    end else if (access < ACCESSES && cycle >= TRAFFIC_FROM) begin

      // present the current access
      current = script[access];
      if (current.write) begin
        cfg_wvalid = !w_done;
        cfg_awvalid = !aw_done && step >= current.address_delay;
        if (cfg_wvalid) begin
          cfg_wdata = current.data;
          cfg_wstrb = current.strobe;
        end
        if (cfg_awvalid) begin
          cfg_awaddr = current.address;
        end
        cfg_bready = aw_done && w_done && step >= current.address_delay + current.ready_delay;
      end else begin
        cfg_arvalid = !ar_done;
        if (cfg_arvalid) begin
          cfg_araddr = current.address;
        end
        cfg_rready = ar_done && step >= current.ready_delay;
      end
      step++;
    end
  endtask

  task automatic idle_config();
    cfg_awaddr = known_idle ? '0 : 'x;
    cfg_wdata = known_idle ? '0 : 'x;
    cfg_wstrb = known_idle ? '0 : 'x;
    cfg_araddr = known_idle ? '0 : 'x;
  endtask

  // Drive the update ports
  // Every pipe idles at least once in 16 cycles. Fields of an idle port are unknown.
  task automatic drive_updates(int cycle);
    for (int pipe = 0; pipe < 4; pipe++) begin
      int pick;
      upd_valid[pipe] = cycle >= RESET_END && cycle % 16 != 4 * pipe && ($random(seed) & 1);
      upd_index[pipe] = known_idle ? '0 : 'x;
      upd_op[pipe] = known_idle ? '0 : 'x;
      upd_operand[pipe] = known_idle ? '0 : 'x;
      if (upd_valid[pipe]) begin
        pick = $unsigned($random(seed)) % 20;
        upd_index[pipe] = pick < 2 ? 8'd192 + 8'($unsigned($random(seed)) % 64)
                        : pick < 6 ? 8'd5
                        : 8'($unsigned($random(seed)) % 192);
        upd_op[pipe] = 2'($random(seed));
        upd_operand[pipe] = $random(seed);
      end
    end
  endtask

  // Drive the DMA bus
  task automatic drive_dma(int cycle);
    if (cycle < DMA_FROM) begin
      dma_in_data = 'x;
      dma_in_side = 'x;
      dma_in_valid = 1'bx;
    end else begin
      for (int word = 0; word < 16; word++) begin
        dma_in_data[32*word+:32] = $random(seed);
      end
      dma_in_side = {$random(seed), $random(seed)};
      dma_in_valid = $random(seed);
    end
  endtask

  // Check outputs
  int failures = 0;
  int samples = 0;
  int responses = 0;
  int beats = 0;
  int packets = 0;

  task automatic expect_known(int cycle, string name, logic [511:0] value, int width);
    int unknown;
    unknown = -1;
    samples++;
    for (int bit_index = width - 1; bit_index >= 0; bit_index--) begin
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
        unknown = bit_index;
      end
    end
    if (unknown >= 0) begin
      failures++;
      if (failures <= MAX_REPORTS) begin
        $display("XFAIL %0d %s bit %0d is %b", cycle, name, unknown, value[unknown]);
      end
    end
  endtask

  task automatic check(int cycle);
    for (int pipe = 0; pipe < 4; pipe++) begin
      expect_known(cycle, $sformatf("rsp%0d_valid", pipe), rsp_valid[pipe], 1);
      if (rsp_valid[pipe] === 1'b1) begin
        expect_known(cycle, $sformatf("rsp%0d_result", pipe), rsp_result[pipe], 64);
        responses++;
      end
    end
    expect_known(cycle, "snap_tvalid", snap_tvalid, 1);
    expect_known(cycle, "snap_tlast", snap_tlast, 1);
    if (snap_tvalid === 1'b1) begin
      expect_known(cycle, "snap_tdata", snap_tdata, 128);
    end
    expect_known(cycle, "cfg_awready", cfg_awready, 1);
    expect_known(cycle, "cfg_wready", cfg_wready, 1);
    expect_known(cycle, "cfg_bvalid", cfg_bvalid, 1);
    expect_known(cycle, "cfg_bresp", cfg_bresp, 2);
    expect_known(cycle, "cfg_arready", cfg_arready, 1);
    expect_known(cycle, "cfg_rvalid", cfg_rvalid, 1);
    expect_known(cycle, "cfg_rresp", cfg_rresp, 2);
    if (cfg_rvalid === 1'b1) begin
      expect_known(cycle, "cfg_rdata", cfg_rdata, 32);
    end
    if (cycle - 2 >= DMA_FROM) begin
      expect_known(cycle, "dma_out_data", dma_out_data, 512);
      expect_known(cycle, "dma_out_side", dma_out_side, 64);
      expect_known(cycle, "dma_out_valid", dma_out_valid, 1);
    end

    // count stream beats
    if (snap_tvalid === 1'b1 && snap_tready === 1'b1) begin
      beats++;
      packets += snap_tlast === 1'b1;
    end
  endtask

  // Sample handshakes ahead of a clk_cfg edge
  task automatic sample_config();
    aw_fire = cfg_awvalid === 1'b1 && cfg_awready === 1'b1;
    w_fire = cfg_wvalid === 1'b1 && cfg_wready === 1'b1;
    b_fire = cfg_bvalid === 1'b1 && cfg_bready === 1'b1;
    ar_fire = cfg_arvalid === 1'b1 && cfg_arready === 1'b1;
    r_fire = cfg_rvalid === 1'b1 && cfg_rready === 1'b1;
    seen_bresp = cfg_bresp;
    seen_rresp = cfg_rresp;
    seen_rdata = cfg_rdata;
  endtask

  // Run
  // Inputs change 6 ns after a clk_core edge and outputs are checked 1 ns before the next.
  // Both resets are held for exactly their minimum, 4 clk_core and 2 clk_cfg edges.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 1200;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    skip_core_reset = $test$plusargs("skip_core_reset");
    skip_cfg_reset = $test$plusargs("skip_cfg_reset");
    known_idle = $test$plusargs("known_idle");
    $display("START cycles %0d seed %0d skip_core_reset %0d skip_cfg_reset %0d known_idle %0d",
             cycles, seed, skip_core_reset, skip_cfg_reset, known_idle);
    {aw_fire, w_fire, b_fire, ar_fire, r_fire} = '0;
    {aw_done, w_done, b_done, ar_done, r_done} = '0;
    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle == RESET_START) begin
        scan_en = 1'b0;
        snap_tready = 1'b0;
        rst_core_n = skip_core_reset;
        rst_cfg_n = skip_cfg_reset;
      end
      if (cycle == RESET_END) begin
        rst_core_n = 1'b1;
        rst_cfg_n = 1'b1;
      end
      if (cycle < RESET_START && (skip_core_reset || skip_cfg_reset)) begin
        rst_core_n = skip_core_reset ? 1'b1 : 1'bx;
        rst_cfg_n = skip_cfg_reset ? 1'b1 : 1'bx;
      end
      if (cycle >= RESET_START) begin
        scan_in = known_idle ? '0 : 'x;
        snap_tready = $random(seed) % 4 != 0;
        drive_updates(cycle);
        if (cycle % 2 == 1) begin
          drive_config(cycle);
        end else if (cycle == RESET_START) begin
          {cfg_awvalid, cfg_wvalid, cfg_bready, cfg_arvalid, cfg_rready} = '0;
          idle_config();
        end
      end
      drive_dma(cycle);

      #3;
      if (cycle >= CHECK_FROM) begin
        check(cycle);
      end
      if (cycle % 2 == 0) begin
        sample_config();
      end
      if (cycle % 200 == 0) begin
        $display("PROGRESS %0d cycles, %0d X, %0d responses, %0d beats, %0d packets, %0d writes, %0d reads",
                 cycle, failures, responses, beats, packets, writes_done, reads_done);
      end
      #7;
    end
    $display("SUMMARY samples %0d failures %0d responses %0d beats %0d packets %0d writes %0d reads %0d accesses %0d of %0d",
             samples, failures, responses, beats, packets, writes_done, reads_done, access, ACCESSES);
    $display("END %0d", cycles);
    $finish;
  end

endmodule
