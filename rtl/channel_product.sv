// First stage of a multiply: partial products reduced to a registered sum and carry.
// The product (or the sum of two products, and an addend) equals sum + carry
// modulo 2^WIDTH, so the next stage needs a single carry-propagate add. Signed
// rows use the inverted-sign form, whose constant corrections are folded into
// one row, so that no row is sign-extended across the full width.
module channel_product #(
  parameter int               A_WIDTH = 16,
  parameter int               B_WIDTH = 16,
  parameter bit               A_SIGNED = 1'b0,
  parameter bit               B_SIGNED = 1'b0,
  parameter int               TERMS = 1,
  parameter logic [TERMS-1:0] NEGATE = '0,
  parameter int               WIDTH = 32
) (
  input  logic                            clock,
  input  logic [TERMS-1:0][A_WIDTH-1:0]   a,
  input  logic [TERMS-1:0][B_WIDTH-1:0]   b,
  input  logic [WIDTH-1:0]                addend,
  output logic [WIDTH-1:0]                sum,
  output logic [WIDTH-1:0]                carry
);

  // Unsigned operands get a zero sign bit, so every term is signed inside.
  localparam int A_BITS = A_SIGNED ? A_WIDTH : A_WIDTH + 1;
  localparam int B_BITS = B_SIGNED ? B_WIDTH : B_WIDTH + 1;
  localparam int TERM_ROWS = B_BITS + 2;
  localparam int ROWS = TERMS * TERM_ROWS + 2;

  function automatic logic [WIDTH-1:0] corrections();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int term = 0; term < TERMS; term++) begin
      for (int row = 0; row < B_BITS; row++) begin
        total = total - (WIDTH'(1) << (A_BITS - 1 + row));
      end
      if (NEGATE[term]) begin
        total = total - (WIDTH'(1) << (B_BITS - 1));
      end
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] CORRECTION = corrections();

  // partial product rows
  logic [ROWS-1:0][WIDTH-1:0] rows;

  assign rows[ROWS-1] = CORRECTION;
  assign rows[ROWS-2] = addend;

  for (genvar term = 0; term < TERMS; term++) begin : g_term
    logic [A_BITS-1:0] multiplicand;
    logic [B_BITS-1:0] multiplier;
    logic              multiplier_sign;

    // -a b is formed as (~a) b + b
    if (A_SIGNED) begin : g_a_signed
      assign multiplicand = NEGATE[term] ? ~a[term] : a[term];
    end else begin : g_a_unsigned
      assign multiplicand = NEGATE[term] ? ~{1'b0, a[term]} : {1'b0, a[term]};
    end

    if (B_SIGNED) begin : g_b_signed
      assign multiplier = b[term];
    end else begin : g_b_unsigned
      assign multiplier = {1'b0, b[term]};
    end

    assign multiplier_sign = multiplier[B_BITS-1];

    for (genvar row = 0; row < B_BITS - 1; row++) begin : g_row
      logic [A_BITS-1:0] bits;

      assign bits = {~(multiplicand[A_BITS-1] & multiplier[row]), multiplicand[A_BITS-2:0] & {(A_BITS - 1){multiplier[row]}}};
      assign rows[term * TERM_ROWS + row] = WIDTH'(bits) << row;
    end

    // The sign row of the multiplier weighs -2^(B_BITS-1): -s a = s (~a) + s.
    logic [A_BITS-1:0] sign_bits;

    assign sign_bits = {~(~multiplicand[A_BITS-1] & multiplier_sign), ~multiplicand[A_BITS-2:0] & {(A_BITS - 1){multiplier_sign}}};
    assign rows[term * TERM_ROWS + B_BITS - 1] = WIDTH'(sign_bits) << (B_BITS - 1);
    assign rows[term * TERM_ROWS + B_BITS] = WIDTH'(multiplier_sign) << (B_BITS - 1);

    if (NEGATE[term]) begin : g_negate
      assign rows[term * TERM_ROWS + B_BITS + 1] = WIDTH'({~multiplier[B_BITS-1], multiplier[B_BITS-2:0]});
    end else begin : g_plain
      assign rows[term * TERM_ROWS + B_BITS + 1] = '0;
    end
  end

  // carry-save reduction, three rows to two per level
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    logic [COUNT-1:0][WIDTH-1:0] level_rows;

    if (level == 0) begin : g_first
      assign level_rows = rows;
    end else begin : g_reduce
      localparam int PREVIOUS = rows_after(level - 1);
      localparam int GROUPS = PREVIOUS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_adder
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;

        assign x = g_level[level-1].level_rows[3*group];
        assign y = g_level[level-1].level_rows[3*group+1];
        assign z = g_level[level-1].level_rows[3*group+2];
        assign level_rows[2*group] = x ^ y ^ z;
        assign level_rows[2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
      end

      for (genvar rest = 0; rest < PREVIOUS % 3; rest++) begin : g_pass
        assign level_rows[2*GROUPS+rest] = g_level[level-1].level_rows[3*GROUPS+rest];
      end
    end
  end

  always_ff @(posedge clock) begin
    sum <= g_level[LEVELS].level_rows[0];
    carry <= g_level[LEVELS].level_rows[1];
  end

endmodule
