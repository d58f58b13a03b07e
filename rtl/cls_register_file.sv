// ============================================================================
// cls_register_file.sv
// Control registers, mapped pages and access sequencing
// ============================================================================

module cls_register_file
  import cls_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // access from the control port
  input  logic                            request_sync,
  input  logic                            access_write,
  input  logic [CTL_ADDR_BITS-1:0]        access_address,
  input  logic [BASE_BITS-1:0]            access_data,
  input  logic                            reset_seen_sync,
  output logic                            done,
  output logic [CTL_DATA_BITS-1:0]        read_data,
  output logic                            clear_reset_seen,

  // router
  output logic [WINDOW_BITS-1:0]          window_base,
  output logic [255:0]                    mapped,
  output logic                            drain_hold,
  input  logic                            router_idle,
  input  logic                            command_empty,
  output logic                            init_request,
  output logic [7:0]                      init_index,
  input  logic                            init_taken,

  // directory
  output logic                            dir_access,
  output logic                            dir_write,
  output logic [7:0]                      dir_index,
  output logic [STATE_BITS+BASE_BITS-1:0] dir_entry,
  output logic                            dir_capture,
  input  logic                            dir_served,
  input  logic [STATE_BITS+BASE_BITS-1:0] dir_read_data,

  // slices
  input  logic [3:0]                      slice_busy,
  input  logic [3:0]                      init_done,
  input  logic [3:0][5:0]                 init_page,
  input  logic [3:0]                      return_dropped
);

  typedef enum logic [3:0] {
    ACCESS_STALE,
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_INIT_HOLD,
    ACCESS_DRAIN,
    ACCESS_DIRECTORY,
    ACCESS_CAPTURE,
    ACCESS_INIT_SEND,
    ACCESS_INIT_WAIT,
    ACCESS_RELEASE
  } access_state_t;

  // --------------------------------------------------------------------------
  // Captured access
  // --------------------------------------------------------------------------

  access_state_t            state;
  access_state_t            state_next;
  logic                     capture;
  logic                     capture_clk;
  logic                     write_q;
  logic [CTL_ADDR_BITS-1:0] address_q;
  logic [BASE_BITS-1:0]     data_q;

  assign capture = (state == ACCESS_IDLE) & request_sync;

  cls_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    write_q   <= access_write;
    address_q <= access_address;
    data_q    <= access_data;
  end

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------

  logic is_status;
  logic is_window;
  logic is_page_init;
  logic is_dir_index;
  logic is_dir_state;
  logic is_dir_base;
  logic is_dropped;
  logic is_mapped;

  assign is_status    = (address_q == REG_STATUS);
  assign is_window    = (address_q == REG_WINDOW_BASE);
  assign is_page_init = (address_q == REG_PAGE_INIT);
  assign is_dir_index = (address_q == REG_DIR_INDEX);
  assign is_dir_state = (address_q == REG_DIR_STATE);
  assign is_dir_base  = (address_q == REG_DIR_BASE);
  assign is_dropped   = (address_q == REG_DROPPED);
  assign is_mapped    = (address_q[CTL_ADDR_BITS-1:3] == REG_MAPPED[CTL_ADDR_BITS-1:3]);

  // --------------------------------------------------------------------------
  // Drain
  // --------------------------------------------------------------------------

  // The slices' busy lines are registered here and may lag a request handed
  // over a cycle earlier, so the drain must hold for four cycles in a row.
  logic [3:0] busy_q;
  logic [1:0] clear_count;
  logic       all_clear;
  logic       drained;

  assign all_clear = router_idle & command_empty & ~|busy_q;
  assign drained   = all_clear & (clear_count == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q      <= '0;
      clear_count <= '0;
    end else begin
      busy_q <= slice_busy;
      if (state == ACCESS_DRAIN && all_clear) begin
        if (clear_count != 2'd3) begin
          clear_count <= clear_count + 2'd1;
        end
      end else begin
        clear_count <= '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequencing
  // --------------------------------------------------------------------------

  logic                     aborted;
  logic                     finish;
  logic [CTL_DATA_BITS-1:0] finish_data;
  logic                     window_update;
  logic                     dir_index_update;
  logic                     dir_state_update;
  logic                     dropped_clear;
  logic                     mapped_clear_all;
  logic                     mapped_clear_one;
  logic                     mapped_set_one;
  logic [7:0]               mapped_index;
  logic [1:0]               init_slice;
  logic                     init_finished;
  logic                     init_waiting;
  logic                     finish_open;
  logic                     mapped_open;
  logic [CTL_DATA_BITS-1:0] register_value;
  logic [3:0][7:0]          dropped;
  logic [STATE_BITS-1:0]    dir_state;
  logic [CTL_DATA_BITS-1:0] mapped_word;
  logic [CTL_DATA_BITS-1:0] base_word;

  assign mapped_word = mapped[32 * address_q[2:0] +: 32];
  assign base_word   = {{(CTL_DATA_BITS - BASE_BITS){1'b0}}, dir_read_data[BASE_BITS-1:0]};

  assign init_index    = data_q[7:0];
  assign init_slice    = init_index[1:0];
  // The slices' init_done and init_page enter registers here first, so that
  // their paths from the slices cross the strip in a cycle of their own. The
  // mapped bit is set, and the PAGE_INIT write finishes, one cycle later.
  logic [3:0]      init_done_q;
  logic [3:0][5:0] init_page_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done_q <= '0;
    end else begin
      init_done_q <= init_done;
    end
    init_page_q <= init_page;
  end

  assign init_finished = init_done_q[init_slice] & (init_page_q[init_slice] == init_index[7:2]);

  // Read value of the plain registers
  always_comb begin
    register_value = '0;
    if (address_q == REG_ID) begin
      register_value = ID_VALUE;
    end else if (is_status) begin
      register_value[0] = reset_seen_sync;
    end else if (is_window) begin
      register_value[WINDOW_BITS-1:0] = window_base;
    end else if (is_dir_index) begin
      register_value[7:0] = dir_index;
    end else if (is_dir_state) begin
      register_value[STATE_BITS-1:0] = dir_state;
    end else if (is_dropped) begin
      register_value = dropped;
    end else if (is_mapped) begin
      register_value = mapped_word;
    end
  end

  always_comb begin
    state_next       = state;
    finish           = 1'b0;
    finish_data      = '0;
    window_update    = 1'b0;
    dir_index_update = 1'b0;
    dir_state_update = 1'b0;
    dropped_clear    = 1'b0;
    mapped_clear_all = 1'b0;
    mapped_clear_one = 1'b0;
    init_waiting     = 1'b0;
    mapped_index     = init_index;

    case (state)
      // An access still open from before a core reset is acknowledged
      // without effect.
      ACCESS_STALE: begin
        if (request_sync) begin
          finish = 1'b1;
        end else begin
          state_next = ACCESS_IDLE;
        end
      end

      ACCESS_IDLE: begin
        if (request_sync) begin
          state_next = ACCESS_DECODE;
        end
      end

      ACCESS_DECODE: begin
        if (write_q && (is_window || is_dir_base)) begin
          state_next = ACCESS_DRAIN;
        end else if (write_q && is_page_init) begin
          if (reset_seen_sync) begin
            finish = 1'b1;
          end else begin
            state_next = ACCESS_INIT_HOLD;
          end
        end else if (!write_q && is_dir_base) begin
          state_next = ACCESS_DIRECTORY;
        end else begin
          finish           = 1'b1;
          finish_data      = write_q ? '0 : register_value;
          dir_index_update = write_q & is_dir_index;
          dir_state_update = write_q & is_dir_state;
          dropped_clear    = write_q & is_dropped;
        end
      end

      ACCESS_DRAIN: begin
        if (drained) begin
          if (is_window) begin
            window_update    = 1'b1;
            mapped_clear_all = 1'b1;
            finish           = 1'b1;
          end else begin
            state_next = ACCESS_DIRECTORY;
          end
        end
      end

      ACCESS_DIRECTORY: begin
        mapped_index = dir_index;
        if (dir_served) begin
          if (write_q) begin
            mapped_clear_one = 1'b1;
            finish           = 1'b1;
          end else begin
            state_next = ACCESS_CAPTURE;
          end
        end
      end

      ACCESS_CAPTURE: begin
        dir_state_update = 1'b1;
        finish           = 1'b1;
        finish_data      = base_word;
      end

      // Acceptance stops, and the mapped bit is cleared only once every
      // earlier request has left the router, since the router classifies
      // a waiting request again in every cycle.
      ACCESS_INIT_HOLD: begin
        if (router_idle) begin
          mapped_clear_one = 1'b1;
          state_next       = ACCESS_INIT_SEND;
        end
      end

      ACCESS_INIT_SEND: begin
        if (init_taken) begin
          state_next = ACCESS_INIT_WAIT;
        end
      end

      ACCESS_INIT_WAIT: begin
        init_waiting = 1'b1;
      end

      ACCESS_RELEASE: begin
        if (!request_sync) begin
          state_next = ACCESS_IDLE;
        end
      end

      default: begin
        state_next = ACCESS_IDLE;
      end
    endcase

    // The registered init_done enters only here
    // and the state's next value, never the gate enables below.
    finish_open    = finish | init_waiting;
    mapped_set_one = init_waiting & init_finished;
    finish         = finish | mapped_set_one;

    // A request that fell before completion was dropped by a control reset,
    // so no acknowledge is raised for it.
    if (finish && request_sync && !aborted) begin
      state_next = ACCESS_RELEASE;
    end else if (finish) begin
      state_next = ACCESS_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= ACCESS_STALE;
      aborted    <= 1'b0;
      done       <= 1'b0;
      drain_hold <= 1'b0;
    end else begin
      state      <= state_next;
      aborted    <= (state != ACCESS_IDLE) & (aborted | ~request_sync);
      done       <= (state_next == ACCESS_RELEASE);
      drain_hold <= (state_next == ACCESS_DRAIN) | (state_next == ACCESS_INIT_HOLD) |
                    ((state_next == ACCESS_DIRECTORY) & write_q);
    end
  end

  assign init_request = (state == ACCESS_INIT_SEND);
  assign dir_access   = (state == ACCESS_DIRECTORY);
  assign dir_write    = write_q;
  assign dir_entry    = {dir_state, data_q};
  assign dir_capture  = (state == ACCESS_CAPTURE);

  // --------------------------------------------------------------------------
  // Completion
  // --------------------------------------------------------------------------

  logic finish_clk;

  // The gates open on the state alone: finish_open and mapped_open hold
  // every finish and mapped update and leave out init_done. The registers
  // below load on finish and on the mapped updates, as before.
  cls_clock_gate u_finish_gate (
    .clk         (clk),
    .enable      (finish_open | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (finish_clk)
  );

  // The finish registers keep their value through a core reset, so that
  // the control port never takes them at an edge where the reset clears
  // them. The access open across the reset is finished again from
  // ACCESS_STALE with read data 0.
  always_ff @(posedge finish_clk) begin
    if (rst_n && finish) begin
      read_data        <= finish_data;
      clear_reset_seen <= (state == ACCESS_DECODE) & write_q & is_status & data_q[0];
    end
  end

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  logic config_clk;

  cls_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (window_update | dir_index_update | dir_state_update | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      window_base <= '0;
      dir_index   <= '0;
      dir_state   <= '0;
    end else begin
      if (window_update) begin
        window_base <= data_q[WINDOW_BITS-1:0];
      end
      if (dir_index_update) begin
        dir_index <= data_q[7:0];
      end
      if (dir_state_update) begin
        dir_state <= (state == ACCESS_CAPTURE) ? dir_read_data[STATE_BITS+BASE_BITS-1:BASE_BITS] :
                                                 data_q[STATE_BITS-1:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Mapped pages
  // --------------------------------------------------------------------------

  logic mapped_clk;

  assign mapped_open = mapped_clear_all | mapped_clear_one | init_waiting;

  cls_clock_gate u_mapped_gate (
    .clk         (clk),
    .enable      (mapped_open | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (mapped_clk)
  );

  always_ff @(posedge mapped_clk) begin
    if (!rst_n || mapped_clear_all) begin
      mapped <= '0;
    end else if (mapped_clear_one | mapped_set_one) begin
      mapped[mapped_index] <= mapped_set_one;
    end
  end

  // --------------------------------------------------------------------------
  // Dropped-return counters
  // --------------------------------------------------------------------------

  logic [3:0] dropped_q;
  logic       dropped_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_q <= '0;
    end else begin
      dropped_q <= return_dropped;
    end
  end

  cls_clock_gate u_dropped_gate (
    .clk         (clk),
    .enable      (|dropped_q | dropped_clear | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (dropped_clk)
  );

  always_ff @(posedge dropped_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!rst_n || dropped_clear) begin
        dropped[k] <= '0;
      end else if (dropped_q[k] && dropped[k] != 8'hff) begin
        dropped[k] <= dropped[k] + 8'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // every update falls inside its gate's opening
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(finish && !finish_open));
      assert (!((mapped_clear_all || mapped_clear_one || mapped_set_one) && !mapped_open));
    end
  end

endmodule
