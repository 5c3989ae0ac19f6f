// Side-by-side check against an earlier release

module side_by_side_check (
  input logic        clk_smp,
  input logic        clk_cfg,
  input logic        rst_n,
  input logic        test_mode,
  input logic        scan_en,
  input logic [7:0]  scan_in,
  input logic [15:0] smp0_data,
  input logic        smp0_valid,
  input logic [15:0] smp1_data,
  input logic        smp1_valid,
  input logic [15:0] smp2_data,
  input logic        smp2_valid,
  input logic [15:0] smp3_data,
  input logic        smp3_valid,
  input logic        cfg_req,
  input logic        cfg_write,
  input logic [7:0]  cfg_addr,
  input logic [15:0] cfg_wdata,

  // Outputs of the design under test
  input logic [7:0]  scan_out,
  input logic [24:0] llr0_data,
  input logic        llr0_valid,
  input logic        llr0_sof,
  input logic [24:0] llr1_data,
  input logic        llr1_valid,
  input logic        llr1_sof,
  input logic [24:0] llr2_data,
  input logic        llr2_valid,
  input logic        llr2_sof,
  input logic [24:0] llr3_data,
  input logic        llr3_valid,
  input logic        llr3_sof,
  input logic        llr_clk,
  input logic        cfg_ack,
  input logic [15:0] cfg_rdata
);

  timeunit 1ns;
  timeprecision 100fs;

  localparam int PORTS = 16;
  localparam int REPORT_LIMIT = 20;

  // Let every edge's updates settle before reading the ports
  localparam realtime SETTLE = 1ps;

  // Reference release on the same inputs
  logic [7:0]  reference_scan_out;
  logic [24:0] reference_llr_data [4];
  logic        reference_llr_valid [4];
  logic        reference_llr_sof [4];
  logic        reference_llr_clk;
  logic        reference_cfg_ack;
  logic [15:0] reference_cfg_rdata;

  reference_demod u_reference (
    .clk_smp    (clk_smp),
    .clk_cfg    (clk_cfg),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (reference_scan_out),
    .smp0_data  (smp0_data),
    .smp0_valid (smp0_valid),
    .smp1_data  (smp1_data),
    .smp1_valid (smp1_valid),
    .smp2_data  (smp2_data),
    .smp2_valid (smp2_valid),
    .smp3_data  (smp3_data),
    .smp3_valid (smp3_valid),
    .llr0_data  (reference_llr_data[0]),
    .llr0_valid (reference_llr_valid[0]),
    .llr0_sof   (reference_llr_sof[0]),
    .llr1_data  (reference_llr_data[1]),
    .llr1_valid (reference_llr_valid[1]),
    .llr1_sof   (reference_llr_sof[1]),
    .llr2_data  (reference_llr_data[2]),
    .llr2_valid (reference_llr_valid[2]),
    .llr2_sof   (reference_llr_sof[2]),
    .llr3_data  (reference_llr_data[3]),
    .llr3_valid (reference_llr_valid[3]),
    .llr3_sof   (reference_llr_sof[3]),
    .llr_clk    (reference_llr_clk),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (reference_cfg_ack),
    .cfg_rdata  (reference_cfg_rdata)
  );

  // Line up both sets of outputs, one entry a port
  string       port_name [PORTS];
  int          port_width [PORTS];
  logic [24:0] design_port [PORTS];
  logic [24:0] reference_port [PORTS];

  initial begin
    port_name[0] = "scan_out";
    port_width[0] = 8;
    port_name[1] = "llr_clk";
    port_width[1] = 1;
    port_name[2] = "cfg_ack";
    port_width[2] = 1;
    port_name[3] = "cfg_rdata";
    port_width[3] = 16;
    for (int k = 0; k < 4; k++) begin
      port_name[4 + 3 * k] = $sformatf("llr%0d_data", k);
      port_width[4 + 3 * k] = 25;
      port_name[5 + 3 * k] = $sformatf("llr%0d_valid", k);
      port_width[5 + 3 * k] = 1;
      port_name[6 + 3 * k] = $sformatf("llr%0d_sof", k);
      port_width[6 + 3 * k] = 1;
    end
  end

  always_comb begin
    design_port[0] = 25'(scan_out);
    design_port[1] = 25'(llr_clk);
    design_port[2] = 25'(cfg_ack);
    design_port[3] = 25'(cfg_rdata);
    design_port[4] = llr0_data;
    design_port[5] = 25'(llr0_valid);
    design_port[6] = 25'(llr0_sof);
    design_port[7] = llr1_data;
    design_port[8] = 25'(llr1_valid);
    design_port[9] = 25'(llr1_sof);
    design_port[10] = llr2_data;
    design_port[11] = 25'(llr2_valid);
    design_port[12] = 25'(llr2_sof);
    design_port[13] = llr3_data;
    design_port[14] = 25'(llr3_valid);
    design_port[15] = 25'(llr3_sof);
  end

  always_comb begin
    reference_port[0] = 25'(reference_scan_out);
    reference_port[1] = 25'(reference_llr_clk);
    reference_port[2] = 25'(reference_cfg_ack);
    reference_port[3] = 25'(reference_cfg_rdata);
    for (int k = 0; k < 4; k++) begin
      reference_port[4 + 3 * k] = reference_llr_data[k];
      reference_port[5 + 3 * k] = 25'(reference_llr_valid[k]);
      reference_port[6 + 3 * k] = 25'(reference_llr_sof[k]);
    end
  end

  // Comparison counts
  bit     armed = 0;
  longint smp_cycle = 0;
  longint first_cycle = 0;
  longint comparisons = 0;
  longint mismatches = 0;
  longint mismatch_cycles = 0;
  longint last_mismatch_cycle = -1;

  // Print a port value in hex at its own width, unknown bits included
  function automatic string port_text(int port, logic [24:0] value);
    case (port_width[port])
      1: return $sformatf("1'b%b", value[0]);
      8: return $sformatf("8'h%h", value[7:0]);
      16: return $sformatf("16'h%h", value[15:0]);
      default: return $sformatf("25'h%h", value);
    endcase
  endfunction

  // Set aside each ERROR_POWER answer until the next answer, where asked
  // The reference reads 0 at those addresses, and cfg_rdata holds each answer
  // until the next one replaces it or rst_n clears it.
  bit set_aside_power = 0;
  bit power_answer = 0;
  longint answers_set_aside = 0;

  initial set_aside_power = $test$plusargs("set_aside_power");

  always @(posedge cfg_ack) begin
    power_answer = set_aside_power && cfg_write === 1'b0 && cfg_addr[3:0] === 4'hC && cfg_addr[7:4] >= 4'h2
                   && cfg_addr[7:4] <= 4'h5;
    if (power_answer)
      answers_set_aside++;
  end

  always @(negedge rst_n)
    power_answer = 0;

  // Compare every port, unknown bits included
  function automatic void compare_ports(string moment);
    if (!armed)
      return;
    comparisons++;
    for (int p = 0; p < PORTS; p++) begin
      if (p == 3 && power_answer)
        continue;
      if (design_port[p] !== reference_port[p]) begin
        mismatches++;
        if (last_mismatch_cycle != smp_cycle)
          mismatch_cycles++;
        last_mismatch_cycle = smp_cycle;
        if (mismatches <= REPORT_LIMIT)
          $display("side-by-side: MISMATCH %s at clk_smp cycle %0d (stream cycle %0d, %0.3f ns, %s): design %s, reference %s%s",
                   port_name[p], smp_cycle, demod_tb.stream_cycle, $realtime, moment,
                   port_text(p, design_port[p]), port_text(p, reference_port[p]),
                   $isunknown({design_port[p], reference_port[p]}) ? ", unknown bits" : "");
      end
    end
  endfunction

  // Start at the end of the first rst_n pulse
  // Both designs start unknown, and their outputs carry nothing until then,
  // so a register that is gated in one and not in the other may leave
  // different unknown bits there.
  always @(posedge rst_n)
    if (!armed) begin
      armed = 1;
      first_cycle = smp_cycle + 1;
    end

  // Compare after each edge of clk_smp, and mid-cycle of clk_cfg
  always @(posedge clk_smp) begin
    smp_cycle++;
    #(SETTLE);
    compare_ports("after the rising clk_smp edge");
  end

  always @(negedge clk_smp) begin
    #(SETTLE);
    compare_ports("after the falling clk_smp edge");
  end

  always @(negedge clk_cfg) begin
    #(SETTLE);
    compare_ports("after the falling clk_cfg edge");
  end

  // Watch the engine resets of the reference and the tap count that each meets
  localparam logic [1:0] ENGINE_LOAD = 2'd2;

  int   update_resets [4];
  int   seed_resets [4];
  logic engine_reset_before = 1'b0;

  initial begin
    for (int n = 0; n < 4; n++) begin
      update_resets[n] = 0;
      seed_resets[n] = 0;
    end
  end

  always @(posedge u_reference.u_engine.clk) begin
    logic [3:0] count;
    logic       loading;
    string      activity;
    count = u_reference.u_engine.tap_count;
    loading = u_reference.u_engine.state === ENGINE_LOAD;
    if (u_reference.u_engine.rst === 1'b1 && engine_reset_before !== 1'b1 && rst_n === 1'b1) begin
      if (loading && u_reference.u_engine.load_seed === 1'b1) begin
        activity = "a seed load";
        if (!$isunknown(count) && count < 4)
          seed_resets[count]++;
      end else if (loading) begin
        activity = "an update";
        if (!$isunknown(count) && count < 4)
          update_resets[count]++;
      end else begin
        activity = "no load";
      end
      $display("side-by-side: reference engine reset at stream cycle %0d meets tap_count %0d in %s",
               demod_tb.stream_cycle, count, activity);
    end
    engine_reset_before = u_reference.u_engine.rst;
  end

  // Report the totals
  final begin
    $display("side-by-side: reference engine resets in updates at tap_count 0 to 3: %0d %0d %0d %0d, in seed loads: %0d %0d %0d %0d",
             update_resets[0], update_resets[1], update_resets[2], update_resets[3],
             seed_resets[0], seed_resets[1], seed_resets[2], seed_resets[3]);
    if (set_aside_power)
      $display("side-by-side: %0d ERROR_POWER answers set aside until the next answer", answers_set_aside);
    $display("side-by-side: %0d clk_smp cycles compared from cycle %0d, %0d comparisons, %0d mismatching ports in %0d cycles",
             smp_cycle - first_cycle + 1, first_cycle, comparisons, mismatches, mismatch_cycles);
  end

endmodule
