// ============================================================================
// cls_slot_table.sv
// Staging slot allocation, response state and response offers
// ============================================================================

module cls_slot_table
  import cls_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // allocation in S0
  input  logic                 offer,
  input  logic                 take,
  input  logic [TAG_BITS-1:0]  take_tag,
  output logic [SLOT_BITS-1:0] slot_next,
  output logic                 slot_valid,
  output logic                 slot_valid_next,

  // classify
  input  logic                 classify_valid,
  input  logic                 classify_wait,
  input  logic                 classify_respond,
  input  logic [SLOT_BITS-1:0] classify_slot,
  input  logic [1:0]           classify_size,
  input  logic [2:0]           classify_granule,

  // page loop, L5
  input  logic                 loop_respond,
  input  logic [SLOT_BITS-1:0] loop_slot,
  input  logic [1:0]           loop_status,

  // words taken by the arbiters in the previous cycle
  input  logic                 written,
  input  logic [SLOT_BITS-1:0] written_slot,
  input  logic                 released,
  input  logic [SLOT_BITS-1:0] released_slot,

  // read return check and drain
  input  logic                 check_valid,
  input  logic [SLOT_BITS-1:0] check_slot,
  output logic                 check_ok,
  output logic [TAG_BITS-1:0]  check_tag,
  output logic [1:0]           check_size,
  output logic [2:0]           check_granule,
  input  logic                 drained,
  input  logic [SLOT_BITS-1:0] drained_slot,
  input  logic                 returns_held,

  // response without data
  output logic                 zero_valid,
  output logic [SLOT_BITS-1:0] zero_slot,
  output logic [TAG_BITS-1:0]  zero_tag,
  output logic [1:0]           zero_status,
  input  logic                 zero_taken,

  // read response waiting in the staging buffer
  output logic                 staged_valid,
  output logic                 staged_backlog,
  output logic [SLOT_BITS-1:0] staged_slot,
  output logic [TAG_BITS-1:0]  staged_tag,
  output logic [1:0]           staged_size,
  output logic [2:0]           staged_granule,
  input  logic                 staged_taken,

  output logic                 pending,

  // how few staging slots are free: 0 at 48 or more, 1 below 48, 2 below
  // 32, 3 below 16
  output logic [1:0]           pressure
);

  // ==========================================================================
  // Lowest set bit
  // ==========================================================================

  // Both searches are split in halves at every level, so the depth grows
  // with the log of the width. The top bit of eight is never looked at,
  // because it is the answer when the other seven are clear.
  function automatic logic [2:0] first8(input logic [6:0] bits);
    first8[2] = ~|bits[3:0];
    first8[1] = first8[2] ? ~|bits[5:4] : ~|bits[1:0];
    first8[0] = first8[2] ? (first8[1] ? ~bits[6] : ~bits[4]) : (first8[1] ? ~bits[2] : ~bits[0]);
  endfunction

  function automatic logic [SLOT_BITS:0] lowest(input logic [SLOTS-1:0] bits);
    logic [7:0] group_any;
    logic [2:0] group_first [8];
    logic [2:0] group;
    for (int g = 0; g < 8; g++) begin
      group_any[g]   = |bits[8*g +: 8];
      group_first[g] = first8(bits[8*g +: 7]);
    end
    group  = first8(group_any[6:0]);
    lowest = {|group_any, group, group_first[group]};
  endfunction

  // first set bit above the last slot served, else the lowest
  function automatic logic [SLOT_BITS:0] next_after(input logic [SLOTS-1:0] bits,
                                                    input logic [SLOT_BITS-1:0] last);
    logic [SLOT_BITS:0] above;
    above      = lowest(bits & ~((SLOTS'(2) << last) - SLOTS'(1)));
    next_after = above[SLOT_BITS] ? above : lowest(bits);
  endfunction

  // ==========================================================================
  // Per-slot flags
  // ==========================================================================

  logic [SLOTS-1:0] free;
  logic [SLOTS-1:0] waiting;
  logic [SLOTS-1:0] ready;
  logic [SLOTS-1:0] staged;
  logic [SLOTS-1:0] take_mask;
  logic [SLOTS-1:0] offer_mask;
  logic [SLOTS-1:0] classify_mask;
  logic [SLOTS-1:0] wait_mask;
  logic [SLOTS-1:0] check_mask;
  logic [SLOTS-1:0] respond_mask;
  logic [SLOTS-1:0] loop_mask;
  logic [SLOTS-1:0] written_mask;
  logic [SLOTS-1:0] released_mask;
  logic [SLOTS-1:0] drained_mask;
  logic [SLOTS-1:0] zero_mask;
  logic [SLOTS-1:0] staged_mask;
  logic             events;
  logic             refresh;
  logic             flag_clk;

  assign check_ok = waiting[check_slot];

  assign take_mask     = take                      ? (SLOTS'(1) << slot_next)     : '0;
  assign offer_mask    = (offer & slot_valid)      ? (SLOTS'(1) << slot_next)     : '0;
  assign classify_mask = classify_valid            ? (SLOTS'(1) << classify_slot) : '0;
  assign wait_mask     = classify_wait             ? (SLOTS'(1) << classify_slot) : '0;
  assign respond_mask  = classify_respond          ? (SLOTS'(1) << classify_slot) : '0;
  assign loop_mask     = loop_respond              ? (SLOTS'(1) << loop_slot)     : '0;
  assign written_mask  = written                   ? (SLOTS'(1) << written_slot)  : '0;
  assign released_mask = released                  ? (SLOTS'(1) << released_slot) : '0;
  assign check_mask    = (check_valid & check_ok)  ? (SLOTS'(1) << check_slot)    : '0;
  assign drained_mask  = drained                   ? (SLOTS'(1) << drained_slot)  : '0;
  assign zero_mask     = zero_taken                ? (SLOTS'(1) << zero_slot)     : '0;
  assign staged_mask   = staged_taken              ? (SLOTS'(1) << staged_slot)   : '0;

  // Every term is registered or nearly so. Each stands for the later
  // handshake that may change a flag (an offer for a take, a held return for
  // a drain, an offered response for its removal).
  assign events = offer | classify_valid | loop_respond | written | released
                | check_valid | returns_held | zero_valid | staged_valid;

  cls_clock_gate u_flag_gate (
    .clk         (clk),
    .enable      (events | refresh | (|ready) | ~slot_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (flag_clk)
  );

  // The offers are formed from last cycle's flags, so the gate stays open
  // for one cycle after the flags change, and for as long as responses wait
  // or no free slot is offered.
  always_ff @(posedge flag_clk) begin
    if (!rst_n) begin
      free    <= '1;
      waiting <= '0;
      ready   <= '0;
      staged  <= '0;
      refresh <= 1'b0;
    end else begin
      free    <= (free & ~take_mask) | released_mask;
      waiting <= (waiting & ~check_mask) | wait_mask;
      ready   <= (ready & ~zero_mask & ~staged_mask) | respond_mask | loop_mask | written_mask | drained_mask;
      staged  <= (staged & ~staged_mask) | drained_mask;
      refresh <= events;
    end
  end

  // ==========================================================================
  // Next free slot and next response
  // ==========================================================================

  // Each search leaves out the slot it offers now, whether or not that slot
  // is taken this cycle, to keep the handshake off the search path.
  logic [SLOTS-1:0]   free_offered;
  logic [SLOTS-1:0]   zero_offered;
  logic [SLOT_BITS:0] free_first;
  logic [SLOT_BITS:0] zero_first;

  assign free_offered   = slot_valid   ? (SLOTS'(1) << slot_next)   : '0;
  assign zero_offered   = zero_valid   ? (SLOTS'(1) << zero_slot)   : '0;

  // Responses without data are served in turn by slot index. An offered
  // slot stays offered until it is taken, and the search then goes on from
  // the slot after it.
  assign free_first      = lowest(free & ~free_offered);
  assign zero_first      = next_after(ready & ~staged & ~zero_offered, zero_slot);
  assign slot_valid_next = free_first[SLOT_BITS];

  // Staged responses leave in the order of their drains. Served in turn by
  // slot index, one could wait behind every response staged while the turn
  // passed it, and at full load a read then waited over 600 cycles.
  logic [SLOT_BITS-1:0] staged_order [SLOTS];
  logic [SLOT_BITS-1:0] order_write;
  logic [SLOT_BITS-1:0] order_read;
  logic [SLOT_BITS:0]   order_count;
  logic                 order_load;

  assign order_load = (~staged_valid | staged_taken) & (order_count != '0);

  for (genvar i = 0; i < SLOTS; i++) begin : g_order
    logic                 order_clk;
    logic [SLOT_BITS-1:0] entry;

    cls_clock_gate u_order_gate (
      .clk         (clk),
      .enable      ((drained & (order_write == SLOT_BITS'(i))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (order_clk)
    );

    always_ff @(posedge order_clk) begin
      entry <= drained_slot;
    end

    assign staged_order[i] = entry;
  end

  always_ff @(posedge flag_clk) begin
    if (!rst_n) begin
      slot_valid   <= 1'b1;
      slot_next    <= '0;
      zero_valid   <= 1'b0;
      zero_slot    <= '0;
      staged_valid <= 1'b0;
      staged_slot  <= '0;
      order_write  <= '0;
      order_read   <= '0;
      order_count  <= '0;
      staged_backlog <= 1'b0;
    end else begin
      slot_valid   <= free_first[SLOT_BITS];
      slot_next    <= free_first[SLOT_BITS-1:0];
      if (~zero_valid | zero_taken) begin
        zero_valid <= zero_first[SLOT_BITS];
        if (zero_first[SLOT_BITS]) begin
          zero_slot <= zero_first[SLOT_BITS-1:0];
        end
      end
      if (~staged_valid | staged_taken) begin
        staged_valid <= order_load;
        if (order_load) begin
          staged_slot <= staged_order[order_read];
        end
      end
      order_write <= order_write + SLOT_BITS'(drained);
      order_read  <= order_read + SLOT_BITS'(order_load);
      order_count <= order_count + (SLOT_BITS + 1)'(drained) - (SLOT_BITS + 1)'(order_load);
      staged_backlog <= order_count >= (SLOT_BITS + 1)'(STAGED_BACKLOG);
    end
  end

  // ==========================================================================
  // Per-slot fields
  // ==========================================================================

  logic [TAG_BITS-1:0] tags      [SLOTS];
  logic [1:0]          sizes     [SLOTS];
  logic [2:0]          granules  [SLOTS];
  logic [1:0]          statuses  [SLOTS];

  for (genvar i = 0; i < SLOTS; i++) begin : g_field
    logic                entry_clk;
    logic [TAG_BITS-1:0] tag;
    logic [1:0]          size;
    logic [2:0]          granule;
    logic [1:0]          status;

    // The tag goes into the offered slot whether or not the request takes it
    // this cycle, and classify writes the fields of every request it sees,
    // so that each enable comes straight from a register. With no slot free,
    // slot_next reads 63, a held slot, so the tag write also needs
    // slot_valid.
    cls_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (offer_mask[i] | classify_mask[i] | loop_mask[i] | written_mask[i] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (offer_mask[i]) begin
        tag <= take_tag;
      end
      if (classify_mask[i]) begin
        size    <= classify_size;
        granule <= classify_granule;
      end
      if (loop_mask[i]) begin
        status <= loop_status;
      end else if (classify_mask[i] | written_mask[i]) begin
        status <= ST_OK;
      end
    end

    assign tags[i]     = tag;
    assign sizes[i]    = size;
    assign granules[i] = granule;
    assign statuses[i] = status;
  end

  assign check_tag     = tags[check_slot];
  assign check_size    = sizes[check_slot];
  assign check_granule = granules[check_slot];

  assign zero_tag       = tags[zero_slot];
  assign zero_status    = statuses[zero_slot];
  assign staged_tag     = tags[staged_slot];
  assign staged_size    = sizes[staged_slot];
  assign staged_granule = granules[staged_slot];

  // ==========================================================================
  // Pressure
  // ==========================================================================

  // The arbiters at the top serve the slices with the fewest free slots
  // first. At full load the ports are busy in nearly every cycle, and under
  // plain round robin one slice's share of them stays a quarter however
  // many of its slots are taken, so a slice that drew more requests filled
  // its slots and stopped acceptance for all.
  logic [SLOT_BITS:0] free_count;

  // Both registers change only in cycles that change the free flags and the
  // cycle after, which the flag gate covers.
  always_ff @(posedge flag_clk) begin
    if (!rst_n) begin
      free_count <= (SLOT_BITS + 1)'(SLOTS);
      pressure   <= 2'd0;
    end else begin
      free_count <= free_count - (SLOT_BITS + 1)'(take) + (SLOT_BITS + 1)'(released);
      if (free_count < (SLOT_BITS + 1)'(16)) begin
        pressure <= 2'd3;
      end else if (free_count < (SLOT_BITS + 1)'(32)) begin
        pressure <= 2'd2;
      end else if (free_count < (SLOT_BITS + 1)'(48)) begin
        pressure <= 2'd1;
      end else begin
        pressure <= 2'd0;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      // the count follows the free flags
      assert (free_count == (SLOT_BITS + 1)'($countones(free)));

      // every staged slot is offered or queued once
      assert ($countones(staged) == int'(order_count) + int'(staged_valid));
    end
  end

  assign pending = (|ready) | zero_valid | staged_valid | refresh | ~slot_valid;

endmodule
