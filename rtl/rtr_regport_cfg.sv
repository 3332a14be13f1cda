// ==========================================================================
// rtr_regport_cfg.sv : register port, clk_cfg side
// ==========================================================================

module rtr_regport_cfg (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        core_ack,
  input  logic [63:0] core_rdata,
  output logic        req_level,
  output logic        held_write,
  output logic [11:0] held_addr,
  output logic [31:0] held_wdata,
  output logic [31:0] stage_q
);

  localparam logic [11:0] ADDR_STAGE = 12'h808;

  logic ack_sync;
  logic idle;
  logic accept;
  logic complete;
  logic release_ack;
  logic held_store;
  logic held_stage;
  logic stage_update;
  logic clk_held;
  logic clk_stage;
  logic clk_rdata;

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------

  rtr_sync u_ack_sync (
    .clk (clk),
    .d   (core_ack),
    .q   (ack_sync)
  );

  assign idle        = ~req_level & ~cfg_ack;
  assign accept      = idle & cfg_req & ~ack_sync & ~rst;
  assign complete    = req_level & ack_sync;
  assign release_ack = cfg_ack & ~cfg_req;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_level <= 1'b0;
    end else if (accept) begin
      req_level <= 1'b1;
    end else if (complete) begin
      req_level <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack <= 1'b0;
    end else if (complete) begin
      cfg_ack <= 1'b1;
    end else if (release_ack) begin
      cfg_ack <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Held request
  // --------------------------------------------------------------------------

  // Not reset, so that a configuration reset cannot change an access that
  // the core may still be carrying out.
  rtr_clock_gate u_gate_held (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (clk_held)
  );

  always_ff @(posedge clk_held) begin
    held_write <= cfg_write;
    held_addr  <= cfg_addr;
    held_wdata <= cfg_wdata;
  end

  assign held_store = ~held_addr[11];
  assign held_stage = held_addr == ADDR_STAGE;

  // --------------------------------------------------------------------------
  // Staging register
  // --------------------------------------------------------------------------

  assign stage_update = complete & ~rst & (held_store ? ~held_write : held_stage & held_write);

  rtr_clock_gate u_gate_stage (
    .clk         (clk),
    .enable      (stage_update),
    .test_enable (scan_en),
    .gclk        (clk_stage)
  );

  always_ff @(posedge clk_stage) begin
    stage_q <= held_store ? core_rdata[63:32] : held_wdata;
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  rtr_clock_gate u_gate_rdata (
    .clk         (clk),
    .enable      (rst | complete | release_ack),
    .test_enable (scan_en),
    .gclk        (clk_rdata)
  );

  always_ff @(posedge clk_rdata) begin
    if (rst || !complete || held_write) begin
      cfg_rdata <= '0;
    end else if (held_stage) begin
      cfg_rdata <= stage_q;
    end else begin
      cfg_rdata <= core_rdata[31:0];
    end
  end

endmodule
