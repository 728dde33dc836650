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

endmodule
