// Row tree builder

module mtb_row_tree #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         clk_memory,
  input  logic         rst_n,
  input  logic         test_mode,

  // Row slots
  input  logic         row_available,
  input  logic         meta_first,
  input  logic         meta_last,
  input  logic [8:0]   meta_width,
  input  logic [3:0]   meta_frame,
  input  logic [2:0]   meta_lanes,
  output logic         take_row,
  output logic         take_above,
  output logic         release_row,

  // Frame cut
  input  logic         cut_available,
  input  logic [3:0]   cut_frame,
  input  logic [2:0]   cut_lanes,
  output logic         take_cut,

  // Column stream
  input  logic         atom_valid,
  input  logic [7:0]   atom_current,
  input  logic [7:0]   atom_above,
  output logic         atom_pop,
  output logic         map_start,
  output logic [8:0]   map_width,
  input  logic         map_valid,
  input  logic [8:0]   map_id,
  output logic         map_pop,
  output logic         map_write,
  output logic [7:0]   map_write_column,
  output logic [8:0]   map_write_id,

  // Node operations, registered toward the node engine
  output logic         command_valid,
  output logic [2:0]   command_op,
  output logic [8:0]   command_a,
  output logic [7:0]   command_a_level,
  output logic [8:0]   command_b,
  output logic [7:0]   command_b_level,
  output logic         command_has_b,
  output logic [8:0]   command_count,
  output logic [7:0]   command_left,
  output logic [7:0]   command_right,
  output logic [9:0]   command_row,
  output logic         command_limited,
  output logic [7:0]   command_floor,
  input  logic         engine_idle,
  input  logic         command_ready,
  input  logic         result_valid,
  input  logic [8:0]   result_id,
  input  logic         left_covered,
  output logic         stamp_clear,

  // Free map
  input  logic         free_set,
  input  logic [8:0]   free_set_id,
  output logic [511:0] live_flags,

  // Retirement
  output logic         retire_start,
  output logic         lane_end_start,
  output logic [9:0]   row_number,
  output logic [7:0]   row_minimum,
  output logic         row_last,
  output logic [3:0]   row_frame,
  output logic [2:0]   row_lanes,
  output logic         overflow,
  output logic         short_frame,
  input  logic         retire_idle,

  // Seam entries
  output logic         seam_left_push,
  output logic         seam_right_push,
  output logic [33:0]  seam_entry,
  input  logic         seam_left_room,
  input  logic         seam_right_room,

  output logic         busy
);

  localparam logic [2:0] OP_CREATE = 3'd1;
  localparam logic [2:0] OP_CANON = 3'd2;
  localparam logic [2:0] OP_CLOSE = 3'd3;
  localparam logic [2:0] OP_MERGE = 3'd4;
  localparam logic [2:0] OP_ROOT = 3'd5;

  typedef enum logic [4:0] {
    R_IDLE,
    R_COLUMN,
    R_CLOSE_LOOP,
    R_COVER,
    R_OPEN,
    R_INHERIT,
    R_CANON_WAIT,
    R_OPEN_DONE,
    R_MERGE,
    R_STORE,
    R_RELEASE_ABOVE,
    R_RELEASE_CURRENT,
    R_END_CLOSE,
    R_ROOT,
    R_RETIRE,
    R_RETIRE_WAIT,
    R_FRAME_END,
    R_SKIP,
    R_CUT
  } state_t;

  typedef enum logic [2:0] {
    SECOND_EMPTY,
    SECOND_VALID,
    SECOND_FIND,
    SECOND_READ,
    SECOND_WAIT,
    SECOND_WAIT2,
    SECOND_DATA
  } second_t;

  // Flags of a column, worked out from the window before the column is taken
  typedef struct packed {
    logic       above_top;
    logic       at_top;
    logic [2:0] exists;
    logic [2:0] implied;
    logic       inherit;
    logic [1:0] inherit_index;
  } flags_t;

  state_t      state;

  // Row registers
  logic        has_above;
  logic [8:0]  width;
  logic [7:0]  last_column;
  logic [9:0]  row;
  logic [7:0]  previous_minimum;
  logic [7:0]  column;
  logic        column_first;
  logic        column_end;
  logic        frame_rows;

  // Column window: left (c - 1), middle (c) and right (c + 1)
  logic [7:0]  left_current;
  logic [7:0]  left_above;
  logic [8:0]  left_id;
  logic        middle_valid;
  logic [7:0]  middle_current;
  logic [7:0]  middle_above;
  logic [8:0]  middle_id;
  logic        right_valid;
  logic [7:0]  right_current;
  logic [7:0]  right_above;
  logic [8:0]  right_id;
  logic [8:0]  loaded;
  logic [1:0]  ahead_count;
  logic        ahead_head;
  logic        ahead_tail;
  logic [7:0]  ahead_current [2];
  logic [7:0]  ahead_above [2];
  logic [8:0]  ahead_id [2];
  logic        ahead_push;
  logic        ahead_pop;
  flags_t      flags;
  logic        flags_valid;

  // Level stack
  logic        top_valid;
  logic [7:0]  top_level;
  logic [8:0]  top_id;
  logic [7:0]  top_left;
  logic        top_left_done;
  logic [8:0]  top_count;
  second_t     second_state;
  logic [7:0]  second_level;
  logic [8:0]  second_id;
  logic [6:0]  second_count;
  logic [255:0] open_levels;
  logic        open_clear;
  logic [7:0]  highest_open;
  logic        any_open;
  logic        stack_enable_q;
  logic        stack_write_q;
  logic [7:0]  stack_address_q;
  logic [15:0] stack_data_q;
  logic [15:0] stack_read_data;
  logic [15:0] stack_read_q;
  logic        push_q;
  logic [7:0]  push_level_q;

  // Column work
  logic        open_push;
  logic [7:0]  open_left;
  logic        open_left_done;
  logic [8:0]  open_id;
  logic        cover_flush;
  logic [1:0]  merge_next;
  logic [8:0]  pair0_a;
  logic [8:0]  pair0_b;
  logic        pair0_valid;
  logic [8:0]  pair1_a;
  logic [8:0]  pair1_b;
  logic        pair1_valid;

  // Free map
  logic [511:0] free_q;
  logic [7:0]   group_any_q;
  logic [5:0]   group_index_q [8];
  logic [8:0]   free_id_q;
  logic         free_any_q;
  logic         free_changed_1;
  logic         free_changed_2;
  logic         allocate;
  logic         free_all;
  logic [8:0]   free_update_id;

  // Combinational decisions
  logic        engine_free;
  logic        slot_free;
  logic        canon_done;
  logic        issue;
  logic        incoming_ready;
  logic        advance;
  logic        load_middle;
  logic        load_right;
  logic        window_ready;
  logic [7:0]  value;
  logic [8:0]  neighbor_id [3];
  logic [8:0]  picked_id;
  logic [7:0]  picked_value;
  logic [8:0]  inherit_id;
  flags_t      flags_now;
  flags_t      flags_next;
  logic        flags_next_valid;
  logic [2:0]  merge_needed;
  logic        merge_any;
  logic [1:0]  merge_pick;
  logic        seam_left_here;
  logic        seam_right_here;
  logic        seam_room;
  logic        cut_left;
  logic        cut_right;
  logic        cut_room;
  logic        cut_push;
  logic        store_now;
  logic        free_valid;
  logic        stack_push;
  logic        stack_pop;
  logic [7:0]  highest_open_next;
  logic        any_open_next;
  logic [2:0]  command_op_next;
  logic [8:0]  command_a_next;
  logic [7:0]  command_a_level_next;
  logic [8:0]  command_b_next;
  logic [7:0]  command_b_level_next;
  logic        command_has_b_next;
  logic [7:0]  command_left_next;
  logic [7:0]  command_right_next;
  logic        command_limited_next;

  // Lowest of two values
  function automatic logic [7:0] lower(input logic [7:0] first, input logic [7:0] second);
    lower = first < second ? first : second;
  endfunction

  // Flags of column c from its window
  function automatic flags_t column_flags(input logic [7:0] current_left, input logic [7:0] current,
                                          input logic [7:0] above_left, input logic [7:0] above,
                                          input logic [7:0] above_right, input logic first_column,
                                          input logic last, input logic above_row);
    logic [7:0] values [3];
    column_flags.above_top = current > current_left;
    column_flags.at_top = current == current_left;
    column_flags.exists = {above_row && !last, above_row, above_row && !first_column};

    // Merges implied by the left pixel or by the pixel straight above
    column_flags.implied[0] = !first_column && current_left >= lower(current, above_left);
    column_flags.implied[1] = !first_column
      && (current_left >= lower(current, above) || above_left >= lower(current, above));
    column_flags.implied[2] = above >= lower(current, above_right);

    // First neighbor above at the pixel's value
    values[0] = above_left;
    values[1] = above;
    values[2] = above_right;
    column_flags.inherit = 1'b0;
    column_flags.inherit_index = '0;
    for (int j = 2; j >= 0; j--) begin
      if (column_flags.exists[j] && values[j] == current) begin
        column_flags.inherit = 1'b1;
        column_flags.inherit_index = 2'(j);
      end
    end
  endfunction

  // Lowest set bit of 64, found by a tree of halves
  function automatic logic [5:0] lowest_set(input logic [63:0] bits);
    logic       found [7][64];
    logic [5:0] index [7][64];
    for (int i = 0; i < 64; i++) begin
      found[0][i] = bits[i];
      index[0][i] = '0;
    end
    for (int level = 1; level < 7; level++) begin
      for (int j = 0; j < 64; j++) begin
        found[level][j] = 1'b0;
        index[level][j] = '0;
        if (j < (64 >> level)) begin
          found[level][j] = found[level - 1][2 * j] || found[level - 1][2 * j + 1];
          index[level][j] = found[level - 1][2 * j] ? index[level - 1][2 * j]
            : (index[level - 1][2 * j + 1] | 6'(1 << (level - 1)));
        end
      end
    end
    lowest_set = index[6][0];
  endfunction

  // Highest set bit of 256, found by a tree of halves
  function automatic logic [7:0] highest_set(input logic [255:0] bits);
    logic       found [9][256];
    logic [7:0] index [9][256];
    for (int i = 0; i < 256; i++) begin
      found[0][i] = bits[i];
      index[0][i] = '0;
    end
    for (int level = 1; level < 9; level++) begin
      for (int j = 0; j < 256; j++) begin
        found[level][j] = 1'b0;
        index[level][j] = '0;
        if (j < (256 >> level)) begin
          found[level][j] = found[level - 1][2 * j] || found[level - 1][2 * j + 1];
          index[level][j] = found[level - 1][2 * j + 1] ? (index[level - 1][2 * j + 1] | 8'(1 << (level - 1)))
            : index[level - 1][2 * j];
        end
      end
    end
    highest_set = index[8][0];
  endfunction

  // Columns wait in a queue of two ahead of the window, so that taking them from the buffers does not
  // wait for the column decision. The queue moves pointers and not data, to keep the store decision off
  // its data registers.
  assign ahead_push = ahead_count != 2'd2 && atom_valid && (!has_above || map_valid) && loaded != width;
  assign atom_pop = ahead_push;
  assign map_pop = has_above && ahead_push;

  // Window loading
  assign incoming_ready = ahead_count != 2'd0;
  assign window_ready = middle_valid && (right_valid || column == last_column);
  assign load_middle = !advance && !middle_valid && incoming_ready;
  assign load_right = advance ? incoming_ready : (middle_valid && !right_valid && incoming_ready);
  assign ahead_pop = load_middle || load_right;

  assign value = middle_current;
  assign neighbor_id[0] = left_id;
  assign neighbor_id[1] = middle_id;
  assign neighbor_id[2] = right_id;
  assign picked_id = merge_pick == 2'd0 ? left_id : (merge_pick == 2'd1 ? middle_id : right_id);
  assign picked_value = merge_pick == 2'd0 ? left_above : (merge_pick == 2'd1 ? middle_above : right_above);
  assign inherit_id = flags.inherit_index == 2'd0 ? left_id : (flags.inherit_index == 2'd1 ? middle_id : right_id);

  // Flags of this column, and of the next one as the window moves on
  assign flags_now = column_flags(left_current, middle_current, left_above, middle_above, right_above,
    column_first, column == last_column, has_above);
  assign flags_next = column_flags(middle_current, right_current, middle_above, right_above, ahead_above[ahead_head],
    1'b0, column + 8'd1 == last_column, has_above);
  assign flags_next_valid = column + 8'd1 == last_column || load_right;

  // Merges still needed with the row above
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      merge_needed[j] = flags.exists[j] && !flags.implied[j] && neighbor_id[j] != top_id
        && !(pair0_valid && pair0_a == neighbor_id[j] && pair0_b == top_id)
        && !(pair1_valid && pair1_a == neighbor_id[j] && pair1_b == top_id);
    end
  end

  always_comb begin
    merge_any = 1'b0;
    merge_pick = '0;
    for (int j = 2; j >= 0; j--) begin
      if (merge_needed[j] && 2'(j) >= merge_next) begin
        merge_any = 1'b1;
        merge_pick = 2'(j);
      end
    end
  end

  // Seam entries at the stripe edges
  assign seam_left_here = LANE > 0 && column_first;
  assign seam_right_here = 32'(LANE) < 32'(row_lanes) - 32'd1 && column_end;
  assign seam_room = (!seam_left_here || seam_left_room) && (!seam_right_here || seam_right_room);
  assign seam_entry = {state == R_CUT, row_frame, row_last, !overflow, row, value, overflow ? 9'd0 : top_id};

  // Seam end entries of a cut stripe
  assign cut_left = LANE > 0;
  assign cut_right = 32'(LANE) < 32'(row_lanes) - 32'd1;
  assign cut_room = (!cut_left || seam_left_room) && (!cut_right || seam_right_room);
  assign cut_push = state == R_CUT && cut_room;

  // The engine is free once it has taken the last command and finished it. A new command may wait in
  // the command registers while the engine works, so the row runs up to one command ahead.
  assign engine_free = engine_idle && !command_valid;
  assign slot_free = command_ready || !command_valid;
  assign canon_done = result_valid && !command_valid;

  // Store the column and move on
  always_comb begin
    store_now = 1'b0;
    case (state)
      R_COLUMN: begin
        store_now = flags_valid && !column_first && flags.at_top && merge_needed == 3'd0 && seam_room;
      end
      R_MERGE: begin
        store_now = !merge_any && seam_room;
      end
      R_STORE: begin
        store_now = seam_room;
      end
      R_SKIP: begin
        store_now = flags_valid && seam_room;
      end
      default: begin
        store_now = 1'b0;
      end
    endcase
  end

  assign advance = store_now;
  assign seam_left_push = (store_now && seam_left_here) || (cut_push && cut_left);
  assign seam_right_push = (store_now && seam_right_here) || (cut_push && cut_right);
  assign map_write = store_now && state != R_SKIP;
  assign map_write_column = column;
  assign map_write_id = top_id;

  // A node that the new top covers keeps only its ID and a count of up to 127 in the stack. Its
  // pixels and columns go to the node table first when the count does not fit or when the table
  // may not yet hold its left column.
  assign cover_flush = !column_first && (!top_left_done || top_count[8:7] != 2'd0);

  // Stack moves
  assign free_valid = !free_changed_1 && !free_changed_2;
  assign stack_push = (state == R_OPEN_DONE || (state == R_CANON_WAIT && canon_done)) && open_push && top_valid
    && (second_state == SECOND_VALID || second_state == SECOND_EMPTY);
  assign stack_pop = slot_free && second_state == SECOND_VALID
    && ((state == R_CLOSE_LOOP && second_level >= value) || state == R_END_CLOSE);

  // Next command

  always_comb begin
    issue = 1'b0;
    command_op_next = OP_CLOSE;
    command_a_next = top_id;
    command_a_level_next = top_level;
    command_b_next = second_id;
    command_b_level_next = second_level;
    command_has_b_next = 1'b1;
    command_left_next = top_left;
    command_right_next = column - 8'd1;
    command_limited_next = 1'b0;
    allocate = 1'b0;
    case (state)
      R_CLOSE_LOOP: begin
        issue = slot_free && second_state == SECOND_VALID && second_level >= value;
      end

      R_COVER: begin
        issue = slot_free;
        command_has_b_next = 1'b0;
      end

      R_OPEN: begin
        if (!flags.inherit && slot_free && free_valid && free_any_q) begin
          issue = 1'b1;
          command_op_next = OP_CREATE;
          command_a_next = free_id_q;
          command_a_level_next = value;
          command_left_next = open_left;
          allocate = 1'b1;
        end
      end

      R_INHERIT: begin
        issue = slot_free;
        command_op_next = OP_CANON;
        command_a_next = open_id;
        command_left_next = open_left;
      end

      R_CANON_WAIT: begin
        issue = !open_push && canon_done;
        command_b_next = result_id;
        command_b_level_next = value;
      end

      R_OPEN_DONE: begin
        issue = !open_push && slot_free;
        command_b_next = open_id;
        command_b_level_next = value;
      end

      R_MERGE: begin
        issue = slot_free && merge_any;
        command_op_next = OP_MERGE;
        command_a_next = picked_id;
        command_a_level_next = picked_value;
        command_b_next = top_id;
        command_b_level_next = top_level;
        command_limited_next = 1'b1;
      end

      R_END_CLOSE: begin
        issue = slot_free && (second_state == SECOND_VALID || second_state == SECOND_EMPTY);
        command_has_b_next = second_state == SECOND_VALID;
        command_right_next = last_column;
      end

      R_ROOT: begin
        issue = slot_free;
        command_op_next = OP_ROOT;
      end

      default: begin
        issue = 1'b0;
      end
    endcase
  end

  // The row number changes only while the engine rests, so commands take it straight from the row register
  assign command_row = row;

  // Command registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_op <= OP_CLOSE;
      command_a <= '0;
      command_a_level <= '0;
      command_b <= '0;
      command_b_level <= '0;
      command_has_b <= 1'b0;
      command_count <= '0;
      command_left <= '0;
      command_right <= '0;
      command_limited <= 1'b0;
      command_floor <= '0;
    end else begin
      if (command_valid && command_ready) begin
        command_valid <= 1'b0;
      end
      if (issue) begin
        command_valid <= 1'b1;
        command_op <= command_op_next;
        command_a <= command_a_next;
        command_a_level <= command_a_level_next;
        command_b <= command_b_next;
        command_b_level <= command_b_level_next;
        command_has_b <= command_has_b_next;
        command_count <= top_count;
        command_left <= command_left_next;
        command_right <= command_right_next;
        command_limited <= command_limited_next;
        command_floor <= row == 10'd0 ? top_level : lower(top_level, previous_minimum);
      end
    end
  end

  // Row and column control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= R_IDLE;
      has_above <= 1'b0;
      width <= '0;
      last_column <= '0;
      row <= '0;
      previous_minimum <= '0;
      column <= '0;
      row_last <= 1'b0;
      row_frame <= '0;
      row_lanes <= '0;
      overflow <= 1'b0;
      short_frame <= 1'b0;
      frame_rows <= 1'b0;
      top_valid <= 1'b0;
      top_level <= '0;
      top_id <= '0;
      top_left <= '0;
      top_left_done <= 1'b0;
      top_count <= '0;
      open_push <= 1'b0;
      open_left <= '0;
      open_left_done <= 1'b0;
      open_id <= '0;
      merge_next <= '0;
      pair0_valid <= 1'b0;
      pair1_valid <= 1'b0;
      pair0_a <= '0;
      pair0_b <= '0;
      pair1_a <= '0;
      pair1_b <= '0;
    end else begin
      case (state)
        R_IDLE: begin
          if (cut_available) begin
            row_frame <= cut_frame;
            row_lanes <= cut_lanes;
            short_frame <= 1'b1;
            state <= R_CUT;
          end else if (row_available) begin
            frame_rows <= 1'b1;
            has_above <= !meta_first;
            width <= meta_width;
            last_column <= 8'(meta_width - 9'd1);
            row_last <= meta_last;
            row_frame <= meta_frame;
            row_lanes <= meta_lanes;
            column <= '0;
            top_valid <= 1'b0;
            pair0_valid <= 1'b0;
            pair1_valid <= 1'b0;
            if (meta_first) begin
              row <= '0;
              overflow <= 1'b0;
              short_frame <= 1'b0;
              state <= R_COLUMN;
            end else begin
              row <= row + 10'd1;
              state <= overflow ? R_SKIP : R_COLUMN;
            end
          end
        end

        // Decide the column's stack work
        R_COLUMN: begin
          if (flags_valid) begin
            merge_next <= '0;
            if (column_first || flags.above_top) begin
              open_push <= 1'b1;
              open_left <= column;
              state <= cover_flush ? R_COVER : R_OPEN;
            end else if (flags.at_top) begin
              top_count <= top_count + 9'd1;
              if (store_now) begin
                column <= column + 8'd1;
                if (column == last_column) begin
                  state <= R_RELEASE_ABOVE;
                end
              end else if (merge_needed != 3'd0) begin
                state <= R_MERGE;
              end else begin
                state <= R_STORE;
              end
            end else begin
              state <= R_CLOSE_LOOP;
            end
          end
        end

        // Close the top until the stack reaches the pixel's value
        R_CLOSE_LOOP: begin
          if (second_state == SECOND_VALID && second_level >= value) begin
            // The node table already holds the left column of a node from the stack, so any
            // column inside its run serves for its closing.
            if (issue) begin
              top_level <= second_level;
              top_id <= second_id;
              top_left <= command_right_next;
              top_left_done <= 1'b1;
              top_count <= {2'd0, second_count};
              if (second_level == value) begin
                top_count <= {2'd0, second_count} + 9'd1;
                state <= R_MERGE;
              end
            end
          end else if (second_state == SECOND_VALID || second_state == SECOND_EMPTY) begin
            // The new node starts at this column. Its run's left column reaches it from the
            // closing node, its child, when that node retires and folds into it.
            open_push <= 1'b0;
            open_left <= column;
            state <= R_OPEN;
          end
        end

        // Move the covered top's pixels and columns to the node table
        R_COVER: begin
          if (issue) begin
            top_count <= '0;
            top_left_done <= 1'b1;
            state <= R_OPEN;
          end
        end

        R_OPEN: begin
          if (flags.inherit) begin
            open_id <= inherit_id;
            state <= R_INHERIT;
          end else if (slot_free && free_valid) begin
            if (free_any_q) begin
              open_id <= free_id_q;
              open_left_done <= 1'b1;
              state <= R_OPEN_DONE;
            end else begin
              overflow <= 1'b1;
              state <= R_SKIP;
            end
          end
        end

        R_INHERIT: begin
          if (issue) begin
            state <= R_CANON_WAIT;
          end
        end

        // Push the old top or close it in the clock that the canonical ID arrives, as in R_OPEN_DONE.
        // A push waits there for the stack's second entry.
        R_CANON_WAIT: begin
          if (canon_done) begin
            open_id <= result_id;
            open_left_done <= left_covered;
            if (open_push && !stack_push && top_valid) begin
              state <= R_OPEN_DONE;
            end else begin
              top_valid <= 1'b1;
              top_level <= value;
              top_id <= result_id;
              top_left <= open_left;
              top_left_done <= !open_push || left_covered;
              top_count <= 9'd1;
              state <= R_MERGE;
            end
          end
        end

        R_OPEN_DONE: begin
          if (open_push) begin
            if (stack_push || !top_valid) begin
              top_valid <= 1'b1;
              top_level <= value;
              top_id <= open_id;
              top_left <= open_left;
              top_left_done <= open_left_done;
              top_count <= 9'd1;
              state <= R_MERGE;
            end
          end else if (issue) begin
            top_level <= value;
            top_id <= open_id;
            top_left <= open_left;
            top_left_done <= 1'b1;
            top_count <= 9'd1;
            state <= R_MERGE;
          end
        end

        // Merge with the row above, one neighbor at a time
        R_MERGE: begin
          if (store_now) begin
            column <= column + 8'd1;
            state <= column == last_column ? R_RELEASE_ABOVE : R_COLUMN;
          end else if (issue) begin
            pair0_valid <= pair1_valid;
            pair0_a <= pair1_a;
            pair0_b <= pair1_b;
            pair1_valid <= 1'b1;
            pair1_a <= command_a_next;
            pair1_b <= command_b_next;
            merge_next <= merge_pick + 2'd1;
          end
        end

        R_STORE: begin
          if (store_now) begin
            column <= column + 8'd1;
            state <= column == last_column ? R_RELEASE_ABOVE : R_COLUMN;
          end
        end

        R_RELEASE_ABOVE: begin
          state <= R_RELEASE_CURRENT;
        end

        R_RELEASE_CURRENT: begin
          if (overflow) begin
            state <= row_last ? R_FRAME_END : R_IDLE;
          end else begin
            state <= R_END_CLOSE;
          end
        end

        // Close the open nodes from the top down
        R_END_CLOSE: begin
          if (issue) begin
            if (second_state == SECOND_VALID) begin
              top_level <= second_level;
              top_id <= second_id;
              top_left <= last_column;
              top_count <= {2'd0, second_count};
            end else begin
              state <= R_ROOT;
            end
          end
        end

        R_ROOT: begin
          if (issue) begin
            previous_minimum <= top_level;
            state <= R_RETIRE;
          end
        end

        R_RETIRE: begin
          if (engine_free && retire_idle) begin
            state <= R_RETIRE_WAIT;
          end
        end

        R_RETIRE_WAIT: begin
          if (retire_idle) begin
            state <= row_last ? R_FRAME_END : R_IDLE;
          end
        end

        R_FRAME_END: begin
          if (retire_idle) begin
            frame_rows <= 1'b0;
            state <= R_IDLE;
          end
        end

        // End a cut stripe after the last row that it built
        // The row was retired as an inner row, so a second pass as after a last row retires the rest with
        // that row as their bottom. A lane that built no row reports row 1023.
        R_CUT: begin
          if (cut_room) begin
            if (!frame_rows) begin
              row <= 10'h3ff;
              overflow <= 1'b0;
              state <= R_FRAME_END;
            end else if (overflow) begin
              state <= R_FRAME_END;
            end else begin
              row_last <= 1'b1;
              state <= R_RETIRE;
            end
          end
        end

        // Pass the columns of a row after an overflow
        R_SKIP: begin
          if (store_now) begin
            column <= column + 8'd1;
            if (column == last_column) begin
              state <= R_RELEASE_ABOVE;
            end
          end
        end

        default: begin
          state <= R_IDLE;
        end
      endcase
    end
  end

  // Column position flags, registered beside the counter to keep the compares off the store path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_first <= 1'b1;
      column_end <= 1'b0;
    end else if (take_row) begin
      column_first <= 1'b1;
      column_end <= 1'b0;
    end else if (advance) begin
      column_first <= 1'b0;
      column_end <= column == 8'd254;
    end
  end

  // Row handshakes
  assign take_row = state == R_IDLE && row_available && !cut_available;
  assign take_cut = state == R_IDLE && cut_available;
  assign take_above = !meta_first;
  assign map_start = take_row && !meta_first;
  assign map_width = meta_width;
  assign release_row = (state == R_RELEASE_ABOVE && has_above) || (state == R_RELEASE_CURRENT && row_last)
    || (cut_push && frame_rows);
  assign stamp_clear = take_row;
  assign retire_start = state == R_RETIRE && engine_free && retire_idle;
  assign lane_end_start = state == R_FRAME_END && retire_idle;
  assign free_all = (lane_end_start && overflow) || (take_row && meta_first);
  assign row_number = row;
  assign row_minimum = top_level;
  assign busy = state != R_IDLE;

  // Column window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      middle_valid <= 1'b0;
      right_valid <= 1'b0;
      loaded <= '0;
      ahead_count <= '0;
      ahead_head <= 1'b0;
      ahead_tail <= 1'b0;
      flags_valid <= 1'b0;
      flags <= '0;
    end else begin
      if (take_row) begin
        middle_valid <= 1'b0;
        right_valid <= 1'b0;
        loaded <= '0;
        ahead_count <= '0;
        ahead_head <= 1'b0;
        ahead_tail <= 1'b0;
        flags_valid <= 1'b0;
      end else begin
        if (ahead_push) begin
          loaded <= loaded + 9'd1;
          ahead_tail <= !ahead_tail;
        end
        if (ahead_pop) begin
          ahead_head <= !ahead_head;
        end
        if (ahead_push && !ahead_pop) begin
          ahead_count <= ahead_count + 2'd1;
        end else if (!ahead_push && ahead_pop) begin
          ahead_count <= ahead_count - 2'd1;
        end
        if (advance) begin
          middle_valid <= right_valid;
          right_valid <= load_right;
          flags <= flags_next;
          flags_valid <= flags_next_valid;
        end else begin
          if (load_middle) begin
            middle_valid <= 1'b1;
          end else if (load_right) begin
            right_valid <= 1'b1;
          end
          flags <= flags_now;
          flags_valid <= window_ready;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      left_current <= middle_current;
      left_above <= middle_above;
      left_id <= middle_id;
      middle_current <= right_current;
      middle_above <= right_above;
      middle_id <= right_id;
    end else if (load_middle) begin
      middle_current <= ahead_current[ahead_head];
      middle_above <= ahead_above[ahead_head];
      middle_id <= ahead_id[ahead_head];
    end
    if (load_right) begin
      right_current <= ahead_current[ahead_head];
      right_above <= ahead_above[ahead_head];
      right_id <= ahead_id[ahead_head];
    end

    // Queue ahead of the window
    if (ahead_push) begin
      ahead_current[ahead_tail] <= atom_current;
      ahead_above[ahead_tail] <= atom_above;
      ahead_id[ahead_tail] <= map_id;
    end
  end

  // Highest open level below the top
  assign highest_open_next = highest_set(open_levels);
  assign any_open_next = open_levels != 256'd0;

  // Open levels, in groups of 64 with a clock gate each
  // A push sets its level's bit a clock later, a pop clears the second entry's bit and a new row clears them
  // all. Only a group that one of these reaches is clocked.
  assign open_clear = !stack_push && stack_pop;

  for (genvar group = 0; group < 4; group++) begin : gen_open_group
    logic        set;
    logic        clear;
    logic        clk_group;
    logic [63:0] bits;

    assign set = push_q && push_level_q[7:6] == 2'(group);
    assign clear = open_clear && second_level[7:6] == 2'(group);

    mtb_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (take_row || set || clear),
      .test_enable (test_mode),
      .clk_gated   (clk_group)
    );

    always_ff @(posedge clk_group or negedge rst_n) begin
      if (!rst_n) begin
        bits <= '0;
      end else if (take_row) begin
        bits <= '0;
      end else begin
        if (set) begin
          bits[push_level_q[5:0]] <= 1'b1;
        end
        if (clear) begin
          bits[second_level[5:0]] <= 1'b0;
        end
      end
    end

    assign open_levels[group * 64 +: 64] = bits;
  end

  // Second entry of the stack, refetched after each pop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_state <= SECOND_EMPTY;
      second_level <= '0;
      second_id <= '0;
      second_count <= '0;
      highest_open <= '0;
      any_open <= 1'b0;
      push_q <= 1'b0;
      push_level_q <= '0;
      stack_enable_q <= 1'b0;
      stack_write_q <= 1'b0;
      stack_address_q <= '0;
      stack_data_q <= '0;
    end else begin
      highest_open <= highest_open_next;
      any_open <= any_open_next;
      stack_enable_q <= 1'b0;
      stack_write_q <= 1'b0;
      push_q <= stack_push;
      push_level_q <= top_level;
      if (take_row) begin
        second_state <= SECOND_EMPTY;
      end else if (stack_push) begin
        second_state <= SECOND_VALID;
        second_level <= top_level;
        second_id <= top_id;
        second_count <= top_count[6:0];
        stack_enable_q <= 1'b1;
        stack_write_q <= 1'b1;
        stack_address_q <= top_level;
        stack_data_q <= {top_count[6:0], top_id};
      end else if (stack_pop) begin
        second_state <= SECOND_FIND;
      end else begin
        case (second_state)
          SECOND_FIND: begin
            second_state <= SECOND_READ;
          end
          SECOND_READ: begin
            if (any_open) begin
              second_level <= highest_open;
              stack_enable_q <= 1'b1;
              stack_address_q <= highest_open;
              second_state <= SECOND_WAIT;
            end else begin
              second_state <= SECOND_EMPTY;
            end
          end
          SECOND_WAIT: begin
            second_state <= SECOND_WAIT2;
          end
          SECOND_WAIT2: begin
            second_state <= SECOND_DATA;
          end
          SECOND_DATA: begin
            second_id <= stack_read_q[8:0];
            second_count <= stack_read_q[15:9];
            second_state <= SECOND_VALID;
          end
          default: begin
          end
        endcase
      end
    end
  end

  mtb_sram_1p_256x16 u_level_stack (
    .clk        (clk_memory),
    .enable     (stack_enable_q),
    .write      (stack_write_q),
    .address    (stack_address_q),
    .write_data (stack_data_q),
    .read_data  (stack_read_data)
  );

  // Capture read data at the macro
  always_ff @(posedge clk) begin
    stack_read_q <= stack_read_data;
  end

  // Free map, in groups of 64 with a clock gate each
  // A group is clocked only when an update falls into it or the whole map is freed, which is rare on the
  // workload, so most of the map's flops see no clock edge.
  for (genvar group = 0; group < 8; group++) begin : gen_free_group
    logic       load;
    logic       clk_group;
    logic [63:0] bits;

    assign load = free_all || ((allocate || free_set) && free_update_id[8:6] == 3'(group));

    mtb_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_mode),
      .clk_gated   (clk_group)
    );

    always_ff @(posedge clk_group or negedge rst_n) begin
      if (!rst_n) begin
        bits <= '1;
      end else if (free_all) begin
        bits <= '1;
      end else begin
        bits[free_update_id[5:0]] <= free_set;
      end
    end

    assign free_q[group * 64 +: 64] = bits;
  end

  // Lowest free ID
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_changed_1 <= 1'b0;
      free_changed_2 <= 1'b0;
      group_any_q <= '1;
      free_id_q <= '0;
      free_any_q <= 1'b1;
      for (int g = 0; g < 8; g++) begin
        group_index_q[g] <= '0;
      end
    end else begin
      free_changed_1 <= allocate || free_set || free_all;
      free_changed_2 <= free_changed_1;

      // First stage: lowest free bit of each group of 64
      for (int g = 0; g < 8; g++) begin
        group_any_q[g] <= |free_q[g * 64 +: 64];
        group_index_q[g] <= lowest_set(free_q[g * 64 +: 64]);
      end

      // Second stage: lowest group
      free_any_q <= |group_any_q;
      free_id_q <= '0;
      for (int g = 7; g >= 0; g--) begin
        if (group_any_q[g]) begin
          free_id_q <= {3'(g), group_index_q[g]};
        end
      end
    end
  end

  // Allocate only free IDs and free only live ones
  assert property (@(posedge clk) disable iff (!rst_n) !allocate || (free_q[free_id_q] && !free_set));
  assert property (@(posedge clk) disable iff (!rst_n) !free_set || !free_q[free_set_id]);

  // Issue only into an empty command slot, and push only onto a settled stack
  assert property (@(posedge clk) disable iff (!rst_n) !issue || slot_free);
  assert property (@(posedge clk) disable iff (!rst_n) !stack_push || (!stack_pop && !push_q));

  // Position flags follow the column counter
  assert property (@(posedge clk) disable iff (!rst_n)
    !store_now || (column_first == (column == 8'd0) && column_end == (column == 8'd255)));

  // Push only counts that fit the stack word
  assert property (@(posedge clk) disable iff (!rst_n) !stack_push || top_count[8:7] == 2'd0);

  // Allocation and retirement never meet, so one decoder serves both
  assign free_update_id = free_set ? free_set_id : free_id_q;
  assign live_flags = ~free_q;

endmodule
