// Scan shift testbench

`timescale 1ns/1ps

module mtb_scan_tb;

  localparam int CHAINS = 10;
  localparam real PERIOD_NS = 40.0;
  localparam int PROGRESS_CYCLES = 1000;

  logic              clk;
  logic              ring_clk;
  logic              rst_n;
  logic              ring_rst_n;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [255:0]      m_axis_rec_tdata;
  logic [31:0]       m_axis_rec_tkeep;
  logic              m_axis_rec_tlast;
  logic              m_axis_rec_tvalid;
  logic              s_axis_pix_tready;
  logic [7:0]        ring_out_data;
  logic              ring_out_valid;

  mtb dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .s_axis_pix_tdata  (16'h0000),
    .s_axis_pix_tvalid (1'b0),
    .s_axis_pix_tlast  (1'b0),
    .s_axis_pix_tuser  (1'b0),
    .s_axis_pix_tready (s_axis_pix_tready),
    .m_axis_rec_tdata  (m_axis_rec_tdata),
    .m_axis_rec_tkeep  (m_axis_rec_tkeep),
    .m_axis_rec_tlast  (m_axis_rec_tlast),
    .m_axis_rec_tvalid (m_axis_rec_tvalid),
    .m_axis_rec_tready (1'b0),
    .ring_in_data      (8'h00),
    .ring_in_valid     (1'b0),
    .ring_out_data     (ring_out_data),
    .ring_out_valid    (ring_out_valid),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Both clocks in phase
  // Shift times both clocks as one, and the lockup latches carry a chain from one to the other.
  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = ~clk;
      ring_clk = ~ring_clk;
    end
  end

  // Pattern source
  // Each chain takes its own 32-bit xorshift stream.
  logic [31:0] state [CHAINS];

  function automatic logic [31:0] xorshift(logic [31:0] value);
    logic [31:0] mixed;
    mixed = value ^ (value << 13);
    mixed = mixed ^ (mixed >> 17);
    mixed = mixed ^ (mixed << 5);
    return mixed;
  endfunction

  int cycles;
  int seed;
  int trace;
  string trace_path;

  initial begin
    // Read the run's settings
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan: no +cycles given");
    end
    if (!$value$plusargs("trace=%s", trace_path)) begin
      $fatal(1, "scan: no +trace given");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    trace = $fopen(trace_path, "w");
    if (trace == 0) begin
      $fatal(1, "scan: cannot write %s", trace_path);
    end

    // Seed the streams
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 * (seed + chain + 1);
      if (state[chain] == 0) begin
        state[chain] = 32'h1;
      end
    end

    // Hold shift mode with both resets released
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    scan_in = '0;
    $fdisplay(trace, "chains %0d cycles %0d seed %0d", CHAINS, cycles, seed);
    $display("scan: shifting %0d cycles through %0d chains", cycles, CHAINS);

    // Shift one bit a cycle
    // Input and output are taken in the middle of the low phase, so line N of the trace holds the
    // input of rising edge N and the output that edge N - 1 left.
    #(PERIOD_NS / 4.0);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = xorshift(state[chain]);
        scan_in[chain] = state[chain][0];
      end
      $fdisplay(trace, "%0d %b %b", cycle, scan_in, scan_out);
      if ((cycle + 1) % PROGRESS_CYCLES == 0) begin
        $display("scan: cycle %0d of %0d", cycle + 1, cycles);
      end
      #(PERIOD_NS);
    end

    // Close the trace
    $fdisplay(trace, "end");
    $fclose(trace);
    $display("scan: %0d cycles shifted", cycles);
    $finish;
  end

endmodule
