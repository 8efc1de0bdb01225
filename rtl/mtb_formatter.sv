// Record formatter

module mtb_formatter #(
  parameter int NUM_LANES = 5
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic [1:0]           chain_valid,
  input  logic [1:0][127:0]    chain_data,
  output logic                 stall,
  output logic [3:0]           frame_current,
  output logic [255:0]         m_axis_rec_tdata,
  output logic [31:0]          m_axis_rec_tkeep,
  output logic                 m_axis_rec_tlast,
  output logic                 m_axis_rec_tvalid,
  input  logic                 m_axis_rec_tready,
  output logic [7:0]           frames_sent,
  output logic [NUM_LANES-1:0] overflow_last,
  output logic                 short_last
);

  localparam logic [3:0] TYPE_LANE_END = 4'd4;
  localparam logic [3:0] TYPE_SEAM_END = 4'd5;

  logic                 clk_gated;
  logic                 clock_enable;

  logic                 take;
  logic [255:0]         word_data;
  logic                 word_two;
  logic [1:0]           lane_end;
  logic [1:0]           seam_end;
  logic [2:0]           lanes_next;
  logic [2:0]           lane_ends_next;
  logic [2:0]           seam_ends_next;
  logic                 word_last;
  logic [NUM_LANES-1:0] overflow_next;
  logic                 short_next;

  logic [2:0]           lanes_seen;
  logic [2:0]           lane_ends;
  logic [2:0]           seam_ends;
  logic [NUM_LANES-1:0] overflow_frame;
  logic                 short_frame;

  logic                 out_valid;
  logic [1:0][127:29]   out_data;
  logic                 out_two;
  logic                 out_last;
  logic                 skid_valid;
  logic [1:0][127:29]   skid_data;
  logic                 skid_two;
  logic                 skid_last;
  logic                 out_free;
  logic                 frame_sent;

  // Check the slot order
  // Every stage fills its lowest free slot and upstream records keep theirs. Slot 1 never holds a record alone.
  slot_order: assert property (@(posedge clk) disable iff (!rst_n) chain_valid != 2'b10);

  // Gate the clock while nothing arrives or waits
  assign clock_enable = chain_valid[0] || out_valid;

  mtb_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_mode),
    .clk_gated   (clk_gated)
  );

  // Take the chain's word unless the skid buffer is full
  // The chain moves whenever stall is low and would lose a word that is not taken then.
  assign stall = skid_valid;
  assign take = !skid_valid && chain_valid[0];

  // Pack the slots into a beat
  assign word_data = {chain_data[1], chain_data[0]};
  assign word_two = chain_valid[1];

  // Count the end records of the frame
  always_comb begin
    overflow_next = overflow_frame;
    short_next = short_frame;
    for (int slot = 0; slot < 2; slot++) begin
      lane_end[slot] = chain_valid[slot] && chain_data[slot][127:124] == TYPE_LANE_END;
      seam_end[slot] = chain_valid[slot] && chain_data[slot][127:124] == TYPE_SEAM_END;
      if (lane_end[slot] && chain_data[slot][102]) begin
        short_next = 1'b1;
      end
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (lane_end[slot] && chain_data[slot][106] && chain_data[slot][119:117] == 3'(lane)) begin
          overflow_next[lane] = 1'b1;
        end
      end
    end
    if (lane_end[0]) begin
      lanes_next = chain_data[0][105:103];
    end else if (lane_end[1]) begin
      lanes_next = chain_data[1][105:103];
    end else begin
      lanes_next = lanes_seen;
    end
    lane_ends_next = lane_ends + 3'(lane_end[0]) + 3'(lane_end[1]);
    seam_ends_next = seam_ends + 3'(seam_end[0]) + 3'(seam_end[1]);
  end

  // Close the frame on its last end record
  // The lane count comes with the first lane end record. Seam end records that arrive earlier only wait for it.
  assign word_last = lanes_next != 3'd0
                  && lane_ends_next == lanes_next
                  && seam_ends_next == lanes_next - 3'd1;

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      lanes_seen <= '0;
      lane_ends <= '0;
      seam_ends <= '0;
    end else if (take) begin
      if (word_last) begin
        lanes_seen <= '0;
        lane_ends <= '0;
        seam_ends <= '0;
      end else begin
        lanes_seen <= lanes_next;
        lane_ends <= lane_ends_next;
        seam_ends <= seam_ends_next;
      end
    end
  end

  // Drive the output beat through a one-word skid buffer
  assign out_free = !out_valid || m_axis_rec_tready;

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_two <= 1'b0;
      out_last <= 1'b0;
      skid_valid <= 1'b0;
      skid_two <= 1'b0;
      skid_last <= 1'b0;
    end else if (out_free) begin
      if (skid_valid) begin
        out_valid <= 1'b1;
        out_two <= skid_two;
        out_last <= skid_last;
        skid_valid <= 1'b0;
      end else begin
        out_valid <= take;
        out_two <= word_two;
        out_last <= word_last;
      end
    end else if (take) begin
      skid_valid <= 1'b1;
      skid_two <= word_two;
      skid_last <= word_last;
    end
  end

  // Load the skid buffer whenever it is empty
  // Its data then never waits for tready, which fans out to every bit of the output beat already.
  // Bits 28:0 of a record are 0 in every record type, so the output registers leave them out.
  always_ff @(posedge clk_gated) begin
    if (out_free) begin
      out_data[0] <= skid_valid ? skid_data[0] : word_data[127:29];
      out_data[1] <= skid_valid ? skid_data[1] : word_data[255:157];
    end
    if (!skid_valid) begin
      skid_data[0] <= word_data[127:29];
      skid_data[1] <= word_data[255:157];
    end
  end

  assign m_axis_rec_tdata = {out_data[1], 29'd0, out_data[0], 29'd0};
  assign m_axis_rec_tkeep = out_two ? 32'hffff_ffff : 32'h0000_ffff;
  assign m_axis_rec_tlast = out_last;
  assign m_axis_rec_tvalid = out_valid;

  // Advance the frame when its last beat is taken
  // Frame tags start at 0 together with the count of frames sent, which makes the tag the count's low bits.
  assign frame_sent = out_valid && out_last && m_axis_rec_tready;

  assign frame_current = frames_sent[3:0];

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      frames_sent <= '0;
      overflow_frame <= '0;
      overflow_last <= '0;
      short_frame <= 1'b0;
      short_last <= 1'b0;
    end else if (frame_sent) begin
      frames_sent <= frames_sent + 8'd1;
      overflow_frame <= '0;
      overflow_last <= overflow_frame;
      short_frame <= 1'b0;
      short_last <= short_frame;
    end else if (take) begin
      overflow_frame <= overflow_next;
      short_frame <= short_next;
    end
  end

endmodule
