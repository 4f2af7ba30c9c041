// ============================================================================
// bpm_reset_sync.sv : reset synchronizer, asynchronous assert
// ============================================================================
module bpm_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n_sync
);

  logic meta;

  // The only asynchronous flops of the tile. They are left out of scan,
  // because no scan flop of the library has an asynchronous clear.
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta       <= 1'b0;
      rst_n_sync <= 1'b0;
    end else begin
      meta       <= 1'b1;
      rst_n_sync <= meta;
    end
  end

endmodule
