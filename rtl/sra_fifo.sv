// Scan data FIFO

module sra_fifo (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        clear,
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        pop,
  output logic [63:0] pop_data,
  output logic [2:0]  count
);

  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [63:0] entry [4];

  // Pointers and count
  always_ff @(posedge clock) begin
    if (!reset_n || clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  // Entries
  for (genvar slot = 0; slot < 4; slot++) begin : entries
    logic        entry_clock;
    logic [63:0] word;

    sra_clock_gate gate (
      .clk         (clock),
      .enable      (push && write_pointer == 2'(slot)),
      .test_enable (test_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      word <= push_data;
    end

    assign entry[slot] = word;
  end

  assign pop_data = entry[read_pointer];

endmodule
