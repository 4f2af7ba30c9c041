// ============================================================================
// bpm_model.sv : reference model of the tile's ports and registers
// ============================================================================
package bpm_model_pkg;

  // ------------------------------------------------------------------ sizes
  localparam int POOLS         = 32;
  localparam int POOL_CAPACITY = 64;
  localparam int PORTALS       = 8;
  localparam int PORTAL_DEPTH  = 64;
  localparam int FLOWS         = 256;
  localparam int RING_SLOTS    = 5;
  localparam int COUNTER_MAX   = 16'hFFFF;

  // -------------------------------------------------------------- flit types
  localparam logic [3:0] ACQUIRE       = 4'h0;
  localparam logic [3:0] RELEASE       = 4'h1;
  localparam logic [3:0] DEQUEUE       = 4'h2;
  localparam logic [3:0] CONFIG_WRITE  = 4'h3;
  localparam logic [3:0] CONFIG_READ   = 4'h4;
  localparam logic [3:0] ACQUIRE_RSP   = 4'h8;
  localparam logic [3:0] DEQUEUE_RSP   = 4'h9;
  localparam logic [3:0] DEQUEUE_EMPTY = 4'hA;
  localparam logic [3:0] CONFIG_RSP    = 4'hB;

  // ------------------------------------------------------------ register map
  localparam logic [15:0] TILE_INFO          = 16'h000;
  localparam logic [15:0] ERROR_STATUS       = 16'h001;
  localparam logic [15:0] BAD_DST_COUNT      = 16'h002;
  localparam logic [15:0] BAD_TYPE_COUNT     = 16'h003;
  localparam logic [15:0] BAD_SRC_COUNT      = 16'h004;
  localparam logic [15:0] RELEASE_DROP_COUNT = 16'h005;
  localparam logic [15:0] FLOW_MISS_COUNT    = 16'h006;
  localparam logic [15:0] ACQUIRE_FAIL_COUNT = 16'h007;
  localparam logic [15:0] ENQUEUED_COUNT     = 16'h008;
  localparam logic [15:0] POOL_THRESHOLD     = 16'h100;
  localparam logic [15:0] POOL_FREE_COUNT    = 16'h140;
  localparam logic [15:0] FLOW_ENTRY         = 16'h200;
  localparam logic [15:0] PORTAL_COUNT       = 16'h300;

  // ---------------------------------------------------------- settle bounds
  // Where requests overlap, a release counts as applied this many core cycles
  // after it arrives, and a descriptor as enqueued this many cycles after it is
  // accepted. These bounds only widen the set of accepted outcomes.
  localparam int RELEASE_SETTLE   = 24;
  localparam int FRONTEND_LATENCY = 48;
  localparam int FRONTEND_STEP    = 2;

  // Descriptors the front end holds between the FIFO and a portal queue
  localparam int FRONTEND_HELD    = 6;

  // ---------------------------------------------------------- flit actions
  typedef enum int {
    FLIT_THROUGH,
    FLIT_EJECT,
    FLIT_DROP_DST,
    FLIT_DROP_TYPE,
    FLIT_DROP_SRC
  } flit_action_t;

  typedef enum int {
    DESC_PENDING,
    DESC_ENQUEUED,
    DESC_MAYBE
  } descriptor_state_t;

  typedef struct {
    logic [31:0] handle;
    int          direction;
    longint      arrival;
    longint      settle;
  } pool_entry_t;

  typedef struct {
    longint arrival;
    int     direction;
  } acquire_t;

  // An ordered descriptor takes the top of its pool in arrival order; the
  // handle of any other is only known to be in the pool.
  typedef struct {
    logic [127:0]      descriptor;
    int                pool;
    int                portal;
    int                counted;
    longint            index;
    longint            accepted;
    int                group;
    descriptor_state_t state;
    bit                ordered;
    bit                undecided;
  } descriptor_t;

  // -------------------------------------------------------------- flit fields
  function automatic logic [143:0] make_flit(logic [3:0] kind, logic [3:0] dst, logic [3:0] src,
                                             logic [3:0] tag, logic [127:0] payload);
    return {kind, dst, src, tag, payload};
  endfunction

  function automatic logic [3:0] flit_type(logic [143:0] flit);
    return flit[143:140];
  endfunction

  function automatic logic [3:0] flit_dst(logic [143:0] flit);
    return flit[139:136];
  endfunction

  function automatic logic [3:0] flit_src(logic [143:0] flit);
    return flit[135:132];
  endfunction

  function automatic logic [3:0] flit_tag(logic [143:0] flit);
    return flit[131:128];
  endfunction

  function automatic int flit_class(logic [143:0] flit);
    return int'(flit[143]);
  endfunction

  // ================================================================== model
  class bpm_model;

    int          stop_id;
    int          ring_stops;
    int          cached_handles;

    // Pools
    pool_entry_t stack [POOLS][$];
    int          ring_outstanding [POOLS][2];
    acquire_t    acquires [POOLS][$];
    int          dequeues [PORTALS];
    int          frontend_unknown [POOLS];
    int          frontend_ordered [POOLS];
    int          frontend_undecided [POOLS];
    int          frontend_inflight [POOLS];
    int          threshold_low [POOLS];
    int          threshold_high [POOLS];
    bit          depleted [POOLS];
    bit          depleted_known [POOLS];
    longint      last_release_settle;
    bit          pair_expected [POOLS];

    // Flow table and portals
    bit          flow_valid [FLOWS];
    int          flow_pool [FLOWS];
    int          flow_core [FLOWS];
    descriptor_t portal [PORTALS][$];
    descriptor_t frontend [$];
    longint      frontend_clock;
    longint      descriptor_index;
    int          reset_group;
    longint      maybe_enqueued_max [int];
    longint      maybe_discarded_min [int];

    // Counters and status
    int          counter [9];
    bit [4:0]    error_status;

    function new();
      stop_id        = 0;
      ring_stops     = 8;
      cached_handles = -1;
      reset_core(0);
    endfunction

    // ---------------------------------------------------------- resets
    function void reset_core(longint now);
      for (int p = 0; p < POOLS; p++) begin
        stack[p].delete();
        ring_outstanding[p][0] = 0;
        ring_outstanding[p][1] = 0;
        acquires[p].delete();
        frontend_unknown[p]    = 0;
        frontend_ordered[p]    = 0;
        frontend_undecided[p]  = 0;
        frontend_inflight[p]   = 0;
        threshold_low[p]       = 8;
        threshold_high[p]      = 16;
        depleted[p]            = 1'b1;
        depleted_known[p]      = 1'b1;
        pair_expected[p]       = 1'b0;
      end
      for (int i = 0; i < FLOWS; i++) begin
        flow_valid[i] = 1'b0;
        flow_pool[i]  = 0;
        flow_core[i]  = 0;
      end
      for (int c = 0; c < PORTALS; c++) begin
        portal[c].delete();
        dequeues[c] = 0;
      end
      frontend.delete();
      for (int i = 0; i < 9; i++) begin
        counter[i] = 0;
      end
      error_status        = '0;
      last_release_settle = now;
      frontend_clock      = now;
      descriptor_index    = 0;
      reset_group         = 0;
      maybe_enqueued_max.delete();
      maybe_discarded_min.delete();
    endfunction

    // Descriptors already read from the FIFO are still enqueued and the rest
    // are lost. Behind a descriptor that a full portal certainly stalls, the
    // front end can have read no more than FRONTEND_HELD, so the ones after
    // them are lost for certain. The others become maybes.
    function string reset_ingress(longint now);
      string message;
      int    read_limit;
      message    = "";
      read_limit = frontend.size();
      foreach (frontend[i]) begin
        if (frontend[i].pool >= 0 && !frontend[i].undecided && portal_full(frontend[i].portal)) begin
          read_limit = i + FRONTEND_HELD;
          break;
        end
      end
      reset_group++;
      foreach (frontend[i]) begin
        descriptor_t entry;
        entry = frontend[i];
        if (entry.undecided) begin
          frontend_undecided[entry.pool]--;
          if (i < read_limit) begin
            message = $sformatf("stimulus: descriptor %0d for pool %0d may or may not find a handle",
                                entry.index, entry.pool);
          end
        end else if (i >= read_limit) begin
          discard_unread(entry);
        end else if (entry.pool < 0) begin
          message = $sformatf("stimulus: dropped descriptor %0d may have been read before an ingress reset",
                              entry.index);
        end else begin
          mark_maybe(entry);
        end
        if (entry.pool >= 0) begin
          if (!entry.undecided) begin
            frontend_inflight[entry.pool]--;
          end
          update_depletion(entry.pool, pool_busy(entry.pool, now));
        end
      end
      frontend.delete();
      return message;
    endfunction

    // A descriptor never read from the FIFO leaves no trace
    function void discard_unread(descriptor_t entry);
      uncount(entry.counted);
      if (entry.pool < 0) begin
        return;
      end
      if (entry.ordered) begin
        frontend_ordered[entry.pool]--;
      end else begin
        frontend_unknown[entry.pool]--;
      end
      foreach (portal[entry.portal][k]) begin
        if (portal[entry.portal][k].index == entry.index) begin
          portal[entry.portal].delete(k);
          break;
        end
      end
    endfunction

    function void uncount(int index);
      if (index >= 0 && counter[index] > 0) begin
        counter[index]--;
      end
    endfunction

    // Descriptors in flight lose their turn on the pool once a ring request
    // meets them there.
    function void forget_order(int pool);
      for (int c = 0; c < PORTALS; c++) begin
        foreach (portal[c][k]) begin
          if (portal[c][k].pool == pool && portal[c][k].ordered && portal[c][k].state == DESC_PENDING) begin
            portal[c][k].ordered = 1'b0;
            frontend_ordered[pool]--;
            frontend_unknown[pool]++;
          end
        end
      end
    endfunction

    function void settle_all(longint now);
      for (int p = 0; p < POOLS; p++) begin
        foreach (stack[p][i]) begin
          if (stack[p][i].settle > now) begin
            stack[p][i].settle = now;
          end
        end
      end
      last_release_settle = now;
    endfunction

    function void mark_maybe(descriptor_t entry);
      foreach (portal[entry.portal][k]) begin
        if (portal[entry.portal][k].index == entry.index) begin
          if (portal[entry.portal][k].ordered) begin
            portal[entry.portal][k].ordered = 1'b0;
            frontend_ordered[entry.pool]--;
            frontend_unknown[entry.pool]++;
          end
          portal[entry.portal][k].state = DESC_MAYBE;
          portal[entry.portal][k].group = reset_group;
        end
      end
    endfunction

    // A portal that no dequeue can free before the front end writes to it
    function bit portal_full(int core);
      return portal_certain(core) >= PORTAL_DEPTH && dequeues[core] == 0;
    endfunction

    // ---------------------------------------------------------- straps
    function bit strap_error();
      return (ring_stops < 2) || (stop_id >= ring_stops);
    endfunction

    // Responses take the shorter way round, a tie goes clockwise
    function int response_direction(int requester);
      int cw_distance;
      cw_distance = ((requester - stop_id) % ring_stops + ring_stops) % ring_stops;
      return (cw_distance <= ring_stops - cw_distance) ? 0 : 1;
    endfunction

    // ---------------------------------------------------------- ring input
    function flit_action_t classify(logic [143:0] flit);
      int kind;
      int dst;
      int src;
      kind = flit_type(flit);
      dst  = flit_dst(flit);
      src  = flit_src(flit);
      if (dst >= ring_stops) begin
        return FLIT_DROP_DST;
      end
      if (dst != stop_id) begin
        return FLIT_THROUGH;
      end
      if (kind > CONFIG_READ) begin
        return FLIT_DROP_TYPE;
      end
      if (src >= ring_stops || src == stop_id) begin
        return FLIT_DROP_SRC;
      end
      return FLIT_EJECT;
    endfunction

    // Returns the counter's index when it counted, else -1
    function int count_event(int index, int bit_index);
      if (bit_index >= 0) begin
        error_status[bit_index] = 1'b1;
      end
      if (counter[index] < COUNTER_MAX) begin
        counter[index]++;
        return index;
      end
      return -1;
    endfunction

    function void count_drop(flit_action_t action);
      case (action)
        FLIT_DROP_DST:  void'(count_event(2, 0));
        FLIT_DROP_TYPE: void'(count_event(3, 1));
        FLIT_DROP_SRC:  void'(count_event(4, 2));
        default: ;
      endcase
    endfunction

    // ---------------------------------------------------------- pools
    function int settled_count(int pool, longint at);
      int count;
      count = 0;
      foreach (stack[pool][i]) begin
        if (stack[pool][i].settle <= at) begin
          count++;
        end
      end
      return count;
    endfunction

    function bit pool_busy(int pool, longint now);
      if (ring_outstanding[pool][0] + ring_outstanding[pool][1] + frontend_inflight[pool] > 0) begin
        return 1'b1;
      end
      foreach (stack[pool][i]) begin
        if (stack[pool][i].settle > now) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function int free_count(int pool);
      return stack[pool].size() - frontend_unknown[pool] - frontend_ordered[pool];
    endfunction

    function int maybe_handles(int pool);
      int count;
      count = 0;
      for (int c = 0; c < PORTALS; c++) begin
        foreach (portal[c][k]) begin
          if (portal[c][k].state == DESC_MAYBE && portal[c][k].pool == pool) begin
            count++;
          end
        end
      end
      return count;
    endfunction

    // Hysteresis is known exactly only while the pool sees one request at a
    // time, and the free count only between its bounds
    function void update_depletion(int pool, bit busy);
      int lowest;
      int highest;
      lowest  = free_count(pool) - frontend_undecided[pool];
      highest = free_count(pool) + maybe_handles(pool);
      if (highest <= threshold_low[pool]) begin
        depleted[pool]       = 1'b1;
        depleted_known[pool] = 1'b1;
      end else if (lowest >= threshold_high[pool]) begin
        depleted[pool]       = 1'b0;
        depleted_known[pool] = 1'b1;
      end else if (busy || lowest <= threshold_low[pool] || highest >= threshold_high[pool]) begin
        depleted_known[pool] = 1'b0;
      end
    endfunction

    function string release_arrived(int pool, logic [31:0] handle, int direction, longint now,
                                    output bit dropped);
      pool_entry_t entry;
      bit          busy;
      forget_order(pool);
      busy    = pool_busy(pool, now) || frontend_unknown[pool] + frontend_undecided[pool] > 0;
      dropped = 1'b0;

      // A release that meets an acquire of its pool in one pipeline cycle
      // needs no room, so it is kept on a full pool. The acquire may take it
      // or the previous top.
      if (pair_expected[pool]) begin
        pair_expected[pool] = 1'b0;
      end else if (stack[pool].size() - frontend_ordered[pool] >= POOL_CAPACITY) begin
        if (busy) begin
          return $sformatf("stimulus: release to pool %0d near full while requests overlap", pool);
        end
        dropped = 1'b1;
        void'(count_event(5, 4));
        return "";
      end
      entry.handle        = handle;
      entry.direction     = direction;
      entry.arrival       = now;
      entry.settle        = (now + RELEASE_SETTLE > last_release_settle + 2) ?
                            now + RELEASE_SETTLE : last_release_settle + 2;
      last_release_settle = entry.settle;
      stack[pool].push_back(entry);
      update_depletion(pool, busy);
      return "";
    endfunction

    function void acquire_arrived(int pool, int direction, longint arrival);
      acquire_t entry;
      forget_order(pool);
      ring_outstanding[pool][direction]++;
      entry.arrival   = arrival;
      entry.direction = direction;
      acquires[pool].push_back(entry);
    endfunction

    // Acquires that may have been served ahead of this one: every other
    // direction's, and this direction's earlier ones not yet answered.
    function int acquires_ahead(int pool, int direction, longint arrival);
      int count;
      int mine;
      count = 0;
      mine  = -1;
      foreach (acquires[pool][i]) begin
        if (mine < 0 && acquires[pool][i].direction == direction && acquires[pool][i].arrival == arrival) begin
          mine = i;
        end else if (acquires[pool][i].direction != direction || acquires[pool][i].arrival < arrival) begin
          count++;
        end
      end
      if (mine >= 0) begin
        acquires[pool].delete(mine);
      end
      return count;
    endfunction

    // Checks an acquire response against every order the contract allows.
    function string acquire_response(int pool, int direction, bit success, logic [31:0] handle,
                                     longint arrival, longint now);
      int others;
      int certain;
      int found;
      others  = acquires_ahead(pool, direction, arrival) + frontend_unknown[pool] +
                frontend_ordered[pool] + frontend_undecided[pool];
      certain = settled_count(pool, arrival);
      ring_outstanding[pool][direction]--;
      if (!success) begin
        if (handle != 0) begin
          return $sformatf("failed acquire on pool %0d carries handle %08h", pool, handle);
        end
        if (certain > others) begin
          return $sformatf("acquire on pool %0d failed with %0d handles certainly held",
                           pool, certain - others);
        end
        return "";
      end
      found = -1;
      for (int i = stack[pool].size() - 1; i >= 0; i--) begin
        if (stack[pool][i].handle == handle) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        return $sformatf("acquire on pool %0d returned handle %08h, which the pool does not hold",
                         pool, handle);
      end
      if (others == 0) begin
        for (int i = found + 1; i < stack[pool].size(); i++) begin
          pool_entry_t above;
          bit          maybe_below;
          bit          maybe_absent;
          above        = stack[pool][i];
          maybe_absent = above.settle > arrival;
          maybe_below  = above.direction != stack[pool][found].direction &&
                         above.arrival < stack[pool][found].settle;
          if (!maybe_absent && !maybe_below) begin
            string message;
            message = $sformatf("acquire on pool %0d returned %08h, but %08h was released later (stack order)",
                                pool, handle, above.handle);
            stack[pool].delete(found);
            update_depletion(pool, pool_busy(pool, now));
            return message;
          end
        end
      end
      stack[pool].delete(found);
      update_depletion(pool, pool_busy(pool, now));
      return "";
    endfunction

    // ---------------------------------------------------------- front end
    function string descriptor_accepted(logic [127:0] descriptor, longint now);
      descriptor_t entry;
      int          flow;
      int          pool;
      int          ring;
      bit          certain_hit;
      bit          certain_fail;
      bit          busy;
      flow             = descriptor[7:0];
      entry.descriptor = descriptor;
      entry.pool       = -1;
      entry.portal     = -1;
      entry.counted    = -1;
      entry.index      = descriptor_index++;
      entry.accepted   = now;
      entry.group      = -1;
      entry.state      = DESC_PENDING;
      entry.ordered    = 1'b0;
      entry.undecided  = 1'b0;
      if (!flow_valid[flow]) begin
        entry.counted = count_event(6, -1);
        frontend.push_back(entry);
        return "";
      end
      pool         = flow_pool[flow];
      ring         = ring_outstanding[pool][0] + ring_outstanding[pool][1];
      certain_hit  = settled_count(pool, now) - frontend_unknown[pool] - frontend_ordered[pool] - ring >= 1;
      certain_fail = stack[pool].size() == frontend_ordered[pool] && frontend_unknown[pool] == 0 && ring == 0;
      // Whether it finds a handle is known only when it is processed
      if (frontend_undecided[pool] > 0 || (!certain_hit && !certain_fail)) begin
        entry.pool      = pool;
        entry.portal    = flow_core[flow];
        entry.undecided = 1'b1;
        frontend_undecided[pool]++;
        frontend.push_back(entry);
        return "";
      end
      if (certain_fail) begin
        entry.counted = count_event(7, -1);
        frontend.push_back(entry);
        return "";
      end
      entry.pool    = pool;
      entry.portal  = flow_core[flow];
      entry.counted = count_event(8, -1);
      busy          = pool_busy(pool, now) || frontend_unknown[pool] > 0;
      // With no other request on the pool it takes the top of the stack in turn
      if (ring == 0 && frontend_unknown[pool] == 0 && settled_count(pool, now) == stack[pool].size()) begin
        entry.ordered = 1'b1;
        frontend_ordered[pool]++;
      end else begin
        frontend_unknown[pool]++;
      end
      frontend_inflight[pool]++;
      portal[entry.portal].push_back(entry);
      update_depletion(pool, busy);
      frontend.push_back(entry);
      return "";
    endfunction

    function int portal_certain(int core);
      int count;
      count = 0;
      foreach (portal[core][i]) begin
        if (portal[core][i].state == DESC_ENQUEUED) begin
          count++;
        end
      end
      return count;
    endfunction

    function int portal_maybe(int core);
      int count;
      count = 0;
      foreach (portal[core][i]) begin
        if (portal[core][i].state == DESC_MAYBE) begin
          count++;
        end
      end
      return count;
    endfunction

    function void set_state(descriptor_t entry, descriptor_state_t state);
      if (entry.portal < 0) begin
        return;
      end
      foreach (portal[entry.portal][i]) begin
        if (portal[entry.portal][i].index == entry.index) begin
          portal[entry.portal][i].state = state;
        end
      end
    endfunction

    // The front end takes at least one descriptor every two core cycles
    // unless a full portal stalls it.
    function string frontend_tick(longint now);
      while (frontend.size() > 0) begin
        descriptor_t head;
        head = frontend[0];
        if (now < head.accepted + FRONTEND_LATENCY || now < frontend_clock) begin
          break;
        end
        if ((head.portal >= 0 && portal_certain(head.portal) >= PORTAL_DEPTH) || maybe_stalled()) begin
          frontend_clock = now + FRONTEND_LATENCY / 4;
          break;
        end
        void'(frontend.pop_front());
        frontend_clock = now + FRONTEND_STEP;
        if (head.undecided) begin
          frontend_undecided[head.pool]--;
          return $sformatf("stimulus: descriptor %0d for pool %0d may or may not find a handle",
                           head.index, head.pool);
        end
        set_state(head, DESC_ENQUEUED);
        if (head.pool >= 0) begin
          frontend_inflight[head.pool]--;
        end
      end
      return "";
    endfunction

    // A descriptor read from the FIFO before an ingress reset may still be
    // waiting for a full portal, and everything behind it waits too.
    function bit maybe_stalled();
      for (int c = 0; c < PORTALS; c++) begin
        if (portal_maybe(c) > 0 && portal_certain(c) >= PORTAL_DEPTH) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void dequeue_freed(longint now);
      if (frontend_clock < now + FRONTEND_LATENCY / 4) begin
        frontend_clock = now + FRONTEND_LATENCY / 4;
      end
    endfunction

    function bit frontend_idle();
      return frontend.size() == 0;
    endfunction

    function void discard_maybe(int core, int k, longint now);
      descriptor_t entry;
      entry = portal[core][k];
      if (!maybe_discarded_min.exists(entry.group) || entry.index < maybe_discarded_min[entry.group]) begin
        maybe_discarded_min[entry.group] = entry.index;
      end
      frontend_unknown[entry.pool]--;
      uncount(entry.counted);
      portal[core].delete(k);
      update_depletion(entry.pool, pool_busy(entry.pool, now));
    endfunction

    function void dequeue_arrived(int core);
      dequeues[core]++;
    endfunction

    // Checks a dequeue answer. Dequeues of one portal still unanswered may
    // have been served in either order, so the answer may be any of the
    // first entries, one for each of them. Maybes ahead of the match are
    // known to be discarded only when no other dequeue is open.
    function string dequeue_response(int core, bit empty, logic [127:0] data, longint now);
      int          match;
      int          window;
      int          certain_seen;
      descriptor_t entry;
      window = dequeues[core];
      dequeues[core]--;
      if (empty) begin
        if (portal_certain(core) >= window) begin
          return $sformatf("portal %0d answered empty while holding %0d descriptors",
                           core, portal_certain(core));
        end
        return "";
      end
      match        = -1;
      certain_seen = 0;
      foreach (portal[core][i]) begin
        if (portal[core][i].descriptor[95:0] == data[95:0]) begin
          match = i;
          break;
        end
        if (portal[core][i].state != DESC_MAYBE) begin
          certain_seen++;
          if (certain_seen >= window) begin
            break;
          end
        end
      end
      if (match < 0) begin
        if (portal[core].size() == 0) begin
          return $sformatf("portal %0d returned %032h while empty", core, data);
        end
        return $sformatf("portal %0d returned %032h, expected %032h (handle aside)",
                         core, data, portal[core][0].descriptor);
      end
      if (window == 1) begin
        for (int i = 0; i < match; i++) begin
          if (portal[core][0].state == DESC_MAYBE) begin
            discard_maybe(core, 0, now);
          end
        end
        match = 0;
        foreach (portal[core][i]) begin
          if (portal[core][i].descriptor[95:0] == data[95:0]) begin
            match = i;
            break;
          end
        end
      end
      entry = portal[core][match];
      portal[core].delete(match);
      if (entry.state == DESC_MAYBE &&
          (!maybe_enqueued_max.exists(entry.group) || entry.index > maybe_enqueued_max[entry.group])) begin
        maybe_enqueued_max[entry.group] = entry.index;
      end
      if (entry.state == DESC_PENDING) begin
        foreach (frontend[i]) begin
          if (frontend[i].index == entry.index) begin
            frontend[i].state = DESC_ENQUEUED;
          end
        end
      end
      dequeue_freed(now);
      if (entry.ordered) begin
        return ordered_handle(core, entry, data[127:96]);
      end
      for (int i = stack[entry.pool].size() - 1; i >= 0; i--) begin
        if (stack[entry.pool][i].handle == data[127:96]) begin
          stack[entry.pool].delete(i);
          frontend_unknown[entry.pool]--;
          return "";
        end
      end
      frontend_unknown[entry.pool]--;
      return $sformatf("portal %0d descriptor carries handle %08h, which pool %0d does not hold",
                       core, data[127:96], entry.pool);
    endfunction

    // An ordered descriptor took the top of its pool in its turn. Handles
    // released after it was accepted may have come later, and releases from
    // the two directions close together may lie in either order. Each
    // ordered descriptor of the pool still unseen may have taken one handle
    // above it.
    function string ordered_handle(int core, descriptor_t entry, logic [31:0] handle);
      int pool;
      int found;
      int earlier;
      int blocking;
      pool = entry.pool;
      frontend_ordered[pool]--;
      earlier = 0;
      for (int c = 0; c < PORTALS; c++) begin
        foreach (portal[c][k]) begin
          if (portal[c][k].pool == pool && portal[c][k].ordered && portal[c][k].index < entry.index) begin
            earlier++;
          end
        end
      end
      found = -1;
      for (int i = stack[pool].size() - 1; i >= 0; i--) begin
        if (stack[pool][i].handle == handle) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        return $sformatf("portal %0d descriptor %0d carries handle %08h, which pool %0d does not hold",
                         core, entry.index, handle, pool);
      end
      blocking = 0;
      for (int i = found + 1; i < stack[pool].size(); i++) begin
        pool_entry_t above;
        bit          maybe_below;
        bit          maybe_absent;
        above        = stack[pool][i];
        maybe_absent = above.settle > entry.accepted;
        maybe_below  = above.direction != stack[pool][found].direction &&
                       above.arrival < stack[pool][found].settle;
        if (!maybe_absent && !maybe_below) begin
          blocking++;
        end
      end
      stack[pool].delete(found);
      if (blocking > earlier) begin
        return $sformatf("portal %0d descriptor %0d carries handle %08h of pool %0d below %0d later releases (stack order)",
                         core, entry.index, handle, pool, blocking - earlier);
      end
      return "";
    endfunction

    // Maybes left when a portal reads empty were discarded. Those of one
    // ingress reset that were enqueued come before those that were not.
    function string resolve_maybes(longint now);
      string message;
      message = "";
      for (int c = 0; c < PORTALS; c++) begin
        for (int k = portal[c].size() - 1; k >= 0; k--) begin
          if (portal[c][k].state == DESC_MAYBE) begin
            discard_maybe(c, k, now);
          end
        end
      end
      foreach (maybe_enqueued_max[group]) begin
        if (maybe_discarded_min.exists(group) && maybe_enqueued_max[group] >= maybe_discarded_min[group]) begin
          message = $sformatf("descriptor %0d was enqueued after descriptor %0d was discarded",
                              maybe_enqueued_max[group], maybe_discarded_min[group]);
        end
      end
      maybe_enqueued_max.delete();
      maybe_discarded_min.delete();
      return message;
    endfunction

    // ---------------------------------------------------------- configuration
    function bit address_mapped(logic [15:0] address);
      if (address[15:12] != 0) begin
        return 1'b0;
      end
      return address <= ENQUEUED_COUNT ||
             (address >= POOL_THRESHOLD  && address < POOL_THRESHOLD + POOLS) ||
             (address >= POOL_FREE_COUNT && address < POOL_FREE_COUNT + POOLS) ||
             (address >= FLOW_ENTRY      && address < FLOW_ENTRY + FLOWS) ||
             (address >= PORTAL_COUNT    && address < PORTAL_COUNT + PORTALS);
    endfunction

    // Applies a configuration access and gives the range its data may take
    function void config_access(bit write, logic [15:0] address, logic [31:0] data, longint now,
                                output bit error, output logic [31:0] low, output logic [31:0] high);
      int index;
      error = !address_mapped(address);
      low   = '0;
      high  = '0;
      if (error) begin
        return;
      end
      if (write) begin
        low  = data;
        high = data;
        if (address == ERROR_STATUS) begin
          error_status = error_status & ~{data[4], 1'b0, data[2:0]};
        end else if (address >= BAD_DST_COUNT && address <= ENQUEUED_COUNT) begin
          counter[address] = 0;
        end else if (address >= POOL_THRESHOLD && address < POOL_THRESHOLD + POOLS) begin
          index                 = address - POOL_THRESHOLD;
          threshold_low[index]  = data[6:0];
          threshold_high[index] = data[14:8];
          update_depletion(index, pool_busy(index, now));
        end else if (address >= FLOW_ENTRY && address < FLOW_ENTRY + FLOWS) begin
          index             = address - FLOW_ENTRY;
          flow_valid[index] = data[31];
          flow_pool[index]  = data[4:0];
          flow_core[index]  = data[10:8];
        end
        return;
      end
      if (address == TILE_INFO) begin
        low = {16'h0, 8'(cached_handles), 4'(ring_stops), 4'(stop_id)};
      end else if (address == ERROR_STATUS) begin
        low = {27'h0, error_status[4], strap_error(), error_status[2:0]};
      end else if (address < ENQUEUED_COUNT) begin
        low = counter[address];
      end else if (address == ENQUEUED_COUNT) begin
        low  = counter[8];
        high = counter[8];
        for (int c = 0; c < PORTALS; c++) begin
          low = low - portal_maybe(c);
        end
        return;
      end else if (address < POOL_THRESHOLD + POOLS) begin
        index = address - POOL_THRESHOLD;
        low   = {17'h0, 7'(threshold_high[index]), 1'b0, 7'(threshold_low[index])};
      end else if (address < POOL_FREE_COUNT + POOLS) begin
        index = address - POOL_FREE_COUNT;
        low   = free_count(index) - frontend_undecided[index];
        high  = free_count(index) + maybe_handles(index);
        return;
      end else if (address >= FLOW_ENTRY && address < FLOW_ENTRY + FLOWS) begin
        index = address - FLOW_ENTRY;
        if (flow_valid[index]) begin
          low = {1'b1, 20'h0, 3'(flow_core[index]), 3'h0, 5'(flow_pool[index])};
        end
      end else begin
        index = address - PORTAL_COUNT;
        low   = portal[index].size() - portal_maybe(index);
        high  = portal[index].size();
        return;
      end
      high = low;
    endfunction

  endclass

endpackage
