// Scan shift testbench
`timescale 1ns / 1ps

module scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 40;
`else
  localparam int CHAINS = 4;
`endif

  // Shortest stretch of output that must follow the input before a length is accepted
  localparam int WINDOW = 64;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Hold both resets deasserted, so that only the test enable opens the clock gates
`ifdef SCAN_TOP
  geyser_vfu dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .ring_clk   (clk),
    .ring_rst_n (1'b1),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  vfu_slice dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  logic [CHAINS-1:0] sent[];
  logic [CHAINS-1:0] seen[];
  logic [63:0]       pattern = 64'h9e37_79b9_7f4a_7c15;
  int                cycles;
  int                flops;
  int                gates;
  int                total;
  int                failures;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("flops=%d", flops)
        || !$value$plusargs("gates=%d", gates)) begin
      $display("scan: +cycles, +flops and +gates are required");
      $display("SCAN FAIL");
      $finish;
    end
    sent = new[cycles];
    seen = new[cycles];

    // Check every clock gate's test enable with scan_en high
    #1;
    scan_clock_gates::probe++;
    #1;

    // Shift an xorshift64* sequence, one bit a chain in turn, and sample scan_out just before
    // each rising edge. Independent bits on every chain let a swapped chain show too.
    $display("scan: shifting %0d chains for %0d cycles", CHAINS, cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern ^= pattern >> 12;
        pattern ^= pattern << 25;
        pattern ^= pattern >> 27;
        sent[cycle][chain] = pattern * 64'h2545_f491_4f6c_dd1d >> 63;
      end
      scan_in = sent[cycle];
      #4;
      seen[cycle] = scan_out;
      #1 clk = 1'b1;
      #5 clk = 1'b0;
      if (cycle % 10000 == 9999) begin
        $display("scan: %0d cycles shifted", cycle + 1);
      end
    end

    // Check every clock gate's test enable again with scan_en low
    scan_en = 1'b0;
    #1;
    scan_clock_gates::expected = 1'b0;
    scan_clock_gates::probe++;
    #1;

    // Find each chain's delay and polarity
    total = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int    length;
      bit    inverted;
      int    ones;
      string polarity_name;
      string output_state;
      length = -1;
      inverted = 1'b0;
      for (int delay = 0; delay + WINDOW <= cycles && length < 0; delay++) begin
        bit polarity;
        bit match;
        polarity = seen[delay][chain] ^ sent[0][chain];
        match = 1'b1;
        for (int cycle = delay + 1; cycle < cycles && match; cycle++) begin
          match = (seen[cycle][chain] == (sent[cycle - delay][chain] ^ polarity));
        end
        if (match) begin
          length = delay;
          inverted = polarity;
        end
      end
      if (length < 0) begin
        ones = 0;
        for (int cycle = cycles - WINDOW; cycle < cycles; cycle++) begin
          ones += int'(seen[cycle][chain]);
        end
        output_state = "toggles";
        if (ones == 0) begin
          output_state = "holds 0";
        end else if (ones == WINDOW) begin
          output_state = "holds 1";
        end
        $display("scan: chain %0d FAIL, scan_out[%0d] %s over the last %0d cycles and follows scan_in[%0d] at no length below %0d",
                 chain, chain, output_state, WINDOW, chain, cycles - WINDOW + 1);
        failures++;
        continue;
      end

      // Every scan flop inverts, so an odd length must come out inverted and an even one not
      polarity_name = inverted ? "inverted" : "not inverted";
      total += length;
      if (inverted != length[0]) begin
        $display("scan: chain %0d FAIL, %0d flops but %s, so the path has an extra inversion",
                 chain, length, polarity_name);
        failures++;
      end else begin
        $display("scan: chain %0d PASS, %0d flops, %s", chain, length, polarity_name);
      end
    end

    // Every scan flop of the netlist must sit in exactly one chain
    if (failures > 0) begin
      $display("scan: flop count not compared, since a chain failed");
    end else if (total != flops) begin
      $display("scan: FAIL, the chains hold %0d flops and the netlist has %0d", total, flops);
      failures++;
    end else begin
      $display("scan: the chains hold all %0d flops", flops);
    end

    // Every clock gate's test enable must follow scan_en, and hold the gate open in shift
    if (scan_clock_gates::checked != 2 * gates) begin
      $display("scan: FAIL, %0d clock gate checks for %0d gates", scan_clock_gates::checked, gates);
      failures++;
    end else if (scan_clock_gates::wrong > 0 || scan_clock_gates::low_in_shift > 0) begin
      $display("scan: FAIL, %0d clock gate test enables differ from scan_en, %0d were low at an edge in shift",
               scan_clock_gates::wrong, scan_clock_gates::low_in_shift);
      failures++;
    end else begin
      $display("scan: the test enables of all %0d clock gates follow scan_en", gates);
    end

    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL (%0d failures)", failures);
    end
    $finish;
  end

endmodule
