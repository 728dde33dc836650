module dce_bank_generator
  import dce_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     busy,
  input  logic                     ready,
  input  logic [2:0]               next_class,
  input  logic [1:0]               next_dilation,
  input  logic                     next_base,
  input  logic [1:0][EXTENT_W-1:0] next_u_size,
  input  logic [1:0][3:0]          next_u_last,
  input  logic [1:0][3:0]          next_v_last,
  input  logic [1:0][3:0]          next_w_last,
  input  logic [3:0][7:0]          next_plane,
  input  logic [2:0]               next_phase_mask,
  input  logic [7:0]               next_sweep_last,

  input  logic                     stall,
  input  logic                     grant,

  output logic                     request,
  output logic [2:0]               bank,
  output logic [BANK_ADDR_W-1:0]   address,
  output logic                     advance,
  output logic                     job_last,
  output logic                     step_pad,
  output logic                     step_first,
  output logic [TAP_W-1:0]         step_tap,
  output logic [VOXEL_W-1:0]       step_voxel
);

  logic                     take;
  logic                     take_layer;
  logic [2:0]               class_id;
  logic [2:0]               low_enable;
  logic [2:0]               high_enable;
  logic [2:0]               next_low_enable;
  logic [2:0]               next_high_enable;
  logic                     flip;
  logic                     base;
  logic [1:0][EXTENT_W-1:0] u_size;
  logic [1:0][3:0]          u_last;
  logic [1:0][3:0]          v_last;
  logic [1:0][3:0]          w_last;
  logic [3:0][7:0]          plane;
  logic [2:0]               phase_mask;
  logic [7:0]               sweep_last;

  logic                     gated_clk;
  logic [TAP_W-1:0]         tap;
  logic [1:0]               tap_x;
  logic [1:0]               tap_y;
  logic [1:0]               tap_z;
  logic [VOXEL_W-1:0]       voxel;
  logic                     padding;
  logic [2:0]               phase;
  logic [3:0]               a;
  logic [3:0]               b;
  logic [3:0]               c;
  logic [7:0]               delta;

  logic                     a_first;
  logic                     b_first;
  logic                     c_first;
  logic                     a_end;
  logic                     b_end;
  logic                     c_end;
  logic                     phase_end;
  logic                     voxel_end;
  logic                     sweep_end;
  logic [2:0]               phase_next;
  logic                     low_x;
  logic                     low_y;
  logic                     low_z;
  logic                     high_x;
  logic                     high_y;
  logic                     high_z;
  logic                     in_slab;
  logic                     wants_read;
  logic [1:0]               tap_x_next;
  logic [1:0]               tap_y_next;
  logic [1:0]               tap_z_next;
  logic                     phase_step;
  logic [7:0]               delta_sweep;
  logic [7:0]               delta_phase;
  logic [7:0]               delta_start;
  logic [7:0]               delta_step;
  logic [7:0]               offset;

  // read offset from the output voxel
  function automatic logic [7:0] shift(
    input logic [1:0] x,
    input logic [1:0] y,
    input logic [1:0] z,
    input logic [2:0] low,
    input logic [2:0] high,
    input logic [7:0] row,
    input logic [7:0] layer
  );
    logic       x_low;
    logic       x_high;
    logic       y_low;
    logic       y_on;
    logic       z_low;
    logic       z_on;
    logic [7:0] x_term;
    logic [7:0] y_term;
    logic [7:0] z_term;
    x_low = x == 2'd0 && low[0];
    x_high = x == 2'd2 && high[0];
    y_low = y == 2'd0 && low[1];
    y_on = y_low || (y == 2'd2 && high[1]);
    z_low = z == 2'd0 && low[2];
    z_on = z_low || (z == 2'd2 && high[2]);
    x_term = {{7{x_low}}, x_low | x_high};
    y_term = {8{y_on}} & (row ^ {8{y_low}});
    z_term = {8{z_on}} & (layer ^ {8{z_low}});
    return x_term + y_term + z_term + 8'(y_low) + 8'(z_low);
  endfunction

  // Only rounds of one layer follow each other without a gap, so a generator
  // takes just the class at the last step of its job and the layer's
  // parameters while it is idle.
  assign take_layer = ready & ~busy;
  assign take = take_layer | (advance & job_last & ready);

  // At dilation 1 the displacement along an axis depends on the class parity.
  assign next_low_enable = next_dilation == DIL_1 ? ~next_class : 3'b111;
  assign next_high_enable = next_dilation == DIL_1 ? next_class : 3'b111;
  assign delta_start = shift(2'd0, 2'd0, 2'd0, next_low_enable, next_high_enable,
                             8'(next_u_size[0]), next_plane[0]);

  always_ff @(posedge clk) begin
    if (take) begin
      class_id <= next_class;
      low_enable <= next_low_enable;
      high_enable <= next_high_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (take_layer) begin
      flip <= next_dilation == DIL_1;
      base <= next_base;
      u_size <= next_u_size;
      u_last <= next_u_last;
      v_last <= next_v_last;
      w_last <= next_w_last;
      plane <= next_plane;
      phase_mask <= next_phase_mask;
      sweep_last <= next_sweep_last;
    end
  end

  // position in the phase
  assign a_first = a == 4'd0;
  assign b_first = b == 4'd0;
  assign c_first = c == 4'd0;
  assign a_end = phase[0] ? a == u_last[1] : a == u_last[0];
  assign b_end = phase[1] ? b == v_last[1] : b == v_last[0];
  assign c_end = phase[2] ? c == w_last[1] : c == w_last[0];
  assign phase_end = phase == phase_mask;
  assign voxel_end = a_end & b_end & c_end & phase_end;
  assign sweep_end = voxel == sweep_last;
  assign job_last = sweep_end & (tap == TAP_W'(TAPS - 1));

  // the next phase skips phases of size zero
  assign phase_next = 3'((phase | ~phase_mask) + 3'd1) & phase_mask;

  // request
  assign low_x = tap_x == 2'd0 & low_enable[0];
  assign low_y = tap_y == 2'd0 & low_enable[1];
  assign low_z = tap_z == 2'd0 & low_enable[2];
  assign high_x = tap_x == 2'd2 & high_enable[0];
  assign high_y = tap_y == 2'd2 & high_enable[1];
  assign high_z = tap_z == 2'd2 & high_enable[2];
  assign in_slab = ~(low_x & a_first) & ~(high_x & a_end)
                 & ~(low_y & b_first) & ~(high_y & b_end)
                 & ~(low_z & c_first) & ~(high_z & c_end);
  assign wants_read = ~padding & in_slab;
  assign request = busy & ~stall & wants_read;
  assign advance = busy & ~stall & (~wants_read | grant);
  assign bank = class_id ^ ({tap_z != 2'd1, tap_y != 2'd1, tap_x != 2'd1} & {3{flip}});

  // word address of the read
  assign offset = voxel + delta;
  assign address = {offset[7] | base, offset[6:0]};

  // step sideband
  assign step_pad = padding;
  assign step_first = voxel == '0;
  assign step_tap = tap;
  assign step_voxel = padding ? '0 : voxel;

  // tap of the next sweep
  always_comb begin
    tap_x_next = tap_x == 2'd2 ? 2'd0 : tap_x + 1'b1;
    tap_y_next = tap_y;
    tap_z_next = tap_z;
    if (tap_x == 2'd2) begin
      tap_y_next = tap_y == 2'd2 ? 2'd0 : tap_y + 1'b1;
      if (tap_y == 2'd2) begin
        tap_z_next = tap_z == 2'd2 ? 2'd0 : tap_z + 1'b1;
      end
    end
  end

  // Offsets of the next sweep and of the next phase are formed from the
  // registers alone, so the step's own outcome only selects among them.
  assign phase_step = ~padding & a_end & b_end & c_end;
  assign delta_sweep = shift(tap_x_next, tap_y_next, tap_z_next, low_enable, high_enable,
                             8'(u_size[0]), plane[0]);
  assign delta_phase = shift(tap_x, tap_y, tap_z, low_enable, high_enable,
                             8'(u_size[phase_next[0]]), plane[phase_next[1:0]]);

  always_comb begin
    delta_step = delta;
    if (job_last && ready) begin
      delta_step = delta_start;
    end else if (sweep_end) begin
      delta_step = delta_sweep;
    end else if (phase_step) begin
      delta_step = delta_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (take_layer) begin
      delta <= delta_start;
    end else if (advance) begin
      delta <= delta_step;
    end
  end

  // counters of the job
  dce_clock_gate u_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(busy),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      tap <= '0;
      tap_x <= '0;
      tap_y <= '0;
      tap_z <= '0;
      voxel <= '0;
      padding <= 1'b0;
      phase <= '0;
      a <= '0;
      b <= '0;
      c <= '0;
    end else if (advance) begin
      voxel <= sweep_end ? '0 : voxel + 1'b1;
      padding <= ~sweep_end & (padding | voxel_end);
      if (phase_step) begin
        phase <= phase_next;
      end
      if (sweep_end) begin
        tap <= job_last ? '0 : tap + 1'b1;
        tap_x <= tap_x_next;
        tap_y <= tap_y_next;
        tap_z <= tap_z_next;
      end

      if (!padding) begin
        a <= a_end ? '0 : a + 1'b1;
        if (a_end) begin
          b <= b_end ? '0 : b + 1'b1;
          if (b_end) begin
            c <= c_end ? '0 : c + 1'b1;
          end
        end
      end
    end
  end

endmodule
