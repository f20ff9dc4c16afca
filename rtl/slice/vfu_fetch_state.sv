// Per-fetch state
module vfu_fetch_state
  import vfu_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 dispatch,
  input  logic [3:0]           dispatch_fetch,
  input  logic [1:0]           dispatch_size,
  input  logic [2:0]           dispatch_type,
  input  logic [1:0]           dispatch_comps,
  input  logic [3:0]           dispatch_live,
  input  logic [3:0]           dispatch_active,
  input  logic [3:0][5:0]      dispatch_offset,
  input  logic                 notice,
  input  logic [3:0]           notice_fetch,
  input  logic [6:0]           notice_tag,
  input  logic [7:0]           notice_parts,
  input  logic [FETCHES-1:0]   merge_select,
  output logic [1:0]           merge_size,
  output logic [2:0]           merge_type,
  output logic [1:0]           merge_comps,
  output logic [3:0]           merge_live,
  output logic [3:0][5:0]      merge_offset,
  output logic [3:0][1:0][6:0] merge_tag,
  input  logic [FETCHES-1:0]   convert_select,
  output logic [3:0]           convert_live,
  output logic [3:0]           convert_active
);

  localparam int MERGE_FIELDS = 2 + 3 + 2 + 4 + 4 * 6 + 4 * 2 * 7;
  localparam int CONVERT_FIELDS = 4 + 4;

  logic [FETCHES-1:0][1:0]                entry_size;
  logic [FETCHES-1:0][2:0]                entry_type;
  logic [FETCHES-1:0][1:0]                entry_comps;
  logic [FETCHES-1:0][3:0]                entry_live;
  logic [FETCHES-1:0][3:0]                entry_active;
  logic [FETCHES-1:0][3:0][5:0]           entry_offset;
  logic [FETCHES-1:0][3:0][1:0][6:0]      entry_tag;
  logic [FETCHES-1:0][MERGE_FIELDS-1:0]   merge_fields;
  logic [MERGE_FIELDS-1:0]                merge_read;
  logic [FETCHES-1:0][CONVERT_FIELDS-1:0] convert_fields;
  logic [CONVERT_FIELDS-1:0]              convert_read;

  for (genvar f = 0; f < FETCHES; f++) begin : g_entry
    localparam logic [3:0] FETCH = f;

    logic            dispatch_clk;
    logic [1:0]      size;
    logic [2:0]      kind;
    logic [1:0]      comps;
    logic [3:0]      live;
    logic [3:0]      active;
    logic [3:0][5:0] offset;

    // Write the format and lane fields at dispatch
    vfu_clock_gate u_dispatch_gate (
      .clk         (clk),
      .enable      ((dispatch & (dispatch_fetch == FETCH)) | reset),
      .test_enable (scan_en),
      .gated_clk   (dispatch_clk)
    );

    always_ff @(posedge dispatch_clk) begin
      size <= dispatch_size;
      kind <= dispatch_type;
      comps <= dispatch_comps;
      live <= dispatch_live;
      active <= dispatch_active;
      offset <= dispatch_offset;
    end

    assign entry_size[f] = size;
    assign entry_type[f] = kind;
    assign entry_comps[f] = comps;
    assign entry_live[f] = live;
    assign entry_active[f] = active;
    assign entry_offset[f] = offset;

    // Write the tag of each lane part that a request covers
    for (genvar l = 0; l < SLICE_LANES; l++) begin : g_lane
      for (genvar p = 0; p < 2; p++) begin : g_part
        logic       notice_clk;
        logic [6:0] tag;

        vfu_clock_gate u_notice_gate (
          .clk         (clk),
          .enable      ((notice & (notice_fetch == FETCH) & notice_parts[2*l+p]) | reset),
          .test_enable (scan_en),
          .gated_clk   (notice_clk)
        );

        always_ff @(posedge notice_clk) begin
          tag <= notice_tag;
        end

        assign entry_tag[f][l][p] = tag;
      end
    end
  end

  // Pack the fields that each reader needs
  for (genvar f = 0; f < FETCHES; f++) begin : g_pack
    assign merge_fields[f] = {entry_tag[f], entry_offset[f], entry_live[f], entry_comps[f], entry_type[f], entry_size[f]};
    assign convert_fields[f] = {entry_active[f], entry_live[f]};
  end

  // Read for the merge
  vfu_onehot_mux #(
    .WIDTH (MERGE_FIELDS),
    .COUNT (FETCHES)
  ) u_merge_read (
    .data   (merge_fields),
    .select (merge_select),
    .result (merge_read)
  );

  assign {merge_tag, merge_offset, merge_live, merge_comps, merge_type, merge_size} = merge_read;

  // Read for the conversion
  vfu_onehot_mux #(
    .WIDTH (CONVERT_FIELDS),
    .COUNT (FETCHES)
  ) u_convert_read (
    .data   (convert_fields),
    .select (convert_select),
    .result (convert_read)
  );

  assign {convert_active, convert_live} = convert_read;

endmodule
