module dce_command
  import dce_pkg::*;
(
  input  logic          clk_core,
  input  logic          rst_n,
  input  logic          port_rst_n,
  input  logic          scan_en,

  input  logic          port_toggle,
  input  logic [1:0]    port_op,
  input  logic          port_slot,
  input  logic [14:0]   port_extent,
  input  logic [8:0]    port_voxels,
  input  logic [1:0]    port_dilation,
  input  logic          port_four_outputs,
  input  logic [1:0]    port_act_half,
  input  logic          port_wgt_half,
  input  logic [63:0]   port_qmul,
  input  logic [19:0]   port_qshift,

  output logic          command_valid,
  output logic [1:0]    command_op,
  output logic          command_slot,
  output logic [14:0]   command_extent,
  output logic [8:0]    command_voxels,
  output logic [1:0]    command_dilation,
  output logic          command_four_outputs,
  output logic [1:0]    command_act_half,
  output logic          command_wgt_half,
  output logic [63:0]   command_qmul,
  output logic [19:0]   command_qshift,
  input  logic [2:0]    command_code,

  output logic          answer_toggle,
  output logic [2:0]    answer_code
);

  logic toggle_sync;
  logic toggle_seen;
  logic arrived;
  logic copy_clk;

  dce_sync2 u_toggle_sync (
    .clk(clk_core),
    .d(port_toggle),
    .q(toggle_sync)
  );

  // The detector follows the synchronizer in every cycle, so a toggle that
  // changes while either side is in reset makes no command.
  always_ff @(posedge clk_core) begin
    toggle_seen <= toggle_sync;
  end

  assign arrived = toggle_sync != toggle_seen && port_rst_n;

  // payload copy
  dce_clock_gate u_copy_gate (
    .clk(clk_core),
    .rst_n(rst_n),
    .enable(arrived),
    .test_enable(scan_en),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    command_op <= port_op;
    command_slot <= port_slot;
    command_extent <= port_extent;
    command_voxels <= port_voxels;
    command_dilation <= port_dilation;
    command_four_outputs <= port_four_outputs;
    command_act_half <= port_act_half;
    command_wgt_half <= port_wgt_half;
    command_qmul <= port_qmul;
    command_qshift <= port_qshift;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= arrived;
    end
  end

  // A toggle cleared by the core reset can reach the port before the port
  // sees the reset, so the code read with it must then be CORE_RESET.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      answer_code <= RESP_CORE_RESET[2:0];
    end else if (command_valid) begin
      answer_code <= command_code;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n || !port_rst_n) begin
      answer_toggle <= 1'b0;
    end else if (command_valid) begin
      answer_toggle <= !answer_toggle;
    end
  end

endmodule
