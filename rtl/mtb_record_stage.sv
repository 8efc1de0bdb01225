// Record chain stage

module mtb_record_stage #(
  parameter bit FIRST = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             stall,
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

  // Hold records of a later frame at their source
  assign seam_current = seam_valid && seam_data[123:120] == frame_west;
  assign lane_current = lane_valid && lane_data[123:120] == frame_west;

  // Give free slots to the seam first, then the lane
  assign seam_fits = seam_current && !up_valid[1];
  assign seam_slot = up_valid[0];
  assign lane_fits = lane_current && (seam_fits ? !up_valid[0] : !up_valid[1]);
  assign lane_slot = seam_fits || up_valid[0];

  assign seam_ready = seam_fits && !stall;
  assign lane_ready = lane_fits && !stall;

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
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          down_valid[slot] <= 1'b0;
        end else if (!stall) begin
          down_valid[slot] <= up_valid[slot] || seam_into[slot] || lane_into[slot];
        end
      end

      always_ff @(posedge clk) begin
        if (!stall) begin
          if (up_valid[slot]) begin
            down_data[slot] <= up_data[slot];
          end else if (seam_into[slot]) begin
            down_data[slot] <= seam_data;
          end else if (lane_into[slot]) begin
            down_data[slot] <= lane_data;
          end
        end
      end
    end
  end

endmodule
