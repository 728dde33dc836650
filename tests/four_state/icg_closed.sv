module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  // The latch starts closed instead of unknown, so that at power-up only the
  // wrapper's reset term can open the gate.
  logic latched = 1'b0;

  always_latch begin
    if (!CLK) begin
      latched <= ENA | SE;
    end
  end

  assign GCLK = CLK & latched;

endmodule
