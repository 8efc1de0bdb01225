// Vertical merge

module mtb_merge (
  input  logic        clk,
  input  logic        clk_node_table,
  input  logic        clk_row_map,
  input  logic        rst_n,
  input  logic        test_mode,

  // Node operations from the row tree builder
  input  logic        command_valid,
  input  logic [2:0]  command_op,
  input  logic [8:0]  command_a,
  input  logic [7:0]  command_a_level,
  input  logic [8:0]  command_b,
  input  logic [7:0]  command_b_level,
  input  logic        command_has_b,
  input  logic [8:0]  command_count,
  input  logic [7:0]  command_left,
  input  logic [7:0]  command_right,
  input  logic [9:0]  command_row,
  input  logic        command_limited,
  input  logic [7:0]  command_floor,
  output logic        engine_idle,
  output logic        command_ready,
  output logic        result_valid,
  output logic [8:0]  result_id,
  output logic        left_covered,

  // Stamp flags
  input  logic         stamp_clear,
  output logic [511:0] stamp_flags,

  // Node table port for retirement
  input  logic        retire_active,
  input  logic        retire_read,
  input  logic        retire_write,
  input  logic [8:0]  retire_id,
  input  logic [63:0] retire_word,
  output logic [63:0] node_data,

  // Row map
  input  logic        map_start,
  input  logic [8:0]  map_width,
  output logic        map_valid,
  output logic [8:0]  map_id,
  input  logic        map_pop,
  input  logic        map_write,
  input  logic [7:0]  map_write_column,
  input  logic [8:0]  map_write_id
);

  localparam logic [2:0] OP_CREATE = 3'd1;
  localparam logic [2:0] OP_CANON = 3'd2;
  localparam logic [2:0] OP_CLOSE = 3'd3;
  localparam logic [2:0] OP_MERGE = 3'd4;
  localparam logic [2:0] OP_ROOT = 3'd5;

  localparam int MAP_DEPTH = 8;
  localparam int MAP_PTR_W = $clog2(MAP_DEPTH);
  localparam int MAP_COUNT_W = $clog2(MAP_DEPTH + 1);

  typedef enum logic [4:0] {
    S_IDLE,
    S_START_X,
    S_START_Y,
    S_START_WAIT,
    S_X_DATA,
    S_Y_DATA,
    S_RESOLVE,
    S_CHAIN_WAIT1,
    S_CHAIN_WAIT2,
    S_CHAIN_DATA,
    S_BEGIN,
    S_Z_WAIT1,
    S_Z_WAIT2,
    S_Z_DATA,
    S_LINK_WAIT,
    S_LINK,
    S_END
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

  // Operation
  state_t      state;
  logic [2:0]  op;
  logic        has_y;
  logic        limited;
  logic [7:0]  limit;
  logic [7:0]  x_level;
  logic [7:0]  y_level;
  logic [7:0]  floor_level;
  logic [8:0]  close_count;
  logic [7:0]  close_left;
  logic [7:0]  close_right;
  logic        close_pending;
  logic        root_equal;
  logic        chain_y;
  logic        chain_x_early;
  logic        walk_done;
  logic        walk_stamps;

  // Cached ends of the walk
  logic [8:0]  x_id;
  node_t       x_word;
  logic        x_dirty;
  logic        x_side_b;
  logic [8:0]  y_id;
  node_t       y_word;
  logic        y_dirty;
  logic        y_alias;
  logic [8:0]  z_id;
  logic        compressed;

  // Write held for the cycle after a read
  logic        queue_valid;
  logic [8:0]  queue_id;
  node_t       queue_word;

  // Node table port
  logic        port_enable_q;
  logic        port_write_q;
  logic [8:0]  port_address_q;
  logic [63:0] port_data_q;
  logic [63:0] read_data;
  logic [63:0] read_data_q;

  logic [511:0] stamp_q;
  logic [18:0]  move_area_q;
  logic         stamp_a_q;
  logic [8:0]   stamp_a_id_q;
  logic         stamp_b_q;
  logic [8:0]   stamp_b_id_q;

  // Combinational step results
  state_t      state_next;
  logic        issue_read;
  logic [8:0]  issue_id;
  logic        issue_write;
  logic [8:0]  write_id;
  node_t       write_word;
  logic        queue_load;
  node_t       queue_load_word;
  logic        stamp_a;
  logic [8:0]  stamp_a_id;
  logic        stamp_b;
  logic [8:0]  stamp_b_id;

  node_t       data;
  node_t       x_closed;
  node_t       created;
  node_t       x_compressed;
  node_t       x_linked;
  node_t       y_moved;
  logic        levels_equal;
  logic        z_above;
  logic        z_stamp;
  logic        x_stamp;
  logic        y_stamp;
  logic        x_write_needed;
  logic        ends_dirty;
  logic        take;
  state_t      take_state;
  logic        take_read;
  logic        take_write;
  logic [8:0]  take_id;

  assign data = node_t'(read_data_q);
  assign engine_idle = state == S_IDLE;
  assign result_id = x_id;

  // A walk that ends in S_BEGIN with nothing to write leaves the port free, so the next command is taken
  // there. S_RESOLVE, which always leads to that S_BEGIN, registers the decision, to keep the compares
  // off the row tree's issue path. A new node is taken there only when S_BEGIN stamps nothing, because
  // its stamp needs a stamp port.
  assign ends_dirty = x_dirty || y_dirty || close_pending;
  assign command_ready = state == S_IDLE || (walk_done && (!walk_stamps || command_op != OP_CREATE));
  assign take = command_valid && command_ready;

  // The canonical ID of a node reached through alias links is known in S_RESOLVE, which ends the lookup
  assign result_valid = state == S_IDLE || (state == S_RESOLVE && op == OP_CANON);

  // The inherited node's canonical word already holds the opening column
  assign left_covered = x_word.left <= close_left;

  assign node_data = read_data_q;
  assign stamp_flags = stamp_q;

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

  // Add a closing node's pixels and columns
  function automatic node_t close_into(input node_t node, input logic [8:0] count, input logic [7:0] left,
                                       input logic [7:0] right);
    close_into = node;
    close_into.area = add_area(node.area, {10'd0, count});
    if (left < node.left) begin
      close_into.left = left;
    end
    if (right > node.right) begin
      close_into.right = right;
    end
  endfunction

  assign x_closed = close_into(x_word, close_count, close_left, close_right);

  // New node word
  always_comb begin
    created = '0;
    created.level = command_a_level;
    created.top = command_row;
    created.left = command_left;
    created.right = command_left;
  end

  // Link x to y, moving its data when the levels are equal
  assign x_compressed = compressed ? {x_word.is_alias, x_word.has_parent, z_id, x_word[52:0]} : x_word;
  assign levels_equal = x_word.level == y_word.level;
  assign x_write_needed = x_dirty || compressed;

  always_comb begin
    x_linked = x_compressed;
    x_linked.has_parent = 1'b1;
    x_linked.parent = y_id;
    x_linked.is_alias = levels_equal;
  end

  // The area sum is taken from a register, because both words rest for a cycle before every move
  always_ff @(posedge clk) begin
    move_area_q <= add_area(y_word.area, x_word.area);
  end

  always_comb begin
    y_moved = y_word;
    if (levels_equal) begin
      y_moved.area = move_area_q;
      if (x_word.top < y_word.top) begin
        y_moved.top = x_word.top;
      end
      if (x_word.left < y_word.left) begin
        y_moved.left = x_word.left;
      end
      if (x_word.right > y_word.right) begin
        y_moved.right = x_word.right;
      end
    end
  end

  // Order z against y, and stamp only what the row reaches
  assign z_above = data.level > y_word.level || (data.level == y_word.level && !x_side_b);
  assign z_stamp = !limited || data.level <= limit;
  assign x_stamp = !limited || x_level <= limit;
  assign y_stamp = !limited || y_level <= limit;

  // First step of a new command
  always_comb begin
    take_read = 1'b0;
    take_write = 1'b0;
    take_id = command_a;
    take_state = S_IDLE;
    case (command_op)
      OP_CREATE: begin
        take_write = 1'b1;
      end
      OP_CANON, OP_ROOT: begin
        take_read = 1'b1;
        take_state = S_START_X;
      end
      OP_CLOSE: begin
        take_read = 1'b1;
        take_state = command_has_b ? S_START_Y : S_START_X;
      end
      OP_MERGE: begin
        take_read = 1'b1;
        take_id = command_a_level >= command_b_level ? command_a : command_b;
        take_state = S_START_Y;
      end
      default: begin
      end
    endcase
  end

  // Step logic
  always_comb begin
    state_next = state;
    issue_read = 1'b0;
    issue_id = '0;
    issue_write = 1'b0;
    write_id = x_id;
    write_word = x_linked;
    queue_load = 1'b0;
    queue_load_word = x_linked;
    stamp_a = 1'b0;
    stamp_a_id = x_id;
    stamp_b = 1'b0;
    stamp_b_id = y_id;

    case (state)
      S_IDLE: begin
        if (take) begin
          state_next = take_state;
          issue_read = take_read;
          issue_id = take_id;
          issue_write = take_write;
          write_id = command_a;
          write_word = created;
          stamp_a = take_write;
          stamp_a_id = command_a;
        end
      end

      S_START_X: begin
        state_next = S_START_WAIT;
      end

      S_START_Y: begin
        issue_read = 1'b1;
        issue_id = y_id;
        state_next = S_START_WAIT;
      end

      S_START_WAIT: begin
        state_next = S_X_DATA;
      end

      S_X_DATA: begin
        if (op == OP_ROOT) begin
          if (!data.has_parent) begin
            state_next = S_IDLE;
          end else begin
            issue_read = 1'b1;
            issue_id = data.parent;
            state_next = S_Z_WAIT1;
          end
        end else if (data.is_alias) begin
          issue_read = 1'b1;
          issue_id = data.parent;
          state_next = has_y ? S_Y_DATA : S_CHAIN_WAIT1;
        end else if (op == OP_CANON) begin
          stamp_a = 1'b1;
          state_next = S_IDLE;
        end else if (!has_y) begin
          state_next = S_RESOLVE;
        end else begin
          state_next = S_Y_DATA;
        end
      end

      // Both ends canonical: stamp them and take the first step
      S_Y_DATA: begin
        if (chain_x_early) begin
          state_next = S_CHAIN_WAIT2;
        end else if (data.is_alias) begin
          issue_read = 1'b1;
          issue_id = data.parent;
          state_next = S_CHAIN_WAIT1;
        end else if (x_id == y_id) begin
          state_next = ends_dirty ? S_END : S_IDLE;
        end else begin
          stamp_a = x_stamp;
          stamp_b = y_stamp;
          if (!x_word.has_parent) begin
            state_next = S_LINK_WAIT;
          end else if (x_word.parent == y_id) begin
            state_next = ends_dirty ? S_END : S_IDLE;
          end else begin
            issue_read = 1'b1;
            issue_id = x_word.parent;
            state_next = S_Z_WAIT1;
          end
        end
      end

      // Follow alias links to the canonical nodes
      S_RESOLVE: begin
        if (has_y && y_alias) begin
          issue_read = 1'b1;
          issue_id = y_word.parent;
          state_next = S_CHAIN_WAIT1;
        end else if (op == OP_CANON) begin
          stamp_a = 1'b1;
          state_next = S_IDLE;
        end else if (!has_y) begin
          state_next = S_END;
        end else begin
          state_next = S_BEGIN;
        end
      end

      S_CHAIN_WAIT1: begin
        state_next = S_CHAIN_WAIT2;
      end

      S_CHAIN_WAIT2: begin
        state_next = S_CHAIN_DATA;
      end

      S_CHAIN_DATA: begin
        if (data.is_alias) begin
          issue_read = 1'b1;
          issue_id = data.parent;
          state_next = S_CHAIN_WAIT1;
        end else begin
          state_next = S_RESOLVE;
        end
      end

      S_BEGIN: begin
        if (x_id == y_id) begin
          state_next = ends_dirty ? S_END : S_IDLE;
        end else begin
          stamp_a = x_stamp;
          stamp_b = y_stamp;
          if (!x_word.has_parent) begin
            state_next = S_LINK_WAIT;
          end else if (x_word.parent == y_id) begin
            state_next = ends_dirty ? S_END : S_IDLE;
          end else begin
            issue_read = 1'b1;
            issue_id = x_word.parent;
            state_next = S_Z_WAIT1;
          end
        end

        // Take the next command in the clock that ends the walk
        if (take) begin
          state_next = take_state;
          issue_read = take_read;
          issue_id = take_id;
          issue_write = take_write;
          write_id = command_a;
          write_word = created;
          if (take_write) begin
            stamp_a = 1'b1;
            stamp_a_id = command_a;
          end
        end
      end

      S_Z_WAIT1: begin
        state_next = S_Z_WAIT2;
      end

      S_Z_WAIT2: begin
        state_next = S_Z_DATA;
      end

      S_Z_DATA: begin
        if (op == OP_ROOT) begin
          if (root_equal && data.level == limit) begin
            stamp_a = 1'b1;
            stamp_a_id = z_id;
            if (!data.has_parent) begin
              state_next = S_IDLE;
            end else begin
              issue_read = 1'b1;
              issue_id = data.parent;
              state_next = S_Z_WAIT1;
            end
          end else if (data.is_alias) begin
            issue_read = 1'b1;
            issue_id = data.parent;
            state_next = S_Z_WAIT1;
          end else if (data.level < floor_level || !data.has_parent) begin
            issue_write = compressed;
            write_word = x_compressed;
            state_next = S_IDLE;
          end else begin
            issue_read = 1'b1;
            issue_id = data.parent;
            queue_load = compressed;
            queue_load_word = x_compressed;
            state_next = S_Z_WAIT1;
          end
        end else if (data.is_alias) begin
          issue_read = 1'b1;
          issue_id = data.parent;
          state_next = S_Z_WAIT1;
        end else if (z_id == y_id) begin
          queue_load = x_write_needed;
          queue_load_word = x_compressed;
          state_next = (x_write_needed || y_dirty) ? S_END : S_IDLE;
        end else begin
          stamp_a = z_stamp;
          stamp_a_id = z_id;
          if (z_above) begin
            queue_load = x_write_needed;
            queue_load_word = x_compressed;
            if (!data.has_parent) begin
              state_next = S_LINK_WAIT;
            end else if (data.parent == y_id) begin
              state_next = (x_write_needed || y_dirty) ? S_END : S_IDLE;
            end else begin
              issue_read = 1'b1;
              issue_id = data.parent;
              state_next = S_Z_WAIT1;
            end
          end else begin
            queue_load = 1'b1;
            if (!y_word.has_parent) begin
              state_next = S_LINK_WAIT;
            end else if (y_word.parent == z_id) begin
              state_next = S_END;
            end else begin
              issue_read = 1'b1;
              issue_id = y_word.parent;
              state_next = S_Z_WAIT1;
            end
          end
        end
      end

      // A link between two levels moves nothing, so it is written at once unless a held write has the port
      S_LINK_WAIT: begin
        if (levels_equal || queue_valid) begin
          state_next = S_LINK;
        end else begin
          issue_write = 1'b1;
          state_next = y_dirty ? S_END : S_IDLE;
        end
      end

      S_LINK: begin
        issue_write = 1'b1;
        state_next = (levels_equal || y_dirty) ? S_END : S_IDLE;
      end

      // Write back what the walk changed, after any held write
      S_END: begin
        if (queue_valid) begin
          state_next = (x_dirty || y_dirty) ? S_END : S_IDLE;
        end else if (x_dirty) begin
          issue_write = 1'b1;
          write_word = x_word;
          if (!y_dirty) begin
            state_next = S_IDLE;
          end
        end else begin
          issue_write = y_dirty;
          write_id = y_id;
          write_word = y_word;
          state_next = S_IDLE;
        end
      end

      default: begin
        state_next = S_IDLE;
      end
    endcase
  end

  // Operation state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      op <= '0;
      has_y <= 1'b0;
      limited <= 1'b0;
      limit <= '0;
      x_level <= '0;
      y_level <= '0;
      floor_level <= '0;
      close_count <= '0;
      close_left <= '0;
      close_right <= '0;
      close_pending <= 1'b0;
      root_equal <= 1'b0;
      chain_y <= 1'b0;
      chain_x_early <= 1'b0;
      walk_done <= 1'b0;
      walk_stamps <= 1'b0;
      x_id <= '0;
      x_dirty <= 1'b0;
      x_side_b <= 1'b0;
      y_id <= '0;
      y_dirty <= 1'b0;
      y_alias <= 1'b0;
      z_id <= '0;
      compressed <= 1'b0;
      queue_valid <= 1'b0;
      queue_id <= '0;
    end else begin
      state <= state_next;
      queue_valid <= queue_load;
      if (queue_load) begin
        queue_id <= x_id;
      end
      walk_done <= state == S_RESOLVE && has_y && !y_alias && !ends_dirty
        && (x_id == y_id || (x_word.has_parent && x_word.parent == y_id));
      walk_stamps <= x_id != y_id;

      // A command taken in S_BEGIN loads as in S_IDLE
      case (take ? S_IDLE : state)
        S_IDLE: begin
          if (command_valid && command_op != OP_CREATE) begin
            op <= command_op;
            has_y <= command_op == OP_MERGE || (command_op == OP_CLOSE && command_has_b);
            limited <= command_op == OP_MERGE && command_limited;
            limit <= command_op == OP_MERGE ? command_b_level : command_a_level;
            floor_level <= command_floor;
            close_count <= command_count;
            close_left <= command_left;
            close_right <= command_right;
            close_pending <= command_op == OP_CLOSE;
            root_equal <= 1'b1;
            chain_x_early <= 1'b0;
            x_dirty <= 1'b0;
            y_dirty <= 1'b0;
                  y_alias <= 1'b0;
            compressed <= 1'b0;
            if (command_op == OP_MERGE && command_a_level < command_b_level) begin
              x_id <= command_b;
              x_level <= command_b_level;
              y_id <= command_a;
              y_level <= command_a_level;
              x_side_b <= 1'b1;
            end else begin
              x_id <= command_a;
              x_level <= command_a_level;
              y_id <= command_b;
              y_level <= command_b_level;
              x_side_b <= 1'b0;
            end
          end
        end

        S_X_DATA: begin
          if (op == OP_ROOT) begin
            z_id <= data.parent;
          end else if (data.is_alias) begin
            x_id <= data.parent;
            chain_y <= 1'b0;
            chain_x_early <= has_y;
          end
        end

        S_Y_DATA: begin
          chain_x_early <= 1'b0;
          if (!chain_x_early && close_pending) begin
            close_pending <= 1'b0;
            x_dirty <= 1'b1;
          end
          if (chain_x_early) begin
            y_alias <= data.is_alias;
          end else if (data.is_alias) begin
            y_alias <= 1'b1;
            y_id <= data.parent;
            chain_y <= 1'b1;
          end else if (issue_read) begin
            z_id <= x_word.parent;
          end
        end

        S_RESOLVE: begin
          if (has_y && y_alias) begin
            y_id <= y_word.parent;
            chain_y <= 1'b1;
          end else if (close_pending) begin
            close_pending <= 1'b0;
            x_dirty <= 1'b1;
          end
        end

        S_CHAIN_DATA: begin
          if (chain_y) begin
            y_alias <= data.is_alias;
            if (data.is_alias) begin
              y_id <= data.parent;
            end
          end else if (data.is_alias) begin
            x_id <= data.parent;
          end
        end

        S_BEGIN: begin
          if (issue_read) begin
            z_id <= x_word.parent;
          end
        end

        S_Z_DATA: begin
          if (op == OP_ROOT) begin
            if (root_equal && data.level == limit) begin
              x_id <= z_id;
              z_id <= data.parent;
            end else begin
              root_equal <= 1'b0;
              if (data.is_alias) begin
                z_id <= data.parent;
                compressed <= 1'b1;
              end else begin
                x_id <= z_id;
                z_id <= data.parent;
                compressed <= 1'b0;
              end
            end
          end else if (data.is_alias) begin
            z_id <= data.parent;
            compressed <= 1'b1;
          end else if (z_id == y_id) begin
            x_dirty <= 1'b0;
            compressed <= 1'b0;
          end else if (z_above) begin
            x_id <= z_id;
            x_dirty <= 1'b0;
            z_id <= data.parent;
            compressed <= 1'b0;
          end else begin
            x_id <= y_id;
            x_dirty <= y_dirty || levels_equal;
            y_id <= z_id;
            y_dirty <= 1'b0;
            x_side_b <= !x_side_b;
            z_id <= y_word.parent;
            compressed <= 1'b0;
          end
        end

        S_LINK_WAIT: begin
          if (!levels_equal && !queue_valid) begin
            x_dirty <= 1'b0;
          end
        end

        S_LINK: begin
          x_dirty <= 1'b0;
          y_dirty <= y_dirty || levels_equal;
        end

        S_END: begin
          if (!queue_valid) begin
            if (x_dirty) begin
              x_dirty <= 1'b0;
            end else begin
              y_dirty <= 1'b0;
            end
          end
        end

        default: begin
        end
      endcase
    end
  end

  // Cached node words
  always_ff @(posedge clk) begin
    if (queue_load) begin
      queue_word <= queue_load_word;
    end
    case (state)
      S_X_DATA: begin
        x_word <= data;
      end

      S_Y_DATA: begin
        y_word <= data;
        if (!chain_x_early && close_pending) begin
          x_word <= x_closed;
        end
      end

      S_RESOLVE: begin
        if (!(has_y && y_alias) && close_pending) begin
          x_word <= x_closed;
        end
      end

      S_CHAIN_DATA: begin
        if (chain_y) begin
          y_word <= data;
        end else begin
          x_word <= data;
        end
      end

      S_Z_DATA: begin
        if (op == OP_ROOT) begin
          if (root_equal && data.level == limit) begin
            x_word <= data;
          end else if (!data.is_alias) begin
            x_word <= data;
          end
        end else if (data.is_alias) begin
          x_word <= x_word;
        end else if (z_id == y_id) begin
          x_word <= x_compressed;
        end else if (z_above) begin
          x_word <= data;
        end else begin
          x_word <= y_moved;
          y_word <= data;
        end
      end

      S_LINK: begin
        y_word <= y_moved;
      end

      default: begin
      end
    endcase
  end

  // Node table port, registered at the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable_q <= 1'b0;
      port_write_q <= 1'b0;
      port_address_q <= '0;
    end else begin
      port_enable_q <= 1'b0;
      port_write_q <= 1'b0;
      if (retire_active) begin
        port_enable_q <= retire_read || retire_write;
        port_write_q <= retire_write;
        port_address_q <= retire_id;
      end else if (issue_read) begin
        port_enable_q <= 1'b1;
        port_address_q <= issue_id;
      end else if (queue_valid) begin
        port_enable_q <= 1'b1;
        port_write_q <= 1'b1;
        port_address_q <= queue_id;
      end else if (issue_write) begin
        port_enable_q <= 1'b1;
        port_write_q <= 1'b1;
        port_address_q <= write_id;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (retire_active) begin
      port_data_q <= retire_word;
    end else if (!issue_read && queue_valid) begin
      port_data_q <= queue_word;
    end else if (issue_write) begin
      port_data_q <= write_word;
    end
  end

  mtb_sram_1p_512x64 u_node_table (
    .clk        (clk_node_table),
    .enable     (port_enable_q),
    .write      (port_write_q),
    .address    (port_address_q),
    .write_data (port_data_q),
    .read_data  (read_data)
  );

  // Capture read data at the macro
  always_ff @(posedge clk) begin
    read_data_q <= read_data;
  end

  // Stamp flags, set a cycle after the step and cleared at the start of each row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp_a_q <= 1'b0;
      stamp_a_id_q <= '0;
      stamp_b_q <= 1'b0;
      stamp_b_id_q <= '0;
    end else begin
      stamp_a_q <= stamp_a;
      stamp_a_id_q <= stamp_a_id;
      stamp_b_q <= stamp_b;
      stamp_b_id_q <= stamp_b_id;
    end
  end

  // Stamp flags in groups of 64, each behind a clock gate that opens for a stamp into the group or a clear
  for (genvar group = 0; group < 8; group++) begin : gen_stamp_group
    logic        set_a;
    logic        set_b;
    logic        clk_group;
    logic [63:0] bits;

    assign set_a = stamp_a_q && stamp_a_id_q[8:6] == 3'(group);
    assign set_b = stamp_b_q && stamp_b_id_q[8:6] == 3'(group);

    mtb_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (stamp_clear || set_a || set_b),
      .test_enable (test_mode),
      .clk_gated   (clk_group)
    );

    always_ff @(posedge clk_group or negedge rst_n) begin
      if (!rst_n) begin
        bits <= '0;
      end else if (stamp_clear) begin
        bits <= '0;
      end else begin
        if (set_a) begin
          bits[stamp_a_id_q[5:0]] <= 1'b1;
        end
        if (set_b) begin
          bits[stamp_b_id_q[5:0]] <= 1'b1;
        end
      end
    end

    assign stamp_q[group * 64 +: 64] = bits;
  end

  // Walk length, for the checks below
  logic [10:0] walk_steps;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_steps <= '0;
    end else if (state == S_IDLE) begin
      walk_steps <= '0;
    end else if (state == S_Z_DATA && walk_steps != 11'h7ff) begin
      walk_steps <= walk_steps + 11'd1;
    end
  end

  // A walk visits each of the 512 nodes at most once, with alias links followed on the way
  assert property (@(posedge clk) disable iff (!rst_n) walk_steps < 11'd1024);

  // Retirement takes the port only while the engine rests
  assert property (@(posedge clk) disable iff (!rst_n) !(retire_active && state != S_IDLE));

  // A held write never meets a new one
  assert property (@(posedge clk) disable iff (!rst_n) !(queue_valid && (issue_write || queue_load)));

  // A command is taken outside S_IDLE only in an S_BEGIN that ends the walk with nothing left to write
  assert property (@(posedge clk) disable iff (!rst_n)
    !walk_done || (state == S_BEGIN && !ends_dirty && !queue_valid && walk_stamps == (x_id != y_id)
      && (x_id == y_id || (x_word.has_parent && x_word.parent == y_id))));

  // Row map reads one column ahead of its use
  logic        map_active;
  logic [8:0]  map_issue;
  logic [8:0]  map_end;
  logic        map_read_q;
  logic [7:0]  map_read_address_q;
  logic [15:0] map_read_data;
  logic [8:0]  map_read_data_q;
  logic        map_tag2;
  logic        map_tag3;
  logic [2:0]  map_pending;
  logic [8:0]  map_fifo [MAP_DEPTH];
  logic [MAP_PTR_W-1:0] map_head;
  logic [MAP_PTR_W-1:0] map_tail;
  logic [MAP_COUNT_W-1:0] map_count;
  logic        map_issue_now;
  logic        map_write_q;
  logic [7:0]  map_write_address_q;
  logic [8:0]  map_write_data_q;

  assign map_issue_now = map_active && (5'(map_count) + 5'(map_pending)) < 5'(MAP_DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_active <= 1'b0;
      map_issue <= '0;
      map_end <= '0;
      map_read_q <= 1'b0;
      map_read_address_q <= '0;
      map_tag2 <= 1'b0;
      map_tag3 <= 1'b0;
      map_pending <= '0;
      map_head <= '0;
      map_tail <= '0;
      map_count <= '0;
      map_write_q <= 1'b0;
      map_write_address_q <= '0;
      map_write_data_q <= '0;
    end else begin
      map_read_q <= map_issue_now;
      map_tag2 <= map_read_q;
      map_tag3 <= map_tag2;
      if (map_start) begin
        map_active <= 1'b1;
        map_issue <= '0;
        map_end <= map_width;
      end else if (map_issue_now) begin
        map_read_address_q <= map_issue[7:0];
        map_issue <= map_issue + 9'd1;
        if (map_issue + 9'd1 == map_end) begin
          map_active <= 1'b0;
        end
      end
      if (map_issue_now && !map_tag3) begin
        map_pending <= map_pending + 3'd1;
      end else if (!map_issue_now && map_tag3) begin
        map_pending <= map_pending - 3'd1;
      end
      if (map_tag3) begin
        map_tail <= map_tail + 1'b1;
      end
      if (map_pop) begin
        map_head <= map_head + 1'b1;
      end
      if (map_tag3 && !map_pop) begin
        map_count <= map_count + 1'b1;
      end else if (!map_tag3 && map_pop) begin
        map_count <= map_count - 1'b1;
      end

      // Store the current row behind the reads
      map_write_q <= map_write;
      if (map_write) begin
        map_write_address_q <= map_write_column;
        map_write_data_q <= map_write_id;
      end
    end
  end

  always_ff @(posedge clk) begin
    map_read_data_q <= map_read_data[8:0];
    if (map_tag3) begin
      map_fifo[map_tail] <= map_read_data_q;
    end
  end

  assign map_valid = map_count != '0;
  assign map_id = map_fifo[map_head];

  mtb_sram_2p_256x16 u_row_map (
    .write_clk     (clk_row_map),
    .write_enable  (map_write_q),
    .write_address (map_write_address_q),
    .write_data    ({7'd0, map_write_data_q}),
    .read_clk      (clk_row_map),
    .read_enable   (map_read_q),
    .read_address  (map_read_address_q),
    .read_data     (map_read_data)
  );

endmodule
