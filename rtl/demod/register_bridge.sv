// Register bus bridge

module register_bridge (
  input  logic        clk,
  input  logic        rst,
  input  logic        engine_rst,

  // Request from the register port in clk_cfg
  input  logic        bus_request,
  input  logic        bus_write,
  input  logic [7:0]  bus_address,
  input  logic [15:0] bus_wdata,
  output logic        bus_done,
  output logic [15:0] bus_rdata,

  // Register bus along the band
  output logic        rbus_write,
  output logic [7:0]  rbus_address,
  output logic [15:0] rbus_data,
  input  logic [15:0] rbus_rdata,

  // Engine registers
  output logic        command_valid,
  output logic [1:0]  command_carrier,
  output logic [1:0]  command_profile,
  output logic [1:0]  tap_carrier,
  output logic [3:0]  tap_index,
  input  logic [15:0] tap_i,
  input  logic [15:0] tap_q,
  input  logic [15:0] update_count,
  input  logic [15:0] drop_count,
  input  logic [3:0]  swap_pending,
  input  logic [3:0]  training,
  input  logic [3:0]  seeded,
  input  logic        busy
);

  // Synchronize the request toggle
  logic request_sync;

  sync_bit u_sync_request (
    .clk (clk),
    .rst (rst),
    .d   (bus_request),
    .q   (request_sync)
  );

  // Start a new request, holding engine accesses while the engine resets
  typedef enum logic [1:0] {
    BRIDGE_IDLE,
    BRIDGE_ISSUED,
    BRIDGE_READ
  } bridge_state_t;

  bridge_state_t state;
  logic          engine_access;
  logic          start;

  assign engine_access = bus_address[7:3] == 5'd1;
  assign start = state == BRIDGE_IDLE && request_sync != bus_done && !(engine_access && engine_rst);

  // Issue on the bus, wait for the sites' read data, then answer
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= BRIDGE_IDLE;
      bus_done <= 1'b0;
      rbus_write <= 1'b0;
      rbus_address <= '0;
      rbus_data <= '0;
    end else begin
      rbus_write <= 1'b0;
      case (state)
        BRIDGE_IDLE: begin
          if (start) begin
            state <= BRIDGE_ISSUED;
            rbus_write <= bus_write;
            rbus_address <= bus_address;
            rbus_data <= bus_wdata;
          end
        end
        BRIDGE_ISSUED: begin
          state <= BRIDGE_READ;
        end
        default: begin
          state <= BRIDGE_IDLE;
          bus_done <= !bus_done;
        end
      endcase
    end
  end

  // Write the engine registers
  logic engine_write;

  assign engine_write = start && bus_write && engine_access;

  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid <= 1'b0;
      command_carrier <= '0;
      command_profile <= '0;
      tap_carrier <= '0;
      tap_index <= '0;
    end else begin
      command_valid <= engine_write && bus_address[2:0] == 3'd0;
      if (engine_write && bus_address[2:0] == 3'd0) begin
        command_carrier <= bus_wdata[1:0];
        command_profile <= bus_wdata[3:2];
      end
      if (engine_write && bus_address[2:0] == 3'd2) begin
        tap_carrier <= bus_wdata[1:0];
        tap_index <= bus_wdata[7:4];
      end
    end
  end

  // Read the engine registers beside the sites
  logic [15:0] engine_rdata;

  always_ff @(posedge clk) begin
    if (rst || rbus_address[7:3] != 5'd1) begin
      engine_rdata <= '0;
    end else begin
      case (rbus_address[2:0])
        3'd1: engine_rdata <= {3'd0, busy, seeded, training, swap_pending};
        3'd2: engine_rdata <= {8'd0, tap_index, 2'd0, tap_carrier};
        3'd3: engine_rdata <= tap_i;
        3'd4: engine_rdata <= tap_q;
        3'd5: engine_rdata <= update_count;
        3'd6: engine_rdata <= drop_count;
        default: engine_rdata <= '0;
      endcase
    end
  end

  // Collect the answer
  always_ff @(posedge clk) begin
    if (rst) begin
      bus_rdata <= '0;
    end else if (state == BRIDGE_READ) begin
      bus_rdata <= rbus_rdata | engine_rdata;
    end
  end

endmodule
