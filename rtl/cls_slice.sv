// ============================================================================
// cls_slice.sv
// Slice partition of the compressed line store
// ============================================================================

module cls_slice
  import cls_pkg::*;
(
  // clock, reset (synchronous, registered at the top), scan
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     scan_mode,
  input  logic [SLICE_CHAINS-1:0]  scan_in,
  output logic [SLICE_CHAINS-1:0]  scan_out,

  // request from the router
  input  logic                     in_valid,
  output logic                     in_ready,
  input  logic [1:0]               in_opcode,
  input  logic [5:0]               in_page,
  input  logic [5:0]               in_line,
  input  logic [1:0]               in_class,
  input  logic [TAG_BITS-1:0]      in_tag,
  input  logic [BASE_BITS-1:0]     in_base,
  input  logic [DATA_BITS-1:0]     in_data,

  // read return broadcast
  input  logic                     ret_valid,
  input  logic [SLOT_BITS-1:0]     ret_slot,
  input  logic [DATA_BITS-1:0]     ret_data,

  // response to the response arbiter
  output logic                     rsp_req,
  input  logic                     rsp_grant,
  output logic [1:0]               rsp_class,
  output logic [TAG_BITS-1:0]      rsp_tag,
  output logic [1:0]               rsp_status,
  output logic                     rsp_has_data,

  // memory command to the command arbiter
  output logic                     cmd_req,
  input  logic                     cmd_grant,
  output logic                     cmd_write,
  output logic [MEM_ADDR_BITS-1:0] cmd_addr,
  output logic [MASK_BITS-1:0]     cmd_mask,
  output logic [SLOT_BITS-1:0]     cmd_slot,

  // shared data of the granted response or command
  output logic [DATA_BITS-1:0]     dout,

  // how few staging slots are free, for both arbiters (0 to 3)
  output logic [1:0]               pressure,

  // status to the top
  output logic                     active,
  output logic                     busy,
  output logic                     init_done,
  output logic [5:0]               init_page,
  output logic                     return_dropped
);

  // the flow stitches the chains
  logic unused_scan;

  assign scan_out    = '0;
  assign unused_scan = ^{scan_in, scan_mode};

  // ==========================================================================
  // Cycle parity
  // ==========================================================================

  // Lookups and loop starts use even cycles, pointer and bitmap writes odd
  // ones, so each single-port bank sees at most one access a cycle.
  logic phase;
  logic even;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  assign even = ~phase;

  // ==========================================================================
  // Nets
  // ==========================================================================

  // S0
  logic                 slot_valid;
  logic [SLOT_BITS-1:0] slot_next;
  logic                 slot_valid_next;
  logic                 slot_offer;
  logic                 slot_take;
  logic [TAG_BITS-1:0]  take_tag;
  logic                 stage_write;
  logic [SLOT_BITS-1:0] stage_slot;
  logic [DATA_BITS-1:0] stage_data;

  // queue head
  logic                 head_valid;
  logic [1:0]           head_opcode;
  logic [5:0]           head_page;
  logic [5:0]           head_line;
  logic [1:0]           head_size;
  logic [BASE_BITS-1:0] head_base;
  logic [SLOT_BITS-1:0] head_slot;
  logic                 head_issue;

  // lookup and classify
  logic                 credit_ok;
  logic                 credit_take;
  logic                 classify_command;
  logic                 classify_write;
  logic [BASE_BITS-1:0] classify_base;
  logic [4:0]           classify_frame;
  logic [2:0]           classify_granule;
  logic [1:0]           classify_size;
  logic [SLOT_BITS-1:0] classify_slot;
  logic                 classify_credit;
  logic                 classify_valid;
  logic                 classify_wait;
  logic                 classify_respond;

  // page loop
  logic                 loop_start;
  logic                 loop_free;
  logic [5:0]           loop_page;
  logic [5:0]           loop_line;
  logic [1:0]           loop_size;
  logic [BASE_BITS-1:0] loop_base;
  logic [SLOT_BITS-1:0] loop_slot;
  logic                 loop_freeing;
  logic [1:0]           loop_freed_size;
  logic [7:0]           loop_freed;
  logic [127:0]         loop_row;
  logic                 init_start;
  logic [5:0]           init_start_page;
  logic                 init_busy;
  logic                 loop2_valid;
  logic [5:0]           loop2_page;
  logic [5:0]           loop2_line;
  logic                 loop4_valid;
  logic                 loop4_write;
  logic                 loop4_bank;
  logic [7:0]           loop4_row;
  logic [127:0]         loop5_row;
  logic                 pointer_write;
  logic                 pointer_bank;
  logic [7:0]           pointer_row;
  logic [127:0]         pointer_data;
  logic                 loop_command;
  logic [BASE_BITS-1:0] loop_command_base;
  logic [4:0]           loop_command_frame;
  logic [2:0]           loop_command_granule;
  logic [1:0]           loop_command_size;
  logic [SLOT_BITS-1:0] loop_command_slot;
  logic                 loop_respond;
  logic [SLOT_BITS-1:0] loop_respond_slot;
  logic [1:0]           loop_status;
  logic                 loop_credit;

  // command queue head
  logic                 command_valid;
  logic                 command_stored;
  logic                 command_write;
  logic [BASE_BITS-1:0] command_base;
  logic [4:0]           command_frame;
  logic [2:0]           command_granule;
  logic [1:0]           command_size;
  logic [SLOT_BITS-1:0] command_slot;
  logic                 command_pop;
  logic                 second_valid;
  logic                 second_write;
  logic [BASE_BITS-1:0] second_base;
  logic [4:0]           second_frame;
  logic [2:0]           second_granule;
  logic [1:0]           second_size;
  logic [SLOT_BITS-1:0] second_slot;

  // return buffer
  logic                            check_valid;
  logic [SLOT_BITS-1:0]            check_slot;
  logic                            check_ok;
  logic [TAG_BITS-1:0]             check_tag;
  logic [1:0]                      check_size;
  logic [2:0]                      check_granule;
  logic                                     return_present;
  logic [RETURN_INDEX_BITS-1:0]             return_index;
  logic [SLOT_BITS-1:0]                     return_slot;
  logic [TAG_BITS-1:0]                      return_tag;
  logic [1:0]                               return_size;
  logic [2:0]                               return_granule;
  logic [RETURN_ENTRIES-1:0][DATA_BITS-1:0] return_data;
  logic                                     return_queue;
  logic [RETURN_ENTRIES-1:0]                return_release;
  logic                            spare_drain;
  logic                            response_busy;
  logic                            drain_write;
  logic [SLOT_BITS-1:0]            drain_slot;
  logic [DATA_BITS-1:0]            drain_data;
  logic                            return_full;
  logic                            return_full_next;

  // responses offered by the slot table
  logic                 zero_valid;
  logic [SLOT_BITS-1:0] zero_slot;
  logic [TAG_BITS-1:0]  zero_tag;
  logic [1:0]           zero_status;
  logic                 zero_taken;
  logic                 staged_valid;
  logic                 staged_backlog;
  logic [SLOT_BITS-1:0] staged_slot;
  logic [TAG_BITS-1:0]  staged_tag;
  logic [1:0]           staged_size;
  logic [2:0]           staged_granule;
  logic                 staged_taken;

  // staging port and output
  logic                 fetch_allowed;
  logic                 fetch;
  logic [SLOT_BITS-1:0] fetch_slot;
  logic                 fetch_capture;
  logic [DATA_BITS-1:0] fetch_data;
  logic                 granted_write;
  logic [SLOT_BITS-1:0] written_slot;
  logic                 granted_response;
  logic [SLOT_BITS-1:0] released_slot;

  // activity
  logic request_pending;
  logic lookup_pending;
  logic loop_pending;
  logic command_queue_pending;
  logic return_pending;
  logic output_pending;
  logic output_command_pending;
  logic slot_pending;

  // ==========================================================================
  // Input register and request queue
  // ==========================================================================

  cls_request_queue u_request_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_opcode        (in_opcode),
    .in_page          (in_page),
    .in_line          (in_line),
    .in_class         (in_class),
    .in_tag           (in_tag),
    .in_base          (in_base),
    .in_data          (in_data),
    .slot_valid       (slot_valid),
    .slot_next        (slot_next),
    .slot_valid_next  (slot_valid_next),
    .return_full      (return_full),
    .return_full_next (return_full_next),
    .slot_offer       (slot_offer),
    .slot_take        (slot_take),
    .take_tag         (take_tag),
    .stage_write      (stage_write),
    .stage_slot       (stage_slot),
    .stage_data       (stage_data),
    .head_valid       (head_valid),
    .head_opcode      (head_opcode),
    .head_page        (head_page),
    .head_line        (head_line),
    .head_size        (head_size),
    .head_base        (head_base),
    .head_slot        (head_slot),
    .head_issue       (head_issue),
    .pending          (request_pending)
  );

  // ==========================================================================
  // Slots
  // ==========================================================================

  cls_slot_table u_slot_table (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .offer            (slot_offer),
    .take             (slot_take),
    .take_tag         (take_tag),
    .slot_next        (slot_next),
    .slot_valid       (slot_valid),
    .slot_valid_next  (slot_valid_next),
    .classify_valid   (classify_valid),
    .classify_wait    (classify_wait),
    .classify_respond (classify_respond),
    .classify_slot    (classify_slot),
    .classify_size    (classify_size),
    .classify_granule (classify_granule),
    .loop_respond     (loop_respond),
    .loop_slot        (loop_respond_slot),
    .loop_status      (loop_status),
    .written          (granted_write),
    .written_slot     (written_slot),
    .released         (granted_response),
    .released_slot    (released_slot),
    .check_valid      (check_valid),
    .check_slot       (check_slot),
    .check_ok         (check_ok),
    .check_tag        (check_tag),
    .check_size       (check_size),
    .check_granule    (check_granule),
    .drained          (drain_write),
    .drained_slot     (drain_slot),
    .returns_held     (return_pending),
    .zero_valid       (zero_valid),
    .zero_slot        (zero_slot),
    .zero_tag         (zero_tag),
    .zero_status      (zero_status),
    .zero_taken       (zero_taken),
    .staged_valid     (staged_valid),
    .staged_backlog   (staged_backlog),
    .staged_slot      (staged_slot),
    .staged_tag       (staged_tag),
    .staged_size      (staged_size),
    .staged_granule   (staged_granule),
    .staged_taken     (staged_taken),
    .pending          (slot_pending),
    .pressure         (pressure)
  );

  // ==========================================================================
  // Pointer lookup and classify
  // ==========================================================================

  cls_pointer_lookup u_pointer_lookup (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .even            (even),
    .head_valid      (head_valid),
    .head_opcode     (head_opcode),
    .head_page       (head_page),
    .head_line       (head_line),
    .head_size       (head_size),
    .head_base       (head_base),
    .head_slot       (head_slot),
    .head_issue      (head_issue),
    .loop2_valid     (loop2_valid),
    .loop2_page      (loop2_page),
    .loop2_line      (loop2_line),
    .loop4_valid     (loop4_valid),
    .loop4_write     (loop4_write),
    .loop4_bank      (loop4_bank),
    .loop4_row       (loop4_row),
    .loop5_row       (loop5_row),
    .init_busy       (init_busy),
    .init_start      (init_start),
    .init_page       (init_start_page),
    .credit_ok       (credit_ok),
    .credit_take     (credit_take),
    .pointer_write   (pointer_write),
    .pointer_bank    (pointer_bank),
    .pointer_row     (pointer_row),
    .pointer_data    (pointer_data),
    .command_valid   (classify_command),
    .command_write   (classify_write),
    .command_base    (classify_base),
    .command_frame   (classify_frame),
    .command_granule (classify_granule),
    .command_size    (classify_size),
    .command_slot    (classify_slot),
    .credit_return   (classify_credit),
    .classify_valid  (classify_valid),
    .slot_wait       (classify_wait),
    .slot_respond    (classify_respond),
    .loop_start      (loop_start),
    .loop_free       (loop_free),
    .loop_page       (loop_page),
    .loop_line       (loop_line),
    .loop_size       (loop_size),
    .loop_base       (loop_base),
    .loop_slot       (loop_slot),
    .loop_freeing    (loop_freeing),
    .loop_freed_size (loop_freed_size),
    .loop_freed      (loop_freed),
    .loop_row        (loop_row),
    .pending         (lookup_pending)
  );

  // ==========================================================================
  // Page loop
  // ==========================================================================

  cls_page_loop u_page_loop (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .even            (even),
    .start           (loop_start),
    .start_free      (loop_free),
    .start_page      (loop_page),
    .start_line      (loop_line),
    .start_size      (loop_size),
    .start_base      (loop_base),
    .start_slot      (loop_slot),
    .start_freeing    (loop_freeing),
    .start_freed_size (loop_freed_size),
    .start_freed      (loop_freed),
    .start_row       (loop_row),
    .init_start      (init_start),
    .init_start_page (init_start_page),
    .init_busy       (init_busy),
    .init_done       (init_done),
    .init_page       (init_page),
    .loop2_valid     (loop2_valid),
    .loop2_page      (loop2_page),
    .loop2_line      (loop2_line),
    .loop4_valid     (loop4_valid),
    .loop4_write     (loop4_write),
    .loop4_bank      (loop4_bank),
    .loop4_row       (loop4_row),
    .loop5_row       (loop5_row),
    .pointer_write   (pointer_write),
    .pointer_bank    (pointer_bank),
    .pointer_row     (pointer_row),
    .pointer_data    (pointer_data),
    .command_valid   (loop_command),
    .command_base    (loop_command_base),
    .command_frame   (loop_command_frame),
    .command_granule (loop_command_granule),
    .command_size    (loop_command_size),
    .command_slot    (loop_command_slot),
    .respond_valid   (loop_respond),
    .respond_slot    (loop_respond_slot),
    .respond_status  (loop_status),
    .credit_return   (loop_credit),
    .pending         (loop_pending)
  );

  // ==========================================================================
  // Command queue
  // ==========================================================================

  cls_command_queue u_command_queue (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .credit_take            (credit_take),
    .credit_return_classify (classify_credit),
    .credit_return_loop     (loop_credit),
    .credit_ok              (credit_ok),
    .classify_push          (classify_command),
    .classify_write         (classify_write),
    .classify_base          (classify_base),
    .classify_frame         (classify_frame),
    .classify_granule       (classify_granule),
    .classify_size          (classify_size),
    .classify_slot          (classify_slot),
    .loop_push              (loop_command),
    .loop_base              (loop_command_base),
    .loop_frame             (loop_command_frame),
    .loop_granule           (loop_command_granule),
    .loop_size              (loop_command_size),
    .loop_slot              (loop_command_slot),
    .head_valid             (command_valid),
    .head_stored            (command_stored),
    .head_write             (command_write),
    .head_base              (command_base),
    .head_frame             (command_frame),
    .head_granule           (command_granule),
    .head_size              (command_size),
    .head_slot              (command_slot),
    .head_pop               (command_pop),
    .second_valid           (second_valid),
    .second_write           (second_write),
    .second_base            (second_base),
    .second_frame           (second_frame),
    .second_granule         (second_granule),
    .second_size            (second_size),
    .second_slot            (second_slot),
    .pending                (command_queue_pending)
  );

  // ==========================================================================
  // Read returns
  // ==========================================================================

  cls_return_buffer u_return_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .ret_valid     (ret_valid),
    .ret_slot      (ret_slot),
    .ret_data      (ret_data),
    .check_valid   (check_valid),
    .check_slot    (check_slot),
    .check_ok      (check_ok),
    .check_tag     (check_tag),
    .check_size    (check_size),
    .check_granule (check_granule),
    .present         (return_present),
    .present_index   (return_index),
    .present_slot    (return_slot),
    .present_tag     (return_tag),
    .present_size    (return_size),
    .present_granule (return_granule),
    .entry_data      (return_data),
    .queue         (return_queue),
    .release_entry (return_release),
    .request_write (stage_write),
    .response_busy (response_busy),
    .spare_drain   (spare_drain),
    .drain_write   (drain_write),
    .drain_slot    (drain_slot),
    .drain_data    (drain_data),
    .full          (return_full),
    .full_next     (return_full_next),
    .dropped       (return_dropped),
    .pending       (return_pending)
  );

  // ==========================================================================
  // Staging buffer
  // ==========================================================================

  // The staging port goes first to a full return buffer, then to request
  // data, then to a waiting return, and last to reads for the output stage.
  assign fetch_allowed = ~return_full & ~stage_write & ~spare_drain;

  cls_staging_buffer u_staging_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .request_write (stage_write),
    .request_slot  (stage_slot),
    .request_data  (stage_data),
    .return_write  (drain_write),
    .return_slot   (drain_slot),
    .return_data   (drain_data),
    .fetch         (fetch),
    .fetch_slot    (fetch_slot),
    .fetch_capture (fetch_capture),
    .read_data     (fetch_data)
  );

  // ==========================================================================
  // Output stage
  // ==========================================================================

  cls_output_stage u_output_stage (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .command_valid    (command_valid),
    .command_stored   (command_stored),
    .command_write    (command_write),
    .command_base     (command_base),
    .command_frame    (command_frame),
    .command_granule  (command_granule),
    .command_size     (command_size),
    .command_slot     (command_slot),
    .command_pop      (command_pop),
    .second_valid     (second_valid),
    .second_write     (second_write),
    .second_base      (second_base),
    .second_frame     (second_frame),
    .second_granule   (second_granule),
    .second_size      (second_size),
    .second_slot      (second_slot),
    .zero_valid       (zero_valid),
    .zero_slot        (zero_slot),
    .zero_tag         (zero_tag),
    .zero_status      (zero_status),
    .zero_taken       (zero_taken),
    .staged_valid     (staged_valid),
    .staged_backlog   (staged_backlog),
    .staged_slot      (staged_slot),
    .staged_tag       (staged_tag),
    .staged_size      (staged_size),
    .staged_granule   (staged_granule),
    .staged_taken     (staged_taken),
    .return_held      (return_pending),
    .return_present   (return_present),
    .return_index     (return_index),
    .return_slot      (return_slot),
    .return_tag       (return_tag),
    .return_size      (return_size),
    .return_granule   (return_granule),
    .return_data      (return_data),
    .return_queue     (return_queue),
    .return_release   (return_release),
    .fetch_allowed    (fetch_allowed),
    .fetch            (fetch),
    .fetch_slot       (fetch_slot),
    .fetch_capture    (fetch_capture),
    .stage_data       (fetch_data),
    .rsp_req          (rsp_req),
    .rsp_grant        (rsp_grant),
    .rsp_class        (rsp_class),
    .rsp_tag          (rsp_tag),
    .rsp_status       (rsp_status),
    .rsp_has_data     (rsp_has_data),
    .cmd_req          (cmd_req),
    .cmd_grant        (cmd_grant),
    .cmd_write        (cmd_write),
    .cmd_addr         (cmd_addr),
    .cmd_mask         (cmd_mask),
    .cmd_slot         (cmd_slot),
    .dout             (dout),
    .granted_write    (granted_write),
    .written_slot     (written_slot),
    .granted_response (granted_response),
    .released_slot    (released_slot),
    .response_busy    (response_busy),
    .pending          (output_pending),
    .command_pending  (output_command_pending)
  );

  // ==========================================================================
  // Status
  // ==========================================================================

  // Both are registered from this cycle's state and this cycle's arrivals,
  // so each may stay high one cycle longer than needed. The cycle parity is
  // left out of active, since it only orders accesses inside the slice.
  logic transfer;
  logic work;

  assign transfer = in_valid & in_ready;
  assign work     = request_pending | lookup_pending | loop_pending | command_queue_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b1;
      busy   <= 1'b0;
    end else begin
      active <= work | return_pending | output_pending | slot_pending | transfer | ret_valid;
      busy   <= work | output_command_pending | transfer;
    end
  end

endmodule
