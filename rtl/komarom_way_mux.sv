// Four-way multiplexer of half-lines from one macro group, one-hot select
module komarom_way_mux (
  input  logic [3:0][255:0] way_data,
  input  logic [3:0]        select,
  output logic [255:0]      data
);

  always_comb begin
    data = '0;
    for (int way = 0; way < 4; way++) begin
      data = data | (way_data[way] & {256{select[way]}});
    end
  end

endmodule
