module dce_tile_requant
  import dce_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  input  logic                                 layer_start,
  input  logic [TILE_OUTPUTS*16-1:0]           layer_multiplier,
  input  logic [TILE_OUTPUTS*5-1:0]            layer_shift,

  input  logic                                 total_valid,
  input  logic [TILE_OUTPUTS-1:0][PSUM_W-1:0]  total,

  output logic                                 result_valid,
  output logic [TILE_RES_W-1:0]                result
);

  localparam int PRODUCT_W = PSUM_W + 16;
  localparam int ROWS = 17;
  localparam int HELD_ROWS = 4;

  logic [2:1] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      result_valid <= 1'b0;
    end else begin
      valid <= {valid[1], total_valid};
      result_valid <= valid[2];
    end
  end

  // clock gates
  logic layer_clk;
  logic rows_clk;
  logic product_clk;
  logic result_clk;

  dce_clock_gate u_layer_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(layer_start),
    .test_enable(scan_en),
    .gated_clk(layer_clk)
  );

  dce_clock_gate u_rows_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(total_valid),
    .test_enable(scan_en),
    .gated_clk(rows_clk)
  );

  dce_clock_gate u_product_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(valid[1]),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  dce_clock_gate u_result_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(valid[2]),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  logic [TILE_OUTPUTS-1:0][7:0] clamped;

  for (genvar o = 0; o < TILE_OUTPUTS; o++) begin : channel
    logic [15:0] multiplier;
    logic [4:0] shift;
    logic [PRODUCT_W-1:0] bias;
    logic [16:0] negated;
    logic [PSUM_W-1:0] offset_total;
    logic [ROWS-1:0][PRODUCT_W-1:0] rows;
    logic [HELD_ROWS-1:0][PRODUCT_W-1:0] reduced;
    logic [HELD_ROWS-1:0][PRODUCT_W-1:0] reduced_q;
    logic [1:0][PRODUCT_W-1:0] final_rows;
    logic [PRODUCT_W-1:0] rounded;
    logic [PRODUCT_W-1:7] limit;
    logic [PRODUCT_W-1:0] product;
    logic [7:0] shifted;
    logic overflow;
    logic [7:0] saturated;

    // layer constants
    // The layer registers load one edge after the edge that samples
    // layer_start at the port. The rows stage samples the multiplier 7 edges
    // and the result stage the shift 9 edges after the edge that samples a
    // step, so layer_start must come at least 8 cycles after the previous
    // layer's last voxel step.
    //
    // The multiplier array works on total + 2^31, which is never negative.
    // The bias row takes back m * 2^31 and adds the rounding 2^(s-1), whose
    // bits lie below bit 31, so the two fields only need to be placed.
    dce_tile_adder #(
      .WIDTH(17)
    ) u_negate (
      .a(~{1'b0, layer_multiplier[16*o +: 16]}),
      .b(17'd1),
      .sum(negated)
    );

    always_ff @(posedge layer_clk) begin
      multiplier <= layer_multiplier[16*o +: 16];
      shift <= layer_shift[5*o +: 5];
      bias[PRODUCT_W-1:PSUM_W-1] <= negated;
      bias[PSUM_W-2:0] <= (PSUM_W - 1)'((64'd1 << layer_shift[5*o +: 5]) >> 1);
      limit <= {(PRODUCT_W - 7){1'b1}} << layer_shift[5*o +: 5];
    end

    // multiplier rows
    assign offset_total = total[o] ^ {1'b1, {(PSUM_W - 1){1'b0}}};

    for (genvar j = 0; j < 16; j++) begin : row
      assign rows[j] = PRODUCT_W'(offset_total & {PSUM_W{multiplier[j]}}) << j;
    end

    assign rows[ROWS-1] = bias;

    dce_tile_compressor #(
      .WIDTH(PRODUCT_W),
      .ROWS_IN(ROWS),
      .ROWS_OUT(HELD_ROWS)
    ) u_rows (
      .rows_in(rows),
      .rows_out(reduced)
    );

    always_ff @(posedge rows_clk) begin
      reduced_q <= reduced;
    end

    // product with rounding
    dce_tile_compressor #(
      .WIDTH(PRODUCT_W),
      .ROWS_IN(HELD_ROWS),
      .ROWS_OUT(2)
    ) u_final (
      .rows_in(reduced_q),
      .rows_out(final_rows)
    );

    dce_tile_adder #(
      .WIDTH(PRODUCT_W)
    ) u_adder (
      .a(final_rows[0]),
      .b(final_rows[1]),
      .sum(rounded)
    );

    always_ff @(posedge product_clk) begin
      product <= rounded;
    end

    // shift and clamp
    // The shifted value fits in 8 bits when the product's bits from 7 + s up
    // all equal its sign. Checking them through the layer's limit mask keeps
    // the clamp beside the shifter instead of behind it. The low byte never
    // reaches past bit 38, so a plain shift gives it.
    assign shifted = 8'(product >> shift);
    assign overflow = |((product[PRODUCT_W-1:7] ^ {(PRODUCT_W - 7){product[PRODUCT_W-1]}}) & limit);

    always_comb begin
      if (!overflow) begin
        saturated = shifted;
      end else if (product[PRODUCT_W-1]) begin
        saturated = 8'h80;
      end else begin
        saturated = 8'h7f;
      end
    end

    assign clamped[o] = saturated;
  end

  always_ff @(posedge result_clk) begin
    result <= clamped;
  end

endmodule
