// ============================================================================
// cls_return_buffer.sv
// Read return buffer ahead of the response queue
// ============================================================================

module cls_return_buffer
  import cls_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,

  // read return, always accepted
  input  logic                                      ret_valid,
  input  logic [SLOT_BITS-1:0]                      ret_slot,
  input  logic [DATA_BITS-1:0]                      ret_data,

  // check of a new entry against the slot table
  output logic                                      check_valid,
  output logic [SLOT_BITS-1:0]                      check_slot,
  input  logic                                      check_ok,
  input  logic [TAG_BITS-1:0]                       check_tag,
  input  logic [1:0]                                check_size,
  input  logic [2:0]                                check_granule,

  // oldest entry offered to the response queue, and the data of every entry
  output logic                                      present,
  output logic [RETURN_INDEX_BITS-1:0]              present_index,
  output logic [SLOT_BITS-1:0]                      present_slot,
  output logic [TAG_BITS-1:0]                       present_tag,
  output logic [1:0]                                present_size,
  output logic [2:0]                                present_granule,
  output logic [RETURN_ENTRIES-1:0][DATA_BITS-1:0]  entry_data,
  input  logic                                      queue,
  input  logic [RETURN_ENTRIES-1:0]                 release_entry,

  // drain into the staging buffer
  input  logic                                      request_write,
  input  logic                                      response_busy,
  output logic                                      spare_drain,
  output logic                                      drain_write,
  output logic [SLOT_BITS-1:0]                      drain_slot,
  output logic [DATA_BITS-1:0]                      drain_data,

  output logic                                      full,
  output logic                                      full_next,
  output logic                                      dropped,
  output logic                                      pending
);

  localparam int ENTRIES = RETURN_ENTRIES;

  typedef enum logic [1:0] {
    EMPTY = 2'd0,
    NEW   = 2'd1,
    READY = 2'd2
  } state_t;

  typedef logic [ENTRIES-1:0] mask_t;

  function automatic mask_t lowest(input mask_t candidates);
    lowest = candidates & (~candidates + mask_t'(1));
  endfunction

  function automatic logic [RETURN_INDEX_BITS-1:0] index_of(input mask_t one_hot);
    index_of = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (one_hot[i]) begin
        index_of = index_of | RETURN_INDEX_BITS'(i);
      end
    end
  endfunction

  state_t               state [ENTRIES];
  mask_t                occupied;
  mask_t                queued;
  mask_t                is_new;
  mask_t                is_ready;
  mask_t                forced_drain;
  mask_t                spare;
  mask_t                drain;
  mask_t                arrive;
  mask_t                leaving;
  mask_t                offer;
  mask_t                older [ENTRIES];
  logic [SLOT_BITS-1:0] slot  [ENTRIES];
  logic [TAG_BITS-1:0]  tag   [ENTRIES];
  logic [1:0]           size  [ENTRIES];
  logic [2:0]           granule [ENTRIES];
  logic                 control_clk;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_state
    assign occupied[i] = state[i] != EMPTY;
    assign is_new[i]   = state[i] == NEW;
    assign is_ready[i] = state[i] == READY;
  end

  // Full counts a granted entry as held, so that the staging port's order
  // needs registered state only.
  assign full = &occupied;

  // ==========================================================================
  // Check
  // ==========================================================================

  // Returns arrive at most one a cycle and a new entry is checked in the
  // cycle after it arrives, so at most one entry is new.
  assign check_valid = |is_new;

  logic slot_clk;

  cls_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (ret_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    check_slot <= ret_slot;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert ($onehot0(is_new));
    end
  end

  // ==========================================================================
  // Drain
  // ==========================================================================

  // A full buffer must give up an entry this cycle, because the next return
  // cannot be refused. It gives up the new entry (written if its slot is
  // waiting, dropped otherwise). The buffer fills only by an arrival, and a
  // full buffer drains before the next check, so a full buffer always holds
  // a new entry.
  assign forced_drain = is_new & {ENTRIES{full}};

  // An entry goes to the staging buffer early, when no request writes it,
  // only while the output stage reports its response queue busy at a
  // contended port. This comes before staging reads, so the choice uses
  // registered state only. A new entry is written only if its check passes.
  always_comb begin
    spare = '0;
    if (~request_write & ~full & response_busy) begin
      spare = lowest(~queued & (is_ready | is_new));
    end
  end

  assign spare_drain = |spare;
  assign drain       = forced_drain | spare;
  assign drain_write = |(drain & (is_ready | (is_new & {ENTRIES{check_ok}})));
  assign leaving     = drain | (is_new & {ENTRIES{~check_ok}}) | release_entry;

  always_comb begin
    drain_slot = '0;
    drain_data = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (drain[i]) begin
        drain_slot = drain_slot | slot[i];
        drain_data = drain_data | entry_data[i];
      end
    end
  end

  // ==========================================================================
  // Offer to the response queue
  // ==========================================================================

  // The oldest ready entry outside the response queue is offered, so that
  // no entry waits behind later returns.
  mask_t waiting;

  assign waiting = is_ready & ~queued & ~drain;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_offer
    assign offer[i] = waiting[i] & ~|(waiting & older[i]);
  end

  assign present       = |offer;
  assign present_index = index_of(offer);

  always_comb begin
    present_slot    = '0;
    present_tag     = '0;
    present_size    = '0;
    present_granule = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (offer[i]) begin
        present_slot    = present_slot | slot[i];
        present_tag     = present_tag | tag[i];
        present_size    = present_size | size[i];
        present_granule = present_granule | granule[i];
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert ($onehot0(offer));
      assert (!(full && !(|forced_drain)));
    end
  end

  // ==========================================================================
  // Arrival
  // ==========================================================================

  always_comb begin
    arrive = '0;
    if (ret_valid) begin
      if (!full) begin
        arrive = lowest(~occupied);
      end else begin
        arrive = forced_drain;
      end
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic                 data_clk;
    logic                 fields_clk;
    logic [SLOT_BITS-1:0] slot_held;
    logic [DATA_BITS-1:0] data;
    logic [TAG_BITS-1:0]  tag_held;
    logic [1:0]           size_held;
    logic [2:0]           granule_held;

    cls_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (arrive[i] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      slot_held <= ret_slot;
      data      <= ret_data;
    end

    cls_clock_gate u_fields_gate (
      .clk         (clk),
      .enable      ((is_new[i] & check_ok) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (fields_clk)
    );

    always_ff @(posedge fields_clk) begin
      tag_held     <= check_tag;
      size_held    <= check_size;
      granule_held <= check_granule;
    end

    assign slot[i]       = slot_held;
    assign entry_data[i] = data;
    assign tag[i]        = tag_held;
    assign size[i]       = size_held;
    assign granule[i]    = granule_held;
  end

  // ==========================================================================
  // State
  // ==========================================================================

  mask_t occupied_next;

  cls_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (ret_valid | (|occupied) | dropped | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // older[i][j]: entry j arrived before entry i
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      for (int i = 0; i < ENTRIES; i++) begin
        state[i] <= EMPTY;
        older[i] <= '0;
      end
      queued  <= '0;
      dropped <= 1'b0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (arrive[i]) begin
          state[i] <= NEW;
          older[i] <= occupied & ~leaving;
        end else begin
          if (leaving[i]) begin
            state[i] <= EMPTY;
          end else if (is_new[i]) begin
            state[i] <= READY;
          end
          older[i] <= older[i] & ~arrive;
        end
        queued[i] <= (queued[i] | (queue & offer[i])) & ~release_entry[i];
      end
      dropped <= check_valid & ~check_ok;
    end
  end

  // a grant that frees an entry this cycle is not counted
  assign occupied_next = arrive | (occupied & ~(drain | (is_new & {ENTRIES{~check_ok}})));
  assign full_next     = &occupied_next;
  assign pending       = |occupied;

endmodule
