// DMA completion pass-through

module sra_passthrough (
  input  logic         clock,
  input  logic [511:0] in_data,
  input  logic [63:0]  in_side,
  input  logic         in_valid,
  output logic [511:0] out_data,
  output logic [63:0]  out_side,
  output logic         out_valid
);

  // West column
  logic [511:0] west_data;
  logic [63:0]  west_side;
  logic         west_valid;

  // East column
  logic [511:0] east_data;
  logic [63:0]  east_side;
  logic         east_valid;

  // The two stages belong to the neighbor's pipeline, so they keep no reset and run through
  // a reset of this block.
  always_ff @(posedge clock) begin
    west_data <= in_data;
    west_side <= in_side;
    west_valid <= in_valid;
  end

  always_ff @(posedge clock) begin
    east_data <= west_data;
    east_side <= west_side;
    east_valid <= west_valid;
  end

  assign out_data = east_data;
  assign out_side = east_side;
  assign out_valid = east_valid;

endmodule
