// Memory start check

`timescale 1ns/1ps

module mtb_reset_x_memory_check #(
  parameter int DATA_BITS = 16
) (
  input logic [DATA_BITS-1:0] word
);

  import mtb_reset_x_pkg::*;

  // Count the memory and whether its first word starts unknown
  initial begin
    #0.5;
    memories++;
    if ($isunknown(word)) begin
      memories_unknown++;
    end
  end

endmodule
