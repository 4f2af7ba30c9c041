// ==============================================================================
// bpm_pair.v : two bpm_tile stops closing one ring
// ==============================================================================

// Stop a sends clockwise into stop b, and stop b sends clockwise back into
// stop a, so that every ring output of each stop drives the other stop's
// input. The ring wires are ideal. Every other tile port is a port of its own.

module bpm_pair (
  input  wire         core_clk_a,
  input  wire         core_clk_b,
  input  wire         ingress_clk_a,
  input  wire         ingress_clk_b,
  input  wire         core_rst_n,
  input  wire         ingress_rst_n,
  input  wire         scan_en,

  input  wire         a_ingress_tvalid,
  output wire         a_ingress_tready,
  input  wire [127:0] a_ingress_tdata,
  output wire [31:0]  a_depletion,
  output wire [7:0]   a_status_portal_nonempty,
  output wire         a_status_error,
  input  wire [3:0]   a_strap_stop_id,
  input  wire [3:0]   a_strap_ring_stops,
  input  wire [15:0]  a_scan_in,
  output wire [15:0]  a_scan_out,

  input  wire         b_ingress_tvalid,
  output wire         b_ingress_tready,
  input  wire [127:0] b_ingress_tdata,
  output wire [31:0]  b_depletion,
  output wire [7:0]   b_status_portal_nonempty,
  output wire         b_status_error,
  input  wire [3:0]   b_strap_stop_id,
  input  wire [3:0]   b_strap_ring_stops,
  input  wire [15:0]  b_scan_in,
  output wire [15:0]  b_scan_out
);

  // clockwise, a to b
  wire         cw_ab_valid;
  wire [143:0] cw_ab_flit;
  wire [1:0]   cw_ab_credit;

  // clockwise, b to a
  wire         cw_ba_valid;
  wire [143:0] cw_ba_flit;
  wire [1:0]   cw_ba_credit;

  // counterclockwise, a to b
  wire         ccw_ab_valid;
  wire [143:0] ccw_ab_flit;
  wire [1:0]   ccw_ab_credit;

  // counterclockwise, b to a
  wire         ccw_ba_valid;
  wire [143:0] ccw_ba_flit;
  wire [1:0]   ccw_ba_credit;

  bpm_tile u_a (
    .core_clk               (core_clk_a),
    .core_rst_n             (core_rst_n),
    .cw_in_valid            (cw_ba_valid),
    .cw_in_flit             (cw_ba_flit),
    .cw_in_credit           (cw_ba_credit),
    .cw_out_valid           (cw_ab_valid),
    .cw_out_flit            (cw_ab_flit),
    .cw_out_credit          (cw_ab_credit),
    .ccw_in_valid           (ccw_ba_valid),
    .ccw_in_flit            (ccw_ba_flit),
    .ccw_in_credit          (ccw_ba_credit),
    .ccw_out_valid          (ccw_ab_valid),
    .ccw_out_flit           (ccw_ab_flit),
    .ccw_out_credit         (ccw_ab_credit),
    .ingress_clk            (ingress_clk_a),
    .ingress_rst_n          (ingress_rst_n),
    .ingress_tvalid         (a_ingress_tvalid),
    .ingress_tready         (a_ingress_tready),
    .ingress_tdata          (a_ingress_tdata),
    .depletion              (a_depletion),
    .status_portal_nonempty (a_status_portal_nonempty),
    .status_error           (a_status_error),
    .strap_stop_id          (a_strap_stop_id),
    .strap_ring_stops       (a_strap_ring_stops),
    .scan_en                (scan_en),
    .scan_in                (a_scan_in),
    .scan_out               (a_scan_out)
  );

  bpm_tile u_b (
    .core_clk               (core_clk_b),
    .core_rst_n             (core_rst_n),
    .cw_in_valid            (cw_ab_valid),
    .cw_in_flit             (cw_ab_flit),
    .cw_in_credit           (cw_ab_credit),
    .cw_out_valid           (cw_ba_valid),
    .cw_out_flit            (cw_ba_flit),
    .cw_out_credit          (cw_ba_credit),
    .ccw_in_valid           (ccw_ab_valid),
    .ccw_in_flit            (ccw_ab_flit),
    .ccw_in_credit          (ccw_ab_credit),
    .ccw_out_valid          (ccw_ba_valid),
    .ccw_out_flit           (ccw_ba_flit),
    .ccw_out_credit         (ccw_ba_credit),
    .ingress_clk            (ingress_clk_b),
    .ingress_rst_n          (ingress_rst_n),
    .ingress_tvalid         (b_ingress_tvalid),
    .ingress_tready         (b_ingress_tready),
    .ingress_tdata          (b_ingress_tdata),
    .depletion              (b_depletion),
    .status_portal_nonempty (b_status_portal_nonempty),
    .status_error           (b_status_error),
    .strap_stop_id          (b_strap_stop_id),
    .strap_ring_stops       (b_strap_ring_stops),
    .scan_en                (scan_en),
    .scan_in                (b_scan_in),
    .scan_out               (b_scan_out)
  );

endmodule
