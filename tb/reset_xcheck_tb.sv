// ============================================================================
// reset_xcheck_tb.sv : control outputs known after reset, four-state
// ============================================================================
// Every input is driven to a known value, both resets are held low for a
// number of cycles of both clocks and released, and then each control output
// is sampled on every falling edge of either clock. The bench prints one line
// per output and a final RESET XCHECK PASS or FAIL line.
module reset_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ---- constants
  localparam real CORE_PERIOD_NS    = 1.162574;
  localparam real INGRESS_PERIOD_NS = 2.56;
  localparam real INGRESS_OFFSET_NS = 0.37;
  localparam int  RESET_CYCLES      = 8;
  localparam int  CHECK_CYCLES      = 400;
  localparam int  OUTPUTS           = 9;

  // ---- ports of the DUT
  logic          core_clk       = 1'b0;
  logic          ingress_clk    = 1'b0;
  logic          core_rst_n     = 1'b0;
  logic          ingress_rst_n  = 1'b0;
  wire  [1:0]    cw_in_credit;
  wire           cw_out_valid;
  wire  [143:0]  cw_out_flit;
  wire  [1:0]    ccw_in_credit;
  wire           ccw_out_valid;
  wire  [143:0]  ccw_out_flit;
  wire           ingress_tready;
  wire  [31:0]   depletion;
  wire  [7:0]    status_portal_nonempty;
  wire           status_error;
  wire  [15:0]   scan_out;

  bpm_tile dut (
    .core_clk               (core_clk),
    .core_rst_n             (core_rst_n),
    .cw_in_valid            (1'b0),
    .cw_in_flit             ('0),
    .cw_in_credit           (cw_in_credit),
    .cw_out_valid           (cw_out_valid),
    .cw_out_flit            (cw_out_flit),
    .cw_out_credit          (2'b00),
    .ccw_in_valid           (1'b0),
    .ccw_in_flit            ('0),
    .ccw_in_credit          (ccw_in_credit),
    .ccw_out_valid          (ccw_out_valid),
    .ccw_out_flit           (ccw_out_flit),
    .ccw_out_credit         (2'b00),
    .ingress_clk            (ingress_clk),
    .ingress_rst_n          (ingress_rst_n),
    .ingress_tvalid         (1'b0),
    .ingress_tready         (ingress_tready),
    .ingress_tdata          ('0),
    .depletion              (depletion),
    .status_portal_nonempty (status_portal_nonempty),
    .status_error           (status_error),
    .strap_stop_id          (4'd2),
    .strap_ring_stops       (4'd8),
    .scan_en                (1'b0),
    .scan_in                ('0),
    .scan_out               (scan_out)
  );

  // ---- clocks
  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;

  initial begin
    #(INGRESS_OFFSET_NS);
    forever #(INGRESS_PERIOD_NS / 2) ingress_clk = ~ingress_clk;
  end

  // ---- control outputs
  string names [OUTPUTS] = '{"cw_out_valid", "ccw_out_valid", "cw_in_credit", "ccw_in_credit",
                             "ingress_tready", "depletion", "status_portal_nonempty",
                             "status_error", "scan_out"};
  bit    unknown [OUTPUTS];
  real   first_ns [OUTPUTS];
  string first_value [OUTPUTS];
  bit    checking;

  function automatic string value_of(int index);
    case (index)
      0:       return $sformatf("%b", cw_out_valid);
      1:       return $sformatf("%b", ccw_out_valid);
      2:       return $sformatf("%b", cw_in_credit);
      3:       return $sformatf("%b", ccw_in_credit);
      4:       return $sformatf("%b", ingress_tready);
      5:       return $sformatf("%b", depletion);
      6:       return $sformatf("%b", status_portal_nonempty);
      7:       return $sformatf("%b", status_error);
      default: return $sformatf("%b", scan_out);
    endcase
  endfunction

  function automatic bit is_unknown(int index);
    case (index)
      0:       return $isunknown(cw_out_valid);
      1:       return $isunknown(ccw_out_valid);
      2:       return $isunknown(cw_in_credit);
      3:       return $isunknown(ccw_in_credit);
      4:       return $isunknown(ingress_tready);
      5:       return $isunknown(depletion);
      6:       return $isunknown(status_portal_nonempty);
      7:       return $isunknown(status_error);
      default: return $isunknown(scan_out);
    endcase
  endfunction

  task automatic sample();
    for (int index = 0; index < OUTPUTS; index++) begin
      if (is_unknown(index) && !unknown[index]) begin
        unknown[index]     = 1'b1;
        first_ns[index]    = $realtime;
        first_value[index] = value_of(index);
      end
    end
  endtask

  always @(negedge core_clk) if (checking) sample();
  always @(negedge ingress_clk) if (checking) sample();

  // ---- reset and check
  real released_ns;
  int  failures;

  initial begin
    repeat (RESET_CYCLES) @(negedge ingress_clk);
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n  = 1'b1;
    released_ns = $realtime;
    checking    = 1'b1;
    @(negedge ingress_clk);
    ingress_rst_n = 1'b1;
    repeat (CHECK_CYCLES) @(negedge core_clk);
    checking = 1'b0;

    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index]) begin
        failures++;
        $display("FAIL %-22s unknown at %.3f ns, %.3f ns after release: %s", names[index],
                 first_ns[index], first_ns[index] - released_ns, first_value[index]);
      end else begin
        $display("PASS %-22s known for %0d core cycles after release", names[index], CHECK_CYCLES);
      end
    end
    if (failures == 0) begin
      $display("RESET XCHECK PASS: %0d outputs known from release at %.3f ns for %0d core cycles",
               OUTPUTS, released_ns, CHECK_CYCLES);
    end else begin
      $display("RESET XCHECK FAIL: %0d of %0d outputs unknown after release", failures, OUTPUTS);
    end
    $finish;
  end

endmodule
