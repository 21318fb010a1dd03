// First stage of a multiply: partial products reduced to a registered sum and carry.
// The product (or the sum of two products, and an addend) equals sum + carry
// modulo 2^WIDTH, so the next stage needs a single carry-propagate add. b is
// recoded in radix-4 digits, and the rows use the inverted-sign form, whose
// constant corrections are folded into one row, so that no row is
// sign-extended across the full width. Bits of sum and carry that no input can
// change, and low sum bits that cannot reach result bit RESULT_LSB, are wired
// rather than registered.
module channel_product #(
  parameter int               A_WIDTH = 16,
  parameter int               B_WIDTH = 16,
  parameter bit               A_SIGNED = 1'b0,
  parameter bit               B_SIGNED = 1'b0,
  parameter int               TERMS = 1,
  parameter logic [TERMS-1:0] NEGATE = '0,
  parameter int               WIDTH = 32,
  parameter logic [WIDTH-1:0] ADDEND_FREE = '1,
  parameter logic [WIDTH-1:0] ADDEND_FIXED = '0,
  parameter int               RESULT_LSB = 0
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

  // The addend's bits outside ADDEND_FREE are the constant ADDEND_FIXED.
  assign rows[ROWS-1] = CORRECTION;
  assign rows[ROWS-2] = (addend & ADDEND_FREE) | ADDEND_FIXED;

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

  // fixed bits, as {known, value} pairs
  function automatic logic [1:0] fixed_not(input logic [1:0] x);
    return x[1] ? {1'b1, ~x[0]} : 2'b00;
  endfunction

  function automatic logic [1:0] fixed_and(input logic [1:0] x, input logic [1:0] y);
    if (x == 2'b10 || y == 2'b10) begin
      return 2'b10;
    end
    return (x == 2'b11 && y == 2'b11) ? 2'b11 : 2'b00;
  endfunction

  function automatic logic [1:0] fixed_or(input logic [1:0] x, input logic [1:0] y);
    if (x == 2'b11 || y == 2'b11) begin
      return 2'b11;
    end
    return (x == 2'b10 && y == 2'b10) ? 2'b10 : 2'b00;
  endfunction

  function automatic logic [1:0] fixed_xor(input logic [1:0] x, input logic [1:0] y);
    return (x[1] && y[1]) ? {1'b1, x[0] ^ y[0]} : 2'b00;
  endfunction

  // The rows above and their reduction, followed with every input bit unknown.
  // Row r, bit p is at r * WIDTH + p. Returns {sum known, sum value, carry
  // known, carry value}.
  function automatic logic [4*WIDTH-1:0] fixed_rows();
    logic [ROWS*WIDTH-1:0] known;
    logic [ROWS*WIDTH-1:0] value;
    logic [ROWS*WIDTH-1:0] next_known;
    logic [ROWS*WIDTH-1:0] next_value;
    logic [A_BITS:0]       multiplicand_known;
    logic [2*DIGITS:0]     multiplier_known;
    logic [1:0]            multiplier_high;
    logic [1:0]            multiplier_middle;
    logic [1:0]            multiplier_low;
    logic [1:0]            one;
    logic [1:0]            two;
    logic [1:0]            selected;
    logic [1:0]            signed_bit;
    logic [1:0]            x;
    logic [1:0]            y;
    logic [1:0]            z;
    logic [1:0]            fixed_bit;
    logic [4*WIDTH-1:0]    result;
    int                    row;
    int                    count;
    int                    groups;

    known = '0;
    value = '0;
    for (int position = 0; position < WIDTH; position++) begin
      known[(ROWS-1)*WIDTH+position] = 1'b1;
      value[(ROWS-1)*WIDTH+position] = CORRECTION[position];
      known[(ROWS-2)*WIDTH+position] = ~ADDEND_FREE[position];
      value[(ROWS-2)*WIDTH+position] = ~ADDEND_FREE[position] & ADDEND_FIXED[position];
    end

    // Unsigned operands have known zero bits at the top, and the multiplier's
    // bit 0 is always zero. The inverted multiplicand of a negated term has
    // known ones there instead.
    for (int bit_index = 0; bit_index <= A_BITS; bit_index++) begin
      multiplicand_known[bit_index] = !A_SIGNED && bit_index >= A_BITS - 1;
    end
    for (int bit_index = 0; bit_index <= 2 * DIGITS; bit_index++) begin
      multiplier_known[bit_index] = bit_index == 0 || (!B_SIGNED && bit_index > B_WIDTH);
    end

    for (int term = 0; term < TERMS; term++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        multiplier_high = {multiplier_known[2*digit+2], 1'b0};
        multiplier_middle = {multiplier_known[2*digit+1], 1'b0};
        multiplier_low = {multiplier_known[2*digit], 1'b0};
        one = fixed_xor(multiplier_middle, multiplier_low);
        two = fixed_or(fixed_and(multiplier_high, fixed_and(fixed_not(multiplier_middle), fixed_not(multiplier_low))),
                       fixed_and(fixed_not(multiplier_high), fixed_and(multiplier_middle, multiplier_low)));

        row = term * TERM_ROWS + digit;
        for (int position = 0; position < WIDTH; position++) begin
          known[row*WIDTH+position] = 1'b1;
        end
        for (int bit_index = 0; bit_index <= A_BITS; bit_index++) begin
          x = {multiplicand_known[bit_index], multiplicand_known[bit_index] & NEGATE[term]};
          selected = fixed_and(one, x);
          if (bit_index > 0) begin
            y = {multiplicand_known[bit_index-1], multiplicand_known[bit_index-1] & NEGATE[term]};
            selected = fixed_or(selected, fixed_and(two, y));
          end
          signed_bit = fixed_xor(multiplier_high, selected);
          if (bit_index == A_BITS) begin
            signed_bit = fixed_not(signed_bit);
          end
          if (bit_index + 2 * digit < WIDTH) begin
            known[row*WIDTH+bit_index+2*digit] = signed_bit[1];
            value[row*WIDTH+bit_index+2*digit] = signed_bit[0];
          end
        end

        row = term * TERM_ROWS + DIGITS;
        if (digit == 0) begin
          for (int position = 0; position < WIDTH; position++) begin
            known[row*WIDTH+position] = 1'b1;
          end
        end
        if (2 * digit < WIDTH) begin
          known[row*WIDTH+2*digit] = multiplier_high[1];
        end
      end

      row = term * TERM_ROWS + DIGITS + 1;
      for (int position = 0; position < WIDTH; position++) begin
        if (!NEGATE[term] || position >= B_BITS) begin
          known[row*WIDTH+position] = 1'b1;
        end else if (position == B_BITS - 1 && !B_SIGNED) begin
          known[row*WIDTH+position] = 1'b1;
          value[row*WIDTH+position] = 1'b1;
        end
      end
    end

    // carry-save levels, as in g_level
    count = ROWS;
    for (int level = 0; level < LEVELS; level++) begin
      groups = count / 3;
      next_known = '0;
      next_value = '0;
      for (int group = 0; group < groups; group++) begin
        next_known[(2*group+1)*WIDTH] = 1'b1;
        for (int position = 0; position < WIDTH; position++) begin
          x = {known[3*group*WIDTH+position], value[3*group*WIDTH+position]};
          y = {known[(3*group+1)*WIDTH+position], value[(3*group+1)*WIDTH+position]};
          z = {known[(3*group+2)*WIDTH+position], value[(3*group+2)*WIDTH+position]};
          fixed_bit = fixed_xor(fixed_xor(x, y), z);
          next_known[2*group*WIDTH+position] = fixed_bit[1];
          next_value[2*group*WIDTH+position] = fixed_bit[0];
          if (position + 1 < WIDTH) begin
            fixed_bit = fixed_or(fixed_or(fixed_and(x, y), fixed_and(x, z)), fixed_and(y, z));
            next_known[(2*group+1)*WIDTH+position+1] = fixed_bit[1];
            next_value[(2*group+1)*WIDTH+position+1] = fixed_bit[0];
          end
        end
      end
      for (int rest = 0; rest < count % 3; rest++) begin
        for (int position = 0; position < WIDTH; position++) begin
          next_known[(2*groups+rest)*WIDTH+position] = known[(3*groups+rest)*WIDTH+position];
          next_value[(2*groups+rest)*WIDTH+position] = value[(3*groups+rest)*WIDTH+position];
        end
      end
      known = next_known;
      value = next_value;
      count = rows_after(level + 1);
    end

    for (int position = 0; position < WIDTH; position++) begin
      result[3*WIDTH+position] = known[position];
      result[2*WIDTH+position] = value[position];
      result[WIDTH+position] = known[WIDTH+position];
      result[position] = value[WIDTH+position];
    end
    return result;
  endfunction

  localparam logic [4*WIDTH-1:0] FIXED = fixed_rows();
  localparam logic [WIDTH-1:0]   SUM_KNOWN = FIXED[3*WIDTH +: WIDTH];
  localparam logic [WIDTH-1:0]   SUM_VALUE = FIXED[2*WIDTH +: WIDTH];
  localparam logic [WIDTH-1:0]   CARRY_KNOWN = FIXED[WIDTH +: WIDTH];
  localparam logic [WIDTH-1:0]   CARRY_VALUE = FIXED[0 +: WIDTH];

  // Below the lowest carry bit that can be set, sum + carry is the sum bit
  // alone, so sum bits there and below RESULT_LSB never reach the result.
  function automatic int unused_sum_bits();
    int position;
    position = 0;
    while (position < RESULT_LSB && position < WIDTH && CARRY_KNOWN[position] && !CARRY_VALUE[position]) begin
      position++;
    end
    return position;
  endfunction

  localparam int UNUSED_SUM_BITS = unused_sum_bits();

  for (genvar position = 0; position < WIDTH; position++) begin : g_output
    if (SUM_KNOWN[position] || position < UNUSED_SUM_BITS) begin : g_sum_fixed
      assign sum[position] = SUM_VALUE[position];
    end else begin : g_sum
      logic stored;

      always_ff @(posedge clock) begin
        stored <= g_level[LEVELS].level_rows[0][position];
      end

      assign sum[position] = stored;
    end

    if (CARRY_KNOWN[position]) begin : g_carry_fixed
      assign carry[position] = CARRY_VALUE[position];
    end else begin : g_carry
      logic stored;

      always_ff @(posedge clock) begin
        stored <= g_level[LEVELS].level_rows[1][position];
      end

      assign carry[position] = stored;
    end
  end

endmodule
