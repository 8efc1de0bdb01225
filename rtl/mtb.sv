// Streaming max-tree builder

module mtb #(
  parameter int NUM_LANES = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [15:0]  s_axis_pix_tdata,
  input  logic         s_axis_pix_tvalid,
  input  logic         s_axis_pix_tlast,
  input  logic         s_axis_pix_tuser,
  output logic         s_axis_pix_tready,
  output logic [255:0] m_axis_rec_tdata,
  output logic [31:0]  m_axis_rec_tkeep,
  output logic         m_axis_rec_tlast,
  output logic         m_axis_rec_tvalid,
  input  logic         m_axis_rec_tready,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  logic                 core_rst_n;
  logic                 ring_core_rst_n;

  logic                 held_enable;
  logic [11:1]          held_x0;
  logic [11:0]          held_y0;
  logic [10:1]          held_width;
  logic [10:0]          held_height;
  logic                 commit_toggle;
  logic                 commit_taken;
  logic                 reload_request;
  logic                 status_toggle;
  logic [7:0]           status_frames;
  logic [NUM_LANES-1:0] status_overflow;
  logic                 status_short;
  logic                 status_seen;
  logic                 ring_running;

  logic                 start_allowed;
  logic [11:1]          pending_x0;
  logic [11:0]          pending_y0;
  logic [10:1]          pending_width;
  logic [10:0]          pending_height;
  logic [7:0]           frames_sent;
  logic [NUM_LANES-1:0] overflow_last;
  logic                 short_last;

  // Pixel bus, one register stage a lane along the spine
  // The one-bit stages are packed vectors. Tools flatten a one-bit unpacked array in opposite orders, and the
  // sign-off register check then pairs each stage with the wrong lane's flop.
  logic [NUM_LANES-1:0] bus_write;
  logic [NUM_LANES-1:0] bus_done;
  logic [NUM_LANES-1:0] bus_cut;
  logic [2:0]           bus_lane [NUM_LANES];
  logic [6:0]           bus_word [NUM_LANES];
  logic [15:0]          bus_data [NUM_LANES];
  logic [NUM_LANES-1:0] bus_first;
  logic [NUM_LANES-1:0] bus_last;
  logic [7:0]           bus_beats [NUM_LANES];
  logic [3:0]           bus_frame [NUM_LANES];
  logic [2:0]           bus_lanes [NUM_LANES];
  logic [NUM_LANES-1:0] row_release_west;
  logic [NUM_LANES-1:0] cut_release_west;

  // Lane records and seam entries
  logic                 lane_rec_valid [NUM_LANES];
  logic [127:0]         lane_rec_data [NUM_LANES];
  logic                 lane_rec_ready [NUM_LANES];
  logic                 seam_left_valid [NUM_LANES];
  logic [33:0]          seam_left_data [NUM_LANES];
  logic                 seam_left_ready [NUM_LANES];
  logic                 seam_right_valid [NUM_LANES];
  logic [33:0]          seam_right_data [NUM_LANES];
  logic                 seam_right_ready [NUM_LANES];

  // Record chain, two slots a stage
  logic [1:0]           chain_valid [NUM_LANES];
  logic [1:0][127:0]    chain_data [NUM_LANES];
  logic [3:0]           chain_frame [NUM_LANES];
  logic [3:0]           chain_frame_east [NUM_LANES];
  logic                 chain_stall_west [NUM_LANES];
  logic                 chain_stall_east [NUM_LANES];
  logic                 chain_stall;
  logic [3:0]           frame_current;

  // Synchronize the resets
  mtb_reset_sync u_reset_sync_core (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  mtb_reset_sync u_reset_sync_ring (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_core_rst_n)
  );

  // Control ring
  mtb_ring #(
    .NUM_LANES (NUM_LANES)
  ) u_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_core_rst_n),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .held_enable     (held_enable),
    .held_x0         (held_x0),
    .held_y0         (held_y0),
    .held_width      (held_width),
    .held_height     (held_height),
    .commit_toggle   (commit_toggle),
    .commit_taken    (commit_taken),
    .reload_request  (reload_request),
    .status_toggle   (status_toggle),
    .status_frames   (status_frames),
    .status_overflow (status_overflow),
    .status_short    (status_short),
    .status_seen     (status_seen),
    .ring_running    (ring_running)
  );

  // Configuration and status crossings
  mtb_config_sync #(
    .NUM_LANES (NUM_LANES)
  ) u_config_sync (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .commit_toggle   (commit_toggle),
    .held_enable     (held_enable),
    .held_x0         (held_x0),
    .held_y0         (held_y0),
    .held_width      (held_width),
    .held_height     (held_height),
    .ring_running    (ring_running),
    .commit_taken    (commit_taken),
    .reload_request  (reload_request),
    .start_allowed   (start_allowed),
    .pending_x0      (pending_x0),
    .pending_y0      (pending_y0),
    .pending_width   (pending_width),
    .pending_height  (pending_height),
    .frames_sent     (frames_sent),
    .overflow_last   (overflow_last),
    .short_last      (short_last),
    .status_seen     (status_seen),
    .status_toggle   (status_toggle),
    .status_frames   (status_frames),
    .status_overflow (status_overflow),
    .status_short    (status_short)
  );

  // Input distributor
  mtb_distributor #(
    .NUM_LANES (NUM_LANES)
  ) u_distributor (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .s_axis_pix_tdata  (s_axis_pix_tdata),
    .s_axis_pix_tvalid (s_axis_pix_tvalid),
    .s_axis_pix_tlast  (s_axis_pix_tlast),
    .s_axis_pix_tuser  (s_axis_pix_tuser),
    .s_axis_pix_tready (s_axis_pix_tready),
    .start_allowed     (start_allowed),
    .pending_x0        (pending_x0),
    .pending_y0        (pending_y0),
    .pending_width     (pending_width),
    .pending_height    (pending_height),
    .row_release       (row_release_west),
    .cut_release       (cut_release_west),
    .pix_write         (bus_write[0]),
    .pix_done          (bus_done[0]),
    .pix_cut           (bus_cut[0]),
    .pix_lane          (bus_lane[0]),
    .pix_word          (bus_word[0]),
    .pix_data          (bus_data[0]),
    .row_first         (bus_first[0]),
    .row_last          (bus_last[0]),
    .row_beats         (bus_beats[0]),
    .row_frame         (bus_frame[0]),
    .row_lanes         (bus_lanes[0])
  );

  // Lanes from west to east
  for (genvar k = 0; k < NUM_LANES; k++) begin : gen_lane
    logic [k:0] release_delay;
    logic [k:0] cut_release_delay;

    // Pass the pixel bus on to the next lane
    if (k > 0) begin : gen_bus_stage
      always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          bus_write[k] <= 1'b0;
          bus_done[k] <= 1'b0;
          bus_cut[k] <= 1'b0;
        end else begin
          bus_write[k] <= bus_write[k - 1];
          bus_done[k] <= bus_done[k - 1];
          bus_cut[k] <= bus_cut[k - 1];
        end
      end

      always_ff @(posedge clk) begin
        bus_lane[k] <= bus_lane[k - 1];
        bus_word[k] <= bus_word[k - 1];
        bus_data[k] <= bus_data[k - 1];
        bus_first[k] <= bus_first[k - 1];
        bus_last[k] <= bus_last[k - 1];
        bus_beats[k] <= bus_beats[k - 1];
        bus_frame[k] <= bus_frame[k - 1];
        bus_lanes[k] <= bus_lanes[k - 1];
      end
    end

    mtb_lane #(
      .LANE (k)
    ) u_lane (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .test_mode        (test_mode),
      .pix_write        (bus_write[k] && bus_lane[k] == 3'(k)),
      .pix_word         (bus_word[k]),
      .pix_data         (bus_data[k]),
      .row_done         (bus_done[k] && bus_lane[k] == 3'(k)),
      .row_cut          (bus_cut[k] && bus_lane[k] <= 3'(k) && 3'(k) < bus_lanes[k]),
      .row_first        (bus_first[k]),
      .row_last         (bus_last[k]),
      .row_width        ({bus_beats[k], 1'b0}),
      .row_frame        (bus_frame[k]),
      .row_lanes        (bus_lanes[k]),
      .row_release      (release_delay[k]),
      .cut_release      (cut_release_delay[k]),
      .rec_valid        (lane_rec_valid[k]),
      .rec_data         (lane_rec_data[k]),
      .rec_ready        (lane_rec_ready[k]),
      .seam_left_valid  (seam_left_valid[k]),
      .seam_left_data   (seam_left_data[k]),
      .seam_left_ready  (seam_left_ready[k]),
      .seam_right_valid (seam_right_valid[k]),
      .seam_right_data  (seam_right_data[k]),
      .seam_right_ready (seam_right_ready[k])
    );

    // Return row releases to the distributor, one register stage a lane
    if (k > 0) begin : gen_release_stage
      always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          release_delay[k - 1:0] <= '0;
          cut_release_delay[k - 1:0] <= '0;
        end else begin
          release_delay[k - 1:0] <= release_delay[k:1];
          cut_release_delay[k - 1:0] <= cut_release_delay[k:1];
        end
      end
    end

    assign row_release_west[k] = release_delay[0];
    assign cut_release_west[k] = cut_release_delay[0];

    // Pass the formatter's frame tag and stall westward
    if (k == NUM_LANES - 1) begin : gen_frame_end
      assign chain_frame_east[k] = frame_current;
      assign chain_stall_east[k] = chain_stall;
    end else begin : gen_frame_pass
      assign chain_frame_east[k] = chain_frame[k + 1];
      assign chain_stall_east[k] = chain_stall_west[k + 1];
    end

    // Record chain stage, with the seam to the west of this lane
    if (k == 0) begin : gen_chain_head
      mtb_record_stage #(
        .FIRST (1'b1)
      ) u_record_stage (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .test_mode  (test_mode),
        .stall      (chain_stall_east[k]),
        .stall_west (chain_stall_west[k]),
        .up_valid   (2'b00),
        .up_data    ('0),
        .seam_valid (1'b0),
        .seam_data  ('0),
        .seam_ready (),
        .lane_valid (lane_rec_valid[k]),
        .lane_data  (lane_rec_data[k]),
        .lane_ready (lane_rec_ready[k]),
        .frame_east (chain_frame_east[k]),
        .frame_west (chain_frame[k]),
        .down_valid (chain_valid[k]),
        .down_data  (chain_data[k])
      );
    end else begin : gen_chain_stage
      logic         seam_rec_valid;
      logic [127:0] seam_rec_data;
      logic         seam_rec_ready;

      mtb_seam #(
        .SEAM (k - 1)
      ) u_seam (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .test_mode   (test_mode),
        .left_valid  (seam_right_valid[k - 1]),
        .left_data   (seam_right_data[k - 1]),
        .left_ready  (seam_right_ready[k - 1]),
        .right_valid (seam_left_valid[k]),
        .right_data  (seam_left_data[k]),
        .right_ready (seam_left_ready[k]),
        .rec_valid   (seam_rec_valid),
        .rec_data    (seam_rec_data),
        .rec_ready   (seam_rec_ready)
      );

      mtb_record_stage u_record_stage (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .test_mode  (test_mode),
        .stall      (chain_stall_east[k]),
        .stall_west (chain_stall_west[k]),
        .up_valid   (chain_valid[k - 1]),
        .up_data    (chain_data[k - 1]),
        .seam_valid (seam_rec_valid),
        .seam_data  (seam_rec_data),
        .seam_ready (seam_rec_ready),
        .lane_valid (lane_rec_valid[k]),
        .lane_data  (lane_rec_data[k]),
        .lane_ready (lane_rec_ready[k]),
        .frame_east (chain_frame_east[k]),
        .frame_west (chain_frame[k]),
        .down_valid (chain_valid[k]),
        .down_data  (chain_data[k])
      );
    end
  end

  // Drain entries that no seam takes
  assign seam_left_ready[0] = 1'b1;
  assign seam_right_ready[NUM_LANES - 1] = 1'b1;

  // Record formatter
  mtb_formatter #(
    .NUM_LANES (NUM_LANES)
  ) u_formatter (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .chain_valid       (chain_valid[NUM_LANES - 1]),
    .chain_data        (chain_data[NUM_LANES - 1]),
    .stall             (chain_stall),
    .frame_current     (frame_current),
    .m_axis_rec_tdata  (m_axis_rec_tdata),
    .m_axis_rec_tkeep  (m_axis_rec_tkeep),
    .m_axis_rec_tlast  (m_axis_rec_tlast),
    .m_axis_rec_tvalid (m_axis_rec_tvalid),
    .m_axis_rec_tready (m_axis_rec_tready),
    .frames_sent       (frames_sent),
    .overflow_last     (overflow_last),
    .short_last        (short_last)
  );

  // Scan outputs until stitching
  assign scan_out = '0;

endmodule
