module dce_tile_weights
  import dce_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic                               layer_start,
  input  logic                               layer_half,
  input  logic                               sweep_start,
  input  logic [TAP_W-1:0]                   sweep_tap,

  input  logic                               write_valid,
  input  logic [WGT_ADDR_W-1:0]              write_address,
  input  logic [WGT_W-1:0]                   write_data,
  output logic                               write_credit,

  output logic [WORDS_PER_TAP*WGT_W-1:0]     shadow
);

  localparam int QUEUE_DEPTH = 4;
  localparam int QUEUE_INDEX_W = $clog2(QUEUE_DEPTH);
  localparam int WORD_INDEX_W = $clog2(WORDS_PER_TAP);

  // layer half
  logic half;

  always_ff @(posedge clk) begin
    if (layer_start) begin
      half <= layer_half;
    end
  end

  // tap to prefetch: tap 0 at a layer start, the next tap at a sweep start
  logic read_request;
  logic [TAP_W-1:0] request_tap;

  assign read_request = layer_start || sweep_start;

  always_comb begin
    if (layer_start || sweep_tap == TAP_W'(TAPS - 1)) begin
      request_tap = '0;
    end else begin
      request_tap = sweep_tap + 1'b1;
    end
  end

  // prefetch burst of one tap's words
  // The last word lands in the shadow 7 edges after the edge that samples
  // the request at the port, and the operand weights load one edge after a
  // sweep's first step is sampled. Sweep starts must therefore be at least 7
  // cycles apart, and so must layer_start and the first step. A request
  // during a burst restarts it.
  logic read_busy;
  logic [TAP_W-1:0] read_tap;
  logic [WORD_INDEX_W-1:0] read_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_busy <= 1'b0;
      read_word <= '0;
    end else if (read_request) begin
      read_busy <= 1'b1;
      read_word <= '0;
    end else if (read_busy) begin
      read_busy <= read_word != WORD_INDEX_W'(WORDS_PER_TAP - 1);
      read_word <= read_word + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      read_tap <= request_tap;
    end
  end

  // write queue
  logic [QUEUE_INDEX_W-1:0] queue_head;
  logic [QUEUE_INDEX_W-1:0] queue_tail;
  logic [QUEUE_INDEX_W:0] queue_count;
  logic [QUEUE_DEPTH-1:0][WGT_ADDR_W-1:0] queue_address;
  logic [QUEUE_DEPTH-1:0][WGT_W-1:0] queue_data;
  logic queue_pop;

  // reads go first
  assign queue_pop = !read_busy && queue_count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (write_valid) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 1'b1;
      end
      queue_count <= queue_count + write_valid - queue_pop;
    end
  end

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : entry
    logic entry_clk;
    logic [WGT_ADDR_W-1:0] address_q;
    logic [WGT_W-1:0] data_q;

    dce_clock_gate u_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(write_valid && queue_tail == QUEUE_INDEX_W'(e)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      address_q <= write_address;
      data_q <= write_data;
    end

    assign queue_address[e] = address_q;
    assign queue_data[e] = data_q;
  end

  assign write_credit = queue_pop;

  // macro inputs, sampled by the macro a cycle later
  logic memory_enable;
  logic memory_write;
  logic [WGT_ADDR_W-1:0] memory_address;
  logic [WGT_W-1:0] memory_write_data;
  logic [WGT_W-1:0] memory_read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      memory_enable <= read_busy || queue_pop;
      memory_write <= queue_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (read_busy) begin
      memory_address <= {half, read_tap, read_word};
    end else begin
      memory_address <= queue_address[queue_head];
    end
    memory_write_data <= queue_data[queue_head];
  end

  dce_sram_256x64 u_buffer (
    .clk(clk),
    .enable(memory_enable),
    .write_enable(memory_write),
    .address(memory_address),
    .write_data(memory_write_data),
    .read_data(memory_read_data)
  );

  // word k of a read lands in shadow word k two cycles after its address
  logic issued;
  logic [WORD_INDEX_W-1:0] issued_word;
  logic [WORDS_PER_TAP-1:0] shadow_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= 1'b0;
      shadow_load <= '0;
    end else begin
      issued <= read_busy;
      shadow_load <= {WORDS_PER_TAP{issued}} & (WORDS_PER_TAP'(1) << issued_word);
    end
  end

  always_ff @(posedge clk) begin
    issued_word <= read_word;
  end

  for (genvar k = 0; k < WORDS_PER_TAP; k++) begin : shadow_word
    logic word_clk;
    logic [WGT_W-1:0] word_q;

    dce_clock_gate u_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(shadow_load[k]),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= memory_read_data;
    end

    assign shadow[WGT_W*k +: WGT_W] = word_q;
  end

endmodule
