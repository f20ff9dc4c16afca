// Four-state check of the control outputs
`timescale 1ns/1ps
module geyser_vfu_xcheck_tb;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 1500;

  logic          clk;
  logic          rst_n;
  logic          ring_clk;
  logic          ring_rst_n;
  logic          op_valid;
  logic          op_ready;
  logic [63:0]   op_instr;
  logic [1023:0] op_index;
  logic          wb_valid;
  logic [31:0]   wb_mask;
  logic [7:0]    wb_dest;
  logic [1023:0] wb_data;
  logic          l1req_valid;
  logic          l1req_ready;
  logic [47:0]   l1req_addr;
  logic [7:0]    l1req_tag;
  logic          l1rsp_valid;
  logic [7:0]    l1rsp_tag;
  logic [511:0]  l1rsp_data;
  logic          l1rsp_credit;
  logic          ring_in_valid;
  logic [7:0]    ring_in_data;
  logic          ring_out_valid;
  logic [7:0]    ring_out_data;
  logic          scan_en;
  logic [39:0]   scan_in;
  logic [39:0]   scan_out;

  geyser_vfu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .op_valid       (op_valid),
    .op_ready       (op_ready),
    .op_instr       (op_instr),
    .op_index       (op_index),
    .wb_valid       (wb_valid),
    .wb_mask        (wb_mask),
    .wb_dest        (wb_dest),
    .wb_data        (wb_data),
    .l1req_valid    (l1req_valid),
    .l1req_ready    (l1req_ready),
    .l1req_addr     (l1req_addr),
    .l1req_tag      (l1req_tag),
    .l1rsp_valid    (l1rsp_valid),
    .l1rsp_tag      (l1rsp_tag),
    .l1rsp_data     (l1rsp_data),
    .l1rsp_credit   (l1rsp_credit),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  integer core_edges;
  integer ring_edges;
  integer unknown_count;
  integer writebacks;
  integer replies;
  logic core_checking;
  logic ring_checking;

  // Clocks, with the ring clock off any multiple of the core clock
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #1.37;
    forever #2.5 ring_clk = ~ring_clk;
  end

  // Control outputs, from the first core edge after the minimum reset
  always @(posedge clk) begin
    if (core_checking) begin
      core_edges = core_edges + 1;
      if ((^{op_ready, wb_valid, l1req_valid, l1rsp_credit}) === 1'bx) begin
        report_unknown("op_ready, wb_valid, l1req_valid or l1rsp_credit",
                       {28'd0, op_ready, wb_valid, l1req_valid, l1rsp_credit});
      end
      if ((^wb_mask) === 1'bx) begin
        report_unknown("wb_mask", wb_mask);
      end
      if ((^l1req_tag) === 1'bx) begin
        report_unknown("l1req_tag", {24'd0, l1req_tag});
      end
    end
  end

  always @(posedge ring_clk) begin
    if (ring_checking) begin
      ring_edges = ring_edges + 1;
      if ((^ring_out_valid) === 1'bx) begin
        report_unknown("ring_out_valid", {31'd0, ring_out_valid});
      end
    end
  end

  task report_unknown(input [8*64-1:0] name, input [31:0] value);
    unknown_count = unknown_count + 1;
    if (unknown_count <= 10) begin
      $display("xcheck: %0s unknown at %0t ps: %b", name, $time, value);
    end
  endtask

  // L1 that answers every request two cycles later, one beat per credit
  logic [7:0]  pending_tag [0:255];
  logic [47:0] pending_address [0:255];
  integer      pending_ready [0:255];
  integer      head;
  integer      tail;
  integer      credits;
  integer      cycle;

  function [511:0] line_data(input [47:0] address, input [7:0] tag);
    integer i;
    begin
      line_data = 512'd0;
      if (tag[7]) begin
        // Descriptor: base 0x100000, 4096 records, stride 16, 32-bit float, four components
        line_data[127:0] = {25'd0, 2'd3, 3'd4, 2'd2, 16'd16, 32'd4096, 48'h0000_0010_0000};
      end else begin
        for (i = 0; i < 16; i = i + 1) begin
          line_data[32*i +: 32] = address[31:0] + i * 4;
        end
      end
    end
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst_n) begin
      head = 0;
      tail = 0;
      credits = 0;
      l1rsp_valid <= 1'b0;
    end else begin
      if (l1req_valid === 1'b1 && l1req_ready === 1'b1) begin
        pending_tag[tail % 256] = l1req_tag;
        pending_address[tail % 256] = l1req_addr;
        pending_ready[tail % 256] = cycle + 2;
        tail = tail + 1;
      end
      if (l1rsp_credit === 1'b1) begin
        credits = credits + 1;
      end
      if (credits > 0 && head != tail && pending_ready[head % 256] <= cycle + 1) begin
        l1rsp_valid <= 1'b1;
        l1rsp_tag <= pending_tag[head % 256];
        l1rsp_data <= line_data(pending_address[head % 256], pending_tag[head % 256]);
        head = head + 1;
        credits = credits - 1;
      end else begin
        l1rsp_valid <= 1'b0;
      end
    end
    if (wb_valid === 1'b1) begin
      writebacks = writebacks + 1;
    end
  end

  // Ring master, one access at a time
  task ring_access(input [1:0] kind, input [5:0] register_number, input [31:0] data);
    integer i;
    integer waited;
    reg [7:0] bytes [0:5];
    begin
      bytes[0] = {kind, register_number};
      bytes[1] = 8'd0;
      bytes[2] = data[7:0];
      bytes[3] = data[15:8];
      bytes[4] = data[23:16];
      bytes[5] = data[31:24];
      for (i = 0; i < 6; i = i + 1) begin
        @(posedge ring_clk);
        ring_in_valid <= 1'b1;
        ring_in_data <= bytes[i];
      end
      @(posedge ring_clk);
      ring_in_valid <= 1'b0;
      waited = 0;
      while (ring_out_valid !== 1'b1 && waited < 400) begin
        @(posedge ring_clk);
        waited = waited + 1;
      end
      if (ring_out_valid === 1'b1) begin
        replies = replies + 1;
      end
      repeat (8) @(posedge ring_clk);
    end
  endtask

  initial begin
    core_edges = 0;
    ring_edges = 0;
    unknown_count = 0;
    writebacks = 0;
    replies = 0;
    cycle = 0;
    head = 0;
    tail = 0;
    credits = 0;
    core_checking = 1'b0;
    ring_checking = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    op_valid = 1'b0;
    op_instr = 64'd0;
    op_index = 1024'd0;
    l1req_ready = 1'b1;
    l1rsp_valid = 1'b0;
    l1rsp_tag = 8'd0;
    l1rsp_data = 512'd0;
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;
    scan_en = 1'b0;
    scan_in = 40'd0;

    $display("xcheck: checking op_ready, wb_valid, l1req_valid, l1rsp_credit, wb_mask and l1req_tag at every clk edge from the sixth, and ring_out_valid at every ring_clk edge from the fourth");

    // Both resets at their minimum length. Each takes effect at the third edge of its clock and
    // reaches the slices two core edges later, so the check starts at the sixth core edge and
    // the fourth ring edge, while the resets are still low.
    fork
      begin
        repeat (6) @(posedge clk);
        core_checking = 1'b1;
        repeat (CORE_RESET_CYCLES - 6) @(posedge clk);
        #0.3;
        rst_n = 1'b1;
      end
      begin
        repeat (3) @(posedge ring_clk);
        ring_checking = 1'b1;
        repeat (RING_RESET_CYCLES - 3) @(posedge ring_clk);
        #1.1;
        ring_rst_n = 1'b1;
      end
    join

    // Let the ring reset end before the first packet
    repeat (8) @(posedge ring_clk);

    // Configure, then one vec4 fetch
    ring_access(2'd1, 6'd0, 32'h0000_4000);
    ring_access(2'd1, 6'd1, 32'h0000_0000);
    ring_access(2'd1, 6'd2, 32'h0000_0001);
    $display("xcheck: %0d of 3 ring writes replied", replies);
    @(posedge clk);
    op_valid <= 1'b1;
    op_instr <= {1'b0, 12'd0, 8'd16, 10'd0, 1'b0, 32'hFFFF_FFFF};
    for (integer lane = 0; lane < 32; lane = lane + 1) begin
      op_index[32*lane +: 32] <= lane;
    end
    @(posedge clk);
    while (op_ready !== 1'b1 && cycle < RUN_CYCLES) begin
      @(posedge clk);
    end
    op_valid <= 1'b0;
    while (writebacks < 4 && cycle < RUN_CYCLES) begin
      @(posedge clk);
    end
    repeat (50) @(posedge clk);

    $display("xcheck: %0d clk edges and %0d ring_clk edges checked, %0d ring replies, %0d writebacks", core_edges,
             ring_edges, replies, writebacks);
    if (unknown_count == 0 && replies == 3 && writebacks == 4) begin
      $display("XCHECK PASS");
    end else begin
      if (replies != 3 || writebacks != 4) begin
        $display("xcheck: the traffic did not complete, so the outputs were not seen in use");
      end
      $display("XCHECK FAIL (%0d unknown values)", unknown_count);
    end
    $finish;
  end

endmodule
