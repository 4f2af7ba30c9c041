// ============================================================================
// config_regs.sv : configuration registers, counters and error status
// ============================================================================
module config_regs
  import bpm_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic [3:0]                          stop_id,
  input  logic [3:0]                          ring_stops,

  input  logic                                request_valid,
  input  logic                                request_write,
  input  logic [CFG_ADDR_BITS-1:0]            request_address,
  input  logic [CFG_DATA_BITS-1:0]            request_data,
  input  request_context_t                    request_context,
  output logic                                request_ready,

  output logic                                response_valid,
  output request_context_t                    response_context,
  output logic [CFG_ADDR_BITS-1:0]            response_address,
  output logic                                response_write,
  output logic                                response_error,
  output logic [CFG_DATA_BITS-1:0]            response_data,

  output logic [POOLS-1:0][COUNT_BITS-1:0]    threshold_low,
  output logic [POOLS-1:0][COUNT_BITS-1:0]    threshold_high,
  input  logic [POOLS-1:0][COUNT_BITS-1:0]    pool_free_count,
  input  logic [CORES-1:0][COUNT_BITS-1:0]    portal_count,

  output logic                                table_request_valid,
  output logic                                table_request_write,
  output logic [FLOW_BITS-1:0]                table_request_index,
  output logic                                table_request_entry_valid,
  output logic [POOL_BITS-1:0]                table_request_pool,
  output logic [CORE_BITS-1:0]                table_request_core,
  input  logic                                table_request_ready,
  input  logic                                table_response_valid,
  input  logic                                table_response_entry_valid,
  input  logic [POOL_BITS-1:0]                table_response_pool,
  input  logic [CORE_BITS-1:0]                table_response_core,

  input  logic [3:0]                          drop_bad_dst,
  input  logic [3:0]                          drop_bad_type,
  input  logic [3:0]                          drop_bad_src,
  input  logic                                strap_error,
  input  logic                                release_dropped,
  input  logic                                flow_miss,
  input  logic                                frontend_acquire_fail,
  input  logic                                descriptor_enqueued,

  output logic                                status_error
);

  localparam int COUNTERS      = 7;
  localparam int COUNTER_BITS  = 16;
  localparam int ERROR_BITS    = 5;

  localparam logic [COUNT_BITS-1:0] THRESHOLD_LOW_RESET  = 7'd8;
  localparam logic [COUNT_BITS-1:0] THRESHOLD_HIGH_RESET = 7'd16;

  // ----------------------------------------------------- request register
  logic                        busy;
  logic                        table_wait;
  logic                        held_write;
  logic [CFG_ADDR_BITS-1:0]    held_address;
  logic [CFG_DATA_BITS-1:0]    held_data;
  request_context_t            held_context;
  logic                        take;

  assign request_ready = ~busy;
  assign take          = request_valid & ~busy;

  always_ff @(posedge clk) begin
    if (take) begin
      held_write   <= request_write;
      held_address <= request_address;
      held_data    <= request_data;
      held_context <= request_context;
    end
  end

  // --------------------------------------------------------------- decode
  logic [11:0]                 local_address;
  logic                        in_range;
  logic                        select_info;
  logic                        select_error_status;
  logic                        select_counter;
  logic                        select_threshold;
  logic                        select_free_count;
  logic                        select_flow;
  logic                        select_portal;
  logic                        mapped;
  logic [2:0]                  counter_index;
  logic [POOL_BITS-1:0]        pool_index;
  logic [CORE_BITS-1:0]        portal_index;

  assign local_address       = held_address[11:0];
  assign in_range            = held_address[15:12] == 4'h0;
  assign select_info         = in_range & (local_address == 12'h000);
  assign select_error_status = in_range & (local_address == 12'h001);
  assign select_counter      = in_range & (local_address >= 12'h002) & (local_address <= 12'h008);
  assign select_threshold    = in_range & (local_address[11:5] == 7'h08);
  assign select_free_count   = in_range & (local_address[11:5] == 7'h0A);
  assign select_flow         = in_range & (local_address[11:8] == 4'h2);
  assign select_portal       = in_range & (local_address[11:3] == 9'h060);
  assign mapped              = select_info | select_error_status | select_counter | select_threshold
                             | select_free_count | select_flow | select_portal;
  assign counter_index       = 3'(local_address[3:0] - 4'd2);
  assign pool_index          = local_address[4:0];
  assign portal_index        = local_address[2:0];

  // ----------------------------------------------------------- sequencing
  // Every request but a flow entry access is answered in the cycle after it
  // is taken. A flow entry access waits for the flow table's answer.
  logic                        answer_local;
  logic                        answer_table;
  logic                        apply_write;

  assign answer_local = busy & ~select_flow & ~table_wait;
  assign answer_table = table_wait & table_response_valid;
  assign apply_write  = answer_local & held_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy                <= 1'b0;
      table_wait          <= 1'b0;
      table_request_valid <= 1'b0;
    end else begin
      if (take) begin
        busy <= 1'b1;
      end else if (answer_local | answer_table) begin
        busy <= 1'b0;
      end
      if (busy & select_flow & ~table_wait) begin
        table_wait          <= 1'b1;
        table_request_valid <= 1'b1;
      end else begin
        if (table_request_ready) begin
          table_request_valid <= 1'b0;
        end
        if (answer_table) begin
          table_wait <= 1'b0;
        end
      end
    end
  end

  assign table_request_write       = held_write;
  assign table_request_index       = local_address[7:0];
  assign table_request_entry_valid = held_data[31];
  assign table_request_pool        = held_data[4:0];
  assign table_request_core        = held_data[10:8];

  // ------------------------------------------------------------- counters
  // Up to four drops of one kind can arrive in one cycle. A clear by a write
  // keeps the events of its own cycle.
  logic [COUNTERS-1:0][2:0]              counter_increment;
  logic [COUNTERS-1:0][COUNTER_BITS-1:0] counter;
  logic [COUNTERS-1:0][COUNTER_BITS:0]   counter_sum;
  logic [COUNTERS-1:0]                   counter_clear;

  function automatic logic [2:0] ones(input logic [3:0] value);
    return 3'(value[0]) + 3'(value[1]) + 3'(value[2]) + 3'(value[3]);
  endfunction

  assign counter_increment[0] = ones(drop_bad_dst);
  assign counter_increment[1] = ones(drop_bad_type);
  assign counter_increment[2] = ones(drop_bad_src);
  assign counter_increment[3] = 3'(release_dropped);
  assign counter_increment[4] = 3'(flow_miss);
  assign counter_increment[5] = 3'(frontend_acquire_fail);
  assign counter_increment[6] = 3'(descriptor_enqueued);

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    assign counter_clear[i] = apply_write & select_counter & (counter_index == 3'(i));
    assign counter_sum[i]   = {1'b0, counter[i]} + (COUNTER_BITS+1)'(counter_increment[i]);

    always_ff @(posedge clk) begin
      if (rst) begin
        counter[i] <= '0;
      end else if (counter_clear[i]) begin
        counter[i] <= COUNTER_BITS'(counter_increment[i]);
      end else if (counter_sum[i][COUNTER_BITS]) begin
        counter[i] <= '1;
      end else begin
        counter[i] <= counter_sum[i][COUNTER_BITS-1:0];
      end
    end
  end

  // --------------------------------------------------------- error status
  // Bit 3 is the live strap check and is not stored. A new event wins over
  // a clear in the same cycle.
  logic [ERROR_BITS-1:0]       error_sticky;
  logic [ERROR_BITS-1:0]       error_set;
  logic [ERROR_BITS-1:0]       error_clear;
  logic [ERROR_BITS-1:0]       error_status;

  assign error_set    = {release_dropped, 1'b0, |drop_bad_src, |drop_bad_type, |drop_bad_dst};
  assign error_clear  = (apply_write & select_error_status) ? held_data[ERROR_BITS-1:0] : '0;
  assign error_status = {error_sticky[4], strap_error, error_sticky[2:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      error_sticky <= '0;
      status_error <= 1'b0;
    end else begin
      error_sticky <= (error_sticky & ~error_clear) | error_set;
      status_error <= |error_status;
    end
  end

  // ----------------------------------------------------------- thresholds
  always_ff @(posedge clk) begin
    if (rst) begin
      threshold_low  <= {POOLS{THRESHOLD_LOW_RESET}};
      threshold_high <= {POOLS{THRESHOLD_HIGH_RESET}};
    end else if (apply_write & select_threshold) begin
      threshold_low[pool_index]  <= held_data[6:0];
      threshold_high[pool_index] <= held_data[14:8];
    end
  end

  // ------------------------------------------------------------ read data
  logic [CFG_DATA_BITS-1:0]    read_data;

  always_comb begin
    read_data = '0;
    if (select_info) begin
      read_data[3:0]  = stop_id;
      read_data[7:4]  = ring_stops;
      read_data[15:8] = 8'(CACHED_HANDLES);
    end
    if (select_error_status) begin
      read_data[ERROR_BITS-1:0] = error_status;
    end
    if (select_counter) begin
      read_data[COUNTER_BITS-1:0] = counter[counter_index];
    end
    if (select_threshold) begin
      read_data[6:0]  = threshold_low[pool_index];
      read_data[14:8] = threshold_high[pool_index];
    end
    if (select_free_count) begin
      read_data[6:0] = pool_free_count[pool_index];
    end
    if (select_portal) begin
      read_data[6:0] = portal_count[portal_index];
    end
  end

  // ------------------------------------------------------------- response
  always_ff @(posedge clk) begin
    if (rst) begin
      response_valid   <= 1'b0;
      response_context <= '0;
      response_address <= '0;
      response_write   <= 1'b0;
      response_error   <= 1'b0;
      response_data    <= '0;
    end else begin
      response_valid <= answer_local | answer_table;
      if (answer_local | answer_table) begin
        response_context <= held_context;
        response_address <= held_address;
        response_write   <= held_write;
        response_error   <= ~mapped;
        if (~mapped) begin
          response_data <= '0;
        end else if (held_write) begin
          response_data <= held_data;
        end else if (answer_table) begin
          response_data <= {table_response_entry_valid, 20'b0, table_response_core, 3'b0, table_response_pool};
        end else begin
          response_data <= read_data;
        end
      end
    end
  end

endmodule
