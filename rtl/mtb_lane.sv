// Lane

module mtb_lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // Stripe buffer writes from the distributor
  input  logic         pix_write,
  input  logic [6:0]   pix_word,
  input  logic [15:0]  pix_data,
  input  logic         row_done,
  input  logic         row_cut,
  input  logic         row_first,
  input  logic         row_last,
  input  logic [8:0]   row_width,
  input  logic [3:0]   row_frame,
  input  logic [2:0]   row_lanes,
  output logic         row_release,
  output logic         cut_release,

  // Records
  output logic         rec_valid,
  output logic [127:0] rec_data,
  input  logic         rec_ready,

  // Seam entries
  output logic         seam_left_valid,
  output logic [33:0]  seam_left_data,
  input  logic         seam_left_ready,
  output logic         seam_right_valid,
  output logic [33:0]  seam_right_data,
  input  logic         seam_right_ready
);

  localparam int SEAM_DEPTH = 4;

  logic         clk_engine;
  logic         clk_stripe_memory;
  logic         clk_stack_memory;
  logic         clk_node_table;
  logic         clk_row_map;
  logic         gate_enable;
  logic         reset_done;

  logic         row_available;
  logic         meta_first;
  logic         meta_last;
  logic [8:0]   meta_width;
  logic [3:0]   meta_frame;
  logic [2:0]   meta_lanes;
  logic         take_row;
  logic         take_above;
  logic         release_row;
  logic         cut_available;
  logic [3:0]   cut_frame;
  logic [2:0]   cut_lanes;
  logic         take_cut;
  logic         atom_valid;
  logic [7:0]   atom_current;
  logic [7:0]   atom_above;
  logic         atom_pop;

  logic         map_start;
  logic [8:0]   map_width;
  logic         map_valid;
  logic [8:0]   map_id;
  logic         map_pop;
  logic         map_write;
  logic [7:0]   map_write_column;
  logic [8:0]   map_write_id;

  logic         command_valid;
  logic [2:0]   command_op;
  logic [8:0]   command_a;
  logic [7:0]   command_a_level;
  logic [8:0]   command_b;
  logic [7:0]   command_b_level;
  logic         command_has_b;
  logic [8:0]   command_count;
  logic [7:0]   command_left;
  logic [7:0]   command_right;
  logic [9:0]   command_row;
  logic         command_limited;
  logic [7:0]   command_floor;
  logic         engine_idle;
  logic         command_ready;
  logic         result_valid;
  logic [8:0]   result_id;
  logic         left_covered;
  logic         stamp_clear;
  logic [511:0] stamp_flags;

  logic         free_set;
  logic [8:0]   free_set_id;
  logic [511:0] live_flags;

  logic         retire_start;
  logic         lane_end_start;
  logic [9:0]   row_number;
  logic [7:0]   row_minimum;
  logic         row_is_last;
  logic [3:0]   row_tag;
  logic [2:0]   row_lane_count;
  logic         overflow;
  logic         short_frame;
  logic         retire_idle;
  logic         retire_active;
  logic         retire_read;
  logic         retire_write;
  logic [8:0]   retire_id;
  logic [63:0]  retire_word;
  logic [63:0]  node_data;

  logic         seam_left_push;
  logic         seam_right_push;
  logic [33:0]  seam_entry;
  logic         seam_left_room;
  logic         seam_right_room;
  logic         tree_busy;

  logic [33:0]  left_fifo [SEAM_DEPTH];
  logic [1:0]   left_head;
  logic [1:0]   left_tail;
  logic [2:0]   left_count;
  logic [33:0]  right_fifo [SEAM_DEPTH];
  logic         clk_left_queue;
  logic         clk_right_queue;
  logic [1:0]   right_head;
  logic [1:0]   right_tail;
  logic [2:0]   right_count;

  // Note the end of reset
  // The clock gate's enable takes this register and not the reset net, whose tree arrives too late for the
  // gate and would make the reset a data input of the gate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_done <= 1'b0;
    end else begin
      reset_done <= 1'b1;
    end
  end

  // Run the engine clock while there is work or output. It also runs during reset and one cycle after, so
  // that every engine register sees the reset even where a simulator gives it no edge.
  assign gate_enable = !reset_done || row_available || cut_available || tree_busy || !retire_idle || rec_valid
    || left_count != 3'd0 || right_count != 3'd0;

  mtb_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .clk_gated   (clk_engine)
  );

  // Gate each engine SRAM's clock on its own
  // Each macro behind the engine gate has a gate of its own with the same enable. The layout hangs it on an
  // earlier point of the clock tree than the engine gate, so that the macro's clock leads the engine's registers.
  mtb_clock_gate u_stripe_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .clk_gated   (clk_stripe_memory)
  );

  mtb_clock_gate u_stack_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .clk_gated   (clk_stack_memory)
  );

  mtb_clock_gate u_node_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .clk_gated   (clk_node_table)
  );

  mtb_clock_gate u_map_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .clk_gated   (clk_row_map)
  );

  mtb_stripe_buffer u_stripe_buffer (
    .clk           (clk),
    .clk_engine    (clk_engine),
    .clk_memory    (clk_stripe_memory),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .pix_write     (pix_write),
    .pix_word      (pix_word),
    .pix_data      (pix_data),
    .row_done      (row_done),
    .row_cut       (row_cut),
    .row_first     (row_first),
    .row_last      (row_last),
    .row_width     (row_width),
    .row_frame     (row_frame),
    .row_lanes     (row_lanes),
    .row_release   (row_release),
    .row_available (row_available),
    .meta_first    (meta_first),
    .meta_last     (meta_last),
    .meta_width    (meta_width),
    .meta_frame    (meta_frame),
    .meta_lanes    (meta_lanes),
    .take_row      (take_row),
    .take_above    (take_above),
    .release_row   (release_row),
    .cut_available (cut_available),
    .cut_frame     (cut_frame),
    .cut_lanes     (cut_lanes),
    .take_cut      (take_cut),
    .cut_release   (cut_release),
    .atom_valid    (atom_valid),
    .atom_current  (atom_current),
    .atom_above    (atom_above),
    .atom_pop      (atom_pop)
  );

  mtb_row_tree #(
    .LANE (LANE)
  ) u_row_tree (
    .clk              (clk_engine),
    .clk_memory       (clk_stack_memory),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .row_available    (row_available),
    .meta_first       (meta_first),
    .meta_last        (meta_last),
    .meta_width       (meta_width),
    .meta_frame       (meta_frame),
    .meta_lanes       (meta_lanes),
    .take_row         (take_row),
    .take_above       (take_above),
    .release_row      (release_row),
    .cut_available    (cut_available),
    .cut_frame        (cut_frame),
    .cut_lanes        (cut_lanes),
    .take_cut         (take_cut),
    .atom_valid       (atom_valid),
    .atom_current     (atom_current),
    .atom_above       (atom_above),
    .atom_pop         (atom_pop),
    .map_start        (map_start),
    .map_width        (map_width),
    .map_valid        (map_valid),
    .map_id           (map_id),
    .map_pop          (map_pop),
    .map_write        (map_write),
    .map_write_column (map_write_column),
    .map_write_id     (map_write_id),
    .command_valid    (command_valid),
    .command_op       (command_op),
    .command_a        (command_a),
    .command_a_level  (command_a_level),
    .command_b        (command_b),
    .command_b_level  (command_b_level),
    .command_has_b    (command_has_b),
    .command_count    (command_count),
    .command_left     (command_left),
    .command_right    (command_right),
    .command_row      (command_row),
    .command_limited  (command_limited),
    .command_floor    (command_floor),
    .engine_idle      (engine_idle),
    .command_ready    (command_ready),
    .result_valid     (result_valid),
    .result_id        (result_id),
    .left_covered     (left_covered),
    .stamp_clear      (stamp_clear),
    .free_set         (free_set),
    .free_set_id      (free_set_id),
    .live_flags       (live_flags),
    .retire_start     (retire_start),
    .lane_end_start   (lane_end_start),
    .row_number       (row_number),
    .row_minimum      (row_minimum),
    .row_last         (row_is_last),
    .row_frame        (row_tag),
    .row_lanes        (row_lane_count),
    .overflow         (overflow),
    .short_frame      (short_frame),
    .retire_idle      (retire_idle),
    .seam_left_push   (seam_left_push),
    .seam_right_push  (seam_right_push),
    .seam_entry       (seam_entry),
    .seam_left_room   (seam_left_room),
    .seam_right_room  (seam_right_room),
    .busy             (tree_busy)
  );

  mtb_merge u_merge (
    .clk              (clk_engine),
    .clk_node_table   (clk_node_table),
    .clk_row_map      (clk_row_map),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .command_valid    (command_valid),
    .command_op       (command_op),
    .command_a        (command_a),
    .command_a_level  (command_a_level),
    .command_b        (command_b),
    .command_b_level  (command_b_level),
    .command_has_b    (command_has_b),
    .command_count    (command_count),
    .command_left     (command_left),
    .command_right    (command_right),
    .command_row      (command_row),
    .command_limited  (command_limited),
    .command_floor    (command_floor),
    .engine_idle      (engine_idle),
    .command_ready    (command_ready),
    .result_valid     (result_valid),
    .result_id        (result_id),
    .left_covered     (left_covered),
    .stamp_clear      (stamp_clear),
    .stamp_flags      (stamp_flags),
    .retire_active    (retire_active),
    .retire_read      (retire_read),
    .retire_write     (retire_write),
    .retire_id        (retire_id),
    .retire_word      (retire_word),
    .node_data        (node_data),
    .map_start        (map_start),
    .map_width        (map_width),
    .map_valid        (map_valid),
    .map_id           (map_id),
    .map_pop          (map_pop),
    .map_write        (map_write),
    .map_write_column (map_write_column),
    .map_write_id     (map_write_id)
  );

  mtb_retire #(
    .LANE (LANE)
  ) u_retire (
    .clk            (clk_engine),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .retire_start   (retire_start),
    .lane_end_start (lane_end_start),
    .row_number     (row_number),
    .row_minimum    (row_minimum),
    .row_last       (row_is_last),
    .row_frame      (row_tag),
    .row_lanes      (row_lane_count),
    .overflow       (overflow),
    .short_frame    (short_frame),
    .retire_idle    (retire_idle),
    .live_flags     (live_flags),
    .stamp_flags    (stamp_flags),
    .retire_active  (retire_active),
    .retire_read    (retire_read),
    .retire_write   (retire_write),
    .retire_id      (retire_id),
    .retire_word    (retire_word),
    .node_data      (node_data),
    .free_set       (free_set),
    .free_set_id    (free_set_id),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .rec_ready      (rec_ready)
  );

  // Seam entries go only into room
  assert property (@(posedge clk_engine) disable iff (!rst_n) !seam_left_push || seam_left_room);
  assert property (@(posedge clk_engine) disable iff (!rst_n) !seam_right_push || seam_right_room);

  // Seam entry queues
  assign seam_left_room = left_count != 3'(SEAM_DEPTH);
  assign seam_right_room = right_count != 3'(SEAM_DEPTH);
  assign seam_left_valid = left_count != 3'd0;
  assign seam_right_valid = right_count != 3'd0;
  assign seam_left_data = left_fifo[left_head];
  assign seam_right_data = right_fifo[right_head];

  // Clock each queue's words only in a push
  mtb_clock_gate u_left_clock_gate (
    .clk         (clk_engine),
    .enable      (seam_left_push),
    .test_enable (test_mode),
    .clk_gated   (clk_left_queue)
  );

  mtb_clock_gate u_right_clock_gate (
    .clk         (clk_engine),
    .enable      (seam_right_push),
    .test_enable (test_mode),
    .clk_gated   (clk_right_queue)
  );

  always_ff @(posedge clk_left_queue) begin
    left_fifo[left_tail] <= seam_entry;
  end

  always_ff @(posedge clk_right_queue) begin
    right_fifo[right_tail] <= seam_entry;
  end

  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      left_head <= '0;
      left_tail <= '0;
      left_count <= '0;
      right_head <= '0;
      right_tail <= '0;
      right_count <= '0;
    end else begin
      if (seam_left_push) begin
        left_tail <= left_tail + 2'd1;
      end
      if (seam_left_valid && seam_left_ready) begin
        left_head <= left_head + 2'd1;
      end
      if (seam_left_push && !(seam_left_valid && seam_left_ready)) begin
        left_count <= left_count + 3'd1;
      end else if (!seam_left_push && seam_left_valid && seam_left_ready) begin
        left_count <= left_count - 3'd1;
      end
      if (seam_right_push) begin
        right_tail <= right_tail + 2'd1;
      end
      if (seam_right_valid && seam_right_ready) begin
        right_head <= right_head + 2'd1;
      end
      if (seam_right_push && !(seam_right_valid && seam_right_ready)) begin
        right_count <= right_count + 3'd1;
      end else if (!seam_right_push && seam_right_valid && seam_right_ready) begin
        right_count <= right_count - 3'd1;
      end
    end
  end

endmodule
