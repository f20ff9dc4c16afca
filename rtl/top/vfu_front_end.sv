// Front end
module vfu_front_end
  import vfu_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_reset,
  input  logic                          scan_en,

  input  logic                          op_valid,
  output logic                          op_ready,
  input  logic [62:0]                   op_instr,
  input  logic [LANES*32-1:0]           op_index,

  input  logic                          enable,
  input  logic [ADDR_BITS-1:6]          table_base,

  output logic                          disp_valid,
  output logic [FETCH_BITS-1:0]         disp_fetch,
  output logic [6:0]                    disp_entry,
  output logic [11:0]                   disp_offset,
  output logic [LANES-1:0]              disp_active,
  output logic [LANES*32-1:0]           disp_index,

  output logic                          allocate,
  output logic [7:0]                    allocate_dest,
  output logic [1:0]                    allocate_components,
  input  logic [FETCH_BITS-1:0]         allocate_fetch,
  input  logic                          table_full,
  input  logic                          table_full_next,

  input  logic                          set_release,

  output logic                          fill_request,
  output logic [LINE_BITS-1:0]          fill_request_line,
  output logic [6:0]                    fill_request_entry,
  input  logic                          fill_done,
  input  logic [6:0]                    fill_entry,
  input  logic [1:0]                    fill_components
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] LOOKUP = 2'd1;
  localparam logic [1:0] FILL = 2'd2;
  localparam logic [1:0] READ = 2'd3;

  logic [1:0]              state;
  logic [1:0]              state_next;
  logic                    op_ready_reg;
  logic                    capture;
  logic                    operand_clk;

  logic [LANES-1:0]        op_mask;
  logic                    op_invalidate;
  logic [9:0]              op_descriptor;
  logic [7:0]              op_dest;
  logic [11:0]             op_offset;
  logic [LANES*32-1:0]     op_lane_index;

  logic [DESCRIPTORS-1:0]  tag_valid;
  logic [DESCRIPTORS-1:0][2:0] tag_high;
  logic [DESCRIPTORS-1:0][1:0] tag_components;

  logic [6:0]              entry;
  logic                    read_valid;
  logic [2:0]              read_high;
  logic [1:0]              read_components;
  logic [8:0]              read_line_low;
  logic [ADDR_BITS-1:14]   read_base_high;
  logic                    hit;
  logic                    room;
  logic                    dispatch;
  logic                    invalidate_now;
  logic                    miss;
  logic                    fill_accept;
  logic                    tag_clear;
  logic                    fill_line_clk;

  logic [1:0]              sets_reserved;
  logic [1:0]              sets_reserved_next;

  // Operand port register
  assign op_ready = op_ready_reg & ~core_reset;
  assign capture = op_valid & op_ready;

  vfu_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (capture | core_reset),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    op_mask <= op_instr[31:0];
    op_invalidate <= op_instr[32];
    op_descriptor <= op_instr[42:33];
    op_dest <= op_instr[50:43];
    op_offset <= op_instr[62:51];
    op_lane_index <= op_index;
  end

  // Read the tag array entry a cycle ahead of the hit check
  assign entry = op_descriptor[6:0];

  always_ff @(posedge clk) begin
    if (state == READ) begin
      read_valid <= tag_valid[entry];
      read_high <= tag_high[entry];
      read_components <= tag_components[entry];
      read_line_low <= {1'b0, table_base[13:6]} + {1'b0, op_descriptor[9:2]};
      read_base_high <= table_base[ADDR_BITS-1:14];
    end
  end

  assign hit = read_valid & (read_high == op_descriptor[9:7]);

  // A set released in this cycle can be reserved again at once
  assign room = ~table_full & ((sets_reserved != 2'd2) | set_release);

  assign invalidate_now = (state == LOOKUP) & op_invalidate;
  assign dispatch = (state == LOOKUP) & ~op_invalidate & hit & room;
  assign miss = (state == LOOKUP) & ~op_invalidate & ~hit;
  assign fill_accept = (state == FILL) & fill_done;

  // Sequence lookups, fills and dispatches
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (capture) begin
          state_next = READ;
        end
      end
      LOOKUP: begin
        if (dispatch || invalidate_now) begin
          state_next = IDLE;
        end else if (miss) begin
          state_next = FILL;
        end
      end
      FILL: begin
        if (fill_done) begin
          state_next = READ;
        end
      end
      // The tag entry is read in this state, after a capture or a fill
      default: begin
        state_next = LOOKUP;
      end
    endcase
  end

  // Count address sets reserved by dispatched fetches
  always_comb begin
    sets_reserved_next = sets_reserved;
    if (dispatch && !set_release) begin
      sets_reserved_next = sets_reserved + 1'b1;
    end else if (set_release && !dispatch) begin
      sets_reserved_next = sets_reserved - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      state <= IDLE;
      op_ready_reg <= 1'b0;
      sets_reserved <= '0;
      disp_valid <= 1'b0;
      fill_request <= 1'b0;
    end else begin
      state <= state_next;
      // A fetch taken while both address sets are reserved waits here for a set,
      // so that its dispatch follows the release without a capture cycle
      op_ready_reg <= enable & (state_next == IDLE) & ~table_full_next;
      sets_reserved <= sets_reserved_next;
      disp_valid <= dispatch;
      fill_request <= miss;
    end
  end

  // Hold the fill line until the fill has returned. Its low byte and carry
  // are added in the read cycle, which leaves only the increment here.
  vfu_clock_gate u_fill_line_gate (
    .clk         (clk),
    .enable      (miss | core_reset),
    .test_enable (scan_en),
    .gated_clk   (fill_line_clk)
  );

  always_ff @(posedge fill_line_clk) begin
    fill_request_line <= {read_base_high + (LINE_BITS-8)'(read_line_low[8]), read_line_low[7:0]};
  end

  assign fill_request_entry = entry;

  // Tag array, one clock gate for each entry. An invalidate or a reset
  // opens every gate and clears the valid bits together.
  assign tag_clear = core_reset | invalidate_now;

  for (genvar tag_entry = 0; tag_entry < DESCRIPTORS; tag_entry++) begin : g_tag
    logic entry_clk;
    logic entry_valid;
    logic [2:0] entry_high;
    logic [1:0] entry_components;

    vfu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((fill_accept & (fill_entry == 7'(tag_entry))) | tag_clear),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_valid <= ~tag_clear;
      entry_high <= op_descriptor[9:7];
      entry_components <= fill_components;
    end

    assign tag_valid[tag_entry] = entry_valid;
    assign tag_high[tag_entry] = entry_high;
    assign tag_components[tag_entry] = entry_components;
  end

  // Dispatch to the slices and take a fetch-table entry
  always_ff @(posedge clk) begin
    if (dispatch) begin
      disp_fetch <= allocate_fetch;
    end
  end

  assign allocate = dispatch;
  assign allocate_dest = op_dest;
  assign allocate_components = read_components;

  assign disp_entry = entry;
  assign disp_offset = op_offset;
  assign disp_active = op_mask;
  assign disp_index = op_lane_index;

endmodule
