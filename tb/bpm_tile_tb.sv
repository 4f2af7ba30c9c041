// ============================================================================
// bpm_tile_tb.sv : self-checking top-level testbench of bpm_tile
// ============================================================================
module bpm_tile_tb;
  import bpm_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // -------------------------------------------------------------- constants
  localparam real    INGRESS_PERIOD_NS  = 2.56;
  localparam real    INGRESS_OFFSET_NS  = 0.37;
  localparam int     RESET_ACT_EDGES    = 8;
  localparam int     RESET_SYNC_EDGES   = 2;
  localparam int     CREDIT_START_EDGE  = 19;
  localparam int     CREDIT_SKEW_LIMIT  = 16;
  localparam int     HOLD_FIRST         = 8;
  localparam int     HOLD_LAST          = 32768;
  localparam int     CREDIT_LOOP_EDGES  = 3;
  localparam int     THROUGH_EDGES      = 2;
  localparam int     TREADY_LIMIT       = 8;
  localparam int     MAX_PRINTED        = 40;
  localparam int     DRAIN_TIMEOUT      = 6000;
  localparam int     QUIET_EDGES        = 48;
  localparam longint WATCHDOG_EDGES     = 150000;

  // Predicted rates with independent request types and a registered full flag
  localparam real MIX_PREDICTED_ACQUIRES = 0.926;
  localparam real MIX_PREDICTED_RELEASES = 0.925;

  // ------------------------------------------------------- ports of the DUT
  logic              core_clk;
  logic              core_rst_n;
  logic              ingress_clk;
  logic              ingress_rst_n;

  logic [1:0]        in_valid;
  logic [1:0][143:0] in_flit;
  logic [1:0][1:0]   in_credit;
  logic [1:0]        out_valid;
  logic [1:0][143:0] out_flit;
  logic [1:0][1:0]   out_credit;

  logic              ingress_tvalid;
  logic              ingress_tready;
  logic [127:0]      ingress_tdata;

  logic [31:0]       depletion;
  logic [7:0]        status_portal_nonempty;
  logic              status_error;
  logic [3:0]        strap_stop_id;
  logic [3:0]        strap_ring_stops;
  logic              scan_en;
  logic [15:0]       scan_in;
  logic [15:0]       scan_out;

  // ------------------------------------------------------------------- DUT
  // Direction 0 is clockwise (in from the west, out to the east), direction 1
  // counterclockwise (in from the east, out to the west).
  bpm_tile dut (
    .core_clk               (core_clk),
    .core_rst_n             (core_rst_n),
    .cw_in_valid            (in_valid[0]),
    .cw_in_flit             (in_flit[0]),
    .cw_in_credit           (in_credit[0]),
    .cw_out_valid           (out_valid[0]),
    .cw_out_flit            (out_flit[0]),
    .cw_out_credit          (out_credit[0]),
    .ccw_in_valid           (in_valid[1]),
    .ccw_in_flit            (in_flit[1]),
    .ccw_in_credit          (in_credit[1]),
    .ccw_out_valid          (out_valid[1]),
    .ccw_out_flit           (out_flit[1]),
    .ccw_out_credit         (out_credit[1]),
    .ingress_clk            (ingress_clk),
    .ingress_rst_n          (ingress_rst_n),
    .ingress_tvalid         (ingress_tvalid),
    .ingress_tready         (ingress_tready),
    .ingress_tdata          (ingress_tdata),
    .depletion              (depletion),
    .status_portal_nonempty (status_portal_nonempty),
    .status_error           (status_error),
    .strap_stop_id          (strap_stop_id),
    .strap_ring_stops       (strap_ring_stops),
    .scan_en                (scan_en),
    .scan_in                (scan_in),
    .scan_out               (scan_out)
  );

  // ------------------------------------------------------------ run state
  bpm_model model;
  string    test_name;
  int       seed;
  int       errors;
  longint   edge_count;
  bit       use_junk;
  bit       trace;

  // ---------------------------------------------------------- request book
  typedef struct {
    logic [143:0] flit;
    bit           raw;
    logic [3:0]   kind;
    int           src;
    logic [31:0]  field;
    logic [31:0]  data;
    bit           burst;
    longint       id;
  } send_item_t;

  typedef struct {
    longint      id;
    logic [3:0]  kind;
    int          direction;
    int          response_direction;
    int          group;
    longint      arrival;
    int          pool;
    int          portal;
    logic [15:0] address;
    bit          write;
    logic [31:0] data;
    bit          config_error;
    logic [31:0] config_low;
    logic [31:0] config_high;
    bit          burst;
  } request_t;

  send_item_t   send_queue [2][2][$];
  request_t     outstanding [int];
  int           order_queue [2][2][2][$];
  bit           tag_busy [16][16];
  logic [143:0] through_expected [2][2][$];
  longint       through_arrival [2][2][$];
  longint       next_id;
  logic [31:0]  result_data [longint];
  bit           result_flag [longint];
  longint       result_latency [longint];
  bit           acquire_success [longint];

  // ------------------------------------------------------ sender state
  int     tx_credit [2][2];
  longint credit_count [2][2];
  longint first_credit_edge [2][2];
  longint first_send_edge [2];
  bit     send_hold [2];
  int     last_class [2];
  int     neighbour_delay;
  longint lost_credits [2][2];

  // ---------------------------------------------------- receiver state
  longint granted_total [2][2];
  longint granted_history [2][2][8];
  longint received_total [2][2];
  int     grant_pending [2][2];
  longint grant_start;
  int     grant_delay;
  longint return_due [2][2][$];
  int     return_delay [2];
  bit     return_hold [2][2];
  bit     return_cap [2][2];
  int     return_gap [2][2];
  longint last_return [2][2];
  longint own_received [2];
  longint through_received [2][2];

  // ---------------------------------------------------------- event logs
  bit     ring_log_on;
  longint through_log [2][2][$];
  longint through_log_latency [2][2][$];
  longint own_log [2][$];
  longint pulse_log [2][2][$];
  longint send_log [2][$];

  // ------------------------------------------------------- reset state
  bit     core_in_reset;
  longint core_reset_edge;
  longint core_rise_edge;

  // ----------------------------------------------------- ingress state
  int           ingress_queue [$];
  logic [127:0] ingress_beat;
  bit           ingress_beat_built;
  longint       ingress_edge;
  longint       beats_since_reset;
  bit           fifo_in_reset;
  longint       fifo_reset_edge;
  longint       fifo_release_edge;
  bit           tready_wait;
  longint       descriptor_serial;

  // ------------------------------------------------------ burst figures
  longint burst_acquires;
  longint burst_acquire_first;
  longint burst_acquire_last;
  longint burst_releases;
  longint burst_release_first;
  longint burst_release_last;

  // ================================================================ clocks
  real core_period_ns;

  initial begin
    core_period_ns = 1.162574;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_clk = 1'b0;
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    ingress_clk = 1'b0;
    #(INGRESS_OFFSET_NS);
    forever begin
      #(INGRESS_PERIOD_NS / 2.0);
      ingress_clk = ~ingress_clk;
    end
  end

  // ============================================================ reporting
  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_PRINTED) begin
      $display("ERROR test %s edge %0d (%0t): %s", test_name, edge_count, $realtime, message);
    end
  endfunction

  function automatic void check_model(string message);
    if (message != "") begin
      fail(message);
    end
  endfunction

  task automatic finish_run();

    if (errors == 0) begin
      $display("checks done: test %s, %0d core cycles", test_name, edge_count);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: test %s, %0d errors in %0d core cycles", test_name, errors, edge_count);
    end
    $finish;
  endtask

  initial begin : watchdog
    wait (edge_count >= WATCHDOG_EDGES);
    fail("watchdog expired");
    finish_run();
  end

  // ========================================================== flit building
  function automatic logic [127:0] junk();
    if (!use_junk) begin
      return '0;
    end
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic int random_src();
    int src;
    do begin
      src = $urandom_range(model.ring_stops - 1, 0);
    end while (src == model.stop_id);
    return src;
  endfunction

  function automatic int random_other_dst();
    int dst;
    do begin
      dst = $urandom_range(model.ring_stops - 1, 0);
    end while (dst == model.stop_id);
    return dst;
  endfunction

  function automatic logic [127:0] acquire_payload(int pool);
    logic [127:0] payload;
    payload      = junk();
    payload[4:0] = pool;
    return payload;
  endfunction

  function automatic logic [127:0] release_payload(int pool, logic [31:0] handle);
    logic [127:0] payload;
    payload        = junk();
    payload[4:0]   = pool;
    payload[63:32] = handle;
    return payload;
  endfunction

  function automatic logic [127:0] dequeue_payload(int core);
    logic [127:0] payload;
    payload      = junk();
    payload[2:0] = core;
    return payload;
  endfunction

  function automatic logic [127:0] config_payload(logic [15:0] address, logic [31:0] data);
    logic [127:0] payload;
    payload        = junk();
    payload[15:0]  = address;
    payload[63:32] = data;
    return payload;
  endfunction

  // ======================================================= request queueing
  function automatic longint push_flit(int direction, logic [143:0] flit);
    send_item_t item;
    item.flit  = flit;
    item.raw   = 1'b1;
    item.kind  = flit_type(flit);
    item.src   = flit_src(flit);
    item.field = '0;
    item.data  = '0;
    item.burst = 1'b0;
    item.id    = next_id++;
    send_queue[direction][flit_class(flit)].push_back(item);
    return item.id;
  endfunction

  // The flit is built when it is sent. The field is the pool, portal or
  // address, the data the handle or the written word.
  function automatic longint push_request(int direction, logic [3:0] kind, logic [31:0] field,
                                          logic [31:0] data, int src = -1, bit burst = 0);
    send_item_t item;
    item.flit  = '0;
    item.raw   = 1'b0;
    item.kind  = kind;
    item.src   = src;
    item.field = field;
    item.data  = data;
    item.burst = burst;
    item.id    = next_id++;
    send_queue[direction][0].push_back(item);
    return item.id;
  endfunction

  function automatic logic [143:0] build_flit(send_item_t item);
    logic [127:0] payload;
    int           src;
    src = item.src < 0 ? random_src() : item.src;
    case (item.kind)
      ACQUIRE:      payload = acquire_payload(item.field);
      RELEASE:      payload = release_payload(item.field, item.data);
      DEQUEUE:      payload = dequeue_payload(item.field);
      default:      payload = config_payload(item.field[15:0], item.data);
    endcase
    return make_flit(item.kind, 4'(model.stop_id), 4'(src), 4'($urandom), payload);
  endfunction

  function automatic bit request_done(longint id);
    return result_flag.exists(id);
  endfunction

  task automatic wait_done(longint id);

    int timeout;
    timeout = DRAIN_TIMEOUT;
    while (!request_done(id) && timeout > 0) begin
      @(posedge core_clk);
      timeout--;
    end
    if (timeout == 0) begin
      fail($sformatf("request %0d was never answered", id));
    end
  endtask


  // Long sequences run as procedures started by an event, so that each call
  // site stays small: Verilator copies the body of a task into every caller.
  event        config_write_start;
  event        config_write_done;
  int          config_write_direction;
  logic [15:0] config_write_address;
  logic [31:0] config_write_data;

  task automatic config_write(int direction, logic [15:0] address, logic [31:0] data);
    config_write_direction = direction;
    config_write_address = address;
    config_write_data = data;
    -> config_write_start;
    @(config_write_done);
  endtask

  always @(config_write_start) begin : config_write_procedure
    int direction;
    logic [15:0] address;
    logic [31:0] data;
    direction = config_write_direction;
    address = config_write_address;
    data = config_write_data;
    begin
      longint id;
      id = push_request(direction, CONFIG_WRITE, address, data);
      wait_done(id);
    end
    -> config_write_done;
  end

  event        config_read_start;
  event        config_read_done;
  int          config_read_direction;
  logic [15:0] config_read_address;
  logic [31:0] config_read_data;

  task automatic config_read(int direction, logic [15:0] address, output logic [31:0] data);
    config_read_direction = direction;
    config_read_address = address;
    -> config_read_start;
    @(config_read_done);
    data = config_read_data;
  endtask

  always @(config_read_start) begin : config_read_procedure
    int direction;
    logic [15:0] address;
    logic [31:0] data;
    direction = config_read_direction;
    address = config_read_address;
    begin
      longint id;
      id = push_request(direction, CONFIG_READ, address, $urandom);
      wait_done(id);
      data = result_flag.exists(id) ? result_data[id] : 'x;
    end
    config_read_data = data;
    -> config_read_done;
  end

  task automatic release_handle(int direction, int pool, logic [31:0] handle);

    void'(push_request(direction, RELEASE, pool, handle));
  endtask

  event        acquire_wait_start;
  event        acquire_wait_done;
  int          acquire_wait_direction;
  int          acquire_wait_pool;
  bit          acquire_wait_success;
  logic [31:0] acquire_wait_handle;

  task automatic acquire_wait(int direction, int pool, output bit success, output logic [31:0] handle);
    acquire_wait_direction = direction;
    acquire_wait_pool = pool;
    -> acquire_wait_start;
    @(acquire_wait_done);
    success = acquire_wait_success;
    handle = acquire_wait_handle;
  endtask

  always @(acquire_wait_start) begin : acquire_wait_procedure
    int direction;
    int pool;
    bit success;
    logic [31:0] handle;
    direction = acquire_wait_direction;
    pool = acquire_wait_pool;
    begin
      longint id;
      id = push_request(direction, ACQUIRE, pool, 0);
      wait_done(id);
      success = acquire_success.exists(id) ? acquire_success[id] : 1'b0;
      handle  = result_flag.exists(id) ? result_data[id] : '0;
    end
    acquire_wait_success = success;
    acquire_wait_handle = handle;
    -> acquire_wait_done;
  end

  task automatic write_flow(int direction, int flow, int pool, int core, bit valid = 1);

    config_write(direction, FLOW_ENTRY + 16'(flow), {valid, 20'(use_junk ? $urandom : 0), 3'(core),
                                                     3'(use_junk ? $urandom : 0), 5'(pool)});
  endtask

  // Each descriptor body carries a serial number so that a repeat is seen
  function automatic logic [127:0] make_descriptor(int flow);
    logic [127:0] descriptor;
    descriptor         = {$urandom, $urandom, $urandom, $urandom};
    descriptor[7:0]    = flow;
    descriptor[39:8]   = descriptor_serial[31:0];
    descriptor_serial++;
    return descriptor;
  endfunction

  task automatic send_descriptor(int flow);

    ingress_queue.push_back(flow);
  endtask

  // ================================================================ ring side
  // Outputs are sampled and inputs driven at every core edge. Inputs change
  // through nonblocking assignments, so the DUT samples them one edge later.
  always @(posedge core_clk) begin
    edge_count++;
    if (!core_rst_n) begin
      if (!core_in_reset) begin
        core_in_reset   = 1'b1;
        core_reset_edge = edge_count;
      end
      if (edge_count - core_reset_edge >= RESET_ACT_EDGES) begin
        check_reset_outputs();
      end
      in_valid   <= '0;
      out_credit <= '0;
    end else begin
      if (core_in_reset) begin
        core_in_reset  = 1'b0;
        core_rise_edge = edge_count;
        grant_start    = edge_count + grant_delay;
      end
      take_tile_credits();
      for (int o = 0; o < 2; o++) begin
        if (out_valid[o] === 1'b1) begin
          receive_flit(o, out_flit[o]);
        end else if (out_valid[o] !== 1'b0) begin
          fail($sformatf("output %0d valid is unknown", o));
        end
      end
      drive_output_credits();
      drive_inputs();
      check_model(model.frontend_tick(edge_count));
    end
  end

  function automatic void check_reset_outputs();
    for (int d = 0; d < 2; d++) begin
      if (in_credit[d] !== 2'b00) begin
        fail($sformatf("input %0d credit %b while core reset is asserted", d, in_credit[d]));
      end
      if (out_valid[d] !== 1'b0) begin
        fail($sformatf("output %0d valid while core reset is asserted", d));
      end
    end
  endfunction

  // ---------------------------------------------------- credits from the tile
  // The sending neighbour leaves its own reset neighbour_delay cycles after
  // the tile, and the pulses it samples before then are lost.
  function automatic void take_tile_credits();
    bit counting;
    counting = edge_count >= core_rise_edge + RESET_SYNC_EDGES + neighbour_delay;
    for (int d = 0; d < 2; d++) begin
      for (int c = 0; c < 2; c++) begin
        if (in_credit[d][c] === 1'b1) begin
          if (counting) begin
            tx_credit[d][c]++;
          end else begin
            lost_credits[d][c]++;
          end
          credit_count[d][c]++;
          if (credit_count[d][c] == 1) begin
            first_credit_edge[d][c] = edge_count;
            if (edge_count - core_rise_edge != CREDIT_START_EDGE) begin
              fail($sformatf("input %0d class %0d first credit %0d edges after core reset ended, expected %0d",
                             d, c, edge_count - core_rise_edge, CREDIT_START_EDGE));
            end
          end
          if (credit_count[d][c] == RING_SLOTS) begin
            if (edge_count - first_credit_edge[d][c] != RING_SLOTS - 1) begin
              fail($sformatf("input %0d class %0d initial credits took %0d edges, not one a cycle",
                             d, c, edge_count - first_credit_edge[d][c] + 1));
            end
          end
          if (tx_credit[d][c] > RING_SLOTS) begin
            fail($sformatf("input %0d class %0d credit count %0d exceeds the %0d buffer slots",
                           d, c, tx_credit[d][c], RING_SLOTS));
          end
        end else if (in_credit[d][c] !== 1'b0) begin
          fail($sformatf("input %0d credit is unknown", d));
        end
      end
    end
  endfunction

  // ------------------------------------------------------- flits to the tile
  // The inputs are assigned whole after the loop, because Verilator does not
  // keep a nonblocking assignment to an element picked by a loop variable.
  function automatic void drive_inputs();
    logic [1:0]        next_valid;
    logic [1:0][143:0] next_flit;
    for (int d = 0; d < 2; d++) begin
      bit sent;
      sent          = 1'b0;
      next_valid[d] = 1'b0;
      next_flit[d]  = use_junk ? {$urandom, $urandom, $urandom, $urandom, $urandom} : '0;
      if (send_hold[d]) begin
        continue;
      end
      for (int k = 0; k < 2 && !sent; k++) begin
        int         c;
        send_item_t item;
        c = (last_class[d] + 1 + k) % 2;
        if (send_queue[d][c].size() == 0 || tx_credit[d][c] == 0) begin
          continue;
        end
        item = send_queue[d][c][0];
        if (!item.raw) begin
          item.flit = build_flit(item);
        end
        if (!item.raw && item.kind != RELEASE) begin
          int source_tag;
          source_tag = allocate_tag(item.flit);
          if (source_tag < 0) begin
            continue;
          end
          item.flit[135:128] = 8'(source_tag);
        end
        void'(send_queue[d][c].pop_front());
        tx_credit[d][c]--;
        next_valid[d] = 1'b1;
        next_flit[d]  = item.flit;
        last_class[d] = c;
        sent           = 1'b1;
        if (first_send_edge[d] < 0) begin
          first_send_edge[d] = edge_count;
        end
        if (ring_log_on) begin
          send_log[d].push_back(edge_count);
        end
        flit_sent(d, item, edge_count + 1);
      end
    end
    in_valid <= next_valid;
    in_flit  <= next_flit;
  endfunction

  // Picks a free tag for the flit's source, or else for another source whose
  // answers take the same output, so that answers keep their order; returns
  // source and tag as one number, or -1.
  function automatic int allocate_tag(logic [143:0] flit);
    int src;
    int first_tag;
    int way;
    src       = flit_src(flit);
    way       = model.response_direction(src);
    first_tag = $urandom_range(15, 0);
    for (int s = 0; s < model.ring_stops; s++) begin
      if (src != model.stop_id && model.response_direction(src) == way) begin
        for (int t = 0; t < 16; t++) begin
          int tag;
          tag = (first_tag + t) % 16;
          if (!tag_busy[src][tag]) begin
            tag_busy[src][tag] = 1'b1;
            return src * 16 + tag;
          end
        end
      end
      src = (src + 1) % model.ring_stops;
    end
    return -1;
  endfunction

  // Applies a flit to the model in the cycle the tile samples it
  function automatic void flit_sent(int direction, send_item_t item, longint arrival);
    flit_action_t action;
    logic [143:0] flit;
    request_t     request;
    int           key;
    flit   = item.flit;
    action = model.classify(flit);
    if (trace) begin
      $display("edge %0d in %0d: %036h", arrival, direction, flit);
    end
    case (action)
      FLIT_THROUGH: begin
        through_expected[direction][flit_class(flit)].push_back(flit);
        through_arrival[direction][flit_class(flit)].push_back(arrival);
        return;
      end
      FLIT_EJECT: ;
      default: begin
        model.count_drop(action);
        return;
      end
    endcase

    request.id                 = item.id;
    request.kind               = flit_type(flit);
    request.direction          = direction;
    request.response_direction = model.response_direction(flit_src(flit));
    request.group              = (request.kind == ACQUIRE) ? 0 : 1;
    request.arrival            = arrival;
    request.pool               = flit[4:0];
    request.portal             = flit[2:0];
    request.address            = flit[15:0];
    request.write              = request.kind == CONFIG_WRITE;
    request.data               = flit[63:32];
    request.config_error       = 1'b0;
    request.config_low         = '0;
    request.config_high        = '0;
    request.burst              = item.burst;

    case (request.kind)
      RELEASE: begin
        bit dropped;
        check_model(model.release_arrived(request.pool, flit[63:32], direction, arrival, dropped));
        if (item.burst) begin
          if (burst_releases == 0) begin
            burst_release_first = arrival;
          end
          burst_releases++;
          burst_release_last = arrival;
        end
        result_flag[item.id] = 1'b1;
        result_data[item.id] = {31'h0, dropped};
        return;
      end
      ACQUIRE: model.acquire_arrived(request.pool, direction, arrival);
      DEQUEUE: model.dequeue_arrived(request.portal);
      CONFIG_WRITE, CONFIG_READ: begin
        bit          error;
        logic [31:0] low;
        logic [31:0] high;
        model.config_access(request.write, request.address, request.data, arrival, error, low, high);
        request.config_error = error;
        request.config_low   = low;
        request.config_high  = high;
      end
      default: ;
    endcase

    key = {flit_src(flit), flit_tag(flit)};
    if (outstanding.exists(key)) begin
      fail($sformatf("bench reused source %0d tag %0d", flit_src(flit), flit_tag(flit)));
    end
    outstanding[key] = request;
    order_queue[direction][request.group][request.response_direction].push_back(key);
  endfunction

  // ------------------------------------------------------ credits to the tile
  function automatic void drive_output_credits();
    logic [1:0][1:0] pulse;
    pulse = '0;
    for (int o = 0; o < 2; o++) begin
      for (int c = 0; c < 2; c++) begin
        // A capped class returns a credit only while the tile holds none, a
        // spaced class at most one every return_gap edges
        if (grant_pending[o][c] > 0 && edge_count >= grant_start) begin
          pulse[o][c] = 1'b1;
          grant_pending[o][c]--;
        end else if (!return_hold[o][c] && return_due[o][c].size() > 0 &&
                     return_due[o][c][0] <= edge_count &&
                     !(return_cap[o][c] && granted_total[o][c] > received_total[o][c]) &&
                     edge_count - last_return[o][c] >= return_gap[o][c]) begin
          pulse[o][c] = 1'b1;
          last_return[o][c] = edge_count;
          void'(return_due[o][c].pop_front());
        end
        if (ring_log_on && pulse[o][c]) begin
          pulse_log[o][c].push_back(edge_count);
        end
        granted_total[o][c] += pulse[o][c];
        granted_history[o][c][edge_count % 8] = granted_total[o][c];
      end
    end
    out_credit <= pulse;
  endfunction

  // ------------------------------------------------------ flits from the tile
  // A credit driven after edge g is captured by the tile at g + 1 and can
  // launch a flit at g + 2, which is sampled here at g + 3.
  function automatic void receive_flit(int o, logic [143:0] flit);
    int     c;
    bit     own;
    longint available;
    c         = flit_class(flit);
    own       = flit_src(flit) == model.stop_id;
    if (trace) begin
      $display("edge %0d out %0d: %036h", edge_count, o, flit);
    end
    available = granted_history[o][c][(edge_count - 3) % 8] - received_total[o][c];
    if (^flit === 1'bx) begin
      fail($sformatf("output %0d flit has unknown bits: %036h", o, flit));
    end
    if (available < 1) begin
      fail($sformatf("output %0d class %0d flit sent without a credit", o, c));
    end else if (own && available < 2) begin
      fail($sformatf("output %0d class %0d own flit injected with one credit (bubble rule)", o, c));
    end
    received_total[o][c]++;
    return_due[o][c].push_back(edge_count + return_delay[o]);
    if (own) begin
      own_received[o]++;
      if (ring_log_on) begin
        own_log[o].push_back(edge_count);
      end
      receive_response(o, flit);
    end else begin
      through_received[o][c]++;
      receive_through(o, c, flit);
    end
  endfunction

  function automatic void receive_through(int o, int c, logic [143:0] flit);
    int found;
    found = -1;
    foreach (through_expected[o][c][i]) begin
      if (through_expected[o][c][i] == flit) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("output %0d class %0d unexpected through flit %036h", o, c, flit));
      return;
    end
    if (found > 0) begin
      fail($sformatf("output %0d class %0d through flit %036h overtook %0d earlier flits",
                     o, c, flit, found));
    end
    if (ring_log_on) begin
      through_log[o][c].push_back(edge_count);
      through_log_latency[o][c].push_back(edge_count - through_arrival[o][c][found]);
    end
    through_expected[o][c].delete(found);
    through_arrival[o][c].delete(found);
  endfunction

  function automatic void receive_response(int o, logic [143:0] flit);
    int           key;
    request_t     request;
    logic [3:0]   kind;
    logic [127:0] payload;
    kind    = flit_type(flit);
    payload = flit[127:0];
    key     = {flit_dst(flit), flit_tag(flit)};
    if (!outstanding.exists(key)) begin
      fail($sformatf("output %0d response %036h matches no request", o, flit));
      return;
    end
    request = outstanding[key];
    if (o != request.response_direction) begin
      fail($sformatf("response to stop %0d left on output %0d, the longer way (stop %0d of %0d)",
                     flit_dst(flit), o, model.stop_id, model.ring_stops));
    end
    if (order_queue[request.direction][request.group][o].size() == 0 ||
        order_queue[request.direction][request.group][o][0] != key) begin
      fail($sformatf("output %0d response to stop %0d tag %0d left ahead of an earlier request of its kind",
                     o, flit_dst(flit), flit_tag(flit)));
    end
    foreach (order_queue[request.direction][request.group][request.response_direction][i]) begin
      if (order_queue[request.direction][request.group][request.response_direction][i] == key) begin
        order_queue[request.direction][request.group][request.response_direction].delete(i);
        break;
      end
    end
    outstanding.delete(key);
    tag_busy[flit_dst(flit)][flit_tag(flit)] = 1'b0;
    result_latency[request.id] = edge_count - request.arrival;

    case (request.kind)
      ACQUIRE: begin
        if (kind != ACQUIRE_RSP) begin
          fail($sformatf("acquire answered with type %h", kind));
        end
        if ((payload & ~{64'h0, 32'hFFFF_FFFF, 32'h0000_1F01}) != 0) begin
          fail($sformatf("acquire response has nonzero unused bits: %032h", payload));
        end
        if (payload[12:8] != request.pool[4:0]) begin
          fail($sformatf("acquire response names pool %0d, request pool %0d", payload[12:8], request.pool));
        end
        check_model(model.acquire_response(request.pool, request.direction, payload[0], payload[63:32],
                                           request.arrival, edge_count));
        result_data[request.id]     = payload[63:32];
        acquire_success[request.id] = payload[0];
        result_flag[request.id]     = 1'b1;
        if (request.burst) begin
          if (burst_acquires == 0) begin
            burst_acquire_first = edge_count;
          end
          burst_acquires++;
          burst_acquire_last = edge_count;
        end
      end
      DEQUEUE: begin
        if (kind == DEQUEUE_EMPTY) begin
          if (payload != {125'h0, 3'(request.portal)}) begin
            fail($sformatf("dequeue empty response payload %032h for portal %0d", payload, request.portal));
          end
          check_model(model.dequeue_response(request.portal, 1'b1, '0, edge_count));
          result_data[request.id] = 32'h1;
        end else if (kind == DEQUEUE_RSP) begin
          check_model(model.dequeue_response(request.portal, 1'b0, payload, edge_count));
          result_data[request.id] = 32'h0;
        end else begin
          fail($sformatf("dequeue answered with type %h", kind));
        end
        result_flag[request.id] = 1'b1;
      end
      default: begin
        if (kind != CONFIG_RSP) begin
          fail($sformatf("configuration request answered with type %h", kind));
        end
        if (payload[127:64] != 0 || payload[31:18] != 0) begin
          fail($sformatf("configuration response has nonzero unused bits: %032h", payload));
        end
        if (payload[15:0] != request.address || payload[16] != request.write) begin
          fail($sformatf("configuration response address %h write %b, request %h %b",
                         payload[15:0], payload[16], request.address, request.write));
        end
        if (!request.write && request.address == TILE_INFO && model.cached_handles < 0 &&
            !request.config_error) begin
          model.cached_handles    = payload[47:40];
          request.config_low[15:8] = payload[47:40];
          request.config_high      = request.config_low;
          if (payload[47:40] < 4 || payload[47:40] > 12) begin
            fail($sformatf("TILE_INFO gives %0d handles cached per pool, outside 4 to 12", payload[47:40]));
          end
        end
        if (payload[17] != request.config_error) begin
          fail($sformatf("configuration %s %h answered with address error %b", request.write ? "write" : "read",
                         request.address, payload[17]));
        end
        if (payload[63:32] < request.config_low || payload[63:32] > request.config_high) begin
          if (request.config_low == request.config_high) begin
            fail($sformatf("configuration %s %h returned %h, expected %h", request.write ? "write" : "read",
                           request.address, payload[63:32], request.config_low));
          end else begin
            fail($sformatf("configuration read %h returned %h, expected %h to %h", request.address,
                           payload[63:32], request.config_low, request.config_high));
          end
        end
        result_data[request.id] = payload[63:32];
        result_flag[request.id] = 1'b1;
      end
    endcase
  endfunction

  // ============================================================ ingress side
  always @(posedge ingress_clk) begin
    bit either;
    ingress_edge++;
    either = !ingress_rst_n || !core_rst_n;
    if (either) begin
      if (!fifo_in_reset) begin
        fifo_in_reset   = 1'b1;
        fifo_reset_edge = ingress_edge;
      end
      if (ingress_edge - fifo_reset_edge >= 4 && ingress_tready !== 1'b0) begin
        fail("ingress_tready is high while a reset is asserted");
      end
    end else begin
      if (fifo_in_reset) begin
        fifo_in_reset     = 1'b0;
        fifo_release_edge = ingress_edge;
        tready_wait       = 1'b1;
      end
      if (tready_wait) begin
        if (ingress_tready === 1'b1) begin
          tready_wait = 1'b0;
        end else if (ingress_edge - fifo_release_edge > TREADY_LIMIT) begin
          fail($sformatf("ingress_tready still low %0d ingress cycles after both resets ended",
                         ingress_edge - fifo_release_edge));
          tready_wait = 1'b0;
        end
      end
      if (ingress_tready !== 1'b0 && ingress_tready !== 1'b1) begin
        fail("ingress_tready is unknown");
      end
    end

    if (ingress_tvalid && ingress_tready === 1'b1 && !(either && ingress_edge - fifo_reset_edge < 4)) begin
      if (either) begin
        fail("ingress beat accepted while a reset is asserted");
      end
      check_model(model.descriptor_accepted(ingress_tdata, edge_count));
      beats_since_reset++;
      void'(ingress_queue.pop_front());
      ingress_beat_built = 1'b0;
      ingress_tvalid <= 1'b0;
    end

    if (ingress_queue.size() > 0) begin
      if (!ingress_beat_built) begin
        ingress_beat       = make_descriptor(ingress_queue[0]);
        ingress_beat_built = 1'b1;
      end
      ingress_tvalid <= 1'b1;
      ingress_tdata  <= ingress_beat;
    end else if (!(ingress_tvalid && ingress_tready !== 1'b1)) begin
      ingress_tvalid <= 1'b0;
      ingress_tdata  <= use_junk ? {$urandom, $urandom, $urandom, $urandom} : '0;
    end
  end

  // While ingress_rst_n is high the port changes only at a rising edge of
  // ingress_clk (bpm_tile interface, section 6). The first edge is skipped
  // because the reset synchronizers may start high before it.
  realtime ingress_rise_time;
  bit      ingress_started;

  always @(posedge ingress_clk) begin
    ingress_rise_time = $realtime;
    if (ingress_started && ingress_rst_n !== 1'b1 && ingress_tready !== 1'b0) begin
      fail("ingress_tready is not low while ingress_rst_n is low");
    end
    ingress_started = 1'b1;
  end

  always @(ingress_tready) begin
    if (ingress_rst_n === 1'b1 && $realtime != ingress_rise_time) begin
      fail($sformatf("ingress_tready changed to %b between ingress_clk edges, %0.3f ns after the last rising edge",
                     ingress_tready, $realtime - ingress_rise_time));
    end
  end

  // =============================================================== resets
  function automatic void clear_ring_state();
    for (int d = 0; d < 2; d++) begin
      for (int c = 0; c < 2; c++) begin
        send_queue[d][c].delete();
        through_expected[d][c].delete();
        through_arrival[d][c].delete();
        return_due[d][c].delete();
        tx_credit[d][c]         = 0;
        lost_credits[d][c]      = 0;
        credit_count[d][c]      = 0;
        first_credit_edge[d][c] = -1;
        granted_total[d][c]     = 0;
        received_total[d][c]    = 0;
        grant_pending[d][c]     = RING_SLOTS;
        for (int k = 0; k < 8; k++) begin
          granted_history[d][c][k] = 0;
        end
        for (int g = 0; g < 2; g++) begin
          order_queue[d][g][c].delete();
        end
      end
      first_send_edge[d] = -1;
      own_received[d]    = 0;
      through_received[d][0] = 0;
      through_received[d][1] = 0;
    end
    outstanding.delete();
    for (int s = 0; s < 16; s++) begin
      for (int t = 0; t < 16; t++) begin
        tag_busy[s][t] = 1'b0;
      end
    end
  endfunction

  // Straps change only while the core reset is asserted
  task automatic core_reset_assert(int stops = -1, int stop_id = -1, bit keep_beat = 0);
    core_rst_n = 1'b0;
    if (!keep_beat) begin
      ingress_tvalid = 1'b0;
    end
    beats_since_reset = 0;
    if (stops >= 0) begin
      strap_ring_stops = 4'(stops);
      strap_stop_id    = 4'(stop_id);
    end
    clear_ring_state();
    model.ring_stops = strap_ring_stops;
    model.stop_id    = strap_stop_id;
    model.reset_core(edge_count);
  endtask

  task automatic core_reset_release();

    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  event core_reset_start;
  event core_reset_done;
  int   core_reset_hold_edges;
  int   core_reset_stops;
  int   core_reset_stop_id;

  task automatic core_reset(int hold_edges = 12, int stops = -1, int stop_id = -1);
    core_reset_hold_edges = hold_edges;
    core_reset_stops = stops;
    core_reset_stop_id = stop_id;
    -> core_reset_start;
    @(core_reset_done);
  endtask

  always @(core_reset_start) begin : core_reset_procedure
    int hold_edges;
    int stops;
    int stop_id;
    hold_edges = core_reset_hold_edges;
    stops = core_reset_stops;
    stop_id = core_reset_stop_id;
    begin
      @(negedge core_clk);
      core_reset_assert(stops, stop_id);
      repeat (hold_edges) @(posedge core_clk);
      core_reset_release();
    end
    -> core_reset_done;
  end

  // The first descriptor after the reset is offered while the reset is
  // still asserted, once the reset has had time to act.
  task automatic ingress_reset(int hold_edges, int first_flow);
    ingress_rst_n     = 1'b0;
    ingress_tvalid    = 1'b0;
    beats_since_reset = 0;
    ingress_queue.delete();
    ingress_beat_built = 1'b0;
    check_model(model.reset_ingress(edge_count));
    repeat (4) @(posedge ingress_clk);
    ingress_queue.push_back(first_flow);
    repeat (hold_edges - 4) @(posedge ingress_clk);
    #(0.3);
    ingress_rst_n = 1'b1;
  endtask

  // ================================================================ waiting
  function automatic bit ring_quiet();
    for (int d = 0; d < 2; d++) begin
      for (int c = 0; c < 2; c++) begin
        if (send_queue[d][c].size() > 0 || through_expected[d][c].size() > 0) begin
          return 1'b0;
        end
      end
    end
    return outstanding.num() == 0;
  endfunction

  function automatic bit all_quiet();
    return ring_quiet() && ingress_queue.size() == 0 && !ingress_tvalid && model.frontend_idle();
  endfunction

  function automatic string quiet_report();
    return $sformatf("send %0d/%0d/%0d/%0d, through %0d/%0d/%0d/%0d, outstanding %0d, ingress %0d, front end %0d",
                     send_queue[0][0].size(), send_queue[0][1].size(), send_queue[1][0].size(),
                     send_queue[1][1].size(), through_expected[0][0].size(), through_expected[0][1].size(),
                     through_expected[1][0].size(), through_expected[1][1].size(), outstanding.num(),
                     ingress_queue.size(), model.frontend.size());
  endfunction

  event drain_start;
  event drain_done;
  int   drain_quiet_edges;

  task automatic drain(int quiet_edges = QUIET_EDGES);
    drain_quiet_edges = quiet_edges;
    -> drain_start;
    @(drain_done);
  endtask

  always @(drain_start) begin : drain_procedure
    int quiet_edges;
    quiet_edges = drain_quiet_edges;
    begin
      int timeout;
      timeout = DRAIN_TIMEOUT;
      while (!all_quiet() && timeout > 0) begin
        @(posedge core_clk);
        timeout--;
      end
      if (timeout == 0) begin
        fail({"traffic did not drain: ", quiet_report()});
        for (int d = 0; d < 2; d++) begin
          for (int c = 0; c < 2; c++) begin
            send_queue[d][c].delete();
            through_expected[d][c].delete();
            through_arrival[d][c].delete();
          end
        end
        ingress_queue.delete();
        ingress_beat_built = 1'b0;
      end
      repeat (quiet_edges) @(posedge core_clk);
      model.settle_all(edge_count);
    end
    -> drain_done;
  end

  task automatic wait_edges(int count);

    repeat (count) @(posedge core_clk);
  endtask

  event wait_credits_start;
  event wait_credits_done;

  task automatic wait_credits();
    -> wait_credits_start;
    @(wait_credits_done);
  endtask

  always @(wait_credits_start) begin : wait_credits_procedure
    begin
      int timeout;
      timeout = 100;
      while (timeout > 0 && !(tx_credit[0][0] == RING_SLOTS && tx_credit[0][1] == RING_SLOTS &&
                              tx_credit[1][0] == RING_SLOTS && tx_credit[1][1] == RING_SLOTS)) begin
        @(posedge core_clk);
        timeout--;
      end
      if (timeout == 0) begin
        fail($sformatf("credits after reset %0d %0d %0d %0d, expected %0d each", tx_credit[0][0],
                       tx_credit[0][1], tx_credit[1][0], tx_credit[1][1], RING_SLOTS));
      end
    end
    -> wait_credits_done;
  end

  // ============================================================= port checks
  // Called when quiet: every credit is back and the status outputs match
  task automatic check_quiet();
    for (int d = 0; d < 2; d++) begin
      for (int c = 0; c < 2; c++) begin
        if (tx_credit[d][c] != RING_SLOTS) begin
          fail($sformatf("input %0d class %0d holds %0d credits when quiet, expected %0d",
                         d, c, tx_credit[d][c], RING_SLOTS));
        end
      end
    end
    for (int p = 0; p < POOLS; p++) begin
      if (model.depleted_known[p] && depletion[p] !== model.depleted[p]) begin
        fail($sformatf("depletion[%0d] is %b with %0d handles (thresholds %0d, %0d), expected %b", p,
                       depletion[p], model.free_count(p), model.threshold_low[p], model.threshold_high[p],
                       model.depleted[p]));
      end
    end
    for (int c = 0; c < PORTALS; c++) begin
      if (model.portal_maybe(c) == 0 && status_portal_nonempty[c] !== (model.portal[c].size() > 0)) begin
        fail($sformatf("status_portal_nonempty[%0d] is %b with %0d descriptors", c,
                       status_portal_nonempty[c], model.portal[c].size()));
      end
    end
    if (status_error !== ((|model.error_status) | model.strap_error())) begin
      fail($sformatf("status_error is %b, ERROR_STATUS expected %05b", status_error,
                     {model.error_status[4], model.strap_error(), model.error_status[2:0]}));
    end
  endtask

  // Reads back every status register, compared with the model on arrival
  event check_registers_start;
  event check_registers_done;
  int   check_registers_direction;

  task automatic check_registers(int direction = 0);
    check_registers_direction = direction;
    -> check_registers_start;
    @(check_registers_done);
  endtask

  always @(check_registers_start) begin : check_registers_procedure
    int direction;
    direction = check_registers_direction;
    begin
      longint id;
      id = push_request(direction, CONFIG_READ, TILE_INFO, 0);
      for (int a = ERROR_STATUS; a <= ENQUEUED_COUNT; a++) begin
        id = push_request(direction, CONFIG_READ, 16'(a), 0);
      end
      for (int p = 0; p < POOLS; p++) begin
        id = push_request(direction, CONFIG_READ, POOL_FREE_COUNT + 16'(p), 0);
        id = push_request(1 - direction, CONFIG_READ, POOL_THRESHOLD + 16'(p), 0);
      end
      for (int c = 0; c < PORTALS; c++) begin
        id = push_request(direction, CONFIG_READ, PORTAL_COUNT + 16'(c), 0);
      end
      drain();
      check_quiet();
    end
    -> check_registers_done;
  end

  event read_flow_table_start;
  event read_flow_table_done;
  int   read_flow_table_first;
  int   read_flow_table_last;

  task automatic read_flow_table(int first, int last);
    read_flow_table_first = first;
    read_flow_table_last = last;
    -> read_flow_table_start;
    @(read_flow_table_done);
  endtask

  always @(read_flow_table_start) begin : read_flow_table_procedure
    int first;
    int last;
    first = read_flow_table_first;
    last = read_flow_table_last;
    begin
      longint id;
      for (int i = first; i <= last; i++) begin
        id = push_request(i % 2, CONFIG_READ, FLOW_ENTRY + 16'(i), 0);
      end
      drain();
    end
    -> read_flow_table_done;
  end

  // Empties every portal; maybes left behind when a portal reads empty are resolved
  event dequeue_all_start;
  event dequeue_all_done;
  int   dequeue_all_direction;

  task automatic dequeue_all(int direction = 0);
    dequeue_all_direction = direction;
    -> dequeue_all_start;
    @(dequeue_all_done);
  endtask

  always @(dequeue_all_start) begin : dequeue_all_procedure
    int direction;
    direction = dequeue_all_direction;
    begin
      for (int c = 0; c < PORTALS; c++) begin
        int count;
        count = 0;
        forever begin
          longint id;
          id = push_request((direction + count) % 2, DEQUEUE, c, 0);
          wait_done(id);
          count++;
          if (!request_done(id) || result_data[id] == 32'h1 || count > PORTAL_DEPTH + 8) begin
            break;
          end
        end
      end
      check_model(model.resolve_maybes(edge_count));
      drain();
    end
    -> dequeue_all_done;
  end

  // Sends the dequeues of one portal back to back and waits for all
  event dequeue_many_start;
  event dequeue_many_done;
  int   dequeue_many_core;
  int   dequeue_many_count;

  task automatic dequeue_many(int core, int count);
    dequeue_many_core = core;
    dequeue_many_count = count;
    -> dequeue_many_start;
    @(dequeue_many_done);
  endtask

  always @(dequeue_many_start) begin : dequeue_many_procedure
    int core;
    int count;
    core = dequeue_many_core;
    count = dequeue_many_count;
    begin
      longint id;
      for (int i = 0; i < count; i++) begin
        id = push_request(i % 2, DEQUEUE, core, 0);
      end
      drain();
    end
    -> dequeue_many_done;
  end

  // ================================================================ startup
  event startup_start;
  event startup_done;

  task automatic startup();
    -> startup_start;
    @(startup_done);
  endtask

  always @(startup_start) begin : startup_procedure
    begin
      logic [31:0] data;
      wait_credits();
      model.cached_handles = -1;
      config_read(0, TILE_INFO, data);
      config_read(1, TILE_INFO, data);
    end
    -> startup_done;
  end

  event        top_up_start;
  event        top_up_done;
  int          top_up_pool;
  int          top_up_target;
  logic [31:0] top_up_base;

  task automatic top_up(int pool, int target, logic [31:0] base);
    top_up_pool = pool;
    top_up_target = target;
    top_up_base = base;
    -> top_up_start;
    @(top_up_done);
  endtask

  always @(top_up_start) begin : top_up_procedure
    int pool;
    int target;
    logic [31:0] base;
    pool = top_up_pool;
    target = top_up_target;
    base = top_up_base;
    begin
      for (int i = model.free_count(pool); i < target; i++) begin
        release_handle(i % 2, pool, base + i);
      end
      drain();
    end
    -> top_up_done;
  end

  event        fill_pools_start;
  event        fill_pools_done;
  int          fill_pools_first;
  int          fill_pools_last;
  int          fill_pools_count;
  logic [31:0] fill_pools_base;

  task automatic fill_pools(int first, int last, int count, logic [31:0] base);
    fill_pools_first = first;
    fill_pools_last = last;
    fill_pools_count = count;
    fill_pools_base = base;
    -> fill_pools_start;
    @(fill_pools_done);
  endtask

  always @(fill_pools_start) begin : fill_pools_procedure
    int first;
    int last;
    int count;
    logic [31:0] base;
    first = fill_pools_first;
    last = fill_pools_last;
    count = fill_pools_count;
    base = fill_pools_base;
    begin
      for (int i = 0; i < count; i++) begin
        for (int p = first; p <= last; p++) begin
          release_handle((i + p) % 2, p, base + (p << 12) + i);
        end
      end
      drain();
    end
    -> fill_pools_done;
  end

  // ============================================================= workload
  // The burst rates are defined as follows. The acquire rate is the number of
  // burst acquires answered over the core cycles from the first burst
  // acquire response to the last, both included. The release rate is the
  // number of burst releases taken at the ring ports over the cycles from the
  // first burst release arrival to the last, both included. Every release is
  // confirmed afterwards by reading POOL_FREE_COUNT of every pool.
  task automatic burst(int cycles, bit mixed, output real acquire_rate, output real release_rate);
    int planned [POOLS];
    for (int p = 0; p < POOLS; p++) begin
      planned[p] = model.free_count(p);
    end
    burst_acquires = 0;
    burst_releases = 0;
    send_hold[0]   = 1'b1;
    send_hold[1]   = 1'b1;
    for (int i = 0; i < cycles; i++) begin
      bit kind [2];
      if (mixed) begin
        kind[0] = $urandom_range(1, 0);
        kind[1] = $urandom_range(1, 0);
      end else begin
        kind[0] = $urandom_range(1, 0);
        kind[1] = !kind[0];
      end
      for (int d = 0; d < 2; d++) begin
        int pool;
        if (kind[d] == 0) begin
          do begin
            pool = $urandom_range(POOLS - 1, 0);
          end while (planned[pool] < 3);
          planned[pool]--;
          void'(push_request(d, ACQUIRE, pool, 0, -1, 1'b1));
        end else begin
          do begin
            pool = $urandom_range(POOLS - 1, 0);
          end while (planned[pool] > POOL_CAPACITY - 3);
          planned[pool]++;
          void'(push_request(d, RELEASE, pool, 32'hB000_0000 + (i << 4) + d, -1, 1'b1));
        end
      end
    end
    send_hold[0] = 1'b0;
    send_hold[1] = 1'b0;
    drain();
    acquire_rate = burst_acquires == 0 ? 0.0 :
                   real'(burst_acquires) / real'(burst_acquire_last - burst_acquire_first + 1);
    release_rate = burst_releases == 0 ? 0.0 :
                   real'(burst_releases) / real'(burst_release_last - burst_release_first + 1);
    $display("burst: %0d acquires answered over %0d cycles, %0d releases taken over %0d cycles",
             burst_acquires, burst_acquire_last - burst_acquire_first + 1,
             burst_releases, burst_release_last - burst_release_first + 1);
  endtask

  task automatic test_workload();

    real    acquire_rate;
    real    release_rate;
    longint id;
    int     flows [8];
    startup();

    // Flows for the front end
    for (int c = 0; c < PORTALS; c++) begin
      flows[c] = 8'h10 + c * 9;
      write_flow(c % 2, flows[c], c, c);
    end

    // Every pool half full
    fill_pools(0, POOLS - 1, POOL_CAPACITY / 2, 32'hA000_0000);
    check_registers();

    // Uncontended acquire
    id = push_request(0, ACQUIRE, 7, 0);
    wait_done(id);
    drain();
    $display("FIGURE acquire_latency_cycles %0d", result_latency.exists(id) ? result_latency[id] : 999);

    // Burst of one acquire and one release a cycle
    burst(256, 1'b0, acquire_rate, release_rate);
    check_registers(1);
    $display("FIGURE burst_acquires_per_cycle %0.3f", acquire_rate);
    $display("FIGURE burst_releases_per_cycle %0.3f", release_rate);

    // Descriptors through the front end; portal 0 wraps past 64 entries
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 48; i++) begin
        send_descriptor(flows[(i % 3 == 0) ? 0 : $urandom_range(PORTALS - 1, 0)]);
      end
      drain();
      for (int c = 0; c < PORTALS; c++) begin
        dequeue_many(c, model.portal[c].size() - (c == 0 ? 0 : 2));
      end
    end
    dequeue_all();
    check_registers();
  endtask

  // ============================================================ request mix
  task automatic test_mix();
    real acquire_rate;
    real release_rate;
    startup();
    fill_pools(0, POOLS - 1, POOL_CAPACITY / 2, 32'hA000_0000);
    burst(512, 1'b1, acquire_rate, release_rate);
    check_registers();
    $display("FIGURE mix_acquires_per_cycle %0.3f", acquire_rate);
    $display("FIGURE mix_releases_per_cycle %0.3f", release_rate);
    $display("FIGURE mix_predicted_acquires_per_cycle %0.3f", MIX_PREDICTED_ACQUIRES);
    $display("FIGURE mix_predicted_releases_per_cycle %0.3f", MIX_PREDICTED_RELEASES);
  endtask

  // ======================================================= through traffic
  function automatic logic [143:0] through_flit(int c);
    logic [3:0] kind;
    int         src;
    if (c == 0) begin
      kind = 4'($urandom_range(7, 0));
    end else begin
      kind = 4'($urandom_range(15, 8));
    end
    src = random_src();
    return make_flit(kind, 4'(random_other_dst()), 4'(src), 4'($urandom), {$urandom, $urandom, $urandom, $urandom});
  endfunction

  // Requesters whose answers take the given output
  function automatic int src_towards(int o);
    int src;
    do begin
      src = random_src();
    end while (model.response_direction(src) != o);
    return src;
  endfunction

  // Saturates one direction with through flits of both classes while the
  // tile answers requests on the same output; returns the output shares.
  event saturate_start;
  event saturate_done;
  int   saturate_o;
  int   saturate_flits;
  int   saturate_requests;
  real  saturate_own_share;
  real  saturate_request_share;
  real  saturate_response_share;

  task automatic saturate(int o, int flits, int requests, output real own_share, output real request_share,
                          output real response_share);
    saturate_o = o;
    saturate_flits = flits;
    saturate_requests = requests;
    -> saturate_start;
    @(saturate_done);
    own_share = saturate_own_share;
    request_share = saturate_request_share;
    response_share = saturate_response_share;
  endtask

  always @(saturate_start) begin : saturate_procedure
    int o;
    int flits;
    int requests;
    real own_share;
    real request_share;
    real response_share;
    o = saturate_o;
    flits = saturate_flits;
    requests = saturate_requests;
    begin
      longint own_start;
      longint request_start;
      longint response_start;
      longint own_count;
      longint request_count;
      longint response_count;
      longint id;
      for (int i = 0; i < requests; i++) begin
        if (i % 3 == 0) begin
          id = push_request(1 - o, ACQUIRE, 31, 0, src_towards(o));
        end else begin
          id = push_request(1 - o, CONFIG_READ, POOL_THRESHOLD + 16'(i % 32), 0, src_towards(o));
        end
      end
      for (int i = 0; i < flits; i++) begin
        void'(push_flit(o, through_flit(0)));
        void'(push_flit(o, through_flit(1)));
      end

      // Count while every source still has traffic waiting
      wait_edges(40);
      own_start      = own_received[o];
      request_start  = through_received[o][0];
      response_start = through_received[o][1];
      while (send_queue[o][0].size() > 8 && send_queue[o][1].size() > 8 && outstanding.num() > 8) begin
        @(posedge core_clk);
      end
      own_count      = own_received[o] - own_start;
      request_count  = through_received[o][0] - request_start;
      response_count = through_received[o][1] - response_start;
      drain();
      own_share      = real'(own_count) / real'(own_count + request_count + response_count + 1);
      request_share  = real'(request_count) / real'(own_count + request_count + response_count + 1);
      response_share = real'(response_count) / real'(own_count + request_count + response_count + 1);
      $display("output %0d shares: own %0d, through requests %0d, through responses %0d",
               o, own_count, request_count, response_count);
    end
    saturate_own_share = own_share;
    saturate_request_share = request_share;
    saturate_response_share = response_share;
    -> saturate_done;
  end

  task automatic test_saturate();

    real own_share;
    real request_share;
    real response_share;
    startup();

    // Slow credit return leaves the output short of credits
    return_delay[0] = 6;
    saturate(0, 300, 240, own_share, request_share, response_share);
    if (own_share < 0.2) begin
      fail($sformatf("injection starved by through traffic: share %0.2f", own_share));
    end
    if (request_share < 0.2 || response_share < 0.2) begin
      fail($sformatf("through traffic starved by injection: shares %0.2f, %0.2f", request_share, response_share));
    end
    return_delay[0] = 0;
    check_quiet();

    // The other direction with fast credits
    saturate(1, 200, 150, own_share, request_share, response_share);
    check_registers();

    // One source short of credits against the others
    arbitration_case(0);
    arbitration_case(1);
    for (int o = 0; o < 2; o++) begin
      credit_gap_case(o);
      request_wait_case(o);
      turn_credit_case(o);
    end
    check_registers();
  endtask


  // ===================================================== output arbitration
  function automatic void push_through(int direction, int c, int count);
    for (int i = 0; i < count; i++) begin
      void'(push_flit(direction, through_flit(c)));
    end
  endfunction

  function automatic void clear_ring_log();
    for (int o = 0; o < 2; o++) begin
      own_log[o].delete();
      send_log[o].delete();
      for (int c = 0; c < 2; c++) begin
        through_log[o][c].delete();
        through_log_latency[o][c].delete();
        pulse_log[o][c].delete();
      end
    end
  endfunction

  function automatic void check_through_latency(int o, int c, int index, longint expected, string situation);
    if (through_log[o][c].size() <= index) begin
      fail($sformatf("output %0d class %0d through flit %0d never left (%s)", o, c, index, situation));
    end else if (through_log_latency[o][c][index] != expected) begin
      fail($sformatf("output %0d class %0d through flit %0d took %0d edges, expected %0d (%s)", o, c, index,
                     through_log_latency[o][c][index], expected, situation));
    end
  endfunction

  // Each case takes output o short of the credits of one source by holding
  // the returns of the downstream neighbour. A response source is given one
  // credit by sending four through responses on its five.
  localparam int CAPPED_FLITS = 8;

  // Held cycles before the forced pass that follows k earlier passes
  function automatic longint hold_window(int k);
    longint window;
    window = HOLD_FIRST;
    for (int i = 0; i < k && window < HOLD_LAST; i++) begin
      window *= 2;
    end
    return window;
  endfunction

  event arbitration_case_start;
  event arbitration_case_done;
  int   arbitration_case_output;

  task automatic arbitration_case(int o);
    arbitration_case_output = o;
    -> arbitration_case_start;
    @(arbitration_case_done);
  endtask

  always @(arbitration_case_start) begin : arbitration_case_procedure
    int     o;
    longint id;
    longint latency;
    int     first;
    o = arbitration_case_output;
    ring_log_on = 1'b1;

    // Through requests without a credit
    clear_ring_log();
    return_hold[o][0] = 1'b1;
    push_through(o, 0, RING_SLOTS + 3);
    wait_edges(40);
    push_through(o, 1, 1);
    id = push_request(1 - o, CONFIG_READ, TILE_INFO, 0, src_towards(o));
    wait_edges(60);
    check_through_latency(o, 1, 0, THROUGH_EDGES, "through requests short of credits");
    if (!request_done(id)) begin
      fail($sformatf("output %0d own response held while through requests were short of credits", o));
    end
    return_hold[o][0] = 1'b0;
    drain(16);

    // Through responses without a credit
    clear_ring_log();
    return_hold[o][1] = 1'b1;
    push_through(o, 1, RING_SLOTS + 3);
    wait_edges(40);
    push_through(o, 0, 1);
    wait_edges(20);
    check_through_latency(o, 0, 0, THROUGH_EDGES, "through responses short of credits");
    return_hold[o][1] = 1'b0;
    drain(16);

    // Own response one credit short: through requests pass at once and a
    // through response after the hold limit
    clear_ring_log();
    return_hold[o][1] = 1'b1;
    push_through(o, 1, RING_SLOTS - 1);
    id = push_request(1 - o, CONFIG_READ, TILE_INFO, 0, src_towards(o));
    wait_edges(60);
    push_through(o, 0, 1);
    wait_edges(20);
    push_through(o, 1, 1);
    wait_edges(40);
    check_through_latency(o, 0, 0, THROUGH_EDGES, "own response short of credits");
    check_through_latency(o, 1, RING_SLOTS - 1, THROUGH_EDGES + HOLD_FIRST, "own response short of credits");

    // The own response keeps the turn and leaves on its second credit,
    // ahead of the through responses behind it
    push_through(o, 1, 2);
    wait_edges(40);
    first = pulse_log[o][1].size();
    return_hold[o][1] = 1'b0;
    wait_edges(40);
    if (own_log[o].size() != 1 || pulse_log[o][1].size() < first + 2) begin
      fail($sformatf("output %0d own response did not leave on two returned credits", o));
    end else begin
      if (own_log[o][0] != pulse_log[o][1][first + 1] + CREDIT_LOOP_EDGES) begin
        fail($sformatf("output %0d own response left at edge %0d, second credit driven at edge %0d", o,
                       own_log[o][0], pulse_log[o][1][first + 1]));
      end
      if (through_log[o][1].size() > RING_SLOTS && through_log[o][1][RING_SLOTS] < own_log[o][0]) begin
        fail($sformatf("output %0d through response passed an own response that had its credits", o));
      end
    end
    drain(16);

    // The neighbour never lets the tile hold two response credits. The own
    // response waits for good, and each through response behind it leaves
    // after a hold twice as long as the one before, plus the credit loop.
    clear_ring_log();
    return_hold[o][1] = 1'b1;
    push_through(o, 1, RING_SLOTS - 1);
    id = push_request(1 - o, CONFIG_READ, TILE_INFO, 0, src_towards(o));
    wait_edges(60);
    return_cap[o][1]  = 1'b1;
    return_hold[o][1] = 1'b0;
    push_through(o, 1, CAPPED_FLITS);
    for (int k = 0; k < CAPPED_FLITS; k++) begin
      wait_edges(CREDIT_LOOP_EDGES + hold_window(k));
    end
    wait_edges(40);
    if (through_log[o][1].size() != RING_SLOTS - 1 + CAPPED_FLITS) begin
      fail($sformatf("output %0d: %0d of %0d through responses left behind an own response short of credits",
                     o, through_log[o][1].size() - (RING_SLOTS - 1), CAPPED_FLITS));
    end else begin
      check_through_latency(o, 1, RING_SLOTS - 1, THROUGH_EDGES + HOLD_FIRST, "one response credit at a time");
      for (int i = RING_SLOTS; i < through_log[o][1].size(); i++) begin
        longint expected;
        expected = CREDIT_LOOP_EDGES + hold_window(i - (RING_SLOTS - 1));
        if (through_log[o][1][i] - through_log[o][1][i - 1] != expected) begin
          fail($sformatf("output %0d through responses %0d and %0d %0d edges apart with one response credit at a time, expected %0d",
                         o, i - 1, i, through_log[o][1][i] - through_log[o][1][i - 1], expected));
        end
      end
    end
    return_cap[o][1] = 1'b0;
    drain(16);

    // The own response becomes ready in the cycle in which a through request
    // has just passed the turn to the through responses. The through
    // response offered then is the picked source and is not held.
    id = push_request(1 - o, CONFIG_READ, TILE_INFO, 0, src_towards(o));
    wait_done(id);
    latency = result_latency.exists(id) ? result_latency[id] : 3;
    drain(16);
    return_hold[o][1] = 1'b1;
    push_through(o, 1, RING_SLOTS - 1);
    wait_edges(30);
    clear_ring_log();
    send_hold[0]  = 1'b1;
    send_hold[1]  = 1'b1;
    last_class[o] = 1;
    id = push_request(1 - o, CONFIG_READ, TILE_INFO, 0, src_towards(o));
    push_through(o, 0, 1);
    push_through(o, 1, 1);
    @(negedge core_clk);
    send_hold[1 - o] = 1'b0;
    repeat (latency - 3) @(negedge core_clk);
    send_hold[o] = 1'b0;
    wait_edges(40);
    check_through_latency(o, 1, 0, THROUGH_EDGES, "turn at the through responses as the own response arrives");
    return_hold[o][1] = 1'b0;
    drain(16);
    check_quiet();
    ring_log_on = 1'b0;
    -> arbitration_case_done;
  end

  // The downstream neighbour holds five of the tile's responses, then
  // returns one response credit every CREDIT_GAP edges. The first hold of
  // HOLD_FIRST cycles is shorter than the gap and lets one through response
  // pass. The second is longer, so the next credit finds the one before it
  // unused and the own response leaves on the third credit, two gaps after
  // the first. The bound allows a third gap in case the first hold starts a
  // credit late.
  localparam int CREDIT_GAP    = 9;
  localparam int GAP_FLITS     = 8;
  localparam int GAP_OWN_BOUND = 3 * CREDIT_GAP + CREDIT_LOOP_EDGES;

  // log2(9 / 8) + 1 rounded down (bpm_tile specification, section 2.5)
  localparam int GAP_PASSES    = 1;

  event credit_gap_case_start;
  event credit_gap_case_done;
  int   credit_gap_case_output;

  task automatic credit_gap_case(int o);
    credit_gap_case_output = o;
    -> credit_gap_case_start;
    @(credit_gap_case_done);
  endtask

  always @(credit_gap_case_start) begin : credit_gap_case_procedure
    int     o;
    longint id;
    int     first;
    int     passed;
    o = credit_gap_case_output;
    ring_log_on = 1'b1;

    // Neighbour holds five responses
    clear_ring_log();
    return_hold[o][1] = 1'b1;
    push_through(o, 1, RING_SLOTS);
    wait_edges(30);

    // Own response picked, through responses waiting behind it
    id = push_request(1 - o, CONFIG_READ, TILE_INFO, 0, src_towards(o));
    wait_edges(30);
    push_through(o, 1, GAP_FLITS);
    wait_edges(20);
    if (through_log[o][1].size() != RING_SLOTS || request_done(id)) begin
      fail($sformatf("output %0d: %0d through responses and %0d own responses left on five response credits",
                     o, through_log[o][1].size(), own_log[o].size()));
    end

    // Returns resume one every CREDIT_GAP edges
    first = pulse_log[o][1].size();
    return_gap[o][1]  = CREDIT_GAP;
    return_hold[o][1] = 1'b0;
    wait_edges(GAP_OWN_BOUND + (GAP_FLITS + 2) * CREDIT_GAP);
    if (pulse_log[o][1].size() <= first) begin
      fail($sformatf("output %0d: no response credit returned", o));
    end else if (own_log[o].size() == 0) begin
      fail($sformatf("output %0d own response still waiting %0d edges after response credits resumed %0d edges apart",
                     o, edge_count - pulse_log[o][1][first], CREDIT_GAP));
    end else begin
      if (own_log[o][0] - pulse_log[o][1][first] > GAP_OWN_BOUND) begin
        fail($sformatf("output %0d own response left %0d edges after response credits resumed %0d edges apart, bound %0d",
                       o, own_log[o][0] - pulse_log[o][1][first], CREDIT_GAP, GAP_OWN_BOUND));
      end
      passed = 0;
      for (int i = RING_SLOTS; i < through_log[o][1].size(); i++) begin
        passed += through_log[o][1][i] < own_log[o][0];
      end
      if (passed > GAP_PASSES) begin
        fail($sformatf("output %0d: %0d through responses passed a waiting own response with credits %0d edges apart, at most %0d",
                       o, passed, CREDIT_GAP, GAP_PASSES));
      end
    end
    if (through_log[o][1].size() != RING_SLOTS + GAP_FLITS) begin
      fail($sformatf("output %0d: %0d of %0d through responses left with response credits %0d edges apart",
                     o, through_log[o][1].size() - RING_SLOTS, GAP_FLITS, CREDIT_GAP));
    end
    return_gap[o][1] = 0;
    drain(16);
    check_quiet();
    ring_log_on = 1'b0;
    -> credit_gap_case_done;
  end

  // A through request without a request credit keeps the turn while a
  // through response arrives every cycle. The pass turn moves past each
  // through response to the own response, so at most one through response
  // goes between the own response being offered and its grant.
  localparam int PASS_FLITS = 40;

  event request_wait_case_start;
  event request_wait_case_done;
  int   request_wait_case_output;

  task automatic request_wait_case(int o);
    request_wait_case_output = o;
    -> request_wait_case_start;
    @(request_wait_case_done);
  endtask

  always @(request_wait_case_start) begin : request_wait_case_procedure
    int     o;
    longint id;
    longint latency;
    o = request_wait_case_output;
    ring_log_on = 1'b1;

    // Neighbour takes five through requests and returns no credit
    clear_ring_log();
    return_hold[o][0] = 1'b1;
    push_through(o, 0, RING_SLOTS + 1);
    wait_edges(30);
    if (through_log[o][0].size() != RING_SLOTS) begin
      fail($sformatf("output %0d: %0d through requests left on five request credits", o, through_log[o][0].size()));
    end

    // Own response with the through request waiting alone
    id = push_request(1 - o, CONFIG_READ, TILE_INFO, 0, src_towards(o));
    wait_done(id);
    latency = result_latency.exists(id) ? result_latency[id] : 0;
    wait_edges(10);

    // The same with a through response arriving every cycle
    push_through(o, 1, PASS_FLITS);
    wait_edges(8);
    id = push_request(1 - o, CONFIG_READ, TILE_INFO, 0, src_towards(o));
    wait_edges(2 * PASS_FLITS);
    if (!request_done(id)) begin
      fail($sformatf("output %0d own response still waiting %0d edges after its read, behind a through request without credit",
                     o, 2 * PASS_FLITS));
    end else if (result_latency[id] > latency + 1) begin
      fail($sformatf("output %0d own response took %0d edges behind a through request without credit and a through response each cycle, %0d without the through responses",
                     o, result_latency[id], latency));
    end
    if (through_log[o][1].size() != PASS_FLITS) begin
      fail($sformatf("output %0d: %0d of %0d through responses left behind a through request without credit",
                     o, through_log[o][1].size(), PASS_FLITS));
    end
    return_hold[o][0] = 1'b0;
    drain(16);
    check_quiet();
    ring_log_on = 1'b0;
    -> request_wait_case_done;
  end

  // A through request waiting for its credit keeps the turn, and the last
  // grant, a through request, left the pass turn at the through responses.
  // The request must leave on its credit at once, also when a through
  // response with its credit reaches the head in the same cycle. The
  // response is sent at several offsets from the credit, because only one
  // of them brings the two together.
  localparam int TURN_OFFSET_FIRST = -2;
  localparam int TURN_OFFSET_LAST  = 2;

  event turn_credit_case_start;
  event turn_credit_case_done;
  int   turn_credit_case_output;

  task automatic turn_credit_case(int o);
    turn_credit_case_output = o;
    -> turn_credit_case_start;
    @(turn_credit_case_done);
  endtask

  always @(turn_credit_case_start) begin : turn_credit_case_procedure
    int o;
    o = turn_credit_case_output;
    ring_log_on = 1'b1;
    for (int offset = TURN_OFFSET_FIRST; offset <= TURN_OFFSET_LAST; offset++) begin

      // Five through requests leave, the sixth waits
      clear_ring_log();
      return_hold[o][0] = 1'b1;
      push_through(o, 0, RING_SLOTS + 1);
      wait_edges(30);
      if (through_log[o][0].size() != RING_SLOTS) begin
        fail($sformatf("output %0d: %0d through requests left on five request credits", o, through_log[o][0].size()));
      end

      // Through response sent offset edges after the request credit
      @(negedge core_clk);
      if (offset < 0) begin
        push_through(o, 1, 1);
        repeat (-offset) @(negedge core_clk);
        return_hold[o][0] = 1'b0;
      end else begin
        return_hold[o][0] = 1'b0;
        repeat (offset) @(negedge core_clk);
        push_through(o, 1, 1);
      end
      wait_edges(20);

      // Waiting request leaves on its credit
      if (pulse_log[o][0].size() == 0 || through_log[o][0].size() <= RING_SLOTS) begin
        fail($sformatf("output %0d through request waiting for its credit never left", o));
      end else if (through_log[o][0][RING_SLOTS] != pulse_log[o][0][0] + CREDIT_LOOP_EDGES) begin
        fail($sformatf("output %0d through request holding the turn left at edge %0d, its credit driven at edge %0d, a through response sent %0d edges after the credit",
                       o, through_log[o][0][RING_SLOTS], pulse_log[o][0][0], offset));
      end
      drain(16);
    end
    check_quiet();
    ring_log_on = 1'b0;
    -> turn_credit_case_done;
  end

  // ======================================================= reset and credits
  // A request waits in the bench during reset and leaves on the first credit
  event reset_with_waiting_flit_start;
  event reset_with_waiting_flit_done;
  int   reset_with_waiting_flit_direction;
  int   reset_with_waiting_flit_delay;
  bit   reset_with_waiting_flit_through_first;

  task automatic reset_with_waiting_flit(int direction, int delay, bit through_first);
    reset_with_waiting_flit_direction = direction;
    reset_with_waiting_flit_delay = delay;
    reset_with_waiting_flit_through_first = through_first;
    -> reset_with_waiting_flit_start;
    @(reset_with_waiting_flit_done);
  endtask

  always @(reset_with_waiting_flit_start) begin : reset_with_waiting_flit_procedure
    int direction;
    int delay;
    bit through_first;
    direction = reset_with_waiting_flit_direction;
    delay = reset_with_waiting_flit_delay;
    through_first = reset_with_waiting_flit_through_first;
    begin
      longint id;
      logic [31:0] data;
      grant_delay = delay;
      @(negedge core_clk);
      core_reset_assert();
      wait_edges(4);
      if (through_first) begin
        void'(push_flit(direction, through_flit(1)));
      end
      id = push_request(direction, CONFIG_READ, TILE_INFO, 0);
      void'(push_request(1 - direction, ACQUIRE, 0, 0));
      wait_edges(12);
      core_reset_release();
      wait_done(id);
      drain();
      for (int c = 0; c < 2; c++) begin
        if (first_credit_edge[direction][c] < 0) begin
          fail($sformatf("no credit on input %0d class %0d after reset", direction, c));
        end
      end
      begin
        longint first_credit;
        first_credit = first_credit_edge[direction][0];
        if (through_first && first_credit_edge[direction][1] < first_credit) begin
          first_credit = first_credit_edge[direction][1];
        end
        if (first_send_edge[direction] != first_credit) begin
          fail($sformatf("first flit on input %0d left at edge %0d, first credit came at edge %0d",
                         direction, first_send_edge[direction], first_credit));
        end
      end
      check_quiet();
      grant_delay = 3;
    end
    -> reset_with_waiting_flit_done;
  end


  // The sending neighbour leaves reset up to the documented skew after the
  // tile. It must count all five credits of each class, and the tile must
  // take five flits of a class back to back on them.
  event credit_skew_case_start;
  event credit_skew_case_done;
  int   credit_skew_case_delay;

  task automatic credit_skew_case(int delay);
    credit_skew_case_delay = delay;
    -> credit_skew_case_start;
    @(credit_skew_case_done);
  endtask

  always @(credit_skew_case_start) begin : credit_skew_case_procedure
    int delay;
    delay = credit_skew_case_delay;
    neighbour_delay = delay;
    core_reset(12);
    wait_credits();
    for (int d = 0; d < 2; d++) begin
      for (int c = 0; c < 2; c++) begin
        if (lost_credits[d][c] != 0) begin
          fail($sformatf("input %0d class %0d: %0d credits reached the neighbour while it was %0d cycles late in reset",
                         d, c, lost_credits[d][c], delay));
        end
      end
    end
    neighbour_delay = 0;
    ring_log_on     = 1'b1;
    for (int c = 0; c < 2; c++) begin
      clear_ring_log();
      send_hold[0] = 1'b1;
      send_hold[1] = 1'b1;
      push_through(0, c, RING_SLOTS);
      push_through(1, c, RING_SLOTS);
      @(negedge core_clk);
      send_hold[0] = 1'b0;
      send_hold[1] = 1'b0;
      drain(16);
      for (int d = 0; d < 2; d++) begin
        if (send_log[d].size() != RING_SLOTS || send_log[d][RING_SLOTS - 1] - send_log[d][0] != RING_SLOTS - 1) begin
          fail($sformatf("input %0d class %0d: five flits on the first credits were not sent back to back", d, c));
        end
      end
    end
    ring_log_on = 1'b0;
    check_quiet();
    -> credit_skew_case_done;
  end

  localparam int CREDIT_SKEWS [5] = '{0, 2, 7, 12, CREDIT_SKEW_LIMIT};

  task automatic test_reset_credit();

    logic [31:0] data;
    startup();
    reset_with_waiting_flit(0, 3, 1'b0);
    reset_with_waiting_flit(1, 1, 1'b0);
    reset_with_waiting_flit(0, 12, 1'b1);
    reset_with_waiting_flit(1, 4, 1'b1);

    // Neighbours leaving reset later than the tile
    foreach (CREDIT_SKEWS[i]) begin
      credit_skew_case(CREDIT_SKEWS[i]);
    end
    startup();

    // With returns withheld the tile injects exactly until one credit is left
    for (int o = 0; o < 2; o++) begin
      longint start;
      return_hold[o] = '{1'b1, 1'b1};
      start          = own_received[o];
      for (int i = 0; i < 8; i++) begin
        void'(push_request(1 - o, CONFIG_READ, TILE_INFO, 0, src_towards(o)));
      end
      wait_edges(120);
      if (own_received[o] - start != RING_SLOTS - 1) begin
        fail($sformatf("output %0d injected %0d responses on %0d credits, expected %0d", o,
                       own_received[o] - start, RING_SLOTS, RING_SLOTS - 1));
      end
      return_hold[o] = '{1'b0, 1'b0};
      drain();
    end
    check_registers();
  endtask

  // ========================================================= resets in traffic
  // Ring requests keep running on pool 3 while the ingress side resets
  task automatic ring_background(int count);
    for (int i = 0; i < count; i++) begin
      if (i % 2 == 0) begin
        void'(push_request(i % 4 == 0 ? 0 : 1, CONFIG_READ, POOL_THRESHOLD + 16'(i % 32), 0));
      end else begin
        void'(push_request(1, RELEASE, 3, 32'hC300_0000 + i));
        void'(push_request(0, ACQUIRE, 3, 0));
      end
    end
  endtask

  task automatic wait_beats(longint target);

    int timeout;
    timeout = DRAIN_TIMEOUT;
    while (beats_since_reset < target && timeout > 0) begin
      @(posedge ingress_clk);
      timeout--;
    end
    if (timeout == 0 || beats_since_reset != target) begin
      fail($sformatf("FIFO write pointer reached %0d, wanted %0d", beats_since_reset, target));
    end
  endtask

  event   ingress_reset_at_start;
  event   ingress_reset_at_done;
  longint ingress_reset_at_target;
  int     ingress_reset_at_first_flow;

  task automatic ingress_reset_at(longint target, int first_flow);
    ingress_reset_at_target = target;
    ingress_reset_at_first_flow = first_flow;
    -> ingress_reset_at_start;
    @(ingress_reset_at_done);
  endtask

  always @(ingress_reset_at_start) begin : ingress_reset_at_procedure
    longint target;
    int first_flow;
    target = ingress_reset_at_target;
    first_flow = ingress_reset_at_first_flow;
    begin
      wait_beats(target);
      #(0.4);
      ingress_reset(8, first_flow);
      repeat (TREADY_LIMIT + 4) @(posedge ingress_clk);
      if (ingress_queue.size() != 0) begin
        fail("first beat after the ingress reset was not taken");
      end
    end
    -> ingress_reset_at_done;
  end

  task automatic test_ingress_reset();

    startup();

    // Flows: portal 0 and 1 fill, then stall on a second pool
    write_flow(0, 8'h20, 0, 0);
    write_flow(0, 8'h21, 5, 0);
    write_flow(1, 8'h30, 1, 1);
    write_flow(1, 8'h31, 4, 1);
    write_flow(0, 8'h25, 2, 5);
    config_write(1, POOL_THRESHOLD + 3, 32'h0000_0A04);
    fill_pools(0, 2, POOL_CAPACITY, 32'h1000_0000);
    fill_pools(4, 5, POOL_CAPACITY, 32'h1400_0000);
    fill_pools(3, 3, 20, 32'h1300_0000);
    check_registers();

    // Write pointer 100 with the FIFO part full
    for (int i = 0; i < 64; i++) begin
      send_descriptor(8'h20);
    end
    for (int i = 0; i < 60; i++) begin
      send_descriptor(8'h21);
    end
    ring_background(40);
    ingress_reset_at(100, 8'h25);

    // Write pointer 37, all of it unread
    for (int i = 0; i < 60; i++) begin
      send_descriptor(8'h21);
    end
    ring_background(20);
    ingress_reset_at(37, 8'h25);

    // Write pointer from 63 to 64 as the FIFO fills
    for (int i = 0; i < 80; i++) begin
      send_descriptor(8'h21);
    end
    ingress_reset_at(64, 8'h25);

    // Write pointer from 127 to 0, after portal 0 empties
    dequeue_many(0, PORTAL_DEPTH + 4);
    dequeue_all();
    check_registers();
    for (int i = 0; i < 64; i++) begin
      send_descriptor(8'h30);
    end
    for (int i = 0; i < 80; i++) begin
      send_descriptor(8'h31);
    end
    ring_background(30);
    ingress_reset_at(128, 8'h25);

    // Descriptors held behind full portal 1 drain once it empties
    dequeue_many(1, PORTAL_DEPTH);

    // Nothing but the FIFO changed
    dequeue_all();
    check_registers();
    read_flow_table(8'h20, 8'h31);
  endtask

  event   core_reset_at_start;
  event   core_reset_at_done;
  longint core_reset_at_target;

  task automatic core_reset_at(longint target);
    core_reset_at_target = target;
    -> core_reset_at_start;
    @(core_reset_at_done);
  endtask

  always @(core_reset_at_start) begin : core_reset_at_procedure
    longint target;
    target = core_reset_at_target;
    begin
      longint id;
      wait_beats(target);
      #(0.4);
      ingress_queue.delete();
      ingress_beat_built = 1'b0;
      @(negedge core_clk);
      core_reset_assert();
      id = push_request(0, CONFIG_WRITE, FLOW_ENTRY + 16'h40, 32'h8000_0102);
      repeat (4) @(posedge ingress_clk);
      ingress_queue.push_back(8'h99);
      wait_edges(10);
      core_reset_release();
      wait_done(id);
      drain();
      check_registers(1);
      read_flow_table(8'h3F, 8'h44);
      dequeue_all();
    end
    -> core_reset_at_done;
  end

  // core_rst_n falls alone, halfway between two ingress_clk edges, while a
  // beat is offered and ingress_tready is high. The beat taken at the first
  // ingress edge of the reset is discarded, so it stays queued here and is
  // offered again after the reset.
  event core_reset_between_edges_start;
  event core_reset_between_edges_done;

  task automatic core_reset_between_edges();
    -> core_reset_between_edges_start;
    @(core_reset_between_edges_done);
  endtask

  always @(core_reset_between_edges_start) begin : core_reset_between_edges_procedure
    begin
      realtime since_rise;
      for (int i = 0; i < 40; i++) begin
        send_descriptor(8'h99);
      end
      wait_beats(beats_since_reset + 8);

      // A core edge away from both ingress edges
      do begin
        @(negedge core_clk);
        since_rise = $realtime - ingress_rise_time;
      end while (since_rise < INGRESS_PERIOD_NS / 4.0 || since_rise > INGRESS_PERIOD_NS * 3.0 / 4.0);
      if (ingress_tready !== 1'b1 || ingress_tvalid !== 1'b1) begin
        fail($sformatf("before the core reset ingress_tready is %b and ingress_tvalid %b, expected both high",
                       ingress_tready, ingress_tvalid));
      end
      core_reset_assert(-1, -1, 1'b1);
      #(0.05);
      if (ingress_tready !== 1'b1) begin
        fail($sformatf("ingress_tready fell with core_rst_n, %0.3f ns after the last ingress_clk rising edge",
                       $realtime - ingress_rise_time));
      end

      @(posedge ingress_clk);
      #(0.1);
      if (ingress_tready !== 1'b0) begin
        fail("ingress_tready still high after the first ingress_clk edge of a core reset");
      end
      wait_edges(10);
      core_reset_release();
      drain();
      check_registers(1);
    end
    -> core_reset_between_edges_done;
  end

  task automatic test_core_reset();

    longint targets [4];
    targets = '{37, 100, 64, 128};
    startup();
    foreach (targets[t]) begin
      for (int c = 0; c < 4; c++) begin
        write_flow(c % 2, 8'h40 + c, c, c * 2);
      end
      config_write(1, POOL_THRESHOLD + 7, 32'h0000_3020);
      fill_pools(0, 3, 40, 32'h2000_0000 + (t << 20));
      beats_since_reset = 0;
      for (int i = 0; i < targets[t] + 20; i++) begin
        send_descriptor(8'h40 + i % 4);
      end
      ring_background(60);
      core_reset_at(targets[t]);
    end
    core_reset_between_edges();
  endtask

  // ======================================================= misaddressed flits
  task automatic send_bad(int direction, logic [3:0] kind, int dst, int src);
    void'(push_flit(direction, make_flit(kind, 4'(dst), 4'(src), 4'($urandom), junk())));
  endtask

  event bad_strap_case_start;
  event bad_strap_case_done;
  int   bad_strap_case_stops;
  int   bad_strap_case_stop_id;

  task automatic bad_strap_case(int stops, int stop_id);
    bad_strap_case_stops = stops;
    bad_strap_case_stop_id = stop_id;
    -> bad_strap_case_start;
    @(bad_strap_case_done);
  endtask

  always @(bad_strap_case_start) begin : bad_strap_case_procedure
    int stops;
    int stop_id;
    stops = bad_strap_case_stops;
    stop_id = bad_strap_case_stop_id;
    begin
      core_reset(12, stops, stop_id);
      wait_credits();

      // Before any drop, status_error shows the strap error alone
      check_quiet();
      for (int d = 0; d < 2; d++) begin
        for (int kind = 0; kind < 16; kind++) begin
          send_bad(d, 4'(kind), stop_id, (stop_id + 1) % 16);
          send_bad(d, 4'(kind), (stop_id + 2) % 16, (stop_id + 1) % 16);
          send_bad(d, 4'(kind), 15, 0);
          if (stops >= 2 && stop_id != 1) begin
            send_bad(d, 4'(kind), 1, 0);
          end
        end
      end
      drain();
      check_quiet();
      if (status_error !== 1'b1) begin
        fail($sformatf("status_error low with straps %0d stops, stop %0d", stops, stop_id));
      end
    end
    -> bad_strap_case_done;
  end

  task automatic test_misaddressed();

    logic [31:0] data;
    startup();

    // Flits for stops that do not exist
    for (int d = 0; d < 2; d++) begin
      send_bad(d, ACQUIRE, model.ring_stops, random_src());
      send_bad(d, CONFIG_READ, 15, random_src());
      send_bad(d, ACQUIRE_RSP, model.ring_stops + 1, random_src());
      send_bad(d, 4'hE, 15, 15);
    end

    // Responses and unknown types addressed to the tile
    for (int kind = 5; kind < 16; kind++) begin
      send_bad(kind % 2, 4'(kind), model.stop_id, random_src());
    end
    send_bad(0, 4'h6, model.stop_id, 15);

    // Requests from stops that cannot send them
    for (int kind = 0; kind < 5; kind++) begin
      send_bad(kind % 2, 4'(kind), model.stop_id, 15);
      send_bad(1 - kind % 2, 4'(kind), model.stop_id, model.stop_id);
      send_bad(kind % 2, 4'(kind), model.stop_id, model.ring_stops);
    end

    // Unknown types for other stops go through
    for (int kind = 5; kind < 16; kind++) begin
      if (kind < 8 || kind > 11) begin
        send_bad(kind % 2, 4'(kind), random_other_dst(), random_src());
      end
    end
    drain();
    check_registers();

    // Error bits clear one at a time
    config_write(0, ERROR_STATUS, 32'h0000_0008);
    config_write(1, ERROR_STATUS, 32'h0000_0001);
    check_registers();
    config_write(0, ERROR_STATUS, 32'hFFFF_FFE2);
    check_registers();
    config_write(1, ERROR_STATUS, 32'h0000_0004);
    check_registers();

    // A release to a full pool
    fill_pools(9, 9, POOL_CAPACITY, 32'h9000_0000);
    release_handle(0, 9, 32'hDEAD_0009);
    drain();
    check_registers();
    config_write(1, ERROR_STATUS, 32'h0000_0010);
    for (int a = BAD_DST_COUNT; a <= ENQUEUED_COUNT; a++) begin
      config_write(a % 2, 16'(a), $urandom);
    end
    check_registers();

    // Straps in error: the tile keeps forwarding and never answers
    bad_strap_case(4, 6);
    bad_strap_case(1, 0);
    bad_strap_case(0, 0);
    bad_strap_case(0, 5);
    core_reset(12, 15, 14);
    startup();
    check_registers();
    core_reset(12, 2, 0);
    startup();
    check_registers();
  endtask

  // ================================================================ memories
  event        pool_round_trip_start;
  event        pool_round_trip_done;
  int          pool_round_trip_pool;
  logic [31:0] pool_round_trip_base;

  task automatic pool_round_trip(int pool, logic [31:0] base);
    pool_round_trip_pool = pool;
    pool_round_trip_base = base;
    -> pool_round_trip_start;
    @(pool_round_trip_done);
  endtask

  always @(pool_round_trip_start) begin : pool_round_trip_procedure
    int pool;
    logic [31:0] base;
    pool = pool_round_trip_pool;
    base = pool_round_trip_base;
    begin
      longint id;
      int     src;
      for (int i = 0; i < POOL_CAPACITY; i++) begin
        release_handle(0, pool, base ^ (i * 32'h0101_0101));
      end
      drain();
      check_registers();
      src = random_src();
      for (int i = 0; i < POOL_CAPACITY; i++) begin
        id = push_request(1, ACQUIRE, pool, 0, src);
      end
      drain();
      check_quiet();
    end
    -> pool_round_trip_done;
  end

  task automatic test_memories();

    logic [31:0] data;
    startup();

    // A flow never written right after reset
    send_descriptor(8'h77);
    drain();
    check_registers();

    // Pool SRAM words rewritten with other values, one pool in each bank
    for (int bank = 0; bank < 4; bank++) begin
      pool_round_trip(bank * 8 + 1, 32'hA5A5_0F0F);
      pool_round_trip(bank * 8 + 1, 32'h5A5A_F0F0);
    end

    // Portal SRAM words reused after 64 descriptors, in both SRAMs
    write_flow(0, 8'h02, 2, 2);
    write_flow(1, 8'h06, 6, 6);
    for (int round = 0; round < 2; round++) begin
      fill_pools(2, 2, POOL_CAPACITY, 32'h0200_0000 + (round << 16));
      fill_pools(6, 6, POOL_CAPACITY, 32'h0600_0000 + (round << 16));
      for (int i = 0; i < (round == 0 ? PORTAL_DEPTH : 40); i++) begin
        send_descriptor(8'h02);
        send_descriptor(8'h06);
      end
      drain();
      check_registers();
      dequeue_many(2, PORTAL_DEPTH);
      dequeue_many(6, PORTAL_DEPTH);
      check_registers();
    end

    // Flow table entry rewritten
    fill_pools(10, 11, 8, 32'h0B00_0000);
    write_flow(0, 8'h42, 10, 3);
    config_read(1, FLOW_ENTRY + 16'h42, data);
    send_descriptor(8'h42);
    drain();
    write_flow(1, 8'h42, 11, 4);
    config_read(0, FLOW_ENTRY + 16'h42, data);
    send_descriptor(8'h42);
    drain();
    write_flow(0, 8'h42, 12, 5, 1'b0);
    config_read(0, FLOW_ENTRY + 16'h42, data);
    send_descriptor(8'h42);
    drain();
    dequeue_all();
    check_registers();

    // Every flow table word, then lookups that differ in address bit 7
    flow_table_walk();
    dequeue_all();
    check_registers();
  endtask

  // Each word holds its own index as pool (bits 4:0) and core (bits 7:5), so
  // every word differs from the words whose addresses differ in one bit. All
  // are written before any is read back, so an address bit that does not
  // reach the SRAM leaves one word of each aliased pair overwritten.
  localparam int WALK_POOLS = 4;

  event flow_table_walk_start;
  event flow_table_walk_done;

  task automatic flow_table_walk();
    -> flow_table_walk_start;
    @(flow_table_walk_done);
  endtask

  always @(flow_table_walk_start) begin : flow_table_walk_procedure
    longint id;
    for (int flow = 0; flow < FLOWS; flow++) begin
      id = push_request(flow % 2, CONFIG_WRITE, FLOW_ENTRY + 16'(flow),
                        {1'b1, 20'(use_junk ? $urandom : 0), 3'(flow >> 5), 3'(use_junk ? $urandom : 0), 5'(flow)});
    end
    drain();
    read_flow_table(0, FLOWS - 1);

    // The top flows use the top pools, with core 7 above bit 7 and core 3
    // below it
    fill_pools(POOLS - WALK_POOLS, POOLS - 1, 4, 32'h0F00_0000);
    for (int flow = FLOWS - WALK_POOLS; flow < FLOWS; flow++) begin
      send_descriptor(flow);
      send_descriptor(flow - FLOWS / 2);
    end
    drain();
    -> flow_table_walk_done;
  end

  // ============================================================ ring fairness
  event direction_case_start;
  event direction_case_done;
  int   direction_case_stops;
  int   direction_case_stop_id;

  task automatic direction_case(int stops, int stop_id);
    direction_case_stops = stops;
    direction_case_stop_id = stop_id;
    -> direction_case_start;
    @(direction_case_done);
  endtask

  always @(direction_case_start) begin : direction_case_procedure
    int stops;
    int stop_id;
    stops = direction_case_stops;
    stop_id = direction_case_stop_id;
    begin
      longint id;
      core_reset(12, stops, stop_id);
      startup();
      for (int src = 0; src < stops; src++) begin
        if (src != stop_id) begin
          id = push_request(src % 2, CONFIG_READ, TILE_INFO, 0, src);
          id = push_request(1 - src % 2, ACQUIRE, src, 0, src);
          id = push_request(src % 2, DEQUEUE, src % 8, 0, src);
        end
      end
      drain();
      check_quiet();
    end
    -> direction_case_done;
  end

  task automatic test_fairness();

    real own_share;
    real request_share;
    real response_share;
    direction_case(2, 1);
    direction_case(3, 0);
    direction_case(4, 2);
    direction_case(5, 4);
    direction_case(7, 3);
    direction_case(9, 0);
    direction_case(12, 6);
    direction_case(15, 14);
    direction_case(8, 3);

    for (int o = 0; o < 2; o++) begin
      saturate(o, 240, 240, own_share, request_share, response_share);
      if (own_share < 0.25 || request_share < 0.25 || response_share < 0.25) begin
        fail($sformatf("output %0d shares %0.2f own, %0.2f through requests, %0.2f through responses",
                       o, own_share, request_share, response_share));
      end
    end
    check_registers();
  endtask

  // ========================================================== configuration
  task automatic test_config();
    logic [31:0]  data;
    logic [15:0]  unmapped [$];
    longint       id;
    startup();

    // Read-only registers ignore writes
    config_write(0, TILE_INFO, 32'hFFFF_FFFF);
    config_write(1, POOL_FREE_COUNT + 5, 32'h0000_007F);
    config_write(0, PORTAL_COUNT + 2, 32'h0000_0040);
    check_registers();

    // Thresholds, every pool
    for (int p = 0; p < POOLS; p++) begin
      config_write(p % 2, POOL_THRESHOLD + 16'(p), $urandom);
    end
    for (int p = 0; p < POOLS; p++) begin
      config_write(p % 2, POOL_THRESHOLD + 16'(p), {$urandom_range(65535, 0), 1'b0, 7'($urandom_range(100, 20)),
                                                  1'b1, 7'($urandom_range(15, 0))});
    end
    check_registers(1);

    // Flow entries, some written invalid
    for (int i = 0; i < 24; i++) begin
      int flow;
      flow = (i == 0) ? 0 : (i == 1) ? 255 : $urandom_range(255, 0);
      write_flow(i % 2, flow, $urandom_range(31, 0), $urandom_range(7, 0), i % 5 != 4);
    end
    read_flow_table(0, 255);

    // Every counter counts and clears
    fill_pools(20, 20, POOL_CAPACITY, 32'h2020_0000);
    write_flow(0, 8'hA0, 20, 1);
    write_flow(1, 8'hA1, 21, 2);
    release_handle(1, 20, 32'h2020_FFFF);
    send_bad(0, ACQUIRE, 15, 1);
    send_bad(1, 4'h9, model.stop_id, 1);
    send_bad(0, DEQUEUE, model.stop_id, model.stop_id);
    send_descriptor(8'hA0);
    send_descriptor(8'hA1);
    send_descriptor(8'hA3);
    drain();
    check_registers();
    for (int a = BAD_DST_COUNT; a <= ENQUEUED_COUNT; a++) begin
      config_write(a % 2, 16'(a), a == BAD_SRC_COUNT ? 32'h0 : $urandom);
      check_registers();
    end
    config_write(0, ERROR_STATUS, 32'h0000_0000);
    check_registers();
    config_write(0, ERROR_STATUS, 32'hFFFF_FFFF);
    check_registers();

    // Unmapped addresses and addresses with bits 15:12 set
    unmapped = '{16'h009, 16'h00F, 16'h0FF, 16'h120, 16'h13F, 16'h160, 16'h1FF, 16'h308, 16'h3FF,
                 16'h400, 16'h800, 16'hFFF, 16'h1000, 16'h1001, 16'h2100, 16'h4140, 16'h8200,
                 16'hF300, 16'hFFFF};
    foreach (unmapped[i]) begin
      id = push_request(i % 2, CONFIG_READ, unmapped[i], 0);
      id = push_request(i % 2, CONFIG_WRITE, unmapped[i], 32'h8000_001F);
    end
    drain();
    check_registers();
    read_flow_table(0, 4);

    // Register reads against dequeues
    read_dequeue_cases();

    // A counter saturates
    counter_saturation();
  endtask

  // A register read and a dequeue back to back from one direction, in both
  // orders, then from both directions in the same cycles. The portal runs
  // dry on the last cases, which are answered empty.
  localparam int READ_DEQUEUE_PORTAL = 4;

  task automatic read_dequeue_cases();
    logic [15:0] addresses [4];
    longint      ids [$];
    addresses = '{TILE_INFO, POOL_THRESHOLD + 16'd24, PORTAL_COUNT + 16'd5, ENQUEUED_COUNT};
    write_flow(0, 8'hB4, 24, READ_DEQUEUE_PORTAL);
    write_flow(1, 8'hB5, 24, 5);
    fill_pools(24, 24, 20, 32'h2400_0000);
    for (int i = 0; i < 10; i++) begin
      send_descriptor(8'hB4);
      send_descriptor(8'hB5);
    end
    drain();
    for (int both = 0; both < 2; both++) begin
      for (int order = 0; order < 4; order++) begin
        ids.delete();
        send_hold[0] = 1'b1;
        send_hold[1] = 1'b1;
        for (int d = 0; d <= both; d++) begin
          int          direction;
          bit          read_first;
          logic [15:0] address;
          direction  = both ? d : order / 2;
          read_first = both ? order[d] : order[0];
          address    = addresses[(order + d) % 4];
          if (read_first) begin
            ids.push_back(push_request(direction, CONFIG_READ, address, 0));
          end
          ids.push_back(push_request(direction, DEQUEUE, READ_DEQUEUE_PORTAL, 0));
          if (!read_first) begin
            ids.push_back(push_request(direction, CONFIG_READ, address, 0));
          end
        end
        @(negedge core_clk);
        send_hold[0] = 1'b0;
        send_hold[1] = 1'b0;
        drain(16);
        foreach (ids[i]) begin
          if (!request_done(ids[i])) begin
            fail($sformatf("read and dequeue case %0d/%0d: request %0d never answered", both, order, i));
          end
        end
      end
    end
    check_registers();
    dequeue_all();
  endtask

  task automatic counter_saturation();

    int total;
    total = COUNTER_MAX + 6;
    for (int i = 0; i < total; i++) begin
      send_bad(i % 2, 4'(i % 16), 15, i % 16);
      if (i % 4096 == 4095) begin
        wait (send_queue[0][0].size() + send_queue[0][1].size() + send_queue[1][0].size() +
              send_queue[1][1].size() < 1024);
      end
    end
    drain();
    check_registers();
    config_write(0, BAD_DST_COUNT, 32'h0);
    check_registers();
  endtask

  // ========================================================= pool sequences
  // A sequence of acquires ('A'), releases ('R') and idle slots ('-') on one
  // pool, sent back to back from one direction after the pool is filled with
  // the given number of handles. With traffic, the other direction releases
  // to the other pools of the bank meanwhile and acquires as many back, so
  // that fills and spills of the pool meet a busy SRAM.
  localparam int SEQUENCE_DIRECTION = 0;
  localparam int TRAFFIC_POOLS      = 3;
  localparam int TRAFFIC_TAIL       = 6;

  event        pool_sequence_start;
  event        pool_sequence_done;
  int          pool_sequence_pool;
  int          pool_sequence_fill;
  string       pool_sequence_pattern;
  bit          pool_sequence_traffic;
  longint      sequence_serial;

  task automatic pool_sequence(int pool, int fill, string pattern, bit traffic);
    pool_sequence_pool    = pool;
    pool_sequence_fill    = fill;
    pool_sequence_pattern = pattern;
    pool_sequence_traffic = traffic;
    -> pool_sequence_start;
    @(pool_sequence_done);
  endtask

  // Traffic pools are the ones below the pool in its bank. The bank
  // scheduler's round robin then serves them ahead of the last pool of the
  // bank in most cycles where both ask.
  function automatic int traffic_pool(int pool, int k);
    return (pool / 8) * 8 + (pool % 8 + 7 - k % TRAFFIC_POOLS) % 8;
  endfunction

  always @(pool_sequence_start) begin : pool_sequence_procedure
    int          pool;
    int          fill;
    string       pattern;
    bit          traffic;
    logic [31:0] base;
    logic [31:0] stack [$];
    logic [31:0] released [$];
    longint      ids [$];
    longint      id;
    logic [31:0] data;
    int          applied;
    int          found;
    int          count;
    pool    = pool_sequence_pool;
    fill    = pool_sequence_fill;
    pattern = pool_sequence_pattern;
    traffic = pool_sequence_traffic;
    base    = 32'h7000_0000 + 32'(sequence_serial << 8);
    sequence_serial++;
    stack.delete();
    released.delete();
    ids.delete();

    // Empty the pool, then fill it from one direction so that its stack
    // order is known
    count = model.free_count(pool);
    for (int i = 0; i < count; i++) begin
      id = push_request(SEQUENCE_DIRECTION, ACQUIRE, pool, 0);
    end
    drain(16);
    for (int i = 0; i < fill; i++) begin
      release_handle(SEQUENCE_DIRECTION, pool, base + i);
      stack.push_back(base + i);
    end
    drain(16);

    // The sequence, and the bank traffic around it
    send_hold[0] = 1'b1;
    send_hold[1] = 1'b1;
    foreach (pattern[i]) begin
      case (pattern[i])
        "A": id = push_request(SEQUENCE_DIRECTION, ACQUIRE, pool, 0);
        "R": begin
          id = push_request(SEQUENCE_DIRECTION, RELEASE, pool, base + 8'h80 + i);
          released.push_back(base + 8'h80 + i);
        end
        default: id = push_request(SEQUENCE_DIRECTION, CONFIG_READ, TILE_INFO, 0);
      endcase
      ids.push_back(id);
    end

    // Releases spill on the traffic pools while the sequence runs, and as
    // many acquires fill them again afterwards
    if (traffic) begin
      for (int k = 0; k < pattern.len() + TRAFFIC_TAIL; k++) begin
        release_handle(1 - SEQUENCE_DIRECTION, traffic_pool(pool, k), base + 8'hC0 + k);
      end
      for (int k = 0; k < pattern.len() + TRAFFIC_TAIL; k++) begin
        id = push_request(1 - SEQUENCE_DIRECTION, ACQUIRE, traffic_pool(pool, k), 0);
      end
    end
    @(negedge core_clk);
    send_hold[0] = 1'b0;
    send_hold[1] = 1'b0;
    drain(16);

    // Each acquire takes the top after the releases that reached the pool
    // before it. Releases of one direction land in order, and a release sent
    // after an acquire may pass it while the acquire waits (section 2.4).
    applied = 0;
    foreach (pattern[i]) begin
      if (pattern[i] != "A" || !request_done(ids[i])) begin
        continue;
      end
      if (!acquire_success[ids[i]]) begin
        if (stack.size() > 0) begin
          fail($sformatf("pool %0d sequence %s, fill %0d: acquire %0d failed with %0d handles held",
                         pool, pattern, fill, i, stack.size()));
        end
        continue;
      end
      data = result_data[ids[i]];
      if (stack.size() > 0 && stack[$] == data) begin
        void'(stack.pop_back());
        continue;
      end
      found = -1;
      for (int j = applied; j < released.size(); j++) begin
        if (released[j] == data) begin
          found = j;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("pool %0d sequence %s, fill %0d: acquire %0d returned %08h, expected %08h or a later release",
                       pool, pattern, fill, i, data, stack.size() > 0 ? stack[$] : 32'h0));
        continue;
      end
      while (applied < found) begin
        stack.push_back(released[applied]);
        applied++;
      end
      applied++;
    end
    while (applied < released.size()) begin
      stack.push_back(released[applied]);
      applied++;
    end
    config_read(SEQUENCE_DIRECTION, POOL_FREE_COUNT + 16'(pool), data);

    // The rest come back last in first out, then the pool is empty
    ids.delete();
    count = stack.size();
    send_hold[SEQUENCE_DIRECTION] = 1'b1;
    for (int i = 0; i <= count; i++) begin
      ids.push_back(push_request(SEQUENCE_DIRECTION, ACQUIRE, pool, 0));
    end
    @(negedge core_clk);
    send_hold[SEQUENCE_DIRECTION] = 1'b0;
    drain(16);
    foreach (ids[i]) begin
      if (!request_done(ids[i])) begin
        continue;
      end
      if (i == count) begin
        if (acquire_success[ids[i]]) begin
          fail($sformatf("pool %0d sequence %s, fill %0d: acquire on the emptied pool returned %08h",
                         pool, pattern, fill, result_data[ids[i]]));
        end
      end else if (!acquire_success[ids[i]] || result_data[ids[i]] != stack[count - 1 - i]) begin
        fail($sformatf("pool %0d sequence %s, fill %0d: acquire %0d after it returned %0b %08h, expected %08h",
                       pool, pattern, fill, i, acquire_success[ids[i]], result_data[ids[i]],
                       stack[count - 1 - i]));
      end
    end
    check_quiet();
    -> pool_sequence_done;
  end

  // The cases come from the pool pipeline model. At the planned cache sizes
  // the SRAM is free at the critical cycle; at larger ones it is busy with
  // another pool of the bank, which the traffic runs cover.
  // With traffic, idle slots ahead of the sequence move it against the
  // traffic's SRAM accesses.
  task automatic pool_pipeline_cases(int pool);
    int cached;
    cached = model.cached_handles;
    for (int i = 0; i < TRAFFIC_POOLS; i++) begin
      top_up(traffic_pool(pool, i), cached + 5, 32'h7F00_0000 + (i << 16));
    end
    for (int lead = 0; lead < 4; lead++) begin
      string head;
      bit    traffic;
      traffic = lead > 0;
      head    = lead == 2 ? "-" : lead == 3 ? "--" : "";

      // Release while a fill of the pool is in flight
      for (int fill = cached + 1; fill <= cached + 4; fill++) begin
        string pattern;
        pattern = head;
        for (int acquires = 1; acquires <= 5; acquires++) begin
          pattern = {pattern, "A"};
          pool_sequence(pool, fill, {pattern, "RR"}, traffic);
        end
      end

      // Acquire while the last SRAM word is in flight
      for (int fill = cached + 1; fill <= cached + 3; fill++) begin
        string pattern;
        pattern = head;
        for (int i = 0; i <= fill; i++) begin
          pattern = {pattern, "A"};
        end
        pool_sequence(pool, fill, pattern, traffic);
      end

      // Fill started at the fill mark, releases at its start and landing
      for (int fill = cached / 2 + 2; fill <= cached + 2; fill++) begin
        pool_sequence(pool, fill, {head, "A-RR"}, traffic);
        pool_sequence(pool, fill, {head, "AR-R"}, traffic);
        pool_sequence(pool, fill, {head, "ARAR"}, traffic);
      end
    end
    check_registers();
  endtask

  // Each pool has its own cache logic, so every pool runs the cases, with
  // traffic on three other pools of its bank. The last acquire run empties
  // the cache while the traffic holds the SRAM, so acquires wait for a fill.
  // That happens only from an odd fill, so each pool runs from both an even
  // and an odd one.
  localparam string SWEEP_PATTERN   = {"A--A-R--AARR--ARAR--A-RR--AAAAAA--RRRRRR--AAA-R-R--AR-A-",
                                       "--RRRRRRRR--AAAAAAAAAAAA"};

  // Without traffic, each acquire run ends as a fill lands under an acquire,
  // which leaves stale handles below the top. The next fill then lands under
  // a release in the first run and in an idle cycle in the second.
  localparam string LANDING_PATTERN = "AAAARR--RR--AAAAR-R";

  task automatic pool_sweep();
    int cached;
    cached = model.cached_handles;
    for (int p = 0; p < POOLS; p++) begin
      for (int i = model.free_count(p); i < cached + 5; i++) begin
        release_handle(i % 2, p, 32'h7E00_0000 + (p << 12) + i);
      end
    end
    drain(16);
    for (int p = 0; p < POOLS; p++) begin
      pool_sequence(p, cached + 2, SWEEP_PATTERN, 1'b1);
      pool_sequence(p, cached + 3, SWEEP_PATTERN, 1'b1);
      pool_sequence(p, cached + 2, LANDING_PATTERN, 1'b0);
      for (int i = 0; i < cached + 5; i++) begin
        release_handle(i % 2, p, 32'h7D00_0000 + (p << 12) + i);
      end
      drain(16);
    end
    check_registers();
  endtask


  // An acquire and a release of a full pool, sent at the same edge on the
  // two inputs with the tile idle, reach the pool pipeline in one cycle.
  // One cycle apart they do not: an earlier acquire takes the previous top,
  // and an earlier release is dropped.
  event        paired_release_start;
  event        paired_release_done;
  int          paired_release_pool;
  int          paired_release_direction;
  logic [31:0] paired_release_handle;

  task automatic paired_release(int pool, int acquire_direction, logic [31:0] handle);
    paired_release_pool      = pool;
    paired_release_direction = acquire_direction;
    paired_release_handle    = handle;
    -> paired_release_start;
    @(paired_release_done);
  endtask

  always @(paired_release_start) begin : paired_release_procedure
    int          pool;
    int          direction;
    logic [31:0] handle;
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    logic [31:0] free;
    longint      id;
    pool      = paired_release_pool;
    direction = paired_release_direction;
    handle    = paired_release_handle;
    top_up(pool, POOL_CAPACITY, 32'h0E00_0000 + (pool << 8));
    config_read(0, RELEASE_DROP_COUNT, drops_before);

    model.pair_expected[pool] = 1'b1;
    send_hold[0] = 1'b1;
    send_hold[1] = 1'b1;
    id = push_request(direction, ACQUIRE, pool, 0);
    release_handle(1 - direction, pool, handle);
    @(negedge core_clk);
    send_hold[0] = 1'b0;
    send_hold[1] = 1'b0;
    drain(16);

    if (!request_done(id) || !acquire_success[id] || result_data[id] != handle) begin
      fail($sformatf("acquire met by a release to full pool %0d returned %08h, expected the released %08h",
                     pool, request_done(id) ? result_data[id] : 32'hx, handle));
    end
    config_read(1, POOL_FREE_COUNT + 16'(pool), free);
    config_read(0, RELEASE_DROP_COUNT, drops_after);
    if (free != POOL_CAPACITY) begin
      fail($sformatf("pool %0d holds %0d handles after a paired acquire and release, expected %0d",
                     pool, free, POOL_CAPACITY));
    end
    if (drops_after != drops_before) begin
      fail($sformatf("RELEASE_DROP_COUNT went from %0d to %0d on a paired release to full pool %0d",
                     drops_before, drops_after, pool));
    end
    check_registers();
    -> paired_release_done;
  end

  // ============================================================= pool limits
  task automatic test_pool_limits();
    bit          success;
    logic [31:0] handle;
    longint      id [2];
    startup();

    // Empty pool
    acquire_wait(0, 0, success, handle);
    acquire_wait(1, 31, success, handle);

    // Full pool drops the release
    fill_pools(1, 1, POOL_CAPACITY, 32'h0100_0000);
    release_handle(1, 1, 32'h01FF_0001);
    release_handle(0, 1, 32'h01FF_0002);
    drain();
    check_registers();
    config_write(0, ERROR_STATUS, 32'h10);

    // Acquire and release of a full pool in one pipeline cycle
    paired_release(14, 0, 32'h0EAA_0001);
    paired_release(14, 1, 32'h0EAA_0002);
    for (int i = model.free_count(14); i > 0; i--) begin
      id[0] = push_request(0, ACQUIRE, 14, 0);
    end
    drain();

    // Acquire and release of one pool arriving together
    for (int round = 0; round < 6; round++) begin
      int pool;
      pool = 2 + round % 2;
      fill_pools(pool, pool, round / 2, 32'h0200_0000 + (round << 8));
      send_hold[0] = 1'b1;
      send_hold[1] = 1'b1;
      id[0] = push_request(round % 2, ACQUIRE, pool, 0);
      release_handle(1 - round % 2, pool, 32'h02F0_0000 + round);
      @(negedge core_clk);
      send_hold[0] = 1'b0;
      send_hold[1] = 1'b0;
      drain();
      check_registers();
    end

    // Two directions acquire one pool with one handle left
    for (int round = 0; round < 4; round++) begin
      fill_pools(4, 4, 1 + round % 2, 32'h0400_0000 + (round << 8));
      send_hold[0] = 1'b1;
      send_hold[1] = 1'b1;
      id[0] = push_request(0, ACQUIRE, 4, 0);
      id[1] = push_request(1, ACQUIRE, 4, 0);
      @(negedge core_clk);
      send_hold[0] = 1'b0;
      send_hold[1] = 1'b0;
      drain();
      if (acquire_success.exists(id[0]) && acquire_success.exists(id[1]) &&
          acquire_success[id[0]] + acquire_success[id[1]] != ((round % 2) ? 2 : 1)) begin
        fail($sformatf("two acquires on a pool of %0d handles gave %0d successes", 1 + round % 2,
                       acquire_success[id[0]] + acquire_success[id[1]]));
      end
      acquire_wait(0, 4, success, handle);
      check_registers();
    end

    // Depletion hysteresis with other thresholds
    config_write(1, POOL_THRESHOLD + 5, 32'h0000_0603);
    for (int i = 0; i < 9; i++) begin
      release_handle(i % 2, 5, 32'h0500_0000 + i);
      drain(16);
      check_quiet();
    end
    config_write(0, POOL_THRESHOLD + 5, 32'h0000_0A05);
    drain(16);
    check_quiet();
    for (int i = 0; i < 9; i++) begin
      acquire_wait(i % 2, 5, success, handle);
      drain(16);
      check_quiet();
    end
    for (int i = 0; i < 12; i++) begin
      release_handle(0, 5, 32'h0501_0000 + i);
      drain(16);
      if (depletion[5] !== model.depleted[5]) begin
        fail($sformatf("depletion[5] is %b at %0d handles", depletion[5], model.free_count(5)));
      end
    end

    // Stack order from one direction, past the handle cache
    for (int i = 0; i < 20; i++) begin
      release_handle(1, 6, 32'h0600_0000 + i * 32'h0001_0003);
    end
    drain();
    for (int i = 0; i < 20; i++) begin
      acquire_wait(1, 6, success, handle);
    end
    for (int i = 0; i < 20; i++) begin
      release_handle(0, 6, 32'h0610_0000 + i);
    end
    drain();
    begin
      int src;
      src = random_src();
      for (int i = 0; i < 20; i++) begin
        id[0] = push_request(0, ACQUIRE, 6, 0, src);
      end
    end
    drain();
    check_registers();

    // Releases wait while fills of another pool hold the SRAM
    spill_wait_cases();

    // Fills and spills met by releases and acquires of the same pool
    pool_pipeline_cases(23);
    pool_sweep();
  endtask

  // One direction releases to a pool while the other acquires from a pool
  // of the same bank, so spills and fills ask for the SRAM in the same
  // cycles. A spill that loses the SRAM leaves the cache full, and the next
  // release waits. The second round moves the acquires by one cycle.
  localparam int SPILL_WAIT_POOL   = 12;
  localparam int FILL_TRAFFIC_POOL = 13;

  task automatic spill_wait_cases();
    longint id;
    fill_pools(FILL_TRAFFIC_POOL, FILL_TRAFFIC_POOL, 40, 32'h0D00_0000);
    for (int lead = 0; lead < 2; lead++) begin
      top_up(SPILL_WAIT_POOL, 4, 32'h0C00_0000 + (lead << 8));
      send_hold[0] = 1'b1;
      send_hold[1] = 1'b1;
      if (lead > 0) begin
        id = push_request(1, CONFIG_READ, TILE_INFO, 0);
      end
      for (int i = 0; i < 12; i++) begin
        release_handle(0, SPILL_WAIT_POOL, 32'h0C10_0000 + (lead << 8) + i);
        id = push_request(1, ACQUIRE, FILL_TRAFFIC_POOL, 0);
      end
      @(negedge core_clk);
      send_hold[0] = 1'b0;
      send_hold[1] = 1'b0;
      drain(16);
    end
    check_registers();
  endtask

  // =============================================================== front end
  task automatic test_front_end();
    longint id;
    int     stalled;
    startup();

    // Flows to every portal
    for (int c = 0; c < PORTALS; c++) begin
      write_flow(c % 2, 8'h50 + c, 8 + c, c);
      fill_pools(8 + c, 8 + c, 40, 32'h0800_0000 + (c << 16));
    end
    write_flow(0, 8'h5F, 30, 3);
    fill_pools(20, 23, 8, 32'h2000_5000);

    // Misses, failed acquires and hits in one stream, while ring acquires on
    // other pools compete with the front end's for the pool pipeline
    for (int i = 0; i < 120; i++) begin
      case (i % 10)
        3: send_descriptor(8'hEE);
        7: send_descriptor(8'h5F);
        default: send_descriptor(8'h50 + $urandom_range(7, 0));
      endcase
    end
    for (int i = 0; i < 80; i++) begin
      id = push_request(i % 2, ACQUIRE, 20 + i % 4, 0);
      release_handle(1 - i % 2, 20 + i % 4, 32'h2000_6000 + i);
      wait_edges($urandom_range(4, 1));
    end
    drain();
    check_registers();

    // Every portal dequeued, then empty
    dequeue_all(1);
    check_registers();

    // Portal full: the FIFO fills and ingress_tready stays low
    top_up(8, POOL_CAPACITY, 32'h0880_0000);
    top_up(9, POOL_CAPACITY, 32'h0890_0000);
    write_flow(1, 8'h60, 9, 0);
    for (int i = 0; i < PORTAL_DEPTH; i++) begin
      send_descriptor(8'h50);
    end
    drain();
    beats_since_reset = 0;
    for (int i = 0; i < 90; i++) begin
      send_descriptor(8'h60);
    end
    wait_edges(400);
    stalled = beats_since_reset;
    if (stalled < PORTAL_DEPTH || stalled > PORTAL_DEPTH + FRONTEND_HELD) begin
      fail($sformatf("%0d beats taken behind a full portal, expected the FIFO's 64 and a few in flight", stalled));
    end
    if (ingress_tready !== 1'b0) begin
      fail("ingress_tready high with the FIFO full behind a full portal");
    end
    wait_edges(200);
    if (beats_since_reset != stalled) begin
      fail("beats taken while the front end was stalled");
    end

    // Enqueue against dequeue on one portal, until every waiting descriptor
    // has found room: 64 take a handle and the rest fail on the empty pool
    for (int i = 0; i < PORTAL_DEPTH; i++) begin
      id = push_request(i % 2, DEQUEUE, 0, 0);
      wait_edges($urandom_range(6, 0));
    end
    drain();
    for (int i = 0; i < 40; i++) begin
      send_descriptor(8'h53);
      if (i % 2 == 0) begin
        id = push_request(i % 4 == 0 ? 0 : 1, DEQUEUE, 3, 0);
      end
      wait_edges($urandom_range(3, 0));
    end
    drain();
    dequeue_all();
    check_registers();
  endtask

  // ================================================================== main
  initial begin : main
    errors            = 0;
    edge_count        = 0;
    next_id           = 0;
    descriptor_serial = 0;
    sequence_serial   = 0;
    ingress_edge      = 0;
    beats_since_reset = 0;
    fifo_in_reset     = 1'b1;
    fifo_reset_edge   = 0;
    fifo_release_edge = 0;
    tready_wait       = 1'b0;
    core_in_reset     = 1'b1;
    core_reset_edge   = 0;
    core_rise_edge    = 0;
    grant_start       = 0;
    grant_delay       = 3;
    neighbour_delay   = 0;
    ring_log_on       = 1'b0;
    use_junk          = 1'b1;
    ingress_rise_time = 0;
    ingress_started   = 1'b0;
    for (int d = 0; d < 2; d++) begin
      send_hold[d]    = 1'b0;
      last_class[d]   = 0;
      return_delay[d] = 0;
      return_hold[d]  = '{1'b0, 1'b0};
      return_cap[d]   = '{1'b0, 1'b0};
      return_gap[d]   = '{0, 0};
      last_return[d]  = '{0, 0};
    end

    model = new();
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    begin
      int stops;
      int stop_id;
      stops   = 8;
      stop_id = 3;
      void'($value$plusargs("stops=%d", stops));
      void'($value$plusargs("stop_id=%d", stop_id));
      strap_ring_stops = 4'(stops);
      strap_stop_id    = 4'(stop_id);
    end

    // Power-on reset
    core_rst_n     = 1'b0;
    ingress_rst_n  = 1'b0;
    in_valid       = '0;
    in_flit        = '0;
    out_credit     = '0;
    ingress_tvalid = 1'b0;
    ingress_tdata  = '0;
    scan_en        = 1'b0;
    scan_in        = '0;
    model.ring_stops = strap_ring_stops;
    model.stop_id    = strap_stop_id;
    clear_ring_state();
    repeat (16) @(posedge core_clk);
    @(negedge core_clk);
    ingress_rst_n = 1'b1;
    core_rst_n    = 1'b1;
    wait_edges(2);

    case (test_name)
      "workload":     test_workload();
      "mix":          test_mix();
      "saturate":     test_saturate();
      "reset_credit": test_reset_credit();
      "ingress_reset": test_ingress_reset();
      "core_reset":   test_core_reset();
      "misaddressed": test_misaddressed();
      "memories":     test_memories();
      "fairness":     test_fairness();
      "config":       test_config();
      "pool_limits":  test_pool_limits();
      "front_end":    test_front_end();
      default:        fail({"unknown test ", test_name});
    endcase

    drain();
    check_quiet();
    finish_run();
  end

endmodule
