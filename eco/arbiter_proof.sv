// The fill writer holds its head write on one bank until it is granted, except across a reset, and every read
// names one bank; reads are otherwise free in every cycle.
module arbiter_proof
  import dce_pkg::*;
(
  input logic                             clk,
  input logic                             rst_n,
  input logic [GENERATORS-1:0]            read_request,
  input logic [GENERATORS-1:0][BANKS-1:0] read_bank,
  input logic                             write_request,
  input logic [BANKS-1:0]                 write_bank
);

  logic [GENERATORS-1:0]            read_grant;
  logic                             write_grant;
  logic [BANKS-1:0][GENERATORS-1:0] bank_read;
  logic [BANKS-1:0]                 bank_write;
  logic [BANKS-1:0]                 bank_enable;

  dce_bank_arbiter u_arbiter (.*);

  // requesters
  logic             first = 1'b1;
  logic             write_waited = 1'b0;
  logic [BANKS-1:0] waited_bank = '0;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    write_waited <= rst_n & write_request & ~write_grant;
    waited_bank <= write_bank;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
    for (int g = 0; g < GENERATORS; g++) begin
      assume (read_bank[g] != '0 && (read_bank[g] & (read_bank[g] - 1'b1)) == '0);
    end
    assume (write_bank != '0 && (write_bank & (write_bank - 1'b1)) == '0);
    if (write_waited && rst_n) begin
      assume (write_request && write_bank == waited_bank);
    end
  end

  // reference arbitration
  logic [BANKS-1:0][GENERATORS-1:0] turn;
  logic [2:0]                       refusals;
  logic                             win;
  logic [BANKS-1:0]                 win_bank;
  logic [BANKS-1:0][GENERATORS-1:0] wanted;
  logic [BANKS-1:0][GENERATORS-1:0] model_read;
  logic [BANKS-1:0]                 model_write;
  logic [BANKS-1:0]                 model_enable;
  logic [GENERATORS-1:0]            model_read_grant;
  logic                             model_write_grant;

  always_comb begin
    model_read_grant = '0;
    for (int k = 0; k < BANKS; k++) begin
      for (int g = 0; g < GENERATORS; g++) begin
        wanted[k][g] = read_request[g] & read_bank[g][k];
      end

      // first wanting generator from the pointer on
      model_read[k] = '0;
      for (int j = GENERATORS - 1; j >= 0; j--) begin
        for (int p = 0; p < GENERATORS; p++) begin
          if (turn[k][p] && wanted[k][(p + j) % GENERATORS]) begin
            model_read[k] = '0;
            model_read[k][(p + j) % GENERATORS] = 1'b1;
          end
        end
      end

      // a win takes the bank from every read
      if (win && win_bank[k]) begin
        model_read[k] = '0;
        model_write[k] = write_request & write_bank[k];
      end else begin
        model_write[k] = write_request & write_bank[k] & ~|wanted[k];
      end
      model_enable[k] = (|wanted[k]) | (write_request & write_bank[k]);
      model_read_grant |= model_read[k];
    end
    model_write_grant = |model_write;
  end

  // The refusal count saturates at 7, so a fifth refusal would show.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < BANKS; k++) begin
        turn[k] <= GENERATORS'(1);
      end
      refusals <= '0;
      win <= 1'b0;
      win_bank <= '0;
    end else begin
      for (int k = 0; k < BANKS; k++) begin
        if (|wanted[k] && !(win && win_bank[k])) begin
          turn[k] <= {model_read[k][GENERATORS-2:0], model_read[k][GENERATORS-1]};
        end
      end
      if (write_request && model_write_grant) begin
        refusals <= '0;
      end else if (write_request) begin
        refusals <= refusals == 3'd7 ? 3'd7 : refusals + 3'd1;
      end
      win <= write_request & ~model_write_grant & refusals == 3'd3;
      win_bank <= write_bank;
    end
  end

  // grants against the reference
  always_comb begin
    if (!first) begin
      assert (read_grant == model_read_grant);
      assert (bank_read == model_read);
      assert (bank_write == model_write);
      assert (write_grant == model_write_grant);
      assert (bank_enable == model_enable);
      for (int k = 0; k < BANKS; k++) begin
        assert (!(bank_write[k] && |bank_read[k]));
      end
      if (rst_n) begin
        assert (!(write_request && !write_grant && refusals >= 3'd4));
      end

      // state correspondence, for the induction step
      assert (u_arbiter.turn == turn);
      assert (u_arbiter.fill_win == (win ? win_bank : '0));
      assert (u_arbiter.fill_age == refusals[1:0]);
      assert (refusals <= 3'd4);
      if (refusals == 3'd4) begin
        assert (win);
      end
      for (int k = 0; k < BANKS; k++) begin
        assert (turn[k] != '0 && (turn[k] & (turn[k] - 1'b1)) == '0);
      end
      assert ((win_bank & (win_bank - 1'b1)) == '0);
    end
  end

endmodule
