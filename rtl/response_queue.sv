// ============================================================================
// response_queue.sv : response flits queued for injection
// ============================================================================
module response_queue
  import bpm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic [3:0]                  stop_id,

  input  logic                        acquire_response_valid,
  input  request_context_t            acquire_response_context,
  input  logic                        acquire_response_success,
  input  logic [POOL_BITS-1:0]        acquire_response_pool,
  input  logic [HANDLE_BITS-1:0]      acquire_response_handle,

  input  logic                        dequeue_response_valid,
  input  request_context_t            dequeue_response_context,
  input  logic                        dequeue_response_empty,
  input  logic [CORE_BITS-1:0]        dequeue_response_portal,
  input  logic [DESC_BITS-1:0]        dequeue_response_data,

  input  logic                        config_response_valid,
  input  request_context_t            config_response_context,
  input  logic [CFG_ADDR_BITS-1:0]    config_response_address,
  input  logic                        config_response_write,
  input  logic                        config_response_error,
  input  logic [CFG_DATA_BITS-1:0]    config_response_data,

  output logic [1:0]                  inject_valid,
  output logic [1:0][FLIT_BITS-1:0]   inject_flit,
  input  logic [1:0]                  inject_ready,

  output logic [1:0]                  response_acquire_pop,
  output logic [1:0]                  response_other_pop
);

  // ---------------------------------------------------------------- sizes
  // The acquire depth covers the reservation loop: request register, pool
  // update, response register, queue, output register and the registered
  // pop, five cycles at one acquire a cycle, and one more for contention.
  // Both depths equal the reservations in request_dispatch.
  localparam int RESPONSE_ACQUIRE_DEPTH = 6;
  localparam int RESPONSE_OTHER_DEPTH   = 4;
  localparam int ACQUIRE_BITS           = 4 + 4 + 1 + POOL_BITS + HANDLE_BITS;
  localparam int OTHER_BITS             = 2 + 4 + 4 + PAYLOAD_BITS;

  // ----------------------------------------------- other response payload
  // Dispatch sends one dequeue or configuration request at a time, so at
  // most one of the two responses arrives in a cycle.
  logic [1:0]              other_kind;
  request_context_t        other_context;
  logic [PAYLOAD_BITS-1:0] other_payload;

  always_comb begin
    other_payload = '0;
    if (dequeue_response_valid) begin
      other_context = dequeue_response_context;
      if (dequeue_response_empty) begin
        other_kind                   = TYPE_DEQUEUE_EMPTY[1:0];
        other_payload[CORE_BITS-1:0] = dequeue_response_portal;
      end else begin
        other_kind    = TYPE_DEQUEUE_RSP[1:0];
        other_payload = dequeue_response_data;
      end
    end else begin
      other_context        = config_response_context;
      other_kind           = TYPE_CONFIG_RSP[1:0];
      other_payload[15:0]  = config_response_address;
      other_payload[16]    = config_response_write;
      other_payload[17]    = config_response_error;
      other_payload[63:32] = config_response_data;
    end
  end

  // ------------------------------------------------- queues per direction
  for (genvar d = 0; d < 2; d++) begin : gen_direction
    logic                    acquire_push;
    logic                    acquire_pop;
    logic                    acquire_empty;
    logic [ACQUIRE_BITS-1:0] acquire_head;
    logic                    other_push;
    logic                    other_pop;
    logic                    other_empty;
    logic [OTHER_BITS-1:0]   other_head;
    logic                    other_turn;
    logic                    take_acquire;
    logic [FLIT_BITS-1:0]    acquire_flit;
    logic [FLIT_BITS-1:0]    other_flit;

    assign acquire_push = acquire_response_valid & (acquire_response_context.dir == 1'(d));
    assign other_push   = (dequeue_response_valid & (dequeue_response_context.dir == 1'(d)))
                        | (config_response_valid & (config_response_context.dir == 1'(d)));

    register_fifo #(
      .WIDTH (ACQUIRE_BITS),
      .DEPTH (RESPONSE_ACQUIRE_DEPTH)
    ) u_acquire_queue (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .push      (acquire_push),
      .push_data ({acquire_response_context.src, acquire_response_context.tag, acquire_response_success,
                   acquire_response_pool, acquire_response_handle}),
      .pop       (acquire_pop),
      .empty     (acquire_empty),
      .full      (),
      .head_data (acquire_head)
    );

    register_fifo #(
      .WIDTH (OTHER_BITS),
      .DEPTH (RESPONSE_OTHER_DEPTH)
    ) u_other_queue (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .push      (other_push),
      .push_data ({other_kind, other_context.src, other_context.tag, other_payload}),
      .pop       (other_pop),
      .empty     (other_empty),
      .full      (),
      .head_data (other_head)
    );

    // Flit building
    assign acquire_flit = {TYPE_ACQUIRE_RSP, acquire_head[ACQUIRE_BITS-1 -: 4], stop_id,
                           acquire_head[ACQUIRE_BITS-5 -: 4], 64'h0, acquire_head[HANDLE_BITS-1:0],
                           19'h0, acquire_head[HANDLE_BITS +: POOL_BITS], 7'h0,
                           acquire_head[HANDLE_BITS + POOL_BITS]};
    assign other_flit   = {2'b10, other_head[OTHER_BITS-1 -: 2], other_head[OTHER_BITS-3 -: 4], stop_id,
                           other_head[OTHER_BITS-7 -: 4], other_head[PAYLOAD_BITS-1:0]};

    // Acquire and other responses take turns
    assign take_acquire    = ~acquire_empty & (other_empty | ~other_turn);
    assign inject_valid[d] = ~acquire_empty | ~other_empty;
    assign inject_flit[d]  = take_acquire ? acquire_flit : other_flit;
    assign acquire_pop     = inject_ready[d] & take_acquire;
    assign other_pop       = inject_ready[d] & ~take_acquire;

    always_ff @(posedge clk) begin
      if (rst) begin
        other_turn              <= 1'b0;
        response_acquire_pop[d] <= 1'b0;
        response_other_pop[d]   <= 1'b0;
      end else begin
        if (inject_ready[d]) begin
          other_turn <= take_acquire;
        end
        response_acquire_pop[d] <= acquire_pop;
        response_other_pop[d]   <= other_pop;
      end
    end
  end

endmodule
