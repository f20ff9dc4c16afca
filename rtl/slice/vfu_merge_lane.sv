// Lane merge and staging
module vfu_merge_lane
  import vfu_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            merge,
  input  logic            half,
  input  logic [6:0]      slot,
  input  logic [1:0][6:0] tag,
  input  logic [5:0]      line_offset,
  input  logic            live,
  input  logic [3:0]      element_last,
  input  logic            buffer,
  input  logic [511:0]    merge_data,
  input  logic [1:0]      read_buffer,
  output logic [127:0]    element,
  output logic [3:0]      element_offset
);

  localparam int CHOICES = BEAT_DWORDS / MERGE_WIDTH;
  localparam int PORT_BITS = $clog2(MERGE_WIDTH);
  localparam int GROUP_BITS = 4 - PORT_BITS;

  logic [3:0]                          last_byte;
  logic [3:0]                          first_dword;
  logic [3:0]                          write_next;
  logic [MERGE_WIDTH-1:0][CHOICES-1:0] select_next;
  logic [MERGE_WIDTH-1:0]              rotation_next;
  logic [3:0]                          dword_write;
  logic [MERGE_WIDTH-1:0][CHOICES-1:0] slot_select;
  logic [MERGE_WIDTH-1:0]              rotation;
  logic [3:0]                          byte_offset;
  logic [MERGE_WIDTH-1:0][31:0]        placed;
  logic [MERGE_WIDTH-1:0][31:0]        ordered;
  logic [1:0][3:0][31:0]               staging;
  logic [1:0][3:0]                     staged_offset;

  // Find the element's last byte within its four dwords
  assign last_byte = {2'b00, line_offset[1:0]} + element_last;

  // Find the beat dword of the first element dword placed in this cycle.
  // At M = 2 the second half places element dwords 2 and 3.
  if (MERGE_WIDTH == 4) begin : g_whole_first
    assign first_dword = line_offset[5:2];
  end else begin : g_half_first
    assign first_dword = line_offset[5:2] + (half ? 4'(MERGE_WIDTH) : 4'd0);
  end

  // Find the element dwords whose part came in this beat
  for (genvar k = 0; k < 4; k++) begin : g_dword
    localparam logic [4:0] STEP = k;
    localparam logic [3:0] FIRST_BYTE = 4 * k;

    logic second_part;
    logic covered;
    logic touched;
    logic this_half;

    assign second_part = ({1'b0, line_offset[5:2]} + STEP) >= 5'd16;
    assign covered = second_part ? (tag[1] == slot) : (tag[0] == slot);

    if (k == 0) begin : g_first
      assign touched = 1'b1;
    end else begin : g_later
      assign touched = last_byte >= FIRST_BYTE;
    end

    if (MERGE_WIDTH == 4) begin : g_whole
      assign this_half = 1'b1;
    end else begin : g_half
      assign this_half = half == (k >= MERGE_WIDTH);
    end

    assign write_next[k] = merge & live & touched & covered & this_half;
  end

  // Crossbar port j takes the element dword that sits in beat dword j
  // modulo M, so each port picks from only 16 / M beat dwords. A rotation
  // by the low bits of the first dword then puts the dwords in element order.
  for (genvar j = 0; j < MERGE_WIDTH; j++) begin : g_port
    localparam logic [PORT_BITS-1:0] PORT = j;

    logic                  wrap;
    logic [GROUP_BITS-1:0] group;

    if (j == MERGE_WIDTH - 1) begin : g_no_wrap
      assign wrap = 1'b0;
    end else begin : g_wrap
      assign wrap = first_dword[PORT_BITS-1:0] > PORT;
    end

    assign group = first_dword[3:PORT_BITS] + GROUP_BITS'(wrap);
    assign select_next[j] = CHOICES'(1) << group;
  end

  assign rotation_next = MERGE_WIDTH'(1) << first_dword[PORT_BITS-1:0];

  // Register the dword enables and the selects
  always_ff @(posedge clk) begin
    if (reset) begin
      dword_write <= '0;
    end else begin
      dword_write <= write_next;
    end
    slot_select <= select_next;
    rotation <= rotation_next;
    byte_offset <= 4'b0001 << line_offset[1:0];
  end

  vfu_merge_crossbar u_crossbar (
    .beat   (merge_data),
    .select (slot_select),
    .dwords (placed)
  );

  for (genvar k = 0; k < MERGE_WIDTH; k++) begin : g_order
    logic [MERGE_WIDTH-1:0][31:0] candidates;

    for (genvar d = 0; d < MERGE_WIDTH; d++) begin : g_candidate
      assign candidates[d] = placed[(d + k) % MERGE_WIDTH];
    end

    vfu_onehot_mux #(
      .WIDTH (32),
      .COUNT (MERGE_WIDTH)
    ) u_rotate (
      .data   (candidates),
      .select (rotation),
      .result (ordered[k])
    );
  end

  // Write the element dwords into the fetch's staging buffer
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    localparam logic PARITY = (b == 1);

    for (genvar k = 0; k < 4; k++) begin : g_dword
      logic        staging_clk;
      logic [31:0] staged;

      vfu_clock_gate u_gate (
        .clk         (clk),
        .enable      ((dword_write[k] & (buffer == PARITY)) | reset),
        .test_enable (scan_en),
        .gated_clk   (staging_clk)
      );

      always_ff @(posedge staging_clk) begin
        staged <= ordered[k % MERGE_WIDTH];
      end

      assign staging[b][k] = staged;
    end

    // Keep the element's byte offset beside it, one-hot for the conversion
    always_ff @(posedge clk) begin
      if ((|dword_write) && (buffer == PARITY)) begin
        staged_offset[b] <= byte_offset;
      end
    end
  end

  // Read the buffer of the fetch being converted
  vfu_onehot_mux #(
    .WIDTH (128),
    .COUNT (2)
  ) u_read (
    .data   (staging),
    .select (read_buffer),
    .result (element)
  );

  vfu_onehot_mux #(
    .WIDTH (4),
    .COUNT (2)
  ) u_read_offset (
    .data   (staged_offset),
    .select (read_buffer),
    .result (element_offset)
  );

endmodule
