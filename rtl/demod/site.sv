// Carrier site

module site #(
  parameter int INDEX = 0
) (
  input  logic        clk_smp,
  input  logic        test_enable,

  // Enables and resets at the site, clk_smp
  input  logic        sym_phase,
  input  logic        adp_phase,
  input  logic        carrier_on,
  input  logic        rst_global,
  input  logic        rst_adp,
  input  logic        rst_engine,
  input  logic        rst_smp,
  input  logic        rst_sym,

  // North port
  input  logic [15:0] north_data,
  input  logic        north_valid,

  // Partition clocks and resets
  output logic        partition_clk_smp,
  output logic        partition_clk_sym,
  output logic        partition_rst_smp,
  output logic        partition_rst_sym,

  // Partition samples and coefficients, clk_smp
  output logic [15:0] smp_data,
  output logic        smp_valid,
  output logic [7:0]  smp_index,
  output logic        coef_we,
  output logic [4:0]  coef_addr,
  output logic [23:0] coef_data,
  output logic        coef_swap,
  input  logic        coef_swapped,

  // Partition settings, status and errors, clk_sym
  output logic        set_mod,
  output logic [7:0]  set_radius1,
  output logic [7:0]  set_radius2,
  output logic [7:0]  set_radius3,
  output logic [15:0] set_ring_edge1,
  output logic [15:0] set_ring_edge2,
  output logic [11:0] set_pd_weight,
  output logic [3:0]  set_kp,
  output logic [3:0]  set_ki,
  output logic [11:0] set_frame_len,
  output logic [5:0]  set_sync_thresh,
  output logic [3:0]  set_llr_shift,
  input  logic        stat_lock,
  input  logic        stat_sync,
  input  logic [13:0] err_data,
  input  logic [7:0]  err_index,
  input  logic        err_pilot,
  input  logic        err_lock,
  input  logic        err_valid,

  // Register bus, clk_adp
  input  logic        rbus_write,
  input  logic [7:0]  rbus_address,
  input  logic [15:0] rbus_data,
  output logic [15:0] rbus_rdata,

  // Engine settings and block report, clk_adp
  output logic [1:0]  adapt_mode,
  output logic [11:0] frame_length,
  output logic [2:0]  step_shift,
  output logic [4:0]  leak_shift,
  output logic [15:0] train_updates,
  output logic        block_valid,
  output logic [7:0]  block_index,
  output logic        block_pilot,
  output logic        block_lock,

  // History bus, clk_adp
  input  logic [1:0]  hbus_select,
  input  logic        hbus_read,
  input  logic [7:0]  hbus_address,
  output logic [31:0] hbus_sample,
  output logic [15:0] hbus_error,

  // Coefficient bus and swap report, clk_adp
  input  logic [1:0]  cbus_select,
  input  logic        cbus_write,
  input  logic [4:0]  cbus_address,
  input  logic [23:0] cbus_data,
  input  logic        cbus_swap,
  output logic        report_valid,
  output logic        report_dropped,
  input  logic        report_take
);

  // Gate the site's clocks from the local clk_smp leaf
  logic smp_enable;
  logic sym_enable;
  logic adp_enable;
  logic clk_adp;

  assign smp_enable = carrier_on | rst_global;
  assign sym_enable = (sym_phase & carrier_on) | rst_global;
  assign adp_enable = adp_phase | rst_global;

  clock_gate u_smp_gate (
    .clk         (clk_smp),
    .enable      (smp_enable),
    .test_enable (test_enable),
    .gated_clk   (partition_clk_smp)
  );

  clock_gate u_sym_gate (
    .clk         (clk_smp),
    .enable      (sym_enable),
    .test_enable (test_enable),
    .gated_clk   (partition_clk_sym)
  );

  clock_gate u_adp_gate (
    .clk         (clk_smp),
    .enable      (adp_enable),
    .test_enable (test_enable),
    .gated_clk   (clk_adp)
  );

  // Retime the divided-clock resets in their own domains
  // Each flop gives its reset's fanout a whole period of its domain instead
  // of one clk_smp cycle. The partition's port register drives its pin alone.
  logic rst_sym_retimed;
  logic rst_adp_retimed;
  logic rst_engine_retimed;

  always_ff @(posedge partition_clk_sym) begin
    rst_sym_retimed <= rst_sym;
    partition_rst_sym <= rst_sym;
  end

  always_ff @(posedge clk_adp) begin
    rst_adp_retimed <= rst_adp;
    rst_engine_retimed <= rst_engine;
  end

  // Sample path and its history
  logic        sample_write;
  logic [7:0]  sample_address;
  logic [31:0] sample_word;
  logic [7:0]  epoch_start;
  logic [8:0]  epoch_words;

  site_samples u_samples (
    .clk             (partition_clk_smp),
    .rst_global      (rst_global),
    .rst             (rst_smp),
    .north_data      (north_data),
    .north_valid     (north_valid),
    .partition_rst   (partition_rst_smp),
    .smp_data        (smp_data),
    .smp_valid       (smp_valid),
    .smp_index       (smp_index),
    .history_write   (sample_write),
    .history_address (sample_address),
    .history_data    (sample_word),
    .epoch_start     (epoch_start),
    .epoch_words     (epoch_words)
  );

  // Error path, its history and the block report
  logic        error_write;
  logic [7:0]  error_address;
  logic [15:0] error_word;
  logic [1:0]  status;
  logic [7:0]  block_epoch_start;
  logic [8:0]  block_epoch_words;
  logic        history_read;

  site_errors u_errors (
    .clk_sym           (partition_clk_sym),
    .rst_sym           (rst_sym_retimed),
    .rst_global        (rst_global),
    .clk_adp           (clk_adp),
    .rst_adp           (rst_adp_retimed),
    .err_data          (err_data),
    .err_index         (err_index),
    .err_pilot         (err_pilot),
    .err_lock          (err_lock),
    .err_valid         (err_valid),
    .stat_lock         (stat_lock),
    .stat_sync         (stat_sync),
    .epoch_start       (epoch_start),
    .epoch_words       (epoch_words),
    .history_read      (history_read),
    .status            (status),
    .history_write     (error_write),
    .history_address   (error_address),
    .history_data      (error_word),
    .block_valid       (block_valid),
    .block_index       (block_index),
    .block_pilot       (block_pilot),
    .block_lock        (block_lock),
    .block_epoch_start (block_epoch_start),
    .block_epoch_words (block_epoch_words)
  );

  // Error power of each window
  logic [15:0] error_power;

  site_error_power u_power (
    .clk_sym    (partition_clk_sym),
    .rst_sym    (rst_sym_retimed),
    .word_valid (error_write),
    .word       (error_word[13:0]),
    .power      (error_power)
  );

  // Carrier registers
  site_settings #(
    .INDEX (INDEX)
  ) u_settings (
    .clk_adp         (clk_adp),
    .rst_adp         (rst_adp_retimed),
    .clk_sym         (partition_clk_sym),
    .rst_sym         (rst_sym_retimed),
    .test_enable     (test_enable),
    .rbus_write      (rbus_write),
    .rbus_address    (rbus_address),
    .rbus_data       (rbus_data),
    .rbus_rdata      (rbus_rdata),
    .status          (status),
    .error_power     (error_power),
    .set_mod         (set_mod),
    .set_radius1     (set_radius1),
    .set_radius2     (set_radius2),
    .set_radius3     (set_radius3),
    .set_ring_edge1  (set_ring_edge1),
    .set_ring_edge2  (set_ring_edge2),
    .set_pd_weight   (set_pd_weight),
    .set_kp          (set_kp),
    .set_ki          (set_ki),
    .set_frame_len   (set_frame_len),
    .set_sync_thresh (set_sync_thresh),
    .set_llr_shift   (set_llr_shift),
    .adapt_mode      (adapt_mode),
    .frame_length    (frame_length),
    .step_shift      (step_shift),
    .leak_shift      (leak_shift),
    .train_updates   (train_updates)
  );

  // Select this carrier's histories
  assign history_read = hbus_read && hbus_select == 2'(INDEX);

  // Coefficient relay and update tracking
  site_relay #(
    .INDEX (INDEX)
  ) u_relay (
    .clk_adp        (clk_adp),
    .rst_adp        (rst_adp_retimed),
    .rst_engine     (rst_engine_retimed),
    .clk_smp        (partition_clk_smp),
    .rst_global     (rst_global),
    .adp_phase      (adp_phase),
    .rst_smp        (rst_smp),
    .cbus_select    (cbus_select),
    .cbus_write     (cbus_write),
    .cbus_address   (cbus_address),
    .cbus_data      (cbus_data),
    .cbus_swap      (cbus_swap),
    .history_read   (history_read),
    .coef_we        (coef_we),
    .coef_addr      (coef_addr),
    .coef_data      (coef_data),
    .coef_swap      (coef_swap),
    .coef_swapped   (coef_swapped),
    .report_valid   (report_valid),
    .report_dropped (report_dropped),
    .report_take    (report_take)
  );

  // Read both histories when the engine selects this carrier
  logic        history_selected;
  logic        history_blank;
  logic [31:0] sample_read_data;
  logic [15:0] error_read_data;

  always_ff @(posedge clk_adp) begin
    if (rst_adp_retimed) begin
      history_selected <= 1'b0;
    end else begin
      history_selected <= history_read;
    end
  end

  // Read a sample word that the block's epoch has not written as zero
  // The distance is taken in eight bits, modulo the 256 words.
  logic [7:0] read_distance;

  assign read_distance = hbus_address - block_epoch_start;

  always_ff @(posedge clk_adp) begin
    history_blank <= {1'b0, read_distance} >= block_epoch_words;
  end

  sram_2p_256x32 u_smp_hist (
    .write_clk     (partition_clk_smp),
    .write         (sample_write),
    .write_address (sample_address),
    .write_data    (sample_word),
    .read_clk      (clk_adp),
    .read          (history_read),
    .read_address  (hbus_address),
    .read_data     (sample_read_data)
  );

  sram_2p_256x16 u_err_hist (
    .write_clk     (partition_clk_sym),
    .write         (error_write),
    .write_address (error_address),
    .write_data    (error_word),
    .read_clk      (clk_adp),
    .read          (history_read),
    .read_address  (hbus_address),
    .read_data     (error_read_data)
  );

  // Gate the read data onto the shared bus
  assign hbus_sample = sample_read_data & {32{history_selected && !history_blank}};
  assign hbus_error = error_read_data & {16{history_selected}};

endmodule
