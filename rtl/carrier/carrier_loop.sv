// Carrier loop

module carrier_loop (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_enable,

  // Symbols from the equalizer
  input  logic              sym_valid,
  input  logic [23:0]       sym_z,
  input  logic [7:0]        sym_index,

  // Settings
  input  logic              mod32,
  input  logic [15:0]       ring_edge1,
  input  logic [15:0]       ring_edge2,
  input  logic [11:0]       pd_weight,
  input  logic [3:0]        kp,
  input  logic [3:0]        ki,

  // Frame synchronizer
  output logic              rotated_valid,
  output logic [1:0]        rotated_sign,
  input  logic [1:0]        step,

  // Decided symbols
  output logic              decided_valid,
  output logic [23:0]       decided_symbol,
  output logic signed [8:0] decided_cosine,
  output logic signed [8:0] decided_sine,
  output logic [1:0]        decided_ring,
  output logic [2:0]        decided_point,
  output logic [7:0]        decided_index
);

  // Saturate to 12 bits
  function automatic logic signed [11:0] saturate12(input logic signed [16:0] value);
    if (value > 17'sd2047) begin
      saturate12 = 12'sh7ff;
    end else if (value < -17'sd2048) begin
      saturate12 = 12'sh800;
    end else begin
      saturate12 = value[11:0];
    end
  endfunction

  // Saturate to 32 bits
  function automatic logic signed [31:0] saturate32(input logic signed [32:0] value);
    if (value[32] != value[31]) begin
      saturate32 = {value[32], {31{~value[32]}}};
    end else begin
      saturate32 = value[31:0];
    end
  endfunction

  // Look up the quarter-wave sine
  // Entry i is round(255 sin(pi i / 512)), evaluated in double precision, in
  // which no entry is a rounding tie. The default arm is S(256), because no
  // higher address occurs.
  function automatic logic [7:0] quarter_sine(input logic [8:0] address);
    case (address)
      9'd0: quarter_sine = 8'd0;
      9'd1: quarter_sine = 8'd2;
      9'd2: quarter_sine = 8'd3;
      9'd3: quarter_sine = 8'd5;
      9'd4: quarter_sine = 8'd6;
      9'd5: quarter_sine = 8'd8;
      9'd6: quarter_sine = 8'd9;
      9'd7: quarter_sine = 8'd11;
      9'd8: quarter_sine = 8'd13;
      9'd9: quarter_sine = 8'd14;
      9'd10: quarter_sine = 8'd16;
      9'd11: quarter_sine = 8'd17;
      9'd12: quarter_sine = 8'd19;
      9'd13: quarter_sine = 8'd20;
      9'd14: quarter_sine = 8'd22;
      9'd15: quarter_sine = 8'd23;
      9'd16: quarter_sine = 8'd25;
      9'd17: quarter_sine = 8'd27;
      9'd18: quarter_sine = 8'd28;
      9'd19: quarter_sine = 8'd30;
      9'd20: quarter_sine = 8'd31;
      9'd21: quarter_sine = 8'd33;
      9'd22: quarter_sine = 8'd34;
      9'd23: quarter_sine = 8'd36;
      9'd24: quarter_sine = 8'd37;
      9'd25: quarter_sine = 8'd39;
      9'd26: quarter_sine = 8'd41;
      9'd27: quarter_sine = 8'd42;
      9'd28: quarter_sine = 8'd44;
      9'd29: quarter_sine = 8'd45;
      9'd30: quarter_sine = 8'd47;
      9'd31: quarter_sine = 8'd48;
      9'd32: quarter_sine = 8'd50;
      9'd33: quarter_sine = 8'd51;
      9'd34: quarter_sine = 8'd53;
      9'd35: quarter_sine = 8'd54;
      9'd36: quarter_sine = 8'd56;
      9'd37: quarter_sine = 8'd57;
      9'd38: quarter_sine = 8'd59;
      9'd39: quarter_sine = 8'd60;
      9'd40: quarter_sine = 8'd62;
      9'd41: quarter_sine = 8'd63;
      9'd42: quarter_sine = 8'd65;
      9'd43: quarter_sine = 8'd67;
      9'd44: quarter_sine = 8'd68;
      9'd45: quarter_sine = 8'd70;
      9'd46: quarter_sine = 8'd71;
      9'd47: quarter_sine = 8'd73;
      9'd48: quarter_sine = 8'd74;
      9'd49: quarter_sine = 8'd76;
      9'd50: quarter_sine = 8'd77;
      9'd51: quarter_sine = 8'd79;
      9'd52: quarter_sine = 8'd80;
      9'd53: quarter_sine = 8'd81;
      9'd54: quarter_sine = 8'd83;
      9'd55: quarter_sine = 8'd84;
      9'd56: quarter_sine = 8'd86;
      9'd57: quarter_sine = 8'd87;
      9'd58: quarter_sine = 8'd89;
      9'd59: quarter_sine = 8'd90;
      9'd60: quarter_sine = 8'd92;
      9'd61: quarter_sine = 8'd93;
      9'd62: quarter_sine = 8'd95;
      9'd63: quarter_sine = 8'd96;
      9'd64: quarter_sine = 8'd98;
      9'd65: quarter_sine = 8'd99;
      9'd66: quarter_sine = 8'd100;
      9'd67: quarter_sine = 8'd102;
      9'd68: quarter_sine = 8'd103;
      9'd69: quarter_sine = 8'd105;
      9'd70: quarter_sine = 8'd106;
      9'd71: quarter_sine = 8'd108;
      9'd72: quarter_sine = 8'd109;
      9'd73: quarter_sine = 8'd110;
      9'd74: quarter_sine = 8'd112;
      9'd75: quarter_sine = 8'd113;
      9'd76: quarter_sine = 8'd115;
      9'd77: quarter_sine = 8'd116;
      9'd78: quarter_sine = 8'd117;
      9'd79: quarter_sine = 8'd119;
      9'd80: quarter_sine = 8'd120;
      9'd81: quarter_sine = 8'd122;
      9'd82: quarter_sine = 8'd123;
      9'd83: quarter_sine = 8'd124;
      9'd84: quarter_sine = 8'd126;
      9'd85: quarter_sine = 8'd127;
      9'd86: quarter_sine = 8'd128;
      9'd87: quarter_sine = 8'd130;
      9'd88: quarter_sine = 8'd131;
      9'd89: quarter_sine = 8'd132;
      9'd90: quarter_sine = 8'd134;
      9'd91: quarter_sine = 8'd135;
      9'd92: quarter_sine = 8'd136;
      9'd93: quarter_sine = 8'd138;
      9'd94: quarter_sine = 8'd139;
      9'd95: quarter_sine = 8'd140;
      9'd96: quarter_sine = 8'd142;
      9'd97: quarter_sine = 8'd143;
      9'd98: quarter_sine = 8'd144;
      9'd99: quarter_sine = 8'd146;
      9'd100: quarter_sine = 8'd147;
      9'd101: quarter_sine = 8'd148;
      9'd102: quarter_sine = 8'd149;
      9'd103: quarter_sine = 8'd151;
      9'd104: quarter_sine = 8'd152;
      9'd105: quarter_sine = 8'd153;
      9'd106: quarter_sine = 8'd154;
      9'd107: quarter_sine = 8'd156;
      9'd108: quarter_sine = 8'd157;
      9'd109: quarter_sine = 8'd158;
      9'd110: quarter_sine = 8'd159;
      9'd111: quarter_sine = 8'd161;
      9'd112: quarter_sine = 8'd162;
      9'd113: quarter_sine = 8'd163;
      9'd114: quarter_sine = 8'd164;
      9'd115: quarter_sine = 8'd165;
      9'd116: quarter_sine = 8'd167;
      9'd117: quarter_sine = 8'd168;
      9'd118: quarter_sine = 8'd169;
      9'd119: quarter_sine = 8'd170;
      9'd120: quarter_sine = 8'd171;
      9'd121: quarter_sine = 8'd172;
      9'd122: quarter_sine = 8'd174;
      9'd123: quarter_sine = 8'd175;
      9'd124: quarter_sine = 8'd176;
      9'd125: quarter_sine = 8'd177;
      9'd126: quarter_sine = 8'd178;
      9'd127: quarter_sine = 8'd179;
      9'd128: quarter_sine = 8'd180;
      9'd129: quarter_sine = 8'd181;
      9'd130: quarter_sine = 8'd183;
      9'd131: quarter_sine = 8'd184;
      9'd132: quarter_sine = 8'd185;
      9'd133: quarter_sine = 8'd186;
      9'd134: quarter_sine = 8'd187;
      9'd135: quarter_sine = 8'd188;
      9'd136: quarter_sine = 8'd189;
      9'd137: quarter_sine = 8'd190;
      9'd138: quarter_sine = 8'd191;
      9'd139: quarter_sine = 8'd192;
      9'd140: quarter_sine = 8'd193;
      9'd141: quarter_sine = 8'd194;
      9'd142: quarter_sine = 8'd195;
      9'd143: quarter_sine = 8'd196;
      9'd144: quarter_sine = 8'd197;
      9'd145: quarter_sine = 8'd198;
      9'd146: quarter_sine = 8'd199;
      9'd147: quarter_sine = 8'd200;
      9'd148: quarter_sine = 8'd201;
      9'd149: quarter_sine = 8'd202;
      9'd150: quarter_sine = 8'd203;
      9'd151: quarter_sine = 8'd204;
      9'd152: quarter_sine = 8'd205;
      9'd153: quarter_sine = 8'd206;
      9'd154: quarter_sine = 8'd207;
      9'd155: quarter_sine = 8'd208;
      9'd156: quarter_sine = 8'd208;
      9'd157: quarter_sine = 8'd209;
      9'd158: quarter_sine = 8'd210;
      9'd159: quarter_sine = 8'd211;
      9'd160: quarter_sine = 8'd212;
      9'd161: quarter_sine = 8'd213;
      9'd162: quarter_sine = 8'd214;
      9'd163: quarter_sine = 8'd215;
      9'd164: quarter_sine = 8'd215;
      9'd165: quarter_sine = 8'd216;
      9'd166: quarter_sine = 8'd217;
      9'd167: quarter_sine = 8'd218;
      9'd168: quarter_sine = 8'd219;
      9'd169: quarter_sine = 8'd220;
      9'd170: quarter_sine = 8'd220;
      9'd171: quarter_sine = 8'd221;
      9'd172: quarter_sine = 8'd222;
      9'd173: quarter_sine = 8'd223;
      9'd174: quarter_sine = 8'd223;
      9'd175: quarter_sine = 8'd224;
      9'd176: quarter_sine = 8'd225;
      9'd177: quarter_sine = 8'd226;
      9'd178: quarter_sine = 8'd226;
      9'd179: quarter_sine = 8'd227;
      9'd180: quarter_sine = 8'd228;
      9'd181: quarter_sine = 8'd228;
      9'd182: quarter_sine = 8'd229;
      9'd183: quarter_sine = 8'd230;
      9'd184: quarter_sine = 8'd231;
      9'd185: quarter_sine = 8'd231;
      9'd186: quarter_sine = 8'd232;
      9'd187: quarter_sine = 8'd232;
      9'd188: quarter_sine = 8'd233;
      9'd189: quarter_sine = 8'd234;
      9'd190: quarter_sine = 8'd234;
      9'd191: quarter_sine = 8'd235;
      9'd192: quarter_sine = 8'd236;
      9'd193: quarter_sine = 8'd236;
      9'd194: quarter_sine = 8'd237;
      9'd195: quarter_sine = 8'd237;
      9'd196: quarter_sine = 8'd238;
      9'd197: quarter_sine = 8'd238;
      9'd198: quarter_sine = 8'd239;
      9'd199: quarter_sine = 8'd240;
      9'd200: quarter_sine = 8'd240;
      9'd201: quarter_sine = 8'd241;
      9'd202: quarter_sine = 8'd241;
      9'd203: quarter_sine = 8'd242;
      9'd204: quarter_sine = 8'd242;
      9'd205: quarter_sine = 8'd243;
      9'd206: quarter_sine = 8'd243;
      9'd207: quarter_sine = 8'd244;
      9'd208: quarter_sine = 8'd244;
      9'd209: quarter_sine = 8'd244;
      9'd210: quarter_sine = 8'd245;
      9'd211: quarter_sine = 8'd245;
      9'd212: quarter_sine = 8'd246;
      9'd213: quarter_sine = 8'd246;
      9'd214: quarter_sine = 8'd247;
      9'd215: quarter_sine = 8'd247;
      9'd216: quarter_sine = 8'd247;
      9'd217: quarter_sine = 8'd248;
      9'd218: quarter_sine = 8'd248;
      9'd219: quarter_sine = 8'd248;
      9'd220: quarter_sine = 8'd249;
      9'd221: quarter_sine = 8'd249;
      9'd222: quarter_sine = 8'd249;
      9'd223: quarter_sine = 8'd250;
      9'd224: quarter_sine = 8'd250;
      9'd225: quarter_sine = 8'd250;
      9'd226: quarter_sine = 8'd251;
      9'd227: quarter_sine = 8'd251;
      9'd228: quarter_sine = 8'd251;
      9'd229: quarter_sine = 8'd252;
      9'd230: quarter_sine = 8'd252;
      9'd231: quarter_sine = 8'd252;
      9'd232: quarter_sine = 8'd252;
      9'd233: quarter_sine = 8'd252;
      9'd234: quarter_sine = 8'd253;
      9'd235: quarter_sine = 8'd253;
      9'd236: quarter_sine = 8'd253;
      9'd237: quarter_sine = 8'd253;
      9'd238: quarter_sine = 8'd253;
      9'd239: quarter_sine = 8'd254;
      9'd240: quarter_sine = 8'd254;
      9'd241: quarter_sine = 8'd254;
      9'd242: quarter_sine = 8'd254;
      9'd243: quarter_sine = 8'd254;
      9'd244: quarter_sine = 8'd254;
      9'd245: quarter_sine = 8'd254;
      9'd246: quarter_sine = 8'd255;
      9'd247: quarter_sine = 8'd255;
      9'd248: quarter_sine = 8'd255;
      9'd249: quarter_sine = 8'd255;
      9'd250: quarter_sine = 8'd255;
      9'd251: quarter_sine = 8'd255;
      9'd252: quarter_sine = 8'd255;
      9'd253: quarter_sine = 8'd255;
      9'd254: quarter_sine = 8'd255;
      9'd255: quarter_sine = 8'd255;
      default: quarter_sine = 8'd255;
    endcase
  endfunction

  // Clock the loop once per symbol
  // Every stage loads only when a symbol enters the rotator, so the loop
  // counts symbols rather than cycles when the input has gaps.
  logic step_clk;

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (sym_valid || rst),
    .test_enable (test_enable),
    .gated_clk   (step_clk)
  );

  // Multiply for the rotation, step 1
  logic signed [11:0] symbol_i;
  logic signed [11:0] symbol_q;
  logic signed [8:0]  cosine;
  logic signed [8:0]  sine;
  logic               multiply_valid;
  logic signed [20:0] multiply_ic;
  logic signed [20:0] multiply_qs;
  logic signed [20:0] multiply_qc;
  logic signed [20:0] multiply_is;
  logic signed [8:0]  multiply_cosine;
  logic signed [8:0]  multiply_sine;
  logic [7:0]         multiply_index;

  assign symbol_i = sym_z[23:12];
  assign symbol_q = sym_z[11:0];

  always_ff @(posedge step_clk) begin
    if (rst) begin
      multiply_valid <= 1'b0;
    end else begin
      multiply_valid <= 1'b1;
    end
    multiply_ic <= symbol_i * cosine;
    multiply_qs <= symbol_q * sine;
    multiply_qc <= symbol_q * cosine;
    multiply_is <= symbol_i * sine;
    multiply_cosine <= cosine;
    multiply_sine <= sine;
    multiply_index <= sym_index;
  end

  // Sum the rotation, step 2
  logic signed [21:0] sum_i;
  logic signed [21:0] sum_q;
  logic               rotate_valid;
  logic signed [11:0] rotate_i;
  logic signed [11:0] rotate_q;
  logic signed [8:0]  rotate_cosine;
  logic signed [8:0]  rotate_sine;
  logic [7:0]         rotate_index;

  assign sum_i = multiply_ic + multiply_qs;
  assign sum_q = multiply_qc - multiply_is;

  always_ff @(posedge step_clk) begin
    if (rst) begin
      rotate_valid <= 1'b0;
    end else begin
      rotate_valid <= multiply_valid;
    end
    rotate_i <= saturate12(17'(sum_i >>> 8));
    rotate_q <= saturate12(17'(sum_q >>> 8));
    rotate_cosine <= multiply_cosine;
    rotate_sine <= multiply_sine;
    rotate_index <= multiply_index;
  end

  assign rotated_valid = rotate_valid;
  assign rotated_sign = {rotate_i[11], rotate_q[11]};

  // Slice, step 3
  logic [23:0] square_i;
  logic [23:0] square_q;
  logic [23:0] energy;
  logic [15:0] magnitude;
  logic [11:0] absolute_i;
  logic [11:0] absolute_q;
  logic [19:0] scaled_i256;
  logic [19:0] scaled_q256;
  logic [19:0] scaled_i148;
  logic [19:0] scaled_q148;
  logic [19:0] scaled_i106;
  logic [19:0] scaled_q106;
  logic [1:0]  ring;
  logic [2:0]  point;
  logic [7:0]  unit_i;
  logic [7:0]  unit_q;
  logic [3:0]  weight;

  assign square_i = rotate_i * rotate_i;
  assign square_q = rotate_q * rotate_q;
  assign energy = square_i + square_q;
  assign magnitude = 16'(energy >> 8);

  assign absolute_i = rotate_i[11] ? 12'(-rotate_i) : rotate_i;
  assign absolute_q = rotate_q[11] ? 12'(-rotate_q) : rotate_q;
  assign scaled_i256 = {absolute_i, 8'd0};
  assign scaled_q256 = {absolute_q, 8'd0};
  assign scaled_i148 = absolute_i * 20'd148;
  assign scaled_q148 = absolute_q * 20'd148;
  assign scaled_i106 = absolute_i * 20'd106;
  assign scaled_q106 = absolute_q * 20'd106;

  // Pick the ring
  always_comb begin
    if (magnitude < ring_edge1) begin
      ring = 2'd1;
    end else if (mod32 && magnitude >= ring_edge2) begin
      ring = 2'd3;
    end else begin
      ring = 2'd2;
    end
  end

  // Pick the template point of the ring
  always_comb begin
    if (ring == 2'd1) begin
      point = 3'd0;
    end else if (ring == 2'd2) begin
      if (scaled_q256 < scaled_i148) begin
        point = 3'd1;
      end else if (scaled_q148 < scaled_i256) begin
        point = 3'd2;
      end else begin
        point = 3'd3;
      end
    end else begin
      if (scaled_q256 < scaled_i106) begin
        point = 3'd4;
      end else if (absolute_q < absolute_i) begin
        point = 3'd5;
      end else if (scaled_q106 < scaled_i256) begin
        point = 3'd6;
      end else begin
        point = 3'd7;
      end
    end
  end

  // Look up the unit vector of the point
  always_comb begin
    case (point)
      3'd1: begin
        unit_i = 8'd246;
        unit_q = 8'd66;
      end
      3'd3: begin
        unit_i = 8'd66;
        unit_q = 8'd246;
      end
      3'd4: begin
        unit_i = 8'd250;
        unit_q = 8'd50;
      end
      3'd5: begin
        unit_i = 8'd212;
        unit_q = 8'd142;
      end
      3'd6: begin
        unit_i = 8'd142;
        unit_q = 8'd212;
      end
      3'd7: begin
        unit_i = 8'd50;
        unit_q = 8'd250;
      end
      default: begin
        unit_i = 8'd180;
        unit_q = 8'd180;
      end
    endcase
  end

  // Look up the ring weight
  always_comb begin
    case (ring)
      2'd1: weight = pd_weight[3:0];
      2'd2: weight = pd_weight[7:4];
      default: weight = pd_weight[11:8];
    endcase
  end

  logic               slice_valid;
  logic signed [11:0] slice_i;
  logic signed [11:0] slice_q;
  logic signed [8:0]  slice_cosine;
  logic signed [8:0]  slice_sine;
  logic [7:0]         slice_index;
  logic [1:0]         slice_ring;
  logic [2:0]         slice_point;
  logic signed [8:0]  slice_unit_i;
  logic signed [8:0]  slice_unit_q;
  logic [3:0]         slice_weight;

  always_ff @(posedge step_clk) begin
    if (rst) begin
      slice_valid <= 1'b0;
    end else begin
      slice_valid <= rotate_valid;
    end
    slice_i <= rotate_i;
    slice_q <= rotate_q;
    slice_cosine <= rotate_cosine;
    slice_sine <= rotate_sine;
    slice_index <= rotate_index;
    slice_ring <= ring;
    slice_point <= point;
    slice_unit_i <= rotate_i[11] ? -signed'({1'b0, unit_i}) : signed'({1'b0, unit_i});
    slice_unit_q <= rotate_q[11] ? -signed'({1'b0, unit_q}) : signed'({1'b0, unit_q});
    slice_weight <= weight;
  end

  // Detect the phase error, step 4
  logic signed [20:0] imaginary_qi;
  logic signed [20:0] imaginary_iq;
  logic signed [21:0] imaginary;
  logic signed [13:0] deviation;
  logic signed [18:0] weighted;
  logic               detect_valid;
  logic signed [11:0] detect_error;
  logic signed [11:0] detect_i;
  logic signed [11:0] detect_q;
  logic signed [8:0]  detect_cosine;
  logic signed [8:0]  detect_sine;
  logic [7:0]         detect_index;
  logic [1:0]         detect_ring;
  logic [2:0]         detect_point;

  assign imaginary_qi = slice_q * slice_unit_i;
  assign imaginary_iq = slice_i * slice_unit_q;
  assign imaginary = imaginary_qi - imaginary_iq;
  assign deviation = 14'(imaginary >>> 8);
  assign weighted = deviation * signed'({1'b0, slice_weight});

  always_ff @(posedge step_clk) begin
    if (rst) begin
      detect_valid <= 1'b0;
    end else begin
      detect_valid <= slice_valid;
    end
    detect_error <= saturate12(17'(weighted >>> 2));
    detect_i <= slice_i;
    detect_q <= slice_q;
    detect_cosine <= slice_cosine;
    detect_sine <= slice_sine;
    detect_index <= slice_index;
    detect_ring <= slice_ring;
    detect_point <= slice_point;
  end

  // Filter the loop, step 5
  logic signed [31:0] error_wide;
  logic [31:0]        proportional;
  logic signed [31:0] integral_step;
  logic signed [32:0] integral_sum;
  logic [31:0]        phase_next;
  logic [31:0]        phase;
  logic signed [31:0] integral;

  assign error_wide = 32'(detect_error);
  assign proportional = error_wide << kp;
  assign integral_step = error_wide << ki;
  assign integral_sum = integral + integral_step;
  assign phase_next = phase + integral + proportional + {step, 30'd0};

  always_ff @(posedge step_clk) begin
    if (rst) begin
      phase <= '0;
      integral <= '0;
    end else if (detect_valid) begin
      phase <= phase_next;
      integral <= saturate32(integral_sum);
    end
  end

  // Look up the cosine and sine, step 6
  logic [1:0] quadrant;
  logic [7:0] offset;
  logic [7:0] near;
  logic [7:0] far;

  assign quadrant = phase[31:30];
  assign offset = phase[29:22];
  assign near = quarter_sine({1'b0, offset});
  assign far = quarter_sine(9'd256 - {1'b0, offset});

  always_ff @(posedge step_clk) begin
    if (rst) begin
      cosine <= 9'sd255;
      sine <= 9'sd0;
    end else begin
      case (quadrant)
        2'd0: begin
          cosine <= signed'({1'b0, far});
          sine <= signed'({1'b0, near});
        end
        2'd1: begin
          cosine <= -signed'({1'b0, near});
          sine <= signed'({1'b0, far});
        end
        2'd2: begin
          cosine <= -signed'({1'b0, far});
          sine <= -signed'({1'b0, near});
        end
        default: begin
          cosine <= signed'({1'b0, near});
          sine <= -signed'({1'b0, far});
        end
      endcase
    end
  end

  // Mark each symbol that reaches the phase detector
  always_ff @(posedge clk) begin
    if (rst) begin
      decided_valid <= 1'b0;
    end else begin
      decided_valid <= sym_valid && slice_valid;
    end
  end

  assign decided_symbol = {detect_i, detect_q};
  assign decided_cosine = detect_cosine;
  assign decided_sine = detect_sine;
  assign decided_ring = detect_ring;
  assign decided_point = detect_point;
  assign decided_index = detect_index;

  // Check the loop latency
  // A phase error that moves the table address must change the cosine and
  // sine two symbol steps after it enters the loop filter. The symbol that
  // enters the rotator then is six steps after the one that made the error.
  property update_reaches_rotator;
    @(posedge step_clk) disable iff (rst)
      $past(detect_valid && phase_next[31:22] != phase[31:22], 2) |-> {cosine, sine} != $past({cosine, sine});
  endproperty

  assert property (update_reaches_rotator);

endmodule
