// Configuration registers
module vfu_registers
  import vfu_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_reset,

  input  logic                  access,
  input  logic                  access_write,
  input  logic [5:0]            access_register,
  input  logic [31:0]           access_data,
  output logic [31:0]           read_data,

  input  logic                  set_order,
  input  logic                  set_dropped,

  output logic [ADDR_BITS-1:6]  table_base,
  output logic                  enable
);

  localparam logic [5:0] TABLE_BASE_LO = 6'd0;
  localparam logic [5:0] TABLE_BASE_HI = 6'd1;
  localparam logic [5:0] CONTROL = 6'd2;
  localparam logic [5:0] STATUS = 6'd3;

  logic [31:6] base_low;
  logic [15:0] base_high;
  logic [1:0]  status;
  logic        write;
  logic [1:0]  status_clear;

  assign write = access & access_write;

  // A bit set by the return port in the cycle of a clear stays set
  assign status_clear = (write && access_register == STATUS) ? access_data[1:0] : 2'b00;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      base_low <= '0;
      base_high <= '0;
      enable <= 1'b0;
      status <= '0;
    end else begin
      if (write && access_register == TABLE_BASE_LO) begin
        base_low <= access_data[31:6];
      end
      if (write && access_register == TABLE_BASE_HI) begin
        base_high <= access_data[15:0];
      end
      if (write && access_register == CONTROL) begin
        enable <= access_data[0];
      end
      status <= (status & ~status_clear) | {set_dropped, set_order};
    end
  end

  always_comb begin
    case (access_register)
      TABLE_BASE_LO: read_data = {base_low, 6'b0};
      TABLE_BASE_HI: read_data = {16'b0, base_high};
      CONTROL: read_data = {31'b0, enable};
      STATUS: read_data = {30'b0, status};
      default: read_data = '0;
    endcase
  end

  assign table_base = {base_high, base_low};

endmodule
