module hadar_dce
  import dce_pkg::*;
(
  input  logic           clk_core,
  input  logic           clk_cfg,
  input  logic           rst_core_n,
  input  logic           rst_cfg_n,

  input  logic [127:0]   act_tdata,
  input  logic           act_tvalid,
  output logic           act_tready,
  input  logic           act_tlast,

  input  logic [63:0]    wgt_tdata,
  input  logic           wgt_tvalid,
  output logic           wgt_tready,
  input  logic           wgt_tlast,

  output logic [63:0]    res_tdata,
  output logic           res_tvalid,
  input  logic           res_tready,
  output logic           res_tlast,

  input  logic           cfg_req,
  input  logic           cfg_we,
  input  logic [7:0]     cfg_addr,
  input  logic [31:0]    cfg_wdata,
  output logic           cfg_ack,
  output logic [31:0]    cfg_rdata,

  input  logic           scan_en,
  input  logic [12:0]    scan_in,
  output logic [12:0]    scan_out
);

endmodule
