// ==========================================================================
// rtr_csa_pkg.sv : partial-product rows and carry-save tree sizes
// ==========================================================================

package rtr_csa_pkg;

  localparam int MAX_WIDTH = 24;
  localparam int MAX_ROWS  = 64;

  // Bits that a row can hold, MAX_WIDTH bits a row
  typedef logic [MAX_ROWS*MAX_WIDTH-1:0] masks_t;

  function automatic logic [MAX_WIDTH-1:0] low_bits(input int width);
    return (MAX_WIDTH'(1) << width) - MAX_WIDTH'(1);
  endfunction

  // ------------------------------------------------------------------------
  // Radix-4 Booth rows
  // ------------------------------------------------------------------------

  // Code of the digit of bits 2k+1, 2k, 2k-1 of a multiplier: negate,
  // double, single
  function automatic logic [2:0] booth_code(input logic [2:0] bits);
    logic single;
    logic double;
    single = bits[1] ^ bits[0];
    double = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    return {bits[2], double, single};
  endfunction

  // Row of one digit times an 8-bit multiplicand, one's complement when the
  // digit is negative and with its sign bit inverted. The negate bit and
  // the constant of the inverted sign bit are added elsewhere.
  function automatic logic [8:0] booth_row(input logic [2:0] code, input logic [7:0] multiplicand);
    logic [8:0] chosen;
    logic [8:0] row;
    chosen = ({9{code[0]}} & {multiplicand[7], multiplicand}) | ({9{code[1]}} & {multiplicand, 1'b0});
    row    = chosen ^ {9{code[2]}};
    return {~row[8], row[7:0]};
  endfunction

  // Each row adds -2^8 at its weight 4^k
  function automatic logic [MAX_WIDTH-1:0] booth_offset(input int products, input int digits, input int width);
    longint total;
    total = 0;
    for (int k = 0; k < digits; k++) begin
      total = total - (longint'(products) << (8 + 2*k));
    end
    return MAX_WIDTH'(total) & low_bits(width);
  endfunction

  // Row k*products+p holds digit k of product p at column 2k, and the negate
  // bit of digit k-1 at column 2k-2, which that row leaves free. The negate
  // bits of the top digit each take a row of their own, but the one of
  // product 0, which joins the offset in the last row.
  function automatic int booth_row_count(input int products, input int digits);
    return digits * products + products;
  endfunction

  function automatic masks_t booth_masks(input int products, input int digits, input int width);
    masks_t               masks;
    logic [MAX_WIDTH-1:0] mask;
    masks = '0;
    for (int r = 0; r < booth_row_count(products, digits); r++) begin
      if (r < digits * products) begin
        mask = MAX_WIDTH'(9'h1ff) << (2 * (r / products));
        if (r >= products) begin
          mask[2*(r/products)-2] = 1'b1;
        end
      end else if (r < booth_row_count(products, digits) - 1) begin
        mask = '0;
        mask[2*digits-2] = 1'b1;
      end else begin
        mask = booth_offset(products, digits, width);
        mask[2*digits-2] = 1'b1;
      end
      masks[MAX_WIDTH*r +: MAX_WIDTH] = mask & low_bits(width);
    end
    return masks;
  endfunction

  // ------------------------------------------------------------------------
  // Tree sizes
  // ------------------------------------------------------------------------

  // Each level takes the rows three at a time and passes the rest on, until
  // no more than the given number of vectors are left.
  function automatic int tree_levels(input int rows, input int vectors);
    int live;
    int levels;
    live   = rows;
    levels = 0;
    for (int k = 0; k < MAX_ROWS; k++) begin
      if (live > vectors) begin
        live = 2 * (live / 3) + live % 3;
        levels++;
      end
    end
    return levels;
  endfunction

  // Bits that each vector at the end of the tree can hold. This follows the
  // grouping of rtr_csa_tree exactly.
  function automatic masks_t tree_masks(input masks_t start, input int rows, input int vectors, input int width);
    masks_t               masks;
    masks_t               next;
    logic [MAX_WIDTH-1:0] first;
    logic [MAX_WIDTH-1:0] second;
    logic [MAX_WIDTH-1:0] third;
    masks = start;
    for (int level = 0; level < tree_levels(rows, vectors); level++) begin
      next = '0;
      for (int g = 0; g < rows / 3; g++) begin
        first  = masks[MAX_WIDTH*(3*g) +: MAX_WIDTH];
        second = masks[MAX_WIDTH*(3*g+1) +: MAX_WIDTH];
        third  = masks[MAX_WIDTH*(3*g+2) +: MAX_WIDTH];
        next[MAX_WIDTH*(2*g) +: MAX_WIDTH]   = first | second | third;
        next[MAX_WIDTH*(2*g+1) +: MAX_WIDTH] = (((first & second) | (first & third) | (second & third)) << 1) & low_bits(width);
      end
      for (int r = 0; r < rows % 3; r++) begin
        next[MAX_WIDTH*(2*(rows/3)+r) +: MAX_WIDTH] = masks[MAX_WIDTH*(3*(rows/3)+r) +: MAX_WIDTH];
      end
      masks = next;
    end
    return masks;
  endfunction

  // ------------------------------------------------------------------------
  // Stored vectors
  // ------------------------------------------------------------------------

  // Only the columns that a vector can reach are stored, packed one vector
  // after the other from column 0 up.
  localparam int MAX_VECTORS = 4;

  typedef logic [8*MAX_VECTORS*MAX_WIDTH-1:0] places_t;

  function automatic int stored_bits(input masks_t masks, input int vectors);
    int bits;
    bits = 0;
    for (int b = 0; b < MAX_WIDTH * vectors; b++) begin
      bits += int'(masks[b]);
    end
    return bits;
  endfunction

  // Place of vector v, column c in the packed word, at entry v*MAX_WIDTH+c
  function automatic places_t stored_places(input masks_t masks, input int vectors);
    places_t places;
    int      next;
    places = '0;
    next   = 0;
    for (int b = 0; b < MAX_WIDTH * vectors; b++) begin
      if (masks[b]) begin
        places[8*b +: 8] = 8'(next);
        next++;
      end
    end
    return places;
  endfunction

  // Columns below the given one are dropped from vector 0. The caller makes
  // sure that they cannot change the result.
  function automatic masks_t drop_low_columns(input masks_t masks, input int column);
    masks_t kept;
    kept = masks;
    for (int c = 0; c < column; c++) begin
      kept[c] = 1'b0;
    end
    return kept;
  endfunction

  function automatic int lowest_column(input masks_t masks, input int first, input int vectors);
    int low;
    low = MAX_WIDTH;
    for (int v = vectors - 1; v >= first; v--) begin
      for (int c = MAX_WIDTH - 1; c >= 0; c--) begin
        if (masks[MAX_WIDTH*v+c] && c < low) begin
          low = c;
        end
      end
    end
    return low;
  endfunction

endpackage
