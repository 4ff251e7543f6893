diff --git a/tb/README.rst b/tb/README.rst
index fc278d6..07dc377 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -19,11 +19,14 @@ Build the bench from the repository root and start a run::
      tb/sra_stage_scoreboard.sv tb/sra_stage_tb.sv rtl/*.sv model/fakeregfile_64x64.sv
    build/tb/obj/Vsra_stage_tb +test=workload +period_ns=0.943
 
-``+test`` selects the run and ``+seed`` its stimulus. ``+period_ns`` sets the
-``clk_core`` period, and ``clk_cfg`` is generated at twice that period with
-aligned rising edges. ``+trace`` prints every register write and read as the
-model judges it. Every run starts with both resets at their minimum length,
-so you can add ``+verilator+rand+reset+2`` to start from a random state.
+``+test`` selects the run and ``+seed`` its stimulus. A comma-separated list
+such as ``+test=axi,progress`` runs the tests one after the other in one
+simulation, and each later test starts from both resets again.
+``+period_ns`` sets the ``clk_core`` period, and ``clk_cfg`` is generated at
+twice that period with aligned rising edges. ``+trace`` prints every register
+write and read as the model judges it. Every run starts with both resets at
+their minimum length, so you can add ``+verilator+rand+reset+2`` to start from
+a random state.
 
 Runs
 ----
@@ -62,15 +65,28 @@ Runs
        around an ERRORS clear, FLIP after FLIP at every spacing, every command
        during a scan and while an aborted packet is open, and SCAN at the edge
        at which ``snap_tlast`` is accepted.
-   * - ``+test=axi``
-     - Reset values of every offset, address before data and data before
-       address, every WSTRB, read-only and unmapped offsets, held
+   * - ``+test=axi,progress``
+     - ``axi``: reset values of every offset, address before data and data
+       before address, every WSTRB, read-only and unmapped offsets, held
        ``cfg_bready`` and ``cfg_rready``, reads and writes in one cycle, and a
        second write offered before the first response is taken. Responses
        and read data are also held for 15 ``clk_cfg`` edges while the master,
        with its valids low, drives other offsets, data and strobes, most of
        which decode to the other response, and then offers a transfer that
        would get the other response. Two of the held reads span a FLIP.
+       ``progress``: ``SCAN_PROGRESS`` through a scan with one idle cycle in
+       16 on every pipe, where each byte must stay within four of the reads
+       that its idle cycles allowed, held after the end, and refused writes.
+       Reads accepted at edge *B* - 2, *B* and *B* + 2 of a ``SCAN``, and at
+       *B* and *B* + 6 of a ``FLIP`` with ``SCAN``. Pipe 3
+       without idle cycles from before a scan and inside it, while the others
+       advance, and resuming. A ``SCAN`` refused inside a scan and while the
+       last beat is held. ``ABORT`` in traffic with reads at its edge *B* and
+       after its packet closes. Single idle cycles placed just before, at and
+       just after the ``SCAN`` and ``ABORT`` edges. Reads at the first edge of a core reset,
+       inside it and at the first edge after it, and in the first cycle after
+       a configuration reset and after both resets. A ``SCAN`` whose response
+       is lost to a configuration reset.
    * - ``+test=reset_core +verilator+rand+reset+2 +verilator+seed+7``
      - ``rst_core_n`` alone in traffic, in an open packet, in every cycle of a
        CTRL write, an ERRORS clear and a STATUS read, with requests and
@@ -131,3 +147,15 @@ The five ready and valid outputs of the register interface must be low at
 every ``clk_core`` edge at which ``rst_cfg_n`` is low, including those ahead of
 the first ``clk_cfg`` edge that samples it, because they are gated by the
 reset itself.
+
+``SCAN_PROGRESS`` is fixed by the specification only at some edges. The model
+keeps two bounds for each byte. The low bound is the number of indices whose
+first beat has been presented. The high bound rises by one for each cycle
+that begins with no request of the pipe sampled, from the ``SCAN`` edge to the
+``ABORT`` edge and not before the end of a flip's drain, and stops at
+``INDICES``. While the scan runs it stays within 4 of the low bound. A read must fall within the bounds and then fixes the
+count, so a later read is exact unless an idle cycle of a running scan came
+between. Reads at an edge in core reset, at the first edge after it, at edge
+*B* of a ``SCAN`` and after the last index are therefore judged exactly, and
+so is every read after the first one that follows an ``ABORT``. A ``CTRL`` write with ``SCAN`` or ``ABORT`` cut by
+``rst_cfg_n`` leaves the high bound open until a read after its window.
diff --git a/tb/sra_stage_scoreboard.sv b/tb/sra_stage_scoreboard.sv
index 574be88..46daf07 100644
--- a/tb/sra_stage_scoreboard.sv
+++ b/tb/sra_stage_scoreboard.sv
@@ -58,6 +58,7 @@ module sra_stage_scoreboard #(
   localparam int STATUS = 0;
   localparam int EPOCH = 1;
   localparam int ERRORS = 2;
+  localparam int SCAN_PROGRESS = 6;
 
   // Edge count
   int cycle;
@@ -104,6 +105,28 @@ module sra_stage_scoreboard #(
   int last_request_edge;
   logic [31:0] strict_mask [3];
 
+  // Scan progress model
+  // Each pipe's count after an edge lies between a low bound, raised by the indices whose first beat was presented,
+  // and a high bound, raised by the idle cycles of the scan and held within 4 of those indices. slots counts the
+  // idle cycles, so that a read that fixes the count can carry a new high bound forward. A SCAN or ABORT cut by
+  // rst_cfg_n leaves the high bound open until a read.
+  logic [3:0] request_at [HISTORY];
+  int progress_low [4];
+  int progress_high [4];
+  int progress_slots [4];
+  int progress_floor;
+  bit progress_known;
+  bit progress_reading;
+  bit progress_open;
+  int progress_generation;
+  int progress_scan_edge;
+  int progress_abort_edge;
+  int progress_low_at [4][HISTORY];
+  int progress_high_at [4][HISTORY];
+  int progress_slots_at [4][HISTORY];
+  bit progress_known_at [HISTORY];
+  int progress_generation_at [HISTORY];
+
   // Register history by cycle
   // Each cycle keeps the register values, the bits that may read either way and the bits changed by a
   // command at the edge that began the cycle.
@@ -243,6 +266,9 @@ module sra_stage_scoreboard #(
       cfg_edge_at[x] = 0;
       history_cycle[x] = NEVER;
       open_in_cycle[x] = 0;
+      request_at[x] = '0;
+      progress_known_at[x] = 0;
+      progress_generation_at[x] = 0;
     end
     for (int p = 0; p < 4; p++) begin
       for (int k = 0; k < 8; k++) begin
@@ -256,7 +282,17 @@ module sra_stage_scoreboard #(
       end
       range_event_edge[p] = NEVER;
       dma_sample[p] = '0;
+      progress_low[p] = 0;
+      progress_high[p] = INDICES;
+      progress_slots[p] = 0;
     end
+    progress_floor = 0;
+    progress_known = 0;
+    progress_reading = 0;
+    progress_open = 0;
+    progress_generation = 0;
+    progress_scan_edge = NEVER;
+    progress_abort_edge = NEVER;
     for (int b = 0; b < 6; b++) begin
       errors_unknown_since[b] = NEVER;
     end
@@ -468,6 +504,7 @@ module sra_stage_scoreboard #(
       scan_busy_value = 1;
       scan_busy_unknown = 0;
       strict_mask[STATUS][0] = 1;
+      progress_scan_edge = flip_edge;
     end
   endtask
 
@@ -475,6 +512,7 @@ module sra_stage_scoreboard #(
   task automatic perform_abort(input int abort_edge);
     bit running;
     running = scan_busy_value || scan_busy_unknown;
+    progress_abort_edge = abort_edge;
 
     // Close or drop the packet unless its last index was presented
     if (stream_active && close_mode == 0 && max_presented < BEATS - 2) begin
@@ -579,13 +617,19 @@ module sra_stage_scoreboard #(
       5: expected = CONFIG_VALUE;
       default: expected = '0;
     endcase
-    if (offset <= 5 && response != OKAY) begin
+    if (offset <= SCAN_PROGRESS && response != OKAY) begin
       fail($sformatf("read of offset 0x%02h: response %0d, expected OKAY", address, response));
     end
-    if (offset > 5 && response != SLVERR) begin
+    if (offset > SCAN_PROGRESS && response != SLVERR) begin
       fail($sformatf("read of unmapped offset 0x%02h: response %0d, expected SLVERR", address, response));
     end
 
+    // Compare SCAN_PROGRESS against its bounds
+    if (offset == SCAN_PROGRESS) begin
+      check_progress(address, accept_edge, data);
+      return;
+    end
+
     // Compare fixed registers
     if (offset == 0 || offset == 2 || offset >= 5) begin
       if (data != expected) begin
@@ -629,6 +673,134 @@ module sra_stage_scoreboard #(
     end
   endtask
 
+  // Advance the scan progress model over edge x
+  // A cycle in which no request of a pipe is sampled lets a read be issued at the edge that ends it, so edge x
+  // can count a read when edge x - 1 sampled no request. A flip's drain holds the reads off up to edge F + 6.
+  // The count of edge x is taken before a command performed at x, so a read issued at an ABORT edge counts and
+  // one at a SCAN edge does not.
+  task automatic progress_step(input int x);
+    if (!core_seen || x < core_first_edge) begin
+      return;
+    end
+    if (core_reset_at[x % HISTORY]) begin
+      for (int p = 0; p < 4; p++) begin
+        progress_low[p] = 0;
+        progress_high[p] = 0;
+        progress_slots[p] = 0;
+      end
+      progress_floor = 0;
+      progress_known = 1;
+      progress_reading = 0;
+      progress_open = 0;
+      progress_generation++;
+      return;
+    end
+
+    // Count the idle cycles of a running scan
+    if (progress_reading && x - drain_edge > 6) begin
+      for (int p = 0; p < 4; p++) begin
+        if (!request_at[(x - 1) % HISTORY][p]) begin
+          progress_slots[p]++;
+          if (progress_high[p] < INDICES) begin
+            progress_high[p]++;
+          end
+        end
+      end
+    end
+
+    // Apply the commands of the edge
+    if (progress_abort_edge == x) begin
+      progress_reading = 0;
+    end
+    if (progress_scan_edge == x) begin
+      for (int p = 0; p < 4; p++) begin
+        progress_low[p] = 0;
+        progress_high[p] = 0;
+        progress_slots[p] = 0;
+      end
+      progress_floor = 0;
+      progress_reading = 1;
+      progress_generation++;
+    end
+    if (progress_open) begin
+      for (int p = 0; p < 4; p++) begin
+        progress_high[p] = INDICES;
+      end
+    end
+  endtask
+
+  // Raise the low bounds for a presented beat
+  // Beat 2i comes from the stream register, which then holds index i of every pipe.
+  task automatic progress_beat(input int beat);
+    if (progress_floor < beat / 2 + 1) begin
+      progress_floor = beat / 2 + 1;
+    end
+    for (int p = 0; p < 4; p++) begin
+      if (progress_low[p] < progress_floor) begin
+        progress_low[p] = progress_floor;
+      end
+      if (progress_high[p] < progress_low[p] && !progress_open) begin
+        fail($sformatf("snapshot beat %0d presented after %0d idle cycles of pipe %0d in the scan", beat,
+                       progress_high[p], p));
+      end
+    end
+  endtask
+
+  // Check a SCAN_PROGRESS read and fix the count from it
+  task automatic check_progress(input logic [7:0] address, input int accept_edge, input logic [31:0] data);
+    int x;
+    int slot;
+    int seen;
+    int low;
+    int high;
+
+    // Expect zero at an edge in core reset
+    if (core_reset_at[accept_edge % HISTORY]) begin
+      if (data != '0) begin
+        fail($sformatf("read of offset 0x%02h accepted at %0d in core reset: 0x%08h, expected 0", address,
+                       accept_edge, data));
+      end
+      return;
+    end
+
+    // Skip a read whose cycle is not modelled
+    x = accept_edge - 1;
+    slot = x % HISTORY;
+    if (history_cycle[slot] != x || !progress_known_at[slot] || x <= uncertain_until) begin
+      return;
+    end
+
+    // Compare every byte with its bounds
+    for (int p = 0; p < 4; p++) begin
+      seen = int'(data[8*p +: 8]);
+      low = progress_low_at[p][slot];
+      high = progress_high_at[p][slot];
+      if (trace) begin
+        $display("trace %0d: SCAN_PROGRESS pipe %0d reads %0d, bounds %0d to %0d", cycle, p, seen, low, high);
+      end
+      if (seen < low || seen > high) begin
+        fail($sformatf("read of offset 0x%02h accepted at %0d: 0x%08h, pipe %0d reads %0d, expected %0d to %0d",
+                       address, accept_edge, data, p, seen, low, high));
+      end
+    end
+
+    // Carry the fixed count forward
+    if (progress_generation_at[slot] != progress_generation) begin
+      return;
+    end
+    for (int p = 0; p < 4; p++) begin
+      seen = int'(data[8*p +: 8]);
+      high = seen + progress_slots[p] - progress_slots_at[p][slot];
+      if (progress_low[p] < seen) begin
+        progress_low[p] = seen;
+      end
+      if (progress_high[p] > high) begin
+        progress_high[p] = (high < INDICES) ? high : INDICES;
+      end
+    end
+    progress_open = 0;
+  endtask
+
   // Process the stream at edge e (cycle e - 1 and the handshake at e)
   task automatic process_stream(input int e, input logic tvalid, input logic [127:0] tdata, input logic tlast,
                                 input logic tready);
@@ -675,6 +847,7 @@ module sra_stage_scoreboard #(
         if (beat > max_presented) begin
           max_presented = beat;
         end
+        progress_beat(beat);
         // Let scan busy read either way near the end, because the last index may already sit in a FIFO of
         // four entries or in the packer while an earlier index is presented.
         if (beat >= 2 * (INDICES - 7) && scan_busy_value) begin
@@ -748,6 +921,16 @@ module sra_stage_scoreboard #(
       history_strict[r][slot] = strict_mask[r];
       strict_mask[r] = '0;
     end
+    for (int p = 0; p < 4; p++) begin
+      if (progress_reading && !progress_open && progress_high[p] > progress_floor + 4) begin
+        progress_high[p] = progress_floor + 4;
+      end
+      progress_low_at[p][slot] = progress_low[p];
+      progress_high_at[p][slot] = progress_high[p];
+      progress_slots_at[p][slot] = progress_slots[p];
+    end
+    progress_known_at[slot] = progress_known;
+    progress_generation_at[slot] = progress_generation;
   endtask
 
   // Reset the core side of the model
@@ -777,6 +960,7 @@ module sra_stage_scoreboard #(
     cfg_edge = clk_cfg;
     core_reset_at[t % HISTORY] = !rst_core_n;
     cfg_edge_at[t % HISTORY] = cfg_edge;
+    request_at[t % HISTORY] = update_valid;
     if (!rst_core_n && !core_seen) begin
       core_seen = 1;
       core_first_edge = t;
@@ -846,6 +1030,9 @@ module sra_stage_scoreboard #(
           lost_strobe = write_strobe;
           lost_held_edge = write_held_edge;
           uncertain_until = t + 16;
+          if (write_address[7:2] == 0 && write_data[2:1] != 0) begin
+            progress_open = 1;
+          end
           if (last_request_edge >= write_held_edge) begin
             fail("bench: update sampled while a command cut by rst_cfg_n has an open edge");
           end
@@ -955,6 +1142,11 @@ module sra_stage_scoreboard #(
     end
     pending_range = '0;
 
+    // Advance scan progress over edge t - 2
+    if (t >= 2) begin
+      progress_step(t - 2);
+    end
+
     // Process the stream of edge t - 1
     if (core_seen && t - 2 >= core_first_edge) begin
       process_stream(t - 1, previous_tvalid, previous_tdata, previous_tlast, previous_tready);
diff --git a/tb/sra_stage_tb.sv b/tb/sra_stage_tb.sv
index 0520530..ef140df 100644
--- a/tb/sra_stage_tb.sv
+++ b/tb/sra_stage_tb.sv
@@ -14,6 +14,7 @@ module sra_stage_tb;
   localparam logic [7:0] EPOCH = 8'h0C;
   localparam logic [7:0] ERRORS = 8'h10;
   localparam logic [7:0] CONFIG = 8'h14;
+  localparam logic [7:0] SCAN_PROGRESS = 8'h18;
   localparam logic [31:0] FLIP = 32'd1;
   localparam logic [31:0] SCAN = 32'd2;
   localparam logic [31:0] ABORT = 32'd4;
@@ -781,10 +782,17 @@ module sra_stage_tb;
   endtask
 
   // Start from both resets at their minimum length
+  // A later test of a list starts from both resets again, once the earlier test is quiet.
   task automatic start_run();
-    at_negedge(4);
-    rst_core_n = 1;
-    rst_cfg_n = 1;
+    int reset_edge;
+    if (cycle <= 4) begin
+      at_negedge(4);
+      rst_core_n = 1;
+      rst_cfg_n = 1;
+    end else begin
+      ready_mode = READY_HIGH;
+      both_resets_quiet(reset_edge);
+    end
     wait_edges(4);
   endtask
 
@@ -1655,7 +1663,7 @@ module sra_stage_tb;
     for (int offset = 0; offset < 256; offset += 4) begin
       read_register(8'(offset), data);
     end
-    for (int offset = 1; offset < 24; offset += 3) begin
+    for (int offset = 1; offset < 32; offset += 3) begin
       read_register(8'(offset), data);
     end
     expect_register(OP_SELECT, 32'hE4E4E4E4, '1);
@@ -1678,7 +1686,8 @@ module sra_stage_tb;
     write_register(STATUS, '1, SLVERR);
     write_register(EPOCH, '1, SLVERR);
     write_register(CONFIG, '1, SLVERR);
-    for (int offset = 8'h18; offset < 256; offset += 20) begin
+    write_register(SCAN_PROGRESS, '1, SLVERR);
+    for (int offset = 8'h1C; offset < 256; offset += 20) begin
       write_register(8'(offset), '1, SLVERR);
     end
     expect_register(CONFIG, {16'h0464, 16'(INDICES)}, '1);
@@ -2440,6 +2449,408 @@ module sra_stage_tb;
     wait_packets(target, SCAN_TIMEOUT);
   endtask
 
+  // Read SCAN_PROGRESS with its address accepted at a given clk_cfg edge
+  task automatic progress_at(input int accept_edge, output logic [31:0] data);
+    read_transfer(SCAN_PROGRESS, -1, accept_edge, data);
+    if (last_accept_edge != accept_edge) begin
+      fail($sformatf("bench: SCAN_PROGRESS read accepted at %0d, planned for %0d", last_accept_edge, accept_edge));
+    end
+  endtask
+
+  // Check SCAN_PROGRESS against one value
+  task automatic expect_progress(input logic [31:0] expected, input string label);
+    logic [31:0] data;
+    read_register(SCAN_PROGRESS, data);
+    if (data != expected) begin
+      fail($sformatf("SCAN_PROGRESS reads 0x%08h %s, expected 0x%08h", data, label, expected));
+    end
+  endtask
+
+  // Check that no byte of SCAN_PROGRESS went down
+  task automatic expect_no_lower(input logic [31:0] earlier, input logic [31:0] later, input string label);
+    for (int p = 0; p < 4; p++) begin
+      if (later[8*p +: 8] < earlier[8*p +: 8]) begin
+        fail($sformatf("SCAN_PROGRESS went from 0x%08h to 0x%08h %s", earlier, later, label));
+      end
+    end
+  endtask
+
+  // Issue a SCAN at a planned clk_cfg edge and check its edge B
+  task automatic scan_at(input int start_edge, input int latency);
+    write_transfer(CTRL, SCAN, 4'hF, 0, 0, -1, start_edge);
+    if (last_response != 2'b00 || last_response_edge != start_edge + latency) begin
+      fail($sformatf("bench: SCAN from %0d got response %0d at %0d, planned OKAY at %0d", start_edge,
+                     last_response, last_response_edge, start_edge + latency));
+    end
+  endtask
+
+  // Scan with no update traffic, so that every byte ends at INDICES
+  task automatic full_scan_quiet();
+    traffic_off();
+    wait_directed();
+    ready_mode = READY_HIGH;
+    scan_and_wait(SCAN, SCAN_TIMEOUT);
+    expect_progress({4{8'(INDICES)}}, "after a whole scan");
+  endtask
+
+  // Keep every pipe busy over a range of edges, except at the edges listed for it
+  task automatic busy_except(input int first_edge, input int last_edge, input int idle_edges [4][$]);
+    for (int p = 0; p < 4; p++) begin
+      for (int e = first_edge; e <= last_edge; e++) begin
+        if (!(e inside {idle_edges[p]})) begin
+          schedule(p, e, 4 * p + 1, 3, 32'd0);
+        end
+      end
+    end
+  endtask
+
+  // Scan progress
+  task automatic run_progress();
+    logic [31:0] data;
+    logic [31:0] previous;
+    logic [31:0] held;
+    int latency;
+    int start_edge;
+    int scan_edge;
+    int abort_edge;
+    int first_edge;
+    int packets;
+    int reads;
+    int slots;
+    bit between;
+    int idle_edges [4][$];
+
+    $display("progress: zero after both resets");
+    start_run();
+    expect_progress('0, "after both resets");
+    measure_write(CTRL, ABORT, latency);
+
+    // Count with one idle cycle in 16 on every pipe
+    // The snapshot time leaves room for about four unused idle cycles in a scan, so each byte must stay
+    // within four of the reads that its pipe's idle cycles allowed since the SCAN. An idle cycle begins at an
+    // edge that samples no request, and its read is issued at the edge that ends it.
+    $display("progress: counting in a scan with one idle cycle in 16 on every pipe");
+    traffic_steady(100);
+    range_percent = 0;
+    wait_edges(40);
+    packets = packets_closed;
+    start_edge = cfg_edge_after(cycle + 6);
+    scan_at(start_edge, latency);
+    scan_edge = start_edge + latency - 1;
+    previous = '0;
+    reads = 0;
+    between = 0;
+    while (packets_closed == packets) begin
+      wait_edges(29 + 2 * (reads % 5));
+      read_register(SCAN_PROGRESS, data);
+      reads++;
+      expect_no_lower(previous, data, "in a scan");
+      for (int p = 0; p < 4; p++) begin
+        slots = 0;
+        for (int e = scan_edge; e < last_accept_edge - 1; e++) begin
+          slots += (e % 16 == idle_phase[p]) ? 1 : 0;
+        end
+        if (slots > INDICES) begin
+          slots = INDICES;
+        end
+        if (int'(data[8*p +: 8]) < slots - 4) begin
+          fail($sformatf("SCAN_PROGRESS pipe %0d reads %0d after %0d idle cycles", p, data[8*p +: 8], slots));
+        end
+        if (data[8*p +: 8] > 0 && data[8*p +: 8] < 8'(INDICES)) begin
+          between = 1;
+        end
+      end
+      previous = data;
+      if (cycle - scan_edge > SCAN_TIMEOUT) begin
+        fail("scan with one idle cycle in 16 did not end");
+      end
+    end
+    $display("progress: %0d reads in the scan, last 0x%08h", reads, previous);
+    if (!between) begin
+      fail("no SCAN_PROGRESS read fell inside the scan");
+    end
+
+    // Hold the count after the end and refuse writes
+    $display("progress: held after the end, writes refused");
+    expect_progress({4{8'(INDICES)}}, "after the scan");
+    wait_edges(150);
+    expect_progress({4{8'(INDICES)}}, "150 edges after the scan");
+    write_register(SCAN_PROGRESS, '0, SLVERR);
+    for (int strobe = 0; strobe < 16; strobe += 5) begin
+      write_transfer(SCAN_PROGRESS, 32'h0102_0304, 4'(strobe), 0, 0, -1, 0);
+      if (last_response != 2'b10) begin
+        fail($sformatf("write to SCAN_PROGRESS with strobe %04b got OKAY", 4'(strobe)));
+      end
+    end
+    expect_progress({4{8'(INDICES)}}, "after writes to it");
+    expect_register(ERRORS, 32'h0, 32'h3F);
+
+    // Clear at the SCAN edge
+    // Reads accepted at B - 2, B and B + 2 of the SCAN write, each after a whole scan.
+    for (int offset = -2; offset <= 2; offset += 2) begin
+      $display("progress: read accepted %0d edges from edge B of a SCAN", offset);
+      full_scan_quiet();
+      packets = packets_closed;
+      start_edge = cfg_edge_after(cycle + 8);
+      fork
+        scan_at(start_edge, latency);
+        progress_at(start_edge + latency + offset, data);
+      join
+      if (offset < 0 && data != {4{8'(INDICES)}}) begin
+        fail($sformatf("SCAN_PROGRESS reads 0x%08h before the SCAN edge", data));
+      end
+      if (offset == 0 && data != '0) begin
+        fail($sformatf("SCAN_PROGRESS reads 0x%08h at edge B of the SCAN", data));
+      end
+      wait_packets(packets + 1, SCAN_TIMEOUT);
+    end
+
+    // Hold the reads off through the drain of a FLIP written with the SCAN
+    for (int offset = 0; offset <= 6; offset += 6) begin
+      $display("progress: read accepted %0d edges from edge B of a FLIP with SCAN", offset);
+      full_scan_quiet();
+      packets = packets_closed;
+      start_edge = cfg_edge_after(cycle + 8);
+      fork
+        write_transfer(CTRL, FLIP | SCAN, 4'hF, 0, 0, -1, start_edge);
+        progress_at(start_edge + latency + offset, data);
+      join
+      if (last_response != 2'b00 || last_response_edge != start_edge + latency) begin
+        fail("bench: FLIP with SCAN refused or off its planned edge");
+      end
+      if (data != '0) begin
+        fail($sformatf("SCAN_PROGRESS reads 0x%08h %0d edges after edge B of a FLIP with SCAN", data, offset));
+      end
+      wait_packets(packets + 1, SCAN_TIMEOUT);
+    end
+
+    // Pipe 3 without idle cycles
+    $display("progress: pipe 3 without idle cycles from before the SCAN");
+    traffic_steady(100);
+    range_percent = 0;
+    idle_phase[3] = -1;
+    wait_edges(40);
+    packets = packets_closed;
+    command(SCAN, OKAY);
+    wait_edges(200);
+    read_register(SCAN_PROGRESS, data);
+    if (data[31:24] != 0 || data[7:0] == 0 || data[15:8] == 0 || data[23:16] == 0
+        || data[7:0] > 4 || data[15:8] > 4 || data[23:16] > 4) begin
+      fail($sformatf("SCAN_PROGRESS reads 0x%08h with pipe 3 busy, expected pipe 3 at zero and the others at 1 to 4",
+                     data));
+    end
+    wait_edges(150);
+    previous = data;
+    read_register(SCAN_PROGRESS, data);
+    expect_no_lower(previous, data, "with pipe 3 busy");
+    if (data[31:24] != 0) begin
+      fail($sformatf("SCAN_PROGRESS reads 0x%08h with pipe 3 busy", data));
+    end
+
+    // Resume pipe 3, then stop it inside the scan
+    $display("progress: pipe 3 resumes, stops inside the scan and resumes");
+    idle_phase[3] = 15;
+    wait_edges(400);
+    previous = data;
+    read_register(SCAN_PROGRESS, data);
+    expect_no_lower(previous, data, "after pipe 3 resumed");
+    if (data[31:24] == 0) begin
+      fail($sformatf("SCAN_PROGRESS reads 0x%08h after pipe 3 resumed", data));
+    end
+    idle_phase[3] = -1;
+    wait_edges(20);
+    read_register(SCAN_PROGRESS, held);
+    wait_edges(160);
+    read_register(SCAN_PROGRESS, data);
+    expect_no_lower(held, data, "with pipe 3 stopped");
+    if (data[31:24] != held[31:24]) begin
+      fail($sformatf("SCAN_PROGRESS pipe 3 moved from %0d to %0d with no idle cycle", held[31:24], data[31:24]));
+    end
+
+    // Refuse a SCAN inside the scan
+    $display("progress: a refused SCAN inside the scan");
+    command(SCAN, SLVERR);
+    previous = data;
+    read_register(SCAN_PROGRESS, data);
+    expect_no_lower(previous, data, "after a refused SCAN");
+    clear_errors();
+    idle_phase[3] = 15;
+    wait_packets(packets + 1, 2 * SCAN_TIMEOUT);
+    expect_progress({4{8'(INDICES)}}, "after the scan with pipe 3 stopped");
+
+    // Refuse a SCAN while the last beat waits
+    $display("progress: a refused SCAN with the packet still open");
+    traffic_off();
+    wait_directed();
+    ready_mode = READY_HOLD;
+    ready_hold_beat = BEATS - 1;
+    packets = packets_closed;
+    command(SCAN, OKAY);
+    wait_beat(BEATS - 1, SCAN_TIMEOUT);
+    wait_edges(10);
+    command(SCAN, SLVERR);
+    expect_progress({4{8'(INDICES)}}, "after a refused SCAN with the packet open");
+    ready_mode = READY_HIGH;
+    wait_packets(packets + 1, 200);
+    clear_errors();
+
+    // Abort in traffic and read at edge B of the ABORT
+    $display("progress: ABORT inside a scan in traffic");
+    traffic_steady(100);
+    range_percent = 0;
+    packets = packets_closed;
+    command(SCAN, OKAY);
+    wait_edges(600);
+    start_edge = cfg_edge_after(cycle + 6);
+    fork
+      write_transfer(CTRL, ABORT, 4'hF, 0, 0, -1, start_edge);
+      progress_at(start_edge + latency, held);
+    join
+    if (last_response_edge != start_edge + latency) begin
+      fail("bench: ABORT response off its planned edge");
+    end
+    for (int p = 0; p < 4; p++) begin
+      if (held[8*p +: 8] == 0 || held[8*p +: 8] >= 8'(INDICES)) begin
+        fail($sformatf("SCAN_PROGRESS reads 0x%08h at the ABORT, expected every pipe inside the scan", held));
+      end
+    end
+    wait_edges(200);
+    expect_progress(held, "200 edges after the ABORT");
+    wait_packets(packets + 1, 400);
+    wait_edges(50);
+    expect_progress(held, "after the aborted packet closed");
+    clear_errors();
+
+    // Place idle cycles around the SCAN and ABORT edges
+    // An edge listed here samples no request, so its pipe may issue a read at the next edge. Around the SCAN
+    // edge S, pipe 0 is idle at S - 1, pipe 1 at S and pipe 2 at S + 1. Around the ABORT edge A, pipe 2 is idle
+    // at A - 2, pipe 0 at A - 1 and pipe 1 at A. Pipe 3 is never idle, so no beat is sent.
+    $display("progress: idle cycles placed at the SCAN and ABORT edges");
+    traffic_off();
+    wait_directed();
+    start_edge = cfg_edge_after(cycle + 24);
+    scan_edge = start_edge + latency - 1;
+    abort_edge = scan_edge + 40;
+    for (int p = 0; p < 4; p++) begin
+      idle_edges[p].delete();
+    end
+    idle_edges[0] = '{scan_edge - 1, abort_edge - 1};
+    idle_edges[1] = '{scan_edge, abort_edge};
+    idle_edges[2] = '{scan_edge + 1, abort_edge - 2};
+    busy_except(cycle + 8, abort_edge + 24, idle_edges);
+    fork
+      scan_at(start_edge, latency);
+      progress_at(scan_edge + 1, data);
+    join
+    if (data != '0) begin
+      fail($sformatf("SCAN_PROGRESS reads 0x%08h at edge B of the SCAN", data));
+    end
+    progress_at(scan_edge + 11, data);
+    if (data != 32'h0001_0100) begin
+      fail($sformatf("SCAN_PROGRESS reads 0x%08h after the idle cycles at the SCAN, expected 0x00010100", data));
+    end
+    fork
+      write_transfer(CTRL, ABORT, 4'hF, 0, 0, -1, abort_edge + 1 - latency);
+      progress_at(abort_edge + 1, data);
+    join
+    if (last_response_edge != abort_edge + 1) begin
+      fail("bench: ABORT response off its planned edge");
+    end
+    if (data != 32'h0002_0101) begin
+      fail($sformatf("SCAN_PROGRESS reads 0x%08h at edge B of the ABORT, expected 0x00020101", data));
+    end
+    wait_directed();
+    wait_edges(40);
+    expect_progress(32'h0002_0101, "after the ABORT with the pipes idle");
+    expect_register(ERRORS, 32'h20, 32'h3F);
+    clear_errors();
+
+    // Read through a core reset
+    // The reset starts at a clk_cfg edge and lasts six edges, so reads fall on its first edge, inside it
+    // and on the first edge after it.
+    for (int offset = 0; offset <= 6; offset += 2) begin
+      $display("progress: core reset in a scan, read accepted %0d edges from its first edge", offset);
+      ready_mode = READY_HIGH;
+      command(SCAN, OKAY);
+      wait_edges(60);
+      read_register(SCAN_PROGRESS, previous);
+      if (previous == '0) begin
+        fail("SCAN_PROGRESS reads zero 60 edges into a scan with idle pipes");
+      end
+      first_edge = cfg_edge_after(cycle + 8);
+      fork
+        pulse_core_reset(first_edge, 6);
+        progress_at(first_edge + offset, data);
+      join
+      if (data != '0) begin
+        fail($sformatf("SCAN_PROGRESS reads 0x%08h %0d edges into a core reset", data, offset));
+      end
+      wait_edges(8);
+      expect_progress('0, "after a core reset");
+    end
+
+    // Read through a configuration reset
+    $display("progress: configuration reset after a whole scan and inside a scan");
+    full_scan_quiet();
+    first_edge = cfg_edge_after(cycle + 8);
+    fork
+      pulse_cfg_reset(first_edge, 2);
+      progress_at(first_edge + 4, data);
+    join
+    if (data != {4{8'(INDICES)}}) begin
+      fail($sformatf("SCAN_PROGRESS reads 0x%08h in the first cycle after a configuration reset", data));
+    end
+    traffic_steady(100);
+    range_percent = 0;
+    packets = packets_closed;
+    command(SCAN, OKAY);
+    wait_edges(300);
+    read_register(SCAN_PROGRESS, previous);
+    first_edge = cfg_edge_after(cycle + 8);
+    fork
+      pulse_cfg_reset(first_edge, 3);
+      progress_at(first_edge + 6, data);
+    join
+    expect_no_lower(previous, data, "across a configuration reset");
+    wait_packets(packets + 1, SCAN_TIMEOUT);
+    expect_progress({4{8'(INDICES)}}, "after a scan across a configuration reset");
+
+    // Lose the response of a SCAN to a configuration reset
+    $display("progress: a SCAN whose response is lost to a configuration reset");
+    full_scan_quiet();
+    packets = packets_closed;
+    start_edge = cfg_edge_after(cycle + 8);
+    fork
+      write_transfer(CTRL, SCAN, 4'hF, 0, 0, -1, start_edge);
+      pulse_cfg_reset(start_edge + 2, 2);
+    join
+    if (!last_lost) begin
+      fail("bench: the SCAN response came before the configuration reset");
+    end
+    wait_edges(60);
+    read_register(SCAN_PROGRESS, data);
+    wait_packets(packets + 1, SCAN_TIMEOUT);
+    expect_progress({4{8'(INDICES)}}, "after a SCAN whose response was lost");
+
+    // Read after both resets
+    $display("progress: both resets after a whole scan");
+    full_scan_quiet();
+    first_edge = cfg_edge_after(cycle + 8);
+    fork
+      pulse_core_reset(first_edge, 4);
+      pulse_cfg_reset(first_edge, 2);
+      progress_at(first_edge + 4, data);
+    join
+    if (data != '0) begin
+      fail($sformatf("SCAN_PROGRESS reads 0x%08h in the first cycle after both resets", data));
+    end
+    traffic_steady(100);
+    wait_edges(100);
+    expect_progress('0, "in traffic after both resets");
+    scan_and_wait(FLIP | SCAN, SCAN_TIMEOUT);
+    expect_progress({4{8'(INDICES)}}, "after the last scan");
+  endtask
+
   // Select and run a test
   initial begin : run
     string test_name;
@@ -2517,22 +2928,36 @@ module sra_stage_tb;
     test_state = 64'hD1B5_4A32_D192_ED03 ^ (64'(seed) << 17);
     $display("test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns);
 
-    // Run the test
-    case (test_name)
-      "workload": run_workload();
-      "hazards": run_hazards();
-      "flip_edge": run_flip_edge();
-      "scan_fifo": run_scan_fifo();
-      "abort": run_abort();
-      "commands": run_commands();
-      "axi": run_axi();
-      "reset_core": run_reset_core();
-      "reset_cfg": run_reset_cfg();
-      "reset_both": run_reset_both();
-      "random": run_random();
-      "epoch": run_epoch();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    // Run each test of a comma-separated list
+    while (test_name.len() > 0) begin
+      string name;
+      int cut;
+      cut = test_name.len();
+      for (int k = 0; k < test_name.len(); k++) begin
+        if (test_name[k] == ",") begin
+          cut = k;
+          break;
+        end
+      end
+      name = test_name.substr(0, cut - 1);
+      test_name = (cut < test_name.len()) ? test_name.substr(cut + 1, test_name.len() - 1) : "";
+      case (name)
+        "workload": run_workload();
+        "hazards": run_hazards();
+        "flip_edge": run_flip_edge();
+        "scan_fifo": run_scan_fifo();
+        "abort": run_abort();
+        "commands": run_commands();
+        "axi": run_axi();
+        "reset_core": run_reset_core();
+        "reset_cfg": run_reset_cfg();
+        "reset_both": run_reset_both();
+        "random": run_random();
+        "epoch": run_epoch();
+        "progress": run_progress();
+        default: fail($sformatf("unknown test %s", name));
+      endcase
+    end
     finish_run();
   end
 
