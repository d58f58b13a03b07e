// ============================================================================
// spurge_cls_tb.sv
// Self-checking top-level testbench of the line store
// ============================================================================

`timescale 1ns/1ps

module spurge_cls_tb;

  import cls_pkg::*;
  import cls_ref_model_pkg::*;

  // full-load windows and the longest acceptance-to-response time allowed in
  // them, in clk cycles
  localparam int FULL_LOAD_CYCLES    = 10000;
  localparam int LONG_LOAD_CYCLES    = 40000;
  localparam int READ_LOAD_CYCLES    = 20000;
  localparam int RESPONSE_WAIT_LIMIT = 600;

  // Write commands at mcmd_* that may pass a response without data from its
  // read's acceptance, with both ports free and ten writes leaving back to
  // back. Paired with a write, the response leaves beside the sixth. One
  // that waits for its turn lets eight or more pass.
  localparam int RESPONSE_BESIDE_LIMIT = 6;

  // Responses of slices at pressure 2 that leave ahead of one at pressure 0
  // once the response port opens: the four words that it held, then 32
  // refusals. The bound of 32 gives 36 here; a counter that never fires
  // gives 75, and one that counts idle cycles 4.
  localparam int PRESSURE_AHEAD_LEAST = 32;
  localparam int PRESSURE_AHEAD_MOST  = 40;

  // Commands of slices at pressure 2 that leave ahead of one at pressure 0
  // once mcmd_ready rises: the four words that the port held, then one for
  // each of its 32 refusals, every one a cycle in which another slice is
  // granted. A refusal count that starts at 1 or 2 gives 35 or 34, and one
  // that never fires gives 48.
  localparam int COMMAND_AHEAD_LEAST = 36;
  localparam int COMMAND_AHEAD_MOST  = 36;

  // Cycles from the acceptance of the write in read_behind_offered_write to
  // the release of the held returns, so that the first returns reach the
  // slice as its write command is first offered. Any delay from 0 to 4 forms
  // the case, while with 5 no response waits yet at that offer.
  localparam int RETURN_RELEASE_DELAY = 2;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real  clk_period_ns = 1.176;
  real  ctl_period_ns = 10.0;
  logic clk           = 1'b0;
  logic ctl_clk       = 1'b0;
  logic rst_n         = 1'b0;
  logic ctl_rst_n     = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // The design's own checks start once reset has acted. A gate-level run
  // starts every flop at one, and an asynchronous clear that is low from time
  // zero sees no edge, so the flops clear only at their domain's first edge.
  initial begin
    $assertoff;
    fork
      @(posedge clk);
      @(posedge ctl_clk);
    join
    @(negedge clk);
    $asserton;
  end

  // control clock, phase unrelated to clk
  initial begin
    #3.1;
    forever #(ctl_period_ns / 2.0) ctl_clk = ~ctl_clk;
  end

  // ==========================================================================
  // Design and memory
  // ==========================================================================

  logic                      req_valid  = 1'b0;
  logic                      req_ready;
  logic [DATA_BITS-1:0]      req_data   = '0;
  logic [LINE_ADDR_BITS-1:0] req_addr   = '0;
  logic [1:0]                req_class  = '0;
  logic [1:0]                req_opcode = '0;
  logic [TAG_BITS-1:0]       req_tag    = '0;

  logic                      rsp_valid;
  logic                      rsp_ready  = 1'b0;
  logic [DATA_BITS-1:0]      rsp_data;
  logic [1:0]                rsp_class;
  logic [TAG_BITS-1:0]       rsp_tag;
  logic [1:0]                rsp_status;

  logic                      mcmd_valid;
  logic                      mcmd_ready;
  logic                      mcmd_write;
  logic [MEM_ADDR_BITS-1:0]  mcmd_addr;
  logic [DATA_BITS-1:0]      mcmd_data;
  logic [MASK_BITS-1:0]      mcmd_mask;
  logic [TAG_BITS-1:0]       mcmd_tag;

  logic                      mret_valid;
  logic [DATA_BITS-1:0]      mret_data;
  logic [TAG_BITS-1:0]       mret_tag;

  logic                      ctl_req    = 1'b0;
  logic                      ctl_ack;
  logic                      ctl_write  = 1'b0;
  logic [CTL_ADDR_BITS-1:0]  ctl_addr   = '0;
  logic [CTL_DATA_BITS-1:0]  ctl_wdata  = '0;
  logic [CTL_DATA_BITS-1:0]  ctl_rdata;

  logic [SCAN_CHAINS-1:0]    scan_out;

  spurge_cls dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ctl_clk    (ctl_clk),
    .ctl_rst_n  (ctl_rst_n),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    ({SCAN_CHAINS{1'b0}}),
    .scan_out   (scan_out),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_data   (req_data),
    .req_addr   (req_addr),
    .req_class  (req_class),
    .req_opcode (req_opcode),
    .req_tag    (req_tag),
    .rsp_valid  (rsp_valid),
    .rsp_ready  (rsp_ready),
    .rsp_data   (rsp_data),
    .rsp_class  (rsp_class),
    .rsp_tag    (rsp_tag),
    .rsp_status (rsp_status),
    .mcmd_valid (mcmd_valid),
    .mcmd_ready (mcmd_ready),
    .mcmd_write (mcmd_write),
    .mcmd_addr  (mcmd_addr),
    .mcmd_data  (mcmd_data),
    .mcmd_mask  (mcmd_mask),
    .mcmd_tag   (mcmd_tag),
    .mret_valid (mret_valid),
    .mret_data  (mret_data),
    .mret_tag   (mret_tag),
    .ctl_req    (ctl_req),
    .ctl_ack    (ctl_ack),
    .ctl_write  (ctl_write),
    .ctl_addr   (ctl_addr),
    .ctl_wdata  (ctl_wdata),
    .ctl_rdata  (ctl_rdata)
  );

  int   memory_stall_percent = 0;
  logic memory_ready_low     = 1'b0;
  int   memory_latency_min   = 10;
  int   memory_latency_max   = 60;
  logic memory_hold          = 1'b0;
  logic memory_junk          = 1'b0;

  cls_mem_model u_memory (
    .clk           (clk),
    .rst_n         (rst_n),
    .mcmd_valid    (mcmd_valid),
    .mcmd_ready    (mcmd_ready),
    .mcmd_write    (mcmd_write),
    .mcmd_addr     (mcmd_addr),
    .mcmd_data     (mcmd_data),
    .mcmd_mask     (mcmd_mask),
    .mcmd_tag      (mcmd_tag),
    .mret_valid    (mret_valid),
    .mret_data     (mret_data),
    .mret_tag      (mret_tag),
    .stall_percent (memory_stall_percent),
    .ready_low     (memory_ready_low),
    .latency_min   (memory_latency_min),
    .latency_max   (memory_latency_max),
    .hold_returns  (memory_hold),
    .idle_junk     (memory_junk)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef enum int {TAG_FREE, TAG_PRESENTED, TAG_ACCEPTED} tag_state_t;

  typedef enum int {
    GEN_WORKLOAD, GEN_RANDOM, GEN_MISS, GEN_ALLOC, GEN_SLICE_WRITE, GEN_SLICE_READ, GEN_SLICE_MIXED,
    GEN_SLICE_RANDOM_ORDER, GEN_SLICE_RUNS, GEN_SWEEP_READ, GEN_FULL_LOAD, GEN_FULL_READ
  } generator_t;

  typedef struct {
    logic [1:0]                opcode;
    logic [LINE_ADDR_BITS-1:0] address;
    logic [1:0]                size;
    logic [DATA_BITS-1:0]      data;
    int                        intended;
  } request_t;

  typedef struct {
    longint   order;
    longint   accept_cycle;
    int       tag;
    outcome_t outcome;
  } command_t;

  cls_ref_model          model;
  string                 test_name           = "";
  longint                cycle               = 0;
  int                    errors              = 0;
  longint                watchdog_cycles     = 300000;

  // requests
  request_t              request_queue [$];
  request_t              presented;
  bit                    presenting          = 1'b0;
  bit                    idle_junk           = 1'b0;
  int                    next_tag            = 0;
  longint                accept_count        = 0;
  longint                response_count      = 0;
  int                    outstanding         = 0;
  tag_state_t            tag_state     [256];
  outcome_t              expected      [256];
  longint                tag_sequence  [256];
  longint                tag_cycle     [256];
  command_t              pending_commands [$];

  // generator
  generator_t            generator           = GEN_WORKLOAD;
  int                    generate_left       = 0;
  int                    generate_count      = 0;
  int                    offer_interval      = 1;
  int                    offer_spread        = 0;
  longint                next_offer_cycle    = 0;
  int                    traffic_pages [$];
  int                    unmapped_pages [$];
  int                    hot_pages [$];
  int                    stream_slice        = 0;
  int                    stream_run_length   = 16;
  int                    line_class    [256][64];
  logic [WINDOW_BITS-1:0] window             = '0;
  logic [20:0]           base_high           = '0;
  int                    base_generation     = 0;
  bit                    random_bases        = 1'b0;
  bit                    activity_only       = 1'b0;
  logic [BASE_BITS-1:0]  region_base   [256];

  // response ready
  int                    response_stall_percent = 0;
  bit                    response_hold_low      = 1'b0;

  // handshake and reset monitors
  int                    reset_edges         = 0;
  int                    release_edges       = 0;
  bit                    reset_in_run        = 1'b0;
  realtime               reset_fall_time     = 0.0;
  bit                    reset_met_ready     = 1'b0;
  bit                    reset_met_response  = 1'b0;
  bit                    reset_met_command   = 1'b0;
  bit                    ready_seen          = 1'b0;
  bit                    response_stalled    = 1'b0;
  bit                    command_stalled     = 1'b0;
  logic [DATA_BITS-1:0]  held_rsp_data       = '0;
  logic [15:0]           held_rsp_fields     = '0;
  logic [DATA_BITS-1:0]  held_cmd_data       = '0;
  logic [MASK_BITS-1:0]  held_cmd_mask       = '0;
  logic [48:0]           held_cmd_fields     = '0;

  // control port
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    bit          raw;
  } control_op_t;

  control_op_t           control_queue [$];
  int                    control_posted      = 0;
  int                    control_finished    = 0;
  logic [31:0]           control_value       = '0;
  bit                    control_open        = 1'b0;
  bit                    control_acked       = 1'b0;
  bit                    control_hit         = 1'b0;
  bit                    control_aborted     = 1'b0;
  bit                    control_closed      = 1'b0;
  longint                control_rise_sequence = 0;
  longint                control_ack_cycle   = 0;
  longint                core_release_cycle  = 0;
  bit                    window_write_open   = 1'b0;
  logic [WINDOW_BITS-1:0] window_after       = '0;
  longint                init_rise_cycle [256];
  int                    ctl_reset_edges     = 0;
  logic                  ctl_ack_last        = 1'b0;
  logic                  ctl_req_last        = 1'b0;
  int                    plain_write_cycles  = 0;

  // measurement
  bit                    logging             = 1'b0;
  longint                accept_log [$];
  bit                    probe_latency       = 1'b0;
  longint                worst_latency       = 0;
  longint                best_latency        = 0;
  bit                    slice_read_seen [4] = '{default: 1'b0};
  bit                    probe_pairs         = 1'b0;
  longint                pair_latency [$];
  int                    slice_writes  [4]   = '{default: 0};
  longint                last_accept_cycle   = 0;
  bit                    count_returns       = 1'b0;
  int                    return_cycles       = 0;
  bit                    timing_waits        = 1'b0;
  bit                    tag_timed     [256];
  longint                worst_wait          = 0;
  int                    timed_responses     = 0;
  int                    late_responses      = 0;

  // write commands of slices whose response waits at a full response port
  bit [3:0]              bound_slices        = '0;
  int                    bound_start   [4]   = '{default: 0};
  int                    bound_tag     [4]   = '{default: -1};
  int                    bound_ahead   [4]   = '{default: -1};
  int                    watch_slice         = -1;
  int                    pressure_watch      = -1;
  int                    pressure_start      = 0;
  int                    pressure_ahead      = -1;
  int                    command_total       = 0;
  int                    command_watch       = -1;
  int                    command_start       = 0;
  int                    command_ahead       = -1;

  // transfers of one slice at both ports
  int                    trace_slice         = -1;
  longint                trace_commands      [$];
  longint                trace_command_orders [$];
  longint                trace_data_responses [$];

  initial begin
    for (int tag = 0; tag < 256; tag++) begin
      tag_state[tag]       = TAG_FREE;
      tag_timed[tag]       = 1'b0;
      region_base[tag]     = '0;
      tag_sequence[tag]    = 0;
      tag_cycle[tag]       = 0;
      init_rise_cycle[tag] = 0;
      for (int line = 0; line < 64; line++)
        line_class[tag][line] = -1;
    end
    presented = '{default: '0};
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
    if (errors >= 25) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endtask

  function automatic logic [DATA_BITS-1:0] random_data();
    logic [DATA_BITS-1:0] value;
    for (int word = 0; word < DATA_BITS / 32; word++)
      value[32 * word +: 32] = $urandom;
    return value;
  endfunction

  function automatic logic [DATA_BITS-1:0] bits_of_mask(logic [MASK_BITS-1:0] mask);
    logic [DATA_BITS-1:0] bits;
    for (int byte_index = 0; byte_index < MASK_BITS; byte_index++)
      bits[8 * byte_index +: 8] = {8{mask[byte_index]}};
    return bits;
  endfunction

  function automatic logic [LINE_ADDR_BITS-1:0] line_address(int index, int line);
    return {window, 8'(index), 6'(line)};
  endfunction

  // one window bit flipped, or bit 21 and some low bits, so that every compared bit is
  // exercised and the page stays clear of the windows that the tests move to
  function automatic logic [LINE_ADDR_BITS-1:0] outside_address(int line);
    logic [WINDOW_BITS-1:0] other;
    if ($urandom_range(1) == 0)
      other = window ^ (WINDOW_BITS'(1) << $urandom_range(WINDOW_BITS - 1));
    else
      other = window ^ {1'b1, 21'($urandom_range(4095))};
    return {other, 8'($urandom), 6'(line)};
  endfunction

  function automatic logic [BASE_BITS-1:0] page_base(int index);
    if (random_bases)
      return region_base[index];
    return {base_high + 21'(base_generation), 8'(index)};
  endfunction

  function automatic string kind_text(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic string request_text(logic [1:0] opcode, logic [LINE_ADDR_BITS-1:0] address, logic [1:0] size);
    string name;
    case (opcode)
      OP_READ:  name = "read";
      OP_WRITE: name = "write";
      OP_FREE:  name = "free";
      default:  name = "reserved";
    endcase
    return $sformatf("%s page %h index %0d line %0d class %0d", name, address[35:6], address[13:6],
                     address[5:0], size);
  endfunction

  task automatic push(logic [1:0] opcode, logic [LINE_ADDR_BITS-1:0] address, logic [1:0] size,
                      int intended = -1);
    request_t entry;
    entry.opcode   = opcode;
    entry.address  = address;
    entry.size     = size;
    entry.data     = random_data();
    entry.intended = intended;
    request_queue.push_back(entry);
  endtask

  function automatic int find_tag();
    for (int step = 0; step < 256; step++) begin
      int tag;
      tag = (next_tag + step) % 256;
      if (tag_state[tag] == TAG_FREE) begin
        next_tag = (tag + 1) % 256;
        return tag;
      end
    end
    return -1;
  endfunction

  // ==========================================================================
  // Traffic generators
  // ==========================================================================

  function automatic int written_line(int index, int lines);
    for (int attempt = 0; attempt < 6; attempt++) begin
      int line;
      line = $urandom_range(lines - 1);
      if (model.pointer[index][line].valid)
        return line;
    end
    return $urandom_range(lines - 1);
  endfunction

  // a class other than the line's last one, so that the write allocates
  function automatic logic [1:0] changed_class(int index, int line, int classes);
    int size;
    size = $urandom_range(classes - 1);
    if (size == line_class[index][line])
      size = (size + 1) % classes;
    line_class[index][line] = size;
    return 2'(size);
  endfunction

  function automatic request_t make_request();
    request_t entry;
    int       index;
    int       line;
    int       choice;

    entry.data     = random_data();
    entry.intended = -1;
    entry.size     = 2'($urandom);
    generate_count++;

    case (generator)
      GEN_WORKLOAD: begin
        index = traffic_pages[$urandom_range(traffic_pages.size() - 1)];
        if ($urandom_range(1) == 0) begin
          line          = $urandom_range(15);
          entry.opcode  = OP_WRITE;
          entry.size    = changed_class(index, line, 4);
        end else begin
          line          = written_line(index, 16);
          entry.opcode  = OP_READ;
        end
        entry.address = line_address(index, line);
      end

      GEN_RANDOM: begin
        choice = $urandom_range(99);
        if (choice < 5) begin
          entry.opcode  = 2'($urandom_range(2));
          entry.address = outside_address($urandom_range(63));
        end else if (choice < 9 && unmapped_pages.size() > 0) begin
          entry.opcode  = 2'($urandom_range(2));
          entry.address = line_address(unmapped_pages[$urandom_range(unmapped_pages.size() - 1)],
                                       $urandom_range(63));
        end else begin
          if ($urandom_range(1) == 0)
            index = hot_pages[$urandom_range(hot_pages.size() - 1)];
          else
            index = traffic_pages[$urandom_range(traffic_pages.size() - 1)];
          line   = ($urandom_range(2) == 0) ? $urandom_range(3) : $urandom_range(39);
          choice = $urandom_range(99);
          if (choice < 40) begin
            entry.opcode = OP_READ;
            line         = written_line(index, 40);
          end else if (choice < 84) begin
            entry.opcode = OP_WRITE;
          end else if (choice < 95) begin
            entry.opcode = OP_FREE;
          end else begin
            entry.opcode = OP_INIT;
          end
          entry.address = line_address(index, line);
        end
      end

      GEN_MISS: begin
        entry.opcode  = 2'($urandom_range(2));
        entry.address = outside_address($urandom_range(63));
      end

      // allocating writes, round robin over slices, a new line each pass
      GEN_ALLOC: begin
        index         = traffic_pages[(generate_count - 1) % traffic_pages.size()];
        line          = 16 + ((generate_count - 1) / traffic_pages.size()) % 48;
        entry.opcode  = OP_WRITE;
        entry.size    = changed_class(index, line, 3);
        entry.address = line_address(index, line);
      end

      // allocating writes to the even local pages of one slice, all in pointer bank 0
      GEN_SLICE_WRITE: begin
        index         = 4 * (2 * ((generate_count - 1) % 8)) + stream_slice;
        line          = 56 + ((generate_count - 1) / 8) % 8;
        entry.opcode  = OP_WRITE;
        entry.size    = changed_class(index, line, 2);
        entry.address = line_address(index, line);
      end

      GEN_SLICE_READ: begin
        index         = 4 * (2 * ((generate_count - 1) % 8)) + stream_slice;
        line          = 56 + $urandom_range(7);
        entry.opcode  = OP_READ;
        entry.address = line_address(index, line);
      end

      // the 16 pages of one slice in turn, reads of valid lines between writes
      // that move a line between 8 and 16 bytes
      GEN_SLICE_MIXED: begin
        index         = 4 * ((generate_count - 1) % 16) + stream_slice;
        line          = $urandom_range(15);
        entry.opcode  = ((generate_count - 1) % 2 == 0) ? OP_READ : OP_WRITE;
        if (entry.opcode == OP_WRITE)
          entry.size  = changed_class(index, line, 2);
        entry.address = line_address(index, line);
      end

      // the same requests in random order, each line of the 16 pages in turn
      GEN_SLICE_RANDOM_ORDER: begin
        index         = 4 * ((generate_count - 1) % 16) + stream_slice;
        line          = ((generate_count - 1) / 16) % 16;
        entry.opcode  = ($urandom_range(1) == 0) ? OP_READ : OP_WRITE;
        if (entry.opcode == OP_WRITE)
          entry.size  = changed_class(index, line, 2);
        entry.address = line_address(index, line);
      end

      // the same lines, in runs of class-changing writes and runs of reads
      GEN_SLICE_RUNS: begin
        index         = 4 * ((generate_count - 1) % 16) + stream_slice;
        line          = ((generate_count - 1) / 16) % 16;
        entry.opcode  = (((generate_count - 1) / stream_run_length) % 2 == 0) ? OP_WRITE : OP_READ;
        if (entry.opcode == OP_WRITE)
          entry.size  = changed_class(index, line, 2);
        entry.address = line_address(index, line);
      end

      // full load, reads between class-changing writes on random pages
      GEN_FULL_LOAD: begin
        index = $urandom_range(255);
        line  = $urandom_range(31);
        if ((generate_count - 1) % 2 == 0) begin
          entry.opcode = OP_READ;
        end else begin
          // a write refused with NOSPACE left the line in its old class
          if (model.pointer[index][line].valid)
            line_class[index][line] = int'(model.pointer[index][line].size);
          entry.opcode = OP_WRITE;
          entry.size   = changed_class(index, line, 4);
        end
        entry.address = line_address(index, line);
      end

      GEN_FULL_READ: begin
        entry.opcode  = OP_READ;
        entry.address = line_address($urandom_range(255), $urandom_range(31));
      end

      // reads of written lines, one slice after the other
      GEN_SWEEP_READ: begin
        index         = traffic_pages[(generate_count - 1) % traffic_pages.size()];
        line          = 16 + $urandom_range(15);
        entry.opcode  = OP_READ;
        entry.address = line_address(index, line);
      end

      default: ;
    endcase
    return entry;
  endfunction

  task automatic start_generator(generator_t kind, int count, int interval, int spread = 0);
    generator        = kind;
    generate_count   = 0;
    offer_interval   = interval;
    offer_spread     = spread;
    next_offer_cycle = cycle;
    generate_left    = count;
  endtask

  // ==========================================================================
  // Request, response and command ports
  // ==========================================================================

  task automatic present_request();
    request_t entry;
    bit       have;
    bit       from_queue;
    int       tag;

    have       = 1'b0;
    from_queue = 1'b0;
    if (!presenting) begin
      if (request_queue.size() > 0) begin
        have       = 1'b1;
        from_queue = 1'b1;
      end else if (generate_left > 0 && cycle >= next_offer_cycle) begin
        have = 1'b1;
      end
    end

    if (have) begin
      tag = find_tag();
      if (tag >= 0) begin
        if (from_queue) begin
          entry = request_queue.pop_front();
        end else begin
          entry            = make_request();
          generate_left    = generate_left - 1;
          next_offer_cycle = cycle + offer_interval + $urandom_range(offer_spread);
        end
        presented      = entry;
        presenting     = 1'b1;
        tag_state[tag] = TAG_PRESENTED;
        req_tag       <= 8'(tag);
        req_addr      <= entry.address;
        req_opcode    <= entry.opcode;
        req_class     <= entry.size;
        req_data      <= entry.data;
      end
    end

    if (!presenting && idle_junk) begin
      req_addr   <= {$urandom, 4'($urandom)};
      req_opcode <= 2'($urandom);
      req_class  <= 2'($urandom);
      req_tag    <= 8'($urandom);
      req_data   <= random_data();
    end

    req_valid <= presenting;
  endtask

  task automatic accept_request();
    outcome_t outcome;
    command_t command;

    if (!(req_valid && req_ready))
      return;

    outcome = model.request(req_opcode, req_addr, req_class, req_data);

    // An init holds the page loop for 16 cycles once ctl_req has crossed two flops, so a
    // request accepted within 12 cycles of the PAGE_INIT request must still find the page unmapped.
    if (outcome.fresh_allowed && cycle - init_rise_cycle[outcome.index] <= 12)
      outcome.fresh_allowed = 1'b0;

    // a read accepted while a WINDOW_BASE write is open may see the new window instead
    if (window_write_open && req_opcode == OP_READ && req_addr[35:14] != window_after)
      outcome.miss_allowed = 1'b1;

    if (presented.intended >= 0 && int'(outcome.status) != presented.intended)
      fail($sformatf("bench case: %s gives status %0d in the model, the case needs %0d",
                     request_text(req_opcode, req_addr, req_class), outcome.status, presented.intended));

    // the response without data that response_beside_writes watches
    if (watch_slice >= 0 && outcome.index == 16 + watch_slice && req_opcode == OP_READ && !outcome.has_command) begin
      bound_tag[watch_slice]   = int'(req_tag);
      bound_start[watch_slice] = slice_writes[watch_slice];
    end

    expected[req_tag]     = outcome;
    tag_timed[req_tag]    = timing_waits;
    tag_state[req_tag]    = TAG_ACCEPTED;
    tag_sequence[req_tag] = accept_count;
    tag_cycle[req_tag]    = cycle;

    if (outcome.has_command) begin
      command.order        = accept_count;
      command.accept_cycle = cycle;
      command.tag          = int'(req_tag);
      command.outcome      = outcome;
      pending_commands.push_back(command);
    end

    accept_count      = accept_count + 1;
    outstanding       = outstanding + 1;
    presenting        = 1'b0;
    last_accept_cycle = cycle;
    if (logging)
      accept_log.push_back(cycle);
  endtask

  task automatic check_response();
    outcome_t want;
    bit       match;
    int       tag;

    if (!(rsp_valid && rsp_ready))
      return;

    tag = int'(rsp_tag);
    if (tag_state[tag] != TAG_ACCEPTED) begin
      fail($sformatf("response with tag %02h and status %0d, but no request with that tag is outstanding",
                     rsp_tag, rsp_status));
      return;
    end

    if (tag_timed[tag]) begin
      longint waited;
      waited = cycle - tag_cycle[tag];
      timed_responses++;
      if (waited > worst_wait)
        worst_wait = waited;
      if (waited > RESPONSE_WAIT_LIMIT) begin
        late_responses++;
        if (late_responses <= 3)
          $display("response tag %02h (request %0d, index %0d) came %0d cycles after acceptance",
                   rsp_tag, tag_sequence[tag], expected[tag].index, waited);
      end
    end

    want  = expected[tag];
    match = rsp_status == want.status && rsp_class == want.size && rsp_data == want.data;
    if (!match && want.fresh_allowed)
      match = rsp_status == ST_OK && rsp_class == 2'd0 && rsp_data == '0;
    if (!match && want.miss_allowed && rsp_status == ST_MISS && rsp_class == 2'd0 && rsp_data == '0) begin
      match = 1'b1;
      foreach (pending_commands[position])
        if (pending_commands[position].order == tag_sequence[tag]) begin
          pending_commands.delete(position);
          break;
        end
    end
    if (want.old_allowed) begin
      if (!match && rsp_status == ST_OK && rsp_class == want.old_size && rsp_data == want.old_data) begin
        match = 1'b1;
      end else if (match && want.has_command) begin
        bit found;
        found = 1'b0;
        foreach (pending_commands[position])
          if (pending_commands[position].order == tag_sequence[tag]) begin
            pending_commands.delete(position);
            found = 1'b1;
            break;
          end
        if (!found)
          fail($sformatf("response tag %02h (index %0d) has status %0d after its read command of the old line left",
                         rsp_tag, want.index, rsp_status));
      end
    end

    if (!match) begin
      int first_byte;
      first_byte = -1;
      for (int byte_index = 63; byte_index >= 0; byte_index--)
        if (rsp_data[8 * byte_index +: 8] != want.data[8 * byte_index +: 8])
          first_byte = byte_index;
      fail($sformatf("response tag %02h (request %0d accepted at cycle %0d, index %0d): status %0d class %0d, expected status %0d class %0d; first wrong data byte %0d, low data %h expected %h",
                     rsp_tag, tag_sequence[tag], tag_cycle[tag], want.index, rsp_status, rsp_class,
                     want.status, want.size, first_byte, rsp_data[127:0], want.data[127:0]));
    end

    foreach (bound_tag[slice])
      if (bound_tag[slice] == tag) begin
        bound_ahead[slice] = slice_writes[slice] - bound_start[slice];
        bound_tag[slice]   = -1;
      end

    if (want.index == pressure_watch)
      pressure_ahead = response_count - pressure_start;

    if (want.slice == trace_slice && want.has_command && !want.command_write && rsp_status == ST_OK)
      trace_data_responses.push_back(cycle);

    tag_state[tag] = TAG_FREE;
    outstanding    = outstanding - 1;
    response_count = response_count + 1;
  endtask

  task automatic check_command();
    int       match;
    outcome_t want;

    if (!(mcmd_valid && mcmd_ready))
      return;

    match = -1;
    for (int position = 0; position < pending_commands.size(); position++) begin
      want = pending_commands[position].outcome;
      if (want.command_write != mcmd_write || want.command_address != mcmd_addr)
        continue;
      if (int'(mcmd_tag[7:6]) != want.slice)
        continue;
      if (mcmd_write && (want.command_mask != mcmd_mask ||
          ((mcmd_data ^ want.command_data) & bits_of_mask(mcmd_mask)) != '0))
        continue;
      match = position;
      break;
    end

    if (match < 0) begin
      string nearest;
      nearest = "none pending at that address";
      foreach (pending_commands[position]) begin
        want = pending_commands[position].outcome;
        if (want.command_address == mcmd_addr && want.command_write == mcmd_write) begin
          nearest = $sformatf("request %0d (index %0d): mask %h slice %0d low data %h",
                              pending_commands[position].order, want.index, want.command_mask,
                              want.slice, want.command_data[127:0]);
          break;
        end
      end
      fail($sformatf("unexpected memory %s: address %h mask %h tag %02h low data %h; nearest expected: %s",
                     kind_text(mcmd_write), mcmd_addr, mcmd_mask, mcmd_tag, mcmd_data[127:0], nearest));
      return;
    end

    // bytes that two commands share must reach memory in acceptance order
    want = pending_commands[match].outcome;
    for (int position = 0; position < match; position++) begin
      outcome_t older;
      older = pending_commands[position].outcome;
      if (older.old_allowed)
        continue;
      if (older.command_address == mcmd_addr && (older.command_mask & want.command_mask) != '0 &&
          (older.command_write || mcmd_write))
        fail($sformatf("memory %s at %h for request %0d issued ahead of the %s of earlier request %0d",
                       kind_text(mcmd_write), mcmd_addr, pending_commands[match].order,
                       kind_text(older.command_write), pending_commands[position].order));
    end

    if (probe_latency) begin
      longint latency;
      latency = cycle - pending_commands[match].accept_cycle;
      if (latency > worst_latency)
        worst_latency = latency;
      if (best_latency == 0 || latency < best_latency)
        best_latency = latency;

      // A slice's clock stops between these reads and keeps its phase, so
      // once the slice has served one of them, each later one waits for an
      // even cycle and takes 10 cycles. Its first read follows the writes
      // above, which may leave either phase.
      if (slice_read_seen[want.slice] && latency != 10)
        fail($sformatf("read to slice %0d after an idle gap took %0d cycles to the command, expected 10",
                       want.slice, latency));
      slice_read_seen[want.slice] = 1'b1;
    end
    if (probe_pairs)
      pair_latency.push_back(cycle - pending_commands[match].accept_cycle);
    if (mcmd_write) begin
      int slice;
      slice = int'(mcmd_tag[7:6]);
      slice_writes[slice]++;
      if (bound_slices[slice] && bound_tag[slice] >= 0 && slice_writes[slice] - bound_start[slice] > 7)
        fail($sformatf("slice %0d sent write command %0d while its response waited, at most 7 allowed",
                       slice, slice_writes[slice] - bound_start[slice]));
    end

    if (want.slice == trace_slice) begin
      trace_commands.push_back(cycle);
      trace_command_orders.push_back(pending_commands[match].order);
    end

    if (want.index == command_watch) begin
      command_ahead = command_total - command_start;
      command_watch = -1;
    end
    command_total++;

    pending_commands.delete(match);
  endtask

  // a stalled valid must hold its word
  task automatic check_handshakes();
    if (response_stalled && !(rsp_valid && rsp_data == held_rsp_data &&
                              held_rsp_fields == {4'b0, rsp_class, rsp_tag, rsp_status}))
      fail("response changed or withdrawn while rsp_ready was low");
    if (command_stalled && !(mcmd_valid && mcmd_data == held_cmd_data && mcmd_mask == held_cmd_mask &&
                             held_cmd_fields == {mcmd_write, mcmd_addr, mcmd_tag}))
      fail("memory command changed or withdrawn while mcmd_ready was low");

    response_stalled = rsp_valid && !rsp_ready;
    held_rsp_data    = rsp_data;
    held_rsp_fields  = {4'b0, rsp_class, rsp_tag, rsp_status};
    command_stalled  = mcmd_valid && !mcmd_ready;
    held_cmd_data    = mcmd_data;
    held_cmd_mask    = mcmd_mask;
    held_cmd_fields  = {mcmd_write, mcmd_addr, mcmd_tag};
  endtask

  task automatic drive_response_ready();
    if (response_hold_low)
      rsp_ready <= 1'b0;
    else if (response_stall_percent > 0)
      rsp_ready <= ($urandom_range(99) >= response_stall_percent);
    else
      rsp_ready <= 1'b1;
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;

    if (!rst_n) begin
      reset_edges   = reset_edges + 1;
      release_edges = 0;

      // a request taken at the edge that starts a reset is lost with the rest
      if (req_valid && req_ready && presenting) begin
        tag_state[req_tag] = TAG_FREE;
        presenting         = 1'b0;
      end
      // An edge at the very time of the fall races the pins' own clear, which
      // the quarter-cycle check in core_reset covers.
      if ((reset_edges >= 8 || (reset_in_run && $realtime > reset_fall_time)) &&
          (req_ready || rsp_valid || mcmd_valid))
        fail($sformatf("port active during core reset: req_ready %0b rsp_valid %0b mcmd_valid %0b, rst_n fell at %0t",
                       req_ready, rsp_valid, mcmd_valid, reset_fall_time));
      response_stalled = 1'b0;
      command_stalled  = 1'b0;
    end else begin
      reset_edges   = 0;
      release_edges = release_edges + 1;
      if (!ready_seen) begin
        if (req_ready)
          ready_seen = 1'b1;
        else if (release_edges > 9) begin
          fail("req_ready still low 9 cycles after the core reset ended");
          ready_seen = 1'b1;
        end
      end
      check_response();
      check_command();
      check_handshakes();
      accept_request();
    end

    if (count_returns && mret_valid)
      return_cycles++;

    present_request();
    drive_response_ready();

    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %0d cycles, %0d outstanding, %0d commands pending", cycle, outstanding,
                     pending_commands.size()));
      $display("BENCH FAIL %s: watchdog", test_name);
      $finish;
    end
  end

  // ==========================================================================
  // Control port
  // ==========================================================================

  // the requester drives and samples at the falling edge of ctl_clk
  always @(negedge ctl_clk) begin
    if (!ctl_rst_n) begin
      ctl_reset_edges = ctl_reset_edges + 1;
      if (ctl_reset_edges >= 3 && ctl_ack)
        fail("ctl_ack high during control reset");
    end else begin
      ctl_reset_edges = 0;
      if (ctl_ack && !ctl_ack_last && !ctl_req_last)
        fail("ctl_ack rose with no open request");
    end
    ctl_ack_last = ctl_ack;
    ctl_req_last = ctl_req;
  end

  // An access open at a core reset is acknowledged only after the reset ends.
  always @(posedge ctl_ack)
    if (reset_in_run && !rst_n)
      fail("ctl_ack rose while rst_n was low");

  // four-phase access, driven from the falling edge of ctl_clk
  task automatic control_run(control_op_t operation);
    logic [31:0] value;
    logic [31:0] want;
    bit          known;
    int          waited;
    int          index;
    bit          init_started;

    index        = int'(operation.data[7:0]);
    init_started = 1'b0;

    ctl_write             = operation.write;
    ctl_addr              = operation.address;
    ctl_wdata             = operation.data;
    ctl_req               = 1'b1;
    control_open          = 1'b1;
    control_acked         = 1'b0;
    control_hit           = 1'b0;
    control_aborted       = 1'b0;
    control_closed        = 1'b0;
    control_rise_sequence = accept_count;

    // The init opens at the next ctl_clk edge, and requests accepted before
    // that edge still find the old page.
    if (operation.write && operation.address == REG_PAGE_INIT) begin
      init_rise_cycle[index] = cycle;
      @(posedge ctl_clk);
      init_started = model.page_init_start(index);
    end

    waited = 0;
    do begin
      @(negedge ctl_clk);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("no ctl_ack for access to %03h after 4000 control cycles", operation.address));
        control_aborted = 1'b1;
      end
    end while (!ctl_ack && !control_aborted);

    if (control_aborted) begin
      control_open = 1'b0;
      ctl_req      = 1'b0;
      return;
    end

    value             = ctl_rdata;
    control_acked     = 1'b1;
    control_ack_cycle = cycle;
    ctl_req           = 1'b0;

    // A PAGE_INIT is acknowledged only after its init has written rows for
    // 16 clk cycles. Against the shortest plain write, the request crossing
    // may gain one clk cycle and the acknowledge may lose one ctl_clk cycle.
    if (operation.write && !control_hit &&
        (operation.address == REG_DIR_INDEX || operation.address == REG_DIR_STATE) &&
        (plain_write_cycles == 0 || waited < plain_write_cycles))
      plain_write_cycles = waited;
    if (init_started && !control_hit && plain_write_cycles > 0) begin
      int init_cycles;
      init_cycles = plain_write_cycles + int'($floor(15.0 * clk_period_ns / ctl_period_ns));
      if (waited < init_cycles)
        fail($sformatf("PAGE_INIT of index %0d acknowledged after %0d ctl_clk cycles, expected at least %0d",
                       index, waited, init_cycles));
    end

    if (control_hit && !rst_n)
      fail($sformatf("access to %03h acknowledged while the core was in reset", operation.address));

    // every command of an earlier request must have left first
    if (operation.write && !control_hit &&
        (operation.address == REG_WINDOW_BASE || operation.address == REG_DIR_BASE)) begin
      foreach (pending_commands[position])
        if (pending_commands[position].order < control_rise_sequence) begin
          fail($sformatf("write to %03h acknowledged before the command of request %0d left",
                         operation.address, pending_commands[position].order));
          break;
        end
    end

    // Effect. An access acknowledged just before a core reset fell took
    // effect before it, so the reset in the model has already replaced it.
    if (operation.write) begin
      if (control_hit && value != '0)
        fail($sformatf("write to %03h open across a core reset acknowledged with ctl_rdata %h, not 0",
                       operation.address, value));
      if (!control_hit && !control_closed) begin
        if (init_started)
          model.page_init_done(index);
        model.control_write(operation.address, operation.data);
      end
    end else if (operation.raw) begin
      control_value = value;
    end else if (control_hit) begin
      if (value != '0)
        fail($sformatf("read of %03h open across a core reset returned %h, not 0", operation.address, value));
    end else if (!control_closed || operation.address == REG_ID) begin
      want = model.control_read(operation.address, known);
      if (known && value != want)
        fail($sformatf("register %03h reads %h, expected %h", operation.address, value, want));
    end

    waited = 0;
    do begin
      @(negedge ctl_clk);
      waited++;
      if (waited > 100) begin
        fail("ctl_ack stays high after ctl_req fell");
        break;
      end
    end while (ctl_ack && !control_aborted);

    control_open = 1'b0;
  endtask

  // one requester, so every access runs in this process
  initial begin
    control_op_t operation;
    forever begin
      @(negedge ctl_clk);
      if (control_queue.size() > 0 && ctl_rst_n) begin
        operation = control_queue.pop_front();
        control_run(operation);
        control_finished++;
      end
    end
  end

  task automatic post_control(bit write, logic [11:0] address, logic [31:0] data, bit raw = 1'b0);
    control_op_t operation;
    operation.write   = write;
    operation.address = address;
    operation.data    = data;
    operation.raw     = raw;
    control_queue.push_back(operation);
    control_posted++;
  endtask

  function automatic bit control_busy();
    return control_finished < control_posted;
  endfunction

  task automatic wait_control();
    while (control_busy())
      @(negedge ctl_clk);
  endtask

  // returns once the posted access has raised ctl_req
  task automatic wait_control_open();
    while (control_busy() && !control_open)
      @(posedge clk);
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    post_control(1'b1, address, data);
    wait_control();
  endtask

  task automatic check_register(logic [11:0] address);
    post_control(1'b0, address, '0);
    wait_control();
  endtask

  task automatic check_mapped();
    for (int word = 0; word < 8; word++)
      post_control(1'b0, REG_MAPPED + 12'(word), '0);
    wait_control();
  endtask

  task automatic map_page(int index);
    post_control(1'b1, REG_DIR_INDEX, 32'(index));
    post_control(1'b1, REG_DIR_BASE, 32'(page_base(index)));
    post_control(1'b1, REG_PAGE_INIT, 32'(index));
    wait_control();
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic forget_requests();
    for (int tag = 0; tag < 256; tag++)
      if (tag_state[tag] == TAG_ACCEPTED)
        tag_state[tag] = TAG_FREE;
    outstanding = 0;
    pending_commands.delete();
  endtask

  // No port may transfer while the core is in reset, so the pins fall with
  // rst_n itself, ahead of the next rising edge of clk. The reset falls at
  // the next falling edge of clk, or at once when at_edge is clear.
  task automatic core_reset(int length, bit at_edge = 1'b1);
    if (at_edge)
      @(negedge clk);
    reset_met_ready    = reset_met_ready | req_ready;
    reset_met_response = reset_met_response | rsp_valid;
    reset_met_command  = reset_met_command | mcmd_valid;
    reset_in_run       = 1'b1;
    reset_fall_time    = $realtime;
    rst_n              = 1'b0;
    if (control_open && !control_acked) begin
      if (ctl_ack)
        control_closed = 1'b1;
      else
        control_hit = 1'b1;
    end
    model.reset_core();
    forget_requests();
    #(clk_period_ns / 4.0);
    if (req_ready || rsp_valid || mcmd_valid)
      fail($sformatf("port still active a quarter cycle after rst_n fell: req_ready %0b rsp_valid %0b mcmd_valid %0b",
                     req_ready, rsp_valid, mcmd_valid));
    repeat (length) @(posedge clk);
    @(negedge clk);
    rst_n              = 1'b1;
    reset_in_run       = 1'b0;
    ready_seen         = 1'b0;
    core_release_cycle = cycle;
  endtask

  // the requester is reset with the port, so ctl_req falls at once
  task automatic control_reset(int length);
    @(negedge ctl_clk);
    ctl_rst_n = 1'b0;
    ctl_req   = 1'b0;
    if (control_open)
      control_aborted = 1'b1;
    model.reset_control();
    repeat (length) @(negedge ctl_clk);
    @(posedge ctl_clk);
    #4.0;
    ctl_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  function automatic bit quiet();
    return request_queue.size() == 0 && !presenting && generate_left == 0 && outstanding == 0 &&
           pending_commands.size() == 0 && u_memory.pending_returns() == 0;
  endfunction

  task automatic wait_quiet(int limit = 10000);
    int waited;
    waited = 0;
    while (!quiet()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("not quiet after %0d cycles: %0d queued, %0d to generate, %0d outstanding, %0d commands pending",
                       limit, request_queue.size(), generate_left, outstanding, pending_commands.size()));
        foreach (tag_state[tag])
          if (tag_state[tag] == TAG_ACCEPTED) begin
            fail($sformatf("no response for tag %02h, request %0d accepted at cycle %0d (index %0d, status %0d)",
                           tag, tag_sequence[tag], tag_cycle[tag], expected[tag].index, expected[tag].status));
            break;
          end
        if (pending_commands.size() > 0)
          fail($sformatf("command of request %0d never issued (%s at %h)", pending_commands[0].order,
                         kind_text(pending_commands[0].outcome.command_write),
                         pending_commands[0].outcome.command_address));
        forget_requests();
        request_queue.delete();
        generate_left = 0;
        break;
      end
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic wait_accepted(int limit = 5000);
    int waited;
    waited = 0;
    while (request_queue.size() > 0 || presenting || generate_left > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("requests not accepted after %0d cycles", limit));
        break;
      end
    end
  endtask

  task automatic wait_commands(int limit = 5000);
    int waited;
    waited = 0;
    while (pending_commands.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d memory commands still pending after %0d cycles", pending_commands.size(), limit));
        break;
      end
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic power_up();
    rst_n     = 1'b0;
    ctl_rst_n = 1'b0;
    repeat (40) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ctl_clk);
    ctl_rst_n = 1'b1;
    repeat (4) @(posedge ctl_clk);
  endtask

  // clear CORE_RESET_SEEN, set the window, map pages 0 to count-1
  task automatic setup_pages(int count);
    write_register(REG_STATUS, 32'h1);
    check_register(REG_STATUS);
    check_register(REG_ID);
    write_register(REG_WINDOW_BASE, 32'(window));
    write_register(REG_DIR_STATE, 32'h0A);
    for (int index = 0; index < count; index++)
      map_page(index);
    check_mapped();
    traffic_pages.delete();
    for (int index = 0; index < count; index++)
      traffic_pages.push_back(index);
  endtask

  task automatic end_checks();
    wait_quiet();
    check_register(REG_DROPPED);
    check_register(REG_STATUS);
    check_register(REG_WINDOW_BASE);
    check_mapped();
  endtask

  function automatic real rate_after(longint start);
    longint count;
    longint last;
    count = 0;
    last  = start;
    foreach (accept_log[position])
      if (accept_log[position] > start) begin
        count++;
        last = accept_log[position];
      end
    if (last == start)
      return 0.0;
    return 100.0 * real'(count) / real'(last - start);
  endfunction

  // acceptances a cycle in percent, over the cycles after first up to last
  function automatic real rate_between(longint first, longint last);
    longint count;
    count = 0;
    foreach (accept_log[position])
      if (accept_log[position] > first && accept_log[position] <= last)
        count++;
    return 100.0 * real'(count) / real'(last - first);
  endfunction

  function automatic longint worst_interval();
    longint worst;
    worst = 0;
    for (int position = 1; position < accept_log.size(); position++)
      if (accept_log[position] - accept_log[position - 1] > worst)
        worst = accept_log[position] - accept_log[position - 1];
    return worst;
  endfunction

  task automatic show_intervals();
    string text;
    text = "";
    for (int position = 1; position < accept_log.size(); position++)
      text = {text, $sformatf(" %0d", accept_log[position] - accept_log[position - 1])};
    $display("acceptance intervals:%s", text);
  endtask

  function automatic real mean_interval(int skip);
    int last;
    last = accept_log.size() - 1;
    if (last <= skip)
      return 0.0;
    return real'(accept_log[last] - accept_log[skip]) / real'(last - skip);
  endfunction

  // ==========================================================================
  // Tests: throughput and power
  // ==========================================================================

  // quarter load
  task automatic test_load(int interval, int count);
    longint start;
    setup_pages(256);
    wait_cycles(50);
    $display("FIGURE window_start_ns %0.1f", $realtime);

    start = cycle;
    accept_log.delete();
    logging = 1'b1;
    start_generator(GEN_WORKLOAD, count, interval);
    wait_accepted(count * interval * 2 + 1000);
    logging = 1'b0;
    $display("FIGURE window_end_ns %0.1f", $realtime);
    $display("accepted %0d requests in %0d cycles", accept_log.size(), last_accept_cycle - start);
    end_checks();
  endtask

  // all 256 pages at random region bases, lines 0 to 31 written
  task automatic fill_window();
    random_bases = 1'b1;
    for (int index = 0; index < 256; index++) begin
      bit fresh;
      do begin
        region_base[index] = BASE_BITS'($urandom);
        fresh = 1'b1;
        for (int other = 0; other < index; other++)
          if (region_base[other] == region_base[index])
            fresh = 1'b0;
      end while (!fresh);
    end
    setup_pages(256);

    // lines 0 to 31 of every page, pages in turn
    for (int line = 0; line < 32; line++)
      for (int index = 0; index < 256; index++) begin
        line_class[index][line] = $urandom_range(3);
        push(OP_WRITE, line_address(index, line), 2'(line_class[index][line]), ST_OK);
      end
    wait_quiet(20000);
  endtask

  // Full load in four windows with their own seeds, each from an idle store,
  // then reads alone. Every response of a request accepted in these windows
  // is timed.
  task automatic test_workload(int seed);
    longint start;
    real    rate;
    real    worst_rate;
    int     window_seed;
    longint load_wait;

    fill_window();
    memory_latency_min = 20;
    memory_latency_max = 59;
    worst_rate         = 100.0;
    for (int round = 0; round < 4; round++) begin
      window_seed = seed * 1000 + round;
      void'($urandom(window_seed));
      wait_cycles(1);
      if (round == 0)
        $display("FIGURE window_start_ns %0.1f", $realtime);

      start = cycle;
      accept_log.delete();
      logging      = 1'b1;
      timing_waits = 1'b1;
      start_generator(GEN_FULL_LOAD, 1000000, 1);
      wait_cycles(FULL_LOAD_CYCLES + 200);
      generate_left = 0;
      wait_accepted();
      logging      = 1'b0;
      timing_waits = 1'b0;
      if (round == 0)
        $display("FIGURE window_end_ns %0.1f", $realtime);

      rate = rate_between(start + 200, start + 200 + FULL_LOAD_CYCLES);
      if (rate < worst_rate)
        worst_rate = rate;
      $display("full load, seed %0d: %0.2f%% over %0d cycles, longest response wait so far %0d cycles",
               window_seed, rate, FULL_LOAD_CYCLES, worst_wait);
      wait_quiet();
    end

    $display("FIGURE sustained_rate_pct %0.2f", worst_rate);
    if (worst_rate < 99.5 && !activity_only)
      fail($sformatf("full load accepted %0.2f%% of cycles in its worst window, below 99.5%%", worst_rate));
    load_wait = worst_wait;

    // reads alone at one a cycle
    worst_wait   = 0;
    timing_waits = 1'b1;
    start_generator(GEN_FULL_READ, 1000000, 1);
    wait_cycles(READ_LOAD_CYCLES);
    generate_left = 0;
    wait_accepted();
    timing_waits = 1'b0;
    wait_quiet();
    $display("reads at full rate over %0d cycles: longest response wait %0d cycles", READ_LOAD_CYCLES,
             worst_wait);
    if (load_wait > worst_wait)
      worst_wait = load_wait;

    $display("FIGURE response_wait_cycles %0d", worst_wait);
    $display("%0d responses timed, %0d after more than %0d cycles", timed_responses, late_responses,
             RESPONSE_WAIT_LIMIT);
    if (worst_wait > RESPONSE_WAIT_LIMIT && !activity_only)
      fail($sformatf("%0d of %0d responses at full load came more than %0d cycles after acceptance, the longest %0d",
                     late_responses, timed_responses, RESPONSE_WAIT_LIMIT, worst_wait));
    memory_latency_min = 10;
    memory_latency_max = 60;
    end_checks();
  endtask

  // One continuous full load, timing every response. Waits grow over a long
  // load that windows starting from an idle store do not reach.
  task automatic test_long_load();
    longint start;

    fill_window();
    memory_latency_min = 20;
    memory_latency_max = 59;

    start = cycle;
    accept_log.delete();
    logging      = 1'b1;
    timing_waits = 1'b1;
    start_generator(GEN_FULL_LOAD, 1000000, 1);
    wait_cycles(LONG_LOAD_CYCLES + 200);
    generate_left = 0;
    wait_accepted();
    logging      = 1'b0;
    timing_waits = 1'b0;
    wait_quiet();

    $display("long load: %0d requests accepted, %0.2f%% of cycles over %0d cycles after the first 200",
             accept_log.size(), rate_between(start + 200, start + 200 + LONG_LOAD_CYCLES), LONG_LOAD_CYCLES);
    $display("FIGURE long_load_wait_cycles %0d", worst_wait);
    $display("%0d responses timed, %0d after more than %0d cycles", timed_responses, late_responses,
             RESPONSE_WAIT_LIMIT);
    // The store refuses about one request in 200 here, so the floor on
    // accepted requests is set at 90% of the cycles.
    if (accept_log.size() < LONG_LOAD_CYCLES * 9 / 10 || timed_responses != accept_log.size())
      fail($sformatf("long load: %0d requests accepted (at least %0d expected) and %0d responses timed (one each expected)",
                     accept_log.size(), LONG_LOAD_CYCLES * 9 / 10, timed_responses));
    if (worst_wait > RESPONSE_WAIT_LIMIT)
      fail($sformatf("%0d of %0d responses over the long load came more than %0d cycles after acceptance, the longest %0d",
                     late_responses, timed_responses, RESPONSE_WAIT_LIMIT, worst_wait));
    memory_latency_min = 10;
    memory_latency_max = 60;
    end_checks();
  endtask

  task automatic test_idle();
    setup_pages(256);
    for (int index = 0; index < 256; index++)
      push(OP_WRITE, line_address(index, 0), 2'($urandom));
    wait_quiet();
    $display("FIGURE window_start_ns %0.1f", $realtime);
    wait_cycles(4000);
    $display("FIGURE window_end_ns %0.1f", $realtime);
    end_checks();
  endtask

  // mean acceptance interval of a generated stream, after its first requests
  task automatic stream_interval(input generator_t kind, input int count, input int skip, output real mean);
    accept_log.delete();
    logging = 1'b1;
    start_generator(kind, count, 1);
    wait_accepted();
    logging = 1'b0;
    mean = mean_interval(skip);
    wait_quiet();
  endtask

  task automatic test_rates();
    longint start;
    real    write_mean;
    real    read_mean;
    real    mixed_mean;
    real    random_order_mean;
    real    runs_mean;
    int     runs_slice;
    int     runs_length;
    real    worst_mean;
    longint page_worst;

    setup_pages(64);

    // allocating writes over all slices
    start = cycle;
    accept_log.delete();
    logging = 1'b1;
    start_generator(GEN_ALLOC, 1600, 1);
    wait_accepted();
    logging = 1'b0;
    $display("FIGURE alloc_rate_pct %0.2f", rate_after(start + 200));
    if (rate_after(start + 200) < 99.5)
      fail($sformatf("allocating writes over all slices at %0.2f%%, below 99.5%%", rate_after(start + 200)));
    wait_quiet();

    // uncontended reads, acceptance to mcmd_valid
    worst_latency = 0;
    best_latency  = 0;
    foreach (slice_read_seen[slice])
      slice_read_seen[slice] = 1'b0;
    probe_latency = 1'b1;
    for (int count = 0; count < 32; count++) begin
      int index;
      index = traffic_pages[$urandom_range(traffic_pages.size() - 1)];
      push(OP_READ, line_address(index, 16 + $urandom_range(15)), 2'd0, ST_OK);
      wait_quiet(2000);
      wait_cycles($urandom_range(3));
    end
    probe_latency = 1'b0;
    $display("FIGURE read_command_cycles %0d", worst_latency);
    $display("uncontended reads: %0d to %0d cycles from the accepting edge to the command", best_latency,
             worst_latency);

    // The bench counts from the edge that accepts the request to the edge that takes the
    // command, which ends the cycle of mcmd_valid: 9, or 10 after an odd cycle.
    if (worst_latency > 10)
      fail($sformatf("uncontended reads took up to %0d cycles to the command, expected at most 10",
                     worst_latency));

    // allocating writes to one page, then to one line
    accept_log.delete();
    logging = 1'b1;
    for (int line = 0; line < 16; line++)
      push(OP_WRITE, line_address(61, line), 2'd0, ST_OK);
    wait_accepted();
    logging = 1'b0;
    page_worst = worst_interval();
    $display("one page: worst acceptance interval %0d cycles", page_worst);
    show_intervals();
    wait_quiet();

    accept_log.delete();
    logging = 1'b1;
    for (int count = 0; count < 24; count++)
      push(OP_WRITE, line_address(62, 5), 2'(1 + count % 2), ST_OK);
    wait_accepted();
    logging = 1'b0;
    $display("one line: worst acceptance interval %0d cycles", worst_interval());
    show_intervals();
    if (worst_interval() > page_worst)
      page_worst = worst_interval();
    $display("one line: mean acceptance interval %0.2f cycles over the last 12", mean_interval(accept_log.size() - 13));
    $display("FIGURE page_loop_cycles %0d", page_worst);
    if (page_worst > 6)
      fail($sformatf("one page took an allocating write every %0d cycles, above 6", page_worst));
    wait_quiet();

    // one slice, allocating writes to one pointer bank, then reads
    stream_slice = 2;
    stream_interval(GEN_SLICE_WRITE, 400, 16, write_mean);
    stream_interval(GEN_SLICE_READ, 400, 16, read_mean);
    if (write_mean > 2.01 || read_mean > 2.01)
      fail($sformatf("one slice took a request every %0.3f (writes) and %0.3f (reads) cycles, above 2.01",
                     write_mean, read_mean));

    // each slice in turn, reads and class-changing writes over its 16 pages
    mixed_mean = 0.0;
    for (int slice = 0; slice < 4; slice++) begin
      real slice_mean;

      stream_slice = slice;
      for (int page = 0; page < 16; page++)
        for (int line = 0; line < 16; line++) begin
          push(OP_WRITE, line_address(4 * page + stream_slice, line), 2'd0, ST_OK);
          line_class[4 * page + stream_slice][line] = 0;
        end
      wait_quiet();
      memory_latency_min = 15;
      memory_latency_max = 34;
      stream_interval(GEN_SLICE_MIXED, 1050, 50, slice_mean);
      memory_latency_min = 10;
      memory_latency_max = 60;
      $display("slice %0d: mixed stream %0.3f cycles", slice, slice_mean);
      if (slice_mean > mixed_mean)
        mixed_mean = slice_mean;
    end

    // each slice in turn, the same requests with reads and writes in random order
    random_order_mean = 0.0;
    for (int slice = 0; slice < 4; slice++) begin
      real slice_mean;

      // The page loop starts at the slice so that Verilator keeps it rolled.
      stream_slice = slice;
      for (int index = slice; index < 64; index += 4)
        for (int line = 0; line < 16; line++) begin
          push(OP_WRITE, line_address(index, line), 2'd0, ST_OK);
          line_class[index][line] = 0;
        end
      wait_quiet();
      memory_latency_min = 15;
      memory_latency_max = 34;
      stream_interval(GEN_SLICE_RANDOM_ORDER, 1050, 50, slice_mean);
      memory_latency_min = 10;
      memory_latency_max = 60;
      $display("slice %0d: random-order stream %0.3f cycles", slice, slice_mean);
      if (slice_mean > random_order_mean)
        random_order_mean = slice_mean;
    end

    // each slice in turn, runs of class-changing writes and runs of reads
    runs_mean   = 0.0;
    runs_slice  = 0;
    runs_length = 0;
    for (int slice = 0; slice < 4; slice++)
      for (int length = 16; length <= 64; length *= 2) begin
        real    slice_mean;
        longint span;

        stream_slice      = slice;
        stream_run_length = length;
        for (int index = slice; index < 64; index += 4)
          for (int line = 0; line < 16; line++) begin
            push(OP_WRITE, line_address(index, line), 2'd0, ST_OK);
            line_class[index][line] = 0;
          end
        wait_quiet();
        // Run 1,060 requests, which leave 1,009 intervals after acceptance 50, so that the
        // window covers 2,000 cycles also when the mean falls just under 2 cycles.
        memory_latency_min = 15;
        memory_latency_max = 34;
        stream_interval(GEN_SLICE_RUNS, 1060, 50, slice_mean);
        memory_latency_min = 10;
        memory_latency_max = 60;
        span = accept_log[accept_log.size() - 1] - accept_log[50];
        $display("slice %0d: runs of %0d stream %0.3f cycles, %0d cycles after acceptance 50", slice, length,
                 slice_mean, span);
        if (slice_mean > runs_mean) begin
          runs_mean   = slice_mean;
          runs_slice  = slice;
          runs_length = length;
        end
      end

    worst_mean = (write_mean > read_mean) ? write_mean : read_mean;
    if (mixed_mean > worst_mean)
      worst_mean = mixed_mean;
    if (random_order_mean > worst_mean)
      worst_mean = random_order_mean;
    if (runs_mean > worst_mean)
      worst_mean = runs_mean;
    $display("slice stream: allocating writes %0.3f, reads %0.3f, mixed %0.3f, random order %0.3f, runs %0.3f cycles",
             write_mean, read_mean, mixed_mean, random_order_mean, runs_mean);
    $display("FIGURE slice_interval_cycles %0.3f", worst_mean);
    if (mixed_mean > 2.01)
      fail($sformatf("a slice took a mixed stream of reads and class-changing writes at one request every %0.3f cycles, above 2.01",
                     mixed_mean));
    if (random_order_mean > 2.01)
      fail($sformatf("a slice took a random-order stream of reads and class-changing writes at one request every %0.3f cycles, above 2.01",
                     random_order_mean));
    if (runs_mean > 2.01)
      fail($sformatf("slice %0d took runs of %0d class-changing writes and %0d reads at one request every %0.3f cycles, above 2.01",
                     runs_slice, runs_length, runs_length, runs_mean));

    directory_under_load();
    reads_behind_read();
    end_checks();
  endtask

  // A DIR_BASE read against reads at one a cycle may wait 16 cycles for the
  // forced gap, and one more control cycle for the acknowledge to be seen.
  task automatic directory_under_load();
    longint start;
    longint idle_worst;
    longint loaded_worst;
    longint limit;

    idle_worst = 0;
    for (int count = 0; count < 3; count++) begin
      start = cycle;
      check_register(REG_DIR_BASE);
      if (cycle - start > idle_worst)
        idle_worst = cycle - start;
    end

    start_generator(GEN_SWEEP_READ, 100000, 1);
    wait_cycles(200);
    loaded_worst = 0;
    for (int count = 0; count < 4; count++) begin
      start = cycle;
      check_register(REG_DIR_BASE);
      if (cycle - start > loaded_worst)
        loaded_worst = cycle - start;
      wait_cycles($urandom_range(40));
    end
    generate_left = 0;

    limit = idle_worst + 17 + longint'($ceil(ctl_period_ns / clk_period_ns));
    $display("DIR_BASE read: %0d cycles idle, %0d under reads at full rate, limit %0d", idle_worst,
             loaded_worst, limit);
    if (loaded_worst > limit)
      fail($sformatf("DIR_BASE read under reads at full rate took %0d cycles, limit %0d", loaded_worst, limit));
  endtask

  // A read that reaches a slice whose clock still runs for the read ahead of
  // it meets either cycle parity, unlike the reads after idle gaps above,
  // which all meet the same one. Each slice gets pairs of reads to two of its
  // pages, the second accepted 2 to 5 cycles after the first, so that the
  // second read waits for an even cycle in some pairs and not in others. It
  // waits for nothing else, so it must reach the command port within the 10
  // cycles of an uncontended read.
  //
  // A lone read goes ahead of each pair. A pair leaves the stopped clock in a
  // phase that follows its spacing, so without it the first reads of the pairs
  // could alternate with the spacing and every second read meet one parity.
  task automatic reads_behind_read();
    wait_quiet();
    probe_pairs = 1'b1;
    for (int slice = 0; slice < 4; slice++) begin
      longint fastest;
      longint slowest;

      fastest = 0;
      slowest = 0;
      for (int gap = 0; gap < 4; gap++) begin
        int     first;
        int     second;
        longint interval;

        first  = slice + 4 * $urandom_range(15);
        second = slice + 4 * ((first / 4 + 1 + $urandom_range(14)) % 16);
        push(OP_READ, line_address(first, written_line(first, 16)), 2'd0, ST_OK);
        wait_quiet(2000);

        pair_latency.delete();
        accept_log.delete();
        logging = 1'b1;
        push(OP_READ, line_address(first, written_line(first, 16)), 2'd0, ST_OK);
        wait_accepted();
        wait_cycles(gap);
        push(OP_READ, line_address(second, written_line(second, 16)), 2'd0, ST_OK);
        wait_accepted();
        logging = 1'b0;
        wait_quiet(2000);

        interval = accept_log[1] - accept_log[0];
        if (pair_latency.size() != 2) begin
          fail($sformatf("slice %0d: a pair of reads of valid lines gave %0d read commands, expected 2",
                         slice, pair_latency.size()));
          continue;
        end
        if (pair_latency[0] > 10 || pair_latency[1] > 10)
          fail($sformatf("slice %0d: reads accepted %0d cycles apart took %0d and %0d cycles to the command, expected at most 10",
                         slice, interval, pair_latency[0], pair_latency[1]));
        if (fastest == 0 || pair_latency[1] < fastest)
          fastest = pair_latency[1];
        if (pair_latency[1] > slowest)
          slowest = pair_latency[1];
      end
      $display("slice %0d: second read of a pair took %0d to %0d cycles to the command", slice, fastest, slowest);

      // both parities must have been met, or the pairs judged only one of them
      if (slowest - fastest != 1)
        fail($sformatf("slice %0d: second reads of the pairs took %0d to %0d cycles, expected two values a cycle apart",
                       slice, fastest, slowest));
    end
    probe_pairs = 1'b0;
  endtask

  // ==========================================================================
  // Tests: hazards and allocation
  // ==========================================================================

  // reads and allocating writes to one line while returns arrive every cycle
  task automatic test_hazards();
    setup_pages(64);
    memory_stall_percent   = 20;
    response_stall_percent = 20;

    for (int round = 0; round < 8; round++) begin
      int slice;
      int page;
      int line;
      int held;
      slice = round % 4;
      page  = 16 + 4 * (round / 4) + slice;
      line  = 9 + round;

      for (int index = slice; index < 16; index += 4)
        for (int other = 0; other < 14; other++)
          push(OP_WRITE, line_address(index, other), 2'($urandom));
      wait_quiet();

      // park reads in the slice until nearly every slot holds one
      memory_hold = 1'b1;
      held        = 48 + round;
      for (int count = 0; count < held; count++)
        push(OP_READ, line_address(slice + 4 * (count % 4), count % 14), 2'd0, ST_OK);
      wait_accepted();
      wait_commands();
      wait_cycles(64);
      memory_hold   = 1'b0;
      return_cycles = 0;
      count_returns = 1'b1;

      push(OP_WRITE, line_address(page, line), 2'd0, ST_OK);
      push(OP_READ,  line_address(page, line), 2'd0, ST_OK);
      push(OP_WRITE, line_address(page, line), 2'd1, ST_OK);
      push(OP_READ,  line_address(page, line), 2'd0, ST_OK);
      push(OP_READ,  line_address(page, line), 2'd0, ST_OK);
      push(OP_WRITE, line_address(page, line), 2'd1, ST_OK);
      push(OP_READ,  line_address(page, line), 2'd0, ST_OK);
      push(OP_WRITE, line_address(page, line), 2'd3, ST_OK);
      push(OP_WRITE, line_address(page, line), 2'd2, ST_OK);
      push(OP_READ,  line_address(page, line), 2'd0, ST_OK);
      push(OP_FREE,  line_address(page, line), 2'd0, ST_OK);
      push(OP_READ,  line_address(page, line), 2'd0, ST_OK);
      push(OP_WRITE, line_address(page, line), 2'd0, ST_OK);
      push(OP_WRITE, line_address(page, line + 1), 2'd0, ST_OK);
      push(OP_WRITE, line_address(page, line + 2), 2'd1, ST_OK);
      push(OP_READ,  line_address(page, line + 1), 2'd0, ST_OK);
      push(OP_WRITE, line_address(page, line + 1), 2'd3, ST_OK);
      push(OP_READ,  line_address(page, line), 2'd0, ST_OK);
      push(OP_READ,  line_address(page, line + 1), 2'd0, ST_OK);
      push(OP_FREE,  line_address(page, line + 2), 2'd0, ST_OK);
      push(OP_WRITE, line_address(page, line + 3), 2'd1, ST_OK);
      push(OP_READ,  line_address(page, line + 2), 2'd0, ST_OK);
      push(OP_READ,  line_address(page, line + 3), 2'd0, ST_OK);

      // allocating writes to two pages of one pointer bank, back to back
      for (int count = 0; count < 8; count++)
        push(OP_WRITE, line_address(slice + 8 * (count % 2), 20 + round + count / 2), 2'(count % 3), ST_OK);

      wait_cycles(held + 2);
      count_returns = 1'b0;
      if (return_cycles < held)
        fail($sformatf("bench: only %0d returns in the %0d cycles after release", return_cycles, held));
      for (int count = 0; count < 16; count++)
        push(OP_READ, line_address(slice + 4 * (count % 4), count % 14), 2'd0, ST_OK);
      wait_quiet();
    end

    // every slot of slice 1 held by a read, with more requests waiting behind them
    memory_hold = 1'b1;
    for (int count = 0; count < SLOTS + 8; count++)
      push(OP_READ, line_address(1 + 4 * (count % 4), count % 14), 2'd0, ST_OK);
    wait_cycles(200);
    if (request_queue.size() == 0 && !presenting)
      fail($sformatf("%0d reads taken by slice 1 while no read returned", SLOTS + 8));
    memory_hold = 1'b0;
    wait_quiet();
    end_checks();
  endtask

  task automatic test_space();
    int full;
    int broken;
    setup_pages(16);
    memory_stall_percent   = 20;
    response_stall_percent = 20;
    full   = 7;
    broken = 12;

    // full region
    for (int line = 0; line < 32; line++)
      push(OP_WRITE, line_address(full, line), 2'd3, ST_OK);
    push(OP_WRITE, line_address(full, 32), 2'd0, ST_NOSPACE);
    push(OP_READ,  line_address(full, 32), 2'd0, ST_OK);
    push(OP_WRITE, line_address(full, 0),  2'd3, ST_OK);
    push(OP_WRITE, line_address(full, 1),  2'd2, ST_OK);
    push(OP_WRITE, line_address(full, 33), 2'd2, ST_OK);
    push(OP_WRITE, line_address(full, 34), 2'd0, ST_NOSPACE);
    push(OP_WRITE, line_address(full, 2),  2'd1, ST_OK);
    push(OP_WRITE, line_address(full, 34), 2'd1, ST_OK);
    push(OP_WRITE, line_address(full, 35), 2'd0, ST_OK);
    push(OP_WRITE, line_address(full, 36), 2'd0, ST_OK);
    push(OP_WRITE, line_address(full, 37), 2'd1, ST_OK);
    push(OP_WRITE, line_address(full, 38), 2'd0, ST_NOSPACE);
    push(OP_WRITE, line_address(full, 3),  2'd3, ST_OK);
    for (int line = 0; line < 40; line++)
      push(OP_READ, line_address(full, line), 2'd0, ST_OK);
    wait_quiet();

    // fragmented region, 256 bytes free in 32-byte blocks and none of 64
    for (int line = 0; line < 32; line++)
      push(OP_WRITE, line_address(broken, line), 2'd3, ST_OK);
    for (int line = 0; line < 16; line++)
      push(OP_WRITE, line_address(broken, line), 2'd2, ST_OK);
    for (int line = 32; line < 40; line++)
      push(OP_WRITE, line_address(broken, line), 2'd3, ST_OK);
    push(OP_WRITE, line_address(broken, 40), 2'd0, ST_NOSPACE);
    for (int line = 0; line < 16; line += 2)
      push(OP_FREE, line_address(broken, line), 2'd0, ST_OK);
    push(OP_WRITE, line_address(broken, 40), 2'd3, ST_NOSPACE);
    push(OP_WRITE, line_address(broken, 41), 2'd2, ST_OK);
    push(OP_WRITE, line_address(broken, 42), 2'd0, ST_OK);
    push(OP_FREE,  line_address(broken, 1),  2'd0, ST_OK);
    push(OP_FREE,  line_address(broken, 42), 2'd0, ST_OK);
    push(OP_WRITE, line_address(broken, 40), 2'd3, ST_NOSPACE);
    push(OP_FREE,  line_address(broken, 41), 2'd0, ST_OK);
    push(OP_WRITE, line_address(broken, 40), 2'd3, ST_OK);
    push(OP_WRITE, line_address(broken, 5),  2'd3, ST_OK);
    push(OP_WRITE, line_address(broken, 43), 2'd2, ST_OK);
    push(OP_WRITE, line_address(broken, 3),  2'd3, ST_NOSPACE);
    for (int line = 0; line < 44; line++)
      push(OP_READ, line_address(broken, line), 2'd0, ST_OK);
    wait_quiet();

    // router answers and invalid lines
    for (int opcode = 0; opcode < 3; opcode++) begin
      push(2'(opcode), outside_address(3), 2'd1, ST_MISS);
      push(2'(opcode), line_address(40 + opcode, 3), 2'd1, ST_UNMAPPED);
    end
    push(OP_INIT, line_address(full, 0), 2'd3, ST_OK);
    push(OP_INIT, line_address(3, 8), 2'd0, ST_OK);
    push(OP_INIT, line_address(44, 8), 2'd0, ST_OK);
    push(OP_INIT, outside_address(8), 2'd0, ST_OK);
    push(OP_READ, line_address(full, 0), 2'd0, ST_OK);
    push(OP_FREE, line_address(3, 50), 2'd0, ST_OK);
    push(OP_READ, line_address(3, 50), 2'd0, ST_OK);
    push(OP_FREE, line_address(full, 63), 2'd0, ST_OK);
    push(OP_READ, line_address(full, 35), 2'd0, ST_OK);
    end_checks();
  endtask

  // ==========================================================================
  // Tests: remapping and window changes
  // ==========================================================================

  task automatic test_remap();
    int          page;
    longint      first_read;
    longint      held_reads;
    logic [21:0] old_window;
    setup_pages(16);
    memory_stall_percent   = 20;
    response_stall_percent = 20;
    page = 5;

    // a used page
    push(OP_WRITE, line_address(page, 0),  2'd3, ST_OK);
    push(OP_WRITE, line_address(page, 9),  2'd2, ST_OK);
    push(OP_WRITE, line_address(page, 17), 2'd1, ST_OK);
    push(OP_WRITE, line_address(page, 63), 2'd0, ST_OK);
    push(OP_READ,  line_address(page, 9),  2'd0, ST_OK);
    wait_quiet();

    // directory rewrite unmaps it
    base_generation = 1;
    write_register(REG_DIR_INDEX, 32'(page));
    write_register(REG_DIR_BASE, 32'(page_base(page)));
    check_register(REG_DIR_BASE);
    check_register(REG_MAPPED);
    push(OP_READ,  line_address(page, 9), 2'd0, ST_UNMAPPED);
    push(OP_WRITE, line_address(page, 9), 2'd0, ST_UNMAPPED);
    wait_quiet();

    // reads run during the init, then traffic right behind it
    post_control(1'b1, REG_PAGE_INIT, 32'(page));
    wait_control_open();
    while (control_busy()) begin
      if (request_queue.size() == 0)
        push(($urandom_range(3) == 0) ? OP_FREE : OP_READ, line_address(page, 9 + 8 * $urandom_range(1)), 2'd0);
      wait_cycles(1);
    end
    push(OP_READ,  line_address(page, 9),  2'd0, ST_OK);
    push(OP_WRITE, line_address(page, 9),  2'd3, ST_OK);
    push(OP_READ,  line_address(page, 9),  2'd0, ST_OK);
    push(OP_WRITE, line_address(page, 0),  2'd0, ST_OK);
    push(OP_WRITE, line_address(page, 17), 2'd1, ST_OK);
    push(OP_READ,  line_address(page, 0),  2'd0, ST_OK);
    push(OP_READ,  line_address(page, 17), 2'd0, ST_OK);
    push(OP_READ,  line_address(page, 63), 2'd0, ST_OK);
    push(OP_FREE,  line_address(page, 9),  2'd0, ST_OK);
    push(OP_WRITE, line_address(page, 9),  2'd2, ST_OK);
    push(OP_WRITE, line_address(page, 10), 2'd3, ST_OK);
    push(OP_READ,  line_address(page, 9),  2'd0, ST_OK);
    push(OP_READ,  line_address(page, 10), 2'd0, ST_OK);
    wait_quiet();
    check_mapped();

    // init of a used page right behind requests to it
    for (int line = 0; line < 8; line++)
      push(OP_WRITE, line_address(6, 8 * line), 2'(line % 4), ST_OK);
    push(OP_READ, line_address(6, 8), 2'd0, ST_OK);
    wait_accepted();
    write_register(REG_PAGE_INIT, 32'd6);
    push(OP_READ,  line_address(6, 8),  2'd0, ST_OK);
    push(OP_WRITE, line_address(6, 16), 2'd3, ST_OK);
    push(OP_READ,  line_address(6, 16), 2'd0, ST_OK);
    wait_quiet();

    // init of a page whose reads the store holds behind mcmd_ready
    for (int line = 0; line < 16; line++)
      push(OP_WRITE, line_address(9, line), 2'($urandom), ST_OK);
    wait_quiet();
    memory_ready_low = 1'b1;
    first_read       = accept_count;
    for (int count = 0; count < 40; count++)
      push(OP_READ, line_address(9, count % 16), 2'd0);
    wait_cycles(300);
    if (!presenting || req_ready)
      fail("bench: the reads of page 9 did not fill its slice, so the router holds none");
    held_reads = accept_count - first_read;
    post_control(1'b1, REG_PAGE_INIT, 32'd9);
    wait_control_open();
    wait_cycles(400);
    memory_ready_low = 1'b0;
    wait_control();
    $display("PAGE_INIT of index 9 opened with %0d of its 40 reads accepted", held_reads);
    push(OP_READ,  line_address(9, 3),  2'd0, ST_OK);
    push(OP_WRITE, line_address(9, 3),  2'd2, ST_OK);
    push(OP_READ,  line_address(9, 3),  2'd0, ST_OK);
    push(OP_READ,  line_address(9, 12), 2'd0, ST_OK);
    wait_quiet();
    check_mapped();

    // window change while the memory holds every command
    memory_ready_low = 1'b1;
    for (int count = 0; count < 48; count++) begin
      int index;
      index = count % 16;
      if (count < 32)
        push(OP_WRITE, line_address(index, 20 + count / 16), 2'($urandom), ST_OK);
      else
        push(OP_READ, line_address(index, 20), 2'd0, ST_OK);
    end
    wait_accepted();
    old_window        = window;
    window            = window ^ 22'h15A5A;
    window_after      = window;
    window_write_open = 1'b1;
    post_control(1'b1, REG_WINDOW_BASE, 32'(window));
    wait_control_open();
    push(OP_READ, {old_window ^ 22'h3, 8'd1, 6'd0}, 2'd0, ST_MISS);
    push(OP_WRITE, {old_window ^ 22'h3, 8'd2, 6'd0}, 2'd0, ST_MISS);
    for (int index = 0; index < 4; index++)
      push(OP_READ, {old_window, 8'(index), 6'd20}, 2'd0);
    wait_cycles(400);
    if (!control_busy())
      fail("WINDOW_BASE write finished while memory commands were still held");
    memory_ready_low = 1'b0;
    wait_control();
    window_write_open = 1'b0;
    wait_quiet();
    check_register(REG_WINDOW_BASE);
    check_mapped();
    push(OP_READ, {old_window, 8'd1, 6'd20}, 2'd0, ST_MISS);
    push(OP_READ, line_address(1, 20), 2'd0, ST_UNMAPPED);
    wait_quiet();

    // region of page 0 moves to page 1 in another slice
    base_generation = 2;
    map_page(0);
    map_page(1);
    memory_ready_low = 1'b1;
    push(OP_WRITE, line_address(0, 4), 2'd3, ST_OK);
    wait_accepted();
    write_register(REG_DIR_INDEX, 32'd1);
    post_control(1'b1, REG_DIR_BASE, 32'(page_base(0)));
    wait_cycles(300);
    if (!control_busy())
      fail("DIR_BASE write finished while a memory write was still held");
    memory_ready_low = 1'b0;
    wait_control();
    write_register(REG_PAGE_INIT, 32'd1);
    push(OP_WRITE, line_address(1, 7), 2'd3, ST_OK);
    push(OP_READ,  line_address(1, 7), 2'd0, ST_OK);
    wait_quiet();
    write_register(REG_DIR_INDEX, 32'd0);
    base_generation = 3;
    write_register(REG_DIR_BASE, 32'(page_base(0)));
    push(OP_READ, line_address(1, 7), 2'd0, ST_OK);
    push(OP_READ, line_address(0, 4), 2'd0, ST_UNMAPPED);
    end_checks();
  endtask

  // ==========================================================================
  // Tests: control port
  // ==========================================================================

  task automatic control_sequence();
    longint start;
    check_register(REG_ID);
    check_register(REG_STATUS);
    write_register(REG_STATUS, 32'h1);
    check_register(REG_STATUS);
    check_register(REG_WINDOW_BASE);
    write_register(REG_DIR_INDEX, 32'h3C);
    check_register(REG_DIR_INDEX);
    write_register(REG_DIR_INDEX, 32'hFFFF_FF31);
    check_register(REG_DIR_INDEX);
    write_register(REG_DIR_STATE, 32'hFFFF_FFF7);
    check_register(REG_DIR_STATE);
    base_generation = 5;
    write_register(REG_DIR_BASE, {3'b111, page_base(49)});
    check_register(REG_DIR_BASE);
    write_register(REG_DIR_STATE, 32'h2);
    check_register(REG_DIR_STATE);

    // a directory access gets a cycle within 17 even at full load
    start = cycle;
    check_register(REG_DIR_BASE);
    $display("DIR_BASE read under full traffic took %0d cycles", cycle - start);
    if (cycle - start > 200)
      fail($sformatf("DIR_BASE read under full traffic took %0d cycles", cycle - start));
    check_register(REG_DIR_STATE);
    write_register(REG_PAGE_INIT, 32'd49);
    check_register(REG_PAGE_INIT);
    check_mapped();
    check_register(REG_DROPPED);
    check_register(12'h008);
    check_register(12'h00F);
    check_register(12'h018);
    check_register(12'h7FF);
    check_register(12'hFFF);
    write_register(12'h008, 32'hFFFF_FFFF);
    check_register(12'h008);
    write_register(REG_ID, 32'h0);
    check_register(REG_ID);
    write_register(REG_MAPPED + 12'd1, 32'h0);
    check_mapped();
    write_register(REG_DIR_BASE, 32'(page_base(49)));
    check_register(REG_MAPPED + 12'd1);
    write_register(REG_DIR_INDEX, 32'd50);
    write_register(REG_DIR_BASE, 32'(page_base(50)));
    write_register(REG_PAGE_INIT, 32'd50);
    check_mapped();
  endtask

  // One slice at a time gets write commands held at mcmd_ready and a response
  // held behind a router response that rsp_ready keeps in the port. Once the
  // memory takes commands again, the slice must send seven write commands
  // ahead of its response, and a DIR_BASE write posted then must wait for
  // every one of them.
  task automatic held_responses_and_writes();
    int sent;

    memory_stall_percent   = 0;
    response_stall_percent = 0;

    for (int slice = 0; slice < 4; slice++) begin
      // last word of the slice a response
      push(OP_READ, line_address(slice, 62), 2'd0, ST_OK);
      wait_quiet();

      memory_ready_low = 1'b1;
      for (int count = 0; count < 12; count++)
        push(OP_WRITE, line_address(slice + 4 * (count % 4), 40 + count / 4), 2'(count % 3), ST_OK);
      wait_accepted();
      wait_cycles(60);
      response_hold_low = 1'b1;
      push(OP_READ, outside_address(0), 2'd0, ST_MISS);
      wait_cycles(10);
      push(OP_READ, line_address(slice, 63), 2'd0, ST_OK);
      wait_accepted();
      wait_cycles(20);

      sent             = slice_writes[slice];
      memory_ready_low = 1'b0;
      wait_cycles(40);
      sent = slice_writes[slice] - sent;
      $display("slice %0d: %0d write commands sent while its response waited", slice, sent);
      if (sent < 7)
        fail($sformatf("slice %0d sent %0d write commands ahead of a waiting response, expected at least 7",
                       slice, sent));

      write_register(REG_DIR_INDEX, 32'd60);
      post_control(1'b1, REG_DIR_BASE, 32'(page_base(60)));
      wait_cycles(200);
      response_hold_low = 1'b0;
      wait_control();
      wait_quiet();
    end

    memory_stall_percent   = 20;
    response_stall_percent = 20;
  endtask

  // A response alone in a slice takes its output word and keeps it until
  // granted, so with the response port full and rsp_ready low an allocating
  // write behind it cannot leave the slice. A DIR_BASE write posted then
  // must wait for that write command, although the router is idle and the
  // command port empty.
  task automatic drain_behind_held_response();
    int sent;
    int judged = 0;

    memory_stall_percent   = 0;
    response_stall_percent = 0;

    for (int slice = 0; slice < 4; slice++) begin
      // more responses than the port holds, none from this slice
      response_hold_low = 1'b1;
      push(OP_READ, outside_address(0), 2'd0, ST_MISS);
      for (int other = 0; other < 4; other++)
        for (int page = 0; page < 3; page++)
          if (other != slice)
            push(OP_READ, line_address(other + 4 * page, 60), 2'd0, ST_OK);
      wait_accepted();
      wait_cycles(30);

      // an invalid line, so a response and no command
      push(OP_READ, line_address(slice, 61), 2'd0, ST_OK);
      wait_accepted();
      wait_cycles(20);

      sent = slice_writes[slice];
      push(OP_WRITE, line_address(slice + 4, 61), 2'(slice % 4), ST_OK);
      wait_accepted();
      wait_cycles(40);

      write_register(REG_DIR_INDEX, 32'd60);
      post_control(1'b1, REG_DIR_BASE, 32'(page_base(60)));
      wait_cycles(200);
      // The drain is judged only where the write command is still inside
      // the slice; the order of a response and a later write in one slice
      // is not what this test checks.
      if (slice_writes[slice] == sent) begin
        judged++;
        if (!control_busy())
          fail($sformatf("DIR_BASE write finished while a write command of slice %0d waited behind its held response",
                         slice));
      end
      response_hold_low = 1'b0;
      wait_control();
      wait_quiet();
    end

    if (judged == 0)
      fail("no slice kept a write command behind its held response, so no drain was judged");
    memory_stall_percent   = 20;
    response_stall_percent = 20;
  endtask

  // A response that has raised its request before any write command waits
  // keeps the slice's output word until it is granted, so with the response
  // port full and rsp_ready low, writes that follow it must stay in the slice.
  task automatic writes_behind_raised_response();
    int sent;
    int other;

    memory_stall_percent   = 0;
    response_stall_percent = 0;

    for (int slice = 0; slice < 4; slice++) begin
      wait_quiet();

      // response port full
      response_hold_low = 1'b1;
      push(OP_READ, outside_address(0), 2'd0, ST_MISS);
      for (int count = 0; count < 6; count++) begin
        other = (slice + 1 + count % 3) % 4;
        push(OP_READ, line_address(other + 4 * (count / 3), 57), 2'd0, ST_OK);
      end
      wait_accepted();
      wait_cycles(30);

      // an invalid line, so a response and no command
      if (model.pointer[slice][58].valid)
        fail($sformatf("line 58 of page %0d is valid, so the read would not answer at once", slice));
      push(OP_READ, line_address(slice, 58), 2'd0, ST_OK);
      wait_accepted();
      wait_cycles(20);

      sent = slice_writes[slice];
      for (int count = 0; count < 3; count++)
        push(OP_WRITE, line_address(slice + 4 * count, 59), 2'((count + slice) % 4), ST_OK);
      wait_accepted();
      wait_cycles(80);
      sent = slice_writes[slice] - sent;
      $display("slice %0d: %0d write commands sent behind its raised response", slice, sent);
      if (sent != 0)
        fail($sformatf("slice %0d sent %0d write commands while its raised response waited, expected none",
                       slice, sent));

      response_hold_low = 1'b0;
      wait_quiet();
    end

    memory_stall_percent   = 20;
    response_stall_percent = 20;
  endtask

  // One read of each slice waits in the command port with mcmd_ready low and
  // its return held, and router answers may fill the response port with
  // rsp_ready low. No word of a slice is then on its way to a port.
  task automatic hold_ports(bit responses);
    memory_ready_low  = 1'b1;
    memory_hold       = 1'b1;
    response_hold_low = responses;
    for (int slice = 0; slice < 4; slice++)
      push(OP_READ, line_address(16 + slice, 50), 2'd0, ST_OK);
    if (responses)
      for (int count = 0; count < 5; count++)
        push(OP_READ, outside_address(0), 2'd0, ST_MISS);
    wait_accepted();
    wait_cycles(40);
  endtask

  // Each sending slice forms write commands, then answers a read of an
  // invalid line, whose response waits behind them. Once mcmd_ready rises,
  // every write command that the slice sends until that response leaves was
  // granted while it waited. Later writes reach the slice 60 cycles after
  // that. A negative want judges only the bound of seven, which
  // check_command applies to each write of a sender.
  //
  // With the response port held full the count runs until rsp_ready rises.
  // With the port free, both ports move one word a cycle at the same delay
  // from the grant, so no write granted after the response reaches mcmd_*
  // ahead of it.
  task automatic writes_ahead_of_response(logic [3:0] senders, int formed, int later, int want,
                                          int stall_percent = 0, bit port_free = 1'b0);
    int sent;

    memory_stall_percent   = 0;
    response_stall_percent = 0;
    wait_quiet();
    hold_ports(!port_free);

    // write commands formed ahead of the response
    for (int count = 0; count < formed; count++)
      for (int slice = 0; slice < 4; slice++)
        if (senders[slice])
          push(OP_WRITE, line_address(16 + slice + 4 * (count % 8), 44 + count / 8), 2'($urandom_range(2)),
               ST_OK);
    wait_accepted();
    wait_cycles(60);

    // an invalid line, so a response and no command
    for (int slice = 0; slice < 4; slice++)
      if (senders[slice]) begin
        if (model.pointer[16 + slice][56].valid)
          fail($sformatf("line 56 of page %0d is valid, so the read would form a command", 16 + slice));
        push(OP_READ, line_address(16 + slice, 56), 2'd0, ST_OK);
      end
    wait_accepted();
    wait_cycles(30);

    // the response to watch in each sender
    foreach (bound_tag[slice]) begin
      bound_tag[slice]   = -1;
      bound_ahead[slice] = -1;
      foreach (tag_state[tag])
        if (senders[slice] && tag_state[tag] == TAG_ACCEPTED && expected[tag].status == ST_OK &&
            !expected[tag].has_command && expected[tag].index == 16 + slice)
          bound_tag[slice] = tag;
      // A response without data is offered beside a write command, so with
      // the response port free it leaves while the commands wait.
      if (port_free && bound_tag[slice] >= 0)
        fail($sformatf("a response of slice %0d without data waited behind write commands at a free response port",
                       slice));
      if (!port_free && senders[slice] && bound_tag[slice] < 0)
        fail($sformatf("no response of slice %0d found waiting behind its write commands", slice));
    end

    // memory takes commands again
    foreach (bound_start[slice])
      bound_start[slice] = slice_writes[slice];
    bound_slices         = senders;
    memory_stall_percent = stall_percent;
    memory_ready_low     = 1'b0;
    wait_cycles(60);

    // writes that reach the slice while its response waits
    for (int count = 0; count < later; count++)
      for (int slice = 0; slice < 4; slice++)
        if (senders[slice])
          push(OP_WRITE, line_address(16 + slice + 4 * (count % 8), 46 + count / 8), 2'($urandom_range(2)),
               ST_OK);
    wait_accepted();
    wait_cycles(200);

    for (int slice = 0; slice < 4; slice++)
      if (senders[slice]) begin
        sent = port_free ? bound_ahead[slice] : slice_writes[slice] - bound_start[slice];
        $display("slices %b, %0d writes formed and %0d later, response port %s: slice %0d sent %0d ahead of its response",
                 senders, formed, later, port_free ? "free" : "held", slice, sent);
        if (want >= 0 && sent != want)
          fail($sformatf("slice %0d sent %0d write commands ahead of its response (%0d formed ahead of it, %0d later, response port %s), expected %0d",
                         slice, sent, formed, later, port_free ? "free" : "held", want));
      end
    bound_slices = '0;
    foreach (bound_tag[slice])
      bound_tag[slice] = -1;

    response_hold_low    = 1'b0;
    memory_hold          = 1'b0;
    memory_stall_percent = 0;
    wait_quiet();
  endtask

  task automatic write_counts_at_held_response();
    int formed;

    for (int slice = 0; slice < 4; slice++)
      push(OP_WRITE, line_address(16 + slice, 50), 2'd1, ST_OK);
    wait_quiet();

    // exactly seven, one slice at a time, two at a time and all four
    for (int slice = 0; slice < 4; slice++)
      writes_ahead_of_response(4'(1 << slice), 10, 0, 7);
    writes_ahead_of_response(4'b0011, 10, 0, 7);
    writes_ahead_of_response(4'b1100, 10, 0, 7);
    writes_ahead_of_response(4'b1111, 10, 0, 7);

    // Three write commands leave, the response then takes its turn early and
    // keeps the word, so the six later writes stay in the slice.
    for (int slice = 0; slice < 4; slice++)
      writes_ahead_of_response(4'(1 << slice), 3, 6, 3);
    writes_ahead_of_response(4'b1111, 3, 6, 3);

    // With the response port free, the response leaves beside the first
    // write command offered, while mcmd_ready is still low.
    writes_ahead_of_response(4'b0001, 10, 0, -1, 0, 1'b1);
    writes_ahead_of_response(4'b0101, 10, 0, -1, 0, 1'b1);
    writes_ahead_of_response(4'b1111, 10, 0, -1, 0, 1'b1);

    // bound of seven with memory stalls and later writes
    for (int round = 0; round < 4; round++) begin
      formed = $urandom_range(10);
      writes_ahead_of_response(4'($urandom_range(15, 1)), formed, $urandom_range(14 - formed), -1, 50);
    end

    memory_stall_percent   = 20;
    response_stall_percent = 20;
  endtask

  // The three slices other than the low one each hold 40 responses without
  // data, and so report pressure 2, when the response port opens. The low
  // slice holds one at pressure 0. It must wait while the others offer, and
  // goes once its offer has been refused 32 times with room at the port.
  task automatic pressure_order(int low);
    int index;
    int line;
    int found;

    memory_stall_percent   = 0;
    response_stall_percent = 0;
    wait_quiet();
    wait_cycles(40);
    response_hold_low = 1'b1;

    for (int slice = 0; slice < 4; slice++) begin
      if (slice == low)
        continue;
      found = 0;
      for (int page = slice; page < 48 && found < 40; page += 4)
        for (line = 32; line < 64 && found < 40; line++)
          if (!model.pointer[page][line].valid) begin
            push(OP_READ, line_address(page, line), 2'd0, ST_OK);
            found++;
          end
      if (found < 40)
        fail($sformatf("slice %0d has only %0d invalid lines for the pressure case", slice, found));
    end
    wait_accepted();
    wait_cycles(40);

    index = -1;
    for (int page = low; page < 48 && index < 0; page += 4)
      for (line = 32; line < 64 && index < 0; line++)
        if (!model.pointer[page][line].valid)
          index = page;
    for (line = 32; model.pointer[index][line].valid; line++);
    push(OP_READ, line_address(index, line), 2'd0, ST_OK);
    wait_accepted();
    wait_cycles(40);

    pressure_watch    = index;
    pressure_start    = response_count;
    pressure_ahead    = -1;
    response_hold_low = 1'b0;
    wait_quiet();
    pressure_watch = -1;
    $display("pressure: slice %0d's response left after %0d of the other slices' responses", low, pressure_ahead);
    if (pressure_ahead < PRESSURE_AHEAD_LEAST || pressure_ahead > PRESSURE_AHEAD_MOST)
      fail($sformatf("slice %0d's response at pressure 0 left after %0d responses of slices at pressure 2, expected %0d to %0d",
                     low, pressure_ahead, PRESSURE_AHEAD_LEAST, PRESSURE_AHEAD_MOST));

    memory_stall_percent   = 20;
    response_stall_percent = 20;
  endtask

  // The same order at the command port. The other three slices each take 24
  // reads of invalid lines and 16 of valid ones while both ready pins are low.
  // That takes 40 staging slots (pressure 2) and leaves each slice more read
  // commands than the 32 refusals need. rsp_ready stays low until the
  // commands have left, so no slot is freed meanwhile. The low slice holds
  // one read at pressure 0 when mcmd_ready rises.
  task automatic command_pressure_order(int low);
    int index;
    int target;
    int invalid;
    int valid;

    memory_stall_percent   = 0;
    response_stall_percent = 0;
    wait_quiet();
    wait_cycles(40);
    response_hold_low = 1'b1;
    memory_ready_low  = 1'b1;

    for (int slice = 0; slice < 4; slice++) begin
      if (slice == low)
        continue;
      invalid = 0;
      valid   = 0;
      for (int page = slice; page < 48 && (valid < 16 || invalid < 24); page += 4)
        for (int line = 0; line < 64 && (valid < 16 || invalid < 24); line++)
          if (model.pointer[page][line].valid && valid < 16) begin
            push(OP_READ, line_address(page, line), 2'd0, ST_OK);
            valid++;
          end else if (!model.pointer[page][line].valid && invalid < 24) begin
            push(OP_READ, line_address(page, line), 2'd0, ST_OK);
            invalid++;
          end
      if (valid < 16 || invalid < 24)
        fail($sformatf("slice %0d has %0d valid and %0d invalid lines for the command pressure case, 16 and 24 needed",
                       slice, valid, invalid));
    end
    wait_accepted();
    wait_cycles(40);

    index  = -1;
    target = -1;
    for (int page = low; page < 48 && index < 0; page += 4)
      for (int line = 0; line < 64 && index < 0; line++)
        if (model.pointer[page][line].valid) begin
          index  = page;
          target = line;
        end
    if (index < 0)
      fail($sformatf("slice %0d has no valid line for the command pressure case", low));
    else
      push(OP_READ, line_address(index, target), 2'd0, ST_OK);
    wait_accepted();
    wait_cycles(40);

    command_watch    = index;
    command_start    = command_total;
    command_ahead    = -1;
    memory_ready_low = 1'b0;
    wait_commands();
    command_watch = -1;
    $display("command pressure: slice %0d's read left after %0d commands of the other slices", low, command_ahead);
    if (command_ahead < COMMAND_AHEAD_LEAST || command_ahead > COMMAND_AHEAD_MOST)
      fail($sformatf("slice %0d's read command at pressure 0 left after %0d commands of slices at pressure 2, expected %0d to %0d",
                     low, command_ahead, COMMAND_AHEAD_LEAST, COMMAND_AHEAD_MOST));

    response_hold_low = 1'b0;
    wait_quiet();
    memory_stall_percent   = 20;
    response_stall_percent = 20;
  endtask

  // A read of an invalid line reaches a slice as its ten write commands start
  // to leave back to back, with both ports free. Its response, which has no
  // data, must leave beside one of them, not after its turn of seven.
  task automatic response_beside_writes();
    for (int slice = 0; slice < 4; slice++) begin
      memory_stall_percent   = 0;
      response_stall_percent = 0;
      wait_quiet();
      hold_ports(1'b0);
      for (int count = 0; count < 10; count++)
        push(OP_WRITE, line_address(16 + slice + 4 * (count % 8), 44 + count / 8), 2'($urandom_range(2)),
             ST_OK);
      wait_accepted();
      wait_cycles(60);
      if (model.pointer[16 + slice][56].valid)
        fail($sformatf("line 56 of page %0d is valid, so the read would form a command", 16 + slice));

      watch_slice        = slice;
      bound_ahead[slice] = -1;
      memory_ready_low   = 1'b0;
      push(OP_READ, line_address(16 + slice, 56), 2'd0, ST_OK);
      wait_accepted();
      wait_cycles(100);
      watch_slice      = -1;
      bound_tag[slice] = -1;
      $display("slice %0d: %0d write commands at mcmd_* between the read's acceptance and its response",
               slice, bound_ahead[slice]);
      if (bound_ahead[slice] < 0 || bound_ahead[slice] > RESPONSE_BESIDE_LIMIT)
        fail($sformatf("slice %0d sent %0d write commands between a read of an invalid line and its response, expected at most %0d",
                       slice, bound_ahead[slice], RESPONSE_BESIDE_LIMIT));
      memory_hold = 1'b0;
    end

    memory_stall_percent   = 20;
    response_stall_percent = 20;
  endtask

  // Only write commands go ahead of a response, and a read command needs no
  // dout, so read commands that a low mcmd_ready keeps in a slice must not
  // hold back its read responses. Four reads of the slice wait behind the
  // four words that the command port holds when the returns of two earlier
  // reads reach the slice, and both responses must leave before mcmd_ready
  // rises.
  task automatic responses_beside_held_reads();
    int     lines [10][2];
    int     found;
    longint released;
    string  delays;

    for (int slice = 0; slice < 4; slice++) begin
      memory_stall_percent   = 0;
      response_stall_percent = 0;
      wait_quiet();

      found = 0;
      for (int page = slice; page < 48 && found < 10; page += 4)
        for (int line = 0; line < 32 && found < 10; line++)
          if (model.pointer[page][line].valid) begin
            lines[found] = '{page, line};
            found++;
          end
      if (found < 10) begin
        fail($sformatf("slice %0d has only %0d valid lines for the held read case, 10 needed", slice, found));
        continue;
      end

      // two reads whose returns the memory keeps
      memory_hold = 1'b1;
      for (int count = 0; count < 2; count++)
        push(OP_READ, line_address(lines[count][0], lines[count][1]), 2'd0, ST_OK);
      wait_accepted();
      wait_commands();

      // eight read commands at a closed command port
      memory_ready_low = 1'b1;
      for (int count = 2; count < 10; count++)
        push(OP_READ, line_address(lines[count][0], lines[count][1]), 2'd0, ST_OK);
      wait_accepted();
      wait_cycles(60);

      trace_slice = slice;
      trace_commands.delete();
      trace_data_responses.delete();
      memory_hold = 1'b0;
      released    = cycle;
      wait_cycles(100);
      delays = "";
      foreach (trace_data_responses[position])
        delays = {delays, $sformatf(" %0d", trace_data_responses[position] - released)};
      $display("slice %0d: %0d of 2 read responses left while 8 read commands waited at mcmd_ready low, cycles after the returns were released:%s",
               slice, trace_data_responses.size(), delays);
      if (trace_data_responses.size() != 2 || trace_commands.size() != 0)
        fail($sformatf("slice %0d sent %0d of 2 read responses and %0d commands while its read commands waited at mcmd_ready low",
                       slice, trace_data_responses.size(), trace_commands.size()));
      trace_slice      = -1;
      memory_ready_low = 1'b0;
      wait_quiet();
    end

    memory_stall_percent   = 20;
    response_stall_percent = 20;
  endtask

  // A read command formed right behind a write command waits a cycle while
  // a response of its slice goes, instead of leaving alone in the cycle
  // after the write. The returns of eight reads are released as a write in
  // place and a read of another page reach the slice, so that read
  // responses wait when the write command is first offered. Both ports are
  // free and the other slices idle, so every offer of the slice is granted
  // and reaches its port at the same delay. At the ports the write command
  // leaves in cycle c, a read response of the slice in c+1 and the read
  // command in c+2. Sent without the wait, the read leaves in c+1 and the
  // response after it.
  task automatic read_behind_offered_write();
    int     lines [10][2];
    int     found;
    longint first;
    longint write_cycle;
    longint read_cycle;
    int     between;
    string  delays;

    for (int slice = 0; slice < 4; slice++) begin
      memory_stall_percent   = 0;
      response_stall_percent = 0;
      wait_quiet();

      // one valid line on each of ten pages of the slice
      found = 0;
      for (int page = slice; page < 48 && found < 10; page += 4)
        for (int line = 0; line < 64; line++)
          if (model.pointer[page][line].valid) begin
            lines[found] = '{page, line};
            found++;
            break;
          end
      if (found < 10) begin
        fail($sformatf("slice %0d has valid lines on only %0d pages for the read behind a write, 10 needed",
                       slice, found));
        continue;
      end

      // eight reads whose returns the memory keeps until all are due
      memory_hold = 1'b1;
      for (int count = 2; count < 10; count++)
        push(OP_READ, line_address(lines[count][0], lines[count][1]), 2'd0, ST_OK);
      wait_accepted();
      wait_commands();
      wait_cycles(70);

      trace_slice = slice;
      trace_commands.delete();
      trace_command_orders.delete();
      trace_data_responses.delete();

      // a write in place and a read, with the returns let go behind them
      first = accept_count;
      push(OP_WRITE, line_address(lines[0][0], lines[0][1]), model.pointer[lines[0][0]][lines[0][1]].size,
           ST_OK);
      push(OP_READ, line_address(lines[1][0], lines[1][1]), 2'd0, ST_OK);
      while (accept_count == first)
        @(posedge clk);
      wait_cycles(RETURN_RELEASE_DELAY);
      memory_hold = 1'b0;
      wait_accepted();
      wait_cycles(100);

      write_cycle = -1;
      read_cycle  = -1;
      foreach (trace_command_orders[position]) begin
        if (trace_command_orders[position] == first)
          write_cycle = trace_commands[position];
        if (trace_command_orders[position] == first + 1)
          read_cycle = trace_commands[position];
      end
      between = 0;
      delays  = "";
      foreach (trace_data_responses[position]) begin
        if (trace_data_responses[position] == write_cycle + 1)
          between++;
        delays = {delays, $sformatf(" %0d", trace_data_responses[position] - write_cycle)};
      end
      $display("slice %0d: read command %0d cycles after the write command, read responses at:%s",
               slice, read_cycle - write_cycle, delays);
      if (write_cycle < 0 || read_cycle < 0)
        fail($sformatf("slice %0d: the write or the read command of the read behind a write never left", slice));
      else if (read_cycle != write_cycle + 2 || between != 1)
        fail($sformatf("slice %0d: read command behind a write left %0d cycles after it, with %0d read responses in the cycle after the write, expected 2 cycles and one response",
                       slice, read_cycle - write_cycle, between));
      trace_slice = -1;
      wait_quiet();
    end

    memory_stall_percent   = 20;
    response_stall_percent = 20;
  endtask

  task automatic test_control();
    logic [21:0] new_window;
    setup_pages(48);
    memory_stall_percent   = 20;
    response_stall_percent = 20;

    // every register under full traffic
    start_generator(GEN_WORKLOAD, 100000, 1);
    control_sequence();
    generate_left = 0;
    wait_quiet();

    // returns with no outstanding read are dropped and counted
    for (int count = 0; count < 260; count++) begin
      u_memory.inject_spurious(8'hC0 | 8'(count % 64));
      model.count_dropped(3);
    end
    for (int count = 0; count < 5; count++) begin
      u_memory.inject_spurious(8'h40 | 8'(count));
      model.count_dropped(1);
    end
    wait_quiet();
    check_register(REG_DROPPED);
    write_register(REG_DROPPED, 32'h0);
    check_register(REG_DROPPED);

    // router responses held back by rsp_ready
    response_hold_low = 1'b1;
    for (int count = 0; count < 300; count++) begin
      case (count % 10)
        3:       push(OP_READ, line_address(60, count % 64), 2'd0, ST_UNMAPPED);
        6:       push(OP_READ, line_address(count % 48, 0), 2'd0, ST_OK);
        default: push(2'($urandom_range(2)), outside_address(count % 64), 2'($urandom), ST_MISS);
      endcase
    end
    wait_cycles(1500);
    $display("%0d requests held inside the store with rsp_ready low", accept_count - response_count);
    response_hold_low = 1'b0;
    wait_quiet();

    held_responses_and_writes();
    drain_behind_held_response();
    writes_behind_raised_response();
    write_counts_at_held_response();
    response_beside_writes();
    responses_beside_held_reads();
    read_behind_offered_write();
    for (int low = 0; low < 4; low++) begin
      pressure_order(low);
      command_pressure_order(low);
    end

    // window write under traffic that misses both windows
    new_window = window ^ 22'h1111;
    start_generator(GEN_MISS, 100000, 1);
    write_register(REG_WINDOW_BASE, 32'(new_window));
    generate_left = 0;
    window = new_window;
    check_register(REG_WINDOW_BASE);
    check_mapped();
    end_checks();
  endtask

  // ==========================================================================
  // Tests: resets
  // ==========================================================================

  // The access opens at the ctl_clk edge that takes ctl_req, and rst_n falls
  // from half a ctl_clk cycle to three cycles after that edge, over count
  // steps that never meet an edge of ctl_clk. STATUS is read after each.
  task automatic resets_across_access(bit write, logic [11:0] address, logic [31:0] data, int count);
    int open_at_fall;
    open_at_fall = 0;
    for (int step = 0; step < count; step++) begin
      post_control(write, address, data);
      wait_control_open();
      @(posedge ctl_clk);
      #(ctl_period_ns * (0.5 + 2.5 * (real'(step) + 0.5) / real'(count)));
      core_reset(36, 1'b0);
      if (control_hit)
        open_at_fall++;
      wait_control();
      check_register(REG_STATUS);
    end
    $display("%s of %03h: %0d of %0d accesses open when rst_n fell", kind_text(write), address, open_at_fall,
             count);
    if (open_at_fall < count / 2)
      fail($sformatf("bench: only %0d of %0d accesses to %03h were open when rst_n fell", open_at_fall, count,
                     address));
  endtask

  task automatic test_core_reset();
    setup_pages(32);
    memory_stall_percent   = 20;
    response_stall_percent = 20;

    // in mid-traffic, with words waiting at both output ports
    start_generator(GEN_WORKLOAD, 600, 1);
    wait_cycles(300);
    memory_ready_low  = 1'b1;
    response_hold_low = 1'b1;
    wait_cycles(6);
    $display("core reset with %0d requests outstanding and %0d commands pending", outstanding,
             pending_commands.size());
    core_reset(40);
    memory_ready_low  = 1'b0;
    response_hold_low = 1'b0;
    generate_left     = 0;
    push(OP_READ, line_address(4, 1), 2'd0);
    push(OP_READ, {22'h0, 8'd4, 6'd1}, 2'd0, ST_UNMAPPED);
    push(OP_WRITE, outside_address(0), 2'd0, ST_MISS);
    push(OP_INIT, {22'h0, 8'd4, 6'd1}, 2'd0, ST_OK);
    wait_quiet();
    check_register(REG_STATUS);
    check_register(REG_WINDOW_BASE);
    check_register(REG_DIR_INDEX);
    check_register(REG_DIR_STATE);
    check_register(REG_DROPPED);
    check_mapped();

    // PAGE_INIT does nothing while CORE_RESET_SEEN is set
    write_register(REG_WINDOW_BASE, 32'(window));
    map_page(3);
    check_mapped();
    push(OP_READ, line_address(3, 0), 2'd0, ST_UNMAPPED);
    wait_quiet();
    write_register(REG_STATUS, 32'h1);
    check_register(REG_STATUS);
    write_register(REG_PAGE_INIT, 32'd3);
    check_mapped();
    push(OP_WRITE, line_address(3, 0), 2'd2, ST_OK);
    push(OP_READ,  line_address(3, 0), 2'd0, ST_OK);
    wait_quiet();

    // register read open across a core reset
    post_control(1'b0, REG_ID, '0);
    wait_control_open();
    core_reset(40);
    wait_control();
    if (control_ack_cycle <= core_release_cycle)
      fail("access open across the core reset was acknowledged before the reset ended");

    // reads of ID and writes of STATUS open when the reset falls
    resets_across_access(1'b0, REG_ID, 32'h0, 60);
    resets_across_access(1'b1, REG_STATUS, 32'h1, 60);

    // window write held by the drain when the reset comes
    write_register(REG_STATUS, 32'h1);
    write_register(REG_WINDOW_BASE, 32'(window));
    for (int index = 0; index < 8; index++)
      map_page(index);
    memory_ready_low = 1'b1;
    for (int count = 0; count < 16; count++)
      push(OP_WRITE, line_address(count % 8, count / 8), 2'($urandom), ST_OK);
    wait_accepted();
    post_control(1'b1, REG_WINDOW_BASE, 32'(window ^ 22'h3));
    wait_cycles(100);
    if (!control_busy())
      fail("WINDOW_BASE write finished while memory commands were still held");
    core_reset(40);
    memory_ready_low = 1'b0;
    wait_control();
    check_register(REG_WINDOW_BASE);

    // PAGE_INIT open across a core reset
    write_register(REG_STATUS, 32'h1);
    write_register(REG_WINDOW_BASE, 32'(window));
    write_register(REG_DIR_INDEX, 32'd5);
    write_register(REG_DIR_BASE, 32'(page_base(5)));
    post_control(1'b1, REG_PAGE_INIT, 32'd5);
    wait_control_open();
    wait_cycles(1);
    core_reset(40);
    wait_control();
    check_mapped();
    check_register(REG_STATUS);

    // working again after a fresh setup
    setup_pages(16);
    start_generator(GEN_WORKLOAD, 400, 1);
    end_checks();

    if (!(reset_met_ready && reset_met_response && reset_met_command))
      fail($sformatf("the core resets never started with each port active (req_ready %0b, rsp_valid %0b, mcmd_valid %0b seen high)",
                     reset_met_ready, reset_met_response, reset_met_command));
  endtask

  task automatic test_ctl_reset();
    longint      accepted_before;
    setup_pages(32);
    memory_stall_percent   = 20;
    response_stall_percent = 20;
    start_generator(GEN_WORKLOAD, 100000, 1);
    wait_cycles(100);

    // reset in the middle of a DIR_STATE write, which may or may not take effect
    post_control(1'b1, REG_DIR_STATE, 32'h15);
    wait_control_open();
    accepted_before = accept_count;
    control_reset(5);
    check_register(REG_ID);
    check_register(REG_STATUS);
    post_control(1'b0, REG_DIR_STATE, '0, 1'b1);
    wait_control();
    if (control_value != 32'h0A && control_value != 32'h15)
      fail($sformatf("DIR_STATE reads %h after a reset of its write, expected 0a or 15", control_value));
    model.dir_state = control_value[4:0];
    if (accept_count - accepted_before < 20)
      fail($sformatf("only %0d requests accepted across the control reset", accept_count - accepted_before));

    // reset in the middle of a read
    post_control(1'b0, REG_MAPPED, '0);
    wait_control_open();
    repeat (2) @(negedge ctl_clk);
    control_reset(4);
    check_register(REG_WINDOW_BASE);
    check_mapped();
    check_register(REG_STATUS);
    write_register(REG_STATUS, 32'h1);
    check_register(REG_STATUS);
    map_page(40);
    check_mapped();
    generate_left = 0;
    end_checks();
  endtask

  // ==========================================================================
  // Test: random mix
  // ==========================================================================

  task automatic test_random();
    setup_pages(16);
    for (int index = 32; index < 48; index++)
      unmapped_pages.push_back(index);
    hot_pages = '{0, 1, 2, 3};
    memory_stall_percent   = 30;
    response_stall_percent = 30;
    idle_junk              = 1'b1;
    memory_junk            = 1'b1;
    start_generator(GEN_RANDOM, 6000, 1, 2);

    // map more pages and read registers while traffic runs
    for (int index = 16; index < 32; index++) begin
      if (index % 3 == 0) begin
        check_register(REG_DROPPED);
        check_register(REG_MAPPED);
      end
      map_page(index);
      traffic_pages.push_back(index);
      if (generate_left == 0)
        break;
    end
    wait_accepted(100000);
    end_checks();
  endtask

  // ==========================================================================
  // Test: directed cases from the protocol models
  // ==========================================================================

  function automatic logic [11:0] register_address(string name);
    case (name)
      "ID":          return REG_ID;
      "STATUS":      return REG_STATUS;
      "WINDOW_BASE": return REG_WINDOW_BASE;
      "PAGE_INIT":   return REG_PAGE_INIT;
      "DIR_INDEX":   return REG_DIR_INDEX;
      "DIR_STATE":   return REG_DIR_STATE;
      "DIR_BASE":    return REG_DIR_BASE;
      "DROPPED":     return REG_DROPPED;
      "MAPPED":      return REG_MAPPED;
      default:       return 12'hFFF;
    endcase
  endfunction

  function automatic int status_code(string name);
    case (name)
      "ok":       return int'(ST_OK);
      "miss":     return int'(ST_MISS);
      "unmapped": return int'(ST_UNMAPPED);
      "nospace":  return int'(ST_NOSPACE);
      "any":      return -1;
      default:    return -2;
    endcase
  endfunction

  // Each line is one step: a word and up to four arguments, with # starting a comment.
  task automatic run_case(string path);
    int    file;
    int    line_number;
    int    count;
    string text;
    string word;
    string argument [4];
    int    status;
    int    start;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("case file %s cannot be opened", path));
      return;
    end
    $display("case %s", path);
    base_generation = 0;
    line_number     = 0;

    while ($fgets(text, file) > 0) begin
      line_number++;
      for (int position = 0; position < text.len(); position++)
        if (text[position] == "#") begin
          text = text.substr(0, position - 1);
          break;
        end
      // split on blanks
      foreach (argument[position])
        argument[position] = "";
      word  = "";
      count = 0;
      start = -1;
      for (int position = 0; position <= text.len(); position++) begin
        bit blank;
        blank = position == text.len() || text[position] inside {" ", "\t", "\n", "\r"};
        if (!blank && start < 0)
          start = position;
        if (blank && start >= 0) begin
          if (count == 0)
            word = text.substr(start, position - 1);
          else if (count <= 4)
            argument[count - 1] = text.substr(start, position - 1);
          count++;
          start = -1;
        end
      end
      if (count == 0)
        continue;

      status = (count >= 2) ? status_code(argument[count - 2]) : -2;
      case (word)
        "setup":      setup_pages(argument[0].atoi());
        "generation": base_generation = argument[0].atoi();
        "map":        map_page(argument[0].atoi());
        "hold":       memory_ready_low = 1'b1;
        "release":    memory_ready_low = 1'b0;
        "read":       push(OP_READ, line_address(argument[0].atoi(), argument[1].atoi()), 2'd0, status);
        "free":       push(OP_FREE, line_address(argument[0].atoi(), argument[1].atoi()), 2'd0, status);
        "write":      push(OP_WRITE, line_address(argument[0].atoi(), argument[1].atoi()),
                           2'(argument[2].atoi()), status);
        "accepted":   wait_accepted();
        "quiet":      wait_quiet();
        "cycles":     wait_cycles(argument[0].atoi());
        "open":       wait_control_open();
        "control":    wait_control();
        "check":      check_register(register_address(argument[0]));
        "mapped":     check_mapped();
        "pending": begin
          if (!control_busy())
            fail($sformatf("%s line %0d: control access finished while it had to wait", path, line_number));
        end
        "post": begin
          logic [31:0] value;
          if (argument[1] == "region") begin
            int generation;
            generation = base_generation;
            base_generation = argument[3].atoi();
            value = 32'(page_base(argument[2].atoi()));
            base_generation = generation;
          end else begin
            value = 32'(argument[1].atoi());
          end
          post_control(1'b1, register_address(argument[0]), value);
        end
        default: fail($sformatf("%s line %0d: unknown step %s", path, line_number, word));
      endcase

      if ((word == "read" || word == "write" || word == "free") && status == -2)
        fail($sformatf("%s line %0d: bad status in %s", path, line_number, text));
      if (word == "post" && register_address(argument[0]) == 12'hFFF)
        fail($sformatf("%s line %0d: unknown register %s", path, line_number, argument[0]));
    end

    $fclose(file);
    memory_ready_low = 1'b0;
    wait_control();
    wait_quiet();
  endtask

  task automatic test_cases();
    int    list;
    int    cases;
    string text;
    string name;
    string path;

    list = $fopen("tests/cases/cases.list", "r");
    if (list == 0) begin
      fail("tests/cases/cases.list cannot be opened");
      return;
    end
    cases = 0;
    while ($fgets(text, list) > 0) begin
      name = "";
      for (int position = 0; position < text.len(); position++) begin
        if (text[position] == "#")
          break;
        if (!(text[position] inside {" ", "\t", "\n", "\r"}))
          name = {name, text.substr(position, position)};
      end
      if (name == "")
        continue;
      path = {"tests/cases/", name};
      run_case(path);
      cases++;
    end
    $fclose(list);
    if (cases == 0)
      fail("tests/cases/cases.list names no case");
    $display("%0d cases replayed", cases);
    end_checks();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    // Power takes its activity from the full-load windows. A run with
    // +activity skips the throughput and wait goals, which the workload run
    // judges, and keeps every other check.
    activity_only = $test$plusargs("activity");
    if (activity_only)
      $display("activity run: throughput and response-wait goals are not judged");

    // each run gets its own window and region bases
    for (int position = 0; position < test_name.len(); position++)
      seed = seed * 31 + int'(test_name[position]);
    void'($urandom(seed));

    model     = new();
    window    = 22'(($urandom & 22'h3FFFFE) | 22'h100);
    base_high = 21'($urandom) | 21'h1000;

    power_up();

    case (test_name)
      "workload":   test_workload(seed);
      "long_load":  test_long_load();
      "quarter":    test_load(4, 1000);
      "idle":       test_idle();
      "rates":      test_rates();
      "hazards":    test_hazards();
      "space":      test_space();
      "remap":      test_remap();
      "control":    test_control();
      "core_reset": test_core_reset();
      "ctl_reset":  test_ctl_reset();
      "random":     test_random();
      "cases":      test_cases();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    errors += u_memory.errors;
    $display("%s: %0d requests, %0d responses, %0d memory reads, %0d memory writes, %0d cycles",
             test_name, accept_count, response_count, u_memory.reads, u_memory.writes, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
