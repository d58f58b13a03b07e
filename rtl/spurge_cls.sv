// ============================================================================
// spurge_cls.sv
// Compressed line store top level
// ============================================================================

module spurge_cls
  import cls_pkg::*;
(
  // clocks and resets
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      ctl_clk,
  input  logic                      ctl_rst_n,

  // scan
  input  logic                      scan_en,
  input  logic                      scan_mode,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out,

  // request in, compressor side
  input  logic                      req_valid,
  output logic                      req_ready,
  input  logic [DATA_BITS-1:0]      req_data,
  input  logic [LINE_ADDR_BITS-1:0] req_addr,
  input  logic [1:0]                req_class,
  input  logic [1:0]                req_opcode,
  input  logic [TAG_BITS-1:0]       req_tag,

  // response out, compressor side
  output logic                      rsp_valid,
  input  logic                      rsp_ready,
  output logic [DATA_BITS-1:0]      rsp_data,
  output logic [1:0]                rsp_class,
  output logic [TAG_BITS-1:0]       rsp_tag,
  output logic [1:0]                rsp_status,

  // memory command, memory side
  output logic                      mcmd_valid,
  input  logic                      mcmd_ready,
  output logic                      mcmd_write,
  output logic [MEM_ADDR_BITS-1:0]  mcmd_addr,
  output logic [DATA_BITS-1:0]      mcmd_data,
  output logic [MASK_BITS-1:0]      mcmd_mask,
  output logic [TAG_BITS-1:0]       mcmd_tag,

  // read return, memory side
  input  logic                      mret_valid,
  input  logic [DATA_BITS-1:0]      mret_data,
  input  logic [TAG_BITS-1:0]       mret_tag,

  // control port on ctl_clk
  input  logic                      ctl_req,
  output logic                      ctl_ack,
  input  logic                      ctl_write,
  input  logic [CTL_ADDR_BITS-1:0]  ctl_addr,
  input  logic [CTL_DATA_BITS-1:0]  ctl_wdata,
  output logic [CTL_DATA_BITS-1:0]  ctl_rdata
);

  // response word: data, class, tag, status
  localparam int RSP_WORD_BITS = DATA_BITS + 2 + TAG_BITS + 2;

  // command word: data, write, address, mask, tag
  localparam int CMD_WORD_BITS = DATA_BITS + 1 + MEM_ADDR_BITS + MASK_BITS + TAG_BITS;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic       core_reset_sync_n;
  logic       control_reset_n;
  logic       core_reset_n;
  logic [3:0] slice_reset_n;

  cls_reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_reset_sync_n)
  );

  cls_reset_sync u_control_reset (
    .clk       (ctl_clk),
    .arst_n    (ctl_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (control_reset_n)
  );

  // Registered copies, one for the strip and one for each slice. Each is
  // cleared by the reset pin itself and released by the synchronizer, so that
  // every stage of the distribution holds reset from the first edge.
  cls_reset_copy u_core_reset_copy (
    .clk       (clk),
    .arst_n    (rst_n),
    .scan_mode (scan_mode),
    .d         (core_reset_sync_n),
    .q         (core_reset_n)
  );

  for (genvar k = 0; k < 4; k++) begin : g_slice_reset
    cls_reset_copy u_copy (
      .clk       (clk),
      .arst_n    (rst_n),
      .scan_mode (scan_mode),
      .d         (core_reset_sync_n),
      .q         (slice_reset_n[k])
    );
  end

  // One copy beside each wide port's pins resets the port and gates its
  // valid or ready, because the synchronizer stands at the west end and the
  // command port's pins at the east end.
  logic request_pins_reset_n;
  logic response_pins_reset_n;
  logic command_pins_reset_n;

  cls_reset_copy u_request_pins_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .scan_mode (scan_mode),
    .d         (core_reset_sync_n),
    .q         (request_pins_reset_n)
  );

  cls_reset_copy u_response_pins_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .scan_mode (scan_mode),
    .d         (core_reset_sync_n),
    .q         (response_pins_reset_n)
  );

  cls_reset_copy u_command_pins_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .scan_mode (scan_mode),
    .d         (core_reset_sync_n),
    .q         (command_pins_reset_n)
  );

  // --------------------------------------------------------------------------
  // Slice signals
  // --------------------------------------------------------------------------

  logic [3:0]      slice_clk;
  logic [3:0]      slice_active;
  logic [3:0]      slice_busy;
  logic [3:0]      slice_init_done;
  logic [3:0][5:0] slice_init_page;
  logic [3:0]      slice_return_dropped;

  logic [3:0]           in_valid;
  logic [3:0]           in_ready;
  logic [1:0]           in_opcode;
  logic [5:0]           in_page;
  logic [5:0]           in_line;
  logic [1:0]           in_class;
  logic [TAG_BITS-1:0]  in_tag;
  logic [BASE_BITS-1:0] in_base;
  logic [DATA_BITS-1:0] in_data;

  logic [3:0]           ret_valid;
  logic [SLOT_BITS-1:0] ret_slot;
  logic [DATA_BITS-1:0] ret_data;

  logic [3:0]               slice_rsp_req;
  logic [3:0]               slice_rsp_choice;
  logic [3:0]               slice_rsp_grant;
  logic [3:0][1:0]          slice_rsp_class;
  logic [3:0][TAG_BITS-1:0] slice_rsp_tag;
  logic [3:0][1:0]          slice_rsp_status;
  logic [3:0]               slice_rsp_has_data;
  logic [3:0][1:0]          slice_pressure;

  logic [3:0]                    slice_cmd_req;
  logic [3:0]                    slice_cmd_choice;
  logic [3:0]                    slice_cmd_grant;
  logic [3:0]                    slice_cmd_write;
  logic [3:0][MEM_ADDR_BITS-1:0] slice_cmd_addr;
  logic [3:0][MASK_BITS-1:0]     slice_cmd_mask;
  logic [3:0][SLOT_BITS-1:0]     slice_cmd_slot;

  logic [3:0][DATA_BITS-1:0] slice_dout;

  // a slice with both request lines low keeps dout and its fields
  logic [3:0] slice_quiet;

  assign slice_quiet = ~slice_rsp_req & ~slice_cmd_req;

  // --------------------------------------------------------------------------
  // Slice clocks
  // --------------------------------------------------------------------------

  // A slice clock runs while the slice has work, for the edge that takes a
  // request or a read return, and throughout reset. It also runs for two
  // edges after reset ends, because the last edge in reset still samples
  // rst_n low and an idle slice would otherwise keep in_ready at its reset
  // value.
  logic [3:0] slice_started;
  logic [3:0] slice_settled;

  always_ff @(posedge clk) begin
    slice_started <= slice_reset_n;
    slice_settled <= slice_started;
  end

  for (genvar k = 0; k < 4; k++) begin : g_slice_clock
    cls_clock_gate u_slice_gate (
      .clk         (clk),
      .enable      (slice_active[k] | in_valid[k] | ret_valid[k] | ~slice_settled[k]),
      .test_enable (scan_en),
      .gated_clk   (slice_clk[k])
    );
  end

  // --------------------------------------------------------------------------
  // Slices
  // --------------------------------------------------------------------------

  cls_slice u_slice0 (
    .clk            (slice_clk[0]),
    .rst_n          (slice_reset_n[0]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out       (scan_out[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .in_valid       (in_valid[0]),
    .in_ready       (in_ready[0]),
    .in_opcode      (in_opcode),
    .in_page        (in_page),
    .in_line        (in_line),
    .in_class       (in_class),
    .in_tag         (in_tag),
    .in_base        (in_base),
    .in_data        (in_data),
    .ret_valid      (ret_valid[0]),
    .ret_slot       (ret_slot),
    .ret_data       (ret_data),
    .rsp_req        (slice_rsp_req[0]),
    .rsp_grant      (slice_rsp_grant[0]),
    .rsp_class      (slice_rsp_class[0]),
    .rsp_tag        (slice_rsp_tag[0]),
    .rsp_status     (slice_rsp_status[0]),
    .rsp_has_data   (slice_rsp_has_data[0]),
    .cmd_req        (slice_cmd_req[0]),
    .cmd_grant      (slice_cmd_grant[0]),
    .cmd_write      (slice_cmd_write[0]),
    .cmd_addr       (slice_cmd_addr[0]),
    .cmd_mask       (slice_cmd_mask[0]),
    .cmd_slot       (slice_cmd_slot[0]),
    .dout           (slice_dout[0]),
    .pressure       (slice_pressure[0]),
    .active         (slice_active[0]),
    .busy           (slice_busy[0]),
    .init_done      (slice_init_done[0]),
    .init_page      (slice_init_page[0]),
    .return_dropped (slice_return_dropped[0])
  );

  cls_slice u_slice1 (
    .clk            (slice_clk[1]),
    .rst_n          (slice_reset_n[1]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out       (scan_out[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .in_valid       (in_valid[1]),
    .in_ready       (in_ready[1]),
    .in_opcode      (in_opcode),
    .in_page        (in_page),
    .in_line        (in_line),
    .in_class       (in_class),
    .in_tag         (in_tag),
    .in_base        (in_base),
    .in_data        (in_data),
    .ret_valid      (ret_valid[1]),
    .ret_slot       (ret_slot),
    .ret_data       (ret_data),
    .rsp_req        (slice_rsp_req[1]),
    .rsp_grant      (slice_rsp_grant[1]),
    .rsp_class      (slice_rsp_class[1]),
    .rsp_tag        (slice_rsp_tag[1]),
    .rsp_status     (slice_rsp_status[1]),
    .rsp_has_data   (slice_rsp_has_data[1]),
    .cmd_req        (slice_cmd_req[1]),
    .cmd_grant      (slice_cmd_grant[1]),
    .cmd_write      (slice_cmd_write[1]),
    .cmd_addr       (slice_cmd_addr[1]),
    .cmd_mask       (slice_cmd_mask[1]),
    .cmd_slot       (slice_cmd_slot[1]),
    .dout           (slice_dout[1]),
    .pressure       (slice_pressure[1]),
    .active         (slice_active[1]),
    .busy           (slice_busy[1]),
    .init_done      (slice_init_done[1]),
    .init_page      (slice_init_page[1]),
    .return_dropped (slice_return_dropped[1])
  );

  cls_slice u_slice2 (
    .clk            (slice_clk[2]),
    .rst_n          (slice_reset_n[2]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out       (scan_out[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .in_valid       (in_valid[2]),
    .in_ready       (in_ready[2]),
    .in_opcode      (in_opcode),
    .in_page        (in_page),
    .in_line        (in_line),
    .in_class       (in_class),
    .in_tag         (in_tag),
    .in_base        (in_base),
    .in_data        (in_data),
    .ret_valid      (ret_valid[2]),
    .ret_slot       (ret_slot),
    .ret_data       (ret_data),
    .rsp_req        (slice_rsp_req[2]),
    .rsp_grant      (slice_rsp_grant[2]),
    .rsp_class      (slice_rsp_class[2]),
    .rsp_tag        (slice_rsp_tag[2]),
    .rsp_status     (slice_rsp_status[2]),
    .rsp_has_data   (slice_rsp_has_data[2]),
    .cmd_req        (slice_cmd_req[2]),
    .cmd_grant      (slice_cmd_grant[2]),
    .cmd_write      (slice_cmd_write[2]),
    .cmd_addr       (slice_cmd_addr[2]),
    .cmd_mask       (slice_cmd_mask[2]),
    .cmd_slot       (slice_cmd_slot[2]),
    .dout           (slice_dout[2]),
    .pressure       (slice_pressure[2]),
    .active         (slice_active[2]),
    .busy           (slice_busy[2]),
    .init_done      (slice_init_done[2]),
    .init_page      (slice_init_page[2]),
    .return_dropped (slice_return_dropped[2])
  );

  cls_slice u_slice3 (
    .clk            (slice_clk[3]),
    .rst_n          (slice_reset_n[3]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out       (scan_out[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .in_valid       (in_valid[3]),
    .in_ready       (in_ready[3]),
    .in_opcode      (in_opcode),
    .in_page        (in_page),
    .in_line        (in_line),
    .in_class       (in_class),
    .in_tag         (in_tag),
    .in_base        (in_base),
    .in_data        (in_data),
    .ret_valid      (ret_valid[3]),
    .ret_slot       (ret_slot),
    .ret_data       (ret_data),
    .rsp_req        (slice_rsp_req[3]),
    .rsp_grant      (slice_rsp_grant[3]),
    .rsp_class      (slice_rsp_class[3]),
    .rsp_tag        (slice_rsp_tag[3]),
    .rsp_status     (slice_rsp_status[3]),
    .rsp_has_data   (slice_rsp_has_data[3]),
    .cmd_req        (slice_cmd_req[3]),
    .cmd_grant      (slice_cmd_grant[3]),
    .cmd_write      (slice_cmd_write[3]),
    .cmd_addr       (slice_cmd_addr[3]),
    .cmd_mask       (slice_cmd_mask[3]),
    .cmd_slot       (slice_cmd_slot[3]),
    .dout           (slice_dout[3]),
    .pressure       (slice_pressure[3]),
    .active         (slice_active[3]),
    .busy           (slice_busy[3]),
    .init_done      (slice_init_done[3]),
    .init_page      (slice_init_page[3]),
    .return_dropped (slice_return_dropped[3])
  );

  // The top's own chains are stitched by the flow.
  assign scan_out[SCAN_CHAINS-1:4*SLICE_CHAINS] = '0;

  // --------------------------------------------------------------------------
  // Request path
  // --------------------------------------------------------------------------

  logic                      request_arrived;
  logic                      request_accepting;
  logic                      request_ready_next;
  logic [DATA_BITS-1:0]      request_data;
  logic [LINE_ADDR_BITS-1:0] request_address;
  logic [1:0]                request_class;
  logic [1:0]                request_opcode;
  logic [TAG_BITS-1:0]       request_tag;

  logic [WINDOW_BITS-1:0] window_base;
  logic [255:0]           mapped;
  logic                   drain_hold;
  logic                   router_idle;
  logic                   init_request;
  logic [7:0]             init_index;
  logic                   init_taken;

  logic                            dir_read;
  logic [7:0]                      dir_read_index;
  logic                            dir_bubble;
  logic                            base_fresh;
  logic [STATE_BITS+BASE_BITS-1:0] dir_read_data;

  logic                own_valid;
  logic [TAG_BITS-1:0] own_tag;
  logic [1:0]          own_status;
  logic                own_taken;

  cls_port_request u_request_port (
    .clk           (clk),
    .rst_n         (request_pins_reset_n),
    .reset_async_n (request_pins_reset_n),
    .scan_en       (scan_en),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_data      (req_data),
    .req_addr      (req_addr),
    .req_class     (req_class),
    .req_opcode    (req_opcode),
    .req_tag       (req_tag),
    .ready_next    (request_ready_next),
    .accepting     (request_accepting),
    .arrived       (request_arrived),
    .data          (request_data),
    .address       (request_address),
    .size_class    (request_class),
    .opcode        (request_opcode),
    .tag           (request_tag)
  );

  cls_router u_router (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .arrived      (request_arrived),
    .port_data    (request_data),
    .port_address (request_address),
    .port_class   (request_class),
    .port_opcode  (request_opcode),
    .port_tag     (request_tag),
    .accepting    (request_accepting),
    .ready_next   (request_ready_next),
    .window_base  (window_base),
    .mapped       (mapped),
    .drain_hold   (drain_hold),
    .idle         (router_idle),
    .init_request (init_request),
    .init_index   (init_index),
    .init_taken   (init_taken),
    .dir_read     (dir_read),
    .dir_index    (dir_read_index),
    .bubble       (dir_bubble),
    .dir_base     (dir_read_data[BASE_BITS-1:0]),
    .base_fresh   (base_fresh),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_opcode    (in_opcode),
    .in_page      (in_page),
    .in_line      (in_line),
    .in_class     (in_class),
    .in_tag       (in_tag),
    .in_base      (in_base),
    .in_data      (in_data),
    .own_valid    (own_valid),
    .own_tag      (own_tag),
    .own_status   (own_status),
    .own_taken    (own_taken)
  );

  // --------------------------------------------------------------------------
  // Page directory
  // --------------------------------------------------------------------------

  logic                            dir_access;
  logic                            dir_write;
  logic [7:0]                      dir_index;
  logic [STATE_BITS+BASE_BITS-1:0] dir_entry;
  logic                            dir_capture;
  logic                            dir_served;

  cls_page_directory u_page_directory (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .router_read     (dir_read),
    .router_index    (dir_read_index),
    .base_fresh      (base_fresh),
    .control_access  (dir_access),
    .control_write   (dir_write),
    .control_index   (dir_index),
    .control_entry   (dir_entry),
    .control_capture (dir_capture),
    .control_served  (dir_served),
    .bubble          (dir_bubble),
    .read_data       (dir_read_data)
  );

  // --------------------------------------------------------------------------
  // Control port and registers
  // --------------------------------------------------------------------------

  logic                     request_sync;
  logic                     access_write;
  logic [CTL_ADDR_BITS-1:0] access_address;
  logic [BASE_BITS-1:0]     access_data;
  logic                     reset_seen_sync;
  logic                     access_done;
  logic [CTL_DATA_BITS-1:0] access_read_data;
  logic                     clear_reset_seen;
  logic                     command_empty;

  cls_control_port u_control_port (
    .ctl_clk          (ctl_clk),
    .ctl_reset_n      (control_reset_n),
    .clk              (clk),
    .core_reset_n     (core_reset_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .ctl_req          (ctl_req),
    .ctl_ack          (ctl_ack),
    .ctl_write        (ctl_write),
    .ctl_addr         (ctl_addr),
    .ctl_wdata        (ctl_wdata[BASE_BITS-1:0]),
    .ctl_rdata        (ctl_rdata),
    .request_sync     (request_sync),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_data      (access_data),
    .reset_seen_sync  (reset_seen_sync),
    .done             (access_done),
    .read_data        (access_read_data),
    .clear_reset_seen (clear_reset_seen)
  );

  cls_register_file u_register_file (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .request_sync     (request_sync),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_data      (access_data),
    .reset_seen_sync  (reset_seen_sync),
    .done             (access_done),
    .read_data        (access_read_data),
    .clear_reset_seen (clear_reset_seen),
    .window_base      (window_base),
    .mapped           (mapped),
    .drain_hold       (drain_hold),
    .router_idle      (router_idle),
    .command_empty    (command_empty),
    .init_request     (init_request),
    .init_index       (init_index),
    .init_taken       (init_taken),
    .dir_access       (dir_access),
    .dir_write        (dir_write),
    .dir_index        (dir_index),
    .dir_entry        (dir_entry),
    .dir_capture      (dir_capture),
    .dir_served       (dir_served),
    .dir_read_data    (dir_read_data),
    .slice_busy       (slice_busy),
    .init_done        (slice_init_done),
    .init_page        (slice_init_page),
    .return_dropped   (slice_return_dropped)
  );

  // No register holds these bits, and the flow drives the top's own chains.
  logic [CTL_DATA_BITS-BASE_BITS+TOP_CHAINS-1:0] unused_inputs;

  assign unused_inputs = {ctl_wdata[CTL_DATA_BITS-1:BASE_BITS], scan_in[SCAN_CHAINS-1:4*SLICE_CHAINS]};

  // --------------------------------------------------------------------------
  // Response path
  // --------------------------------------------------------------------------

  logic                          response_room;
  logic                          response_granted;
  logic [TAG_BITS+3:0]           own_fields;
  logic [4:0][RSP_WORD_BITS-1:0] response_chain;
  logic [RSP_WORD_BITS-1:0]      response_word;
  logic [RSP_WORD_BITS-1:0]      response_out;
  logic                          unused_response_empty;

  cls_rsp_arbiter u_rsp_arbiter (
    .clk           (clk),
    .rst_n         (response_pins_reset_n),
    .slice_request (slice_rsp_req),
    .slice_quiet   (slice_quiet),
    .slice_pressure (slice_pressure),
    .own_valid     (own_valid),
    .own_tag       (own_tag),
    .own_status    (own_status),
    .room          (response_room),
    .slice_grant   (slice_rsp_choice),
    .own_taken     (own_taken),
    .word_granted  (response_granted),
    .own_fields    (own_fields)
  );

  // The arbiter's choice enters a slice only as the registered copy in the
  // slice's own stage, one cycle after the offer that it answers. The chain
  // runs from the east end to the port at the west end.
  assign response_chain[4] = '0;

  for (genvar k = 0; k < 4; k++) begin : g_response_stage
    cls_bus_stage #(
      .WIDTH (RSP_WORD_BITS)
    ) u_stage (
      .clk          (clk),
      .arst_n       (rst_n),
      .scan_mode    (scan_mode),
      .reset_sync_n (core_reset_sync_n),
      .scan_en      (scan_en),
      .grant        (slice_rsp_choice[k]),
      .granted      (slice_rsp_grant[k]),
      // dout of a response without data may carry a write command's data
      .word         ({slice_dout[k] & {DATA_BITS{slice_rsp_has_data[k]}}, slice_rsp_class[k],
                      slice_rsp_tag[k], slice_rsp_status[k]}),
      .upstream     (response_chain[k+1]),
      .downstream   (response_chain[k])
    );
  end

  assign response_word = response_chain[0] | {{DATA_BITS{1'b0}}, own_fields};

  cls_port_output #(
    .WIDTH (RSP_WORD_BITS)
  ) u_response_port (
    .clk           (clk),
    .rst_n         (response_pins_reset_n),
    .reset_async_n (response_pins_reset_n),
    .scan_en       (scan_en),
    .word_granted  (response_granted),
    .word          (response_word),
    .room          (response_room),
    .empty         (unused_response_empty),
    .valid         (rsp_valid),
    .ready         (rsp_ready),
    .data          (response_out)
  );

  assign {rsp_data, rsp_class, rsp_tag, rsp_status} = response_out;

  // --------------------------------------------------------------------------
  // Command path
  // --------------------------------------------------------------------------

  logic                          command_room;
  logic [4:0][CMD_WORD_BITS-1:0] command_chain;
  logic [CMD_WORD_BITS-1:0]      command_out;

  cls_round_robin #(
    .SOURCES (4)
  ) u_cmd_arbiter (
    .clk     (clk),
    .rst_n   (command_pins_reset_n),
    .request (slice_cmd_req),
    .quiet   (slice_quiet),
    .level   (slice_pressure),
    .room    (command_room),
    .grant   (slice_cmd_choice)
  );

  // The chain runs from the west end to the port at the east end. Each stage
  // adds its slice number as the top bits of the tag. Commands move whole
  // 64-byte frames, so the byte offset goes out as zero. The slices tie their
  // own offset bits low, but their timing views say nothing of it.
  assign command_chain[0] = '0;

  for (genvar k = 0; k < 4; k++) begin : g_command_stage
    cls_bus_stage #(
      .WIDTH (CMD_WORD_BITS)
    ) u_stage (
      .clk          (clk),
      .arst_n       (rst_n),
      .scan_mode    (scan_mode),
      .reset_sync_n (core_reset_sync_n),
      .scan_en      (scan_en),
      .grant        (slice_cmd_choice[k]),
      .granted      (slice_cmd_grant[k]),
      .word         ({slice_dout[k], slice_cmd_write[k], slice_cmd_addr[k][MEM_ADDR_BITS-1:6], 6'd0,
                      slice_cmd_mask[k], 2'(k), slice_cmd_slot[k]}),
      .upstream     (command_chain[k]),
      .downstream   (command_chain[k+1])
    );
  end

  cls_port_output #(
    .WIDTH (CMD_WORD_BITS)
  ) u_command_port (
    .clk           (clk),
    .rst_n         (command_pins_reset_n),
    .reset_async_n (command_pins_reset_n),
    .scan_en       (scan_en),
    .word_granted  (|slice_cmd_choice),
    .word          (command_chain[4]),
    .room          (command_room),
    .empty         (command_empty),
    .valid         (mcmd_valid),
    .ready         (mcmd_ready),
    .data          (command_out)
  );

  assign {mcmd_data, mcmd_write, mcmd_addr, mcmd_mask, mcmd_tag} = command_out;

  // --------------------------------------------------------------------------
  // Read return
  // --------------------------------------------------------------------------

  cls_return_bus u_return_bus (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .mret_valid (mret_valid),
    .mret_data  (mret_data),
    .mret_tag   (mret_tag),
    .ret_valid  (ret_valid),
    .ret_slot   (ret_slot),
    .ret_data   (ret_data)
  );

endmodule
