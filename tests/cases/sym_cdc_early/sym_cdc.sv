// Symbol handover to clk_sym, offer window one cycle early

module sym_cdc (
  input  logic        clk_smp,
  input  logic        clk_sym,
  input  logic        rst_smp,
  input  logic        rst_sym,
  input  logic        test_enable,

  // Symbol pair on clk_smp
  input  logic        pair_valid,
  input  logic [47:0] pair_z,
  input  logic [15:0] pair_index,

  // Symbols on clk_sym
  output logic        sym_valid,
  output logic [23:0] sym_z,
  output logic [7:0]  sym_index
);

  // Pair registers, held until the next pair
  logic [47:0] held_z;
  logic [15:0] held_index;
  logic        pair_clk;

  clock_gate u_pair_gate (
    .clk         (clk_smp),
    .enable      (pair_valid),
    .test_enable (test_enable),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    held_z <= pair_z;
    held_index <= pair_index;
  end

  // Offer window
  // The window opens with the load instead of one cycle after it, so the
  // clk_sym edge right after the load can take a pair that changed one
  // clk_smp cycle earlier.
  logic loaded;
  logic loaded_late;
  logic offer;

  always_ff @(posedge clk_smp) begin
    if (rst_smp) begin
      loaded <= 1'b0;
      loaded_late <= 1'b0;
      offer <= 1'b0;
    end else begin
      loaded <= pair_valid;
      loaded_late <= loaded;
      offer <= pair_valid || loaded;
    end
  end

  // Take the pair, first symbol out at once and second one cycle later
  logic [23:0] second_z;
  logic [7:0]  second_index;
  logic        second_pending;
  logic        offer_clk;

  always_ff @(posedge clk_sym) begin
    if (rst_sym) begin
      sym_valid <= 1'b0;
      second_pending <= 1'b0;
    end else begin
      sym_valid <= offer || second_pending;
      second_pending <= offer;
    end
  end

  always_ff @(posedge clk_sym) begin
    if (offer) begin
      sym_z <= held_z[23:0];
      sym_index <= held_index[7:0];
    end else if (second_pending) begin
      sym_z <= second_z;
      sym_index <= second_index;
    end
  end

  clock_gate u_second_gate (
    .clk         (clk_sym),
    .enable      (offer),
    .test_enable (test_enable),
    .gated_clk   (offer_clk)
  );

  always_ff @(posedge offer_clk) begin
    second_z <= held_z[47:24];
    second_index <= held_index[15:8];
  end

  // Check the multicycle path
  // Every pair that clk_sym takes must have stood unchanged through the clk_smp edge before the capture edge, which
  // is what the two-cycle constraint on the pair registers assumes. The check waits for the first clk_smp reset,
  // since a gate-level top starts its registers at random and may offer a pair before any reset. The shadow copy
  // is for simulation only.
`ifndef SYNTHESIS
  logic [63:0] held_before;
  logic        reset_seen = 1'b0;

  always_ff @(posedge clk_smp) begin
    held_before <= {held_z, held_index};
    if (rst_smp) begin
      reset_seen <= 1'b1;
    end
  end

  pair_stable_two_cycles: assert property (
    @(posedge clk_sym) disable iff (rst_sym || !reset_seen)
    offer |-> {held_z, held_index} == held_before
  ) else $error("sym_cdc: clk_sym took a pair one clk_smp cycle after it changed");
`endif

endmodule
