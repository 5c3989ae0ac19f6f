// Adaptation engine

module adapt_engine
  import demod_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  // Seed command and seed tables
  input  logic        command_valid,
  input  logic [1:0]  command_carrier,
  input  logic [1:0]  command_profile,
  input  logic        seed_bank,
  output logic        seed_read,
  output logic        seed_read_bank,
  output logic [7:0]  seed_address,
  input  logic [31:0] seed_data,

  // Readback
  input  logic [1:0]  tap_carrier,
  input  logic [3:0]  tap_index,
  output logic [15:0] tap_i,
  output logic [15:0] tap_q,
  output logic [15:0] update_count,
  output logic [15:0] drop_count,
  output logic [3:0]  swap_pending,
  output logic [3:0]  training,
  output logic [3:0]  seeded,
  output logic        busy,

  // Carrier settings
  input  logic [3:0]  carrier_on,
  input  logic [7:0]  adapt_mode,
  input  logic [47:0] frame_length,
  input  logic [11:0] step_shift,
  input  logic [19:0] leak_shift,
  input  logic [63:0] train_updates,

  // Block reports
  input  logic [3:0]  block_valid,
  input  logic [31:0] block_index,
  input  logic [3:0]  block_pilot,
  input  logic [3:0]  block_lock,

  // History bus
  output logic [1:0]  hbus_select,
  output logic        hbus_read,
  output logic [7:0]  hbus_address,
  input  logic [31:0] hbus_sample,
  input  logic [15:0] hbus_error,

  // Coefficient bus
  output logic [1:0]  cbus_select,
  output logic        cbus_write,
  output logic [4:0]  cbus_address,
  output logic [23:0] cbus_data,
  output logic        cbus_swap,

  // Swap reports
  input  logic [3:0]  report_valid,
  input  logic [3:0]  report_dropped,
  output logic [3:0]  report_take
);

  // Sizes
  localparam int TAPS = EQ_TAPS;
  localparam int LAST_STEP = 2 * TAPS - 1;
  localparam logic [4:0] LAST_ADDRESS = {2'(SUBFILTERS - 1), 3'd7};

  // Bound the cycles from block report to swap
  // The budget is error read 2, read and gradient 12, tap update 6 and
  // transfer 36, which leaves the partition 10, the relay 4 and a margin of 14
  // of the 84-cycle update latency.
  localparam int UPDATE_BUDGET = 56;

  // Unpack the carrier settings
  logic [1:0]  mode [CARRIERS];
  logic [11:0] frame [CARRIERS];
  logic [2:0]  mu [CARRIERS];
  logic [4:0]  leak [CARRIERS];
  logic [15:0] train_target [CARRIERS];
  logic [7:0]  report_index [CARRIERS];

  always_comb begin
    for (int k = 0; k < CARRIERS; k++) begin
      mode[k] = adapt_mode[2 * k +: 2];
      frame[k] = frame_length[12 * k +: 12];
      mu[k] = step_shift[3 * k +: 3];
      leak[k] = leak_shift[5 * k +: 5];
      train_target[k] = train_updates[16 * k +: 16];
      report_index[k] = block_index[8 * k +: 8];
    end
  end

  // Derive the carrier status
  logic [15:0] train_count [CARRIERS];
  logic [3:0]  eligible;
  logic [3:0]  qualified;

  always_comb begin
    for (int k = 0; k < CARRIERS; k++) begin
      training[k] = mode[k] == 2'd1 && train_count[k] < train_target[k];
      eligible[k] = carrier_on[k] && seeded[k] && mode[k] != 2'd0;
      qualified[k] = block_valid[k] && (training[k] ? block_pilot[k] : block_lock[k]);
    end
  end

  // Pick the lowest pending seed, one pending per carrier
  logic [3:0] seed_pending;
  logic [1:0] seed_profile [CARRIERS];
  logic [1:0] seed_carrier;

  always_comb begin
    seed_carrier = '0;
    for (int k = CARRIERS - 1; k >= 0; k--) begin
      if (seed_pending[k]) begin
        seed_carrier = 2'(k);
      end
    end
  end

  // Step through the turns
  typedef enum logic [1:0] {
    SCAN,
    BLOCK_WAIT,
    LOAD,
    REPORT_WAIT
  } engine_state_t;

  engine_state_t state;
  logic [1:0]    turn;
  logic [1:0]    load_carrier;
  logic [1:0]    load_profile;
  logic          load_seed;
  logic [11:0]   wait_count;
  logic          seed_start;
  logic          turn_start;
  logic          block_accept;
  logic          wait_end;
  logic          swap_now;
  logic          report_accept;

  always_comb begin
    seed_start = state == SCAN && seed_pending != 4'd0;
    turn_start = state == SCAN && seed_pending == 4'd0 && eligible[turn];
    block_accept = state == BLOCK_WAIT && eligible[load_carrier] && qualified[load_carrier];
    wait_end = state == BLOCK_WAIT && !block_accept && (!eligible[load_carrier] || wait_count == 12'd0);
    swap_now = cbus_write && cbus_address == LAST_ADDRESS;
    report_accept = state == REPORT_WAIT && report_valid[load_carrier] && !report_take[load_carrier];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= SCAN;
      turn <= '0;
      load_carrier <= '0;
      load_profile <= '0;
      load_seed <= 1'b0;
      wait_count <= '0;
      seed_read_bank <= 1'b0;
    end else begin
      case (state)
        SCAN: begin
          if (seed_start) begin
            state <= LOAD;
            load_carrier <= seed_carrier;
            load_profile <= seed_profile[seed_carrier];
            load_seed <= 1'b1;
            seed_read_bank <= seed_bank;
          end else if (turn_start) begin
            state <= BLOCK_WAIT;
            load_carrier <= turn;
            load_seed <= 1'b0;
            wait_count <= (frame[turn] >> 1) + 12'd15;
          end else begin
            turn <= turn + 2'd1;
          end
        end
        BLOCK_WAIT: begin
          wait_count <= wait_count - 12'd1;
          if (block_accept) begin
            state <= LOAD;
          end else if (wait_end) begin
            state <= SCAN;
            turn <= turn + 2'd1;
          end
        end
        LOAD: begin
          if (swap_now) begin
            state <= REPORT_WAIT;
          end
        end
        default: begin
          if (report_accept) begin
            state <= SCAN;
            if (!load_seed) begin
              turn <= turn + 2'd1;
            end
          end
        end
      endcase
    end
  end

  assign hbus_select = load_carrier;
  assign cbus_select = load_carrier;
  assign busy = seed_pending != 4'd0 || state == LOAD || state == REPORT_WAIT;

  // Take seed commands
  always_ff @(posedge clk) begin
    if (rst) begin
      seed_pending <= '0;
      for (int k = 0; k < CARRIERS; k++) begin
        seed_profile[k] <= '0;
      end
    end else begin
      if (seed_start) begin
        seed_pending[seed_carrier] <= 1'b0;
      end
      if (command_valid) begin
        seed_pending[command_carrier] <= 1'b1;
        seed_profile[command_carrier] <= command_profile;
      end
    end
  end

  // Sequence the reads
  // An update reads a sample word for each gradient term and a seed load one
  // word every other step, so both deliver a tap every two cycles, the rate
  // at which bins leave. The step count runs on to the swap for the latency
  // check.
  logic [5:0] load_step;
  logic       load_start;
  logic       launch;
  logic       launch_seed;
  logic [5:0] launch_step;
  logic [3:0] launch_tap;
  logic [7:0] first_word;
  logic [7:0] word_base;
  logic [7:0] history_address;
  logic [1:0] seed_word_carrier;
  logic [1:0] seed_word_profile;

  assign load_start = seed_start || block_accept;
  assign launch = load_start || (state == LOAD && load_step <= 6'(LAST_STEP));
  assign launch_seed = seed_start || load_seed;
  assign launch_step = load_start ? 6'd0 : load_step;
  assign launch_tap = launch_step[4:1];

  // Address term 0 of tap j at word n0 - ceil(j/2), term 1 one word above
  assign word_base = block_accept ? report_index[load_carrier] : first_word;
  assign history_address = word_base - {4'd0, (launch_tap + 4'd1) >> 1} + {7'd0, launch_step[0]};
  assign seed_word_carrier = seed_start ? seed_carrier : load_carrier;
  assign seed_word_profile = seed_start ? seed_profile[seed_carrier] : load_profile;

  always_ff @(posedge clk) begin
    if (block_accept) begin
      first_word <= report_index[load_carrier];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_step <= '0;
      hbus_read <= 1'b0;
      hbus_address <= '0;
      seed_read <= 1'b0;
      seed_address <= '0;
    end else begin
      hbus_read <= launch && !launch_seed;
      seed_read <= launch && launch_seed && !launch_step[0];
      if (load_start) begin
        load_step <= 6'd1;
      end else if (state == LOAD && load_step != 6'd63) begin
        load_step <= load_step + 6'd1;
      end
      if (launch && !launch_seed) begin
        hbus_address <= history_address;
      end
      if (launch && launch_seed && !launch_step[0]) begin
        seed_address <= {seed_word_carrier, seed_word_profile, launch_tap};
      end
    end
  end

  // Follow each read with its tag
  typedef struct packed {
    logic valid;
    logic seed;
    logic first;
    logic term;
    logic high;
  } read_tag_t;

  read_tag_t launch_tag;
  read_tag_t address_tag;
  read_tag_t memory_tag;
  read_tag_t data_tag;

  always_comb begin
    launch_tag.valid = launch && !(launch_seed && launch_step[0]);
    launch_tag.seed = launch_seed;
    launch_tag.first = launch_step < 6'd2;
    launch_tag.term = launch_step[0];
    launch_tag.high = launch_tap[0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      address_tag <= '0;
      memory_tag <= '0;
      data_tag <= '0;
    end else begin
      address_tag <= launch_tag;
      memory_tag <= address_tag;
      data_tag <= memory_tag;
    end
  end

  // Register the read data
  logic [31:0] read_data;
  logic [13:0] read_error;

  always_ff @(posedge clk) begin
    if (memory_tag.valid) begin
      read_data <= memory_tag.seed ? seed_data : hbus_sample;
      read_error <= hbus_error[13:0];
    end
  end

  // Leave the error flags, which the block report already gave
  logic unused_error_flags;

  assign unused_error_flags = ^hbus_error[15:14];

  // Keep the errors of the block, e(n0) and e(n0+1)
  logic [13:0] error_first;
  logic [13:0] error_second;

  always_ff @(posedge clk) begin
    if (data_tag.valid && data_tag.first) begin
      if (data_tag.term) begin
        error_second <= read_error;
      end else begin
        error_first <= read_error;
      end
    end
  end

  // Accumulate the gradient, one term a cycle
  logic [13:0]        error_operand;
  logic [15:0]        sample_operand;
  logic signed [16:0] gradient_i;
  logic signed [16:0] gradient_q;
  logic               gradient_valid;

  assign error_operand = data_tag.first ? read_error : (data_tag.term ? error_second : error_first);
  assign sample_operand = data_tag.high ? read_data[31:16] : read_data[15:0];

  adapt_gradient u_gradient (
    .clk        (clk),
    .enable     (data_tag.valid && !data_tag.seed),
    .accumulate (data_tag.term),
    .error      (error_operand),
    .sample     (sample_operand),
    .gradient_i (gradient_i),
    .gradient_q (gradient_q)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      gradient_valid <= 1'b0;
    end else begin
      gradient_valid <= data_tag.valid && !data_tag.seed && data_tag.term;
    end
  end

  // Apply the leaky LMS step
  function automatic logic signed [23:0] leaky_step(
    input logic signed [23:0] tap,
    input logic signed [16:0] gradient,
    input logic        [2:0]  step,
    input logic        [4:0]  decay
  );
    logic signed [23:0] leaked;
    logic signed [23:0] scaled;
    logic signed [25:0] sum;
    leaked = decay == 5'd0 ? 24'sd0 : tap >>> decay;
    scaled = 24'(gradient) <<< step;
    sum = 26'(tap) - 26'(leaked) + 26'(scaled);
    if (sum > 26'sd8388607) begin
      return 24'sd8388607;
    end
    if (sum < -26'sd8388608) begin
      return -24'sd8388608;
    end
    return 24'(sum);
  endfunction

  // Store the taps, a ring per carrier
  // Each write takes the head tap and puts the new one at the tail, so after
  // TAPS writes every tap is back in place, and readback adds the offset.
  logic signed [23:0] tap_store_i [CARRIERS][TAPS];
  logic signed [23:0] tap_store_q [CARRIERS][TAPS];
  logic [3:0]         tap_count;
  logic               update_valid;
  logic signed [23:0] updated_i;
  logic signed [23:0] updated_q;

  assign update_valid = gradient_valid || (data_tag.valid && data_tag.seed);

  always_comb begin
    if (load_seed) begin
      updated_i = {read_data[31:16], 8'd0};
      updated_q = {read_data[15:0], 8'd0};
    end else begin
      updated_i = leaky_step(tap_store_i[load_carrier][0], gradient_i, mu[load_carrier], leak[load_carrier]);
      updated_q = leaky_step(tap_store_q[load_carrier][0], gradient_q, mu[load_carrier], leak[load_carrier]);
    end
  end

  // Count the ring offset
  always_ff @(posedge clk) begin
    if (rst) begin
      tap_count <= '0;
    end else if (update_valid) begin
      tap_count <= tap_count == 4'(TAPS - 1) ? 4'd0 : tap_count + 4'd1;
    end
  end

  for (genvar k = 0; k < CARRIERS; k++) begin : g_ring
    logic               ring_enable;
    logic               clk_ring;
    logic signed [23:0] ring_i [TAPS];
    logic signed [23:0] ring_q [TAPS];

    // Clock the ring only on its own carrier's writes and on reset
    assign ring_enable = (update_valid && load_carrier == 2'(k)) || rst;

    clock_gate u_tap_gate (
      .clk         (clk),
      .enable      (ring_enable),
      .test_enable (test_enable),
      .gated_clk   (clk_ring)
    );

    always_ff @(posedge clk_ring) begin
      if (rst) begin
        for (int p = 0; p < TAPS; p++) begin
          ring_i[p] <= '0;
          ring_q[p] <= '0;
        end
      end else begin
        for (int p = 0; p < TAPS - 1; p++) begin
          ring_i[p] <= ring_i[p + 1];
          ring_q[p] <= ring_q[p + 1];
        end
        ring_i[TAPS - 1] <= updated_i;
        ring_q[TAPS - 1] <= updated_q;
      end
    end

    assign tap_store_i[k] = ring_i;
    assign tap_store_q[k] = ring_q;
  end

  // Hold a finished sub-filter for its eight bins
  // Its first three taps sit at the tail of the ring and the fourth is being
  // written.
  logic signed [15:0] send_i [4];
  logic signed [15:0] send_q [4];
  logic [1:0]         send_subfilter;
  logic [2:0]         send_bin;
  logic               sending;
  logic               subfilter_done;

  assign subfilter_done = update_valid && tap_count[1:0] == 2'd3;

  always_ff @(posedge clk) begin
    if (subfilter_done) begin
      for (int n = 0; n < 3; n++) begin
        send_i[n] <= tap_store_i[load_carrier][TAPS - 3 + n][23:8];
        send_q[n] <= tap_store_q[load_carrier][TAPS - 3 + n][23:8];
      end
      send_i[3] <= updated_i[23:8];
      send_q[3] <= updated_q[23:8];
      send_subfilter <= tap_count[3:2];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sending <= 1'b0;
      send_bin <= '0;
    end else if (subfilter_done) begin
      sending <= 1'b1;
      send_bin <= '0;
    end else if (sending) begin
      sending <= send_bin != 3'd7;
      send_bin <= send_bin + 3'd1;
    end
  end

  // Transform one bin a cycle
  logic signed [11:0] spectrum_i;
  logic signed [11:0] spectrum_q;

  adapt_spectrum u_spectrum (
    .tap_i      (send_i),
    .tap_q      (send_q),
    .bin        (send_bin),
    .spectrum_i (spectrum_i),
    .spectrum_q (spectrum_q)
  );

  // Send bins, then the swap after the last one
  always_ff @(posedge clk) begin
    if (rst) begin
      cbus_write <= 1'b0;
      cbus_address <= '0;
      cbus_data <= '0;
      cbus_swap <= 1'b0;
    end else begin
      cbus_write <= sending;
      cbus_swap <= swap_now;
      if (sending) begin
        cbus_address <= {send_subfilter, send_bin};
        cbus_data <= {spectrum_i, spectrum_q};
      end
    end
  end

  // Take every report, and count the one that answers the pending swap
  // A report with no swap pending is left from before an engine reset and is
  // dropped uncounted.
  logic [15:0] updates [CARRIERS];
  logic [15:0] drops [CARRIERS];

  always_ff @(posedge clk) begin
    if (rst) begin
      report_take <= '0;
    end else begin
      report_take <= report_valid & ~report_take;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      swap_pending <= '0;
      seeded <= '0;
    end else begin
      if (seed_start) begin
        seeded[seed_carrier] <= 1'b1;
      end
      if (swap_now) begin
        swap_pending[load_carrier] <= 1'b1;
      end
      if (report_accept) begin
        swap_pending[load_carrier] <= 1'b0;
      end
    end
  end

  // Clock the counters only on a seed, a report or a reset
  logic count_enable;
  logic clk_count;

  assign count_enable = seed_start || report_accept || rst;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (test_enable),
    .gated_clk   (clk_count)
  );

  always_ff @(posedge clk_count) begin
    if (rst) begin
      for (int k = 0; k < CARRIERS; k++) begin
        train_count[k] <= '0;
        updates[k] <= '0;
        drops[k] <= '0;
      end
    end else begin
      if (seed_start) begin
        train_count[seed_carrier] <= '0;
      end
      if (report_accept) begin
        if (report_dropped[load_carrier]) begin
          drops[load_carrier] <= drops[load_carrier] + 16'd1;
        end else begin
          updates[load_carrier] <= updates[load_carrier] + 16'd1;
        end
        if (!report_dropped[load_carrier] && !load_seed && training[load_carrier]) begin
          train_count[load_carrier] <= train_count[load_carrier] + 16'd1;
        end
      end
    end
  end

  // Read back a tap, undoing the ring offset
  logic [3:0] tap_offset;
  logic [4:0] tap_position;

  always_comb begin
    tap_offset = tap_carrier == load_carrier ? tap_count : 4'd0;
    tap_position = 5'(tap_index) - 5'(tap_offset);
    if (tap_index < tap_offset) begin
      tap_position = tap_position + 5'(TAPS);
    end
    tap_i = '0;
    tap_q = '0;
    for (int p = 0; p < TAPS; p++) begin
      if (tap_index < 4'(TAPS) && tap_position == 5'(p)) begin
        tap_i = tap_store_i[tap_carrier][p][23:8];
        tap_q = tap_store_q[tap_carrier][p][23:8];
      end
    end
  end

  assign update_count = updates[tap_carrier];
  assign drop_count = drops[tap_carrier];

  // Check the update latency
  update_within_budget: assert property (
    @(posedge clk) disable iff (rst)
    cbus_swap && !load_seed |-> load_step <= 6'(UPDATE_BUDGET)
  );

endmodule
