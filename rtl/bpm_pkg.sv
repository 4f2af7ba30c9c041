// ============================================================================
// bpm_pkg.sv : common sizes, flit fields and type codes
// ============================================================================
package bpm_pkg;

  // ------------------------------------------------------------------ sizes
  localparam int CACHED_HANDLES = 6;
  localparam int POOLS          = 32;
  localparam int POOL_BITS      = 5;
  localparam int POOL_CAPACITY  = 64;
  localparam int COUNT_BITS     = 7;
  localparam int HANDLE_BITS    = 32;
  localparam int CORES          = 8;
  localparam int CORE_BITS      = 3;
  localparam int PORTAL_DEPTH   = 64;
  localparam int FLOWS          = 256;
  localparam int FLOW_BITS      = 8;
  localparam int DESC_BITS      = 128;
  localparam int FLIT_BITS      = 144;
  localparam int PAYLOAD_BITS   = 128;
  localparam int RING_SLOTS     = 5;
  localparam int CFG_ADDR_BITS  = 16;
  localparam int CFG_DATA_BITS  = 32;
  localparam int SCAN_CHAINS    = 16;

  // ------------------------------------------------------------- directions
  localparam logic DIR_CW  = 1'b0;
  localparam logic DIR_CCW = 1'b1;

  // ----------------------------------------------------------------- classes
  localparam int CLASS_REQUEST  = 0;
  localparam int CLASS_RESPONSE = 1;

  // -------------------------------------------------------------- flit types
  localparam logic [3:0] TYPE_ACQUIRE       = 4'h0;
  localparam logic [3:0] TYPE_RELEASE       = 4'h1;
  localparam logic [3:0] TYPE_DEQUEUE       = 4'h2;
  localparam logic [3:0] TYPE_CONFIG_WRITE  = 4'h3;
  localparam logic [3:0] TYPE_CONFIG_READ   = 4'h4;
  localparam logic [3:0] TYPE_ACQUIRE_RSP   = 4'h8;
  localparam logic [3:0] TYPE_DEQUEUE_RSP   = 4'h9;
  localparam logic [3:0] TYPE_DEQUEUE_EMPTY = 4'hA;
  localparam logic [3:0] TYPE_CONFIG_RSP    = 4'hB;

  // ------------------------------------------------------------- flit fields
  localparam int FLIT_TYPE_HI = 143;
  localparam int FLIT_TYPE_LO = 140;
  localparam int FLIT_DST_HI  = 139;
  localparam int FLIT_DST_LO  = 136;
  localparam int FLIT_SRC_HI  = 135;
  localparam int FLIT_SRC_LO  = 132;
  localparam int FLIT_TAG_HI  = 131;
  localparam int FLIT_TAG_LO  = 128;

  // Context carried with every request that is answered on the ring
  typedef struct packed {
    logic       dir;
    logic [3:0] src;
    logic [3:0] tag;
  } request_context_t;

endpackage
