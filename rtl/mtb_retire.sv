// Retirement

module mtb_retire #(
  parameter int LANE = 0,
  parameter int SORT_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // Commands from the row tree builder
  input  logic         retire_start,
  input  logic         lane_end_start,
  input  logic [9:0]   row_number,
  input  logic [7:0]   row_minimum,
  input  logic         row_last,
  input  logic [3:0]   row_frame,
  input  logic [2:0]   row_lanes,
  input  logic         overflow,
  input  logic         short_frame,
  output logic         retire_idle,

  // Node flags
  input  logic [511:0] live_flags,
  input  logic [511:0] stamp_flags,

  // Node table port
  output logic         retire_active,
  output logic         retire_read,
  output logic         retire_write,
  output logic [8:0]   retire_id,
  output logic [63:0]  retire_word,
  input  logic [63:0]  node_data,

  // Freed IDs
  output logic         free_set,
  output logic [8:0]   free_set_id,

  // Records
  output logic         rec_valid,
  output logic [127:0] rec_data,
  input  logic         rec_ready
);

  localparam int SLOT_WIDTH = $clog2(SORT_DEPTH);
  localparam logic [3:0] TYPE_NODE = 4'd1;
  localparam logic [3:0] TYPE_ALIAS = 4'd2;
  localparam logic [3:0] TYPE_LANE_END = 4'd4;

  typedef enum logic [3:0] {
    T_IDLE,
    T_PASS,
    T_SCAN,
    T_DRAIN,
    T_EMIT,
    T_PARENT_WAIT1,
    T_PARENT_WAIT2,
    T_PARENT_DATA,
    T_FOLD,
    T_PUSH,
    T_LANE_END
  } state_t;

  typedef struct packed {
    logic       is_alias;
    logic       has_parent;
    logic [8:0] parent;
    logic [7:0] level;
    logic [18:0] area;
    logic [9:0] top;
    logic [7:0] left;
    logic [7:0] right;
  } node_t;

  state_t      state;
  logic [3:0]  end_frame;
  logic [9:0]  end_row;
  logic        end_overflow;
  logic        end_short;
  logic [2:0]  end_lanes;
  logic [9:0]  row_above;
  logic [3:0]  group;
  logic [31:0] slice;
  logic [15:0] group_pending;
  logic        phase_stamped;
  logic        dropped;
  logic        tag1_valid;
  logic [8:0]  tag1_id;
  logic        tag2_valid;
  logic [8:0]  tag2_id;
  logic        tag3_valid;
  logic [8:0]  tag3_id;
  logic        tag1_stamped;
  logic        tag2_stamped;
  logic        tag3_stamped;
  logic        insert_valid;
  logic [7:0]  insert_level;
  logic [8:0]  insert_id;
  logic        insert_unreached;

  // Sort buffer of candidates, best first
  // The valid flags are a packed vector, so that every tool names bit i after slot i.
  logic [SORT_DEPTH-1:0] entry_valid;
  logic [7:0]  entry_level [SORT_DEPTH];
  logic [8:0]  entry_id [SORT_DEPTH];
  logic        entry_unreached [SORT_DEPTH];
  logic [SLOT_WIDTH:0] emit_index;
  logic [SLOT_WIDTH:0] fetch_index;
  logic        fetch1_valid;
  logic        fetch2_valid;
  logic        fetch3_valid;

  // Node being retired
  node_t       node_word;
  node_t       record_word;
  logic        quick_push;
  logic [8:0]  parent_id;

  // Record queue of two, without the low bits that every record leaves at zero
  logic [98:0] queue_first;
  logic [98:0] queue_second;
  logic        push_first;
  logic        push_second;
  logic        clk_first;
  logic        clk_second;
  logic        clk_node;
  logic [1:0]  queue_count;
  logic        queue_pop;
  logic        queue_push;
  logic [98:0] queue_in;
  logic        queue_room;

  // Combinational
  logic [511:0] unstamped;
  logic [511:0] stamped;
  logic [511:0] phase_flags;
  logic [15:0] unstamped_groups;
  logic        group_waiting;
  logic [3:0]  next_group;
  logic [31:0] next_slice;
  logic        slice_any;
  logic        slice_several;
  logic [4:0]  slice_index;
  logic [8:0]  found_id;
  logic        scan_issue;
  node_t       data;
  logic        data_unreached;
  logic        data_candidate;
  logic        insert;
  logic [SORT_DEPTH - 1:0] greater;
  logic [SLOT_WIDTH - 1:0] emit_slot;
  logic        emit_done;
  logic        arrival;
  logic        arrival_fold;
  logic [SLOT_WIDTH - 1:0] fetch_slot;
  logic        fetch_more;
  logic        fetch_clear;
  logic        fetch_issue;
  logic [8:0]  fetch_id;
  logic [8:0]  current_id;
  logic        current_unreached;
  logic [9:0]  current_bottom;
  logic [10:0] column_base;
  node_t       folded_word;
  logic [18:0] fold_area_q;
  logic        fold_top_q;
  logic        fold_left_q;
  logic        fold_right_q;
  logic        reads_in_flight;
  logic [127:29] record;

  // Lowest set bit of 32, found by a tree of halves
  function automatic logic [4:0] lowest_set(input logic [31:0] bits);
    logic       found [6][32];
    logic [4:0] index [6][32];
    for (int i = 0; i < 32; i++) begin
      found[0][i] = bits[i];
      index[0][i] = '0;
    end
    for (int level = 1; level < 6; level++) begin
      for (int j = 0; j < 32; j++) begin
        found[level][j] = 1'b0;
        index[level][j] = '0;
        if (j < (32 >> level)) begin
          found[level][j] = found[level - 1][2 * j] || found[level - 1][2 * j + 1];
          index[level][j] = found[level - 1][2 * j] ? index[level - 1][2 * j]
            : (index[level - 1][2 * j + 1] | 5'(1 << (level - 1)));
        end
      end
    end
    lowest_set = index[5][0];
  endfunction

  // Two or more bits set among 32, by the same tree
  function automatic logic several_set(input logic [31:0] bits);
    logic any [6][32];
    logic two [6][32];
    for (int i = 0; i < 32; i++) begin
      any[0][i] = bits[i];
      two[0][i] = 1'b0;
    end
    for (int level = 1; level < 6; level++) begin
      for (int j = 0; j < 32; j++) begin
        any[level][j] = 1'b0;
        two[level][j] = 1'b0;
        if (j < (32 >> level)) begin
          any[level][j] = any[level - 1][2 * j] || any[level - 1][2 * j + 1];
          two[level][j] = two[level - 1][2 * j] || two[level - 1][2 * j + 1]
            || (any[level - 1][2 * j] && any[level - 1][2 * j + 1]);
        end
      end
    end
    several_set = two[5][0];
  endfunction

  // Area sum, split so that the upper half does not wait for the lower carry
  function automatic logic [18:0] add_area(input logic [18:0] first, input logic [18:0] second);
    logic [10:0] low;
    logic [8:0]  high;
    logic [8:0]  high_carry;
    low = {1'b0, first[9:0]} + {1'b0, second[9:0]};
    high = first[18:10] + second[18:10];
    high_carry = first[18:10] + second[18:10] + 9'd1;
    add_area = {low[10] ? high_carry : high, low[9:0]};
  endfunction

  assign data = node_t'(node_data);
  assign queue_room = queue_count != 2'd2;
  assign retire_idle = state == T_IDLE;
  assign retire_active = state != T_IDLE && state != T_LANE_END;
  assign reads_in_flight = tag1_valid || tag2_valid || tag3_valid || insert_valid;
  assign column_base = {3'(LANE), 8'd0};

  // Groups of 32 that hold a candidate, taken at the start of each pass
  assign unstamped = live_flags & ~stamp_flags;
  assign stamped = live_flags & stamp_flags;
  assign phase_flags = phase_stamped ? stamped : unstamped;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      unstamped_groups[g] = |unstamped[g * 32 +: 32];
    end
  end

  // Next group with a candidate, loaded as the current one runs out
  // The group flags are registered and the slice is loaded a group ahead, so that no cycle searches all 512
  // flags and no empty group costs a cycle.
  assign group_waiting = group_pending != 16'd0;
  assign next_group = 4'(lowest_set({16'd0, group_pending}));
  assign next_slice = phase_flags[{next_group, 5'd0} +: 32];

  // Lowest candidate left in the current group
  assign slice_any = slice != 32'd0;
  assign slice_several = several_set(slice);
  assign slice_index = lowest_set(slice);

  assign found_id = {group, slice_index};
  assign scan_issue = state == T_SCAN && slice_any;

  // Classify each node as its word returns
  // The row tree builder holds the row number, its minimum and the last-row flag until retirement ends.
  assign data_unreached = !tag3_stamped && (data.level >= row_minimum || data.is_alias);
  assign data_candidate = row_last || data_unreached;

  // Register each candidate before it meets the sort buffer, to keep the compares off the read data
  always_ff @(posedge clk) begin
    insert_level <= data.level;
    insert_id <= tag3_id;
    insert_unreached <= data_unreached;
  end

  assign insert = insert_valid;

  always_comb begin
    for (int i = 0; i < SORT_DEPTH; i++) begin
      greater[i] = entry_valid[i] && (entry_level[i] > insert_level
        || (entry_level[i] == insert_level && entry_id[i] < insert_id));
    end
  end

  // Entry being retired
  assign emit_slot = emit_index[SLOT_WIDTH - 1:0];
  assign emit_done = emit_index[SLOT_WIDTH] || !entry_valid[emit_slot];
  assign current_id = entry_id[emit_slot];
  assign current_unreached = entry_unreached[emit_slot];
  assign current_bottom = current_unreached ? row_above : row_number;

  // Read the entries back to back, each word arriving three clocks after its read
  assign arrival = state == T_EMIT && fetch3_valid;
  assign arrival_fold = arrival && !data.is_alias && data.has_parent;

  // An alias or a root leaves in the cycle its word arrives
  assign quick_push = arrival && (data.is_alias || !data.has_parent) && queue_room;

  assign fetch_slot = fetch_index[SLOT_WIDTH - 1:0];
  assign fetch_more = !fetch_index[SLOT_WIDTH] && entry_valid[fetch_slot];
  assign fetch_id = entry_id[fetch_slot];

  // Drop the reads behind an entry that cannot leave at once, and read them again after it
  // A fold writes its parent, which may be one of those entries. The next entry is read beside the last
  // parent read only when it is not the parent, because that read reaches the node table before the fold.
  assign fetch_clear = (arrival && !quick_push) || (state == T_FOLD && !queue_room);

  always_comb begin
    fetch_issue = 1'b0;
    if (state == T_EMIT) begin
      fetch_issue = fetch_more && (!arrival || quick_push);
    end else if (state == T_PARENT_DATA) begin
      fetch_issue = fetch_more && !data.is_alias && fetch_id != parent_id;
    end
  end

  // Fold the retiring node into its surviving parent. The sums are registered, and the parent's word
  // stays in the read register for the cycle after, because no read is issued while the parent read is out.
  always_ff @(posedge clk) begin
    fold_area_q <= add_area(data.area, node_word.area);
    fold_top_q <= node_word.top < data.top;
    fold_left_q <= node_word.left < data.left;
    fold_right_q <= node_word.right > data.right;
  end

  always_comb begin
    folded_word = data;
    folded_word.area = fold_area_q;
    if (fold_top_q) begin
      folded_word.top = node_word.top;
    end
    if (fold_left_q) begin
      folded_word.left = node_word.left;
    end
    if (fold_right_q) begin
      folded_word.right = node_word.right;
    end
  end

  // Node and alias records, built from the read register when a record leaves as its word arrives
  assign record_word = arrival ? data : node_word;

  always_comb begin
    record = '0;
    record[123:120] = row_frame;
    record[119:117] = 3'(LANE);
    record[116:108] = current_id;
    record[97:90] = record_word.level;
    record[60:51] = current_bottom;
    if (record_word.is_alias) begin
      record[127:124] = TYPE_ALIAS;
      record[106:98] = record_word.parent;
    end else begin
      record[127:124] = TYPE_NODE;
      record[107] = record_word.has_parent;
      record[106:98] = record_word.has_parent ? parent_id : 9'd0;
      record[89:71] = record_word.area;
      record[70:61] = record_word.top;
      record[50:40] = column_base | {3'd0, record_word.left};
      record[39:29] = column_base | {3'd0, record_word.right};
    end
  end

  // Port requests
  always_comb begin
    retire_read = 1'b0;
    retire_write = 1'b0;
    retire_id = current_id;
    retire_word = folded_word;
    case (state)
      T_SCAN: begin
        retire_read = scan_issue;
        retire_id = found_id;
      end
      T_EMIT: begin
        retire_read = arrival_fold || fetch_issue;
        retire_id = arrival_fold ? data.parent : fetch_id;
      end
      T_PARENT_DATA: begin
        retire_read = data.is_alias || fetch_issue;
        retire_id = data.is_alias ? data.parent : fetch_id;
      end
      T_FOLD: begin
        retire_write = 1'b1;
        retire_id = parent_id;
      end
      default: begin
        retire_read = 1'b0;
      end
    endcase
  end

  // Record and free requests
  always_comb begin
    queue_push = 1'b0;
    queue_in = record;
    free_set = 1'b0;
    case (state)
      T_EMIT: begin
        queue_push = quick_push;
        free_set = quick_push;
      end
      T_FOLD: begin
        queue_push = queue_room;
        free_set = queue_room;
      end
      T_PUSH: begin
        queue_push = queue_room;
        free_set = queue_room;
      end
      T_LANE_END: begin
        queue_push = queue_room;
        queue_in = '0;
        queue_in[98:95] = TYPE_LANE_END;
        queue_in[94:91] = end_frame;
        queue_in[90:88] = 3'(LANE);
        queue_in[87:78] = end_row;
        queue_in[77] = end_overflow;
        queue_in[76:74] = end_lanes;
        queue_in[73] = end_short;
      end
      default: begin
        queue_push = 1'b0;
      end
    endcase
  end

  assign free_set_id = current_id;

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= T_IDLE;
      row_above <= '0;
      group <= '0;
      slice <= '0;
      group_pending <= '0;
      phase_stamped <= 1'b0;
      dropped <= 1'b0;
      emit_index <= '0;
      fetch_index <= '0;
      fetch1_valid <= 1'b0;
      fetch2_valid <= 1'b0;
      fetch3_valid <= 1'b0;
      parent_id <= '0;
      tag1_valid <= 1'b0;
      tag1_id <= '0;
      tag1_stamped <= 1'b0;
      tag2_valid <= 1'b0;
      tag2_id <= '0;
      tag2_stamped <= 1'b0;
      tag3_valid <= 1'b0;
      tag3_id <= '0;
      tag3_stamped <= 1'b0;
      insert_valid <= 1'b0;
      for (int i = 0; i < SORT_DEPTH; i++) begin
        entry_valid[i] <= 1'b0;
      end
    end else begin
      tag1_valid <= scan_issue;
      tag1_id <= found_id;
      tag1_stamped <= phase_stamped;
      tag2_valid <= tag1_valid;
      tag2_id <= tag1_id;
      tag2_stamped <= tag1_stamped;
      tag3_valid <= tag2_valid;
      tag3_id <= tag2_id;
      tag3_stamped <= tag2_stamped;
      insert_valid <= tag3_valid && data_candidate;

      fetch1_valid <= fetch_issue;
      fetch2_valid <= fetch1_valid && !fetch_clear;
      fetch3_valid <= fetch2_valid && !fetch_clear;
      if (fetch_clear) begin
        fetch_index <= emit_index + 1'd1;
      end else if (fetch_issue) begin
        fetch_index <= fetch_index + 1'd1;
      end

      case (state)
        T_IDLE: begin
          if (retire_start) begin
            row_above <= row_number - 10'd1;
            state <= T_PASS;
          end else if (lane_end_start) begin
            state <= T_LANE_END;
          end
        end

        T_PASS: begin
          group <= '0;
          slice <= '0;
          group_pending <= unstamped_groups;
          phase_stamped <= 1'b0;
          dropped <= 1'b0;
          emit_index <= '0;
          fetch_index <= '0;
          for (int i = 0; i < SORT_DEPTH; i++) begin
            entry_valid[i] <= 1'b0;
          end
          state <= T_SCAN;
        end

        // After the last row the stamped nodes are scanned as well
        // That phase visits all 16 groups, empty ones too, rather than keep a second set of group flags.
        T_SCAN: begin
          if (slice_several) begin
            slice[slice_index] <= 1'b0;
          end else if (group_waiting) begin
            group <= next_group;
            slice <= next_slice;
            group_pending[next_group] <= 1'b0;
          end else if (row_last && !phase_stamped) begin
            phase_stamped <= 1'b1;
            group_pending <= '1;
            slice <= '0;
          end else begin
            slice <= '0;
            state <= T_DRAIN;
          end
        end

        T_DRAIN: begin
          if (!reads_in_flight) begin
            state <= entry_valid[0] ? T_EMIT : T_IDLE;
          end
        end

        T_EMIT: begin
          if (arrival_fold) begin
            parent_id <= data.parent;
            state <= T_PARENT_WAIT1;
          end else if (quick_push) begin
            emit_index <= emit_index + 1'd1;
          end else if (arrival) begin
            state <= T_PUSH;
          end else if (emit_done) begin
            state <= dropped ? T_PASS : T_IDLE;
          end
        end

        T_PARENT_WAIT1: begin
          state <= T_PARENT_WAIT2;
        end

        T_PARENT_WAIT2: begin
          state <= T_PARENT_DATA;
        end

        // Follow aliases to the surviving parent, then fold into it
        T_PARENT_DATA: begin
          if (data.is_alias) begin
            parent_id <= data.parent;
            state <= T_PARENT_WAIT1;
          end else begin
            state <= T_FOLD;
          end
        end

        T_FOLD: begin
          if (queue_room) begin
            emit_index <= emit_index + 1'd1;
            state <= T_EMIT;
          end else begin
            state <= T_PUSH;
          end
        end

        T_PUSH: begin
          if (queue_room) begin
            emit_index <= emit_index + 1'd1;
            state <= T_EMIT;
          end
        end

        T_LANE_END: begin
          if (queue_room) begin
            state <= T_IDLE;
          end
        end

        default: begin
          state <= T_IDLE;
        end
      endcase

      // Keep the best candidates of this pass
      if (insert) begin
        for (int i = 0; i < SORT_DEPTH; i++) begin
          if (!greater[i]) begin
            entry_valid[i] <= i == 0 ? 1'b1 : (greater[i == 0 ? 0 : i - 1] || entry_valid[i == 0 ? 0 : i - 1]);
          end
        end
        if (entry_valid[SORT_DEPTH - 1]) begin
          dropped <= 1'b1;
        end
      end
    end
  end

  // Lane end fields, taken when asked for, because the next frame may start while the record waits for room
  always_ff @(posedge clk) begin
    if (state == T_IDLE && lane_end_start) begin
      end_frame <= row_frame;
      end_row <= row_number;
      end_overflow <= overflow;
      end_lanes <= row_lanes;
      end_short <= short_frame;
    end
  end

  // Clock the node word only when a node arrives
  mtb_clock_gate u_node_clock_gate (
    .clk         (clk),
    .enable      (arrival),
    .test_enable (test_mode),
    .clk_gated   (clk_node)
  );

  always_ff @(posedge clk_node) begin
    node_word <= data;
  end

  // Candidate data
  always_ff @(posedge clk) begin
    if (insert) begin
      for (int i = 0; i < SORT_DEPTH; i++) begin
        if (!greater[i] && (i == 0 || greater[i == 0 ? 0 : i - 1])) begin
          entry_level[i] <= insert_level;
          entry_id[i] <= insert_id;
          entry_unreached[i] <= insert_unreached;
        end else if (!greater[i]) begin
          entry_level[i] <= entry_level[i == 0 ? 0 : i - 1];
          entry_id[i] <= entry_id[i == 0 ? 0 : i - 1];
          entry_unreached[i] <= entry_unreached[i == 0 ? 0 : i - 1];
        end
      end
    end
  end

  // Fold only into a live node, retire only live nodes, and never overfill the queue
  assert property (@(posedge clk) disable iff (!rst_n) !(state == T_FOLD) || live_flags[parent_id]);
  assert property (@(posedge clk) disable iff (!rst_n) !free_set || live_flags[free_set_id]);
  assert property (@(posedge clk) disable iff (!rst_n) !queue_push || queue_room);

  // Record queue, its head always in the first register
  assign rec_valid = queue_count != 2'd0;
  assign rec_data = {queue_first, 29'd0};
  assign queue_pop = rec_valid && rec_ready;

  // Clock each queue register only when it loads
  // A push goes to the first register when that is empty or being emptied, and to the second otherwise.
  assign push_first = queue_push && (queue_count == 2'd0 || (queue_count == 2'd1 && queue_pop));
  assign push_second = queue_push && !push_first;

  mtb_clock_gate u_first_clock_gate (
    .clk         (clk),
    .enable      (queue_pop || push_first),
    .test_enable (test_mode),
    .clk_gated   (clk_first)
  );

  mtb_clock_gate u_second_clock_gate (
    .clk         (clk),
    .enable      (push_second),
    .test_enable (test_mode),
    .clk_gated   (clk_second)
  );

  always_ff @(posedge clk_first) begin
    queue_first <= push_first ? queue_in : queue_second;
  end

  always_ff @(posedge clk_second) begin
    queue_second <= queue_in;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      if (queue_push && !queue_pop) begin
        queue_count <= queue_count + 2'd1;
      end else if (!queue_push && queue_pop) begin
        queue_count <= queue_count - 2'd1;
      end
    end
  end

endmodule
