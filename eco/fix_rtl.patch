--- a/rtl/recovery_engine.sv
+++ b/rtl/recovery_engine.sv
@@ -105,16 +105,19 @@
 
   logic [7:0]  sweep_handle;
   logic        sweep_expire;
+  logic        sweep_clamp;
   logic [31:0] sweep_word;
 
-  // Frame read in cycle 0, sweep read in cycle 1
+  // Frame read in cycle 0, sweep read in cycle 1. The sweep runs with the
+  // timeout off too, so that a timeout turned on later finds every idle
+  // entry expired.
   assign frame_read    = slot_cycle[0] & pick_valid & pick_recover;
-  assign sweep_read    = slot_cycle[1] & timeout_on;
+  assign sweep_read    = slot_cycle[1];
   assign state_rd_en   = frame_read | sweep_read;
   assign state_rd_addr = slot_cycle[0] ? pick_handle : sweep_handle;
 
   // Frame write in cycle 2, sweep write in cycle 3
-  assign state_wr_en   = decide_recover | sweep_expire;
+  assign state_wr_en   = decide_recover | sweep_expire | sweep_clamp;
   assign state_wr_addr = decide_recover ? frame_handle : sweep_handle;
 
   sram_256x32 u_state_ram (
@@ -244,6 +247,7 @@
   logic [31:0] shifted;
   logic [31:0] marked;
   logic [31:0] frame_state;
+  logic [11:0] old_stamp;
 
   assign recov_seq = state_rd_data[15:0];
   assign stamp     = state_rd_data[27:16];
@@ -264,6 +268,11 @@
   assign shifted = (hist_rd_data << delta[4:0]) | 32'd1;
   assign marked  = hist_rd_data | (32'd1 << behind[4:0]);
 
+  // An age of 2048 ticks is more than any timeout. The sweep sets the stamp
+  // of an entry that old back to that age, so that its 12-bit age never
+  // wraps round and looks young again.
+  assign old_stamp = now ^ 12'h800;
+
   // A discard writes the old state back, so the write enables depend only
   // on the stage flag and not on the decision.
   always_comb begin
@@ -301,14 +310,16 @@
     end
   end
 
-  // Skips the handle of this slot's frame and of a reset landing with it
+  // Skips the handle of this slot's frame if it passed and of a reset landing
+  // with it. A discarded frame leaves the word that the sweep read, so the
+  // sweep still visits that entry, which keeps its age from wrapping.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       sweep_armed <= 1'b0;
     end else begin
       sweep_armed <= sweep_issued
                    & entry_valid[sweep_handle]
-                   & ~(decide_recover & (frame_handle == sweep_handle))
+                   & ~(decide_recover & pass & (frame_handle == sweep_handle))
                    & ~(reset_armed & (reset_handle == sweep_handle));
     end
   end
@@ -323,7 +334,9 @@
 
   assign sweep_age    = now - state_rd_data[27:16];
   assign sweep_expire = sweep_armed & timeout_on & ~state_rd_data[29] & (sweep_age >= {1'b0, rcvy_timeout});
-  assign sweep_word   = state_rd_data | 32'h2000_0000;
+  assign sweep_clamp  = sweep_armed & sweep_age[11];
+  assign sweep_word   = {state_rd_data[31:30], state_rd_data[29] | sweep_expire, state_rd_data[28],
+                         sweep_age[11] ? old_stamp : state_rd_data[27:16], state_rd_data[15:0]};
 
   // ---------------------------------------------------------------------------
   // Decision and events (cycle 3)
--- a/rtl/rx_fifo.sv
+++ b/rtl/rx_fifo.sv
@@ -60,6 +60,7 @@
   // ---------------------------------------------------------------------------
 
   rx_word_t memory [DEPTH];
+  pointer_t wr_addr;
   pointer_t wr_bin;
   pointer_t wr_gray;
   pointer_t rd_bin;
@@ -71,7 +72,7 @@
 
   always_ff @(posedge wr_clk) begin
     if (wr_accept) begin
-      memory[wr_bin[ADDR_BITS-1:0]] <= wr_word;
+      memory[wr_addr[ADDR_BITS-1:0]] <= wr_word;
     end
   end
 
@@ -81,9 +82,22 @@
   // Write side
   // ---------------------------------------------------------------------------
 
-  assign wr_full   = (wr_gray == {~rd_gray_sync[PTR_BITS-1:PTR_BITS-2], rd_gray_sync[PTR_BITS-3:0]});
+  // A link drop asserts the receive reset at any moment, also just before a
+  // write edge. The storage's address and full flag therefore come from
+  // flops without a reset, so that a write under way still lands in its own
+  // free entry. The address equals wr_bin and takes it up again on each edge
+  // without a write, which after a drop is the first edge of the reset.
+  assign wr_full   = (to_gray(wr_addr) == {~rd_gray_sync[PTR_BITS-1:PTR_BITS-2], rd_gray_sync[PTR_BITS-3:0]});
   assign wr_accept = wr_en & ~wr_full;
 
+  always_ff @(posedge wr_clk) begin
+    if (wr_accept) begin
+      wr_addr <= wr_addr + 1'b1;
+    end else begin
+      wr_addr <= wr_bin;
+    end
+  end
+
   always_ff @(posedge wr_clk or negedge wr_rst_n) begin
     if (!wr_rst_n) begin
       wr_bin  <= '0;
@@ -94,12 +108,14 @@
     end
   end
 
+  // No reset here, for the same reason. The stages follow the read pointer
+  // whenever the receive clock runs.
   for (genvar i = 0; i < PTR_BITS; i++) begin : g_rd_sync
     sync_bit #(
       .STAGES (2)
     ) u_sync (
       .clk   (wr_clk),
-      .rst_n (wr_rst_n),
+      .rst_n (1'b1),
       .set_n (1'b1),
       .d     (rd_gray[i]),
       .q     (rd_gray_sync[i])
