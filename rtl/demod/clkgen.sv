// Clock generator

module clkgen #(
  parameter int STAGES = 4
) (
  input  logic       clk_smp,
  input  logic       clk_cfg,
  input  logic       rst,
  input  logic       test_mode,
  input  logic       scan_en,

  // Global reset at the west site, for its gates
  input  logic       west_rst_global,

  // Test controls and clocks of the west site
  output logic       test_enable,
  output logic       cfg_clock,
  output logic       west_clk_sym,
  output logic       west_clk_adp,

  // Divider enables at the carrier sites
  output logic [3:0] site_sym_phase,
  output logic [3:0] site_adp_phase
);

  // Count the clk_smp phase
  logic [1:0] phase_count;

  always_ff @(posedge clk_smp) begin
    if (rst) begin
      phase_count <= '0;
    end else begin
      phase_count <= phase_count + 2'd1;
    end
  end

  // Mark the cycles before clk_sym and clk_adp edges
  logic sym_phase;
  logic adp_phase;

  assign sym_phase = phase_count[0];
  assign adp_phase = phase_count == 2'd3;

  // Carry the enables to every site through equal pipelines
  logic west_sym_phase;
  logic west_adp_phase;

  delay_line #(
    .WIDTH  (2),
    .STAGES (STAGES)
  ) u_west_enable (
    .clk (clk_smp),
    .d   ({sym_phase, adp_phase}),
    .q   ({west_sym_phase, west_adp_phase})
  );

  for (genvar k = 0; k < 4; k++) begin : g_site
    delay_line #(
      .WIDTH  (2),
      .STAGES (STAGES)
    ) u_site_enable (
      .clk (clk_smp),
      .d   ({sym_phase, adp_phase}),
      .q   ({site_sym_phase[k], site_adp_phase[k]})
    );
  end

  // Open every gate in scan
  assign test_enable = scan_en | test_mode;

  // Gate the west clk_sym and clk_adp leaves
  logic west_sym_enable;
  logic west_adp_enable;

  assign west_sym_enable = west_sym_phase | west_rst_global;
  assign west_adp_enable = west_adp_phase | west_rst_global;

  clock_gate u_sym_gate (
    .clk         (clk_smp),
    .enable      (west_sym_enable),
    .test_enable (test_enable),
    .gated_clk   (west_clk_sym)
  );

  clock_gate u_adp_gate (
    .clk         (clk_smp),
    .enable      (west_adp_enable),
    .test_enable (test_enable),
    .gated_clk   (west_clk_adp)
  );

  // Give the clk_cfg domain the west clk_smp leaf in test mode
  clock_mux u_cfg_mux (
    .clk0    (clk_cfg),
    .clk1    (clk_smp),
    .select  (test_mode),
    .clk_out (cfg_clock)
  );

endmodule
