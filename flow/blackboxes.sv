// ============================================================================
// blackboxes.sv : port lists of kit cells and macros for synthesis
// ============================================================================
// The SystemVerilog front end needs a declaration of every instantiated
// module. The flow marks each of these as a black box, so the Liberty views
// stand in for them.

module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule

module fakeram_256x64 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [63:0]  wd_in,
  output logic [63:0]  rd_out
);
endmodule

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);
endmodule

module fakeram7_256x32 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [31:0]  wd_in,
  output logic [31:0]  rd_out
);
endmodule

module fakeregfile_64x64 (
  input  logic         wclk,
  input  logic         wen_in,
  input  logic [5:0]   waddr_in,
  input  logic [63:0]  wdata_in,
  input  logic [63:0]  wmask_in,
  input  logic         rclk,
  input  logic         ren_in,
  input  logic [5:0]   raddr_in,
  output logic [63:0]  rdata_out
);
endmodule
