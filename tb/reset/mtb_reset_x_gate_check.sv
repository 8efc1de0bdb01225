// Clock gate check

`timescale 1ns/1ps

module mtb_reset_x_gate_check (
  input logic clk,
  input logic enable,
  input logic test_enable
);

  import mtb_reset_x_pkg::*;

  initial begin
    #0.5;
    gates++;
  end

  // Check the enables where the latch closes
  // An unknown enable gives an unknown clock to every register behind the gate.
  always @(posedge clk) begin
    if (internals_checked) begin
      internal_samples++;
      check_known($sformatf("%m enable"), enable);
      check_known($sformatf("%m test enable"), test_enable);
    end
  end

endmodule
