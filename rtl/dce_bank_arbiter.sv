module dce_bank_arbiter
  import dce_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic [GENERATORS-1:0]             read_request,
  input  logic [GENERATORS-1:0][BANKS-1:0]  read_bank,
  input  logic                              write_request,
  input  logic [BANKS-1:0]                  write_bank,

  output logic [GENERATORS-1:0]             read_grant,
  output logic                              write_grant,
  output logic [BANKS-1:0][GENERATORS-1:0]  bank_read,
  output logic [BANKS-1:0]                  bank_write
);

  logic [BANKS-1:0][1:0]                              pointer;
  logic [BANKS-1:0][GENERATORS-1:0]                   wanting;
  logic [BANKS-1:0][GENERATORS-1:0][GENERATORS-1:0]   ahead;
  logic [BANKS-1:0][GENERATORS-1:0]                   blocked;

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    for (genvar g = 0; g < GENERATORS; g++) begin : g_read
      assign wanting[k][g] = read_request[g] & read_bank[g][k];

      // round robin order from the bank's pointer
      for (genvar h = 0; h < GENERATORS; h++) begin : g_other
        if (h == g) begin : g_self
          assign ahead[k][g][h] = 1'b0;
        end else begin : g_pair
          assign ahead[k][g][h] = 2'(h - pointer[k]) < 2'(g - pointer[k]);
        end
      end

      assign blocked[k][g] = |(wanting[k] & ahead[k][g]);
      assign bank_read[k][g] = wanting[k][g] & ~blocked[k][g];
    end

    // fill write at base priority
    assign bank_write[k] = write_request & write_bank[k] & ~|wanting[k];

    // pointer past the winner
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pointer[k] <= '0;
      end else if (|bank_read[k]) begin
        pointer[k] <= bank_read[k][0] ? 2'd1
                    : bank_read[k][1] ? 2'd2
                    : bank_read[k][2] ? 2'd3
                    : 2'd0;
      end
    end
  end

  always_comb begin
    read_grant = '0;
    for (int k = 0; k < BANKS; k++) begin
      read_grant = read_grant | bank_read[k];
    end
  end

  assign write_grant = |bank_write;

endmodule
