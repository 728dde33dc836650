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
  output logic [BANKS-1:0]         bank,
  output logic [BANK_ADDR_W-1:0]   address,
  output logic                     advance,
  output logic                     job_last,
  output logic                     step_pad,
  output logic                     step_first,
  output logic [TAP_W-1:0]         step_tap,
  output logic [VOXEL_W-1:0]       step_voxel
);

  typedef struct packed {
    logic [2:0] class_id;
    logic [2:0] low_enable;
    logic [2:0] high_enable;
  } job_t;

  typedef struct packed {
    logic                     flip;
    logic                     base;
    logic [1:0][EXTENT_W-1:0] u_size;
    logic [1:0][3:0]          u_last;
    logic [1:0][3:0]          v_last;
    logic [1:0][3:0]          w_last;
    logic [3:0][7:0]          plane;
    logic [2:0]               phase_mask;
    logic [7:0]               sweep_last;
  } layer_t;

  typedef struct packed {
    logic [TAP_W-1:0] tap;
    logic [1:0]       tap_x;
    logic [1:0]       tap_y;
    logic [1:0]       tap_z;
    logic [7:0]       voxel;
    logic             padding;
    logic [2:0]       phase;
    logic [3:0]       a;
    logic [3:0]       b;
    logic [3:0]       c;
    logic [7:0]       delta;
  } position_t;

  typedef struct packed {
    logic                   read;
    logic [BANKS-1:0]       bank;
    logic [BANK_ADDR_W-1:0] address;
    logic                   last;
    logic                   pad;
    logic [TAP_W-1:0]       tap;
    logic [VOXEL_W-1:0]     voxel;
  } step_t;

  typedef struct packed {
    step_t     step;
    position_t next;
  } move_t;

  logic      take;
  logic      take_layer;
  logic      live;
  logic      gated_clk;
  job_t      job;
  layer_t    layer;
  job_t      queued_job;
  layer_t    queued_layer;
  position_t origin;
  position_t position;
  move_t     running;
  move_t     opening_first;
  move_t     opening_second;
  step_t     current;
  step_t     following;

  // read offset from the output voxel
  function automatic logic [7:0] shift(
    input logic [1:0] x,
    input logic [1:0] y,
    input logic [1:0] z,
    input logic [2:0] low,
    input logic [2:0] high,
    input logic [7:0] row,
    input logic [7:0] layer_size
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
    z_term = {8{z_on}} & (layer_size ^ {8{z_low}});
    return x_term + y_term + z_term + 8'(y_low) + 8'(z_low);
  endfunction

  // the request at a position and the position after it
  function automatic move_t walk(
    input position_t here,
    input job_t      this_job,
    input layer_t    this_layer
  );
    move_t      move;
    logic       a_first;
    logic       b_first;
    logic       c_first;
    logic       a_end;
    logic       b_end;
    logic       c_end;
    logic       voxel_end;
    logic       sweep_end;
    logic       last;
    logic [2:0] phase_next;
    logic       phase_step;
    logic       in_slab;
    logic [2:0] target;
    logic [7:0] offset;
    logic [1:0] tap_x_next;
    logic [1:0] tap_y_next;
    logic [1:0] tap_z_next;
    logic [7:0] delta_sweep;
    logic [7:0] delta_phase;
    logic [7:0] row_size;
    logic [3:0][7:0] plane;

    // position in the phase
    a_first = here.a == 4'd0;
    b_first = here.b == 4'd0;
    c_first = here.c == 4'd0;
    a_end = here.phase[0] ? here.a == this_layer.u_last[1] : here.a == this_layer.u_last[0];
    b_end = here.phase[1] ? here.b == this_layer.v_last[1] : here.b == this_layer.v_last[0];
    c_end = here.phase[2] ? here.c == this_layer.w_last[1] : here.c == this_layer.w_last[0];
    voxel_end = a_end & b_end & c_end & (here.phase == this_layer.phase_mask);
    sweep_end = here.voxel == this_layer.sweep_last;
    last = sweep_end & (here.tap == TAP_W'(TAPS - 1));

    // the next phase skips phases of size zero
    phase_next = 3'((here.phase | ~this_layer.phase_mask) + 3'd1) & this_layer.phase_mask;
    phase_step = ~here.padding & a_end & b_end & c_end;

    // request
    in_slab = ~(here.tap_x == 2'd0 & this_job.low_enable[0] & a_first)
            & ~(here.tap_x == 2'd2 & this_job.high_enable[0] & a_end)
            & ~(here.tap_y == 2'd0 & this_job.low_enable[1] & b_first)
            & ~(here.tap_y == 2'd2 & this_job.high_enable[1] & b_end)
            & ~(here.tap_z == 2'd0 & this_job.low_enable[2] & c_first)
            & ~(here.tap_z == 2'd2 & this_job.high_enable[2] & c_end);
    target = this_job.class_id ^ ({here.tap_z != 2'd1, here.tap_y != 2'd1, here.tap_x != 2'd1} & {3{this_layer.flip}});
    offset = here.voxel + here.delta;
    move.step.read = ~here.padding & in_slab;
    move.step.bank = BANKS'(1) << target;
    move.step.address = {offset[7] | this_layer.base, offset[6:0]};
    move.step.last = last;
    move.step.pad = here.padding;
    move.step.tap = here.tap;
    move.step.voxel = here.voxel;

    // tap of the next sweep
    tap_x_next = here.tap_x == 2'd2 ? 2'd0 : here.tap_x + 1'b1;
    tap_y_next = here.tap_y;
    tap_z_next = here.tap_z;
    if (here.tap_x == 2'd2) begin
      tap_y_next = here.tap_y == 2'd2 ? 2'd0 : here.tap_y + 1'b1;
      if (here.tap_y == 2'd2) begin
        tap_z_next = here.tap_z == 2'd2 ? 2'd0 : here.tap_z + 1'b1;
      end
    end

    // Offsets of the next sweep and of the next phase are formed from the
    // position alone, so the step's own outcome only selects among them.
    delta_sweep = shift(tap_x_next, tap_y_next, tap_z_next, this_job.low_enable, this_job.high_enable,
                        8'(this_layer.u_size[0]), this_layer.plane[0]);
    row_size = 8'(phase_next[0] ? this_layer.u_size[1] : this_layer.u_size[0]);
    plane = this_layer.plane;
    delta_phase = shift(here.tap_x, here.tap_y, here.tap_z, this_job.low_enable, this_job.high_enable,
                        row_size, plane[phase_next[1:0]]);

    // position after the step
    move.next = here;
    move.next.voxel = sweep_end ? '0 : here.voxel + 1'b1;
    move.next.padding = ~sweep_end & (here.padding | voxel_end);
    if (phase_step) begin
      move.next.phase = phase_next;
      move.next.delta = delta_phase;
    end
    if (sweep_end) begin
      move.next.tap = last ? '0 : here.tap + 1'b1;
      move.next.tap_x = tap_x_next;
      move.next.tap_y = tap_y_next;
      move.next.tap_z = tap_z_next;
      move.next.delta = delta_sweep;
    end
    if (!here.padding) begin
      move.next.a = a_end ? '0 : here.a + 1'b1;
      if (a_end) begin
        move.next.b = b_end ? '0 : here.b + 1'b1;
        if (b_end) begin
          move.next.c = c_end ? '0 : here.c + 1'b1;
        end
      end
    end
    return move;
  endfunction

  // settings of the queued round
  // At dilation 1 the displacement along an axis depends on the class parity.
  always_comb begin
    queued_job.class_id = next_class;
    queued_job.low_enable = next_dilation == DIL_1 ? ~next_class : 3'b111;
    queued_job.high_enable = next_dilation == DIL_1 ? next_class : 3'b111;
  end

  always_comb begin
    queued_layer.flip = next_dilation == DIL_1;
    queued_layer.base = next_base;
    queued_layer.u_size = next_u_size;
    queued_layer.u_last = next_u_last;
    queued_layer.v_last = next_v_last;
    queued_layer.w_last = next_w_last;
    queued_layer.plane = next_plane;
    queued_layer.phase_mask = next_phase_mask;
    queued_layer.sweep_last = next_sweep_last;
  end

  // first three steps of the queued job
  always_comb begin
    origin = '0;
    origin.delta = shift(2'd0, 2'd0, 2'd0, queued_job.low_enable, queued_job.high_enable,
                         8'(next_u_size[0]), next_plane[0]);
  end

  assign opening_first = walk(origin, queued_job, queued_layer);
  assign opening_second = walk(opening_first.next, queued_job, queued_layer);

  // the position two steps ahead of the current request
  assign running = walk(position, job, layer);

  // request
  assign live = busy & ~stall;
  assign request = live & current.read;
  assign advance = live & (~current.read | grant);
  assign job_last = current.last;
  assign bank = current.bank;
  assign address = current.address;

  // step sideband
  assign step_pad = current.pad;
  assign step_first = current.voxel == '0;
  assign step_tap = current.tap;
  assign step_voxel = current.pad ? '0 : current.voxel;

  // Only rounds of one layer follow each other without a gap, so a generator
  // takes just the class at the last step of its job and the layer's
  // settings while it is idle.
  assign take_layer = ready & ~busy;
  assign take = take_layer | (advance & job_last & ready);

  always_ff @(posedge clk) begin
    if (take) begin
      job <= queued_job;
    end
  end

  always_ff @(posedge clk) begin
    if (take_layer) begin
      layer <= queued_layer;
    end
  end

  // request pipeline
  dce_clock_gate u_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(busy | ready),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // The running position wraps past the end of a job with the old class and
  // settings. Every job begins with a take that reloads the whole pipeline
  // from the queued round, so none of those steps is ever issued.
  always_ff @(posedge gated_clk) begin
    if (take) begin
      current <= opening_first.step;
      following <= opening_second.step;
      position <= opening_second.next;
    end else if (advance) begin
      current <= following;
      following <= running.step;
      position <= running.next;
    end
  end

endmodule
