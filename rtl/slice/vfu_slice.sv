// Lane-quad slice
module vfu_slice
  import vfu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,
  input  logic         disp_valid,
  input  logic [3:0]   disp_fetch,
  input  logic [6:0]   disp_entry,
  input  logic [11:0]  disp_offset,
  input  logic [3:0]   disp_active,
  input  logic [127:0] disp_index,
  output logic         addr_valid,
  output logic [3:0]   addr_live,
  output logic [3:0]   addr_straddle,
  output logic [167:0] addr_line,
  output logic [2:0]   addr_same,
  output logic [2:0]   addr_next,
  input  logic         notice_valid,
  input  logic [3:0]   notice_fetch,
  input  logic [6:0]   notice_tag,
  input  logic [7:0]   notice_parts,
  input  logic         beat_valid,
  input  logic         beat_fill,
  input  logic [6:0]   beat_slot,
  input  logic [511:0] beat_data,
  input  logic         merge_valid,
  input  logic         merge_bypass,
  input  logic [6:0]   merge_slot,
  input  logic [3:0]   merge_fetch,
  input  logic         wbcmd_valid,
  input  logic [3:0]   wbcmd_fetch,
  input  logic [1:0]   wbcmd_component,
  output logic [3:0]   wbout_mask,
  output logic [127:0] wbout_data
);

  // Edges from dispatch capture to the address results
  localparam int ADDRESS_LATENCY = 4;

  localparam logic [2:0] KIND_UNORM = 3'(TYPE_UNORM);
  localparam logic [2:0] KIND_SNORM = 3'(TYPE_SNORM);
  localparam logic [2:0] KIND_SINT = 3'(TYPE_SINT);
  localparam logic [2:0] KIND_FLOAT = 3'(TYPE_FLOAT);

  // Element length in bytes, less one
  function automatic logic [3:0] element_last(input logic [1:0] size, input logic [1:0] comps);
    case (size)
      2'd0: element_last = {2'b00, comps};
      2'd1: element_last = {1'b0, comps, 1'b1};
      2'd2: element_last = {comps, 2'b11};
      default: element_last = 4'd3;
    endcase
  endfunction

  logic reset;

  // Scan chains are inserted after synthesis
  assign scan_out = '0;

  // Register the reset at the edge
  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // Input registers

  logic [ADDRESS_LATENCY-1:0] dispatch_valid;
  logic                       dispatch_input_clk;
  logic [3:0]                 disp_fetch_q;
  logic [6:0]                 disp_entry_q;
  logic [11:0]                disp_offset_q;
  logic [3:0]                 disp_active_q;
  logic [127:0]               disp_index_q;
  logic                       notice_valid_q;
  logic [3:0]                 notice_fetch_q;
  logic [6:0]                 notice_tag_q;
  logic [7:0]                 notice_parts_q;
  logic                       beat_valid_q;
  logic                       beat_fill_q;
  logic                       beat_input_clk;
  logic [6:0]                 beat_slot_q;
  logic [3:0]                 beat_quarter_q;
  logic [511:0]               beat_data_q;
  logic                       merge_valid_q;
  logic                       merge_bypass_q;
  logic [6:0]                 merge_slot_q;
  logic [3:0]                 merge_fetch_q;
  logic                       wbcmd_valid_q;
  logic [3:0]                 wbcmd_fetch_q;
  logic [1:0]                 wbcmd_buffer_q;
  logic [3:0]                 wbcmd_component_q;

  // Capture the valid bits, and shift the dispatch along the address pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      dispatch_valid <= '0;
      notice_valid_q <= 1'b0;
      beat_valid_q <= 1'b0;
      beat_fill_q <= 1'b0;
      merge_valid_q <= 1'b0;
      wbcmd_valid_q <= 1'b0;
    end else begin
      dispatch_valid <= {dispatch_valid[ADDRESS_LATENCY-2:0], disp_valid};
      notice_valid_q <= notice_valid;
      beat_valid_q <= beat_valid;
      beat_fill_q <= beat_fill;
      merge_valid_q <= merge_valid;
      wbcmd_valid_q <= wbcmd_valid;
    end
  end

  // Capture the narrow commands every cycle. The staging buffer and the
  // component of a writeback command are kept one-hot, since they select
  // wide data at once.
  always_ff @(posedge clk) begin
    notice_fetch_q <= notice_fetch;
    notice_tag_q <= notice_tag;
    notice_parts_q <= notice_parts;
    merge_bypass_q <= merge_bypass;
    merge_slot_q <= merge_slot;
    merge_fetch_q <= merge_fetch;
    wbcmd_fetch_q <= wbcmd_fetch;
    wbcmd_buffer_q <= {wbcmd_fetch[0], !wbcmd_fetch[0]};
    wbcmd_component_q <= 4'b0001 << wbcmd_component;
  end

  // Capture a dispatch
  vfu_clock_gate u_dispatch_input_gate (
    .clk         (clk),
    .enable      (disp_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (dispatch_input_clk)
  );

  always_ff @(posedge dispatch_input_clk) begin
    disp_fetch_q <= disp_fetch;
    disp_entry_q <= disp_entry;
    disp_offset_q <= disp_offset;
    disp_active_q <= disp_active;
    disp_index_q <= disp_index;
  end

  // Capture a beat. A bypass also opens the gate, so the bypassed beat is
  // held whether or not beat_valid comes with it.
  vfu_clock_gate u_beat_input_gate (
    .clk         (clk),
    .enable      (beat_valid | beat_fill | merge_bypass | reset),
    .test_enable (scan_en),
    .gated_clk   (beat_input_clk)
  );

  // Decode the fill quarter on the way in, so that the descriptor select
  // is one level of AND-OR
  always_ff @(posedge beat_input_clk) begin
    beat_slot_q <= beat_slot;
    beat_quarter_q <= 4'b0001 << beat_slot[1:0];
    beat_data_q <= beat_data;
  end

  // Descriptor lookup and address generation

  logic            lookup_clk;
  logic [3:0]      lookup_fetch;
  logic [11:0]     lookup_offset;
  logic [3:0]      lookup_active;
  logic [127:0]    lookup_index;
  logic [102:0]    descriptor;
  logic            product_clk;
  logic [3:0]      product_fetch;
  logic [11:0]     product_offset;
  logic [3:0]      product_active;
  logic [127:0]    product_index;
  logic            sum_clk;
  logic [3:0]      sum_fetch;
  logic [3:0]      sum_active;
  logic [1:0]      sum_size;
  logic [2:0]      sum_type;
  logic [1:0]      sum_comps;
  logic [3:0]      sum_element_last;
  logic [3:0]      lane_in_bounds;
  logic [3:0]      lane_live;
  logic [3:0]      lane_straddle;
  logic [3:0][5:0] lane_line_offset;
  logic [167:0]    lane_line;
  logic            address_output_clk;

  vfu_descriptor_cache u_descriptor_cache (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .fill         (beat_fill_q),
    .fill_entry   (beat_slot_q),
    .fill_quarter (beat_quarter_q),
    .fill_line    (beat_data_q),
    .lookup       (dispatch_valid[0]),
    .lookup_entry (disp_entry_q),
    .capture      (dispatch_valid[1]),
    .descriptor   (descriptor)
  );

  // Hold the dispatch while the descriptor is read
  vfu_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (dispatch_valid[0] | reset),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_fetch <= disp_fetch_q;
    lookup_offset <= disp_offset_q;
    lookup_active <= disp_active_q;
    lookup_index <= disp_index_q;
  end

  // Hold the dispatch level with the registered descriptor
  vfu_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (dispatch_valid[1] | reset),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_fetch <= lookup_fetch;
    product_offset <= lookup_offset;
    product_active <= lookup_active;
    product_index <= lookup_index;
  end

  // Carry the format through the final add
  vfu_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (dispatch_valid[2] | reset),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_fetch <= product_fetch;
    sum_active <= product_active;
    sum_size <= descriptor[97:96];
    sum_type <= descriptor[100:98];
    sum_comps <= descriptor[102:101];
  end

  assign sum_element_last = element_last(sum_size, sum_comps);

  for (genvar l = 0; l < SLICE_LANES; l++) begin : g_address
    vfu_address_generator u_generator (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .capture      (dispatch_valid[2]),
      .index        (product_index[32*l +: 32]),
      .stride       (descriptor[95:80]),
      .base         (descriptor[47:0]),
      .offset       (product_offset),
      .count        (descriptor[79:48]),
      .size         (sum_size),
      .element_last (sum_element_last),
      .in_bounds    (lane_in_bounds[l]),
      .line         (lane_line[42*l +: 42]),
      .line_offset  (lane_line_offset[l]),
      .straddle     (lane_straddle[l])
    );
  end

  assign lane_live = sum_active & lane_in_bounds;

  // Register the address results at the edge
  vfu_clock_gate u_address_output_gate (
    .clk         (clk),
    .enable      (dispatch_valid[ADDRESS_LATENCY-1] | reset),
    .test_enable (scan_en),
    .gated_clk   (address_output_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      addr_valid <= 1'b0;
    end else begin
      addr_valid <= dispatch_valid[ADDRESS_LATENCY-1];
    end
  end

  always_ff @(posedge address_output_clk) begin
    if (reset) begin
      addr_live <= '0;
      addr_straddle <= '0;
    end else begin
      addr_live <= lane_live;
      addr_straddle <= lane_straddle & lane_live;
    end
    addr_line <= lane_line;
  end

  // Compare lanes 1 to 3 with the lane below, a cycle after the lines.
  // The line above the lower lane is found by a carry-free check, in which
  // the carry into each bit follows from the bit below.
  for (genvar l = 1; l < SLICE_LANES; l++) begin : g_neighbour
    logic [41:0] lower_line;
    logic [41:0] upper_line;
    logic [41:0] equal_bits;
    logic [41:0] step_bits;

    assign lower_line = addr_line[42*(l-1) +: 42];
    assign upper_line = addr_line[42*l +: 42];
    assign equal_bits = ~(upper_line ^ lower_line);
    assign step_bits[0] = ~equal_bits[0];

    for (genvar b = 1; b < 42; b++) begin : g_step
      assign step_bits[b] = equal_bits[b] ^ (~equal_bits[b-1] & lower_line[b-1]);
    end

    always_ff @(posedge clk) begin
      addr_same[l-1] <= &equal_bits;
      addr_next[l-1] <= &step_bits;
    end
  end

  // Per-fetch state

  logic [FETCHES-1:0]   merge1_select;
  logic [1:0]           merge_size;
  logic [2:0]           merge_type;
  logic [1:0]           merge_comps;
  logic [3:0]           merge_live;
  logic [3:0][5:0]      merge_offset;
  logic [3:0][1:0][6:0] merge_tag;
  logic [3:0]           convert_live;
  logic [3:0]           convert_active;
  logic [FETCHES-1:0]   convert_select;

  assign convert_select = FETCHES'(1) << wbcmd_fetch_q;

  // The fields are written four edges after dispatch capture, so a
  // dispatch that reuses a fetch id one edge after its last writeback
  // command cannot disturb that command's read.
  vfu_fetch_state u_fetch_state (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .dispatch        (dispatch_valid[ADDRESS_LATENCY-1]),
    .dispatch_fetch  (sum_fetch),
    .dispatch_size   (sum_size),
    .dispatch_type   (sum_type),
    .dispatch_comps  (sum_comps),
    .dispatch_live   (lane_live),
    .dispatch_active (sum_active),
    .dispatch_offset (lane_line_offset),
    .notice          (notice_valid_q),
    .notice_fetch    (notice_fetch_q),
    .notice_tag      (notice_tag_q),
    .notice_parts    (notice_parts_q),
    .merge_select    (merge1_select),
    .merge_size      (merge_size),
    .merge_type      (merge_type),
    .merge_comps     (merge_comps),
    .merge_live      (merge_live),
    .merge_offset    (merge_offset),
    .merge_tag       (merge_tag),
    .convert_select  (convert_select),
    .convert_live    (convert_live),
    .convert_active  (convert_active)
  );

  // Return queue and merge

  logic                          queue_write;
  logic                          queue_read;
  logic                          queue_bypass;
  logic                          merge1_valid;
  logic                          merge1_half;
  logic                          merge1_hold;
  logic [2:0]                    merge1_source;
  logic [6:0]                    merge1_slot;
  logic                          merge1_buffer;
  logic                          merge2_valid;
  logic                          merge2_buffer;
  logic [1:0]                    merge2_size;
  logic [2:0]                    merge2_type;
  logic [1:0][3:0]               buffer_size;
  logic [1:0][2:0]               buffer_type;
  logic [3:0]                    merge_element_last;
  logic [511:0]                  merge_data;
  logic [SLICE_LANES-1:0][127:0] lane_element;
  logic [SLICE_LANES-1:0][3:0]   lane_element_offset;

  // A bypassed beat is not written to the queue
  assign queue_bypass = merge_valid_q & merge_bypass_q;
  assign queue_write = beat_valid_q & !queue_bypass;
  assign queue_read = merge_valid_q & !merge_bypass_q;

  // Run the second half of each merge at M = 2. The sequencer sends no
  // command in the cycle after a merge, so the slice repeats the command
  // itself, and the merge input register holds its beat because no source
  // is selected for the second half.
  if (MERGE_WIDTH == 4) begin : g_whole_merge
    assign merge1_half = 1'b0;
    assign merge1_hold = 1'b0;
  end else begin : g_half_merge
    logic second;

    always_ff @(posedge clk) begin
      if (reset) begin
        second <= 1'b0;
      end else begin
        second <= merge1_hold;
      end
    end

    assign merge1_half = second;
    assign merge1_hold = merge1_valid & !second;
  end

  // Carry the merge command to the tag compare and the crossbar
  always_ff @(posedge clk) begin
    if (reset) begin
      merge1_valid <= 1'b0;
      merge1_source <= '0;
    end else begin
      merge1_valid <= merge_valid_q | merge1_hold;
      merge1_source <= {queue_bypass, queue_read & merge_slot_q[0], queue_read & !merge_slot_q[0]};
    end
    if (!merge1_hold) begin
      merge1_slot <= merge_slot_q;
      merge1_select <= FETCHES'(1) << merge_fetch_q;
      merge1_buffer <= merge_fetch_q[0];
    end
    merge2_buffer <= merge1_buffer;
    merge2_size <= merge_size;
    merge2_type <= merge_type;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      merge2_valid <= 1'b0;
    end else begin
      merge2_valid <= merge1_valid;
    end
  end

  // Keep each staging buffer's format beside it, written with its data, so
  // that the conversion does not wait for the fetch-state read
  for (genvar b = 0; b < 2; b++) begin : g_buffer_format
    localparam logic PARITY = (b == 1);

    always_ff @(posedge clk) begin
      if (merge2_valid && (merge2_buffer == PARITY)) begin
        buffer_size[b] <= 4'b0001 << merge2_size;
        buffer_type[b] <= merge2_type;
      end
    end
  end

  vfu_return_queue u_return_queue (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .beat         (beat_data_q),
    .write        (queue_write),
    .write_slot   (beat_slot_q),
    .read         (queue_read),
    .read_slot    (merge_slot_q),
    .bypass       (queue_bypass),
    .merge_source (merge1_source),
    .merge_data   (merge_data)
  );

  assign merge_element_last = element_last(merge_size, merge_comps);

  for (genvar l = 0; l < SLICE_LANES; l++) begin : g_merge
    vfu_merge_lane u_lane (
      .clk            (clk),
      .reset          (reset),
      .scan_en        (scan_en),
      .merge          (merge1_valid),
      .half           (merge1_half),
      .slot           (merge1_slot),
      .tag            (merge_tag[l]),
      .line_offset    (merge_offset[l]),
      .live           (merge_live[l]),
      .element_last   (merge_element_last),
      .buffer         (merge2_buffer),
      .merge_data     (merge_data),
      .read_buffer    (wbcmd_buffer_q),
      .element        (lane_element[l]),
      .element_offset (lane_element_offset[l])
    );
  end

  // Conversion and writeback

  logic [3:0]       convert_size;
  logic [2:0]       convert_type;
  logic             word_format;
  logic             sign_extend;
  logic             signed_norm;
  logic             norm_path;
  logic             half_path;
  logic [1:0]       width_base;
  logic             convert_clk;
  logic             convert1_valid;
  logic [7:0]       convert1_width;
  logic [3:0]       convert1_mask;
  logic [127:0]     lane_result;
  logic             writeback_clk;

  // Read the format of the buffer being converted
  vfu_onehot_mux #(
    .WIDTH (4),
    .COUNT (2)
  ) u_size_read (
    .data   (buffer_size),
    .select (wbcmd_buffer_q),
    .result (convert_size)
  );

  vfu_onehot_mux #(
    .WIDTH (3),
    .COUNT (2)
  ) u_type_read (
    .data   (buffer_type),
    .select (wbcmd_buffer_q),
    .result (convert_type)
  );

  // Decode the conversion. Every 32-bit format passes the bits unchanged,
  // and an 8-bit or packed float converts as unorm.
  assign word_format = convert_size[SIZE_32];
  assign sign_extend = !word_format & (convert_type == KIND_SINT);
  assign signed_norm = !word_format & (convert_type == KIND_SNORM);
  assign half_path = convert_size[SIZE_16] & (convert_type == KIND_FLOAT);
  assign norm_path = !word_format & !half_path & ((convert_type == KIND_UNORM) | (convert_type == KIND_SNORM) | (convert_type == KIND_FLOAT));

  assign width_base = {convert_size[SIZE_1010102], convert_size[SIZE_16] | (convert_size[SIZE_1010102] & wbcmd_component_q[3])};

  // Register the first conversion stage
  vfu_clock_gate u_convert_gate (
    .clk         (clk),
    .enable      (wbcmd_valid_q | reset),
    .test_enable (scan_en),
    .gated_clk   (convert_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      convert1_valid <= 1'b0;
    end else begin
      convert1_valid <= wbcmd_valid_q;
    end
  end

  always_ff @(posedge convert_clk) begin
    if (reset) begin
      convert1_mask <= '0;
    end else begin
      convert1_mask <= convert_active;
    end
    convert1_width <= 8'b0000_0001 << {signed_norm, width_base};
  end

  for (genvar l = 0; l < SLICE_LANES; l++) begin : g_convert
    vfu_converter u_converter (
      .clk         (convert_clk),
      .reset       (reset),
      .live        (convert_live[l]),
      .element     (lane_element[l]),
      .offset      (lane_element_offset[l]),
      .component   (wbcmd_component_q),
      .size        (convert_size),
      .sign_extend (sign_extend),
      .signed_norm (signed_norm),
      .norm_path   (norm_path),
      .half_path   (half_path),
      .norm_width  (convert1_width),
      .result      (lane_result[32*l +: 32])
    );
  end

  // Register the writeback at the edge
  vfu_clock_gate u_writeback_gate (
    .clk         (clk),
    .enable      (convert1_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (writeback_clk)
  );

  always_ff @(posedge writeback_clk) begin
    if (reset) begin
      wbout_mask <= '0;
    end else begin
      wbout_mask <= convert1_mask;
    end
    wbout_data <= lane_result;
  end

endmodule
