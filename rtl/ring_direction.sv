// ============================================================================
// ring_direction.sv : one ring direction of the ring stop
// ============================================================================
module ring_direction
  import bpm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic [3:0]             stop_id,
  input  logic [3:0]             ring_stops,
  input  logic                   inject_enable,

  input  logic                   in_valid,
  input  logic [FLIT_BITS-1:0]   in_flit,
  output logic [1:0]             in_credit,
  output logic                   out_valid,
  output logic [FLIT_BITS-1:0]   out_flit,
  input  logic [1:0]             out_credit,

  output logic                   eject_acquire_valid,
  output logic [3:0]             eject_acquire_src,
  output logic [3:0]             eject_acquire_tag,
  output logic [POOL_BITS-1:0]   eject_acquire_pool,
  input  logic                   eject_acquire_ready,

  output logic                   eject_release_valid,
  output logic [POOL_BITS-1:0]   eject_release_pool,
  output logic [HANDLE_BITS-1:0] eject_release_handle,
  input  logic                   eject_release_ready,

  output logic                   eject_other_valid,
  output logic [3:0]             eject_other_type,
  output logic [3:0]             eject_other_src,
  output logic [3:0]             eject_other_tag,
  output logic [63:0]            eject_other_payload,
  input  logic                   eject_other_ready,

  input  logic                   inject_valid,
  input  logic [FLIT_BITS-1:0]   inject_flit,
  output logic                   inject_ready,

  output logic [1:0]             drop_bad_dst,
  output logic [1:0]             drop_bad_type,
  output logic [1:0]             drop_bad_src
);

  // --------------------------------------------------------- flit actions
  // Each flit carries a one-hot action from the input register on, so the
  // buffer head needs no decode.
  localparam int ACTIONS          = 7;
  localparam int ACTION_THROUGH   = 0;
  localparam int ACTION_DROP_DST  = 1;
  localparam int ACTION_DROP_TYPE = 2;
  localparam int ACTION_DROP_SRC  = 3;
  localparam int ACTION_ACQUIRE   = 4;
  localparam int ACTION_RELEASE   = 5;
  localparam int ACTION_OTHER     = 6;

  localparam int SOURCE_REQUEST   = 0;
  localparam int SOURCE_RESPONSE  = 1;
  localparam int SOURCE_OWN       = 2;

  localparam int EJECT_DEPTH      = 4;
  localparam int CREDIT_BITS      = 3;

  // ------------------------------------------------------- port registers
  logic                 input_valid;
  logic [FLIT_BITS-1:0] input_flit;
  logic [1:0]           credit_return;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid   <= 1'b0;
      credit_return <= '0;
    end else begin
      input_valid   <= in_valid;
      credit_return <= out_credit;
    end
  end

  always_ff @(posedge clk) begin
    input_flit <= in_flit;
  end

  // --------------------------------------------------------- input decode
  logic [3:0]         input_type;
  logic [3:0]         input_dst;
  logic [3:0]         input_src;
  logic               dst_outside;
  logic               dst_local;
  logic               type_unknown;
  logic               src_invalid;
  logic               accepted;
  logic [ACTIONS-1:0] input_action;

  assign input_type   = input_flit[FLIT_TYPE_HI:FLIT_TYPE_LO];
  assign input_dst    = input_flit[FLIT_DST_HI:FLIT_DST_LO];
  assign input_src    = input_flit[FLIT_SRC_HI:FLIT_SRC_LO];

  assign dst_outside  = input_dst >= ring_stops;
  assign dst_local    = input_dst == stop_id;
  assign type_unknown = input_type > TYPE_CONFIG_READ;
  assign src_invalid  = (input_src >= ring_stops) | (input_src == stop_id);
  assign accepted     = ~dst_outside & dst_local & ~type_unknown & ~src_invalid;

  assign input_action[ACTION_THROUGH]   = ~dst_outside & ~dst_local;
  assign input_action[ACTION_DROP_DST]  = dst_outside;
  assign input_action[ACTION_DROP_TYPE] = ~dst_outside & dst_local & type_unknown;
  assign input_action[ACTION_DROP_SRC]  = ~dst_outside & dst_local & ~type_unknown & src_invalid;
  assign input_action[ACTION_ACQUIRE]   = accepted & (input_type == TYPE_ACQUIRE);
  assign input_action[ACTION_RELEASE]   = accepted & (input_type == TYPE_RELEASE);
  assign input_action[ACTION_OTHER]     = accepted & (input_type >= TYPE_DEQUEUE);

  // -------------------------------------------------------- class buffers
  // The input register is not a buffer slot. A flit meets an empty buffer
  // and leaves at once, or it is written into the buffer behind the others.
  logic [1:0]                    head_valid;
  logic [1:0][FLIT_BITS-1:0]     head_flit;
  logic [1:0][ACTIONS-1:0]       head_action;
  logic [1:0]                    head_leave;
  logic [1:0]                    head_sent;
  logic [2:0]                    eject_room;

  for (genvar c = 0; c < 2; c++) begin : gen_class
    logic                         arrival;
    logic                         buffer_empty;
    logic                         buffer_push;
    logic                         buffer_pop;
    logic [ACTIONS+FLIT_BITS-1:0] buffer_head;
    logic                         head_drop;
    logic                         head_eject;

    assign arrival = input_valid & (input_type[3] == 1'(c));

    register_fifo #(
      .WIDTH (ACTIONS + FLIT_BITS),
      .DEPTH (RING_SLOTS)
    ) u_buffer (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .push      (buffer_push),
      .push_data ({input_action, input_flit}),
      .pop       (buffer_pop),
      .empty     (buffer_empty),
      .full      (),
      .head_data (buffer_head)
    );

    assign head_valid[c]  = arrival | ~buffer_empty;
    assign head_flit[c]   = buffer_empty ? input_flit : buffer_head[FLIT_BITS-1:0];
    assign head_action[c] = buffer_empty ? input_action : buffer_head[FLIT_BITS +: ACTIONS];

    assign head_drop  = head_action[c][ACTION_DROP_DST] | head_action[c][ACTION_DROP_TYPE]
                      | head_action[c][ACTION_DROP_SRC];
    assign head_eject = (head_action[c][ACTION_OTHER:ACTION_ACQUIRE] & eject_room) != '0;

    assign head_leave[c] = head_valid[c] & (head_drop | head_eject
                                         | (head_action[c][ACTION_THROUGH] & head_sent[c]));

    assign buffer_push = arrival & ~(buffer_empty & head_leave[c]);
    assign buffer_pop  = ~buffer_empty & head_leave[c];
  end

  // --------------------------------------------------------- eject queues
  logic acquire_empty;
  logic acquire_full;
  logic release_empty;
  logic release_full;
  logic other_empty;
  logic other_full;
  logic acquire_push;
  logic release_push;
  logic other_push;

  // Room comes from the queue's own count. Letting a full queue take a
  // flit in the cycle that its head leaves put the pool pipeline's ready on
  // the path to the class buffers' clock gates, 410 ps over the period once
  // the clock tree was built.
  assign eject_room[0] = ~acquire_full;
  assign eject_room[1] = ~release_full;
  assign eject_room[2] = ~other_full;

  assign acquire_push  = head_valid[0] & head_action[0][ACTION_ACQUIRE] & eject_room[0];
  assign release_push  = head_valid[0] & head_action[0][ACTION_RELEASE] & eject_room[1];
  assign other_push    = head_valid[0] & head_action[0][ACTION_OTHER] & eject_room[2];

  register_fifo #(
    .WIDTH (4 + 4 + POOL_BITS),
    .DEPTH (EJECT_DEPTH)
  ) u_acquire_queue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (acquire_push),
    .push_data ({head_flit[0][FLIT_SRC_HI:FLIT_SRC_LO], head_flit[0][FLIT_TAG_HI:FLIT_TAG_LO],
                 head_flit[0][POOL_BITS-1:0]}),
    .pop       (eject_acquire_valid & eject_acquire_ready),
    .empty     (acquire_empty),
    .full      (acquire_full),
    .head_data ({eject_acquire_src, eject_acquire_tag, eject_acquire_pool})
  );

  register_fifo #(
    .WIDTH (POOL_BITS + HANDLE_BITS),
    .DEPTH (EJECT_DEPTH)
  ) u_release_queue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (release_push),
    .push_data ({head_flit[0][POOL_BITS-1:0], head_flit[0][63:32]}),
    .pop       (eject_release_valid & eject_release_ready),
    .empty     (release_empty),
    .full      (release_full),
    .head_data ({eject_release_pool, eject_release_handle})
  );

  // Dequeues and configuration requests ignore payload bits 31:16, so the
  // queue does not store them.
  register_fifo #(
    .WIDTH (4 + 4 + 4 + 48),
    .DEPTH (EJECT_DEPTH)
  ) u_other_queue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (other_push),
    .push_data ({head_flit[0][FLIT_TYPE_HI:FLIT_TYPE_LO], head_flit[0][FLIT_SRC_HI:FLIT_SRC_LO],
                 head_flit[0][FLIT_TAG_HI:FLIT_TAG_LO], head_flit[0][63:32], head_flit[0][15:0]}),
    .pop       (eject_other_valid & eject_other_ready),
    .empty     (other_empty),
    .full      (other_full),
    .head_data ({eject_other_type, eject_other_src, eject_other_tag, eject_other_payload[63:32],
                 eject_other_payload[15:0]})
  );

  assign eject_other_payload[31:16] = '0;

  assign eject_acquire_valid = ~acquire_empty;
  assign eject_release_valid = ~release_empty;
  assign eject_other_valid   = ~other_empty;

  // -------------------------------------------------------- credit return
  // Each class grants its five slots one a cycle, starting START_WAIT
  // cycles after reset ends, so that a neighbour whose reset ends up to
  // that many cycles later still counts every grant. A flit that leaves
  // during the grant cycles takes that cycle's pulse, and the grant moves
  // one cycle later, so the pulses stay one a cycle and none is lost.
  localparam int START_WAIT = 16;

  logic [4:0]      start_wait;
  logic [1:0][2:0] grants_left;
  logic            granting;

  assign granting = start_wait == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_wait <= 5'(START_WAIT);
    end else if (!granting) begin
      start_wait <= start_wait - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grants_left <= {2{3'(RING_SLOTS)}};
      in_credit   <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        in_credit[c] <= head_leave[c] | (granting & (grants_left[c] != '0));
        if (granting && !head_leave[c] && grants_left[c] != '0) begin
          grants_left[c] <= grants_left[c] - 3'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------- drop pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_bad_dst  <= '0;
      drop_bad_type <= '0;
      drop_bad_src  <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        drop_bad_dst[c]  <= head_valid[c] & head_action[c][ACTION_DROP_DST];
        drop_bad_type[c] <= head_valid[c] & head_action[c][ACTION_DROP_TYPE];
        drop_bad_src[c]  <= head_valid[c] & head_action[c][ACTION_DROP_SRC];
      end
    end
  end

  // ------------------------------------------------------- output credits
  // The credit register is counted in the cycle after it is sampled and
  // also offered to the arbiter at once. This keeps the credit loop at four
  // cycles, which five slots need for injection at full rate.
  logic [1:0][CREDIT_BITS-1:0] credit_count;
  logic [1:0][CREDIT_BITS-1:0] credit_next;
  logic [1:0]                  credit_one;
  logic                        credit_two;
  logic [1:0]                  credit_used;
  logic [2:0]                  grant;

  assign credit_used[0] = grant[SOURCE_REQUEST];
  assign credit_used[1] = grant[SOURCE_RESPONSE] | grant[SOURCE_OWN];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      credit_next[c] = credit_count[c] + CREDIT_BITS'(credit_return[c]) - CREDIT_BITS'(credit_used[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_count <= '0;
      credit_one   <= '0;
      credit_two   <= 1'b0;
    end else begin
      credit_count <= credit_next;
      credit_two   <= credit_next[1] >= CREDIT_BITS'(2);
      for (int c = 0; c < 2; c++) begin
        credit_one[c] <= credit_next[c] != '0;
      end
    end
  end

  // ------------------------------------------------------- output arbiter
  // Round robin over three sources. The first source from the turn that
  // holds a flit is the picked source. It sends when it has its credits,
  // and the turn moves to the source after it. While it lacks credits it
  // keeps the turn, and the other sources that have a flit and its credits
  // send in a round robin of their own (pass_turn), so that one class never
  // waits for the other's credits and no source that passes is starved.
  //
  // Inside the response class the own flit needs two credits, so through
  // responses that took each credit as it returned would starve it. While
  // the own flit waits for its credits, as the picked source or as the next
  // source of the pass round robin, through responses are therefore held
  // so that the credits gather. The hold is bounded, or a ring whose every
  // stop held for its own flit could stop for good: after hold_limit held
  // cycles one through response is sent ahead of every other source. The
  // limit starts at HOLD_FIRST cycles and doubles after each such pass, up
  // to 2**(HOLD_BITS - 1), so the hold outlasts any spacing of the credits
  // up to that length. The count and the limit restart when the own flit is
  // sent.
  localparam int HOLD_FIRST = 8;
  localparam int HOLD_BITS  = 16;

  logic [2:0]           source_valid;
  logic [2:0]           source_credit;
  logic [2:0]           source_ready;
  logic [2:0]           pick;
  logic [2:0]           turn;
  logic [2:0]           pass_turn;
  logic [2:0]           turn_grant;
  logic [2:0]           pass_grant;
  logic                 pick_waits;
  logic                 own_waits;
  logic                 hold_due;
  logic                 hold_through;
  logic                 through_due;
  logic                 through_held;
  logic                 through_forced;
  logic [HOLD_BITS-1:0] hold_count;
  logic [HOLD_BITS-1:0] hold_limit;

  assign source_valid[SOURCE_REQUEST]   = head_valid[0] & head_action[0][ACTION_THROUGH];
  assign source_valid[SOURCE_RESPONSE]  = head_valid[1] & head_action[1][ACTION_THROUGH];
  assign source_valid[SOURCE_OWN]       = inject_valid & inject_enable;

  assign source_credit[SOURCE_REQUEST]  = credit_one[0] | credit_return[0];
  assign source_credit[SOURCE_RESPONSE] = credit_one[1] | credit_return[1];
  assign source_credit[SOURCE_OWN]      = credit_two | (credit_one[1] & credit_return[1]);

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      pick[s] = source_valid[s] & (turn[s]
                                 | (turn[(s + 2) % 3] & ~source_valid[(s + 2) % 3])
                                 | (turn[(s + 1) % 3] & ~source_valid[(s + 1) % 3]
                                                      & ~source_valid[(s + 2) % 3]));
    end
  end

  // hold_count counts up from zero, so it first meets the one-hot limit
  // when it equals it.
  assign pick_waits   = (pick & ~source_credit) != '0;
  assign own_waits    = source_valid[SOURCE_OWN] & ~source_credit[SOURCE_OWN] & pick_waits
                      & (pick[SOURCE_OWN] | pass_turn[SOURCE_OWN]);
  assign hold_due     = (hold_count & hold_limit) != '0;
  assign hold_through = own_waits & ~hold_due;
  assign through_due  = own_waits & hold_due;

  assign source_ready[SOURCE_REQUEST]  = source_valid[SOURCE_REQUEST] & source_credit[SOURCE_REQUEST];
  assign source_ready[SOURCE_RESPONSE] = source_valid[SOURCE_RESPONSE] & source_credit[SOURCE_RESPONSE]
                                       & ~hold_through;
  assign source_ready[SOURCE_OWN]      = source_valid[SOURCE_OWN] & source_credit[SOURCE_OWN];

  // The first ready source from the turn is the picked source whenever that
  // one has its credits; while it waits, the first ready source from
  // pass_turn sends.
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      turn_grant[s] = source_ready[s] & (turn[s]
                                       | (turn[(s + 2) % 3] & ~source_ready[(s + 2) % 3])
                                       | (turn[(s + 1) % 3] & ~source_ready[(s + 1) % 3]
                                                            & ~source_ready[(s + 2) % 3]));
      pass_grant[s] = source_ready[s] & (pass_turn[s]
                                       | (pass_turn[(s + 2) % 3] & ~source_ready[(s + 2) % 3])
                                       | (pass_turn[(s + 1) % 3] & ~source_ready[(s + 1) % 3]
                                                                 & ~source_ready[(s + 2) % 3]));
    end
  end

  assign through_forced = through_due & source_ready[SOURCE_RESPONSE];
  assign grant          = through_forced ? 3'b010 : (pick_waits ? pass_grant : turn_grant);

  assign head_sent    = grant[SOURCE_RESPONSE:SOURCE_REQUEST];
  assign inject_ready = grant[SOURCE_OWN];

  // A source that waits for credits keeps the turn while others pass. Each
  // grant moves pass_turn to the source after the one granted.
  always_ff @(posedge clk) begin
    if (rst) begin
      turn      <= 3'b001;
      pass_turn <= 3'b001;
    end else begin
      if (pick_waits) begin
        turn <= pick;
      end else if (grant != '0) begin
        turn <= {grant[1:0], grant[2]};
      end
      if (grant != '0) begin
        pass_turn <= {grant[1:0], grant[2]};
      end
    end
  end

  // Cycles in which a through response that had its credit was held for
  // the own flit.
  assign through_held = hold_through & source_valid[SOURCE_RESPONSE] & source_credit[SOURCE_RESPONSE];

  always_ff @(posedge clk) begin
    if (rst || grant[SOURCE_OWN]) begin
      hold_count <= '0;
      hold_limit <= HOLD_BITS'(HOLD_FIRST);
    end else if (through_forced) begin
      hold_count <= '0;
      if (!hold_limit[HOLD_BITS-1]) begin
        hold_limit <= hold_limit << 1;
      end
    end else if (through_held) begin
      hold_count <= hold_count + HOLD_BITS'(1);
    end
  end

  // ------------------------------------------------------ output register
  logic                 output_clk;
  logic [FLIT_BITS-1:0] output_next;

  assign output_next = ({FLIT_BITS{grant[SOURCE_REQUEST]}}  & head_flit[0])
                     | ({FLIT_BITS{grant[SOURCE_RESPONSE]}} & head_flit[1])
                     | ({FLIT_BITS{grant[SOURCE_OWN]}}      & inject_flit);

  bpm_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (grant != '0),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_flit <= output_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= grant != '0;
    end
  end

endmodule
