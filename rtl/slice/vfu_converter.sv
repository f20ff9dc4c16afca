// Lane format conversion
module vfu_converter (
  input  logic         clk,
  input  logic         reset,
  input  logic         live,
  input  logic [127:0] element,
  input  logic [3:0]   offset,
  input  logic [3:0]   component,
  input  logic [3:0]   size,
  input  logic         sign_extend,
  input  logic         signed_norm,
  input  logic         norm_path,
  input  logic         half_path,
  input  logic [7:0]   norm_width,
  output logic [31:0]  result
);

  logic [6:0][7:0]   bytes;
  logic [4:0][15:0]  halves;
  logic [3:0][31:0]  dwords;
  logic [3:0][7:0]   byte_candidates;
  logic [3:0][7:0]   byte_negations;
  logic [1:0][15:0]  half_candidates;
  logic [1:0][15:0]  half_negations;
  logic [7:0]        byte_field;
  logic [7:0]        byte_negated;
  logic [15:0]       half_field;
  logic [15:0]       half_negated;
  logic [31:0]       dword_field;
  logic              alpha;
  logic [9:0]        packed_field;
  logic [9:0]        packed_negated;
  logic [1:0]        alpha_negated;
  logic [9:0]        packed_mask;
  logic              packed_sign;
  logic [15:0]       packed_magnitude;
  logic [31:0]       field;
  logic [31:0]       field_mask;
  logic              sign;
  logic [31:0]       extended;
  logic [15:0]       negated;
  logic              negative_next;
  logic [31:0]       value_next;
  logic [2:0]        source_next;
  logic [2:0]        source;
  logic              negative;
  logic [31:0]       value;
  logic [15:0]       normalized;
  logic [3:0]        shift;
  logic [30:0]       norm_single;
  logic [31:0]       half_single;

  assign bytes = element[55:0];
  assign halves = element[79:0];
  assign dwords = element;

  // Pick by component first, since it arrives before the byte offset.
  // Component c of an 8-bit element is byte offset + c, and of a 16-bit
  // element half offset / 2 + c. Wider components start on the element.
  // Every candidate of a signed field is negated while the offset and size
  // are picked. The most negative code then gives one more than full scale,
  // which the second stage takes as 1.0.
  for (genvar i = 0; i < 4; i++) begin : g_byte
    logic [3:0][7:0] choices;

    for (genvar c = 0; c < 4; c++) begin : g_choice
      assign choices[c] = bytes[c + i];
    end

    vfu_onehot_mux #(
      .WIDTH (8),
      .COUNT (4)
    ) u_pick (
      .data   (choices),
      .select (component),
      .result (byte_candidates[i])
    );

    vfu_increment #(
      .WIDTH (8)
    ) u_negate (
      .value    ({1'b0, ~byte_candidates[i][6:0]}),
      .carry_in (1'b1),
      .result   (byte_negations[i])
    );
  end

  for (genvar i = 0; i < 2; i++) begin : g_half
    logic [3:0][15:0] choices;

    for (genvar c = 0; c < 4; c++) begin : g_choice
      assign choices[c] = halves[c + i];
    end

    vfu_onehot_mux #(
      .WIDTH (16),
      .COUNT (4)
    ) u_pick (
      .data   (choices),
      .select (component),
      .result (half_candidates[i])
    );

    vfu_increment #(
      .WIDTH (16)
    ) u_negate (
      .value    ({1'b0, ~half_candidates[i][14:0]}),
      .carry_in (1'b1),
      .result   (half_negations[i])
    );
  end

  vfu_onehot_mux #(
    .WIDTH (32),
    .COUNT (4)
  ) u_dword_pick (
    .data   (dwords),
    .select (component),
    .result (dword_field)
  );

  // Pick by byte offset
  vfu_onehot_mux #(
    .WIDTH (16),
    .COUNT (4)
  ) u_byte_pick (
    .data   ({byte_negations[3], byte_candidates[3], byte_negations[2], byte_candidates[2],
              byte_negations[1], byte_candidates[1], byte_negations[0], byte_candidates[0]}),
    .select (offset),
    .result ({byte_negated, byte_field})
  );

  vfu_onehot_mux #(
    .WIDTH (32),
    .COUNT (2)
  ) u_half_pick (
    .data   ({half_negations[1], half_candidates[1], half_negations[0], half_candidates[0]}),
    .select ({offset[2], offset[0]}),
    .result ({half_negated, half_field})
  );

  // Pick the packed field of dword 0, the 2-bit alpha last
  assign alpha = component[3];

  vfu_onehot_mux #(
    .WIDTH (10),
    .COUNT (4)
  ) u_packed_pick (
    .data   ({{8'b0, dwords[0][31:30]}, dwords[0][29:20], dwords[0][19:10], dwords[0][9:0]}),
    .select (component),
    .result (packed_field)
  );

  vfu_increment #(
    .WIDTH (10)
  ) u_packed_negate (
    .value    ({1'b0, ~packed_field[8:0]}),
    .carry_in (1'b1),
    .result   (packed_negated)
  );

  assign alpha_negated = {~packed_field[0], packed_field[0]};
  assign packed_mask = alpha ? 10'h003 : 10'h3FF;
  assign packed_sign = alpha ? packed_field[1] : packed_field[9];
  assign packed_magnitude = alpha ? {14'b0, alpha_negated} : {6'b0, packed_negated};

  // Widen the field, and find its sign
  vfu_onehot_mux #(
    .WIDTH (32 + 32 + 1 + 16),
    .COUNT (4)
  ) u_size_pick (
    .data   ({{{22'b0, packed_field}, {22'b0, packed_mask}, packed_sign, packed_magnitude},
              {dword_field, 32'hFFFF_FFFF, dword_field[31], 16'b0},
              {{16'b0, half_field}, 32'h0000_FFFF, half_field[15], half_negated},
              {{24'b0, byte_field}, 32'h0000_00FF, byte_field[7], {8'b0, byte_negated}}}),
    .select (size),
    .result ({field, field_mask, sign, negated})
  );

  // Sign-extend
  assign extended = (sign_extend & sign) ? (field | ~field_mask) : field;

  // A half keeps its bits in the upper half and its fraction, aligned for
  // the shared normalizer, in the lower
  assign negative_next = signed_norm & sign;
  assign value_next = negative_next ? {16'b0, negated}
                    : half_path ? {field[15:0], field[9:0], 6'b0}
                    : extended;

  // Choose the result source now, none for a lane that is not live
  assign source_next[0] = live & !norm_path & !half_path;
  assign source_next[1] = live & half_path;
  assign source_next[2] = live & norm_path;

  // Register the first stage
  always_ff @(posedge clk) begin
    if (reset) begin
      source <= '0;
    end else begin
      source <= source_next;
    end
    negative <= negative_next;
    value <= value_next;
  end

  // Normalize the magnitude, or the fraction of a half
  vfu_normalize u_normalize (
    .value      (value[15:0]),
    .normalized (normalized),
    .shift      (shift)
  );

  vfu_unorm_float u_unorm_float (
    .magnitude  (value[15:0]),
    .normalized (normalized),
    .shift      (shift),
    .width      (norm_width),
    .single     (norm_single)
  );

  vfu_half_float u_half_float (
    .half       (value[31:16]),
    .normalized (normalized[14:6]),
    .shift      (shift),
    .single     (half_single)
  );

  // Choose the result, zero for a lane that is not live
  vfu_onehot_mux #(
    .WIDTH (32),
    .COUNT (3)
  ) u_result (
    .data   ({{negative, norm_single}, half_single, value}),
    .select (source),
    .result (result)
  );

endmodule
