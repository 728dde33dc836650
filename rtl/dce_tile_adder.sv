module dce_tile_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  // Kogge-Stone carry tree, written out so that synthesis keeps a
  // logarithmic carry path instead of mapping a ripple adder
  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] carry_generate;
  logic [WIDTH-1:0] carry_propagate;

  assign half_sum = a ^ b;

  always_comb begin
    carry_generate = a & b;
    carry_propagate = half_sum;
    for (int level = 0; level < LEVELS; level++) begin
      carry_generate = carry_generate | (carry_propagate & (carry_generate << (1 << level)));
      carry_propagate = carry_propagate & (carry_propagate << (1 << level));
    end
  end

  assign sum = half_sum ^ (carry_generate << 1);

endmodule
