// Stateful counter stage

module sra_stage #(
  parameter int INDICES = 192
) (
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         upd0_valid,
  input  logic [7:0]   upd0_index,
  input  logic [1:0]   upd0_op,
  input  logic [31:0]  upd0_operand,
  output logic         rsp0_valid,
  output logic [63:0]  rsp0_result,

  input  logic         upd1_valid,
  input  logic [7:0]   upd1_index,
  input  logic [1:0]   upd1_op,
  input  logic [31:0]  upd1_operand,
  output logic         rsp1_valid,
  output logic [63:0]  rsp1_result,

  input  logic         upd2_valid,
  input  logic [7:0]   upd2_index,
  input  logic [1:0]   upd2_op,
  input  logic [31:0]  upd2_operand,
  output logic         rsp2_valid,
  output logic [63:0]  rsp2_result,

  input  logic         upd3_valid,
  input  logic [7:0]   upd3_index,
  input  logic [1:0]   upd3_op,
  input  logic [31:0]  upd3_operand,
  output logic         rsp3_valid,
  output logic [63:0]  rsp3_result,

  input  logic [511:0] dma_in_data,
  input  logic [63:0]  dma_in_side,
  input  logic         dma_in_valid,
  output logic [511:0] dma_out_data,
  output logic [63:0]  dma_out_side,
  output logic         dma_out_valid,

  output logic         snap_tvalid,
  output logic [127:0] snap_tdata,
  output logic         snap_tlast,
  input  logic         snap_tready,

  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [7:0]   cfg_awaddr,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  output logic [1:0]   cfg_bresp,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  input  logic [7:0]   cfg_araddr,
  output logic         cfg_rvalid,
  input  logic         cfg_rready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp
);

  localparam int INDEX_BITS = $clog2(INDICES);
  localparam int BANKS = (INDICES + 63) / 64;

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Gather update ports
  logic [3:0]        update_valid;
  logic [3:0][7:0]   update_index;
  logic [3:0][1:0]   update_op;
  logic [3:0][31:0]  update_operand;
  logic [3:0]        response_valid;
  logic [3:0][63:0]  response_result;

  assign update_valid = {upd3_valid, upd2_valid, upd1_valid, upd0_valid};
  assign update_index = {upd3_index, upd2_index, upd1_index, upd0_index};
  assign update_op = {upd3_op, upd2_op, upd1_op, upd0_op};
  assign update_operand = {upd3_operand, upd2_operand, upd1_operand, upd0_operand};

  assign rsp0_valid = response_valid[0];
  assign rsp1_valid = response_valid[1];
  assign rsp2_valid = response_valid[2];
  assign rsp3_valid = response_valid[3];
  assign rsp0_result = response_result[0];
  assign rsp1_result = response_result[1];
  assign rsp2_result = response_result[2];
  assign rsp3_result = response_result[3];

  // DMA completion pass-through
  sra_passthrough passthrough (
    .clock     (clk_core),
    .in_data   (dma_in_data),
    .in_side   (dma_in_side),
    .in_valid  (dma_in_valid),
    .out_data  (dma_out_data),
    .out_side  (dma_out_side),
    .out_valid (dma_out_valid)
  );

  // Configuration side
  logic [31:0] op_select;
  logic        request;
  logic        request_clear;
  logic [5:0]  request_data;
  logic        acknowledge;
  logic        refused;
  logic        scan_busy;
  logic [31:0] scan_progress;
  logic        draining;
  logic        packet_open;
  logic [31:0] epoch_count;
  logic [5:0]  errors;

  sra_config #(
    .INDICES (INDICES)
  ) configuration (
    .clock         (clk_cfg),
    .reset_n       (rst_cfg_n),
    .test_enable   (scan_en),
    .core_clock    (clk_core),
    .core_reset_n  (rst_core_n),
    .cfg_awvalid   (cfg_awvalid),
    .cfg_awready   (cfg_awready),
    .cfg_awaddr    (cfg_awaddr),
    .cfg_wvalid    (cfg_wvalid),
    .cfg_wready    (cfg_wready),
    .cfg_wdata     (cfg_wdata),
    .cfg_wstrb     (cfg_wstrb),
    .cfg_bvalid    (cfg_bvalid),
    .cfg_bready    (cfg_bready),
    .cfg_bresp     (cfg_bresp),
    .cfg_arvalid   (cfg_arvalid),
    .cfg_arready   (cfg_arready),
    .cfg_araddr    (cfg_araddr),
    .cfg_rvalid    (cfg_rvalid),
    .cfg_rready    (cfg_rready),
    .cfg_rdata     (cfg_rdata),
    .cfg_rresp     (cfg_rresp),
    .op_select     (op_select),
    .request       (request),
    .request_clear (request_clear),
    .request_data  (request_data),
    .acknowledge   (acknowledge),
    .refused       (refused),
    .scan_busy     (scan_busy),
    .draining      (draining),
    .packet_open   (packet_open),
    .epoch_count   (epoch_count),
    .errors        (errors),
    .scan_progress (scan_progress)
  );

  // Core control
  logic       flip;
  logic       scan_start;
  logic       abort;
  logic       epoch;
  logic [3:0] range_error;
  logic       scan_aborted;

  sra_core_control core_control (
    .clock         (clk_core),
    .reset_n       (rst_core_n),
    .request       (request),
    .request_clear (request_clear),
    .request_data  (request_data),
    .acknowledge   (acknowledge),
    .refused       (refused),
    .scan_busy     (scan_busy),
    .packet_open   (packet_open),
    .range_error   (range_error),
    .scan_aborted  (scan_aborted),
    .flip          (flip),
    .scan_start    (scan_start),
    .abort         (abort),
    .epoch         (epoch),
    .epoch_count   (epoch_count),
    .draining      (draining),
    .errors        (errors)
  );

  // Scan engine
  logic [3:0]                 scan_slot_free;
  logic [3:0]                 scan_issue;
  logic [3:0][INDEX_BITS-1:0] scan_index;
  logic [3:0][2:0]            scan_in_flight;
  logic [3:0]                 scan_push;
  logic [3:0][63:0]           scan_data;

  sra_scan #(
    .INDICES (INDICES)
  ) scan (
    .clock       (clk_core),
    .reset_n     (rst_core_n),
    .test_enable (scan_en),
    .start       (scan_start),
    .abort       (abort),
    .draining    (draining),
    .busy        (scan_busy),
    .packet_open (packet_open),
    .aborted     (scan_aborted),
    .slot_free   (scan_slot_free),
    .issue       (scan_issue),
    .index       (scan_index),
    .progress    (scan_progress),
    .in_flight   (scan_in_flight),
    .push        (scan_push),
    .push_data   (scan_data),
    .snap_tvalid (snap_tvalid),
    .snap_tdata  (snap_tdata),
    .snap_tlast  (snap_tlast),
    .snap_tready (snap_tready)
  );

  // Update pipes and their banks
  // Banks 0 to BANKS-1 of a pipe hold copy A and the rest copy B. Bank k of a copy holds
  // indices 64k to 64k+63.
  for (genvar pipe = 0; pipe < 4; pipe++) begin : pipes
    logic [2*BANKS-1:0]       read_enable;
    logic [5:0]               read_address;
    logic [2*BANKS-1:0][63:0] read_data;
    logic [2*BANKS-1:0]       write_enable;
    logic [5:0]               write_address;
    logic [63:0]              write_data;

    sra_pipe #(
      .INDICES (INDICES)
    ) update (
      .clock              (clk_core),
      .reset_n            (rst_core_n),
      .update_valid       (update_valid[pipe]),
      .update_index       (update_index[pipe]),
      .update_op          (update_op[pipe]),
      .update_operand     (update_operand[pipe]),
      .response_valid     (response_valid[pipe]),
      .response_result    (response_result[pipe]),
      .op_select          (op_select[8*pipe+:8]),
      .epoch              (epoch),
      .flip               (flip),
      .range_error        (range_error[pipe]),
      .scan_slot_free     (scan_slot_free[pipe]),
      .scan_issue         (scan_issue[pipe]),
      .scan_index         (scan_index[pipe]),
      .scan_cancel        (abort),
      .scan_in_flight     (scan_in_flight[pipe]),
      .scan_push          (scan_push[pipe]),
      .scan_data          (scan_data[pipe]),
      .bank_read_enable   (read_enable),
      .bank_read_address  (read_address),
      .bank_read_data     (read_data),
      .bank_write_enable  (write_enable),
      .bank_write_address (write_address),
      .bank_write_data    (write_data)
    );

    for (genvar bank = 0; bank < 2 * BANKS; bank++) begin : banks
      sra_bank memory (
        .clock         (clk_core),
        .test_enable   (scan_en),
        .read_enable   (read_enable[bank]),
        .read_address  (read_address),
        .read_data     (read_data[bank]),
        .write_enable  (write_enable[bank]),
        .write_address (write_address),
        .write_data    (write_data)
      );
    end
  end

endmodule
