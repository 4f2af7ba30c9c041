// ============================================================================
// ring_stop.sv : both ring directions, ejection and injection
// ============================================================================
module ring_stop
  import bpm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic [3:0]                  stop_id,
  input  logic [3:0]                  ring_stops,

  input  logic                        cw_in_valid,
  input  logic [FLIT_BITS-1:0]        cw_in_flit,
  output logic [1:0]                  cw_in_credit,
  output logic                        cw_out_valid,
  output logic [FLIT_BITS-1:0]        cw_out_flit,
  input  logic [1:0]                  cw_out_credit,

  input  logic                        ccw_in_valid,
  input  logic [FLIT_BITS-1:0]        ccw_in_flit,
  output logic [1:0]                  ccw_in_credit,
  output logic                        ccw_out_valid,
  output logic [FLIT_BITS-1:0]        ccw_out_flit,
  input  logic [1:0]                  ccw_out_credit,

  output logic [1:0]                  eject_acquire_valid,
  output logic [1:0][3:0]             eject_acquire_src,
  output logic [1:0][3:0]             eject_acquire_tag,
  output logic [1:0][POOL_BITS-1:0]   eject_acquire_pool,
  input  logic [1:0]                  eject_acquire_ready,

  output logic [1:0]                  eject_release_valid,
  output logic [1:0][POOL_BITS-1:0]   eject_release_pool,
  output logic [1:0][HANDLE_BITS-1:0] eject_release_handle,
  input  logic [1:0]                  eject_release_ready,

  output logic [1:0]                  eject_other_valid,
  output logic [1:0][3:0]             eject_other_type,
  output logic [1:0][3:0]             eject_other_src,
  output logic [1:0][3:0]             eject_other_tag,
  output logic [1:0][63:0]            eject_other_payload,
  input  logic [1:0]                  eject_other_ready,

  input  logic [1:0]                  inject_valid,
  input  logic [1:0][FLIT_BITS-1:0]   inject_flit,
  output logic [1:0]                  inject_ready,

  output logic [3:0]                  drop_bad_dst,
  output logic [3:0]                  drop_bad_type,
  output logic [3:0]                  drop_bad_src,
  output logic                        strap_error
);

  // --------------------------------------------------------------- straps
  // The tile injects nothing while the straps are in error. Through
  // traffic and drops go on.
  assign strap_error = (ring_stops < 4'd2) | (stop_id >= ring_stops);

  // ------------------------------------------------------------ clockwise
  ring_direction u_cw (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .stop_id              (stop_id),
    .ring_stops           (ring_stops),
    .inject_enable        (~strap_error),
    .in_valid             (cw_in_valid),
    .in_flit              (cw_in_flit),
    .in_credit            (cw_in_credit),
    .out_valid            (cw_out_valid),
    .out_flit             (cw_out_flit),
    .out_credit           (cw_out_credit),
    .eject_acquire_valid  (eject_acquire_valid[DIR_CW]),
    .eject_acquire_src    (eject_acquire_src[DIR_CW]),
    .eject_acquire_tag    (eject_acquire_tag[DIR_CW]),
    .eject_acquire_pool   (eject_acquire_pool[DIR_CW]),
    .eject_acquire_ready  (eject_acquire_ready[DIR_CW]),
    .eject_release_valid  (eject_release_valid[DIR_CW]),
    .eject_release_pool   (eject_release_pool[DIR_CW]),
    .eject_release_handle (eject_release_handle[DIR_CW]),
    .eject_release_ready  (eject_release_ready[DIR_CW]),
    .eject_other_valid    (eject_other_valid[DIR_CW]),
    .eject_other_type     (eject_other_type[DIR_CW]),
    .eject_other_src      (eject_other_src[DIR_CW]),
    .eject_other_tag      (eject_other_tag[DIR_CW]),
    .eject_other_payload  (eject_other_payload[DIR_CW]),
    .eject_other_ready    (eject_other_ready[DIR_CW]),
    .inject_valid         (inject_valid[DIR_CW]),
    .inject_flit          (inject_flit[DIR_CW]),
    .inject_ready         (inject_ready[DIR_CW]),
    .drop_bad_dst         (drop_bad_dst[1:0]),
    .drop_bad_type        (drop_bad_type[1:0]),
    .drop_bad_src         (drop_bad_src[1:0])
  );

  // ----------------------------------------------------- counterclockwise
  ring_direction u_ccw (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .stop_id              (stop_id),
    .ring_stops           (ring_stops),
    .inject_enable        (~strap_error),
    .in_valid             (ccw_in_valid),
    .in_flit              (ccw_in_flit),
    .in_credit            (ccw_in_credit),
    .out_valid            (ccw_out_valid),
    .out_flit             (ccw_out_flit),
    .out_credit           (ccw_out_credit),
    .eject_acquire_valid  (eject_acquire_valid[DIR_CCW]),
    .eject_acquire_src    (eject_acquire_src[DIR_CCW]),
    .eject_acquire_tag    (eject_acquire_tag[DIR_CCW]),
    .eject_acquire_pool   (eject_acquire_pool[DIR_CCW]),
    .eject_acquire_ready  (eject_acquire_ready[DIR_CCW]),
    .eject_release_valid  (eject_release_valid[DIR_CCW]),
    .eject_release_pool   (eject_release_pool[DIR_CCW]),
    .eject_release_handle (eject_release_handle[DIR_CCW]),
    .eject_release_ready  (eject_release_ready[DIR_CCW]),
    .eject_other_valid    (eject_other_valid[DIR_CCW]),
    .eject_other_type     (eject_other_type[DIR_CCW]),
    .eject_other_src      (eject_other_src[DIR_CCW]),
    .eject_other_tag      (eject_other_tag[DIR_CCW]),
    .eject_other_payload  (eject_other_payload[DIR_CCW]),
    .eject_other_ready    (eject_other_ready[DIR_CCW]),
    .inject_valid         (inject_valid[DIR_CCW]),
    .inject_flit          (inject_flit[DIR_CCW]),
    .inject_ready         (inject_ready[DIR_CCW]),
    .drop_bad_dst         (drop_bad_dst[3:2]),
    .drop_bad_type        (drop_bad_type[3:2]),
    .drop_bad_src         (drop_bad_src[3:2])
  );

endmodule
