// ============================================================================
// cls_page_loop.sv
// Buddy allocator page loop and page initialization
// ============================================================================

module cls_page_loop
  import cls_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 even,

  // start from classify, L0
  input  logic                 start,
  input  logic                 start_free,
  input  logic [5:0]           start_page,
  input  logic [5:0]           start_line,
  input  logic [1:0]           start_size,
  input  logic [BASE_BITS-1:0] start_base,
  input  logic [SLOT_BITS-1:0] start_slot,
  input  logic                 start_freeing,
  input  logic [1:0]           start_freed_size,
  input  logic [7:0]           start_freed,
  input  logic [127:0]         start_row,

  // page initialization
  input  logic                 init_start,
  input  logic [5:0]           init_start_page,
  output logic                 init_busy,
  output logic                 init_done,
  output logic [5:0]           init_page,

  // loops seen by the hazard check
  output logic                 loop2_valid,
  output logic [5:0]           loop2_page,
  output logic [5:0]           loop2_line,
  output logic                 loop4_valid,
  output logic                 loop4_write,
  output logic                 loop4_bank,
  output logic [7:0]           loop4_row,
  output logic [127:0]         loop5_row,

  // pointer row write, odd cycles
  output logic                 pointer_write,
  output logic                 pointer_bank,
  output logic [7:0]           pointer_row,
  output logic [127:0]         pointer_data,

  // results in L5
  output logic                 command_valid,
  output logic [BASE_BITS-1:0] command_base,
  output logic [4:0]           command_frame,
  output logic [2:0]           command_granule,
  output logic [1:0]           command_size,
  output logic [SLOT_BITS-1:0] command_slot,
  output logic                 respond_valid,
  output logic [SLOT_BITS-1:0] respond_slot,
  output logic [1:0]           respond_status,
  output logic                 credit_return,

  output logic                 pending
);

  typedef struct packed {
    logic                 free;
    logic [5:0]           page;
    logic [5:0]           line;
    logic [1:0]           size;
    logic [BASE_BITS-1:0] base;
    logic [SLOT_BITS-1:0] slot;
    logic                 select;
  } loop_t;

  function automatic logic [ROW_BITS-1:0] bit_at(input logic [7:0] position);
    bit_at = ROW_BITS'(1) << position;
  endfunction

  // ==========================================================================
  // Pipeline registers
  // ==========================================================================

  logic         valid1;
  logic         valid2;
  logic         valid3;
  logic         valid4;
  logic         valid5;
  loop_t        stage1;
  loop_t        stage2;
  loop_t        stage3;
  loop_t        stage4;
  loop_t        stage5;
  logic         select;
  logic         freeing1;
  logic [1:0]   freed_size;
  logic [7:0]   freed;
  logic [127:0] row1;
  logic         found3;
  logic [1:0]   level3;
  logic [7:0]   index3;
  logic         found4;
  logic [1:0]   level4;
  logic [7:0]   index4;
  logic [7:0]   granule4;
  logic         found5;
  logic [1:0]   level5;
  logic [7:0]   granule5;
  logic         pipe_clk;
  logic         start_clk;
  logic         init_active;
  logic [2:0]   init_row;
  logic         init_clk;

  cls_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (start | valid1 | valid2 | valid3 | valid4 | valid5 | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
      select <= 1'b0;
    end else begin
      valid1 <= start;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
      valid5 <= valid4;
      select <= select ^ start;
    end
  end

  always_ff @(posedge pipe_clk) begin
    stage1.free   <= start_free;
    stage1.page   <= start_page;
    stage1.line   <= start_line;
    stage1.size   <= start_size;
    stage1.base   <= start_base;
    stage1.slot   <= start_slot;
    stage1.select <= select;
    stage2        <= stage1;
    stage3        <= stage2;
    stage4        <= stage3;
    stage5        <= stage4;
    found4        <= found3;
    level4        <= level3;
    index4        <= index3;
    found5        <= found4 & ~stage4.free;
    level5        <= level4;
    granule5      <= granule4;
  end

  cls_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    freeing1   <= start_freeing;
    freed_size <= start_freed_size;
    freed      <= start_freed;
    row1       <= start_row;
  end

  // ==========================================================================
  // Bitmap rows
  // ==========================================================================

  logic                bitmap_read;
  logic                bitmap_write;
  logic [5:0]          bitmap_address;
  logic [ROW_BITS-1:0] leaf_write;
  logic [ROW_BITS-1:0] upper_write;
  logic [ROW_BITS-1:0] leaf_read;
  logic [ROW_BITS-1:0] upper_read;
  logic                loop_write;
  logic                init_write;
  logic [ROW_BITS-1:0] leaf_alloc;
  logic [ROW_BITS-1:0] upper_alloc;

  localparam logic [ROW_BITS-1:0] UPPER_INIT = ((ROW_BITS'(1) << L64_BITS) - ROW_BITS'(1)) << L64_BASE;

  assign init_write     = init_active & ~even & (init_row == 3'd0);
  assign bitmap_read    = start;
  assign bitmap_write   = loop_write | init_write;
  assign bitmap_address = start ? start_page : (init_active ? init_page : stage5.page);
  assign leaf_write     = init_active ? '0 : leaf_alloc;
  assign upper_write    = init_active ? UPPER_INIT : upper_alloc;

  cls_sram_row u_leaf (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bitmap_read | bitmap_write),
    .write      (bitmap_write),
    .address    (bitmap_address),
    .write_data (leaf_write),
    .read_data  (leaf_read)
  );

  cls_sram_row u_upper (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bitmap_read | bitmap_write),
    .write      (bitmap_write),
    .address    (bitmap_address),
    .write_data (upper_write),
    .read_data  (upper_read)
  );

  // both rows are read only in L0 and used in L1
  logic bitmap_read_last;

  always @(posedge clk) begin
    bitmap_read_last <= bitmap_read;
    if (rst_n) begin
      assert (!(bitmap_read && bitmap_write));
      assert (!bitmap_read_last || valid1);
    end
  end

  // ==========================================================================
  // L1: free the old block and merge buddies
  // ==========================================================================

  logic                freeing;
  logic [7:0]          leaf_buddy;
  logic [7:0]          half_buddy;
  logic [7:0]          quarter_buddy;
  logic [7:0]          half_block;
  logic [7:0]          quarter_block;
  logic [7:0]          frame_block;
  logic                buddy0;
  logic                buddy1;
  logic                buddy2;
  logic                reach0;
  logic                reach1;
  logic                reach2;
  logic                reach3;
  logic                merge0;
  logic                merge1;
  logic                merge2;
  logic [ROW_BITS-1:0] leaf_freed;
  logic [ROW_BITS-1:0] upper_freed;

  assign freeing = valid1 & freeing1;

  assign leaf_buddy    = freed ^ 8'd1;
  assign half_block    = 8'(L16_BASE) + {1'b0, freed[7:1]};
  assign quarter_block = 8'(L32_BASE) + {2'b0, freed[7:2]};
  assign frame_block   = 8'(L64_BASE) + {3'b0, freed[7:3]};
  assign half_buddy    = 8'(L16_BASE) + ({1'b0, freed[7:1]} ^ 8'd1);
  assign quarter_buddy = 8'(L32_BASE) + ({2'b0, freed[7:2]} ^ 8'd1);

  // the buddy positions are decoded while the rows are being read
  assign buddy0 = |(leaf_read  & bit_at(leaf_buddy));
  assign buddy1 = |(upper_read & bit_at(half_buddy));
  assign buddy2 = |(upper_read & bit_at(quarter_buddy));

  assign reach0 = freeing & (freed_size == 2'd0);
  assign merge0 = reach0 & buddy0;
  assign reach1 = (freeing & (freed_size == 2'd1)) | merge0;
  assign merge1 = reach1 & buddy1;
  assign reach2 = (freeing & (freed_size == 2'd2)) | merge1;
  assign merge2 = reach2 & buddy2;
  assign reach3 = (freeing & (freed_size == 2'd3)) | merge2;

  assign leaf_freed = (leaf_read & ~(merge0 ? bit_at(leaf_buddy) : '0))
                    | ((reach0 & ~buddy0) ? bit_at(freed) : '0);

  assign upper_freed = (upper_read & ~((merge1 ? bit_at(half_buddy) : '0)
                                     | (merge2 ? bit_at(quarter_buddy) : '0)))
                     | ((reach1 & ~buddy1) ? bit_at(half_block) : '0)
                     | ((reach2 & ~buddy2) ? bit_at(quarter_block) : '0)
                     | (reach3 ? bit_at(frame_block) : '0);

  // ==========================================================================
  // Row buffers
  // ==========================================================================

  // A loop holds its rows from L1 to L5 and loops start two cycles apart at
  // the closest, so two buffers are enough.
  logic [ROW_BITS-1:0] held_leaf  [2];
  logic [ROW_BITS-1:0] held_upper [2];
  logic [127:0]        held_row   [2];

  for (genvar i = 0; i < 2; i++) begin : g_buffer
    logic                buffer_clk;
    logic [ROW_BITS-1:0] leaf;
    logic [ROW_BITS-1:0] upper;
    logic [127:0]        row;

    cls_clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      ((valid1 & (stage1.select == 1'(i))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      leaf  <= leaf_freed;
      upper <= upper_freed;
      row   <= row1;
    end

    assign held_leaf[i]  = leaf;
    assign held_upper[i] = upper;
    assign held_row[i]   = row;
  end

  // ==========================================================================
  // L2, L3: search
  // ==========================================================================

  cls_buddy_search u_search (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .search_valid (valid2),
    .leaf_row     (held_leaf[stage2.select][LEAF_BITS-1:0]),
    .upper_row    (held_upper[stage2.select][L64_BASE+L64_BITS-1:0]),
    .size         (stage3.size),
    .found        (found3),
    .level        (level3),
    .index        (index3)
  );

  // ==========================================================================
  // L5: split and write back
  // ==========================================================================

  logic     allocated;
  logic     nospace;
  pointer_t entry_new;
  logic [7:0] split0;
  logic [7:0] split1;
  logic [7:0] split2;
  logic [7:0] taken1;
  logic [7:0] taken2;
  logic [7:0] taken3;
  logic [127:0] row_new;

  assign allocated = valid5 & found5;
  assign nospace   = valid5 & ~stage5.free & ~found5;

  // A failed search leaves the stored rows as they were read, so NOSPACE
  // writes nothing back.
  assign loop_write = valid5 & (stage5.free | found5);

  // the lower half is kept and each upper half is left free one level down
  assign split0 = granule5 | 8'd1;
  assign split1 = 8'(L16_BASE) + ({1'b0, granule5[7:1]} | 8'd1);
  assign split2 = 8'(L32_BASE) + ({2'b0, granule5[7:2]} | 8'd1);
  assign taken1 = 8'(L16_BASE) + {1'b0, granule5[7:1]};
  assign taken2 = 8'(L32_BASE) + {2'b0, granule5[7:2]};
  assign taken3 = 8'(L64_BASE) + {3'b0, granule5[7:3]};

  always_comb begin
    leaf_alloc  = held_leaf[stage5.select];
    upper_alloc = held_upper[stage5.select];
    if (allocated) begin
      case (level5)
        2'd0: leaf_alloc  = leaf_alloc  & ~bit_at(granule5);
        2'd1: upper_alloc = upper_alloc & ~bit_at(taken1);
        2'd2: upper_alloc = upper_alloc & ~bit_at(taken2);
        default: upper_alloc = upper_alloc & ~bit_at(taken3);
      endcase
      if ((stage5.size == 2'd0) && (level5 > 2'd0)) begin
        leaf_alloc = leaf_alloc | bit_at(split0);
      end
      if ((stage5.size <= 2'd1) && (level5 > 2'd1)) begin
        upper_alloc = upper_alloc | bit_at(split1);
      end
      if ((stage5.size <= 2'd2) && (level5 > 2'd2)) begin
        upper_alloc = upper_alloc | bit_at(split2);
      end
    end
  end

  // The new pointer row is formed in L4 and registered, so that L5 drives
  // the bank straight from a register.
  logic [127:0] row5;
  logic         row_clk;

  assign granule4 = index4 << level4;

  always_comb begin
    entry_new = '0;
    if (!stage4.free) begin
      entry_new.granule = granule4[2:0];
      entry_new.frame   = granule4[7:3];
      entry_new.size    = stage4.size;
      entry_new.valid   = 1'b1;
    end
    row_new = held_row[stage4.select];

    // Each position is compared instead of writing through a variable part
    // select. Yosys turns that write into a part select with a negative base,
    // and the netlist simulation in Verilator 5.046 reads it out of bounds.
    for (int k = 0; k < 8; k++) begin
      if (stage4.line[2:0] == 3'(k)) begin
        row_new[16*k +: 16] = entry_new;
      end
    end
  end

  cls_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (valid4 | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row5 <= row_new;
  end

  assign command_valid   = allocated;
  assign command_base    = stage5.base;
  assign command_frame   = granule5[7:3];
  assign command_granule = granule5[2:0];
  assign command_size    = stage5.size;
  assign command_slot    = stage5.slot;

  // an allocating write answers once its command has been granted
  assign respond_valid  = valid5 & (stage5.free | ~found5);
  assign respond_slot   = stage5.slot;
  assign respond_status = nospace ? ST_NOSPACE : ST_OK;
  assign credit_return  = nospace;

  // ==========================================================================
  // Page initialization
  // ==========================================================================

  // Init writes one pointer row in each odd cycle and both bitmap rows with
  // the first, and keeps every other loop out until the last row is written.
  cls_clock_gate u_init_gate (
    .clk         (clk),
    .enable      (init_start | init_active | init_done | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (init_clk)
  );

  always_ff @(posedge init_clk) begin
    if (!rst_n) begin
      init_active <= 1'b0;
      init_row    <= 3'd0;
      init_done   <= 1'b0;
    end else begin
      init_done <= init_active & ~even & (init_row == 3'd7);
      if (init_start) begin
        init_active <= 1'b1;
        init_row    <= 3'd0;
      end else if (init_active & ~even) begin
        init_active <= init_row != 3'd7;
        init_row    <= init_row + 3'd1;
      end
    end
  end

  always_ff @(posedge init_clk) begin
    if (init_start) begin
      init_page <= init_start_page;
    end
  end

  assign init_busy = init_active;

  // ==========================================================================
  // Pointer write port
  // ==========================================================================

  assign pointer_write = loop_write | (init_active & ~even);
  assign pointer_bank  = init_active ? init_page[0] : stage5.page[0];
  assign pointer_row   = init_active ? {init_page[5:1], init_row} : {stage5.page[5:1], stage5.line[5:3]};
  assign pointer_data  = init_active ? '0 : row5;

  // ==========================================================================
  // Hazard view
  // ==========================================================================

  assign loop2_valid = valid2;
  assign loop2_page  = stage2.page;
  assign loop2_line  = stage2.line;
  assign loop4_valid = valid4;
  assign loop4_write = valid4 & (stage4.free | found4);
  assign loop4_bank  = stage4.page[0];
  assign loop4_row   = {stage4.page[5:1], stage4.line[5:3]};
  assign loop5_row   = row5;

  assign pending = valid1 | valid2 | valid3 | valid4 | valid5 | init_active;

endmodule
