// Site carrier registers

module site_settings #(
  parameter int INDEX = 0
) (
  input  logic        clk_adp,
  input  logic        rst_adp,
  input  logic        clk_sym,
  input  logic        rst_sym,
  input  logic        test_enable,

  // Register bus
  input  logic        rbus_write,
  input  logic [7:0]  rbus_address,
  input  logic [15:0] rbus_data,
  output logic [15:0] rbus_rdata,

  // Status from clk_sym, {sync, lock}
  input  logic [1:0]  status,

  // Error power from clk_sym
  input  logic [15:0] error_power,

  // Partition settings on clk_sym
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

  // Engine settings on clk_adp
  output logic [1:0]  adapt_mode,
  output logic [11:0] frame_length,
  output logic [2:0]  step_shift,
  output logic [4:0]  leak_shift,
  output logic [15:0] train_updates
);

  localparam logic [3:0] BLOCK = 4'(2 + INDEX);

  // Decode the carrier's address block
  logic       selected;
  logic       write_enable;
  logic [3:0] offset;

  assign selected = rbus_address[7:4] == BLOCK;
  assign write_enable = rbus_write && selected;
  assign offset = rbus_address[3:0];

  // Clock the registers only on a write to the block or a reset
  logic write_clock_enable;
  logic clk_write;

  assign write_clock_enable = write_enable | rst_adp;

  clock_gate u_write_gate (
    .clk         (clk_adp),
    .enable      (write_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (clk_write)
  );

  // Write the registers
  logic [2:0]  mode;
  logic [15:0] radius12;
  logic [11:0] radius3;
  logic [15:0] ring_edge1;
  logic [15:0] ring_edge2;
  logic [11:0] pd_weight;
  logic [7:0]  loop_gain;
  logic [11:0] frame;
  logic [5:0]  sync_threshold;
  logic [2:0]  mu;
  logic [4:0]  leak;
  logic [15:0] train;

  always_ff @(posedge clk_write) begin
    if (rst_adp) begin
      mode <= '0;
      radius12 <= '0;
      radius3 <= '0;
      ring_edge1 <= '0;
      ring_edge2 <= '0;
      pd_weight <= '0;
      loop_gain <= '0;
      frame <= 12'h200;
      sync_threshold <= 6'h1C;
      mu <= '0;
      leak <= '0;
      train <= '0;
    end else begin
      case (offset)
        4'h0: mode <= rbus_data[2:0];
        4'h1: radius12 <= rbus_data;
        4'h2: radius3 <= rbus_data[11:0];
        4'h3: ring_edge1 <= rbus_data;
        4'h4: ring_edge2 <= rbus_data;
        4'h5: pd_weight <= rbus_data[11:0];
        4'h6: loop_gain <= rbus_data[7:0];
        4'h7: frame <= rbus_data[11:0];
        4'h8: sync_threshold <= rbus_data[5:0];
        4'h9: begin
          mu <= rbus_data[2:0];
          leak <= rbus_data[8:4];
        end
        4'hA: train <= rbus_data;
        default: ;
      endcase
    end
  end

  // Read the addressed register, zero outside the block
  logic [15:0] read_value;

  always_comb begin
    case (offset)
      4'h0: read_value = {13'd0, mode};
      4'h1: read_value = radius12;
      4'h2: read_value = {4'd0, radius3};
      4'h3: read_value = ring_edge1;
      4'h4: read_value = ring_edge2;
      4'h5: read_value = {4'd0, pd_weight};
      4'h6: read_value = {8'd0, loop_gain};
      4'h7: read_value = {4'd0, frame};
      4'h8: read_value = {10'd0, sync_threshold};
      4'h9: read_value = {7'd0, leak, 1'b0, mu};
      4'hA: read_value = train;
      4'hB: read_value = {14'd0, status};
      4'hC: read_value = error_power;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk_adp) begin
    if (rst_adp || !selected) begin
      rbus_rdata <= '0;
    end else begin
      rbus_rdata <= read_value;
    end
  end

  // Mark the clk_adp period after a write to the block
  logic written;

  always_ff @(posedge clk_adp) begin
    if (rst_adp) begin
      written <= 1'b0;
    end else begin
      written <= write_enable;
    end
  end

  // Clock the copies after a write and in the carrier's clk_sym reset
  // The copies load only once the registers hold the written value. The
  // site's clk_sym stops only inside that reset and restarts inside it, so
  // the reset also carries a write made while the carrier is disabled.
  logic copy_clock_enable;
  logic clk_copy;

  assign copy_clock_enable = written | rst_sym;

  clock_gate u_copy_gate (
    .clk         (clk_sym),
    .enable      (copy_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (clk_copy)
  );

  // Re-register the settings on clk_sym for the partition
  always_ff @(posedge clk_copy) begin
    set_mod <= mode[0];
    set_radius1 <= radius12[7:0];
    set_radius2 <= radius12[15:8];
    set_radius3 <= radius3[7:0];
    set_llr_shift <= radius3[11:8];
    set_ring_edge1 <= ring_edge1;
    set_ring_edge2 <= ring_edge2;
    set_pd_weight <= pd_weight;
    set_kp <= loop_gain[3:0];
    set_ki <= loop_gain[7:4];
    set_frame_len <= frame;
    set_sync_thresh <= sync_threshold;
  end

  // Give the engine its settings
  assign adapt_mode = mode[2:1];
  assign frame_length = frame;
  assign step_shift = mu;
  assign leak_shift = leak;
  assign train_updates = train;

endmodule
