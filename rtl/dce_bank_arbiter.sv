module dce_bank_arbiter
  import dce_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic [GENERATORS-1:0]             read_request,
  input  logic [GENERATORS-1:0][2:0]        read_bank,
  input  logic                              write_request,
  input  logic [2:0]                        write_bank,

  output logic [GENERATORS-1:0]             read_grant,
  output logic                              write_grant,
  output logic [BANKS-1:0][GENERATORS-1:0]  bank_read,
  output logic [BANKS-1:0]                  bank_write
);

  logic [BANKS-1:0][1:0]                 pointer;
  logic [GENERATORS-1:0][1:0]            turn;
  logic [GENERATORS-1:0][GENERATORS-1:0] contend;
  logic [GENERATORS-1:0]                 blocked;
  logic [GENERATORS-1:0]                 write_contend;

  // round robin order in each bank
  for (genvar g = 0; g < GENERATORS; g++) begin : g_order
    assign turn[g] = pointer[read_bank[g]];

    for (genvar h = 0; h < GENERATORS; h++) begin : g_other
      if (h == g) begin : g_self
        assign contend[g][h] = 1'b0;
      end else begin : g_pair
        assign contend[g][h] = read_bank[h] == read_bank[g]
                             && 2'(h - turn[g]) < 2'(g - turn[g]);
      end
    end

    assign blocked[g] = |(read_request & contend[g]);
    assign read_grant[g] = read_request[g] & ~blocked[g];
    assign write_contend[g] = read_bank[g] == write_bank;
  end

  // fill write at base priority
  assign write_grant = write_request & ~|(read_request & write_contend);

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    for (genvar g = 0; g < GENERATORS; g++) begin : g_read
      assign bank_read[k][g] = read_grant[g] & (read_bank[g] == 3'(k));
    end

    assign bank_write[k] = write_grant & (write_bank == 3'(k));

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

endmodule
