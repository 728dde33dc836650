module dce_bank_fill
  import dce_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   start,
  input  logic [3*EXTENT_W-1:0]  extent,
  input  logic [1:0]             dilation,
  input  logic                   base,
  input  logic                   valid,
  input  logic [ACT_W-1:0]       data,

  input  logic                   grant,
  output logic                   request,
  output logic [2:0]             bank,
  output logic [BANK_ADDR_W-1:0] address,
  output logic [ACT_W-1:0]       write_data,
  output logic                   ready,
  output logic                   done
);

  localparam int DEPTH = 8;
  localparam int SLOTS = 3;

  logic                          pending;
  logic [3*EXTENT_W-1:0]         pending_extent;
  logic [1:0]                    pending_dilation;
  logic                          pending_base;

  logic                          walking;
  logic                          load;
  logic [3*EXTENT_W-1:0]         slab_extent;
  logic [1:0]                    slab_dilation;
  logic                          slab_base;
  logic [3:0]                    x_last;
  logic [3:0]                    y_last;
  logic [3:0]                    z_last;

  logic                          dilation_4;
  logic [EXTENT_W-1:0]           u_extent;
  logic [EXTENT_W-1:0]           v_extent;
  logic [EXTENT_W-1:0]           w_extent;
  logic [1:0][EXTENT_W-1:0]      u_size;
  logic [1:0][EXTENT_W-1:0]      v_size;
  logic [1:0][EXTENT_W-1:0]      w_size;
  logic [3:0][7:0]               plane;
  logic [1:0]                    settle;
  logic [3:0]                    phase_index;
  logic [7:0]                    phase_total;
  logic [7:0]                    phase_size;
  logic [7:0][7:0]               phase_base;
  logic                          sizing;
  logic                          shaped;
  logic [2:0]                    phase_before;

  logic [4:0]                    x;
  logic [4:0]                    y;
  logic [4:0]                    z;
  logic [1:0][7:0]               row_offset;
  logic [3:0][7:0]               plane_offset;
  logic                          x_end;
  logic                          y_end;
  logic                          z_end;
  logic                          walk_end;
  logic                          row_step;
  logic                          plane_step;
  logic [2:0]                    phase;
  logic [3:0]                    a;
  logic                          issue;

  logic                          staged;
  logic [2:0]                    staged_bank;
  logic [7:0]                    staged_near;
  logic [7:0]                    staged_far;
  logic                          staged_base;
  logic                          staged_last;
  logic [7:0]                    staged_offset;

  logic [7:0]                    staged_address;
  logic [SLOTS-1:0][2:0]         slot_bank;
  logic [SLOTS-1:0][7:0]         slot_address;
  logic [SLOTS-1:0]              slot_last;
  logic [1:0]                    slot_write_pointer;
  logic [1:0]                    slot_read_pointer;
  logic [1:0]                    slots_used;
  logic                          refill;
  logic                          bypass;
  logic                          push;
  logic                          pop;
  logic                          head_valid;
  logic [2:0]                    head_bank;
  logic [7:0]                    head_address;
  logic                          head_last;

  logic [DEPTH-1:0][ACT_W-1:0]   entry;
  logic [DEPTH-1:0]              entry_clk;
  logic [2:0]                    write_pointer;
  logic [2:0]                    read_pointer;
  logic [3:0]                    used;
  logic [3:0]                    used_next;
  logic                          data_clk;

  // pending slab descriptor
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= start | (pending & ~load);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pending_extent <= extent;
      pending_dilation <= dilation;
      pending_base <= base;
    end
  end

  assign load = pending & ~walking;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking <= 1'b0;
    end else begin
      walking <= load | (walking & ~(issue & walk_end));
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      slab_extent <= pending_extent;
      slab_dilation <= pending_dilation;
      slab_base <= pending_base;
      x_last <= 4'(pending_extent[EXTENT_W-1:0] - 1'b1);
      y_last <= 4'(pending_extent[2*EXTENT_W-1:EXTENT_W] - 1'b1);
      z_last <= 4'(pending_extent[3*EXTENT_W-1:2*EXTENT_W] - 1'b1);
    end
  end

  // phase extents
  assign dilation_4 = slab_dilation == DIL_4;
  assign u_extent = slab_extent[EXTENT_W-1:0];
  assign v_extent = slab_extent[2*EXTENT_W-1:EXTENT_W];
  assign w_extent = slab_extent[3*EXTENT_W-1:2*EXTENT_W];

  always_ff @(posedge clk) begin
    u_size[0] <= dilation_4 ? EXTENT_W'((u_extent + 1'b1) >> 1) : u_extent;
    v_size[0] <= dilation_4 ? EXTENT_W'((v_extent + 1'b1) >> 1) : v_extent;
    w_size[0] <= dilation_4 ? EXTENT_W'((w_extent + 1'b1) >> 1) : w_extent;
    u_size[1] <= dilation_4 ? u_extent >> 1 : '0;
    v_size[1] <= dilation_4 ? v_extent >> 1 : '0;
    w_size[1] <= dilation_4 ? w_extent >> 1 : '0;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      plane[i] <= 8'(u_size[i%2] * v_size[i/2]);
    end
  end

  // phase base offsets
  assign sizing = settle == 2'd3 && phase_index != 4'd9;
  assign shaped = phase_index == 4'd9;
  assign phase_before = 3'(phase_index - 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n || load) begin
      settle <= '0;
      phase_index <= '0;
      phase_total <= '0;
    end else if (settle != 2'd3) begin
      settle <= settle + 1'b1;
    end else if (sizing) begin
      phase_index <= phase_index + 1'b1;
      if (phase_index != '0) begin
        phase_total <= phase_total + phase_size;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sizing) begin
      phase_size <= 8'(plane[phase_index[1:0]] * w_size[phase_index[2]]);
      if (phase_index != '0) begin
        phase_base[phase_before] <= phase_total;
      end
    end
  end

  // slab walk in stream order
  assign x_end = x == {x_last, 1'b1};
  assign y_end = y == {y_last, 1'b1};
  assign z_end = z == {z_last, 1'b1};
  assign walk_end = x_end & y_end & z_end;
  assign row_step = dilation_4 ? y[1:0] == 2'd3 : y[0];
  assign plane_step = dilation_4 ? z[1:0] == 2'd3 : z[0];
  assign phase = {dilation_4 & z[1], dilation_4 & y[1], dilation_4 & x[1]};
  assign a = dilation_4 ? {1'b0, x[4:2]} : x[4:1];
  assign issue = walking & shaped & (3'(slots_used) + 3'(staged) + 3'(head_valid) <= 3'(SLOTS));

  always_ff @(posedge clk) begin
    if (!rst_n || load) begin
      x <= '0;
      y <= '0;
      z <= '0;
      row_offset <= '0;
      plane_offset <= '0;
    end else if (issue) begin
      x <= x_end ? '0 : x + 1'b1;
      if (x_end) begin
        y <= y_end ? '0 : y + 1'b1;
        if (y_end) begin
          z <= z_end ? '0 : z + 1'b1;
          row_offset <= '0;
          if (plane_step) begin
            for (int i = 0; i < 4; i++) begin
              plane_offset[i] <= plane_offset[i] + plane[i];
            end
          end
        end else if (row_step) begin
          for (int i = 0; i < 2; i++) begin
            row_offset[i] <= row_offset[i] + 8'(u_size[i]);
          end
        end
      end
    end
  end

  // word address over two cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged <= 1'b0;
    end else begin
      staged <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      staged_bank <= {z[0], y[0], x[0]};
      staged_near <= phase_base[phase] + 8'(a);
      staged_far <= row_offset[phase[0]] + plane_offset[phase[1:0]];
      staged_base <= slab_base;
      staged_last <= walk_end;
    end
  end

  assign staged_offset = staged_near + staged_far;
  assign staged_address = {staged_offset[7] | staged_base, staged_offset[6:0]};

  // write slots and head
  // A write that finds the slots empty goes straight to the head register.
  assign refill = ~head_valid | grant;
  assign pop = refill & (slots_used != '0);
  assign bypass = refill & (slots_used == '0) & staged;
  assign push = staged & ~bypass;

  always_ff @(posedge clk) begin
    if (push) begin
      slot_bank[slot_write_pointer] <= staged_bank;
      slot_address[slot_write_pointer] <= staged_address;
      slot_last[slot_write_pointer] <= staged_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_write_pointer <= '0;
      slot_read_pointer <= '0;
      slots_used <= '0;
    end else begin
      if (push) begin
        slot_write_pointer <= slot_write_pointer == 2'(SLOTS - 1) ? '0 : slot_write_pointer + 1'b1;
      end
      if (pop) begin
        slot_read_pointer <= slot_read_pointer == 2'(SLOTS - 1) ? '0 : slot_read_pointer + 1'b1;
      end
      slots_used <= slots_used + 2'(push) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (refill) begin
      head_valid <= pop | bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      head_bank <= slots_used != '0 ? slot_bank[slot_read_pointer] : staged_bank;
      head_address <= slots_used != '0 ? slot_address[slot_read_pointer] : staged_address;
      head_last <= slots_used != '0 ? slot_last[slot_read_pointer] : staged_last;
    end
  end

  // head write
  assign request = (used != '0) & head_valid;
  assign bank = head_bank;
  assign address = head_address;
  assign done = grant & head_last;

  // beat queue
  assign used_next = used + 4'(valid) - 4'(grant);
  assign ready = used_next <= 4'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      used <= '0;
    end else begin
      write_pointer <= write_pointer + 3'(valid);
      read_pointer <= read_pointer + 3'(grant);
      used <= used_next;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [ACT_W-1:0] word;

    dce_clock_gate u_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(valid && write_pointer == 3'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      word <= data;
    end

    assign entry[i] = word;
  end

  // broadcast write data
  dce_clock_gate u_data_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(request),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data <= entry[read_pointer];
  end

endmodule
