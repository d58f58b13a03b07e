// ============================================================================
// cls_port_output.sv
// Output port register with a three-word skid queue
// ============================================================================

module cls_port_output #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             reset_async_n,
  input  logic             scan_en,

  // strip bus side
  input  logic             word_granted,
  input  logic [WIDTH-1:0] word,
  output logic             room,
  output logic             empty,

  // pins
  output logic             valid,
  input  logic             ready,
  output logic [WIDTH-1:0] data
);

  localparam int ENTRIES = 3;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  logic                        granted;
  logic                        arriving;
  logic                        out_valid;
  logic [ENTRIES-1:0]          entry_valid;
  logic [1:0]                  write_index;
  logic [1:0]                  read_index;
  logic [WIDTH-1:0]            out_word;
  logic [ENTRIES-1:0][WIDTH-1:0] entry_word;

  // The stages capture a word in the cycle after its grant and put it on the
  // bus in the cycle after that.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted  <= 1'b0;
      arriving <= 1'b0;
    end else begin
      granted  <= word_granted;
      arriving <= granted;
    end
  end

  // --------------------------------------------------------------------------
  // Moves
  // --------------------------------------------------------------------------

  // Every arriving word is written into the queue entry at write_index,
  // whatever the ready pin does. A word that goes on to the port register in
  // the same cycle (bypass) leaves the queue at once. The ready pin therefore reaches
  // only the port register's load and the queue's indices, not the entries.
  logic out_free;
  logic queued;
  logic out_load;
  logic bypass;
  logic pop;

  assign out_free = ~out_valid | ready;
  assign queued   = |entry_valid;
  assign out_load = out_free & (queued | arriving);
  assign bypass   = out_load & ~queued;
  assign pop      = out_load & queued;

  function automatic logic [1:0] next_index(input logic [1:0] index);
    next_index = (index == 2'(ENTRIES - 1)) ? 2'd0 : index + 2'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      entry_valid <= '0;
      write_index <= '0;
      read_index  <= '0;
    end else begin
      if (out_free) begin
        out_valid <= queued | arriving;
      end
      for (int i = 0; i < ENTRIES; i++) begin
        if (arriving && write_index == 2'(i)) begin
          entry_valid[i] <= ~bypass;
        end else if (pop && read_index == 2'(i)) begin
          entry_valid[i] <= 1'b0;
        end
      end
      if (arriving) begin
        write_index <= next_index(write_index);
      end
      if (out_load) begin
        read_index <= next_index(read_index);
      end
    end
  end

  // Capacity is four words: the port register and the three entries. A grant
  // is given only while the words held and the two words on their way leave
  // room for one more, assuming that nothing leaves in the meantime, so the
  // arbiter never needs to see the ready pin. The flag is registered, so its
  // next value is counted from the next state.
  logic [2:0] held_next;
  logic       out_valid_next;
  logic [2:0] queued_next;

  always_comb begin
    out_valid_next = out_free ? (queued | arriving) : out_valid;
    queued_next    = 3'(entry_valid[0]) + 3'(entry_valid[1]) + 3'(entry_valid[2])
                   + 3'(arriving) - 3'(out_load);
    held_next      = 3'(out_valid_next) + queued_next + 3'(granted) + 3'(word_granted);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b1;
    end else begin
      room <= held_next <= 3'd3;
    end
  end

  assign empty = ~out_valid & ~queued & ~arriving & ~granted;

  // --------------------------------------------------------------------------
  // Word registers
  // --------------------------------------------------------------------------

  // Each gate opens on register state alone. The port register's gate is a
  // superset of its load that does not wait for the ready pin, which reaches
  // only the load multiplexer in front of the register. Each entry's gate
  // opens exactly on its write.
  logic                out_clk;
  logic [ENTRIES-1:0]  entry_clk;
  logic                out_open;
  logic [ENTRIES-1:0]  entry_open;

  assign out_open = queued | arriving;

  cls_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_open | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (out_load | ~rst_n) begin
      out_word <= queued ? entry_word[read_index] : word;
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    assign entry_open[i] = arriving & (write_index == 2'(i));

    cls_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_open[i] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      entry_word[i] <= word;
    end
  end

  // The pins' own reset copy clears valid as soon as the reset pin falls,
  // ahead of the flop's synchronous reset, so that nothing leaves during a
  // reset.
  assign valid = out_valid & reset_async_n;
  assign data  = out_word;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n) begin
      // an arriving word never finds its entry full, unless the head leaves
      assert (!(arriving && entry_valid[write_index] && !(pop && read_index == write_index)));
      // the queue is empty exactly when its indices meet on an empty entry
      assert ((write_index == read_index) == (entry_valid == '0 || entry_valid == '1));
      // the port register loads only inside its gate's opening
      assert (!(out_load && !out_open));
      // at most four words are held or on their way
      assert (3'(out_valid) + 3'(entry_valid[0]) + 3'(entry_valid[1]) + 3'(entry_valid[2])
              + 3'(arriving) + 3'(granted) <= 3'd4);
    end
  end

endmodule
