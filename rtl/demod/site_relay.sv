// Site coefficient relay

module site_relay #(
  parameter int INDEX = 0
) (
  input  logic        clk_adp,
  input  logic        rst_adp,
  input  logic        rst_engine,
  input  logic        clk_smp,
  input  logic        rst_global,
  input  logic        adp_phase,
  input  logic        rst_smp,

  // Coefficient bus
  input  logic [1:0]  cbus_select,
  input  logic        cbus_write,
  input  logic [4:0]  cbus_address,
  input  logic [23:0] cbus_data,
  input  logic        cbus_swap,

  // History read of this carrier
  input  logic        history_read,

  // Partition
  output logic        coef_we,
  output logic [4:0]  coef_addr,
  output logic [23:0] coef_data,
  output logic        coef_swap,
  input  logic        coef_swapped,

  // Swap report to the engine
  output logic        report_valid,
  output logic        report_dropped,
  input  logic        report_take
);

  // Cycles to wait for a late coef_swapped after a reset
  localparam logic [1:0] DRAIN_CYCLES = 2'd3;

  // Decode the bus for this carrier
  logic mine;
  logic write_mine;
  logic swap_mine;

  assign mine = cbus_select == 2'(INDEX);
  assign write_mine = cbus_write && mine;
  assign swap_mine = cbus_swap && mine;

  // Stretch coef_swapped over one clk_adp period
  logic       swapped_in;
  logic [3:0] swapped_stretch;
  logic       swapped_seen;

  always_ff @(posedge clk_smp) begin
    if (rst_global) begin
      swapped_in <= 1'b0;
      swapped_stretch <= '0;
    end else begin
      swapped_in <= coef_swapped;
      swapped_stretch <= {swapped_stretch[2:0], swapped_in};
    end
  end

  assign swapped_seen = |swapped_stretch;

  // Track the update from its first history read or bin to its report
  // A reset during the wait for coef_swapped can meet a swap that the
  // partition made just before it, so the drop is only decided after a few
  // cycles in which that coef_swapped could still arrive.
  typedef enum logic [2:0] {
    UPDATE_IDLE,
    UPDATE_OPEN,
    UPDATE_WAIT,
    UPDATE_DRAIN,
    UPDATE_REPORT
  } update_state_t;

  update_state_t state;
  logic          dirty;
  logic [1:0]    drain_count;
  logic          ready;
  logic          spoiled;
  logic          pass_swap;

  assign ready = state == UPDATE_IDLE || state == UPDATE_OPEN || (state == UPDATE_REPORT && report_take);
  assign spoiled = rst_smp || (state == UPDATE_OPEN && dirty);
  assign pass_swap = swap_mine && ready && !spoiled;

  always_ff @(posedge clk_adp) begin
    if (rst_engine) begin
      state <= UPDATE_IDLE;
      dirty <= 1'b0;
      drain_count <= '0;
      report_valid <= 1'b0;
      report_dropped <= 1'b0;
    end else begin
      case (state)
        UPDATE_WAIT: begin
          if (swapped_seen) begin
            state <= UPDATE_REPORT;
            report_valid <= 1'b1;
            report_dropped <= 1'b0;
          end else if (rst_smp) begin
            state <= UPDATE_DRAIN;
            drain_count <= DRAIN_CYCLES;
          end
        end
        UPDATE_DRAIN: begin
          drain_count <= drain_count - 2'd1;
          if (swapped_seen || drain_count == 2'd0) begin
            state <= UPDATE_REPORT;
            report_valid <= 1'b1;
            report_dropped <= !swapped_seen;
          end
        end
        default: begin
          if (state == UPDATE_REPORT && report_take) begin
            state <= UPDATE_IDLE;
            report_valid <= 1'b0;
          end
          if (ready && swap_mine && spoiled) begin
            state <= UPDATE_REPORT;
            report_valid <= 1'b1;
            report_dropped <= 1'b1;
          end else if (pass_swap) begin
            state <= UPDATE_WAIT;
            report_valid <= 1'b0;
          end else if (ready && (history_read || write_mine) && state != UPDATE_OPEN) begin
            state <= UPDATE_OPEN;
            dirty <= rst_smp;
            report_valid <= 1'b0;
          end else if (state == UPDATE_OPEN) begin
            dirty <= dirty || rst_smp;
          end
        end
      endcase
    end
  end

  // Hold the bin and the swap for the clk_adp period
  logic        hold_write;
  logic        hold_swap;
  logic [4:0]  hold_address;
  logic [23:0] hold_data;

  always_ff @(posedge clk_adp) begin
    if (rst_adp) begin
      hold_write <= 1'b0;
      hold_swap <= 1'b0;
    end else begin
      hold_write <= write_mine;
      hold_swap <= pass_swap;
    end
  end

  always_ff @(posedge clk_adp) begin
    if (write_mine) begin
      hold_address <= cbus_address;
      hold_data <= cbus_data;
    end
  end

  // Load the partition in the first clk_smp cycle of the clk_adp period
  logic first_cycle;

  always_ff @(posedge clk_smp) begin
    if (rst_global) begin
      first_cycle <= 1'b0;
      coef_we <= 1'b0;
      coef_swap <= 1'b0;
    end else begin
      first_cycle <= adp_phase;
      coef_we <= first_cycle && hold_write;
      coef_swap <= first_cycle && hold_swap;
    end
  end

  always_ff @(posedge clk_smp) begin
    if (first_cycle) begin
      coef_addr <= hold_address;
      coef_data <= hold_data;
    end
  end

endmodule
