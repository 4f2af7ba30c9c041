// ============================================================================
// portal_queues.sv : eight descriptor queues in two SRAMs
// ============================================================================
module portal_queues
  import bpm_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,

  input  logic                              enqueue_valid,
  input  logic [CORE_BITS-1:0]              enqueue_core,
  input  logic [DESC_BITS-1:0]              enqueue_data,
  output logic                              enqueue_ready,

  input  logic                              dequeue_valid,
  input  logic [CORE_BITS-1:0]              dequeue_portal,
  input  request_context_t                  dequeue_context,
  output logic                              dequeue_ready,

  output logic                              response_valid,
  output request_context_t                  response_context,
  output logic                              response_empty,
  output logic [CORE_BITS-1:0]              response_portal,
  output logic [DESC_BITS-1:0]              response_data,

  output logic [CORES-1:0][COUNT_BITS-1:0]  portal_count,
  output logic [CORES-1:0]                  status_portal_nonempty
);

  localparam int RAMS       = 2;
  localparam int INDEX_BITS = 6;

  // ------------------------------------------------------- queue pointers
  logic [CORES-1:0][INDEX_BITS-1:0] tail;
  logic [CORES-1:0][INDEX_BITS-1:0] head;
  logic [CORES-1:0][COUNT_BITS-1:0] count_next;
  logic [CORES-1:0]                 nonempty_next;

  // ---------------------------------------------------------- arbitration
  // An enqueue and a dequeue that need one SRAM in one cycle are served in
  // turn. A dequeue of an empty queue needs no SRAM access and always goes.
  logic [COUNT_BITS-1:0]            enqueue_count;
  logic [COUNT_BITS-1:0]            dequeue_count;
  logic                             queue_full;
  logic                             queue_empty;
  logic                             enqueue_request;
  logic                             dequeue_request;
  logic                             conflict;
  logic [RAMS-1:0]                  dequeue_first;
  logic                             enqueue_yields;
  logic                             dequeue_yields;
  logic                             enqueue_go;
  logic                             dequeue_go;
  logic                             dequeue_read;

  assign enqueue_count   = portal_count[enqueue_core];
  assign dequeue_count   = portal_count[dequeue_portal];
  assign queue_full      = enqueue_count[COUNT_BITS-1];
  assign queue_empty     = dequeue_count == '0;
  assign enqueue_request = enqueue_valid & ~queue_full;
  assign dequeue_request = dequeue_valid & ~queue_empty;
  assign conflict        = enqueue_request & dequeue_request & (enqueue_core[2] == dequeue_portal[2]);
  assign enqueue_yields  = conflict & dequeue_first[enqueue_core[2]];
  assign dequeue_yields  = conflict & ~dequeue_first[dequeue_portal[2]];

  assign enqueue_ready   = ~queue_full & ~enqueue_yields;
  assign dequeue_ready   = ~dequeue_yields;
  assign enqueue_go      = enqueue_request & ~enqueue_yields;
  assign dequeue_go      = dequeue_valid & ~dequeue_yields;
  assign dequeue_read    = dequeue_go & ~queue_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      dequeue_first <= '0;
    end else if (conflict) begin
      dequeue_first[enqueue_core[2]] <= ~dequeue_first[enqueue_core[2]];
    end
  end

  // ---------------------------------------------------------------- SRAMs
  logic [RAMS-1:0]                  ram_write;
  logic [RAMS-1:0]                  ram_read;
  logic [7:0]                       write_address;
  logic [7:0]                       read_address;
  logic [RAMS-1:0][DESC_BITS-1:0]   ram_read_data;

  assign write_address = {enqueue_core[1:0], tail[enqueue_core]};
  assign read_address  = {dequeue_portal[1:0], head[dequeue_portal]};

  for (genvar r = 0; r < RAMS; r++) begin : g_ram
    assign ram_write[r] = enqueue_go & (enqueue_core[2] == 1'(r));
    assign ram_read[r]  = dequeue_read & (dequeue_portal[2] == 1'(r));
  end

  bpm_sram_256x128 u_portal_ram0 (
    .clk        (clk),
    .enable     (ram_write[0] | ram_read[0]),
    .write      (ram_write[0]),
    .address    (ram_write[0] ? write_address : read_address),
    .write_data (enqueue_data),
    .read_data  (ram_read_data[0])
  );

  bpm_sram_256x128 u_portal_ram1 (
    .clk        (clk),
    .enable     (ram_write[1] | ram_read[1]),
    .write      (ram_write[1]),
    .address    (ram_write[1] ? write_address : read_address),
    .write_data (enqueue_data),
    .read_data  (ram_read_data[1])
  );

  // --------------------------------------------------------------- counts
  always_ff @(posedge clk) begin
    if (rst) begin
      tail                   <= '0;
      head                   <= '0;
      portal_count           <= '0;
      status_portal_nonempty <= '0;
    end else begin
      for (int c = 0; c < CORES; c++) begin
        if (enqueue_go && enqueue_core == CORE_BITS'(c)) begin
          tail[c] <= tail[c] + 1'b1;
        end
        if (dequeue_read && dequeue_portal == CORE_BITS'(c)) begin
          head[c] <= head[c] + 1'b1;
        end
      end
      portal_count           <= count_next;
      status_portal_nonempty <= nonempty_next;
    end
  end

  // The flag is derived from the old count, which keeps the count adder off
  // the path to the status port.
  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      nonempty_next[c] = portal_count[c] > COUNT_BITS'(1);
      if (enqueue_go && enqueue_core == CORE_BITS'(c)) begin
        nonempty_next[c] = 1'b1;
      end
      if (portal_count[c] == COUNT_BITS'(1) && !(dequeue_read && dequeue_portal == CORE_BITS'(c))) begin
        nonempty_next[c] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      count_next[c] = portal_count[c];
      if (enqueue_go && enqueue_core == CORE_BITS'(c)) begin
        count_next[c] = count_next[c] + 1'b1;
      end
      if (dequeue_read && dequeue_portal == CORE_BITS'(c)) begin
        count_next[c] = count_next[c] - 1'b1;
      end
    end
  end

  // ------------------------------------------------------------- response
  // The SRAM word is good for the cycle after the read only, so it goes
  // straight into the response register.
  logic                             taken_valid;
  logic                             taken_empty;
  logic [CORE_BITS-1:0]             taken_portal;
  request_context_t                 taken_context;
  logic                             response_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      taken_valid <= 1'b0;
    end else begin
      taken_valid <= dequeue_go;
    end
  end

  always_ff @(posedge clk) begin
    if (dequeue_go) begin
      taken_empty   <= queue_empty;
      taken_portal  <= dequeue_portal;
      taken_context <= dequeue_context;
    end
  end

  bpm_clock_gate u_response_clock_gate (
    .clk         (clk),
    .enable      (taken_valid),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= taken_empty ? '0 : ram_read_data[taken_portal[2]];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      response_valid   <= 1'b0;
      response_context <= '0;
      response_empty   <= 1'b0;
      response_portal  <= '0;
    end else begin
      response_valid <= taken_valid;
      if (taken_valid) begin
        response_context <= taken_context;
        response_empty   <= taken_empty;
        response_portal  <= taken_portal;
      end
    end
  end

endmodule
