module hadar_dce_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import dce_tests_pkg::*;

  dce_tb_if bus ();

  hadar_dce dut (
    .clk_core(bus.clk_core),
    .clk_cfg(bus.clk_cfg),
    .rst_core_n(bus.rst_core_n),
    .rst_cfg_n(bus.rst_cfg_n),
    .act_tdata(bus.act_tdata),
    .act_tvalid(bus.act_tvalid),
    .act_tready(bus.act_tready),
    .act_tlast(bus.act_tlast),
    .wgt_tdata(bus.wgt_tdata),
    .wgt_tvalid(bus.wgt_tvalid),
    .wgt_tready(bus.wgt_tready),
    .wgt_tlast(bus.wgt_tlast),
    .res_tdata(bus.res_tdata),
    .res_tvalid(bus.res_tvalid),
    .res_tready(bus.res_tready),
    .res_tlast(bus.res_tlast),
    .cfg_req(bus.cfg_req),
    .cfg_we(bus.cfg_we),
    .cfg_addr(bus.cfg_addr),
    .cfg_wdata(bus.cfg_wdata),
    .cfg_ack(bus.cfg_ack),
    .cfg_rdata(bus.cfg_rdata),
    .scan_en(bus.scan_en),
    .scan_in(bus.scan_in),
    .scan_out(bus.scan_out)
  );

  dce_tests bench;

  initial begin
    bench = new(bus);
    bench.main();
  end

endmodule
