// Control ring node and registers

module mtb_ring #(
  parameter int NUM_LANES = 5
) (
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,
  input  logic [7:0]           ring_in_data,
  input  logic                 ring_in_valid,
  output logic [7:0]           ring_out_data,
  output logic                 ring_out_valid,
  output logic                 held_enable,
  output logic [11:1]          held_x0,
  output logic [11:0]          held_y0,
  output logic [10:1]          held_width,
  output logic [10:0]          held_height,
  output logic                 commit_toggle,
  input  logic                 commit_taken,
  input  logic                 reload_request,
  input  logic                 status_toggle,
  input  logic [7:0]           status_frames,
  input  logic [NUM_LANES-1:0] status_overflow,
  input  logic                 status_short,
  output logic                 status_seen,
  output logic                 ring_running
);

  localparam logic [5:0]  NODE_ADDRESS = 6'h21;
  localparam logic [31:0] BLOCK_ID = 32'h4d544231;
  localparam logic [9:0]  WIDTH_MAX = 10'(NUM_LANES * 128);
  localparam logic [10:0] HEIGHT_MAX = 11'd1024;
  localparam int          VALUE_BITS = 25;

  localparam logic [7:0] REGISTER_ID = 8'h00;
  localparam logic [7:0] REGISTER_CONTROL = 8'h01;
  localparam logic [7:0] REGISTER_ROI_X = 8'h02;
  localparam logic [7:0] REGISTER_ROI_Y = 8'h03;
  localparam logic [7:0] REGISTER_ROI_WIDTH = 8'h04;
  localparam logic [7:0] REGISTER_ROI_HEIGHT = 8'h05;
  localparam logic [7:0] REGISTER_COMMIT = 8'h06;
  localparam logic [7:0] REGISTER_STATUS = 8'h07;

  localparam logic [1:0] COMMAND_ERROR = 2'd0;
  localparam logic [1:0] COMMAND_WRITE = 2'd1;
  localparam logic [1:0] COMMAND_READ = 2'd2;
  localparam logic [1:0] COMMAND_RESPONSE = 2'd3;

  logic                 dropping;
  logic                 sample_valid;
  logic [7:0]           sample_data;
  logic [3:0]           delay_valid;
  logic [3:0][7:0]      delay_data;
  logic                 decode_valid;
  logic [7:0]           decode_data;
  logic [2:0]           decode_index;
  logic                 packet_hit;
  logic                 packet_whole;
  logic                 packet_match;
  logic                 packet_read;
  logic [7:0]           register_address;
  logic                 read_id;
  logic [VALUE_BITS-1:0] read_snapshot;
  logic [31:0]          read_word;
  logic [1:0]           read_byte;
  logic [23:0]          write_shift;
  logic [VALUE_BITS-1:0] read_value;
  logic [31:0]          write_value;
  logic                 write_strobe;
  logic [7:0]           forward_data;

  logic                 staging_enable;
  logic [11:1]          staging_x0;
  logic [11:0]          staging_y0;
  logic [10:1]          staging_width;
  logic [10:0]          staging_height;
  logic [10:1]          clamped_width;
  logic [10:0]          clamped_height;

  logic                 taken_sync;
  logic                 reload_sync;
  logic                 status_sync;
  logic [2:0]           settle;
  logic                 settled;
  logic                 commit_queued;
  logic                 commit_waiting;
  logic                 launch_commit;
  logic                 launch_reload;
  logic [7:0]           frames_sent;
  logic [NUM_LANES-1:0] overflow_last;
  logic                 short_last;
  logic [VALUE_BITS-1:0] status_value;

  // Sample the ring input
  // After a reset the node drops bytes until it has seen an idle cycle. A packet cut by the reset is never decoded.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      dropping <= 1'b1;
      sample_valid <= 1'b0;
    end else begin
      dropping <= dropping && ring_in_valid;
      sample_valid <= ring_in_valid && !dropping;
    end
  end

  // Delay the bytes until the packet's sixth byte is in
  // The header is decoded five clocks after it is sampled, so that a packet too short for its command can be
  // refused before its first byte leaves. The bytes load every clock and count only with their valid flags.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      delay_valid <= '0;
      decode_valid <= 1'b0;
      decode_index <= '0;
    end else begin
      delay_valid <= {delay_valid[2:0], sample_valid};
      decode_valid <= delay_valid[3];
      if (!decode_valid) begin
        decode_index <= '0;
      end else if (decode_index != 3'd6) begin
        decode_index <= decode_index + 3'd1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    sample_data <= ring_in_data;
    delay_data <= {delay_data[2:0], sample_data};
    decode_data <= delay_data[3];
  end

  // Decode the header byte
  // Bytes follow each other without a gap within a packet, so five valid bytes behind the header make it whole.
  assign packet_hit = decode_index == 3'd0
                   && (decode_data[7:6] == COMMAND_WRITE || decode_data[7:6] == COMMAND_READ)
                   && decode_data[5:0] == NODE_ADDRESS;
  assign packet_whole = &delay_valid && sample_valid;

  // Read the addressed register
  // The identifier is a constant. Only its selection is kept, beside a snapshot of the other registers.
  always_comb begin
    case (decode_data)
      REGISTER_CONTROL:    read_value = VALUE_BITS'(staging_enable);
      REGISTER_ROI_X:      read_value = VALUE_BITS'({staging_x0, 1'b0});
      REGISTER_ROI_Y:      read_value = VALUE_BITS'(staging_y0);
      REGISTER_ROI_WIDTH:  read_value = VALUE_BITS'({staging_width, 1'b0});
      REGISTER_ROI_HEIGHT: read_value = VALUE_BITS'(staging_height);
      REGISTER_STATUS:     read_value = status_value;
      default:             read_value = '0;
    endcase
  end

  // Track the packet
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      packet_match <= 1'b0;
      packet_read <= 1'b0;
      register_address <= '0;
      read_id <= 1'b0;
      read_snapshot <= '0;
      write_shift <= '0;
    end else if (decode_valid) begin
      if (decode_index == 3'd0) begin
        packet_match <= packet_hit && packet_whole;
        packet_read <= decode_data[7:6] == COMMAND_READ;
      end
      if (decode_index == 3'd1) begin
        register_address <= decode_data;
        read_id <= decode_data == REGISTER_ID;
        read_snapshot <= read_value;
      end
      if (decode_index >= 3'd2 && decode_index <= 3'd5) begin
        write_shift <= {decode_data, write_shift[23:8]};
      end
    end
  end

  // Rewrite the byte as it passes
  assign read_word = read_id ? BLOCK_ID : 32'(read_snapshot);
  assign read_byte = 2'(decode_index - 3'd2);

  always_comb begin
    forward_data = decode_data;
    if (decode_index == 3'd0 && packet_hit) begin
      forward_data = {packet_whole ? COMMAND_RESPONSE : COMMAND_ERROR, decode_data[5:0]};
    end else if (decode_index >= 3'd2 && decode_index <= 3'd5 && packet_match && packet_read) begin
      forward_data = read_word[8 * read_byte +: 8];
    end
  end

  // Drive the ring output
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= decode_valid;
      ring_out_data <= forward_data;
    end
  end

  // Take a write with its sixth byte
  assign write_strobe = decode_valid && decode_index == 3'd5 && packet_match && !packet_read;
  assign write_value = {decode_data, write_shift};

  // Clamp the ROI size
  always_comb begin
    clamped_width = write_value[10:1];
    if (write_value[10:1] == 10'd0) begin
      clamped_width = 10'd1;
    end else if (write_value[10:1] > WIDTH_MAX) begin
      clamped_width = WIDTH_MAX;
    end
    clamped_height = write_value[10:0];
    if (write_value[10:0] == 11'd0) begin
      clamped_height = 11'd1;
    end else if (write_value[10:0] > HEIGHT_MAX) begin
      clamped_height = HEIGHT_MAX;
    end
  end

  // Write the staging set
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      staging_enable <= 1'b0;
      staging_x0 <= '0;
      staging_y0 <= '0;
      staging_width <= WIDTH_MAX;
      staging_height <= HEIGHT_MAX;
    end else if (write_strobe) begin
      case (register_address)
        REGISTER_CONTROL:    staging_enable <= write_value[0];
        REGISTER_ROI_X:      staging_x0 <= write_value[11:1];
        REGISTER_ROI_Y:      staging_y0 <= write_value[11:0];
        REGISTER_ROI_WIDTH:  staging_width <= clamped_width;
        REGISTER_ROI_HEIGHT: staging_height <= clamped_height;
        default:             ;
      endcase
    end
  end

  // Synchronize the answers of the core
  mtb_sync u_sync_taken (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (commit_taken),
    .data_out (taken_sync)
  );

  mtb_sync u_sync_reload (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (reload_request),
    .data_out (reload_sync)
  );

  mtb_sync u_sync_status (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (status_toggle),
    .data_out (status_sync)
  );

  // Wait for the synchronizers to fill
  // Their outputs read 0 for three edges after a reset, which must not count as a change from the core.
  // The last stage also tells the core that the ring runs, straight from a flip-flop.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[1:0], 1'b1};
    end
  end

  assign settled = settle[2];
  assign ring_running = settle[2];

  // Hand the staging set to the core
  // A commit queues while the core has not acknowledged the previous toggle, and goes with the staging set of that moment.
  assign commit_waiting = commit_toggle != taken_sync;
  assign launch_commit = settled && commit_queued && !commit_waiting;
  assign launch_reload = settled && reload_sync && !commit_queued && !commit_waiting;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      commit_queued <= 1'b0;
      commit_toggle <= 1'b0;
    end else begin
      commit_queued <= (commit_queued && !launch_commit) || (write_strobe && register_address == REGISTER_COMMIT);
      if (launch_commit || launch_reload) begin
        commit_toggle <= !commit_toggle;
      end
    end
  end

  // Copy the staging set to the held set
  // The ROI fields have no reset, so that a ring reset never changes them while the core copies them.
  // A ring reset blocks new frames until the next commit, which rewrites them; the enable alone lands as old or new.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      held_enable <= 1'b0;
    end else if (launch_commit) begin
      held_enable <= staging_enable;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (launch_commit) begin
      held_x0 <= staging_x0;
      held_y0 <= staging_y0;
      held_width <= staging_width;
      held_height <= staging_height;
    end
  end

  // Take the status from the core
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_seen <= 1'b0;
      frames_sent <= '0;
      overflow_last <= '0;
      short_last <= 1'b0;
    end else if (!settled) begin
      status_seen <= status_sync;
    end else if (status_sync != status_seen) begin
      status_seen <= status_sync;
      frames_sent <= status_frames;
      overflow_last <= status_overflow;
      short_last <= status_short;
    end
  end

  // Assemble the status word
  always_comb begin
    status_value = '0;
    status_value[0] = commit_queued || commit_waiting;
    status_value[15:8] = frames_sent;
    status_value[16 +: NUM_LANES] = overflow_last;
    status_value[24] = short_last;
  end

endmodule
