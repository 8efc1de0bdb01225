// Input distributor

module mtb_distributor #(
  parameter int NUM_LANES = 5
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [15:0]          s_axis_pix_tdata,
  input  logic                 s_axis_pix_tvalid,
  input  logic                 s_axis_pix_tlast,
  input  logic                 s_axis_pix_tuser,
  output logic                 s_axis_pix_tready,
  input  logic                 start_allowed,
  input  logic [11:1]          pending_x0,
  input  logic [11:0]          pending_y0,
  input  logic [10:1]          pending_width,
  input  logic [10:0]          pending_height,
  input  logic [NUM_LANES-1:0] row_release,
  input  logic [NUM_LANES-1:0] cut_release,
  output logic                 pix_write,
  output logic                 pix_done,
  output logic                 pix_cut,
  output logic [2:0]           pix_lane,
  output logic [6:0]           pix_word,
  output logic [15:0]          pix_data,
  output logic                 row_first,
  output logic                 row_last,
  output logic [7:0]           row_beats,
  output logic [3:0]           row_frame,
  output logic [2:0]           row_lanes
);

  localparam int CREDITS = 4;

  // Input register, with a second entry that takes the beat accepted while the first waits
  logic                 hold_valid;
  logic                 hold_tuser;
  logic                 hold_tlast;
  logic [15:0]          hold_data;
  logic                 skid_valid;
  logic                 skid_tuser;
  logic                 skid_tlast;
  logic [15:0]          skid_data;
  logic                 port_accept;
  logic                 hold_load;
  logic                 skid_valid_next;

  logic                 frame_on;
  logic [3:0]           frame_tag;
  logic [3:0]           next_tag;
  logic [11:1]          active_x0;
  logic [10:1]          active_width;
  logic [10:0]          active_height;
  logic [2:0]           active_lanes;
  logic [7:0]           active_last_width;
  logic [2:0]           pending_lanes;
  logic [7:0]           pending_last_width;

  // Columns count in beats of two pixels, from the ROI's left column and top row.
  logic signed [12:0]   column;
  logic signed [12:0]   row;
  logic                 column_inside;
  logic                 column_past;
  logic                 column_end;
  logic                 row_inside;
  logic                 row_past;
  logic                 row_is_first;
  logic                 row_is_last;

  logic [2:0]           credit [NUM_LANES];
  logic [7:0]           credit_empty;
  logic [NUM_LANES-1:0] take_start;
  logic [NUM_LANES-1:0] take_continue;
  logic [NUM_LANES-1:0] credit_take;
  logic [2:0]           credit_kept [NUM_LANES];
  logic [2:0]           credit_taken [NUM_LANES];

  logic                 start_inside;
  logic                 start_end;
  logic                 start_last;
  logic                 continue_inside;
  logic                 continue_start;
  logic                 block_start;
  logic                 block_continue;
  logic                 beat_ready;
  logic                 accept;

  // Frame cut by an early start of frame
  logic                 frame_complete;
  logic                 cut_wanted;
  logic                 cut;
  logic [2:0]           cut_lane;
  logic [NUM_LANES-1:0] cut_targets;
  logic [NUM_LANES-1:0] cut_free;
  logic [NUM_LANES-1:0] credit_refund;

  logic                 beat_inside;
  logic                 beat_end;
  logic [2:0]           beat_lane;
  logic [6:0]           beat_word;
  logic                 beat_first;
  logic                 beat_last;
  logic [3:0]           beat_frame;
  logic [2:0]           beat_lanes;
  logic [7:0]           beat_width;

  logic signed [12:0]   column_step;
  logic signed [12:0]   column_line;
  logic signed [12:0]   column_new_frame;
  logic signed [12:0]   column_new_frame_line;
  logic signed [12:0]   row_line;
  logic signed [12:0]   row_new_frame;
  logic signed [12:0]   row_new_frame_line;
  logic [2:0]           column_step_flags;
  logic [2:0]           column_line_flags;
  logic [2:0]           column_new_frame_flags;
  logic [2:0]           column_new_frame_line_flags;
  logic [3:0]           row_line_flags;
  logic [3:0]           row_new_frame_flags;
  logic [3:0]           row_new_frame_line_flags;
  logic signed [12:0]   next_column;
  logic signed [12:0]   next_row;
  logic [2:0]           next_column_flags;
  logic [3:0]           next_row_flags;

  // Take beats into the input register
  // tready is a flip-flop of its own, so that no input reaches it in the same clock. It stays 1 while the
  // second entry is empty, and a beat that arrives behind a waiting one goes there.
  assign port_accept = s_axis_pix_tvalid && s_axis_pix_tready;
  assign hold_load = !hold_valid || accept;
  assign skid_valid_next = hold_load ? 1'b0 : (skid_valid || port_accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      skid_valid <= 1'b0;
      s_axis_pix_tready <= 1'b0;
    end else begin
      if (hold_load) begin
        hold_valid <= skid_valid || port_accept;
      end
      skid_valid <= skid_valid_next;
      s_axis_pix_tready <= !skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold_tuser <= skid_valid ? skid_tuser : s_axis_pix_tuser;
      hold_tlast <= skid_valid ? skid_tlast : s_axis_pix_tlast;
      hold_data <= skid_valid ? skid_data : s_axis_pix_tdata;
    end
    if (!skid_valid) begin
      skid_tuser <= s_axis_pix_tuser;
      skid_tlast <= s_axis_pix_tlast;
      skid_data <= s_axis_pix_tdata;
    end
  end

  // Split the width into lanes
  // A lane takes 128 beats, and low bits of 0 mean that the last lane is full.
  assign pending_lanes = pending_width[10:8] + 3'(pending_width[7:1] != 7'd0);
  assign pending_last_width = (pending_width[7:1] == 7'd0) ? 8'd128 : {1'b0, pending_width[7:1]};
  assign active_lanes = active_width[10:8] + 3'(active_width[7:1] != 7'd0);
  assign active_last_width = (active_width[7:1] == 7'd0) ? 8'd128 : {1'b0, active_width[7:1]};

  // Describe a first beat of a frame
  assign start_inside = start_allowed && pending_x0 == '0 && pending_y0 == '0;
  assign start_end = pending_width == 10'd1;
  assign start_last = pending_height == 11'd1;

  // Describe any other beat
  assign continue_inside = frame_on && column_inside && row_inside;
  assign continue_start = column[6:0] == 7'd0;

  // Look up the credits
  // Lane numbers past the last lane never come with an ROI beat and read as not empty.
  always_comb begin
    credit_empty = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      credit_empty[lane] = credit[lane] == 3'd0;
    end
  end

  // Cut the frame at a start of frame that comes before the ROI's last row is complete
  // The waiting first beat stays for a clock in which the cut goes to the lanes that miss rows. Lanes
  // left of the column in the last row already have all their rows. A lane holds one cut at a time, so
  // the cut waits until each of its lanes has taken the one before.
  assign frame_complete = row_past || (row_inside && row_is_last && column_past);
  assign cut_wanted = hold_valid && hold_tuser && frame_on && !frame_complete;
  assign cut_lane = (row_inside && row_is_last && column_inside) ? column[9:7] : 3'd0;

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      cut_targets[lane] = 3'(lane) >= cut_lane && 3'(lane) < active_lanes;
    end
  end

  assign cut = cut_wanted && (cut_targets & ~cut_free) == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_free <= '1;
    end else begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (cut && cut_targets[lane]) begin
          cut_free[lane] <= 1'b0;
        end else if (cut_release[lane]) begin
          cut_free[lane] <= 1'b1;
        end
      end
    end
  end

  // Stall only a beat that starts a row in a full lane
  assign block_start = start_inside && credit_empty[0];
  assign block_continue = continue_inside && continue_start && credit_empty[column[9:7]];
  assign beat_ready = !cut_wanted && (hold_tuser ? !block_start : !block_continue);
  assign accept = hold_valid && beat_ready;

  // Select the description of this beat
  always_comb begin
    if (hold_tuser && !cut) begin
      beat_inside = start_inside;
      beat_end = start_end;
      beat_lane = '0;
      beat_word = '0;
      beat_first = 1'b1;
      beat_last = start_last;
      beat_frame = next_tag;
      beat_lanes = pending_lanes;
      beat_width = (pending_lanes == 3'd1) ? pending_last_width : 8'd128;
    end else begin
      beat_inside = continue_inside;
      beat_end = column_end;
      beat_lane = cut ? cut_lane : column[9:7];
      beat_word = column[6:0];
      beat_first = row_is_first;
      beat_last = row_is_last;
      beat_frame = frame_tag;
      beat_lanes = active_lanes;
      beat_width = (column[9:7] == active_lanes - 3'd1) ? active_last_width : 8'd128;
    end
  end

  // Place a column against the ROI width
  function automatic logic [2:0] column_flags(input logic signed [12:0] value, input logic [10:1] width);
    logic is_inside;
    logic is_past;
    logic is_last;
    is_inside = !value[12] && value[11:0] < {2'b00, width};
    is_past = !value[12] && !is_inside;
    is_last = value[6:0] == 7'd127 || value[11:0] + 12'd1 == {2'b00, width};
    return {is_inside, is_past, is_last};
  endfunction

  // Place a row against the ROI height
  function automatic logic [3:0] row_flags(input logic signed [12:0] value, input logic [10:0] height);
    logic is_inside;
    logic is_past;
    logic is_first;
    logic is_last;
    is_inside = !value[12] && value[11:0] < {1'b0, height};
    is_past = !value[12] && !is_inside;
    is_first = value == 13'sd0;
    is_last = value[11:0] + 12'd1 == {1'b0, height};
    return {is_inside, is_past, is_first, is_last};
  endfunction

  // Work out the next position for each kind of beat
  // Every candidate comes from registers, and tuser and tlast only select one.
  always_comb begin
    column_step = column_past ? column : column + 13'sd1;
    column_line = -$signed({2'b00, active_x0});
    column_new_frame = 13'sd1 - $signed({2'b00, pending_x0});
    column_new_frame_line = -$signed({2'b00, pending_x0});
    row_line = row_past ? row : row + 13'sd1;
    row_new_frame = -$signed({1'b0, pending_y0});
    row_new_frame_line = 13'sd1 - $signed({1'b0, pending_y0});
    column_step_flags = column_flags(column_step, active_width);
    column_line_flags = column_flags(column_line, active_width);
    column_new_frame_flags = column_flags(column_new_frame, pending_width);
    column_new_frame_line_flags = column_flags(column_new_frame_line, pending_width);
    row_line_flags = row_flags(row_line, active_height);
    row_new_frame_flags = row_flags(row_new_frame, pending_height);
    row_new_frame_line_flags = row_flags(row_new_frame_line, pending_height);
  end

  // Select the next position
  always_comb begin
    case ({hold_tuser, hold_tlast})
      2'b00: begin
        next_column = column_step;
        next_column_flags = column_step_flags;
        next_row = row;
        next_row_flags = {row_inside, row_past, row_is_first, row_is_last};
      end
      2'b01: begin
        next_column = column_line;
        next_column_flags = column_line_flags;
        next_row = row_line;
        next_row_flags = row_line_flags;
      end
      2'b10: begin
        next_column = column_new_frame;
        next_column_flags = column_new_frame_flags;
        next_row = row_new_frame;
        next_row_flags = row_new_frame_flags;
      end
      default: begin
        next_column = column_new_frame_line;
        next_column_flags = column_new_frame_line_flags;
        next_row = row_new_frame_line;
        next_row_flags = row_new_frame_line_flags;
      end
    endcase
  end

  // Count columns and rows
  // Each count holds once it passes the ROI. A long line or frame then cannot wrap back into it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column <= '0;
      row <= '0;
      column_inside <= 1'b0;
      column_past <= 1'b0;
      column_end <= 1'b0;
      row_inside <= 1'b0;
      row_past <= 1'b0;
      row_is_first <= 1'b0;
      row_is_last <= 1'b0;
    end else begin
      if (accept) begin
        column <= next_column;
        row <= next_row;
        {column_inside, column_past, column_end} <= next_column_flags;
        {row_inside, row_past, row_is_first, row_is_last} <= next_row_flags;
      end
    end
  end

  // Load the configuration at the start of a frame
  // The load follows a waiting first beat without its handshake. The previous frame has no beat left
  // to take by then, and the last load is the one of the accepting clock. A frame being cut keeps its
  // own until the cut has gone.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_x0 <= '0;
      active_width <= 10'(NUM_LANES * 128);
      active_height <= 11'd1024;
    end else if (hold_valid && hold_tuser && !cut_wanted) begin
      active_x0 <= pending_x0;
      active_width <= pending_width;
      active_height <= pending_height;
    end
  end

  // Tag each processed frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_on <= 1'b0;
      frame_tag <= '0;
      next_tag <= '0;
    end else if (cut) begin
      frame_on <= 1'b0;
    end else if (accept && hold_tuser) begin
      frame_on <= start_allowed;
      if (start_allowed) begin
        frame_tag <= next_tag;
        next_tag <= next_tag + 4'd1;
      end
    end
  end

  // Keep four credits a lane
  // A cut gives back the credit of the row that a lane had begun, whose slot the next row then takes.
  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      take_start[lane] = lane == 0 && start_inside;
      take_continue[lane] = continue_inside && continue_start && column[9:7] == 3'(lane);
      credit_take[lane] = accept && (hold_tuser ? take_start[lane] : take_continue[lane]);
      credit_refund[lane] = cut && continue_inside && !continue_start && column[9:7] == 3'(lane);
      credit_kept[lane] = credit[lane] + 3'(row_release[lane]) + 3'(credit_refund[lane]);
      credit_taken[lane] = credit_kept[lane] - 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        credit[lane] <= 3'(CREDITS);
      end
    end else begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        credit[lane] <= credit_take[lane] ? credit_taken[lane] : credit_kept[lane];
      end
    end
  end

  // Send the beat to its lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_write <= 1'b0;
      pix_done <= 1'b0;
      pix_cut <= 1'b0;
    end else begin
      pix_write <= accept && beat_inside;
      pix_done <= accept && beat_inside && beat_end;
      pix_cut <= cut;
    end
  end

  // Load the payload on every clock
  // Only the write and done bits depend on the handshake, which keeps tready's fan-out small.
  always_ff @(posedge clk) begin
    pix_lane <= beat_lane;
    pix_word <= beat_word;
    pix_data <= hold_data;
    row_first <= beat_first;
    row_last <= beat_last;
    row_beats <= beat_width;
    row_frame <= beat_frame;
    row_lanes <= beat_lanes;
  end

endmodule
