package dce_tests_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import dce_tb_pkg::*;
  import dce_bench_pkg::*;

  class dce_tests extends dce_bench;
    bit vary_on;
    int outcomes[3][4];

    function new(virtual dce_tb_if vif);
      super.new(vif);
      vary_on = 1'b0;
      foreach (outcomes[i, j]) begin
        outcomes[i][j] = 0;
      end
    endfunction

    virtual task run_test();
      case (test_name)
        "workload": test_workload();
        "dilation": test_dilation();
        "stalls": test_stalls();
        "backpressure": test_backpressure();
        "overlap": test_overlap();
        "limits": test_limits();
        "core_reset": test_core_reset();
        "cfg_reset": test_cfg_reset();
        "reset_sweep": test_reset_sweep();
        "starve": test_starve();
        "random": test_random();
        "start_order": test_start_order();
        default: abort($sformatf("unknown test %s", test_name));
      endcase
    endtask

    // sustained workload
    task test_workload();
      dce_layer layer;
      real rate;

      layer = make_layer(16, 16, 8, 1, 4, HALF_BOTH, 0, 128, QUANT_SPREAD);
      write_descriptor(0, layer);
      load(0, layer);
      start(0, layer);
      wait_results();
      rate = real'(layer.macs()) / real'(layer.done_cycle - layer.first_act + 1);
      $display("FIGURE macs_per_cycle %0.2f", rate);
      if (rate < 115.0) begin
        abort($sformatf("%0.2f MACs a cycle over %0d cycles, below 115", rate, layer.done_cycle - layer.first_act + 1));
      end
      check_idle();
    endtask

    // dilation 1 and 4, unequal phases
    task test_dilation();
      dce_layer layers[$];

      layers.push_back(make_layer(6, 4, 8, 0, 4, HALF_LOW, 0, 2, QUANT_EXACT));
      layers.push_back(make_layer(6, 10, 6, 2, 4, HALF_HIGH, 1, 2, QUANT_EXACT));
      layers.push_back(make_layer(2, 14, 10, 2, 2, HALF_BOTH, 0, 128, QUANT_SPREAD));
      layers.push_back(make_layer(10, 2, 6, 0, 2, HALF_LOW, 1, 3, QUANT_ROUNDING));
      layers.push_back(make_layer(2, 6, 2, 2, 4, HALF_HIGH, 0, 128, QUANT_SPREAD));
      layers.push_back(make_layer(10, 6, 14, 2, 2, HALF_LOW, 1, 2, QUANT_EXACT));
      layers.push_back(make_layer(8, 6, 4, 1, 2, HALF_BOTH, 0, 3, QUANT_ROUNDING));
      run_layers(layers, 1'b0);
      check_idle();
    endtask

    task vary_stalls(input int max_pct);
      vary_on = 1'b1;
      fork
        while (vary_on) begin
          act_gap_pct = $urandom_range(max_pct);
          wgt_gap_pct = $urandom_range(max_pct);
          res_stall_pct = $urandom_range(max_pct);
          wait_core_cycles($urandom_range(600, 50));
        end
      join_none
    endtask

    task stop_stalls();
      vary_on = 1'b0;
      act_gap_pct = 0;
      wgt_gap_pct = 0;
      res_mode = 0;
    endtask

    // random gaps on both inputs and random res_tready
    task test_stalls();
      dce_layer layers[$];

      for (int i = 0; i < 6; i++) begin
        layers.push_back(random_layer(40));
      end
      res_mode = 1;
      vary_stalls(70);
      run_layers(layers, 1'b0, 4);
      stop_stalls();
      check_idle();
    endtask

    // one layer, streams queued after its START
    task run_anchored(input int slot, input dce_layer layer);
      wait_slot_state(slot, STATE_FREE, 4000);
      write_descriptor(slot, layer);
      load(slot, layer, 1'b0);
      start(slot, layer);
      queue_streams(layer);
      wait_results();
    endtask

    // res_tready dropped at every beat position of a last-tap sweep
    task test_backpressure();
      dce_layer layer;
      longint offset[2];
      longint anchor;
      int lengths[2] = '{1, 12};
      int runs;

      layer = make_layer(4, 4, 4, 0, 2, HALF_LOW, 0, 2, QUANT_EXACT);
      run_anchored(0, layer);
      anchor = (layer.last_act > layer.last_wgt) ? layer.last_act : layer.last_wgt;
      for (int r = 0; r < 2; r++) begin
        offset[r] = layer.round_first[r] - anchor;
      end
      $display("rounds begin %0d and %0d cycles after the last input beat", offset[0], offset[1]);

      runs = 0;
      foreach (lengths[l]) begin
        for (int position = -3; position < layer.class_voxels() + 3; position++) begin
          dce_layer next;

          next = make_layer(4, 4, 4, 0, 2, HALF_LOW + runs % 2, runs % 2, 128, QUANT_SPREAD);
          drop_layer = next;
          drop_rounds = 2;
          drop_length = lengths[l];
          for (int r = 0; r < 2; r++) begin
            drop_offset[r] = offset[r] + position;
          end
          res_mode = 2;
          run_anchored(runs % 2, next);
          res_mode = 0;
          drop_layer = null;
          runs++;
        end
      end

      // a layer whose last round is held back: DONE counts it only after its last beat
      layer = make_layer(4, 4, 4, 0, 2, HALF_HIGH, 1, 128, QUANT_SPREAD);
      drop_layer = layer;
      drop_rounds = 1;
      drop_length = 400;
      drop_offset[0] = offset[1];
      res_mode = 2;
      fork
        run_anchored(0, layer);
        begin
          wait_until_taken(layer, layer.act_beats(), layer.wgt_beats());
          wait_core_cycles(int'(offset[1]) + 150);
          if (layer.received < layer.beats()) begin
            expect_read(ADDR_DONE, 32'(layers_since_reset));
          end
        end
      join
      res_mode = 0;
      drop_layer = null;

      // the next layer begins while the last beats of the previous one wait
      for (int length = 1; length <= 24; length++) begin
        dce_layer first;
        dce_layer second;

        first = make_layer(4, 4, 4, 0, 2, HALF_LOW, 0, 2, QUANT_EXACT);
        second = make_layer(2, 2, 2, 1, 2, HALF_HIGH, 1, 128, QUANT_SPREAD);
        drop_layer = first;
        drop_rounds = 1;
        drop_length = length;
        drop_offset[0] = offset[1] + first.class_voxels() - 4;
        res_mode = 2;
        wait_slot_state(0, STATE_FREE, 4000);
        wait_slot_state(1, STATE_FREE, 4000);
        write_descriptor(0, first);
        load(0, first, 1'b0);
        start(0, first);
        write_descriptor(1, second);
        load(1, second, 1'b0);
        start(1, second);
        queue_streams(first);
        queue_streams(second);
        wait_results();
        res_mode = 0;
        drop_layer = null;
        runs++;
      end

      $display("%0d layers with res_tready drops, %0d cycles in which a beat waited", runs + 1, drops_met);
      if (drops_met == 0) begin
        abort("no drop of res_tready met a waiting beat");
      end
      check_idle();
    endtask

    // half slabs, streams early
    task test_overlap();
      dce_layer layers[4];

      layers[0] = make_layer(4, 4, 4, 0, 4, HALF_LOW, 0, 2, QUANT_EXACT);
      layers[1] = make_layer(6, 6, 4, 2, 2, HALF_HIGH, 1, 128, QUANT_SPREAD);
      layers[2] = make_layer(8, 4, 4, 1, 4, HALF_HIGH, 1, 3, QUANT_ROUNDING);
      layers[3] = make_layer(6, 6, 6, 0, 2, HALF_LOW, 0, 128, QUANT_EXTREME);
      foreach (layers[i]) begin
        queue_streams(layers[i]);
      end

      write_descriptor(0, layers[0]);
      load(0, layers[0], 1'b0);
      start(0, layers[0]);
      write_descriptor(0, random_layer(256, 1'b0), 1'b1);
      write_descriptor(1, layers[1]);
      load(1, layers[1], 1'b0);
      start(1, layers[1]);
      write_descriptor(1, random_layer(256, 1'b0), 1'b1);

      // the third layer's halves are the second's, which holds them until its last read
      wait_slot_state(0, STATE_FREE, 20000);
      write_descriptor(0, layers[2]);
      load(0, layers[2], 1'b0);
      start(0, layers[2]);
      write_descriptor(0, random_layer(256, 1'b0), 1'b1);
      wait_slot_state(1, STATE_FREE, 20000);
      write_descriptor(1, layers[3]);
      load(1, layers[3], 1'b0);
      start(1, layers[3]);
      wait_results();

      if (layers[1].first_act < 0 || layers[1].first_act > layers[0].done_cycle) begin
        abort($sformatf("the second slab was not taken while the first layer ran (first beat %0d, first layer done %0d)",
                        layers[1].first_act, layers[0].done_cycle));
      end
      if (layers[1].first_wgt < 0 || layers[1].first_wgt > layers[0].done_cycle) begin
        abort($sformatf("the second layer's weights were not taken while the first layer ran (first beat %0d, first layer done %0d)",
                        layers[1].first_wgt, layers[0].done_cycle));
      end
      check_idle();
    endtask

    task write_shape_mode(input int slot, input logic [31:0] shape, input logic [31:0] mode);
      reg_write(slot_addr(slot, REG_SHAPE), shape, CODE_OK, 1'b1);
      reg_write(slot_addr(slot, REG_MODE), mode, CODE_OK);
    endtask

    // a LOAD of the given descriptor fields
    task try_load(input int slot, input int size_x, input int size_y, input int size_z, input int dilation_code,
                  input int act_half, input int expect_code);
      dce_layer layer;
      logic [31:0] code;
      logic [31:0] mode;
      bit acked;

      layer = new(next_layer_id, size_x, size_y, size_z, dilation_code & 3, 2, act_half & 3, 0);
      next_layer_id++;
      mode = '0;
      mode[1:0] = 2'(dilation_code);
      mode[9:8] = 2'(act_half);
      write_shape_mode(slot, layer.shape_word(), mode);
      load_slot(slot, layer, CODE_ANY, 1'b0, code, acked);
      if (!acked || code !== 32'(expect_code)) begin
        abort($sformatf("LOAD of %0dx%0dx%0d, dilation code %0d, half code %0d answered %s, expected %s", size_x, size_y,
                        size_z, dilation_code, act_half, acked ? code_name(code) : "nothing", code_name(expect_code)));
      end
    endtask

    // register map, descriptor limits and command states
    task test_limits();
      logic [7:0] unmapped[10] = '{8'h04, 8'h0f, 8'h15, 8'h17, 8'h1d, 8'h1f, 8'h20, 8'h7f, 8'h80, 8'hff};
      logic [31:0] masks[5] = '{SHAPE_BITS, MODE_BITS, 32'hffff_ffff, 32'hffff_ffff, QSHIFT_BITS};
      dce_layer layer;

      // register map
      expect_read(ADDR_CMD, 32'h0);
      foreach (unmapped[i]) begin
        expect_read(unmapped[i], 32'h0);
        reg_write(unmapped[i], $urandom | 32'h1, CODE_ADDRESS);
        expect_read(unmapped[i], 32'h0);
      end
      reg_write(ADDR_ID, 32'hffff_ffff, CODE_ADDRESS);
      reg_write(ADDR_STATUS, 32'hffff_ffff, CODE_ADDRESS);
      reg_write(ADDR_DONE, 32'hffff_ffff, CODE_ADDRESS);
      expect_read(ADDR_ID, ID_VALUE);
      expect_status(32'h0);
      expect_read(ADDR_DONE, 32'h0);
      for (int s = 0; s < 2; s++) begin
        for (int i = 0; i < 5; i++) begin
          reg_write(slot_addr(s, i), 32'hffff_ffff, CODE_OK);
          expect_read(slot_addr(s, i), masks[i]);
          reg_write(slot_addr(s, i), 32'h0, CODE_OK);
          expect_read(slot_addr(s, i), 32'h0);
        end
      end

      // the smallest slab, with tlast faults that change nothing else
      layer = make_layer(2, 2, 2, 0, 2, HALF_LOW, 0, 2, QUANT_EXACT);
      layer.act_tlast_fault = 1;
      layer.wgt_tlast_fault = 2;
      layer.tlast_beat = 5;
      write_descriptor(0, layer, 1'b1);
      load(0, layer);
      start(0, layer);
      wait_results();
      check_idle(1'b1, 1'b1);
      expect_command(1, OP_CLEAR, CODE_OK);
      check_idle();
      layer = make_layer(2, 2, 2, 2, 4, HALF_HIGH, 1, 128, QUANT_EXTREME);
      layer.act_tlast_fault = 2;
      layer.wgt_tlast_fault = 1;
      layer.tlast_beat = 3;
      write_descriptor(1, layer);
      load(1, layer);
      start(1, layer);
      wait_results();
      check_idle(1'b1, 1'b1);
      expect_command(0, OP_CLEAR, CODE_OK);
      layer = make_layer(2, 2, 2, 1, 4, HALF_BOTH, 0, 128, QUANT_SPREAD);
      write_descriptor(0, layer);
      load(0, layer);
      start(0, layer);
      wait_results();
      check_idle();

      // commands in the wrong state and op 0
      expect_command(0, OP_START, CODE_STATE);
      expect_command(1, OP_START, CODE_STATE);
      expect_command(0, 0, CODE_ILLEGAL);
      expect_command(1, 0, CODE_ILLEGAL);
      expect_status(32'h0);

      // illegal descriptors
      try_load(0, 4, 10, 26, 0, HALF_LOW, CODE_ILLEGAL);
      try_load(0, 16, 16, 8, 0, HALF_HIGH, CODE_ILLEGAL);
      try_load(0, 8, 10, 26, 0, HALF_BOTH, CODE_ILLEGAL);
      try_load(0, 3, 4, 4, 0, HALF_BOTH, CODE_ILLEGAL);
      try_load(0, 4, 5, 4, 0, HALF_LOW, CODE_ILLEGAL);
      try_load(0, 4, 4, 7, 1, HALF_HIGH, CODE_ILLEGAL);
      try_load(0, 0, 4, 4, 0, HALF_LOW, CODE_ILLEGAL);
      try_load(0, 4, 0, 4, 0, HALF_LOW, CODE_ILLEGAL);
      try_load(0, 4, 4, 0, 0, HALF_LOW, CODE_ILLEGAL);
      try_load(0, 34, 4, 4, 0, HALF_BOTH, CODE_ILLEGAL);
      try_load(0, 4, 34, 4, 0, HALF_BOTH, CODE_ILLEGAL);
      try_load(0, 4, 4, 34, 0, HALF_BOTH, CODE_ILLEGAL);
      try_load(1, 4, 4, 4, 3, HALF_LOW, CODE_ILLEGAL);
      try_load(1, 4, 4, 4, 0, 3, CODE_ILLEGAL);
      expect_status(32'h0);

      // legal limits, freed again by a core reset
      try_load(0, 16, 8, 8, 0, HALF_LOW, CODE_OK);
      try_load(1, 16, 16, 8, 1, HALF_BOTH, CODE_OK);
      try_load(0, 4, 4, 4, 0, HALF_HIGH, CODE_STATE);
      // slot 1 shares the halves of slot 0, loaded first, so its START waits for slot 0's
      expect_command(1, OP_START, CODE_STATE);
      expect_command(0, OP_START, CODE_OK);
      expect_command(1, OP_START, CODE_OK);
      expect_command(1, OP_START, CODE_STATE);
      expect_command(0, OP_CLEAR, CODE_OK);
      expect_status({26'd0, 2'b11, 2'(STATE_LOADING), 2'(STATE_LOADING)});
      core_reset_and_wait(50.0);
      expect_status(32'h0);
      try_load(0, 4, 10, 26, 2, HALF_BOTH, CODE_OK);
      try_load(1, 32, 32, 2, 0, HALF_BOTH, CODE_OK);
      core_reset_and_wait(50.0);
      try_load(0, 2, 2, 32, 1, HALF_HIGH, CODE_OK);
      try_load(1, 32, 16, 2, 2, HALF_LOW, CODE_OK);
      core_reset_and_wait(50.0);
      expect_status(32'h0);
      expect_read(ADDR_DONE, 32'h0);

      // the smallest slab once more after the resets
      layer = make_layer(2, 2, 2, 0, 4, HALF_LOW, 1, 3, QUANT_ROUNDING);
      write_descriptor(1, layer);
      load(1, layer);
      start(1, layer);
      wait_results();
      check_idle();
    endtask

    // minimum core reset and recovery
    task core_reset_scenario(input string where, input int slot, input dce_layer next, input int ready_low_after = 0);
      real fall;
      logic [31:0] code;
      bit acked;
      int refusals;

      $display("core reset %s", where);
      waiting_for = $sformatf("the core reset %s", where);
      align_core();
      fall = $realtime;
      fork
        pulse(1'b1, 1'b0, 50.0);
      join_none

      // the first command starts at the third clk_cfg edge after the fall
      @(posedge vif.clk_cfg);
      @(posedge vif.clk_cfg);
      refusals = 0;
      forever begin
        load_slot(slot, next, CODE_ANY, 1'b0, code, acked);
        if (!acked) begin
          abort("LOAD after a core reset cut off");
        end
        if (code == CODE_CORE_RESET) begin
          refusals++;
          if (core_leave_time > fall && access_start_time > core_leave_time + 4.0 * cfg_period) begin
            abort($sformatf("LOAD starting %0.1f ns after the core left reset answered CORE_RESET",
                            access_start_time - core_leave_time));
          end
          if (refusals > 20) begin
            abort("commands refused with CORE_RESET long after the core reset");
          end
          continue;
        end
        if (code != CODE_OK) begin
          abort($sformatf("LOAD after a core reset answered %s", code_name(code)));
        end
        if (core_leave_time < fall || access_start_time < core_leave_time) begin
          abort("LOAD answered OK although its transfer started while the core was in reset");
        end
        break;
      end
      if (refusals == 0) begin
        abort("a command starting at the third clk_cfg edge after rst_core_n fell was not refused");
      end
      if (ready_low_after > 0) begin
        wait_core_cycles(ready_low_after);
        res_mode = 0;
      end

      // slots cleared, flags and DONE cleared, descriptors kept
      wait_cfg_cycles(4);
      expected_status_after(slot);
      expect_read(ADDR_DONE, 32'h0);
      check_shadow();
      queue_streams(next);
      start(slot, next);
      wait_results();
      check_idle();
    endtask

    task expected_status_after(input int slot);
      logic [31:0] expected;

      expected = '0;
      expected[2 * slot +: 2] = 2'(STATE_LOADING);
      expect_status(expected);
    endtask

    task test_core_reset();
      dce_layer layer;
      dce_layer next;
      logic [31:0] status;

      // a layer that leaves DONE at 1 and ACT_TLAST set
      layer = make_layer(4, 4, 2, 0, 2, HALF_LOW, 0, 2, QUANT_EXACT);
      layer.act_tlast_fault = 2;
      layer.tlast_beat = 7;
      write_descriptor(0, layer);
      load(0, layer);
      start(0, layer);
      wait_results();
      check_idle(1'b1, 1'b0);

      // a long core reset: STATUS shows it and commands are refused
      next = make_layer(2, 4, 2, 1, 4, HALF_HIGH, 1, 128, QUANT_SPREAD);
      write_descriptor(1, next);
      align_core();
      fork
        pulse(1'b1, 1'b0, 200.0);
      join_none
      wait_cfg_cycles(4);
      reg_read(ADDR_STATUS, status);
      if (status !== 32'h100) begin
        abort($sformatf("STATUS during a core reset reads %s", status_text(status)));
      end
      expect_command(0, OP_CLEAR, CODE_CORE_RESET);
      expect_command(1, OP_LOAD, CODE_CORE_RESET);
      expect_command(0, OP_START, CODE_CORE_RESET);
      wait (vif.rst_core_n);
      wait_port_ready();
      expect_read(ADDR_DONE, 32'h0);
      expect_status(32'h0);
      write_descriptor(1, next);
      load(1, next);
      start(1, next);
      wait_results();
      check_idle();

      // during a fill
      layer = make_layer(8, 8, 4, 0, 2, HALF_BOTH, 0, 128, QUANT_SPREAD);
      layer.act_tlast_fault = 2;
      layer.tlast_beat = 20;
      act_gap_pct = 30;
      write_descriptor(0, layer);
      load(0, layer);
      start(0, layer);
      next = make_layer(4, 4, 2, 1, 4, HALF_LOW, 1, 2, QUANT_EXACT);
      write_descriptor(1, next);
      wait_until_taken(layer, 100, 0);
      core_reset_scenario("during a fill", 1, next);
      act_gap_pct = 0;

      // during a weight load
      layer = make_layer(4, 4, 4, 2, 4, HALF_HIGH, 1, 128, QUANT_SPREAD);
      write_descriptor(0, layer);
      load(0, layer, 1'b0);
      start(0, layer);
      act_queue.push_back(layer);
      wait_until_taken(layer, layer.act_beats(), 0);
      wgt_gap_pct = 50;
      wgt_queue.push_back(layer);
      next = make_layer(6, 2, 4, 0, 2, HALF_HIGH, 0, 3, QUANT_ROUNDING);
      write_descriptor(0, next);
      wait_until_taken(layer, layer.act_beats(), 40);
      core_reset_scenario("during a weight load", 0, next);
      wgt_gap_pct = 0;

      // during a running layer
      layer = make_layer(4, 4, 4, 0, 4, HALF_LOW, 0, 128, QUANT_SPREAD);
      write_descriptor(1, layer);
      load(1, layer);
      start(1, layer);
      next = make_layer(4, 2, 2, 2, 2, HALF_BOTH, 1, 128, QUANT_EXTREME);
      write_descriptor(1, next);
      wait_until_taken(layer, layer.act_beats(), layer.wgt_beats());
      wait_core_cycles(150);
      core_reset_scenario("during a running layer", 1, next);

      // during a result burst held by res_tready low
      layer = make_layer(4, 4, 4, 1, 2, HALF_LOW, 0, 2, QUANT_EXACT);
      write_descriptor(0, layer);
      res_mode = 3;
      load(0, layer);
      start(0, layer);
      next = make_layer(2, 2, 4, 0, 4, HALF_HIGH, 1, 128, QUANT_SPREAD);
      write_descriptor(0, next);
      wait_until_taken(layer, layer.act_beats(), layer.wgt_beats());
      wait_offered();
      wait_core_cycles(40);
      core_reset_scenario("during a result burst held by res_tready low", 0, next, 30);

      // with the result buffers full, so that every generator is stalled
      layer = make_layer(8, 8, 4, 1, 2, HALF_HIGH, 1, 128, QUANT_SPREAD);
      write_descriptor(1, layer);
      res_mode = 3;
      load(1, layer);
      start(1, layer);
      next = make_layer(4, 4, 4, 2, 4, HALF_BOTH, 0, 3, QUANT_ROUNDING);
      write_descriptor(1, next);
      wait_until_taken(layer, layer.act_beats(), layer.wgt_beats());
      wait_offered();
      wait_core_cycles(200);
      core_reset_scenario("with the result buffers full", 1, next, 30);
    endtask

    task wait_offered();
      longint deadline;

      deadline = core_cycle + 2000;
      while (!vif.res_tvalid) begin
        @(negedge vif.clk_core);
        if (core_cycle > deadline) begin
          abort("no result beat offered while res_tready was held low");
        end
      end
    endtask

    // write held through rst_cfg_n
    task held_write_through_reset(input logic [7:0] addr, input logic [31:0] value);
      int early;
      int latency;

      @(negedge vif.clk_cfg);
      vif.cfg_req_next = 1'b1;
      vif.cfg_we_next = 1'b1;
      vif.cfg_addr_next = addr;
      vif.cfg_wdata_next = value;
      ->vif.cfg_drive;
      #(cfg_period / 2.0 + 1.0);
      fork
        pulse(1'b0, 1'b1, 50.0);
      join_none

      // acknowledges before the reset acts end earlier transfers of the same write
      early = 0;
      do begin
        @(negedge vif.clk_cfg);
        #(cfg_period / 4.0);
        if (vif.cfg_ack) begin
          early++;
          if (!vif.cfg_reset_acted) begin
            shadow_write(addr, value);
          end
        end
      end while (!vif.cfg_reset_acted);

      // in reset until the port sees its synchronizer released
      while (!vif.cfg_sync[1]) begin
        @(negedge vif.clk_cfg);
        #(cfg_period / 4.0);
      end
      latency = 0;
      do begin
        @(negedge vif.clk_cfg);
        #(cfg_period / 4.0);
        latency++;
        if (latency > 3) begin
          abort($sformatf("write to %s held through rst_cfg_n not acknowledged within 3 cycles of the first edge out of reset",
                          reg_name(addr)));
        end
      end while (!vif.cfg_ack);
      if (vif.cfg_rdata !== CODE_OK) begin
        abort($sformatf("write to %s held through rst_cfg_n answered %s", reg_name(addr), code_name(vif.cfg_rdata)));
      end
      shadow_write(addr, value);
      @(negedge vif.clk_cfg);
      vif.cfg_req_next = 1'b0;
      ->vif.cfg_drive;
      $display("write held through rst_cfg_n taken %0d cycles after the reset, %0d acknowledges before it", latency,
               early);
    endtask

    // minimum cfg reset after an edge
    task cfg_reset_after_edge();
      @(negedge vif.clk_cfg);
      #(cfg_period / 2.0 + 1.0);
      pulse(1'b0, 1'b1, 50.0);
    endtask

    task test_cfg_reset();
      dce_layer layers[4];
      logic [31:0] code;
      logic [31:0] status;
      bit acked;

      layers[0] = make_layer(4, 4, 4, 0, 4, HALF_LOW, 0, 2, QUANT_EXACT);
      layers[1] = make_layer(4, 6, 2, 2, 2, HALF_HIGH, 1, 128, QUANT_SPREAD);
      layers[2] = make_layer(6, 6, 6, 1, 4, HALF_LOW, 0, 3, QUANT_ROUNDING);
      layers[3] = make_layer(4, 4, 2, 0, 2, HALF_HIGH, 1, 128, QUANT_EXTREME);

      // during a register write
      write_descriptor(0, layers[0]);
      write_descriptor(1, layers[1]);
      held_write_through_reset(slot_addr(1, REG_QMUL01), 32'h1234_abcd);
      check_shadow();

      // during a START in flight
      write_descriptor(0, layers[0]);
      load(0, layers[0]);
      wait_until_taken(layers[0], layers[0].act_beats(), layers[0].wgt_beats());
      wait_slot_state(0, STATE_READY, 1000);
      fork
        start_slot(0, layers[0], CODE_ANY, code, acked);
        cfg_reset_after_edge();
      join
      wait_cfg_cycles(6);
      reg_read(ADDR_STATUS, status);
      $display("START %s by rst_cfg_n: %s", acked ? $sformatf("answered %s before the cut", code_name(code)) : "cut off",
               status_text(status));
      if (acked && code != CODE_OK) begin
        abort($sformatf("START of a READY slot answered %s", code_name(code)));
      end
      if (!acked && status[1:0] == 2'(STATE_READY) && !status[4]) begin
        remove_expected(layers[0]);
        start(0, layers[0]);
      end else if (status[1:0] == 2'(STATE_LOADING) || (status[1:0] == 2'(STATE_READY) && !status[4])) begin
        abort($sformatf("START answered OK but STATUS shows %s", status_text(status)));
      end
      check_shadow();
      wait_results();
      check_idle();

      // during a LOAD in flight
      write_descriptor(1, layers[1]);
      fork
        load_slot(1, layers[1], CODE_ANY, 1'b1, code, acked);
        cfg_reset_after_edge();
      join
      wait_cfg_cycles(6);
      reg_read(ADDR_STATUS, status);
      $display("LOAD %s by rst_cfg_n: %s", acked ? $sformatf("answered %s before the cut", code_name(code)) : "cut off",
               status_text(status));
      if (acked && code != CODE_OK) begin
        abort($sformatf("LOAD of a FREE slot answered %s", code_name(code)));
      end
      if (status[3:2] == 2'(STATE_FREE)) begin
        if (acked) begin
          abort($sformatf("LOAD answered OK but STATUS shows %s", status_text(status)));
        end
        unload(layers[1]);
        check_shadow();
        write_descriptor(1, layers[1]);
        load(1, layers[1]);
      end else begin
        slot_layer[1] = layers[1];
        check_shadow();
      end
      start(1, layers[1]);
      wait_results();
      check_idle();

      // while a layer runs, with the next slab streaming
      write_descriptor(0, layers[2]);
      load(0, layers[2]);
      start(0, layers[2]);
      write_descriptor(1, layers[3]);
      load(1, layers[3]);
      wait_until_taken(layers[2], layers[2].act_beats(), layers[2].wgt_beats());
      wait_core_cycles(100);
      cfg_reset_after_edge();
      wait_cfg_cycles(4);
      reg_read(ADDR_STATUS, status);
      $display("after rst_cfg_n during a layer: %s", status_text(status));
      if (status[1:0] != 2'(STATE_RUNNING) && status[1:0] != 2'(STATE_FREE)) begin
        abort($sformatf("running slot reads %s after rst_cfg_n", state_name(int'(status[1:0]))));
      end
      check_shadow();
      start(1, layers[3]);
      wait_results();
      check_idle();
    endtask

    function string kind_name(int kind);
      case (kind)
        0: return "rst_core_n alone";
        1: return "rst_cfg_n alone";
        default: return "both resets";
      endcase
    endfunction

    // one reset placement of the sweep
    task sweep_trial(input int kind, input int offset, input int parity);
      dce_layer layer;
      logic [31:0] code;
      logic [31:0] status;
      logic [31:0] again;
      logic [31:0] expected;
      bit acked;
      int slot;
      int other;

      // start state: a FREE slot to load, the other possibly LOADING
      if (slot_layer[0] != null && slot_layer[1] != null) begin
        core_reset_and_wait(100.0);
      end
      if (slot_layer[0] != null) begin
        slot = 1;
      end else if (slot_layer[1] != null) begin
        slot = 0;
      end else begin
        slot = $urandom_range(1);
      end
      other = 1 - slot;
      if (slot_layer[other] == null && $urandom_range(3) == 0) begin
        dce_layer extra;

        extra = random_layer(8, 1'b0);
        write_descriptor(other, extra);
        load(other, extra, 1'b0);
      end
      layer = random_layer(8, 1'b0);
      write_descriptor(slot, layer);
      if (commands_since_reset % 2 != parity) begin
        expect_command(slot, OP_CLEAR, CODE_OK);
      end

      fork
        load_slot(slot, layer, CODE_ANY, 1'b0, code, acked);
        begin
          @(negedge vif.clk_cfg);
          #(cfg_period / 2.0 + offset + 0.05 * core_period);
          pulse(kind != 1, kind != 0, 50.0);
        end
      join
      wait_cfg_cycles(8);
      reg_read(ADDR_STATUS, status);
      if (acked) begin
        outcomes[kind][(code == CODE_OK) ? 0 : 1]++;
      end else begin
        outcomes[kind][(status[2 * slot +: 2] == 2'(STATE_LOADING)) ? 2 : 3]++;
      end

      expected = '0;
      if (kind == 1) begin
        if (acked && code != CODE_OK) begin
          abort($sformatf("LOAD with rst_cfg_n at +%0d ns answered %s", offset, code_name(code)));
        end
        if (status[2 * slot +: 2] == 2'(STATE_LOADING)) begin
          slot_layer[slot] = layer;
        end else if (acked) begin
          abort($sformatf("LOAD answered OK before rst_cfg_n at +%0d ns, but STATUS shows %s", offset,
                          status_text(status)));
        end else begin
          unload(layer);
        end
        for (int s = 0; s < 2; s++) begin
          if (slot_layer[s] != null) begin
            expected[2 * s +: 2] = 2'(STATE_LOADING);
          end
        end
      end else if (acked && code != CODE_OK && code != CODE_CORE_RESET) begin
        abort($sformatf("LOAD with rst_core_n at +%0d ns answered %s", offset, code_name(code)));
      end else if (kind == 0 && !acked) begin
        abort($sformatf("LOAD with rst_core_n alone at +%0d ns never acknowledged", offset));
      end
      if (status !== expected) begin
        abort($sformatf("%s at +%0d ns from a LOAD of slot %0d (%s, command count parity %0d): STATUS %s, expected %s",
                        kind_name(kind), offset, slot,
                        acked ? code_name(code) : "cut off", parity, status_text(status), status_text(expected)));
      end
      wait_cfg_cycles(4);
      reg_read(ADDR_STATUS, again);
      if (again !== status) begin
        abort($sformatf("STATUS changed after the reset at +%0d ns with no command: %s, then %s", offset,
                        status_text(status), status_text(again)));
      end
    endtask

    task test_reset_sweep();
      dce_layer layer;
      dce_layer loaded[$];
      int window;
      int trials;
      int flip;

      // the crossing of a LOAD with no reset
      layer = random_layer(8, 1'b0);
      write_descriptor(0, layer);
      load(0, layer, 1'b0);
      window = access_latency * int'(cfg_period / core_period) + 5;
      $display("LOAD acknowledged %0d clk_cfg cycles after its start, sweeping %0d positions", access_latency, window + 5);
      core_reset_and_wait(100.0);

      trials = 0;
      for (int kind = 0; kind < 3; kind++) begin
        waiting_for = $sformatf("the sweep of %s", kind_name(kind));
        flip = $urandom_range(1);
        for (int offset = -5; offset < window; offset++) begin
          sweep_trial(kind, offset, (offset + flip) & 1);
          trials++;
        end
      end
      $display("%0d reset placements checked", trials);
      for (int kind = 0; kind < 3; kind++) begin
        $display("%s: %0d answered OK, %0d CORE_RESET, %0d cut off with effect, %0d cut off without", kind_name(kind),
                 outcomes[kind][0], outcomes[kind][1], outcomes[kind][2], outcomes[kind][3]);
      end

      // the slots left LOADING run their layers once
      for (int s = 0; s < 2; s++) begin
        if (slot_layer[s] != null) begin
          loaded.push_back(slot_layer[s]);
        end
      end
      if (loaded.size() == 2 && loaded[1].load_request < loaded[0].load_request) begin
        loaded.reverse();
      end
      foreach (loaded[i]) begin
        loaded[i].compute();
        queue_streams(loaded[i]);
      end
      foreach (loaded[i]) begin
        start(loaded[i].slot, loaded[i]);
      end
      layer = random_layer(64);
      wait_results();
      for (int s = 0; s < 2; s++) begin
        if (slot_layer[s] == null) begin
          wait_slot_state(s, STATE_FREE, 4000);
          write_descriptor(s, layer);
          load(s, layer);
          start(s, layer);
          break;
        end
      end
      wait_results();
      check_idle();
    endtask

    // a fill into the high half while a dilation-2 layer reads the low half
    task test_starve();
      dce_layer layers[$];

      layers.push_back(make_layer(8, 8, 8, 1, 4, HALF_LOW, 0, 128, QUANT_SPREAD));
      layers.push_back(make_layer(8, 8, 8, 1, 2, HALF_HIGH, 1, 2, QUANT_EXACT));
      layers.push_back(make_layer(4, 4, 4, 0, 2, HALF_LOW, 0, 3, QUANT_ROUNDING));
      run_layers(layers, 1'b0);
      $display("second slab taken in cycles %0d to %0d, first layer's results %0d to %0d", layers[1].first_act,
               layers[1].last_act, layers[0].first_result, layers[0].done_cycle);
      if (layers[1].first_act > layers[0].done_cycle) begin
        abort("the second slab did not stream while the first layer ran");
      end
      check_idle();
    endtask

    // The START answer that the interface manual gives: a slot LOADING or READY with no start pending, unless it is
    // LOADING and shares an activation or a weight half with the other slot, loaded before it, while that slot has
    // no start pending and is not running.
    function int start_rule(int slot, dce_layer layer, dce_layer other, int other_state, bit other_pending,
                            int state, bit pending);
      if (pending || !(state == STATE_LOADING || state == STATE_READY)) begin
        return CODE_STATE;
      end
      if (state == STATE_LOADING && other != null && other.load_request < layer.load_request &&
          other_state != STATE_FREE && other_state != STATE_RUNNING && !other_pending &&
          (halves_overlap(layer.act_half, other.act_half) || layer.wgt_half == other.wgt_half)) begin
        return CODE_STATE;
      end
      return CODE_OK;
    endfunction

    // a START answered as the rule gives from STATUS just before it, with no layer changing state in between
    task start_by_rule(input int slot, input dce_layer layer, input dce_layer other, input int expect_code);
      logic [31:0] status;
      logic [31:0] code;
      int rule;
      bit acked;

      reg_read(ADDR_STATUS, status);
      rule = start_rule(slot, layer, other, status[2 * (1 - slot) +: 2], status[4 + (1 - slot)], status[2 * slot +: 2],
                        status[4 + slot]);
      if (rule != expect_code) begin
        abort($sformatf("START of %s: the rule gives %s at %s, the test expects %s", layer.describe(), code_name(rule),
                        status_text(status), code_name(expect_code)));
      end
      start_slot(slot, layer, expect_code, code, acked);
      if (!acked) begin
        abort($sformatf("START of %s cut off", layer.describe()));
      end
    endtask

    // START order against the halves that the slot loaded first holds: a START that could never run is refused, and
    // every START answered OK runs, in START order, with every result checked
    task test_start_order();
      dce_layer first;
      dce_layer second;

      // the second slot's slab waits for the low half, which the first slot holds while READY
      first = make_layer(4, 4, 4, 1, 2, HALF_BOTH, 0, 2, QUANT_EXACT);
      second = make_layer(4, 4, 2, 0, 2, HALF_LOW, 1, 3, QUANT_ROUNDING);
      write_descriptor(0, first);
      load(0, first);
      wait_until_taken(first, first.act_beats(), first.wgt_beats());
      wait_slot_state(0, STATE_READY, 2000);
      expect_status(32'h003);
      write_descriptor(1, second);
      load(1, second);
      wait_until_taken(second, 0, second.wgt_beats());
      wait_core_cycles(200);
      if (second.act_taken != 0) begin
        abort($sformatf("%s took %0d slab beats into the half that slot 0 holds", second.describe(), second.act_taken));
      end
      expect_status(32'h007);
      start_by_rule(1, second, first, CODE_STATE);
      expect_status(32'h007);
      start_by_rule(0, first, second, CODE_OK);
      start(1, second);
      wait_results();
      check_idle();

      // the second slot's weights wait for weight half 1, which the first slot holds while READY; the second START
      // follows once the first layer runs
      first = make_layer(4, 4, 4, 1, 2, HALF_LOW, 1, 128, QUANT_SPREAD);
      second = make_layer(4, 4, 2, 0, 4, HALF_HIGH, 1, 2, QUANT_EXACT);
      write_descriptor(0, first);
      load(0, first);
      wait_until_taken(first, first.act_beats(), first.wgt_beats());
      wait_slot_state(0, STATE_READY, 2000);
      write_descriptor(1, second);
      load(1, second);
      wait_until_taken(second, second.act_beats(), 0);
      wait_core_cycles(200);
      if (second.wgt_taken != 0) begin
        abort($sformatf("%s took %0d weight beats into the half that slot 0 holds", second.describe(), second.wgt_taken));
      end
      expect_status(32'h007);
      start_by_rule(1, second, first, CODE_STATE);
      start_by_rule(0, first, second, CODE_OK);
      wait_slot_state(0, STATE_RUNNING, 2000);
      start_by_rule(1, second, first, CODE_OK);
      wait_results();
      check_idle();

      // both slots LOADING with no beat sent: the slot loaded second waits for both halves of the first
      first = make_layer(4, 4, 4, 2, 2, HALF_BOTH, 0, 3, QUANT_ROUNDING);
      second = make_layer(2, 4, 4, 1, 2, HALF_HIGH, 1, 128, QUANT_EXTREME);
      write_descriptor(0, first);
      load(0, first, 1'b0);
      write_descriptor(1, second);
      load(1, second, 1'b0);
      expect_status(32'h005);
      start_by_rule(1, second, first, CODE_STATE);
      start_by_rule(0, first, second, CODE_OK);
      start_by_rule(1, second, first, CODE_OK);
      expect_status(32'h035);
      queue_streams(first);
      queue_streams(second);
      wait_results();
      check_idle();

      // no half shared: the slot loaded second is STARTed first and its layer runs first
      first = make_layer(4, 4, 4, 0, 2, HALF_LOW, 0, 2, QUANT_EXACT);
      second = make_layer(4, 2, 4, 1, 2, HALF_HIGH, 1, 3, QUANT_ROUNDING);
      write_descriptor(0, first);
      load(0, first, 1'b0);
      write_descriptor(1, second);
      load(1, second, 1'b0);
      start_by_rule(1, second, first, CODE_OK);
      start_by_rule(0, first, second, CODE_OK);
      queue_streams(first);
      queue_streams(second);
      wait_results();
      if (second.done_cycle >= first.first_result) begin
        abort($sformatf("%s, STARTed first, ended at cycle %0d, after %s began its results at cycle %0d",
                        second.describe(), second.done_cycle, first.describe(), first.first_result));
      end
      check_idle();
    endtask

    // random legal layers back to back with random stalls
    task test_random();
      dce_layer layers[$];

      for (int i = 0; i < 8; i++) begin
        layers.push_back(random_layer(64));
      end
      res_mode = 1;
      vary_stalls(30);
      run_layers(layers, 1'b1, 3);
      stop_stalls();
      check_idle();
    endtask
  endclass

endpackage
