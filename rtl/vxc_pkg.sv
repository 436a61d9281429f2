package vxc_pkg;

  // sizing
  localparam int LANES = 6;

  // tile and table sizes
  localparam int MAX_POINTS = 2048;
  localparam int INDEX_BITS = 11;
  localparam int COUNT_BITS = 12;
  localparam int SLOT_BITS = 10;
  localparam int ROW_BITS = 8;
  localparam int PROBE_STEPS = 4;
  localparam int CLEAR_CYCLES = 256;

  // coordinates and keys
  localparam int COORD_BITS = 16;
  localparam int AXIS_KEY_BITS = 13;
  localparam int KEY_BITS = 3 * AXIS_KEY_BITS;
  localparam int DISTANCE_BITS = 35;
  localparam int MIN_VOXEL_SHIFT = 3;

  // configuration fields
  localparam int RADIUS_BITS = 16;
  localparam int SHIFT_BITS = 4;
  localparam int MIN_SIZE_BITS = 12;

  // label fields
  localparam int CLUSTER_BITS = 11;
  localparam logic [15:0] NOISE_ID = 16'hffff;

  typedef struct packed {
    logic signed [COORD_BITS-1:0] z;
    logic signed [COORD_BITS-1:0] y;
    logic signed [COORD_BITS-1:0] x;
  } point_t;

  typedef struct packed {
    logic [AXIS_KEY_BITS-1:0] z;
    logic [AXIS_KEY_BITS-1:0] y;
    logic [AXIS_KEY_BITS-1:0] x;
  } key_t;

  // hash slot word, 64 bits
  typedef struct packed {
    logic valid;
    key_t key;
    logic [INDEX_BITS-1:0] head;
    logic [COUNT_BITS-1:0] count;
    logic spare;
  } slot_t;

  // point store word, 64 bits
  typedef struct packed {
    logic [3:0] spare;
    logic last;
    logic [INDEX_BITS-1:0] next;
    point_t point;
  } point_word_t;

  // parent array word, 39 bits; the parent field sits nearest the address pins
  typedef struct packed {
    logic [INDEX_BITS-1:0] parent;
    logic [COUNT_BITS-1:0] size;
    logic [CLUSTER_BITS-1:0] cluster;
    logic cluster_valid;
    logic [2:0] spare;
    logic overflow;
  } parent_word_t;

  // configuration word carried from the ring to the core
  typedef struct packed {
    logic [MIN_SIZE_BITS-1:0] min_size;
    logic [SHIFT_BITS-1:0] shift;
    logic [RADIUS_BITS-1:0] radius;
  } config_t;

  // tile phases, also reported in the status register
  typedef enum logic [2:0] {
    PHASE_IDLE = 3'd0,
    PHASE_CLEAR = 3'd1,
    PHASE_CONFIG = 3'd2,
    PHASE_LOAD = 3'd3,
    PHASE_PAIR = 3'd4,
    PHASE_LABEL = 3'd5
  } phase_t;

  // status word carried from the core to the ring
  typedef struct packed {
    config_t applied;
    logic [COUNT_BITS-1:0] overflow_count;
    logic config_error;
    phase_t phase;
  } status_t;

  // broadcast item from the point store to the lanes
  typedef enum logic [1:0] {
    ITEM_STREAM = 2'd0,
    ITEM_LOAD = 2'd1,
    ITEM_LOAD_FIRST = 2'd2
  } item_kind_t;

  function automatic config_t config_legal_default();
    config_t value;
    value.radius = 16'd256;
    value.shift = 4'd8;
    value.min_size = 12'd2;
    return value;
  endfunction

  function automatic logic config_is_legal(config_t value);
    logic [RADIUS_BITS:0] edge_mm;
    edge_mm = 17'd1 << value.shift;
    return (value.shift >= SHIFT_BITS'(MIN_VOXEL_SHIFT)) && ({1'b0, value.radius} <= edge_mm);
  endfunction

  // quantize one coordinate by the voxel shift, keeping 13 bits
  function automatic logic [AXIS_KEY_BITS-1:0] quantize(logic signed [COORD_BITS-1:0] coord,
                                                         logic [SHIFT_BITS-1:0] shift);
    logic signed [COORD_BITS-1:0] shifted;
    shifted = coord >>> shift;
    return shifted[AXIS_KEY_BITS-1:0];
  endfunction

  function automatic key_t voxel_key(point_t value, logic [SHIFT_BITS-1:0] shift);
    key_t key;
    key.x = quantize(value.x, shift);
    key.y = quantize(value.y, shift);
    key.z = quantize(value.z, shift);
    return key;
  endfunction

  // home slot of a key: row in bits 9:2, first bank pair in bit 1, first bank of each pair in bit 0,
  // the parity of the window and so of the whole key
  function automatic logic [SLOT_BITS-1:0] voxel_home(key_t key);
    logic [KEY_BITS-1:0] bits;
    logic [ROW_BITS:0] window;
    bits = key;
    window = bits[8:0] ^ bits[17:9] ^ bits[26:18] ^ bits[35:27] ^ {6'd0, bits[38:36]};
    return {window, ^window};
  endfunction

endpackage
