// ============================================================================
// enqueue_engine.sv : in-order buffer acquire and portal enqueue
// ============================================================================
module enqueue_engine
  import bpm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   in_valid,
  input  logic [DESC_BITS-1:0]   in_data,
  input  logic                   in_hit,
  input  logic [POOL_BITS-1:0]   in_pool,
  input  logic [CORE_BITS-1:0]   in_core,
  output logic                   in_ready,

  output logic                   acquire_valid,
  output logic [POOL_BITS-1:0]   acquire_pool,
  input  logic                   acquire_ready,

  input  logic                   response_valid,
  input  logic                   response_success,
  input  logic [HANDLE_BITS-1:0] response_handle,

  output logic                   enqueue_valid,
  output logic [CORE_BITS-1:0]   enqueue_core,
  output logic [DESC_BITS-1:0]   enqueue_data,
  input  logic                   enqueue_ready,

  output logic                   flow_miss,
  output logic                   acquire_fail,
  output logic                   enqueued
);

  // A slot is busy for five cycles when the acquire is answered two cycles
  // after its handshake, so four slots keep the engine well above one
  // descriptor every two cycles.
  localparam int SLOTS       = 4;
  localparam int INDEX_BITS  = 2;
  localparam int BODY_BITS   = DESC_BITS - HANDLE_BITS;

  // ---------------------------------------------------------------- slots
  logic [SLOTS-1:0][BODY_BITS-1:0]   slot_body;
  logic [SLOTS-1:0][HANDLE_BITS-1:0] slot_handle;
  logic [SLOTS-1:0][POOL_BITS-1:0]   slot_pool;
  logic [SLOTS-1:0][CORE_BITS-1:0]   slot_core;
  logic [SLOTS-1:0]                  slot_success;

  // Slots from drain to answer hold an answered acquire, from answer to
  // send an acquire in flight, and from send to fill one not yet sent.
  logic [INDEX_BITS:0]               fill_pointer;
  logic [INDEX_BITS:0]               send_pointer;
  logic [INDEX_BITS:0]               answer_pointer;
  logic [INDEX_BITS:0]               drain_pointer;
  logic [INDEX_BITS:0]               occupancy;

  logic [INDEX_BITS-1:0]             fill_index;
  logic [INDEX_BITS-1:0]             send_index;
  logic [INDEX_BITS-1:0]             answer_index;
  logic [INDEX_BITS-1:0]             drain_index;

  assign fill_index   = fill_pointer[INDEX_BITS-1:0];
  assign send_index   = send_pointer[INDEX_BITS-1:0];
  assign answer_index = answer_pointer[INDEX_BITS-1:0];
  assign drain_index  = drain_pointer[INDEX_BITS-1:0];

  // ---------------------------------------------------------------- input
  logic                              take;
  logic                              push;
  logic                              miss;

  assign occupancy = fill_pointer - drain_pointer;
  assign in_ready  = occupancy != (INDEX_BITS+1)'(SLOTS);
  assign take      = in_valid & in_ready;
  assign push      = take & in_hit;
  assign miss      = take & ~in_hit;

  // -------------------------------------------------------------- acquire
  logic                              send;

  assign acquire_valid = send_pointer != fill_pointer;
  assign acquire_pool  = slot_pool[send_index];
  assign send          = acquire_valid & acquire_ready;

  // -------------------------------------------------------------- enqueue
  logic                              head_answered;
  logic                              head_failed;
  logic                              drain;

  assign head_answered = drain_pointer != answer_pointer;
  assign head_failed   = head_answered & ~slot_success[drain_index];
  assign enqueue_valid = head_answered & slot_success[drain_index];
  assign enqueue_core  = slot_core[drain_index];
  assign enqueue_data  = {slot_handle[drain_index], slot_body[drain_index]};
  assign drain         = head_failed | (enqueue_valid & enqueue_ready);

  // ------------------------------------------------------------ registers
  always_ff @(posedge clk) begin
    if (push) begin
      slot_body[fill_index] <= in_data[BODY_BITS-1:0];
    end
    if (response_valid) begin
      slot_handle[answer_index] <= response_handle;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_pointer   <= '0;
      send_pointer   <= '0;
      answer_pointer <= '0;
      drain_pointer  <= '0;
      slot_pool      <= '0;
      slot_core      <= '0;
      slot_success   <= '0;
      flow_miss      <= 1'b0;
      acquire_fail   <= 1'b0;
      enqueued       <= 1'b0;
    end else begin
      if (push) begin
        fill_pointer          <= fill_pointer + 1'b1;
        slot_pool[fill_index] <= in_pool;
        slot_core[fill_index] <= in_core;
      end
      if (send) begin
        send_pointer <= send_pointer + 1'b1;
      end
      if (response_valid) begin
        answer_pointer             <= answer_pointer + 1'b1;
        slot_success[answer_index] <= response_success;
      end
      if (drain) begin
        drain_pointer <= drain_pointer + 1'b1;
      end
      flow_miss    <= miss;
      acquire_fail <= head_failed;
      enqueued     <= enqueue_valid & enqueue_ready;
    end
  end

endmodule
