module dce_tile
  import dce_pkg::*;
(
  input  logic           clk_core,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic [1:0]     scan_in,
  output logic [1:0]     scan_out,

  input  logic           layer_start,
  input  logic           layer_wgt_half,
  input  logic [31:0]    layer_qmul,
  input  logic [9:0]     layer_qshift,

  input  logic           step_valid,
  input  logic           step_pad,
  input  logic           step_first,
  input  logic [4:0]     step_tap,
  input  logic [7:0]     step_voxel,
  input  logic [127:0]   step_data,

  input  logic           wgt_wr_valid,
  input  logic [7:0]     wgt_wr_addr,
  input  logic [63:0]    wgt_wr_data,
  output logic           wgt_wr_credit,

  output logic           res_valid,
  output logic [15:0]    res_data
);

  // input registers
  logic layer_start_q;
  logic layer_wgt_half_q;
  logic [31:0] layer_qmul_q;
  logic [9:0] layer_qshift_q;
  logic step_valid_q;
  logic step_pad_q;
  logic step_first_q;
  logic [TAP_W-1:0] step_tap_q;
  logic [VOXEL_W-1:0] step_voxel_q;
  logic [ACT_W-1:0] step_data_q;
  logic wgt_wr_valid_q;
  logic [WGT_ADDR_W-1:0] wgt_wr_addr_q;
  logic [WGT_W-1:0] wgt_wr_data_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      layer_start_q <= 1'b0;
      step_valid_q <= 1'b0;
      wgt_wr_valid_q <= 1'b0;
    end else begin
      layer_start_q <= layer_start;
      step_valid_q <= step_valid;
      wgt_wr_valid_q <= wgt_wr_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    layer_wgt_half_q <= layer_wgt_half;
    layer_qmul_q <= layer_qmul;
    layer_qshift_q <= layer_qshift;
    step_pad_q <= step_pad;
    step_first_q <= step_first;
    step_tap_q <= step_tap;
    step_voxel_q <= step_voxel;
    step_data_q <= step_data;
    wgt_wr_addr_q <= wgt_wr_addr;
    wgt_wr_data_q <= wgt_wr_data;
  end

  // step qualifiers
  logic step_active;
  logic sweep_start;

  assign step_active = step_valid_q && !step_pad_q;
  assign sweep_start = step_valid_q && step_first_q;

  // weight buffer
  logic [WORDS_PER_TAP*WGT_W-1:0] shadow;
  logic write_credit;

  dce_tile_weights u_weights (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .layer_start(layer_start_q),
    .layer_half(layer_wgt_half_q),
    .sweep_start(sweep_start),
    .sweep_tap(step_tap_q),
    .write_valid(wgt_wr_valid_q),
    .write_address(wgt_wr_addr_q),
    .write_data(wgt_wr_data_q),
    .write_credit(write_credit),
    .shadow(shadow)
  );

  // multipliers and adder trees
  logic [TILE_OUTPUTS-1:0][PSUM_W-1:0] product_sum;

  dce_tile_mac u_mac (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .step_active(step_active),
    .sweep_start(sweep_start),
    .step_data(step_data_q),
    .shadow(shadow),
    .product_sum(product_sum)
  );

  // partial sums
  logic total_valid;
  logic [TILE_OUTPUTS-1:0][PSUM_W-1:0] total;

  dce_tile_psum u_psum (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .step_active(step_active),
    .step_tap(step_tap_q),
    .step_voxel(step_voxel_q),
    .product_sum(product_sum),
    .total_valid(total_valid),
    .total(total)
  );

  // requantizer
  logic result_valid;
  logic [TILE_RES_W-1:0] result;

  dce_tile_requant u_requant (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .layer_start(layer_start_q),
    .layer_multiplier(layer_qmul_q),
    .layer_shift(layer_qshift_q),
    .total_valid(total_valid),
    .total(total),
    .result_valid(result_valid),
    .result(result)
  );

  // output registers
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      wgt_wr_credit <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      wgt_wr_credit <= write_credit;
      res_valid <= result_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    res_data <= result;
  end

  // the flow stitches the scan chains
  assign scan_out = '0;

endmodule
