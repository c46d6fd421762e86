diff -ruN a/tb/frer_tb_pkg.sv b/tb/frer_tb_pkg.sv
--- a/tb/frer_tb_pkg.sv
+++ b/tb/frer_tb_pkg.sv
@@ -2164,6 +2164,269 @@
     endtask
 
     // -------------------------------------------------------------------------
+    // Timeout turned on after a long idle time
+    // -------------------------------------------------------------------------
+
+    // The streams are learnt with the timeout off and ticks of one cycle, and
+    // the timeout of 1000 ticks is turned on after more than 4,096 idle
+    // ticks, when a 12-bit age has wrapped and looks young. Every such entry
+    // is older than the timeout, so the next frame of each stream must be
+    // taken as its first, with one reset counted per stream.
+    localparam int IDLE_TICKS      = 4146;
+    localparam int IDLE_TIMEOUT    = 1000;
+    localparam int IDLE_STAMP_WRAP = 4096;
+    localparam int RESTART_HANDLE  = 200;
+    localparam int RESTART_STREAMS = 8;
+    localparam int RESTART_FRAMES  = 16;
+    localparam int RESTART_SPACING = 100;
+    localparam int RESTART_SEQ     = 30000;
+
+    task read_recovery_counters(output bit [31:0] values[6]);
+      bit [9:0] addresses[6] = '{ADDR_RCVY_PASSED, ADDR_RCVY_DISCARDED, ADDR_RCVY_OOO,
+                                 ADDR_RCVY_ROGUE, ADDR_RCVY_RESETS, ADDR_OUT_FRAMES};
+      foreach (addresses[i])
+        register_read(addresses[i], values[i]);
+    endtask
+
+    function void expect_recovery_counters(string what, bit [31:0] start[6], bit [31:0] values[6],
+                                           int expected[6]);
+      string names[6] = '{"RCVY_PASSED", "RCVY_DISCARDED", "RCVY_OUT_OF_ORDER", "RCVY_ROGUE",
+                          "RCVY_RESETS", "OUT_FRAMES"};
+      foreach (names[i])
+        expect_count($sformatf("%s: %s", what, names[i]), int'(values[i] - start[i]), expected[i]);
+    endfunction
+
+    // Core reset release is 4 edges after chip_rst_n, and slot n sweeps
+    // handle n mod 256
+    function int sweep_handle_at(longint at_cycle);
+      return int'((at_cycle - (release_cycle + 4)) / 4 % 256);
+    endfunction
+
+    function longint sweep_visit(int handle, longint after_cycle);
+      longint slot = (after_cycle - (release_cycle + 4)) / 4;
+      slot += (handle - slot % 256 + 256) % 256;
+      return release_cycle + 4 + 4 * slot;
+    endfunction
+
+    function int count_lost(tb_frame frames[$], string what);
+      int lost = 0;
+      foreach (frames[i])
+        if (frames[i].delivered != 1) begin
+          lost++;
+          if (lost <= 4)
+            fail($sformatf("%s %s came out %0d times", what, frames[i].describe(),
+                           frames[i].delivered));
+        end
+      return lost;
+    endfunction
+
+    task learn_idle_streams(stream_info streams[$], output longint learnt_at);
+      tb_frame learnt[$];
+      tb_frame frame;
+      foreach (streams[i]) begin
+        frame = new_frame(i % 4, 1, 64, streams[i].da, 0, 12'h0, 1, streams[i].next_seq);
+        streams[i].next_seq++;
+        send_express(frame, 6);
+        learnt.push_back(frame);
+      end
+      drain(100);
+      expect_delivery(learnt, 1, "first frame of its stream");
+      learnt_at = 0;
+      foreach (learnt[i])
+        if (learnt[i].eop_cycle > learnt_at)
+          learnt_at = learnt[i].eop_cycle;
+    endtask
+
+    function longint cycle_of_round(longint first, int round);
+      return first + round * RESTART_SPACING;
+    endfunction
+
+    // Sixteen frames per stream, one per stream every 100 cycles. Two streams
+    // share each port, and two minimum frames take 105 cycles of line, so
+    // the later rounds start up to about 75 cycles behind their time.
+    // The chip reset held until the next run starts the chip again, so that
+    // only that run's own entries can expire and count in RCVY_RESETS, and
+    // the age sweep starts from handle 0 as it expects
+    task hold_chip_reset();
+      settle_idle(20);
+      set_chip_reset(1'b0);
+      wait_cycles(20);
+    endtask
+
+    task run_timeout_restart();
+      stream_info streams[$];
+      tb_frame    restarted[$];
+      tb_frame    frame;
+      bit [31:0]  start[6];
+      bit [31:0]  values[6];
+      longint     learnt_at;
+      longint     turned_on;
+      int         sweep_at;
+      int         lost;
+      int         missing;
+
+      for (int i = 0; i < RESTART_STREAMS; i++) begin
+        streams.push_back(new_stream(1, 1, 0, RESTART_HANDLE + i));
+        streams[i].next_seq = 16'd100;
+      end
+      recovery   = new(core_period);
+      exact_port = 0;
+      start_chip();
+      register_write(ADDR_TICK_PRESCALE, 0);
+      register_write(ADDR_RCVY_TIMEOUT, 0);
+      recovery.add_timing(0, 0);
+      learn_idle_streams(streams, learnt_at);
+      read_recovery_counters(start);
+
+      // Timeout on after the idle time, then the frames at once
+      while (cycle < learnt_at + IDLE_TICKS)
+        @(posedge pins.core_clk);
+      register_write(ADDR_RCVY_TIMEOUT, IDLE_TIMEOUT);
+      turned_on = ack_cycle;
+      sweep_at  = sweep_handle_at(turned_on);
+      recovery.add_timing(0, IDLE_TIMEOUT);
+      for (int round = 0; round < RESTART_FRAMES; round++) begin
+        while (cycle < cycle_of_round(turned_on, round))
+          @(posedge pins.core_clk);
+        foreach (streams[i]) begin
+          frame = new_frame(i % 4, 1, 64, streams[i].da, 0, 12'h0, 1, 16'(RESTART_SEQ + round));
+          send_express(frame, 6);
+          restarted.push_back(frame);
+        end
+      end
+      drain(300);
+
+      // Off again before the entries can expire once more
+      register_write(ADDR_RCVY_TIMEOUT, 0);
+      if (ack_cycle > cycle_of_round(turned_on, RESTART_FRAMES - 1) + IDLE_TIMEOUT - 100)
+        fail($sformatf("timeout restart: timeout turned off at core cycle %0d, too late", ack_cycle));
+      read_recovery_counters(values);
+      lost = count_lost(restarted, "timeout restart: frame after the idle time");
+      expect_count("timeout restart: frames after the idle time that did not come out", lost, 0);
+      expect_recovery_counters("timeout restart", start, values,
+                               '{RESTART_STREAMS * RESTART_FRAMES, 0, 0, 0, RESTART_STREAMS,
+                                 RESTART_STREAMS * RESTART_FRAMES});
+
+      recovery.finish();
+      if (recovery.problem != "")
+        fail($sformatf("recovery: %s", recovery.problem));
+      missing = count_missing();
+      expect_count("frames missing", missing, 0);
+      $display("run %s: timeout on %0d cycles after the last first frame, sweep at handle %0d",
+               test_name, turned_on - learnt_at, sweep_at);
+      $display("run %s: %0d of %0d frames after the idle time came out, %0d discarded (%0d rogue), %0d resets",
+               test_name, restarted.size() - lost, restarted.size(), values[1] - start[1],
+               values[3] - start[3], values[4] - start[4]);
+    endtask
+
+    // The sweep and the decisions must each find an idle entry expired. One
+    // group of streams sits 25 to 32 slots behind the sweep when the timeout
+    // is turned on, so its next frames are decided some 900 cycles before
+    // the sweep comes back to it. The other group sits 75 to 82 slots ahead
+    // and gets no frame until the sweep has passed it, so the sweep alone
+    // must count its resets.
+    localparam int PHASE_STREAMS = 8;
+    localparam int PHASE_BEHIND  = 32;
+    localparam int PHASE_AHEAD   = 75;
+    localparam int PHASE_LEAD    = 300;
+    localparam int PHASE_JUMP    = 20000;
+
+    task run_timeout_sweep();
+      stream_info behind[$];
+      stream_info ahead[$];
+      tb_frame    decided[$];
+      tb_frame    swept[$];
+      tb_frame    frame;
+      bit [31:0]  start[6];
+      bit [31:0]  values[6];
+      bit [31:0]  resets;
+      longint     planned;
+      longint     learnt_at;
+      longint     turned_on;
+      longint     swept_at;
+      longint     batch_at;
+      int         sweep_at;
+      int         lost;
+
+      start_chip();
+      register_write(ADDR_TICK_PRESCALE, 0);
+      register_write(ADDR_RCVY_TIMEOUT, 0);
+
+      // Handles placed from the sweep's position at the planned write
+      planned  = cycle + PHASE_LEAD + IDLE_TICKS;
+      sweep_at = sweep_handle_at(planned);
+      for (int i = 0; i < PHASE_STREAMS; i++) begin
+        behind.push_back(new_stream(1, 1, 0, (sweep_at - PHASE_BEHIND + i + 256) % 256));
+        ahead.push_back(new_stream(1, 1, 0, (sweep_at + PHASE_AHEAD + i) % 256));
+      end
+      learn_idle_streams({behind, ahead}, learnt_at);
+      read_recovery_counters(start);
+      if (planned - learnt_at < IDLE_STAMP_WRAP || planned - learnt_at > IDLE_STAMP_WRAP + 400)
+        fail($sformatf("timeout sweep: idle time of %0d cycles, not just past the stamp wrap",
+                       planned - learnt_at));
+
+      // Timeout on, then the next frame of each stream behind the sweep
+      while (cycle < planned)
+        @(posedge pins.core_clk);
+      register_write(ADDR_RCVY_TIMEOUT, IDLE_TIMEOUT);
+      turned_on = ack_cycle;
+      foreach (behind[i]) begin
+        frame = new_frame(i % 4, 1, 64, behind[i].da, 0, 12'h0, 1, behind[i].next_seq + PHASE_JUMP);
+        send_express(frame, 6);
+        decided.push_back(frame);
+      end
+
+      // Resets of the decisions, read before the sweep reaches the group ahead
+      while (cycle < turned_on + 200)
+        @(posedge pins.core_clk);
+      register_read(ADDR_RCVY_RESETS, resets);
+      swept_at = sweep_visit(ahead[0].handle, turned_on);
+      if (turned_on - planned > 40 || ack_cycle >= swept_at - 8)
+        fail($sformatf("timeout sweep: timeout on at core cycle %0d, read at %0d, planned %0d, sweep at the group ahead %0d",
+                       turned_on, ack_cycle, planned, swept_at));
+      expect_count("timeout sweep: RCVY_RESETS after the frames behind the sweep",
+                   int'(resets - start[4]), PHASE_STREAMS);
+
+      // Resets of the sweep, read once it has passed the group ahead
+      while (cycle < swept_at + 4 * PHASE_STREAMS + 100)
+        @(posedge pins.core_clk);
+      register_read(ADDR_RCVY_RESETS, resets);
+      expect_count("timeout sweep: RCVY_RESETS once the sweep has passed the group ahead",
+                   int'(resets - start[4]), 2 * PHASE_STREAMS);
+
+      // Next frames of both groups pass without another reset
+      batch_at = cycle;
+      foreach (ahead[i]) begin
+        frame = new_frame(i % 4, 1, 64, ahead[i].da, 0, 12'h0, 1, ahead[i].next_seq + PHASE_JUMP);
+        send_express(frame, 6);
+        swept.push_back(frame);
+      end
+      foreach (behind[i]) begin
+        frame = new_frame(i % 4, 1, 64, behind[i].da, 0, 12'h0, 1,
+                          behind[i].next_seq + PHASE_JUMP + 16'd1);
+        send_express(frame, 6);
+        decided.push_back(frame);
+      end
+      drain(100);
+      register_write(ADDR_RCVY_TIMEOUT, 0);
+      if (ack_cycle > batch_at + IDLE_TIMEOUT - 100)
+        fail($sformatf("timeout sweep: timeout turned off at core cycle %0d, too late", ack_cycle));
+      read_recovery_counters(values);
+
+      lost = count_lost(decided, "timeout sweep: frame decided before the sweep came");
+      lost += count_lost(swept, "timeout sweep: frame after the sweep");
+      expect_count("timeout sweep: frames after the idle time that did not come out", lost, 0);
+      expect_recovery_counters("timeout sweep", start, values,
+                               '{3 * PHASE_STREAMS, 0, 0, 0, 2 * PHASE_STREAMS, 3 * PHASE_STREAMS});
+      expect_count("frames missing", count_missing(), 0);
+      $display("run %s: timeout on %0d cycles after the last first frame, sweep at handle %0d, groups at %0d and %0d",
+               test_name, turned_on - learnt_at, sweep_handle_at(turned_on), behind[0].handle,
+               ahead[0].handle);
+      $display("run %s: %0d of %0d frames after the idle time came out, %0d resets",
+               test_name, 3 * PHASE_STREAMS - lost, 3 * PHASE_STREAMS, values[4] - start[4]);
+    endtask
+
+    // -------------------------------------------------------------------------
     // registers
     // -------------------------------------------------------------------------
 
@@ -3854,7 +4117,7 @@
         "backpressure": watchdog_ns = 1_300_000.0;
         "long_wait":    watchdog_ns = 600_000.0;
         "resets":       watchdog_ns = 700_000.0;
-        "recovery":     watchdog_ns = 700_000.0;
+        "recovery":     watchdog_ns = $test$plusargs("after_idle") ? 1_000_000.0 : 700_000.0;
         "page_waste":   watchdog_ns = 3_000_000.0;
         default:        watchdog_ns = 500_000.0;
       endcase
@@ -3874,13 +4137,23 @@
         "clock_stop":   run_clock_stop();
         "back_to_back": run_back_to_back();
         "preemption":   run_preemption();
-        "recovery":     run_recovery();
+        "recovery": begin
+          run_recovery();
+          if ($test$plusargs("after_idle")) begin
+            hold_chip_reset();
+            run_timeout_restart();
+            hold_chip_reset();
+            run_timeout_sweep();
+          end
+        end
         "registers":    run_registers();
         "resets":       run_resets();
         "long_wait":    run_long_wait();
         "page_waste":     run_page_waste();
         "own_long_frame": run_own_long_frame();
         "express_wait":   run_express_wait();
+        "timeout_restart": run_timeout_restart();
+        "timeout_sweep":   run_timeout_sweep();
         default:        fail($sformatf("unknown run %s", test_name));
       endcase
       finish_run();
diff -ruN a/tb/runs.txt b/tb/runs.txt
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -2,7 +2,7 @@
 +test=clock_stop
 +test=back_to_back
 +test=preemption
-+test=recovery
++test=recovery +after_idle
 +test=backpressure
 +test=registers
 +test=resets
diff -ruN a/tb/rx_fifo_drop_tb.sv b/tb/rx_fifo_drop_tb.sv
--- a/tb/rx_fifo_drop_tb.sv
+++ b/tb/rx_fifo_drop_tb.sv
@@ -0,0 +1,245 @@
+// =============================================================================
+// rx_fifo_drop_tb.sv - Receive FIFO storage across a link drop
+// =============================================================================
+
+`timescale 1ns / 1ps
+
+module rx_fifo_drop_tb;
+  import frer_pkg::*;
+
+  localparam int      DEPTH       = 4;
+  localparam int      POINTERS    = 2 * DEPTH;
+  localparam realtime WR_PERIOD   = 16.0;
+  localparam realtime RD_PERIOD   = 12.8;
+  localparam realtime DRIVE_DELAY = 1.0;
+  localparam realtime RESET_LEAD  = 0.2;
+  localparam realtime FLAG_LAG    = 0.3;
+  localparam int      HOLD_CYCLES = 12;
+
+  logic     wr_clk   = 1'b0;
+  logic     rd_clk   = 1'b0;
+  logic     wr_rst_n = 1'b0;
+  logic     rd_rst_n = 1'b0;
+  logic     wr_en    = 1'b0;
+  rx_word_t wr_word  = '0;
+  logic     rd_en    = 1'b0;
+  logic     rd_clear = 1'b0;
+  logic     wr_full;
+  rx_word_t rd_word;
+  logic     rd_empty;
+  logic     wr_ptr_zero;
+
+  int       failures = 0;
+
+  // ---------------------------------------------------------------------------
+  // Clocks and block
+  // ---------------------------------------------------------------------------
+
+  initial begin
+    #(3.1);
+    forever #(WR_PERIOD / 2.0) wr_clk = ~wr_clk;
+  end
+
+  initial begin
+    #(0.7);
+    forever #(RD_PERIOD / 2.0) rd_clk = ~rd_clk;
+  end
+
+  rx_fifo #(
+    .DEPTH (DEPTH)
+  ) dut (
+    .wr_clk      (wr_clk),
+    .wr_rst_n    (wr_rst_n),
+    .wr_en       (wr_en),
+    .wr_word     (wr_word),
+    .wr_full     (wr_full),
+    .rd_clk      (rd_clk),
+    .rd_rst_n    (rd_rst_n),
+    .rd_en       (rd_en),
+    .rd_word     (rd_word),
+    .rd_empty    (rd_empty),
+    .rd_clear    (rd_clear),
+    .wr_ptr_zero (wr_ptr_zero)
+  );
+
+  // ---------------------------------------------------------------------------
+  // Helpers
+  // ---------------------------------------------------------------------------
+
+  function automatic int gray_to_int(input logic [2:0] gray);
+    logic [2:0] binary;
+    binary[2] = gray[2];
+    binary[1] = binary[2] ^ gray[1];
+    binary[0] = binary[1] ^ gray[0];
+    return int'(binary);
+  endfunction
+
+  function automatic rx_word_t make_word(input int test_case, input int index);
+    rx_word_t word;
+    word.data    = {8'hA5, 8'(test_case), 16'(index), 32'h5A00_0000 | (test_case << 12) | index};
+    word.bytes   = 4'(index % 8 + 1);
+    word.express = index[0];
+    word.start   = index[1];
+    word.last    = index[2];
+    word.error   = 1'b0;
+    return word;
+  endfunction
+
+  // Writes and reads run side by side, each on its own clock
+  task automatic write_words(input int test_case, input int count);
+    int written = 0;
+    while (written < count) begin
+      @(posedge wr_clk);
+      #(DRIVE_DELAY);
+      if (!wr_full) begin
+        wr_en   = 1'b1;
+        wr_word = make_word(test_case, written);
+        written++;
+      end else begin
+        wr_en = 1'b0;
+      end
+    end
+    @(posedge wr_clk);
+    #(DRIVE_DELAY);
+    wr_en = 1'b0;
+  endtask
+
+  task automatic read_words(input int test_case, input int count);
+    int taken = 0;
+    while (taken < count) begin
+      @(posedge rd_clk);
+      #(DRIVE_DELAY);
+      if (!rd_empty) begin
+        if (rd_word !== make_word(test_case, taken)) begin
+          failures++;
+          $display("case %0d: read %0d gave %h, %h expected", test_case, taken, rd_word,
+                   make_word(test_case, taken));
+        end
+        rd_en = 1'b1;
+        taken++;
+      end else begin
+        rd_en = 1'b0;
+      end
+    end
+    @(posedge rd_clk);
+    #(DRIVE_DELAY);
+    rd_en = 1'b0;
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // One drop with the target write at a given pointer value
+  // ---------------------------------------------------------------------------
+
+  // Three or four entries stay published and unread ahead of the target, so
+  // each pointer value is the target once with one entry free and once with
+  // the FIFO full. The read side sees the drop only as its pointer falling
+  // to zero, as in the top, and clears its read pointer as the lane does.
+  task automatic drop_case(input int target, input int unread);
+    int       number = (unread == DEPTH) ? target + POINTERS : target;
+    int       writes = (target < unread) ? target + POINTERS : target;
+    int       reads  = writes - unread;
+    int       read_from;
+    int       read_to;
+    int       readable[$];
+    rx_word_t saved[DEPTH];
+    rx_word_t target_word;
+    string    changed = "";
+    string    listed  = "";
+
+    // Pointers from zero to the case
+    fork
+      write_words(number, writes);
+      read_words(number, reads);
+    join
+    repeat (10) @(posedge rd_clk);
+    read_from = int'(dut.rd_bin);
+    read_to   = gray_to_int(dut.wr_gray_sync);
+    if (int'(dut.wr_bin) != target || read_to != target || read_from != reads % POINTERS) begin
+      failures++;
+      $display("case %0d: pointers write %0d, seen %0d, read %0d before the drop, %0d %0d %0d expected",
+               number, dut.wr_bin, read_to, read_from, target, target, reads % POINTERS);
+    end
+    for (int pointer = read_from; pointer != read_to; pointer = (pointer + 1) % POINTERS)
+      readable.push_back(pointer % DEPTH);
+
+    // Target word, with the reset 0.2 ns ahead of its edge and the flag late
+    @(posedge wr_clk);
+    #(DRIVE_DELAY);
+    target_word = make_word(number, writes);
+    wr_en       = 1'b1;
+    wr_word     = target_word;
+    #(WR_PERIOD - DRIVE_DELAY - RESET_LEAD - 0.1);
+    for (int i = 0; i < DEPTH; i++)
+      saved[i] = dut.memory[i];
+    #(0.1);
+    wr_rst_n = 1'b0;
+    #(RESET_LEAD + FLAG_LAG);
+    wr_en   = 1'b0;
+    wr_word = '0;
+
+    // Every entry the read side may still read must hold its word, from the
+    // drop edge to the end of the write-side hold
+    for (int cycle = 0; cycle < HOLD_CYCLES && changed.len() == 0; cycle++) begin
+      if (cycle > 0)
+        @(posedge wr_clk);
+      #(1.0);
+      foreach (readable[k])
+        if (dut.memory[readable[k]] !== saved[readable[k]])
+          changed = {changed, $sformatf(" entry %0d %h -> %h, edge %0d of the drop;", readable[k],
+                                        saved[readable[k]], dut.memory[readable[k]], cycle)};
+    end
+
+    foreach (readable[k])
+      listed = {listed, $sformatf(" %0d", readable[k])};
+    if (changed.len() == 0) begin
+      $display("case pointer %0d (entry %0d), %0d unread: readable entries%s unchanged", target,
+               target % DEPTH, unread, listed);
+    end else begin
+      failures++;
+      $display("case pointer %0d (entry %0d), %0d unread: readable entries%s, CHANGED:%s", target,
+               target % DEPTH, unread, listed, changed);
+    end
+
+    // Lane flush: pointer seen at zero for 4 cycles, then the read clear
+    for (int zero = 0; zero < 4; ) begin
+      @(posedge rd_clk);
+      zero = wr_ptr_zero ? zero + 1 : 0;
+    end
+    #(DRIVE_DELAY);
+    rd_clear = 1'b1;
+    @(posedge rd_clk);
+    #(DRIVE_DELAY);
+    rd_clear = 1'b0;
+
+    // Link back, released just after a receive edge as by its synchronizer
+    @(posedge wr_clk);
+    #(DRIVE_DELAY);
+    wr_rst_n = 1'b1;
+    repeat (8) @(posedge wr_clk);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Run
+  // ---------------------------------------------------------------------------
+
+  initial begin
+    repeat (4) @(posedge wr_clk);
+    #(DRIVE_DELAY);
+    rd_rst_n = 1'b1;
+    wr_rst_n = 1'b1;
+    repeat (8) @(posedge wr_clk);
+
+    for (int unread = DEPTH - 1; unread <= DEPTH; unread++)
+      for (int target = 0; target < POINTERS; target++)
+        drop_case(target, unread);
+
+    if (failures == 0) begin
+      $display("FIFO DROP PASS: %0d drops, no readable entry changed", 2 * POINTERS);
+      $finish;
+    end else begin
+      $display("FIFO DROP FAIL: %0d failures in %0d drops", failures, 2 * POINTERS);
+      $fatal(1, "rx_fifo_drop_tb: a link drop changed a readable entry");
+    end
+  end
+
+endmodule
