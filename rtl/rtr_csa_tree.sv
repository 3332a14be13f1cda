// ==========================================================================
// rtr_csa_tree.sv : carry-save reduction of rows to a few vectors
// ==========================================================================

module rtr_csa_tree #(
  parameter int WIDTH   = 20,
  parameter int ROWS    = 60,
  parameter int VECTORS = 2
) (
  input  logic [WIDTH-1:0] rows [0:ROWS-1],
  output logic [WIDTH-1:0] vectors [0:VECTORS-1]
);

  localparam int LEVELS = rtr_csa_pkg::tree_levels(ROWS, VECTORS);
  localparam int GROUPS = ROWS / 3;
  localparam int LEFT   = ROWS % 3;

  logic [WIDTH-1:0] level_rows [0:LEVELS][0:ROWS-1];

  // Rows 3g to 3g+2 of a level become rows 2g and 2g+1 of the next, and the
  // rows left over follow them. Rows past the live ones are zero, so every
  // level has the same shape and the zeros fall away in synthesis. Carries
  // out of the top column are dropped, so the tree adds modulo 2^WIDTH.
  always_comb begin
    level_rows[0] = rows;

    for (int level = 0; level < LEVELS; level++) begin
      for (int r = 0; r < ROWS; r++) begin
        level_rows[level+1][r] = '0;
      end

      for (int g = 0; g < GROUPS; g++) begin
        level_rows[level+1][2*g]   = level_rows[level][3*g] ^ level_rows[level][3*g+1] ^ level_rows[level][3*g+2];
        level_rows[level+1][2*g+1] = ((level_rows[level][3*g] & level_rows[level][3*g+1])
                                    | (level_rows[level][3*g] & level_rows[level][3*g+2])
                                    | (level_rows[level][3*g+1] & level_rows[level][3*g+2])) << 1;
      end

      for (int r = 0; r < LEFT; r++) begin
        level_rows[level+1][2*GROUPS+r] = level_rows[level][3*GROUPS+r];
      end
    end
  end

  always_comb begin
    for (int v = 0; v < VECTORS; v++) begin
      vectors[v] = level_rows[LEVELS][v];
    end
  end

endmodule
