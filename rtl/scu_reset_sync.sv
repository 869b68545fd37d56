// Reset synchronizer

module scu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_async_n,
  output logic rst_sync
);

  logic [1:0] release_stage;
  logic [1:0] sync_stage;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  // Delay by two more edges for the synchronous reset
  always_ff @(posedge clk) begin
    sync_stage <= {sync_stage[0], release_stage[1]};
  end

  // Hand the resets to the tester in scan mode
  assign rst_async_n = scan_mode ? rst_n : release_stage[1];
  assign rst_sync = scan_mode ? !rst_n : !sync_stage[1];

endmodule
