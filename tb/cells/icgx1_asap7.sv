// ============================================================================
// icgx1_asap7.sv : ICGx1 behaviour for the project's own simulations
// ============================================================================
// The enable latch is open while CLK is low, and SE forces it open.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
