// Demodulator top

module demod (
  // West pins
  input  logic        clk_smp,
  input  logic        clk_cfg,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // North sample ports
  input  logic [15:0] smp0_data,
  input  logic        smp0_valid,
  input  logic [15:0] smp1_data,
  input  logic        smp1_valid,
  input  logic [15:0] smp2_data,
  input  logic        smp2_valid,
  input  logic [15:0] smp3_data,
  input  logic        smp3_valid,

  // South LLR ports
  output logic [24:0] llr0_data,
  output logic        llr0_valid,
  output logic        llr0_sof,
  output logic [24:0] llr1_data,
  output logic        llr1_valid,
  output logic        llr1_sof,
  output logic [24:0] llr2_data,
  output logic        llr2_valid,
  output logic        llr2_sof,
  output logic [24:0] llr3_data,
  output logic        llr3_valid,
  output logic        llr3_sof,
  output logic        llr_clk,

  // Register port
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [15:0] cfg_rdata
);

  // Pipeline depth from the clock root to every site
  localparam int SITE_STAGES = 4;

  // Clocks and resets
  logic       test_enable;
  logic       cfg_clock;
  logic       west_clk_sym;
  logic       west_clk_adp;
  logic       rst_cfg;
  logic       rst_sync;
  logic       west_rst_global;
  logic       west_rst_adp;
  logic       west_rst_engine;
  logic [3:0] carrier_active;
  logic [3:0] site_sym_phase;
  logic [3:0] site_adp_phase;
  logic [3:0] site_rst_global;
  logic [3:0] site_rst_adp;
  logic [3:0] site_rst_engine;
  logic [3:0] site_rst_smp;
  logic [3:0] site_rst_sym;
  logic [3:0] site_carrier_on;

  clkgen #(
    .STAGES (SITE_STAGES)
  ) u_clkgen (
    .clk_smp         (clk_smp),
    .clk_cfg         (clk_cfg),
    .rst             (rst_sync),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .west_rst_global (west_rst_global),
    .test_enable     (test_enable),
    .cfg_clock       (cfg_clock),
    .west_clk_sym    (west_clk_sym),
    .west_clk_adp    (west_clk_adp),
    .site_sym_phase  (site_sym_phase),
    .site_adp_phase  (site_adp_phase)
  );

  logic [3:0] carrier_enable;
  logic [8:0] soft_reset;
  logic [8:0] reset_busy;

  rstgen #(
    .STAGES (SITE_STAGES)
  ) u_rstgen (
    .clk_smp         (clk_smp),
    .cfg_clock       (cfg_clock),
    .west_clk_adp    (west_clk_adp),
    .rst_n           (rst_n),
    .carrier_enable  (carrier_enable),
    .soft_reset      (soft_reset),
    .reset_busy      (reset_busy),
    .rst_cfg         (rst_cfg),
    .rst_sync        (rst_sync),
    .carrier_active  (carrier_active),
    .west_rst_global (west_rst_global),
    .west_rst_adp    (west_rst_adp),
    .west_rst_engine (west_rst_engine),
    .site_rst_global (site_rst_global),
    .site_rst_adp    (site_rst_adp),
    .site_rst_engine (site_rst_engine),
    .site_rst_smp    (site_rst_smp),
    .site_rst_sym    (site_rst_sym),
    .site_carrier_on (site_carrier_on)
  );

  // Forward the west clk_sym leaf to the decoders
  assign llr_clk = west_clk_sym;

  // Leave the scan chains to the layout flow
  assign scan_out = '0;

  // Register port and its crossing into clk_adp
  logic        seed_bank_cfg;
  logic [1:0]  seed_request;
  logic [1:0]  seed_slot_bank;
  logic [15:0] seed_slot_address;
  logic [63:0] seed_slot_data;
  logic [1:0]  seed_done;
  logic        bus_request;
  logic        bus_write;
  logic [7:0]  bus_address;
  logic [15:0] bus_wdata;
  logic        bus_done;
  logic [15:0] bus_rdata;

  reg_port u_reg_port (
    .clk               (cfg_clock),
    .rst               (rst_cfg),
    .cfg_req           (cfg_req),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .carrier_enable    (carrier_enable),
    .soft_reset        (soft_reset),
    .reset_busy        (reset_busy),
    .seed_bank         (seed_bank_cfg),
    .seed_request      (seed_request),
    .seed_slot_bank    (seed_slot_bank),
    .seed_slot_address (seed_slot_address),
    .seed_slot_data    (seed_slot_data),
    .seed_done         (seed_done),
    .bus_request       (bus_request),
    .bus_write         (bus_write),
    .bus_address       (bus_address),
    .bus_wdata         (bus_wdata),
    .bus_done          (bus_done),
    .bus_rdata         (bus_rdata)
  );

  // Register bus and engine registers
  logic        rbus_write;
  logic [7:0]  rbus_address;
  logic [15:0] rbus_data;
  logic [15:0] rbus_rdata;
  logic [15:0] site_rdata [4];
  logic        command_valid;
  logic [1:0]  command_carrier;
  logic [1:0]  command_profile;
  logic [1:0]  tap_carrier;
  logic [3:0]  tap_index;
  logic [15:0] tap_i;
  logic [15:0] tap_q;
  logic [15:0] update_count;
  logic [15:0] drop_count;
  logic [3:0]  swap_pending;
  logic [3:0]  training;
  logic [3:0]  seeded;
  logic        engine_busy;

  assign rbus_rdata = site_rdata[0] | site_rdata[1] | site_rdata[2] | site_rdata[3];

  register_bridge u_register_bridge (
    .clk             (west_clk_adp),
    .rst             (west_rst_adp),
    .engine_rst      (west_rst_engine),
    .bus_request     (bus_request),
    .bus_write       (bus_write),
    .bus_address     (bus_address),
    .bus_wdata       (bus_wdata),
    .bus_done        (bus_done),
    .bus_rdata       (bus_rdata),
    .rbus_write      (rbus_write),
    .rbus_address    (rbus_address),
    .rbus_data       (rbus_data),
    .rbus_rdata      (rbus_rdata),
    .command_valid   (command_valid),
    .command_carrier (command_carrier),
    .command_profile (command_profile),
    .tap_carrier     (tap_carrier),
    .tap_index       (tap_index),
    .tap_i           (tap_i),
    .tap_q           (tap_q),
    .update_count    (update_count),
    .drop_count      (drop_count),
    .swap_pending    (swap_pending),
    .training        (training),
    .seeded          (seeded),
    .busy            (engine_busy)
  );

  // Seed tables, the engine reading the active bank
  logic        seed_bank;
  logic        seed_read;
  logic        seed_read_bank;
  logic [7:0]  seed_address;
  logic [31:0] seed_data;
  logic [1:0]  table_enable;
  logic [1:0]  table_write;
  logic [15:0] table_address;
  logic [31:0] table_write_data;
  logic [63:0] table_read_data;

  seed_port u_seed_port (
    .clk               (west_clk_adp),
    .rst               (west_rst_adp),
    .seed_bank_cfg     (seed_bank_cfg),
    .seed_request      (seed_request),
    .seed_slot_bank    (seed_slot_bank),
    .seed_slot_address (seed_slot_address),
    .seed_slot_data    (seed_slot_data),
    .seed_done         (seed_done),
    .seed_bank         (seed_bank),
    .seed_read         (seed_read),
    .seed_read_bank    (seed_read_bank),
    .seed_address      (seed_address),
    .seed_data         (seed_data),
    .table_enable      (table_enable),
    .table_write       (table_write),
    .table_address     (table_address),
    .table_write_data  (table_write_data),
    .table_read_data   (table_read_data)
  );

  sram_1p_256x32 u_seed0 (
    .clk        (west_clk_adp),
    .enable     (table_enable[0]),
    .write      (table_write[0]),
    .address    (table_address[7:0]),
    .write_data (table_write_data),
    .read_data  (table_read_data[31:0])
  );

  sram_1p_256x32 u_seed1 (
    .clk        (west_clk_adp),
    .enable     (table_enable[1]),
    .write      (table_write[1]),
    .address    (table_address[15:8]),
    .write_data (table_write_data),
    .read_data  (table_read_data[63:32])
  );

  // Engine buses, carrier 0 in the low bits
  logic [7:0]  adapt_mode;
  logic [47:0] frame_length;
  logic [11:0] step_shift;
  logic [19:0] leak_shift;
  logic [63:0] train_updates;
  logic [3:0]  block_valid;
  logic [31:0] block_index;
  logic [3:0]  block_pilot;
  logic [3:0]  block_lock;
  logic [1:0]  hbus_select;
  logic        hbus_read;
  logic [7:0]  hbus_address;
  logic [31:0] hbus_sample;
  logic [15:0] hbus_error;
  logic [31:0] site_sample [4];
  logic [15:0] site_error [4];
  logic [1:0]  cbus_select;
  logic        cbus_write;
  logic [4:0]  cbus_address;
  logic [23:0] cbus_data;
  logic        cbus_swap;
  logic [3:0]  report_valid;
  logic [3:0]  report_dropped;
  logic [3:0]  report_take;

  // Merge the sites' gated history data
  assign hbus_sample = site_sample[0] | site_sample[1] | site_sample[2] | site_sample[3];
  assign hbus_error = site_error[0] | site_error[1] | site_error[2] | site_error[3];

  adapt_engine u_engine (
    .clk             (west_clk_adp),
    .rst             (west_rst_engine),
    .test_enable     (test_enable),
    .command_valid   (command_valid),
    .command_carrier (command_carrier),
    .command_profile (command_profile),
    .seed_bank       (seed_bank),
    .seed_read       (seed_read),
    .seed_read_bank  (seed_read_bank),
    .seed_address    (seed_address),
    .seed_data       (seed_data),
    .tap_carrier     (tap_carrier),
    .tap_index       (tap_index),
    .tap_i           (tap_i),
    .tap_q           (tap_q),
    .update_count    (update_count),
    .drop_count      (drop_count),
    .swap_pending    (swap_pending),
    .training        (training),
    .seeded          (seeded),
    .busy            (engine_busy),
    .carrier_on      (carrier_active),
    .adapt_mode      (adapt_mode),
    .frame_length    (frame_length),
    .step_shift      (step_shift),
    .leak_shift      (leak_shift),
    .train_updates   (train_updates),
    .block_valid     (block_valid),
    .block_index     (block_index),
    .block_pilot     (block_pilot),
    .block_lock      (block_lock),
    .hbus_select     (hbus_select),
    .hbus_read       (hbus_read),
    .hbus_address    (hbus_address),
    .hbus_sample     (hbus_sample),
    .hbus_error      (hbus_error),
    .cbus_select     (cbus_select),
    .cbus_write      (cbus_write),
    .cbus_address    (cbus_address),
    .cbus_data       (cbus_data),
    .cbus_swap       (cbus_swap),
    .report_valid    (report_valid),
    .report_dropped  (report_dropped),
    .report_take     (report_take)
  );

  // Site to partition signals, one entry a carrier
  logic [3:0]  partition_clk_smp;
  logic [3:0]  partition_clk_sym;
  logic [3:0]  partition_rst_smp;
  logic [3:0]  partition_rst_sym;
  logic [15:0] smp_data [4];
  logic [3:0]  smp_valid;
  logic [7:0]  smp_index [4];
  logic [3:0]  coef_we;
  logic [4:0]  coef_addr [4];
  logic [23:0] coef_data [4];
  logic [3:0]  coef_swap;
  logic [3:0]  coef_swapped;
  logic [3:0]  set_mod;
  logic [7:0]  set_radius1 [4];
  logic [7:0]  set_radius2 [4];
  logic [7:0]  set_radius3 [4];
  logic [15:0] set_ring_edge1 [4];
  logic [15:0] set_ring_edge2 [4];
  logic [11:0] set_pd_weight [4];
  logic [3:0]  set_kp [4];
  logic [3:0]  set_ki [4];
  logic [11:0] set_frame_len [4];
  logic [5:0]  set_sync_thresh [4];
  logic [3:0]  set_llr_shift [4];
  logic [3:0]  stat_lock;
  logic [3:0]  stat_sync;
  logic [13:0] err_data [4];
  logic [7:0]  err_index [4];
  logic [3:0]  err_pilot;
  logic [3:0]  err_lock;
  logic [3:0]  err_valid;

  // Carrier 0 site
  site #(
    .INDEX (0)
  ) site_0 (
    .clk_smp           (clk_smp),
    .test_enable       (test_enable),
    .sym_phase         (site_sym_phase[0]),
    .adp_phase         (site_adp_phase[0]),
    .carrier_on        (site_carrier_on[0]),
    .rst_global        (site_rst_global[0]),
    .rst_adp           (site_rst_adp[0]),
    .rst_engine        (site_rst_engine[0]),
    .rst_smp           (site_rst_smp[0]),
    .rst_sym           (site_rst_sym[0]),
    .north_data        (smp0_data),
    .north_valid       (smp0_valid),
    .partition_clk_smp (partition_clk_smp[0]),
    .partition_clk_sym (partition_clk_sym[0]),
    .partition_rst_smp (partition_rst_smp[0]),
    .partition_rst_sym (partition_rst_sym[0]),
    .smp_data          (smp_data[0]),
    .smp_valid         (smp_valid[0]),
    .smp_index         (smp_index[0]),
    .coef_we           (coef_we[0]),
    .coef_addr         (coef_addr[0]),
    .coef_data         (coef_data[0]),
    .coef_swap         (coef_swap[0]),
    .coef_swapped      (coef_swapped[0]),
    .set_mod           (set_mod[0]),
    .set_radius1       (set_radius1[0]),
    .set_radius2       (set_radius2[0]),
    .set_radius3       (set_radius3[0]),
    .set_ring_edge1    (set_ring_edge1[0]),
    .set_ring_edge2    (set_ring_edge2[0]),
    .set_pd_weight     (set_pd_weight[0]),
    .set_kp            (set_kp[0]),
    .set_ki            (set_ki[0]),
    .set_frame_len     (set_frame_len[0]),
    .set_sync_thresh   (set_sync_thresh[0]),
    .set_llr_shift     (set_llr_shift[0]),
    .stat_lock         (stat_lock[0]),
    .stat_sync         (stat_sync[0]),
    .err_data          (err_data[0]),
    .err_index         (err_index[0]),
    .err_pilot         (err_pilot[0]),
    .err_lock          (err_lock[0]),
    .err_valid         (err_valid[0]),
    .rbus_write        (rbus_write),
    .rbus_address      (rbus_address),
    .rbus_data         (rbus_data),
    .rbus_rdata        (site_rdata[0]),
    .adapt_mode        (adapt_mode[1:0]),
    .frame_length      (frame_length[11:0]),
    .step_shift        (step_shift[2:0]),
    .leak_shift        (leak_shift[4:0]),
    .train_updates     (train_updates[15:0]),
    .block_valid       (block_valid[0]),
    .block_index       (block_index[7:0]),
    .block_pilot       (block_pilot[0]),
    .block_lock        (block_lock[0]),
    .hbus_select       (hbus_select),
    .hbus_read         (hbus_read),
    .hbus_address      (hbus_address),
    .hbus_sample       (site_sample[0]),
    .hbus_error        (site_error[0]),
    .cbus_select       (cbus_select),
    .cbus_write        (cbus_write),
    .cbus_address      (cbus_address),
    .cbus_data         (cbus_data),
    .cbus_swap         (cbus_swap),
    .report_valid      (report_valid[0]),
    .report_dropped    (report_dropped[0]),
    .report_take       (report_take[0])
  );

  // Carrier 1 site
  site #(
    .INDEX (1)
  ) site_1 (
    .clk_smp           (clk_smp),
    .test_enable       (test_enable),
    .sym_phase         (site_sym_phase[1]),
    .adp_phase         (site_adp_phase[1]),
    .carrier_on        (site_carrier_on[1]),
    .rst_global        (site_rst_global[1]),
    .rst_adp           (site_rst_adp[1]),
    .rst_engine        (site_rst_engine[1]),
    .rst_smp           (site_rst_smp[1]),
    .rst_sym           (site_rst_sym[1]),
    .north_data        (smp1_data),
    .north_valid       (smp1_valid),
    .partition_clk_smp (partition_clk_smp[1]),
    .partition_clk_sym (partition_clk_sym[1]),
    .partition_rst_smp (partition_rst_smp[1]),
    .partition_rst_sym (partition_rst_sym[1]),
    .smp_data          (smp_data[1]),
    .smp_valid         (smp_valid[1]),
    .smp_index         (smp_index[1]),
    .coef_we           (coef_we[1]),
    .coef_addr         (coef_addr[1]),
    .coef_data         (coef_data[1]),
    .coef_swap         (coef_swap[1]),
    .coef_swapped      (coef_swapped[1]),
    .set_mod           (set_mod[1]),
    .set_radius1       (set_radius1[1]),
    .set_radius2       (set_radius2[1]),
    .set_radius3       (set_radius3[1]),
    .set_ring_edge1    (set_ring_edge1[1]),
    .set_ring_edge2    (set_ring_edge2[1]),
    .set_pd_weight     (set_pd_weight[1]),
    .set_kp            (set_kp[1]),
    .set_ki            (set_ki[1]),
    .set_frame_len     (set_frame_len[1]),
    .set_sync_thresh   (set_sync_thresh[1]),
    .set_llr_shift     (set_llr_shift[1]),
    .stat_lock         (stat_lock[1]),
    .stat_sync         (stat_sync[1]),
    .err_data          (err_data[1]),
    .err_index         (err_index[1]),
    .err_pilot         (err_pilot[1]),
    .err_lock          (err_lock[1]),
    .err_valid         (err_valid[1]),
    .rbus_write        (rbus_write),
    .rbus_address      (rbus_address),
    .rbus_data         (rbus_data),
    .rbus_rdata        (site_rdata[1]),
    .adapt_mode        (adapt_mode[3:2]),
    .frame_length      (frame_length[23:12]),
    .step_shift        (step_shift[5:3]),
    .leak_shift        (leak_shift[9:5]),
    .train_updates     (train_updates[31:16]),
    .block_valid       (block_valid[1]),
    .block_index       (block_index[15:8]),
    .block_pilot       (block_pilot[1]),
    .block_lock        (block_lock[1]),
    .hbus_select       (hbus_select),
    .hbus_read         (hbus_read),
    .hbus_address      (hbus_address),
    .hbus_sample       (site_sample[1]),
    .hbus_error        (site_error[1]),
    .cbus_select       (cbus_select),
    .cbus_write        (cbus_write),
    .cbus_address      (cbus_address),
    .cbus_data         (cbus_data),
    .cbus_swap         (cbus_swap),
    .report_valid      (report_valid[1]),
    .report_dropped    (report_dropped[1]),
    .report_take       (report_take[1])
  );

  // Carrier 2 site
  site #(
    .INDEX (2)
  ) site_2 (
    .clk_smp           (clk_smp),
    .test_enable       (test_enable),
    .sym_phase         (site_sym_phase[2]),
    .adp_phase         (site_adp_phase[2]),
    .carrier_on        (site_carrier_on[2]),
    .rst_global        (site_rst_global[2]),
    .rst_adp           (site_rst_adp[2]),
    .rst_engine        (site_rst_engine[2]),
    .rst_smp           (site_rst_smp[2]),
    .rst_sym           (site_rst_sym[2]),
    .north_data        (smp2_data),
    .north_valid       (smp2_valid),
    .partition_clk_smp (partition_clk_smp[2]),
    .partition_clk_sym (partition_clk_sym[2]),
    .partition_rst_smp (partition_rst_smp[2]),
    .partition_rst_sym (partition_rst_sym[2]),
    .smp_data          (smp_data[2]),
    .smp_valid         (smp_valid[2]),
    .smp_index         (smp_index[2]),
    .coef_we           (coef_we[2]),
    .coef_addr         (coef_addr[2]),
    .coef_data         (coef_data[2]),
    .coef_swap         (coef_swap[2]),
    .coef_swapped      (coef_swapped[2]),
    .set_mod           (set_mod[2]),
    .set_radius1       (set_radius1[2]),
    .set_radius2       (set_radius2[2]),
    .set_radius3       (set_radius3[2]),
    .set_ring_edge1    (set_ring_edge1[2]),
    .set_ring_edge2    (set_ring_edge2[2]),
    .set_pd_weight     (set_pd_weight[2]),
    .set_kp            (set_kp[2]),
    .set_ki            (set_ki[2]),
    .set_frame_len     (set_frame_len[2]),
    .set_sync_thresh   (set_sync_thresh[2]),
    .set_llr_shift     (set_llr_shift[2]),
    .stat_lock         (stat_lock[2]),
    .stat_sync         (stat_sync[2]),
    .err_data          (err_data[2]),
    .err_index         (err_index[2]),
    .err_pilot         (err_pilot[2]),
    .err_lock          (err_lock[2]),
    .err_valid         (err_valid[2]),
    .rbus_write        (rbus_write),
    .rbus_address      (rbus_address),
    .rbus_data         (rbus_data),
    .rbus_rdata        (site_rdata[2]),
    .adapt_mode        (adapt_mode[5:4]),
    .frame_length      (frame_length[35:24]),
    .step_shift        (step_shift[8:6]),
    .leak_shift        (leak_shift[14:10]),
    .train_updates     (train_updates[47:32]),
    .block_valid       (block_valid[2]),
    .block_index       (block_index[23:16]),
    .block_pilot       (block_pilot[2]),
    .block_lock        (block_lock[2]),
    .hbus_select       (hbus_select),
    .hbus_read         (hbus_read),
    .hbus_address      (hbus_address),
    .hbus_sample       (site_sample[2]),
    .hbus_error        (site_error[2]),
    .cbus_select       (cbus_select),
    .cbus_write        (cbus_write),
    .cbus_address      (cbus_address),
    .cbus_data         (cbus_data),
    .cbus_swap         (cbus_swap),
    .report_valid      (report_valid[2]),
    .report_dropped    (report_dropped[2]),
    .report_take       (report_take[2])
  );

  // Carrier 3 site
  site #(
    .INDEX (3)
  ) site_3 (
    .clk_smp           (clk_smp),
    .test_enable       (test_enable),
    .sym_phase         (site_sym_phase[3]),
    .adp_phase         (site_adp_phase[3]),
    .carrier_on        (site_carrier_on[3]),
    .rst_global        (site_rst_global[3]),
    .rst_adp           (site_rst_adp[3]),
    .rst_engine        (site_rst_engine[3]),
    .rst_smp           (site_rst_smp[3]),
    .rst_sym           (site_rst_sym[3]),
    .north_data        (smp3_data),
    .north_valid       (smp3_valid),
    .partition_clk_smp (partition_clk_smp[3]),
    .partition_clk_sym (partition_clk_sym[3]),
    .partition_rst_smp (partition_rst_smp[3]),
    .partition_rst_sym (partition_rst_sym[3]),
    .smp_data          (smp_data[3]),
    .smp_valid         (smp_valid[3]),
    .smp_index         (smp_index[3]),
    .coef_we           (coef_we[3]),
    .coef_addr         (coef_addr[3]),
    .coef_data         (coef_data[3]),
    .coef_swap         (coef_swap[3]),
    .coef_swapped      (coef_swapped[3]),
    .set_mod           (set_mod[3]),
    .set_radius1       (set_radius1[3]),
    .set_radius2       (set_radius2[3]),
    .set_radius3       (set_radius3[3]),
    .set_ring_edge1    (set_ring_edge1[3]),
    .set_ring_edge2    (set_ring_edge2[3]),
    .set_pd_weight     (set_pd_weight[3]),
    .set_kp            (set_kp[3]),
    .set_ki            (set_ki[3]),
    .set_frame_len     (set_frame_len[3]),
    .set_sync_thresh   (set_sync_thresh[3]),
    .set_llr_shift     (set_llr_shift[3]),
    .stat_lock         (stat_lock[3]),
    .stat_sync         (stat_sync[3]),
    .err_data          (err_data[3]),
    .err_index         (err_index[3]),
    .err_pilot         (err_pilot[3]),
    .err_lock          (err_lock[3]),
    .err_valid         (err_valid[3]),
    .rbus_write        (rbus_write),
    .rbus_address      (rbus_address),
    .rbus_data         (rbus_data),
    .rbus_rdata        (site_rdata[3]),
    .adapt_mode        (adapt_mode[7:6]),
    .frame_length      (frame_length[47:36]),
    .step_shift        (step_shift[11:9]),
    .leak_shift        (leak_shift[19:15]),
    .train_updates     (train_updates[63:48]),
    .block_valid       (block_valid[3]),
    .block_index       (block_index[31:24]),
    .block_pilot       (block_pilot[3]),
    .block_lock        (block_lock[3]),
    .hbus_select       (hbus_select),
    .hbus_read         (hbus_read),
    .hbus_address      (hbus_address),
    .hbus_sample       (site_sample[3]),
    .hbus_error        (site_error[3]),
    .cbus_select       (cbus_select),
    .cbus_write        (cbus_write),
    .cbus_address      (cbus_address),
    .cbus_data         (cbus_data),
    .cbus_swap         (cbus_swap),
    .report_valid      (report_valid[3]),
    .report_dropped    (report_dropped[3]),
    .report_take       (report_take[3])
  );

  // Carrier 0 partition
  carrier u_carrier0 (
    .clk_smp         (partition_clk_smp[0]),
    .clk_sym         (partition_clk_sym[0]),
    .rst_smp         (partition_rst_smp[0]),
    .rst_sym         (partition_rst_sym[0]),
    .smp_data        (smp_data[0]),
    .smp_valid       (smp_valid[0]),
    .smp_index       (smp_index[0]),
    .coef_we         (coef_we[0]),
    .coef_addr       (coef_addr[0]),
    .coef_data       (coef_data[0]),
    .coef_swap       (coef_swap[0]),
    .coef_swapped    (coef_swapped[0]),
    .set_mod         (set_mod[0]),
    .set_radius1     (set_radius1[0]),
    .set_radius2     (set_radius2[0]),
    .set_radius3     (set_radius3[0]),
    .set_ring_edge1  (set_ring_edge1[0]),
    .set_ring_edge2  (set_ring_edge2[0]),
    .set_pd_weight   (set_pd_weight[0]),
    .set_kp          (set_kp[0]),
    .set_ki          (set_ki[0]),
    .set_frame_len   (set_frame_len[0]),
    .set_sync_thresh (set_sync_thresh[0]),
    .set_llr_shift   (set_llr_shift[0]),
    .stat_lock       (stat_lock[0]),
    .stat_sync       (stat_sync[0]),
    .err_data        (err_data[0]),
    .err_index       (err_index[0]),
    .err_pilot       (err_pilot[0]),
    .err_lock        (err_lock[0]),
    .err_valid       (err_valid[0]),
    .llr_data        (llr0_data),
    .llr_valid       (llr0_valid),
    .llr_sof         (llr0_sof),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         ('0),
    .scan_out        ()
  );

  // Carrier 1 partition
  carrier u_carrier1 (
    .clk_smp         (partition_clk_smp[1]),
    .clk_sym         (partition_clk_sym[1]),
    .rst_smp         (partition_rst_smp[1]),
    .rst_sym         (partition_rst_sym[1]),
    .smp_data        (smp_data[1]),
    .smp_valid       (smp_valid[1]),
    .smp_index       (smp_index[1]),
    .coef_we         (coef_we[1]),
    .coef_addr       (coef_addr[1]),
    .coef_data       (coef_data[1]),
    .coef_swap       (coef_swap[1]),
    .coef_swapped    (coef_swapped[1]),
    .set_mod         (set_mod[1]),
    .set_radius1     (set_radius1[1]),
    .set_radius2     (set_radius2[1]),
    .set_radius3     (set_radius3[1]),
    .set_ring_edge1  (set_ring_edge1[1]),
    .set_ring_edge2  (set_ring_edge2[1]),
    .set_pd_weight   (set_pd_weight[1]),
    .set_kp          (set_kp[1]),
    .set_ki          (set_ki[1]),
    .set_frame_len   (set_frame_len[1]),
    .set_sync_thresh (set_sync_thresh[1]),
    .set_llr_shift   (set_llr_shift[1]),
    .stat_lock       (stat_lock[1]),
    .stat_sync       (stat_sync[1]),
    .err_data        (err_data[1]),
    .err_index       (err_index[1]),
    .err_pilot       (err_pilot[1]),
    .err_lock        (err_lock[1]),
    .err_valid       (err_valid[1]),
    .llr_data        (llr1_data),
    .llr_valid       (llr1_valid),
    .llr_sof         (llr1_sof),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         ('0),
    .scan_out        ()
  );

  // Carrier 2 partition
  carrier u_carrier2 (
    .clk_smp         (partition_clk_smp[2]),
    .clk_sym         (partition_clk_sym[2]),
    .rst_smp         (partition_rst_smp[2]),
    .rst_sym         (partition_rst_sym[2]),
    .smp_data        (smp_data[2]),
    .smp_valid       (smp_valid[2]),
    .smp_index       (smp_index[2]),
    .coef_we         (coef_we[2]),
    .coef_addr       (coef_addr[2]),
    .coef_data       (coef_data[2]),
    .coef_swap       (coef_swap[2]),
    .coef_swapped    (coef_swapped[2]),
    .set_mod         (set_mod[2]),
    .set_radius1     (set_radius1[2]),
    .set_radius2     (set_radius2[2]),
    .set_radius3     (set_radius3[2]),
    .set_ring_edge1  (set_ring_edge1[2]),
    .set_ring_edge2  (set_ring_edge2[2]),
    .set_pd_weight   (set_pd_weight[2]),
    .set_kp          (set_kp[2]),
    .set_ki          (set_ki[2]),
    .set_frame_len   (set_frame_len[2]),
    .set_sync_thresh (set_sync_thresh[2]),
    .set_llr_shift   (set_llr_shift[2]),
    .stat_lock       (stat_lock[2]),
    .stat_sync       (stat_sync[2]),
    .err_data        (err_data[2]),
    .err_index       (err_index[2]),
    .err_pilot       (err_pilot[2]),
    .err_lock        (err_lock[2]),
    .err_valid       (err_valid[2]),
    .llr_data        (llr2_data),
    .llr_valid       (llr2_valid),
    .llr_sof         (llr2_sof),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         ('0),
    .scan_out        ()
  );

  // Carrier 3 partition
  carrier u_carrier3 (
    .clk_smp         (partition_clk_smp[3]),
    .clk_sym         (partition_clk_sym[3]),
    .rst_smp         (partition_rst_smp[3]),
    .rst_sym         (partition_rst_sym[3]),
    .smp_data        (smp_data[3]),
    .smp_valid       (smp_valid[3]),
    .smp_index       (smp_index[3]),
    .coef_we         (coef_we[3]),
    .coef_addr       (coef_addr[3]),
    .coef_data       (coef_data[3]),
    .coef_swap       (coef_swap[3]),
    .coef_swapped    (coef_swapped[3]),
    .set_mod         (set_mod[3]),
    .set_radius1     (set_radius1[3]),
    .set_radius2     (set_radius2[3]),
    .set_radius3     (set_radius3[3]),
    .set_ring_edge1  (set_ring_edge1[3]),
    .set_ring_edge2  (set_ring_edge2[3]),
    .set_pd_weight   (set_pd_weight[3]),
    .set_kp          (set_kp[3]),
    .set_ki          (set_ki[3]),
    .set_frame_len   (set_frame_len[3]),
    .set_sync_thresh (set_sync_thresh[3]),
    .set_llr_shift   (set_llr_shift[3]),
    .stat_lock       (stat_lock[3]),
    .stat_sync       (stat_sync[3]),
    .err_data        (err_data[3]),
    .err_index       (err_index[3]),
    .err_pilot       (err_pilot[3]),
    .err_lock        (err_lock[3]),
    .err_valid       (err_valid[3]),
    .llr_data        (llr3_data),
    .llr_valid       (llr3_valid),
    .llr_sof         (llr3_sof),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         ('0),
    .scan_out        ()
  );

endmodule
