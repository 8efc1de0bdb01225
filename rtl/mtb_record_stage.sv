// Record chain stage

module mtb_record_stage #(
  parameter bit FIRST = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             stall,
  output logic             stall_west,
  input  logic [1:0]       up_valid,
  input  logic [1:0][127:0] up_data,
  input  logic             seam_valid,
  input  logic [127:0]     seam_data,
  output logic             seam_ready,
  input  logic             lane_valid,
  input  logic [127:0]     lane_data,
  output logic             lane_ready,
  input  logic [3:0]       frame_east,
  output logic [3:0]       frame_west,
  output logic [1:0]       down_valid,
  output logic [1:0][127:0] down_data
);

  // Bits below RECORD_LOW are 0 in every record type, so the registers leave them out
  localparam int RECORD_LOW = 29;

  logic       out_free;
  logic [1:0] in_valid;
  logic [1:0][127:0] in_data;
  logic       seam_current;
  logic       lane_current;
  logic       seam_fits;
  logic       lane_fits;
  logic       seam_slot;
  logic       lane_slot;
  logic [1:0] seam_into;
  logic [1:0] lane_into;

  // Follow the frame that the formatter sends
  // The tag reaches each stage a clock later than the one to its east, which only holds records longer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_west <= '0;
    end else begin
      frame_west <= frame_east;
    end
  end

  // Load the slots when they are empty or the next stage takes them
  // Slot 1 never holds a record alone, so slot 0 tells whether the stage holds a word.
  assign out_free = !down_valid[0] || !stall;

  // Catch the upstream word in a skid register
  // The stop to the west comes from a register, so the upstream stage sends one more word after the slots
  // fill. The skid register holds it, and its word goes out ahead of anything that arrives later.
  if (FIRST) begin : gen_head
    assign stall_west = 1'b0;
    assign in_valid = '0;
    assign in_data = '0;
  end else begin : gen_skid
    logic [1:0]                 skid_valid;
    logic [1:0][127:RECORD_LOW] skid_data;
    logic                       skid_load;
    logic                       clk_skid;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        skid_valid <= '0;
      end else if (out_free) begin
        skid_valid <= '0;
      end else if (!skid_valid[0]) begin
        skid_valid <= up_valid;
      end
    end

    // Clock the skid word only when an upstream word can land in it
    // The word is read only while skid_valid[0] is set, which happens in a clock in which it loads.
    assign skid_load = !skid_valid[0] && up_valid[0];

    mtb_clock_gate u_skid_clock_gate (
      .clk         (clk),
      .enable      (skid_load),
      .test_enable (test_mode),
      .clk_gated   (clk_skid)
    );

    always_ff @(posedge clk_skid) begin
      skid_data[0] <= up_data[0][127:RECORD_LOW];
      skid_data[1] <= up_data[1][127:RECORD_LOW];
    end

    assign stall_west = skid_valid[0];
    assign in_valid = skid_valid[0] ? skid_valid : up_valid;
    assign in_data[0] = skid_valid[0] ? {skid_data[0], {RECORD_LOW{1'b0}}} : up_data[0];
    assign in_data[1] = skid_valid[0] ? {skid_data[1], {RECORD_LOW{1'b0}}} : up_data[1];
  end

  // Hold records of a later frame at their source
  assign seam_current = seam_valid && seam_data[123:120] == frame_west;
  assign lane_current = lane_valid && lane_data[123:120] == frame_west;

  // Give free slots to the seam first, then the lane
  assign seam_fits = seam_current && !in_valid[1];
  assign seam_slot = in_valid[0];
  assign lane_fits = lane_current && (seam_fits ? !in_valid[0] : !in_valid[1]);
  assign lane_slot = seam_fits || in_valid[0];

  assign seam_ready = seam_fits && out_free;
  assign lane_ready = lane_fits && out_free;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      seam_into[slot] = seam_fits && seam_slot == 1'(slot);
      lane_into[slot] = lane_fits && lane_slot == 1'(slot);
    end
  end

  // Register the slots
  // The first stage has only its lane, which always finds slot 0 free, and holds a single slot.
  for (genvar slot = 0; slot < 2; slot++) begin : gen_slot
    if (FIRST && slot == 1) begin : gen_unused
      assign down_valid[slot] = 1'b0;
      assign down_data[slot] = '0;
    end else begin : gen_register
      logic [127:RECORD_LOW] slot_data;
      logic                  slot_load;
      logic                  clk_slot;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          down_valid[slot] <= 1'b0;
        end else if (out_free) begin
          down_valid[slot] <= in_valid[slot] || seam_into[slot] || lane_into[slot];
        end
      end

      // Clock the slot's word only when a record moves into it
      assign slot_load = out_free && (in_valid[slot] || seam_into[slot] || lane_into[slot]);

      mtb_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (slot_load),
        .test_enable (test_mode),
        .clk_gated   (clk_slot)
      );

      always_ff @(posedge clk_slot) begin
        if (in_valid[slot]) begin
          slot_data <= in_data[slot][127:RECORD_LOW];
        end else if (seam_into[slot]) begin
          slot_data <= seam_data[127:RECORD_LOW];
        end else begin
          slot_data <= lane_data[127:RECORD_LOW];
        end
      end

      assign down_data[slot] = {slot_data, {RECORD_LOW{1'b0}}};
    end
  end

endmodule
