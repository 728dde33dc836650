package dce_bench_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import dce_tb_pkg::*;

  class dce_bench;
    virtual dce_tb_if vif;

    // run settings
    string test_name;
    int seed;
    real core_period;
    real cfg_period;
    real cfg_offset;
    real watchdog_ns;
    bit failed;
    bit monitors_on;
    string waiting_for;
    event never;

    // core side
    longint core_cycle;
    bit core_was_in_reset;
    int core_epoch;
    real core_leave_time;
    int act_allowed;
    int wgt_allowed;
    dce_layer act_queue[$];
    dce_layer wgt_queue[$];
    int act_beat;
    int wgt_beat;
    bit act_pending;
    bit wgt_pending;
    int act_gap_pct;
    int wgt_gap_pct;
    bit results_idle;

    // result sink: 0 ready, 1 random stalls, 2 drop windows, 3 held low
    int res_mode;
    int res_stall_pct;
    dce_layer drop_layer;
    longint drop_offset[4];
    int drop_rounds;
    int drop_length;
    int drops_met;
    bit res_held;
    logic [63:0] res_held_data;
    logic res_held_last;
    longint last_stall_cycle;

    // scoreboard
    dce_layer expect_queue[$];
    dce_layer all_layers[$];
    dce_layer slot_layer[2];
    int layers_done;
    int layers_since_reset;
    longint last_result_cycle;
    int next_layer_id;

    // register port
    bit cfg_in_flight;
    real access_start_time;
    longint access_start_core;
    longint access_ack_core;
    int access_latency;
    int commands_since_reset;
    logic [31:0] shadow[2][5];

    // register agent
    bit agent_go;
    bit agent_done;
    bit agent_we;
    logic [7:0] agent_addr;
    logic [31:0] agent_wdata;
    int agent_limit;
    bit agent_keep;
    logic [31:0] agent_rdata;
    bit agent_acked;

    function new(virtual dce_tb_if vif);
      this.vif = vif;
      test_name = "workload";
      seed = 1;
      core_period = 1.0;
      cfg_period = 10.0;
      cfg_offset = 0.0;
      watchdog_ns = 100000.0;
      failed = 1'b0;
      monitors_on = 1'b0;
      waiting_for = "the initial reset";
      core_cycle = 0;
      core_was_in_reset = 1'b1;
      core_epoch = 0;
      core_leave_time = 0.0;
      act_allowed = 0;
      wgt_allowed = 0;
      act_beat = 0;
      wgt_beat = 0;
      act_pending = 1'b0;
      wgt_pending = 1'b0;
      act_gap_pct = 0;
      wgt_gap_pct = 0;
      results_idle = 1'b1;
      res_mode = 0;
      res_stall_pct = 0;
      drop_layer = null;
      drop_rounds = 0;
      drop_length = 0;
      drops_met = 0;
      res_held = 1'b0;
      res_held_data = '0;
      res_held_last = 1'b0;
      last_stall_cycle = -1;
      slot_layer[0] = null;
      slot_layer[1] = null;
      layers_done = 0;
      layers_since_reset = 0;
      last_result_cycle = -1;
      next_layer_id = 0;
      cfg_in_flight = 1'b0;
      access_start_time = 0.0;
      access_start_core = 0;
      access_ack_core = 0;
      access_latency = 0;
      commands_since_reset = 0;
      agent_go = 1'b0;
      agent_done = 1'b0;
      agent_we = 1'b0;
      agent_addr = '0;
      agent_wdata = '0;
      agent_limit = 3;
      agent_keep = 1'b0;
      agent_rdata = '0;
      agent_acked = 1'b0;
      clear_shadow();
    endfunction

    function void fail(string message);
      if (!failed) begin
        $display("BENCH FAIL: %s [%0.3f ns, core cycle %0d]", message, $realtime, core_cycle);
      end
      failed = 1'b1;
      $finish;
    endfunction

    // ends the calling process as well
    task abort(string message);
      fail(message);
      @(never);
    endtask

    function string reg_name(logic [7:0] addr);
      string names[5] = '{"SHAPE", "MODE", "QMUL01", "QMUL23", "QSHIFT"};

      case (addr)
        ADDR_ID: return "ID";
        ADDR_CMD: return "CMD";
        ADDR_STATUS: return "STATUS";
        ADDR_DONE: return "DONE";
        default: begin
          if (addr >= 8'h10 && addr <= 8'h1f && addr[2:0] <= 3'd4) begin
            return $sformatf("%s of slot %0d", names[addr[2:0]], addr[3]);
          end
          return $sformatf("register 0x%02h", addr);
        end
      endcase
    endfunction

    // clocks
    task start_clocks();
      vif.core_half = core_period / 2.0;
      vif.cfg_half = cfg_period / 2.0;
      vif.cfg_offset = cfg_offset;
      vif.clocks_run = 1'b1;
    endtask

    task watchdog();
      #(watchdog_ns);
      fail($sformatf("watchdog after %0.0f ns while waiting for %s", watchdog_ns, waiting_for));
    endtask

    // core cycle: drive after the falling edge, sample a quarter period before the rising edge
    task core_loop();
      forever begin
        @(negedge vif.clk_core);
        core_cycle++;
        drive_act();
        drive_wgt();
        drive_res_ready();
        ->vif.core_drive;
        #(core_period / 4.0);
        sample_core();
      end
    endtask

    function void drive_act();
      if (act_pending) begin
        return;
      end
      if (act_queue.size() > 0 && $urandom_range(99) >= act_gap_pct) begin
        vif.act_tvalid_next = 1'b1;
        vif.act_tdata_next = act_queue[0].act_word(act_beat);
        vif.act_tlast_next = act_queue[0].act_last_flag(act_beat);
      end else begin
        vif.act_tvalid_next = 1'b0;
        vif.act_tdata_next = {$urandom, $urandom, $urandom, $urandom};
        vif.act_tlast_next = 1'($urandom);
      end
    endfunction

    function void drive_wgt();
      if (wgt_pending) begin
        return;
      end
      if (wgt_queue.size() > 0 && $urandom_range(99) >= wgt_gap_pct) begin
        vif.wgt_tvalid_next = 1'b1;
        vif.wgt_tdata_next = wgt_queue[0].wgt_word(wgt_beat);
        vif.wgt_tlast_next = wgt_queue[0].wgt_last_flag(wgt_beat);
      end else begin
        vif.wgt_tvalid_next = 1'b0;
        vif.wgt_tdata_next = {$urandom, $urandom};
        vif.wgt_tlast_next = 1'($urandom);
      end
    endfunction

    function bit in_drop_window();
      longint anchor;

      if (drop_layer == null) begin
        return 1'b0;
      end
      if (drop_layer.act_taken < drop_layer.act_beats() || drop_layer.wgt_taken < drop_layer.wgt_beats()) begin
        return 1'b0;
      end
      anchor = (drop_layer.last_act > drop_layer.last_wgt) ? drop_layer.last_act : drop_layer.last_wgt;
      for (int r = 0; r < drop_rounds; r++) begin
        if (core_cycle >= anchor + drop_offset[r] && core_cycle < anchor + drop_offset[r] + drop_length) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void drive_res_ready();
      case (res_mode)
        0: vif.res_tready_next = 1'b1;
        1: vif.res_tready_next = ($urandom_range(99) >= res_stall_pct);
        2: vif.res_tready_next = !in_drop_window();
        default: vif.res_tready_next = 1'b0;
      endcase
    endfunction

    function void core_reset_flush();
      foreach (expect_queue[i]) begin
        $display("note: core reset drops %s after %0d of %0d result beats", expect_queue[i].describe(),
                 expect_queue[i].received, expect_queue[i].beats());
      end
      expect_queue.delete();
      act_queue.delete();
      wgt_queue.delete();
      all_layers.delete();
      slot_layer[0] = null;
      slot_layer[1] = null;
      act_beat = 0;
      wgt_beat = 0;
      act_pending = 1'b0;
      wgt_pending = 1'b0;
      act_allowed = 0;
      wgt_allowed = 0;
      res_held = 1'b0;
      results_idle = 1'b1;
      layers_since_reset = 0;
      last_result_cycle = -1;
      commands_since_reset = 0;
      core_epoch++;
    endfunction

    function void sample_core();
      if (vif.core_reset_acted && !core_was_in_reset) begin
        core_reset_flush();
      end
      if (!vif.core_reset_acted && core_was_in_reset) begin
        core_leave_time = vif.core_edge_time;
      end
      core_was_in_reset = vif.core_reset_acted;
      if (!monitors_on) begin
        return;
      end

      if (vif.core_reset_acted) begin
        if (vif.act_tready || vif.wgt_tready || vif.res_tvalid) begin
          fail($sformatf("streams not stopped while the core reset acts: act_tready %0d wgt_tready %0d res_tvalid %0d",
                         vif.act_tready, vif.wgt_tready, vif.res_tvalid));
        end
        return;
      end

      // activation stream
      if (vif.act_tready && act_allowed <= 0) begin
        fail("act_tready high while no LOADING slot has an incomplete slab");
        return;
      end
      if (vif.act_tvalid && vif.act_tready) begin
        dce_layer layer;

        layer = act_queue[0];
        if (layer.first_act < 0) begin
          layer.first_act = core_cycle;
        end
        layer.last_act = core_cycle;
        layer.act_taken++;
        act_allowed--;
        act_beat++;
        if (act_beat == layer.act_beats()) begin
          void'(act_queue.pop_front());
          act_beat = 0;
        end
      end
      act_pending = vif.act_tvalid && !vif.act_tready;

      // weight stream
      if (vif.wgt_tready && wgt_allowed <= 0) begin
        fail("wgt_tready high while no LOADING slot has incomplete weights");
        return;
      end
      if (vif.wgt_tvalid && vif.wgt_tready) begin
        dce_layer layer;

        layer = wgt_queue[0];
        if (layer.first_wgt < 0) begin
          layer.first_wgt = core_cycle;
        end
        layer.last_wgt = core_cycle;
        layer.wgt_taken++;
        wgt_allowed--;
        wgt_beat++;
        if (wgt_beat == layer.wgt_beats()) begin
          void'(wgt_queue.pop_front());
          wgt_beat = 0;
        end
      end
      wgt_pending = vif.wgt_tvalid && !vif.wgt_tready;

      // result stream
      if (res_held) begin
        if (!vif.res_tvalid || vif.res_tdata !== res_held_data || vif.res_tlast !== res_held_last) begin
          fail($sformatf("result beat changed while res_tready was low: held %016h last %0d, now valid %0d %016h last %0d",
                         res_held_data, res_held_last, vif.res_tvalid, vif.res_tdata, vif.res_tlast));
          return;
        end
      end
      if (results_idle && vif.res_tvalid) begin
        fail("res_tvalid high after a core reset with no layer started");
        return;
      end
      if (!vif.res_tready) begin
        last_stall_cycle = core_cycle;
        if (vif.res_tvalid && res_mode == 2) begin
          drops_met++;
        end
      end
      if (vif.res_tvalid && vif.res_tready) begin
        check_result();
      end
      res_held = vif.res_tvalid && !vif.res_tready;
      res_held_data = vif.res_tdata;
      res_held_last = vif.res_tlast;
    endfunction

    function void check_result();
      dce_layer layer;
      logic [63:0] data;
      int index;
      int voxels;
      int r;
      int k;

      data = vif.res_tdata;
      if (expect_queue.size() == 0) begin
        fail($sformatf("result beat %016h (last %0d) with no layer expected", data, vif.res_tlast));
        return;
      end
      layer = expect_queue[0];
      index = layer.received;
      if (data !== layer.beat_data[index] || vif.res_tlast !== layer.beat_last[index]) begin
        $display("  %s, result beat %0d of %0d", layer.describe(), index, layer.beats());
        $display("  %s", layer.beat_origin(index));
        for (int g = 0; g < 4; g++) begin
          $display("  tile %0d: expected %4d %4d, got %4d %4d", g, $signed(layer.beat_data[index][16 * g +: 8]),
                   $signed(layer.beat_data[index][16 * g + 8 +: 8]), $signed(data[16 * g +: 8]),
                   $signed(data[16 * g + 8 +: 8]));
        end
        fail($sformatf("result mismatch: expected %016h last %0d, got %016h last %0d", layer.beat_data[index],
                       layer.beat_last[index], data, vif.res_tlast));
        return;
      end

      voxels = layer.class_voxels();
      r = index / voxels;
      k = index % voxels;
      if (index == 0) begin
        layer.first_result = core_cycle;
      end
      if (k == 0) begin
        layer.round_first[r] = core_cycle;
        if (r > 0) begin
          check_round_gap(layer, r);
        end
        if (r == layer.rounds() - 1) begin
          check_half_release(layer);
        end
      end
      if (k == voxels - 1) begin
        layer.round_last[r] = core_cycle;
        check_round_spacing(layer, r);
      end
      layer.received++;
      if (layer.received == layer.beats()) begin
        complete_layer(layer);
      end
    endfunction

    // the last read of a layer's halves falls in its last round
    function void check_half_release(dce_layer running);
      longint earliest;

      earliest = core_cycle - longint'(TAPS) * running.sweep_steps() - 40;
      foreach (all_layers[i]) begin
        dce_layer later;

        later = all_layers[i];
        if (later == running || later.load_request <= running.load_request) begin
          continue;
        end
        if (halves_overlap(later.act_half, running.act_half) && later.first_act >= 0 && later.first_act < earliest) begin
          fail($sformatf("%s took its first activation beat at cycle %0d, before %s began the last round (from cycle %0d) that reads the same half",
                         later.describe(), later.first_act, running.describe(), earliest));
          return;
        end
        if (later.wgt_half == running.wgt_half && later.first_wgt >= 0 && later.first_wgt < earliest) begin
          fail($sformatf("%s took its first weight beat at cycle %0d, before %s began the last round (from cycle %0d) that reads the same weight half",
                         later.describe(), later.first_wgt, running.describe(), earliest));
          return;
        end
      end
    endfunction

    // consecutive beats in a round whose last tap saw no stall
    function void check_round_spacing(dce_layer layer, int r);
      longint window_start;

      window_start = (r == 0) ? layer.start_request : layer.round_last[r - 1];
      if (window_start < 0 || last_stall_cycle >= window_start) begin
        return;
      end
      if (layer.round_last[r] - layer.round_first[r] != layer.class_voxels() - 1) begin
        fail($sformatf("%s round %0d: %0d beats took %0d cycles with res_tready high throughout",
                       layer.describe(), r, layer.class_voxels(), layer.round_last[r] - layer.round_first[r] + 1));
      end
    endfunction

    // rounds of a layer queued without a gap, 27 sweeps apart
    function void check_round_gap(dce_layer layer, int r);
      longint expected;

      if (layer.start_request < 0 || last_stall_cycle >= layer.start_request) begin
        return;
      end
      expected = longint'(TAPS) * layer.sweep_steps();
      if (layer.round_first[r] - layer.round_first[r - 1] != expected) begin
        fail($sformatf("%s: round %0d began %0d cycles after round %0d with res_tready high throughout, expected %0d",
                       layer.describe(), r, layer.round_first[r] - layer.round_first[r - 1], r - 1, expected));
      end
    endfunction

    function void complete_layer(dce_layer layer);
      longint reference;
      longint bound;

      layer.done_cycle = core_cycle;
      void'(expect_queue.pop_front());
      layers_done++;
      layers_since_reset++;
      if (layer.slot >= 0 && slot_layer[layer.slot] == layer) begin
        slot_layer[layer.slot] = null;
      end

      // layer timing bound, with the START acknowledge standing in for its effect
      reference = (layer.last_act > layer.last_wgt) ? layer.last_act : layer.last_wgt;
      if (layer.start_ack >= 0 && layer.start_ack + 3 > reference) begin
        reference = layer.start_ack + 3;
      end
      if (last_result_cycle > reference) begin
        reference = last_result_cycle;
      end
      bound = layer.step_cycles() + 80;
      if (layer.start_ack >= 0 && layer.start_request >= 0 && last_stall_cycle < layer.start_request) begin
        if (core_cycle - reference > bound) begin
          fail($sformatf("%s: last result beat %0d cycles after its latest input event, bound %0d",
                         layer.describe(), core_cycle - reference, bound));
          return;
        end
      end
      last_result_cycle = core_cycle;
      $display("%s checked: %0d beats, the last %0d cycles after its inputs and start", layer.describe(),
               layer.beats(), core_cycle - reference);
    endfunction

    // register port monitor
    task cfg_monitor();
      bit ended;

      forever begin
        @(negedge vif.clk_cfg);
        #(cfg_period / 4.0);
        if (!monitors_on) begin
          cfg_in_flight = 1'b0;
          continue;
        end
        ended = 1'b0;
        if (vif.cfg_reset_acted) begin
          if (vif.cfg_ack) begin
            fail("cfg_ack high while the register port is in reset");
          end
          cfg_in_flight = 1'b0;
          clear_shadow();
          commands_since_reset = 0;
        end else if (vif.cfg_ack) begin
          if (!cfg_in_flight) begin
            fail("cfg_ack high with no transfer in flight");
          end
          cfg_in_flight = 1'b0;
          ended = 1'b1;
        end
        if (!cfg_in_flight && !ended && vif.cfg_req && vif.cfg_sync[1]) begin
          cfg_in_flight = 1'b1;
        end
      end
    endtask

    task cfg_access(input bit we, input logic [7:0] addr, input logic [31:0] wdata, input int limit,
                    input bit keep, output logic [31:0] rdata, output bit acked);
      agent_we = we;
      agent_addr = addr;
      agent_wdata = wdata;
      agent_limit = limit;
      agent_keep = keep;
      agent_go = 1'b1;
      wait (agent_done);
      agent_done = 1'b0;
      rdata = agent_rdata;
      acked = agent_acked;
    endtask

    // sole driver of the register port
    task register_agent();
      longint start_edge;
      bit reset_seen;

      forever begin
        wait (agent_go);
        agent_go = 1'b0;
        @(negedge vif.clk_cfg);
        vif.cfg_req_next = 1'b1;
        vif.cfg_we_next = agent_we;
        vif.cfg_addr_next = agent_addr;
        vif.cfg_wdata_next = agent_wdata;
        ->vif.cfg_drive;
        #(cfg_period / 4.0);
        while (!vif.cfg_sync[1]) begin
          @(negedge vif.clk_cfg);
          #(cfg_period / 4.0);
        end
        start_edge = vif.cfg_edge + 1;
        access_start_time = $realtime + cfg_period / 4.0;
        access_start_core = core_cycle;
        agent_acked = 1'b0;
        agent_rdata = '0;
        reset_seen = !vif.rst_cfg_n;
        forever begin
          @(negedge vif.clk_cfg);
          #(cfg_period / 4.0);
          access_latency = int'(vif.cfg_edge + 1 - start_edge);
          if (vif.cfg_ack) begin
            agent_acked = 1'b1;
            agent_rdata = vif.cfg_rdata;
            break;
          end
          if (vif.cfg_reset_acted) begin
            break;
          end
          if (!vif.rst_cfg_n) begin
            reset_seen = 1'b1;
          end
          if (access_latency >= agent_limit && !reset_seen) begin
            string access;

            access = agent_we ? "write" : "read";
            abort($sformatf("%s of %s not acknowledged within %0d clk_cfg cycles", access, reg_name(agent_addr),
                            agent_limit));
          end
        end
        access_ack_core = core_cycle;
        if (!agent_keep || !agent_acked) begin
          @(negedge vif.clk_cfg);
          vif.cfg_req_next = 1'b0;
          vif.cfg_we_next = 1'($urandom);
          vif.cfg_addr_next = 8'($urandom);
          vif.cfg_wdata_next = $urandom;
          ->vif.cfg_drive;
        end
        agent_done = 1'b1;
      end
    endtask

    function void clear_shadow();
      for (int s = 0; s < 2; s++) begin
        for (int i = 0; i < 5; i++) begin
          shadow[s][i] = '0;
        end
      end
    endfunction

    function void shadow_write(logic [7:0] addr, logic [31:0] value);
      logic [31:0] masks[5];

      masks = '{SHAPE_BITS, MODE_BITS, 32'hffff_ffff, 32'hffff_ffff, QSHIFT_BITS};
      if (addr >= 8'h10 && addr <= 8'h1f && addr[2:0] <= 3'd4) begin
        shadow[addr[3]][addr[2:0]] = value & masks[addr[2:0]];
      end
    endfunction

    function void check_read(logic [7:0] addr, logic [31:0] value, bit [1:0] incomplete);
      if (addr == ADDR_ID && value !== ID_VALUE) begin
        fail($sformatf("ID reads %08h", value));
      end
      if (addr == ADDR_STATUS) begin
        if ((value & ~STATUS_BITS) != 0) begin
          fail($sformatf("STATUS %08h sets bits that are not listed", value));
        end
        for (int s = 0; s < 2; s++) begin
          if (incomplete[s] && value[2 * s +: 2] != STATE_LOADING) begin
            fail($sformatf("STATUS shows slot %0d %s while its slab or weights are incomplete (%s)", s,
                           state_name(int'(value[2 * s +: 2])), status_text(value)));
          end
        end
      end
      if (addr == ADDR_DONE) begin
        if (value[31:8] != 0) begin
          fail($sformatf("DONE %08h sets bits above 7", value));
        end
        if (value[7:0] > 8'(layers_since_reset)) begin
          fail($sformatf("DONE reads %0d with %0d layers completed", value[7:0], layers_since_reset));
        end
      end
    endfunction

    task reg_read(input logic [7:0] addr, output logic [31:0] value);
      bit acked;
      bit [1:0] incomplete;
      int epoch;

      epoch = core_epoch;
      // slot states cross to the port with a lag, so a LOAD counts here once its acknowledge has settled
      for (int s = 0; s < 2; s++) begin
        incomplete[s] = slot_layer[s] != null && slot_layer[s].load_ack >= 0 &&
                        core_cycle - slot_layer[s].load_ack >= longint'(4.0 * cfg_period / core_period) &&
                        (slot_layer[s].act_taken < slot_layer[s].act_beats() ||
                         slot_layer[s].wgt_taken < slot_layer[s].wgt_beats());
      end
      cfg_access(1'b0, addr, $urandom, 3, 1'b0, value, acked);
      if (!acked) begin
        abort($sformatf("read of %s cut off", reg_name(addr)));
      end
      if (epoch != core_epoch) begin
        incomplete = '0;
      end
      check_read(addr, value, incomplete);
    endtask

    task reg_write(input logic [7:0] addr, input logic [31:0] value, input int expect_code, input bit keep = 1'b0);
      logic [31:0] code;
      bit acked;

      cfg_access(1'b1, addr, value, 3, keep, code, acked);
      if (!acked) begin
        abort($sformatf("write of %s cut off", reg_name(addr)));
      end
      if (code !== 32'(expect_code)) begin
        abort($sformatf("write of %08h to %s answered %s, expected %s", value, reg_name(addr), code_name(code),
                        code_name(expect_code)));
      end
      if (code == CODE_OK) begin
        shadow_write(addr, value);
      end
    endtask

    task expect_read(input logic [7:0] addr, input logic [31:0] expected);
      logic [31:0] value;

      reg_read(addr, value);
      if (value !== expected) begin
        abort($sformatf("%s reads %08h, expected %08h", reg_name(addr), value, expected));
      end
    endtask

    // bits that are not listed carry noise, which the engine ignores
    task command(input int slot, input int op, output logic [31:0] code, output bit acked);
      logic [31:0] word;

      word = $urandom & ~32'h0000_0301;
      word[0] = 1'(slot);
      word[9:8] = 2'(op);
      cfg_access(1'b1, ADDR_CMD, word, 12, 1'b0, code, acked);
      if (acked && (code == CODE_OK || code == CODE_STATE)) begin
        commands_since_reset++;
      end
    endtask

    task expect_command(input int slot, input int op, input int expect_code);
      logic [31:0] code;
      bit acked;

      command(slot, op, code, acked);
      if (!acked) begin
        abort($sformatf("command %0d on slot %0d cut off", op, slot));
      end
      if (expect_code != CODE_ANY && code !== 32'(expect_code)) begin
        abort($sformatf("command %0d on slot %0d answered %s, expected %s", op, slot, code_name(code),
                        code_name(expect_code)));
      end
    endtask

    task write_descriptor(input int slot, input dce_layer layer, input bit noise = 1'b0);
      logic [31:0] words[5];
      logic [31:0] masks[5];

      words[0] = layer.shape_word();
      words[1] = layer.mode_word();
      words[2] = layer.qmul01_word();
      words[3] = layer.qmul23_word();
      words[4] = layer.qshift_word();
      masks = '{SHAPE_BITS, MODE_BITS, 32'hffff_ffff, 32'hffff_ffff, QSHIFT_BITS};
      for (int i = 0; i < 5; i++) begin
        logic [31:0] value;

        value = words[i];
        if (noise) begin
          value = value | ($urandom & ~masks[i]);
        end
        reg_write(slot_addr(slot, i), value, CODE_OK, i < 4);
      end
    endtask

    // descriptor read-back
    task check_shadow();
      for (int s = 0; s < 2; s++) begin
        for (int i = 0; i < 5; i++) begin
          expect_read(slot_addr(s, i), shadow[s][i]);
        end
      end
    endtask

    function void queue_streams(dce_layer layer);
      act_queue.push_back(layer);
      wgt_queue.push_back(layer);
    endfunction

    function void remove_act(dce_layer layer);
      foreach (act_queue[i]) begin
        if (act_queue[i] == layer) begin
          act_queue.delete(i);
          return;
        end
      end
    endfunction

    function void remove_wgt(dce_layer layer);
      foreach (wgt_queue[i]) begin
        if (wgt_queue[i] == layer) begin
          wgt_queue.delete(i);
          return;
        end
      end
    endfunction

    function void remove_expected(dce_layer layer);
      foreach (expect_queue[i]) begin
        if (expect_queue[i] == layer) begin
          expect_queue.delete(i);
          return;
        end
      end
    endfunction

    function void remove_known(dce_layer layer);
      foreach (all_layers[i]) begin
        if (all_layers[i] == layer) begin
          all_layers.delete(i);
          return;
        end
      end
    endfunction

    // LOAD, counting the slab and weights as owed from the request on
    task load_slot(input int slot, input dce_layer layer, input int expect_code, input bit push,
                   output logic [31:0] code, output bit acked);
      int epoch;

      epoch = core_epoch;
      act_allowed += layer.act_beats();
      wgt_allowed += layer.wgt_beats();
      layer.slot = slot;
      layer.load_request = core_cycle;
      if (push) begin
        queue_streams(layer);
      end
      all_layers.push_back(layer);
      command(slot, OP_LOAD, code, acked);
      if (!acked) begin
        return;
      end
      if (code == CODE_OK && epoch == core_epoch) begin
        slot_layer[slot] = layer;
        layer.load_ack = access_ack_core;
      end
      if (code != CODE_OK && epoch == core_epoch) begin
        unload(layer);
      end
      if (expect_code != CODE_ANY && code !== 32'(expect_code)) begin
        abort($sformatf("LOAD of %s on slot %0d answered %s, expected %s", layer.describe(), slot, code_name(code),
                        code_name(expect_code)));
      end
    endtask

    // a LOAD that had no effect owes nothing
    task unload(input dce_layer layer);
      if (layer.act_taken > 0 || layer.wgt_taken > 0) begin
        abort($sformatf("%s: stream beats taken for a LOAD that had no effect", layer.describe()));
      end
      act_allowed -= layer.act_beats();
      wgt_allowed -= layer.wgt_beats();
      remove_act(layer);
      remove_wgt(layer);
      remove_known(layer);
    endtask

    task load(input int slot, input dce_layer layer, input bit push = 1'b1);
      logic [31:0] code;
      bit acked;

      load_slot(slot, layer, CODE_OK, push, code, acked);
      if (!acked) begin
        abort($sformatf("LOAD of %s cut off", layer.describe()));
      end
    endtask

    // START, expecting the layer's results from the request on
    task start_slot(input int slot, input dce_layer layer, input int expect_code, output logic [31:0] code,
                    output bit acked);
      int epoch;

      epoch = core_epoch;
      layer.start_request = core_cycle;
      expect_queue.push_back(layer);
      results_idle = 1'b0;
      command(slot, OP_START, code, acked);
      if (!acked) begin
        return;
      end
      if (code == CODE_OK) begin
        layer.start_ack = access_ack_core;
      end else if (epoch == core_epoch) begin
        if (layer.received > 0) begin
          abort($sformatf("%s delivered results for a START answered %s", layer.describe(), code_name(code)));
        end
        remove_expected(layer);
      end
      if (expect_code != CODE_ANY && code !== 32'(expect_code)) begin
        abort($sformatf("START of %s on slot %0d answered %s, expected %s", layer.describe(), slot, code_name(code),
                        code_name(expect_code)));
      end
    endtask

    task start(input int slot, input dce_layer layer);
      logic [31:0] code;
      bit acked;

      start_slot(slot, layer, CODE_OK, code, acked);
      if (!acked) begin
        abort($sformatf("START of %s cut off", layer.describe()));
      end
    endtask

    function dce_layer make_layer(int size_x, int size_y, int size_z, int dilation_code, int outputs, int act_half,
                                  int wgt_half, int magnitude, int style);
      dce_layer layer;

      layer = new(next_layer_id, size_x, size_y, size_z, dilation_code, outputs, act_half, wgt_half);
      next_layer_id++;
      layer.fill_data(magnitude);
      layer.pick_quantization(style, magnitude);
      layer.compute();
      return layer;
    endfunction

    // random legal layer
    function dce_layer random_layer(int max_voxels, bit compute = 1'b1);
      int size[3];
      int voxels;
      int act_half;
      int magnitude;
      int style;
      dce_layer layer;

      do begin
        for (int i = 0; i < 3; i++) begin
          size[i] = 2 * $urandom_range(($urandom_range(3) == 0) ? 16 : 6, 1);
        end
        voxels = (size[0] / 2) * (size[1] / 2) * (size[2] / 2);
      end while (voxels > max_voxels);
      act_half = (voxels > 128) ? HALF_BOTH : $urandom_range(2);
      case ($urandom_range(3))
        0: begin
          magnitude = 2;
          style = QUANT_EXACT;
        end
        1: begin
          magnitude = 3;
          style = QUANT_ROUNDING;
        end
        2: begin
          magnitude = 128;
          style = QUANT_EXTREME;
        end
        default: begin
          magnitude = 128;
          style = QUANT_SPREAD;
        end
      endcase
      layer = new(next_layer_id, size[0], size[1], size[2], $urandom_range(2), $urandom_range(1) ? 4 : 2, act_half,
                  $urandom_range(1));
      next_layer_id++;
      layer.fill_data(magnitude);
      layer.pick_quantization(style, magnitude);
      if (compute) begin
        layer.compute();
      end
      return layer;
    endfunction

    function longint pending_cycles();
      longint total;

      total = 0;
      foreach (expect_queue[i]) begin
        total += expect_queue[i].step_cycles() + expect_queue[i].act_beats() + expect_queue[i].wgt_beats() + 400;
      end
      return total;
    endfunction

    task wait_results(input int stretch = 1);
      longint deadline;

      waiting_for = "result beats";
      deadline = core_cycle + pending_cycles() * stretch + 2000;
      while (expect_queue.size() > 0) begin
        @(negedge vif.clk_core);
        if (core_cycle > deadline) begin
          abort($sformatf("%s: %0d of %0d result beats by the deadline (act %0d of %0d, wgt %0d of %0d taken)",
                          expect_queue[0].describe(), expect_queue[0].received, expect_queue[0].beats(),
                          expect_queue[0].act_taken, expect_queue[0].act_beats(), expect_queue[0].wgt_taken,
                          expect_queue[0].wgt_beats()));
        end
      end
    endtask

    task wait_core_cycles(input int cycles);
      repeat (cycles) begin
        @(negedge vif.clk_core);
      end
    endtask

    task wait_cfg_cycles(input int cycles);
      repeat (cycles) begin
        @(negedge vif.clk_cfg);
      end
    endtask

    task wait_slot_state(input int slot, input int state, input longint limit);
      logic [31:0] status;
      longint deadline;

      waiting_for = $sformatf("slot %0d to become %s", slot, state_name(state));
      deadline = core_cycle + limit;
      forever begin
        reg_read(ADDR_STATUS, status);
        if (status[2 * slot +: 2] == 2'(state)) begin
          break;
        end
        if (core_cycle > deadline) begin
          abort($sformatf("slot %0d not %s within %0d cycles: %s", slot, state_name(state), limit,
                          status_text(status)));
        end
      end
    endtask

    task wait_until_taken(input dce_layer layer, input int act_beats, input int wgt_beats);
      longint deadline;

      deadline = core_cycle + 20000;
      while (layer.act_taken < act_beats || layer.wgt_taken < wgt_beats) begin
        @(negedge vif.clk_core);
        if (core_cycle > deadline) begin
          abort($sformatf("%s: %0d activation and %0d weight beats taken, waiting for %0d and %0d", layer.describe(),
                          layer.act_taken, layer.wgt_taken, act_beats, wgt_beats));
        end
      end
    endtask

    task expect_status(input logic [31:0] expected);
      logic [31:0] status;

      reg_read(ADDR_STATUS, status);
      if (status !== expected) begin
        abort($sformatf("STATUS reads %s, expected %s", status_text(status), status_text(expected)));
      end
    endtask

    // idle engine after the last beat
    task check_idle(input bit act_flag = 1'b0, input bit wgt_flag = 1'b0);
      logic [31:0] status;
      logic [31:0] done;
      logic [31:0] expected;

      waiting_for = "the engine to report idle";
      expected = '0;
      expected[9] = act_flag;
      expected[10] = wgt_flag;
      for (int i = 0; i < 12; i++) begin
        reg_read(ADDR_STATUS, status);
        reg_read(ADDR_DONE, done);
        if (status == expected && done[7:0] == 8'(layers_since_reset)) begin
          return;
        end
      end
      abort($sformatf("engine not idle after its last layer: %s, DONE %0d with %0d layers completed",
                      status_text(status), done[7:0], layers_since_reset));
    endtask

    // layers through both slots
    task run_layers(input dce_layer layers[$], input bit scribble, input int stretch = 1);
      for (int i = 0; i < layers.size(); i++) begin
        int slot;
        longint limit;

        slot = i % 2;
        limit = pending_cycles() * stretch + 4000;
        wait_slot_state(slot, STATE_FREE, limit);
        write_descriptor(slot, layers[i], scribble);
        load(slot, layers[i]);
        start(slot, layers[i]);
        if (scribble) begin
          write_descriptor(slot, random_layer(256, 1'b0), 1'b1);
        end
      end
      wait_results(stretch);
    endtask

    // reset pins change clear of every clock edge
    task align_core();
      @(negedge vif.clk_core);
      #(core_period * 0.05);
    endtask

    task pulse(input bit core, input bit cfg, input real length);
      if (core) begin
        vif.rst_core_n_next = 1'b0;
      end
      if (cfg) begin
        vif.rst_cfg_n_next = 1'b0;
      end
      ->vif.reset_drive;
      #(length);
      if (core) begin
        vif.rst_core_n_next = 1'b1;
      end
      if (cfg) begin
        vif.rst_cfg_n_next = 1'b1;
      end
      ->vif.reset_drive;
    endtask

    // port out of core reset
    task wait_port_ready();
      logic [31:0] status;

      waiting_for = "the port to see the core out of reset";
      wait_cfg_cycles(4);
      for (int i = 0; i < 10; i++) begin
        reg_read(ADDR_STATUS, status);
        if (!status[8]) begin
          return;
        end
      end
      abort($sformatf("STATUS still shows the core in reset: %s", status_text(status)));
    endtask

    task core_reset_and_wait(input real length);
      align_core();
      pulse(1'b1, 1'b0, length);
      wait_port_ready();
    endtask

    virtual task run_test();
      abort($sformatf("unknown test %s", test_name));
    endtask

    task main();
      if (!$value$plusargs("test=%s", test_name)) begin
        test_name = "workload";
      end
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("period_ns=%f", core_period));
      void'($urandom(seed));

      // clk_cfg edges fall before or after a rising clk_core edge, never on one, at a phase the seed picks
      cfg_offset = $urandom_range(9) * core_period + core_period * (0.1 + 0.5 * $urandom_range(1) +
                                                                    0.3 * $urandom_range(100) / 100.0);
      case (test_name)
        "workload": watchdog_ns = 60000.0;
        "stalls", "random": watchdog_ns = 250000.0;
        "reset_sweep": watchdog_ns = 400000.0;
        default: watchdog_ns = 120000.0;
      endcase
      $display("test %s, seed %0d, clk_core %0.3f ns, clk_cfg %0.1f ns from %0.3f ns", test_name, seed, core_period,
               cfg_period, cfg_offset);
      start_clocks();
      fork
        watchdog();
        core_loop();
        cfg_monitor();
        register_agent();
      join_none

      // power-on reset of both domains
      #(100.0 + core_period * 0.05);
      wait (vif.core_reset_acted && vif.cfg_reset_acted);
      monitors_on = 1'b1;
      vif.rst_core_n_next = 1'b1;
      vif.rst_cfg_n_next = 1'b1;
      ->vif.reset_drive;
      wait_port_ready();
      expect_read(ADDR_ID, ID_VALUE);

      run_test();

      // nothing more may leave
      waiting_for = "the end of the run";
      wait_core_cycles(200);
      if (expect_queue.size() != 0) begin
        abort("results still expected at the end of the run");
      end
      $display("%0d layers checked", layers_done);
      if (!failed) begin
        $display("BENCH PASS");
      end
      $finish;
    endtask
  endclass

endpackage
