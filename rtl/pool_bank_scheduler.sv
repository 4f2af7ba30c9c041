// ============================================================================
// pool_bank_scheduler.sv : fill and spill arbiter of one pool SRAM
// ============================================================================
module pool_bank_scheduler
  import bpm_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,

  input  logic [7:0]                        fill_needed,
  input  logic [7:0]                        spill_needed,
  input  logic [7:0][4:0]                   read_word,
  input  logic [7:0][4:0]                   write_word,
  input  logic [7:0][2*HANDLE_BITS-1:0]     spill_data,

  output logic [7:0]                        fill_start,
  output logic [7:0]                        spill_start,

  output logic                              sram_enable,
  output logic                              sram_write,
  output logic [7:0]                        sram_address,
  output logic [2*HANDLE_BITS-1:0]          sram_write_data
);

  // ----------------------------------------------------------- round robin
  // priority_mask marks the pools after the last one served. They are tried
  // first, then the whole bank.
  logic [7:0] request;
  logic [7:0] priority_mask;
  logic [7:0] masked;
  logic [7:0] candidates;
  logic [7:0] grant;

  assign request    = fill_needed | spill_needed;
  assign masked     = request & priority_mask;
  assign candidates = (masked != '0) ? masked : request;
  assign grant      = candidates & ~(candidates - 8'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      priority_mask <= '0;
    end else if (request != '0) begin
      priority_mask <= ~(grant | (grant - 8'd1));
    end
  end

  // ---------------------------------------------------------- SRAM access
  // The access goes to the SRAM in the cycle it is chosen. A fill lands in
  // the cache at the next edge and a spill leaves the cache at this one.
  logic [2:0] pool_index;
  logic [4:0] word;

  assign fill_start  = grant & fill_needed;
  assign spill_start = grant & spill_needed;

  always_comb begin
    pool_index      = '0;
    word            = '0;
    sram_write_data = '0;
    for (int pool = 0; pool < 8; pool++) begin
      pool_index      |= 3'(pool) & {3{grant[pool]}};
      word            |= (read_word[pool] & {5{fill_start[pool]}}) | (write_word[pool] & {5{spill_start[pool]}});
      sram_write_data |= spill_data[pool] & {2*HANDLE_BITS{spill_start[pool]}};
    end
  end

  assign sram_enable  = request != '0;
  assign sram_write   = spill_start != '0;
  assign sram_address = {pool_index, word};

endmodule
