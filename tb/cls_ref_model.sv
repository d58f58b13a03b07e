// ============================================================================
// cls_ref_model.sv
// Transaction-level reference model of the line store
// ============================================================================

package cls_ref_model_pkg;

  import cls_pkg::*;

  // ==========================================================================
  // Expected outcome of one request
  // ==========================================================================

  typedef struct {
    logic [1:0]               status;
    logic [1:0]               size;
    logic [DATA_BITS-1:0]     data;
    bit                       fresh_allowed;
    bit                       miss_allowed;
    bit                       old_allowed;
    logic [1:0]               old_size;
    logic [DATA_BITS-1:0]     old_data;
    bit                       has_command;
    bit                       command_write;
    logic [MEM_ADDR_BITS-1:0] command_address;
    logic [MASK_BITS-1:0]     command_mask;
    logic [DATA_BITS-1:0]     command_data;
    int                       slice;
    int                       index;
  } outcome_t;

  // ==========================================================================
  // Model
  // ==========================================================================

  class cls_ref_model;

    // configuration and directory
    logic [WINDOW_BITS-1:0]  window_base;
    logic [BASE_BITS-1:0]    directory_base  [256];
    logic [STATE_BITS-1:0]   directory_state [256];
    bit                      directory_known [256];
    bit                      state_known     [256];
    bit                      mapped          [256];
    bit                      init_pending    [256];
    bit                      init_of_mapped  [256];
    logic [7:0]              dir_index;
    logic [STATE_BITS-1:0]   dir_state;
    bit                      dir_state_known;
    bit                      core_reset_seen;
    int                      dropped         [4];

    // page contents
    pointer_t                pointer         [256][64];
    logic [ROW_BITS-1:0]     leaf            [256];
    logic [ROW_BITS-1:0]     upper           [256];
    logic [DATA_BITS-1:0]    block           [256][64];

    function new();
      reset_core();
      for (int index = 0; index < 256; index++) begin
        directory_base[index]  = '0;
        directory_state[index] = '0;
        clear_page(index);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    function void reset_core();
      window_base     = '0;
      dir_index       = '0;
      dir_state       = '0;
      dir_state_known = 1'b1;
      core_reset_seen = 1'b1;
      for (int index = 0; index < 256; index++) begin
        mapped[index]          = 1'b0;
        init_pending[index]    = 1'b0;
        init_of_mapped[index]  = 1'b0;
        directory_known[index] = 1'b0;
        state_known[index]     = 1'b0;
      end
      for (int slice = 0; slice < 4; slice++)
        dropped[slice] = 0;
    endfunction

    function void reset_control();
      core_reset_seen = 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Bitmap rows
    // ------------------------------------------------------------------------

    function int level_blocks(int level);
      return LEAF_BITS >> level;
    endfunction

    function int level_offset(int level);
      case (level)
        1:       return L16_BASE;
        2:       return L32_BASE;
        default: return L64_BASE;
      endcase
    endfunction

    function bit get_free(int index, int level, int position);
      if (level == 0)
        return leaf[index][position];
      return upper[index][level_offset(level) + position];
    endfunction

    function void put_free(int index, int level, int position, bit value);
      if (level == 0)
        leaf[index][position] = value;
      else
        upper[index][level_offset(level) + position] = value;
    endfunction

    function void clear_page(int index);
      leaf[index]  = '0;
      upper[index] = '0;
      for (int frame = 0; frame < FRAMES; frame++)
        upper[index][L64_BASE + frame] = 1'b1;
      for (int line = 0; line < 64; line++) begin
        pointer[index][line] = '0;
        block[index][line]   = '0;
      end
    endfunction

    // free a block and merge its buddies up to 64 bytes
    function void free_block(int index, int size, int first_granule);
      int level;
      int position;
      level    = size;
      position = first_granule >> size;
      while (level < 3 && get_free(index, level, position ^ 1)) begin
        put_free(index, level, position ^ 1, 1'b0);
        position = position >> 1;
        level    = level + 1;
      end
      put_free(index, level, position, 1'b1);
    endfunction

    // lowest level first, lowest index first, split keeps the lower half
    function bit allocate(int index, int size, output int first_granule);
      first_granule = 0;
      for (int level = size; level <= 3; level++) begin
        for (int position = 0; position < level_blocks(level); position++) begin
          if (get_free(index, level, position)) begin
            int taken;
            taken = position;
            put_free(index, level, taken, 1'b0);
            for (int split = level; split > size; split--) begin
              taken = taken * 2;
              put_free(index, split - 1, taken + 1, 1'b1);
            end
            first_granule = taken << size;
            return 1'b1;
          end
        end
      end
      return 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Data helpers
    // ------------------------------------------------------------------------

    static function logic [DATA_BITS-1:0] low_bytes(logic [DATA_BITS-1:0] data, int size);
      logic [DATA_BITS-1:0] keep;
      keep = '0;
      for (int bit_index = 0; bit_index < (64 << size); bit_index++)
        keep[bit_index] = 1'b1;
      return data & keep;
    endfunction

    static function logic [MASK_BITS-1:0] byte_mask(int size, int granule);
      logic [MASK_BITS-1:0] mask;
      mask = '0;
      for (int byte_index = 0; byte_index < (8 << size); byte_index++)
        mask[8 * granule + byte_index] = 1'b1;
      return mask;
    endfunction

    function logic [MEM_ADDR_BITS-1:0] frame_address(int index, int frame);
      return {directory_base[index], frame[4:0], 6'b0};
    endfunction

    // ------------------------------------------------------------------------
    // Requests, applied in acceptance order
    // ------------------------------------------------------------------------

    function outcome_t request(logic [1:0] opcode, logic [LINE_ADDR_BITS-1:0] address,
                               logic [1:0] size, logic [DATA_BITS-1:0] data);
      outcome_t              result;
      logic [PAGE_BITS-1:0]  page;
      int                    index;
      int                    line;
      pointer_t              entry;

      page  = address[LINE_ADDR_BITS-1:6];
      index = int'(page[7:0]);
      line  = int'(address[5:0]);

      result.status          = ST_OK;
      result.size            = 2'd0;
      result.data            = '0;
      result.fresh_allowed   = 1'b0;
      result.miss_allowed    = 1'b0;
      result.old_allowed     = 1'b0;
      result.old_size        = 2'd0;
      result.old_data        = '0;
      result.has_command     = 1'b0;
      result.command_write   = 1'b0;
      result.command_address = '0;
      result.command_mask    = '0;
      result.command_data    = '0;
      result.slice           = index % 4;
      result.index           = index;

      // router answers
      if (opcode == OP_INIT)
        return result;
      if (page[PAGE_BITS-1:8] != window_base) begin
        result.status = ST_MISS;
        return result;
      end
      entry = pointer[index][line];

      // A read accepted while the init of a mapped page is open may still
      // find the old line, so its read command becomes optional.
      if (!mapped[index]) begin
        result.status        = ST_UNMAPPED;
        result.fresh_allowed = init_pending[index] && opcode != OP_WRITE;
        if (init_pending[index] && init_of_mapped[index] && opcode == OP_READ) begin
          result.old_allowed = 1'b1;
          if (entry.valid) begin
            result.old_size        = entry.size;
            result.old_data        = block[index][line];
            result.has_command     = 1'b1;
            result.command_address = frame_address(index, int'(entry.frame));
            result.command_mask    = byte_mask(int'(entry.size), int'(entry.granule));
          end
        end
        return result;
      end

      case (opcode)
        OP_READ: begin
          if (entry.valid) begin
            result.size            = entry.size;
            result.data            = block[index][line];
            result.has_command     = 1'b1;
            result.command_address = frame_address(index, int'(entry.frame));
            result.command_mask    = byte_mask(int'(entry.size), int'(entry.granule));
          end
        end

        OP_WRITE: begin
          logic [ROW_BITS-1:0] saved_leaf;
          logic [ROW_BITS-1:0] saved_upper;
          int                  first_granule;
          bit                  found;

          if (!(entry.valid && entry.size == size)) begin
            saved_leaf  = leaf[index];
            saved_upper = upper[index];
            if (entry.valid)
              free_block(index, int'(entry.size), 8 * int'(entry.frame) + int'(entry.granule));
            found = allocate(index, int'(size), first_granule);
            if (!found) begin
              leaf[index]   = saved_leaf;
              upper[index]  = saved_upper;
              result.status = ST_NOSPACE;
              return result;
            end
            entry          = '0;
            entry.valid    = 1'b1;
            entry.size     = size;
            entry.frame    = 5'(first_granule / 8);
            entry.granule  = 3'(first_granule % 8);
            pointer[index][line] = entry;
          end

          block[index][line]     = low_bytes(data, int'(size));
          result.has_command     = 1'b1;
          result.command_write   = 1'b1;
          result.command_address = frame_address(index, int'(entry.frame));
          result.command_mask    = byte_mask(int'(size), int'(entry.granule));
          result.command_data    = block[index][line] << (64 * int'(entry.granule));
        end

        OP_FREE: begin
          if (entry.valid) begin
            free_block(index, int'(entry.size), 8 * int'(entry.frame) + int'(entry.granule));
            pointer[index][line] = '0;
            block[index][line]   = '0;
          end
        end

        default: ;
      endcase

      return result;
    endfunction

    // ------------------------------------------------------------------------
    // Page initialization
    // ------------------------------------------------------------------------

    // returns 0 when CORE_RESET_SEEN blocks the init
    function bit page_init_start(int index);
      if (core_reset_seen)
        return 1'b0;
      init_of_mapped[index] = mapped[index];
      mapped[index]         = 1'b0;
      init_pending[index]   = 1'b1;
      return 1'b1;
    endfunction

    function void page_init_done(int index);
      if (!init_pending[index])
        return;
      clear_page(index);
      init_pending[index]   = 1'b0;
      init_of_mapped[index] = 1'b0;
      mapped[index]         = 1'b1;
    endfunction

    function void count_dropped(int slice);
      if (dropped[slice] < 255)
        dropped[slice]++;
    endfunction

    // ------------------------------------------------------------------------
    // Control registers
    // ------------------------------------------------------------------------

    function void control_write(logic [CTL_ADDR_BITS-1:0] address, logic [31:0] data);
      case (address)
        REG_STATUS: begin
          if (data[0])
            core_reset_seen = 1'b0;
        end
        REG_WINDOW_BASE: begin
          window_base = data[WINDOW_BITS-1:0];
          for (int index = 0; index < 256; index++)
            mapped[index] = 1'b0;
        end
        REG_DIR_INDEX: begin
          dir_index = data[7:0];
        end
        REG_DIR_STATE: begin
          dir_state       = data[STATE_BITS-1:0];
          dir_state_known = 1'b1;
        end
        REG_DIR_BASE: begin
          directory_base[dir_index]  = data[BASE_BITS-1:0];
          directory_state[dir_index] = dir_state;
          directory_known[dir_index] = 1'b1;
          state_known[dir_index]     = dir_state_known;
          mapped[dir_index]          = 1'b0;
        end
        REG_DROPPED: begin
          for (int slice = 0; slice < 4; slice++)
            dropped[slice] = 0;
        end
        default: ;
      endcase
    endfunction

    // known is cleared where the value is undefined after a core reset
    function logic [31:0] control_read(logic [CTL_ADDR_BITS-1:0] address, output bit known);
      logic [31:0] value;
      known = 1'b1;
      value = '0;
      case (address)
        REG_ID:          value = ID_VALUE;
        REG_STATUS:      value = {31'b0, core_reset_seen};
        REG_WINDOW_BASE: value = 32'(window_base);
        REG_DIR_INDEX:   value = 32'(dir_index);
        REG_DIR_STATE: begin
          value = 32'(dir_state);
          known = dir_state_known;
        end
        REG_DIR_BASE: begin
          value           = 32'(directory_base[dir_index]);
          known           = directory_known[dir_index];
          dir_state       = directory_state[dir_index];
          dir_state_known = state_known[dir_index];
        end
        REG_DROPPED: begin
          for (int slice = 0; slice < 4; slice++)
            value[8 * slice +: 8] = 8'(dropped[slice]);
        end
        default: begin
          if (address >= REG_MAPPED && address < REG_MAPPED + 8) begin
            for (int bit_index = 0; bit_index < 32; bit_index++)
              value[bit_index] = mapped[32 * int'(address - REG_MAPPED) + bit_index];
          end
        end
      endcase
      return value;
    endfunction

  endclass

endpackage
