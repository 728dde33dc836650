module dce_tile_mac
  import dce_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,

  input  logic                                      step_active,
  input  logic                                      sweep_start,
  input  logic [ACT_W-1:0]                          step_data,
  input  logic [TILE_OUTPUTS*CHANNELS*8-1:0]        shadow,

  output logic [TILE_OUTPUTS-1:0][PSUM_W-1:0]       product_sum
);

  localparam int WEIGHT_W = TILE_OUTPUTS * CHANNELS * 8;
  localparam int PRODUCT_W = 16;
  localparam int SUM_W = PRODUCT_W + $clog2(CHANNELS);
  localparam int TREE_ROWS = 2 * CHANNELS + 1;
  localparam int MIDDLE_ROWS = 7;

  // stage valid bits, stage k being k cycles after the input register
  logic [4:1] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[3:1], step_active};
    end
  end

  // clock gates
  logic operand_clk;
  logic weight_clk;
  logic product_clk;
  logic middle_clk;
  logic final_clk;
  logic sum_clk;

  dce_clock_gate u_operand_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(step_active),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  dce_clock_gate u_weight_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(sweep_start),
    .test_enable(scan_en),
    .gated_clk(weight_clk)
  );

  dce_clock_gate u_product_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(valid[1]),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  dce_clock_gate u_middle_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(valid[2]),
    .test_enable(scan_en),
    .gated_clk(middle_clk)
  );

  dce_clock_gate u_final_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(valid[3]),
    .test_enable(scan_en),
    .gated_clk(final_clk)
  );

  dce_clock_gate u_sum_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(valid[4]),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  // operand registers
  logic [ACT_W-1:0] activation;
  logic [WEIGHT_W-1:0] weight;

  always_ff @(posedge operand_clk) begin
    activation <= step_data;
  end

  always_ff @(posedge weight_clk) begin
    weight <= shadow;
  end

  // multipliers, reduced to two rows each
  logic [TILE_OUTPUTS-1:0][CHANNELS-1:0][1:0][PRODUCT_W-1:0] product_rows;

  for (genvar o = 0; o < TILE_OUTPUTS; o++) begin : output_channel
    for (genvar i = 0; i < CHANNELS; i++) begin : input_channel
      logic [7:0] a;
      logic [7:0] w;
      logic [7:0][PRODUCT_W-1:0] partial;
      logic [1:0][PRODUCT_W-1:0] reduced;
      logic [1:0][PRODUCT_W-1:0] reduced_q;

      assign a = activation[8*i +: 8];
      assign w = weight[CHANNELS*8*o + 8*i +: 8];

      // Baugh-Wooley rows: the bits that hold exactly one sign bit are
      // inverted, so the rows add up to a*w + 2^15 - 2^8 with no sign
      // extension.
      for (genvar j = 0; j < 8; j++) begin : row
        logic [7:0] bits;

        assign bits = a & {8{w[j]}};

        if (j == 7) begin : sign_row
          assign partial[j] = PRODUCT_W'({bits[7], ~bits[6:0]}) << j;
        end else begin : plain_row
          assign partial[j] = PRODUCT_W'({~bits[7], bits[6:0]}) << j;
        end
      end

      dce_tile_compressor #(
        .WIDTH(PRODUCT_W),
        .ROWS_IN(8),
        .ROWS_OUT(2)
      ) u_rows (
        .rows_in(partial),
        .rows_out(reduced)
      );

      always_ff @(posedge product_clk) begin
        reduced_q <= reduced;
      end

      assign product_rows[o][i] = reduced_q;
    end
  end

  // adder trees
  for (genvar o = 0; o < TILE_OUTPUTS; o++) begin : tree
    logic [TREE_ROWS-1:0][SUM_W-1:0] rows;
    logic [MIDDLE_ROWS-1:0][SUM_W-1:0] middle;
    logic [MIDDLE_ROWS-1:0][SUM_W-1:0] middle_q;
    logic [1:0][SUM_W-1:0] final_rows;
    logic [1:0][SUM_W-1:0] final_q;
    logic [SUM_W-1:0] total;
    logic [SUM_W-1:0] sum_q;

    for (genvar i = 0; i < CHANNELS; i++) begin : product
      assign rows[2*i] = SUM_W'(product_rows[o][i][0]);
      assign rows[2*i+1] = SUM_W'(product_rows[o][i][1]);
    end

    // The products' rows add up to the sum of the products plus 2^19 - 2^12.
    // This row brings the offset to 2^19, which keeps every row positive and
    // the total below 2^20.
    assign rows[TREE_ROWS-1] = SUM_W'(CHANNELS * 256);

    dce_tile_compressor #(
      .WIDTH(SUM_W),
      .ROWS_IN(TREE_ROWS),
      .ROWS_OUT(MIDDLE_ROWS)
    ) u_upper (
      .rows_in(rows),
      .rows_out(middle)
    );

    always_ff @(posedge middle_clk) begin
      middle_q <= middle;
    end

    dce_tile_compressor #(
      .WIDTH(SUM_W),
      .ROWS_IN(MIDDLE_ROWS),
      .ROWS_OUT(2)
    ) u_lower (
      .rows_in(middle_q),
      .rows_out(final_rows)
    );

    always_ff @(posedge final_clk) begin
      final_q <= final_rows;
    end

    dce_tile_adder #(
      .WIDTH(SUM_W)
    ) u_adder (
      .a(final_q[0]),
      .b(final_q[1]),
      .sum(total)
    );

    // remove the offset of 2^19

    always_ff @(posedge sum_clk) begin
      sum_q <= {~total[SUM_W-1], total[SUM_W-2:0]};
    end

    assign product_sum[o] = PSUM_W'($signed(sum_q));
  end

endmodule
