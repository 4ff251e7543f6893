// Scan engine and snapshot stream

module sra_scan #(
  parameter  int INDICES = 192,
  localparam int INDEX_BITS = $clog2(INDICES)
) (
  input  logic                             clock,
  input  logic                             reset_n,
  input  logic                             test_enable,

  input  logic                             start,
  input  logic                             abort,
  input  logic                             draining,
  output logic                             busy,
  output logic                             packet_open,
  output logic                             aborted,

  input  logic [3:0]                       slot_free,
  output logic [3:0]                       issue,
  output logic [3:0][INDEX_BITS-1:0]       index,
  output logic [3:0][7:0]                  progress,
  input  logic [3:0][2:0]                  in_flight,
  input  logic [3:0]                       push,
  input  logic [3:0][63:0]                 push_data,

  output logic                             snap_tvalid,
  output logic [127:0]                     snap_tdata,
  output logic                             snap_tlast,
  input  logic                             snap_tready
);

  localparam int DEPTH = 4;

  logic [3:0][63:0]  fifo_data;
  logic [3:0][2:0]   fifo_count;
  logic              load;
  logic              last_held_next;

  // Index counters and credit
  // A pipe only asks for a read while its FIFO entries plus its reads in flight stay below the
  // depth, because a read cannot be held back once issued.
  for (genvar pipe = 0; pipe < 4; pipe++) begin : pipes
    logic [INDEX_BITS:0] issued;
    logic [2:0]          reserved;

    assign reserved = fifo_count[pipe]
                      + 3'(in_flight[pipe][0])
                      + 3'(in_flight[pipe][1])
                      + 3'(in_flight[pipe][2]);
    assign issue[pipe] = busy && !draining && slot_free[pipe]
                         && issued != (INDEX_BITS + 1)'(INDICES)
                         && reserved < 3'(DEPTH);
    assign index[pipe] = issued[INDEX_BITS-1:0];
    assign progress[pipe] = 8'(issued);

    always_ff @(posedge clock) begin
      if (!reset_n || start) begin
        issued <= '0;
      end else if (issue[pipe]) begin
        issued <= issued + 1'b1;
      end
    end

    sra_fifo fifo (
      .clock       (clock),
      .reset_n     (reset_n),
      .test_enable (test_enable),
      .clear       (abort),
      .push        (push[pipe]),
      .push_data   (push_data[pipe]),
      .pop         (load),
      .pop_data    (fifo_data[pipe]),
      .count       (fifo_count[pipe])
    );
  end

  // Stream state
  logic                  second_beat;
  logic                  last_held;
  logic                  closing;
  logic [INDEX_BITS-1:0] load_index;
  logic                  accept;
  logic                  entries_ready;
  logic                  slot_open;
  logic                  advance;
  logic                  close_now;
  logic                  truncate;
  logic                  go_idle;

  assign accept = snap_tvalid & snap_tready;
  assign entries_ready = (fifo_count[0] != 3'd0) && (fifo_count[1] != 3'd0)
                         && (fifo_count[2] != 3'd0) && (fifo_count[3] != 3'd0);
  assign slot_open = !snap_tvalid || (accept && second_beat && !snap_tlast);
  assign last_held_next = load_index == INDEX_BITS'(INDICES - 1);

  // Abort open packet
  // Busy ends when the last index enters the holding register, so an abort that finds the
  // scan busy always cuts the packet short. The presented beat stays until accepted and one
  // zero beat with tlast follows.
  assign truncate = abort && busy && packet_open;
  assign aborted = abort && busy;

  assign load = entries_ready && slot_open && !abort && !closing;
  assign advance = accept && !second_beat && !closing && !truncate;
  assign close_now = (closing || truncate) && (!snap_tvalid || (accept && !snap_tlast));
  assign go_idle = accept && second_beat && !load && !close_now;

  // Scan and packet flags
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      busy <= 1'b0;
      packet_open <= 1'b0;
      closing <= 1'b0;
      last_held <= 1'b0;
      load_index <= '0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (abort || (load && last_held_next)) begin
        busy <= 1'b0;
      end

      if (start) begin
        load_index <= '0;
      end else if (load) begin
        load_index <= load_index + 1'b1;
      end

      if (load) begin
        last_held <= last_held_next;
      end

      if (load) begin
        packet_open <= 1'b1;
      end else if (accept && snap_tlast) begin
        packet_open <= 1'b0;
      end

      if (close_now) begin
        closing <= 1'b0;
      end else if (truncate) begin
        closing <= 1'b1;
      end
    end
  end

  // Beat control
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      snap_tvalid <= 1'b0;
      snap_tlast <= 1'b0;
      second_beat <= 1'b0;
    end else if (close_now) begin
      snap_tvalid <= 1'b1;
      snap_tlast <= 1'b1;
      second_beat <= 1'b1;
    end else if (load) begin
      snap_tvalid <= 1'b1;
      snap_tlast <= 1'b0;
      second_beat <= 1'b0;
    end else if (advance) begin
      snap_tlast <= last_held;
      second_beat <= 1'b1;
    end else if (go_idle) begin
      snap_tvalid <= 1'b0;
      snap_tlast <= 1'b0;
    end
  end

  // Holding register
  // The presented beat and the waiting second beat together hold the 256 bits of one index.
  // The presented beat reads zero whenever no beat is presented.
  logic [127:0] upper_half;
  logic         beat_clock;
  logic         upper_clock;

  sra_clock_gate beat_gate (
    .clk         (clock),
    .enable      (load | advance | close_now | go_idle | !reset_n),
    .test_enable (test_enable),
    .gated_clk   (beat_clock)
  );

  sra_clock_gate upper_gate (
    .clk         (clock),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (upper_clock)
  );

  always_ff @(posedge beat_clock) begin
    if (!reset_n) begin
      snap_tdata <= '0;
    end else if (load) begin
      snap_tdata <= {fifo_data[1], fifo_data[0]};
    end else if (advance) begin
      snap_tdata <= upper_half;
    end else begin
      snap_tdata <= '0;
    end
  end

  always_ff @(posedge upper_clock) begin
    upper_half <= {fifo_data[3], fifo_data[2]};
  end

endmodule
