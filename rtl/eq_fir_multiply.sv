// Complex multiply in carry-save form

module eq_fir_multiply (
  input  logic [31:0] tap,
  input  logic [23:0] sample,
  output logic [31:0] re_sum,
  output logic [31:0] re_carry,
  output logic [31:0] im_sum,
  output logic [31:0] im_carry
);

  localparam int DIGITS = 6;
  localparam int ROWS   = 2 * DIGITS + 3;

  // Form a Booth radix-4 row of c * x for digit k. Its sign bit is inverted
  // so that one constant row replaces every sign extension.
  function automatic logic [31:0] booth_row(input logic [15:0] c, input logic [11:0] x, input int k,
                                            input logic invert);
    logic [2:0]  bits;
    logic        one;
    logic        two;
    logic        negative;
    logic [16:0] magnitude;
    logic [16:0] row;
    bits      = {x[2*k+1], x[2*k], (k == 0) ? 1'b0 : x[2*k-1]};
    one       = bits[1] ^ bits[0];
    two       = (bits == 3'b100) | (bits == 3'b011);
    negative  = bits[2] ^ invert;
    magnitude = ({17{one}} & {c[15], c}) | ({17{two}} & {c, 1'b0});
    row       = magnitude ^ {17{negative}};
    row[16]   = ~row[16];
    return 32'(row) << (2 * k);
  endfunction

  // Sum the sign-extension constants of the 12 rows
  function automatic logic [31:0] row_constant();
    logic [31:0] value;
    value = '0;
    for (int k = 0; k < DIGITS; k++) begin
      value = value - (32'd2 << (16 + 2 * k));
    end
    return value;
  endfunction

  function automatic logic [63:0] compress(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [31:0] sum;
    logic [31:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Reduce fifteen rows to two in six levels
  function automatic logic [63:0] reduce(input logic [31:0] rows [ROWS]);
    logic [31:0] level [ROWS];
    logic [31:0] next [ROWS];
    logic [63:0] pair;
    int count;
    int kept;
    level = rows;
    count = ROWS;
    for (int step = 0; step < 6; step++) begin
      kept = 0;
      for (int i = 0; i < ROWS; i++) begin
        next[i] = '0;
      end
      for (int i = 0; i < ROWS / 3; i++) begin
        if (3 * i + 2 < count) begin
          pair = compress(level[3*i], level[3*i+1], level[3*i+2]);
          next[2*i]   = pair[31:0];
          next[2*i+1] = pair[63:32];
          kept        = 2 * i + 2;
        end
      end
      for (int i = 0; i < ROWS; i++) begin
        if (i >= 3 * (count / 3) && i < count) begin
          next[kept] = level[i];
          kept = kept + 1;
        end
      end
      level = next;
      count = kept;
    end
    return {level[1], level[0]};
  endfunction

  logic [31:0] re_rows [ROWS];
  logic [31:0] im_rows [ROWS];
  logic [63:0] re_pair;
  logic [63:0] im_pair;

  // Form re = c_re x_re - c_im x_im and im = c_re x_im + c_im x_re. The
  // negated product uses negated Booth digits. Sum and carry are exact
  // modulo 2^32, the width of the lane accumulator.
  always_comb begin
    logic [31:0] re_negative;
    logic [31:0] im_negative;
    logic [31:0] re_negative_b;
    logic [31:0] im_negative_b;
    re_negative   = '0;
    im_negative   = '0;
    re_negative_b = '0;
    im_negative_b = '0;
    for (int k = 0; k < DIGITS; k++) begin
      re_rows[k]          = booth_row(tap[15:0], sample[11:0], k, 1'b0);
      re_rows[k+DIGITS]   = booth_row(tap[31:16], sample[23:12], k, 1'b1);
      im_rows[k]          = booth_row(tap[15:0], sample[23:12], k, 1'b0);
      im_rows[k+DIGITS]   = booth_row(tap[31:16], sample[11:0], k, 1'b0);
      re_negative[2*k]    = sample[2*k+1];
      re_negative_b[2*k]  = ~sample[2*k+13];
      im_negative[2*k]    = sample[2*k+13];
      im_negative_b[2*k]  = sample[2*k+1];
    end
    re_rows[2*DIGITS]   = re_negative;
    re_rows[2*DIGITS+1] = re_negative_b;
    re_rows[2*DIGITS+2] = row_constant();
    im_rows[2*DIGITS]   = im_negative;
    im_rows[2*DIGITS+1] = im_negative_b;
    im_rows[2*DIGITS+2] = row_constant();
  end

  assign re_pair  = reduce(re_rows);
  assign im_pair  = reduce(im_rows);
  assign re_sum   = re_pair[31:0];
  assign re_carry = re_pair[63:32];
  assign im_sum   = im_pair[31:0];
  assign im_carry = im_pair[63:32];

endmodule
