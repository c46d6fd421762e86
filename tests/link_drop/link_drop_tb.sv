// =============================================================================
// link_drop_tb.sv - Link drops stepped across a receive FIFO write
// =============================================================================

`timescale 1ns / 1ps

module link_drop_tb;

  localparam int      EXPRESS_BYTES  = 60;
  localparam int      PREEMPT_BYTES  = 120;
  localparam int      FRAGMENT_BYTES = 60;
  localparam int      IDLE_WORDS     = 6;
  localparam int      REJOIN_WORDS   = 40;
  localparam realtime RX_PERIOD      = 16.0;
  localparam realtime DRIVE_DELAY    = 2.0;
  localparam realtime RESET_END      = 448.0;
  localparam realtime CLOCK_STOP     = 320.0;

  logic        core_clk     = 1'b0;
  logic        mgmt_clk     = 1'b0;
  logic        rx_drop_clk  = 1'b0;
  logic        rx_other_clk = 1'b0;
  logic        chip_rst_n   = 1'b0;
  logic [3:0]  link_up      = 4'b1111;
  logic [15:0] rx_data      = 16'h0000;
  logic [1:0]  rx_ctrl      = 2'b00;
  logic [15:0] second_data  = 16'h0000;
  logic [1:0]  second_ctrl  = 2'b00;
  logic        reg_req      = 1'b0;
  logic [9:0]  reg_addr     = 10'h000;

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

  // ---------------------------------------------------------------------------
  // Port and frame kind
  // ---------------------------------------------------------------------------

  // All are set before time advances, so the clock and data selects below
  // see no edge from the change. A second port given by +port2 runs on the
  // same receive clock as the first, carries the same frames under other
  // frame numbers and loses its link at the same write edge. With
  // +frame_lag=N its cut frame starts N body words (4N receive cycles) after
  // the first port's, or before it for a negative N, so the two links fall
  // at different words of the frame and different write pointers.
  // +at=last steps the drop across the write of the cut frame's last FIFO
  // word instead, on one port. The cut frame then grows by whole words so
  // that this word is written at write pointer +pointer=P (0 to 3), and it
  // may be delivered whole or discarded, but never damaged.
  localparam int LANES = 2;

  int    port        = 0;
  int    second_port = -1;
  bit    pair        = 1'b0;
  int    lanes       = 1;
  int    lane_port [LANES] = '{0, 0};
  string kind        = "express";
  bit    preemptable = 1'b0;
  bit    lagged      = 1'b0;
  string lag_text    = "";
  int    frame_lag   = 0;
  string drop_at     = "body";
  bit    at_last     = 1'b0;
  bit    pointer_set = 1'b0;
  int    end_pointer = -1;

  initial begin
    void'($value$plusargs("port=%d", port));
    pair = $value$plusargs("port2=%d", second_port);
    lagged = $value$plusargs("frame_lag=%s", lag_text);
    void'($value$plusargs("kind=%s", kind));
    void'($value$plusargs("at=%s", drop_at));
    pointer_set = $value$plusargs("pointer=%d", end_pointer);
    preemptable = (kind == "preemptable");
    at_last     = (drop_at == "last");
    lanes       = pair ? 2 : 1;
    lane_port   = '{port, pair ? second_port : port};
  end

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // Core rises at 6.4 + 12.8n, the receive clocks at 8 + 16n and mgmt_clk at
  // 20 + 40n, so the chip reset release at 448 ns is at least 6.4 ns from
  // every rising edge and no recovery check on a second reset stage can fire
  always #6.4 core_clk = ~core_clk;
  always #20.0 mgmt_clk = ~mgmt_clk;

  initial begin
    #8.0;
    forever begin
      rx_other_clk = 1'b1;
      #8.0 rx_other_clk = 1'b0;
      #8.0;
    end
  end

  // The clock of the dropped ports stops low at the end of a period and
  // restarts with a rising edge
  bit      rx_running = 1'b1;
  realtime rx_rise;

  initial begin
    #8.0;
    forever begin
      if (rx_running) begin
        rx_drop_clk = 1'b1;
        rx_rise     = $realtime;
        #(RX_PERIOD / 2) rx_drop_clk = 1'b0;
        #(RX_PERIOD / 2);
      end else begin
        wait (rx_running);
      end
    end
  end

  wire [3:0] rx_clk;

  for (genvar index = 0; index < 4; index++) begin : g_rx_clk
    assign rx_clk[index] = (index == port || index == second_port) ? rx_drop_clk : rx_other_clk;
  end

  // ---------------------------------------------------------------------------
  // Netlist
  // ---------------------------------------------------------------------------

  // The lookup always misses. Untagged frames and misses both pass recovery
  // unchanged, so a replayed copy of a frame reaches the output instead of
  // being discarded as a duplicate, and the output equals the frame sent.
  frer dut (
    .rx0_clk     (rx_clk[0]),
    .rx0_data    (port == 0 ? rx_data : second_port == 0 ? second_data : 16'h0000),
    .rx0_ctrl    (port == 0 ? rx_ctrl : second_port == 0 ? second_ctrl : 2'b00),
    .rx0_err     (1'b0),
    .rx1_clk     (rx_clk[1]),
    .rx1_data    (port == 1 ? rx_data : second_port == 1 ? second_data : 16'h0000),
    .rx1_ctrl    (port == 1 ? rx_ctrl : second_port == 1 ? second_ctrl : 2'b00),
    .rx1_err     (1'b0),
    .rx2_clk     (rx_clk[2]),
    .rx2_data    (port == 2 ? rx_data : second_port == 2 ? second_data : 16'h0000),
    .rx2_ctrl    (port == 2 ? rx_ctrl : second_port == 2 ? second_ctrl : 2'b00),
    .rx2_err     (1'b0),
    .rx3_clk     (rx_clk[3]),
    .rx3_data    (port == 3 ? rx_data : second_port == 3 ? second_data : 16'h0000),
    .rx3_ctrl    (port == 3 ? rx_ctrl : second_port == 3 ? second_ctrl : 2'b00),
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
    .out_ready   (1'b1),
    .mgmt_clk    (mgmt_clk),
    .reg_req     (reg_req),
    .reg_write   (1'b0),
    .reg_addr    (reg_addr),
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

  // ---------------------------------------------------------------------------
  // Write-pointer flops
  // ---------------------------------------------------------------------------

  localparam int    POINTER_FLOPS = 6;
  localparam string FLOP_NAMES [POINTER_FLOPS] = '{"wr_bin[0]", "wr_bin[1]", "wr_bin[2]",
                                                   "wr_gray[0]", "wr_gray[1]", "wr_gray[2]"};

  wire [POINTER_FLOPS-1:0] pointer_clocks [4];
  wire [POINTER_FLOPS-1:0] pointer_resets [4];
  wire [2:0]               pointers [4];

  assign pointer_clocks[0] = {
    dut.\g_port[0].u_rx_fifo.wr_gray[2]$_DFFE_PP0P_ .CLK,
    dut.\g_port[0].u_rx_fifo.wr_gray[1]$_DFFE_PP0P_ .CLK,
    dut.\g_port[0].u_rx_fifo.wr_gray[0]$_DFFE_PP0P_ .CLK,
    dut.\g_port[0].u_rx_fifo.wr_bin[2]$_DFFE_PP0P_ .CLK,
    dut.\g_port[0].u_rx_fifo.wr_bin[1]$_DFFE_PP0P_ .CLK,
    dut.\g_port[0].u_rx_fifo.wr_bin[0]$_DFFE_PP0P_ .CLK
  };
  assign pointer_clocks[1] = {
    dut.\g_port[1].u_rx_fifo.wr_gray[2]$_DFFE_PP0P_ .CLK,
    dut.\g_port[1].u_rx_fifo.wr_gray[1]$_DFFE_PP0P_ .CLK,
    dut.\g_port[1].u_rx_fifo.wr_gray[0]$_DFFE_PP0P_ .CLK,
    dut.\g_port[1].u_rx_fifo.wr_bin[2]$_DFFE_PP0P_ .CLK,
    dut.\g_port[1].u_rx_fifo.wr_bin[1]$_DFFE_PP0P_ .CLK,
    dut.\g_port[1].u_rx_fifo.wr_bin[0]$_DFFE_PP0P_ .CLK
  };
  assign pointer_clocks[2] = {
    dut.\g_port[2].u_rx_fifo.wr_gray[2]$_DFFE_PP0P_ .CLK,
    dut.\g_port[2].u_rx_fifo.wr_gray[1]$_DFFE_PP0P_ .CLK,
    dut.\g_port[2].u_rx_fifo.wr_gray[0]$_DFFE_PP0P_ .CLK,
    dut.\g_port[2].u_rx_fifo.wr_bin[2]$_DFFE_PP0P_ .CLK,
    dut.\g_port[2].u_rx_fifo.wr_bin[1]$_DFFE_PP0P_ .CLK,
    dut.\g_port[2].u_rx_fifo.wr_bin[0]$_DFFE_PP0P_ .CLK
  };
  assign pointer_clocks[3] = {
    dut.\g_port[3].u_rx_fifo.wr_gray[2]$_DFFE_PP0P_ .CLK,
    dut.\g_port[3].u_rx_fifo.wr_gray[1]$_DFFE_PP0P_ .CLK,
    dut.\g_port[3].u_rx_fifo.wr_gray[0]$_DFFE_PP0P_ .CLK,
    dut.\g_port[3].u_rx_fifo.wr_bin[2]$_DFFE_PP0P_ .CLK,
    dut.\g_port[3].u_rx_fifo.wr_bin[1]$_DFFE_PP0P_ .CLK,
    dut.\g_port[3].u_rx_fifo.wr_bin[0]$_DFFE_PP0P_ .CLK
  };

  assign pointer_resets[0] = {
    dut.\g_port[0].u_rx_fifo.wr_gray[2]$_DFFE_PP0P_ .RESET_B,
    dut.\g_port[0].u_rx_fifo.wr_gray[1]$_DFFE_PP0P_ .RESET_B,
    dut.\g_port[0].u_rx_fifo.wr_gray[0]$_DFFE_PP0P_ .RESET_B,
    dut.\g_port[0].u_rx_fifo.wr_bin[2]$_DFFE_PP0P_ .RESET_B,
    dut.\g_port[0].u_rx_fifo.wr_bin[1]$_DFFE_PP0P_ .RESET_B,
    dut.\g_port[0].u_rx_fifo.wr_bin[0]$_DFFE_PP0P_ .RESET_B
  };
  assign pointer_resets[1] = {
    dut.\g_port[1].u_rx_fifo.wr_gray[2]$_DFFE_PP0P_ .RESET_B,
    dut.\g_port[1].u_rx_fifo.wr_gray[1]$_DFFE_PP0P_ .RESET_B,
    dut.\g_port[1].u_rx_fifo.wr_gray[0]$_DFFE_PP0P_ .RESET_B,
    dut.\g_port[1].u_rx_fifo.wr_bin[2]$_DFFE_PP0P_ .RESET_B,
    dut.\g_port[1].u_rx_fifo.wr_bin[1]$_DFFE_PP0P_ .RESET_B,
    dut.\g_port[1].u_rx_fifo.wr_bin[0]$_DFFE_PP0P_ .RESET_B
  };
  assign pointer_resets[2] = {
    dut.\g_port[2].u_rx_fifo.wr_gray[2]$_DFFE_PP0P_ .RESET_B,
    dut.\g_port[2].u_rx_fifo.wr_gray[1]$_DFFE_PP0P_ .RESET_B,
    dut.\g_port[2].u_rx_fifo.wr_gray[0]$_DFFE_PP0P_ .RESET_B,
    dut.\g_port[2].u_rx_fifo.wr_bin[2]$_DFFE_PP0P_ .RESET_B,
    dut.\g_port[2].u_rx_fifo.wr_bin[1]$_DFFE_PP0P_ .RESET_B,
    dut.\g_port[2].u_rx_fifo.wr_bin[0]$_DFFE_PP0P_ .RESET_B
  };
  assign pointer_resets[3] = {
    dut.\g_port[3].u_rx_fifo.wr_gray[2]$_DFFE_PP0P_ .RESET_B,
    dut.\g_port[3].u_rx_fifo.wr_gray[1]$_DFFE_PP0P_ .RESET_B,
    dut.\g_port[3].u_rx_fifo.wr_gray[0]$_DFFE_PP0P_ .RESET_B,
    dut.\g_port[3].u_rx_fifo.wr_bin[2]$_DFFE_PP0P_ .RESET_B,
    dut.\g_port[3].u_rx_fifo.wr_bin[1]$_DFFE_PP0P_ .RESET_B,
    dut.\g_port[3].u_rx_fifo.wr_bin[0]$_DFFE_PP0P_ .RESET_B
  };

  assign pointers[0] = {
    dut.\g_port[0].u_rx_fifo.wr_bin[2]$_DFFE_PP0P_ .Q,
    dut.\g_port[0].u_rx_fifo.wr_bin[1]$_DFFE_PP0P_ .Q,
    dut.\g_port[0].u_rx_fifo.wr_bin[0]$_DFFE_PP0P_ .Q
  };
  assign pointers[1] = {
    dut.\g_port[1].u_rx_fifo.wr_bin[2]$_DFFE_PP0P_ .Q,
    dut.\g_port[1].u_rx_fifo.wr_bin[1]$_DFFE_PP0P_ .Q,
    dut.\g_port[1].u_rx_fifo.wr_bin[0]$_DFFE_PP0P_ .Q
  };
  assign pointers[2] = {
    dut.\g_port[2].u_rx_fifo.wr_bin[2]$_DFFE_PP0P_ .Q,
    dut.\g_port[2].u_rx_fifo.wr_bin[1]$_DFFE_PP0P_ .Q,
    dut.\g_port[2].u_rx_fifo.wr_bin[0]$_DFFE_PP0P_ .Q
  };
  assign pointers[3] = {
    dut.\g_port[3].u_rx_fifo.wr_bin[2]$_DFFE_PP0P_ .Q,
    dut.\g_port[3].u_rx_fifo.wr_bin[1]$_DFFE_PP0P_ .Q,
    dut.\g_port[3].u_rx_fifo.wr_bin[0]$_DFFE_PP0P_ .Q
  };

  // The front end's write flag takes the same reset. A drop that clears the
  // pointer before the last word's write edge and the flag only after it
  // writes that word at the cleared pointer, so last-word runs time it too.
  wire [3:0] flag_clocks = {
    dut.\g_port[3].u_rx_frontend.fifo_wr$_DFF_PP0_ .CLK,
    dut.\g_port[2].u_rx_frontend.fifo_wr$_DFF_PP0_ .CLK,
    dut.\g_port[1].u_rx_frontend.fifo_wr$_DFF_PP0_ .CLK,
    dut.\g_port[0].u_rx_frontend.fifo_wr$_DFF_PP0_ .CLK
  };
  wire [3:0] flag_resets = {
    dut.\g_port[3].u_rx_frontend.fifo_wr$_DFF_PP0_ .RESET_B,
    dut.\g_port[2].u_rx_frontend.fifo_wr$_DFF_PP0_ .RESET_B,
    dut.\g_port[1].u_rx_frontend.fifo_wr$_DFF_PP0_ .RESET_B,
    dut.\g_port[0].u_rx_frontend.fifo_wr$_DFF_PP0_ .RESET_B
  };

  realtime flag_clock_seen;
  realtime flag_reset_seen;

  always @(posedge flag_clocks[port]) flag_clock_seen = $realtime;
  always @(negedge flag_resets[port]) flag_reset_seen = $realtime;

  // Lane 0 watches the first dropped port and lane 1 the second, or the
  // first again in a run of one port
  wire [POINTER_FLOPS-1:0] pointer_clock [LANES];
  wire [POINTER_FLOPS-1:0] pointer_reset [LANES];
  wire [2:0]               write_pointer [LANES];

  realtime clock_seen [LANES][POINTER_FLOPS];
  realtime reset_seen [LANES][POINTER_FLOPS];
  realtime write_seen [LANES] = '{-1.0, -1.0};
  realtime write_before [LANES];
  int      writes [LANES]     = '{0, 0};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign pointer_clock[lane] = pointer_clocks[lane_port[lane]];
    assign pointer_reset[lane] = pointer_resets[lane_port[lane]];
    assign write_pointer[lane] = pointers[lane_port[lane]];

    for (genvar flop = 0; flop < POINTER_FLOPS; flop++) begin : g_pointer
      always @(posedge pointer_clock[lane][flop]) clock_seen[lane][flop] = $realtime;
      always @(negedge pointer_reset[lane][flop]) reset_seen[lane][flop] = $realtime;
    end

    // One write per edge, however many pointer bits change
    always @(write_pointer[lane]) begin
      if (link_up[lane_port[lane]] && !$isunknown(write_pointer[lane]) && rx_rise != write_seen[lane]) begin
        write_before[lane] = write_seen[lane];
        write_seen[lane]   = rx_rise;
        writes[lane]++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Frames
  // ---------------------------------------------------------------------------

  typedef byte unsigned bytes_t [$];

  // Frames of the second port are numbered from SECOND_IDS on
  localparam int SECOND_IDS = 'h8000;

  bytes_t sent [int];
  bit     whole [int];
  bit     optional [int];
  bit     delivered [int];
  bit     intact [int];
  int     next_id = 1;
  int     errors  = 0;

  function automatic int lane_of(input int id);
    return (id >= SECOND_IDS) ? 1 : 0;
  endfunction

  function automatic logic [31:0] crc32(input bytes_t bytes);
    logic [31:0] crc = 32'hFFFF_FFFF;
    foreach (bytes[index]) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        crc = (crc >> 1) ^ (32'hEDB8_8320 & {32{crc[0] ^ bytes[index][bit_index]}});
      end
    end
    return ~crc;
  endfunction

  // Unicast DA, the frame number in the SA, a local EtherType and a payload
  // that differs in every byte from frame to frame
  function automatic bytes_t make_frame(input int id, input int length);
    bytes_t frame;
    frame = '{8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h01,
              8'h02, 8'h00, 8'h00, 8'h00, byte'(id >> 8), byte'(id),
              8'h88, 8'hB5};
    for (int index = frame.size(); index < length; index++) begin
      frame.push_back(byte'(id * 7 + index * 13));
    end
    return frame;
  endfunction

  // SMD-S and fragment count codes share one table, SMD-C has its own
  function automatic byte unsigned start_code(input int count);
    case (count & 3)
      0:       return 8'hE6;
      1:       return 8'h4C;
      2:       return 8'h7F;
      default: return 8'hB3;
    endcase
  endfunction

  function automatic byte unsigned continue_code(input int count);
    case (count & 3)
      0:       return 8'h61;
      1:       return 8'h52;
      2:       return 8'h9E;
      default: return 8'h2A;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Driver of the dropped ports
  // ---------------------------------------------------------------------------

  // Bit 36 marks the first body word of the mPacket that the drop cuts. Bits
  // 35 to 18 go to the second port and bits 17 to 0 to the first.
  logic [36:0] words [$];
  int          marks = 0;

  always @(posedge rx_drop_clk) begin
    logic [36:0] word;
    #(DRIVE_DELAY);
    word = (words.size() != 0) ? words.pop_front() : 37'h0;
    if (word[36]) marks++;
    {second_ctrl, second_data, rx_ctrl, rx_data} = word[35:0];
  end

  task automatic idle_words(input int count);
    repeat (count) words.push_back(37'h0);
  endtask

  // Preamble and SMD bytes, the data and the check word, for both ports.
  // The mark goes on the first word after the SMD.
  function automatic void queue_mpacket(input bytes_t head, input bytes_t data, input logic [31:0] check,
                                        input bytes_t second, input logic [31:0] second_check,
                                        input bit mark);
    bytes_t bytes;
    bytes_t second_bytes;
    bytes        = {head, data};
    second_bytes = {head, second};
    for (int index = 0; index < 4; index++) begin
      bytes.push_back(check[8*index +: 8]);
      second_bytes.push_back(second_check[8*index +: 8]);
    end
    for (int index = 0; index < bytes.size(); index += 2) begin
      words.push_back({mark && index == head.size(), 2'b11, second_bytes[index+1], second_bytes[index],
                       2'b11, bytes[index+1], bytes[index]});
    end
    idle_words(IDLE_WORDS);
  endfunction

  // The later copy of the cut frame gets idle words in front, so both start
  // after the idle gap of the whole frame before them
  function automatic void shift_second(input int first_index);
    logic [36:0] frame_words [$];
    logic [36:0] word;
    int          cycles    = 4 * ((frame_lag < 0) ? -frame_lag : frame_lag);
    int          first_at  = (frame_lag < 0) ? cycles : 0;
    int          second_at = (frame_lag > 0) ? cycles : 0;

    while (words.size() > first_index) frame_words.push_front(words.pop_back());
    for (int index = 0; index < frame_words.size() + cycles; index++) begin
      word = 37'h0;
      if (index >= first_at && index - first_at < frame_words.size()) begin
        word[36]   = frame_words[index - first_at][36];
        word[17:0] = frame_words[index - first_at][17:0];
      end
      if (index >= second_at && index - second_at < frame_words.size()) begin
        word[35:18] = frame_words[index - second_at][35:18];
      end
      words.push_back(word);
    end
  endfunction

  function automatic void note_frame(input int id, input bytes_t frame, input bit cut);
    sent[id]      = frame;
    whole[id]     = !cut;
    optional[id]  = cut && at_last;
    delivered[id] = 1'b0;
    intact[id]    = 1'b0;
  endfunction

  // FIFO words of a frame, the last word included, which holds the bytes
  // after the last whole 8 and may hold none
  function automatic int frame_words(input int length);
    return length / 8 + 1;
  endfunction

  function automatic int nominal_bytes();
    return preemptable ? PREEMPT_BYTES : EXPRESS_BYTES;
  endfunction

  // For +at=last every frame ends 2 bytes past a whole word, so its last
  // word is written 3 receive cycles after the word before. That is before
  // the read side can see the word before, and the lane still reads it after
  // the drop, at any phase of the core clock. With 4 bytes the word before
  // is mostly read already, and with none the lane has mostly stopped.
  localparam int LAST_REMAINDER = 2;

  function automatic int whole_bytes();
    if (!at_last) return nominal_bytes();
    return nominal_bytes() + ((LAST_REMAINDER - nominal_bytes()) % 8 + 8) % 8;
  endfunction

  // Every step starts from write pointer 0 and sends a whole frame before
  // the cut one. For +at=last the cut frame grows by 1 to 8 words to put its
  // last word at the wanted pointer. At least one word is added, so that a
  // frame short of one word still passes the lane's minimum length and is
  // caught at the output.
  function automatic int cut_bytes();
    int extra;
    if (!at_last) return nominal_bytes();
    extra = (end_pointer + 1 - 2 * frame_words(whole_bytes())) % 8;
    extra = (extra <= 0) ? extra + 8 : extra;
    return whole_bytes() + 8 * extra;
  endfunction

  // An express frame is one mPacket. A preemptable frame is a start fragment
  // and a continuation fragment, and the mark of a cut frame goes on the
  // continuation. The second port's copy has the same length and codes.
  function automatic int queue_frame(input bit cut);
    int     id          = next_id++;
    int     first_index = words.size();
    bytes_t frame;
    bytes_t second;
    bytes_t head;

    frame  = make_frame(id, cut ? cut_bytes() : whole_bytes());
    second = make_frame(id + SECOND_IDS, frame.size());
    if (!preemptable) begin
      head = '{8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'hD5};
      queue_mpacket(head, frame, crc32(frame), second, crc32(second), cut);
    end else begin
      head = '{8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, start_code(id)};
      queue_mpacket(head, frame[0:FRAGMENT_BYTES-1], crc32(frame[0:FRAGMENT_BYTES-1]) ^ 32'h0000_FFFF,
                    second[0:FRAGMENT_BYTES-1], crc32(second[0:FRAGMENT_BYTES-1]) ^ 32'h0000_FFFF, 1'b0);
      head = '{8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, continue_code(id), start_code(0)};
      queue_mpacket(head, frame[FRAGMENT_BYTES:$], crc32(frame), second[FRAGMENT_BYTES:$], crc32(second), cut);
    end
    if (cut && lagged) shift_second(first_index);

    note_frame(id, frame, cut);
    if (pair) note_frame(id + SECOND_IDS, second, cut);
    return id;
  endfunction

  task automatic wait_sent();
    wait (words.size() == 0);
    @(posedge rx_drop_clk);
  endtask

  // ---------------------------------------------------------------------------
  // End of the run
  // ---------------------------------------------------------------------------

  localparam int      ERROR_LIMIT = 20;
  localparam realtime STEP_LIMIT  = 20000.0;

  byte unsigned received [$];
  bit           in_frame = 1'b0;
  bit           checking = 1'b0;
  int           last_id [LANES] = '{0, 0};
  int           frames_checked = 0;
  int           unknown_outputs = 0;

  realtime offsets [$];
  int      steps_run   = 0;
  int      step_number = 0;
  realtime step_start  = 0.0;
  realtime step_offset;
  realtime step_drop   = -1.0;

  function automatic string port_names();
    return pair ? $sformatf("ports %0d and %0d", port, second_port) : $sformatf("port %0d", port);
  endfunction

  function automatic int last_delivered();
    int count = 0;
    foreach (optional[id]) begin
      if (optional[id] && delivered[id] && intact[id]) count++;
    end
    return count;
  endfunction

  function automatic void finish_run();
    if (step_drop >= 0.0) begin
      $display("step %3d offset %+7.3f ns drop %11.3f ns  unfinished", step_number, step_offset, step_drop);
    end
    $display("link drop: %s, %s frames, %0d of %0d steps, %0d frames sent, %0d frames checked at the output, %0d unknown outputs, %0d errors%s",
             port_names(), kind, steps_run, offsets.size(), sent.num(), frames_checked, unknown_outputs, errors,
             at_last ? $sformatf(", %0d frames cut at the last word delivered whole", last_delivered()) : "");
    if (errors == 0 && steps_run > 0 && steps_run == offsets.size()) begin
      $display("LINK DROP PASS");
    end else begin
      $display("LINK DROP FAIL: %0d errors in %0d steps", errors, steps_run);
    end
    $finish;
  endfunction

  // An X on the output repeats every cycle, so the run ends at the limit
  function automatic void fail(input string message);
    errors++;
    $error("%s", message);
    if (errors >= ERROR_LIMIT) begin
      $display("error limit of %0d reached", ERROR_LIMIT);
      finish_run();
    end
  endfunction

  function automatic void fail_unknown(input string message);
    unknown_outputs++;
    fail(message);
  endfunction

  // A port that never rejoins would leave the sweep waiting for a write
  initial begin
    forever begin
      #1000.0;
      if ($realtime - step_start > STEP_LIMIT) begin
        fail($sformatf("no step finished within %.0f ns of %.3f ns", STEP_LIMIT, step_start));
        finish_run();
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output frame checks
  // ---------------------------------------------------------------------------

  function automatic void close_frame();
    int id;
    if (received.size() < 12) begin
      fail($sformatf("frame of %0d bytes, too short to name", received.size()));
      return;
    end
    id = {received[10], received[11]};
    frames_checked++;
    if (!sent.exists(id)) begin
      fail($sformatf("frame %0d was never sent", id));
      return;
    end
    if (delivered[id]) begin
      fail($sformatf("frame %0d delivered twice", id));
    end
    if (id <= last_id[lane_of(id)]) begin
      fail($sformatf("frame %0d delivered after frame %0d", id, last_id[lane_of(id)]));
    end
    if (!whole[id] && !optional[id]) begin
      fail($sformatf("frame %0d was cut by its link drop but was delivered", id));
    end
    intact[id] = 1'b1;
    if (received.size() != sent[id].size()) begin
      fail($sformatf("frame %0d delivered with %0d bytes, sent with %0d", id, received.size(), sent[id].size()));
      intact[id] = 1'b0;
    end else begin
      foreach (received[index]) begin
        if (received[index] != sent[id][index]) begin
          fail($sformatf("frame %0d byte %0d is %02h, sent %02h", id, index, received[index], sent[id][index]));
          intact[id] = 1'b0;
          break;
        end
      end
    end
    delivered[id] = 1'b1;
    last_id[lane_of(id)] = (id > last_id[lane_of(id)]) ? id : last_id[lane_of(id)];
  endfunction

  always @(posedge core_clk) begin
    if (checking) begin
      if ($isunknown(lkup_valid) || (lkup_valid && $isunknown({lkup_da, lkup_vid, lkup_port}))) begin
        fail_unknown($sformatf("unknown lookup request: valid %b port %b", lkup_valid, lkup_port));
      end
      if ($isunknown(out_valid)) begin
        fail_unknown("out_valid is unknown");
      end else if (out_valid) begin
        if ($isunknown({out_data, out_bytes, out_sop, out_eop})) begin
          fail_unknown($sformatf("unknown output word: data %h bytes %b sop %b eop %b",
                                 out_data, out_bytes, out_sop, out_eop));
        end else begin
          if (out_sop) begin
            if (in_frame) fail("start of frame inside a frame");
            received.delete();
            in_frame = 1'b1;
          end
          if (!in_frame) begin
            fail("word outside a frame");
          end else if (out_bytes < 1 || out_bytes > 8) begin
            fail($sformatf("word with %0d bytes", out_bytes));
          end else begin
            for (int index = 0; index < 8; index++) begin
              if (index < out_bytes) begin
                received.push_back(out_data[8*index +: 8]);
              end else if (out_data[8*index +: 8] != 8'h00) begin
                fail($sformatf("byte %0d above out_bytes is %02h", index, out_data[8*index +: 8]));
              end
            end
            if (out_eop) begin
              close_frame();
              in_frame = 1'b0;
            end
          end
        end
      end
    end
  end

  always @(posedge mgmt_clk) begin
    if (checking && ($isunknown(reg_ack) || (reg_ack && $isunknown(reg_rdata)))) begin
      fail_unknown($sformatf("unknown register answer: ack %b data %h", reg_ack, reg_rdata));
    end
  end

  // ---------------------------------------------------------------------------
  // Link drop at an offset from a write edge
  // ---------------------------------------------------------------------------

  // A whole frame, then a frame cut by the drop. Body words are written
  // every 4 receive cycles, so once two writes of the marked mPacket are
  // seen 4 cycles apart the next write edge is known. The second port's link
  // falls second_shift after the first's, which the calibration sets so that
  // both write pointers meet their reset in the same steps.
  realtime drop_time;
  realtime drop_edge;
  realtime second_shift = 0.0;
  realtime lane_drop [LANES];
  realtime last_gap = -1.0;
  int         cut_writes [LANES];
  int         drop_word [LANES];
  logic [2:0] drop_pointer [LANES];
  int         lag_word [LANES];
  logic [2:0] end_seen;

  // FIFO words of the frame, counted from 0 over all its fragments
  function automatic int first_body_word();
    return preemptable ? FRAGMENT_BYTES / 8 : 0;
  endfunction

  function automatic int last_body_word();
    return (preemptable ? PREEMPT_BYTES : EXPRESS_BYTES) / 8 - 1;
  endfunction

  // A lagged port must write at the drop edge and 4 cycles before it, both
  // inside the marked mPacket, or its drop is not swept across a write.
  // The last word of a frame is written after the check word, off that
  // 4-cycle pattern.
  function automatic void check_drop_words();
    int planned [LANES];
    planned = '{drop_word[0], drop_word[0] - frame_lag};
    for (int lane = 0; lane < lanes; lane++) begin
      if (planned[lane] < first_body_word() + 1 || planned[lane] > last_body_word()) begin
        fail($sformatf("+frame_lag=%0d puts the drop of port %0d at word %0d of its cut frame, outside words %0d to %0d",
                       frame_lag, lane_port[lane], planned[lane], first_body_word() + 1, last_body_word()));
        finish_run();
      end
    end
    if (drop_word[1] != planned[1]) begin
      fail($sformatf("port %0d dropped at word %0d of its cut frame, word %0d by +frame_lag=%0d",
                     second_port, drop_word[1], planned[1], frame_lag));
    end
  endfunction

  // The last word follows the last whole word by a fixed number of receive
  // cycles, taken from the whole frame. Its length differs from the cut
  // frame's by whole words only, so the gap is the same.
  function automatic void measure_last_gap(input int lead_writes);
    realtime gap;
    int      cycles;
    gap    = write_seen[0] - write_before[0];
    cycles = $rtoi(gap / RX_PERIOD + 0.5);
    if (lead_writes != frame_words(whole_bytes())) begin
      fail($sformatf("whole frame wrote %0d FIFO words, %0d expected", lead_writes, frame_words(whole_bytes())));
    end
    if (cycles < 2 || gap - cycles * RX_PERIOD > 0.001 || cycles * RX_PERIOD - gap > 0.001) begin
      fail($sformatf("last word written %.3f ns after the word before, 2 receive cycles or more expected", gap));
      finish_run();
    end
    if (last_gap >= 0.0 && gap != last_gap) begin
      fail($sformatf("last word written %.3f ns after the word before, %.3f ns at calibration", gap, last_gap));
    end
    last_gap = gap;
  endfunction

  function automatic void check_last_word();
    if (drop_word[0] != frame_words(cut_bytes()) - 1 || end_seen !== 3'(end_pointer)) begin
      fail($sformatf("drop at word %0d of the cut frame with write pointer %b, its last word %0d at pointer %0d planned",
                     drop_word[0], end_seen, frame_words(cut_bytes()) - 1, end_pointer));
    end
  endfunction

  task automatic send_and_drop(input realtime offset, output int whole_id, output int cut_id);
    int      writes_before;
    int      marks_before;
    int      lane;
    realtime last_write = -1.0;
    realtime earliest;
    realtime last_edge [LANES];
    int      lead_writes;

    lead_writes = writes[0];
    whole_id = queue_frame(1'b0);
    wait_sent();
    if (at_last) measure_last_gap(writes[0] - lead_writes);

    marks_before = marks;
    cut_id = queue_frame(1'b1);
    cut_writes = writes;

    // The pointer is read a quarter cycle after the word before the last,
    // once all its bits have settled
    if (at_last) begin
      wait (writes[0] - cut_writes[0] >= frame_words(cut_bytes()) - 1);
      drop_edge = write_seen[0] + last_gap;
      #(RX_PERIOD / 4) end_seen = write_pointer[0];
    end else begin
      wait (marks != marks_before);
      forever begin
        writes_before = writes[0];
        wait (writes[0] != writes_before);
        if (last_write >= 0.0 && write_seen[0] - last_write > 4 * RX_PERIOD - 0.001
                              && write_seen[0] - last_write < 4 * RX_PERIOD + 0.001) break;
        last_write = write_seen[0];
      end
      drop_edge = write_seen[0] + 4 * RX_PERIOD;
    end
    lane_drop = '{drop_edge + offset, drop_edge + offset + second_shift};
    earliest  = (pair && lane_drop[1] < lane_drop[0]) ? lane_drop[1] : lane_drop[0];
    if (earliest <= $realtime) begin
      fail($sformatf("drop at %.3f ns is already past", earliest));
    end
    #(earliest - $realtime);
    drop_time = $realtime;
    for (lane = 0; lane < lanes; lane++) begin
      drop_word[lane]    = writes[lane] - cut_writes[lane] - ((write_seen[lane] > drop_edge - 0.001) ? 1 : 0);
      drop_pointer[lane] = write_pointer[lane];
    end
    if (lagged) check_drop_words();
    if (at_last) check_last_word();

    // A drop late after the edge can come after one port's pointer has
    // taken the write of the drop edge and before the other's, so that
    // write is left out of the comparison
    for (lane = 0; lane < lanes; lane++) begin
      last_edge[lane] = (write_seen[lane] > drop_edge - 0.001) ? write_before[lane] : write_seen[lane];
    end
    if (pair && last_edge[1] != last_edge[0]) begin
      fail($sformatf("port %0d last wrote at the edge of %.3f ns, port %0d at %.3f ns",
                     second_port, last_edge[1], port, last_edge[0]));
    end

    // The links fall in time order. A zero delay is left out, because it
    // would move the fall behind other events of the same time.
    for (int index = 0; index < lanes; index++) begin
      lane = (second_shift < 0.0) ? lanes - 1 - index : index;
      if (lane_drop[lane] - $realtime > 0.0005) #(lane_drop[lane] - $realtime);
      link_up[lane_port[lane]] = 1'b0;
    end
    words.delete();
  endtask

  // The clock runs two more edges, stops for CLOCK_STOP and restarts. The
  // link returns midway between rising edges, clear of the recovery and
  // removal windows of the second reset stage.
  task automatic restart_link();
    repeat (2) @(posedge rx_drop_clk);
    #1.0 rx_running = 1'b0;
    #(CLOCK_STOP);
    rx_running = 1'b1;
    repeat (3) @(posedge rx_drop_clk);
    #(RX_PERIOD / 2) link_up[port] = 1'b1;
    if (pair) link_up[second_port] = 1'b1;
    idle_words(REJOIN_WORDS);
    wait_sent();
  endtask

  // ---------------------------------------------------------------------------
  // Register reads
  // ---------------------------------------------------------------------------

  task automatic read_register(input logic [9:0] address, output logic [31:0] value);
    @(negedge mgmt_clk);
    reg_addr = address;
    reg_req  = 1'b1;
    wait (reg_ack === 1'b1);
    @(negedge mgmt_clk);
    value   = reg_rdata;
    reg_req = 1'b0;
    wait (reg_ack === 1'b0);
    @(negedge mgmt_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Sweep
  // ---------------------------------------------------------------------------

  localparam realtime FINE_STEP   = 0.001;
  localparam realtime FINE_MARGIN = 0.010;

  realtime clock_delay [LANES][POINTER_FLOPS];
  realtime reset_delay [LANES][POINTER_FLOPS];
  realtime flag_clock_delay;
  realtime flag_reset_delay;
  realtime flag_centre;
  realtime centre_low;
  realtime centre_high;
  realtime lane_low [LANES];
  realtime lane_high [LANES];
  bit      fine_indices [int];
  realtime margin = 1.0;
  realtime step   = 0.025;
  int      first_step;
  int      last_step;
  int      fine_steps = 0;

  function automatic string flop_name(input int lane, input int flop);
    return pair ? $sformatf("port %0d %s", lane_port[lane], FLOP_NAMES[flop]) : FLOP_NAMES[flop];
  endfunction

  function automatic string cut_outcome(input int id);
    if (!at_last) return "cut";
    if (!delivered[id]) return "cut at its last word, discarded";
    return intact[id] ? "cut at its last word, delivered whole" : "cut at its last word, DAMAGED";
  endfunction

  function automatic string clock_names();
    return pair ? $sformatf("rx%0d_clk and rx%0d_clk", port, second_port) : $sformatf("rx%0d_clk", port);
  endfunction

  function automatic string lag_words();
    return $sformatf("%0d word%s %s", (frame_lag < 0) ? -frame_lag : frame_lag,
                     (frame_lag == 1 || frame_lag == -1) ? "" : "s", (frame_lag < 0) ? "earlier" : "later");
  endfunction

  // An optional sign and decimal digits only
  function automatic bit parse_lag(input string text, output int value);
    if (text.len() == 0) return 1'b0;
    for (int index = 0; index < text.len(); index++) begin
      if (!(text[index] >= "0" && text[index] <= "9") && !(index == 0 && text.len() > 1 && (text[index] == "-" || text[index] == "+"))) begin
        return 1'b0;
      end
    end
    return $sscanf(text, "%d", value) == 1;
  endfunction

  initial begin
    int          whole_id;
    int          cut_id;
    int          whole_count [LANES];
    int          last_count [LANES];
    logic [31:0] rx_frames [LANES];
    logic [31:0] rx_errors [LANES];
    logic [31:0] rx_drops [LANES];
    logic [31:0] out_frames;
    logic [9:0]  counters;
    int          margin_ps;
    int          step_ps;
    realtime     offset;
    realtime     centre;
    int          clock_first [LANES];
    int          first_index;
    int          last_index;

    if ($value$plusargs("margin_ps=%d", margin_ps)) margin = margin_ps / 1000.0;
    if ($value$plusargs("step_ps=%d", step_ps)) step = step_ps / 1000.0;
    #0;
    if (port < 0 || port > 3 || !(kind inside {"express", "preemptable"})) begin
      fail($sformatf("no such port or frame kind: +port=%0d +kind=%s", port, kind));
      finish_run();
    end
    if (pair && (second_port < 0 || second_port > 3 || second_port == port)) begin
      fail($sformatf("no such second port: +port2=%0d with +port=%0d", second_port, port));
      finish_run();
    end
    if (lagged && (!pair || !parse_lag(lag_text, frame_lag) || frame_lag == 0)) begin
      fail($sformatf("+frame_lag=%s needs a second port and a nonzero whole number of words", lag_text));
      finish_run();
    end
    if (!(drop_at inside {"body", "last"}) || pointer_set != at_last || (at_last && (end_pointer < 0 || end_pointer > 3))) begin
      fail($sformatf("+at=%s%s: +at=last takes +pointer from 0 to 3, and +pointer needs +at=last", drop_at,
                     pointer_set ? $sformatf(" +pointer=%0d", end_pointer) : ""));
      finish_run();
    end
    if (at_last && pair) begin
      fail("+at=last runs on one port, without +port2");
      finish_run();
    end
    $display("link drops on %s, %s frames%s%s", port_names(), kind,
             lagged ? $sformatf(", port %0d frame %s", second_port, lag_words()) : "",
             at_last ? $sformatf(", %0d bytes and %0d bytes cut at the last word", whole_bytes(), cut_bytes()) : "");

    // Reset, then rejoin
    #(RESET_END) chip_rst_n = 1'b1;
    $display("chip reset released at %.3f ns", $realtime);
    repeat (8) @(posedge core_clk);
    checking = 1'b1;
    idle_words(REJOIN_WORDS + 20);
    wait_sent();

    // Calibration: the clock arrival from a normal write, the reset arrival
    // from a drop in the middle of a receive cycle. The shift is still zero,
    // so both links fall at drop_time.
    send_and_drop(-RX_PERIOD / 2, whole_id, cut_id);
    #(drop_edge + RX_PERIOD / 2 - $realtime);
    for (int lane = 0; lane < lanes; lane++) begin
      for (int flop = 0; flop < POINTER_FLOPS; flop++) begin
        clock_delay[lane][flop] = clock_seen[lane][flop] - drop_edge;
        reset_delay[lane][flop] = reset_seen[lane][flop] - drop_time;
      end
    end
    flag_clock_delay = flag_clock_seen - drop_edge;
    flag_reset_delay = flag_reset_seen - drop_time;
    restart_link();

    centre_low  = 1.0e9;
    centre_high = -1.0e9;
    $display("calibration from the drop at %.3f ns:", drop_time);
    $display("  %9s %9s %9s  %s", "clock_ns", "reset_ns", "centre_ns", "flop");
    for (int lane = 0; lane < lanes; lane++) begin
      lane_low[lane]  = 1.0e9;
      lane_high[lane] = -1.0e9;
      for (int flop = 0; flop < POINTER_FLOPS; flop++) begin
        centre = clock_delay[lane][flop] - reset_delay[lane][flop];
        lane_low[lane]  = (centre < lane_low[lane]) ? centre : lane_low[lane];
        lane_high[lane] = (centre > lane_high[lane]) ? centre : lane_high[lane];
        $display("  %9.3f %9.3f %9.3f  %s", clock_delay[lane][flop], reset_delay[lane][flop], centre,
                 flop_name(lane, flop));
        if (clock_delay[lane][flop] <= 0.0 || clock_delay[lane][flop] >= RX_PERIOD || reset_delay[lane][flop] <= 0.0) begin
          fail($sformatf("no plausible arrival at %s", flop_name(lane, flop)));
        end
      end
    end
    if (at_last) begin
      flag_centre = flag_clock_delay - flag_reset_delay;
      $display("  %9.3f %9.3f %9.3f  %s", flag_clock_delay, flag_reset_delay, flag_centre, "fifo_wr");
      if (flag_clock_delay <= 0.0 || flag_clock_delay >= RX_PERIOD || flag_reset_delay <= 0.0) begin
        fail("no plausible arrival at fifo_wr");
      end
    end

    // The window and the fine steps are offsets of the first port's drop, so
    // the second port's centres move by the shift
    if (pair) begin
      second_shift = $rtoi(((lane_low[1] + lane_high[1]) - (lane_low[0] + lane_high[0])) / 2.0 * 1000.0) / 1000.0;
      lane_low[1]  -= second_shift;
      lane_high[1] -= second_shift;
      $display("port %0d link falls %+.3f ns from port %0d link", second_port, second_shift, port);
    end
    if (lagged) begin
      lag_word = drop_word;
      $display("cut frame at the drop: port %0d at word %0d with write pointer %0d, port %0d at word %0d with write pointer %0d",
               port, drop_word[0], drop_pointer[0], second_port, drop_word[1], drop_pointer[1]);
    end
    if (at_last) begin
      $display("cut frame at the drop: port %0d at word %0d, its last, with write pointer %0d, %0d receive cycles after the word before",
               port, drop_word[0], end_seen, $rtoi(last_gap / RX_PERIOD + 0.5));
    end
    for (int lane = 0; lane < lanes; lane++) begin
      centre_low  = (lane_low[lane] < centre_low) ? lane_low[lane] : centre_low;
      centre_high = (lane_high[lane] > centre_high) ? lane_high[lane] : centre_high;
    end
    if (at_last) begin
      centre_low  = (flag_centre < centre_low) ? flag_centre : centre_low;
      centre_high = (flag_centre > centre_high) ? flag_centre : centre_high;
    end
    first_step = $floor((centre_low - margin) / step);
    last_step  = $ceil((centre_high + margin) / step);
    for (int step_index = first_step; step_index <= last_step; step_index++) begin
      offsets.push_back(step_index * step);
    end
    $display("window %.3f to %.3f ns from the %s edge, %0d steps of %0d ps",
             offsets[0], offsets[$], clock_names(), offsets.size(), $rtoi(step * 1000.0 + 0.5));

    // The six flops of a port meet their clock within a few ps of each
    // other, so the coarse steps can jump over the drops that leave the
    // pointer half written. Steps of 1 ps across each port's spread follow,
    // once where the two spreads overlap, and in last-word runs across the
    // write flag's centre as well.
    for (int lane = 0; lane < lanes; lane++) begin
      first_index = $floor((lane_low[lane] - FINE_MARGIN) / FINE_STEP);
      last_index  = $ceil((lane_high[lane] + FINE_MARGIN) / FINE_STEP);
      for (int step_index = first_index; step_index <= last_index; step_index++) begin
        fine_indices[step_index] = 1'b1;
      end
      $display("fine window %.3f to %.3f ns, %0d steps of 1 ps%s", first_index * FINE_STEP, last_index * FINE_STEP,
               last_index - first_index + 1, pair ? $sformatf(" for port %0d", lane_port[lane]) : "");
    end
    if (at_last) begin
      first_index = $floor((flag_centre - FINE_MARGIN) / FINE_STEP);
      last_index  = $ceil((flag_centre + FINE_MARGIN) / FINE_STEP);
      for (int step_index = first_index; step_index <= last_index; step_index++) begin
        fine_indices[step_index] = 1'b1;
      end
      $display("fine window %.3f to %.3f ns, %0d steps of 1 ps for fifo_wr", first_index * FINE_STEP,
               last_index * FINE_STEP, last_index - first_index + 1);
    end
    foreach (fine_indices[step_index]) begin
      offsets.push_back(step_index * FINE_STEP);
      fine_steps++;
    end
    if (pair || at_last) $display("fine window in all: %0d steps of 1 ps", fine_steps);

    foreach (offsets[step_index]) begin
      offset      = offsets[step_index];
      step_number = step_index + 1;
      step_offset = offset;
      send_and_drop(offset, whole_id, cut_id);
      step_drop   = drop_time;
      if (lagged && (drop_word[0] != lag_word[0] || drop_word[1] != lag_word[1])) begin
        fail($sformatf("drops at words %0d and %0d, the calibration's at %0d and %0d",
                       drop_word[0], drop_word[1], lag_word[0], lag_word[1]));
      end
      clock_first = '{0, 0};
      #(drop_edge + RX_PERIOD / 2 - $realtime);
      for (int lane = 0; lane < lanes; lane++) begin
        for (int flop = 0; flop < POINTER_FLOPS; flop++) begin
          if (clock_seen[lane][flop] >= drop_edge && clock_seen[lane][flop] < reset_seen[lane][flop]) begin
            clock_first[lane]++;
          end
        end
      end
      restart_link();
      if (!pair) begin
        $display("step %3d offset %+7.3f ns drop %11.3f ns  clock first at %0d of %0d flops  frame %0d %s  frame %0d %s  errors %0d",
                 step_index + 1, offset, drop_time, clock_first[0], POINTER_FLOPS, whole_id,
                 delivered[whole_id] ? "delivered" : "MISSING", cut_id, cut_outcome(cut_id), errors);
      end else if (lagged) begin
        $display("step %3d offset %+7.3f ns drop %11.3f ns  clock first at %0d and %0d of %0d flops  frames %0d and %0d %s  frames %0d and %0d cut at words %0d and %0d  errors %0d",
                 step_index + 1, offset, drop_time, clock_first[0], clock_first[1], POINTER_FLOPS,
                 whole_id, whole_id + SECOND_IDS,
                 (delivered[whole_id] && delivered[whole_id + SECOND_IDS]) ? "delivered" : "MISSING",
                 cut_id, cut_id + SECOND_IDS, drop_word[0], drop_word[1], errors);
      end else begin
        $display("step %3d offset %+7.3f ns drop %11.3f ns  clock first at %0d and %0d of %0d flops  frames %0d and %0d %s  frames %0d and %0d cut  errors %0d",
                 step_index + 1, offset, drop_time, clock_first[0], clock_first[1], POINTER_FLOPS,
                 whole_id, whole_id + SECOND_IDS,
                 (delivered[whole_id] && delivered[whole_id + SECOND_IDS]) ? "delivered" : "MISSING",
                 cut_id, cut_id + SECOND_IDS, errors);
      end
      steps_run++;
      step_start = $realtime;
      step_drop  = -1.0;
    end

    // Last frame, then every whole frame must be out
    whole_id = queue_frame(1'b0);
    wait_sent();
    repeat (200) @(posedge core_clk);
    whole_count = '{0, 0};
    last_count  = '{0, 0};
    foreach (whole[id]) begin
      if (whole[id]) whole_count[lane_of(id)]++;
      if (optional[id] && delivered[id]) last_count[lane_of(id)]++;
      if (whole[id] && !delivered[id]) fail($sformatf("whole frame %0d was not delivered", id));
    end

    // A replay from the FIFO that the lane drops for its size or count
    // never reaches the output, so the counters are read as well. A frame
    // cut by a drop is open at the drop, at any body word of either port,
    // and a link loss discards an open frame without counting it. A frame
    // cut at its last word and delivered counts as received.
    for (int lane = 0; lane < lanes; lane++) begin
      counters = 10'h010 + 10'(4 * lane_port[lane]);
      read_register(counters, rx_frames[lane]);
      read_register(counters + 10'd1, rx_errors[lane]);
      read_register(counters + 10'd2, rx_drops[lane]);
    end
    read_register(10'h026, out_frames);
    for (int lane = 0; lane < lanes; lane++) begin
      $display("counters: RX_FRAMES(%0d) %0d of %0d, RX_ERRORS(%0d) %0d, RX_DROPS(%0d) %0d, OUT_FRAMES %0d of %0d",
               lane_port[lane], rx_frames[lane], whole_count[lane] + last_count[lane], lane_port[lane], rx_errors[lane],
               lane_port[lane], rx_drops[lane], out_frames, frames_checked);
      if (rx_frames[lane] != whole_count[lane] + last_count[lane]) begin
        fail($sformatf("RX_FRAMES(%0d) is %0d, %0d whole frames were sent%s", lane_port[lane], rx_frames[lane],
                       whole_count[lane],
                       at_last ? $sformatf(" and %0d cut at the last word delivered", last_count[lane]) : ""));
      end
      if (rx_errors[lane] != 0) fail($sformatf("RX_ERRORS(%0d) is %0d", lane_port[lane], rx_errors[lane]));
      if (rx_drops[lane] != 0) fail($sformatf("RX_DROPS(%0d) is %0d", lane_port[lane], rx_drops[lane]));
    end
    if (out_frames != frames_checked) fail($sformatf("OUT_FRAMES is %0d, %0d frames seen", out_frames, frames_checked));

    finish_run();
  end

endmodule
