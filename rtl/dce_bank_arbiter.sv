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
  output logic [BANKS-1:0]                  bank_write,
  output logic [BANKS-1:0]                  bank_enable
);

  logic [BANKS-1:0][GENERATORS-1:0]                   turn;
  logic [BANKS-1:0][GENERATORS-1:0][GENERATORS-1:0]   precedes;
  logic [GENERATORS-1:0][GENERATORS-1:0]              same;
  logic [GENERATORS-1:0][GENERATORS-1:0]              ahead;
  logic [GENERATORS-1:0]                              blocked;
  logic [BANKS-1:0][GENERATORS-1:0]                   wanting;

  // round robin order in each bank
  // The turn is one-hot, so h comes before g when the turn lies after g and
  // no further than h.
  for (genvar k = 0; k < BANKS; k++) begin : g_order
    for (genvar g = 0; g < GENERATORS; g++) begin : g_read
      for (genvar h = 0; h < GENERATORS; h++) begin : g_other
        always_comb begin
          precedes[k][g][h] = 1'b0;
          for (int j = 1; j < GENERATORS; j++) begin
            if (j <= (h - g + GENERATORS) % GENERATORS) begin
              precedes[k][g][h] = precedes[k][g][h] | turn[k][(g + j) % GENERATORS];
            end
          end
        end
      end
    end
  end

  // The generators' grants and the banks' winners come from the same order.
  // They are formed apart so that neither waits for the other: each pair of
  // requests is compared on the one-hot banks, with the order in the
  // generator's bank picked beside the compare.
  for (genvar g = 0; g < GENERATORS; g++) begin : g_pair
    for (genvar h = 0; h < GENERATORS; h++) begin : g_other
      logic [BANKS-1:0] order;

      for (genvar k = 0; k < BANKS; k++) begin : g_bank
        assign order[k] = precedes[k][g][h];
      end

      assign same[g][h] = |(read_bank[g] & read_bank[h]);
      assign ahead[g][h] = |(read_bank[g] & order);
    end

    assign blocked[g] = |(read_request & same[g] & ahead[g]);
    assign read_grant[g] = read_request[g] & ~blocked[g];
  end

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    for (genvar g = 0; g < GENERATORS; g++) begin : g_read
      assign wanting[k][g] = read_request[g] & read_bank[g][k];
      assign bank_read[k][g] = wanting[k][g] & ~|(wanting[k] & precedes[k][g]);
    end

    // fill write at base priority
    assign bank_write[k] = write_request & write_bank[k] & ~|wanting[k];

    // A bank that any read wants grants one of them, so neither its enable
    // nor its turn waits for the grants.
    assign bank_enable[k] = (|wanting[k]) | (write_request & write_bank[k]);

    // turn past the winner
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        turn[k] <= GENERATORS'(1);
      end else if (|wanting[k]) begin
        turn[k] <= {bank_read[k][GENERATORS-2:0], bank_read[k][GENERATORS-1]};
      end
    end
  end

  assign write_grant = |bank_write;

endmodule
