// ============================================================================
// cls_request_queue.sv
// Slice input register and eight-entry request queue
// ============================================================================

module cls_request_queue
  import cls_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // request from the router
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [1:0]           in_opcode,
  input  logic [5:0]           in_page,
  input  logic [5:0]           in_line,
  input  logic [1:0]           in_class,
  input  logic [TAG_BITS-1:0]  in_tag,
  input  logic [BASE_BITS-1:0] in_base,
  input  logic [DATA_BITS-1:0] in_data,

  // resources needed by S0
  input  logic                 slot_valid,
  input  logic [SLOT_BITS-1:0] slot_next,
  input  logic                 slot_valid_next,
  input  logic                 return_full,
  input  logic                 return_full_next,

  // S0 slot and staging write
  output logic                 slot_offer,
  output logic                 slot_take,
  output logic [TAG_BITS-1:0]  take_tag,
  output logic                 stage_write,
  output logic [SLOT_BITS-1:0] stage_slot,
  output logic [DATA_BITS-1:0] stage_data,

  // head of the queue, or the input register when the queue is empty
  output logic                 head_valid,
  output logic [1:0]           head_opcode,
  output logic [5:0]           head_page,
  output logic [5:0]           head_line,
  output logic [1:0]           head_size,
  output logic [BASE_BITS-1:0] head_base,
  output logic [SLOT_BITS-1:0] head_slot,
  input  logic                 head_issue,

  output logic                 pending
);

  // Eight entries let the slice take a run of requests while its head waits
  // for a command credit, a page hazard or a return-buffer drain, so that
  // the router is not held behind it.
  localparam int DEPTH = 8;

  typedef struct packed {
    logic [1:0]           opcode;
    logic [5:0]           page;
    logic [5:0]           line;
    logic [1:0]           size;
    logic [BASE_BITS-1:0] base;
    logic [SLOT_BITS-1:0] slot;
  } entry_t;

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic                 input_valid;
  logic [1:0]           input_opcode;
  logic [5:0]           input_page;
  logic [5:0]           input_line;
  logic [1:0]           input_size;
  logic [TAG_BITS-1:0]  input_tag;
  logic [BASE_BITS-1:0] input_base;
  logic [DATA_BITS-1:0] input_data;
  logic                 transfer;
  logic                 input_clk;

  assign transfer = in_valid & in_ready;

  cls_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (transfer | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_opcode <= in_opcode;
    input_page   <= in_page;
    input_line   <= in_line;
    input_size   <= in_class;
    input_tag    <= in_tag;
    input_base   <= in_base;
    input_data   <= in_data;
  end

  // ==========================================================================
  // S0
  // ==========================================================================

  logic       input_init;
  logic       input_write;
  logic       input_can;
  logic       input_go;
  logic       input_valid_next;
  logic       leaves_next;
  logic [1:0] opcode_next;
  logic       push;
  logic       pop;
  logic [3:0] count;
  logic [3:0] count_next;
  logic [2:0] read_pointer;
  logic [2:0] write_pointer;
  entry_t     entries [DEPTH];
  entry_t     input_entry;

  assign input_init  = input_opcode == OP_INIT;
  assign input_write = input_opcode == OP_WRITE;

  // a staging write yields to a full return buffer
  assign input_can = input_valid & (input_init | slot_valid) & (~input_write | ~return_full);
  assign input_go  = input_can & (count != 4'(DEPTH));

  assign slot_offer  = input_valid;
  assign slot_take   = input_go & ~input_init;
  assign take_tag    = input_tag;
  assign stage_write = input_go & input_write;
  assign stage_slot  = slot_next;
  assign stage_data  = input_data;

  assign input_entry.opcode = input_opcode;
  assign input_entry.page   = input_page;
  assign input_entry.line   = input_line;
  assign input_entry.size   = input_size;
  assign input_entry.base   = input_base;
  assign input_entry.slot   = slot_next;

  // ==========================================================================
  // Queue
  // ==========================================================================

  logic queue_clk;
  logic control_clk;

  assign pop  = head_issue & (count != 4'd0);
  assign push = input_go & ~(head_issue & (count == 4'd0));

  entry_t head_entry;

  assign head_entry  = (count != 4'd0) ? entries[read_pointer] : input_entry;
  assign head_valid  = (count != 4'd0) | input_can;
  assign head_opcode = head_entry.opcode;
  assign head_page   = head_entry.page;
  assign head_line   = head_entry.line;
  assign head_size   = head_entry.size;
  assign head_base   = head_entry.base;
  assign head_slot   = head_entry.slot;

  cls_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (push | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (push) begin
      entries[write_pointer] <= input_entry;
    end
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  assign count_next = count + 4'(push) - 4'(pop);

  cls_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (input_valid | transfer | (count != 4'd0) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      input_valid   <= 1'b0;
      count         <= 4'd0;
      read_pointer  <= 3'd0;
      write_pointer <= 3'd0;
    end else begin
      input_valid   <= input_valid_next;
      count         <= count_next;
      read_pointer  <= read_pointer + 3'(pop);
      write_pointer <= write_pointer + 3'(push);
    end
  end

  // in_ready promises that the input register is empty next cycle or that
  // what it holds then can leave, so it follows the opcode arriving now and
  // the next state of every resource S0 uses.
  assign input_valid_next = transfer | (input_valid & ~input_go);
  assign opcode_next      = transfer ? in_opcode : input_opcode;
  assign leaves_next      = ((opcode_next == OP_INIT) | slot_valid_next)
                          & ((opcode_next != OP_WRITE) | ~return_full_next)
                          & (count_next != 4'(DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ~input_valid_next | leaves_next;
    end
  end

  assign pending = input_valid | (count != 4'd0);

endmodule
