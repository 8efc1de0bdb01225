// Testbench records and registers

package mtb_tb_pkg;

  // Sources
  localparam int NUM_LANES = 5;
  localparam int NUM_SEAMS = NUM_LANES - 1;
  localparam int NUM_SOURCES = NUM_LANES + NUM_SEAMS;

  // Record types
  localparam int TYPE_NODE = 1;
  localparam int TYPE_ALIAS = 2;
  localparam int TYPE_SEAM = 3;
  localparam int TYPE_LANE_END = 4;
  localparam int TYPE_SEAM_END = 5;

  // Ring node
  localparam logic [5:0] NODE_ADDRESS = 6'h21;
  localparam logic [1:0] COMMAND_ERROR = 2'd0;
  localparam logic [1:0] COMMAND_WRITE = 2'd1;
  localparam logic [1:0] COMMAND_READ = 2'd2;
  localparam logic [1:0] COMMAND_RESPONSE = 2'd3;

  // Register addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_ROI_X = 8'h02;
  localparam logic [7:0] REG_ROI_Y = 8'h03;
  localparam logic [7:0] REG_ROI_WIDTH = 8'h04;
  localparam logic [7:0] REG_ROI_HEIGHT = 8'h05;
  localparam logic [7:0] REG_COMMIT = 8'h06;
  localparam logic [7:0] REG_STATUS = 8'h07;

  localparam logic [31:0] BLOCK_ID = 32'h4d544231;

  // STATUS fields
  localparam int STATUS_WAITING = 0;
  localparam int STATUS_FRAMES = 8;
  localparam int STATUS_OVERFLOW = 16;
  localparam int STATUS_SHORT = 24;

  typedef logic [127:0] record_t;

  // Configuration the core works with
  typedef struct packed {
    logic        enable;
    logic [11:0] x0;
    logic [11:0] y0;
    logic [10:0] width;
    logic [10:0] height;
  } config_t;

  // Record fields
  function automatic int record_type(record_t record);
    return int'(record[127:124]);
  endfunction

  function automatic int record_tag(record_t record);
    return int'(record[123:120]);
  endfunction

  function automatic int record_index(record_t record);
    return int'(record[119:117]);
  endfunction

  // Short-frame flag of an end record
  function automatic bit record_short(record_t record);
    case (record_type(record))
      TYPE_LANE_END: return record[102];
      TYPE_SEAM_END: return record[116];
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit is_end_record(record_t record);
    return record_type(record) == TYPE_LANE_END || record_type(record) == TYPE_SEAM_END;
  endfunction

  // Map a record to its source
  // Lanes come first, then seams. A bad type or index gives -1.
  function automatic int record_source(record_t record);
    int index;
    index = record_index(record);
    case (record_type(record))
      TYPE_NODE, TYPE_ALIAS, TYPE_LANE_END: return index < NUM_LANES ? index : -1;
      TYPE_SEAM, TYPE_SEAM_END: return index < NUM_SEAMS ? NUM_LANES + index : -1;
      default: return -1;
    endcase
  endfunction

  function automatic string source_name(int source);
    if (source < NUM_LANES)
      return $sformatf("lane %0d", source);
    return $sformatf("seam %0d", source - NUM_LANES);
  endfunction

  function automatic record_t retag(record_t record, int tag);
    record_t result;
    result = record;
    result[123:120] = 4'(tag);
    return result;
  endfunction

  // Decode a record for a report
  function automatic string record_text(record_t record);
    string text;
    case (record_type(record))
      TYPE_NODE:
        text = $sformatf("node lane %0d id %0d parent %0s level %0d area %0d rows %0d-%0d columns %0d-%0d",
                         record[119:117], record[116:108],
                         record[107] ? $sformatf("%0d", record[106:98]) : "none",
                         record[97:90], record[89:71], record[70:61], record[60:51],
                         record[50:40], record[39:29]);
      TYPE_ALIAS:
        text = $sformatf("alias lane %0d id %0d into %0d level %0d bottom %0d",
                         record[119:117], record[116:108], record[106:98], record[97:90], record[60:51]);
      TYPE_SEAM:
        text = $sformatf("seam %0d id %0d row %0d level %0d / id %0d row %0d level %0d",
                         record[119:117], record[116:108], record[107:98], record[97:90],
                         record[89:81], record[80:71], record[70:63]);
      TYPE_LANE_END:
        text = $sformatf("lane end lane %0d last row %0d overflow %0d lanes %0d short %0d",
                         record[119:117], record[116:107], record[106], record[105:103], record[102]);
      TYPE_SEAM_END:
        text = $sformatf("seam end seam %0d short %0d", record[119:117], record[116]);
      default:
        text = $sformatf("type %0d", record_type(record));
    endcase
    return $sformatf("%0s, tag %0d (%032h)", text, record_tag(record), record);
  endfunction

  // Build records
  function automatic record_t node_record(int tag, int lane, int id, int level, int area, int top, int bottom,
                                          int left, int right);
    record_t record;
    record = '0;
    record[127:124] = 4'(TYPE_NODE);
    record[123:120] = 4'(tag);
    record[119:117] = 3'(lane);
    record[116:108] = 9'(id);
    record[97:90] = 8'(level);
    record[89:71] = 19'(area);
    record[70:61] = 10'(top);
    record[60:51] = 10'(bottom);
    record[50:40] = 11'(left);
    record[39:29] = 11'(right);
    return record;
  endfunction

  function automatic record_t seam_record(int tag, int seam, int id_left, int row_left, int level_left,
                                          int id_right, int row_right, int level_right);
    record_t record;
    record = '0;
    record[127:124] = 4'(TYPE_SEAM);
    record[123:120] = 4'(tag);
    record[119:117] = 3'(seam);
    record[116:108] = 9'(id_left);
    record[107:98] = 10'(row_left);
    record[97:90] = 8'(level_left);
    record[89:81] = 9'(id_right);
    record[80:71] = 10'(row_right);
    record[70:63] = 8'(level_right);
    return record;
  endfunction

  function automatic record_t lane_end_record(int tag, int lane, int last_row, int overflow, int lanes);
    record_t record;
    record = '0;
    record[127:124] = 4'(TYPE_LANE_END);
    record[123:120] = 4'(tag);
    record[119:117] = 3'(lane);
    record[116:107] = 10'(last_row);
    record[106] = 1'(overflow);
    record[105:103] = 3'(lanes);
    return record;
  endfunction

  function automatic record_t seam_end_record(int tag, int seam);
    record_t record;
    record = '0;
    record[127:124] = 4'(TYPE_SEAM_END);
    record[123:120] = 4'(tag);
    record[119:117] = 3'(seam);
    return record;
  endfunction

  // Register values as stored after a write
  function automatic logic [31:0] clamp_register(logic [7:0] address, logic [31:0] value);
    int unsigned field;
    case (address)
      REG_CONTROL: return {31'b0, value[0]};
      REG_ROI_X: return {20'b0, value[11:1], 1'b0};
      REG_ROI_Y: return {20'b0, value[11:0]};
      REG_ROI_WIDTH: begin
        field = 32'({value[10:1], 1'b0});
        if (field < 2)
          field = 2;
        if (field > 1280)
          field = 1280;
        return 32'(field);
      end
      REG_ROI_HEIGHT: begin
        field = 32'(value[10:0]);
        if (field < 1)
          field = 1;
        if (field > 1024)
          field = 1024;
        return 32'(field);
      end
      default: return '0;
    endcase
  endfunction

  // STATUS word after a frame, with bit 0 clear
  function automatic logic [31:0] status_word(int frames, logic [NUM_LANES-1:0] overflow, bit short_frame);
    logic [31:0] word;
    word = '0;
    word[STATUS_FRAMES +: 8] = 8'(frames);
    word[STATUS_OVERFLOW +: NUM_LANES] = overflow;
    word[STATUS_SHORT] = short_frame;
    return word;
  endfunction

  function automatic int active_lanes(config_t configuration);
    return (int'(configuration.width) + 255) / 256;
  endfunction

  // Width of a lane's stripe
  function automatic int lane_width(config_t configuration, int lane);
    int rest;
    rest = int'(configuration.width) - 256 * lane;
    if (rest <= 0)
      return 0;
    return rest > 256 ? 256 : rest;
  endfunction

endpackage
