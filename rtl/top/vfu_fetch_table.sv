// Fetch table
module vfu_fetch_table
  import vfu_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_reset,
  input  logic                          scan_en,

  input  logic                          allocate,
  input  logic [7:0]                    allocate_dest,
  input  logic [1:0]                    allocate_components,
  output logic [FETCH_BITS-1:0]         allocate_fetch,
  output logic                          full,
  output logic                          full_next,

  input  logic                          retire_valid,
  input  logic [FETCH_BITS-1:0]         retire_fetch,

  output logic [FETCHES*8-1:0]          ft_dest,
  output logic [FETCHES*2-1:0]          ft_components
);

  logic [FETCHES-1:0]    busy;
  logic [FETCHES-1:0]    busy_next;
  logic [FETCH_BITS-1:0] pointer;
  logic [FETCH_BITS-1:0] pointer_next;
  logic [FETCH_BITS-1:0] pointer_after;
  logic                  full_stay;
  logic                  full_move;

  // Mark entries taken at dispatch and freed at retire
  always_comb begin
    for (int entry = 0; entry < FETCHES; entry++) begin
      busy_next[entry] = busy[entry];
      if (allocate && pointer == FETCH_BITS'(entry)) begin
        busy_next[entry] = 1'b1;
      end
      if (retire_valid && retire_fetch == FETCH_BITS'(entry)) begin
        busy_next[entry] = 1'b0;
      end
    end
  end

  assign pointer_next = allocate ? pointer_after : pointer;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      busy <= '0;
      pointer <= '0;
    end else begin
      busy <= busy_next;
      pointer <= pointer_next;
    end
  end

  // Entries are taken in order, so the table is full when the next one is busy
  assign allocate_fetch = pointer;
  assign full = busy[pointer];
  // Prepare the next full flag for both pointer values, so that the allocate
  // from the front end only selects between them
  assign pointer_after = pointer + 1'b1;
  assign full_stay = busy[pointer] & ~(retire_valid & (retire_fetch == pointer));
  assign full_move = busy[pointer_after] & ~(retire_valid & (retire_fetch == pointer_after));
  assign full_next = allocate ? full_move : full_stay;

  // Store destination and component count, one clock gate for each entry
  for (genvar entry = 0; entry < FETCHES; entry++) begin : g_entry
    logic       entry_clk;
    logic [7:0] entry_dest;
    logic [1:0] entry_components;

    vfu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((allocate & (pointer == FETCH_BITS'(entry))) | core_reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_dest <= allocate_dest;
      entry_components <= allocate_components;
    end

    assign ft_dest[entry*8 +: 8] = entry_dest;
    assign ft_components[entry*2 +: 2] = entry_components;
  end

endmodule
