// Stripe buffer

module mtb_stripe_buffer (
  input  logic        clk,
  input  logic        clk_engine,
  input  logic        clk_memory,
  input  logic        rst_n,
  input  logic        test_mode,

  // Row writes from the distributor
  input  logic        pix_write,
  input  logic [6:0]  pix_word,
  input  logic [15:0] pix_data,
  input  logic        row_done,
  input  logic        row_cut,
  input  logic        row_first,
  input  logic        row_last,
  input  logic [8:0]  row_width,
  input  logic [3:0]  row_frame,
  input  logic [2:0]  row_lanes,
  output logic        row_release,

  // Row slots seen by the engine
  output logic        row_available,
  output logic        meta_first,
  output logic        meta_last,
  output logic [8:0]  meta_width,
  output logic [3:0]  meta_frame,
  output logic [2:0]  meta_lanes,
  input  logic        take_row,
  input  logic        take_above,
  input  logic        release_row,

  // Frame cut, after the rows that came before it
  output logic        cut_available,
  output logic [3:0]  cut_frame,
  output logic [2:0]  cut_lanes,
  input  logic        take_cut,
  output logic        cut_release,

  // Column stream of the current row and the row above
  output logic        atom_valid,
  output logic [7:0]  atom_current,
  output logic [7:0]  atom_above,
  input  logic        atom_pop
);

  localparam int DEPTH = 4;

  // Write side registers
  logic [1:0]  write_row;
  logic        write_enable_q;
  logic [8:0]  write_address_q;
  logic [15:0] write_data_q;
  logic [2:0]  complete_count;
  logic        take_seen;
  logic        release_seen;
  logic        slot_first [4];
  logic        slot_last [4];
  logic [8:0]  slot_width [4];
  logic [3:0]  slot_frame [4];
  logic [2:0]  slot_lanes [4];
  logic        cut_pending;
  logic [2:0]  cut_ahead;
  logic        cut_seen;

  // Engine side registers
  logic [1:0]  read_row;
  logic        take_toggle;
  logic        release_toggle;
  logic        cut_toggle;
  logic        feed_active;
  logic        feed_above;
  logic        feed_phase;
  logic [1:0]  current_slot;
  logic [1:0]  above_slot;
  logic [7:0]  issue_word;
  logic [7:0]  word_count;
  logic        read_enable_q;
  logic [8:0]  read_address_q;
  logic [15:0] read_data;
  logic [15:0] read_data_q;
  logic        tag1_valid;
  logic        tag1_above;
  logic        tag1_last;
  logic        tag2_valid;
  logic        tag2_above;
  logic        tag2_last;
  logic        tag3_valid;
  logic        tag3_above;
  logic        tag3_last;
  logic [15:0] hold_current;
  logic [2:0]  pairs_pending;
  logic [31:0] fifo_data [DEPTH];
  logic        clk_queue;
  logic [1:0]  fifo_head;
  logic [1:0]  fifo_tail;
  logic [2:0]  fifo_count;
  logic        column_odd;

  logic        take_event;
  logic        release_event;
  logic        cut_event;
  logic        issue_read;
  logic        issue_pair;
  logic        pair_complete;
  logic [31:0] pair_data;
  logic        fifo_push;
  logic        fifo_pop;
  logic [31:0] head_pair;

  // Row writes, registered in front of the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable_q <= 1'b0;
      write_address_q <= '0;
      write_data_q <= '0;
    end else begin
      write_enable_q <= pix_write;
      if (pix_write) begin
        write_address_q <= {write_row, pix_word};
        write_data_q <= pix_data;
      end
    end
  end

  // Slot bookkeeping
  assign take_event = take_toggle != take_seen;
  assign release_event = release_toggle != release_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_row <= '0;
      complete_count <= '0;
      take_seen <= 1'b0;
      release_seen <= 1'b0;
      row_release <= 1'b0;
    end else begin
      take_seen <= take_toggle;
      release_seen <= release_toggle;
      row_release <= release_event;
      if (row_done) begin
        write_row <= write_row + 2'd1;
      end
      if (row_done && !take_event) begin
        complete_count <= complete_count + 3'd1;
      end else if (!row_done && take_event) begin
        complete_count <= complete_count - 3'd1;
      end
    end
  end

  // Row metadata for each slot
  always_ff @(posedge clk) begin
    if (row_done) begin
      slot_first[write_row] <= row_first;
      slot_last[write_row] <= row_last;
      slot_width[write_row] <= row_width;
      slot_frame[write_row] <= row_frame;
      slot_lanes[write_row] <= row_lanes;
    end
  end

  assign row_available = complete_count != 3'd0;

  // The distributor's credits keep at most four rows in the buffer
  assert property (@(posedge clk) disable iff (!rst_n) complete_count <= 3'd4);
  assert property (@(posedge clk) disable iff (!rst_n) !(row_done && complete_count == 3'd4 && !take_event));
  assign meta_first = slot_first[read_row];
  assign meta_last = slot_last[read_row];
  assign meta_width = slot_width[read_row];
  assign meta_frame = slot_frame[read_row];
  assign meta_lanes = slot_lanes[read_row];

  // Hold a cut until the engine has taken every row ahead of it
  // The rows of the next frame can arrive meanwhile, so the cut counts the rows that precede it.
  assign cut_event = cut_toggle != cut_seen;
  assign cut_available = cut_pending && cut_ahead == 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_pending <= 1'b0;
      cut_ahead <= '0;
      cut_seen <= 1'b0;
      cut_release <= 1'b0;
    end else begin
      cut_seen <= cut_toggle;
      cut_release <= cut_event;
      if (row_cut) begin
        cut_pending <= 1'b1;
        cut_ahead <= complete_count - 3'(take_event);
      end else begin
        if (cut_event) begin
          cut_pending <= 1'b0;
        end
        if (take_event && cut_ahead != 3'd0) begin
          cut_ahead <= cut_ahead - 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_cut) begin
      cut_frame <= row_frame;
      cut_lanes <= row_lanes;
    end
  end

  // A cut never meets a row end, and the engine takes no row while a cut waits in front of it
  assert property (@(posedge clk) disable iff (!rst_n) !(row_cut && (row_done || cut_pending)));
  assert property (@(posedge clk) disable iff (!rst_n) !(take_event && cut_pending && cut_ahead == 3'd0));

  // Engine handshakes, as toggles that survive a stopped clock
  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      read_row <= '0;
      take_toggle <= 1'b0;
      release_toggle <= 1'b0;
      cut_toggle <= 1'b0;
    end else begin
      if (take_row) begin
        read_row <= read_row + 2'd1;
        take_toggle <= !take_toggle;
      end
      if (release_row) begin
        release_toggle <= !release_toggle;
      end
      if (take_cut) begin
        cut_toggle <= !cut_toggle;
      end
    end
  end

  // Word reads, the current row's word then the above row's word
  assign issue_pair = feed_active && !feed_phase && ({1'b0, fifo_count} + {1'b0, pairs_pending}) < 4'(DEPTH);
  assign issue_read = issue_pair || (feed_active && feed_phase);

  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      feed_active <= 1'b0;
      feed_above <= 1'b0;
      feed_phase <= 1'b0;
      current_slot <= '0;
      above_slot <= '0;
      issue_word <= '0;
      word_count <= '0;
      read_enable_q <= 1'b0;
      read_address_q <= '0;
    end else begin
      read_enable_q <= issue_read;
      if (take_row) begin
        feed_active <= 1'b1;
        feed_above <= take_above;
        feed_phase <= 1'b0;
        current_slot <= read_row;
        above_slot <= read_row - 2'd1;
        issue_word <= '0;
        word_count <= meta_width[8:1];
      end else if (issue_pair) begin
        read_address_q <= {current_slot, issue_word[6:0]};
        if (feed_above) begin
          feed_phase <= 1'b1;
        end else begin
          issue_word <= issue_word + 8'd1;
          if (issue_word + 8'd1 == word_count) begin
            feed_active <= 1'b0;
          end
        end
      end else if (feed_active && feed_phase) begin
        read_address_q <= {above_slot, issue_word[6:0]};
        feed_phase <= 1'b0;
        issue_word <= issue_word + 8'd1;
        if (issue_word + 8'd1 == word_count) begin
          feed_active <= 1'b0;
        end
      end
    end
  end

  mtb_sram_2p_512x16 u_sram (
    .write_clk     (clk),
    .write_enable  (write_enable_q),
    .write_address (write_address_q),
    .write_data    (write_data_q),
    .read_clk      (clk_memory),
    .read_enable   (read_enable_q),
    .read_address  (read_address_q),
    .read_data     (read_data)
  );

  // Capture read data at the macro
  always_ff @(posedge clk_engine) begin
    read_data_q <= read_data;
  end

  // Track reads in flight
  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      tag1_valid <= 1'b0;
      tag1_above <= 1'b0;
      tag1_last <= 1'b0;
      tag2_valid <= 1'b0;
      tag2_above <= 1'b0;
      tag2_last <= 1'b0;
      tag3_valid <= 1'b0;
      tag3_above <= 1'b0;
      tag3_last <= 1'b0;
    end else begin
      tag1_valid <= issue_read && !take_row;
      tag1_above <= feed_phase;
      tag1_last <= feed_phase || !feed_above;
      tag2_valid <= tag1_valid;
      tag2_above <= tag1_above;
      tag2_last <= tag1_last;
      tag3_valid <= tag2_valid;
      tag3_above <= tag2_above;
      tag3_last <= tag2_last;
    end
  end

  // Assemble word pairs
  assign pair_complete = tag3_valid && tag3_last;
  assign pair_data = tag3_above ? {read_data_q, hold_current} : {16'd0, read_data_q};
  assign fifo_push = pair_complete;

  always_ff @(posedge clk_engine) begin
    if (tag3_valid && !tag3_above) begin
      hold_current <= read_data_q;
    end
  end

  // Pair queue
  assign head_pair = fifo_data[fifo_head];
  assign fifo_pop = atom_pop && column_odd;

  // Clock the queue's words only in a push
  mtb_clock_gate u_queue_clock_gate (
    .clk         (clk_engine),
    .enable      (fifo_push),
    .test_enable (test_mode),
    .clk_gated   (clk_queue)
  );

  always_ff @(posedge clk_queue) begin
    fifo_data[fifo_tail] <= pair_data;
  end

  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
      pairs_pending <= '0;
      column_odd <= 1'b0;
    end else begin
      if (fifo_push) begin
        fifo_tail <= fifo_tail + 2'd1;
      end
      if (fifo_pop) begin
        fifo_head <= fifo_head + 2'd1;
      end
      if (fifo_push && !fifo_pop) begin
        fifo_count <= fifo_count + 3'd1;
      end else if (!fifo_push && fifo_pop) begin
        fifo_count <= fifo_count - 3'd1;
      end
      if (issue_pair && !pair_complete) begin
        pairs_pending <= pairs_pending + 3'd1;
      end else if (!issue_pair && pair_complete) begin
        pairs_pending <= pairs_pending - 3'd1;
      end
      if (atom_pop) begin
        column_odd <= !column_odd;
      end
    end
  end

  // Pairs arrive only where the queue has room, and columns leave only when present
  assert property (@(posedge clk_engine) disable iff (!rst_n) !fifo_push || (fifo_count != 3'(DEPTH) || fifo_pop));
  assert property (@(posedge clk_engine) disable iff (!rst_n) !atom_pop || atom_valid);

  // Present one column at a time
  assign atom_valid = fifo_count != 3'd0;
  assign atom_current = column_odd ? head_pair[15:8] : head_pair[7:0];
  assign atom_above = column_odd ? head_pair[31:24] : head_pair[23:16];

endmodule
