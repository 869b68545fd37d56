// Integrated clock gate

module scu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  logic enable_latch;

  // Latch the enable while the clock is low
  always_latch begin
    if (!clk) begin
      enable_latch = enable || scan_en;
    end
  end

  assign gclk = clk && enable_latch;

endmodule
