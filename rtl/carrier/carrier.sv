// Carrier partition

module carrier
  import demod_pkg::*;
(
  // Clocks and resets
  input  logic        clk_smp,
  input  logic        clk_sym,
  input  logic        rst_smp,
  input  logic        rst_sym,

  // Samples
  input  logic [15:0] smp_data,
  input  logic        smp_valid,
  input  logic [7:0]  smp_index,

  // Coefficients
  input  logic        coef_we,
  input  logic [4:0]  coef_addr,
  input  logic [23:0] coef_data,
  input  logic        coef_swap,
  output logic        coef_swapped,

  // Settings and status
  input  logic        set_mod,
  input  logic [7:0]  set_radius1,
  input  logic [7:0]  set_radius2,
  input  logic [7:0]  set_radius3,
  input  logic [15:0] set_ring_edge1,
  input  logic [15:0] set_ring_edge2,
  input  logic [11:0] set_pd_weight,
  input  logic [3:0]  set_kp,
  input  logic [3:0]  set_ki,
  input  logic [11:0] set_frame_len,
  input  logic [5:0]  set_sync_thresh,
  input  logic [3:0]  set_llr_shift,
  output logic        stat_lock,
  output logic        stat_sync,

  // Errors
  output logic [13:0] err_data,
  output logic [7:0]  err_index,
  output logic        err_pilot,
  output logic        err_lock,
  output logic        err_valid,

  // LLRs
  output logic [24:0] llr_data,
  output logic        llr_valid,
  output logic        llr_sof,

  // Scan
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int SUM_WIDTH = 25 + $clog2(SUBFILTERS);

  // Tie off the scan outputs
  // The layout flow inserts and stitches the chains.
  assign scan_out = '0;

  // Open every clock gate in test mode
  logic test_enable;

  assign test_enable = test_mode || scan_en;

  // Register the clk_smp inputs
  logic        rst_smp_q;
  logic [15:0] smp_data_q;
  logic        smp_valid_q;
  logic [7:0]  smp_index_q;
  logic        coef_we_q;
  logic [4:0]  coef_addr_q;
  logic [23:0] coef_data_q;
  logic        coef_swap_q;

  always_ff @(posedge clk_smp) begin
    rst_smp_q <= rst_smp;
    smp_data_q <= smp_data;
    smp_valid_q <= smp_valid;
    smp_index_q <= smp_index;
    coef_we_q <= coef_we;
    coef_addr_q <= coef_addr;
    coef_swap_q <= coef_swap;
  end

  // Register the coefficient word on a write
  // The gate opens on the port's coef_we rather than on coef_we_q, because the
  // shadow bank takes the word in the cycle of coef_we_q.
  logic coef_clk;

  clock_gate u_coef_gate (
    .clk         (clk_smp),
    .enable      (coef_we),
    .test_enable (test_enable),
    .gated_clk   (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    coef_data_q <= coef_data;
  end

  // Register the clk_sym reset
  logic rst_sym_q;

  always_ff @(posedge clk_sym) begin
    rst_sym_q <= rst_sym;
  end

  // Capture the settings
  // The capture clock runs only when a setting changes, and throughout a
  // reset, so that the registers leave every reset holding the port values.
  typedef struct packed {
    logic        mod32;
    logic [7:0]  radius1;
    logic [7:0]  radius2;
    logic [7:0]  radius3;
    logic [15:0] ring_edge1;
    logic [15:0] ring_edge2;
    logic [11:0] pd_weight;
    logic [3:0]  kp;
    logic [3:0]  ki;
    logic [11:0] frame_length;
    logic [5:0]  threshold;
    logic [3:0]  llr_shift;
  } settings_t;

  settings_t settings_port;
  settings_t settings;
  logic      settings_clk;

  assign settings_port = {set_mod, set_radius1, set_radius2, set_radius3, set_ring_edge1, set_ring_edge2, set_pd_weight, set_kp, set_ki, set_frame_len, set_sync_thresh, set_llr_shift};

  clock_gate u_settings_gate (
    .clk         (clk_sym),
    .enable      ((settings_port != settings) || rst_sym_q),
    .test_enable (test_enable),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    settings <= settings_port;
  end

  // Transform the sample blocks
  logic        bin_valid;
  logic [1:0]  bin_pair;
  logic [47:0] bin_data;
  logic [15:0] bin_index;

  ose_fft u_ose_fft (
    .clk         (clk_smp),
    .rst         (rst_smp_q),
    .test_enable (test_enable),
    .smp_valid   (smp_valid_q),
    .smp_data    (smp_data_q),
    .smp_index   (smp_index_q),
    .bin_valid   (bin_valid),
    .bin_pair    (bin_pair),
    .bin_data    (bin_data),
    .bin_index   (bin_index)
  );

  // Filter the bins
  logic                   filtered_valid;
  logic [1:0]             filtered_pair;
  logic [4*SUM_WIDTH-1:0] filtered_data;
  logic [15:0]            filtered_index;

  subfilter_bank u_subfilter_bank (
    .clk            (clk_smp),
    .rst            (rst_smp_q),
    .test_enable    (test_enable),
    .bin_valid      (bin_valid),
    .bin_pair       (bin_pair),
    .bin_data       (bin_data),
    .bin_index      (bin_index),
    .coef_we        (coef_we_q),
    .coef_addr      (coef_addr_q),
    .coef_data      (coef_data_q),
    .coef_swap      (coef_swap_q),
    .coef_swapped   (coef_swapped),
    .filtered_valid (filtered_valid),
    .filtered_pair  (filtered_pair),
    .filtered_data  (filtered_data),
    .filtered_index (filtered_index)
  );

  // Transform back to symbols
  logic        pair_valid;
  logic [47:0] pair_z;
  logic [15:0] pair_index;

  ose_ifft u_ose_ifft (
    .clk            (clk_smp),
    .rst            (rst_smp_q),
    .test_enable    (test_enable),
    .filtered_valid (filtered_valid),
    .filtered_pair  (filtered_pair),
    .filtered_data  (filtered_data),
    .filtered_index (filtered_index),
    .pair_valid     (pair_valid),
    .pair_z         (pair_z),
    .pair_index     (pair_index)
  );

  // Hand the symbols over to clk_sym
  logic        sym_valid;
  logic [23:0] sym_z;
  logic [7:0]  sym_index;

  sym_cdc u_sym_cdc (
    .clk_smp     (clk_smp),
    .clk_sym     (clk_sym),
    .rst_smp     (rst_smp_q),
    .rst_sym     (rst_sym_q),
    .test_enable (test_enable),
    .pair_valid  (pair_valid),
    .pair_z      (pair_z),
    .pair_index  (pair_index),
    .sym_valid   (sym_valid),
    .sym_z       (sym_z),
    .sym_index   (sym_index)
  );

  // Track the carrier phase
  logic              rotated_valid;
  logic [1:0]        rotated_sign;
  logic [1:0]        step;
  logic              decided_valid;
  logic [23:0]       decided_symbol;
  logic signed [8:0] decided_cosine;
  logic signed [8:0] decided_sine;
  logic [1:0]        decided_ring;
  logic [2:0]        decided_point;
  logic [7:0]        decided_index;

  carrier_loop u_carrier_loop (
    .clk            (clk_sym),
    .rst            (rst_sym_q),
    .test_enable    (test_enable),
    .sym_valid      (sym_valid),
    .sym_z          (sym_z),
    .sym_index      (sym_index),
    .mod32          (settings.mod32),
    .ring_edge1     (settings.ring_edge1),
    .ring_edge2     (settings.ring_edge2),
    .pd_weight      (settings.pd_weight),
    .kp             (settings.kp),
    .ki             (settings.ki),
    .rotated_valid  (rotated_valid),
    .rotated_sign   (rotated_sign),
    .step           (step),
    .decided_valid  (decided_valid),
    .decided_symbol (decided_symbol),
    .decided_cosine (decided_cosine),
    .decided_sine   (decided_sine),
    .decided_ring   (decided_ring),
    .decided_point  (decided_point),
    .decided_index  (decided_index)
  );

  // Find the frame
  logic       pilot;
  logic [1:0] pilot_sign;
  logic       start;
  logic       lock;

  frame_sync u_frame_sync (
    .clk           (clk_sym),
    .rst           (rst_sym_q),
    .test_enable   (test_enable),
    .advance       (sym_valid),
    .rotated_valid (rotated_valid),
    .rotated_sign  (rotated_sign),
    .frame_length  (settings.frame_length),
    .threshold     (settings.threshold),
    .step          (step),
    .pilot         (pilot),
    .pilot_sign    (pilot_sign),
    .start         (start),
    .lock          (lock),
    .stat_lock     (stat_lock),
    .stat_sync     (stat_sync)
  );

  // Form the errors
  err_gen u_err_gen (
    .clk            (clk_sym),
    .rst            (rst_sym_q),
    .test_enable    (test_enable),
    .decided_valid  (decided_valid),
    .decided_symbol (decided_symbol),
    .decided_cosine (decided_cosine),
    .decided_sine   (decided_sine),
    .decided_ring   (decided_ring),
    .decided_point  (decided_point),
    .decided_index  (decided_index),
    .pilot          (pilot),
    .pilot_sign     (pilot_sign),
    .lock           (lock),
    .radius1        (settings.radius1),
    .radius2        (settings.radius2),
    .radius3        (settings.radius3),
    .err_data       (err_data),
    .err_index      (err_index),
    .err_pilot      (err_pilot),
    .err_lock       (err_lock),
    .err_valid      (err_valid)
  );

  // Demap the symbols
  llr_demap u_llr_demap (
    .clk            (clk_sym),
    .rst            (rst_sym_q),
    .test_enable    (test_enable),
    .decided_valid  (decided_valid),
    .decided_symbol (decided_symbol),
    .start          (start),
    .mod32          (settings.mod32),
    .radius1        (settings.radius1),
    .radius2        (settings.radius2),
    .radius3        (settings.radius3),
    .llr_shift      (settings.llr_shift),
    .llr_data       (llr_data),
    .llr_valid      (llr_valid),
    .llr_sof        (llr_sof)
  );

endmodule
