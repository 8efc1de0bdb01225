// Memory port check

`timescale 1ns/1ps

module mtb_reset_x_port_check #(
  parameter int ADDRESS_BITS = 9
) (
  input logic                    clk,
  input logic                    enable,
  input logic                    write,
  input logic                    read,
  input logic [ADDRESS_BITS-1:0] address
);

  import mtb_reset_x_pkg::*;

  // Check the port's controls at each edge
  // The kit's model skips an access whose enable is unknown, so such an enable never shows at the block's ports.
  always @(posedge clk) begin
    if (internals_checked) begin
      internal_samples++;
      check_known($sformatf("%m enable"), enable);
      if (enable === 1'b1) begin
        check_known($sformatf("%m write"), write);
        check_known($sformatf("%m read"), read);
        check_known($sformatf("%m address"), address);
      end
    end
  end

endmodule
