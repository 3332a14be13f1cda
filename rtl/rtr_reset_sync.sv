// ==========================================================================
// rtr_reset_sync.sv : reset synchronizer with synchronous assertion
// ==========================================================================

module rtr_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  logic [1:0] release_q;
  logic [1:0] align_q;

  // asynchronous assertion, release on the clock
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      release_q <= 2'b00;
    end else begin
      release_q <= {release_q[0], 1'b1};
    end
  end

  // Two more flops make the assertion synchronous as well, so that no
  // synchronous reset or gate enable sees an edge between clock edges.
  always_ff @(posedge clk) begin
    align_q <= {align_q[0], ~release_q[1]};
  end

  assign rst = align_q[1];

endmodule
