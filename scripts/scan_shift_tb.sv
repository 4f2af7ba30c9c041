// ============================================================================
// scan_shift_tb.sv : shift mode bench of the bpm_tile netlist
// ============================================================================
// Plusargs: +stimulus=FILE (one line of 16 bits a cycle, chain 15 first),
// +response=FILE (written in the same form) and +cycles=N. scan_en stays 1
// and every other input stays 0. Both clocks have a 10 ns period; the
// ingress clock lags by 2.5 ns. Each domain drives scan_in and samples
// scan_out 1 ns after its rising edge, so that sample k shows the chains
// after k edges.
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ---- constants
  localparam int  CHAINS         = 16;
  localparam int  INGRESS_CHAIN  = 15;
  localparam int  MAX_CYCLES     = 8192;
  localparam real PERIOD_NS      = 10.0;
  localparam real INGRESS_LAG_NS = 2.5;

  // ---- ports of the netlist
  logic               core_clk       = 1'b0;
  logic               ingress_clk    = 1'b0;
  logic [CHAINS-1:0]  scan_in        = '0;
  wire  [CHAINS-1:0]  scan_out;
  wire  [1:0]         cw_in_credit;
  wire  [1:0]         ccw_in_credit;
  wire                cw_out_valid;
  wire                ccw_out_valid;
  wire  [143:0]       cw_out_flit;
  wire  [143:0]       ccw_out_flit;
  wire                ingress_tready;
  wire  [31:0]        depletion;
  wire  [7:0]         status_portal_nonempty;
  wire                status_error;

  bpm_tile dut (
    .core_clk               (core_clk),
    .core_rst_n             (1'b0),
    .cw_in_valid            (1'b0),
    .cw_in_flit             ('0),
    .cw_in_credit           (cw_in_credit),
    .cw_out_valid           (cw_out_valid),
    .cw_out_flit            (cw_out_flit),
    .cw_out_credit          ('0),
    .ccw_in_valid           (1'b0),
    .ccw_in_flit            ('0),
    .ccw_in_credit          (ccw_in_credit),
    .ccw_out_valid          (ccw_out_valid),
    .ccw_out_flit           (ccw_out_flit),
    .ccw_out_credit         ('0),
    .ingress_clk            (ingress_clk),
    .ingress_rst_n          (1'b0),
    .ingress_tvalid         (1'b0),
    .ingress_tready         (ingress_tready),
    .ingress_tdata          ('0),
    .depletion              (depletion),
    .status_portal_nonempty (status_portal_nonempty),
    .status_error           (status_error),
    .strap_stop_id          ('0),
    .strap_ring_stops       ('0),
    .scan_en                (1'b1),
    .scan_in                (scan_in),
    .scan_out               (scan_out)
  );

  // ---- clocks
  always #(PERIOD_NS / 2) core_clk = ~core_clk;

  initial begin
    #(INGRESS_LAG_NS);
    forever #(PERIOD_NS / 2) ingress_clk = ~ingress_clk;
  end

  // ---- stimulus
  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  logic [CHAINS-1:0] response [MAX_CYCLES];
  string             stimulus_file;
  string             response_file;
  int                cycles;
  bit                loaded;
  bit                core_done;
  bit                ingress_done;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) ||
        !$value$plusargs("response=%s", response_file) ||
        !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_shift_tb: +stimulus, +response and +cycles are needed");
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "scan_shift_tb: %0d cycles outside 1 to %0d", cycles, MAX_CYCLES);
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    loaded = 1'b1;
  end

  // ---- core_clk chains
  initial begin
    wait (loaded);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      response[cycle][INGRESS_CHAIN-1:0] = scan_out[INGRESS_CHAIN-1:0];
      scan_in[INGRESS_CHAIN-1:0]         = stimulus[cycle][INGRESS_CHAIN-1:0];
      @(posedge core_clk);
      #1;
    end
    core_done = 1'b1;
  end

  // ---- ingress_clk chain
  initial begin
    wait (loaded);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      response[cycle][INGRESS_CHAIN] = scan_out[INGRESS_CHAIN];
      scan_in[INGRESS_CHAIN]         = stimulus[cycle][INGRESS_CHAIN];
      @(posedge ingress_clk);
      #1;
    end
    ingress_done = 1'b1;
  end

  // ---- response
  initial begin
    int file;
    wait (core_done && ingress_done);
    file = $fopen(response_file, "w");
    if (file == 0) begin
      $fatal(1, "scan_shift_tb: cannot write %s", response_file);
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      $fdisplay(file, "%b", response[cycle]);
    end
    $fclose(file);
    $display("scan_shift_tb: %0d cycles written", cycles);
    $finish;
  end

endmodule
