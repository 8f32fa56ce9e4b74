module clock_toggle (
  input clk
);

  reg started = 1'b0;
  reg clk_last;

  // one clk phase per solver step, starting low
  always @($global_clock) begin
    started <= 1'b1;
    clk_last <= clk;
    if (started)
      assume (clk != clk_last);
    else
      assume (!clk);
  end

endmodule
