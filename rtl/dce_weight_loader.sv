module dce_weight_loader
  import dce_pkg::*;
(
  input  logic          clk_core,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic [63:0]   wgt_tdata,
  input  logic          wgt_tvalid,
  output logic          wgt_tready,
  input  logic          wgt_tlast,

  input  logic          serve_start,
  input  logic          serve_half,
  input  logic          serve_four_outputs,
  output logic          complete,

  input  logic          clear_flag,
  output logic          tlast_error,

  output logic [3:0]    wgt_wr_valid,
  output logic [7:0]    wgt_wr_addr,
  output logic [63:0]   wgt_wr_data,
  input  logic [3:0]    wgt_wr_credit
);

  localparam int BUFFER_DEPTH = 2;
  localparam int QUEUE_CREDITS = 4;

  logic          start_seen;
  logic          clear_seen;
  logic          half;
  logic          four_outputs;
  logic          loading;
  logic          last_send;
  logic [7:0]    remaining;
  logic          beat_valid;
  logic [63:0]   beat_data;
  logic          beat_last;

  logic [63:0]   buffer_data [BUFFER_DEPTH];
  logic [1:0]    buffer_count;
  logic [1:0]    buffer_count_next;
  logic          write_index;
  logic          read_index;
  logic          buffer_write;
  logic          buffer_read;
  logic          tready_next;

  logic [6:0]    word;
  logic          pair;
  logic          last_word;
  logic [3:0]    targets;
  logic [2:0]    credits [TILES];
  logic [3:0]    credit_seen;
  logic [3:0]    has_credit;
  logic          send;
  logic          send_clk;

  // port registers
  always_ff @(posedge clk_core) begin
    beat_data <= wgt_tdata;
    beat_last <= wgt_tlast;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      wgt_tready <= 1'b0;
    end else begin
      beat_valid <= wgt_tvalid && wgt_tready;
      wgt_tready <= tready_next;
    end
  end

  // sequencer input registers
  // The sequencer holds the fields from a request until its completion has
  // come back, so these copies need no enable.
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
    half <= serve_half;
    four_outputs <= serve_four_outputs;
  end

  // layer control
  assign last_word = word == 7'(WORDS_PER_LAYER - 1) && (pair || !four_outputs);
  assign last_send = send && last_word;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      complete <= 1'b0;
    end else begin
      complete <= last_send;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      loading <= 1'b0;
      remaining <= '0;
      word <= '0;
      pair <= 1'b0;
    end else begin
      if (start_seen) begin
        loading <= 1'b1;
        remaining <= four_outputs ? 8'(2 * WORDS_PER_LAYER) : 8'(WORDS_PER_LAYER);
        word <= '0;
        pair <= 1'b0;
      end else begin
        if (last_send) begin
          loading <= 1'b0;
        end
        if (beat_valid) begin
          remaining <= remaining - 1'b1;
        end
        if (send) begin
          if (word == 7'(WORDS_PER_LAYER - 1)) begin
            word <= '0;
            pair <= 1'b1;
          end else begin
            word <= word + 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      tlast_error <= 1'b0;
    end else if (beat_valid && beat_last != (remaining == 8'd1)) begin
      tlast_error <= 1'b1;
    end else if (clear_seen) begin
      tlast_error <= 1'b0;
    end
  end

  // input buffer, as in the activation input
  assign buffer_read = send && buffer_count != '0;
  assign buffer_write = beat_valid && !(send && buffer_count == '0);
  assign buffer_count_next = buffer_count + 2'(buffer_write) - 2'(buffer_read);
  assign tready_next = loading && remaining > 8'(beat_valid) + 8'(wgt_tready) && buffer_count_next + 2'(wgt_tready) < 2'(BUFFER_DEPTH);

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
    logic [63:0] entry;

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

  // tile credits
  assign targets = !four_outputs ? 4'b1111 : (pair ? 4'b1100 : 4'b0011);
  assign send = loading && (buffer_count != '0 || beat_valid) && (has_credit | ~targets) == 4'b1111;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      credit_seen <= '0;
    end else begin
      credit_seen <= wgt_wr_credit;
    end
  end

  for (genvar g = 0; g < TILES; g++) begin : g_credit
    assign has_credit[g] = credits[g] != '0;

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        credits[g] <= 3'(QUEUE_CREDITS);
      end else begin
        credits[g] <= credits[g] - 3'(send && targets[g]) + 3'(credit_seen[g]);
      end
    end
  end

  // write port registers, one word to every tile of its pair
  dce_clock_gate u_send_gate (
    .clk(clk_core),
    .rst_n(rst_n),
    .enable(send),
    .test_enable(scan_en),
    .gated_clk(send_clk)
  );

  always_ff @(posedge send_clk) begin
    wgt_wr_addr <= {half, word};
    wgt_wr_data <= buffer_count != '0 ? buffer_data[read_index] : beat_data;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      wgt_wr_valid <= '0;
    end else begin
      wgt_wr_valid <= send ? targets : 4'b0000;
    end
  end

endmodule
