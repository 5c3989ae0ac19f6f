// Sub-filter bank

module subfilter_bank
  import demod_pkg::*;
#(
  localparam int SUM_WIDTH = 25 + $clog2(SUBFILTERS)
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     test_enable,

  // Bin pairs from the forward FFT
  input  logic                     bin_valid,
  input  logic [1:0]               bin_pair,
  input  logic [47:0]              bin_data,
  input  logic [15:0]              bin_index,

  // Spectrum load
  input  logic                     coef_we,
  input  logic [4:0]               coef_addr,
  input  logic [23:0]              coef_data,
  input  logic                     coef_swap,
  output logic                     coef_swapped,

  // Filtered pairs, {Y(2m+1), Y(2m)} with m = filtered_pair
  output logic                     filtered_valid,
  output logic [1:0]               filtered_pair,
  output logic [4*SUM_WIDTH-1:0]   filtered_data,
  output logic [15:0]              filtered_index
);

  localparam int STAGES = SUBFILTERS > 1 ? 4 : 3;

  // Swap between blocks
  // A request is registered first, so a bin written in the cycle of the
  // coef_swap pulse is part of the swap. The copy may not fall between two
  // bin pairs of one block, so it waits for the end of pair 3.
  logic block_open;
  logic swap_pending;
  logic swap_now;

  assign block_open = bin_valid && bin_pair != 2'd3;
  assign swap_now = !rst && swap_pending && !block_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      swap_pending <= 1'b0;
      coef_swapped <= 1'b0;
    end else begin
      swap_pending <= coef_swap || (swap_pending && !swap_now);
      coef_swapped <= swap_now;
    end
  end

  // Shadow bank, one gated clock per bin word
  logic [23:0] shadow [SUBFILTERS][8];

  for (genvar p = 0; p < SUBFILTERS; p++) begin : g_shadow
    for (genvar k = 0; k < 8; k++) begin : g_bin
      logic        write_enable;
      logic        word_clk;
      logic [23:0] word;

      assign write_enable = coef_we && !rst && coef_addr == 5'(8 * p + k);

      clock_gate u_gate (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (test_enable),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word <= coef_data;
      end

      assign shadow[p][k] = word;
    end
  end

  // Active bank, loaded from the shadow bank by a swap
  // Neither bank is reset, so a carrier reset keeps the spectra in use.
  logic [23:0] active [SUBFILTERS][8];

  for (genvar p = 0; p < SUBFILTERS; p++) begin : g_active
    logic        swap_clk;
    logic [23:0] words [8];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (swap_now),
      .test_enable (test_enable),
      .gated_clk   (swap_clk)
    );

    always_ff @(posedge swap_clk) begin
      words <= shadow[p];
    end

    assign active[p] = words;
  end

  // Block delay line in bin-pair order, entry 4p-1 holds block b-p
  logic [47:0] delayed [SUBFILTERS];
  logic        tap_live [SUBFILTERS];

  assign delayed[0] = bin_data;
  assign tap_live[0] = 1'b1;

  if (SUBFILTERS > 1) begin : g_delay
    logic        delay_clk;
    logic [47:0] delay_line [4 * (SUBFILTERS - 1)];
    logic [1:0]  blocks_seen;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (bin_valid),
      .test_enable (test_enable),
      .gated_clk   (delay_clk)
    );

    always_ff @(posedge delay_clk) begin
      delay_line[0] <= bin_data;
      for (int n = 1; n < 4 * (SUBFILTERS - 1); n++) begin
        delay_line[n] <= delay_line[n - 1];
      end
    end

    // Count blocks since reset, since older blocks count as zero
    always_ff @(posedge clk) begin
      if (rst) begin
        blocks_seen <= '0;
      end else if (bin_valid && bin_pair == 2'd3 && blocks_seen != 2'(SUBFILTERS - 1)) begin
        blocks_seen <= blocks_seen + 2'd1;
      end
    end

    for (genvar p = 1; p < SUBFILTERS; p++) begin : g_tap
      assign delayed[p] = delay_line[4 * p - 1];
      assign tap_live[p] = blocks_seen >= 2'(p);
    end
  end

  // Products per sub-filter and bin slot
  logic [49:0] product [SUBFILTERS][2];

  for (genvar p = 0; p < SUBFILTERS; p++) begin : g_tap_product
    for (genvar s = 0; s < 2; s++) begin : g_slot
      logic [23:0] operand;
      logic [23:0] coefficient;

      assign operand = tap_live[p] ? delayed[p][24 * s +: 24] : '0;
      assign coefficient = active[p][{bin_pair, 1'(s)}];

      complex_multiplier u_multiplier (
        .clk          (clk),
        .multiplicand (operand),
        .multiplier   (coefficient),
        .product      (product[p][s])
      );
    end
  end

  // Sum over sub-filters
  if (SUBFILTERS > 1) begin : g_sum
    logic signed [SUM_WIDTH-1:0] sum_i [2];
    logic signed [SUM_WIDTH-1:0] sum_q [2];

    always_comb begin
      for (int s = 0; s < 2; s++) begin
        sum_i[s] = '0;
        sum_q[s] = '0;
        for (int p = 0; p < SUBFILTERS; p++) begin
          sum_i[s] = sum_i[s] + SUM_WIDTH'($signed(product[p][s][49:25]));
          sum_q[s] = sum_q[s] + SUM_WIDTH'($signed(product[p][s][24:0]));
        end
      end
    end

    always_ff @(posedge clk) begin
      filtered_data <= {sum_i[1], sum_q[1], sum_i[0], sum_q[0]};
    end
  end else begin : g_single
    assign filtered_data = {product[0][1], product[0][0]};
  end

  // Valid and pair alongside the products
  logic [STAGES-1:0] valid_pipe;
  logic [1:0]        pair_pipe [STAGES];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[STAGES-2:0], bin_valid};
    end
  end

  always_ff @(posedge clk) begin
    pair_pipe[0] <= bin_pair;
    for (int n = 1; n < STAGES; n++) begin
      pair_pipe[n] <= pair_pipe[n - 1];
    end
  end

  assign filtered_valid = valid_pipe[STAGES-1];
  assign filtered_pair = pair_pipe[STAGES-1];

  // Block index, taken with the last pair
  logic index_clk;

  clock_gate u_index_gate (
    .clk         (clk),
    .enable      (bin_valid && bin_pair == 2'd3),
    .test_enable (test_enable),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    filtered_index <= bin_index;
  end

endmodule
