// Counter update pipe

module sra_pipe #(
  parameter  int INDICES = 192,
  localparam int INDEX_BITS = $clog2(INDICES),
  localparam int BANKS = (INDICES + 63) / 64
) (
  input  logic                         clock,
  input  logic                         reset_n,

  input  logic                         update_valid,
  input  logic [7:0]                   update_index,
  input  logic [1:0]                   update_op,
  input  logic [31:0]                  update_operand,
  output logic                         response_valid,
  output logic [63:0]                  response_result,

  input  logic [7:0]                   op_select,
  input  logic                         epoch,
  input  logic                         flip,
  output logic                         range_error,

  output logic                         scan_slot_free,
  input  logic                         scan_issue,
  input  logic [INDEX_BITS-1:0]        scan_index,
  input  logic                         scan_cancel,
  output logic [2:0]                   scan_in_flight,
  output logic                         scan_push,
  output logic [63:0]                  scan_data,

  output logic [2*BANKS-1:0]           bank_read_enable,
  output logic [5:0]                   bank_read_address,
  input  logic [2*BANKS-1:0][63:0]     bank_read_data,
  output logic [2*BANKS-1:0]           bank_write_enable,
  output logic [5:0]                   bank_write_address,
  output logic [63:0]                  bank_write_data
);

  localparam logic [1:0] COUNT = 2'd0;
  localparam logic [1:0] ADD = 2'd1;
  localparam logic [1:0] MAX = 2'd2;
  localparam logic [1:0] READ = 2'd3;

  // Request register
  logic                  r1_valid;
  logic                  r1_in_range;
  logic [INDEX_BITS-1:0] r1_index;
  logic [1:0]            r1_op;
  logic [31:0]           r1_operand;
  logic                  r1_epoch;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= update_valid;
    end
  end

  always_ff @(posedge clock) begin
    r1_in_range <= update_index < 8'(INDICES);
    r1_index <= update_index[INDEX_BITS-1:0];
    r1_op <= update_op;
    r1_operand <= update_operand;
    r1_epoch <= epoch;
  end

  assign range_error = r1_valid & !r1_in_range;
  assign scan_slot_free = !r1_valid;

  // Tag array
  logic [INDICES-1:0] live;
  logic [INDICES-1:0] current;
  logic [INDICES-1:0] valid_a;
  logic [INDICES-1:0] valid_b;

  // Select lookup source
  logic [INDEX_BITS-1:0] lookup_index;
  logic                  tag_live;
  logic                  tag_current;
  logic                  tag_valid_a;
  logic                  tag_valid_b;

  assign lookup_index = r1_valid ? r1_index : scan_index;
  assign tag_live = live[lookup_index];
  assign tag_current = current[lookup_index];
  assign tag_valid_a = valid_a[lookup_index];
  assign tag_valid_b = valid_b[lookup_index];

  // Decide copies
  logic same_epoch;
  logic update_hit;
  logic first_write;
  logic write_copy;
  logic read_copy;
  logic read_valid;
  logic read_request;

  assign update_hit = r1_valid & r1_in_range;
  assign same_epoch = r1_epoch == epoch;
  assign first_write = same_epoch & !tag_current;
  assign write_copy = tag_live ^ first_write;
  assign read_copy = r1_valid ? tag_live : tag_live ^ tag_current;
  assign read_valid = read_copy ? tag_valid_b : tag_valid_a;
  assign read_request = (update_hit | scan_issue) & read_valid;

  // Tag reset
  // The tags clear from a registered copy of the core reset, one edge after the port.
  // The port's input budget does not cover the fan-out to every tag of a pipe, and no tag
  // is looked up or cleared by a command at the first edge after the core reset: R1 and the
  // scan engine are empty then, and the core performs no command in that cycle. Since the
  // core reset lasts at least four edges, the tags read the same at every port.
  logic tag_reset_n;

  always_ff @(posedge clock) begin
    tag_reset_n <= reset_n;
  end

  // Update tags
  // Each index decides its own copy from its own tags, which are the ones the lookup selects
  // when its index matches. This keeps the 192-way select off the tag write path.
  // The flip clears every current-epoch tag and wins over a set at the same edge, while the
  // live toggle and the valid set of that lookup still apply.
  always_ff @(posedge clock) begin
    if (!tag_reset_n) begin
      live <= '0;
      current <= '0;
      valid_a <= '0;
      valid_b <= '0;
    end else begin
      for (int i = 0; i < INDICES; i++) begin
        if (update_hit && r1_index == INDEX_BITS'(i)) begin
          live[i] <= live[i] ^ (same_epoch & !current[i]);
          valid_a[i] <= valid_a[i] | !(live[i] ^ (same_epoch & !current[i]));
          valid_b[i] <= valid_b[i] | (live[i] ^ (same_epoch & !current[i]));
        end
        if (flip) begin
          current[i] <= 1'b0;
        end else if (update_hit && same_epoch && !current[i] && r1_index == INDEX_BITS'(i)) begin
          current[i] <= 1'b1;
        end
      end
    end
  end

  // Lookup register
  logic                  r2_valid;
  logic                  r2_scan;
  logic                  r2_in_range;
  logic [INDEX_BITS-1:0] r2_index;
  logic [1:0]            r2_function;
  logic [31:0]           r2_operand;
  logic                  r2_read_copy;
  logic                  r2_write_copy;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      r2_valid <= 1'b0;
      r2_scan <= 1'b0;
      bank_read_enable <= '0;
    end else begin
      r2_valid <= r1_valid;
      r2_scan <= scan_issue & !scan_cancel;
      for (int bank = 0; bank < 2 * BANKS; bank++) begin
        bank_read_enable[bank] <= read_request
                                  && read_copy == (bank >= BANKS)
                                  && lookup_index[INDEX_BITS-1:6] == (INDEX_BITS - 6)'(bank % BANKS);
      end
    end
  end

  always_ff @(posedge clock) begin
    bank_read_address <= lookup_index[5:0];
    r2_in_range <= r1_in_range;
    r2_index <= r1_index;
    r2_function <= op_select[{r1_op, 1'b0}+:2];
    r2_operand <= r1_operand;
    r2_read_copy <= read_copy;
    r2_write_copy <= write_copy;
  end

  // Macro read register
  logic                  macro_valid;
  logic                  macro_scan;
  logic                  macro_in_range;
  logic [INDEX_BITS-1:0] macro_index;
  logic [1:0]            macro_function;
  logic [31:0]           macro_operand;
  logic                  macro_read_copy;
  logic                  macro_write_copy;
  logic [2*BANKS-1:0]    macro_select;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      macro_valid <= 1'b0;
      macro_scan <= 1'b0;
      macro_select <= '0;
    end else begin
      macro_valid <= r2_valid;
      macro_scan <= r2_scan & !scan_cancel;
      macro_select <= bank_read_enable;
    end
  end

  always_ff @(posedge clock) begin
    macro_in_range <= r2_in_range;
    macro_index <= r2_index;
    macro_function <= r2_function;
    macro_operand <= r2_operand;
    macro_read_copy <= r2_read_copy;
    macro_write_copy <= r2_write_copy;
  end

  // Later pipeline registers
  logic                  r3_valid;
  logic                  r3_scan;
  logic                  r3_in_range;
  logic [INDEX_BITS-1:0] r3_index;
  logic [31:0]           r3_operand;
  logic                  r3_write_copy;
  logic [63:0]           r3_data;
  logic                  r3_from_r4;
  logic                  r3_from_r5;
  logic                  r3_from_r6;
  logic                  r3_count;
  logic                  r3_add;
  logic                  r3_max;
  logic                  r3_read;

  logic                  r4_valid;
  logic                  r4_in_range;
  logic [INDEX_BITS-1:0] r4_index;
  logic                  r4_write_copy;
  logic [63:0]           r4_value;

  logic                  r5_hit;
  logic [INDEX_BITS-1:0] r5_index;
  logic                  r5_write_copy;
  logic [63:0]           r5_value;

  logic [63:0]           r6_value;

  // Match against updates ahead
  // The compares run a cycle early against the registers that will hold those updates when
  // this one reaches R3, so the forwarding cycle only has the select and the function.
  logic macro_hit;
  logic match_r4;
  logic match_r5;
  logic match_r6;

  assign macro_hit = macro_valid & macro_in_range;
  assign match_r4 = macro_hit && r3_valid && r3_in_range
                    && macro_index == r3_index && macro_read_copy == r3_write_copy;
  assign match_r5 = macro_hit && r4_valid && r4_in_range
                    && macro_index == r4_index && macro_read_copy == r4_write_copy;
  assign match_r6 = macro_hit && r5_hit
                    && macro_index == r5_index && macro_read_copy == r5_write_copy;

  // Select bank data
  // A clear valid tag leaves every select low, so the copy reads as zero. A forwarding match
  // clears the selects too, so that R3 needs no extra mask later.
  logic [63:0] read_data;

  always_comb begin
    read_data = '0;
    for (int bank = 0; bank < 2 * BANKS; bank++) begin
      if (macro_select[bank] && !(match_r4 || match_r5 || match_r6)) begin
        read_data = read_data | bank_read_data[bank];
      end
    end
  end

  // Read data register
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      r3_valid <= 1'b0;
      r3_scan <= 1'b0;
      r3_from_r4 <= 1'b0;
      r3_from_r5 <= 1'b0;
      r3_from_r6 <= 1'b0;
    end else begin
      r3_valid <= macro_valid;
      r3_scan <= macro_scan & !scan_cancel;
      r3_from_r4 <= match_r4;
      r3_from_r5 <= match_r5 & !match_r4;
      r3_from_r6 <= match_r6 & !match_r5 & !match_r4;
    end
  end

  always_ff @(posedge clock) begin
    r3_data <= read_data;
    r3_in_range <= macro_in_range;
    r3_index <= macro_index;
    r3_operand <= macro_operand;
    r3_write_copy <= macro_write_copy;
    r3_count <= macro_function == COUNT;
    r3_add <= macro_function == ADD;
    r3_max <= macro_function == MAX;
    r3_read <= macro_function == READ;
  end

  assign scan_in_flight = {r3_scan, macro_scan, r2_scan};
  assign scan_push = r3_scan;
  assign scan_data = r3_data;

  // Forward newest value
  logic [63:0] value;

  assign value = r3_data
                 | ({64{r3_from_r4}} & r4_value)
                 | ({64{r3_from_r5}} & r5_value)
                 | ({64{r3_from_r6}} & r6_value);

  // Apply function
  // COUNT and ADD share the low 40-bit sum. The upper 24 bits take a precomputed increment,
  // selected by COUNT or by the carry, so no carry ripples across all 64 bits.
  logic [40:0] low_sum;
  logic [23:0] high_increment;
  logic        high_carry;
  logic [63:0] sum;
  logic        value_larger;
  logic [63:0] larger;
  logic [63:0] result;

  assign low_sum = {1'b0, value[39:0]} + {9'b0, r3_operand};
  assign high_increment = value[63:40] + 24'd1;
  assign high_carry = r3_count | low_sum[40];
  assign sum = {high_carry ? high_increment : value[63:40], low_sum[39:0]};

  assign value_larger = (|value[63:32]) | (value[31:0] > r3_operand);
  assign larger = value_larger ? value : {32'b0, r3_operand};

  assign result = ({64{r3_count | r3_add}} & sum)
                  | ({64{r3_max}} & larger)
                  | ({64{r3_read}} & value);

  // Result register
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      r4_valid <= 1'b0;
      bank_write_enable <= '0;
    end else begin
      r4_valid <= r3_valid;
      for (int bank = 0; bank < 2 * BANKS; bank++) begin
        bank_write_enable[bank] <= r3_valid && r3_in_range
                                   && r3_write_copy == (bank >= BANKS)
                                   && r3_index[INDEX_BITS-1:6] == (INDEX_BITS - 6)'(bank % BANKS);
      end
    end
  end

  always_ff @(posedge clock) begin
    r4_value <= result;
    r4_in_range <= r3_in_range;
    r4_index <= r3_index;
    r4_write_copy <= r3_write_copy;
  end

  assign bank_write_address = r4_index[5:0];
  assign bank_write_data = r4_value;

  // Forwarding history
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      r5_hit <= 1'b0;
    end else begin
      r5_hit <= r4_valid & r4_in_range;
    end
  end

  always_ff @(posedge clock) begin
    r5_value <= r4_value;
    r5_index <= r4_index;
    r5_write_copy <= r4_write_copy;
    r6_value <= r5_value;
  end

  // Response register
  // This copy of R5 stands beside the update pins, apart from the one in the bank channel.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      response_valid <= 1'b0;
      response_result <= '0;
    end else begin
      response_valid <= r4_valid;
      response_result <= {64{r4_valid & r4_in_range}} & r4_value;
    end
  end

endmodule
