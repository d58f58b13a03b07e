// ============================================================================
// cls_command_queue.sv
// Sixteen-entry memory command queue with issue credits
// ============================================================================

module cls_command_queue
  import cls_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // credits, taken in S1 by reads and writes
  input  logic                 credit_take,
  input  logic                 credit_return_classify,
  input  logic                 credit_return_loop,
  output logic                 credit_ok,

  // commands formed in classify and in L5, never in one cycle
  input  logic                 classify_push,
  input  logic                 classify_write,
  input  logic [BASE_BITS-1:0] classify_base,
  input  logic [4:0]           classify_frame,
  input  logic [2:0]           classify_granule,
  input  logic [1:0]           classify_size,
  input  logic [SLOT_BITS-1:0] classify_slot,
  input  logic                 loop_push,
  input  logic [BASE_BITS-1:0] loop_base,
  input  logic [4:0]           loop_frame,
  input  logic [2:0]           loop_granule,
  input  logic [1:0]           loop_size,
  input  logic [SLOT_BITS-1:0] loop_slot,

  // oldest command, or a read from classify when the queue is empty
  output logic                 head_valid,
  output logic                 head_stored,
  output logic                 head_write,
  output logic [BASE_BITS-1:0] head_base,
  output logic [4:0]           head_frame,
  output logic [2:0]           head_granule,
  output logic [1:0]           head_size,
  output logic [SLOT_BITS-1:0] head_slot,
  input  logic                 head_pop,

  // command behind the head, for an early staging read
  output logic                 second_valid,
  output logic                 second_write,
  output logic [BASE_BITS-1:0] second_base,
  output logic [4:0]           second_frame,
  output logic [2:0]           second_granule,
  output logic [1:0]           second_size,
  output logic [SLOT_BITS-1:0] second_slot,

  output logic                 pending
);

  localparam int DEPTH = 16;

  typedef struct packed {
    logic                 write;
    logic [BASE_BITS-1:0] base;
    logic [4:0]           frame;
    logic [2:0]           granule;
    logic [1:0]           size;
    logic [SLOT_BITS-1:0] slot;
  } command_t;

  command_t   entries [DEPTH];
  command_t   incoming;
  logic [4:0] count;
  logic [3:0] read_pointer;
  logic [3:0] write_pointer;
  logic [4:0] credits;
  logic       push;
  logic       pop;
  logic       bypass;
  logic       entry_clk;
  logic       control_clk;

  always_comb begin
    if (classify_push) begin
      incoming.write   = classify_write;
      incoming.base    = classify_base;
      incoming.frame   = classify_frame;
      incoming.granule = classify_granule;
      incoming.size    = classify_size;
      incoming.slot    = classify_slot;
    end else begin
      incoming.write   = 1'b1;
      incoming.base    = loop_base;
      incoming.frame   = loop_frame;
      incoming.granule = loop_granule;
      incoming.size    = loop_size;
      incoming.slot    = loop_slot;
    end
  end

  // an empty queue hands a read from classify straight to the output stage
  assign bypass      = (count == 5'd0) & classify_push & ~classify_write;
  assign head_stored = count != 5'd0;
  assign head_valid  = head_stored | bypass;

  command_t head;

  assign head         = entries[read_pointer];
  assign head_write   = head_stored ? head.write   : 1'b0;
  assign head_base    = head_stored ? head.base    : classify_base;
  assign head_frame   = head_stored ? head.frame   : classify_frame;
  assign head_granule = head_stored ? head.granule : classify_granule;
  assign head_size    = head_stored ? head.size    : classify_size;
  assign head_slot    = head_stored ? head.slot    : classify_slot;

  command_t second;

  assign second         = entries[read_pointer + 4'd1];
  assign second_valid   = count > 5'd1;
  assign second_write   = second.write;
  assign second_base    = second.base;
  assign second_frame   = second.frame;
  assign second_granule = second.granule;
  assign second_size    = second.size;
  assign second_slot    = second.slot;

  assign pop  = head_pop & head_stored;
  assign push = (classify_push | loop_push) & ~(bypass & head_pop);

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(classify_push && loop_push));
      assert (!(push && !pop && (count == 5'(DEPTH))));
    end
  end

  // ==========================================================================
  // Storage
  // ==========================================================================

  cls_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (push | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (push) begin
      entries[write_pointer] <= incoming;
    end
  end

  // ==========================================================================
  // Pointers and credits
  // ==========================================================================

  cls_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (push | head_pop | credit_take | credit_return_classify | credit_return_loop | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      count         <= 5'd0;
      read_pointer  <= 4'd0;
      write_pointer <= 4'd0;
      credits       <= 5'(DEPTH);
    end else begin
      count         <= count + 5'(push) - 5'(pop);
      read_pointer  <= read_pointer + 4'(pop);
      write_pointer <= write_pointer + 4'(push);
      credits       <= credits - 5'(credit_take) + 5'(head_pop)
                     + 5'(credit_return_classify) + 5'(credit_return_loop);
    end
  end

  assign credit_ok = credits != 5'd0;
  assign pending   = head_stored;

endmodule
