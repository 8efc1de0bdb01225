// Max-tree builder testbench

`timescale 1ns/1ps

module mtb_tb;

  import mtb_tb_pkg::*;

  // Case memories
  localparam int STIM_DEPTH = 1 << 18;
  localparam int EXP_DEPTH = 1 << 18;
  localparam int CONFIG_DEPTH = 64;
  localparam int META_DEPTH = 2 + 2 * NUM_SOURCES;
  localparam int MAX_FRAMES = 64;

  // Clocks and limits
  localparam real RING_PERIOD_NS = 40.0;
  localparam real RING_PHASE_NS = 3.7;
  localparam real RING_DRIVE_NS = 5.0;
  localparam real RING_EDGE_OFFSET_NS = 11.0;
  localparam int  RING_LATENCY = 7;
  localparam real WATCHDOG_NS = 20.0e6;
  localparam longint STALL_CLOCKS = 100000;
  localparam longint DRAIN_CLOCKS = 400000;

  // Constant frames
  localparam int CONSTANT_ISP_WIDTH = 704;
  localparam int CONSTANT_ISP_HEIGHT = 14;
  localparam int CONSTANT_INSIDE = 90;
  localparam int CONSTANT_OUTSIDE = 200;

  // Commit sweep across the end of a core reset
  // The commit's sixth byte arrives from two ring clocks before the reset is asserted to three ring clocks
  // after it is released, one core clock apart. Resets of 8 to 12 clocks end while the ring node still
  // answers the reset's reload request, so the toggle reaches the core in each of its first cycles in
  // some step. The ISP frame is small, because every step sends one.
  localparam int SWEEP_SHORTEST_RESET = 8;
  localparam int SWEEP_LONGEST_RESET = 12;
  localparam int SWEEP_RESET_STEP = 2;
  localparam int SWEEP_ISP_WIDTH = 16;
  localparam int SWEEP_ISP_HEIGHT = 4;
  localparam int READY_RELEASE_CLOCKS = 5;

  // Commit during a core reset
  // The old set is two columns wide and the new one four, on a frame of one line of four pixels. The
  // first beat comes in the eighth clock after the release.
  localparam int COMMIT_RESET_OLD_WIDTH = 2;
  localparam int COMMIT_RESET_NEW_WIDTH = 4;
  localparam int COMMIT_RESET_FRAME_DELAY = 8;

  // Flat rows
  // Rows 8 to 19 are timed, where the lane sets the pace of the input.
  localparam int FLAT_HEIGHT = 24;
  localparam int FLAT_FIRST_ROW = 8;
  localparam int FLAT_LAST_ROW = 20;
  localparam int FLAT_NARROW = 64;
  localparam int FLAT_WIDE = 256;

  // Frame plans that the bench builds itself
  localparam int PLAN_CONSTANT = -1;
  localparam int PLAN_COLUMNS = -2;

  // Rising columns
  // Every fourth column of one stripe rises by one level a row. Each row adds 63 nodes that the
  // closings keep reached, so the lane runs out of IDs in ROI row 9 without sending a record.
  localparam int COLUMNS_LANE = 1;
  localparam int COLUMNS_SPACING = 4;
  localparam int COLUMNS_OFFSET = 2;
  localparam int COLUMNS_END = 252;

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

  // Clocks, verdict and watchdogs

  real    clk_period_ns;
  longint cycle;
  longint last_progress;
  bit     finished;
  string  test_name;
  string  case_folder;

  initial begin
    clk = 1'b0;
    clk_period_ns = 8.163;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // Start the ring clock at an odd phase
  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void fail(string message);
    if (finished)
      return;
    finished = 1'b1;
    $display("[%0s] error at %0.1f ns: %0s", test_name, $realtime, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void note(string message);
    if (!finished)
      $display("[%0s] %0.1f ns: %0s", test_name, $realtime, message);
  endfunction

  function automatic void progress();
    last_progress = cycle;
  endfunction

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: the run exceeded %0.1f ms", WATCHDOG_NS / 1.0e6));
  end

  always @(posedge clk)
    if (cycle - last_progress > STALL_CLOCKS) begin
      show_state();
      fail($sformatf("watchdog: time-out, nothing moved for %0d clocks", STALL_CLOCKS));
    end

  // Register model

  logic [31:0] staging [256];
  config_t     held_config;
  bit          held_valid;
  config_t     core_config;
  bit          core_config_valid;
  bit          core_in_reset;
  bit          commit_deferred;
  bit          config_arriving;
  config_t     arriving_config;

  function automatic config_t registers_config();
    config_t result;
    result.enable = staging[REG_CONTROL][0];
    result.x0 = staging[REG_ROI_X][11:0];
    result.y0 = staging[REG_ROI_Y][11:0];
    result.width = staging[REG_ROI_WIDTH][10:0];
    result.height = staging[REG_ROI_HEIGHT][10:0];
    return result;
  endfunction

  // Return the registers to their reset values
  // After a ring reset the core starts no new frame until the next commit.
  function automatic void registers_reset();
    foreach (staging[i])
      staging[i] = '0;
    staging[REG_ROI_WIDTH] = 32'd1280;
    staging[REG_ROI_HEIGHT] = 32'd1024;
    held_valid = 1'b0;
    core_config_valid = 1'b0;
    commit_deferred = 1'b0;
    config_arriving = 1'b0;
  endfunction

  // Apply a register write
  // A commit written during a core reset waits until the core has taken the held set after the reset, and
  // then copies the staging set as it stands. The model takes that set at the acknowledgement.
  function automatic void register_write(logic [7:0] address, logic [31:0] value);
    if (address >= REG_CONTROL && address <= REG_ROI_HEIGHT)
      staging[address] = clamp_register(address, value);
    if (address == REG_COMMIT && (core_in_reset || commit_deferred)) begin
      commit_deferred = 1'b1;
    end else if (address == REG_COMMIT) begin
      held_config = registers_config();
      held_valid = 1'b1;
    end
  endfunction

  // Expect the held set to reach the core at a time of its own
  // Until then a frame may be dropped, and from then on every frame runs with that set.
  function automatic void expect_config_arriving();
    config_arriving = held_valid || commit_deferred;
    arriving_config = commit_deferred ? registers_config() : held_config;
  endfunction

  function automatic logic [31:0] register_read(logic [7:0] address);
    if (address == REG_ID)
      return BLOCK_ID;
    if (address >= REG_CONTROL && address <= REG_ROI_HEIGHT)
      return staging[address];
    return '0;
  endfunction

  // Ring driver

  bit          ring_abort;
  bit          ring_aborted;
  bit          ring_traffic_stop;
  int          ring_driving_byte;
  int          ring_responses;
  logic [31:0] ring_response;

  // Drive ring inputs after the edge
  // Inputs change between edges, because in Verilator a process resumed by an edge races the design's flops.
  task automatic ring_step();
    @(posedge ring_clk);
    #(RING_DRIVE_NS);
  endtask

  // Drive one packet and an idle cycle
  task automatic ring_packet(input logic [7:0] bytes [$], input int idle_cycles = 1);
    ring_aborted = 1'b0;
    foreach (bytes[i]) begin
      ring_step();
      if (ring_abort) begin
        ring_in_valid = 1'b0;
        ring_in_data = 8'h00;
        ring_driving_byte = -1;
        ring_aborted = 1'b1;
        return;
      end
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
      ring_driving_byte = i;
    end
    ring_step();
    ring_driving_byte = -1;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    repeat (idle_cycles - 1)
      ring_step();
  endtask

  function automatic void packet_header(ref logic [7:0] bytes [$], input logic [1:0] command,
                                        input logic [5:0] node, input logic [7:0] address);
    bytes.delete();
    bytes.push_back({command, node});
    bytes.push_back(address);
  endfunction

  task automatic ring_write(input logic [7:0] address, input logic [31:0] value);
    logic [7:0] bytes [$];
    packet_header(bytes, COMMAND_WRITE, NODE_ADDRESS, address);
    for (int i = 0; i < 4; i++)
      bytes.push_back(value[8 * i +: 8]);
    ring_packet(bytes);
  endtask

  // Read a register
  // The monitor compares every register but STATUS with the model.
  task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
    logic [7:0] bytes [$];
    int         responses_before;
    responses_before = ring_responses;
    packet_header(bytes, COMMAND_READ, NODE_ADDRESS, address);
    repeat (4)
      bytes.push_back(8'h00);
    ring_packet(bytes);
    value = 'x;
    if (ring_aborted)
      return;
    repeat (RING_LATENCY + 1)
      @(posedge ring_clk);
    value = ring_response;
    if (ring_responses == responses_before)
      fail($sformatf("ring read of register %02h got no response", address));
  endtask

  // Read and compare a register
  task automatic check_register(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    ring_read(address, value);
    if (ring_aborted)
      return;
    if (value !== expected)
      fail($sformatf("register %02h reads %08h, expected %08h", address, value, expected));
  endtask

  // Ring monitor

  typedef struct packed {
    logic       valid;
    logic       care;
    logic [7:0] data;
    logic [2:0] capture;
    int         number;
  } ring_expect_t;

  ring_expect_t ring_pipe [RING_LATENCY];
  int           ring_live_edges;
  bit           ring_dropping;
  bit           ring_checks_on;
  int           ring_position;
  int           ring_bytes_in;
  int           ring_bytes_dropped;
  bit           ring_mine;
  logic [1:0]   ring_command;
  logic [7:0]   ring_register;
  logic [31:0]  ring_write_data;
  logic [31:0]  ring_read_value;

  // Count ring clocks after the reset
  // The node leaves reset two edges after ring_rst_n rises, behind its synchronizer.
  always @(posedge ring_clk or negedge ring_rst_n)
    if (!ring_rst_n)
      ring_live_edges <= 0;
    else if (ring_live_edges < 3)
      ring_live_edges <= ring_live_edges + 1;

  // Predict one byte seven clocks ahead
  // A read or write to the node is served only when its sixth byte arrives. Until then its header is
  // predicted as refused and its read bytes as passing unchanged, and the sixth byte corrects the entries of
  // the five bytes before it, which are still in the pipe.
  function automatic ring_expect_t ring_accept(logic valid, logic [7:0] data, bit live);
    ring_expect_t result;
    result = '0;
    if (!live) begin
      ring_dropping = 1'b1;
      ring_position = 0;
      if (valid)
        ring_bytes_dropped++;
      return result;
    end
    if (!valid) begin
      ring_dropping = 1'b0;
      ring_position = 0;
      return result;
    end
    ring_bytes_in++;
    if (ring_dropping) begin
      ring_bytes_dropped++;
      return result;
    end
    result.valid = 1'b1;
    result.care = 1'b1;
    result.data = data;
    result.number = ring_bytes_in;
    case (ring_position)
      0: begin
        ring_command = data[7:6];
        ring_mine = data[5:0] == NODE_ADDRESS && (ring_command == COMMAND_WRITE || ring_command == COMMAND_READ);
        if (ring_mine)
          result.data = {COMMAND_ERROR, data[5:0]};
      end
      1: begin
        ring_register = data;
        ring_read_value = register_read(data);
      end
      2, 3, 4, 5: begin
        if (ring_mine && ring_position == 5) begin
          ring_pipe[5].data = {COMMAND_RESPONSE, ring_pipe[5].data[5:0]};
          if (ring_command == COMMAND_READ) begin
            for (int position = 2; position < 5; position++) begin
              ring_pipe[5 - position].data = ring_read_value[8 * (position - 2) +: 8];
              ring_pipe[5 - position].care = ring_register != REG_STATUS;
              ring_pipe[5 - position].capture = 3'(position - 1);
            end
            result.data = ring_read_value[31:24];
            result.care = ring_register != REG_STATUS;
            result.capture = 3'd4;
          end
        end
        if (ring_mine && ring_command == COMMAND_WRITE) begin
          ring_write_data[8 * (ring_position - 2) +: 8] = data;
          if (ring_position == 5)
            register_write(ring_register, ring_write_data);
        end
      end
      default: ;
    endcase
    ring_position++;
    return result;
  endfunction

  always @(negedge ring_clk) begin
    ring_expect_t expected;
    if (!ring_rst_n) begin
      if (ring_checks_on && ring_out_valid !== 1'b0)
        fail("ring_out_valid is not 0 during a ring reset");
      ring_pipe = '{default: '0};
      ring_dropping = 1'b1;
      ring_position = 0;
      registers_reset();
    end else begin
      expected = ring_pipe[RING_LATENCY - 1];
      if (ring_checks_on) begin
        if (expected.valid && ring_out_valid !== 1'b1)
          fail($sformatf("ring byte %0d (%02h) missing on ring_out seven clocks after it arrived", expected.number,
                         expected.data));
        else if (!expected.valid && ring_out_valid !== 1'b0)
          fail($sformatf("unexpected ring_out byte %02h", ring_out_data));
        else if (expected.valid && expected.care && ring_out_data !== expected.data)
          fail($sformatf("ring byte %0d leaves as %02h, expected %02h", expected.number, ring_out_data,
                         expected.data));
      end
      if (expected.valid) begin
        progress();
        if (expected.capture != 0)
          ring_response[8 * (expected.capture - 1) +: 8] = ring_out_data;
        if (expected.capture == 4)
          ring_responses++;
      end
      for (int stage = RING_LATENCY - 1; stage > 0; stage--)
        ring_pipe[stage] = ring_pipe[stage - 1];
      ring_pipe[0] = ring_accept(ring_in_valid, ring_in_data, ring_live_edges >= 2);
    end
  end

  // Expected records and frames

  typedef struct packed {
    int         tag;
    int         ends_expected;
    int         ends_seen;
    int         records;
    logic [4:0] overflow;
    logic       short_frame;
  } open_frame_t;

  // Frame whose outcome waits for its records
  typedef struct packed {
    int plan;
    int number;
  } optional_frame_t;

  optional_frame_t frames_optional [$];

  record_t     expected_memory [longint];
  longint      expected_head [NUM_SOURCES];
  longint      expected_tail [NUM_SOURCES];
  open_frame_t frames_open [$];
  int          frame_plan [$];
  int          frame_tag;
  int          frames_started;
  int          frames_dropped;
  int          frames_sent;
  logic [4:0]  last_overflow;
  bit          last_short;
  int          records_checked;
  int          records_expected;

  // Input position and lane activity
  // A lane is busy in each frame from the first pixel accepted for its stripe, or from its previous lane
  // end record if that comes later, until its lane end record.
  int          input_column;
  int          input_row;
  bit          input_processed;
  config_t     input_config;
  int          input_tag;
  longint      lane_first_cycle [16][NUM_LANES];
  longint      lane_end_cycle [NUM_LANES];
  longint      lane_busy_clocks [NUM_LANES];
  longint      lane_pixels [NUM_LANES];

  // Case contents
  logic [17:0] stim_memory [STIM_DEPTH];
  record_t     exp_memory [EXP_DEPTH];
  logic [39:0] config_memory [CONFIG_DEPTH];
  logic [31:0] meta_memory [META_DEPTH];
  string       case_name;
  int          case_beats;
  int          case_frames;
  int          case_config_lines;
  config_t     case_config;
  int          frame_beat_first [MAX_FRAMES];
  int          frame_beat_count [MAX_FRAMES];
  int          frame_record_first [NUM_SOURCES][MAX_FRAMES];
  int          frame_record_count [NUM_SOURCES][MAX_FRAMES];

  // Expected records by source and number
  // One associative array holds every source, because Verilator 5.046 loses pushes into an array of queues.
  function automatic longint expected_key(int source, longint number);
    return (longint'(source) << 40) + number;
  endfunction

  function automatic int expected_size(int source);
    return int'(expected_tail[source] - expected_head[source]);
  endfunction

  function automatic record_t expected_at(int source, int offset);
    return expected_memory[expected_key(source, expected_head[source] + longint'(offset))];
  endfunction

  function automatic void expect_record(int source, record_t record);
    expected_memory[expected_key(source, expected_tail[source])] = record;
    expected_tail[source]++;
  endfunction

  function automatic record_t pop_expected(int source);
    record_t record;
    record = expected_at(source, 0);
    expected_memory.delete(expected_key(source, expected_head[source]));
    expected_head[source]++;
    return record;
  endfunction

  function automatic void clear_expected();
    expected_memory.delete();
    for (int s = 0; s < NUM_SOURCES; s++) begin
      expected_head[s] = 0;
      expected_tail[s] = 0;
    end
  endfunction

  function automatic int outstanding();
    int total;
    total = frames_open.size();
    for (int s = 0; s < NUM_SOURCES; s++)
      total += expected_size(s);
    return total;
  endfunction

  function automatic bit source_active(config_t configuration, int source);
    if (source < NUM_LANES)
      return source < active_lanes(configuration);
    return source - NUM_LANES + 1 < active_lanes(configuration);
  endfunction

  // Expect a constant frame
  // An ROI of one grey level gives one node a stripe, and one seam record at each stripe edge from row 0.
  // A lane that runs out of IDs sends its lane end record alone, and its seams keep their record from
  // row 0, because its stripe edges hold node 0 until the overflow.
  function automatic void expect_constant_frame(int tag, config_t configuration, int overflow_lane = -1);
    int lanes;
    int width;
    int height;
    lanes = active_lanes(configuration);
    height = int'(configuration.height);
    for (int lane = 0; lane < lanes; lane++) begin
      width = lane_width(configuration, lane);
      if (lane == overflow_lane) begin
        expect_record(lane, lane_end_record(tag, lane, height - 1, 1, lanes));
        records_expected += 1;
        continue;
      end
      expect_record(lane, node_record(tag, lane, 0, CONSTANT_INSIDE, width * height, 0, height - 1,
                                           256 * lane, 256 * lane + width - 1));
      expect_record(lane, lane_end_record(tag, lane, height - 1, 0, lanes));
      records_expected += 2;
    end
    for (int seam = 0; seam + 1 < lanes; seam++) begin
      expect_record(NUM_LANES + seam, seam_record(tag, seam, 0, 0, CONSTANT_INSIDE, 0, 0, CONSTANT_INSIDE));
      expect_record(NUM_LANES + seam, seam_end_record(tag, seam));
    end
    records_expected += 2 * (lanes - 1);
  endfunction

  // Open a processed frame and expect its records
  function automatic void frame_open(int plan, int number, config_t configuration);
    open_frame_t frame;
    int          lanes;
    int          count;
    lanes = active_lanes(configuration);
    frame.tag = frame_tag;
    frame.ends_expected = 2 * lanes - 1;
    frame.ends_seen = 0;
    frame.records = 0;
    frame.overflow = '0;
    frame.short_frame = 1'b0;
    frames_open.push_back(frame);
    for (int lane = 0; lane < NUM_LANES; lane++)
      lane_first_cycle[frame_tag][lane] = -1;
    count = records_expected;
    if (plan == PLAN_CONSTANT) begin
      expect_constant_frame(frame_tag, configuration);
    end else if (plan == PLAN_COLUMNS) begin
      expect_constant_frame(frame_tag, configuration, COLUMNS_LANE);
    end else begin
      if (configuration != case_config)
        fail($sformatf("frame %0d of case %0s would run with another configuration than its case", plan, case_name));
      for (int s = 0; s < NUM_SOURCES; s++)
        for (int i = 0; i < frame_record_count[s][plan]; i++)
          expect_record(s, retag(exp_memory[frame_record_first[s][plan] + i], frame_tag));
      for (int s = 0; s < NUM_SOURCES; s++)
        records_expected += frame_record_count[s][plan];
    end
    note($sformatf("frame %0d starts with tag %0d: %0d lanes, width %0d, height %0d, %0d records expected",
                   number, frame_tag, lanes, configuration.width, configuration.height,
                   records_expected - count));
    frame_tag = (frame_tag + 1) % 16;
  endfunction

  // Start a frame at its tuser beat
  function automatic void frame_begin();
    optional_frame_t optional;
    int              plan;
    if (frame_plan.size() == 0) begin
      fail("a tuser beat was accepted with no frame planned");
      return;
    end
    plan = frame_plan.pop_front();
    frames_started++;
    input_processed = 1'b0;

    // Leave the outcome open while the held set may still be on its way
    if (!core_config_valid && config_arriving && arriving_config.enable) begin
      optional.plan = plan;
      optional.number = frames_started;
      frames_optional.push_back(optional);
      note($sformatf("frame %0d starts before the core is known to hold the set: dropped, or run with it",
                     frames_started));
      return;
    end

    if (!core_config_valid || !core_config.enable) begin
      frames_dropped++;
      note($sformatf("frame %0d starts and is dropped: no commit since the last ring reset, or disabled",
                     frames_started));
      return;
    end
    input_processed = 1'b1;
    input_config = core_config;
    input_tag = frame_tag;
    frame_open(plan, frames_started, core_config);
  endfunction

  // Take an open-outcome frame as processed at its first record
  // The core holds the set from then on, and its records do not show which of these frames was the first
  // to run. A test that leaves several frames open therefore sends them alike.
  function automatic void optional_frame_processed();
    optional_frame_t optional;
    optional = frames_optional.pop_front();
    note($sformatf("frame %0d runs with the set that the core took after its reset", optional.number));
    frame_open(optional.plan, optional.number, arriving_config);
  endfunction

  // Drop what a core reset empties
  // The frames in progress send nothing more. Tags start again at 0, and the frame count and overflow
  // flags of STATUS are cleared.
  function automatic void drop_expectations();
    int count;
    count = outstanding() - frames_open.size();
    clear_expected();
    frames_open.delete();
    frames_optional.delete();
    frame_tag = 0;
    frames_sent = 0;
    last_overflow = '0;
    last_short = 1'b0;
    input_processed = 1'b0;
    note($sformatf("core reset: %0d expected records of the frames in progress are dropped", count));
  endfunction

  // Count an accepted ROI beat for its lane
  function automatic void count_lane_beat();
    int column;
    int lane;
    column = input_column - int'(input_config.x0);
    if (input_row < int'(input_config.y0) || input_row >= int'(input_config.y0) + int'(input_config.height) ||
        column < 0 || column >= int'(input_config.width))
      return;
    lane = column / 256;
    if (lane_first_cycle[input_tag][lane] < 0)
      lane_first_cycle[input_tag][lane] = cycle;
    lane_pixels[lane] += 2;
  endfunction

  // Add a lane's busy clocks at its lane end record
  function automatic void lane_finished(int lane, int tag);
    longint start;
    start = lane_first_cycle[tag][lane];
    if (start < 0)
      return;
    if (lane_end_cycle[lane] > start)
      start = lane_end_cycle[lane];
    lane_busy_clocks[lane] += cycle - start;
    lane_end_cycle[lane] = cycle;
  endfunction

  // Record sink

  bit           reset_checks_on;
  int           ready_mode;
  int           ready_run;
  bit           ready_state;
  bit           sink_stalled;
  logic [255:0] stalled_data;
  logic [31:0]  stalled_keep;
  logic         stalled_last;
  int           beats_taken;
  bit           keep_going;
  int           mismatches;
  longint       last_record_cycle;

  // Report a mismatch and stop, or count it and go on where the run measures throughput
  function automatic void mismatch(int source, record_t seen, record_t wanted);
    mismatches++;
    if (keep_going && mismatches > 3)
      return;
    $display("[%0s] mismatch on %0s after %0d records", test_name, source_name(source), records_checked);
    $display("  expected %0s", record_text(wanted));
    $display("  seen     %0s", record_text(seen));
    for (int i = 0; i < 3 && i < expected_size(source); i++)
      $display("  then     %0s", record_text(expected_at(source, i)));
    if (!keep_going)
      fail($sformatf("record mismatch on %0s", source_name(source)));
  endfunction

  // Check one record, 1 when it closes its frame
  function automatic bit take_record(record_t record);
    int      source;
    record_t wanted;
    if (frames_open.size() == 0 && frames_optional.size() != 0)
      optional_frame_processed();
    if (frames_open.size() == 0) begin
      fail($sformatf("unexpected record with no frame open: %0s", record_text(record)));
      return 0;
    end
    if (record_tag(record) != frames_open[0].tag) begin
      fail($sformatf("record of frame tag %0d while frame tag %0d is open: %0s", record_tag(record),
                     frames_open[0].tag, record_text(record)));
      return 0;
    end
    source = record_source(record);
    if (source < 0) begin
      fail($sformatf("record with an unknown type or index: %0s", record_text(record)));
      return 0;
    end
    last_record_cycle = cycle;
    if (expected_size(source) == 0) begin
      mismatches++;
      if (!keep_going)
        fail($sformatf("unexpected record from %0s: %0s", source_name(source), record_text(record)));
      return 0;
    end
    wanted = pop_expected(source);
    if (record !== wanted) begin
      mismatch(source, record, wanted);
      if (finished)
        return 0;
    end
    records_checked++;
    frames_open[0].records++;
    if (record_type(record) == TYPE_LANE_END) begin
      frames_open[0].overflow[record_index(record)] = record[106];
      frames_open[0].short_frame |= record[102];
      lane_finished(record_index(record), frames_open[0].tag);
    end
    if (!is_end_record(record))
      return 0;
    frames_open[0].ends_seen++;
    if (frames_open[0].ends_seen < frames_open[0].ends_expected)
      return 0;
    note($sformatf("frame tag %0d complete: %0d records, overflow flags %05b, short %0b", frames_open[0].tag,
                   frames_open[0].records, frames_open[0].overflow, frames_open[0].short_frame));
    last_overflow = frames_open[0].overflow;
    last_short = frames_open[0].short_frame;
    frames_sent++;
    frames_open.delete(0);
    return 1;
  endfunction

  function automatic void take_beat();
    int count;
    bit closed;
    beats_taken++;
    progress();
    if (m_axis_rec_tkeep == 32'hffffffff) begin
      count = 2;
    end else if (m_axis_rec_tkeep == 32'h0000ffff) begin
      count = 1;
    end else begin
      fail($sformatf("m_axis_rec_tkeep is %08h, neither all ones nor 0000ffff", m_axis_rec_tkeep));
      return;
    end
    closed = 1'b0;
    for (int i = 0; i < count; i++) begin
      if (closed) begin
        fail($sformatf("the tlast beat holds a record after the frame's last end record: %0s",
                       record_text(m_axis_rec_tdata[128 * i +: 128])));
        return;
      end
      closed = take_record(m_axis_rec_tdata[128 * i +: 128]);
      if (finished)
        return;
    end
    if (closed && m_axis_rec_tlast !== 1'b1)
      fail("m_axis_rec_tlast is 0 on the beat with the last end record of a frame");
    if (!closed && m_axis_rec_tlast !== 1'b0)
      fail("m_axis_rec_tlast is set on a beat without the last end record of a frame");
  endfunction

  // Sample the output between edges
  always @(negedge clk) begin
    if (!rst_n) begin
      if (reset_checks_on && m_axis_rec_tvalid !== 1'b0)
        fail("m_axis_rec_tvalid is not 0 during a core reset");
      if (reset_checks_on && s_axis_pix_tready !== 1'b0)
        fail("s_axis_pix_tready is not 0 during a core reset");
      sink_stalled = 1'b0;
    end else if (reset_checks_on) begin
      if ($isunknown(m_axis_rec_tvalid) || $isunknown(s_axis_pix_tready))
        fail("m_axis_rec_tvalid or s_axis_pix_tready is unknown after reset");
      if (sink_stalled && m_axis_rec_tvalid !== 1'b1)
        fail("m_axis_rec_tvalid fell before its beat was taken");
      if (sink_stalled && (m_axis_rec_tdata !== stalled_data || m_axis_rec_tkeep !== stalled_keep ||
                           m_axis_rec_tlast !== stalled_last))
        fail("m_axis_rec_tdata, tkeep or tlast changed while tvalid was set and tready was 0");
    end

    // Drive tready, always or in bursts
    if (ready_mode == 0) begin
      m_axis_rec_tready = 1'b1;
    end else begin
      if (ready_run == 0) begin
        ready_state = !ready_state;
        ready_run = ready_state ? $urandom_range(24, 1) : $urandom_range(48, 1);
      end
      ready_run--;
      m_axis_rec_tready = ready_state;
    end

    if (rst_n && reset_checks_on) begin
      if (m_axis_rec_tvalid === 1'b1 && m_axis_rec_tready)
        take_beat();
      sink_stalled = m_axis_rec_tvalid === 1'b1 && !m_axis_rec_tready;
      stalled_data = m_axis_rec_tdata;
      stalled_keep = m_axis_rec_tkeep;
      stalled_last = m_axis_rec_tlast;
    end
  end

  // Pixel source

  bit     gap_mode;
  int     beats_accepted;
  longint first_accept_cycle;
  longint last_accept_cycle;

  function automatic void beat_accepted(logic [17:0] beat);
    if (beats_accepted == 0)
      first_accept_cycle = cycle;
    last_accept_cycle = cycle;
    beats_accepted++;
    progress();
    if (beat[17]) begin
      input_column = 0;
      input_row = 0;
      frame_begin();
    end
    if (input_processed)
      count_lane_beat();

    // Step the column and row
    input_column += 2;
    if (beat[16]) begin
      input_column = 0;
      input_row++;
    end
  endfunction

  // Drive core inputs after the edge
  task automatic core_step();
    @(posedge clk);
    #(clk_period_ns * 0.2);
  endtask

  // Offer beats until each is taken
  task automatic send_beats(int first, int count);
    for (int i = first; i < first + count; i++) begin
      core_step();
      if (gap_mode && $urandom_range(15) == 0) begin
        s_axis_pix_tvalid = 1'b0;
        repeat ($urandom_range(32, 1))
          core_step();
      end else if (gap_mode && $urandom_range(3) == 0) begin
        s_axis_pix_tvalid = 1'b0;
        core_step();
      end
      s_axis_pix_tvalid = 1'b1;
      s_axis_pix_tdata = stim_memory[i][15:0];
      s_axis_pix_tlast = stim_memory[i][16];
      s_axis_pix_tuser = stim_memory[i][17];
      do
        @(negedge clk);
      while (s_axis_pix_tready !== 1'b1 || finished);
      beat_accepted(stim_memory[i]);
      if (beats_accepted % 20000 == 0)
        note($sformatf("%0d beats accepted, %0d records checked", beats_accepted, records_checked));
    end
    core_step();
    s_axis_pix_tvalid = 1'b0;
    s_axis_pix_tuser = 1'b0;
    s_axis_pix_tlast = 1'b0;
  endtask

  // Build a constant frame
  // The ROI holds one grey level and the rest of the frame another, so a wrong crop changes the records.
  function automatic int build_constant_frame(config_t configuration, bit rising, int isp_width, int isp_height);
    int  index;
    bit  in_roi [2];
    int  column;
    int  level [2];
    int  stripe_column;
    index = 0;
    for (int row = 0; row < isp_height; row++) begin
      for (int word = 0; word < isp_width / 2; word++) begin
        for (int half = 0; half < 2; half++) begin
          column = 2 * word + half;
          in_roi[half] = row >= int'(configuration.y0) && row < int'(configuration.y0) + int'(configuration.height) &&
                         column >= int'(configuration.x0) && column < int'(configuration.x0) + int'(configuration.width);
          level[half] = in_roi[half] ? CONSTANT_INSIDE : CONSTANT_OUTSIDE;

          // Raise the rising columns by the ROI row
          stripe_column = column - int'(configuration.x0) - 256 * COLUMNS_LANE;
          if (rising && in_roi[half] && stripe_column >= 0 && stripe_column < COLUMNS_END &&
              stripe_column % COLUMNS_SPACING == COLUMNS_OFFSET)
            level[half] += row - int'(configuration.y0);
        end
        stim_memory[index] = {row == 0 && word == 0, word == isp_width / 2 - 1, 8'(level[1]), 8'(level[0])};
        index++;
      end
    end
    return index;
  endfunction

  task automatic send_constant_frame(config_t configuration, bit rising = 0, int isp_width = CONSTANT_ISP_WIDTH,
                                     int isp_height = CONSTANT_ISP_HEIGHT);
    int count;
    count = build_constant_frame(configuration, rising, isp_width, isp_height);
    frame_plan.push_back(rising ? PLAN_COLUMNS : PLAN_CONSTANT);
    send_beats(0, count);
  endtask

  task automatic send_case_frame(int frame);
    frame_plan.push_back(frame);
    send_beats(frame_beat_first[frame], frame_beat_count[frame]);
  endtask

  // Resets and configuration

  // Reset both domains
  // Both resets get a falling edge, which reaches registers behind a closed clock gate too.
  task automatic power_on();
    #1.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4)
      @(posedge ring_clk);
    reset_checks_on = 1'b1;
    ring_checks_on = 1'b1;
    repeat (2)
      @(posedge ring_clk);
    #(RING_EDGE_OFFSET_NS);
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (8)
      @(posedge ring_clk);
    note("both resets released");
  endtask

  // Assert the core reset alone
  task automatic core_reset_assert();
    @(posedge clk);
    #(clk_period_ns * 0.3);
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_config_valid = 1'b0;
    drop_expectations();
  endtask

  // Release the core reset
  // The two-stage synchronizer keeps tready at 0 for the first two edges after the release. The buffers are
  // empty then, so tready must rise within a few clocks whatever the input offers.
  task automatic core_reset_release();
    int clocks;
    @(posedge clk);
    #(clk_period_ns * 0.3);
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    repeat (2) begin
      @(negedge clk);
      if (s_axis_pix_tready !== 1'b0)
        fail("s_axis_pix_tready is 1 within two clocks after the core reset ends");
    end
    clocks = 2;
    while (s_axis_pix_tready !== 1'b1 && !finished) begin
      if (clocks == READY_RELEASE_CLOCKS) begin
        fail($sformatf("s_axis_pix_tready is still 0 %0d clocks after the core reset ends", clocks));
        return;
      end
      @(negedge clk);
      clocks++;
    end
    note($sformatf("core reset released, tready 1 after %0d clocks", clocks));
  endtask

  task automatic ring_reset_assert();
    #(RING_EDGE_OFFSET_NS);
    ring_rst_n = 1'b0;
    ring_abort = 1'b1;
    ring_traffic_stop = 1'b1;
    note($sformatf("ring reset asserted, ring_in_valid %0b", ring_in_valid));
  endtask

  // Release the ring reset between edges
  task automatic ring_reset_release();
    #(RING_EDGE_OFFSET_NS);
    ring_rst_n = 1'b1;
    ring_abort = 1'b0;
    note("ring reset released");
  endtask

  task automatic read_status(output logic [31:0] status);
    ring_read(REG_STATUS, status);
  endtask

  // Wait for the commit or reload
  // STATUS bit 0 must read 0 twice in a row, so that a queued commit is not missed.
  task automatic wait_commit_acknowledged();
    logic [31:0] status;
    int          clear;
    clear = 0;
    for (int poll = 0; poll < 60; poll++) begin
      read_status(status);
      clear = status[0] ? 0 : clear + 1;
      if (clear == 2) begin
        if (commit_deferred) begin
          held_config = registers_config();
          held_valid = 1'b1;
          commit_deferred = 1'b0;
        end
        core_config = held_config;
        core_config_valid = held_valid;
        config_arriving = 1'b0;
        note($sformatf("commit acknowledged: enable %0b x0 %0d y0 %0d width %0d height %0d", core_config.enable,
                       core_config.x0, core_config.y0, core_config.width, core_config.height));
        return;
      end
    end
    fail("time-out: STATUS bit 0 still shows a commit or reload waiting after 60 reads");
  endtask

  task automatic commit_and_wait();
    ring_write(REG_COMMIT, 32'h0);
    wait_commit_acknowledged();
  endtask

  task automatic write_config(config_t configuration);
    ring_write(REG_CONTROL, 32'(configuration.enable));
    ring_write(REG_ROI_X, 32'(configuration.x0));
    ring_write(REG_ROI_Y, 32'(configuration.y0));
    ring_write(REG_ROI_WIDTH, 32'(configuration.width));
    ring_write(REG_ROI_HEIGHT, 32'(configuration.height));
  endtask

  function automatic config_t make_config(bit enable, int x0, int y0, int width, int height);
    config_t result;
    result.enable = enable;
    result.x0 = 12'(x0);
    result.y0 = 12'(y0);
    result.width = 11'(width);
    result.height = 11'(height);
    return result;
  endfunction

  // Show the outstanding records
  function automatic void show_state();
    $display("  s_axis_pix tvalid %b tready %b, m_axis_rec tvalid %b tready %b, %0d beats accepted, %0d taken",
             s_axis_pix_tvalid, s_axis_pix_tready, m_axis_rec_tvalid, m_axis_rec_tready, beats_accepted,
             beats_taken);
    for (int s = 0; s < NUM_SOURCES; s++)
      if (expected_size(s) != 0)
        $display("  %0s: %0d records outstanding, next %0s", source_name(s), expected_size(s),
                 record_text(expected_at(s, 0)));
    if (frames_open.size() != 0)
      $display("  %0d frames open, the first with tag %0d has %0d of %0d end records", frames_open.size(),
               frames_open[0].tag, frames_open[0].ends_seen, frames_open[0].ends_expected);
  endfunction

  // Wait until every record has come
  // The tail clocks give a stray record the time to show.
  task automatic wait_drained(int tail_clocks = 1000);
    longint start;
    start = cycle;
    while (outstanding() > 0) begin
      @(posedge clk);
      if (mismatches > 0 && cycle - last_record_cycle > 20000) begin
        note($sformatf("no record for 20000 clocks after %0d mismatches", mismatches));
        return;
      end
      if (cycle - start > DRAIN_CLOCKS) begin
        show_state();
        fail($sformatf("time-out: %0d records and %0d frames still expected after %0d clocks",
                       outstanding() - frames_open.size(), frames_open.size(), DRAIN_CLOCKS));
      end
    end
    repeat (tail_clocks)
      @(posedge clk);
    note($sformatf("drained: %0d records checked in %0d frames", records_checked, frames_sent));
  endtask

  // Wait until a number of frames has been sent
  task automatic wait_frames_sent(int count);
    longint start;
    start = cycle;
    while (frames_sent < count && !finished) begin
      @(posedge clk);
      if (cycle - start > DRAIN_CLOCKS) begin
        show_state();
        fail($sformatf("time-out: %0d frames sent, %0d expected after %0d clocks", frames_sent, count, DRAIN_CLOCKS));
      end
    end
  endtask

  // Settle the frames whose outcome was left open
  // Those that have sent no record once the rest has drained were dropped.
  task automatic settle_optional_frames();
    int count;
    do begin
      count = frames_optional.size();
      wait_drained();
    end while (frames_optional.size() != count && !finished);
    if (frames_optional.size() != 0)
      note($sformatf("%0d frames dropped before the core took the set", frames_optional.size()));
    frames_dropped += frames_optional.size();
    frames_optional.delete();
  endtask

  // Compare frame count, overflow flags and the short-frame flag
  // Every other bit of STATUS must read 0.
  task automatic check_status();
    logic [31:0] status;
    logic [31:0] expected;
    expected = status_word(frames_sent, last_overflow, last_short);
    for (int poll = 0; poll < 20; poll++) begin
      read_status(status);
      if (status === expected) begin
        note($sformatf("STATUS %08h: %0d frames sent, overflow flags %05b, short %0b", status, frames_sent,
                       last_overflow, last_short));
        return;
      end
      repeat (10)
        @(posedge ring_clk);
    end
    fail($sformatf("STATUS reads %08h, expected %08h (%0d frames sent, overflow flags %05b, short %0b)", status,
                   expected, frames_sent, last_overflow, last_short));
  endtask

  // Cases

  function automatic bit file_exists(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 0;
    $fclose(descriptor);
    return 1;
  endfunction

  function automatic bit case_exists(string name);
    return file_exists({case_folder, name, ".meta.hex"});
  endfunction

  // Find the cases NAME and NAME_N
  function automatic void find_cases(string prefix, ref string names [$]);
    names.delete();
    if (case_exists(prefix))
      names.push_back(prefix);
    for (int i = 0; i < 100; i++)
      if (case_exists($sformatf("%0s_%0d", prefix, i)))
        names.push_back($sformatf("%0s_%0d", prefix, i));
  endfunction

  task automatic load_case(string name);
    string   base;
    string   suffixes [4];
    int      first;
    int      count;
    int      pointer;
    int      frame;
    record_t record;
    case_name = name;
    base = {case_folder, name};
    suffixes = '{".meta.hex", ".cfg.hex", ".stim.hex", ".exp.hex"};
    foreach (suffixes[i])
      if (!file_exists({base, suffixes[i]}))
        fail($sformatf("case file %0s%0s is missing", base, suffixes[i]));
    if (finished)
      return;

    // Read the files
    foreach (config_memory[i])
      config_memory[i] = '1;
    foreach (meta_memory[i])
      meta_memory[i] = '1;
    $readmemh({base, ".meta.hex"}, meta_memory);
    $readmemh({base, ".cfg.hex"}, config_memory);
    $readmemh({base, ".stim.hex"}, stim_memory);
    $readmemh({base, ".exp.hex"}, exp_memory);
    case_beats = int'(meta_memory[0]);
    case_frames = int'(meta_memory[1]);
    if (case_beats < 1 || case_beats > STIM_DEPTH || case_frames < 1 || case_frames > MAX_FRAMES) begin
      fail($sformatf("case %0s: %0d beats and %0d frames are out of range", name, case_beats, case_frames));
      return;
    end

    // Apply the register writes to a fresh register set
    registers_reset();
    case_config_lines = 0;
    while (case_config_lines < CONFIG_DEPTH && config_memory[case_config_lines] !== '1) begin
      register_write(config_memory[case_config_lines][39:32], config_memory[case_config_lines][31:0]);
      case_config_lines++;
    end
    case_config = registers_config();

    // Find the frames in the stimulus
    frame = -1;
    for (int i = 0; i < case_beats; i++) begin
      if (stim_memory[i][17]) begin
        frame++;
        if (frame >= MAX_FRAMES)
          break;
        frame_beat_first[frame] = i;
        frame_beat_count[frame] = 0;
      end
      if (frame >= 0)
        frame_beat_count[frame]++;
    end
    if (!stim_memory[0][17] || frame + 1 != case_frames) begin
      fail($sformatf("case %0s: the stimulus holds %0d tuser beats, not %0d frames starting at beat 0", name,
                     frame + 1, case_frames));
      return;
    end

    // Split each source's records into frames
    // Every active source ends each frame with its end record.
    for (int s = 0; s < NUM_SOURCES; s++) begin
      first = int'(meta_memory[2 + 2 * s]);
      count = int'(meta_memory[3 + 2 * s]);
      if (first < 0 || count < 0 || first + count > EXP_DEPTH) begin
        fail($sformatf("case %0s: %0s has records out of range", name, source_name(s)));
        return;
      end
      pointer = first;
      for (int f = 0; f < case_frames; f++) begin
        frame_record_first[s][f] = pointer;
        if (case_config.enable && source_active(case_config, s)) begin
          do begin
            if (pointer >= first + count) begin
              fail($sformatf("case %0s: %0s has no end record for frame %0d", name, source_name(s), f));
              return;
            end
            record = exp_memory[pointer];
            pointer++;
            if (record_source(record) != s) begin
              fail($sformatf("case %0s: record %0d filed under %0s: %0s", name, pointer - 1, source_name(s),
                             record_text(record)));
              return;
            end
          end while (!is_end_record(record));
        end
        frame_record_count[s][f] = pointer - frame_record_first[s][f];
      end
      if (pointer != first + count) begin
        fail($sformatf("case %0s: %0s has %0d records after its last frame", name, source_name(s),
                       first + count - pointer));
        return;
      end
    end
    note($sformatf("case %0s: %0d beats, %0d frames, %0d register writes, width %0d height %0d x0 %0d y0 %0d", name,
                   case_beats, case_frames, case_config_lines, case_config.width, case_config.height,
                   case_config.x0, case_config.y0));
  endtask

  // Configure a case from reset values
  task automatic configure_case();
    write_config(make_config(0, 0, 0, 1280, 1024));
    for (int i = 0; i < case_config_lines; i++)
      ring_write(config_memory[i][39:32], config_memory[i][31:0]);
    commit_and_wait();
    if (core_config != case_config)
      fail($sformatf("case %0s: the registers read back another configuration than its writes give", case_name));
  endtask

  task automatic run_case(string name);
    load_case(name);
    configure_case();
    for (int f = 0; f < case_frames; f++)
      frame_plan.push_back(f);
    send_beats(0, case_beats);
    wait_drained();
  endtask

  task automatic run_case_list(string prefix, string fallback = "");
    string names [$];
    find_cases(prefix, names);
    if (names.size() == 0 && fallback != "")
      find_cases(fallback, names);
    if (names.size() == 0) begin
      fail($sformatf("no case %0s or %0s_N in %0s", prefix, prefix, case_folder));
      return;
    end
    foreach (names[i])
      run_case(names[i]);
    check_status();
  endtask

  // Runs

  // Ring run
  task automatic run_ring();
    logic [7:0]  bytes [$];
    config_t     narrow;
    config_t     wide;
    logic [5:0]  foreign [5];

    foreign = '{6'h20, 6'h22, 6'h01, 6'h3f, 6'h00};

    // Reset values
    check_register(REG_ID, BLOCK_ID);
    check_register(REG_CONTROL, 32'd0);
    check_register(REG_ROI_X, 32'd0);
    check_register(REG_ROI_Y, 32'd0);
    check_register(REG_ROI_WIDTH, 32'd1280);
    check_register(REG_ROI_HEIGHT, 32'd1024);
    check_register(REG_COMMIT, 32'd0);
    check_register(REG_STATUS, 32'd0);
    check_register(8'h08, 32'd0);
    check_register(8'hff, 32'd0);
    note("reset values read back");

    // Clamping and odd values
    ring_write(REG_ROI_X, 32'd291);
    check_register(REG_ROI_X, 32'd290);
    ring_write(REG_ROI_X, 32'd4095);
    check_register(REG_ROI_X, 32'd4094);
    ring_write(REG_ROI_Y, 32'd2749);
    check_register(REG_ROI_Y, 32'd2749);
    ring_write(REG_ROI_WIDTH, 32'd1281);
    check_register(REG_ROI_WIDTH, 32'd1280);
    ring_write(REG_ROI_WIDTH, 32'd2047);
    check_register(REG_ROI_WIDTH, 32'd1280);
    ring_write(REG_ROI_WIDTH, 32'd1);
    check_register(REG_ROI_WIDTH, 32'd2);
    ring_write(REG_ROI_WIDTH, 32'd0);
    check_register(REG_ROI_WIDTH, 32'd2);
    ring_write(REG_ROI_WIDTH, 32'd777);
    check_register(REG_ROI_WIDTH, 32'd776);
    ring_write(REG_ROI_HEIGHT, 32'd0);
    check_register(REG_ROI_HEIGHT, 32'd1);
    ring_write(REG_ROI_HEIGHT, 32'd1025);
    check_register(REG_ROI_HEIGHT, 32'd1024);
    ring_write(REG_ROI_HEIGHT, 32'd777);
    check_register(REG_ROI_HEIGHT, 32'd777);
    ring_write(REG_CONTROL, 32'd1);
    check_register(REG_CONTROL, 32'd1);
    ring_write(REG_CONTROL, 32'd0);
    check_register(REG_CONTROL, 32'd0);

    // Read-only and unused addresses ignore writes
    ring_write(REG_ID, 32'h12345678);
    check_register(REG_ID, BLOCK_ID);
    ring_write(REG_STATUS, 32'hffffffff);
    check_register(REG_STATUS, 32'd0);
    ring_write(8'h08, 32'hffffffff);
    check_register(8'h08, 32'd0);
    ring_write(8'h80, 32'hffffffff);
    check_register(8'h80, 32'd0);
    note("clamping and read-only registers checked");

    // Foreign packets pass unchanged; the ring checker holds them to the interface's ring delay
    foreach (foreign[i]) begin
      for (int command = 0; command < 4; command++) begin
        packet_header(bytes, 2'(command), foreign[i], REG_ROI_Y);
        repeat (4)
          bytes.push_back(8'($urandom));
        ring_packet(bytes, 1 + i % 3);
      end
    end

    // Pass commands 0 and 3 unchanged
    packet_header(bytes, 2'd0, NODE_ADDRESS, REG_ROI_Y);
    bytes = {bytes, 8'h11, 8'h00, 8'h00, 8'h00};
    ring_packet(bytes);
    packet_header(bytes, COMMAND_RESPONSE, NODE_ADDRESS, REG_ROI_Y);
    bytes = {bytes, 8'h22, 8'h00, 8'h00, 8'h00};
    ring_packet(bytes);
    check_register(REG_ROI_Y, 32'd2749);

    // Check long and short packets
    packet_header(bytes, COMMAND_WRITE, NODE_ADDRESS, REG_ROI_Y);
    bytes = {bytes, 8'h34, 8'h01, 8'h00, 8'h00, 8'hde, 8'had, 8'hbe, 8'hef};
    ring_packet(bytes);
    check_register(REG_ROI_Y, 32'h134);
    packet_header(bytes, COMMAND_WRITE, NODE_ADDRESS, REG_ROI_Y);
    bytes = {bytes, 8'h56, 8'h00, 8'h00};
    ring_packet(bytes);
    packet_header(bytes, COMMAND_WRITE, NODE_ADDRESS, REG_ROI_Y);
    ring_packet(bytes);
    bytes = {8'h61};
    ring_packet(bytes);
    check_register(REG_ROI_Y, 32'h134);
    packet_header(bytes, COMMAND_READ, NODE_ADDRESS, REG_ROI_Y);
    bytes = {bytes, 8'h00, 8'h00, 8'h00, 8'h00, 8'h77, 8'h88};
    ring_packet(bytes);
    packet_header(bytes, COMMAND_READ, NODE_ADDRESS, REG_ROI_Y);
    bytes.push_back(8'h00);
    ring_packet(bytes);
    note("foreign, long and short packets checked");

    // Drop a frame while disabled
    narrow = make_config(0, 34, 3, 384, 5);
    write_config(narrow);
    commit_and_wait();
    send_constant_frame(narrow);
    narrow.enable = 1'b1;
    write_config(narrow);
    commit_and_wait();
    send_constant_frame(narrow);
    wait_drained();

    // Queue a second commit
    wide = make_config(1, 34, 3, 640, 7);
    ring_write(REG_ROI_WIDTH, 32'(wide.width));
    ring_write(REG_COMMIT, 32'h0);
    ring_write(REG_ROI_HEIGHT, 32'(wide.height));
    ring_write(REG_COMMIT, 32'h0);
    wait_commit_acknowledged();
    send_constant_frame(wide);
    wait_drained();
    check_status();

    // Reset the ring in mid-packet
    // The rest of the packet is dropped, since no idle cycle follows the reset.
    packet_header(bytes, COMMAND_WRITE, 6'h22, REG_ROI_Y);
    for (int i = 0; i < 14; i++)
      bytes.push_back(8'(i));
    fork
      ring_packet(bytes);
      begin
        do
          @(posedge ring_clk);
        while (!(ring_in_valid && ring_driving_byte == 4));
        #(RING_EDGE_OFFSET_NS);
        ring_rst_n = 1'b0;
        note("ring reset asserted in mid-packet");
        repeat (3)
          @(posedge ring_clk);
        #(RING_EDGE_OFFSET_NS);
        ring_rst_n = 1'b1;
        note("ring reset released in mid-packet");
      end
    join
    note($sformatf("%0d ring bytes dropped", ring_bytes_dropped));
    check_register(REG_STATUS, 32'd0);
    check_register(REG_CONTROL, 32'd0);
    check_register(REG_ROI_X, 32'd0);
    check_register(REG_ROI_Y, 32'd0);
    check_register(REG_ROI_WIDTH, 32'd1280);
    check_register(REG_ROI_HEIGHT, 32'd1024);

    // Drop frames until the next commit
    // STATUS reads 0 after a ring reset until a frame has been sent.
    send_constant_frame(wide);
    repeat (2000)
      @(posedge clk);
    wait_drained();
    check_register(REG_STATUS, 32'd0);
  endtask

  // Commit across the end of a core reset
  // The commit starts on a ring edge, so its sixth byte arrives seven ring edges later, and the reset is
  // asserted the given time after that edge. The frame after the acknowledgement must use the committed set,
  // and STATUS must show one frame sent since the reset.
  task automatic sweep_commit_step(config_t configuration, real assert_delay_ns, int reset_clocks);
    ring_write(REG_ROI_X, 32'(configuration.x0));
    ring_write(REG_ROI_Y, 32'(configuration.y0));
    ring_write(REG_ROI_WIDTH, 32'(configuration.width));
    ring_write(REG_ROI_HEIGHT, 32'(configuration.height));
    @(posedge ring_clk);
    fork
      ring_write(REG_COMMIT, 32'h0);
      begin
        #(assert_delay_ns);
        core_reset_assert();
        repeat (reset_clocks)
          @(posedge clk);
        core_reset_release();
      end
    join
    wait_commit_acknowledged();
    if (core_config != configuration)
      fail("the register model holds another configuration than the sweep committed");
    send_constant_frame(configuration, 0, SWEEP_ISP_WIDTH, SWEEP_ISP_HEIGHT);
    wait_drained(50);
    check_status();
  endtask

  // Sweep the commit across the end of a core reset
  // The second pass adds a commit before each step, so that every step meets both states of the
  // commit handshake. Steps alternate between two ROIs, so a commit that is lost, or taken with the
  // set of the step before, changes the records.
  task automatic sweep_commit(config_t even, config_t odd);
    real arrival_ns;
    real latest_ns;
    real earliest_ns;
    int  steps;
    arrival_ns = 7.0 * RING_PERIOD_NS;
    latest_ns = arrival_ns + 2.0 * RING_PERIOD_NS;
    write_config(even);
    commit_and_wait();
    for (int length = SWEEP_SHORTEST_RESET; length <= SWEEP_LONGEST_RESET; length += SWEEP_RESET_STEP) begin
      earliest_ns = arrival_ns - (length + 3) * clk_period_ns - 3.0 * RING_PERIOD_NS;
      steps = int'((latest_ns - earliest_ns) / clk_period_ns) + 1;
      for (int pass = 0; pass < 2; pass++) begin
        for (int step = 0; step < steps; step++) begin
          note($sformatf("commit sweep step %0d of pass %0d with %0d-clock resets", step, pass, length));
          if (pass == 1)
            commit_and_wait();
          sweep_commit_step(step % 2 == 0 ? odd : even, latest_ns - step * clk_period_ns, length);
          if (finished)
            return;
        end
        note($sformatf("commit sweep with %0d-clock resets, pass %0d: %0d steps", length, pass, steps));
      end
    end
  endtask

  // Reset run
  task automatic run_resets();
    string       names [$];
    logic [31:0] status;
    int          half;
    int          start;
    int          started;
    int          seen;
    int          records;
    int          next_frame;
    config_t     first;
    config_t     second;
    config_t     third;
    config_t     fourth;
    config_t     even;
    config_t     odd;
    int          dropped;

    find_cases("resets", names);
    if (names.size() == 0)
      find_cases("frames", names);
    if (names.size() == 0)
      find_cases("random", names);
    if (names.size() == 0) begin
      fail("no case resets, frames or random for the reset run");
      return;
    end
    load_case(names[0]);
    configure_case();

    // Leave a height in the staging set uncommitted
    // The reload after the core reset takes the held set, so the frames after it keep the case's height.
    ring_write(REG_ROI_HEIGHT, case_config.height == 11'd1 ? 32'd2 : 32'd1);

    // Reset the core in mid-frame
    // Two frames go back to back, and the reset comes once the second has started and half the first
    // frame's records have left, or the second frame's input is nearly done. Records that left before
    // the reset were compared with the case. The rest of both frames is dropped, the beats after the
    // reset are dropped up to the next tuser beat, and the next frames match their case with tags from 0.
    // The ring serves a read during the reset.
    next_frame = case_frames > 1 ? 1 : 0;
    records = 0;
    for (int s = 0; s < NUM_SOURCES; s++)
      records += frame_record_count[s][0];
    start = beats_accepted;
    started = frames_started;
    seen = records_checked;
    fork
      begin
        send_case_frame(0);
        send_case_frame(next_frame);
      end
      begin
        while (frames_started < started + 2 ||
               (records_checked < seen + records / 2 &&
                beats_accepted < start + frame_beat_count[0] + frame_beat_count[next_frame] * 3 / 4))
          @(posedge clk);
        note($sformatf("%0d of %0d records of the first frame seen, %0d beats of the second frame taken",
                       records_checked - seen, records, beats_accepted - start - frame_beat_count[0]));
        core_reset_assert();
        check_register(REG_ROI_WIDTH, 32'(case_config.width));
        repeat (8)
          @(posedge clk);
        core_reset_release();
      end
    join

    // Wait for the reload
    wait_commit_acknowledged();
    send_case_frame(0);
    send_case_frame(next_frame);
    wait_drained();

    // Reset the ring in mid-frame
    // The frame in progress finishes with the configuration it started with. The read in flight is cut
    // and the write in the first cycle after the reset arrives while the node is still in reset, so
    // both are dropped whole. The registers read their reset values, and the next frame is dropped
    // until the configuration is committed again.
    half = frame_beat_count[0] / 2;
    start = beats_accepted;
    fork
      send_case_frame(0);
      begin
        while (beats_accepted < start + half)
          @(posedge clk);
        ring_traffic_stop = 1'b0;
        fork
          while (!ring_traffic_stop)
            check_register(REG_ROI_X, 32'(case_config.x0));
          begin
            do
              @(posedge ring_clk);
            while (!(ring_in_valid && ring_driving_byte == 2));
            ring_reset_assert();
            repeat (3)
              @(posedge ring_clk);
            ring_reset_release();
          end
        join
        ring_write(REG_CONTROL, 32'd1);
      end
    join
    check_register(REG_CONTROL, 32'd0);
    check_register(REG_ROI_X, 32'd0);
    check_register(REG_ROI_WIDTH, 32'd1280);
    check_register(REG_ROI_HEIGHT, 32'd1024);
    send_case_frame(next_frame);
    configure_case();
    send_case_frame(0);
    wait_drained();

    // Commit during a core reset
    // The commit waits while the core is in reset, and the core takes the held set when it ends.
    first = make_config(1, 34, 3, 600, 6);
    second = first;
    second.width = 11'd300;
    third = second;
    third.height = 11'd9;
    core_reset_assert();
    write_config(first);
    ring_write(REG_COMMIT, 32'h0);
    read_status(status);
    if (!status[0])
      fail($sformatf("STATUS %08h shows no commit waiting while the core is in reset", status));
    core_reset_release();
    wait_commit_acknowledged();
    send_constant_frame(first);

    // Update width, then height
    // Each frame uses exactly the configuration acknowledged before its start. The second frame has the
    // new width and the old height, and the height commit in its middle reaches only the third frame.
    ring_write(REG_ROI_WIDTH, 32'(second.width));
    commit_and_wait();
    start = beats_accepted;
    fork
      send_constant_frame(second);
      begin
        while (beats_accepted < start + 200)
          @(posedge clk);
        ring_write(REG_ROI_HEIGHT, 32'(third.height));
        ring_write(REG_COMMIT, 32'h0);
      end
    join
    wait_commit_acknowledged();
    send_constant_frame(third);
    wait_drained();
    check_status();

    // Commit twice during a core reset, with staging writes between and after
    // Both commits wait for the core. When the reset ends the core takes the held set, and the waiting
    // commit then copies the staging set as it stands, so the next frame has every write of the reset.
    // The final width and height differ from the set held before the reset and from the staging set at
    // either commit's write.
    fourth = first;
    fourth.width = 11'd400;
    fourth.height = 11'd8;
    core_reset_assert();
    write_config(first);
    ring_write(REG_COMMIT, 32'h0);
    read_status(status);
    if (status[STATUS_WAITING] !== 1'b1)
      fail($sformatf("STATUS %08h shows no commit waiting while the core is in reset", status));
    ring_write(REG_ROI_WIDTH, 32'(fourth.width));
    ring_write(REG_COMMIT, 32'h0);
    ring_write(REG_ROI_HEIGHT, 32'(fourth.height));
    read_status(status);
    if (status[STATUS_WAITING] !== 1'b1)
      fail($sformatf("STATUS %08h shows no commit waiting after the second commit of the reset", status));
    core_reset_release();
    wait_commit_acknowledged();
    if (core_config != fourth)
      fail("the register model holds another configuration than the commits of the reset give");
    send_constant_frame(fourth);
    wait_drained();
    check_status();

    // Offer a frame's first beat through a core reset
    // The beat is taken in the first cycle that tready allows. The core has not had the held set back by
    // then, so that frame is dropped whole, and the frame after the reload runs.
    even = make_config(1, 2, 1, 6, 2);
    odd = make_config(1, 4, 0, 4, 3);
    write_config(even);
    commit_and_wait();
    dropped = frames_dropped;
    core_reset_assert();
    fork
      send_constant_frame(even, 0, SWEEP_ISP_WIDTH, SWEEP_ISP_HEIGHT);
      begin
        repeat (8)
          @(posedge clk);
        core_reset_release();
      end
    join
    if (frames_dropped != dropped + 1 || frames_open.size() != 0)
      fail("the frame offered through the core reset did not start as a dropped frame");
    wait_commit_acknowledged();
    send_constant_frame(even, 0, SWEEP_ISP_WIDTH, SWEEP_ISP_HEIGHT);
    wait_drained();
    check_status();

    // Sweep a commit across the end of a core reset
    sweep_commit(even, odd);
  endtask

  // One pass of a commit during a core reset
  // A frame runs with the old set first. During the reset the width is widened, and cleared from CONTROL
  // where the pass disables the block, and committed. The two frames that follow the release must run with
  // the new set or be dropped while the core lacks it, and the frame after the acknowledgement must run
  // with it. No frame may run with the old set.
  task automatic commit_in_reset_pass(bit enable, int extra_commits);
    config_t old_set;
    config_t new_set;
    old_set = make_config(1, 0, 0, COMMIT_RESET_OLD_WIDTH, 1);
    new_set = old_set;
    new_set.enable = enable;
    new_set.width = 11'(COMMIT_RESET_NEW_WIDTH);

    // Run a frame with the old set
    write_config(old_set);
    commit_and_wait();
    repeat (extra_commits)
      commit_and_wait();
    send_constant_frame(old_set, 0, COMMIT_RESET_NEW_WIDTH, 1);
    wait_drained(50);

    // Commit the new set during the reset
    core_reset_assert();
    if (!enable)
      ring_write(REG_CONTROL, 32'd0);
    ring_write(REG_ROI_WIDTH, 32'(new_set.width));
    ring_write(REG_COMMIT, 32'h0);
    if (!commit_deferred || registers_config() != new_set)
      fail("the register model holds no waiting commit of the new set during the core reset");

    // Send two frames soon after the release
    fork
      core_reset_release();
      begin
        @(posedge rst_n);
        expect_config_arriving();
        repeat (COMMIT_RESET_FRAME_DELAY - 1)
          @(posedge clk);
        send_constant_frame(new_set, 0, COMMIT_RESET_NEW_WIDTH, 1);
        send_constant_frame(new_set, 0, COMMIT_RESET_NEW_WIDTH, 1);
      end
    join
    settle_optional_frames();

    // Run a frame after the acknowledgement
    wait_commit_acknowledged();
    if (core_config != new_set)
      fail("the register model holds another configuration than the commit of the reset");
    send_constant_frame(new_set, 0, COMMIT_RESET_NEW_WIDTH, 1);
    wait_drained(50);
    check_status();
  endtask

  // Commit during a core reset
  // How often a reset toggles the commit handshake is the design's own choice. Passes with 0, 1 and 0 extra
  // commits before the reset meet the handshake in both states for any such number.
  task automatic run_commit_in_reset();
    int extra [3];
    extra = '{0, 1, 0};
    for (int variant = 0; variant < 2; variant++) begin
      foreach (extra[i]) begin
        note($sformatf("commit in reset, enable %0b, %0d extra commits", variant == 0, extra[i]));
        commit_in_reset_pass(variant == 0, extra[i]);
        if (finished)
          return;
      end
    end
  endtask

  // Time the rows of a flat frame
  // Every pixel has one level. The input is always valid and the output always ready, so rows are taken as
  // fast as the lane frees its row buffers.
  task automatic flat_rows_clocks(int width, output longint clocks);
    config_t flat;
    int      start;
    longint  first;
    longint  last;
    flat = make_config(1, 0, 0, width, FLAT_HEIGHT);
    write_config(flat);
    commit_and_wait();
    start = beats_accepted;
    first = 0;
    last = 0;
    fork
      send_constant_frame(flat, 0, width, FLAT_HEIGHT);
      begin
        while (beats_accepted < start + FLAT_FIRST_ROW * width / 2)
          @(posedge clk);
        first = last_accept_cycle;
        while (beats_accepted < start + FLAT_LAST_ROW * width / 2)
          @(posedge clk);
        last = last_accept_cycle;
      end
    join
    wait_drained(50);
    clocks = last - first;
    note($sformatf("flat rows of %0d columns: %0d clocks for rows %0d to %0d, %0.1f clocks a row", width, clocks,
                   FLAT_FIRST_ROW, FLAT_LAST_ROW - 1, real'(clocks) / (FLAT_LAST_ROW - FLAT_FIRST_ROW)));
  endtask

  // Flat rows
  // In a flat row only column 0 reads the node table, and every other pixel costs one clock. The wide
  // rows may therefore take at most one clock more a row for each column added.
  task automatic run_flat_rows();
    longint narrow;
    longint wide;
    longint limit;
    flat_rows_clocks(FLAT_NARROW, narrow);
    flat_rows_clocks(FLAT_WIDE, wide);
    limit = longint'(FLAT_WIDE - FLAT_NARROW) * (FLAT_LAST_ROW - FLAT_FIRST_ROW);
    if (wide - narrow > limit)
      fail($sformatf("flat rows of %0d columns take %0d clocks more than rows of %0d over %0d rows, at most %0d",
                     FLAT_WIDE, wide - narrow, FLAT_NARROW, FLAT_LAST_ROW - FLAT_FIRST_ROW, limit));
    check_status();
  endtask

  // Backpressure run
  task automatic run_backpressure();
    string names [$];
    find_cases("backpressure", names);
    if (names.size() == 0)
      find_cases("random", names);
    if (names.size() == 0) begin
      fail("no case backpressure or random");
      return;
    end
    for (int pass = 0; pass < 3; pass++) begin
      gap_mode = pass != 1;
      ready_mode = int'(pass != 0);
      note($sformatf("pass %0d: input gaps %0b, random tready %0b", pass, gap_mode, ready_mode));
      run_case(names[0]);
    end
    check_status();
  endtask

  // Short-frame run
  // A tuser beat ends a short frame, so each short frame goes with the first beat of the next frame, and its
  // records must all leave before the rest of that frame is sent. STATUS is read after every frame.
  task automatic run_short();
    string   names [$];
    bit      frame_short [MAX_FRAMES];
    int      head;
    int      sent;
    int      recoveries;
    record_t record;
    find_cases("short", names);
    if (names.size() == 0) begin
      fail($sformatf("no case short or short_N in %0s", case_folder));
      return;
    end
    recoveries = 0;
    foreach (names[n]) begin
      load_case(names[n]);
      if (finished)
        return;
      configure_case();

      // Mark the frames whose lane end records are short
      for (int f = 0; f < case_frames; f++) begin
        frame_short[f] = 1'b0;
        for (int lane = 0; lane < NUM_LANES; lane++)
          for (int i = 0; i < frame_record_count[lane][f]; i++) begin
            record = exp_memory[frame_record_first[lane][f] + i];
            if (record_type(record) == TYPE_LANE_END && record_short(record))
              frame_short[f] = 1'b1;
          end
      end
      if (frame_short[case_frames - 1]) begin
        fail($sformatf("case %0s ends with a short frame, which no tuser beat would end", names[n]));
        return;
      end

      // Send each frame and read STATUS after it
      head = 0;
      for (int f = 0; f < case_frames; f++) begin
        sent = frames_sent;
        if (head == 0)
          frame_plan.push_back(f);
        send_beats(frame_beat_first[f] + head, frame_beat_count[f] - head);
        head = 0;
        if (frame_short[f]) begin
          frame_plan.push_back(f + 1);
          send_beats(frame_beat_first[f + 1], 1);
          head = 1;
          wait_frames_sent(sent + 1);
        end else begin
          wait_drained();
        end
        check_status();
        if (finished)
          return;
        if (f > 0 && frame_short[f - 1] && !frame_short[f])
          recoveries++;
        note($sformatf("case %0s frame %0d: short %0b", names[n], f, frame_short[f]));
      end
    end
    if (recoveries == 0)
      fail("the short cases hold no short frame followed by a clean frame");
  endtask

  // Overflow run
  // The case runs out of IDs in lane 0. A frame of rising columns then does so in lane 1, which has a
  // seam on each side, and a constant frame shows that the lane recovers.
  task automatic run_overflow();
    config_t columns;
    run_case_list("overflow");
    columns = make_config(1, 34, 1, 640, 12);
    write_config(columns);
    commit_and_wait();
    send_constant_frame(columns, 1);
    wait_drained();
    check_status();
    send_constant_frame(columns);
    wait_drained();
    check_status();
  endtask

  // Workload run
  // Mismatches do not stop this run, so that the figure is measured on every design.
  task automatic run_workload();
    real   pixels_per_clock;
    string names [$];
    find_cases("workload", names);
    if (names.size() == 0) begin
      fail($sformatf("no case workload in %0s", case_folder));
      return;
    end
    keep_going = 1'b1;
    run_case(names[0]);
    pixels_per_clock = 2.0 * beats_accepted / real'(last_accept_cycle - first_accept_cycle + 1);
    note($sformatf("%0d beats accepted in %0d clocks", beats_accepted, last_accept_cycle - first_accept_cycle + 1));
    $display("FIGURE pixels_per_clock %0.4f", pixels_per_clock);
    for (int lane = 0; lane < NUM_LANES; lane++)
      if (lane_pixels[lane] > 0) begin
        note($sformatf("lane %0d busy %0d clocks for %0d pixels", lane, lane_busy_clocks[lane], lane_pixels[lane]));
        $display("FIGURE lane_clocks_per_pixel_%0d %0.3f", lane,
                 real'(lane_busy_clocks[lane]) / real'(lane_pixels[lane]));
      end
    if (mismatches > 0)
      fail($sformatf("%0d record mismatches", mismatches));
    check_status();
  endtask

  // Main sequence

  task automatic run_test(string name);
    case (name)
      "ring": run_ring();
      "roi": run_case_list("roi");
      "random": run_case_list("random");
      "backpressure": run_backpressure();
      "resets": run_resets();
      "shapes": run_case_list("shapes");
      "overflow": run_overflow();
      "seams": run_case_list("seams");
      "frames": run_case_list("frames");
      "workload": run_workload();
      "short": run_short();
      "commit_in_reset": run_commit_in_reset();
      "flat_rows": run_flat_rows();
      default: fail($sformatf("unknown test %0s", name));
    endcase
  endtask

  initial begin
    int first;
    finished = 1'b0;
    test_name = "none";
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    cycle = 0;
    last_progress = 0;
    s_axis_pix_tdata = '0;
    s_axis_pix_tvalid = 1'b0;
    s_axis_pix_tlast = 1'b0;
    s_axis_pix_tuser = 1'b0;
    m_axis_rec_tready = 1'b0;
    ring_in_data = '0;
    ring_in_valid = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    ring_abort = 1'b0;
    ring_aborted = 1'b0;
    ring_traffic_stop = 1'b0;
    ring_driving_byte = -1;
    ring_checks_on = 1'b0;
    reset_checks_on = 1'b0;
    ring_pipe[0] = '0;
    ring_pipe[1] = '0;
    ring_dropping = 1'b1;
    ring_position = 0;
    ring_bytes_in = 0;
    ring_bytes_dropped = 0;
    ring_responses = 0;
    ready_mode = 0;
    ready_run = 0;
    ready_state = 1'b0;
    gap_mode = 1'b0;
    sink_stalled = 1'b0;
    frame_tag = 0;
    frames_started = 0;
    frames_dropped = 0;
    frames_sent = 0;
    last_overflow = '0;
    last_short = 1'b0;
    core_in_reset = 1'b0;
    commit_deferred = 1'b0;
    input_column = 0;
    input_row = 0;
    input_processed = 1'b0;
    input_tag = 0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      lane_end_cycle[lane] = 0;
      lane_busy_clocks[lane] = 0;
      lane_pixels[lane] = 0;
    end
    records_checked = 0;
    records_expected = 0;
    beats_accepted = 0;
    beats_taken = 0;
    keep_going = 1'b0;
    mismatches = 0;
    last_record_cycle = 0;
    clear_expected();
    registers_reset();
    case_folder = "tests/cases/";
    void'($value$plusargs("cases=%s", case_folder));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test=NAME given");
    end
    note("start");
    power_on();

    // Run the tests that +test lists, separated by commas
    first = 0;
    for (int i = 0; i <= test_name.len() && !finished; i++)
      if (i == test_name.len() || test_name.substr(i, i) == ",") begin
        run_test(test_name.substr(first, i - 1));
        first = i + 1;
      end
    if (outstanding() != 0)
      fail($sformatf("%0d records still expected at the end", outstanding()));
    if (mismatches != 0)
      fail($sformatf("%0d record mismatches", mismatches));
    note($sformatf("%0d beats accepted, %0d frames started, %0d dropped, %0d sent, %0d records checked",
                   beats_accepted, frames_started, frames_dropped, frames_sent, records_checked));
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
