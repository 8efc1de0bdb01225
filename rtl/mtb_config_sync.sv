// Core side of the configuration and status crossings

module mtb_config_sync #(
  parameter int NUM_LANES = 5
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 commit_toggle,
  input  logic                 held_enable,
  input  logic [11:1]          held_x0,
  input  logic [11:0]          held_y0,
  input  logic [10:1]          held_width,
  input  logic [10:0]          held_height,
  input  logic                 ring_running,
  output logic                 commit_taken,
  output logic                 reload_request,
  output logic                 start_allowed,
  output logic [11:1]          pending_x0,
  output logic [11:0]          pending_y0,
  output logic [10:1]          pending_width,
  output logic [10:0]          pending_height,
  input  logic [7:0]           frames_sent,
  input  logic [NUM_LANES-1:0] overflow_last,
  input  logic                 short_last,
  input  logic                 status_seen,
  output logic                 status_toggle,
  output logic [7:0]           status_frames,
  output logic [NUM_LANES-1:0] status_overflow,
  output logic                 status_short
);

  logic commit_sync;
  logic ring_running_sync;
  logic take;
  logic pending_enable;
  logic blocked;
  logic status_ack;
  logic [1:0] settle_count;
  logic settled;
  logic status_dirty;
  logic status_send;

  // Synchronize the commit toggle and the ring reset
  mtb_sync u_sync_commit (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (commit_toggle),
    .data_out (commit_sync)
  );

  mtb_sync u_sync_ring_running (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (ring_running),
    .data_out (ring_running_sync)
  );

  // Take the held set on a toggle
  // A toggle launched before the core's reset ended is adopted without a copy, since the commits written since may queue behind it.
  // The reload request, or the commit that queued, then brings the held set as it stands.
  // The ring side keeps the held set stable until the acknowledgement, which makes a copy on arrival safe.
  assign take = settled && commit_sync != commit_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_taken <= 1'b0;
      reload_request <= 1'b1;
      pending_enable <= 1'b0;
      pending_x0 <= '0;
      pending_y0 <= '0;
      pending_width <= 10'(NUM_LANES * 128);
      pending_height <= 11'd1024;
    end else if (!settled) begin
      commit_taken <= commit_sync;
    end else if (take) begin
      commit_taken <= commit_sync;
      reload_request <= 1'b0;
      pending_enable <= held_enable;
      pending_x0 <= held_x0;
      pending_y0 <= held_y0;
      pending_width <= held_width;
      pending_height <= held_height;
    end
  end

  // Block new frames after a ring reset
  // The block lasts until a held set arrives while the ring runs, which only a commit after the reset can send.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blocked <= 1'b0;
    end else if (!ring_running_sync) begin
      blocked <= 1'b1;
    end else if (take) begin
      blocked <= 1'b0;
    end
  end

  assign start_allowed = pending_enable && !blocked;

  // Synchronize the status acknowledgement
  mtb_sync u_sync_status_seen (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (status_seen),
    .data_out (status_ack)
  );

  // Wait for the synchronizer to fill
  // Its output reads 0 for three edges after a reset, which must not count as an acknowledgement.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  assign settled = settle_count == 2'd3;

  // Send the status when it changes
  // Send once after a reset even without a change, because the ring side still shows the count from before.
  assign status_send = settled
                    && status_ack == status_toggle
                    && (status_dirty
                        || frames_sent != status_frames
                        || overflow_last != status_overflow
                        || short_last != status_short);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_dirty <= 1'b1;
      status_toggle <= 1'b0;
    end else if (status_send) begin
      status_dirty <= 1'b0;
      status_toggle <= !status_toggle;
    end
  end

  // Hold the status words for the ring
  // The words have no reset, so that a core reset never changes them while the ring copies them.
  always_ff @(posedge clk) begin
    if (status_send) begin
      status_frames <= frames_sent;
      status_overflow <= overflow_last;
      status_short <= short_last;
    end
  end

endmodule
