module dce_act_input
  import dce_pkg::*;
(
  input  logic          clk_core,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic [127:0]  act_tdata,
  input  logic          act_tvalid,
  output logic          act_tready,
  input  logic          act_tlast,

  input  logic          serve_start,
  input  logic [14:0]   serve_extent,
  input  logic [8:0]    serve_voxels,
  input  logic [1:0]    serve_dilation,
  input  logic          serve_base,
  output logic          complete,

  input  logic          clear_flag,
  output logic          tlast_error,

  output logic          fill_start,
  output logic [14:0]   fill_extent,
  output logic [1:0]    fill_dilation,
  output logic          fill_base,
  output logic          fill_valid,
  output logic [127:0]  fill_data,
  input  logic          fill_ready,
  input  logic          fill_done
);

  localparam int BUFFER_DEPTH = 2;

  logic          start_seen;
  logic          clear_seen;
  logic [8:0]    voxels;
  logic          filling;
  logic          slab_done;
  logic [11:0]   remaining;
  logic          beat_valid;
  logic [127:0]  beat_data;
  logic          beat_last;
  logic          ready_seen;
  logic          done_seen;

  logic [127:0]  buffer_data [BUFFER_DEPTH];
  logic [1:0]    buffer_count;
  logic [1:0]    buffer_count_next;
  logic          write_index;
  logic          read_index;
  logic          buffer_write;
  logic          buffer_read;
  logic          send;
  logic          send_clk;
  logic          tready_next;

  // port registers
  always_ff @(posedge clk_core) begin
    beat_data <= act_tdata;
    beat_last <= act_tlast;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      act_tready <= 1'b0;
    end else begin
      beat_valid <= act_tvalid && act_tready;
      act_tready <= tready_next;
    end
  end

  // bank handshake registers
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
      done_seen <= 1'b0;
    end else begin
      ready_seen <= fill_ready;
      done_seen <= fill_done;
    end
  end

  // sequencer input registers
  // The sequencer holds the fields from a request until its completion has
  // come back, so these copies need no enable and stay valid for the bank
  // throughout the fill.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      start_seen <= 1'b0;
      clear_seen <= 1'b0;
    end else begin
      start_seen <= serve_start;
      clear_seen <= clear_flag;
    end
  end

  always_ff @(posedge clk_core) begin
    voxels <= serve_voxels;
    fill_extent <= serve_extent;
    fill_dilation <= serve_dilation;
    fill_base <= serve_base;
  end

  // slab control
  assign slab_done = filling && done_seen;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      complete <= 1'b0;
    end else begin
      complete <= slab_done;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      filling <= 1'b0;
      fill_start <= 1'b0;
      remaining <= '0;
    end else begin
      fill_start <= start_seen;
      if (start_seen) begin
        filling <= 1'b1;
        remaining <= {voxels, 3'b000};
      end else begin
        if (slab_done) begin
          filling <= 1'b0;
        end
        if (beat_valid) begin
          remaining <= remaining - 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      tlast_error <= 1'b0;
    end else if (beat_valid && beat_last != (remaining == 12'd1)) begin
      tlast_error <= 1'b1;
    end else if (clear_seen) begin
      tlast_error <= 1'b0;
    end
  end

  // The input register feeds the bank directly when the buffer is empty.
  assign send = ready_seen && (buffer_count != '0 || beat_valid);
  assign buffer_read = send && buffer_count != '0;
  assign buffer_write = beat_valid && !(send && buffer_count == '0);
  assign buffer_count_next = buffer_count + 2'(buffer_write) - 2'(buffer_read);

  // act_tready is a register, so a beat can still arrive in the cycle after
  // it falls. It rises only if the buffer then has room for that beat and
  // the one it admits, and only if the slab still lacks both.
  assign tready_next = filling && remaining > 12'(beat_valid) + 12'(act_tready) && buffer_count_next + 2'(act_tready) < 2'(BUFFER_DEPTH);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      buffer_count <= '0;
      write_index <= 1'b0;
      read_index <= 1'b0;
    end else begin
      buffer_count <= buffer_count_next;
      if (buffer_write) begin
        write_index <= !write_index;
      end
      if (buffer_read) begin
        read_index <= !read_index;
      end
    end
  end

  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_buffer
    logic         entry_clk;
    logic [127:0] entry;

    dce_clock_gate u_entry_gate (
      .clk(clk_core),
      .rst_n(rst_n),
      .enable(buffer_write && write_index == 1'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= beat_data;
    end

    assign buffer_data[i] = entry;
  end

  // fill output register
  dce_clock_gate u_send_gate (
    .clk(clk_core),
    .rst_n(rst_n),
    .enable(send),
    .test_enable(scan_en),
    .gated_clk(send_clk)
  );

  always_ff @(posedge send_clk) begin
    fill_data <= buffer_count != '0 ? buffer_data[read_index] : beat_data;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= send;
    end
  end

endmodule
