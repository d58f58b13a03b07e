// ============================================================================
// cls_pointer_lookup.sv
// Pointer banks, hazard check, lookup and classify stages
// ============================================================================

module cls_pointer_lookup
  import cls_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 even,

  // queue head
  input  logic                 head_valid,
  input  logic [1:0]           head_opcode,
  input  logic [5:0]           head_page,
  input  logic [5:0]           head_line,
  input  logic [1:0]           head_size,
  input  logic [BASE_BITS-1:0] head_base,
  input  logic [SLOT_BITS-1:0] head_slot,
  output logic                 head_issue,

  // page loop state seen in S1
  input  logic                 loop2_valid,
  input  logic [5:0]           loop2_page,
  input  logic [5:0]           loop2_line,
  input  logic                 loop4_valid,
  input  logic                 loop4_write,
  input  logic                 loop4_bank,
  input  logic [7:0]           loop4_row,
  input  logic [127:0]         loop5_row,
  input  logic                 init_busy,
  output logic                 init_start,
  output logic [5:0]           init_page,

  // command queue credits
  input  logic                 credit_ok,
  output logic                 credit_take,

  // pointer row writes from the loop and init, odd cycles only
  input  logic                 pointer_write,
  input  logic                 pointer_bank,
  input  logic [7:0]           pointer_row,
  input  logic [127:0]         pointer_data,

  // classify results
  output logic                 command_valid,
  output logic                 command_write,
  output logic [BASE_BITS-1:0] command_base,
  output logic [4:0]           command_frame,
  output logic [2:0]           command_granule,
  output logic [1:0]           command_size,
  output logic [SLOT_BITS-1:0] command_slot,
  output logic                 credit_return,
  output logic                 classify_valid,
  output logic                 slot_wait,
  output logic                 slot_respond,

  // page loop start, L0
  output logic                 loop_start,
  output logic                 loop_free,
  output logic [5:0]           loop_page,
  output logic [5:0]           loop_line,
  output logic [1:0]           loop_size,
  output logic [BASE_BITS-1:0] loop_base,
  output logic [SLOT_BITS-1:0] loop_slot,
  output logic                 loop_freeing,
  output logic [1:0]           loop_freed_size,
  output logic [7:0]           loop_freed,
  output logic [127:0]         loop_row,

  output logic                 pending
);

  // ==========================================================================
  // S1 issue and hazards
  // ==========================================================================

  logic                 stage_valid;
  logic [1:0]           stage_opcode;
  logic [5:0]           stage_page;
  logic [5:0]           stage_line;
  logic [1:0]           stage_size;
  logic [BASE_BITS-1:0] stage_base;
  logic [SLOT_BITS-1:0] stage_slot;
  logic [127:0]         stage_row;

  logic head_read;
  logic head_init;
  logic classify_busy;
  logic classify_page;
  logic loop_page_hit;
  logic hazard;
  logic lookup;

  assign head_read = head_opcode == OP_READ;
  assign head_init = head_opcode == OP_INIT;

  // a write or free in classify may start a loop this cycle
  assign classify_busy = stage_valid & even & (stage_opcode != OP_READ);
  assign classify_page = classify_busy & (stage_page == head_page)
                       & (~head_read | (stage_line == head_line));
  assign loop_page_hit = loop2_valid & (loop2_page == head_page)
                       & (~head_read | (loop2_line == head_line));

  // Reads wait only behind their own line and then take the loop's row by
  // forwarding. Writes and frees wait for the whole page, because they may
  // start a loop of their own.
  assign hazard = classify_page | loop_page_hit;

  always_comb begin
    head_issue = 1'b0;
    if (even & head_valid & ~init_busy) begin
      if (head_init) begin
        head_issue = ~classify_busy & ~loop2_valid & ~loop4_valid;
      end else begin
        head_issue = ~hazard & (credit_ok | (head_opcode == OP_FREE));
      end
    end
  end

  assign lookup      = head_issue & ~head_init;
  assign credit_take = lookup & (head_opcode != OP_FREE);
  assign init_start  = head_issue & head_init;
  assign init_page   = head_page;

  // ==========================================================================
  // Pointer banks
  // ==========================================================================

  logic [1:0]   bank_enable;
  logic [1:0]   bank_write;
  logic [7:0]   bank_address [2];
  logic [127:0] bank_data    [2];
  logic [7:0]   lookup_row;

  assign lookup_row = {head_page[5:1], head_line[5:3]};

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_write[b]   = pointer_write & (pointer_bank == 1'(b));
    assign bank_enable[b]  = bank_write[b] | (lookup & (head_page[0] == 1'(b)));
    assign bank_address[b] = bank_write[b] ? pointer_row : lookup_row;

    cls_sram_pointer u_bank (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data (pointer_data),
      .read_data  (bank_data[b])
    );

    // every lookup is captured in the cycle that follows it
    logic lookup_last;

    always @(posedge clk) begin
      lookup_last <= bank_enable[b] & ~bank_write[b];
      if (rst_n) begin
        assert (!lookup_last || (stage_valid && !even));
      end
    end
  end

  // ==========================================================================
  // Stage register, held through P and classify
  // ==========================================================================

  logic stage_clk;
  logic row_clk;
  logic forward;

  cls_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (lookup | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_opcode <= head_opcode;
    stage_page   <= head_page;
    stage_line   <= head_line;
    stage_size   <= head_size;
    stage_base   <= head_base;
    stage_slot   <= head_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (even) begin
      stage_valid <= lookup;
    end
  end

  // A loop in L4 writes its row in the next cycle, while the row being
  // looked up now is read out of the bank. That write replaces the stale
  // data, and the match is found here so that P only selects. This is the
  // only write that needs it. Classify follows P, a request that starts a
  // loop keeps every other loop off its page until its own L5, and no lookup
  // runs beside an init.
  always_ff @(posedge stage_clk) begin
    forward <= loop4_write & (loop4_bank == head_page[0]) & (loop4_row == lookup_row);
  end

  cls_clock_gate u_row_gate (
    .clk         (clk),
    .enable      ((stage_valid & ~even) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    stage_row <= forward ? loop5_row : bank_data[stage_page[0]];
  end

  // ==========================================================================
  // Classify
  // ==========================================================================

  pointer_t entry;
  logic     classify;
  logic     same_size;

  assign entry     = pointer_t'(stage_row[16*stage_line[2:0] +: 16]);
  assign classify  = stage_valid & even;
  assign same_size = entry.valid & (entry.size == stage_size);

  // reserved pointer bits are always written as zero
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!classify || (entry.reserved == '0));
    end
  end

  always_comb begin
    command_valid = 1'b0;
    command_write = 1'b0;
    slot_wait     = 1'b0;
    slot_respond  = 1'b0;
    credit_return = 1'b0;
    loop_start    = 1'b0;
    if (classify) begin
      case (stage_opcode)
        OP_READ: begin
          command_valid = entry.valid;
          slot_wait     = entry.valid;
          slot_respond  = ~entry.valid;
          credit_return = ~entry.valid;
        end
        OP_WRITE: begin
          command_valid = same_size;
          command_write = same_size;
          loop_start    = ~same_size;
        end
        OP_FREE: begin
          loop_start   = entry.valid;
          slot_respond = ~entry.valid;
        end
        default: begin
        end
      endcase
    end
  end

  assign classify_valid  = classify;
  assign command_base    = stage_base;
  assign command_frame   = entry.frame;
  assign command_granule = entry.granule;
  assign command_size    = entry.size;
  assign command_slot    = stage_slot;

  assign loop_free  = stage_opcode == OP_FREE;
  assign loop_page  = stage_page;
  assign loop_line  = stage_line;
  assign loop_size  = stage_size;
  assign loop_base  = stage_base;
  assign loop_slot  = stage_slot;
  assign loop_freeing    = entry.valid;
  assign loop_freed_size = entry.size;
  assign loop_freed      = {entry.frame, entry.granule};
  assign loop_row   = stage_row;

  assign pending = stage_valid;

endmodule
