// Trace replay harness for sra_stage

`timescale 1ns / 1ps

module sra_replay_tb;

  localparam int DEPTH = 65536;
  localparam int RESET_CYCLES = 16;
  localparam int QUEUE = 64;

  // trace line fields
  // A line holds 256 bits. Pipe p takes bits 43p+42 to 43p as {valid, index[7:0], op[1:0],
  // operand[31:0]}, and a register access, if flagged, is queued for the AXI4-Lite master.
  localparam int PIPE_BITS = 43;
  localparam int STROBE_LSB = 172;
  localparam int DATA_LSB = 176;
  localparam int ADDRESS_LSB = 208;
  localparam int WRITE_BIT = 216;
  localparam int READ_BIT = 217;
  localparam int READY_BIT = 218;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  logic [3:0] upd_valid = '0;
  logic [7:0] upd_index [4];
  logic [1:0] upd_op [4];
  logic [31:0] upd_operand [4];
  logic [3:0] rsp_valid;
  logic [63:0] rsp_result [4];

  logic snap_tvalid;
  logic [127:0] snap_tdata;
  logic snap_tlast;
  logic snap_tready = 1'b0;

  logic cfg_awvalid = 1'b0;
  logic [7:0] cfg_awaddr = '0;
  logic cfg_wvalid = 1'b0;
  logic [31:0] cfg_wdata = '0;
  logic [3:0] cfg_wstrb = '0;
  logic cfg_bready = 1'b0;
  logic cfg_arvalid = 1'b0;
  logic [7:0] cfg_araddr = '0;
  logic cfg_rready = 1'b0;
  logic cfg_awready;
  logic cfg_wready;
  logic cfg_bvalid;
  logic [1:0] cfg_bresp;
  logic cfg_arready;
  logic cfg_rvalid;
  logic [31:0] cfg_rdata;
  logic [1:0] cfg_rresp;

  logic [511:0] dma_out_data;
  logic [63:0] dma_out_side;
  logic dma_out_valid;
  logic [15:0] scan_out;

  sra_stage dut (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out),
    .upd0_valid(upd_valid[0]),
    .upd0_index(upd_index[0]),
    .upd0_op(upd_op[0]),
    .upd0_operand(upd_operand[0]),
    .upd1_valid(upd_valid[1]),
    .upd1_index(upd_index[1]),
    .upd1_op(upd_op[1]),
    .upd1_operand(upd_operand[1]),
    .upd2_valid(upd_valid[2]),
    .upd2_index(upd_index[2]),
    .upd2_op(upd_op[2]),
    .upd2_operand(upd_operand[2]),
    .upd3_valid(upd_valid[3]),
    .upd3_index(upd_index[3]),
    .upd3_op(upd_op[3]),
    .upd3_operand(upd_operand[3]),
    .rsp0_valid(rsp_valid[0]),
    .rsp0_result(rsp_result[0]),
    .rsp1_valid(rsp_valid[1]),
    .rsp1_result(rsp_result[1]),
    .rsp2_valid(rsp_valid[2]),
    .rsp2_result(rsp_result[2]),
    .rsp3_valid(rsp_valid[3]),
    .rsp3_result(rsp_result[3]),
    .dma_in_data(512'd0),
    .dma_in_side(64'd0),
    .dma_in_valid(1'b0),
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

  logic [255:0] trace [DEPTH];
  int cycles;
  string trace_file;

  // load trace
  initial begin
    if (!$value$plusargs("trace=%s", trace_file)) begin
      $display("ERROR no +trace=FILE given");
      $fatal(1);
    end
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > DEPTH) begin
      $display("ERROR +cycles=N missing or out of range");
      $fatal(1);
    end
    $readmemh(trace_file, trace, 0, cycles - 1);
    $display("LOAD %0d %s", cycles, trace_file);
  end

  // drive clocks
  // clk_cfg toggles in the same step as each rising clk_core edge, so its
  // rising edges coincide with every second clk_core edge.
  initial begin
    forever begin
      #0.5;
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #0.5;
      clk_core = 1'b0;
    end
  end

  int now = -RESET_CYCLES - 1;
  logic [255:0] line;
  logic bvalid_before = 1'b0;
  int bvalid_rise = 0;
  int read_accept = 0;
  logic write_busy = 1'b0;
  logic read_busy = 1'b0;
  logic [43:0] write_queue [QUEUE];
  logic [7:0] read_queue [QUEUE];
  int write_head = 0;
  int write_tail = 0;
  int read_head = 0;
  int read_tail = 0;

  // step one clk_core edge
  always @(posedge clk_core) begin
    now = now + 1;

    // report the cycle that ends at this edge
    for (int pipe = 0; pipe < 4; pipe++) begin
      if (rsp_valid[pipe]) begin
        $display("RSP %0d %0d %016h", pipe, now - 1, rsp_result[pipe]);
      end else if (rsp_result[pipe] != 64'd0) begin
        $display("RSPIDLE %0d %0d %016h", pipe, now - 1, rsp_result[pipe]);
      end
    end
    if (snap_tvalid) begin
      $display("SNAP %0d %0d %0d %032h", now - 1, snap_tready, snap_tlast, snap_tdata);
    end else if (snap_tdata != 128'd0) begin
      $display("SNAPIDLE %0d %032h", now - 1, snap_tdata);
    end
    if (cfg_bvalid && !bvalid_before) begin
      bvalid_rise = now - 1;
    end
    bvalid_before = cfg_bvalid;

    // finish after the last line
    if (now == cycles) begin
      if (write_busy || read_busy || write_head != write_tail || read_head != read_tail) begin
        $display("PENDING writes %0d reads %0d", write_tail - write_head + int'(write_busy), read_tail - read_head + int'(read_busy));
      end
      $display("END %0d", cycles);
      $finish;
    end

    // apply resets and the line of this cycle
    rst_core_n <= (now >= 0);
    rst_cfg_n <= (now >= 0);
    line = (now >= 0) ? trace[now] : '0;
    for (int pipe = 0; pipe < 4; pipe++) begin
      upd_valid[pipe] <= line[PIPE_BITS * pipe + 42];
      upd_index[pipe] <= line[PIPE_BITS * pipe + 34 +: 8];
      upd_op[pipe] <= line[PIPE_BITS * pipe + 32 +: 2];
      upd_operand[pipe] <= line[PIPE_BITS * pipe +: 32];
    end
    snap_tready <= line[READY_BIT];

    // queue register accesses
    if (line[WRITE_BIT]) begin
      write_queue[write_tail % QUEUE] = {line[ADDRESS_LSB +: 8], line[DATA_LSB +: 32], line[STROBE_LSB +: 4]};
      write_tail = write_tail + 1;
    end
    if (line[READ_BIT]) begin
      read_queue[read_tail % QUEUE] = line[ADDRESS_LSB +: 8];
      read_tail = read_tail + 1;
    end
    if (write_tail - write_head > QUEUE || read_tail - read_head > QUEUE) begin
      $display("ERROR register access queue overflow in cycle %0d", now);
      $fatal(1);
    end

    // run the AXI4-Lite master on clk_cfg edges
    if ((now & 1) == 0 && now >= 0) begin
      cfg_bready <= 1'b1;
      cfg_rready <= 1'b1;

      // close write handshakes
      if (cfg_awvalid && cfg_awready) begin
        cfg_awvalid <= 1'b0;
      end
      if (cfg_wvalid && cfg_wready) begin
        cfg_wvalid <= 1'b0;
      end
      if (write_busy && cfg_bvalid && cfg_bready) begin
        $display("WRITE %0d %02h %08h %1h %0d", bvalid_rise, cfg_awaddr, cfg_wdata, cfg_wstrb, cfg_bresp);
        write_busy = 1'b0;
      end

      // start the next write
      if (!write_busy && write_head != write_tail) begin
        {cfg_awaddr, cfg_wdata, cfg_wstrb} <= write_queue[write_head % QUEUE];
        cfg_awvalid <= 1'b1;
        cfg_wvalid <= 1'b1;
        write_head = write_head + 1;
        write_busy = 1'b1;
      end

      // close read handshakes
      if (cfg_arvalid && cfg_arready) begin
        cfg_arvalid <= 1'b0;
        read_accept = now;
      end
      if (read_busy && cfg_rvalid && cfg_rready) begin
        $display("READ %0d %02h %08h %0d", read_accept, cfg_araddr, cfg_rdata, cfg_rresp);
        read_busy = 1'b0;
      end

      // start the next read
      if (!read_busy && read_head != read_tail) begin
        cfg_araddr <= read_queue[read_head % QUEUE];
        cfg_arvalid <= 1'b1;
        read_head = read_head + 1;
        read_busy = 1'b1;
      end
    end
  end

endmodule
