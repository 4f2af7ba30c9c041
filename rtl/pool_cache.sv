// ============================================================================
// pool_cache.sv : cached stack top and counts of one pool
// ============================================================================
module pool_cache
  import bpm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  input  logic                       push,
  input  logic                       pop,
  input  logic [HANDLE_BITS-1:0]     release_handle,
  input  logic                       fill_start,
  input  logic                       spill_start,
  input  logic [2*HANDLE_BITS-1:0]   fill_data,

  output logic [HANDLE_BITS-1:0]     top_handle,
  output logic [2*HANDLE_BITS-1:0]   spill_data,
  output logic [4:0]                 read_word,
  output logic [4:0]                 write_word,
  output logic                       stalled,
  output logic                       blocked,
  output logic                       empty,
  output logic                       full,
  output logic                       fill_needed,
  output logic                       spill_needed,
  output logic [COUNT_BITS-1:0]      free_count
);

  // ---------------------------------------------------------- watermarks
  // A fill starts at or below FILL_LEVEL and a spill at or above SPILL_LEVEL.
  // SPILL_LEVEL stays three above FILL_LEVEL so that a pool left idle never
  // alternates between fills and spills.
  localparam int CACHE_SIZE    = CACHED_HANDLES;
  localparam int FILL_LEVEL    = CACHE_SIZE / 2 - 1;
  localparam int SPILL_LEVEL   = CACHE_SIZE / 2 + 2;
  localparam int LEVEL_BITS    = $clog2(CACHE_SIZE + 3);
  localparam int WORD_BITS     = 6;

  // A fill lands at entries FILL_LEVEL + 2 and FILL_LEVEL + 3 at the
  // deepest, so entries from LANDING_SIZE on take no fill data.
  localparam int LANDING_SIZE  = (FILL_LEVEL + 4 < CACHE_SIZE) ? FILL_LEVEL + 4 : CACHE_SIZE;

  // ---------------------------------------------------------------- state
  logic [CACHE_SIZE-1:0][HANDLE_BITS-1:0] entry;
  logic [CACHE_SIZE-1:0][HANDLE_BITS-1:0] entry_next;
  logic [LEVEL_BITS-1:0]                  cached;
  logic [LEVEL_BITS-1:0]                  cached_next;
  logic [WORD_BITS-1:0]                   words;
  logic                                   landing;

  // --------------------------------------------------------------- status
  logic [CACHE_SIZE:0]   level;
  logic [LEVEL_BITS-1:0] reserved;
  logic [WORD_BITS-1:0]  word_total;

  assign reserved     = cached + (landing ? LEVEL_BITS'(2) : LEVEL_BITS'(0));
  assign word_total   = words + WORD_BITS'(landing);
  assign free_count   = {word_total, 1'b0} + COUNT_BITS'(cached);

  assign stalled      = level[0] & ((words != '0) | landing);
  assign empty        = level[0] & (words == '0) & ~landing;
  assign blocked      = reserved >= LEVEL_BITS'(CACHE_SIZE);
  assign fill_needed  = (reserved <= LEVEL_BITS'(FILL_LEVEL)) & (words != '0);
  assign spill_needed = cached >= LEVEL_BITS'(SPILL_LEVEL);

  assign top_handle   = entry[0];
  assign read_word    = words[4:0] - 5'd1;
  assign write_word   = words[4:0];

  // ------------------------------------------------------ level decode
  // Full and the fill landing place are decoded from the cache level with
  // constant compares. An adder on the count would sit in front of push,
  // which fans out to every entry.
  logic                  full_level;

  always_comb begin
    level      = '0;
    full_level = 1'b0;
    for (int count = 0; count <= CACHE_SIZE; count++) begin
      level[count] = cached == LEVEL_BITS'(count);
    end
    for (int count = 0; count <= CACHE_SIZE; count += 2) begin
      full_level |= level[count] & ~landing & (words == WORD_BITS'((POOL_CAPACITY - count) / 2));
      full_level |= level[count] & landing  & (words == WORD_BITS'((POOL_CAPACITY - count) / 2 - 1));
    end
  end

  assign full = full_level;

  // ------------------------------------------------------- spill select
  // A spill takes the two bottom entries, so only the entries that can be
  // at the bottom while a spill is due are selected.
  always_comb begin
    spill_data = '0;
    for (int count = SPILL_LEVEL; count <= CACHE_SIZE; count++) begin
      spill_data |= {entry[count-2], entry[count-1]} & {2*HANDLE_BITS{level[count]}};
    end
  end

  // ----------------------------------------------------------- stack shift
  // Push and pop together leave the stack as it is, because the released
  // handle goes straight to the acquire response.
  logic                  shift_down;
  logic                  shift_up;
  logic [LEVEL_BITS-1:0] depth;

  assign shift_down = push & ~pop;
  assign shift_up   = pop & ~push;
  assign depth      = cached + LEVEL_BITS'(shift_down) - LEVEL_BITS'(shift_up);

  // Each entry has its own clock gate, so an entry that keeps its handle
  // needs no hold path in its next-state select.
  for (genvar i = 0; i < CACHE_SIZE; i++) begin : gen_entry
    logic [HANDLE_BITS-1:0] below;
    logic [HANDLE_BITS-1:0] above;
    logic                   land_high;
    logic                   land_low;
    logic                   keep;
    logic                   entry_enable;
    logic                   entry_clk;
    logic [HANDLE_BITS-1:0] handle;

    if (i == 0) begin : gen_top
      assign below = release_handle;
    end else begin : gen_lower
      assign below = entry[i-1];
    end

    if (i == CACHE_SIZE - 1) begin : gen_bottom
      assign above = entry[i];
    end else begin : gen_upper
      assign above = entry[i+1];
    end

    if (i == 0) begin : gen_land_top
      assign land_high = landing & ((shift_up & level[1]) | (~shift_down & ~shift_up & level[0]));
      assign land_low  = 1'b0;
    end else if (i == 1) begin : gen_land_second
      assign land_high = landing & ((shift_down & level[0]) | (shift_up & level[2]) | (~shift_down & ~shift_up & level[1]));
      assign land_low  = landing & ((shift_up & level[1]) | (~shift_down & ~shift_up & level[0]));
    end else if (i < LANDING_SIZE) begin : gen_land
      assign land_high = landing & ((shift_down & level[i-1]) | (shift_up & level[i+1]) | (~shift_down & ~shift_up & level[i]));
      assign land_low  = landing & ((shift_down & level[i-2]) | (shift_up & level[i])   | (~shift_down & ~shift_up & level[i-1]));
    end else begin : gen_no_land
      assign land_high = 1'b0;
      assign land_low  = 1'b0;
    end

    assign keep         = ~land_high & ~land_low;
    assign entry_enable = shift_down | shift_up | land_high | land_low;

    assign entry_next[i] = ({HANDLE_BITS{land_high}}           & fill_data[2*HANDLE_BITS-1:HANDLE_BITS])
                         | ({HANDLE_BITS{land_low}}            & fill_data[HANDLE_BITS-1:0])
                         | ({HANDLE_BITS{keep & shift_down}}   & below)
                         | ({HANDLE_BITS{keep & ~shift_down}}  & above);

    bpm_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      handle <= entry_next[i];
    end

    assign entry[i] = handle;
  end

  // --------------------------------------------------------------- counts
  assign cached_next = depth
                     + (landing     ? LEVEL_BITS'(2) : LEVEL_BITS'(0))
                     - (spill_start ? LEVEL_BITS'(2) : LEVEL_BITS'(0));

  always_ff @(posedge clk) begin
    if (rst) begin
      cached  <= '0;
      words   <= '0;
      landing <= 1'b0;
    end else begin
      cached  <= cached_next;
      words   <= words + WORD_BITS'(spill_start) - WORD_BITS'(fill_start);
      landing <= fill_start;
    end
  end

endmodule
