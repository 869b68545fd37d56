// Clock-side stub of a ring node

`timescale 1ns / 1ps

module ring_chain_stub (
  input  logic        clk,
  input  logic        reset,
  input  logic        stall,
  input  int          delay,
  input  int          hold,

  input  logic        req,
  input  logic [3:0]  req_op,
  input  logic [7:0]  req_addr,
  input  logic [31:0] req_data,
  output logic        ack,
  output logic [3:0]  resp_op,
  output logic [31:0] resp_data,

  output int          executed,
  output int          errors
);

  logic req_synced;
  logic armed;
  int   waited;
  int   released;
  logic [31:0] regs [4];
  logic [3:0]  held_op;
  logic [7:0]  held_addr;
  logic [31:0] held_data;

  scu_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_synced)
  );

  // Answer after the given delay, drop ack the given time after req falls
  always @(posedge clk) begin
    if (reset) begin
      ack <= 1'b0;
      armed <= 1'b0;
      waited <= 0;
      released <= 0;
      for (int i = 0; i < 4; i++) begin
        regs[i] <= 32'h0;
      end
    end else begin
      if (!req_synced) begin
        armed <= 1'b1;
        waited <= 0;
        if (released >= hold) begin
          ack <= 1'b0;
        end else begin
          released <= released + 1;
        end
      end else if (ack && released != 0) begin
        $display("%0t stub %m: req rose again before ack fell", $time);
        errors <= errors + 1;
      end else if (armed && !ack) begin
        if (waited == 0) begin
          held_op <= req_op;
          held_addr <= req_addr;
          held_data <= req_data;
        end else if (req_op != held_op || req_addr != held_addr || req_data != held_data) begin
          $display("%0t stub %m: request fields changed while req was high", $time);
          errors <= errors + 1;
        end
        if (waited >= delay && !stall) begin
          ack <= 1'b1;
          released <= 0;
          executed <= executed + 1;
          if (req_op == 4'h2) begin
            regs[req_addr[3:2]] <= req_data;
            resp_op <= 4'h9;
            resp_data <= 32'h0;
          end else begin
            resp_op <= 4'h8;
            resp_data <= regs[req_addr[3:2]];
          end
        end else begin
          waited <= waited + 1;
        end
      end
    end
  end

  initial begin
    errors = 0;
    executed = 0;
  end

endmodule
