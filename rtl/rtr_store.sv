// ==========================================================================
// rtr_store.sv : tap and prior store with set load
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
  // The store access wait enables the write buffer's clock in the
  // four-SRAM store; this store has no write buffer and leaves it unread.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        store_wait,
  /* verilator lint_on UNUSEDSIGNAL */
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

  localparam int T0 = 0;
  localparam int T1 = 1;
  localparam int T2 = 2;
  localparam int T3 = 3;
  localparam int T4 = 4;
  localparam int T5 = 5;
  localparam int P0 = 6;
  localparam int P1 = 7;

  logic [8:0]  set_q;
  logic        set_read;
  logic        load_q;
  logic        bank_q;
  logic        half_q;
  logic [7:0]  sram_ce;
  logic [7:0]  sram_we;
  logic [7:0]  sram_addr [8];
  logic [63:0] sram_rd [8];
  logic [31:0] taps_high_a;
  logic [31:0] taps_high_b;
  logic [31:0] prior_a;
  logic [31:0] prior_b;
  logic        clk_afe;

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
  // SRAM ports
  // --------------------------------------------------------------------------

  // The firmware access is never issued while sel_q is high, so the two
  // users of a port are exclusive.
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      sram_ce[index]   = set_read | (fw_access & (fw_index == 3'(index)));
      sram_we[index]   = fw_access & fw_write & (fw_index == 3'(index));
      sram_addr[index] = fw_word;
    end
    if (set_read) begin
      sram_addr[T0] = set_q[7:0];
      sram_addr[T1] = set_q[7:0];
      sram_addr[T2] = set_q[8:1];
      sram_addr[T3] = set_q[7:0];
      sram_addr[T4] = set_q[7:0];
      sram_addr[T5] = set_q[8:1];
      sram_addr[P0] = set_q[8:1];
      sram_addr[P1] = set_q[8:1];
    end
  end

  // --------------------------------------------------------------------------
  // Reader A block
  // --------------------------------------------------------------------------

  rtr_sram u_sram_t0 (
    .clk     (clk_store),
    .ce_in   (sram_ce[T0]),
    .we_in   (sram_we[T0]),
    .addr_in (sram_addr[T0]),
    .wd_in   (fw_wdata),
    .rd_out  (sram_rd[T0])
  );

  rtr_sram u_sram_t1 (
    .clk     (clk_store),
    .ce_in   (sram_ce[T1]),
    .we_in   (sram_we[T1]),
    .addr_in (sram_addr[T1]),
    .wd_in   (fw_wdata),
    .rd_out  (sram_rd[T1])
  );

  rtr_sram u_sram_t2 (
    .clk     (clk_store),
    .ce_in   (sram_ce[T2]),
    .we_in   (sram_we[T2]),
    .addr_in (sram_addr[T2]),
    .wd_in   (fw_wdata),
    .rd_out  (sram_rd[T2])
  );

  rtr_sram u_sram_p0 (
    .clk     (clk_store),
    .ce_in   (sram_ce[P0]),
    .we_in   (sram_we[P0]),
    .addr_in (sram_addr[P0]),
    .wd_in   (fw_wdata),
    .rd_out  (sram_rd[P0])
  );

  // --------------------------------------------------------------------------
  // Reader B block
  // --------------------------------------------------------------------------

  rtr_sram u_sram_t3 (
    .clk     (clk_store),
    .ce_in   (sram_ce[T3]),
    .we_in   (sram_we[T3]),
    .addr_in (sram_addr[T3]),
    .wd_in   (fw_wdata),
    .rd_out  (sram_rd[T3])
  );

  rtr_sram u_sram_t4 (
    .clk     (clk_store),
    .ce_in   (sram_ce[T4]),
    .we_in   (sram_we[T4]),
    .addr_in (sram_addr[T4]),
    .wd_in   (fw_wdata),
    .rd_out  (sram_rd[T4])
  );

  rtr_sram u_sram_t5 (
    .clk     (clk_store),
    .ce_in   (sram_ce[T5]),
    .we_in   (sram_we[T5]),
    .addr_in (sram_addr[T5]),
    .wd_in   (fw_wdata),
    .rd_out  (sram_rd[T5])
  );

  rtr_sram u_sram_p1 (
    .clk     (clk_store),
    .ce_in   (sram_ce[P1]),
    .we_in   (sram_we[P1]),
    .addr_in (sram_addr[P1]),
    .wd_in   (fw_wdata),
    .rd_out  (sram_rd[P1])
  );

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  // rd_out is only defined in the cycle after a read with ce_in high, so
  // these words are used only with load (set load) or in the second cycle
  // of a firmware read.
  assign taps_high_a = half_q ? sram_rd[T2][63:32] : sram_rd[T2][31:0];
  assign taps_high_b = half_q ? sram_rd[T5][63:32] : sram_rd[T5][31:0];
  assign prior_a     = half_q ? sram_rd[P0][63:32] : sram_rd[P0][31:0];
  assign prior_b     = half_q ? sram_rd[P1][63:32] : sram_rd[P1][31:0];

  assign tap_word_a = {taps_high_a, bank_q ? sram_rd[T1] : sram_rd[T0]};
  assign tap_word_b = {taps_high_b, bank_q ? sram_rd[T4] : sram_rd[T3]};

  assign freq_a       = prior_a[31:20];
  assign freq_b       = prior_b[31:20];
  assign skew_a_prior = prior_a[19:12];
  assign skew_b_prior = prior_b[19:12];

  assign fw_rdata = sram_rd[fw_index];

  // Writes go straight into the SRAMs, so nothing waits to be written back.
  assign store_drain = 1'b0;
  assign store_full  = 1'b0;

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

endmodule
