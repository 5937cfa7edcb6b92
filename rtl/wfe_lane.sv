module wfe_lane
  import wfe_pkg::*;
#(
  parameter int DEQUE_DEPTH = 11
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANE_SCAN_CHAINS-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [LANE_SCAN_CHAINS-1:0]   scan_out,
  input  logic [2:0]                    lane_id,

  // broadcast beat
  input  logic                          bc_valid,
  input  logic                          bc_config,
  input  logic                          bc_last,
  input  logic [ROWS-1:0]               bc_row_valid,
  input  logic [ROWS-1:0]               bc_part_start,
  input  logic [ROWS-1:0]               bc_peer_start,
  input  logic [ROWS*KEY_W-1:0]         bc_key,
  input  logic [ROWS*VALUE_W-1:0]       bc_value,

  // flow control
  input  logic                          stall,
  output logic                          hold_req,

  // results
  output logic                          res_valid,
  output logic                          res_last,
  output logic [USER_W-1:0]             res_user,
  output logic [ROWS*VALUE_W-1:0]       res_data,
  input  logic                          res_ready
);

  localparam int COUNT_W = 48;
  localparam int PEER_W = 16;

  // controls carried by each beat
  typedef struct packed {
    logic        fn_sum;
    logic        fn_count;
    logic        fn_minmax;
    logic        fn_min;
    logic        fn_row_number;
    logic        fn_rank;
    logic        fn_dense;
    logic        moving;
    logic        peers;
    logic [9:0]  preceding;
    logic        config_error;
  } control_t;

  logic                                 rst_n_q;
  logic                                 stall_q;
  logic [2:0]                           lane_id_q;
  logic                                 advance;

  logic                                 input_clk;
  logic                                 valid4;
  logic                                 config4;
  logic                                 last4;
  logic [ROWS-1:0]                      row_valid4;
  logic [ROWS-1:0]                      part_start4;
  logic [ROWS-1:0]                      peer_start4;
  logic [ROWS-1:0][KEY_W-1:0]           key4;
  logic [ROWS-1:0][VALUE_W-1:0]         value4;
  control_t                             control4;

  logic                                 row4;
  logic                                 capture;
  logic                                 load5;
  logic                                 load6;
  logic                                 load7;
  logic                                 load8;
  logic                                 tag_clk;
  logic                                 moving_sum5;
  logic                                 moving_sum6;
  logic                                 buffer_access;
  logic [TAG_W-1:0]                     tag_count;

  logic                                 stage5_clk;
  logic                                 valid5;
  logic [TAG_W-1:0]                     tag5;
  logic                                 last5;
  logic [ROWS-1:0]                      row_valid5;
  logic [ROWS-1:0]                      part_start5;
  logic [ROWS-1:0]                      peer_start5;
  logic [ROWS-1:0][KEY_W-1:0]           key5;
  control_t                             control5;

  logic                                 stage6_clk;
  logic                                 valid6;
  logic [TAG_W-1:0]                     tag6;
  logic                                 last6;
  logic [ROWS-1:0]                      row_valid6;
  logic [ROWS-1:0]                      part_start6;
  logic [ROWS-1:0]                      peer_start6;
  logic [ROWS-1:0][KEY_W-1:0]           key6;
  control_t                             control6;

  logic                                 stage7_clk;
  logic                                 valid7;
  logic [TAG_W-1:0]                     tag7;
  logic                                 last7;
  logic [ROWS-1:0]                      row_valid7;
  logic [ROWS-1:0]                      peer_start7;
  logic                                 config_error7;
  logic                                 peer_bounded7;

  logic                                 stage8_clk;
  logic                                 valid8;
  logic [TAG_W-1:0]                     tag8;
  logic                                 last8;
  logic [ROWS-1:0]                      row_valid8;
  logic [ROWS-1:0]                      peer_start8;
  logic                                 config_error8;
  logic                                 peer_bounded8;

  logic [ROWS-1:0][VALUE_W-1:0]         order_value4;
  logic [ROWS-1:0]                      survive4;
  logic [ROWS-1:0]                      beat_best4;
  logic [ROWS-1:0][SUM_W-1:0]           running6;
  logic [ROWS-1:0][COUNT_W-1:0]         count6;
  logic [ROWS-1:0][PEER_W-1:0]          peer_index6;
  logic [ROWS-1:0]                      sticky7;
  logic [ROWS-1:0][COUNT_W-1:0]         rank7;
  logic [ROWS-1:0][BUF_ADDR_W-1:0]      read_address6;
  logic [ROWS-1:0]                      at_start7;
  logic [ROWS-1:0][ROWS-1:0]            bypass7;
  logic [ROWS-1:0][ROWS-1:0]            bank7;
  logic [ROWS-1:0][VALUE_W-1:0]         window_best7;
  logic [ROWS-1:0][SUM_W-1:0]           read_sum;
  logic [ROWS-1:0][VALUE_W-1:0]         result8;
  logic [ROWS-1:0]                      inexact8;

  // chains are stitched in the layout
  assign scan_out = '0;

  // rst_n has the port budget of the broadcast, so it is registered at the pin before it fans out.
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // lane_id is tied at the top, registered so that its pin keeps the broadcast's budget
  always_ff @(posedge clk) begin
    lane_id_q <= lane_id;
  end

  // stage 4, lane input register
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      stall_q <= 1'b0;
      valid4 <= 1'b0;
    end else begin
      stall_q <= stall;
      if (advance) begin
        valid4 <= bc_valid;
      end
    end
  end

  assign advance = !stall_q;

  wfe_clock_gate u_input_gate (
    .clk(clk),
    .enable(bc_valid & advance),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    config4 <= bc_config;
    last4 <= bc_last;
    row_valid4 <= bc_row_valid;
    part_start4 <= bc_part_start;
    peer_start4 <= bc_peer_start;
    key4 <= bc_key;
    value4 <= bc_value;
  end

  assign row4 = valid4 && !config4;
  assign capture = valid4 && config4 && advance;
  assign load5 = row4 && advance;
  assign load6 = valid5 && advance;
  assign load7 = valid6 && advance;
  assign load8 = valid7 && advance;

  lane_config #(
    .DEQUE_DEPTH(DEQUE_DEPTH)
  ) u_config (
    .clk(clk),
    .rst_n(rst_n_q),
    .test_enable(scan_en),
    .lane_id(lane_id_q),
    .capture(capture),
    .key(key4),
    .value(value4),
    .fn_sum(control4.fn_sum),
    .fn_count(control4.fn_count),
    .fn_minmax(control4.fn_minmax),
    .fn_min(control4.fn_min),
    .fn_row_number(control4.fn_row_number),
    .fn_rank(control4.fn_rank),
    .fn_dense(control4.fn_dense),
    .frame_moving(control4.moving),
    .frame_peers(control4.peers),
    .preceding(control4.preceding),
    .config_error(control4.config_error)
  );

  // beat tag
  wfe_clock_gate u_tag_gate (
    .clk(clk),
    .enable(load5 | !rst_n_q),
    .test_enable(scan_en),
    .gated_clk(tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    if (!rst_n_q) begin
      tag_count <= '0;
    end else begin
      tag_count <= tag_count + TAG_W'(1);
    end
  end

  // beat valids
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      valid5 <= 1'b0;
      valid6 <= 1'b0;
      valid7 <= 1'b0;
      valid8 <= 1'b0;
    end else if (advance) begin
      valid5 <= row4;
      valid6 <= valid5;
      valid7 <= valid6;
      valid8 <= valid7;
    end
  end

  // stage 5
  wfe_clock_gate u_stage5_gate (
    .clk(clk),
    .enable(load5),
    .test_enable(scan_en),
    .gated_clk(stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    tag5 <= tag_count;
    last5 <= last4;
    row_valid5 <= row_valid4;
    part_start5 <= part_start4;
    peer_start5 <= peer_start4;
    key5 <= key4;
    control5 <= control4;
  end

  // stage 6
  wfe_clock_gate u_stage6_gate (
    .clk(clk),
    .enable(load6),
    .test_enable(scan_en),
    .gated_clk(stage6_clk)
  );

  always_ff @(posedge stage6_clk) begin
    tag6 <= tag5;
    last6 <= last5;
    row_valid6 <= row_valid5;
    part_start6 <= part_start5;
    peer_start6 <= peer_start5;
    key6 <= key5;
    control6 <= control5;
  end

  // stage 7
  wfe_clock_gate u_stage7_gate (
    .clk(clk),
    .enable(load7),
    .test_enable(scan_en),
    .gated_clk(stage7_clk)
  );

  always_ff @(posedge stage7_clk) begin
    tag7 <= tag6;
    last7 <= last6;
    row_valid7 <= row_valid6;
    peer_start7 <= peer_start6 & row_valid6;
    config_error7 <= control6.config_error;
    peer_bounded7 <= control6.peers && !control6.config_error
                     && (control6.fn_sum || control6.fn_count || control6.fn_minmax);
  end

  // stage 8
  wfe_clock_gate u_stage8_gate (
    .clk(clk),
    .enable(load8),
    .test_enable(scan_en),
    .gated_clk(stage8_clk)
  );

  always_ff @(posedge stage8_clk) begin
    tag8 <= tag7;
    last8 <= last7;
    row_valid8 <= row_valid7;
    peer_start8 <= peer_start7;
    config_error8 <= config_error7;
    peer_bounded8 <= peer_bounded7;
  end

  // The buffer enable is loaded with the value load7 takes in the next cycle, so the macro pins and
  // their clock gates are driven straight from a register. Only moving sums read the frame buffer, so
  // only their rows are written, and both ports of all eight macros are clocked in those cycles alone.
  assign moving_sum5 = control5.fn_sum && control5.moving && !control5.config_error;
  assign moving_sum6 = control6.fn_sum && control6.moving && !control6.config_error;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      buffer_access <= 1'b0;
    end else if (advance) begin
      buffer_access <= !stall && valid5 && moving_sum5;
    end else begin
      buffer_access <= !stall && valid6 && moving_sum6;
    end
  end

  // datapath units
  lane_scan #(
    .COUNT_W(COUNT_W),
    .PEER_W(PEER_W)
  ) u_scan (
    .clk(clk),
    .test_enable(scan_en),
    .load5(load5),
    .part_start4(part_start4),
    .peer_start4(peer_start4),
    .value4(value4),
    .minmax4(control4.fn_minmax),
    .min4(control4.fn_min),
    .moving4(control4.moving),
    .dense4(control4.fn_dense),
    .preceding4(control4.preceding),
    .order_value4(order_value4),
    .survive4(survive4),
    .beat_best4(beat_best4),
    .load6(load6),
    .part_start5(part_start5),
    .minmax5(control5.fn_minmax),
    .moving5(control5.moving),
    .running6(running6),
    .count6(count6),
    .peer_index6(peer_index6),
    .load7(load7),
    .part_start6(part_start6),
    .peer_start6(peer_start6),
    .sticky7(sticky7),
    .rank7(rank7)
  );

  lane_frame #(
    .COUNT_W(COUNT_W)
  ) u_frame (
    .clk(clk),
    .test_enable(scan_en),
    .load6(load6),
    .beat5(tag5[BUF_ADDR_W-1:0]),
    .preceding5(control5.preceding[BUF_ADDR_W+1:0]),
    .read_address6(read_address6),
    .preceding6(control6.preceding),
    .count6(count6),
    .at_start7(at_start7),
    .bypass7(bypass7),
    .bank7(bank7)
  );

  lane_buffer #(
    .PEER_W(PEER_W)
  ) u_buffer (
    .clk(clk),
    .test_enable(scan_en),
    .write_enable(buffer_access),
    .write_address(tag6[BUF_ADDR_W-1:0]),
    .write_sum(running6),
    .write_peer_index(peer_index6),
    .write_key(key6),
    .read_enable(buffer_access),
    .read_address(read_address6),
    .key_read_address(read_address6),
    .read_sum(read_sum)
  );

  lane_deque #(
    .DEQUE_DEPTH(DEQUE_DEPTH)
  ) u_deque (
    .clk(clk),
    .rst_n(rst_n_q),
    .test_enable(scan_en),
    .load5(load5 && control4.fn_minmax && control4.moving),
    .part_start4(part_start4),
    .order_value4(order_value4),
    .survive4(survive4),
    .beat_best4(beat_best4),
    .load6(load6 && control5.fn_minmax && control5.moving),
    .update(load7 && control6.fn_minmax && control6.moving && !control6.config_error),
    .preceding6(control6.preceding),
    .part_start6(part_start6),
    .window_best7(window_best7)
  );

  lane_moving #(
    .COUNT_W(COUNT_W)
  ) u_moving (
    .clk(clk),
    .test_enable(scan_en),
    .load7(load7),
    .fn_sum(control6.fn_sum),
    .fn_count(control6.fn_count),
    .fn_minmax(control6.fn_minmax),
    .fn_min(control6.fn_min),
    .fn_row_number(control6.fn_row_number),
    .fn_rank(control6.fn_rank),
    .fn_dense(control6.fn_dense),
    .moving(control6.moving),
    .config_error(control6.config_error),
    .preceding(control6.preceding),
    .row_valid(row_valid6),
    .running6(running6),
    .count6(count6),
    .rank7(rank7),
    .sticky7(sticky7),
    .at_start7(at_start7),
    .bypass7(bypass7),
    .bank7(bank7),
    .window_best7(window_best7),
    .load8(load8),
    .read_sum(read_sum),
    .result8(result8),
    .inexact8(inexact8)
  );

  // result select and output register
  lane_result u_result (
    .clk(clk),
    .rst_n(rst_n_q),
    .test_enable(scan_en),
    .in_valid(valid8 && advance),
    .in_last(last8),
    .in_row_valid(row_valid8),
    .in_tag(tag8),
    .in_config_error(config_error8),
    .in_peer_bounded(peer_bounded8),
    .in_peer_start(peer_start8),
    .in_result(result8),
    .in_inexact(inexact8),
    .hold_req(hold_req),
    .res_valid(res_valid),
    .res_last(res_last),
    .res_user(res_user),
    .res_data(res_data),
    .res_ready(res_ready)
  );

endmodule
