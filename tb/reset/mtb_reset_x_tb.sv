// Reset check from an unknown state

`timescale 1ns/1ps

module mtb_reset_x_tb;

  import mtb_reset_x_pkg::*;

  // Clocks
  localparam real CLK_PERIOD_NS = 8.163;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real RING_PHASE_NS = 3.7;
  localparam real DRIVE_NS = 1.5;
  localparam real RING_DRIVE_NS = 5.0;
  localparam real RELEASE_OFFSET_NS = 11.3;

  // Lengths of each phase
  localparam int RESET_RING_CYCLES = 4;
  localparam int RELEASE_GAP_RING_CYCLES = 3;
  localparam int WATCH_CLOCKS = 400;
  localparam int IDLE_CLOCKS = 100;
  localparam int STALL_CLOCKS = 2000;
  localparam int RECORD_CLOCKS = 20000;
  localparam int COMMIT_READS = 20;
  localparam real WATCHDOG_NS = 2.0e6;

  // Ring packets
  localparam logic [5:0]  NODE_ADDRESS = 6'h21;
  localparam logic [1:0]  COMMAND_WRITE = 2'd1;
  localparam logic [1:0]  COMMAND_READ = 2'd2;
  localparam logic [1:0]  COMMAND_RESPONSE = 2'd3;
  localparam int          PACKET_BYTES = 6;
  localparam logic [7:0]  REGISTER_ID = 8'h00;
  localparam logic [7:0]  REGISTER_CONTROL = 8'h01;
  localparam logic [7:0]  REGISTER_ROI_WIDTH = 8'h04;
  localparam logic [7:0]  REGISTER_ROI_HEIGHT = 8'h05;
  localparam logic [7:0]  REGISTER_COMMIT = 8'h06;
  localparam logic [7:0]  REGISTER_STATUS = 8'h07;
  localparam logic [31:0] BLOCK_ID = 32'h4d544231;

  // Access frame
  // The ROI fills lane 0 and puts four columns into lane 1, so the first seam works too.
  localparam int FRAME_WIDTH = 260;
  localparam int FRAME_HEIGHT = 2;

  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic [15:0]  s_axis_pix_tdata;
  logic         s_axis_pix_tvalid;
  logic         s_axis_pix_tlast;
  logic         s_axis_pix_tuser;
  logic         s_axis_pix_tready;
  logic [255:0] m_axis_rec_tdata;
  logic [31:0]  m_axis_rec_tkeep;
  logic         m_axis_rec_tlast;
  logic         m_axis_rec_tvalid;
  logic         m_axis_rec_tready;
  logic [7:0]   ring_in_data;
  logic         ring_in_valid;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic         scan_en;
  logic         test_mode;
  logic [9:0]   scan_in;
  logic [9:0]   scan_out;

  logic         core_in_reset;
  logic         ring_in_reset;
  logic [7:0]   ring_returned [$];
  int           clocks_watched;
  int           ring_cycles_watched;
  int           beats_out;
  int           records_out;
  int           frames_out;

  mtb dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .s_axis_pix_tdata  (s_axis_pix_tdata),
    .s_axis_pix_tvalid (s_axis_pix_tvalid),
    .s_axis_pix_tlast  (s_axis_pix_tlast),
    .s_axis_pix_tuser  (s_axis_pix_tuser),
    .s_axis_pix_tready (s_axis_pix_tready),
    .m_axis_rec_tdata  (m_axis_rec_tdata),
    .m_axis_rec_tkeep  (m_axis_rec_tkeep),
    .m_axis_rec_tlast  (m_axis_rec_tlast),
    .m_axis_rec_tvalid (m_axis_rec_tvalid),
    .m_axis_rec_tready (m_axis_rec_tready),
    .ring_in_data      (ring_in_data),
    .ring_in_valid     (ring_in_valid),
    .ring_out_data     (ring_out_data),
    .ring_out_valid    (ring_out_valid),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Watch the memories and clock gates from inside the kit's models
  bind SRAM_1P_behavioral_bm_bist mtb_reset_x_port_check #(
    .ADDRESS_BITS (P_ADDR_WIDTH)
  ) u_reset_x_port_a (
    .clk     (A_CLK),
    .enable  (A_MEN),
    .write   (A_WEN),
    .read    (A_REN),
    .address (A_ADDR)
  );

  bind SRAM_1P_behavioral_bm_bist mtb_reset_x_memory_check #(
    .DATA_BITS (P_DATA_WIDTH)
  ) u_reset_x_memory (
    .word (memory[0])
  );

  bind SRAM_2P_behavioral_bm_bist mtb_reset_x_port_check #(
    .ADDRESS_BITS (P_ADDR_WIDTH)
  ) u_reset_x_port_a (
    .clk     (A_CLK),
    .enable  (A_MEN),
    .write   (A_WEN),
    .read    (A_REN),
    .address (A_ADDR)
  );

  bind SRAM_2P_behavioral_bm_bist mtb_reset_x_port_check #(
    .ADDRESS_BITS (P_ADDR_WIDTH)
  ) u_reset_x_port_b (
    .clk     (B_CLK),
    .enable  (B_MEN),
    .write   (B_WEN),
    .read    (B_REN),
    .address (B_ADDR)
  );

  bind SRAM_2P_behavioral_bm_bist mtb_reset_x_memory_check #(
    .DATA_BITS (P_DATA_WIDTH)
  ) u_reset_x_memory (
    .word (mem_arr[0])
  );

  bind sg13g2_slgcp_1 mtb_reset_x_gate_check u_reset_x_gate (
    .clk         (CLK),
    .enable      (GATE),
    .test_enable (SCE)
  );

  // Run the clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2.0) clk = !clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = !ring_clk;
  end

  // Stop a run that hangs
  initial begin
    #(WATCHDOG_NS);
    $display("reset_x: FAIL (watchdog at %t)", $realtime);
    $fatal(1, "reset_x: watchdog");
  end

  // Check the core outputs on every falling clock edge
  // Outputs settle after the rising edge, so the falling edge sees the value of the whole cycle.
  always @(negedge clk) begin
    if (ports_checked) begin
      clocks_watched++;
      port_samples++;
      check_known("s_axis_pix_tready", s_axis_pix_tready);
      check_known("m_axis_rec_tvalid", m_axis_rec_tvalid);
      check_known("m_axis_rec_tlast", m_axis_rec_tlast);
      check_known("m_axis_rec_tkeep", m_axis_rec_tkeep);

      // Check the records that a valid beat marks
      // A beat with one record leaves its high half undefined, and tkeep says so.
      if (m_axis_rec_tvalid === 1'b1) begin
        check_known("m_axis_rec_tdata of the first record", m_axis_rec_tdata[127:0]);
      end
      if (m_axis_rec_tvalid === 1'b1 && m_axis_rec_tkeep[16] === 1'b1) begin
        check_known("m_axis_rec_tdata of the second record", m_axis_rec_tdata[255:128]);
      end

      // Require both handshakes at 0 during the reset
      if (core_in_reset) begin
        check_low("s_axis_pix_tready", s_axis_pix_tready);
        check_low("m_axis_rec_tvalid", m_axis_rec_tvalid);
      end
    end
  end

  // Check the ring outputs on every falling ring clock edge
  always @(negedge ring_clk) begin
    if (ports_checked) begin
      ring_cycles_watched++;
      port_samples++;
      check_known("ring_out_valid", ring_out_valid);
      if (ring_out_valid === 1'b1) begin
        check_known("ring_out_data of a valid byte", ring_out_data);
      end
      if (ring_in_reset) begin
        check_low("ring_out_valid", ring_out_valid);
      end
    end
  end

  // Collect the ring output bytes
  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      ring_returned.push_back(ring_out_data);
    end
  end

  // Count the record beats
  // The sink is always ready, so every valid cycle is one beat.
  always @(negedge clk) begin
    if (m_axis_rec_tvalid === 1'b1) begin
      beats_out++;
      records_out += (m_axis_rec_tkeep === 32'hffff_ffff) ? 2 : 1;
      if (m_axis_rec_tlast === 1'b1) begin
        frames_out++;
      end
    end
  end

  // Print a progress line
  function automatic void note(string message);
    $display("reset_x: %t %s", $realtime, message);
  endfunction

  // Hold every input at its idle value
  task automatic drive_idle();
    s_axis_pix_tdata = '0;
    s_axis_pix_tvalid = 1'b0;
    s_axis_pix_tlast = 1'b0;
    s_axis_pix_tuser = 1'b0;
    m_axis_rec_tready = 1'b1;
    ring_in_data = '0;
    ring_in_valid = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  endtask

  // Count the control outputs that are still unknown
  function automatic int unknown_outputs();
    return int'($isunknown(s_axis_pix_tready)) + int'($isunknown(m_axis_rec_tvalid))
         + int'($isunknown(m_axis_rec_tlast)) + int'($isunknown(m_axis_rec_tkeep))
         + int'($isunknown(ring_out_valid));
  endfunction

  // Step to the next ring drive point
  task automatic ring_step();
    @(posedge ring_clk);
    #(RING_DRIVE_NS);
  endtask

  // Send one packet and collect what leaves the node
  task automatic ring_packet(input logic [1:0] command, input logic [7:0] address, input logic [31:0] value,
                             output logic [31:0] returned_value);
    logic [7:0] bytes [PACKET_BYTES];
    bytes[0] = {command, NODE_ADDRESS};
    bytes[1] = address;
    for (int i = 0; i < 4; i++) begin
      bytes[2 + i] = value[8 * i +: 8];
    end

    // Drive the bytes back to back
    ring_returned.delete();
    foreach (bytes[i]) begin
      ring_step();
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
    end
    ring_step();
    ring_in_valid = 1'b0;
    ring_in_data = '0;

    // Wait out the node's delay of seven cycles, with margin
    repeat (9) begin
      ring_step();
    end

    // Check the response
    returned_value = 'x;
    if (ring_returned.size() != PACKET_BYTES) begin
      fail($sformatf("ring packet to register %02h came back with %0d bytes", address, ring_returned.size()));
      return;
    end
    if (ring_returned[0] !== {COMMAND_RESPONSE, NODE_ADDRESS}) begin
      fail($sformatf("ring packet to register %02h came back with header %02h", address, ring_returned[0]));
    end
    returned_value = {ring_returned[5], ring_returned[4], ring_returned[3], ring_returned[2]};
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] returned_value;
    ring_packet(COMMAND_WRITE, address, value, returned_value);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
    ring_packet(COMMAND_READ, address, '0, value);
  endtask

  // Step to the next core drive point
  task automatic core_step();
    @(posedge clk);
    #(DRIVE_NS);
  endtask

  // Offer one beat until it is taken
  task automatic send_beat(input logic [15:0] data, input logic first, input logic last, output logic taken);
    int waited;
    s_axis_pix_tvalid = 1'b1;
    s_axis_pix_tdata = data;
    s_axis_pix_tuser = first;
    s_axis_pix_tlast = last;
    waited = 0;
    do begin
      @(negedge clk);
      taken = s_axis_pix_tready === 1'b1;
      core_step();
      waited++;
    end while (!taken && waited < STALL_CLOCKS);
    if (!taken) begin
      fail($sformatf("beat not taken within %0d clocks", STALL_CLOCKS));
    end
    s_axis_pix_tvalid = 1'b0;
    s_axis_pix_tuser = 1'b0;
    s_axis_pix_tlast = 1'b0;
  endtask

  // Make up a pixel
  // Steps of eight columns and a rise between the rows give a few nested nodes a row.
  function automatic logic [7:0] pixel(int column, int row);
    return 8'((column / 8) * 9 % 200 + row * 17);
  endfunction

  // Run a short legal access
  task automatic run_access(int phase);
    logic [31:0] value;
    int          reads;
    int          frames_before;
    int          records_before;
    int          waited;
    logic        taken;

    // Read the block identifier
    ring_read(REGISTER_ID, value);
    if (value !== BLOCK_ID) begin
      fail($sformatf("ID reads %08h, expected %08h", value, BLOCK_ID));
    end
    note($sformatf("phase %0d: ID reads %08h", phase, value));

    // Configure a small frame and commit it
    ring_write(REGISTER_CONTROL, 32'd1);
    ring_write(REGISTER_ROI_WIDTH, 32'(FRAME_WIDTH));
    ring_write(REGISTER_ROI_HEIGHT, 32'(FRAME_HEIGHT));
    ring_write(REGISTER_COMMIT, 32'd0);

    // Wait for the core to take the commit
    reads = 0;
    do begin
      ring_read(REGISTER_STATUS, value);
      reads++;
    end while (value[0] !== 1'b0 && reads < COMMIT_READS);
    if (value[0] !== 1'b0) begin
      fail($sformatf("commit not taken after %0d status reads (STATUS %08h)", reads, value));
    end
    note($sformatf("phase %0d: commit taken, STATUS %08h", phase, value));

    // Send the frame
    // A beat that is never taken ends the access, since the rest of the frame would only wait as well.
    frames_before = frames_out;
    records_before = records_out;
    core_step();
    for (int row = 0; row < FRAME_HEIGHT; row++) begin
      for (int column = 0; column < FRAME_WIDTH; column += 2) begin
        send_beat({pixel(column + 1, row), pixel(column, row)}, row == 0 && column == 0,
                  column == FRAME_WIDTH - 2, taken);
        if (!taken) begin
          note($sformatf("phase %0d: access ends at row %0d, column %0d", phase, row, column));
          return;
        end
      end
    end
    note($sformatf("phase %0d: frame of %0d x %0d pixels sent", phase, FRAME_WIDTH, FRAME_HEIGHT));

    // Wait for the frame's last record beat
    waited = 0;
    while (frames_out == frames_before && waited < RECORD_CLOCKS) begin
      core_step();
      waited++;
    end
    if (frames_out == frames_before) begin
      fail($sformatf("no last record beat within %0d clocks", RECORD_CLOCKS));
    end
    note($sformatf("phase %0d: %0d records out, the last one %0d clocks after the last pixel", phase,
                   records_out - records_before, waited));
  endtask

  // Reset both domains and release them in the given order
  task automatic run_phase(int phase, string first);
    internals_checked = 1'b0;
    #(CLK_PERIOD_NS * 0.3);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_in_reset = 1'b1;
    ring_in_reset = 1'b1;
    note($sformatf("phase %0d: both resets asserted", phase));

    // Check the outputs from the first edge in reset on
    ports_checked = 1'b1;
    repeat (RESET_RING_CYCLES) begin
      @(posedge ring_clk);
    end

    // Release the resets between edges, one after the other
    #(RELEASE_OFFSET_NS);
    if (first == "core") begin
      rst_n = 1'b1;
      core_in_reset = 1'b0;
    end else begin
      ring_rst_n = 1'b1;
      ring_in_reset = 1'b0;
    end
    note($sformatf("phase %0d: %s reset released", phase, first));

    // Check memory ports and clock gates once the core runs
    internals_checked = first == "core";
    repeat (RELEASE_GAP_RING_CYCLES) begin
      @(posedge ring_clk);
    end
    #(RELEASE_OFFSET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_in_reset = 1'b0;
    ring_in_reset = 1'b0;
    internals_checked = 1'b1;
    note($sformatf("phase %0d: %s reset released", phase, first == "core" ? "ring" : "core"));

    // Watch the idle block
    clocks_watched = 0;
    ring_cycles_watched = 0;
    repeat (WATCH_CLOCKS) begin
      core_step();
    end
    note($sformatf("phase %0d: %0d clocks and %0d ring clocks watched after both releases, %0d unknown so far", phase,
                   clocks_watched, ring_cycles_watched, unknowns));

    // Access the block and watch it settle again
    run_access(phase);
    repeat (IDLE_CLOCKS) begin
      core_step();
    end
    note($sformatf("phase %0d: done, %0d unknown so far", phase, unknowns));
  endtask

  // Run both phases
  initial begin
    string first;
    int    start_unknowns;
    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("first=%s", first)) begin
      first = "core";
    end
    if (first != "core" && first != "ring") begin
      $fatal(1, "reset_x: +first must be core or ring, not %s", first);
    end
    drive_idle();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_in_reset = 1'b0;
    ring_in_reset = 1'b0;

    // Confirm that the block starts unknown
    #1.0;
    start_unknowns = unknown_outputs();
    note($sformatf("start: %0d of 5 control outputs unknown, %0d of %0d memories unknown, %0d clock gates",
                   start_unknowns, memories_unknown, memories, gates));
    if (start_unknowns == 0) begin
      fail("every control output is known before any reset, so the run did not start from an unknown state");
    end
    if (memories == 0 || memories_unknown != memories) begin
      fail($sformatf("%0d of %0d memories start unknown", memories_unknown, memories));
    end
    if (gates == 0) begin
      fail("no clock gate found");
    end

    // Release in the chosen order, then in the other
    run_phase(1, first);
    run_phase(2, first == "core" ? "ring" : "core");

    // Show the scan outputs without checking them
    // In functional mode they follow the last flop of each chain, which may be a data register without a reset.
    note($sformatf("scan_out reads %b, not checked", scan_out));

    // Give the verdict
    note($sformatf("%0d port samples, %0d memory port and clock gate samples, %0d unknown, %0d failures",
                   port_samples, internal_samples, unknowns, failures));
    if (failures == 0 && port_samples > 0 && internal_samples > 0) begin
      $display("reset_x: PASS");
      $finish;
    end
    $display("reset_x: FAIL (%0d unknown, %0d failures)", unknowns, failures);
    $fatal(1, "reset_x: failed");
  end

endmodule
