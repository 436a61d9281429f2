module vxc
  import vxc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,

  input  logic pt_tvalid,
  output logic pt_tready,
  input  logic [63:0] pt_tdata,
  input  logic pt_tlast,

  output logic lbl_tvalid,
  input  logic lbl_tready,
  output logic [31:0] lbl_tdata,
  output logic lbl_tlast,

  input  logic ring_in_valid,
  output logic ring_in_ready,
  input  logic [31:0] ring_in_data,
  output logic ring_out_valid,
  input  logic ring_out_ready,
  output logic [31:0] ring_out_data,

  input  logic test_mode,
  input  logic scan_en,
  input  logic [8:0] scan_in,
  output logic [8:0] scan_out
);

  localparam int LANE_BITS = $clog2(LANES);

  logic core_rst_n;
  logic ring_core_rst_n;

  // resets
  vxc_reset_sync u_core_reset (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  vxc_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_in_n(ring_rst_n),
    .test_mode(test_mode),
    .rst_out_n(ring_core_rst_n)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // tile control wires
  phase_t phase;
  logic load_enable;
  logic clear_start;
  logic load_start;
  logic resolve_start;
  logic [COUNT_BITS-1:0] tile_points;
  logic [SHIFT_BITS-1:0] applied_shift;
  logic [2*RADIUS_BITS-1:0] radius_sq;
  logic [MIN_SIZE_BITS-1:0] applied_min_size;
  config_t applied_config;
  logic config_error;
  logic hasher_clock_enable;
  logic lane_clock_enable;
  logic union_clock_enable;
  logic queue_clock_enable;

  // configuration and status crossing
  logic config_fetch;
  logic config_valid;
  config_t config_word;
  status_t core_status;
  status_t ring_status;
  config_t ring_config;

  // point input
  logic tvalid_seen;
  logic point_valid;
  logic point_ready;
  point_t point;
  logic [INDEX_BITS-1:0] point_index;
  logic point_last;

  // hasher
  logic clear_done;
  logic load_idle;
  logic store_valid;
  logic [INDEX_BITS-1:0] store_index;
  point_word_t store_word;
  logic init_valid;
  logic [INDEX_BITS-1:0] init_index;
  logic init_overflow;
  logic [COUNT_BITS-1:0] overflow_count;
  logic lookup_enable;
  logic [ROW_BITS-1:0] lookup_row;
  slot_t [3:0] lookup_slot;

  // list walks
  logic list_valid;
  logic list_ready;
  logic list_load;
  logic [INDEX_BITS-1:0] list_head;
  logic [COUNT_BITS-1:0] list_count;
  logic load_done;
  logic [INDEX_BITS-1:0] load_next;
  logic walks_idle;

  // broadcast
  logic bcast_valid;
  item_kind_t bcast_kind;
  logic [LANE_BITS-1:0] bcast_lane;
  logic [INDEX_BITS-1:0] bcast_index;
  point_t bcast_point;

  // match events
  logic event_valid;
  logic [INDEX_BITS-1:0] event_index;
  logic [LANES-1:0] event_mask;
  logic event_load;
  logic event_first;
  logic [LANE_BITS-1:0] event_lane;
  logic event_hold;
  logic lanes_idle;
  logic pair_idle;

  // labels
  logic resolve_done;
  logic label_valid;
  logic label_ready;
  logic [31:0] label_data;
  logic label_last;
  logic label_idle;

  // gated clocks
  logic hasher_clk;
  logic lane_clk;
  logic union_clk;
  logic queue_clk;

  vxc_clock_gate u_hasher_gate (
    .clk(clk),
    .enable(hasher_clock_enable | ~core_rst_n),
    .test_enable(scan_en),
    .gated_clk(hasher_clk)
  );

  vxc_clock_gate u_lane_gate (
    .clk(clk),
    .enable(lane_clock_enable | ~core_rst_n),
    .test_enable(scan_en),
    .gated_clk(lane_clk)
  );

  vxc_clock_gate u_union_gate (
    .clk(clk),
    .enable(union_clock_enable | ~core_rst_n),
    .test_enable(scan_en),
    .gated_clk(union_clk)
  );

  // the hasher's write queue, clocked only in the load phase
  vxc_clock_gate u_queue_gate (
    .clk(clk),
    .enable(queue_clock_enable | ~core_rst_n),
    .test_enable(scan_en),
    .gated_clk(queue_clk)
  );

  // control ring
  vxc_ring_node u_ring_node (
    .clk(ring_clk),
    .rst_n(ring_core_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data),
    .config_value(ring_config),
    .status(ring_status)
  );

  vxc_ring_cdc u_ring_cdc (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_core_rst_n),
    .ring_config(ring_config),
    .ring_status(ring_status),
    .clk(clk),
    .rst_n(core_rst_n),
    .config_fetch(config_fetch),
    .config_valid(config_valid),
    .config_word(config_word),
    .core_status(core_status)
  );

  assign core_status.applied = applied_config;
  assign core_status.overflow_count = overflow_count;
  assign core_status.config_error = config_error;
  assign core_status.phase = phase;

  // point input
  vxc_point_in u_point_in (
    .clk(clk),
    .rst_n(core_rst_n),
    .pt_tvalid(pt_tvalid),
    .pt_tready(pt_tready),
    .pt_tdata(pt_tdata),
    .pt_tlast(pt_tlast),
    .load_enable(load_enable),
    .tvalid_seen(tvalid_seen),
    .point_valid(point_valid),
    .point_ready(point_ready),
    .point(point),
    .point_index(point_index),
    .point_last(point_last)
  );

  // tile control, slot walk and neighbor lookups
  vxc_scheduler u_scheduler (
    .clk(clk),
    .rst_n(core_rst_n),
    .tvalid_seen(tvalid_seen),
    .point_valid(point_valid),
    .point_ready(point_ready),
    .point_index(point_index),
    .point_last(point_last),
    .config_fetch(config_fetch),
    .config_valid(config_valid),
    .config_word(config_word),
    .phase(phase),
    .config_error(config_error),
    .applied_config(applied_config),
    .applied_shift(applied_shift),
    .radius_sq(radius_sq),
    .applied_min_size(applied_min_size),
    .load_enable(load_enable),
    .clear_start(clear_start),
    .load_start(load_start),
    .resolve_start(resolve_start),
    .tile_points(tile_points),
    .hasher_clock_enable(hasher_clock_enable),
    .lane_clock_enable(lane_clock_enable),
    .union_clock_enable(union_clock_enable),
    .queue_clock_enable(queue_clock_enable),
    .clear_done(clear_done),
    .load_idle(load_idle),
    .lookup_enable(lookup_enable),
    .lookup_row(lookup_row),
    .lookup_slot(lookup_slot),
    .list_valid(list_valid),
    .list_ready(list_ready),
    .list_load(list_load),
    .list_head(list_head),
    .list_count(list_count),
    .load_done(load_done),
    .load_next(load_next),
    .walks_idle(walks_idle),
    .lanes_idle(lanes_idle),
    .pair_idle(pair_idle),
    .resolve_done(resolve_done),
    .label_idle(label_idle)
  );

  // voxel hash table
  vxc_hasher u_hasher (
    .clk(hasher_clk),
    .queue_clk(queue_clk),
    .rst_n(core_rst_n),
    .shift(applied_shift),
    .clear_start(clear_start),
    .clear_done(clear_done),
    .load_start(load_start),
    .in_valid(point_valid),
    .in_ready(point_ready),
    .in_point(point),
    .in_index(point_index),
    .in_last(point_last),
    .load_idle(load_idle),
    .store_valid(store_valid),
    .store_index(store_index),
    .store_word(store_word),
    .init_valid(init_valid),
    .init_index(init_index),
    .init_overflow(init_overflow),
    .overflow_count(overflow_count),
    .lookup_enable(lookup_enable),
    .lookup_row(lookup_row),
    .lookup_slot(lookup_slot)
  );

  // point store and list walks
  vxc_point_store u_point_store (
    .clk(clk),
    .rst_n(core_rst_n),
    .store_valid(store_valid),
    .store_index(store_index),
    .store_word(store_word),
    .list_valid(list_valid),
    .list_ready(list_ready),
    .list_load(list_load),
    .list_head(list_head),
    .list_count(list_count),
    .load_done(load_done),
    .load_next(load_next),
    .walks_idle(walks_idle),
    .hold(event_hold),
    .bcast_valid(bcast_valid),
    .bcast_kind(bcast_kind),
    .bcast_lane(bcast_lane),
    .bcast_index(bcast_index),
    .bcast_point(bcast_point)
  );

  // distance lanes
  vxc_lane_array u_lane_array (
    .clk(lane_clk),
    .rst_n(core_rst_n),
    .radius_sq(radius_sq),
    .bcast_valid(bcast_valid),
    .bcast_kind(bcast_kind),
    .bcast_lane(bcast_lane),
    .bcast_index(bcast_index),
    .bcast_point(bcast_point),
    .event_valid(event_valid),
    .event_index(event_index),
    .event_mask(event_mask),
    .event_load(event_load),
    .event_first(event_first),
    .event_lane(event_lane),
    .lanes_idle(lanes_idle)
  );

  // union-find and resolve
  vxc_union_find u_union_find (
    .clk(union_clk),
    .rst_n(core_rst_n),
    .min_size(applied_min_size),
    .tile_points(tile_points),
    .init_valid(init_valid),
    .init_index(init_index),
    .init_overflow(init_overflow),
    .event_valid(event_valid),
    .event_index(event_index),
    .event_mask(event_mask),
    .event_load(event_load),
    .event_first(event_first),
    .event_lane(event_lane),
    .event_hold(event_hold),
    .pair_idle(pair_idle),
    .resolve_start(resolve_start),
    .resolve_done(resolve_done),
    .label_valid(label_valid),
    .label_ready(label_ready),
    .label_data(label_data),
    .label_last(label_last)
  );

  // label output
  vxc_label_out u_label_out (
    .clk(clk),
    .rst_n(core_rst_n),
    .label_valid(label_valid),
    .label_ready(label_ready),
    .label_data(label_data),
    .label_last(label_last),
    .label_idle(label_idle),
    .lbl_tvalid(lbl_tvalid),
    .lbl_tready(lbl_tready),
    .lbl_tdata(lbl_tdata),
    .lbl_tlast(lbl_tlast)
  );

endmodule
