// ============================================================================
// cls_router.sv
// Request router, skid entry and own responses
// ============================================================================

module cls_router
  import cls_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // request port register
  input  logic                      arrived,
  input  logic [DATA_BITS-1:0]      port_data,
  input  logic [LINE_ADDR_BITS-1:0] port_address,
  input  logic [1:0]                port_class,
  input  logic [1:0]                port_opcode,
  input  logic [TAG_BITS-1:0]       port_tag,
  input  logic                      accepting,
  output logic                      ready_next,

  // configuration
  input  logic [WINDOW_BITS-1:0]    window_base,
  input  logic [255:0]              mapped,
  input  logic                      drain_hold,
  output logic                      idle,

  // page init
  input  logic                      init_request,
  input  logic [7:0]                init_index,
  output logic                      init_taken,

  // directory
  output logic                      dir_read,
  output logic [7:0]                dir_index,
  input  logic                      bubble,
  input  logic [BASE_BITS-1:0]      dir_base,
  output logic                      base_fresh,

  // slice inputs
  output logic [3:0]                in_valid,
  input  logic [3:0]                in_ready,
  output logic [1:0]                in_opcode,
  output logic [5:0]                in_page,
  output logic [5:0]                in_line,
  output logic [1:0]                in_class,
  output logic [TAG_BITS-1:0]       in_tag,
  output logic [BASE_BITS-1:0]      in_base,
  output logic [DATA_BITS-1:0]      in_data,

  // own responses
  output logic                      own_valid,
  output logic [TAG_BITS-1:0]       own_tag,
  output logic [1:0]                own_status,
  input  logic                      own_taken
);

  localparam logic [1:0] RESERVED_OPCODE = 2'd3;
  localparam int         OWN_DEPTH       = 4;

  // --------------------------------------------------------------------------
  // Head of the request entries
  // --------------------------------------------------------------------------

  // The skid entry is needed because req_ready comes from a flop and so is
  // decided a cycle before the router knows whether the target slice takes
  // its request.
  logic                      port_held;
  logic                      port_live;
  logic                      skid_live;
  logic [DATA_BITS-1:0]      skid_data;
  logic [LINE_ADDR_BITS-1:0] skid_address;
  logic [1:0]                skid_class;
  logic [1:0]                skid_opcode;
  logic [TAG_BITS-1:0]       skid_tag;

  logic                      head_live;
  logic [DATA_BITS-1:0]      head_data;
  logic [LINE_ADDR_BITS-1:0] head_address;
  logic [1:0]                head_class;
  logic [1:0]                head_opcode;
  logic [TAG_BITS-1:0]       head_tag;

  assign port_live    = arrived | port_held;
  assign head_live    = skid_live | port_live;
  assign head_data    = skid_live ? skid_data    : port_data;
  assign head_address = skid_live ? skid_address : port_address;
  assign head_class   = skid_live ? skid_class   : port_class;
  assign head_opcode  = skid_live ? skid_opcode  : port_opcode;
  assign head_tag     = skid_live ? skid_tag     : port_tag;

  // --------------------------------------------------------------------------
  // Classification
  // --------------------------------------------------------------------------

  logic [PAGE_BITS-1:0] head_page;
  logic [7:0]           head_index;
  logic                 in_window;
  logic                 reserved;
  logic                 to_own;
  logic [1:0]           head_status;

  assign head_page   = head_address[LINE_ADDR_BITS-1:6];
  assign head_index  = head_page[7:0];
  assign in_window   = (head_page[PAGE_BITS-1:8] == window_base);
  assign reserved    = (head_opcode == RESERVED_OPCODE);
  assign to_own      = reserved | ~in_window | ~mapped[head_index];
  assign head_status = reserved  ? ST_OK :
                       in_window ? ST_UNMAPPED :
                                   ST_MISS;

  // --------------------------------------------------------------------------
  // Moves
  // --------------------------------------------------------------------------

  logic       issue_live;
  logic [1:0] issue_slice;
  logic       issue_taken;
  logic       issue_free;
  logic       inject;
  logic       head_go;
  logic       issue_request;
  logic       issue_load;
  logic       push;
  logic       skid_go;
  logic       port_go;
  logic       skid_load;
  logic       skid_live_next;
  logic       port_held_next;
  logic       own_room;
  logic [2:0] own_count;

  assign issue_taken = issue_live & in_ready[issue_slice];
  assign issue_free  = ~issue_live | issue_taken;

  // An init takes the slice input ahead of the head. A directory bubble
  // stops only requests that would read the directory.
  assign inject        = init_request & issue_free;
  assign head_go       = head_live & (to_own | (issue_free & ~inject & ~bubble));
  assign issue_request = head_go & ~to_own;
  assign issue_load    = issue_request | inject;
  assign push          = head_go & to_own;

  // The port entry spills into the skid entry only when that is empty.
  // Behind a leaving skid entry it stays put and becomes the head, so a
  // refusal costs only one accepted cycle.
  assign skid_go        = skid_live & head_go;
  assign port_go        = ~skid_live & port_live & head_go;
  assign skid_load      = port_live & ~port_go & ~skid_live;
  assign skid_live_next = skid_load | (skid_live & ~skid_go);
  assign port_held_next = port_live & ~port_go & ~skid_load;

  // Acceptance stops while the own-response queue could not take a response
  // for every request that may still be accepted, since responses leave it
  // only when the response port has room.
  assign own_room = (4'(own_count) + 4'(push) + 4'(accepting | port_held_next) +
                     4'(skid_live_next) + 4'd1) <= 4'(OWN_DEPTH);

  assign ready_next = ~skid_live_next & own_room & ~drain_hold;
  assign idle       = ~port_live & ~skid_live & ~issue_live & ~accepting;
  assign init_taken = inject;
  assign dir_read   = issue_request;
  assign dir_index  = head_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_held  <= 1'b0;
      skid_live  <= 1'b0;
      issue_live <= 1'b0;
      base_fresh <= 1'b0;
    end else begin
      port_held  <= port_held_next;
      skid_live  <= skid_live_next;
      issue_live <= issue_load | (issue_live & ~issue_taken);
      base_fresh <= issue_request;
    end
  end

  // --------------------------------------------------------------------------
  // Skid entry
  // --------------------------------------------------------------------------

  // The router's gates open on register state alone: a request at the port
  // entry, in the skid entry or an init awaited. The slices' in_ready, which
  // decides whether the head leaves, reaches only the load multiplexers in
  // front of the registers, whose path is timed against the registers' own
  // clock rather than the earlier clock of the gate. An empty skid entry may
  // load a word that it never keeps, since skid_live stays low.
  logic skid_clk;
  logic skid_open;
  logic issue_open;
  logic base_open;

  assign skid_open  = port_live & ~skid_live;
  assign issue_open = head_live | init_request;
  assign base_open  = base_fresh | init_request;

  cls_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_open | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data    <= port_data;
    skid_address <= port_address;
    skid_class   <= port_class;
    skid_opcode  <= port_opcode;
    skid_tag     <= port_tag;
  end

  // --------------------------------------------------------------------------
  // Slice input stage
  // --------------------------------------------------------------------------

  logic                 control_clk;
  logic                 data_clk;
  logic                 base_clk;
  logic [1:0]           issue_opcode;
  logic [5:0]           issue_page;
  logic [5:0]           issue_line;
  logic [1:0]           issue_class;
  logic [TAG_BITS-1:0]  issue_tag;
  logic [DATA_BITS-1:0] issue_data;
  logic [BASE_BITS-1:0] issue_base;

  cls_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (issue_open | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  cls_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (head_live | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // The directory word is valid only in the cycle after its read, so a
  // request that waits keeps its base here.
  cls_clock_gate u_base_gate (
    .clk         (clk),
    .enable      (base_open | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge control_clk) begin
    if (inject) begin
      issue_opcode <= OP_INIT;
      issue_slice  <= init_index[1:0];
      issue_page   <= init_index[7:2];
      issue_line   <= '0;
      issue_class  <= '0;
      issue_tag    <= '0;
    end else if (issue_request) begin
      issue_opcode <= head_opcode;
      issue_slice  <= head_index[1:0];
      issue_page   <= head_index[7:2];
      issue_line   <= head_address[5:0];
      issue_class  <= head_class;
      issue_tag    <= head_tag;
    end
  end

  always_ff @(posedge data_clk) begin
    if (issue_request) begin
      issue_data <= head_data;
    end
  end

  always_ff @(posedge base_clk) begin
    if (base_fresh | inject) begin
      issue_base <= inject ? '0 : dir_base;
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      in_valid[k] = issue_live & (issue_slice == 2'(k));
    end
  end

  assign in_opcode = issue_opcode;
  assign in_page   = issue_page;
  assign in_line   = issue_line;
  assign in_class  = issue_class;
  assign in_tag    = issue_tag;
  assign in_data   = issue_data;
  assign in_base   = base_fresh ? dir_base : issue_base;

  // --------------------------------------------------------------------------
  // Own response queue
  // --------------------------------------------------------------------------

  logic                own_clk;
  logic [1:0]          write_pointer;
  logic [1:0]          read_pointer;
  logic [TAG_BITS+1:0] own_entries [OWN_DEPTH];
  logic [TAG_BITS+1:0] own_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_count     <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      own_count     <= own_count + 3'(push) - 3'(own_taken);
      write_pointer <= write_pointer + 2'(push);
      read_pointer  <= read_pointer + 2'(own_taken);
    end
  end

  cls_clock_gate u_own_gate (
    .clk         (clk),
    .enable      (push | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (own_clk)
  );

  always_ff @(posedge own_clk) begin
    own_entries[write_pointer] <= {head_tag, head_status};
  end

  assign own_head   = own_entries[read_pointer];
  assign own_valid  = (own_count != '0);
  assign own_tag    = own_head[TAG_BITS+1:2];
  assign own_status = own_head[1:0];

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && !own_taken && own_count == 3'(OWN_DEPTH)));
      assert (!(arrived && port_held));
      assert (!(own_taken && !own_valid));
      // every load falls inside its gate's opening
      assert (!skid_load || skid_open);
      assert (!issue_load || issue_open);
      assert (!(base_fresh || inject) || base_open);
    end
  end

endmodule
