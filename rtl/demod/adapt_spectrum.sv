// Sub-filter spectrum bin

module adapt_spectrum (
  input  logic signed [15:0] tap_i [4],
  input  logic signed [15:0] tap_q [4],
  input  logic        [2:0]  bin,
  output logic signed [11:0] spectrum_i,
  output logic signed [11:0] spectrum_q
);

  // Scale by 181/256
  function automatic logic signed [17:0] rotate_scale(input logic signed [18:0] value);
    logic signed [26:0] product;
    product = 27'(value) * 27'sd181;
    return 18'(product >>> 8);
  endfunction

  // Clip to 12 bits
  function automatic logic signed [11:0] saturate(input logic signed [14:0] value);
    if (value > 15'sd2047) begin
      return 12'sd2047;
    end
    if (value < -15'sd2048) begin
      return -12'sd2048;
    end
    return 12'(value);
  endfunction

  // Form the even and odd 4-point results
  // Positions 4 to 7 of the frame are zero, so each result takes two taps.
  logic signed [16:0] even_i;
  logic signed [16:0] even_q;
  logic signed [16:0] odd_i;
  logic signed [16:0] odd_q;

  always_comb begin
    case (bin[1:0])
      2'd0: begin
        even_i = 17'(tap_i[0]) + 17'(tap_i[2]);
        even_q = 17'(tap_q[0]) + 17'(tap_q[2]);
        odd_i = 17'(tap_i[1]) + 17'(tap_i[3]);
        odd_q = 17'(tap_q[1]) + 17'(tap_q[3]);
      end
      2'd1: begin
        even_i = 17'(tap_i[0]) + 17'(tap_q[2]);
        even_q = 17'(tap_q[0]) - 17'(tap_i[2]);
        odd_i = 17'(tap_i[1]) + 17'(tap_q[3]);
        odd_q = 17'(tap_q[1]) - 17'(tap_i[3]);
      end
      2'd2: begin
        even_i = 17'(tap_i[0]) - 17'(tap_i[2]);
        even_q = 17'(tap_q[0]) - 17'(tap_q[2]);
        odd_i = 17'(tap_i[1]) - 17'(tap_i[3]);
        odd_q = 17'(tap_q[1]) - 17'(tap_q[3]);
      end
      default: begin
        even_i = 17'(tap_i[0]) - 17'(tap_q[2]);
        even_q = 17'(tap_q[0]) + 17'(tap_i[2]);
        odd_i = 17'(tap_i[1]) - 17'(tap_q[3]);
        odd_q = 17'(tap_q[1]) + 17'(tap_i[3]);
      end
    endcase
  end

  // Apply the twiddle
  // Bins 1 and 3 share the two scalers, and bin 3 scales the negated sum
  // because the floor of the shift is not symmetric.
  logic signed [18:0] odd_sum;
  logic signed [18:0] odd_difference;
  logic signed [17:0] scaled_first;
  logic signed [17:0] scaled_second;
  logic signed [17:0] twiddle_i;
  logic signed [17:0] twiddle_q;

  always_comb begin
    odd_sum = 19'(odd_i) + 19'(odd_q);
    odd_difference = 19'(odd_q) - 19'(odd_i);
    scaled_first = rotate_scale(bin[1] ? odd_difference : odd_sum);
    scaled_second = rotate_scale(bin[1] ? -odd_sum : odd_difference);
    case (bin[1:0])
      2'd0: begin
        twiddle_i = 18'(odd_i);
        twiddle_q = 18'(odd_q);
      end
      2'd2: begin
        twiddle_i = 18'(odd_q);
        twiddle_q = -18'(odd_i);
      end
      default: begin
        twiddle_i = scaled_first;
        twiddle_q = scaled_second;
      end
    endcase
  end

  // Combine for the lower or upper half
  logic signed [18:0] full_i;
  logic signed [18:0] full_q;

  always_comb begin
    if (bin[2]) begin
      full_i = 19'(even_i) - 19'(twiddle_i);
      full_q = 19'(even_q) - 19'(twiddle_q);
    end else begin
      full_i = 19'(even_i) + 19'(twiddle_i);
      full_q = 19'(even_q) + 19'(twiddle_q);
    end
  end

  // Scale to the bank format
  assign spectrum_i = saturate(15'(full_i >>> 4));
  assign spectrum_q = saturate(15'(full_q >>> 4));

endmodule
