// ==========================================================================
// rtr_store.sv : tap and prior store on four 256x128 SRAMs
// ==========================================================================

module rtr_store (
  input  logic        clk,
  input  logic        clk_store,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        fmt_select,
  input  logic [3:0]  fmt_head,
  input  logic [4:0]  fmt_zone,
  input  logic        rg,
  input  logic        held_single,
  input  logic        single_q,
  input  logic        store_wait,
  input  logic        fw_access,
  input  logic        fw_write,
  input  logic [2:0]  fw_index,
  input  logic [7:0]  fw_word,
  input  logic [63:0] fw_wdata,
  output logic [63:0] fw_rdata,
  output logic        sel_q,
  output logic        load_next,
  output logic        load,
  output logic        load_single,
  output logic [95:0] tap_word_a,
  output logic [95:0] tap_word_b,
  output logic [11:0] freq_a,
  output logic [11:0] freq_b,
  output logic [7:0]  skew_a_prior,
  output logic [7:0]  skew_b_prior,
  output logic [5:0]  afe_a_gain,
  output logic [5:0]  afe_a_offset,
  output logic [5:0]  afe_b_gain,
  output logic [5:0]  afe_b_offset,
  output logic        store_drain,
  output logic        store_full
);

  localparam int XA = 0;
  localparam int YA = 1;
  localparam int XB = 2;
  localparam int YB = 3;

  logic [8:0]   set_q;
  logic         set_read;
  logic         load_q;
  logic         bank_q;
  logic         half_q;
  logic         rst_q;
  logic         drain_end;
  logic [1:0]   fw_macro;
  logic         fw_high;
  logic [3:0]   store_access;
  logic [3:0]   store_write;
  logic [3:0]   store_read;
  logic [3:0]   macro_free;
  logic [3:0]   back_read;
  logic [3:0]   back_read_q;
  logic [3:0]   back_write;
  logic [3:0]   fill;
  logic [3:0]   entry_valid;
  logic [3:0]   entry_full;
  logic [3:0][1:0]  entry_half;
  logic [3:0][7:0]  entry_word;
  wire  [63:0]      entry_data [4][2];
  logic [1:0]       write_half [4];
  logic [1:0]       data_enable [4];
  logic [3:0][1:0]  forward_q;
  logic [7:0]   set_word [4];
  logic [3:0]   sram_ce;
  logic [3:0]   sram_we;
  logic [7:0]   sram_addr [4];
  logic [127:0] sram_wd [4];
  logic [127:0] sram_rd [4];
  logic [3:0][127:0] word_out;
  logic [31:0]  taps_high_a;
  logic [31:0]  taps_high_b;
  logic [31:0]  prior_a;
  logic [31:0]  prior_b;
  logic         clk_afe;
  logic         clk_buffer;

  // --------------------------------------------------------------------------
  // Formatter registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      sel_q <= 1'b0;
    end else begin
      sel_q <= fmt_select;
    end
    set_q <= {fmt_head, fmt_zone};
  end

  // A select captured at the edge that starts a reset is dropped here.
  assign set_read  = sel_q & ~rst;
  assign load_next = set_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_q <= 1'b0;
    end else begin
      load_q <= set_read;
    end
    bank_q      <= set_q[8];
    half_q      <= set_q[0];
    load_single <= rg ? held_single : single_q;
  end

  assign load = load_q & ~rst;

  // --------------------------------------------------------------------------
  // Firmware words by macro and half
  // --------------------------------------------------------------------------

  always_comb begin
    case (fw_index)
      3'd0    : {fw_macro, fw_high} = {2'(XA), 1'b0};
      3'd1    : {fw_macro, fw_high} = {2'(XA), 1'b1};
      3'd2    : {fw_macro, fw_high} = {2'(YA), 1'b0};
      3'd3    : {fw_macro, fw_high} = {2'(XB), 1'b0};
      3'd4    : {fw_macro, fw_high} = {2'(XB), 1'b1};
      3'd5    : {fw_macro, fw_high} = {2'(YB), 1'b0};
      3'd6    : {fw_macro, fw_high} = {2'(YA), 1'b1};
      default : {fw_macro, fw_high} = {2'(YB), 1'b1};
    endcase
  end

  assign set_word[XA] = set_q[7:0];
  assign set_word[YA] = set_q[8:1];
  assign set_word[XB] = set_q[7:0];
  assign set_word[YB] = set_q[8:1];

  // --------------------------------------------------------------------------
  // Write buffer control
  // --------------------------------------------------------------------------

  // The first two cycles of a core reset write every entry back, and the
  // edge that ends the second clears the buffer.
  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  assign drain_end = rst & rst_q;

  // A store write to an SRAM whose entry holds another word waits. A write
  // to the entry's own word merges into it.
  assign store_full  = fw_write & entry_valid[fw_macro] & (entry_word[fw_macro] != fw_word);
  assign store_drain = (|entry_valid) | rst;

  // The write buffer's control and forwarding registers take a gate of their
  // own, with the enable of the store root gate (its terms formed again here:
  // sel_q, store_wait and store_drain). The root gate's output then clocks
  // the SRAMs alone, so the tree can clock the SRAMs ahead of the registers
  // and these registers with the rest.
  rtr_clock_gate u_gate_buffer (
    .clk         (clk),
    .enable      (sel_q | store_wait | store_drain),
    .test_enable (scan_en),
    .gclk        (clk_buffer)
  );

  // The write-back reads and writes an SRAM only in cycles that neither a
  // set load nor a store access of that SRAM uses. A store write therefore
  // defers the write-back's write, so the write takes the merged entry.
  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      store_access[macro] = fw_access & (fw_macro == 2'(macro));
      store_write[macro]  = store_access[macro] & fw_write;
      store_read[macro]   = store_access[macro] & ~fw_write;
      macro_free[macro]   = ~set_read & ~store_access[macro];
      entry_full[macro]   = &entry_half[macro];
      back_read[macro]    = entry_valid[macro] & ~entry_full[macro] & ~back_read_q[macro] & macro_free[macro];
      back_write[macro]   = entry_valid[macro] & (entry_full[macro] | back_read_q[macro]) & macro_free[macro];
      fill[macro]         = back_read_q[macro] & ~back_write[macro];
      write_half[macro]   = store_write[macro] ? (fw_high ? 2'b10 : 2'b01) : 2'b00;
      data_enable[macro]  = write_half[macro] | ({2{fill[macro]}} & ~entry_half[macro]) | {2{drain_end}};
    end
  end

  always_ff @(posedge clk_buffer) begin
    for (int macro = 0; macro < 4; macro++) begin
      if (drain_end) begin
        entry_valid[macro] <= 1'b0;
        entry_half[macro]  <= 2'b00;
        entry_word[macro]  <= 8'd0;
        back_read_q[macro] <= 1'b0;
      end else begin
        entry_valid[macro] <= (entry_valid[macro] & ~back_write[macro]) | store_write[macro];
        back_read_q[macro] <= back_read[macro];
        if (back_write[macro]) begin
          entry_half[macro] <= 2'b00;
        end else if (fill[macro]) begin
          entry_half[macro] <= 2'b11;
        end else begin
          entry_half[macro] <= entry_half[macro] | write_half[macro];
        end
        if (store_write[macro]) begin
          entry_word[macro] <= fw_word;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write buffer data
  // --------------------------------------------------------------------------

  // A fill takes the half that the write-back's read returned, when a set
  // load or a store write held the write-back's write off. Each half has a
  // register of its own, so that the halves read as plain registers.
  for (genvar macro = 0; macro < 4; macro++) begin : g_entry
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic        clk_data;
      logic [63:0] data_q;

      rtr_clock_gate u_gate_data (
        .clk         (clk),
        .enable      (data_enable[macro][half]),
        .test_enable (scan_en),
        .gclk        (clk_data)
      );

      always_ff @(posedge clk_data) begin
        if (drain_end) begin
          data_q <= '0;
        end else if (write_half[macro][half]) begin
          data_q <= fw_wdata;
        end else begin
          data_q <= sram_rd[macro][64*half +: 64];
        end
      end

      assign entry_data[macro][half] = data_q;
    end
  end

  // --------------------------------------------------------------------------
  // SRAM ports
  // --------------------------------------------------------------------------

  // The firmware access is never issued while sel_q is high, so a set load
  // and a store access never share a cycle.
  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      sram_ce[macro] = set_read | store_read[macro] | back_read[macro] | back_write[macro];
      sram_we[macro] = back_write[macro];
      if (set_read) begin
        sram_addr[macro] = set_word[macro];
      end else if (store_read[macro]) begin
        sram_addr[macro] = fw_word;
      end else begin
        sram_addr[macro] = entry_word[macro];
      end
      sram_wd[macro][63:0]   = entry_half[macro][0] ? entry_data[macro][0] : sram_rd[macro][63:0];
      sram_wd[macro][127:64] = entry_half[macro][1] ? entry_data[macro][1] : sram_rd[macro][127:64];
    end
  end

  // --------------------------------------------------------------------------
  // Reader A macros
  // --------------------------------------------------------------------------

  rtr_sram128 u_sram_xa (
    .clk     (clk_store),
    .ce_in   (sram_ce[XA]),
    .we_in   (sram_we[XA]),
    .addr_in (sram_addr[XA]),
    .wd_in   (sram_wd[XA]),
    .rd_out  (sram_rd[XA])
  );

  rtr_sram128 u_sram_ya (
    .clk     (clk_store),
    .ce_in   (sram_ce[YA]),
    .we_in   (sram_we[YA]),
    .addr_in (sram_addr[YA]),
    .wd_in   (sram_wd[YA]),
    .rd_out  (sram_rd[YA])
  );

  // --------------------------------------------------------------------------
  // Reader B macros
  // --------------------------------------------------------------------------

  rtr_sram128 u_sram_xb (
    .clk     (clk_store),
    .ce_in   (sram_ce[XB]),
    .we_in   (sram_we[XB]),
    .addr_in (sram_addr[XB]),
    .wd_in   (sram_wd[XB]),
    .rd_out  (sram_rd[XB])
  );

  rtr_sram128 u_sram_yb (
    .clk     (clk_store),
    .ce_in   (sram_ce[YB]),
    .we_in   (sram_we[YB]),
    .addr_in (sram_addr[YB]),
    .wd_in   (sram_wd[YB]),
    .rd_out  (sram_rd[YB])
  );

  // --------------------------------------------------------------------------
  // Read data with forwarding
  // --------------------------------------------------------------------------

  // A set load or store read of a word that the buffer holds takes the
  // buffered halves. The entry cannot change between the read and its data
  // cycle in a half that is forwarded.
  always_ff @(posedge clk_buffer) begin
    for (int macro = 0; macro < 4; macro++) begin
      if ((set_read | store_read[macro]) & entry_valid[macro] & (entry_word[macro] == sram_addr[macro])) begin
        forward_q[macro] <= entry_half[macro];
      end else begin
        forward_q[macro] <= 2'b00;
      end
    end
  end

  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      word_out[macro][63:0]   = forward_q[macro][0] ? entry_data[macro][0] : sram_rd[macro][63:0];
      word_out[macro][127:64] = forward_q[macro][1] ? entry_data[macro][1] : sram_rd[macro][127:64];
    end
  end

  // rd_out is only defined in the cycle after a read with ce_in high, so
  // these words are used only with load (set load) or in the second cycle
  // of a firmware read.
  assign taps_high_a = half_q ? word_out[YA][63:32]  : word_out[YA][31:0];
  assign taps_high_b = half_q ? word_out[YB][63:32]  : word_out[YB][31:0];
  assign prior_a     = half_q ? word_out[YA][127:96] : word_out[YA][95:64];
  assign prior_b     = half_q ? word_out[YB][127:96] : word_out[YB][95:64];

  assign tap_word_a = {taps_high_a, bank_q ? word_out[XA][127:64] : word_out[XA][63:0]};
  assign tap_word_b = {taps_high_b, bank_q ? word_out[XB][127:64] : word_out[XB][63:0]};

  assign freq_a       = prior_a[31:20];
  assign freq_b       = prior_b[31:20];
  assign skew_a_prior = prior_a[19:12];
  assign skew_b_prior = prior_b[19:12];

  assign fw_rdata = fw_high ? word_out[fw_macro][127:64] : word_out[fw_macro][63:0];

  // --------------------------------------------------------------------------
  // Front-end outputs
  // --------------------------------------------------------------------------

  rtr_clock_gate u_gate_afe (
    .clk         (clk),
    .enable      (load_q | rst),
    .test_enable (scan_en),
    .gclk        (clk_afe)
  );

  always_ff @(posedge clk_afe) begin
    if (rst) begin
      afe_a_gain   <= '0;
      afe_a_offset <= '0;
      afe_b_gain   <= '0;
      afe_b_offset <= '0;
    end else begin
      afe_a_gain   <= prior_a[5:0];
      afe_a_offset <= prior_a[11:6];
      afe_b_gain   <= prior_b[5:0];
      afe_b_offset <= prior_b[11:6];
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // A valid entry whose SRAM is free takes its read or its write in that
  // cycle. Both fail if the write buffer clock stays off while the entry waits.
  for (genvar macro = 0; macro < 4; macro++) begin : g_check
    assert property (@(posedge clk) disable iff (drain_end)
      entry_valid[macro] && macro_free[macro] && !entry_full[macro] && !back_read_q[macro] |=> back_read_q[macro])
      else $error("store: entry %0d read not taken", macro);

    assert property (@(posedge clk) disable iff (drain_end)
      entry_valid[macro] && macro_free[macro] && (entry_full[macro] || back_read_q[macro]) |=> !entry_valid[macro])
      else $error("store: entry %0d write not taken", macro);

    for (genvar half = 0; half < 2; half++) begin : g_half_check
      assert property (@(posedge clk) !data_enable[macro][half] |=> $stable(entry_data[macro][half]))
        else $error("store: entry %0d half %0d changed with its gate closed", macro, half);
    end
  end

endmodule
