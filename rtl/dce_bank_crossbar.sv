module dce_bank_crossbar
  import dce_pkg::*;
(
  input  logic [BANKS-1:0][ACT_W-1:0]      bank_data,
  input  logic [GENERATORS-1:0]            read,
  input  logic [GENERATORS-1:0][2:0]       source,
  output logic [GENERATORS-1:0][ACT_W-1:0] step_data
);

  always_comb begin
    for (int g = 0; g < GENERATORS; g++) begin
      step_data[g] = read[g] ? bank_data[source[g]] : '0;
    end
  end

endmodule
