// ============================================================================
// xprop_tb.sv
// Four-state run with control outputs watched after reset
// ============================================================================

`timescale 1ns/1ps

module xprop_tb;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk       = 1'b0;
  logic ctl_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic ctl_rst_n = 1'b0;

  always #0.588 clk = ~clk;

  initial begin
    #3.1;
    forever #5.0 ctl_clk = ~ctl_clk;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         req_valid  = 1'b0;
  wire          req_ready;
  logic [511:0] req_data   = '0;
  logic [35:0]  req_addr   = '0;
  logic [1:0]   req_class  = '0;
  logic [1:0]   req_opcode = '0;
  logic [7:0]   req_tag    = '0;

  wire          rsp_valid;
  logic         rsp_ready  = 1'b1;
  wire  [511:0] rsp_data;
  wire  [1:0]   rsp_class;
  wire  [7:0]   rsp_tag;
  wire  [1:0]   rsp_status;

  wire          mcmd_valid;
  logic         mcmd_ready = 1'b1;
  wire          mcmd_write;
  wire  [39:0]  mcmd_addr;
  wire  [511:0] mcmd_data;
  wire  [63:0]  mcmd_mask;
  wire  [7:0]   mcmd_tag;

  logic         mret_valid = 1'b0;
  logic [511:0] mret_data  = '0;
  logic [7:0]   mret_tag   = '0;

  logic         ctl_req    = 1'b0;
  wire          ctl_ack;
  logic         ctl_write  = 1'b0;
  logic [11:0]  ctl_addr   = '0;
  logic [31:0]  ctl_wdata  = '0;
  wire  [31:0]  ctl_rdata;

  wire  [95:0]  scan_out;

  spurge_cls dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ctl_clk    (ctl_clk),
    .ctl_rst_n  (ctl_rst_n),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    ('0),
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

  // ==========================================================================
  // Watch
  // ==========================================================================

  wire [5:0] control_outputs = {req_ready, rsp_valid, rsp_status, mcmd_valid, ctl_ack};

  bit     watching     = 1'b0;
  longint cycles       = 0;
  longint unknown      = 0;
  longint responses    = 0;
  longint commands     = 0;

  always @(posedge clk) begin
    if (watching) begin
      cycles++;
      if ($isunknown(control_outputs)) begin
        if (unknown < 5)
          $display("%0t ns: req_ready %b rsp_valid %b rsp_status %b mcmd_valid %b ctl_ack %b",
                   $realtime, req_ready, rsp_valid, rsp_status, mcmd_valid, ctl_ack);
        unknown++;
        if (unknown == 100) begin
          $display("FAIL check_xprop: unknown control outputs in 100 of %0d cycles after reset", cycles);
          $fatal(1);
        end
      end
      if (rsp_valid === 1'b1 && rsp_ready)
        responses++;
      if (mcmd_valid === 1'b1 && mcmd_ready)
        commands++;
    end
  end

  // ==========================================================================
  // Memory
  // ==========================================================================

  // Reads come back in order after a fixed delay.
  localparam int RETURN_DELAY = 12;

  logic [7:0] pending_tag   [64];
  longint     pending_cycle [64];
  int         pending_head  = 0;
  int         pending_tail  = 0;
  longint     now           = 0;

  always @(posedge clk) begin
    now++;
    mret_valid <= 1'b0;
    if (mcmd_valid === 1'b1 && mcmd_ready && mcmd_write === 1'b0) begin
      pending_tag[pending_tail % 64]   = mcmd_tag;
      pending_cycle[pending_tail % 64] = now + RETURN_DELAY;
      pending_tail++;
    end
    if (pending_head != pending_tail && pending_cycle[pending_head % 64] <= now) begin
      mret_valid <= 1'b1;
      mret_tag   <= pending_tag[pending_head % 64];
      mret_data  <= {16{$urandom}};
      pending_head++;
    end
  end

  // ==========================================================================
  // Control port and requests
  // ==========================================================================

  task automatic control(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(posedge ctl_clk);
    ctl_write <= write;
    ctl_addr  <= address;
    ctl_wdata <= data;
    ctl_req   <= 1'b1;
    wait (ctl_ack === 1'b1);
    @(posedge ctl_clk);
    ctl_req <= 1'b0;
    wait (ctl_ack === 1'b0);
  endtask

  task automatic request(input logic [1:0] opcode, input logic [35:0] address, input logic [1:0] size,
                         input logic [7:0] tag);
    @(posedge clk);
    req_valid  <= 1'b1;
    req_opcode <= opcode;
    req_addr   <= address;
    req_class  <= size;
    req_tag    <= tag;
    req_data   <= {16{$urandom}};
    do
      @(posedge clk);
    while (req_ready !== 1'b1);
    req_valid <= 1'b0;
  endtask

  localparam logic [21:0] WINDOW = 22'h12345;

  initial begin
    int reset_cycles;
    reset_cycles = 40;
    void'($value$plusargs("reset_cycles=%d", reset_cycles));

    // resets, core longer than its 32 cycles
    rst_n     = (reset_cycles == 0);
    ctl_rst_n = (reset_cycles == 0);
    repeat (reset_cycles) @(posedge clk);
    @(negedge clk);
    rst_n    = 1'b1;
    watching = 1'b1;
    @(negedge ctl_clk);
    ctl_rst_n = 1'b1;
    repeat (4) @(posedge ctl_clk);

    // one page in each slice
    control(1'b1, 12'h001, 32'h1);
    control(1'b1, 12'h002, 32'(WINDOW));
    for (int index = 0; index < 4; index++) begin
      control(1'b1, 12'h004, index);
      control(1'b1, 12'h006, 32'h0010_0000 + index);
      control(1'b1, 12'h003, index);
    end
    control(1'b0, 12'h010, 32'h0);

    // allocating writes, reads, a free, a reserved opcode and a miss
    for (int tag = 0; tag < 32; tag++)
      request(2'd1, {WINDOW, 8'(tag % 4), 6'(tag)}, 2'(tag), 8'(tag));
    for (int tag = 32; tag < 64; tag++)
      request(2'd0, {WINDOW, 8'(tag % 4), 6'(tag - 32)}, 2'd0, 8'(tag));
    request(2'd2, {WINDOW, 8'd1, 6'd1}, 2'd0, 8'd64);
    request(2'd3, {WINDOW, 8'd2, 6'd2}, 2'd0, 8'd65);
    request(2'd0, {~WINDOW, 8'd3, 6'd3}, 2'd0, 8'd66);
    request(2'd0, {WINDOW, 8'd9, 6'd3}, 2'd0, 8'd67);
    repeat (300) @(posedge clk);

    // verdict
    if (unknown == 0 && responses == 68 && commands > 0)
      $display("PASS check_xprop: no unknown control output in %0d cycles after reset, %0d responses, %0d commands",
               cycles, responses, commands);
    else begin
      $display("FAIL check_xprop: %0d of %0d cycles with an unknown control output, %0d of 68 responses, %0d commands",
               unknown, cycles, responses, commands);
      $fatal(1);
    end
    $finish;
  end

  // watchdog
  initial begin
    #20000;
    $display("FAIL check_xprop: no verdict after 20 us, %0d responses, %0d unknown cycles", responses, unknown);
    $fatal(1);
  end

endmodule
