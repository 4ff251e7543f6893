// Scan shift harness

`timescale 1ns / 10ps

module scan_shift_tb;

  localparam int DEPTH = 8192;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  logic [15:0] pattern [DEPTH];
  string pattern_path;
  int cycles;

  // Shift clocks
  // Both clocks toggle in one block, so that their rising edges fall in one time step.
  always #5 begin
    clk_core = ~clk_core;
    clk_cfg = ~clk_cfg;
  end

  // Device in shift mode
  // Functional inputs are left unknown, so that any dependence of the shift on them shows
  // up at scan_out in a four-state simulator.
  sra_stage dut (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .rst_core_n(1'b1),
    .rst_cfg_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .upd0_valid(1'bx),
    .upd0_index(8'bx),
    .upd0_op(2'bx),
    .upd0_operand(32'bx),
    .rsp0_valid(),
    .rsp0_result(),
    .upd1_valid(1'bx),
    .upd1_index(8'bx),
    .upd1_op(2'bx),
    .upd1_operand(32'bx),
    .rsp1_valid(),
    .rsp1_result(),
    .upd2_valid(1'bx),
    .upd2_index(8'bx),
    .upd2_op(2'bx),
    .upd2_operand(32'bx),
    .rsp2_valid(),
    .rsp2_result(),
    .upd3_valid(1'bx),
    .upd3_index(8'bx),
    .upd3_op(2'bx),
    .upd3_operand(32'bx),
    .rsp3_valid(),
    .rsp3_result(),
    .dma_in_data(512'bx),
    .dma_in_side(64'bx),
    .dma_in_valid(1'bx),
    .dma_out_data(),
    .dma_out_side(),
    .dma_out_valid(),
    .snap_tvalid(),
    .snap_tdata(),
    .snap_tlast(),
    .snap_tready(1'bx),
    .cfg_awvalid(1'bx),
    .cfg_awready(),
    .cfg_awaddr(8'bx),
    .cfg_wvalid(1'bx),
    .cfg_wready(),
    .cfg_wdata(32'bx),
    .cfg_wstrb(4'bx),
    .cfg_bvalid(),
    .cfg_bready(1'bx),
    .cfg_bresp(),
    .cfg_arvalid(1'bx),
    .cfg_arready(),
    .cfg_araddr(8'bx),
    .cfg_rvalid(),
    .cfg_rready(1'bx),
    .cfg_rdata(),
    .cfg_rresp()
  );

  // Shift the pattern
  // Edge n rises at 10n - 5 ns. The pattern word of cycle n goes on scan_in 6 ns after
  // edge n, and scan_out is printed 1 ns before edge n + 1.
  initial begin
    if (!$value$plusargs("patterns=%s", pattern_path) || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_shift_tb: give +patterns=FILE and +cycles=N");
    end
    if (cycles < 1 || cycles > DEPTH) begin
      $fatal(1, "scan_shift_tb: %0d cycles do not fit in %0d", cycles, DEPTH);
    end
    $readmemh(pattern_path, pattern, 0, cycles - 1);
    $display("LOAD %0d", cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #1 scan_in = pattern[cycle];
      #3 $display("OUT %0d %b", cycle, scan_out);
      #6;
    end
    $display("END %0d", cycles);
    $finish;
  end

endmodule
