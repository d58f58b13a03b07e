// ============================================================================
// cls_return_buffer.sv
// Two-entry buffer for read returns
// ============================================================================

module cls_return_buffer
  import cls_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // read return, always accepted
  input  logic                            ret_valid,
  input  logic [SLOT_BITS-1:0]            ret_slot,
  input  logic [DATA_BITS-1:0]            ret_data,

  // check of a new entry against the slot table
  output logic                            check_valid,
  output logic [SLOT_BITS-1:0]            check_slot,
  input  logic                            check_ok,
  input  logic [TAG_BITS-1:0]             check_tag,
  input  logic [1:0]                      check_size,
  input  logic [2:0]                      check_granule,

  // entries offered to the output stage
  output logic [1:0]                      present,
  output logic [1:0][SLOT_BITS-1:0]       entry_slot,
  output logic [1:0][TAG_BITS-1:0]        entry_tag,
  output logic [1:0][1:0]                 entry_size,
  output logic [1:0][2:0]                 entry_granule,
  output logic [1:0][DATA_BITS-1:0]       entry_data,
  input  logic [1:0]                      queue,
  input  logic [1:0]                      release_entry,

  // drain into the staging buffer
  input  logic                            request_write,
  input  logic                            response_busy,
  output logic                            spare_drain,
  output logic                            drain_write,
  output logic [SLOT_BITS-1:0]            drain_slot,
  output logic [DATA_BITS-1:0]            drain_data,

  output logic                            full,
  output logic                            full_next,
  output logic                            dropped,
  output logic                            pending
);

  typedef enum logic [1:0] {
    EMPTY = 2'd0,
    NEW   = 2'd1,
    READY = 2'd2
  } state_t;

  state_t     state  [2];
  logic [1:0] queued;
  logic [1:0] is_new;
  logic [1:0] is_ready;
  logic [1:0] forced_drain;
  logic [1:0] drain;
  logic [1:0] arrive;
  logic [1:0] leaving;
  logic       new_index;
  logic       control_clk;

  for (genvar i = 0; i < 2; i++) begin : g_state
    assign is_new[i]   = state[i] == NEW;
    assign is_ready[i] = state[i] == READY;
  end

  assign full = (state[0] != EMPTY) & (state[1] != EMPTY);

  // ==========================================================================
  // Check
  // ==========================================================================

  // Returns arrive at most one a cycle and a new entry is checked in the
  // cycle after it arrives, so at most one entry is new.
  assign new_index   = is_new[1];
  assign check_valid = |is_new;

  // the slot of the newest return, kept apart so the check needs no select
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
      assert (!(&is_new));
    end
  end

  // ==========================================================================
  // Drain
  // ==========================================================================

  // When both entries are taken one of them must leave this cycle, because
  // the next return cannot be refused. A new entry goes first (written if its
  // slot is waiting, dropped otherwise), then a ready entry not in the output
  // stage. At most one entry is ever in the output stage.
  always_comb begin
    forced_drain = 2'b00;
    if (full) begin
      if (|is_new) begin
        forced_drain[new_index] = 1'b1;
      end else if (!queued[0]) begin
        forced_drain[0] = 1'b1;
      end else begin
        forced_drain[1] = 1'b1;
      end
    end
  end

  // An entry waits here for a place in the response queue. It goes to the
  // staging buffer early, when no request writes it, only while the output
  // stage reports its response queue busy at a contended port. This comes
  // before staging reads, so the choice uses registered state only. A new
  // entry is written only if its check passes.
  logic [1:0] spare;
  logic [1:0] spare_want;

  assign spare_want = ~queued & (is_ready | is_new) & {2{response_busy}};

  always_comb begin
    spare = 2'b00;
    if (~request_write & ~full) begin
      if (spare_want[0]) begin
        spare[0] = 1'b1;
      end else if (spare_want[1]) begin
        spare[1] = 1'b1;
      end
    end
  end

  assign spare_drain = |spare;
  assign present     = is_ready & ~queued & ~forced_drain & ~spare & {2{~|(queued & ~release_entry)}};
  assign drain       = forced_drain | spare;
  assign drain_write = |(drain & (is_ready | (is_new & {2{check_ok}})));
  assign drain_slot  = entry_slot[drain[1]];
  assign drain_data  = entry_data[drain[1]];
  assign leaving     = drain | (is_new & {2{~check_ok}}) | release_entry;

  // ==========================================================================
  // Arrival
  // ==========================================================================

  always_comb begin
    arrive = 2'b00;
    if (ret_valid) begin
      if (state[0] == EMPTY) begin
        arrive[0] = 1'b1;
      end else if (state[1] == EMPTY) begin
        arrive[1] = 1'b1;
      end else begin
        arrive = forced_drain;
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic                 data_clk;
    logic                 fields_clk;
    logic [SLOT_BITS-1:0] slot;
    logic [DATA_BITS-1:0] data;
    logic [TAG_BITS-1:0]  tag;
    logic [1:0]           size;
    logic [2:0]           granule;

    cls_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (arrive[i] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      slot <= ret_slot;
      data <= ret_data;
    end

    cls_clock_gate u_fields_gate (
      .clk         (clk),
      .enable      ((is_new[i] & check_ok) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (fields_clk)
    );

    always_ff @(posedge fields_clk) begin
      tag     <= check_tag;
      size    <= check_size;
      granule <= check_granule;
    end

    assign entry_slot[i]    = slot;
    assign entry_data[i]    = data;
    assign entry_tag[i]     = tag;
    assign entry_size[i]    = size;
    assign entry_granule[i] = granule;
  end

  // ==========================================================================
  // State
  // ==========================================================================

  logic [1:0] occupied_next;

  cls_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (ret_valid | (state[0] != EMPTY) | (state[1] != EMPTY) | dropped | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      state[0] <= EMPTY;
      state[1] <= EMPTY;
      queued   <= 2'b00;
      dropped  <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (arrive[i]) begin
          state[i] <= NEW;
        end else if (leaving[i]) begin
          state[i] <= EMPTY;
        end else if (is_new[i]) begin
          state[i] <= READY;
        end
        queued[i] <= (queued[i] | queue[i]) & ~release_entry[i];
      end
      dropped <= check_valid & ~check_ok;
    end
  end

  // a grant that frees an entry this cycle is not counted
  for (genvar i = 0; i < 2; i++) begin : g_next
    assign occupied_next[i] = arrive[i] | ((state[i] != EMPTY) & ~(drain[i] | (is_new[i] & ~check_ok)));
  end

  assign full_next = &occupied_next;
  assign pending   = (state[0] != EMPTY) | (state[1] != EMPTY);

endmodule
