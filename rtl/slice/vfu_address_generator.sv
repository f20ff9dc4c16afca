// Lane address generator
module vfu_address_generator (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        capture,
  input  logic [31:0] index,
  input  logic [15:0] stride,
  input  logic [47:0] base,
  input  logic [11:0] offset,
  input  logic [31:0] count,
  input  logic [1:0]  size,
  input  logic [3:0]  element_last,
  output logic        in_bounds,
  output logic [41:0] line,
  output logic [5:0]  line_offset,
  output logic        straddle
);

  logic [16:0][47:0] rows;
  logic [11:0][47:0] level1;
  logic [7:0][47:0]  level2;
  logic [5:0][47:0]  level3;
  logic [3:0][47:0]  level4;
  logic [2:0][47:0]  level5;
  logic [1:0][47:0]  level6;
  logic              below_count;
  logic              capture_clk;
  logic [1:0][47:0]  partial;
  logic [47:0]       address;
  logic [1:0]        aligned_low;

  // Stack the partial product bits, the base and the offset in each column
  // from row 0 down, so that the rows stay dense and the reduction needs few
  // half adders. Column c holds the products of stride bits LOW to HIGH.
  for (genvar c = 0; c < 48; c++) begin : g_column
    localparam int LOW = (c > 31) ? c - 31 : 0;
    localparam int HIGH = (c < 15) ? c : 15;
    localparam int PRODUCTS = (c < 47) ? HIGH - LOW + 1 : 0;

    for (genvar r = 0; r < 17; r++) begin : g_row
      if (r < PRODUCTS) begin : g_product
        assign rows[r][c] = index[c - LOW - r] & stride[LOW + r];
      end else if (r == PRODUCTS) begin : g_base
        assign rows[r][c] = base[c];
      end else if ((r == PRODUCTS + 1) && (c < 12)) begin : g_offset
        assign rows[r][c] = offset[c];
      end else begin : g_empty
        assign rows[r][c] = 1'b0;
      end
    end
  end

  // Reduce seventeen rows to twelve
  for (genvar g = 0; g < 5; g++) begin : g_level1
    vfu_carry_save_adder u_adder (
      .a     (rows[3*g]),
      .b     (rows[3*g+1]),
      .c     (rows[3*g+2]),
      .sum   (level1[2*g]),
      .carry (level1[2*g+1])
    );
  end

  assign level1[10] = rows[15];
  assign level1[11] = rows[16];

  // Reduce twelve rows to eight
  for (genvar g = 0; g < 4; g++) begin : g_level2
    vfu_carry_save_adder u_adder (
      .a     (level1[3*g]),
      .b     (level1[3*g+1]),
      .c     (level1[3*g+2]),
      .sum   (level2[2*g]),
      .carry (level2[2*g+1])
    );
  end

  // Reduce eight rows to six
  for (genvar g = 0; g < 2; g++) begin : g_level3
    vfu_carry_save_adder u_adder (
      .a     (level2[3*g]),
      .b     (level2[3*g+1]),
      .c     (level2[3*g+2]),
      .sum   (level3[2*g]),
      .carry (level3[2*g+1])
    );
  end

  assign level3[4] = level2[6];
  assign level3[5] = level2[7];

  // Reduce six rows to four
  for (genvar g = 0; g < 2; g++) begin : g_level4
    vfu_carry_save_adder u_adder (
      .a     (level3[3*g]),
      .b     (level3[3*g+1]),
      .c     (level3[3*g+2]),
      .sum   (level4[2*g]),
      .carry (level4[2*g+1])
    );
  end

  // Reduce four rows to three
  vfu_carry_save_adder u_level5 (
    .a     (level4[0]),
    .b     (level4[1]),
    .c     (level4[2]),
    .sum   (level5[0]),
    .carry (level5[1])
  );

  assign level5[2] = level4[3];

  // Reduce three rows to two
  vfu_carry_save_adder u_level6 (
    .a     (level5[0]),
    .b     (level5[1]),
    .c     (level5[2]),
    .sum   (level6[0]),
    .carry (level6[1])
  );

  // Check the index against the record count
  assign below_count = index < count;

  // Register the two rows and the bounds check
  vfu_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture | reset),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    partial <= level6;
    in_bounds <= below_count;
  end

  // Add the two rows
  assign address = partial[0] + partial[1];

  // Clear the bits below the component size
  assign aligned_low = address[1:0] & {!size[1], size == 2'd0};

  assign line = address[47:6];
  assign line_offset = {address[5:2], aligned_low};

  // Find whether the last byte falls on the next line
  assign straddle = ({1'b0, line_offset} + {3'b0, element_last}) >= 7'd64;

endmodule
