// First stage of a multiply: partial products reduced to a registered sum and carry.
// The product (or the sum of two products, and an addend) equals sum + carry
// modulo 2^WIDTH, so the next stage needs a single carry-propagate add. b is
// recoded in radix-4 digits, and the rows use the inverted-sign form, whose
// constant corrections are folded into one row, so that no row is
// sign-extended across the full width.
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
  localparam int DIGITS = (B_BITS + 1) / 2;
  localparam int TERM_ROWS = DIGITS + 2;
  localparam int ROWS = TERMS * TERM_ROWS + 2;

  function automatic logic [WIDTH-1:0] corrections();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int term = 0; term < TERMS; term++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        total = total - (WIDTH'(1) << (A_BITS + 2 * digit));
      end
      if (NEGATE[term]) begin
        total = total - (WIDTH'(1) << (B_BITS - 1));
      end
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] CORRECTION = corrections();

  // partial product rows, one per radix-4 digit of b
  logic [ROWS-1:0][WIDTH-1:0] rows;

  assign rows[ROWS-1] = CORRECTION;
  assign rows[ROWS-2] = addend;

  for (genvar term = 0; term < TERMS; term++) begin : g_term
    logic [A_BITS:0]        multiplicand;
    logic [2*DIGITS:0]      multiplier;
    logic [WIDTH-1:0]       negative_bits;

    // -a b is formed as (~a) b + b
    if (A_SIGNED) begin : g_a_signed
      assign multiplicand = NEGATE[term] ? ~{a[term][A_WIDTH-1], a[term]} : {a[term][A_WIDTH-1], a[term]};
    end else begin : g_a_unsigned
      assign multiplicand = NEGATE[term] ? ~{2'b00, a[term]} : {2'b00, a[term]};
    end

    if (B_SIGNED) begin : g_b_signed
      assign multiplier = {{(2 * DIGITS + 1 - B_WIDTH){b[term][B_WIDTH-1]}}, b[term]} << 1;
    end else begin : g_b_unsigned
      assign multiplier = (2 * DIGITS + 1)'(b[term]) << 1;
    end

    // Each digit row is the signed (A_BITS + 1)-bit value 0, a or 2a, inverted
    // for a negative digit. The missing +1 of that negation goes into one
    // shared row, and the row's sign bit is inverted against the correction.
    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
      logic             one;
      logic             two;
      logic             negative;
      logic [A_BITS:0]  selected;
      logic [A_BITS:0]  signed_row;

      assign one = multiplier[2*digit+1] ^ multiplier[2*digit];
      assign two = (multiplier[2*digit+2] & ~multiplier[2*digit+1] & ~multiplier[2*digit])
                 | (~multiplier[2*digit+2] & multiplier[2*digit+1] & multiplier[2*digit]);
      assign negative = multiplier[2*digit+2];
      assign selected = ({(A_BITS + 1){one}} & multiplicand) | ({(A_BITS + 1){two}} & (multiplicand << 1));
      assign signed_row = negative ? ~selected : selected;
      assign rows[term * TERM_ROWS + digit] = WIDTH'({~signed_row[A_BITS], signed_row[A_BITS-1:0]}) << (2 * digit);
      assign negative_bits[2*digit] = negative;
      if (2 * digit + 1 < WIDTH) begin : g_gap
        assign negative_bits[2*digit+1] = 1'b0;
      end
    end

    if (2 * DIGITS < WIDTH) begin : g_top
      assign negative_bits[WIDTH-1:2*DIGITS] = '0;
    end

    assign rows[term * TERM_ROWS + DIGITS] = negative_bits;

    if (NEGATE[term]) begin : g_negate
      logic [B_BITS-1:0] addend_b;

      if (B_SIGNED) begin : g_signed
        assign addend_b = b[term];
      end else begin : g_unsigned
        assign addend_b = {1'b0, b[term]};
      end

      assign rows[term * TERM_ROWS + DIGITS + 1] = WIDTH'({~addend_b[B_BITS-1], addend_b[B_BITS-2:0]});
    end else begin : g_plain
      assign rows[term * TERM_ROWS + DIGITS + 1] = '0;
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
