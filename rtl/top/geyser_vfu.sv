// Geyser-VFU top level
module geyser_vfu
  import vfu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        op_valid,
  output logic                        op_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]                 op_instr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LANES*32-1:0]         op_index,

  output logic                        wb_valid,
  output logic [LANES-1:0]            wb_mask,
  output logic [7:0]                  wb_dest,
  output logic [LANES*32-1:0]         wb_data,

  output logic                        l1req_valid,
  input  logic                        l1req_ready,
  output logic [ADDR_BITS-1:0]        l1req_addr,
  output logic [7:0]                  l1req_tag,

  input  logic                        l1rsp_valid,
  input  logic [7:0]                  l1rsp_tag,
  input  logic [BEAT_BITS-1:0]        l1rsp_data,
  output logic                        l1rsp_credit,

  input  logic                        ring_clk,
  input  logic                        ring_rst_n,
  input  logic                        ring_in_valid,
  input  logic [7:0]                  ring_in_data,
  output logic                        ring_out_valid,
  output logic [7:0]                  ring_out_data,

  input  logic                        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]      scan_out
);

  // Resets
  logic                          core_reset;
  logic                          slice_rst_n;
  logic                          ring_reset;
  logic                          ring_reset_core;

  // Dispatch to the slices
  logic                          disp_valid;
  logic [FETCH_BITS-1:0]         disp_fetch;
  logic [6:0]                    disp_entry;
  logic [11:0]                   disp_offset;
  logic [LANES-1:0]              disp_active;
  logic [LANES*32-1:0]           disp_index;

  // Fetch table
  logic                          allocate;
  logic [7:0]                    allocate_dest;
  logic [1:0]                    allocate_components;
  logic [FETCH_BITS-1:0]         allocate_fetch;
  logic                          table_full;
  logic                          table_full_next;
  logic [FETCHES*8-1:0]          ft_dest;
  logic [FETCHES*2-1:0]          ft_components;

  // Addresses from the slices and notices to them
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SLICES-1:0]             slice_addr_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES-1:0]              addr_live;
  logic [LANES-1:0]              addr_straddle;
  logic [LANES*LINE_BITS-1:0]    addr_line;
  logic [SLICES*3-1:0]           slice_addr_same;
  logic [SLICES*3-1:0]           slice_addr_next;
  logic                          set_release;
  logic                          notice_valid;
  logic [FETCH_BITS-1:0]         notice_fetch;
  logic [6:0]                    notice_tag;
  logic [2*LANES-1:0]            notice_parts;

  // Requests from the coalescer and the front end
  logic                          push_valid;
  logic                          push_zero;
  logic [LINE_BITS-1:0]          push_line;
  logic                          push_part;
  logic [6:0]                    push_tag;
  logic [FETCH_BITS-1:0]         push_fetch;
  logic                          push_first;
  logic                          push_last;
  logic [2:0]                    queue_count;
  logic                          fill_request;
  logic [LINE_BITS-1:0]          fill_request_line;
  logic [6:0]                    fill_request_entry;

  // Records of issued requests and empty fetches
  logic                          rec_valid;
  logic                          rec_fill;
  logic [7:0]                    rec_tag;
  logic [FETCH_BITS-1:0]         rec_fetch;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                          rec_first;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                          rec_last;
  logic                          zero_valid;
  logic [FETCH_BITS-1:0]         zero_fetch;

  // Return path
  logic                          beat_valid;
  logic                          beat_fill;
  logic [6:0]                    beat_slot;
  logic [BEAT_BITS-1:0]          beat_data;
  logic                          fill_done;
  logic [6:0]                    fill_entry;
  logic [1:0]                    fill_components;
  logic                          received;
  logic                          received_data;
  logic [6:0]                    received_slot;
  logic [TAGS-1:0]               slot_owed;
  logic                          fill_owed;
  logic [7:0]                    issue_pointer;
  logic [7:0]                    read_pointer;
  logic                          merge_second;
  logic                          merge_queued;
  logic [7:0]                    walk_pointer;
  logic [6:0]                    table_slot;
  logic [FETCH_BITS-1:0]         table_fetch;
  logic                          table_last;
  logic                          merge_valid;
  logic                          merge_bypass;
  logic [6:0]                    merge_slot;
  logic [FETCH_BITS-1:0]         merge_fetch;
  logic                          slot_free;
  logic                          done_next_valid;
  logic [FETCH_BITS-1:0]         done_next_fetch;
  logic                          done_valid;
  logic [FETCH_BITS-1:0]         done_fetch;

  // Writeback
  logic [FETCH_BITS-1:0]         release_fetch;
  logic [6:0]                    port_left;
  logic [13:0]                   buffer_left;
  logic                          booking_behind;
  logic                          wbcmd_valid;
  logic [FETCH_BITS-1:0]         wbcmd_fetch;
  logic [1:0]                    wbcmd_component;
  logic [LANES-1:0]              wbout_mask;
  logic [LANES*32-1:0]           wbout_data;
  logic                          retire_valid;
  logic [FETCH_BITS-1:0]         retire_fetch;

  // Registers and the ring
  logic                          status_order;
  logic                          status_dropped;
  logic [ADDR_BITS-1:6]          table_base;
  logic                          enable;
  logic                          access;
  logic                          access_write;
  logic [5:0]                    access_register;
  logic [31:0]                   access_data;
  logic [31:0]                   read_data;
  logic                          start;
  logic                          start_write;
  logic [5:0]                    start_register;
  logic [31:0]                   start_data;
  logic                          done;
  logic [31:0]                   done_data;

  vfu_reset u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .core_reset      (core_reset),
    .slice_rst_n     (slice_rst_n),
    .ring_reset      (ring_reset),
    .ring_reset_core (ring_reset_core)
  );

  vfu_front_end u_front_end (
    .clk                 (clk),
    .core_reset          (core_reset),
    .scan_en             (scan_en),
    .op_valid            (op_valid),
    .op_ready            (op_ready),
    .op_instr            (op_instr[62:0]),
    .op_index            (op_index),
    .enable              (enable),
    .table_base          (table_base),
    .disp_valid          (disp_valid),
    .disp_fetch          (disp_fetch),
    .disp_entry          (disp_entry),
    .disp_offset         (disp_offset),
    .disp_active         (disp_active),
    .disp_index          (disp_index),
    .allocate            (allocate),
    .allocate_dest       (allocate_dest),
    .allocate_components (allocate_components),
    .allocate_fetch      (allocate_fetch),
    .table_full          (table_full),
    .table_full_next     (table_full_next),
    .set_release         (set_release),
    .fill_request        (fill_request),
    .fill_request_line   (fill_request_line),
    .fill_request_entry  (fill_request_entry),
    .fill_done           (fill_done),
    .fill_entry          (fill_entry),
    .fill_components     (fill_components)
  );

  vfu_fetch_table u_fetch_table (
    .clk                 (clk),
    .core_reset          (core_reset),
    .scan_en             (scan_en),
    .allocate            (allocate),
    .allocate_dest       (allocate_dest),
    .allocate_components (allocate_components),
    .allocate_fetch      (allocate_fetch),
    .full                (table_full),
    .full_next           (table_full_next),
    .retire_valid        (retire_valid),
    .retire_fetch        (retire_fetch),
    .ft_dest             (ft_dest),
    .ft_components       (ft_components)
  );

  // Take the address valid from a slice beside the coalescer at mid-height;
  // every slice raises it in the same cycle
  vfu_coalescer u_coalescer (
    .clk           (clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .addr_valid    (slice_addr_valid[SLICES/2]),
    .addr_live     (addr_live),
    .addr_straddle (addr_straddle),
    .addr_line     (addr_line),
    .addr_same     (slice_addr_same),
    .addr_next     (slice_addr_next),
    .slot_free     (slot_free),
    .queue_count   (queue_count),
    .set_release   (set_release),
    .notice_valid  (notice_valid),
    .notice_fetch  (notice_fetch),
    .notice_tag    (notice_tag),
    .notice_parts  (notice_parts),
    .push_valid    (push_valid),
    .push_zero     (push_zero),
    .push_line     (push_line),
    .push_part     (push_part),
    .push_tag      (push_tag),
    .push_fetch    (push_fetch),
    .push_first    (push_first),
    .push_last     (push_last)
  );

  vfu_l1_request u_l1_request (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .fill_request       (fill_request),
    .fill_request_line  (fill_request_line),
    .fill_request_entry (fill_request_entry),
    .push_valid         (push_valid),
    .push_zero          (push_zero),
    .push_line          (push_line),
    .push_part          (push_part),
    .push_tag           (push_tag),
    .push_fetch         (push_fetch),
    .push_first         (push_first),
    .push_last          (push_last),
    .queue_count        (queue_count),
    .l1req_valid        (l1req_valid),
    .l1req_ready        (l1req_ready),
    .l1req_addr         (l1req_addr),
    .l1req_tag          (l1req_tag),
    .rec_valid          (rec_valid),
    .rec_fill           (rec_fill),
    .rec_tag            (rec_tag),
    .rec_fetch          (rec_fetch),
    .rec_first          (rec_first),
    .rec_last           (rec_last),
    .zero_valid         (zero_valid),
    .zero_fetch         (zero_fetch)
  );

  vfu_l1_return u_l1_return (
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .l1rsp_valid     (l1rsp_valid),
    .l1rsp_tag       (l1rsp_tag),
    .l1rsp_data      (l1rsp_data),
    .rec_valid       (rec_valid),
    .rec_fill        (rec_fill),
    .rec_tag         (rec_tag),
    .read_pointer    (read_pointer),
    .beat_valid      (beat_valid),
    .beat_fill       (beat_fill),
    .beat_slot       (beat_slot),
    .beat_data       (beat_data),
    .fill_done       (fill_done),
    .fill_entry      (fill_entry),
    .fill_components (fill_components),
    .received        (received),
    .received_data   (received_data),
    .received_slot   (received_slot),
    .slot_owed       (slot_owed),
    .fill_owed       (fill_owed),
    .issue_pointer   (issue_pointer),
    .status_order    (status_order),
    .status_dropped  (status_dropped)
  );

  vfu_credit u_credit (
    .clk            (clk),
    .core_reset     (core_reset),
    .rec_valid      (rec_valid),
    .rec_fill       (rec_fill),
    .rec_slot       (rec_tag[6:0]),
    .rec_fetch      (rec_fetch),
    .rec_last       (rec_last),
    .issue_pointer  (issue_pointer),
    .l1req_valid    (l1req_valid),
    .read_pointer   (read_pointer),
    .merge_second   (merge_second),
    .merge_queued   (merge_queued),
    .slot_owed      (slot_owed),
    .fill_owed      (fill_owed),
    .received       (received),
    .received_slot  (received_slot),
    .beat_valid     (beat_valid),
    .beat_fill      (beat_fill),
    .walk_pointer   (walk_pointer),
    .table_slot     (table_slot),
    .table_fetch    (table_fetch),
    .table_last     (table_last),
    .zero_valid     (zero_valid),
    .zero_fetch     (zero_fetch),
    .ft_components  (ft_components),
    .port_left      (port_left),
    .buffer_left    (buffer_left),
    .booking_behind (booking_behind),
    .l1rsp_credit   (l1rsp_credit)
  );

  vfu_merge_sequencer u_merge_sequencer (
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .rec_valid       (rec_valid),
    .rec_fill        (rec_fill),
    .rec_tag         (rec_tag),
    .rec_fetch       (rec_fetch),
    .rec_last        (rec_last),
    .received        (received),
    .received_data   (received_data),
    .received_slot   (received_slot),
    .beat_valid      (beat_valid),
    .slot_owed       (slot_owed),
    .walk_pointer    (walk_pointer),
    .table_slot      (table_slot),
    .table_fetch     (table_fetch),
    .table_last      (table_last),
    .release_fetch   (release_fetch),
    .merge_valid     (merge_valid),
    .merge_bypass    (merge_bypass),
    .merge_slot      (merge_slot),
    .merge_fetch     (merge_fetch),
    .read_pointer    (read_pointer),
    .merge_second    (merge_second),
    .merge_queued    (merge_queued),
    .slot_free       (slot_free),
    .done_next_valid (done_next_valid),
    .done_next_fetch (done_next_fetch),
    .done_valid      (done_valid),
    .done_fetch      (done_fetch)
  );

  vfu_writeback u_writeback (
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .done_valid      (done_valid),
    .done_fetch      (done_fetch),
    .done_next_valid (done_next_valid),
    .done_next_fetch (done_next_fetch),
    .zero_valid      (zero_valid),
    .zero_fetch      (zero_fetch),
    .ft_dest         (ft_dest),
    .ft_components   (ft_components),
    .release_fetch   (release_fetch),
    .port_left       (port_left),
    .buffer_left     (buffer_left),
    .booking_behind  (booking_behind),
    .wbcmd_valid     (wbcmd_valid),
    .wbcmd_fetch     (wbcmd_fetch),
    .wbcmd_component (wbcmd_component),
    .wbout_mask      (wbout_mask),
    .wbout_data      (wbout_data),
    .wb_valid        (wb_valid),
    .wb_mask         (wb_mask),
    .wb_dest         (wb_dest),
    .wb_data         (wb_data),
    .retire_valid    (retire_valid),
    .retire_fetch    (retire_fetch)
  );

  vfu_registers u_registers (
    .clk             (clk),
    .core_reset      (core_reset),
    .access          (access),
    .access_write    (access_write),
    .access_register (access_register),
    .access_data     (access_data),
    .read_data       (read_data),
    .set_order       (status_order),
    .set_dropped     (status_dropped),
    .table_base      (table_base),
    .enable          (enable)
  );

  vfu_ring_crossing u_ring_crossing (
    .ring_clk        (ring_clk),
    .ring_reset      (ring_reset),
    .start           (start),
    .start_write     (start_write),
    .start_register  (start_register),
    .start_data      (start_data),
    .done            (done),
    .done_data       (done_data),
    .clk             (clk),
    .core_reset      (core_reset),
    .ring_reset_core (ring_reset_core),
    .access          (access),
    .access_write    (access_write),
    .access_register (access_register),
    .access_data     (access_data),
    .read_data       (read_data)
  );

  vfu_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .start          (start),
    .start_write    (start_write),
    .start_register (start_register),
    .start_data     (start_data),
    .done           (done),
    .done_data      (done_data)
  );

  // Slices, lanes 4k to 4k+3 and scan chains 4k to 4k+3 in slice k
  vfu_slice u_slice_0 (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0]),
    .disp_valid      (disp_valid),
    .disp_fetch      (disp_fetch),
    .disp_entry      (disp_entry),
    .disp_offset     (disp_offset),
    .disp_active     (disp_active[3:0]),
    .disp_index      (disp_index[127:0]),
    .addr_valid      (slice_addr_valid[0]),
    .addr_live       (addr_live[3:0]),
    .addr_straddle   (addr_straddle[3:0]),
    .addr_line       (addr_line[167:0]),
    .addr_same       (slice_addr_same[2:0]),
    .addr_next       (slice_addr_next[2:0]),
    .notice_valid    (notice_valid),
    .notice_fetch    (notice_fetch),
    .notice_tag      (notice_tag),
    .notice_parts    (notice_parts[7:0]),
    .beat_valid      (beat_valid),
    .beat_fill       (beat_fill),
    .beat_slot       (beat_slot),
    .beat_data       (beat_data),
    .merge_valid     (merge_valid),
    .merge_bypass    (merge_bypass),
    .merge_slot      (merge_slot),
    .merge_fetch     (merge_fetch),
    .wbcmd_valid     (wbcmd_valid),
    .wbcmd_fetch     (wbcmd_fetch),
    .wbcmd_component (wbcmd_component),
    .wbout_mask      (wbout_mask[3:0]),
    .wbout_data      (wbout_data[127:0])
  );

  vfu_slice u_slice_1 (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .disp_valid      (disp_valid),
    .disp_fetch      (disp_fetch),
    .disp_entry      (disp_entry),
    .disp_offset     (disp_offset),
    .disp_active     (disp_active[7:4]),
    .disp_index      (disp_index[255:128]),
    .addr_valid      (slice_addr_valid[1]),
    .addr_live       (addr_live[7:4]),
    .addr_straddle   (addr_straddle[7:4]),
    .addr_line       (addr_line[335:168]),
    .addr_same       (slice_addr_same[5:3]),
    .addr_next       (slice_addr_next[5:3]),
    .notice_valid    (notice_valid),
    .notice_fetch    (notice_fetch),
    .notice_tag      (notice_tag),
    .notice_parts    (notice_parts[15:8]),
    .beat_valid      (beat_valid),
    .beat_fill       (beat_fill),
    .beat_slot       (beat_slot),
    .beat_data       (beat_data),
    .merge_valid     (merge_valid),
    .merge_bypass    (merge_bypass),
    .merge_slot      (merge_slot),
    .merge_fetch     (merge_fetch),
    .wbcmd_valid     (wbcmd_valid),
    .wbcmd_fetch     (wbcmd_fetch),
    .wbcmd_component (wbcmd_component),
    .wbout_mask      (wbout_mask[7:4]),
    .wbout_data      (wbout_data[255:128])
  );

  vfu_slice u_slice_2 (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .disp_valid      (disp_valid),
    .disp_fetch      (disp_fetch),
    .disp_entry      (disp_entry),
    .disp_offset     (disp_offset),
    .disp_active     (disp_active[11:8]),
    .disp_index      (disp_index[383:256]),
    .addr_valid      (slice_addr_valid[2]),
    .addr_live       (addr_live[11:8]),
    .addr_straddle   (addr_straddle[11:8]),
    .addr_line       (addr_line[503:336]),
    .addr_same       (slice_addr_same[8:6]),
    .addr_next       (slice_addr_next[8:6]),
    .notice_valid    (notice_valid),
    .notice_fetch    (notice_fetch),
    .notice_tag      (notice_tag),
    .notice_parts    (notice_parts[23:16]),
    .beat_valid      (beat_valid),
    .beat_fill       (beat_fill),
    .beat_slot       (beat_slot),
    .beat_data       (beat_data),
    .merge_valid     (merge_valid),
    .merge_bypass    (merge_bypass),
    .merge_slot      (merge_slot),
    .merge_fetch     (merge_fetch),
    .wbcmd_valid     (wbcmd_valid),
    .wbcmd_fetch     (wbcmd_fetch),
    .wbcmd_component (wbcmd_component),
    .wbout_mask      (wbout_mask[11:8]),
    .wbout_data      (wbout_data[383:256])
  );

  vfu_slice u_slice_3 (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .disp_valid      (disp_valid),
    .disp_fetch      (disp_fetch),
    .disp_entry      (disp_entry),
    .disp_offset     (disp_offset),
    .disp_active     (disp_active[15:12]),
    .disp_index      (disp_index[511:384]),
    .addr_valid      (slice_addr_valid[3]),
    .addr_live       (addr_live[15:12]),
    .addr_straddle   (addr_straddle[15:12]),
    .addr_line       (addr_line[671:504]),
    .addr_same       (slice_addr_same[11:9]),
    .addr_next       (slice_addr_next[11:9]),
    .notice_valid    (notice_valid),
    .notice_fetch    (notice_fetch),
    .notice_tag      (notice_tag),
    .notice_parts    (notice_parts[31:24]),
    .beat_valid      (beat_valid),
    .beat_fill       (beat_fill),
    .beat_slot       (beat_slot),
    .beat_data       (beat_data),
    .merge_valid     (merge_valid),
    .merge_bypass    (merge_bypass),
    .merge_slot      (merge_slot),
    .merge_fetch     (merge_fetch),
    .wbcmd_valid     (wbcmd_valid),
    .wbcmd_fetch     (wbcmd_fetch),
    .wbcmd_component (wbcmd_component),
    .wbout_mask      (wbout_mask[15:12]),
    .wbout_data      (wbout_data[511:384])
  );

  vfu_slice u_slice_4 (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16]),
    .disp_valid      (disp_valid),
    .disp_fetch      (disp_fetch),
    .disp_entry      (disp_entry),
    .disp_offset     (disp_offset),
    .disp_active     (disp_active[19:16]),
    .disp_index      (disp_index[639:512]),
    .addr_valid      (slice_addr_valid[4]),
    .addr_live       (addr_live[19:16]),
    .addr_straddle   (addr_straddle[19:16]),
    .addr_line       (addr_line[839:672]),
    .addr_same       (slice_addr_same[14:12]),
    .addr_next       (slice_addr_next[14:12]),
    .notice_valid    (notice_valid),
    .notice_fetch    (notice_fetch),
    .notice_tag      (notice_tag),
    .notice_parts    (notice_parts[39:32]),
    .beat_valid      (beat_valid),
    .beat_fill       (beat_fill),
    .beat_slot       (beat_slot),
    .beat_data       (beat_data),
    .merge_valid     (merge_valid),
    .merge_bypass    (merge_bypass),
    .merge_slot      (merge_slot),
    .merge_fetch     (merge_fetch),
    .wbcmd_valid     (wbcmd_valid),
    .wbcmd_fetch     (wbcmd_fetch),
    .wbcmd_component (wbcmd_component),
    .wbout_mask      (wbout_mask[19:16]),
    .wbout_data      (wbout_data[639:512])
  );

  vfu_slice u_slice_5 (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:20]),
    .scan_out        (scan_out[23:20]),
    .disp_valid      (disp_valid),
    .disp_fetch      (disp_fetch),
    .disp_entry      (disp_entry),
    .disp_offset     (disp_offset),
    .disp_active     (disp_active[23:20]),
    .disp_index      (disp_index[767:640]),
    .addr_valid      (slice_addr_valid[5]),
    .addr_live       (addr_live[23:20]),
    .addr_straddle   (addr_straddle[23:20]),
    .addr_line       (addr_line[1007:840]),
    .addr_same       (slice_addr_same[17:15]),
    .addr_next       (slice_addr_next[17:15]),
    .notice_valid    (notice_valid),
    .notice_fetch    (notice_fetch),
    .notice_tag      (notice_tag),
    .notice_parts    (notice_parts[47:40]),
    .beat_valid      (beat_valid),
    .beat_fill       (beat_fill),
    .beat_slot       (beat_slot),
    .beat_data       (beat_data),
    .merge_valid     (merge_valid),
    .merge_bypass    (merge_bypass),
    .merge_slot      (merge_slot),
    .merge_fetch     (merge_fetch),
    .wbcmd_valid     (wbcmd_valid),
    .wbcmd_fetch     (wbcmd_fetch),
    .wbcmd_component (wbcmd_component),
    .wbout_mask      (wbout_mask[23:20]),
    .wbout_data      (wbout_data[767:640])
  );

  vfu_slice u_slice_6 (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[27:24]),
    .scan_out        (scan_out[27:24]),
    .disp_valid      (disp_valid),
    .disp_fetch      (disp_fetch),
    .disp_entry      (disp_entry),
    .disp_offset     (disp_offset),
    .disp_active     (disp_active[27:24]),
    .disp_index      (disp_index[895:768]),
    .addr_valid      (slice_addr_valid[6]),
    .addr_live       (addr_live[27:24]),
    .addr_straddle   (addr_straddle[27:24]),
    .addr_line       (addr_line[1175:1008]),
    .addr_same       (slice_addr_same[20:18]),
    .addr_next       (slice_addr_next[20:18]),
    .notice_valid    (notice_valid),
    .notice_fetch    (notice_fetch),
    .notice_tag      (notice_tag),
    .notice_parts    (notice_parts[55:48]),
    .beat_valid      (beat_valid),
    .beat_fill       (beat_fill),
    .beat_slot       (beat_slot),
    .beat_data       (beat_data),
    .merge_valid     (merge_valid),
    .merge_bypass    (merge_bypass),
    .merge_slot      (merge_slot),
    .merge_fetch     (merge_fetch),
    .wbcmd_valid     (wbcmd_valid),
    .wbcmd_fetch     (wbcmd_fetch),
    .wbcmd_component (wbcmd_component),
    .wbout_mask      (wbout_mask[27:24]),
    .wbout_data      (wbout_data[895:768])
  );

  vfu_slice u_slice_7 (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:28]),
    .scan_out        (scan_out[31:28]),
    .disp_valid      (disp_valid),
    .disp_fetch      (disp_fetch),
    .disp_entry      (disp_entry),
    .disp_offset     (disp_offset),
    .disp_active     (disp_active[31:28]),
    .disp_index      (disp_index[1023:896]),
    .addr_valid      (slice_addr_valid[7]),
    .addr_live       (addr_live[31:28]),
    .addr_straddle   (addr_straddle[31:28]),
    .addr_line       (addr_line[1343:1176]),
    .addr_same       (slice_addr_same[23:21]),
    .addr_next       (slice_addr_next[23:21]),
    .notice_valid    (notice_valid),
    .notice_fetch    (notice_fetch),
    .notice_tag      (notice_tag),
    .notice_parts    (notice_parts[63:56]),
    .beat_valid      (beat_valid),
    .beat_fill       (beat_fill),
    .beat_slot       (beat_slot),
    .beat_data       (beat_data),
    .merge_valid     (merge_valid),
    .merge_bypass    (merge_bypass),
    .merge_slot      (merge_slot),
    .merge_fetch     (merge_fetch),
    .wbcmd_valid     (wbcmd_valid),
    .wbcmd_fetch     (wbcmd_fetch),
    .wbcmd_component (wbcmd_component),
    .wbout_mask      (wbout_mask[31:28]),
    .wbout_data      (wbout_data[1023:896])
  );

  // The top's own chains are stitched after synthesis
  assign scan_out[SCAN_CHAINS-1:SLICES*SLICE_CHAINS] = '0;

endmodule
