module dce_regport
  import dce_pkg::*;
(
  input  logic          clk_cfg,
  input  logic          rst_n,
  input  logic          core_rst_n,
  input  logic          scan_en,

  input  logic          cfg_req,
  input  logic          cfg_we,
  input  logic [7:0]    cfg_addr,
  input  logic [31:0]   cfg_wdata,
  output logic          cfg_ack,
  output logic [31:0]   cfg_rdata,

  output logic          command_toggle,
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

  input  logic          answer_toggle,
  input  logic [2:0]    answer_code,
  input  logic [7:0]    core_status,
  input  logic [7:0]    core_done_gray
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_CHECK,
    PORT_WAIT
  } port_state_t;

  port_state_t state;
  port_state_t next_state;
  logic        acknowledge;
  logic [31:0] response;
  logic        issue;

  logic        request;
  logic        write;
  logic [7:0]  address;
  logic [31:0] wdata;
  logic        ack_hold;
  logic        start;

  logic        hit_descriptor;
  logic        hit_slot;
  logic [2:0]  hit_field;

  logic [5:0]  extent_x [2];
  logic [5:0]  extent_y [2];
  logic [5:0]  extent_z [2];
  logic [1:0]  dilation [2];
  logic        four_outputs [2];
  logic [1:0]  act_half [2];
  logic        wgt_half [2];
  logic [31:0] qmul01 [2];
  logic [31:0] qmul23 [2];
  logic [19:0] qshift [2];

  logic [31:0] descriptor_read;
  logic [31:0] read_value;

  logic [5:0]  check_x;
  logic [5:0]  check_y;
  logic [5:0]  check_z;
  logic [12:0] check_voxels;
  logic        shape_legal;
  logic        mode_legal;
  logic        size_legal;
  logic        command_legal;

  logic        answer_sync;
  logic        answer_seen;
  logic        answer_arrived;
  logic [7:0]  status_sync;
  logic [7:0]  done_sync;
  logic [7:0]  done_count;

  // port input registers
  always_ff @(posedge clk_cfg) begin
    write <= cfg_we;
    address <= cfg_addr;
    wdata <= cfg_wdata;
  end

  always_ff @(posedge clk_cfg) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req;
    end
  end

  // The request register still shows the finished transfer for two edges
  // after the acknowledge register rises, so both of those edges are blocked.
  assign start = request && !cfg_ack && !ack_hold && state == PORT_IDLE;

  // address decode
  assign hit_descriptor = address[7:4] == 4'h1 && address[2:0] <= SLOT_QSHIFT;
  assign hit_slot = address[3];
  assign hit_field = address[2:0];

  // shadow sets
  for (genvar s = 0; s < 2; s++) begin : g_shadow
    logic shape_clk;
    logic mode_clk;
    logic qmul01_clk;
    logic qmul23_clk;
    logic qshift_clk;
    logic slot_write;
    logic [5:0]  shadow_x;
    logic [5:0]  shadow_y;
    logic [5:0]  shadow_z;
    logic [1:0]  shadow_dilation;
    logic        shadow_four_outputs;
    logic [1:0]  shadow_act_half;
    logic        shadow_wgt_half;
    logic [31:0] shadow_qmul01;
    logic [31:0] shadow_qmul23;
    logic [19:0] shadow_qshift;

    assign slot_write = start && write && hit_descriptor && hit_slot == 1'(s);

    dce_clock_gate u_shape_gate (
      .clk(clk_cfg),
      .rst_n(rst_n),
      .enable(slot_write && hit_field == SLOT_SHAPE),
      .test_enable(scan_en),
      .gated_clk(shape_clk)
    );

    dce_clock_gate u_mode_gate (
      .clk(clk_cfg),
      .rst_n(rst_n),
      .enable(slot_write && hit_field == SLOT_MODE),
      .test_enable(scan_en),
      .gated_clk(mode_clk)
    );

    dce_clock_gate u_qmul01_gate (
      .clk(clk_cfg),
      .rst_n(rst_n),
      .enable(slot_write && hit_field == SLOT_QMUL01),
      .test_enable(scan_en),
      .gated_clk(qmul01_clk)
    );

    dce_clock_gate u_qmul23_gate (
      .clk(clk_cfg),
      .rst_n(rst_n),
      .enable(slot_write && hit_field == SLOT_QMUL23),
      .test_enable(scan_en),
      .gated_clk(qmul23_clk)
    );

    dce_clock_gate u_qshift_gate (
      .clk(clk_cfg),
      .rst_n(rst_n),
      .enable(slot_write && hit_field == SLOT_QSHIFT),
      .test_enable(scan_en),
      .gated_clk(qshift_clk)
    );

    always_ff @(posedge shape_clk) begin
      if (!rst_n) begin
        shadow_x <= '0;
        shadow_y <= '0;
        shadow_z <= '0;
      end else begin
        shadow_x <= wdata[5:0];
        shadow_y <= wdata[13:8];
        shadow_z <= wdata[21:16];
      end
    end

    always_ff @(posedge mode_clk) begin
      if (!rst_n) begin
        shadow_dilation <= '0;
        shadow_four_outputs <= 1'b0;
        shadow_act_half <= '0;
        shadow_wgt_half <= 1'b0;
      end else begin
        shadow_dilation <= wdata[1:0];
        shadow_four_outputs <= wdata[4];
        shadow_act_half <= wdata[9:8];
        shadow_wgt_half <= wdata[12];
      end
    end

    always_ff @(posedge qmul01_clk) begin
      if (!rst_n) begin
        shadow_qmul01 <= '0;
      end else begin
        shadow_qmul01 <= wdata;
      end
    end

    always_ff @(posedge qmul23_clk) begin
      if (!rst_n) begin
        shadow_qmul23 <= '0;
      end else begin
        shadow_qmul23 <= wdata;
      end
    end

    always_ff @(posedge qshift_clk) begin
      if (!rst_n) begin
        shadow_qshift <= '0;
      end else begin
        shadow_qshift <= {wdata[28:24], wdata[20:16], wdata[12:8], wdata[4:0]};
      end
    end

    assign extent_x[s] = shadow_x;
    assign extent_y[s] = shadow_y;
    assign extent_z[s] = shadow_z;
    assign dilation[s] = shadow_dilation;
    assign four_outputs[s] = shadow_four_outputs;
    assign act_half[s] = shadow_act_half;
    assign wgt_half[s] = shadow_wgt_half;
    assign qmul01[s] = shadow_qmul01;
    assign qmul23[s] = shadow_qmul23;
    assign qshift[s] = shadow_qshift;
  end

  // read data
  always_comb begin
    case (hit_field)
      SLOT_SHAPE: begin
        descriptor_read = {10'b0, extent_z[hit_slot], 2'b0, extent_y[hit_slot], 2'b0, extent_x[hit_slot]};
      end
      SLOT_MODE: begin
        descriptor_read = {19'b0, wgt_half[hit_slot], 2'b0, act_half[hit_slot], 3'b0, four_outputs[hit_slot], 2'b0, dilation[hit_slot]};
      end
      SLOT_QMUL01: begin
        descriptor_read = qmul01[hit_slot];
      end
      SLOT_QMUL23: begin
        descriptor_read = qmul23[hit_slot];
      end
      default: begin
        descriptor_read = {3'b0, qshift[hit_slot][19:15], 3'b0, qshift[hit_slot][14:10], 3'b0, qshift[hit_slot][9:5], 3'b0, qshift[hit_slot][4:0]};
      end
    endcase
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      done_count[i] = ^(done_sync >> i);
    end
  end

  always_comb begin
    if (address == REG_ID) begin
      read_value = ENGINE_ID;
    end else if (address == REG_STATUS) begin
      read_value = {21'b0, status_sync[7:6], !core_rst_n, 2'b0, status_sync[5:0]};
    end else if (address == REG_DONE) begin
      read_value = {24'b0, done_count};
    end else if (hit_descriptor) begin
      read_value = descriptor_read;
    end else begin
      read_value = '0;
    end
  end

  // command payload, held from the check until the answer
  assign check_x = extent_x[command_slot];
  assign check_y = extent_y[command_slot];
  assign check_z = extent_z[command_slot];
  assign check_voxels = {8'b0, check_x[5:1]} * {8'b0, check_y[5:1]} * {8'b0, check_z[5:1]};

  assign command_extent = {check_z[5:1], check_y[5:1], check_x[5:1]};
  assign command_voxels = check_voxels[8:0];
  assign command_dilation = dilation[command_slot];
  assign command_four_outputs = four_outputs[command_slot];
  assign command_act_half = act_half[command_slot];
  assign command_wgt_half = wgt_half[command_slot];
  assign command_qmul = {qmul23[command_slot], qmul01[command_slot]};
  assign command_qshift = qshift[command_slot];

  // load legality
  function automatic logic extent_legal(input logic [5:0] extent);
    return !extent[0] && extent != 6'd0 && extent <= 6'd32;
  endfunction

  assign shape_legal = extent_legal(check_x) && extent_legal(check_y) && extent_legal(check_z);
  assign mode_legal = command_dilation != 2'd3 && command_act_half != 2'd3;
  assign size_legal = command_act_half == HALF_BOTH ? check_voxels <= 13'd256 : check_voxels <= 13'd128;

  always_comb begin
    case (command_op)
      OP_LOAD: begin
        command_legal = shape_legal && mode_legal && size_legal;
      end
      OP_START, OP_CLEAR: begin
        command_legal = 1'b1;
      end
      default: begin
        command_legal = 1'b0;
      end
    endcase
  end

  // answer and status crossing
  dce_sync2 u_answer_sync (
    .clk(clk_cfg),
    .d(answer_toggle),
    .q(answer_sync)
  );

  dce_sync2 #(.WIDTH(8)) u_status_sync (
    .clk(clk_cfg),
    .d(core_status),
    .q(status_sync)
  );

  dce_sync2 #(.WIDTH(8)) u_done_sync (
    .clk(clk_cfg),
    .d(core_done_gray),
    .q(done_sync)
  );

  // The detector follows the synchronizer in every cycle, in reset too, so a
  // toggle cleared by either reset is never taken for an answer.
  always_ff @(posedge clk_cfg) begin
    answer_seen <= answer_sync;
  end

  assign answer_arrived = answer_sync != answer_seen;

  // transfer control
  always_comb begin
    next_state = state;
    acknowledge = 1'b0;
    response = RESP_OK;
    issue = 1'b0;

    case (state)
      PORT_IDLE: begin
        if (start) begin
          if (!write) begin
            acknowledge = 1'b1;
            response = read_value;
          end else if (address != REG_CMD) begin
            acknowledge = 1'b1;
            response = hit_descriptor ? RESP_OK : RESP_ADDRESS;
          end else if (!core_rst_n) begin
            acknowledge = 1'b1;
            response = RESP_CORE_RESET;
          end else begin
            next_state = PORT_CHECK;
          end
        end
      end
      PORT_CHECK: begin
        if (!core_rst_n) begin
          acknowledge = 1'b1;
          response = RESP_CORE_RESET;
          next_state = PORT_IDLE;
        end else if (!command_legal) begin
          acknowledge = 1'b1;
          response = RESP_ILLEGAL;
          next_state = PORT_IDLE;
        end else begin
          issue = 1'b1;
          next_state = PORT_WAIT;
        end
      end
      PORT_WAIT: begin
        if (!core_rst_n) begin
          acknowledge = 1'b1;
          response = RESP_CORE_RESET;
          next_state = PORT_IDLE;
        end else if (answer_arrived) begin
          acknowledge = 1'b1;
          response = 32'(answer_code);
          next_state = PORT_IDLE;
        end
      end
      default: begin
        next_state = PORT_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk_cfg) begin
    if (!rst_n) begin
      state <= PORT_IDLE;
      cfg_ack <= 1'b0;
      ack_hold <= 1'b0;
    end else begin
      state <= next_state;
      cfg_ack <= acknowledge;
      ack_hold <= cfg_ack;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (acknowledge) begin
      cfg_rdata <= response;
    end
  end

  // The port clears its toggle while it sees the core in reset, and the core
  // ignores the falling toggle because its detector is still loading then.
  always_ff @(posedge clk_cfg) begin
    if (!rst_n || !core_rst_n) begin
      command_toggle <= 1'b0;
    end else if (issue) begin
      command_toggle <= !command_toggle;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (start && write && address == REG_CMD) begin
      command_op <= wdata[9:8];
      command_slot <= wdata[0];
    end
  end

endmodule
