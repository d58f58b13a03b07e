// ============================================================================
// cls_output_stage.sv
// Output word queues, staging reads and drive registers
// ============================================================================

module cls_output_stage
  import cls_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // oldest command
  input  logic                       command_valid,
  input  logic                       command_stored,
  input  logic                       command_write,
  input  logic [BASE_BITS-1:0]       command_base,
  input  logic [4:0]                 command_frame,
  input  logic [2:0]                 command_granule,
  input  logic [1:0]                 command_size,
  input  logic [SLOT_BITS-1:0]       command_slot,
  output logic                       command_pop,
  input  logic                       second_valid,
  input  logic                       second_write,
  input  logic [BASE_BITS-1:0]       second_base,
  input  logic [4:0]                 second_frame,
  input  logic [2:0]                 second_granule,
  input  logic [1:0]                 second_size,
  input  logic [SLOT_BITS-1:0]       second_slot,

  // responses offered by the slot table
  input  logic                       zero_valid,
  input  logic [SLOT_BITS-1:0]       zero_slot,
  input  logic [TAG_BITS-1:0]        zero_tag,
  input  logic [1:0]                 zero_status,
  output logic                       zero_taken,
  input  logic                       staged_valid,
  input  logic                       staged_backlog,
  input  logic [SLOT_BITS-1:0]       staged_slot,
  input  logic [TAG_BITS-1:0]        staged_tag,
  input  logic [1:0]                 staged_size,
  input  logic [2:0]                 staged_granule,
  output logic                       staged_taken,

  // return buffer entries
  input  logic                       return_held,
  input  logic                                     return_present,
  input  logic [RETURN_INDEX_BITS-1:0]             return_index,
  input  logic [SLOT_BITS-1:0]                     return_slot,
  input  logic [TAG_BITS-1:0]                      return_tag,
  input  logic [1:0]                               return_size,
  input  logic [2:0]                               return_granule,
  input  logic [RETURN_ENTRIES-1:0][DATA_BITS-1:0] return_data,
  output logic                                     return_queue,
  output logic [RETURN_ENTRIES-1:0]                return_release,

  // staging buffer reads
  input  logic                       fetch_allowed,
  output logic                       fetch,
  output logic [SLOT_BITS-1:0]       fetch_slot,
  output logic                       fetch_capture,
  input  logic [DATA_BITS-1:0]       stage_data,

  // response arbiter
  output logic                       rsp_req,
  input  logic                       rsp_grant,
  output logic [1:0]                 rsp_class,
  output logic [TAG_BITS-1:0]        rsp_tag,
  output logic [1:0]                 rsp_status,
  output logic                       rsp_has_data,

  // command arbiter
  output logic                       cmd_req,
  input  logic                       cmd_grant,
  output logic                       cmd_write,
  output logic [MEM_ADDR_BITS-1:0]   cmd_addr,
  output logic [MASK_BITS-1:0]       cmd_mask,
  output logic [SLOT_BITS-1:0]       cmd_slot,

  output logic [DATA_BITS-1:0]       dout,

  // word taken in the previous cycle
  output logic                       granted_write,
  output logic [SLOT_BITS-1:0]       written_slot,
  output logic                       granted_response,
  output logic [SLOT_BITS-1:0]       released_slot,

  output logic                       response_busy,
  output logic                       pending,
  output logic                       command_pending
);

  typedef logic [2:0] source_t;

  localparam source_t SOURCE_NONE    = 3'd0;
  localparam source_t SOURCE_STAGE0  = 3'd1;
  localparam source_t SOURCE_STAGE1  = 3'd2;
  localparam source_t SOURCE_RETURN0 = 3'd3;

  typedef enum logic [1:0] {
    STAGE_FREE    = 2'd0,
    STAGE_LOADING = 2'd1,
    STAGE_FULL    = 2'd2,
    STAGE_QUEUED  = 2'd3
  } stage_state_t;

  typedef struct packed {
    logic                 command;
    logic                 write;
    logic [BASE_BITS-1:0] base;
    logic [4:0]           frame;
    logic [SLOT_BITS-1:0] slot;
    logic [TAG_BITS-1:0]  tag;
    logic [1:0]           status;
    logic [1:0]           size;
    logic [2:0]           amount;
    logic [7:0]           mask;
    source_t              source;
  } word_t;

  typedef struct packed {
    logic                 write;
    logic [BASE_BITS-1:0] base;
    logic [4:0]           frame;
    logic [SLOT_BITS-1:0] slot;
    logic [2:0]           amount;
    logic [7:0]           keep;
    logic [7:0]           mask;
    source_t              source;
  } command_entry_t;

  typedef struct packed {
    logic [SLOT_BITS-1:0] slot;
    logic [TAG_BITS-1:0]  tag;
    logic [1:0]           status;
    logic [1:0]           size;
    logic [2:0]           amount;
    logic [7:0]           keep;
    source_t              source;
  } response_entry_t;

  function automatic logic [7:0] span(input logic [1:0] size);
    case (size)
      2'd0:    span = 8'h01;
      2'd1:    span = 8'h03;
      2'd2:    span = 8'h0f;
      default: span = 8'hff;
    endcase
  endfunction

  // a write moves its block up to the granule, a read moves it down
  function automatic word_t command_word(input logic write, input logic [BASE_BITS-1:0] base,
                                         input logic [4:0] frame, input logic [2:0] granule,
                                         input logic [1:0] size, input logic [SLOT_BITS-1:0] slot,
                                         input source_t source);
    command_word         = '0;
    command_word.command = 1'b1;
    command_word.write   = write;
    command_word.base    = base;
    command_word.frame   = frame;
    command_word.slot    = slot;
    command_word.amount  = granule;
    command_word.mask    = span(size) << granule;
    command_word.source  = source;
  endfunction

  function automatic word_t response_word(input logic [SLOT_BITS-1:0] slot, input logic [TAG_BITS-1:0] tag,
                                          input logic [1:0] status, input logic [1:0] size,
                                          input logic [2:0] granule, input source_t source);
    response_word        = '0;
    response_word.slot   = slot;
    response_word.tag    = tag;
    response_word.status = status;
    response_word.size   = size;
    response_word.amount = 3'd0 - granule;
    response_word.source = source;
  endfunction

  // The bytes that a word keeps follow from its other fields, so a staging
  // word holds no register for them. Registers that held them had no reset,
  // and synthesis replaced them by these functions of the other fields.
  function automatic logic [7:0] word_keep(input word_t word);
    if (word.command) begin
      word_keep = word.write ? 8'hff : 8'h00;
    end else begin
      word_keep = (word.source == SOURCE_NONE) ? 8'h00 : span(word.size);
    end
  endfunction

  // ==========================================================================
  // Staging reads
  // ==========================================================================

  stage_state_t         stage_state [2];
  word_t [1:0]          stage_word;
  logic [DATA_BITS-1:0] stage_hold  [2];
  logic [1:0]           stage_has;
  logic [1:0]           stage_is_command;
  logic [1:0]           stage_command;
  logic [1:0]           stage_loading;
  logic                 head_fetched;
  logic                 fetched_index;
  logic                 second_fetched;
  logic                 second_index;
  logic [1:0]           stage_release;
  logic [1:0]           stage_may_release;
  logic [1:0]           stage_free;
  logic                 free_any;
  logic                 free_index;
  logic                 want_head;
  logic                 want_second;
  logic                 want_command;
  logic                 want_response;
  logic                 response_held;
  logic                 fetch_command;
  logic                 fetch_response;
  logic                 favor_fetch_response;

  for (genvar k = 0; k < 2; k++) begin : g_stage_flags
    assign stage_has[k]     = (stage_state[k] == STAGE_LOADING) | (stage_state[k] == STAGE_FULL);
    assign stage_command[k] = stage_has[k] & stage_is_command[k];
    assign stage_loading[k] = stage_state[k] == STAGE_LOADING;
  end

  // A register whose word is granted now can be read into at once, because
  // its word reached dout in the cycle of the offer.
  assign stage_free[0] = (stage_state[0] == STAGE_FREE) | stage_release[0];
  assign stage_free[1] = (stage_state[1] == STAGE_FREE) | stage_release[1];
  assign free_any      = |stage_free;
  assign free_index    = ~stage_free[0];

  // the command behind the head is read early so that write commands can
  // leave back to back
  assign want_head     = command_valid & command_stored & command_write & ~head_fetched;
  assign want_second   = second_valid & second_write & ~second_fetched;
  assign want_command  = want_head | want_second;
  assign want_response = staged_valid;

  // A second staging register goes to a response only while no write command
  // waits for one, so that commands are not held behind the response port.
  assign response_held = (~stage_free[0] & ~stage_is_command[0])
                       | (~stage_free[1] & ~stage_is_command[1]);

  // While staged responses back up, a response takes the free register
  // ahead of a second write command. Without it, read data waited behind
  // write commands for both registers, and at full load responses waited
  // over 600 cycles.
  logic command_held;

  assign command_held = (~stage_free[0] & stage_is_command[0])
                      | (~stage_free[1] & stage_is_command[1]);

  assign fetch_command  = fetch_allowed & free_any & want_command
                        & (~want_response | response_held | ~favor_fetch_response)
                        & ~(staged_backlog & want_response & command_held & ~response_held);
  assign fetch_response = fetch_allowed & free_any & want_response & (~response_held | ~want_command)
                        & ~fetch_command;
  assign fetch          = fetch_command | fetch_response;
  assign fetch_slot     = fetch_command ? (want_head ? command_slot : second_slot) : staged_slot;
  assign fetch_capture  = |stage_loading;

  word_t fetch_word;

  always_comb begin
    if (fetch_command && want_head) begin
      fetch_word = command_word(1'b1, command_base, command_frame, command_granule, command_size,
                                command_slot, free_index ? SOURCE_STAGE1 : SOURCE_STAGE0);
    end else if (fetch_command) begin
      fetch_word = command_word(1'b1, second_base, second_frame, second_granule, second_size,
                                second_slot, free_index ? SOURCE_STAGE1 : SOURCE_STAGE0);
    end else begin
      fetch_word = response_word(staged_slot, staged_tag, ST_OK, staged_size, staged_granule,
                                 free_index ? SOURCE_STAGE1 : SOURCE_STAGE0);
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_stage
    logic                 word_clk;
    logic                 hold_clk;
    word_t                word;
    logic [DATA_BITS-1:0] hold;

    // The gate opens on every register that may be read into, because a
    // grant can free one in the cycle of the read.
    cls_clock_gate u_word_gate (
      .clk         (clk),
      .enable      ((stage_state[k] == STAGE_FREE) | stage_may_release[k] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (fetch & (free_index == 1'(k))) begin
        word <= fetch_word;
      end
    end

    cls_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (stage_loading[k] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold <= stage_data;
    end

    assign stage_word[k]       = word;
    assign stage_is_command[k] = word.command;
    assign stage_hold[k]       = hold;
  end

  // ==========================================================================
  // Word queues, one for commands and one for responses
  // ==========================================================================

  // A read command carries no data, so it may be offered together with a
  // response and dout then carries the response. A write command needs dout
  // for itself and is offered only beside a response without data.
  command_entry_t [1:0]  command_queue;
  response_entry_t [1:0] response_queue;
  command_entry_t        command_new;
  response_entry_t       response_new;
  command_entry_t        command_word_head;
  response_entry_t       response_word_head;
  logic [1:0]            command_count;
  logic [1:0]            response_count;
  logic [1:0]            command_count_next;
  logic [1:0]            response_count_next;
  logic                  command_head;
  logic                  response_head;
  logic                  command_head_next;
  logic                  response_head_next;
  logic                  command_tail;
  logic                  response_tail;
  logic                  command_ready;
  logic                  response_ready;
  logic                  return_ready;
  logic                  push_command;
  logic                  push_response;
  logic                  push_stage;
  logic                  push_return;
  logic                  push_zero;
  logic                  stage_index;
  command_entry_t        command_offered;
  response_entry_t       response_offered;
  logic                  command_new_next;
  logic                  command_new_behind;
  logic                  command_write_next;
  logic                  command_write_behind;
  logic                  command_more;
  logic                  command_more_write;
  logic                  response_new_next;
  logic                  response_new_behind;
  logic                  response_data_next;
  logic                  response_data_behind;
  logic                  response_more_data;
  logic                  response_possible;
  logic                  read_behind_write;
  logic                  command_contended;
  logic                  response_more;
  logic                  response_waits;
  logic                  offered_write;
  logic                  write_ready;
  logic                  command_waits;
  logic                  write_allowed;
  logic                  seventh_pending;
  logic                  cmd_req_next;
  logic                  rsp_req_next;
  logic                  cmd_offer;
  logic                  rsp_offer;
  logic                  cmd_offer_last;
  logic                  rsp_offer_last;
  logic                  cmd_kept;
  logic                  rsp_kept;
  logic                  held;
  logic                  held_next;
  logic                  rsp_turn;
  logic                  rsp_turn_last;
  logic                  rsp_paired;
  logic                  rsp_paired_last;
  logic                  offered_write_last;
  logic [2:0]            write_run;
  logic [2:0]            write_run_next;
  source_t               data_source;
  logic [2:0]            data_amount;
  logic [7:0]            data_keep;

  assign command_tail  = command_head ^ command_count[0];
  assign response_tail = response_head ^ response_count[0];

  assign stage_index  = stage_has[1] & ~stage_is_command[1];

  assign command_ready  = command_valid & (~command_write | head_fetched);
  // A return enters the response queue whenever the queue has room, so that
  // its data go out without a staging write and read.
  assign return_ready   = return_present & (response_count != 2'd2);
  assign response_ready = (|(stage_has & ~stage_command)) | return_ready | zero_valid;

  assign push_command  = (command_count != 2'd2) & command_ready;
  assign push_response = (response_count != 2'd2) & response_ready;
  assign push_stage    = push_response & (|(stage_has & ~stage_command));
  assign push_return   = push_response & ~push_stage & return_ready;
  assign push_zero     = push_response & ~push_stage & ~push_return;

  // a write command comes with its staging register, a read is built here
  always_comb begin
    if (command_write) begin
      command_new.write  = 1'b1;
      command_new.base   = stage_word[fetched_index].base;
      command_new.frame  = stage_word[fetched_index].frame;
      command_new.slot   = stage_word[fetched_index].slot;
      command_new.amount = stage_word[fetched_index].amount;
      command_new.keep   = word_keep(stage_word[fetched_index]);
      command_new.mask   = stage_word[fetched_index].mask;
      command_new.source = stage_word[fetched_index].source;
    end else begin
      command_new.write  = 1'b0;
      command_new.base   = command_base;
      command_new.frame  = command_frame;
      command_new.slot   = command_slot;
      command_new.amount = command_granule;
      command_new.keep   = 8'h00;
      command_new.mask   = span(command_size) << command_granule;
      command_new.source = SOURCE_NONE;
    end
  end

  always_comb begin
    if (push_stage) begin
      response_new.slot   = stage_word[stage_index].slot;
      response_new.tag    = stage_word[stage_index].tag;
      response_new.status = stage_word[stage_index].status;
      response_new.size   = stage_word[stage_index].size;
      response_new.amount = stage_word[stage_index].amount;
      response_new.keep   = word_keep(stage_word[stage_index]);
      response_new.source = stage_word[stage_index].source;
    end else if (push_return) begin
      response_new.slot   = return_slot;
      response_new.tag    = return_tag;
      response_new.status = ST_OK;
      response_new.size   = return_size;
      response_new.amount = 3'd0 - return_granule;
      response_new.keep   = span(return_size);
      response_new.source = SOURCE_RETURN0 + source_t'(return_index);
    end else begin
      response_new.slot   = zero_slot;
      response_new.tag    = zero_tag;
      response_new.status = zero_status;
      response_new.size   = 2'd0;
      response_new.amount = 3'd0;
      response_new.keep   = 8'h00;
      response_new.source = SOURCE_NONE;
    end
  end

  assign command_pop  = push_command;
  assign zero_taken   = push_zero;
  assign staged_taken = fetch_response;
  assign return_queue = push_return;

  logic command_queue_clk;
  logic response_queue_clk;

  cls_clock_gate u_command_queue_gate (
    .clk         (clk),
    .enable      (push_command | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (command_queue_clk)
  );

  always_ff @(posedge command_queue_clk) begin
    if (push_command & ~command_tail) begin
      command_queue[0] <= command_new;
    end
    if (push_command & command_tail) begin
      command_queue[1] <= command_new;
    end
  end

  // A returned word can enter as the grant arrives, so this gate opens on
  // every source that may push and the entries load on push_response.
  logic response_open;

  assign response_open = (|(stage_has & ~stage_command)) | return_held | zero_valid;

  cls_clock_gate u_response_queue_gate (
    .clk         (clk),
    .enable      (response_open | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (response_queue_clk)
  );

  always_ff @(posedge response_queue_clk) begin
    if (push_response & ~response_tail) begin
      response_queue[0] <= response_new;
    end
    if (push_response & response_tail) begin
      response_queue[1] <= response_new;
    end
  end

  assign command_word_head  = command_queue[command_head];
  assign response_word_head = response_queue[response_head];

  for (genvar k = 0; k < 2; k++) begin : g_release
    localparam source_t STAGE_SOURCE = (k == 0) ? SOURCE_STAGE0 : SOURCE_STAGE1;

    assign stage_may_release[k] = (cmd_offer_last & (command_word_head.source == STAGE_SOURCE))
                                | (rsp_offer_last & (response_word_head.source == STAGE_SOURCE));
    assign stage_release[k]     = (cmd_grant & (command_word_head.source == STAGE_SOURCE))
                                | (rsp_grant & (response_word_head.source == STAGE_SOURCE));
  end

  // A grant answers the offer of the previous cycle. The word offered now is
  // therefore the one behind any word taken now.
  assign command_count_next  = command_count + 2'(push_command) - 2'(cmd_grant);
  assign response_count_next = response_count + 2'(push_response) - 2'(rsp_grant);
  assign command_head_next   = command_head ^ cmd_grant;
  assign response_head_next  = response_head ^ rsp_grant;

  assign command_offered  = command_queue[command_head_next];
  assign response_offered = response_queue[response_head_next];

  // A refused word stays offered while both request lines are low, because
  // the top keeps it eligible then and dout still holds it. The top keeps
  // the same state from its own registered choice.
  assign cmd_kept  = cmd_offer_last & ~cmd_grant & ~cmd_req & ~rsp_req;
  assign rsp_kept  = rsp_offer_last & ~rsp_grant & ~cmd_req & ~rsp_req;
  assign cmd_offer = cmd_req | cmd_kept;
  assign rsp_offer = rsp_req | rsp_kept;

  // next command and the one behind it, either of them arriving now
  assign command_new_next     = push_command & (command_tail == command_head_next);
  assign command_new_behind   = push_command & (command_tail != command_head_next);
  assign command_write_next   = command_new_next ? command_new.write : command_queue[command_head_next].write;
  assign command_write_behind = command_new_behind ? command_new.write : command_queue[~command_head_next].write;

  // A line may be raised in the next cycle beside a word offered now only
  // while a second word stands behind it, because the grant for the first
  // is seen only then. Either word may then be offered.
  assign command_more       = cmd_offer ? (command_count_next == 2'd2) : (command_count_next != 2'd0);
  assign command_more_write = command_write_next | (cmd_offer & command_write_behind);
  assign response_more      = rsp_offer ? (response_count_next == 2'd2) : (response_count_next != 2'd0);

  // Whether the response offered in the next cycle may need dout: the next
  // response, or the one behind it if the offer now is taken.
  assign response_new_next    = push_response & (response_tail == response_head_next);
  assign response_new_behind  = push_response & (response_tail != response_head_next);
  assign response_data_next   = response_new_next ? (response_new.source != SOURCE_NONE)
                                                  : (response_queue[response_head_next].source != SOURCE_NONE);
  assign response_data_behind = response_new_behind ? (response_new.source != SOURCE_NONE)
                                                    : (response_queue[~response_head_next].source != SOURCE_NONE);
  assign response_more_data   = response_data_next | (rsp_offer & response_data_behind);

  // Turn of the output word. Write commands go first, because commands that
  // back up hold the queue's credits and stop classify, while a waiting
  // response only holds its slot. A waiting response is offered in every
  // cycle without a write command to offer. It takes its turn after seven
  // write grants, or when no write command was offered in the previous
  // cycle and the slice holds no command, and once refused in its turn it
  // keeps the word until granted. A response that only fills a gap between
  // commands does not keep it, because a refusal at a busy response port
  // would then hold back every command already formed. The seventh grant is
  // awaited, so that the count is exact.
  assign response_waits  = response_count_next != 2'd0;
  assign offered_write   = cmd_offer & command_offered.write;
  assign write_ready     = command_more & command_more_write;
  assign write_run_next  = (rsp_grant | (response_count == 2'd0)) ? 3'd0
                         : write_run + 3'(cmd_grant & command_word_head.write);
  assign command_waits   = command_valid | (command_count_next != 2'd0);
  // A response offered beside a write command is outside its turn, and
  // stays so while it is kept.
  assign rsp_paired      = rsp_req ? (cmd_req & command_offered.write) : (rsp_kept & rsp_paired_last);
  assign rsp_turn        = rsp_req ? ~(offered_write_last | command_waits | rsp_paired) : ~rsp_paired;
  assign held_next       = ~rsp_grant & (held | (rsp_offer_last & rsp_turn_last));
  assign write_allowed   = ~held_next & (~response_waits | ({1'b0, write_run_next} + 4'(offered_write) < 4'd7));
  assign seventh_pending = response_waits & offered_write & (write_run_next == 3'd6);
  assign response_possible = response_more & ~seventh_pending;

  // A read behind an offered write is held back for a cycle while a
  // response can go, so that it leaves beside the next response instead of
  // taking the word alone. It is not held while the slice's last command
  // offer was refused, since the command port is then contended.
  assign read_behind_write = offered_write & command_more & ~command_write_behind;

  // A read command needs no dout, so it may be offered beside any response,
  // and a write command beside a response without data.
  always_comb begin
    if (write_ready & write_allowed & ~(read_behind_write & response_possible & ~command_contended)) begin
      cmd_req_next = 1'b1;
      rsp_req_next = response_possible & ~response_more_data;
    end else begin
      cmd_req_next = command_more & ~command_more_write;
      rsp_req_next = response_possible;
    end
  end

  // dout carries the offered write command, else the offered response.
  logic data_to_response;

  assign data_to_response = rsp_req & ~(cmd_req & command_offered.write);
  assign data_source      = data_to_response ? response_offered.source : command_offered.source;
  assign data_amount      = data_to_response ? response_offered.amount : command_offered.amount;
  assign data_keep        = data_to_response ? response_offered.keep   : command_offered.keep;

  // ==========================================================================
  // Control
  // ==========================================================================

  logic control_clk;

  logic control_open;

  // The grants come from the top's registers and reach no gate enable. The
  // gate opens while a request is up or a word was offered in the previous
  // cycle, which covers every cycle that can bring a grant.
  assign control_open = push_command | response_open | cmd_req | rsp_req | cmd_offer_last | rsp_offer_last
                      | (fetch_allowed & (want_command | want_response)) | (|stage_loading);

  cls_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_open | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // set by a refused command offer, cleared by a command grant
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      command_contended <= 1'b0;
    end else if (cmd_offer_last & ~cmd_grant) begin
      command_contended <= 1'b1;
    end else if (cmd_grant) begin
      command_contended <= 1'b0;
    end
  end

  // which staging register holds the head and the command behind it
  always_ff @(posedge control_clk) begin
    if (push_command & command_stored) begin
      fetched_index <= (fetch_command & ~want_head) ? free_index : second_index;
    end else if (fetch_command & want_head) begin
      fetched_index <= free_index;
    end
    if (fetch_command & ~want_head) begin
      second_index <= free_index;
    end
  end

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      command_count        <= 2'd0;
      response_count       <= 2'd0;
      command_head         <= 1'b0;
      response_head        <= 1'b0;
      rsp_req              <= 1'b0;
      cmd_req              <= 1'b0;
      rsp_offer_last       <= 1'b0;
      cmd_offer_last       <= 1'b0;
      rsp_turn_last        <= 1'b0;
      rsp_paired_last      <= 1'b0;
      offered_write_last   <= 1'b0;
      held                 <= 1'b0;
      write_run            <= 3'd0;
      favor_fetch_response <= 1'b0;
      head_fetched         <= 1'b0;
      second_fetched       <= 1'b0;
      stage_state[0]       <= STAGE_FREE;
      stage_state[1]       <= STAGE_FREE;
    end else begin
      command_count      <= command_count_next;
      response_count     <= response_count_next;
      command_head       <= command_head_next;
      response_head      <= response_head_next;
      cmd_req            <= cmd_req_next;
      rsp_req            <= rsp_req_next;
      cmd_offer_last     <= cmd_offer;
      rsp_offer_last     <= rsp_offer;
      rsp_turn_last      <= rsp_turn;
      rsp_paired_last    <= rsp_paired;
      offered_write_last <= offered_write;
      held               <= held_next;
      write_run          <= write_run_next;
      if (want_command & want_response & ~response_held & fetch) begin
        favor_fetch_response <= ~favor_fetch_response;
      end

      // the command behind the head becomes the head when the head leaves
      if (push_command & command_stored) begin
        head_fetched   <= second_fetched | (fetch_command & ~want_head);
        second_fetched <= 1'b0;
      end else begin
        if (fetch_command & want_head) begin
          head_fetched <= 1'b1;
        end
        if (fetch_command & ~want_head) begin
          second_fetched <= 1'b1;
        end
      end
      for (int k = 0; k < 2; k++) begin
        if (fetch && (free_index == 1'(k))) begin
          stage_state[k] <= STAGE_LOADING;
        end else if (stage_release[k]) begin
          stage_state[k] <= STAGE_FREE;
        end else if ((push_command && command_write && (fetched_index == 1'(k)))
                  || (push_stage && (stage_index == 1'(k)))) begin
          stage_state[k] <= STAGE_QUEUED;
        end else if (stage_state[k] == STAGE_LOADING) begin
          stage_state[k] <= STAGE_FULL;
        end
      end
    end
  end

  for (genvar k = 0; k < RETURN_ENTRIES; k++) begin : g_return_release
    assign return_release[k] = rsp_grant & (response_word_head.source == SOURCE_RETURN0 + source_t'(k));
  end

  // ==========================================================================
  // Drive registers
  // ==========================================================================

  logic [DATA_BITS-1:0] source_data;
  logic [DATA_BITS-1:0] aligned;
  logic                 dout_clk;
  logic                 command_clk;
  logic                 response_clk;
  logic                 granted_clk;


  always_comb begin
    source_data = '0;
    if (data_source == SOURCE_STAGE0) begin
      source_data = stage_hold[0];
    end else if (data_source == SOURCE_STAGE1) begin
      source_data = stage_hold[1];
    end else begin
      for (int k = 0; k < RETURN_ENTRIES; k++) begin
        if (data_source == SOURCE_RETURN0 + source_t'(k)) begin
          source_data = return_data[k];
        end
      end
    end
  end

  cls_aligner u_aligner (
    .data_in  (source_data),
    .amount   (data_amount),
    .keep     (data_keep),
    .data_out (aligned)
  );

  // Every offered word is driven in the next cycle, granted or not, and the
  // stage under the slice captures it there when the grant arrives.
  cls_clock_gate u_dout_gate (
    .clk         (clk),
    .enable      (cmd_req | rsp_req | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (dout_clk)
  );

  always_ff @(posedge dout_clk) begin
    dout <= aligned;
  end

  cls_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (cmd_req | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  logic [7:0] offered_mask;

  assign offered_mask = command_offered.mask;

  always_ff @(posedge command_clk) begin
    cmd_write <= command_offered.write;
    cmd_addr  <= {command_offered.base, command_offered.frame, 6'd0};
    cmd_slot  <= command_offered.slot;
    for (int i = 0; i < 8; i++) begin
      cmd_mask[8*i +: 8] <= {8{offered_mask[i]}};
    end
  end

  cls_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (rsp_req | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    rsp_class  <= response_offered.size;
    rsp_tag    <= response_offered.tag;
    rsp_status <= response_offered.status;
    // the top clears dout for a response without data
    rsp_has_data <= response_offered.source != SOURCE_NONE;
  end

  cls_clock_gate u_granted_gate (
    .clk         (clk),
    .enable      (cmd_offer_last | rsp_offer_last | granted_write | granted_response | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (granted_clk)
  );

  always_ff @(posedge granted_clk) begin
    if (!rst_n) begin
      granted_write    <= 1'b0;
      granted_response <= 1'b0;
    end else begin
      granted_write    <= cmd_grant & command_word_head.write;
      granted_response <= rsp_grant;
    end
    written_slot  <= command_word_head.slot;
    released_slot <= response_word_head.slot;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      // a grant answers an offer of the previous cycle
      assert (!(rsp_grant && !rsp_offer_last));
      assert (!(cmd_grant && !cmd_offer_last));
      // an offered word is held, apart from any word taken now
      assert (!rsp_req || (response_count > 2'(rsp_grant)));
      assert (!cmd_req || (command_count > 2'(cmd_grant)));
      // a write command shares dout only with a response without data
      assert (!(rsp_req && cmd_req && command_offered.write && (response_offered.source != SOURCE_NONE)));
      // no eighth write command while a response waits
      assert (!((&write_run) && cmd_grant && command_word_head.write && (response_count != 2'd0)));
      // the control registers change only inside their gate's opening
      assert (control_open || ((cmd_req_next == cmd_req) && (rsp_req_next == rsp_req)
                               && (cmd_offer_last == cmd_offer) && (rsp_offer_last == rsp_offer)
                               && (offered_write_last == offered_write)
                               && (held_next == held) && (write_run_next == write_run)));
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  // The response port counts as contended for 15 cycles after a refused
  // response offer, and only then does a busy response queue send returns
  // to the staging buffer early. A slice alone at the port keeps its returns
  // for the direct path, because a staged return costs the staging port a
  // write and a read that a run of writes needs.
  logic       refusal_clk;
  logic [3:0] refusal_age;
  logic       response_contended;

  assign response_contended = refusal_age != 4'd15;

  cls_clock_gate u_refusal_gate (
    .clk         (clk),
    .enable      (rsp_offer_last | response_contended | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (refusal_clk)
  );

  always_ff @(posedge refusal_clk) begin
    if (!rst_n) begin
      refusal_age <= 4'd15;
    end else if (rsp_offer_last & ~rsp_grant) begin
      refusal_age <= 4'd0;
    end else if (response_contended) begin
      refusal_age <= refusal_age + 4'd1;
    end
  end

  // A lone response offered in the previous cycle is counted as leaving, so
  // that returns behind it keep the direct path. The choice uses registers
  // only, because it comes before staging reads.
  assign command_pending = (|stage_command) | (command_count != 2'd0);
  assign response_busy   = ((response_count == 2'd2) | ((response_count == 2'd1) & ~rsp_offer_last))
                         & response_contended;

  assign pending = (command_count != 2'd0) | (response_count != 2'd0)
                 | (stage_state[0] != STAGE_FREE) | (stage_state[1] != STAGE_FREE)
                 | granted_write | granted_response;

endmodule
