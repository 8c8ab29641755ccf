package pimc_product_pkg;

  // rows entering each level of the 3:2 tree
  function automatic int level_rows(input int level);
    case (level)
      0: return 18;
      1: return 12;
      2: return 8;
      3: return 6;
      4: return 4;
      default: return 3;
    endcase
  endfunction

  function automatic logic [37:0] majority(input logic [37:0] a, input logic [37:0] b, input logic [37:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  // radix-4 booth rows of data times coefficient, the last row holding the negation bits
  function automatic logic [8:0][37:0] booth_rows(input logic [15:0] data, input logic [15:0] coefficient,
                                                   input logic negate);
    logic [8:0][37:0] rows;
    logic [37:0]      single;
    logic [37:0]      selected;
    logic [16:0]      digits;
    logic             one;
    logic             two;
    logic             negative;

    single = 38'(signed'(data));
    digits = {coefficient, 1'b0};
    rows = '0;
    for (int i = 0; i < 8; i++) begin
      one = digits[2 * i + 1] ^ digits[2 * i];
      two = (digits[2 * i + 2] & ~digits[2 * i + 1] & ~digits[2 * i]) |
            (~digits[2 * i + 2] & digits[2 * i + 1] & digits[2 * i]);
      negative = digits[2 * i + 2] ^ negate;
      selected = one ? single : (two ? single << 1 : 38'd0);
      rows[i] = (negative ? ~selected : selected) << (2 * i);
      rows[8][2 * i] = negative;
    end
    return rows;
  endfunction

  // one level of the 3:2 tree
  function automatic logic [17:0][37:0] compress(input logic [17:0][37:0] rows, input int level);
    logic [17:0][37:0] next;
    int                groups;

    groups = level_rows(level) / 3;
    next = '0;
    for (int g = 0; g < 6; g++) begin
      if (g < groups) begin
        next[2 * g] = rows[3 * g] ^ rows[3 * g + 1] ^ rows[3 * g + 2];
        next[2 * g + 1] = majority(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]) << 1;
      end
    end
    for (int j = 0; j < 2; j++) begin
      if (j < level_rows(level) % 3) begin
        next[2 * groups + j] = rows[3 * groups + j];
      end
    end
    return next;
  endfunction

  // booth rows of two 16-bit products through the first three tree levels
  function automatic logic [5:0][37:0] product_rows(input logic [15:0] first_data,
                                                    input logic [15:0] first_coefficient,
                                                    input logic first_negate,
                                                    input logic [15:0] second_data,
                                                    input logic [15:0] second_coefficient,
                                                    input logic second_negate);
    logic [17:0][37:0] rows;

    rows = {booth_rows(second_data, second_coefficient, second_negate),
            booth_rows(first_data, first_coefficient, first_negate)};
    for (int level = 0; level < 3; level++) begin
      rows = compress(rows, level);
    end
    return rows[5:0];
  endfunction

  // last three tree levels, down to a carry-save pair
  function automatic logic [1:0][37:0] product_pair(input logic [5:0][37:0] partial);
    logic [17:0][37:0] rows;

    rows = '0;
    rows[5:0] = partial;
    for (int level = 3; level < 6; level++) begin
      rows = compress(rows, level);
    end
    return rows[1:0];
  endfunction

  function automatic logic [23:0] add_saturate(input logic [23:0] coefficient, input logic [23:0] delta);
    logic [24:0] sum;

    sum = 25'(signed'(coefficient)) + 25'(signed'(delta));
    if (sum[24] == sum[23]) begin
      return sum[23:0];
    end
    return sum[24] ? 24'h800000 : 24'h7fffff;
  endfunction

  // accumulate, one tap per cycle, in carry-save form so that the loop holds no carry chain
  function automatic logic [1:0][37:0] accumulate(input logic [1:0][37:0] total, input logic [1:0][37:0] product);
    logic [37:0] sum;
    logic [37:0] carry;

    sum = total[0] ^ total[1] ^ product[0];
    carry = majority(total[0], total[1], product[0]) << 1;
    return {majority(sum, carry, product[1]) << 1, sum ^ carry ^ product[1]};
  endfunction

  // round once, half up, then saturate
  function automatic logic [15:0] round_sum(input logic [1:0][37:0] total);
    logic [23:0] quotient;

    quotient = 24'((total[0] + total[1] + 38'd8192) >> 14);
    if (quotient[23:15] == '0 || quotient[23:15] == '1) begin
      return quotient[15:0];
    end
    return quotient[23] ? 16'h8000 : 16'h7fff;
  endfunction

  function automatic logic [15:0] difference(input logic [15:0] minuend, input logic [15:0] subtrahend);
    logic [16:0] result;

    result = 17'(signed'(minuend)) - 17'(signed'(subtrahend));
    if (result[16] == result[15]) begin
      return result[15:0];
    end
    return result[16] ? 16'h8000 : 16'h7fff;
  endfunction

endpackage
