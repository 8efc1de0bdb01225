// Seam recorder

module mtb_seam #(
  parameter int SEAM = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         left_valid,
  input  logic [33:0]  left_data,
  output logic         left_ready,
  input  logic         right_valid,
  input  logic [33:0]  right_data,
  output logic         right_ready,
  output logic         rec_valid,
  output logic [127:0] rec_data,
  input  logic         rec_ready
);

  localparam logic [3:0] TYPE_SEAM = 4'd3;
  localparam logic [3:0] TYPE_SEAM_END = 4'd5;

  // Pairs of a row, in the order they are considered
  localparam logic [1:0] PAIR_SAME_ROW = 2'd0;
  localparam logic [1:0] PAIR_RIGHT_ABOVE = 2'd1;
  localparam logic [1:0] PAIR_LEFT_ABOVE = 2'd2;
  localparam logic [1:0] PAIR_END = 2'd3;

  logic [1:0]  pair;
  logic [27:0] left_above;
  logic [27:0] right_above;
  logic [8:0]  last_left_id;
  logic [8:0]  last_right_id;
  logic [9:0]  last_left_row;
  logic [9:0]  last_left_next;
  logic [9:0]  last_left_prev;
  logic [9:0]  last_right_row;
  logic [9:0]  last_right_next;
  logic [9:0]  last_right_prev;
  logic        last_known;
  logic        left_later;
  logic        right_later;
  logic        left_near;
  logic        right_near;

  logic        both_valid;
  logic        left_cut;
  logic        right_cut;
  logic        cut_end;
  logic        pair_step;
  logic        row_zero;
  logic        row_final;
  logic        step;
  logic        pair_done;
  logic [1:0]  pair_next;
  logic [27:0] entry_a;
  logic [27:0] entry_b;
  logic        pair_known;
  logic        pair_repeat;
  logic        pair_send;
  logic        emit;
  logic        out_end;
  logic        out_short;
  logic [3:0]  out_frame;
  logic [26:0] out_a;
  logic [26:0] out_b;
  logic        clk_seam;

  // Entry fields: [33] cut, [32:29] frame, [28] last row, [27] node valid, [26:17] row, [16:9] level,
  // [8:0] node ID
  assign both_valid = left_valid && right_valid;
  assign row_zero = left_data[26:17] == 10'd0;
  assign row_final = left_data[28];

  // Pick the entries of the pair
  always_comb begin
    entry_a = left_data[27:0];
    entry_b = right_data[27:0];
    if (pair == PAIR_RIGHT_ABOVE) begin
      entry_b = right_above;
    end else if (pair == PAIR_LEFT_ABOVE) begin
      entry_a = left_above;
    end
  end

  // Skip pairs without a node and repeats of the last pair sent
  // Row 0 starts a frame and has no earlier pair to repeat.
  // An ID names the same node only within one row of the pair sent, since a freed ID is taken again two rows
  // later at the earliest.
  // Against a cut entry on the right, only the pair with the right lane's last row (a_r, b_(r-1)) has two
  // entries.
  assign pair_known = entry_a[27] && entry_b[27] && !(right_cut && pair != PAIR_RIGHT_ABOVE);
  // The neighbouring rows are kept in registers, so that only equality compares stand in the path.
  assign left_later = entry_a[26:17] == last_left_next;
  assign right_later = entry_b[26:17] == last_right_next;
  assign left_near = left_later || entry_a[26:17] == last_left_row || entry_a[26:17] == last_left_prev;
  assign right_near = right_later || entry_b[26:17] == last_right_row || entry_b[26:17] == last_right_prev;
  assign pair_repeat = last_known
                    && !(pair == PAIR_SAME_ROW && row_zero)
                    && entry_a[8:0] == last_left_id
                    && entry_b[8:0] == last_right_id
                    && left_near
                    && right_near;
  assign pair_send = pair == PAIR_END || (pair_known && !pair_repeat);

  // End the frame at a cut stripe
  // A lane left of the cut can hold one row more than its neighbor, never one row less, so a cut on the left
  // always faces a cut on the right. The left lane's extra row steps through its pairs as usual.
  assign left_cut = left_data[33];
  assign right_cut = right_data[33];
  assign cut_end = left_cut;

  // Move one pair a clock while the output can take a record
  assign step = both_valid && (!rec_valid || rec_ready);
  assign pair_step = step && !left_cut;
  assign emit = (pair_step && pair_send) || (step && cut_end);

  // Gate the recorder's clock while both queues wait and no record is held
  // Every register below changes only in a step or while a record waits for the chain.
  mtb_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (step || rec_valid),
    .test_enable (test_mode),
    .clk_gated   (clk_seam)
  );

  // Choose the next pair of the row
  always_comb begin
    pair_done = 1'b0;
    pair_next = PAIR_SAME_ROW;
    case (pair)
      PAIR_SAME_ROW: begin
        if (!row_zero) begin
          pair_next = PAIR_RIGHT_ABOVE;
        end else if (row_final) begin
          pair_next = PAIR_END;
        end else begin
          pair_done = 1'b1;
        end
      end
      PAIR_RIGHT_ABOVE: begin
        pair_next = PAIR_LEFT_ABOVE;
      end
      PAIR_LEFT_ABOVE: begin
        if (row_final) begin
          pair_next = PAIR_END;
        end else begin
          pair_done = 1'b1;
        end
      end
      default: begin
        pair_done = 1'b1;
      end
    endcase
  end

  // Keep the right cut entry until the left lane's last row is done
  assign left_ready = cut_end ? step : pair_step && pair_done;
  assign right_ready = cut_end ? step : pair_step && pair_done && (!right_cut || pair == PAIR_END);

  // A cut on the left meets only a cut on the right
  assert property (@(posedge clk) disable iff (!rst_n) !(both_valid && left_cut) || right_cut);

  // Step through the pairs
  always_ff @(posedge clk_seam or negedge rst_n) begin
    if (!rst_n) begin
      pair <= PAIR_SAME_ROW;
      left_above <= '0;
      right_above <= '0;
    end else if (pair_step) begin
      pair <= pair_next;
      if (pair_done) begin
        left_above <= left_data[27:0];
        right_above <= right_data[27:0];
      end
    end
  end

  // Remember the last pair sent in the frame
  always_ff @(posedge clk_seam or negedge rst_n) begin
    if (!rst_n) begin
      last_known <= 1'b0;
      last_left_id <= '0;
      last_right_id <= '0;
      last_left_row <= '0;
      last_left_next <= '0;
      last_left_prev <= '0;
      last_right_row <= '0;
      last_right_next <= '0;
      last_right_prev <= '0;
    end else if (pair_step && pair_send && pair != PAIR_END) begin
      last_known <= 1'b1;
      last_left_id <= entry_a[8:0];
      last_right_id <= entry_b[8:0];
      last_left_row <= entry_a[26:17];
      last_left_next <= entry_a[26:17] + 10'd1;
      last_left_prev <= entry_a[26:17] - 10'd1;
      last_right_row <= entry_b[26:17];
      last_right_next <= entry_b[26:17] + 10'd1;
      last_right_prev <= entry_b[26:17] - 10'd1;
    end else if (pair_step && pair == PAIR_SAME_ROW && row_zero) begin
      last_known <= 1'b0;
    end else if (pair_step && pair_known && pair_repeat) begin
      if (left_later) begin
        last_left_prev <= last_left_row;
        last_left_row <= last_left_next;
        last_left_next <= last_left_next + 10'd1;
      end
      if (right_later) begin
        last_right_prev <= last_right_row;
        last_right_row <= last_right_next;
        last_right_next <= last_right_next + 10'd1;
      end
    end
  end

  // Hold the record for the chain
  // Only the varying fields are registered. The type, the seam index and the unused bits are wired.
  always_ff @(posedge clk_seam or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else if (emit) begin
      rec_valid <= 1'b1;
    end else if (rec_ready) begin
      rec_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_seam) begin
    if (emit) begin
      out_end <= pair == PAIR_END || cut_end;
      out_short <= right_cut;
      out_frame <= left_data[32:29];
      out_a <= entry_a[26:0];
      out_b <= entry_b[26:0];
    end
  end

  // Build the record
  always_comb begin
    rec_data = '0;
    rec_data[123:120] = out_frame;
    rec_data[119:117] = 3'(SEAM);
    if (out_end) begin
      rec_data[127:124] = TYPE_SEAM_END;
      rec_data[116] = out_short;
    end else begin
      rec_data[127:124] = TYPE_SEAM;
      rec_data[116:108] = out_a[8:0];
      rec_data[107:98] = out_a[26:17];
      rec_data[97:90] = out_a[16:9];
      rec_data[89:81] = out_b[8:0];
      rec_data[80:71] = out_b[26:17];
      rec_data[70:63] = out_b[16:9];
    end
  end

endmodule
