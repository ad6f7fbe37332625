// Formal clock: mclk toggles on every solver step, low on the first
module formal_clock (
  output reg clk,
  output reg first
);

  initial begin
    clk = 1'b0;
    first = 1'b1;
  end

  always @($global_clock) begin
    clk <= !clk;
    first <= 1'b0;
  end

endmodule
