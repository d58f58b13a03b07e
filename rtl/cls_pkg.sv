// ============================================================================
// cls_pkg.sv
// Shared constants and types of the line store
// ============================================================================

package cls_pkg;

  // region size, accepted range 24 to 32 frames
  localparam int FRAMES          = 32;

  // bitmap row layout
  localparam int LEAF_BITS       = 8 * FRAMES;
  localparam int L16_BITS        = 4 * FRAMES;
  localparam int L32_BITS        = 2 * FRAMES;
  localparam int L64_BITS        = FRAMES;
  localparam int L16_BASE        = 0;
  localparam int L32_BASE        = L16_BITS;
  localparam int L64_BASE        = L16_BITS + L32_BITS;
  localparam int ROW_BITS        = 256;

  // addressing
  localparam int LINE_ADDR_BITS  = 36;
  localparam int PAGE_BITS       = 30;
  localparam int WINDOW_BITS     = 22;
  localparam int BASE_BITS       = 29;
  localparam int STATE_BITS      = 5;
  localparam int MEM_ADDR_BITS   = 40;
  localparam int TAG_BITS        = 8;
  localparam int SLOT_BITS       = 6;
  localparam int SLOTS           = 64;
  // staged responses from which a response may take a staging register
  // ahead of a second write command
  localparam int STAGED_BACKLOG  = 24;
  localparam int DATA_BITS       = 512;
  localparam int MASK_BITS       = 64;

  // read return buffer
  localparam int RETURN_ENTRIES    = 5;
  localparam int RETURN_INDEX_BITS = 3;

  // control port
  localparam int CTL_ADDR_BITS   = 12;
  localparam int CTL_DATA_BITS   = 32;

  // scan chains
  localparam int SLICE_CHAINS    = 21;
  localparam int TOP_CHAINS      = 28;
  localparam int SCAN_CHAINS     = 4 * SLICE_CHAINS + TOP_CHAINS;

  // opcodes; INIT is internal to the store and never seen at req_opcode
  typedef enum logic [1:0] {
    OP_READ  = 2'd0,
    OP_WRITE = 2'd1,
    OP_FREE  = 2'd2,
    OP_INIT  = 2'd3
  } opcode_t;

  // size classes
  typedef enum logic [1:0] {
    CLASS_8  = 2'd0,
    CLASS_16 = 2'd1,
    CLASS_32 = 2'd2,
    CLASS_64 = 2'd3
  } size_class_t;

  // response status
  typedef enum logic [1:0] {
    ST_OK       = 2'd0,
    ST_MISS     = 2'd1,
    ST_UNMAPPED = 2'd2,
    ST_NOSPACE  = 2'd3
  } status_t;

  // pointer entry, 16 bits, 8 a pointer row
  typedef struct packed {
    logic [4:0] reserved;
    logic [2:0] granule;
    logic [4:0] frame;
    logic [1:0] size;
    logic       valid;
  } pointer_t;

  // control registers, word addresses
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_STATUS      = 12'h001;
  localparam logic [11:0] REG_WINDOW_BASE = 12'h002;
  localparam logic [11:0] REG_PAGE_INIT   = 12'h003;
  localparam logic [11:0] REG_DIR_INDEX   = 12'h004;
  localparam logic [11:0] REG_DIR_STATE   = 12'h005;
  localparam logic [11:0] REG_DIR_BASE    = 12'h006;
  localparam logic [11:0] REG_DROPPED     = 12'h007;
  localparam logic [11:0] REG_MAPPED      = 12'h010;

  localparam logic [31:0] ID_VALUE        = 32'h5C15_0100;

endpackage
