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
  output logic [GENERATORS-1:0][2:0]    next_low_enable,
  output logic [GENERATORS-1:0][2:0]    next_high_enable,
  output logic                          next_flip,
  output logic                          next_base,
  output logic [1:0][EXTENT_W-1:0]      next_u_size,
  output logic [1:0][3:0]               next_u_last,
  output logic [1:0][3:0]               next_v_last,
  output logic [1:0][3:0]               next_w_last,
  output logic [3:0][7:0]               next_plane,
  output logic [2:0]                    next_phase_mask,
  output logic [7:0]                    next_sweep_last,

  output logic                          layer_flip,
  output logic                          layer_base,
  output logic [1:0][EXTENT_W-1:0]      layer_u_size,
  output logic [1:0][3:0]               layer_u_last,
  output logic [1:0][3:0]               layer_v_last,
  output logic [1:0][3:0]               layer_w_last,
  output logic [3:0][7:0]               layer_plane,
  output logic [2:0]                    layer_phase_mask,
  output logic [7:0]                    layer_sweep_last
);

  logic                          queued;
  logic                          same_layer;
  logic [1:0]                    settle;
  logic [3*EXTENT_W-1:0]         queued_extent;
  logic [1:0]                    next_dilation;
  logic [8:0]                    next_count;
  logic [GENERATORS-1:0]         ending;

  logic                          dilation_1;
  logic                          dilation_4;
  logic [EXTENT_W-1:0]           u_extent;
  logic [EXTENT_W-1:0]           v_extent;
  logic [EXTENT_W-1:0]           w_extent;
  logic [1:0][EXTENT_W-1:0]      u_size;
  logic [1:0][EXTENT_W-1:0]      v_size;
  logic [1:0][EXTENT_W-1:0]      w_size;
  logic [1:0][EXTENT_W-1:0]      next_v_size;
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

  // The queue takes the round's settings as they arrive, so that the
  // generators can form the first steps of the queued job before it may
  // start, three cycles later.
  // At dilation 1 and 2 phase 0 is the whole class, and at dilation 1 the
  // displacement along an axis depends on the class parity.
  assign dilation_1 = round_dilation == DIL_1;
  assign dilation_4 = round_dilation == DIL_4;
  assign u_extent = round_extent[EXTENT_W-1:0];
  assign v_extent = round_extent[2*EXTENT_W-1:EXTENT_W];
  assign w_extent = round_extent[3*EXTENT_W-1:2*EXTENT_W];

  always_comb begin
    u_size[0] = dilation_4 ? EXTENT_W'((u_extent + 1'b1) >> 1) : u_extent;
    v_size[0] = dilation_4 ? EXTENT_W'((v_extent + 1'b1) >> 1) : v_extent;
    w_size[0] = dilation_4 ? EXTENT_W'((w_extent + 1'b1) >> 1) : w_extent;
    u_size[1] = dilation_4 ? u_extent >> 1 : '0;
    v_size[1] = dilation_4 ? v_extent >> 1 : '0;
    w_size[1] = dilation_4 ? w_extent >> 1 : '0;
  end

  always_ff @(posedge clk) begin
    if (round_valid) begin
      next_class <= round_class;
      queued_extent <= round_extent;
      next_dilation <= round_dilation;
      next_base <= round_base;
      next_flip <= dilation_1;
      for (int g = 0; g < GENERATORS; g++) begin
        next_low_enable[g] <= dilation_1 ? ~round_class[3*g +: 3] : 3'b111;
        next_high_enable[g] <= dilation_1 ? round_class[3*g +: 3] : 3'b111;
      end
      next_u_size <= u_size;
      next_v_size <= v_size;
      for (int i = 0; i < 2; i++) begin
        next_u_last[i] <= 4'(u_size[i] - 1'b1);
        next_v_last[i] <= 4'(v_size[i] - 1'b1);
        next_w_last[i] <= 4'(w_size[i] - 1'b1);
      end
      next_phase_mask <= {w_size[1] != '0, v_size[1] != '0, u_size[1] != '0};
      next_uv_size <= 9'(u_extent * v_extent);
    end
  end

  // products a cycle later
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      next_plane[i] <= 8'(next_u_size[i%2] * next_v_size[i/2]);
    end
    next_count <= 9'(next_uv_size * queued_extent[3*EXTENT_W-1:2*EXTENT_W]);
  end

  // The queued round is ready once its settings have settled. The flag is
  // registered from its next state, so the generators see it straight
  // from a flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ~round_valid & queued & ~start & (settle != 2'd0);
    end
  end

  // The queued round starts as the last generator issues its last step, or
  // a cycle later when it opens another layer.
  assign ending = ~busy | (advance & job_last);
  assign start = ready & ((&(~busy)) | (same_layer & (&ending)));
  assign done = (|busy) & (&ending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else if (start) begin
      busy <= '1;
    end else begin
      busy <= busy & ~(advance & job_last);
    end
  end

  assign next_sweep_last = next_count < 9'd8 ? 8'd7 : 8'(next_count - 1'b1);

  // running layer
  // Rounds of one layer follow each other without a gap, and a round of
  // another layer starts only once all generators are idle, so all of them
  // share one copy of the layer's settings, loaded while all are idle.
  always_ff @(posedge clk) begin
    if (ready && busy == '0) begin
      layer_flip <= next_flip;
      layer_base <= next_base;
      layer_u_size <= next_u_size;
      layer_u_last <= next_u_last;
      layer_v_last <= next_v_last;
      layer_w_last <= next_w_last;
      layer_plane <= next_plane;
      layer_phase_mask <= next_phase_mask;
      layer_sweep_last <= next_sweep_last;
    end
  end

endmodule
