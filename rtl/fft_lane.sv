// Radix-2 butterfly lane. It computes a + w*b and a - w*b on Q1.15 complex points at
// full width, then shifts each part back by 15 plus the stage scale, rounds half to even
// and saturates to 16 bits. Each 16x16 product is split into two 16x8 slices that the first
// stage keeps in carry-save form, and the carry-propagate adds follow one per stage.
module fft_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        in_valid,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  input  logic [31:0] in_w,
  input  logic        in_scale,
  output logic        out_valid,
  output logic [31:0] out_a,
  output logic [31:0] out_b
);

  // Valid pipeline
  logic valid_slice;
  logic valid_value;
  logic valid_product;
  logic valid_combine;
  logic valid_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_slice <= 1'b0;
      valid_value <= 1'b0;
      valid_product <= 1'b0;
      valid_combine <= 1'b0;
      valid_sum <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_slice <= in_valid;
      valid_value <= valid_slice;
      valid_product <= valid_value;
      valid_combine <= valid_product;
      valid_sum <= valid_combine;
      out_valid <= valid_sum;
    end
  end

  // Stage clock gates
  logic clk_slice;
  logic clk_value;
  logic clk_product;
  logic clk_combine;
  logic clk_sum;
  logic clk_out;

  clock_gate u_gate_slice (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gated_clk   (clk_slice)
  );

  clock_gate u_gate_value (
    .clk         (clk),
    .enable      (valid_slice),
    .test_enable (test_enable),
    .gated_clk   (clk_value)
  );

  clock_gate u_gate_product (
    .clk         (clk),
    .enable      (valid_value),
    .test_enable (test_enable),
    .gated_clk   (clk_product)
  );

  clock_gate u_gate_combine (
    .clk         (clk),
    .enable      (valid_product),
    .test_enable (test_enable),
    .gated_clk   (clk_combine)
  );

  clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (valid_combine),
    .test_enable (test_enable),
    .gated_clk   (clk_sum)
  );

  clock_gate u_gate_out (
    .clk         (clk),
    .enable      (valid_sum),
    .test_enable (test_enable),
    .gated_clk   (clk_out)
  );

  // Operand isolation
  logic [31:0] b_isolated;
  logic [31:0] w_isolated;

  assign b_isolated = in_b & {32{in_valid}};
  assign w_isolated = in_w & {32{in_valid}};

  // Products 0 to 3: b.re*w.re, b.im*w.im, b.im*w.re, b.re*w.im
  logic signed [15:0] multiplicand [4];
  logic        [15:0] multiplier [4];

  assign multiplicand[0] = b_isolated[15:0];
  assign multiplicand[1] = b_isolated[31:16];
  assign multiplicand[2] = b_isolated[31:16];
  assign multiplicand[3] = b_isolated[15:0];
  assign multiplier[0] = w_isolated[15:0];
  assign multiplier[1] = w_isolated[31:16];
  assign multiplier[2] = w_isolated[15:0];
  assign multiplier[3] = w_isolated[31:16];

  // Carry vector of a 3:2 compressor (the sum vector is the XOR of the three inputs)
  function automatic logic [23:0] carry_vector(input logic [23:0] x, input logic [23:0] y, input logic [23:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // Stage 1: 16x8 slices in carry-save form
  // Row 7 of the high slice has the weight of the sign bit of w, so it enters complemented and
  // the missing one is set in the free bit 0 of a carry vector. Vectors wrap at 24 bits,
  // which is exact because every slice fits in 24 bits.
  logic [23:0]        slice_sum [4][2];
  logic [23:0]        slice_carry [4][2];
  logic signed [31:0] a_slice;
  logic               scale_slice;

  for (genvar product = 0; product < 4; product++) begin : g_product
    logic [23:0] extended;

    assign extended = 24'(multiplicand[product]);

    for (genvar slice = 0; slice < 2; slice++) begin : g_slice
      logic [7:0]  digit;
      logic [23:0] row [8];
      logic [23:0] sum_a;
      logic [23:0] carry_a;
      logic [23:0] sum_b;
      logic [23:0] carry_b;
      logic [23:0] sum_c;
      logic [23:0] carry_c;
      logic [23:0] sum_d;
      logic [23:0] carry_d;
      logic [23:0] sum_e;
      logic [23:0] carry_e;

      assign digit = multiplier[product][8 * slice +: 8];

      for (genvar position = 0; position < 8; position++) begin : g_row
        if (slice == 1 && position == 7) begin : g_negative
          assign row[position] = ~({24{digit[position]}} & (extended << position));
        end else begin : g_positive
          assign row[position] = {24{digit[position]}} & (extended << position);
        end
      end

      // Four levels of 3:2 compressors, eight rows to two
      assign sum_a = row[0] ^ row[1] ^ row[2];
      assign carry_a = carry_vector(row[0], row[1], row[2]) | 24'(slice == 1);
      assign sum_b = row[3] ^ row[4] ^ row[5];
      assign carry_b = carry_vector(row[3], row[4], row[5]);
      assign sum_c = sum_a ^ carry_a ^ sum_b;
      assign carry_c = carry_vector(sum_a, carry_a, sum_b);
      assign sum_d = carry_b ^ row[6] ^ row[7];
      assign carry_d = carry_vector(carry_b, row[6], row[7]);
      assign sum_e = sum_c ^ carry_c ^ sum_d;
      assign carry_e = carry_vector(sum_c, carry_c, sum_d);

      always_ff @(posedge clk_slice) begin
        slice_sum[product][slice] <= sum_e ^ carry_e ^ carry_d;
        slice_carry[product][slice] <= carry_vector(sum_e, carry_e, carry_d);
      end
    end
  end

  always_ff @(posedge clk_slice) begin
    a_slice <= in_a;
    scale_slice <= in_scale;
  end

  // Stage 2: slice values
  logic signed [23:0] slice_value [4][2];
  logic signed [31:0] a_value;
  logic               scale_value;

  for (genvar product = 0; product < 4; product++) begin : g_value
    for (genvar slice = 0; slice < 2; slice++) begin : g_slice
      always_ff @(posedge clk_value) begin
        slice_value[product][slice] <= slice_sum[product][slice] + slice_carry[product][slice];
      end
    end
  end

  always_ff @(posedge clk_value) begin
    a_value <= a_slice;
    scale_value <= scale_slice;
  end

  // Stage 3: full products
  logic signed [31:0] full_product [4];
  logic signed [31:0] a_product;
  logic               scale_product;

  for (genvar product = 0; product < 4; product++) begin : g_full
    always_ff @(posedge clk_product) begin
      full_product[product] <= 32'(slice_value[product][0]) + (32'(slice_value[product][1]) <<< 8);
    end
  end

  always_ff @(posedge clk_product) begin
    a_product <= a_value;
    scale_product <= scale_value;
  end

  // Stage 4: complex combine, parts 0 (real) and 1 (imaginary)
  // Both parts keep 33 bits because the imaginary sum reaches 2^31 for w = b = -32768 - 32768j.
  logic signed [32:0] product_part [2];
  logic signed [31:0] a_combine;
  logic               scale_combine;

  always_ff @(posedge clk_combine) begin
    product_part[0] <= 33'(full_product[0]) - 33'(full_product[1]);
    product_part[1] <= 33'(full_product[2]) + 33'(full_product[3]);
    a_combine <= a_product;
    scale_combine <= scale_product;
  end

  // Stage 5: add and subtract at full width, then the stage scale
  // Bits below the guard bit are kept only as a sticky bit. They are the low bits of p or of -p,
  // and either is zero exactly when those of p are, so the sticky bit comes from p directly.
  logic [18:0] sum [2];
  logic [18:0] difference [2];
  logic        sticky [2];

  for (genvar part = 0; part < 2; part++) begin : g_part
    logic signed [15:0] a_part;
    logic signed [32:0] a_shifted;
    logic signed [32:0] sum_full;
    logic signed [32:0] difference_full;

    assign a_part = a_combine[16 * part +: 16];
    assign a_shifted = 33'(a_part) <<< 15;
    assign sum_full = a_shifted + product_part[part];
    assign difference_full = a_shifted - product_part[part];

    always_ff @(posedge clk_sum) begin
      sum[part] <= scale_combine ? {sum_full[32], sum_full[32:15]} : sum_full[32:14];
      difference[part] <= scale_combine ? {difference_full[32], difference_full[32:15]} : difference_full[32:14];
      sticky[part] <= scale_combine ? |product_part[part][14:0] : |product_part[part][13:0];
    end
  end

  // Stage 6: round half to even, saturate
  // The saturation flags look at the quotient and the increment's carry out of bit 14,
  // so that they are formed beside the 16-bit increment rather than after it.
  function automatic logic [15:0] round_saturate(input logic [18:0] value, input logic sticky_bit);
    logic [17:0] quotient;
    logic        guard;
    logic        round_up;
    logic        carry_out;
    logic [15:0] rounded;
    logic        above;
    logic        below;

    quotient = value[18:1];
    guard = value[0];
    round_up = guard & (sticky_bit | quotient[0]);
    carry_out = round_up & (&quotient[14:0]);
    rounded = quotient[15:0] + 16'(round_up);

    above = !quotient[17] && (quotient[16:15] != 2'b00 || carry_out);
    below = quotient[17] && quotient[16:15] != 2'b11 && !(quotient[16:15] == 2'b10 && carry_out);

    if (above) begin
      return 16'h7fff;
    end else if (below) begin
      return 16'h8000;
    end else begin
      return rounded;
    end
  endfunction

  always_ff @(posedge clk_out) begin
    out_a[15:0] <= round_saturate(sum[0], sticky[0]);
    out_a[31:16] <= round_saturate(sum[1], sticky[1]);
    out_b[15:0] <= round_saturate(difference[0], sticky[0]);
    out_b[31:16] <= round_saturate(difference[1], sticky[1]);
  end

endmodule
