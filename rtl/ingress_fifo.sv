// ============================================================================
// ingress_fifo.sv : two-clock descriptor FIFO from the packet engine
// ============================================================================
module ingress_fifo (
  input  logic         ingress_clk,
  input  logic         ingress_rst_n,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         ingress_tvalid,
  output logic         ingress_tready,
  input  logic [127:0] ingress_tdata,

  output logic         out_valid,
  output logic [127:0] out_data,
  input  logic         out_ready
);

  localparam int POINTER_BITS = 7;

  function automatic logic [POINTER_BITS-1:0] binary_to_gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] gray_to_binary(input logic [POINTER_BITS-1:0] value);
    logic [POINTER_BITS-1:0] result;
    result[POINTER_BITS-1] = value[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // --------------------------------------------------------------- resets
  // Either reset input clears both sides, so the pointers restart together.
  // The stream's own reset alone also clears stream_rst_n, which keeps
  // ingress_tready low from the moment ingress_rst_n falls; a core reset
  // alone reaches the port only through tready_register, at an ingress
  // clock edge.
  logic fifo_rst_n;
  logic write_rst_n;
  logic read_rst_n;
  logic stream_rst_n;
  logic write_rst;
  logic read_rst;

  assign fifo_rst_n = core_rst_n & ingress_rst_n;

  bpm_reset_sync u_write_reset_sync (
    .clk        (ingress_clk),
    .arst_n     (fifo_rst_n),
    .rst_n_sync (write_rst_n)
  );

  bpm_reset_sync u_stream_reset_sync (
    .clk        (ingress_clk),
    .arst_n     (ingress_rst_n),
    .rst_n_sync (stream_rst_n)
  );

  bpm_reset_sync u_read_reset_sync (
    .clk        (core_clk),
    .arst_n     (fifo_rst_n),
    .rst_n_sync (read_rst_n)
  );

  assign write_rst = ~write_rst_n;
  assign read_rst  = ~read_rst_n;

  // ---------------------------------------------------- crossing pointers
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray;

  // ------------------------------------------------------- input register
  // Valid and ready are registered in every cycle and decide the write one
  // cycle later, so no port input meets logic before its register.
  logic                    input_clk;
  logic                    beat_valid;
  logic                    beat_ready;
  logic [127:0]            beat_data;
  logic                    write_enable;

  bpm_clock_gate u_input_clock_gate (
    .clk         (ingress_clk),
    .enable      (ingress_tready),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    beat_data <= ingress_tdata;
  end

  always_ff @(posedge ingress_clk) begin
    if (write_rst) begin
      beat_valid <= 1'b0;
      beat_ready <= 1'b0;
    end else begin
      beat_valid <= ingress_tvalid;
      beat_ready <= ingress_tready;
    end
  end

  assign write_enable = beat_valid & beat_ready;

  // ----------------------------------------------------------- write side
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] read_gray_sync;
  logic [POINTER_BITS-1:0] read_pointer_sync;
  logic [POINTER_BITS-1:0] write_level;
  logic [POINTER_BITS-1:0] write_committed;
  logic                    read_side_ready;

  assign write_pointer_next = write_pointer + POINTER_BITS'(write_enable);

  always_ff @(posedge ingress_clk) begin
    if (write_rst) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray    <= binary_to_gray(write_pointer_next);
    end
  end

  for (genvar i = 0; i < POINTER_BITS; i++) begin : g_read_gray_sync
    bpm_sync u_sync (
      .clk (ingress_clk),
      .rst (write_rst),
      .d   (read_gray[i]),
      .q   (read_gray_sync[i])
    );
  end

  bpm_sync u_read_side_ready_sync (
    .clk (ingress_clk),
    .rst (write_rst),
    .d   (read_rst_n),
    .q   (read_side_ready)
  );

  // Count the word in the input register and a beat that may be accepted
  // at the next edge, so that ready never admits a 65th word.
  assign read_pointer_sync = gray_to_binary(read_gray_sync);
  assign write_level       = write_pointer - read_pointer_sync;
  assign write_committed   = write_level + POINTER_BITS'(write_enable) + POINTER_BITS'(ingress_tready);

  logic                    tready_register;

  always_ff @(posedge ingress_clk) begin
    if (write_rst) begin
      tready_register <= 1'b0;
    end else begin
      tready_register <= read_side_ready & (write_committed < POINTER_BITS'(64));
    end
  end

  // tready_register is cleared at the first ingress clock edge of any
  // reset. stream_rst_n, cleared at once by ingress_rst_n only, holds the
  // port low from that reset's assertion and from power-up until the
  // register is known. A beat taken at the first edge of a core reset is
  // discarded, since beat_ready and beat_valid clear at that edge.
  assign ingress_tready = tready_register & stream_rst_n;

  // ------------------------------------------------------- register files
  logic                    read_enable;
  logic [5:0]              read_address;

  bpm_regfile_64x64 u_ingress_fifo_lo (
    .write_clk     (ingress_clk),
    .write_enable  (write_enable),
    .write_address (write_pointer[5:0]),
    .write_data    (beat_data[63:0]),
    .read_clk      (core_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (out_data[63:0])
  );

  bpm_regfile_64x64 u_ingress_fifo_hi (
    .write_clk     (ingress_clk),
    .write_enable  (write_enable),
    .write_address (write_pointer[5:0]),
    .write_data    (beat_data[127:64]),
    .read_clk      (core_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (out_data[127:64])
  );

  // ------------------------------------------------------------ read side
  // The register file's read register is the output stage. A word that is
  // not taken is read again at the same address, so the entry stays
  // allocated until it is popped.
  logic [POINTER_BITS-1:0] write_gray_sync;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_plus_one;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic                    pop;
  logic                    current_available;
  logic                    next_available;

  for (genvar i = 0; i < POINTER_BITS; i++) begin : g_write_gray_sync
    bpm_sync u_sync (
      .clk (core_clk),
      .rst (read_rst),
      .d   (write_gray[i]),
      .q   (write_gray_sync[i])
    );
  end

  assign pop                   = out_valid & out_ready;
  assign read_pointer_plus_one = read_pointer + POINTER_BITS'(1);
  assign current_available     = read_gray != write_gray_sync;
  assign next_available        = binary_to_gray(read_pointer_plus_one) != write_gray_sync;

  assign read_pointer_next = pop ? read_pointer_plus_one : read_pointer;
  assign read_address      = read_pointer_next[5:0];
  assign read_enable       = pop ? next_available : current_available;

  always_ff @(posedge core_clk) begin
    if (read_rst) begin
      read_pointer <= '0;
      read_gray    <= '0;
      out_valid    <= 1'b0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray    <= binary_to_gray(read_pointer_next);
      out_valid    <= read_enable;
    end
  end

endmodule
