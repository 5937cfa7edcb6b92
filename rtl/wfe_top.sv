module wfe_top
  import wfe_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_clk,
  input  logic                     rst_n,
  input  logic                     scan_mode,
  input  logic                     scan_en,
  // the top's own chains are stitched in layout, so their inputs are not read here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]   scan_out,

  // ingress
  input  logic [511:0]             s_axis_tdata,
  input  logic [4:0]               s_axis_tuser,
  input  logic                     s_axis_tvalid,
  input  logic                     s_axis_tlast,
  output logic                     s_axis_tready,

  // results, one stream per lane
  output logic [255:0]             m0_axis_tdata,
  output logic [24:0]              m0_axis_tuser,
  output logic                     m0_axis_tvalid,
  output logic                     m0_axis_tlast,
  input  logic                     m0_axis_tready,

  output logic [255:0]             m1_axis_tdata,
  output logic [24:0]              m1_axis_tuser,
  output logic                     m1_axis_tvalid,
  output logic                     m1_axis_tlast,
  input  logic                     m1_axis_tready,

  output logic [255:0]             m2_axis_tdata,
  output logic [24:0]              m2_axis_tuser,
  output logic                     m2_axis_tvalid,
  output logic                     m2_axis_tlast,
  input  logic                     m2_axis_tready,

  output logic [255:0]             m3_axis_tdata,
  output logic [24:0]              m3_axis_tuser,
  output logic                     m3_axis_tvalid,
  output logic                     m3_axis_tlast,
  input  logic                     m3_axis_tready,

  output logic [255:0]             m4_axis_tdata,
  output logic [24:0]              m4_axis_tuser,
  output logic                     m4_axis_tvalid,
  output logic                     m4_axis_tlast,
  input  logic                     m4_axis_tready,

  output logic [255:0]             m5_axis_tdata,
  output logic [24:0]              m5_axis_tuser,
  output logic                     m5_axis_tvalid,
  output logic                     m5_axis_tlast,
  input  logic                     m5_axis_tready,

  output logic [255:0]             m6_axis_tdata,
  output logic [24:0]              m6_axis_tuser,
  output logic                     m6_axis_tvalid,
  output logic                     m6_axis_tlast,
  input  logic                     m6_axis_tready,

  output logic [255:0]             m7_axis_tdata,
  output logic [24:0]              m7_axis_tuser,
  output logic                     m7_axis_tvalid,
  output logic                     m7_axis_tlast,
  input  logic                     m7_axis_tready
);

  localparam int INGRESS_W = 1 + 5 + 512;
  localparam int RESULT_W = 1 + USER_W + ROWS * VALUE_W;

  logic                                  clk_core;
  logic                                  rst_sync_n;
  logic                                  rst_core_n;
  logic [LANES-1:0]                      rst_lane_n;

  logic                                  stall;
  logic                                  advance;
  logic [LANES-1:0]                      hold_req;

  logic                                  ingress_ready;
  logic                                  ingress_valid;
  logic [INGRESS_W-1:0]                  ingress_beat;

  logic                                  flag_valid;
  logic                                  flag_config;
  logic                                  flag_last;
  logic [ROWS-1:0]                       flag_row_valid;
  logic [ROWS-1:0]                       flag_part_start;
  logic [ROWS-1:0]                       flag_peer_start;
  logic [ROWS*KEY_W-1:0]                 flag_key;
  logic [ROWS*VALUE_W-1:0]               flag_value;

  logic                                  bc_valid;
  logic                                  bc_config;
  logic                                  bc_last;
  logic [ROWS-1:0]                       bc_row_valid;
  logic [ROWS-1:0]                       bc_part_start;
  logic [ROWS-1:0]                       bc_peer_start;
  logic [ROWS*KEY_W-1:0]                 bc_key;
  logic [ROWS*VALUE_W-1:0]               bc_value;

  logic [LANES-1:0]                      res_valid;
  logic [LANES-1:0]                      res_last;
  logic [LANES-1:0][USER_W-1:0]          res_user;
  logic [LANES-1:0][ROWS*VALUE_W-1:0]    res_data;
  logic [LANES-1:0]                      res_ready;

  logic [LANES-1:0]                      result_valid;
  logic [LANES-1:0][RESULT_W-1:0]        result_beat;
  logic [LANES-1:0]                      result_ready;

  // clock and reset
  wfe_clock_mux u_clock_mux (
    .clk(clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(clk_core)
  );

  wfe_reset_sync u_reset_sync (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .rst_sync_n(rst_sync_n)
  );

  top_reset u_reset (
    .clk(clk_core),
    .rst_sync_n(rst_sync_n),
    .rst_core_n(rst_core_n),
    .rst_lane_n(rst_lane_n)
  );

  // ingress skid
  top_skid #(
    .WIDTH(INGRESS_W)
  ) u_ingress (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .test_enable(scan_en),
    .in_valid(s_axis_tvalid),
    .in_beat({s_axis_tlast, s_axis_tuser, s_axis_tdata}),
    .in_ready(ingress_ready),
    .out_valid(ingress_valid),
    .out_beat(ingress_beat),
    .out_ready(advance)
  );

  // tready and every tvalid are gated by the reset registers, which fall at the first edge after rst_n falls, a
  // cycle ahead of the synchronous reset of the skids' registers; no port follows rst_n between clock edges
  assign s_axis_tready = ingress_ready & rst_core_n;

  // boundary flags
  top_boundary u_boundary (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .test_enable(scan_en),
    .advance(advance),
    .in_valid(ingress_valid),
    .in_data(ingress_beat[511:0]),
    .in_user(ingress_beat[516:512]),
    .in_last(ingress_beat[517]),
    .out_valid(flag_valid),
    .out_config(flag_config),
    .out_last(flag_last),
    .out_row_valid(flag_row_valid),
    .out_part_start(flag_part_start),
    .out_peer_start(flag_peer_start),
    .out_key(flag_key),
    .out_value(flag_value)
  );

  // broadcast
  top_broadcast u_broadcast (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .test_enable(scan_en),
    .advance(advance),
    .in_valid(flag_valid),
    .in_config(flag_config),
    .in_last(flag_last),
    .in_row_valid(flag_row_valid),
    .in_part_start(flag_part_start),
    .in_peer_start(flag_peer_start),
    .in_key(flag_key),
    .in_value(flag_value),
    .bc_valid(bc_valid),
    .bc_config(bc_config),
    .bc_last(bc_last),
    .bc_row_valid(bc_row_valid),
    .bc_part_start(bc_part_start),
    .bc_peer_start(bc_peer_start),
    .bc_key(bc_key),
    .bc_value(bc_value)
  );

  // global stall. Each lane registers it once more, so a lane takes the held broadcast beat in the first
  // stalled cycle and skips it in the first cycle after the stall, which gives every beat to every lane once.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      stall <= 1'b0;
    end else begin
      stall <= |hold_req;
    end
  end

  assign advance = !stall;

  // lanes
  wfe_lane u_lane0 (
    .clk(clk_core),
    .rst_n(rst_lane_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[LANE_SCAN_CHAINS*0 +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[LANE_SCAN_CHAINS*0 +: LANE_SCAN_CHAINS]),
    .lane_id(3'd0),
    .bc_valid(bc_valid),
    .bc_config(bc_config),
    .bc_last(bc_last),
    .bc_row_valid(bc_row_valid),
    .bc_part_start(bc_part_start),
    .bc_peer_start(bc_peer_start),
    .bc_key(bc_key),
    .bc_value(bc_value),
    .stall(stall),
    .hold_req(hold_req[0]),
    .res_valid(res_valid[0]),
    .res_last(res_last[0]),
    .res_user(res_user[0]),
    .res_data(res_data[0]),
    .res_ready(res_ready[0])
  );

  wfe_lane u_lane1 (
    .clk(clk_core),
    .rst_n(rst_lane_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[LANE_SCAN_CHAINS*1 +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[LANE_SCAN_CHAINS*1 +: LANE_SCAN_CHAINS]),
    .lane_id(3'd1),
    .bc_valid(bc_valid),
    .bc_config(bc_config),
    .bc_last(bc_last),
    .bc_row_valid(bc_row_valid),
    .bc_part_start(bc_part_start),
    .bc_peer_start(bc_peer_start),
    .bc_key(bc_key),
    .bc_value(bc_value),
    .stall(stall),
    .hold_req(hold_req[1]),
    .res_valid(res_valid[1]),
    .res_last(res_last[1]),
    .res_user(res_user[1]),
    .res_data(res_data[1]),
    .res_ready(res_ready[1])
  );

  wfe_lane u_lane2 (
    .clk(clk_core),
    .rst_n(rst_lane_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[LANE_SCAN_CHAINS*2 +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[LANE_SCAN_CHAINS*2 +: LANE_SCAN_CHAINS]),
    .lane_id(3'd2),
    .bc_valid(bc_valid),
    .bc_config(bc_config),
    .bc_last(bc_last),
    .bc_row_valid(bc_row_valid),
    .bc_part_start(bc_part_start),
    .bc_peer_start(bc_peer_start),
    .bc_key(bc_key),
    .bc_value(bc_value),
    .stall(stall),
    .hold_req(hold_req[2]),
    .res_valid(res_valid[2]),
    .res_last(res_last[2]),
    .res_user(res_user[2]),
    .res_data(res_data[2]),
    .res_ready(res_ready[2])
  );

  wfe_lane u_lane3 (
    .clk(clk_core),
    .rst_n(rst_lane_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[LANE_SCAN_CHAINS*3 +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[LANE_SCAN_CHAINS*3 +: LANE_SCAN_CHAINS]),
    .lane_id(3'd3),
    .bc_valid(bc_valid),
    .bc_config(bc_config),
    .bc_last(bc_last),
    .bc_row_valid(bc_row_valid),
    .bc_part_start(bc_part_start),
    .bc_peer_start(bc_peer_start),
    .bc_key(bc_key),
    .bc_value(bc_value),
    .stall(stall),
    .hold_req(hold_req[3]),
    .res_valid(res_valid[3]),
    .res_last(res_last[3]),
    .res_user(res_user[3]),
    .res_data(res_data[3]),
    .res_ready(res_ready[3])
  );

  wfe_lane u_lane4 (
    .clk(clk_core),
    .rst_n(rst_lane_n[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[LANE_SCAN_CHAINS*4 +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[LANE_SCAN_CHAINS*4 +: LANE_SCAN_CHAINS]),
    .lane_id(3'd4),
    .bc_valid(bc_valid),
    .bc_config(bc_config),
    .bc_last(bc_last),
    .bc_row_valid(bc_row_valid),
    .bc_part_start(bc_part_start),
    .bc_peer_start(bc_peer_start),
    .bc_key(bc_key),
    .bc_value(bc_value),
    .stall(stall),
    .hold_req(hold_req[4]),
    .res_valid(res_valid[4]),
    .res_last(res_last[4]),
    .res_user(res_user[4]),
    .res_data(res_data[4]),
    .res_ready(res_ready[4])
  );

  wfe_lane u_lane5 (
    .clk(clk_core),
    .rst_n(rst_lane_n[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[LANE_SCAN_CHAINS*5 +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[LANE_SCAN_CHAINS*5 +: LANE_SCAN_CHAINS]),
    .lane_id(3'd5),
    .bc_valid(bc_valid),
    .bc_config(bc_config),
    .bc_last(bc_last),
    .bc_row_valid(bc_row_valid),
    .bc_part_start(bc_part_start),
    .bc_peer_start(bc_peer_start),
    .bc_key(bc_key),
    .bc_value(bc_value),
    .stall(stall),
    .hold_req(hold_req[5]),
    .res_valid(res_valid[5]),
    .res_last(res_last[5]),
    .res_user(res_user[5]),
    .res_data(res_data[5]),
    .res_ready(res_ready[5])
  );

  wfe_lane u_lane6 (
    .clk(clk_core),
    .rst_n(rst_lane_n[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[LANE_SCAN_CHAINS*6 +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[LANE_SCAN_CHAINS*6 +: LANE_SCAN_CHAINS]),
    .lane_id(3'd6),
    .bc_valid(bc_valid),
    .bc_config(bc_config),
    .bc_last(bc_last),
    .bc_row_valid(bc_row_valid),
    .bc_part_start(bc_part_start),
    .bc_peer_start(bc_peer_start),
    .bc_key(bc_key),
    .bc_value(bc_value),
    .stall(stall),
    .hold_req(hold_req[6]),
    .res_valid(res_valid[6]),
    .res_last(res_last[6]),
    .res_user(res_user[6]),
    .res_data(res_data[6]),
    .res_ready(res_ready[6])
  );

  wfe_lane u_lane7 (
    .clk(clk_core),
    .rst_n(rst_lane_n[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[LANE_SCAN_CHAINS*7 +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[LANE_SCAN_CHAINS*7 +: LANE_SCAN_CHAINS]),
    .lane_id(3'd7),
    .bc_valid(bc_valid),
    .bc_config(bc_config),
    .bc_last(bc_last),
    .bc_row_valid(bc_row_valid),
    .bc_part_start(bc_part_start),
    .bc_peer_start(bc_peer_start),
    .bc_key(bc_key),
    .bc_value(bc_value),
    .stall(stall),
    .hold_req(hold_req[7]),
    .res_valid(res_valid[7]),
    .res_last(res_last[7]),
    .res_user(res_user[7]),
    .res_data(res_data[7]),
    .res_ready(res_ready[7])
  );

  // result slices
  for (genvar i = 0; i < LANES; i++) begin : g_result
    top_skid #(
      .WIDTH(RESULT_W)
    ) u_slice (
      .clk(clk_core),
      .rst_n(rst_lane_n[i]),
      .test_enable(scan_en),
      .in_valid(res_valid[i]),
      .in_beat({res_last[i], res_user[i], res_data[i]}),
      .in_ready(res_ready[i]),
      .out_valid(result_valid[i]),
      .out_beat(result_beat[i]),
      .out_ready(result_ready[i])
    );
  end

  // result pins; each tvalid is gated by its lane's reset register
  assign {m0_axis_tlast, m0_axis_tuser, m0_axis_tdata} = result_beat[0];
  assign m0_axis_tvalid = result_valid[0] & rst_lane_n[0];
  assign result_ready[0] = m0_axis_tready;

  assign {m1_axis_tlast, m1_axis_tuser, m1_axis_tdata} = result_beat[1];
  assign m1_axis_tvalid = result_valid[1] & rst_lane_n[1];
  assign result_ready[1] = m1_axis_tready;

  assign {m2_axis_tlast, m2_axis_tuser, m2_axis_tdata} = result_beat[2];
  assign m2_axis_tvalid = result_valid[2] & rst_lane_n[2];
  assign result_ready[2] = m2_axis_tready;

  assign {m3_axis_tlast, m3_axis_tuser, m3_axis_tdata} = result_beat[3];
  assign m3_axis_tvalid = result_valid[3] & rst_lane_n[3];
  assign result_ready[3] = m3_axis_tready;

  assign {m4_axis_tlast, m4_axis_tuser, m4_axis_tdata} = result_beat[4];
  assign m4_axis_tvalid = result_valid[4] & rst_lane_n[4];
  assign result_ready[4] = m4_axis_tready;

  assign {m5_axis_tlast, m5_axis_tuser, m5_axis_tdata} = result_beat[5];
  assign m5_axis_tvalid = result_valid[5] & rst_lane_n[5];
  assign result_ready[5] = m5_axis_tready;

  assign {m6_axis_tlast, m6_axis_tuser, m6_axis_tdata} = result_beat[6];
  assign m6_axis_tvalid = result_valid[6] & rst_lane_n[6];
  assign result_ready[6] = m6_axis_tready;

  assign {m7_axis_tlast, m7_axis_tuser, m7_axis_tdata} = result_beat[7];
  assign m7_axis_tvalid = result_valid[7] & rst_lane_n[7];
  assign result_ready[7] = m7_axis_tready;

  // top chains
  assign scan_out[LANES*LANE_SCAN_CHAINS +: TOP_SCAN_CHAINS] = '0;

endmodule
