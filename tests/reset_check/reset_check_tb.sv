// =============================================================================
// reset_check_tb.sv - Four-state check of control outputs after reset
// =============================================================================

`timescale 1ns / 1ps

module reset_check_tb;

  logic        core_clk = 1'b0;
  logic        mgmt_clk = 1'b0;
  logic [3:0]  rx_clk   = 4'b0000;
  logic        chip_rst_n;
  logic [3:0]  link_up;
  logic        out_ready;
  logic        lkup_valid;
  logic [47:0] lkup_da;
  logic [11:0] lkup_vid;
  logic [1:0]  lkup_port;
  logic        out_valid;
  logic [63:0] out_data;
  logic [3:0]  out_bytes;
  logic        out_sop;
  logic        out_eop;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0]  scan_out;
  int          errors = 0;

  // Clocks at their specified periods
  always #6.4   core_clk  = ~core_clk;
  always #20.0  mgmt_clk  = ~mgmt_clk;
  always #7.999 rx_clk[0] = ~rx_clk[0];
  always #7.998 rx_clk[1] = ~rx_clk[1];
  always #7.997 rx_clk[2] = ~rx_clk[2];
  always #7.996 rx_clk[3] = ~rx_clk[3];

  frer dut (
    .rx0_clk     (rx_clk[0]),
    .rx0_data    (16'h0000),
    .rx0_ctrl    (2'b00),
    .rx0_err     (1'b0),
    .rx1_clk     (rx_clk[1]),
    .rx1_data    (16'h0000),
    .rx1_ctrl    (2'b00),
    .rx1_err     (1'b0),
    .rx2_clk     (rx_clk[2]),
    .rx2_data    (16'h0000),
    .rx2_ctrl    (2'b00),
    .rx2_err     (1'b0),
    .rx3_clk     (rx_clk[3]),
    .rx3_data    (16'h0000),
    .rx3_ctrl    (2'b00),
    .rx3_err     (1'b0),
    .core_clk    (core_clk),
    .lkup_valid  (lkup_valid),
    .lkup_da     (lkup_da),
    .lkup_vid    (lkup_vid),
    .lkup_port   (lkup_port),
    .lkup_hit    (1'b0),
    .lkup_handle (8'h00),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_bytes   (out_bytes),
    .out_sop     (out_sop),
    .out_eop     (out_eop),
    .out_ready   (out_ready),
    .mgmt_clk    (mgmt_clk),
    .reg_req     (1'b0),
    .reg_write   (1'b0),
    .reg_addr    (10'h000),
    .reg_wdata   (32'h0000_0000),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .chip_rst_n  (chip_rst_n),
    .link_up     (link_up),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  // On a netlist with its chains in, scan_out carries the last register of
  // each chain in functional mode, which is test data rather than a control
  // output. +scan_out_data leaves it out of the check and reports it.
  bit scan_out_data;
  initial scan_out_data = $test$plusargs("scan_out_data");

  // Control outputs must be known
  task automatic check_controls(input string when);
    if ($isunknown({out_valid, lkup_valid, reg_ack}) || (!scan_out_data && $isunknown(scan_out))) begin
      errors++;
      $display("RESET CHECK: unknown control output %s: out_valid=%b lkup_valid=%b reg_ack=%b scan_out=%b",
               when, out_valid, lkup_valid, reg_ack, scan_out);
    end
  endtask

  initial begin
    chip_rst_n = 1'b0;
    link_up    = 4'b1111;
    out_ready  = 1'b1;

    // Held in reset
    repeat (8) @(posedge mgmt_clk);
    #1 check_controls("during reset");

    // Released, then every local stage settles
    chip_rst_n = 1'b1;
    repeat (200) @(posedge core_clk);
    #1 check_controls("after reset");
    repeat (10) @(posedge mgmt_clk);
    #1 check_controls("after reset, management side");

    if (errors != 0) begin
      $error("RESET CHECK FAIL: %0d unknown control outputs", errors);
    end else begin
      $display("RESET CHECK PASS: out_valid=%b lkup_valid=%b reg_ack=%b scan_out=%b%s at %0t", out_valid, lkup_valid,
               reg_ack, scan_out, scan_out_data ? " (test data, not checked)" : "", $time);
    end
    $finish;
  end

endmodule
