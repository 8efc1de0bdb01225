// Reset check tallies

`timescale 1ns/1ps

package mtb_reset_x_pkg;

  localparam int REPORT_LIMIT = 20;

  // Check windows
  bit ports_checked;
  bit internals_checked;

  // Tallies
  int port_samples;
  int internal_samples;
  int unknowns;
  int failures;
  int reported;
  int memories;
  int memories_unknown;
  int gates;

  // Report a failure
  // Every failure counts, but only the first few are printed.
  function automatic void fail(string message);
    failures++;
    if (reported < REPORT_LIMIT) begin
      reported++;
      $error("reset_x: %s at %t", message, $realtime);
    end else if (reported == REPORT_LIMIT) begin
      reported++;
      $display("reset_x: further failures are counted but not printed");
    end
  endfunction

  // Require a known value
  function automatic void check_known(string name, logic [255:0] value);
    if ($isunknown(value)) begin
      unknowns++;
      fail($sformatf("%s is unknown (%0h)", name, value));
    end
  endfunction

  // Require a known 0
  function automatic void check_low(string name, logic value);
    if (value !== 1'b0) begin
      if ($isunknown(value)) begin
        unknowns++;
      end
      fail($sformatf("%s is %b in reset", name, value));
    end
  endfunction

endpackage
