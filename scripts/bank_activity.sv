// Register bank activity

package mtb_bank_activity_pkg;

  // One row of the table
  class activity_row;
    longint key;
    string  lane;
    string  unit;
    string  name;
    int     width;
    longint counted;
    longint changed;

    function new(longint key, string lane, string unit, string name, int width);
      this.key = key;
      this.lane = lane;
      this.unit = unit;
      this.name = name;
      this.width = width;
      counted = 0;
      changed = 0;
    endfunction

    function void count(bit hit);
      counted++;
      if (hit)
        changed++;
    endfunction
  endclass

  activity_row rows [$];

  // Add a row in its place in the table
  // Rows sort by lane, then by the order that the monitor gives each bank, then by part.
  function automatic activity_row add_row(int lane, int order, int part, string unit, string name, int width);
    activity_row row;
    longint lane_rank;
    lane_rank = lane < 0 ? 99 : lane;
    row = new(lane_rank * 1000000 + order * 1000 + part, lane < 0 ? "-" : $sformatf("%0d", lane), unit, name, width);
    rows.push_back(row);
    return row;
  endfunction

  // Pad a column to its width, text to the left and figures to the right
  function automatic string pad_right(string text, int width);
    string padded = text;
    while (padded.len() < width)
      padded = {padded, " "};
    return padded;
  endfunction

  function automatic string pad_left(string text, int width);
    string padded = text;
    while (padded.len() < width)
      padded = {" ", padded};
    return padded;
  endfunction

  // Print the table
  function automatic void print_table(longint clocks);
    real share;
    rows.sort(row) with (row.key);
    $display("bank_activity: # %0d core clocks counted, from the end of the core reset to the end of the run", clocks);
    $display("bank_activity: # %s %s %s %s %s %s %s", pad_right("lane", 4), pad_right("unit", 13), pad_right("bank", 36),
             pad_left("bits", 6), pad_left("counted", 9), pad_left("changed", 9), pad_left("share", 8));
    foreach (rows[i]) begin
      share = rows[i].counted == 0 ? 0.0 : 100.0 * rows[i].changed / rows[i].counted;
      $display("bank_activity: %s %s %s %s %s %s %s", pad_right(rows[i].lane, 6), pad_right(rows[i].unit, 13),
               pad_right(rows[i].name, 36), pad_left($sformatf("%0d", rows[i].width), 6),
               pad_left($sformatf("%0d", rows[i].counted), 9), pad_left($sformatf("%0d", rows[i].changed), 9),
               pad_left($sformatf("%0.3f%%", share), 8));
    end
    $display("bank_activity: # %0d rows", rows.size());
  endfunction

endpackage

// Count the clocks in which a bank changes
// The value is cut into PARTS equal parts, the entries of an array or groups of bits, and each part gets a row
// of its own. Entry 0 or the lowest group sits in the low bits.
module mtb_bank_counter
  import mtb_bank_activity_pkg::*;
#(
  parameter int    LANE = 0,
  parameter string UNIT = "",
  parameter string NAME = "",
  parameter int    ORDER = 0,
  parameter int    WIDTH = 1,
  parameter int    PARTS = 1,
  parameter bit    ENTRIES = 1'b0,
  parameter bit    AT_MOST_ONE = 1'b0
) (
  input logic             clk,
  input logic             counting,
  input logic [WIDTH-1:0] value
);

  localparam int PART_WIDTH = WIDTH / PARTS;

  logic [WIDTH-1:0] previous;
  activity_row      bank_row;
  activity_row      part_rows [PARTS];
  activity_row      single_row;

  // Register the rows
  initial begin
    if (PART_WIDTH * PARTS != WIDTH)
      $fatal(1, "bank_activity: %0s of %0d bits does not split into %0d parts", NAME, WIDTH, PARTS);
    bank_row = add_row(LANE, ORDER, 0, UNIT, PARTS > 1 && ENTRIES ? {NAME, " (all)"} : NAME, WIDTH);
    if (PARTS > 1)
      for (int part = 0; part < PARTS; part++)
        part_rows[part] = add_row(LANE, ORDER, part + 1, UNIT,
                                  ENTRIES ? $sformatf("%0s[%0d]", NAME, part)
                                          : $sformatf("%0s[%0d:%0d]", NAME, (part + 1) * PART_WIDTH - 1, part * PART_WIDTH),
                                  PART_WIDTH);
    if (AT_MOST_ONE)
      single_row = add_row(LANE, ORDER, PARTS + 1, UNIT, {NAME, ", at most one group changed"}, WIDTH);
  end

  // Compare with the value one clock earlier
  // The block runs before this edge's nonblocking updates, so it sees the value held through the clock that
  // ends here. An unknown value that becomes known counts as a change.
  always @(posedge clk) begin
    int parts_changed;
    parts_changed = 0;
    for (int part = 0; part < PARTS; part++)
      if (value[part * PART_WIDTH +: PART_WIDTH] !== previous[part * PART_WIDTH +: PART_WIDTH]) begin
        parts_changed++;
        if (counting && PARTS > 1)
          part_rows[part].changed++;
      end

    if (counting) begin
      bank_row.count(parts_changed != 0);
      if (PARTS > 1)
        foreach (part_rows[part])
          part_rows[part].counted++;
      if (AT_MOST_ONE)
        single_row.count(parts_changed <= 1);
    end

    previous <= value;
  end

endmodule

// Count the clocks in which a clock gate is open
module mtb_gate_counter
  import mtb_bank_activity_pkg::*;
#(
  parameter int    LANE = 0,
  parameter string UNIT = "",
  parameter string NAME = "",
  parameter int    ORDER = 0
) (
  input logic clk,
  input logic counting,
  input logic enable
);

  activity_row row;

  initial
    row = add_row(LANE, ORDER, 0, UNIT, NAME, 1);

  // Read the enable that the gate latched for this edge
  always @(posedge clk)
    if (counting)
      row.count(enable === 1'b1);

endmodule

// Monitor of every large bank in the block
// Paths start in the scope of mtb, where the monitor is bound, and every width is read from the RTL.
module mtb_bank_activity
  import mtb_bank_activity_pkg::*;
#(
  parameter int NUM_LANES = 5
) (
  input logic clk,
  input logic rst_n
);

  longint clocks;

  // Count the clocks after the core reset
  initial
    clocks = 0;

  always @(posedge clk)
    if (rst_n)
      clocks++;

  for (genvar k = 0; k < NUM_LANES; k++) begin : gen_lane_banks

    // Row tree builder
    mtb_bank_counter #(
      .LANE (k), .UNIT ("row_tree"), .NAME ("free_q"), .ORDER (1),
      .WIDTH ($bits(gen_lane[k].u_lane.u_row_tree.free_q)), .PARTS (8), .AT_MOST_ONE (1'b1)
    ) u_free (
      .clk      (clk),
      .counting (rst_n),
      .value    (gen_lane[k].u_lane.u_row_tree.free_q)
    );

    mtb_bank_counter #(
      .LANE (k), .UNIT ("row_tree"), .NAME ("open_levels"), .ORDER (2),
      .WIDTH ($bits(gen_lane[k].u_lane.u_row_tree.open_levels)), .PARTS (4)
    ) u_open_levels (
      .clk      (clk),
      .counting (rst_n),
      .value    (gen_lane[k].u_lane.u_row_tree.open_levels)
    );

    mtb_bank_counter #(
      .LANE (k), .UNIT ("row_tree"), .NAME ("stack_read_q"), .ORDER (3),
      .WIDTH ($bits(gen_lane[k].u_lane.u_row_tree.stack_read_q))
    ) u_stack_read (
      .clk      (clk),
      .counting (rst_n),
      .value    (gen_lane[k].u_lane.u_row_tree.stack_read_q)
    );

    mtb_bank_counter #(
      .LANE (k), .UNIT ("row_tree"), .NAME ("stack_data_q"), .ORDER (4),
      .WIDTH ($bits(gen_lane[k].u_lane.u_row_tree.stack_data_q))
    ) u_stack_data (
      .clk      (clk),
      .counting (rst_n),
      .value    (gen_lane[k].u_lane.u_row_tree.stack_data_q)
    );

    // Vertical merge
    mtb_bank_counter #(
      .LANE (k), .UNIT ("merge"), .NAME ("stamp_q"), .ORDER (10),
      .WIDTH ($bits(gen_lane[k].u_lane.u_merge.stamp_q)), .PARTS (8)
    ) u_stamp (
      .clk      (clk),
      .counting (rst_n),
      .value    (gen_lane[k].u_lane.u_merge.stamp_q)
    );

    mtb_bank_counter #(
      .LANE (k), .UNIT ("merge"), .NAME ("x_word"), .ORDER (11),
      .WIDTH ($bits(gen_lane[k].u_lane.u_merge.x_word))
    ) u_x_word (
      .clk      (clk),
      .counting (rst_n),
      .value    (gen_lane[k].u_lane.u_merge.x_word)
    );

    mtb_bank_counter #(
      .LANE (k), .UNIT ("merge"), .NAME ("y_word"), .ORDER (12),
      .WIDTH ($bits(gen_lane[k].u_lane.u_merge.y_word))
    ) u_y_word (
      .clk      (clk),
      .counting (rst_n),
      .value    (gen_lane[k].u_lane.u_merge.y_word)
    );

    mtb_bank_counter #(
      .LANE (k), .UNIT ("merge"), .NAME ("queue_word"), .ORDER (13),
      .WIDTH ($bits(gen_lane[k].u_lane.u_merge.queue_word))
    ) u_queue_word (
      .clk      (clk),
      .counting (rst_n),
      .value    (gen_lane[k].u_lane.u_merge.queue_word)
    );

    mtb_bank_counter #(
      .LANE (k), .UNIT ("merge"), .NAME ("port_data_q"), .ORDER (14),
      .WIDTH ($bits(gen_lane[k].u_lane.u_merge.port_data_q))
    ) u_port_data (
      .clk      (clk),
      .counting (rst_n),
      .value    (gen_lane[k].u_lane.u_merge.port_data_q)
    );

    mtb_bank_counter #(
      .LANE (k), .UNIT ("merge"), .NAME ("read_data_q"), .ORDER (15),
      .WIDTH ($bits(gen_lane[k].u_lane.u_merge.read_data_q))
    ) u_merge_read_data (
      .clk      (clk),
      .counting (rst_n),
      .value    (gen_lane[k].u_lane.u_merge.read_data_q)
    );

    mtb_bank_counter #(
      .LANE (k), .UNIT ("merge"), .NAME ("move_area_q"), .ORDER (16),
      .WIDTH ($bits(gen_lane[k].u_lane.u_merge.move_area_q))
    ) u_move_area (
      .clk      (clk),
      .counting (rst_n),
      .value    (gen_lane[k].u_lane.u_merge.move_area_q)
    );

    // Retirement
    mtb_bank_counter #(
      .LANE (k), .UNIT ("retire"), .NAME ("queue_first"), .ORDER (20),
      .WIDTH ($bits(gen_lane[k].u_lane.u_retire.queue_first))
    ) u_queue_first (
      .clk      (clk),
      .counting (rst_n),
      .value    (gen_lane[k].u_lane.u_retire.queue_first)
    );

    mtb_bank_counter #(
      .LANE (k), .UNIT ("retire"), .NAME ("queue_second"), .ORDER (21),
      .WIDTH ($bits(gen_lane[k].u_lane.u_retire.queue_second))
    ) u_queue_second (
      .clk      (clk),
      .counting (rst_n),
      .value    (gen_lane[k].u_lane.u_retire.queue_second)
    );

    mtb_bank_counter #(
      .LANE (k), .UNIT ("retire"), .NAME ("node_word"), .ORDER (22),
      .WIDTH ($bits(gen_lane[k].u_lane.u_retire.node_word))
    ) u_node_word (
      .clk      (clk),
      .counting (rst_n),
      .value    (gen_lane[k].u_lane.u_retire.node_word)
    );

    mtb_bank_counter #(
      .LANE (k), .UNIT ("retire"), .NAME ("slice"), .ORDER (23),
      .WIDTH ($bits(gen_lane[k].u_lane.u_retire.slice))
    ) u_slice (
      .clk      (clk),
      .counting (rst_n),
      .value    (gen_lane[k].u_lane.u_retire.slice)
    );

    mtb_bank_counter #(
      .LANE (k), .UNIT ("retire"), .NAME ("fold_area_q"), .ORDER (24),
      .WIDTH ($bits(gen_lane[k].u_lane.u_retire.fold_area_q))
    ) u_fold_area (
      .clk      (clk),
      .counting (rst_n),
      .value    (gen_lane[k].u_lane.u_retire.fold_area_q)
    );

    mtb_bank_counter #(
      .LANE (k), .UNIT ("retire"), .NAME ("entry_valid"), .ORDER (25),
      .WIDTH ($bits(gen_lane[k].u_lane.u_retire.entry_valid)),
      .PARTS ($bits(gen_lane[k].u_lane.u_retire.entry_valid)), .ENTRIES (1'b1)
    ) u_entry_valid (
      .clk      (clk),
      .counting (rst_n),
      .value    (gen_lane[k].u_lane.u_retire.entry_valid)
    );

    // Pack the unpacked arrays, entry 0 lowest
    mtb_bank_counter #(
      .LANE (k), .UNIT ("retire"), .NAME ("entry_unreached"), .ORDER (26),
      .WIDTH ($bits(gen_lane[k].u_lane.u_retire.entry_unreached)),
      .PARTS ($size(gen_lane[k].u_lane.u_retire.entry_unreached)), .ENTRIES (1'b1)
    ) u_entry_unreached (
      .clk      (clk),
      .counting (rst_n),
      .value    ({<<$bits(gen_lane[k].u_lane.u_retire.entry_unreached[0]){
        gen_lane[k].u_lane.u_retire.entry_unreached}})
    );

    mtb_bank_counter #(
      .LANE (k), .UNIT ("retire"), .NAME ("group_pending"), .ORDER (27),
      .WIDTH ($bits(gen_lane[k].u_lane.u_retire.group_pending))
    ) u_group_pending (
      .clk      (clk),
      .counting (rst_n),
      .value    (gen_lane[k].u_lane.u_retire.group_pending)
    );

    // Stripe buffer
    mtb_bank_counter #(
      .LANE (k), .UNIT ("stripe_buffer"), .NAME ("fifo_data"), .ORDER (30),
      .WIDTH ($bits(gen_lane[k].u_lane.u_stripe_buffer.fifo_data)),
      .PARTS ($size(gen_lane[k].u_lane.u_stripe_buffer.fifo_data)), .ENTRIES (1'b1)
    ) u_fifo_data (
      .clk      (clk),
      .counting (rst_n),
      .value    ({<<$bits(gen_lane[k].u_lane.u_stripe_buffer.fifo_data[0]){
        gen_lane[k].u_lane.u_stripe_buffer.fifo_data}})
    );

    mtb_bank_counter #(
      .LANE (k), .UNIT ("stripe_buffer"), .NAME ("write_data_q"), .ORDER (31),
      .WIDTH ($bits(gen_lane[k].u_lane.u_stripe_buffer.write_data_q))
    ) u_write_data (
      .clk      (clk),
      .counting (rst_n),
      .value    (gen_lane[k].u_lane.u_stripe_buffer.write_data_q)
    );

    mtb_bank_counter #(
      .LANE (k), .UNIT ("stripe_buffer"), .NAME ("read_data_q"), .ORDER (32),
      .WIDTH ($bits(gen_lane[k].u_lane.u_stripe_buffer.read_data_q))
    ) u_stripe_read_data (
      .clk      (clk),
      .counting (rst_n),
      .value    (gen_lane[k].u_lane.u_stripe_buffer.read_data_q)
    );

    mtb_bank_counter #(
      .LANE (k), .UNIT ("stripe_buffer"), .NAME ("hold_current"), .ORDER (33),
      .WIDTH ($bits(gen_lane[k].u_lane.u_stripe_buffer.hold_current))
    ) u_hold_current (
      .clk      (clk),
      .counting (rst_n),
      .value    (gen_lane[k].u_lane.u_stripe_buffer.hold_current)
    );

    // Seam entry queues of the lane
    mtb_bank_counter #(
      .LANE (k), .UNIT ("lane"), .NAME ("left_fifo"), .ORDER (40),
      .WIDTH ($bits(gen_lane[k].u_lane.left_fifo)),
      .PARTS ($size(gen_lane[k].u_lane.left_fifo)), .ENTRIES (1'b1)
    ) u_left_fifo (
      .clk      (clk),
      .counting (rst_n),
      .value    ({<<$bits(gen_lane[k].u_lane.left_fifo[0]){gen_lane[k].u_lane.left_fifo}})
    );

    mtb_bank_counter #(
      .LANE (k), .UNIT ("lane"), .NAME ("right_fifo"), .ORDER (41),
      .WIDTH ($bits(gen_lane[k].u_lane.right_fifo)),
      .PARTS ($size(gen_lane[k].u_lane.right_fifo)), .ENTRIES (1'b1)
    ) u_right_fifo (
      .clk      (clk),
      .counting (rst_n),
      .value    ({<<$bits(gen_lane[k].u_lane.right_fifo[0]){gen_lane[k].u_lane.right_fifo}})
    );

    // Record chain stage and seam recorder
    // The first stage holds slot 0 alone and has neither a skid register nor a seam to its west.
    if (k == 0) begin : gen_chain_head
      mtb_bank_counter #(
        .LANE (k), .UNIT ("record_stage"), .NAME ("slot_data[0]"), .ORDER (50),
        .WIDTH ($bits(gen_lane[k].gen_chain_head.u_record_stage.gen_slot[0].gen_register.slot_data))
      ) u_slot_data (
        .clk      (clk),
        .counting (rst_n),
        .value    (gen_lane[k].gen_chain_head.u_record_stage.gen_slot[0].gen_register.slot_data)
      );
    end else begin : gen_chain_stage
      mtb_bank_counter #(
        .LANE (k), .UNIT ("record_stage"), .NAME ("slot_data"), .ORDER (50),
        .WIDTH (2 * $bits(gen_lane[k].gen_chain_stage.u_record_stage.gen_slot[0].gen_register.slot_data)),
        .PARTS (2), .ENTRIES (1'b1)
      ) u_slot_data (
        .clk      (clk),
        .counting (rst_n),
        .value    ({gen_lane[k].gen_chain_stage.u_record_stage.gen_slot[1].gen_register.slot_data,
        gen_lane[k].gen_chain_stage.u_record_stage.gen_slot[0].gen_register.slot_data})
      );

      mtb_bank_counter #(
        .LANE (k), .UNIT ("record_stage"), .NAME ("skid_data"), .ORDER (51),
        .WIDTH ($bits(gen_lane[k].gen_chain_stage.u_record_stage.gen_skid.skid_data)), .PARTS (2), .ENTRIES (1'b1)
      ) u_skid_data (
        .clk      (clk),
        .counting (rst_n),
        .value    (gen_lane[k].gen_chain_stage.u_record_stage.gen_skid.skid_data)
      );

      mtb_bank_counter #(
        .LANE (k), .UNIT ("seam"), .NAME ("left_above"), .ORDER (60),
        .WIDTH ($bits(gen_lane[k].gen_chain_stage.u_seam.left_above))
      ) u_left_above (
        .clk      (clk),
        .counting (rst_n),
        .value    (gen_lane[k].gen_chain_stage.u_seam.left_above)
      );

      mtb_bank_counter #(
        .LANE (k), .UNIT ("seam"), .NAME ("right_above"), .ORDER (61),
        .WIDTH ($bits(gen_lane[k].gen_chain_stage.u_seam.right_above))
      ) u_right_above (
        .clk      (clk),
        .counting (rst_n),
        .value    (gen_lane[k].gen_chain_stage.u_seam.right_above)
      );

      mtb_bank_counter #(
        .LANE (k), .UNIT ("seam"), .NAME ("out_a"), .ORDER (62),
        .WIDTH ($bits(gen_lane[k].gen_chain_stage.u_seam.out_a))
      ) u_out_a (
        .clk      (clk),
        .counting (rst_n),
        .value    (gen_lane[k].gen_chain_stage.u_seam.out_a)
      );

      mtb_bank_counter #(
        .LANE (k), .UNIT ("seam"), .NAME ("out_b"), .ORDER (63),
        .WIDTH ($bits(gen_lane[k].gen_chain_stage.u_seam.out_b))
      ) u_out_b (
        .clk      (clk),
        .counting (rst_n),
        .value    (gen_lane[k].gen_chain_stage.u_seam.out_b)
      );
    end

    // Engine clock gate
    mtb_gate_counter #(
      .LANE (k), .UNIT ("lane"), .NAME ("u_clock_gate open"), .ORDER (90)
    ) u_engine_gate (
      .clk      (clk),
      .counting (rst_n),
      .enable   (gen_lane[k].u_lane.u_clock_gate.enable || gen_lane[k].u_lane.u_clock_gate.test_enable)
    );
  end

  // Record formatter and its clock gate
  mtb_bank_counter #(
    .LANE (-1), .UNIT ("formatter"), .NAME ("skid_data"), .ORDER (70),
    .WIDTH ($bits(u_formatter.skid_data)), .PARTS (2), .ENTRIES (1'b1)
  ) u_formatter_skid (
    .clk      (clk),
    .counting (rst_n),
    .value    (u_formatter.skid_data)
  );

  mtb_bank_counter #(
    .LANE (-1), .UNIT ("formatter"), .NAME ("out_data"), .ORDER (71),
    .WIDTH ($bits(u_formatter.out_data)), .PARTS (2), .ENTRIES (1'b1)
  ) u_formatter_out (
    .clk      (clk),
    .counting (rst_n),
    .value    (u_formatter.out_data)
  );

  mtb_gate_counter #(
    .LANE (-1), .UNIT ("formatter"), .NAME ("u_clock_gate open"), .ORDER (90)
  ) u_formatter_gate (
    .clk      (clk),
    .counting (rst_n),
    .enable   (u_formatter.u_clock_gate.enable || u_formatter.u_clock_gate.test_enable)
  );

  // Print the table at the end of the run
  final
    print_table(clocks);

endmodule

// Attach the monitor to the block
bind mtb mtb_bank_activity #(
  .NUM_LANES (NUM_LANES)
) u_bank_activity (
  .clk   (clk),
  .rst_n (core_rst_n)
);
