// Reset generator

module rstgen #(
  parameter int STAGES = 4
) (
  input  logic       clk_smp,
  input  logic       cfg_clock,
  input  logic       west_clk_adp,
  input  logic       rst_n,

  // Register port controls, clk_cfg
  input  logic [3:0] carrier_enable,
  input  logic [8:0] soft_reset,
  output logic [8:0] reset_busy,
  output logic       rst_cfg,

  // West resets, clk_smp
  output logic       rst_sync,
  output logic       west_rst_global,

  // West resets and carrier flags, west clk_adp
  output logic [3:0] carrier_active,
  output logic       west_rst_adp,
  output logic       west_rst_engine,

  // Resets and carrier enables at the carrier sites
  output logic [3:0] site_rst_global,
  output logic [3:0] site_rst_adp,
  output logic [3:0] site_rst_engine,
  output logic [3:0] site_rst_smp,
  output logic [3:0] site_rst_sym,
  output logic [3:0] site_carrier_on
);

  // Synchronize rst_n into both clock roots
  sync_bit u_sync_rst_smp (
    .clk (clk_smp),
    .rst (1'b0),
    .d   (!rst_n),
    .q   (rst_sync)
  );

  sync_bit u_sync_rst_cfg (
    .clk (cfg_clock),
    .rst (1'b0),
    .d   (!rst_n),
    .q   (rst_cfg)
  );

  // Hold the global reset until the enables reach every site
  // The divided domains leave reset two clk_adp periods later, so that
  // they see dividing clocks under reset first.
  localparam int GLOBAL_CYCLES = STAGES + 1;
  localparam int DIVIDED_CYCLES = GLOBAL_CYCLES + 8;
  localparam int COUNT_WIDTH = $clog2(DIVIDED_CYCLES + 2);

  logic [COUNT_WIDTH-1:0] release_count;
  logic                   rst_global;
  logic                   rst_divided;

  always_ff @(posedge clk_smp) begin
    if (rst_sync) begin
      release_count <= '0;
      rst_global <= 1'b1;
      rst_divided <= 1'b1;
    end else begin
      if (rst_divided) begin
        release_count <= release_count + 1'b1;
      end
      rst_global <= release_count < COUNT_WIDTH'(GLOBAL_CYCLES);
      rst_divided <= release_count < COUNT_WIDTH'(DIVIDED_CYCLES);
    end
  end

  // Soft reset pulses: carrier clk_smp, carrier clk_sym, engine
  // A request that arrives while its own pulse still runs is merged with it,
  // so that the busy flag always covers the pulse that is running.
  logic [8:0] soft_busy;
  logic [8:0] soft_pulse;

  for (genvar i = 0; i < 9; i++) begin : g_soft
    localparam int LENGTH = i < 4 ? 16 : (i < 8 ? 32 : 64);

    logic       request;
    logic       request_sync;
    logic       done;
    logic       done_sync;
    logic       pulse;
    logic [5:0] pulse_count;

    // Toggle the request in clk_cfg
    always_ff @(posedge cfg_clock) begin
      if (rst_cfg) begin
        request <= 1'b0;
      end else if (soft_reset[i] && !soft_busy[i]) begin
        request <= !request;
      end
    end

    sync_bit u_sync_request (
      .clk (clk_smp),
      .rst (rst_sync),
      .d   (request),
      .q   (request_sync)
    );

    // Run a fixed pulse, then answer with the done toggle
    always_ff @(posedge clk_smp) begin
      if (rst_sync) begin
        pulse <= 1'b0;
        pulse_count <= '0;
        done <= 1'b0;
      end else if (pulse) begin
        pulse_count <= pulse_count + 6'd1;
        if (pulse_count == 6'(LENGTH - 1)) begin
          pulse <= 1'b0;
          done <= !done;
        end
      end else if (request_sync != done) begin
        pulse <= 1'b1;
        pulse_count <= '0;
      end
    end

    sync_bit u_sync_done (
      .clk (cfg_clock),
      .rst (rst_cfg),
      .d   (done),
      .q   (done_sync)
    );

    assign soft_busy[i] = request != done_sync;
    assign soft_pulse[i] = pulse;
  end

  // Carrier enable and disable sequences, 16 clk_sym cycles each
  typedef enum logic [1:0] {
    CARRIER_OFF,
    CARRIER_ENABLING,
    CARRIER_ON,
    CARRIER_DISABLING
  } carrier_state_t;

  logic [3:0] sequence_busy;
  logic [3:0] carrier_held;
  logic [3:0] carrier_on;
  logic [3:0] carrier_settled;

  for (genvar k = 0; k < 4; k++) begin : g_carrier
    logic           enable_sync;
    carrier_state_t state;
    logic [4:0]     sequence_count;
    logic           settled_sync;
    logic           active;

    sync_bit u_sync_enable (
      .clk (clk_smp),
      .rst (rst_sync),
      .d   (carrier_enable[k]),
      .q   (enable_sync)
    );

    // Step through the sequence
    // The active flag is kept in a flop of its own rather than decoded from
    // the state, because it feeds a synchronizer and a decode can glitch.
    always_ff @(posedge clk_smp) begin
      if (rst_sync) begin
        state <= CARRIER_OFF;
        active <= 1'b0;
        sequence_count <= '0;
      end else begin
        case (state)
          CARRIER_OFF: begin
            if (enable_sync) begin
              state <= CARRIER_ENABLING;
            end
          end
          CARRIER_ENABLING: begin
            if (sequence_count == 5'd31) begin
              state <= CARRIER_ON;
              active <= 1'b1;
            end
          end
          CARRIER_ON: begin
            if (!enable_sync) begin
              state <= CARRIER_DISABLING;
              active <= 1'b0;
            end
          end
          default: begin
            if (sequence_count == 5'd31) begin
              state <= CARRIER_OFF;
            end
          end
        endcase
        if (state == CARRIER_ENABLING || state == CARRIER_DISABLING) begin
          sequence_count <= sequence_count + 5'd1;
        end
      end
    end

    assign carrier_on[k] = state != CARRIER_OFF;
    assign carrier_held[k] = !active;
    assign carrier_settled[k] = active;

    // Report the settled state back to clk_cfg
    sync_bit u_sync_settled (
      .clk (cfg_clock),
      .rst (rst_cfg),
      .d   (active),
      .q   (settled_sync)
    );

    assign sequence_busy[k] = carrier_enable[k] != settled_sync;
  end

  // Combine the busy flags
  assign reset_busy[3:0] = soft_busy[3:0] | sequence_busy;
  assign reset_busy[7:4] = soft_busy[7:4] | sequence_busy;
  assign reset_busy[8] = soft_busy[8];

  // Combine the resets of each domain
  logic       rst_engine;
  logic [3:0] rst_smp;
  logic [3:0] rst_sym;

  assign rst_engine = rst_divided | soft_pulse[8];
  assign rst_smp = {4{rst_global}} | carrier_held | soft_pulse[3:0];
  assign rst_sym = {4{rst_divided}} | carrier_held | soft_pulse[7:4];

  // Carry the resets to every site through equal pipelines
  logic west_adp_line;
  logic west_engine_line;

  delay_line #(
    .WIDTH  (3),
    .STAGES (STAGES)
  ) u_west_reset (
    .clk (clk_smp),
    .d   ({rst_global, rst_divided, rst_engine}),
    .q   ({west_rst_global, west_adp_line, west_engine_line})
  );

  // Retime the west clk_adp resets and carrier flags
  // These flops give the engine's fanout and schedule logic a whole clk_adp
  // period. Launched on clk_smp, they would have one clk_smp cycle.
  always_ff @(posedge west_clk_adp) begin
    west_rst_adp <= west_adp_line;
    west_rst_engine <= west_engine_line;
    carrier_active <= carrier_settled;
  end

  for (genvar k = 0; k < 4; k++) begin : g_site
    delay_line #(
      .WIDTH  (6),
      .STAGES (STAGES)
    ) u_site_reset (
      .clk (clk_smp),
      .d   ({rst_global, rst_divided, rst_engine, rst_smp[k], rst_sym[k], carrier_on[k]}),
      .q   ({site_rst_global[k], site_rst_adp[k], site_rst_engine[k], site_rst_smp[k], site_rst_sym[k], site_carrier_on[k]})
    );
  end

endmodule
