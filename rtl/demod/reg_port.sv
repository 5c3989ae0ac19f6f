// Register port

module reg_port
  import demod_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // Four-phase port
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [15:0] cfg_rdata,

  // Reset controls
  output logic [3:0]  carrier_enable,
  output logic [8:0]  soft_reset,
  input  logic [8:0]  reset_busy,

  // Seed bank and posted seed words, two slots
  output logic        seed_bank,
  output logic [1:0]  seed_request,
  output logic [1:0]  seed_slot_bank,
  output logic [15:0] seed_slot_address,
  output logic [63:0] seed_slot_data,
  input  logic [1:0]  seed_done,

  // Request to the register bridge in clk_adp
  output logic        bus_request,
  output logic        bus_write,
  output logic [7:0]  bus_address,
  output logic [15:0] bus_wdata,
  input  logic        bus_done,
  input  logic [15:0] bus_rdata
);

  // Carry the sub-filter count in bits 5:4, so that software can tell how many seed words a profile holds
  localparam logic [15:0] DESIGN_ID = 16'h5D05 | 16'((SUBFILTERS - 1) << 4);

  // Register the port inputs
  logic        request;
  logic        write;
  logic [7:0]  address;
  logic [15:0] wdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    write <= cfg_write;
    address <= cfg_addr;
    wdata <= cfg_wdata;
  end

  // Synchronize the answers from clk_adp
  logic       bus_done_sync;
  logic [1:0] seed_done_sync;

  sync_bit u_sync_bus_done (
    .clk (clk),
    .rst (rst),
    .d   (bus_done),
    .q   (bus_done_sync)
  );

  for (genvar s = 0; s < 2; s++) begin : g_seed_done
    sync_bit u_sync_seed_done (
      .clk (clk),
      .rst (rst),
      .d   (seed_done[s]),
      .q   (seed_done_sync[s])
    );
  end

  // Decode the request
  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_BUS,
    PORT_HOLD
  } port_state_t;

  port_state_t state;
  logic        global_access;
  logic        seed_slot;
  logic        seed_full;
  logic        take_global;
  logic        launch_bus;
  logic        bus_answered;

  assign global_access = address[7:3] == 5'd0;
  assign seed_full = seed_request[seed_slot] != seed_done_sync[seed_slot];
  assign take_global = state == PORT_IDLE && request && global_access && !(write && address[2:0] == 3'd7 && seed_full);
  assign launch_bus = state == PORT_IDLE && request && !global_access;
  assign bus_answered = state == PORT_BUS && bus_done_sync == bus_request;

  // Step the handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= PORT_IDLE;
      cfg_ack <= 1'b0;
    end else begin
      case (state)
        PORT_IDLE: begin
          if (take_global) begin
            state <= PORT_HOLD;
            cfg_ack <= 1'b1;
          end else if (launch_bus) begin
            state <= PORT_BUS;
          end
        end
        PORT_BUS: begin
          if (bus_answered) begin
            state <= PORT_HOLD;
            cfg_ack <= 1'b1;
          end
        end
        default: begin
          if (!request) begin
            state <= PORT_IDLE;
            cfg_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // Read the global registers
  logic [7:0]  seed_address;
  logic [15:0] seed_data_i;
  logic [15:0] global_rdata;

  always_comb begin
    case (address[2:0])
      3'd0: global_rdata = DESIGN_ID;
      3'd1: global_rdata = {12'd0, carrier_enable};
      3'd3: global_rdata = {7'd0, reset_busy};
      3'd4: global_rdata = {15'd0, seed_bank};
      3'd5: global_rdata = {8'd0, seed_address};
      3'd6: global_rdata = seed_data_i;
      default: global_rdata = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_rdata <= '0;
    end else if (take_global) begin
      cfg_rdata <= global_rdata;
    end else if (bus_answered) begin
      cfg_rdata <= bus_rdata;
    end
  end

  // Write the global registers
  logic global_write;

  assign global_write = take_global && write;

  always_ff @(posedge clk) begin
    if (rst) begin
      carrier_enable <= '0;
      soft_reset <= '0;
      seed_bank <= 1'b0;
      seed_address <= '0;
      seed_data_i <= '0;
    end else begin
      soft_reset <= '0;
      if (global_write) begin
        case (address[2:0])
          3'd1: carrier_enable <= wdata[3:0];
          3'd2: soft_reset <= wdata[8:0];
          3'd4: seed_bank <= wdata[0];
          3'd5: seed_address <= wdata[7:0];
          3'd6: seed_data_i <= wdata;
          3'd7: seed_address <= seed_address + 8'd1;
          default: ;
        endcase
      end
    end
  end

  // Post a seed word into the next slot for the inactive bank
  // Two slots let back-to-back SEED_DATA_Q writes answer in two cycles while
  // the word before is still crossing into clk_adp.
  logic seed_post;

  assign seed_post = global_write && address[2:0] == 3'd7;

  always_ff @(posedge clk) begin
    if (rst) begin
      seed_slot <= 1'b0;
      seed_request <= '0;
    end else if (seed_post) begin
      seed_slot <= !seed_slot;
      seed_request[seed_slot] <= !seed_request[seed_slot];
    end
  end

  // Fill each slot through fixed part-selects
  // A part-select with a variable base on the left comes out of the synthesis
  // reading as a select at a negative offset, which the simulator returns as
  // zero, so slot 1 would never be filled.
  always_ff @(posedge clk) begin
    if (seed_post) begin
      seed_slot_bank[seed_slot] <= !seed_bank;
      if (seed_slot) begin
        seed_slot_address[15:8] <= seed_address;
        seed_slot_data[63:32] <= {seed_data_i, wdata};
      end else begin
        seed_slot_address[7:0] <= seed_address;
        seed_slot_data[31:0] <= {seed_data_i, wdata};
      end
    end
  end

  // Hold the bus request until it is answered
  always_ff @(posedge clk) begin
    if (rst) begin
      bus_request <= 1'b0;
    end else if (launch_bus) begin
      bus_request <= !bus_request;
    end
  end

  always_ff @(posedge clk) begin
    if (launch_bus) begin
      bus_write <= write;
      bus_address <= address;
      bus_wdata <= wdata;
    end
  end

endmodule
