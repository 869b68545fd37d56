// Clock gate mapping

module scu_clock_gate (
  input  clk,
  input  enable,
  input  scan_en,
  output gclk
);

  ICGx1_ASAP7_75t_R _TECHMAP_REPLACE_ (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
