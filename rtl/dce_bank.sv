module dce_bank
  import dce_pkg::*;
(
  input  logic           clk_core,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic [1:0]     scan_in,
  output logic [1:0]     scan_out,

  input  logic           fill_start,
  input  logic [14:0]    fill_extent,
  input  logic [1:0]     fill_dilation,
  input  logic           fill_base,
  input  logic           fill_valid,
  input  logic [127:0]   fill_data,
  output logic           fill_ready,
  output logic           fill_done,

  input  logic           round_valid,
  input  logic [11:0]    round_class,
  input  logic [14:0]    round_extent,
  input  logic [1:0]     round_dilation,
  input  logic           round_base,
  output logic           round_start,
  output logic           round_done,

  input  logic [3:0]     gen_stall,

  output logic [3:0]     step_valid,
  output logic [3:0]     step_pad,
  output logic [3:0]     step_first,
  output logic [19:0]    step_tap,
  output logic [31:0]    step_voxel,
  output logic [511:0]   step_data
);

  localparam int G = GENERATORS;

  logic                          fill_start_reg;
  logic [14:0]                   fill_extent_reg;
  logic [1:0]                    fill_dilation_reg;
  logic                          fill_base_reg;
  logic                          fill_valid_reg;
  logic [127:0]                  fill_data_reg;
  logic                          round_valid_reg;
  logic [11:0]                   round_class_reg;
  logic [14:0]                   round_extent_reg;
  logic [1:0]                    round_dilation_reg;
  logic                          round_base_reg;
  logic [G-1:0]                  stall_reg;

  logic                          start;
  logic                          done;
  logic [G-1:0]                  busy;
  logic                          round_ready;
  logic [G-1:0][2:0]             next_class;
  logic [G-1:0][2:0]             next_low_enable;
  logic [G-1:0][2:0]             next_high_enable;
  logic                          next_flip;
  logic                          next_base;
  logic [1:0][EXTENT_W-1:0]      next_u_size;
  logic [1:0][3:0]               next_u_last;
  logic [1:0][3:0]               next_v_last;
  logic [1:0][3:0]               next_w_last;
  logic [3:0][7:0]               next_plane;
  logic [2:0]                    next_phase_mask;
  logic [7:0]                    next_sweep_last;
  logic                          layer_flip;
  logic                          layer_base;
  logic [1:0][EXTENT_W-1:0]      layer_u_size;
  logic [1:0][3:0]               layer_u_last;
  logic [1:0][3:0]               layer_v_last;
  logic [1:0][3:0]               layer_w_last;
  logic [3:0][7:0]               layer_plane;
  logic [2:0]                    layer_phase_mask;
  logic [7:0]                    layer_sweep_last;

  logic [G-1:0]                  request;
  logic [G-1:0][BANKS-1:0]       request_select;
  logic [G-1:0][2:0]             request_bank;
  logic [G-1:0][BANK_ADDR_W-1:0] request_address;
  logic [G-1:0]                  grant;
  logic [G-1:0]                  advance;
  logic [G-1:0]                  job_last;

  logic                          write_request;
  logic [2:0]                    write_bank;
  logic [BANKS-1:0]              write_select;
  logic [BANK_ADDR_W-1:0]        write_address;
  logic                          write_grant;
  logic [ACT_W-1:0]              write_data;
  logic                          fill_room;
  logic                          filled;

  logic [BANKS-1:0][G-1:0]       bank_read;
  logic [BANKS-1:0]              bank_write;
  logic [BANKS-1:0]              bank_enable;
  logic [BANKS-1:0]              bank_ce;
  logic [BANKS-1:0]              bank_we;
  logic [BANKS-1:0][BANK_ADDR_W-1:0] bank_address;
  logic [BANKS-1:0][ACT_W-1:0]   bank_data;

  logic [G-1:0]                  issue_valid;
  logic [G-1:0]                  issue_pad;
  logic [G-1:0]                  issue_first;
  logic [G-1:0][TAP_W-1:0]       issue_tap;
  logic [G-1:0][VOXEL_W-1:0]     issue_voxel;
  logic [G-1:0]                  issue_read;
  logic [G-1:0][2:0]             issue_bank;
  logic                          issue_done;
  logic [G-1:0]                  access_valid;
  logic [G-1:0]                  access_pad;
  logic [G-1:0]                  access_first;
  logic [G-1:0][TAP_W-1:0]       access_tap;
  logic [G-1:0][VOXEL_W-1:0]     access_voxel;
  logic [G-1:0]                  access_read;
  logic [G-1:0][2:0]             access_bank;
  logic                          access_done;
  logic [G-1:0][ACT_W-1:0]       read_data;

  // The flow stitches the scan chains, so the outputs are tied low here.
  assign scan_out = '0;

  // input registers
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      fill_start_reg <= 1'b0;
      fill_valid_reg <= 1'b0;
      round_valid_reg <= 1'b0;
      stall_reg <= '0;
    end else begin
      fill_start_reg <= fill_start;
      fill_valid_reg <= fill_valid;
      round_valid_reg <= round_valid;
      stall_reg <= gen_stall;
    end
  end

  always_ff @(posedge clk_core) begin
    fill_extent_reg <= fill_extent;
    fill_dilation_reg <= fill_dilation;
    fill_base_reg <= fill_base;
    fill_data_reg <= fill_data;
    round_class_reg <= round_class;
    round_extent_reg <= round_extent;
    round_dilation_reg <= round_dilation;
    round_base_reg <= round_base;
  end

  // rounds
  dce_bank_round u_round (
    .clk(clk_core),
    .rst_n(rst_n),
    .round_valid(round_valid_reg),
    .round_class(round_class_reg),
    .round_extent(round_extent_reg),
    .round_dilation(round_dilation_reg),
    .round_base(round_base_reg),
    .advance(advance),
    .job_last(job_last),
    .start(start),
    .done(done),
    .busy(busy),
    .ready(round_ready),
    .next_class(next_class),
    .next_low_enable(next_low_enable),
    .next_high_enable(next_high_enable),
    .next_flip(next_flip),
    .next_base(next_base),
    .next_u_size(next_u_size),
    .next_u_last(next_u_last),
    .next_v_last(next_v_last),
    .next_w_last(next_w_last),
    .next_plane(next_plane),
    .next_phase_mask(next_phase_mask),
    .next_sweep_last(next_sweep_last),
    .layer_flip(layer_flip),
    .layer_base(layer_base),
    .layer_u_size(layer_u_size),
    .layer_u_last(layer_u_last),
    .layer_v_last(layer_v_last),
    .layer_w_last(layer_w_last),
    .layer_plane(layer_plane),
    .layer_phase_mask(layer_phase_mask),
    .layer_sweep_last(layer_sweep_last)
  );

  // address generators
  for (genvar g = 0; g < G; g++) begin : g_generator
    dce_bank_generator u_generator (
      .clk(clk_core),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .busy(busy[g]),
      .ready(round_ready),
      .next_class(next_class[g]),
      .next_low_enable(next_low_enable[g]),
      .next_high_enable(next_high_enable[g]),
      .next_flip(next_flip),
      .next_base(next_base),
      .next_u_size(next_u_size),
      .next_u_last(next_u_last),
      .next_v_last(next_v_last),
      .next_w_last(next_w_last),
      .next_plane(next_plane),
      .next_phase_mask(next_phase_mask),
      .next_sweep_last(next_sweep_last),
      .layer_flip(layer_flip),
      .layer_base(layer_base),
      .layer_u_size(layer_u_size),
      .layer_u_last(layer_u_last),
      .layer_v_last(layer_v_last),
      .layer_w_last(layer_w_last),
      .layer_plane(layer_plane),
      .layer_phase_mask(layer_phase_mask),
      .layer_sweep_last(layer_sweep_last),
      .stall(stall_reg[g]),
      .grant(grant[g]),
      .request(request[g]),
      .bank(request_select[g]),
      .address(request_address[g]),
      .advance(advance[g]),
      .job_last(job_last[g]),
      .step_pad(issue_pad[g]),
      .step_first(issue_first[g]),
      .step_tap(issue_tap[g]),
      .step_voxel(issue_voxel[g])
    );
  end

  // fill writer
  dce_bank_fill u_fill (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(fill_start_reg),
    .extent(fill_extent_reg),
    .dilation(fill_dilation_reg),
    .base(fill_base_reg),
    .valid(fill_valid_reg),
    .data(fill_data_reg),
    .grant(write_grant),
    .request(write_request),
    .bank(write_bank),
    .address(write_address),
    .write_data(write_data),
    .ready(fill_room),
    .done(filled)
  );

  // bank numbers for the crossbar
  for (genvar g = 0; g < G; g++) begin : g_source
    always_comb begin
      request_bank[g] = '0;
      for (int k = 0; k < BANKS; k++) begin
        if (request_select[g][k]) begin
          request_bank[g] = request_bank[g] | 3'(k);
        end
      end
    end
  end

  assign write_select = BANKS'(1) << write_bank;

  dce_bank_arbiter u_arbiter (
    .clk(clk_core),
    .rst_n(rst_n),
    .read_request(request),
    .read_bank(request_select),
    .write_request(write_request),
    .write_bank(write_select),
    .read_grant(grant),
    .write_grant(write_grant),
    .bank_read(bank_read),
    .bank_write(bank_write),
    .bank_enable(bank_enable)
  );

  // bank address registers and macros
  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    logic [BANK_ADDR_W-1:0] selected;

    always_comb begin
      selected = bank_write[k] ? write_address : '0;
      for (int g = 0; g < G; g++) begin
        selected = selected | ({BANK_ADDR_W{bank_read[k][g]}} & request_address[g]);
      end
    end

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        bank_ce[k] <= 1'b0;
        bank_we[k] <= 1'b0;
      end else begin
        bank_ce[k] <= bank_enable[k];
        bank_we[k] <= bank_write[k];
      end
    end

    always_ff @(posedge clk_core) begin
      bank_address[k] <= selected;
    end

    dce_sram_256x128 u_sram (
      .clk(clk_core),
      .ce(bank_ce[k]),
      .we(bank_we[k]),
      .addr(bank_address[k]),
      .wdata(write_data),
      .rdata(bank_data[k])
    );
  end

  // step sideband beside the bank address registers
  // The generators give the issued step's pad flag, tap and voxel.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      issue_valid <= '0;
      issue_done <= 1'b0;
    end else begin
      issue_valid <= advance;
      issue_done <= done;
    end
  end

  always_ff @(posedge clk_core) begin
    issue_read <= request;
    issue_bank <= request_bank;
  end

  // step sideband beside the macros
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      access_valid <= '0;
      access_done <= 1'b0;
    end else begin
      access_valid <= issue_valid;
      access_done <= issue_done;
    end
  end

  always_ff @(posedge clk_core) begin
    access_pad <= issue_pad;
    access_first <= issue_first;
    access_tap <= issue_tap;
    access_voxel <= issue_voxel;
    access_read <= issue_valid & issue_read;
    access_bank <= issue_bank;
  end

  dce_bank_crossbar u_crossbar (
    .bank_data(bank_data),
    .read(access_valid & access_read),
    .source(access_bank),
    .step_data(read_data)
  );

  // output registers
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      fill_ready <= 1'b0;
      fill_done <= 1'b0;
      round_start <= 1'b0;
      round_done <= 1'b0;
      step_valid <= '0;
    end else begin
      fill_ready <= fill_room;
      fill_done <= filled;
      round_start <= start;
      round_done <= access_done;
      step_valid <= access_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int g = 0; g < G; g++) begin
      step_pad[g] <= access_valid[g] & access_pad[g];
      step_first[g] <= access_valid[g] & access_first[g];
      step_tap[TAP_W*g +: TAP_W] <= access_valid[g] ? access_tap[g] : '0;
      step_voxel[VOXEL_W*g +: VOXEL_W] <= access_valid[g] ? access_voxel[g] : '0;
      step_data[ACT_W*g +: ACT_W] <= read_data[g];
    end
  end

endmodule
