// Core command and status control

module sra_core_control (
  input  logic        clock,
  input  logic        reset_n,

  input  logic        request,
  input  logic        request_clear,
  input  logic [5:0]  request_data,
  output logic        acknowledge,
  output logic        refused,

  input  logic        scan_busy,
  input  logic        packet_open,
  input  logic [3:0]  range_error,
  input  logic        scan_aborted,

  output logic        flip,
  output logic        scan_start,
  output logic        abort,
  output logic        epoch,
  output logic [31:0] epoch_count,
  output logic        draining,
  output logic [5:0]  errors
);

  // Detect request edge
  // The acknowledge level is the request delayed by one clk_core cycle, so a request held
  // over several clk_core edges is performed exactly once.
  logic perform;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request;
    end
  end

  assign perform = request & !acknowledge;

  // Judge command
  logic command;
  logic flip_refused;
  logic scan_refused;
  logic accepted;

  assign command = perform & !request_clear;
  assign flip_refused = request_data[0] & (scan_busy | draining);
  assign scan_refused = request_data[1] & (scan_busy | packet_open);
  assign accepted = !flip_refused & !scan_refused;

  assign abort = command & accepted & request_data[2];
  assign flip = command & accepted & request_data[0];
  assign scan_start = command & accepted & request_data[1];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      refused <= 1'b0;
    end else if (perform) begin
      refused <= command & !accepted;
    end
  end

  // Count flips
  // The epoch parity is bit 0 of the flip count.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      epoch_count <= '0;
    end else if (flip) begin
      epoch_count <= epoch_count + 32'd1;
    end
  end

  assign epoch = epoch_count[0];

  // Time flip drain
  // The last update stamped with the old epoch writes its bank five edges after the flip.
  // The drain holds scan reads off for six cycles, so their first bank read comes eight edges
  // after the flip.
  logic [2:0] drain_cycle;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      draining <= 1'b0;
      drain_cycle <= '0;
    end else if (flip) begin
      draining <= 1'b1;
      drain_cycle <= '0;
    end else if (draining) begin
      drain_cycle <= drain_cycle + 3'd1;
      draining <= drain_cycle != 3'd5;
    end
  end

  // Hold sticky errors
  // An event in the cycle of a clear keeps its bit set.
  logic [5:0] events;
  logic [5:0] cleared;

  assign events = {scan_aborted, command & !accepted, range_error};
  assign cleared = (perform & request_clear) ? request_data : 6'd0;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      errors <= '0;
    end else begin
      errors <= (errors & ~cleared) | events;
    end
  end

endmodule
