// Twiddle generator for both lanes. An exponent e gives W = cos(2 pi e/128) - j sin(2 pi e/128),
// or its conjugate for the inverse, from 17-entry cosine and sine tables that cover one octant.
// The first stage folds e into the octant and reads the tables as magnitudes, and the second
// applies the signs. The tables hold 1.0 as 32768, so -1 comes out as -32768 and +1 as 32767.
module fft_twiddle (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        in_valid,
  input  logic [6:0]  in_exp0,
  input  logic [6:0]  in_exp1,
  input  logic        in_inverse,
  output logic [31:0] out_w0,
  output logic [31:0] out_w1
);

  // 32768 cos(2 pi k/128) and 32768 sin(2 pi k/128), rounded, k = 0 to 16
  function automatic logic [15:0] cosine_magnitude(input logic [4:0] index);
    case (index)
      5'd0: return 16'd32768;
      5'd1: return 16'd32729;
      5'd2: return 16'd32610;
      5'd3: return 16'd32413;
      5'd4: return 16'd32138;
      5'd5: return 16'd31786;
      5'd6: return 16'd31357;
      5'd7: return 16'd30853;
      5'd8: return 16'd30274;
      5'd9: return 16'd29622;
      5'd10: return 16'd28899;
      5'd11: return 16'd28106;
      5'd12: return 16'd27246;
      5'd13: return 16'd26320;
      5'd14: return 16'd25330;
      5'd15: return 16'd24279;
      5'd16: return 16'd23170;
      default: return 16'd0;
    endcase
  endfunction

  function automatic logic [15:0] sine_magnitude(input logic [4:0] index);
    case (index)
      5'd0: return 16'd0;
      5'd1: return 16'd1608;
      5'd2: return 16'd3212;
      5'd3: return 16'd4808;
      5'd4: return 16'd6393;
      5'd5: return 16'd7962;
      5'd6: return 16'd9512;
      5'd7: return 16'd11039;
      5'd8: return 16'd12540;
      5'd9: return 16'd14010;
      5'd10: return 16'd15447;
      5'd11: return 16'd16846;
      5'd12: return 16'd18205;
      5'd13: return 16'd19520;
      5'd14: return 16'd20788;
      5'd15: return 16'd22006;
      5'd16: return 16'd23170;
      default: return 16'd0;
    endcase
  endfunction

  // Sign and clamp
  function automatic logic [15:0] apply_sign(input logic [15:0] magnitude, input logic negative);
    if (negative) begin
      return 16'd0 - magnitude;
    end else if (magnitude[15]) begin
      return 16'h7fff;
    end else begin
      return magnitude;
    end
  endfunction

  // Valid pipeline
  logic valid_fold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_fold <= 1'b0;
    end else begin
      valid_fold <= in_valid;
    end
  end

  // Stage clock gates
  logic clk_fold;
  logic clk_out;

  clock_gate u_gate_fold (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gated_clk   (clk_fold)
  );

  clock_gate u_gate_out (
    .clk         (clk),
    .enable      (valid_fold),
    .test_enable (test_enable),
    .gated_clk   (clk_out)
  );

  logic [6:0]  exponent [2];
  logic [15:0] real_magnitude [2];
  logic [15:0] imaginary_magnitude [2];
  logic        real_negative [2];
  logic        imaginary_negative [2];
  logic [31:0] twiddle [2];

  assign exponent[0] = in_exp0;
  assign exponent[1] = in_exp1;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [1:0]  quadrant;
    logic [4:0]  offset;
    logic        fold;
    logic [4:0]  index;
    logic [15:0] cosine;
    logic [15:0] sine;
    logic        swap;

    // Octant fold
    assign quadrant = exponent[lane][6:5];
    assign offset = exponent[lane][4:0];
    assign fold = offset > 5'd16;
    assign index = fold ? 5'd0 - offset : offset;
    assign cosine = cosine_magnitude(index);
    assign sine = sine_magnitude(index);

    // Both the fold and an odd quadrant exchange cosine and sine.
    assign swap = fold ^ quadrant[0];

    // Stage 1: magnitudes and signs
    // The inverse conjugates by flipping the sign of the sine magnitude before it is applied,
    // so +j and -j keep their exact values of 32767 and -32768 in both directions.
    always_ff @(posedge clk_fold) begin
      real_magnitude[lane] <= swap ? sine : cosine;
      imaginary_magnitude[lane] <= swap ? cosine : sine;
      real_negative[lane] <= quadrant[1] ^ quadrant[0];
      imaginary_negative[lane] <= !(quadrant[1] ^ in_inverse);
    end

    // Stage 2: signed twiddle
    always_ff @(posedge clk_out) begin
      twiddle[lane][15:0] <= apply_sign(real_magnitude[lane], real_negative[lane]);
      twiddle[lane][31:16] <= apply_sign(imaginary_magnitude[lane], imaginary_negative[lane]);
    end
  end

  assign out_w0 = twiddle[0];
  assign out_w1 = twiddle[1];

endmodule
