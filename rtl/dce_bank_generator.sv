module dce_bank_generator
  import dce_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     busy,
  input  logic                     ready,
  input  logic [2:0]               next_class,
  input  logic [2:0]               next_low_enable,
  input  logic [2:0]               next_high_enable,
  input  logic                     next_flip,
  input  logic                     next_base,
  input  logic [1:0][EXTENT_W-1:0] next_u_size,
  input  logic [1:0][3:0]          next_u_last,
  input  logic [1:0][3:0]          next_v_last,
  input  logic [1:0][3:0]          next_w_last,
  input  logic [3:0][7:0]          next_plane,
  input  logic [2:0]               next_phase_mask,
  input  logic [7:0]               next_sweep_last,

  input  logic                     layer_flip,
  input  logic                     layer_base,
  input  logic [1:0][EXTENT_W-1:0] layer_u_size,
  input  logic [1:0][3:0]          layer_u_last,
  input  logic [1:0][3:0]          layer_v_last,
  input  logic [1:0][3:0]          layer_w_last,
  input  logic [3:0][7:0]          layer_plane,
  input  logic [2:0]               layer_phase_mask,
  input  logic [7:0]               layer_sweep_last,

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
    logic [TAP_W-1:0]   tap;
    logic [1:0]         tap_x;
    logic [1:0]         tap_y;
    logic [1:0]         tap_z;
    logic [VOXEL_W-1:0] voxel;
    logic               padding;
    logic [2:0]         phase;
    logic [3:0]         a;
    logic [3:0]         b;
    logic [3:0]         c;
  } position_t;

  // A step ahead of the current one holds its word offset as a sum and a
  // carry vector, which are added as it becomes current.
  typedef struct packed {
    logic             read;
    logic [BANKS-1:0] bank;
    logic             high;
    logic [7:0]       sum;
    logic [7:0]       carry;
    logic             last;
    logic             pad;
  } step_t;

  typedef struct packed {
    logic                   read;
    logic [BANKS-1:0]       bank;
    logic [BANK_ADDR_W-1:0] address;
    logic                   last;
    logic                   pad;
  } request_t;

  typedef struct packed {
    step_t     step;
    position_t next;
  } move_t;

  logic      take_layer;
  logic      renew;
  logic      move_on;
  logic      live;
  logic      gated_clk;
  job_t      job;
  layer_t    layer;
  job_t      queued_job;
  layer_t    queued_layer;
  layer_t    opening_layer;
  position_t origin;
  move_t     origin_move;
  move_t     second_move;
  position_t second_place;
  position_t third_place;
  request_t  first_step;
  step_t     second_step;
  position_t position;
  move_t     running;
  request_t  current;
  step_t     following;
  step_t     spare;
  logic      spare_valid;
  logic      took;
  logic      advanced;
  logic      issued_pad;
  logic [TAP_W-1:0]   issued_tap;
  logic [VOXEL_W-1:0] issued_voxel;

  // the request of a step whose offset is still in two parts
  function automatic request_t settle(input step_t ahead);
    request_t   result;
    logic [7:0] offset;
    offset = ahead.sum + ahead.carry;
    result.read = ahead.read;
    result.bank = ahead.bank;
    result.address = {offset[7] | ahead.high, offset[6:0]};
    result.last = ahead.last;
    result.pad = ahead.pad;
    return result;
  endfunction

  // the request at a position and the position after it
  function automatic move_t walk(
    input position_t here,
    input job_t      this_job,
    input layer_t    this_layer
  );
    move_t           move;
    logic            a_first;
    logic            b_first;
    logic            c_first;
    logic            a_end;
    logic            b_end;
    logic            c_end;
    logic            voxel_end;
    logic            sweep_end;
    logic            last;
    logic [2:0]      phase_next;
    logic            phase_step;
    logic            in_slab;
    logic [2:0]      target;
    logic [7:0]      row_size;
    logic [3:0][7:0] plane;
    logic            x_low;
    logic            x_high;
    logic            y_low;
    logic            y_on;
    logic            z_low;
    logic            z_on;
    logic [7:0]      x_term;
    logic [7:0]      y_term;
    logic [7:0]      z_term;
    logic [7:0]      partial_sum;
    logic [7:0]      partial_carry;
    logic [1:0]      tap_x_next;
    logic [1:0]      tap_y_next;
    logic [1:0]      tap_z_next;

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
    target = this_job.class_id
           ^ ({here.tap_z != 2'd1, here.tap_y != 2'd1, here.tap_x != 2'd1} & {3{this_layer.flip}});

    // The read offset from the output voxel depends only on the tap and the
    // phase. It is reduced with the voxel to a sum and a carry vector, the
    // carry-ins of the two negated terms entering the free low carry bits.
    row_size = 8'(here.phase[0] ? this_layer.u_size[1] : this_layer.u_size[0]);
    plane = this_layer.plane;
    x_low = here.tap_x == 2'd0 && this_job.low_enable[0];
    x_high = here.tap_x == 2'd2 && this_job.high_enable[0];
    y_low = here.tap_y == 2'd0 && this_job.low_enable[1];
    y_on = y_low || (here.tap_y == 2'd2 && this_job.high_enable[1]);
    z_low = here.tap_z == 2'd0 && this_job.low_enable[2];
    z_on = z_low || (here.tap_z == 2'd2 && this_job.high_enable[2]);
    x_term = {{7{x_low}}, x_low | x_high};
    y_term = {8{y_on}} & (row_size ^ {8{y_low}});
    z_term = {8{z_on}} & (plane[here.phase[1:0]] ^ {8{z_low}});
    partial_sum = here.voxel ^ y_term ^ z_term;
    partial_carry = (((here.voxel & y_term) | (here.voxel & z_term) | (y_term & z_term)) << 1) | 8'(y_low);

    move.step.read = ~here.padding & in_slab;
    move.step.bank = BANKS'(1) << target;
    move.step.high = this_layer.base;
    move.step.sum = partial_sum ^ partial_carry ^ x_term;
    move.step.carry = (((partial_sum & partial_carry) | (partial_sum & x_term) | (partial_carry & x_term)) << 1)
                    | 8'(z_low);
    move.step.last = last;
    move.step.pad = here.padding;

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

    // position after the step
    move.next = here;
    move.next.voxel = sweep_end ? '0 : here.voxel + 1'b1;
    move.next.padding = ~sweep_end & (here.padding | voxel_end);
    if (phase_step) begin
      move.next.phase = phase_next;
    end
    if (sweep_end) begin
      move.next.tap = last ? '0 : here.tap + 1'b1;
      move.next.tap_x = tap_x_next;
      move.next.tap_y = tap_y_next;
      move.next.tap_z = tap_z_next;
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
  assign queued_job.class_id = next_class;
  assign queued_job.low_enable = next_low_enable;
  assign queued_job.high_enable = next_high_enable;

  always_comb begin
    queued_layer.flip = next_flip;
    queued_layer.base = next_base;
    queued_layer.u_size = next_u_size;
    queued_layer.u_last = next_u_last;
    queued_layer.v_last = next_v_last;
    queued_layer.w_last = next_w_last;
    queued_layer.plane = next_plane;
    queued_layer.phase_mask = next_phase_mask;
    queued_layer.sweep_last = next_sweep_last;
  end

  // The first steps of a job never end a sweep, which has at least MIN_SWEEP
  // steps, so they skip the compare with the queued sweep length.
  always_comb begin
    opening_layer = queued_layer;
    opening_layer.sweep_last = '1;
  end

  // The queued job's first three steps are formed in the two cycles after
  // the queue is loaded, the positions first and the requests, which need
  // the plane sizes, a cycle later. A take then loads registers only.
  assign origin = '0;
  assign origin_move = walk(origin, queued_job, opening_layer);
  assign second_move = walk(second_place, queued_job, opening_layer);

  always_ff @(posedge clk) begin
    second_place <= origin_move.next;
    third_place <= second_move.next;
    first_step <= settle(origin_move.step);
    second_step <= second_move.step;
  end

  // the position two steps ahead of the current request
  always_comb begin
    layer.flip = layer_flip;
    layer.base = layer_base;
    layer.u_size = layer_u_size;
    layer.u_last = layer_u_last;
    layer.v_last = layer_v_last;
    layer.w_last = layer_w_last;
    layer.plane = layer_plane;
    layer.phase_mask = layer_phase_mask;
    layer.sweep_last = layer_sweep_last;
  end

  assign running = walk(position, job, layer);

  // request
  assign live = busy & ~stall;
  assign request = live & current.read;
  assign advance = live & (~current.read | grant);
  assign job_last = current.last;
  assign bank = current.bank;
  assign address = current.address;

  // An idle generator reloads its steps from the queued round in every
  // cycle, and a busy one at the last step of its job.
  assign take_layer = ready & ~busy;
  assign renew = take_layer | (job_last & ready);
  assign move_on = take_layer | advance;

  // request pipeline
  dce_clock_gate u_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(busy | ready),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // The current and the following step are registered and a third waits in
  // spare when the generator does not move. The position runs on whenever
  // spare is free, so the grant only selects among registered steps and the
  // counters never wait for it.
  always_ff @(posedge gated_clk) begin
    if (move_on) begin
      current <= renew ? first_step : settle(following);
      following <= renew ? second_step : spare_valid ? spare : running.step;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!spare_valid) begin
      spare <= running.step;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b1;
    end else begin
      spare_valid <= ~move_on;
    end
  end

  // From the moment a job's last step is presented with the next round
  // queued, the position and the class wait at the queued job's third step,
  // so they are in place whenever the take comes. The steps formed past the
  // end of a job are never issued, since the take replaces them.
  always_ff @(posedge gated_clk) begin
    if (renew) begin
      position <= third_place;
    end else if (!spare_valid) begin
      position <= running.next;
    end
  end

  always_ff @(posedge clk) begin
    if (renew) begin
      job <= queued_job;
    end
  end

  // Tap and voxel of the step issued in the previous cycle, for the step
  // sideband. They count on the registered advance, so that the steps in the
  // pipeline carry neither.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      took <= 1'b0;
      advanced <= 1'b0;
    end else begin
      took <= take_layer | (advance & job_last & ready);
      advanced <= advance;
    end
  end

  always_ff @(posedge gated_clk) begin
    issued_pad <= current.pad;
    if (took) begin
      issued_tap <= '0;
      issued_voxel <= '0;
    end else if (advanced) begin
      if (issued_voxel == layer.sweep_last) begin
        issued_tap <= issued_tap + 1'b1;
        issued_voxel <= '0;
      end else begin
        issued_voxel <= issued_voxel + 1'b1;
      end
    end
  end

  assign step_pad = issued_pad;
  assign step_first = issued_voxel == '0;
  assign step_tap = issued_tap;
  assign step_voxel = issued_pad ? '0 : issued_voxel;

endmodule
