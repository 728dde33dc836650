module dce_tile_psum
  import dce_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  input  logic                                 step_active,
  input  logic [TAP_W-1:0]                     step_tap,
  input  logic [VOXEL_W-1:0]                   step_voxel,
  input  logic [TILE_OUTPUTS-1:0][PSUM_W-1:0]  product_sum,

  output logic                                 total_valid,
  output logic [TILE_OUTPUTS-1:0][PSUM_W-1:0]  total
);

  localparam int WORD_W = TILE_OUTPUTS * PSUM_W;
  localparam int READ_STAGE = 2;
  localparam int LOAD_STAGE = 4;
  localparam int ADD_STAGE = 5;

  // step control, stage k being k cycles after the input register
  logic [ADD_STAGE:1] valid;
  logic [ADD_STAGE:1] first_tap;
  logic [ADD_STAGE:1] last_tap;
  logic [ADD_STAGE:1][VOXEL_W-1:0] voxel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[ADD_STAGE-1:1], step_active};
    end
  end

  always_ff @(posedge clk) begin
    first_tap <= {first_tap[ADD_STAGE-1:1], step_tap == '0};
    last_tap <= {last_tap[ADD_STAGE-1:1], step_tap == TAP_W'(TAPS - 1)};
    voxel <= {voxel[ADD_STAGE-1:1], step_voxel};
  end

  // read port: voxel v is word v/2 of macro v%2
  //
  // The macro takes a voxel's write at the end of cycle 6 after its step
  // sits in the input register, and the read for its next step at the end
  // of cycle 3 after that step. The next step of a voxel must therefore come
  // at least four cycles after the last one, or the read returns the old sum.
  logic [1:0] read_enable;
  logic [PSUM_ADDR_W-1:0] read_address;
  logic [1:0][WORD_W-1:0] read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= '0;
    end else begin
      read_enable[0] <= valid[READ_STAGE] && !first_tap[READ_STAGE] && !voxel[READ_STAGE][0];
      read_enable[1] <= valid[READ_STAGE] && !first_tap[READ_STAGE] && voxel[READ_STAGE][0];
    end
  end

  always_ff @(posedge clk) begin
    read_address <= voxel[READ_STAGE][VOXEL_W-1:1];
  end

  // clock gates
  logic partial_clk;
  logic total_clk;

  dce_clock_gate u_partial_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(valid[LOAD_STAGE]),
    .test_enable(scan_en),
    .gated_clk(partial_clk)
  );

  dce_clock_gate u_total_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(valid[ADD_STAGE]),
    .test_enable(scan_en),
    .gated_clk(total_clk)
  );

  // partial sum, zero at tap 0
  logic [WORD_W-1:0] partial;

  always_ff @(posedge partial_clk) begin
    if (first_tap[LOAD_STAGE]) begin
      partial <= '0;
    end else begin
      partial <= read_data[voxel[LOAD_STAGE][0]];
    end
  end

  // accumulate
  logic [TILE_OUTPUTS-1:0][PSUM_W-1:0] sum;

  for (genvar o = 0; o < TILE_OUTPUTS; o++) begin : channel
    dce_tile_adder #(
      .WIDTH(PSUM_W)
    ) u_adder (
      .a(partial[PSUM_W*o +: PSUM_W]),
      .b(product_sum[o]),
      .sum(sum[o])
    );
  end

  always_ff @(posedge total_clk) begin
    total <= sum;
  end

  // write port, driven by the total register
  logic [1:0] write_enable;
  logic [PSUM_ADDR_W-1:0] write_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= '0;
      total_valid <= 1'b0;
    end else begin
      write_enable[0] <= valid[ADD_STAGE] && !last_tap[ADD_STAGE] && !voxel[ADD_STAGE][0];
      write_enable[1] <= valid[ADD_STAGE] && !last_tap[ADD_STAGE] && voxel[ADD_STAGE][0];
      total_valid <= valid[ADD_STAGE] && last_tap[ADD_STAGE];
    end
  end

  always_ff @(posedge clk) begin
    write_address <= voxel[ADD_STAGE][VOXEL_W-1:1];
  end

  // partial-sum macros
  for (genvar b = 0; b < 2; b++) begin : bank
    dce_rf_128x64 u_sums (
      .clk(clk),
      .read_enable(read_enable[b]),
      .read_address(read_address),
      .read_data(read_data[b]),
      .write_enable(write_enable[b]),
      .write_address(write_address),
      .write_data(total)
    );
  end

endmodule
