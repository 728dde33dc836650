interface dce_tb_if;
  timeunit 1ns;
  timeprecision 1ps;

  // design ports
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic [127:0] act_tdata = '0;
  logic act_tvalid = 1'b0;
  logic act_tready;
  logic act_tlast = 1'b0;
  logic [63:0] wgt_tdata = '0;
  logic wgt_tvalid = 1'b0;
  logic wgt_tready;
  logic wgt_tlast = 1'b0;
  logic [63:0] res_tdata;
  logic res_tvalid;
  logic res_tready = 1'b0;
  logic res_tlast;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic [12:0] scan_in = '0;
  logic [12:0] scan_out;

  // next values, set by the bench
  logic rst_core_n_next = 1'b0;
  logic rst_cfg_n_next = 1'b0;
  logic [127:0] act_tdata_next = '0;
  logic act_tvalid_next = 1'b0;
  logic act_tlast_next = 1'b0;
  logic [63:0] wgt_tdata_next = '0;
  logic wgt_tvalid_next = 1'b0;
  logic wgt_tlast_next = 1'b0;
  logic res_tready_next = 1'b0;
  logic cfg_req_next = 1'b0;
  logic cfg_we_next = 1'b0;
  logic [7:0] cfg_addr_next = '0;
  logic [31:0] cfg_wdata_next = '0;
  event core_drive;
  event cfg_drive;
  event reset_drive;

  // The ports are written here and never by a class through the virtual interface. Verilator 5.046 does not
  // re-evaluate logic that only such writes feed, so a gate netlist would keep its input gates at their
  // values from time zero. The bench sets a group's next values and then triggers its event, so each port
  // changes in the time step in which the bench computes it, which for the resets is clear of any clock edge.
  always @(core_drive) begin
    act_tdata <= act_tdata_next;
    act_tvalid <= act_tvalid_next;
    act_tlast <= act_tlast_next;
    wgt_tdata <= wgt_tdata_next;
    wgt_tvalid <= wgt_tvalid_next;
    wgt_tlast <= wgt_tlast_next;
    res_tready <= res_tready_next;
  end

  always @(cfg_drive) begin
    cfg_req <= cfg_req_next;
    cfg_we <= cfg_we_next;
    cfg_addr <= cfg_addr_next;
    cfg_wdata <= cfg_wdata_next;
  end

  always @(reset_drive) begin
    rst_core_n <= rst_core_n_next;
    rst_cfg_n <= rst_cfg_n_next;
  end

  // clocks
  // They toggle here and not in a class task, because Verilator then takes a gated register's data after the
  // flops that feed it have already moved on the same edge.
  real core_half = 0.5;
  real cfg_half = 5.0;
  real cfg_offset = 0.0;
  logic clocks_run = 1'b0;

  initial begin
    wait (clocks_run);
    forever begin
      #(core_half);
      clk_core = ~clk_core;
    end
  end

  initial begin
    wait (clocks_run);
    #(cfg_offset);
    forever begin
      #(cfg_half);
      clk_cfg = ~clk_cfg;
    end
  end

  // reset models: a two-flop synchronizer a domain, the core's followed by its registered copies
  logic [2:0] core_sync = 3'b000;
  logic core_reset_acted = 1'b1;
  real core_edge_time = 0.0;
  logic [1:0] cfg_sync = 2'b00;
  logic cfg_reset_acted = 1'b1;
  longint cfg_edge = 0;

  always @(posedge clk_core) begin
    core_reset_acted <= !core_sync[2];
    core_sync <= {core_sync[1:0], rst_core_n};
    core_edge_time <= $realtime;
  end

  always @(posedge clk_cfg) begin
    cfg_reset_acted <= !cfg_sync[1];
    cfg_sync <= {cfg_sync[0], rst_cfg_n};
    cfg_edge <= cfg_edge + 1;
  end

endinterface
