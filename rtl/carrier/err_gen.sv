// Error generator

module err_gen (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_enable,

  // Decided symbols from the carrier loop
  input  logic              decided_valid,
  input  logic [23:0]       decided_symbol,
  input  logic signed [8:0] decided_cosine,
  input  logic signed [8:0] decided_sine,
  input  logic [1:0]        decided_ring,
  input  logic [2:0]        decided_point,
  input  logic [7:0]        decided_index,

  // Flags from the frame synchronizer
  input  logic              pilot,
  input  logic [1:0]        pilot_sign,
  input  logic              lock,

  // Ring radii
  input  logic [7:0]        radius1,
  input  logic [7:0]        radius2,
  input  logic [7:0]        radius3,

  // Errors
  output logic [13:0]       err_data,
  output logic [7:0]        err_index,
  output logic              err_pilot,
  output logic              err_lock,
  output logic              err_valid
);

  // Saturate to 7 bits
  function automatic logic signed [6:0] saturate7(input logic signed [12:0] value);
    if (value > 13'sd63) begin
      saturate7 = 7'sh3f;
    end else if (value < -13'sd64) begin
      saturate7 = 7'sh40;
    end else begin
      saturate7 = value[6:0];
    end
  endfunction

  // Clock the pipeline while a symbol is in flight
  logic error_clk;
  logic difference_valid;
  logic turn_valid;

  clock_gate u_error_gate (
    .clk         (clk),
    .enable      (decided_valid || difference_valid || turn_valid || err_valid || rst),
    .test_enable (test_enable),
    .gated_clk   (error_clk)
  );

  // Choose the reference, pilot point or decided point
  logic signed [11:0] symbol_i;
  logic signed [11:0] symbol_q;
  logic [7:0]         radius;
  logic [7:0]         unit_i;
  logic [7:0]         unit_q;
  logic [1:0]         negative;

  assign symbol_i = decided_symbol[23:12];
  assign symbol_q = decided_symbol[11:0];

  always_comb begin
    if (pilot || decided_ring == 2'd1) begin
      radius = radius1;
    end else if (decided_ring == 2'd2) begin
      radius = radius2;
    end else begin
      radius = radius3;
    end
  end

  always_comb begin
    case (pilot ? 3'd0 : decided_point)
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

  assign negative = pilot ? pilot_sign : {symbol_i[11], symbol_q[11]};

  // Place the reference and subtract the symbol
  logic [15:0]        scaled_i;
  logic [15:0]        scaled_q;
  logic signed [10:0] reference_i;
  logic signed [10:0] reference_q;
  logic signed [12:0] difference_i;
  logic signed [12:0] difference_q;
  logic signed [8:0]  difference_cosine;
  logic signed [8:0]  difference_sine;
  logic [7:0]         difference_index;
  logic               difference_pilot;
  logic               difference_lock;

  assign scaled_i = radius * unit_i;
  assign scaled_q = radius * unit_q;
  assign reference_i = negative[1] ? -signed'(11'(scaled_i >> 6)) : signed'(11'(scaled_i >> 6));
  assign reference_q = negative[0] ? -signed'(11'(scaled_q >> 6)) : signed'(11'(scaled_q >> 6));

  always_ff @(posedge error_clk) begin
    if (rst) begin
      difference_valid <= 1'b0;
    end else begin
      difference_valid <= decided_valid;
    end
    difference_i <= 13'(reference_i) - 13'(symbol_i);
    difference_q <= 13'(reference_q) - 13'(symbol_q);
    difference_cosine <= decided_cosine;
    difference_sine <= decided_sine;
    difference_index <= decided_index;
    difference_pilot <= pilot;
    difference_lock <= lock;
  end

  // Turn the error back by the symbol's own phase
  logic signed [21:0] turn_ic;
  logic signed [21:0] turn_qs;
  logic signed [21:0] turn_qc;
  logic signed [21:0] turn_is;
  logic [7:0]         turn_index;
  logic               turn_pilot;
  logic               turn_lock;

  always_ff @(posedge error_clk) begin
    if (rst) begin
      turn_valid <= 1'b0;
    end else begin
      turn_valid <= difference_valid;
    end
    turn_ic <= difference_i * difference_cosine;
    turn_qs <= difference_q * difference_sine;
    turn_qc <= difference_q * difference_cosine;
    turn_is <= difference_i * difference_sine;
    turn_index <= difference_index;
    turn_pilot <= difference_pilot;
    turn_lock <= difference_lock;
  end

  // Scale and clip the error
  logic signed [22:0] error_i;
  logic signed [22:0] error_q;

  assign error_i = turn_ic - turn_qs;
  assign error_q = turn_qc + turn_is;

  always_ff @(posedge error_clk) begin
    if (rst) begin
      err_valid <= 1'b0;
      err_pilot <= 1'b0;
      err_lock <= 1'b0;
    end else begin
      err_valid <= turn_valid;
      err_pilot <= turn_pilot;
      err_lock <= turn_lock;
    end
    err_data <= {saturate7(13'(error_i >>> 10)), saturate7(13'(error_q >>> 10))};
    err_index <= turn_index;
  end

endmodule
