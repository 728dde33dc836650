module dce_result
  import dce_pkg::*;
#(
  parameter int TILE_LATENCY = 12
) (
  input  logic          clk_core,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic [3:0]    tile_valid,
  input  logic [63:0]   tile_data,
  output logic [3:0]    gen_stall,

  input  logic          layer_push,
  input  logic [9:1]    layer_last_beat,
  output logic          layer_room,

  output logic [63:0]   res_tdata,
  output logic          res_tvalid,
  input  logic          res_tready,
  output logic          res_tlast,

  output logic [7:0]    done_gray
);

  localparam int FIFO_DEPTH = 32;
  localparam int POINTER_W = $clog2(FIFO_DEPTH);
  localparam int LAYER_QUEUE_DEPTH = 2;

  // Results that can still arrive after the cycle in which the stall is
  // decided come from steps granted up to two cycles after it (stall
  // register, bank input register) and from TILE_LATENCY + 5 cycles before
  // it on (bank address and output registers, tile input register, tile
  // latency, this unit's input register, fifo write), one a cycle at most.
  localparam int STALL_THRESHOLD = TILE_LATENCY + 8;

  logic [3:0]          in_valid;
  logic [15:0]         in_data [TILES];

  logic [15:0]         fifo_data [TILES][FIFO_DEPTH];
  logic [POINTER_W-1:0] write_pointer [TILES];
  logic [POINTER_W-1:0] read_pointer [TILES];
  logic [POINTER_W:0]  stored [TILES];
  logic [POINTER_W:0]  occupancy [TILES];
  logic [3:0]          refill;
  logic [3:0]          head_valid;
  logic [63:0]         head_data;

  logic [9:1]          last_beat_head;
  logic [9:1]          last_beat_tail;
  logic                queue_write;
  logic                queue_read;
  logic [1:0]          queue_count;
  logic [9:0]          beat_index;
  logic                beat_last;

  logic                form;
  logic                output_free;
  logic                skid_valid;
  logic [63:0]         skid_data;
  logic                skid_last;
  logic                skid_clk;

  logic                left_last;
  logic [7:0]          done_count;

  // tile input registers
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      in_valid <= '0;
    end else begin
      in_valid <= tile_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int g = 0; g < TILES; g++) begin
      in_data[g] <= tile_data[16*g +: 16];
    end
  end

  // tile fifos
  for (genvar g = 0; g < TILES; g++) begin : g_fifo
    for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
      logic        entry_clk;
      logic [15:0] entry;

      dce_clock_gate u_entry_gate (
        .clk(clk_core),
        .rst_n(rst_n),
        .enable(in_valid[g] && write_pointer[g] == POINTER_W'(i)),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= in_data[g];
      end

      assign fifo_data[g][i] = entry;
    end

    // The head register takes the fifo's read mux off the path to the output
    // stage. It counts toward the occupancy that raises the stall.
    logic        head_clk;
    logic [15:0] head;
    logic [POINTER_W:0] stored_in;
    logic [POINTER_W:0] occupancy_in;

    assign refill[g] = (!head_valid[g] || form) && stored[g] != '0;

    // The late form and refill only select between counts made early.
    assign stored_in = stored[g] + (POINTER_W + 1)'(in_valid[g]);
    assign occupancy_in = occupancy[g] + (POINTER_W + 1)'(in_valid[g]);

    dce_clock_gate u_head_gate (
      .clk(clk_core),
      .rst_n(rst_n),
      .enable(refill[g]),
      .test_enable(scan_en),
      .gated_clk(head_clk)
    );

    always_ff @(posedge head_clk) begin
      head <= fifo_data[g][read_pointer[g]];
    end

    assign head_data[16*g +: 16] = head;

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        write_pointer[g] <= '0;
        read_pointer[g] <= '0;
        stored[g] <= '0;
        occupancy[g] <= '0;
        head_valid[g] <= 1'b0;
        gen_stall[g] <= 1'b0;
      end else begin
        if (in_valid[g]) begin
          write_pointer[g] <= write_pointer[g] + 1'b1;
        end
        if (refill[g]) begin
          read_pointer[g] <= read_pointer[g] + 1'b1;
          head_valid[g] <= 1'b1;
        end else if (form) begin
          head_valid[g] <= 1'b0;
        end
        stored[g] <= refill[g] ? stored_in - 1'b1 : stored_in;
        occupancy[g] <= form ? occupancy_in - 1'b1 : occupancy_in;
        gen_stall[g] <= occupancy[g] > (POINTER_W + 1)'(FIFO_DEPTH - STALL_THRESHOLD);
      end
    end
  end

  // layer beat counts
  assign queue_write = layer_push;
  assign queue_read = form && beat_last;
  assign layer_room = queue_count != 2'(LAYER_QUEUE_DEPTH);
  // An empty queue holds no layer, so its unwritten entry must not reach res_tlast.
  assign beat_last = queue_count != 2'd0 && beat_index == {last_beat_head, 1'b1};

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      queue_count <= '0;
      beat_index <= '0;
    end else begin
      queue_count <= queue_count + 2'(queue_write) - 2'(queue_read);
      if (form) begin
        beat_index <= beat_last ? '0 : beat_index + 1'b1;
      end
    end
  end

  // The queue shifts toward the head, which always holds the oldest layer.
  always_ff @(posedge clk_core) begin
    if (queue_read) begin
      last_beat_head <= queue_write && queue_count == 2'd1 ? layer_last_beat : last_beat_tail;
    end else if (queue_write && queue_count == 2'd0) begin
      last_beat_head <= layer_last_beat;
    end
    if (queue_write && queue_count == 2'(queue_read ? 2 : 1)) begin
      last_beat_tail <= layer_last_beat;
    end
  end

  // beat formation
  assign form = head_valid == 4'b1111 && !skid_valid;

  // output stage
  // res_tready goes straight to the output register's hold select, since the
  // register must move on at the same edge as the beat it shows.
  assign output_free = !res_tvalid || res_tready;

  dce_clock_gate u_skid_gate (
    .clk(clk_core),
    .rst_n(rst_n),
    .enable(form),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= head_data;
    skid_last <= beat_last;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      res_tvalid <= 1'b0;
    end else begin
      if (output_free) begin
        res_tvalid <= skid_valid || form;
        skid_valid <= 1'b0;
      end else if (form) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (output_free) begin
      res_tdata <= skid_valid ? skid_data : head_data;
      res_tlast <= skid_valid ? skid_last : beat_last;
    end
  end

  // layers completed
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      left_last <= 1'b0;
      done_count <= '0;
      done_gray <= '0;
    end else begin
      left_last <= res_tvalid && res_tready && res_tlast;
      if (left_last) begin
        done_count <= done_count + 1'b1;
      end
      done_gray <= done_count ^ (done_count >> 1);
    end
  end

endmodule
