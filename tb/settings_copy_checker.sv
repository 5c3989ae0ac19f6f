// Settings copy timing check

module settings_copy_checker (
  input logic        clk_sym,
  input logic        rst_adp,

  // Settings registers
  input logic [2:0]  mode,
  input logic [15:0] radius12,
  input logic [11:0] radius3,
  input logic [15:0] ring_edge1,
  input logic [15:0] ring_edge2,
  input logic [11:0] pd_weight,
  input logic [7:0]  loop_gain,
  input logic [11:0] frame,
  input logic [5:0]  sync_threshold,

  // Copies for the partition
  input logic        set_mod,
  input logic [7:0]  set_radius1,
  input logic [7:0]  set_radius2,
  input logic [7:0]  set_radius3,
  input logic [3:0]  set_llr_shift,
  input logic [15:0] set_ring_edge1,
  input logic [15:0] set_ring_edge2,
  input logic [11:0] set_pd_weight,
  input logic [3:0]  set_kp,
  input logic [3:0]  set_ki,
  input logic [11:0] set_frame_len,
  input logic [5:0]  set_sync_thresh
);

  timeunit 1ns;
  timeprecision 100fs;

  import bench_util_pkg::*;

  localparam int WIDTH = 99;

  // Pack the registers and the copies in one order
  logic [WIDTH-1:0] source;
  logic [WIDTH-1:0] copy;

  assign source = {mode[0], radius12[7:0], radius12[15:8], radius3[7:0], radius3[11:8], ring_edge1, ring_edge2,
                   pd_weight, loop_gain[3:0], loop_gain[7:4], frame, sync_threshold};
  assign copy = {set_mod, set_radius1, set_radius2, set_radius3, set_llr_shift, set_ring_edge1, set_ring_edge2,
                 set_pd_weight, set_kp, set_ki, set_frame_len, set_sync_thresh};

  // Copy the registers at every edge of the site's clk_sym, as an ungated copy would
  // The copies may skip a load only where the registers did not change, so
  // after every edge they must equal this reference.
  logic [WIDTH-1:0] reference;
  bit               armed = 0;

  always @(posedge clk_sym) begin
    reference <= source;
    if (rst_adp === 1'b1)
      armed <= 1;
  end

  // Compare in mid-cycle, and count the edges at which the copies changed
  logic [WIDTH-1:0] copy_before;
  longint           checked = 0;
  longint           changes = 0;

  always @(negedge clk_sym) begin
    if (armed && rst_adp === 1'b0) begin
      checked++;
      if (copy !== reference)
        fail($sformatf("%m: settings copies %h at %0.3f ns, the registers before the last clk_sym edge held %h",
                       copy, $realtime, reference));
      else if (copy !== copy_before)
        changes++;
    end
    copy_before = copy;
  end

  final
    $display("%m: %0d clk_sym cycles checked, %0d of them with new settings", checked, changes);

endmodule

bind site_settings settings_copy_checker u_copy_check (
  .clk_sym         (clk_sym),
  .rst_adp         (rst_adp),
  .mode            (mode),
  .radius12        (radius12),
  .radius3         (radius3),
  .ring_edge1      (ring_edge1),
  .ring_edge2      (ring_edge2),
  .pd_weight       (pd_weight),
  .loop_gain       (loop_gain),
  .frame           (frame),
  .sync_threshold  (sync_threshold),
  .set_mod         (set_mod),
  .set_radius1     (set_radius1),
  .set_radius2     (set_radius2),
  .set_radius3     (set_radius3),
  .set_llr_shift   (set_llr_shift),
  .set_ring_edge1  (set_ring_edge1),
  .set_ring_edge2  (set_ring_edge2),
  .set_pd_weight   (set_pd_weight),
  .set_kp          (set_kp),
  .set_ki          (set_ki),
  .set_frame_len   (set_frame_len),
  .set_sync_thresh (set_sync_thresh)
);
