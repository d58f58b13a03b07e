// ============================================================================
// cls_mem_model.sv
// Memory controller model with out-of-order read returns
// ============================================================================

`timescale 1ns/1ps

module cls_mem_model
  import cls_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // memory command
  input  logic                     mcmd_valid,
  output logic                     mcmd_ready,
  input  logic                     mcmd_write,
  input  logic [MEM_ADDR_BITS-1:0] mcmd_addr,
  input  logic [DATA_BITS-1:0]     mcmd_data,
  input  logic [MASK_BITS-1:0]     mcmd_mask,
  input  logic [TAG_BITS-1:0]      mcmd_tag,

  // read return
  output logic                     mret_valid,
  output logic [DATA_BITS-1:0]     mret_data,
  output logic [TAG_BITS-1:0]      mret_tag,

  // behaviour
  input  int                       stall_percent,
  input  logic                     ready_low,
  input  int                       latency_min,
  input  int                       latency_max,
  input  logic                     hold_returns,
  input  logic                     idle_junk
);

  typedef struct {
    logic [TAG_BITS-1:0]  tag;
    logic [DATA_BITS-1:0] data;
    longint               due;
  } return_t;

  // ==========================================================================
  // State
  // ==========================================================================

  logic [DATA_BITS-1:0] frames [logic [MEM_ADDR_BITS-7:0]];
  return_t              returns [$];
  logic [TAG_BITS-1:0]  spurious [$];
  bit                   read_open [256];
  longint               now           = 0;
  int                   errors        = 0;
  int                   reads         = 0;
  int                   writes        = 0;

  initial begin
    mcmd_ready = 1'b0;
    mret_valid = 1'b0;
    mret_data  = '0;
    mret_tag   = '0;
    for (int tag = 0; tag < 256; tag++)
      read_open[tag] = 1'b0;
  end

  function automatic logic [DATA_BITS-1:0] frame_of(logic [MEM_ADDR_BITS-7:0] key);
    if (frames.exists(key))
      return frames[key];
    return {16{32'hBAD0_F00D}};
  endfunction

  function automatic int pending_returns();
    return returns.size() + spurious.size();
  endfunction

  // a return for a tag with no outstanding read, which the store must drop
  function automatic void inject_spurious(logic [TAG_BITS-1:0] tag);
    spurious.push_back(tag);
  endfunction

  // ==========================================================================
  // Commands and returns
  // ==========================================================================

  always @(posedge clk) begin
    now = now + 1;

    if (!rst_n) begin
      // no read return crosses a core reset
      returns.delete();
      spurious.delete();
      for (int tag = 0; tag < 256; tag++)
        read_open[tag] = 1'b0;
      mret_valid <= 1'b0;
      mcmd_ready <= 1'b0;
    end else begin

      // take a command, writes in issue order
      if (mcmd_valid && mcmd_ready) begin
        logic [MEM_ADDR_BITS-7:0] key;
        key = mcmd_addr[MEM_ADDR_BITS-1:6];
        if (mcmd_write) begin
          logic [DATA_BITS-1:0] frame;
          frame = frame_of(key);
          for (int byte_index = 0; byte_index < 64; byte_index++)
            if (mcmd_mask[byte_index])
              frame[8 * byte_index +: 8] = mcmd_data[8 * byte_index +: 8];
          frames[key] = frame;
          writes++;
        end else begin
          return_t entry;
          if (read_open[mcmd_tag]) begin
            $display("ERROR memory: read tag %02h issued while a read with that tag is outstanding", mcmd_tag);
            errors++;
          end
          read_open[mcmd_tag] = 1'b1;
          entry.tag  = mcmd_tag;
          entry.data = frame_of(key);
          entry.due  = now + longint'($urandom_range(latency_max, latency_min));
          returns.push_back(entry);
          reads++;
        end
      end

      // one return a cycle, due ones in random order
      mret_valid <= 1'b0;
      if (idle_junk) begin
        mret_tag  <= 8'($urandom);
        mret_data <= {16{$urandom}};
      end
      if (spurious.size() > 0) begin
        if (read_open[spurious[0]]) begin
          $display("ERROR memory: spurious return on open tag %02h", spurious[0]);
          errors++;
        end
        mret_valid <= 1'b1;
        mret_tag   <= spurious[0];
        mret_data  <= {16{$urandom}};
        spurious.pop_front();
      end else if (!hold_returns) begin
        int due_list [$];
        due_list.delete();
        for (int position = 0; position < returns.size(); position++)
          if (returns[position].due <= now)
            due_list.push_back(position);
        if (due_list.size() > 0) begin
          int pick;
          pick = due_list[$urandom_range(due_list.size() - 1)];
          mret_valid <= 1'b1;
          mret_tag   <= returns[pick].tag;
          mret_data  <= returns[pick].data;
          read_open[returns[pick].tag] = 1'b0;
          returns.delete(pick);
        end
      end

      // command ready for the next cycle
      if (ready_low)
        mcmd_ready <= 1'b0;
      else if (stall_percent > 0)
        mcmd_ready <= ($urandom_range(99) >= stall_percent);
      else
        mcmd_ready <= 1'b1;
    end
  end

endmodule
