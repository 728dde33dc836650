module dce_sequencer
  import dce_pkg::*;
#(
  parameter int TILE_LATENCY = 12
) (
  input  logic          clk_core,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          command_valid,
  input  logic [1:0]    command_op,
  input  logic          command_slot,
  input  logic [14:0]   command_extent,
  input  logic [8:0]    command_voxels,
  input  logic [1:0]    command_dilation,
  input  logic          command_four_outputs,
  input  logic [1:0]    command_act_half,
  input  logic          command_wgt_half,
  input  logic [63:0]   command_qmul,
  input  logic [19:0]   command_qshift,
  output logic [2:0]    command_code,
  output logic          clear_flags,

  output logic [3:0]    slot_states,
  output logic [1:0]    start_pending,

  output logic          act_start,
  output logic [14:0]   act_extent,
  output logic [8:0]    act_voxels,
  output logic [1:0]    act_dilation,
  output logic          act_base,
  input  logic          act_complete,

  output logic          wgt_start,
  output logic          wgt_half,
  output logic          wgt_four_outputs,
  input  logic          wgt_complete,

  output logic [3:0]    layer_start,
  output logic [3:0]    layer_wgt_half,
  output logic [127:0]  layer_qmul,
  output logic [39:0]   layer_qshift,

  output logic          round_valid,
  output logic [11:0]   round_class,
  output logic [14:0]   round_extent,
  output logic [1:0]    round_dilation,
  output logic          round_base,
  input  logic          round_start,
  input  logic          round_done,

  output logic          layer_push,
  output logic [9:1]    layer_last_beat,
  input  logic          layer_room
);

  // The first round follows layer_start by this many cycles, so that each
  // tile has read tap 0 of its weights before its first step.
  localparam int LAYER_PREFETCH = 8;

  // The last round_done is seen here two cycles after the last step's grant
  // at the earliest (bank output register, then the register below). That
  // step is in the tile's input register four cycles after its grant and
  // leaves the tile's output register TILE_LATENCY cycles later. The next
  // layer_start reaches the tiles DRAIN_WAIT + 2 cycles after the last
  // round_done is seen, so TILE_LATENCY + 1 would be just enough, and one
  // cycle more is kept as margin.
  localparam int DRAIN_WAIT = TILE_LATENCY + 2;

  typedef enum logic [1:0] {
    RUN_IDLE,
    RUN_PREFETCH,
    RUN_ROUNDS,
    RUN_DRAIN
  } run_state_t;

  logic [1:0]  state [2];
  logic [1:0]  pending;
  logic [1:0]  act_done;
  logic [1:0]  wgt_done;
  logic        load_older;
  logic        start_older;

  logic [14:0] extent [2];
  logic [8:0]  voxels [2];
  logic [1:0]  dilation [2];
  logic [1:0]  four_outputs;
  logic [1:0]  act_half [2];
  logic [1:0]  wgt_halves;
  logic [63:0] qmul [2];
  logic [19:0] qshift [2];

  logic        load_accept;
  logic        start_accept;
  logic [1:0]  start_blocked;
  logic        slot_loading;
  logic        slot_ready;

  logic [1:0]  act_want;
  logic [1:0]  wgt_want;
  logic [1:0]  act_mask [2];
  logic        act_choice;
  logic        wgt_choice;
  logic        act_clear;
  logic        wgt_clear;
  logic        act_issue;
  logic        wgt_issue;
  logic        act_busy;
  logic        wgt_busy;
  logic        act_slot;
  logic        wgt_slot;
  logic        act_complete_seen;
  logic        wgt_complete_seen;
  logic        clear_issue;
  logic        act_request_clk;

  run_state_t  run_state;
  logic        run_slot;
  logic        next_slot;
  logic        begin_run;
  logic        drain_end;
  logic [4:0]  wait_count;
  logic [2:0]  round_index;
  logic [1:0]  rounds_done;
  logic        round_queued;
  logic        round_started;
  logic        round_finished;
  logic        send_round;
  logic        run_four_outputs;
  logic [2:0]  rounds;
  logic [9:0]  last_beat_next;
  logic [7:0]  class_low;

  // command decode
  assign slot_loading = state[command_slot] == SLOT_LOADING;
  assign slot_ready = state[command_slot] == SLOT_READY;

  always_comb begin
    case (command_op)
      OP_LOAD: begin
        command_code = state[command_slot] == SLOT_FREE ? RESP_OK[2:0] : RESP_STATE[2:0];
      end
      OP_START: begin
        command_code = (slot_loading || slot_ready) && !pending[command_slot] && !start_blocked[command_slot] ?
                       RESP_OK[2:0] : RESP_STATE[2:0];
      end
      OP_CLEAR: begin
        command_code = RESP_OK[2:0];
      end
      default: begin
        command_code = RESP_ILLEGAL[2:0];
      end
    endcase
  end

  assign load_accept = command_valid && command_op == OP_LOAD && command_code == RESP_OK[2:0];
  assign start_accept = command_valid && command_op == OP_START && command_code == RESP_OK[2:0];
  assign clear_issue = command_valid && command_op == OP_CLEAR;

  // slot descriptors
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic        descriptor_clk;
    logic [14:0] slot_extent;
    logic [8:0]  slot_voxels;
    logic [1:0]  slot_dilation;
    logic        slot_four_outputs;
    logic [1:0]  slot_act_half;
    logic        slot_wgt_half;
    logic [63:0] slot_qmul;
    logic [19:0] slot_qshift;

    dce_clock_gate u_descriptor_gate (
      .clk(clk_core),
      .rst_n(rst_n),
      .enable(load_accept && command_slot == 1'(s)),
      .test_enable(scan_en),
      .gated_clk(descriptor_clk)
    );

    always_ff @(posedge descriptor_clk) begin
      slot_extent <= command_extent;
      slot_voxels <= command_voxels;
      slot_dilation <= command_dilation;
      slot_four_outputs <= command_four_outputs;
      slot_act_half <= command_act_half;
      slot_wgt_half <= command_wgt_half;
      slot_qmul <= command_qmul;
      slot_qshift <= command_qshift;
    end

    assign extent[s] = slot_extent;
    assign voxels[s] = slot_voxels;
    assign dilation[s] = slot_dilation;
    assign four_outputs[s] = slot_four_outputs;
    assign act_half[s] = slot_act_half;
    assign wgt_halves[s] = slot_wgt_half;
    assign qmul[s] = slot_qmul;
    assign qshift[s] = slot_qshift;

    assign act_mask[s] = act_half[s] == HALF_BOTH ? 2'b11 : (act_half[s] == HALF_HIGH ? 2'b10 : 2'b01);
    assign act_want[s] = state[s] == SLOT_LOADING && !act_done[s];
    assign wgt_want[s] = state[s] == SLOT_LOADING && !wgt_done[s];

    // slot state
    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        state[s] <= SLOT_FREE;
      end else if (load_accept && command_slot == 1'(s)) begin
        state[s] <= SLOT_LOADING;
      end else if (state[s] == SLOT_LOADING && act_done[s] && wgt_done[s]) begin
        state[s] <= SLOT_READY;
      end else if (begin_run && next_slot == 1'(s)) begin
        state[s] <= SLOT_RUNNING;
      end else if (drain_end && run_slot == 1'(s)) begin
        state[s] <= SLOT_FREE;
      end
    end

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        act_done[s] <= 1'b0;
        wgt_done[s] <= 1'b0;
      end else if (load_accept && command_slot == 1'(s)) begin
        act_done[s] <= 1'b0;
        wgt_done[s] <= 1'b0;
      end else begin
        if (act_complete_seen && act_slot == 1'(s)) begin
          act_done[s] <= 1'b1;
        end
        if (wgt_complete_seen && wgt_slot == 1'(s)) begin
          wgt_done[s] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        pending[s] <= 1'b0;
      end else if (start_accept && command_slot == 1'(s)) begin
        pending[s] <= 1'b1;
      end else if (begin_run && next_slot == 1'(s)) begin
        pending[s] <= 1'b0;
      end
    end
  end

  // load and start order
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      load_older <= 1'b0;
      start_older <= 1'b0;
    end else begin
      if (load_accept) begin
        load_older <= state[!command_slot] != SLOT_FREE ? !command_slot : command_slot;
      end
      if (start_accept) begin
        start_older <= pending[!command_slot] ? !command_slot : command_slot;
      end
    end
  end

  // A LOADING slot that shares a half with the other slot, loaded before
  // it, takes that half's stream only once the other slot is FREE, so it
  // becomes READY only after the other slot's layer has run. Layers run in
  // START order, so a START of the waiting slot is refused while the other
  // slot has no start pending and is not running: its layer would come
  // first and never run.
  for (genvar s = 0; s < 2; s++) begin : g_blocked
    logic shares_half;

    assign shares_half = (act_mask[s] & act_mask[1 - s]) != 2'b00 || wgt_halves[s] == wgt_halves[1 - s];
    assign start_blocked[s] = state[s] == SLOT_LOADING && state[1 - s] != SLOT_FREE && load_older == 1'(1 - s) &&
                              state[1 - s] != SLOT_RUNNING && !pending[1 - s] && shares_half;
  end

  assign slot_states = {state[1], state[0]};
  assign start_pending = pending;

  // Each stream serves the older loading slot whose part is incomplete. A
  // slot holds its halves from LOAD until it is FREE, and of two slots that
  // want one half the older holds it.
  assign act_choice = &act_want ? load_older : act_want[1];
  assign act_clear = state[!act_choice] == SLOT_FREE || load_older == act_choice || (act_mask[act_choice] & act_mask[!act_choice]) == 2'b00;
  assign act_issue = |act_want && act_clear && !act_busy;

  assign wgt_choice = &wgt_want ? load_older : wgt_want[1];
  assign wgt_clear = state[!wgt_choice] == SLOT_FREE || load_older == wgt_choice || wgt_halves[wgt_choice] != wgt_halves[!wgt_choice];
  assign wgt_issue = |wgt_want && wgt_clear && !wgt_busy;

  // stream requests
  // Signals to and from the north channel run register to register, so a
  // request acts two edges after its issue and a completion returns two
  // edges after the event. A stream takes no new request until its
  // completion is back, which keeps the fields static for the north copies.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      act_complete_seen <= 1'b0;
      wgt_complete_seen <= 1'b0;
    end else begin
      act_complete_seen <= act_complete;
      wgt_complete_seen <= wgt_complete;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      act_busy <= 1'b0;
      wgt_busy <= 1'b0;
      act_start <= 1'b0;
      wgt_start <= 1'b0;
      clear_flags <= 1'b0;
    end else begin
      if (act_issue) begin
        act_busy <= 1'b1;
      end else if (act_complete_seen) begin
        act_busy <= 1'b0;
      end
      if (wgt_issue) begin
        wgt_busy <= 1'b1;
      end else if (wgt_complete_seen) begin
        wgt_busy <= 1'b0;
      end
      act_start <= act_issue;
      wgt_start <= wgt_issue;
      clear_flags <= clear_issue;
    end
  end

  dce_clock_gate u_act_request_gate (
    .clk(clk_core),
    .rst_n(rst_n),
    .enable(act_issue),
    .test_enable(scan_en),
    .gated_clk(act_request_clk)
  );

  always_ff @(posedge act_request_clk) begin
    act_slot <= act_choice;
    act_extent <= extent[act_choice];
    act_voxels <= voxels[act_choice];
    act_dilation <= dilation[act_choice];
    act_base <= act_half[act_choice] == HALF_HIGH;
  end

  always_ff @(posedge clk_core) begin
    if (wgt_issue) begin
      wgt_slot <= wgt_choice;
      wgt_half <= wgt_halves[wgt_choice];
      wgt_four_outputs <= four_outputs[wgt_choice];
    end
  end

  // layer run
  assign next_slot = pending[start_older] ? start_older : !start_older;
  assign begin_run = run_state == RUN_IDLE && pending[next_slot] && state[next_slot] == SLOT_READY && layer_room;
  assign drain_end = run_state == RUN_DRAIN && wait_count == '0;
  assign run_four_outputs = four_outputs[run_slot];
  assign rounds = run_four_outputs ? 3'd4 : 3'd2;
  assign send_round = (run_state == RUN_PREFETCH && wait_count == '0) || (run_state == RUN_ROUNDS && !round_queued && round_index != rounds);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      round_started <= 1'b0;
      round_finished <= 1'b0;
    end else begin
      round_started <= round_start;
      round_finished <= round_done;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      run_state <= RUN_IDLE;
      run_slot <= 1'b0;
      wait_count <= '0;
      round_index <= '0;
      rounds_done <= '0;
      round_queued <= 1'b0;
    end else begin
      case (run_state)
        RUN_IDLE: begin
          if (begin_run) begin
            run_slot <= next_slot;
            wait_count <= 5'(LAYER_PREFETCH - 1);
            round_index <= '0;
            rounds_done <= '0;
            round_queued <= 1'b0;
            run_state <= RUN_PREFETCH;
          end
        end
        RUN_PREFETCH: begin
          if (wait_count == '0) begin
            run_state <= RUN_ROUNDS;
          end else begin
            wait_count <= wait_count - 1'b1;
          end
        end
        RUN_ROUNDS: begin
          if (round_finished) begin
            rounds_done <= rounds_done + 1'b1;
            if (rounds_done == 2'(rounds - 1'b1)) begin
              wait_count <= 5'(DRAIN_WAIT - 1);
              run_state <= RUN_DRAIN;
            end
          end
        end
        RUN_DRAIN: begin
          if (wait_count == '0) begin
            run_state <= RUN_IDLE;
          end else begin
            wait_count <= wait_count - 1'b1;
          end
        end
        default: begin
          run_state <= RUN_IDLE;
        end
      endcase

      if (send_round) begin
        round_index <= round_index + 1'b1;
        round_queued <= 1'b1;
      end else if (round_started) begin
        round_queued <= 1'b0;
      end
    end
  end

  // result and bank requests
  // The push to result collection equals each tile's copy of layer_start,
  // and is kept apart from them so that those stay beside their tiles.
  (* keep *) logic push;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      push <= 1'b0;
      round_valid <= 1'b0;
    end else begin
      push <= begin_run;
      round_valid <= send_round;
    end
  end

  assign layer_push = push;

  // The last beat index is always odd, so its bit 0 is left out.
  assign last_beat_next = four_outputs[next_slot] ? 10'({voxels[next_slot], 2'b00} - 1'b1) : 10'({voxels[next_slot], 1'b0} - 1'b1);

  always_ff @(posedge clk_core) begin
    if (begin_run) begin
      layer_last_beat <= last_beat_next[9:1];
    end
  end

  // Each class's top bit is fixed by its generator, so only the low bits are
  // registered.
  always_ff @(posedge clk_core) begin
    if (send_round) begin
      if (run_four_outputs) begin
        class_low <= {2'(round_index + 1'b1), 2'(round_index + 1'b1), round_index[1:0], round_index[1:0]};
      end else begin
        class_low <= {round_index[0], 1'b1, round_index[0], 1'b1, round_index[0], 1'b0, round_index[0], 1'b0};
      end
    end
  end

  assign round_class = {1'b1, class_low[7:6], 1'b0, class_low[5:4], 1'b1, class_low[3:2], 1'b0, class_low[1:0]};

  // round fields
  // They load at the edge that starts the run, from the slot about to run,
  // and hold for the whole run, since a running slot takes no LOAD. The
  // bank reads them only with round_valid, from the eighth cycle of the run
  // on, so they equal the running slot's fields wherever they are read, and
  // the path into the bank starts at a register.
  logic round_clk;

  dce_clock_gate u_round_gate (
    .clk(clk_core),
    .rst_n(rst_n),
    .enable(begin_run),
    .test_enable(scan_en),
    .gated_clk(round_clk)
  );

  always_ff @(posedge round_clk) begin
    round_extent <= extent[next_slot];
    round_dilation <= dilation[next_slot];
    round_base <= act_half[next_slot] == HALF_HIGH;
  end

  // layer fields
  // Each tile has its own copy of layer_start and of its fields, with a clock
  // gate of its own, so that each group is placed beside its tile and neither
  // a gated tree nor a field path crosses the bank. The fields load at the
  // edge that raises layer_start, from the slot about to run, so the tiles
  // sample them with it.
  for (genvar g = 0; g < TILES; g++) begin : g_tile_fields
    logic        field_clk;
    logic        pair;
    (* keep *) logic tile_start;
    logic        tile_wgt_half;
    logic [31:0] tile_qmul;
    logic [9:0]  tile_qshift;

    // Tiles 2 and 3 take output pair 1 when the layer has four outputs.
    assign pair = g >= 2 && four_outputs[next_slot];

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        tile_start <= 1'b0;
      end else begin
        tile_start <= begin_run;
      end
    end

    dce_clock_gate u_field_gate (
      .clk(clk_core),
      .rst_n(rst_n),
      .enable(begin_run),
      .test_enable(scan_en),
      .gated_clk(field_clk)
    );

    always_ff @(posedge field_clk) begin
      tile_wgt_half <= wgt_halves[next_slot];
      tile_qmul <= pair ? qmul[next_slot][63:32] : qmul[next_slot][31:0];
      tile_qshift <= pair ? qshift[next_slot][19:10] : qshift[next_slot][9:0];
    end

    assign layer_start[g] = tile_start;
    assign layer_wgt_half[g] = tile_wgt_half;
    assign layer_qmul[32*g +: 32] = tile_qmul;
    assign layer_qshift[10*g +: 10] = tile_qshift;
  end

endmodule
