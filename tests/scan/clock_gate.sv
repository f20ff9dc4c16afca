// Clock gate model for scan simulation

package scan_clock_gates;
  bit expected = 1'b1;
  int probe = 0;
  int checked = 0;
  int wrong = 0;
  int low_in_shift = 0;
endpackage

module scan_clock_gate (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;
  bit   reported = 1'b0;
  int   answered = 0;

  // Latch the enable while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

  // Compare the test enable with scan_en once each time the testbench asks. The simulator may
  // also wake this block at time 0, which the probe number tells apart.
  always @(scan_clock_gates::probe) begin
    if (scan_clock_gates::probe != answered) begin
      answered = scan_clock_gates::probe;
      scan_clock_gates::checked++;
      if (SE != scan_clock_gates::expected) begin
        scan_clock_gates::wrong++;
        if (scan_clock_gates::wrong <= 10) begin
          $display("scan: clock gate %m has SE at %0d with scan_en at %0d", SE, scan_clock_gates::expected);
        end
      end
    end
  end

  // Count each gate whose test enable is low at a rising edge in shift
  always @(posedge CLK) begin
    if (scan_clock_gates::expected && !SE && !reported) begin
      reported = 1'b1;
      scan_clock_gates::low_in_shift++;
      if (scan_clock_gates::low_in_shift <= 10) begin
        $display("scan: clock gate %m has SE low in shift");
      end
    end
  end

endmodule
