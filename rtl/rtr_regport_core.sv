// ==========================================================================
// rtr_regport_core.sv : register port, clk_core side and CSRs
// ==========================================================================

module rtr_regport_core (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        req_level,
  input  logic        held_write,
  input  logic [11:0] held_addr,
  input  logic [31:0] held_wdata,
  input  logic [31:0] stage_q,
  output logic        core_ack,
  output logic [63:0] core_rdata,
  input  logic        sel_q,
  output logic        access_wait,
  output logic        store_wait,
  input  logic        store_full,
  output logic        fw_access,
  output logic        fw_write,
  output logic [2:0]  fw_index,
  output logic [7:0]  fw_word,
  output logic [63:0] fw_wdata,
  input  logic [63:0] fw_rdata,
  input  logic        rg,
  input  logic        held_single,
  input  logic        lock,
  input  logic        overrun,
  input  logic        lock_lost,
  input  logic [7:0]  lock_loss_count,
  input  logic        unlocked_read,
  input  logic [1:0]  nco_w,
  input  logic [19:0] nco_phi,
  input  logic        nco_one,
  input  logic [23:0] integ,
  input  logic [17:0] skew_a,
  input  logic [17:0] skew_b,
  output logic [3:0]  kp,
  output logic [3:0]  ki,
  output logic [3:0]  ks,
  output logic [3:0]  lock_w,
  output logic [15:0] thr_on,
  output logic [15:0] thr_off,
  output logic        overrun_clear,
  output logic        lock_lost_clear,
  output logic        lock_loss_clear,
  output logic        unlocked_read_clear,
  output logic        skew_hold
);

  localparam logic [11:0] ADDR_LOOP_CTRL = 12'h800;
  localparam logic [11:0] ADDR_LOCK_CTRL = 12'h801;
  localparam logic [11:0] ADDR_LOCK_THR  = 12'h802;
  localparam logic [11:0] ADDR_STATUS    = 12'h803;
  localparam logic [11:0] ADDR_FREQ      = 12'h804;
  localparam logic [11:0] ADDR_SKEW_A    = 12'h805;
  localparam logic [11:0] ADDR_SKEW_B    = 12'h806;
  localparam logic [11:0] ADDR_PHASE     = 12'h807;
  localparam logic [11:0] ADDR_LOCK_LOSS = 12'h809;

  logic        req_sync;
  logic        busy_q;
  logic        execute;
  logic        store_read;
  logic        read_done;
  logic        done;
  logic        reg_read;
  logic        reg_write;
  logic [31:0] reg_rdata;
  logic        write_loop_ctrl;
  logic        write_lock_ctrl;
  logic        write_lock_thr;
  logic        write_status;
  logic        clk_rdata;
  logic        clk_loop_ctrl;
  logic        clk_lock_thr;

  // --------------------------------------------------------------------------
  // Access control
  // --------------------------------------------------------------------------

  rtr_sync u_req_sync (
    .clk (clk),
    .d   (req_level),
    .q   (req_sync)
  );

  // The held address, direction and data come from clk_cfg. They are read
  // only while req_sync is high, and clk_cfg changes them only once the
  // acknowledge has returned low, so they are stable whenever they are used.
  // A store write also waits while the store is full (store_full): with four
  // 256x128 SRAMs, until the write buffer entry of its SRAM is written back.
  assign access_wait = req_sync & ~core_ack;
  assign store_wait  = access_wait & ~held_addr[11];
  assign execute     = access_wait & ~busy_q & ~rst & ~sel_q & ~(store_wait & store_full);
  assign store_read  = execute & ~held_addr[11] & ~held_write;
  assign read_done   = busy_q & ~rst;
  assign done        = (execute & ~store_read) | read_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= store_read;
    end
  end

  // The acknowledge has no reset. It returns low during a core reset once
  // the request has fallen, and an access completed just before the reset
  // is still acknowledged.
  always_ff @(posedge clk) begin
    if (!req_sync) begin
      core_ack <= 1'b0;
    end else if (done) begin
      core_ack <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Store access
  // --------------------------------------------------------------------------

  assign fw_access = execute & ~held_addr[11];
  assign fw_write  = held_write;
  assign fw_index  = held_addr[10:8];
  assign fw_word   = held_addr[7:0];
  assign fw_wdata  = {stage_q, held_wdata};

  // --------------------------------------------------------------------------
  // Register read
  // --------------------------------------------------------------------------

  assign reg_read  = execute & held_addr[11] & ~held_write;
  assign reg_write = execute & held_addr[11] & held_write;

  always_comb begin
    case (held_addr)
      ADDR_LOOP_CTRL : reg_rdata = {19'd0, skew_hold, ks, ki, kp};
      ADDR_LOCK_CTRL : reg_rdata = {28'd0, lock_w};
      ADDR_LOCK_THR  : reg_rdata = {thr_off, thr_on};
      ADDR_STATUS    : reg_rdata = {24'd0, unlocked_read, lock_lost, rg, held_single, nco_w, overrun, lock};
      ADDR_FREQ      : reg_rdata = {{8{integ[23]}}, integ};
      ADDR_SKEW_A    : reg_rdata = {{14{skew_a[17]}}, skew_a};
      ADDR_SKEW_B    : reg_rdata = {{14{skew_b[17]}}, skew_b};
      ADDR_PHASE     : reg_rdata = {9'd0, nco_one, nco_w, nco_phi};
      ADDR_LOCK_LOSS : reg_rdata = {24'd0, lock_loss_count};
      default        : reg_rdata = '0;
    endcase
  end

  rtr_clock_gate u_gate_rdata (
    .clk         (clk),
    .enable      (reg_read | read_done),
    .test_enable (scan_en),
    .gclk        (clk_rdata)
  );

  always_ff @(posedge clk_rdata) begin
    if (read_done) begin
      core_rdata <= fw_rdata;
    end else begin
      core_rdata <= {32'd0, reg_rdata};
    end
  end

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------

  // Write decode of each writable register word (LOCK_LOSS's is its clear,
  // below). The derivative's synthesis keeps these nets, so that a
  // metal-only change finds each word's write strobe in the layout and
  // builds no decode from spare gates.
  assign write_loop_ctrl = reg_write & (held_addr == ADDR_LOOP_CTRL);
  assign write_lock_ctrl = reg_write & (held_addr == ADDR_LOCK_CTRL);
  assign write_lock_thr  = reg_write & (held_addr == ADDR_LOCK_THR);
  assign write_status    = reg_write & (held_addr == ADDR_STATUS);

  rtr_clock_gate u_gate_loop_ctrl (
    .clk         (clk),
    .enable      (write_loop_ctrl | rst),
    .test_enable (scan_en),
    .gclk        (clk_loop_ctrl)
  );

  always_ff @(posedge clk_loop_ctrl) begin
    if (rst) begin
      kp        <= 4'd1;
      ki        <= 4'd3;
      ks        <= 4'd3;
      skew_hold <= 1'b0;
    end else begin
      kp        <= held_wdata[3:0];
      ki        <= held_wdata[7:4];
      ks        <= held_wdata[11:8];
      skew_hold <= held_wdata[12];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lock_w <= 4'd6;
    end else if (write_lock_ctrl) begin
      lock_w <= held_wdata[3:0];
    end
  end

  rtr_clock_gate u_gate_lock_thr (
    .clk         (clk),
    .enable      (write_lock_thr | rst),
    .test_enable (scan_en),
    .gclk        (clk_lock_thr)
  );

  always_ff @(posedge clk_lock_thr) begin
    if (rst) begin
      thr_on  <= 16'h0180;
      thr_off <= 16'h0300;
    end else begin
      thr_on  <= held_wdata[15:0];
      thr_off <= held_wdata[31:16];
    end
  end

  // --------------------------------------------------------------------------
  // Status clear
  // --------------------------------------------------------------------------

  assign overrun_clear   = write_status & held_wdata[1];
  assign lock_lost_clear = reg_write & (held_addr == ADDR_STATUS) & held_wdata[6];
  assign lock_loss_clear = reg_write & (held_addr == ADDR_LOCK_LOSS);
  assign unlocked_read_clear = reg_write & (held_addr == ADDR_STATUS) & held_wdata[7];

endmodule
