// Aabenraa-CGRA array. Eight tiles of 2x2 PEs sit on a 3x3 grid without its
// northeast site, and the strip along the south edge holds the stream units,
// the configuration decoder, the loop controller, the control pipeline, the
// reset registers and the two clock muxes of the shift edge groups.

module cgra_array
  import cgra_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [8*DATA_WIDTH-1:0] s_axis_tdata,
  input  logic                    s_axis_tvalid,
  output logic                    s_axis_tready,
  input  logic                    s_axis_tlast,
  input  logic                    s_axis_tuser,
  output logic [8*DATA_WIDTH-1:0] m_axis_tdata,
  output logic [2*8-1:0]          m_axis_tkeep,
  output logic                    m_axis_tvalid,
  input  logic                    m_axis_tready,
  output logic                    m_axis_tlast,
  output logic                    m_axis_tuser,
  input  logic                    scan_clk,
  input  logic                    test_mode,
  input  logic                    scan_en,
  // The flow stitches the top's own chains, so the RTL leaves them open
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  localparam int ENTRY_COUNT = 12;

  // Clocks of the two edge groups. The rise group clocks the strip.
  logic clk_rise;
  logic clk_fall;

  clock_mux #(
    .INVERT_SCAN_CLOCK(1'b0)
  ) u_clock_mux_rise (
    .clk(clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .mux_clk(clk_rise)
  );

  clock_mux #(
    .INVERT_SCAN_CLOCK(1'b1)
  ) u_clock_mux_fall (
    .clk(clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .mux_clk(clk_fall)
  );

  // Reset
  logic rst_strip;
  logic port_rst_n;

  reset_pipeline u_reset (
    .clk(clk_rise),
    .rst_n(rst_n),
    .rst_strip(rst_strip),
    .port_rst_n(port_rst_n)
  );

  // Strip signals
  logic head_valid;
  logic head_user;
  logic head_last;
  logic [8*DATA_WIDTH-1:0] head_data;
  logic controller_pop;
  logic decoder_pop;
  logic [ENTRY_COUNT-1:0][5:0] lane_map;
  logic [ENTRY_COUNT-1:0] exit_mask;
  logic [3:0] results_per_advance;
  logic [LOOP_LEVELS-1:0][DATA_WIDTH-1:0] bound_minus_two;
  logic [LOOP_LEVELS-1:0] bound_is_one;
  logic [LOOP_LEVELS-1:0] bound_is_zero;
  logic [SLOT_WIDTH-1:0] interval_minus_one;
  logic [STAGE_WIDTH-1:0] stages_minus_one;
  logic start;
  logic start_refused;
  logic nest_busy;
  logic nest_expecting;
  logic room_advance;
  logic room_end;
  logic status_taken;
  logic status_queued;
  logic nest_clear;
  logic run_end;
  logic [31:0] iterations;
  logic short_count;
  logic refused;
  logic [15:0] dropped_beats;
  logic malformed_seen;
  logic [CTRL_WIDTH-1:0] ctrl_word;
  logic [CTRL_WIDTH-1:0] tile_ctrl;
  logic stage1_advance;
  logic stage1_end;
  logic stage2_shift;
  logic stage2_beat;
  logic stage2_clear;
  logic stage4_advance;
  logic stage4_end;
  logic [TILE_COUNT-1:0] cfg_valid;
  logic [CFG_ADDR_WIDTH-1:0] cfg_addr;
  logic [CONTEXT_WIDTH-1:0] cfg_data;
  logic [ENTRY_COUNT-1:0][DATA_WIDTH:0] entries;
  logic [ENTRY_COUNT-1:0][DATA_WIDTH:0] exits;

  // Stream input
  stream_input #(
    .ENTRY_COUNT(ENTRY_COUNT)
  ) u_stream_input (
    .clk(clk_rise),
    .rst_n(rst_strip),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .pop(controller_pop || decoder_pop),
    .head_valid(head_valid),
    .head_user(head_user),
    .head_last(head_last),
    .head_data(head_data),
    .lane_map(lane_map),
    .entry_shift(stage2_shift),
    .entry_beat(stage2_beat),
    .entry_clear(stage2_clear),
    .entries(entries)
  );

  // Configuration decoder
  config_decoder #(
    .ENTRY_COUNT(ENTRY_COUNT)
  ) u_config_decoder (
    .clk(clk_rise),
    .rst_n(rst_strip),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_user(head_user),
    .head_last(head_last),
    .head_data(head_data),
    .pop(decoder_pop),
    .nest_busy(nest_busy),
    .nest_expecting(nest_expecting),
    .start(start),
    .start_refused(start_refused),
    .bound_minus_two(bound_minus_two),
    .bound_is_one(bound_is_one),
    .bound_is_zero(bound_is_zero),
    .interval_minus_one(interval_minus_one),
    .stages_minus_one(stages_minus_one),
    .exit_mask(exit_mask),
    .results_per_advance(results_per_advance),
    .lane_map(lane_map),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .status_taken(status_taken),
    .dropped_beats(dropped_beats),
    .malformed_seen(malformed_seen)
  );

  // Loop controller
  loop_controller u_loop_controller (
    .clk(clk_rise),
    .rst_n(rst_strip),
    .scan_en(scan_en),
    .bound_minus_two(bound_minus_two),
    .bound_is_one(bound_is_one),
    .bound_is_zero(bound_is_zero),
    .interval_minus_one(interval_minus_one),
    .stages_minus_one(stages_minus_one),
    .start(start),
    .start_refused(start_refused),
    .head_valid(head_valid),
    .head_user(head_user),
    .pop(controller_pop),
    .room_advance(room_advance),
    .room_end(room_end),
    .status_queued(status_queued),
    .nest_clear(nest_clear),
    .run_end(run_end),
    .iterations(iterations),
    .short_count(short_count),
    .refused(refused),
    .busy(nest_busy),
    .expecting_data(nest_expecting),
    .ctrl_word(ctrl_word)
  );

  // Control distribution
  control_distribution u_control_distribution (
    .clk(clk_rise),
    .rst_n(rst_strip),
    .ctrl_word(ctrl_word),
    .nest_clear(nest_clear),
    .run_end(run_end),
    .tile_ctrl(tile_ctrl),
    .stage1_advance(stage1_advance),
    .stage1_end(stage1_end),
    .stage2_shift(stage2_shift),
    .stage2_beat(stage2_beat),
    .stage2_clear(stage2_clear),
    .stage4_advance(stage4_advance),
    .stage4_end(stage4_end)
  );

  // Stream output
  stream_output u_stream_output (
    .clk(clk_rise),
    .rst_n(rst_strip),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .exits(exits),
    .exit_mask(exit_mask),
    .results_per_advance(results_per_advance),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_opcode(cfg_data[CTX_OPCODE_LSB+:CTX_OPCODE_WIDTH]),
    .cfg_out(cfg_data[CTX_OUT]),
    .stage1_advance(stage1_advance),
    .stage1_slot(tile_ctrl[CTRL_SLOT_LSB+:SLOT_WIDTH]),
    .stage1_end(stage1_end),
    .stage4_advance(stage4_advance),
    .stage4_end(stage4_end),
    .iterations(iterations),
    .dropped_beats(dropped_beats),
    .short_count(short_count),
    .malformed_seen(malformed_seen),
    .refused(refused),
    .status_taken(status_taken),
    .status_queued(status_queued),
    .room_advance(room_advance),
    .room_end(room_end),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser)
  );

  // Mesh links by tile number, 3 * row + column
  logic [MESH_SIDE_WIDTH-1:0] north_in [TILE_COUNT];
  logic [MESH_SIDE_WIDTH-1:0] east_in [TILE_COUNT];
  logic [MESH_SIDE_WIDTH-1:0] south_in [TILE_COUNT];
  logic [MESH_SIDE_WIDTH-1:0] west_in [TILE_COUNT];
  // Links that face the array edge or the notch, and the forward fields of
  // the exits, are left open
  // verilator lint_off UNUSEDSIGNAL
  logic [MESH_SIDE_WIDTH-1:0] north_out [TILE_COUNT];
  logic [MESH_SIDE_WIDTH-1:0] east_out [TILE_COUNT];
  logic [MESH_SIDE_WIDTH-1:0] south_out [TILE_COUNT];
  logic [MESH_SIDE_WIDTH-1:0] west_out [TILE_COUNT];
  // verilator lint_on UNUSEDSIGNAL

  // Entries drive both the result and the forward field of their link
  logic [ENTRY_COUNT-1:0][LINK_WIDTH-1:0] entry_link;

  for (genvar entry = 0; entry < ENTRY_COUNT; entry++) begin : g_entry_link
    assign entry_link[entry] = {entries[entry], entries[entry]};
  end

  // Northward
  assign south_in[0] = {entry_link[7], entry_link[6]};
  assign south_in[1] = {entry_link[9], entry_link[8]};
  assign south_in[2] = {entry_link[11], entry_link[10]};
  assign south_in[3] = north_out[0];
  assign south_in[4] = north_out[1];
  assign south_in[5] = north_out[2];
  assign south_in[6] = north_out[3];
  assign south_in[7] = north_out[4];

  // Southward
  assign north_in[0] = south_out[3];
  assign north_in[1] = south_out[4];
  assign north_in[2] = south_out[5];
  assign north_in[3] = south_out[6];
  assign north_in[4] = south_out[7];
  assign north_in[5] = '0;
  assign north_in[6] = '0;
  assign north_in[7] = '0;

  // Eastward
  assign west_in[0] = {entry_link[1], entry_link[0]};
  assign west_in[1] = east_out[0];
  assign west_in[2] = east_out[1];
  assign west_in[3] = {entry_link[3], entry_link[2]};
  assign west_in[4] = east_out[3];
  assign west_in[5] = east_out[4];
  assign west_in[6] = {entry_link[5], entry_link[4]};
  assign west_in[7] = east_out[6];

  // Westward
  assign east_in[0] = west_out[1];
  assign east_in[1] = west_out[2];
  assign east_in[2] = '0;
  assign east_in[3] = west_out[4];
  assign east_in[4] = west_out[5];
  assign east_in[5] = '0;
  assign east_in[6] = west_out[7];
  assign east_in[7] = '0;

  // Exits W0 to W5 and S0 to S5, result field and valid bit
  assign exits[0] = west_out[0][LINK_RESULT_LSB+:DATA_WIDTH+1];
  assign exits[1] = west_out[0][LINK_WIDTH+LINK_RESULT_LSB+:DATA_WIDTH+1];
  assign exits[2] = west_out[3][LINK_RESULT_LSB+:DATA_WIDTH+1];
  assign exits[3] = west_out[3][LINK_WIDTH+LINK_RESULT_LSB+:DATA_WIDTH+1];
  assign exits[4] = west_out[6][LINK_RESULT_LSB+:DATA_WIDTH+1];
  assign exits[5] = west_out[6][LINK_WIDTH+LINK_RESULT_LSB+:DATA_WIDTH+1];
  assign exits[6] = south_out[0][LINK_RESULT_LSB+:DATA_WIDTH+1];
  assign exits[7] = south_out[0][LINK_WIDTH+LINK_RESULT_LSB+:DATA_WIDTH+1];
  assign exits[8] = south_out[1][LINK_RESULT_LSB+:DATA_WIDTH+1];
  assign exits[9] = south_out[1][LINK_WIDTH+LINK_RESULT_LSB+:DATA_WIDTH+1];
  assign exits[10] = south_out[2][LINK_RESULT_LSB+:DATA_WIDTH+1];
  assign exits[11] = south_out[2][LINK_WIDTH+LINK_RESULT_LSB+:DATA_WIDTH+1];

  // The top's own scan outputs are driven once the flow stitches its chains
  assign scan_out[SCAN_CHAINS-1:TILE_COUNT*TILE_SCAN_CHAINS] = '0;

  // Tiles. Even tile numbers are in the rise group, odd ones in the fall group.
  cgra_tile u_tile_r0c0 (
    .clk(clk_rise),
    .rst_n(rst_strip),
    .scan_en(scan_en),
    .scan_in(scan_in[0*TILE_SCAN_CHAINS+:TILE_SCAN_CHAINS]),
    .scan_out(scan_out[0*TILE_SCAN_CHAINS+:TILE_SCAN_CHAINS]),
    .ctrl_in(tile_ctrl),
    .cfg_valid(cfg_valid[0]),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .mesh_n_in(north_in[0]),
    .mesh_n_out(north_out[0]),
    .mesh_e_in(east_in[0]),
    .mesh_e_out(east_out[0]),
    .mesh_s_in(south_in[0]),
    .mesh_s_out(south_out[0]),
    .mesh_w_in(west_in[0]),
    .mesh_w_out(west_out[0])
  );

  cgra_tile u_tile_r0c1 (
    .clk(clk_fall),
    .rst_n(rst_strip),
    .scan_en(scan_en),
    .scan_in(scan_in[1*TILE_SCAN_CHAINS+:TILE_SCAN_CHAINS]),
    .scan_out(scan_out[1*TILE_SCAN_CHAINS+:TILE_SCAN_CHAINS]),
    .ctrl_in(tile_ctrl),
    .cfg_valid(cfg_valid[1]),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .mesh_n_in(north_in[1]),
    .mesh_n_out(north_out[1]),
    .mesh_e_in(east_in[1]),
    .mesh_e_out(east_out[1]),
    .mesh_s_in(south_in[1]),
    .mesh_s_out(south_out[1]),
    .mesh_w_in(west_in[1]),
    .mesh_w_out(west_out[1])
  );

  cgra_tile u_tile_r0c2 (
    .clk(clk_rise),
    .rst_n(rst_strip),
    .scan_en(scan_en),
    .scan_in(scan_in[2*TILE_SCAN_CHAINS+:TILE_SCAN_CHAINS]),
    .scan_out(scan_out[2*TILE_SCAN_CHAINS+:TILE_SCAN_CHAINS]),
    .ctrl_in(tile_ctrl),
    .cfg_valid(cfg_valid[2]),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .mesh_n_in(north_in[2]),
    .mesh_n_out(north_out[2]),
    .mesh_e_in(east_in[2]),
    .mesh_e_out(east_out[2]),
    .mesh_s_in(south_in[2]),
    .mesh_s_out(south_out[2]),
    .mesh_w_in(west_in[2]),
    .mesh_w_out(west_out[2])
  );

  cgra_tile u_tile_r1c0 (
    .clk(clk_fall),
    .rst_n(rst_strip),
    .scan_en(scan_en),
    .scan_in(scan_in[3*TILE_SCAN_CHAINS+:TILE_SCAN_CHAINS]),
    .scan_out(scan_out[3*TILE_SCAN_CHAINS+:TILE_SCAN_CHAINS]),
    .ctrl_in(tile_ctrl),
    .cfg_valid(cfg_valid[3]),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .mesh_n_in(north_in[3]),
    .mesh_n_out(north_out[3]),
    .mesh_e_in(east_in[3]),
    .mesh_e_out(east_out[3]),
    .mesh_s_in(south_in[3]),
    .mesh_s_out(south_out[3]),
    .mesh_w_in(west_in[3]),
    .mesh_w_out(west_out[3])
  );

  cgra_tile u_tile_r1c1 (
    .clk(clk_rise),
    .rst_n(rst_strip),
    .scan_en(scan_en),
    .scan_in(scan_in[4*TILE_SCAN_CHAINS+:TILE_SCAN_CHAINS]),
    .scan_out(scan_out[4*TILE_SCAN_CHAINS+:TILE_SCAN_CHAINS]),
    .ctrl_in(tile_ctrl),
    .cfg_valid(cfg_valid[4]),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .mesh_n_in(north_in[4]),
    .mesh_n_out(north_out[4]),
    .mesh_e_in(east_in[4]),
    .mesh_e_out(east_out[4]),
    .mesh_s_in(south_in[4]),
    .mesh_s_out(south_out[4]),
    .mesh_w_in(west_in[4]),
    .mesh_w_out(west_out[4])
  );

  cgra_tile u_tile_r1c2 (
    .clk(clk_fall),
    .rst_n(rst_strip),
    .scan_en(scan_en),
    .scan_in(scan_in[5*TILE_SCAN_CHAINS+:TILE_SCAN_CHAINS]),
    .scan_out(scan_out[5*TILE_SCAN_CHAINS+:TILE_SCAN_CHAINS]),
    .ctrl_in(tile_ctrl),
    .cfg_valid(cfg_valid[5]),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .mesh_n_in(north_in[5]),
    .mesh_n_out(north_out[5]),
    .mesh_e_in(east_in[5]),
    .mesh_e_out(east_out[5]),
    .mesh_s_in(south_in[5]),
    .mesh_s_out(south_out[5]),
    .mesh_w_in(west_in[5]),
    .mesh_w_out(west_out[5])
  );

  cgra_tile u_tile_r2c0 (
    .clk(clk_rise),
    .rst_n(rst_strip),
    .scan_en(scan_en),
    .scan_in(scan_in[6*TILE_SCAN_CHAINS+:TILE_SCAN_CHAINS]),
    .scan_out(scan_out[6*TILE_SCAN_CHAINS+:TILE_SCAN_CHAINS]),
    .ctrl_in(tile_ctrl),
    .cfg_valid(cfg_valid[6]),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .mesh_n_in(north_in[6]),
    .mesh_n_out(north_out[6]),
    .mesh_e_in(east_in[6]),
    .mesh_e_out(east_out[6]),
    .mesh_s_in(south_in[6]),
    .mesh_s_out(south_out[6]),
    .mesh_w_in(west_in[6]),
    .mesh_w_out(west_out[6])
  );

  cgra_tile u_tile_r2c1 (
    .clk(clk_fall),
    .rst_n(rst_strip),
    .scan_en(scan_en),
    .scan_in(scan_in[7*TILE_SCAN_CHAINS+:TILE_SCAN_CHAINS]),
    .scan_out(scan_out[7*TILE_SCAN_CHAINS+:TILE_SCAN_CHAINS]),
    .ctrl_in(tile_ctrl),
    .cfg_valid(cfg_valid[7]),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .mesh_n_in(north_in[7]),
    .mesh_n_out(north_out[7]),
    .mesh_e_in(east_in[7]),
    .mesh_e_out(east_out[7]),
    .mesh_s_in(south_in[7]),
    .mesh_s_out(south_out[7]),
    .mesh_w_in(west_in[7]),
    .mesh_w_out(west_out[7])
  );

endmodule
