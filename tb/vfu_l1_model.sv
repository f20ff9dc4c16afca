// L1 model for the request and return ports
`timescale 1ns/1ps
module vfu_l1_model (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         l1req_valid,
  output logic         l1req_ready,
  input  logic [47:0]  l1req_addr,
  input  logic [7:0]   l1req_tag,

  output logic         l1rsp_valid,
  output logic [7:0]   l1rsp_tag,
  output logic [511:0] l1rsp_data,
  input  logic         l1rsp_credit,

  input  int           latency_min,
  input  int           latency_max,
  input  int           ready_percent,
  input  logic         hold_mode,
  input  int           reorder_percent,
  input  int           stray_percent,
  input  int           duplicate_percent,
  input  logic         hold_all,
  input  logic         late_enable,
  input  logic [7:0]   late_tag,
  input  logic         stray_fill,
  input  int           credit_delay,

  output logic [1:0]   beat_kind,
  output int           credits_held,
  output int           owed_count,
  output longint       credits_granted,
  output longint       beats_sent,
  output int           reorders,
  output int           strays,
  output int           duplicates,
  output int           excess_cycles
);

  import geyser_vfu_reference::*;

  localparam int MAX_CREDITS = 128;
  localparam logic [1:0] KIND_GENUINE = 2'd0;
  localparam logic [1:0] KIND_STRAY = 2'd1;
  localparam logic [1:0] KIND_DUPLICATE = 2'd2;

  typedef struct {
    logic [7:0]  tag;
    logic [47:0] address;
    longint      ready_edge;
  } owed_beat_t;

  owed_beat_t owed [$];
  longint credit_ready [$];
  longint edge_count;
  longint last_ready_edge;
  logic [7:0] last_data_tag;
  logic beat_pending;
  logic [1:0] kind_pending;
  logic [7:0] tag_pending;
  logic [47:0] address_pending;
  logic duplicate_waiting;
  logic [7:0] duplicate_tag;
  logic [47:0] duplicate_address;
  logic holding;
  int hold_cycles;
  int quiet_cycles;
  logic late_done;
  logic [7:0] late_done_tag;
  logic stray_fill_sent;

  initial begin
    owed.delete();
    credit_ready.delete();
    edge_count = 0;
    last_ready_edge = 0;
    last_data_tag = 0;
    beat_pending = 1'b0;
    kind_pending = KIND_GENUINE;
    tag_pending = 0;
    address_pending = 0;
    duplicate_waiting = 1'b0;
    duplicate_tag = 0;
    duplicate_address = 0;
    holding = 1'b0;
    hold_cycles = 0;
    quiet_cycles = 0;
    late_done = 1'b0;
    late_done_tag = 0;
    stray_fill_sent = 1'b0;
    l1req_ready = 1'b0;
    l1rsp_tag = 0;
    l1rsp_data = '0;
    beat_kind = KIND_GENUINE;
    credits_held = 0;
    owed_count = 0;
    credits_granted = 0;
    beats_sent = 0;
    reorders = 0;
    strays = 0;
    duplicates = 0;
    excess_cycles = 0;
  end

  // Nothing is sent while rst_n is low, even a beat already on the wires
  assign l1rsp_valid = beat_pending & rst_n;

  function automatic logic chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  // A credit sampled at edge n is used by a beat sampled at edge n + credit_delay at the earliest
  function automatic logic credit_usable();
    return credit_ready.size() > 0 && credit_ready[0] <= edge_count + 1;
  endfunction

  function automatic logic tag_owed(logic [7:0] tag);
    foreach (owed[i]) begin
      if (owed[i].tag == tag) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    int latency;
    logic granted;
    logic send;
    int pick;
    logic [7:0] stray_tag;

    edge_count = edge_count + 1;
    granted = 1'b0;

    if (!rst_n) begin
      // Discard credits and owed beats, as the reset contract asks
      owed.delete();
      credit_ready.delete();
      credits_held = 0;
      beat_pending <= 1'b0;
      duplicate_waiting = 1'b0;
      holding = 1'b0;
      hold_cycles = 0;
      quiet_cycles = 0;
      last_ready_edge = 0;
      l1req_ready <= chance(ready_percent);
    end else begin
      // Take a request
      if (l1req_valid && l1req_ready) begin
        latency = (latency_max > latency_min) ? int'($urandom_range(latency_max, latency_min)) : latency_min;
        if (latency < 2) begin
          latency = 2;
        end
        if (edge_count + longint'(latency) > last_ready_edge) begin
          last_ready_edge = edge_count + longint'(latency);
        end
        owed.push_back('{tag: l1req_tag, address: l1req_addr, ready_edge: last_ready_edge});
        if (!l1req_tag[7]) begin
          last_data_tag = l1req_tag;
        end
      end

      // Count a credit
      if (l1rsp_credit) begin
        credit_ready.push_back(edge_count + longint'((credit_delay < 1) ? 1 : credit_delay));
        credits_held = credits_held + 1;
        credits_granted = credits_granted + 1;
        granted = 1'b1;
      end
      if (credits_held > MAX_CREDITS) begin
        fail($sformatf("cycle %0d: the L1 holds %0d credits, above 128", edge_count, credits_held));
      end
      // Report the first few cycles with a credit above the owed beats, and count the rest
      if (credits_held > owed.size()) begin
        excess_cycles = excess_cycles + 1;
        if (excess_cycles <= 3) begin
          fail($sformatf("cycle %0d: the L1 holds %0d credits for %0d owed beats (a request %s waiting for l1req_ready)",
                         edge_count, credits_held, owed.size(), (l1req_valid && !l1req_ready) ? "is" : "is not"));
        end
      end

      // Hold beats, then release every credited one back to back
      if (hold_mode) begin
        if (holding) begin
          hold_cycles = hold_cycles + 1;
          quiet_cycles = granted ? 0 : quiet_cycles + 1;
          if ((credits_held > 0 && quiet_cycles >= 8 && owed.size() > 0 && owed[0].ready_edge <= edge_count)
              || hold_cycles > 150) begin
            holding = 1'b0;
          end
        end else if (credits_held == 0 || owed.size() == 0) begin
          holding = 1'b1;
          hold_cycles = 0;
          quiet_cycles = 0;
        end
      end else begin
        holding = 1'b0;
      end

      // Choose the beat sampled at the next edge. The beat for late_tag goes one cycle after
      // the first edge at which it could.
      send = 1'b0;
      if (late_done_tag != late_tag) begin
        late_done = 1'b0;
      end
      if (!stray_fill) begin
        stray_fill_sent = 1'b0;
      end
      // One stray fill beat for entry 127 on request, even while beats are held
      if (stray_fill && !stray_fill_sent && credit_usable()) begin
        send = 1'b1;
        kind_pending = KIND_STRAY;
        tag_pending = 8'hFF;
        address_pending = {16'($urandom()), $urandom() & 32'hFFFF_FFC0};
        strays = strays + 1;
        stray_fill_sent = 1'b1;
      end else if (late_enable && !late_done && credit_usable() && !holding && !hold_all && owed.size() > 0
          && owed[0].tag == late_tag && owed[0].ready_edge <= edge_count + 1) begin
        late_done = 1'b1;
        late_done_tag = late_tag;
        $display("L1: beat for tag %h held one cycle beyond its earliest edge", late_tag);
      end else if (credit_usable() && !holding && !hold_all) begin
        if (duplicate_waiting) begin
          send = 1'b1;
          kind_pending = KIND_DUPLICATE;
          tag_pending = duplicate_tag;
          address_pending = duplicate_address;
          duplicate_waiting = 1'b0;
          duplicates = duplicates + 1;
        end else if (stray_percent > 0 && owed.size() < 48 && chance(stray_percent)) begin
          send = 1'b1;
          kind_pending = KIND_STRAY;
          stray_tag = chance(50) ? {1'b0, last_data_tag[6:0] + 7'd64} : 8'hFF;
          if (!stray_tag[7] && tag_owed(stray_tag)) begin
            stray_tag = 8'hFF;
          end
          tag_pending = stray_tag;
          address_pending = {16'($urandom()), $urandom() & 32'hFFFF_FFC0};
          strays = strays + 1;
        end else if (owed.size() > 0 && owed[0].ready_edge <= edge_count + 1) begin
          pick = 0;
          if (reorder_percent > 0 && owed.size() > 1 && !owed[0].tag[7] && !owed[1].tag[7]
              && owed[1].ready_edge <= edge_count + 1 && chance(reorder_percent)) begin
            pick = 1;
            reorders = reorders + 1;
          end
          send = 1'b1;
          kind_pending = KIND_GENUINE;
          tag_pending = owed[pick].tag;
          address_pending = owed[pick].address;
          owed.delete(pick);
          if (duplicate_percent > 0 && !tag_pending[7] && chance(duplicate_percent)) begin
            duplicate_waiting = 1'b1;
            duplicate_tag = tag_pending;
            duplicate_address = address_pending;
          end
        end
      end

      if (send) begin
        void'(credit_ready.pop_front());
        credits_held = credits_held - 1;
        beats_sent = beats_sent + 1;
        beat_pending <= 1'b1;
        beat_kind <= kind_pending;
        l1rsp_tag <= tag_pending;
        l1rsp_data <= read_line(address_pending[47:6]);
      end else begin
        beat_pending <= 1'b0;
      end

      l1req_ready <= chance(ready_percent);
    end

    owed_count = owed.size();
  end

endmodule
