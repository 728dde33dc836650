module dce_bank_round
  import dce_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          round_valid,
  input  logic [3*GENERATORS-1:0]       round_class,
  input  logic [3*EXTENT_W-1:0]         round_extent,
  input  logic [1:0]                    round_dilation,
  input  logic                          round_base,

  input  logic [GENERATORS-1:0]         advance,
  input  logic [GENERATORS-1:0]         job_last,

  output logic                          start,
  output logic                          done,
  output logic [GENERATORS-1:0]         busy,
  output logic                          ready,
  output logic [GENERATORS-1:0][2:0]    next_class,
  output logic [1:0]                    next_dilation,
  output logic                          next_base,
  output logic [1:0][EXTENT_W-1:0]      next_u_size,
  output logic [1:0][3:0]               next_u_last,
  output logic [1:0][3:0]               next_v_last,
  output logic [1:0][3:0]               next_w_last,
  output logic [3:0][7:0]               next_plane,
  output logic [2:0]                    next_phase_mask,
  output logic [7:0]                    next_sweep_last
);

  logic                          queued;
  logic                          started;
  logic [GENERATORS-1:0]         held;
  logic                          same_layer;
  logic [1:0]                    settle;
  logic [3*EXTENT_W-1:0]         queued_extent;
  logic [8:0]                    next_count;
  logic [GENERATORS-1:0]         ending;

  logic                          dilation_4;
  logic [EXTENT_W-1:0]           u_extent;
  logic [EXTENT_W-1:0]           v_extent;
  logic [EXTENT_W-1:0]           w_extent;
  logic [1:0][EXTENT_W-1:0]      next_v_size;
  logic [1:0][EXTENT_W-1:0]      next_w_size;
  logic [8:0]                    next_uv_size;

  // one-entry round queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued <= 1'b0;
      settle <= '0;
    end else begin
      queued <= round_valid | (queued & ~start);
      if (round_valid) begin
        settle <= '0;
      end else if (settle != 2'd3) begin
        settle <= settle + 1'b1;
      end
    end
  end

  // layer match
  always_ff @(posedge clk) begin
    if (round_valid) begin
      same_layer <= round_extent == queued_extent
                  && round_dilation == next_dilation
                  && round_base == next_base;
    end
  end

  always_ff @(posedge clk) begin
    if (round_valid) begin
      next_class <= round_class;
      queued_extent <= round_extent;
      next_dilation <= round_dilation;
      next_base <= round_base;
    end
  end

  // phase extents
  // At dilation 1 and 2 phase 0 is the whole class.
  assign dilation_4 = next_dilation == DIL_4;
  assign u_extent = queued_extent[EXTENT_W-1:0];
  assign v_extent = queued_extent[2*EXTENT_W-1:EXTENT_W];
  assign w_extent = queued_extent[3*EXTENT_W-1:2*EXTENT_W];

  always_ff @(posedge clk) begin
    next_u_size[0] <= dilation_4 ? EXTENT_W'((u_extent + 1'b1) >> 1) : u_extent;
    next_v_size[0] <= dilation_4 ? EXTENT_W'((v_extent + 1'b1) >> 1) : v_extent;
    next_w_size[0] <= dilation_4 ? EXTENT_W'((w_extent + 1'b1) >> 1) : w_extent;
    next_u_size[1] <= dilation_4 ? u_extent >> 1 : '0;
    next_v_size[1] <= dilation_4 ? v_extent >> 1 : '0;
    next_w_size[1] <= dilation_4 ? w_extent >> 1 : '0;
    next_uv_size <= 9'(u_extent * v_extent);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      next_u_last[i] <= 4'(next_u_size[i] - 1'b1);
      next_v_last[i] <= 4'(next_v_size[i] - 1'b1);
      next_w_last[i] <= 4'(next_w_size[i] - 1'b1);
    end
    for (int i = 0; i < 4; i++) begin
      next_plane[i] <= 8'(next_u_size[i%2] * next_v_size[i/2]);
    end
    next_phase_mask <= {next_w_size[1] != '0, next_v_size[1] != '0, next_u_size[1] != '0};
    next_count <= 9'(next_uv_size * w_extent);
  end

  assign ready = queued & settle[1];

  // The queued round starts as the last generator issues its last step, or
  // a cycle later when it opens another layer.
  assign ending = ~busy | (advance & job_last);
  assign start = ready & ((&(~busy)) | (same_layer & (&ending)));
  assign done = (|busy) & (&ending);

  // The start decision is registered and ORed into the busy flags, so the
  // grants of the cycle reach a few flops rather than every generator.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      started <= 1'b0;
    end else begin
      held <= ~ending;
      started <= start;
    end
  end

  assign busy = held | {GENERATORS{started}};

  assign next_sweep_last = next_count < 9'd8 ? 8'd7 : 8'(next_count - 1'b1);

endmodule
