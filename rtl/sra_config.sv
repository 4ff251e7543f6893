// Configuration registers and AXI4-Lite slave

module sra_config #(
  parameter int INDICES = 192
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        core_clock,
  input  logic        core_reset_n,

  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [7:0]  cfg_awaddr,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  output logic [1:0]  cfg_bresp,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  input  logic [7:0]  cfg_araddr,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,

  output logic [31:0] op_select,
  output logic        request,
  output logic        request_clear,
  output logic [5:0]  request_data,
  input  logic        acknowledge,
  input  logic        refused,

  input  logic        scan_busy,
  input  logic        draining,
  input  logic        packet_open,
  input  logic [31:0] epoch_count,
  input  logic [5:0]  errors,
  input  logic [31:0] scan_progress
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [5:0] CTRL = 6'h00;
  localparam logic [5:0] STATUS = 6'h01;
  localparam logic [5:0] OP_SELECT = 6'h02;
  localparam logic [5:0] EPOCH = 6'h03;
  localparam logic [5:0] ERRORS = 6'h04;
  localparam logic [5:0] CONFIG = 6'h05;
  localparam logic [5:0] SCAN_PROGRESS = 6'h06;

  localparam logic [31:0] CONFIG_VALUE = {4'd0, 4'd4, 4'd6, 4'd4, 16'(INDICES)};

  // Copy core reset
  // The copy is one clk_core cycle late, so the core counts as down while it is in reset and
  // in the first cycle after.
  logic core_reset_delayed;
  logic core_down;

  always_ff @(posedge core_clock) begin
    core_reset_delayed <= core_reset_n;
  end

  assign core_down = !core_reset_n | !core_reset_delayed;

  // Write channel state
  logic        aw_held;
  logic [5:0]  aw_address;
  logic        w_held;
  logic [31:0] w_data;
  logic [3:0]  w_strobe;
  logic        b_valid;
  logic        waiting;

  logic        aw_take;
  logic        w_take;
  logic        write_fire;
  logic [5:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;

  assign cfg_awready = reset_n & !aw_held & !b_valid & !waiting;
  assign cfg_wready = reset_n & !w_held & !b_valid & !waiting;
  assign cfg_bvalid = reset_n & b_valid;

  assign aw_take = cfg_awvalid & cfg_awready;
  assign w_take = cfg_wvalid & cfg_wready;
  assign write_fire = (aw_held | aw_take) & (w_held | w_take);
  assign write_address = aw_held ? aw_address : cfg_awaddr[7:2];
  assign write_data = w_held ? w_data : cfg_wdata;
  assign write_strobe = w_held ? w_strobe : cfg_wstrb;

  // Decode write
  // While the core is down every CTRL or ERRORS write gets SLVERR, even one that would do
  // nothing.
  logic core_write;
  logic command_write;
  logic clear_write;
  logic crossing;
  logic write_okay;

  assign core_write = write_address == CTRL || write_address == ERRORS;
  assign command_write = write_address == CTRL && write_strobe[0] && |write_data[2:0];
  assign clear_write = write_address == ERRORS && write_strobe[0] && |write_data[5:0];
  assign crossing = command_write | clear_write;
  assign write_okay = write_address == OP_SELECT || (core_write && !core_down);

  // Hold address and data
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
    end else if (write_fire) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
    end else begin
      aw_held <= aw_held | aw_take;
      w_held <= w_held | w_take;
    end
  end

  always_ff @(posedge clock) begin
    if (aw_take) begin
      aw_address <= cfg_awaddr[7:2];
    end
    if (w_take) begin
      w_data <= cfg_wdata;
      w_strobe <= cfg_wstrb;
    end
  end

  // Send command to core
  // An acknowledge proves that the core performed the command, so it wins over a core reset
  // seen at the same edge.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      request <= 1'b0;
      waiting <= 1'b0;
      b_valid <= 1'b0;
      cfg_bresp <= OKAY;
    end else if (waiting) begin
      if (acknowledge) begin
        request <= 1'b0;
        waiting <= 1'b0;
        b_valid <= 1'b1;
        cfg_bresp <= refused ? SLVERR : OKAY;
      end else if (core_down) begin
        request <= 1'b0;
        waiting <= 1'b0;
        b_valid <= 1'b1;
        cfg_bresp <= SLVERR;
      end
    end else if (write_fire) begin
      if (crossing && !core_down) begin
        request <= 1'b1;
        waiting <= 1'b1;
      end else begin
        b_valid <= 1'b1;
        cfg_bresp <= write_okay ? OKAY : SLVERR;
      end
    end else if (b_valid && cfg_bready) begin
      b_valid <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (write_fire && crossing && !waiting) begin
      request_clear <= clear_write;
      request_data <= clear_write ? write_data[5:0] : {3'b000, write_data[2:0]};
    end
  end

  // Operation select
  logic [3:0]  select_write;
  logic [31:0] select_next;

  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    logic       lane_clock;
    logic [7:0] lane_select;

    assign select_write[lane] = write_fire && !waiting
                                && write_address == OP_SELECT && write_strobe[lane];
    assign select_next[8*lane+:8] = select_write[lane] ? write_data[8*lane+:8]
                                                       : op_select[8*lane+:8];

    sra_clock_gate gate (
      .clk         (clock),
      .enable      (select_write[lane] | !reset_n),
      .test_enable (test_enable),
      .gated_clk   (lane_clock)
    );

    always_ff @(posedge lane_clock) begin
      if (!reset_n) begin
        lane_select <= 8'hE4;
      end else begin
        lane_select <= write_data[8*lane+:8];
      end
    end

    assign op_select[8*lane+:8] = lane_select;
  end

  // Read channel
  // The read mux takes the operation select as written at this edge, so a read accepted with
  // the write response already sees the write.
  logic        r_valid;
  logic        ar_take;
  logic [5:0]  read_address;
  logic [31:0] read_value;
  logic        read_mapped;

  assign cfg_arready = reset_n & !r_valid;
  assign cfg_rvalid = reset_n & r_valid;
  assign ar_take = cfg_arvalid & cfg_arready;
  assign read_address = cfg_araddr[7:2];

  always_comb begin
    read_value = '0;
    read_mapped = 1'b1;
    case (read_address)
      CTRL:      read_value = '0;
      STATUS:    read_value = {28'd0, packet_open, core_down, draining, scan_busy};
      OP_SELECT: read_value = select_next;
      EPOCH:     read_value = epoch_count;
      ERRORS:    read_value = {26'd0, errors};
      CONFIG:    read_value = CONFIG_VALUE;
      SCAN_PROGRESS: read_value = core_reset_n ? scan_progress : '0;
      default:   read_mapped = 1'b0;
    endcase
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      r_valid <= 1'b0;
    end else if (ar_take) begin
      r_valid <= 1'b1;
    end else if (cfg_rready) begin
      r_valid <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      cfg_rresp <= OKAY;
    end else if (ar_take) begin
      cfg_rresp <= read_mapped ? OKAY : SLVERR;
    end
  end

  always_ff @(posedge clock) begin
    if (ar_take) begin
      cfg_rdata <= read_value;
    end
  end

endmodule
