module dce_tile_compressor #(
  parameter int WIDTH = 16,
  parameter int ROWS_IN = 8,
  parameter int ROWS_OUT = 2
) (
  input  logic [ROWS_IN-1:0][WIDTH-1:0]  rows_in,
  output logic [ROWS_OUT-1:0][WIDTH-1:0] rows_out
);

  localparam int GROUPS = ROWS_IN / 3;
  localparam int ROWS_NEXT = 2 * GROUPS + ROWS_IN % 3;

  // Every level keeps the sum modulo 2^WIDTH. The carry out of the top bit is
  // dropped, so callers size WIDTH for the exact sum they need.
  if (ROWS_IN == ROWS_OUT) begin : done
    assign rows_out = rows_in;
  end else if (ROWS_IN > ROWS_OUT && GROUPS > 0) begin : level
    logic [ROWS_NEXT-1:0][WIDTH-1:0] rows_next;

    // full adders on groups of three rows
    for (genvar g = 0; g < GROUPS; g++) begin : adder
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = rows_in[3*g];
      assign b = rows_in[3*g+1];
      assign c = rows_in[3*g+2];
      assign rows_next[2*g] = a ^ b ^ c;
      assign rows_next[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    // rows left over
    for (genvar r = 3 * GROUPS; r < ROWS_IN; r++) begin : pass
      assign rows_next[r-GROUPS] = rows_in[r];
    end

    dce_tile_compressor #(
      .WIDTH(WIDTH),
      .ROWS_IN(ROWS_NEXT),
      .ROWS_OUT(ROWS_OUT)
    ) u_next (
      .rows_in(rows_next),
      .rows_out(rows_out)
    );
  end else begin : unreachable
    $error("dce_tile_compressor cannot reduce %0d rows to %0d", ROWS_IN, ROWS_OUT);
  end

endmodule
