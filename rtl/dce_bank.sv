module dce_bank
  import dce_pkg::*;
(
  input  logic           clk_core,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic [1:0]     scan_in,
  output logic [1:0]     scan_out,

  input  logic           fill_start,
  input  logic [14:0]    fill_extent,
  input  logic [1:0]     fill_dilation,
  input  logic           fill_base,
  input  logic           fill_valid,
  input  logic [127:0]   fill_data,
  output logic           fill_ready,
  output logic           fill_done,

  input  logic           round_valid,
  input  logic [11:0]    round_class,
  input  logic [14:0]    round_extent,
  input  logic [1:0]     round_dilation,
  input  logic           round_base,
  output logic           round_start,
  output logic           round_done,

  input  logic [3:0]     gen_stall,

  output logic [3:0]     step_valid,
  output logic [3:0]     step_pad,
  output logic [3:0]     step_first,
  output logic [19:0]    step_tap,
  output logic [31:0]    step_voxel,
  output logic [511:0]   step_data
);

endmodule
