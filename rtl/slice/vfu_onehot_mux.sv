// One-hot multiplexer
module vfu_onehot_mux #(
  parameter int WIDTH = 32,
  parameter int COUNT = 4
) (
  input  logic [COUNT-1:0][WIDTH-1:0] data,
  input  logic [COUNT-1:0]            select,
  output logic [WIDTH-1:0]            result
);

  always_comb begin
    result = '0;
    for (int i = 0; i < COUNT; i++) begin
      result = result | (data[i] & {WIDTH{select[i]}});
    end
  end

endmodule
