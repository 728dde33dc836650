package dce_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int TAPS = 27;
  localparam int CHANNELS = 16;
  localparam int MIN_SWEEP = 8;

  // registers
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CMD = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_DONE = 8'h03;
  localparam int REG_SHAPE = 0;
  localparam int REG_MODE = 1;
  localparam int REG_QMUL01 = 2;
  localparam int REG_QMUL23 = 3;
  localparam int REG_QSHIFT = 4;
  localparam logic [31:0] ID_VALUE = 32'h4843_4501;
  localparam logic [31:0] STATUS_BITS = 32'h0000_073f;

  // descriptor fields
  localparam logic [31:0] SHAPE_BITS = 32'h003f_3f3f;
  localparam logic [31:0] MODE_BITS = 32'h0000_1313;
  localparam logic [31:0] QSHIFT_BITS = 32'h1f1f_1f1f;

  // write responses
  localparam int CODE_OK = 0;
  localparam int CODE_CORE_RESET = 1;
  localparam int CODE_ILLEGAL = 2;
  localparam int CODE_STATE = 3;
  localparam int CODE_ADDRESS = 4;
  localparam int CODE_ANY = -1;

  // commands
  localparam int OP_LOAD = 1;
  localparam int OP_START = 2;
  localparam int OP_CLEAR = 3;

  // slot states
  localparam int STATE_FREE = 0;
  localparam int STATE_LOADING = 1;
  localparam int STATE_RUNNING = 2;
  localparam int STATE_READY = 3;

  // halves
  localparam int HALF_LOW = 0;
  localparam int HALF_HIGH = 1;
  localparam int HALF_BOTH = 2;

  // requantization styles
  localparam int QUANT_SPREAD = 0;
  localparam int QUANT_EXACT = 1;
  localparam int QUANT_ROUNDING = 2;
  localparam int QUANT_EXTREME = 3;

  function automatic logic [7:0] slot_addr(int slot, int register);
    return 8'(8'h10 + 8 * slot + register);
  endfunction

  function automatic string code_name(longint code);
    case (code)
      0: return "OK";
      1: return "CORE_RESET";
      2: return "ILLEGAL";
      3: return "STATE";
      4: return "ADDRESS";
      default: return $sformatf("code %0d", code);
    endcase
  endfunction

  function automatic string state_name(int state);
    case (state)
      0: return "FREE";
      1: return "LOADING";
      2: return "RUNNING";
      default: return "READY";
    endcase
  endfunction

  function automatic string status_text(logic [31:0] status);
    string text;

    text = $sformatf("slot 0 %s", state_name(int'(status[1:0])));
    if (status[4]) begin
      text = {text, " start pending"};
    end
    text = {text, $sformatf(", slot 1 %s", state_name(int'(status[3:2])))};
    if (status[5]) begin
      text = {text, " start pending"};
    end
    return {text, $sformatf(", core reset %0d, ACT_TLAST %0d, WGT_TLAST %0d", status[8], status[9], status[10])};
  endfunction

  function automatic bit halves_overlap(int first, int second);
    return first == HALF_BOTH || second == HALF_BOTH || first == second;
  endfunction

  // class of tile g in round r
  function automatic int class_of(int outputs, int tile, int round);
    if (outputs == 4) begin
      case (tile)
        0: return round;
        1: return round + 4;
        2: return (round + 1) % 4;
        default: return 4 + (round + 1) % 4;
      endcase
    end
    case (tile)
      0: return 2 * round;
      1: return 2 * round + 4;
      2: return 2 * round + 1;
      default: return 2 * round + 5;
    endcase
  endfunction

  function automatic int pair_of(int outputs, int tile);
    return (outputs == 4) ? tile / 2 : 0;
  endfunction

  function automatic int requantize(int acc, int multiplier, int shift);
    longint product;
    longint rounding;
    longint scaled;

    product = longint'(acc) * longint'(multiplier);
    rounding = (shift > 0) ? (longint'(1) <<< (shift - 1)) : 0;
    scaled = (product + rounding) >>> shift;
    if (scaled > 127) begin
      return 127;
    end
    if (scaled < -128) begin
      return -128;
    end
    return int'(scaled);
  endfunction

  class dce_layer;
    int id;
    int size_x;
    int size_y;
    int size_z;
    int dilation_code;
    int outputs;
    int act_half;
    int wgt_half;
    int qmul[4];
    int qshift[4];

    // stream faults: 0 none, 1 tlast missing on the last beat, 2 tlast also on beat tlast_beat
    int act_tlast_fault;
    int wgt_tlast_fault;
    int tlast_beat;

    byte voxel[];
    byte weight[];
    int result[];
    logic [63:0] beat_data[];
    bit beat_last[];

    // bookkeeping of the bench, in clk_core cycles
    int slot;
    longint first_act;
    longint last_act;
    longint first_wgt;
    longint last_wgt;
    longint load_request;
    longint load_ack;
    longint start_request;
    longint start_ack;
    longint first_result;
    longint done_cycle;
    longint round_first[4];
    longint round_last[4];
    int received;
    int act_taken;
    int wgt_taken;

    function new(int id, int size_x, int size_y, int size_z, int dilation_code, int outputs,
                 int act_half, int wgt_half);
      this.id = id;
      this.size_x = size_x;
      this.size_y = size_y;
      this.size_z = size_z;
      this.dilation_code = dilation_code;
      this.outputs = outputs;
      this.act_half = act_half;
      this.wgt_half = wgt_half;
      for (int c = 0; c < 4; c++) begin
        qmul[c] = 1;
        qshift[c] = 0;
        round_first[c] = -1;
        round_last[c] = -1;
      end
      act_tlast_fault = 0;
      wgt_tlast_fault = 0;
      tlast_beat = 0;
      slot = -1;
      first_act = -1;
      last_act = -1;
      first_wgt = -1;
      last_wgt = -1;
      load_request = -1;
      load_ack = -1;
      start_request = -1;
      start_ack = -1;
      first_result = -1;
      done_cycle = -1;
      received = 0;
      act_taken = 0;
      wgt_taken = 0;
      voxel = new[size_x * size_y * size_z * CHANNELS];
      weight = new[4 * TAPS * CHANNELS];
    endfunction

    function int dilation();
      return 1 << dilation_code;
    endfunction

    function int class_voxels();
      return (size_x / 2) * (size_y / 2) * (size_z / 2);
    endfunction

    function int rounds();
      return (outputs == 4) ? 4 : 2;
    endfunction

    function int sweep_steps();
      return (class_voxels() > MIN_SWEEP) ? class_voxels() : MIN_SWEEP;
    endfunction

    function longint step_cycles();
      return longint'(TAPS) * sweep_steps() * rounds();
    endfunction

    function int act_beats();
      return size_x * size_y * size_z;
    endfunction

    function int wgt_beats();
      return (outputs == 4) ? 216 : 108;
    endfunction

    function int beats();
      return class_voxels() * rounds();
    endfunction

    function longint macs();
      return longint'(act_beats()) * TAPS * CHANNELS * outputs;
    endfunction

    function string describe();
      return $sformatf("layer %0d (%0dx%0dx%0d, dilation %0d, %0d outputs, act half %0d, wgt half %0d)",
                       id, size_x, size_y, size_z, dilation(), outputs, act_half, wgt_half);
    endfunction

    // register words
    function logic [31:0] shape_word();
      return {10'd0, 6'(size_z), 2'd0, 6'(size_y), 2'd0, 6'(size_x)};
    endfunction

    function logic [31:0] mode_word();
      logic [31:0] word;

      word = '0;
      word[1:0] = 2'(dilation_code);
      word[4] = (outputs == 4);
      word[9:8] = 2'(act_half);
      word[12] = 1'(wgt_half);
      return word;
    endfunction

    function logic [31:0] qmul01_word();
      return {16'(qmul[1]), 16'(qmul[0])};
    endfunction

    function logic [31:0] qmul23_word();
      return {16'(qmul[3]), 16'(qmul[2])};
    endfunction

    function logic [31:0] qshift_word();
      return {3'd0, 5'(qshift[3]), 3'd0, 5'(qshift[2]), 3'd0, 5'(qshift[1]), 3'd0, 5'(qshift[0])};
    endfunction

    // stimulus
    function void fill_data(int magnitude);
      foreach (voxel[i]) begin
        voxel[i] = byte'($urandom_range(2 * magnitude - 1) - magnitude);
      end
      foreach (weight[i]) begin
        weight[i] = byte'($urandom_range(2 * magnitude - 1) - magnitude);
      end
    endfunction

    function void pick_quantization(int style, int magnitude);
      int spread;
      int scale;

      spread = magnitude * magnitude * 12;
      scale = 0;
      while ((1 << scale) < spread) begin
        scale++;
      end
      for (int c = 0; c < 4; c++) begin
        case (style)
          QUANT_EXACT: begin
            qmul[c] = 1;
            qshift[c] = 0;
          end
          QUANT_ROUNDING: begin
            qmul[c] = $urandom_range(7, 1);
            qshift[c] = $urandom_range(4, 1);
          end
          QUANT_EXTREME: begin
            case ($urandom_range(5))
              0: qmul[c] = 0;
              1: qmul[c] = 65535;
              default: qmul[c] = $urandom_range(65535);
            endcase
            case ($urandom_range(5))
              0: qshift[c] = 0;
              1: qshift[c] = 31;
              default: qshift[c] = $urandom_range(31);
            endcase
          end
          default: begin
            // most results inside the INT8 range, some saturated
            qmul[c] = $urandom_range(65535, 1024);
            qshift[c] = scale + 9 + $urandom_range(3);
            if (qshift[c] > 31) begin
              qshift[c] = 31;
            end
          end
        endcase
      end
    endfunction

    function logic [127:0] act_word(int beat);
      logic [127:0] word;

      for (int c = 0; c < CHANNELS; c++) begin
        word[8 * c +: 8] = voxel[beat * CHANNELS + c];
      end
      return word;
    endfunction

    function logic [63:0] wgt_word(int beat);
      logic [63:0] word;
      int pair;
      int tap;
      int k;
      int channel_out;

      pair = beat / 108;
      tap = (beat % 108) / 4;
      k = beat % 4;
      channel_out = 2 * pair + k / 2;
      for (int j = 0; j < 8; j++) begin
        word[8 * j +: 8] = weight[(channel_out * TAPS + tap) * CHANNELS + 8 * (k % 2) + j];
      end
      return word;
    endfunction

    function bit act_last_flag(int beat);
      if (act_tlast_fault == 2 && beat == tlast_beat) begin
        return 1'b1;
      end
      if (beat == act_beats() - 1) begin
        return act_tlast_fault != 1;
      end
      return 1'b0;
    endfunction

    function bit wgt_last_flag(int beat);
      if (wgt_tlast_fault == 2 && beat == tlast_beat) begin
        return 1'b1;
      end
      if (beat == wgt_beats() - 1) begin
        return wgt_tlast_fault != 1;
      end
      return 1'b0;
    endfunction

    // class coordinates of word offset o, by the bank mapping
    function void class_coords(int offset, output int u, output int v, output int w);
      int extent_u;
      int extent_v;
      int extent_w;
      int base;

      extent_u = size_x / 2;
      extent_v = size_y / 2;
      extent_w = size_z / 2;
      u = 0;
      v = 0;
      w = 0;
      if (dilation_code != 2) begin
        u = offset % extent_u;
        v = (offset / extent_u) % extent_v;
        w = offset / (extent_u * extent_v);
        return;
      end
      base = 0;
      for (int q = 0; q < 8; q++) begin
        int pu;
        int pv;
        int pw;
        int phase_u;
        int phase_v;
        int phase_w;
        int size;
        int index;

        pu = q % 2;
        pv = (q / 2) % 2;
        pw = q / 4;
        phase_u = (extent_u + 1 - pu) / 2;
        phase_v = (extent_v + 1 - pv) / 2;
        phase_w = (extent_w + 1 - pw) / 2;
        size = phase_u * phase_v * phase_w;
        if (offset < base + size) begin
          index = offset - base;
          u = 2 * (index % phase_u) + pu;
          v = 2 * ((index / phase_u) % phase_v) + pv;
          w = 2 * (index / (phase_u * phase_v)) + pw;
          return;
        end
        base += size;
      end
    endfunction

    function void voxel_of(int class_index, int offset, output int x, output int y, output int z);
      int u;
      int v;
      int w;

      class_coords(offset, u, v, w);
      x = 2 * u + class_index % 2;
      y = 2 * v + (class_index / 2) % 2;
      z = 2 * w + class_index / 4;
    endfunction

    function int voxel_index(int x, int y, int z);
      return (z * size_y + y) * size_x + x;
    endfunction

    // reference results and the result beats in stream order
    function void compute();
      int acc[4];
      int d;
      int beat;

      d = dilation();
      result = new[act_beats() * 4];
      for (int z = 0; z < size_z; z++) begin
        for (int y = 0; y < size_y; y++) begin
          for (int x = 0; x < size_x; x++) begin
            for (int c = 0; c < 4; c++) begin
              acc[c] = 0;
            end
            for (int t = 0; t < TAPS; t++) begin
              int xi;
              int yi;
              int zi;
              int source;

              xi = x + d * (t % 3 - 1);
              yi = y + d * ((t / 3) % 3 - 1);
              zi = z + d * (t / 9 - 1);
              if (xi < 0 || xi >= size_x || yi < 0 || yi >= size_y || zi < 0 || zi >= size_z) begin
                continue;
              end
              source = voxel_index(xi, yi, zi) * CHANNELS;
              for (int c = 0; c < outputs; c++) begin
                int base;

                base = (c * TAPS + t) * CHANNELS;
                for (int i = 0; i < CHANNELS; i++) begin
                  acc[c] += int'(weight[base + i]) * int'(voxel[source + i]);
                end
              end
            end
            for (int c = 0; c < 4; c++) begin
              result[voxel_index(x, y, z) * 4 + c] = requantize(acc[c], qmul[c], qshift[c]);
            end
          end
        end
      end

      beat_data = new[beats()];
      beat_last = new[beats()];
      beat = 0;
      for (int r = 0; r < rounds(); r++) begin
        for (int k = 0; k < class_voxels(); k++) begin
          logic [63:0] word;

          for (int g = 0; g < 4; g++) begin
            int x;
            int y;
            int z;
            int p;

            voxel_of(class_of(outputs, g, r), k, x, y, z);
            p = pair_of(outputs, g);
            word[16 * g +: 8] = 8'(result[voxel_index(x, y, z) * 4 + 2 * p]);
            word[16 * g + 8 +: 8] = 8'(result[voxel_index(x, y, z) * 4 + 2 * p + 1]);
          end
          beat_data[beat] = word;
          beat_last[beat] = (beat == beats() - 1);
          beat++;
        end
      end
    endfunction

    // where beat number i of the stream comes from, for messages
    function string beat_origin(int beat);
      string text;
      int r;
      int k;

      r = beat / class_voxels();
      k = beat % class_voxels();
      text = $sformatf("round %0d beat %0d:", r, k);
      for (int g = 0; g < 4; g++) begin
        int x;
        int y;
        int z;
        int p;

        voxel_of(class_of(outputs, g, r), k, x, y, z);
        p = pair_of(outputs, g);
        text = {text, $sformatf(" tile %0d class %0d voxel (%0d,%0d,%0d) ch %0d,%0d;", g,
                                class_of(outputs, g, r), x, y, z, 2 * p, 2 * p + 1)};
      end
      return text;
    endfunction
  endclass

endpackage
