module lane_result
  import wfe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,

  input  logic                      in_valid,
  input  logic                      in_last,
  input  logic [ROWS-1:0]           in_row_valid,
  input  logic [TAG_W-1:0]          in_tag,
  input  logic                      in_config_error,
  input  logic                      in_peer_bounded,
  input  logic [ROWS-1:0]           in_peer_start,
  input  logic [ROWS*VALUE_W-1:0]   in_result,
  input  logic [ROWS-1:0]           in_inexact,

  output logic                      hold_req,

  output logic                      res_valid,
  output logic                      res_last,
  output logic [USER_W-1:0]         res_user,
  output logic [ROWS*VALUE_W-1:0]   res_data,
  input  logic                      res_ready
);

  // sizes
  localparam int FIFO_DEPTH = 8;
  localparam int PARK_DEPTH = 2;
  localparam int HOLD_FREE = 3;
  localparam int MIDDLE_W = 46;
  localparam int PREFIX_LEVELS = $clog2(MIDDLE_W);
  localparam int RESULT_W = 1 + USER_W + ROWS * VALUE_W;
  localparam int PARK_W = 1 + ROWS + RESULT_W;
  localparam int FIFO_COUNT_W = $clog2(FIFO_DEPTH + 1);
  localparam int PARK_COUNT_W = $clog2(PARK_DEPTH + 1);

  logic                           park_push;
  logic                           park_pop;
  logic [PARK_W-1:0]              park_head;
  logic [PARK_COUNT_W-1:0]        park_count;
  logic                           park_empty;
  logic                           park_used;
  logic                           park_busy_next;

  logic                           head_valid;
  logic                           head_peer_bounded;
  logic [ROWS-1:0]                head_peer_start;
  logic                           head_last;
  logic                           head_error;
  logic [ROWS-1:0]                head_inexact;
  logic [ROWS-1:0]                head_row_valid;
  logic [TAG_W-1:0]               head_tag;
  logic [ROWS-1:0][VALUE_W-1:0]   head_result;

  logic [ROWS:0]                  start_ext;
  logic [ROWS:0]                  valid_ext;
  logic [ROWS-1:0]                group_end;
  logic [ROWS-1:0][VALUE_W-1:0]   row_value;
  logic [ROWS-1:0]                row_inexact;
  logic [ROWS-1:0]                row_closed;
  logic                           head_holds;
  logic                           head_closes;
  logic [VALUE_W-1:0]             close_value;
  logic                           close_inexact;

  logic                           held_valid;
  logic                           held_open;
  logic                           flushing;
  logic [MIDDLE_W-1:0]            middle_count;
  logic                           middle_any;
  logic [MIDDLE_W-1:0]            toggle [PREFIX_LEVELS+1];
  logic                           state_empty;
  logic                           state_open;
  logic                           state_ready;

  logic [ROWS-1:0][VALUE_W-1:0]   held_value;
  logic [ROWS-1:0]                held_inexact;
  logic [ROWS-1:0]                held_pending;
  logic [ROWS-1:0]                held_row_valid;
  logic [TAG_W-1:0]               held_tag;
  logic                           held_last;
  logic                           held_error;

  logic [VALUE_W-1:0]             flush_value;
  logic                           flush_inexact;
  logic [TAG_W-1:0]               flush_tag;
  logic [VALUE_W-1:0]             carry_value;
  logic                           carry_inexact;

  logic                           fifo_space;
  logic                           send_middle;
  logic                           send_held;
  logic                           send_head;
  logic                           take_middle;
  logic                           load_held;
  logic                           start_flush;
  logic                           consume;
  logic                           flushing_next;
  logic                           fifo_write;
  logic                           fifo_read;
  logic [RESULT_W-1:0]            fifo_write_data;
  logic [RESULT_W-1:0]            fifo_head;
  logic [FIFO_COUNT_W-1:0]        fifo_count;
  logic [FIFO_COUNT_W-1:0]        fifo_count_up;
  logic                           fifo_high_next;
  logic [ROWS-1:0][VALUE_W-1:0]   merged_value;
  logic [ROWS-1:0]                merged_inexact;
  logic                           out_advance;
  logic                           out_load;

  logic                           held_clk;
  logic                           flush_clk;
  logic                           carry_clk;
  logic                           middle_clk;
  logic                           out_clk;

  // beat under decision: oldest parked beat, else the arriving one
  assign park_empty = !park_used;
  assign head_valid = in_valid | !park_empty;
  assign {head_peer_bounded, head_peer_start, head_last, head_error, head_inexact, head_row_valid, head_tag,
          head_result} = park_empty
      ? {in_peer_bounded, in_peer_start, in_last, in_config_error, in_inexact, in_row_valid, in_tag, in_result}
      : park_head;

  // peer groups ending inside the beat
  assign start_ext = {1'b0, head_peer_start & head_row_valid};
  assign valid_ext = {1'b0, head_row_valid};

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      group_end[row] = head_peer_bounded
          & (start_ext[row+1] | (head_last & valid_ext[row] & !valid_ext[row+1]));
    end
  end

  // each row takes the value at the end of its group
  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      row_value[row] = head_result[row];
      row_inexact[row] = head_inexact[row];
      row_closed[row] = 1'b0;
      for (int last_row = ROWS - 1; last_row >= row; last_row--) begin
        if (group_end[last_row]) begin
          row_value[row] = head_result[last_row];
          row_inexact[row] = head_inexact[last_row];
          row_closed[row] = 1'b1;
        end
      end
    end
  end

  assign head_holds = head_peer_bounded & !head_last;
  assign head_closes = !head_peer_bounded | head_last | (|start_ext);

  // a start at row 0 or a beat without a group end closes on the previous row
  assign close_value = (row_closed[0] & !start_ext[0]) ? row_value[0] : carry_value;
  assign close_inexact = (row_closed[0] & !start_ext[0]) ? row_inexact[0] : carry_inexact;

  // sequencer state
  assign state_empty = !held_valid;
  assign state_open = held_valid & held_open & !flushing;
  assign state_ready = held_valid & !held_open & !flushing;
  assign middle_any = middle_count != '0;

  // one result write per cycle, oldest first
  assign fifo_space = fifo_count != FIFO_COUNT_W'(FIFO_DEPTH);
  assign send_middle = flushing & fifo_space;
  assign send_held = fifo_space & (state_ready | (state_open & head_valid & head_closes));
  assign send_head = fifo_space & state_empty & head_valid & !head_holds;
  assign fifo_write = send_middle | send_held | send_head;

  assign take_middle = state_open & head_valid & !head_closes;
  assign load_held = head_valid & ((state_empty & head_holds) | send_held);
  assign start_flush = state_open & send_held & middle_any;
  assign consume = take_middle | load_held | send_head;

  always_comb begin
    flushing_next = flushing;
    if (start_flush) begin
      flushing_next = 1'b1;
    end else if (send_middle && middle_count == MIDDLE_W'(1)) begin
      flushing_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_open <= 1'b0;
      flushing <= 1'b0;
    end else begin
      if (load_held) begin
        held_valid <= 1'b1;
        held_open <= head_holds;
      end else if (send_held) begin
        held_valid <= 1'b0;
      end
      flushing <= flushing_next;
    end
  end

  // middle beats counted while the group is open, counted down while they are sent
  // a bit toggles when every lower bit is one (up) or zero (down), taken by a log-depth prefix
  assign toggle[0] = {middle_count[MIDDLE_W-2:0] ^ {(MIDDLE_W-1){flushing}}, 1'b1};

  for (genvar level = 0; level < PREFIX_LEVELS; level++) begin : g_prefix
    for (genvar bit_index = 0; bit_index < MIDDLE_W; bit_index++) begin : g_bit
      if (((bit_index >> level) & 1) == 1) begin : g_join
        assign toggle[level+1][bit_index] = toggle[level][bit_index]
            & toggle[level][(bit_index >> (level + 1) << (level + 1)) + (1 << level) - 1];
      end else begin : g_pass
        assign toggle[level+1][bit_index] = toggle[level][bit_index];
      end
    end
  end

  wfe_clock_gate u_middle_gate (
    .clk(clk),
    .enable(take_middle | send_middle | !rst_n),
    .test_enable(test_enable),
    .gated_clk(middle_clk)
  );

  always_ff @(posedge middle_clk) begin
    if (!rst_n) begin
      middle_count <= '0;
    end else begin
      middle_count <= middle_count ^ toggle[PREFIX_LEVELS];
    end
  end

  // held beat
  wfe_clock_gate u_held_gate (
    .clk(clk),
    .enable(load_held),
    .test_enable(test_enable),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_value <= row_value;
    held_inexact <= row_inexact;
    held_pending <= head_holds ? ~row_closed : '0;
    held_row_valid <= head_row_valid;
    held_tag <= head_tag;
    held_last <= head_last;
    held_error <= head_error;
  end

  // closed group whose middle beats are being sent
  wfe_clock_gate u_flush_gate (
    .clk(clk),
    .enable(start_flush | send_middle),
    .test_enable(test_enable),
    .gated_clk(flush_clk)
  );

  always_ff @(posedge flush_clk) begin
    if (!flushing) begin
      flush_value <= close_value;
      flush_inexact <= close_inexact;
      flush_tag <= held_tag + 1'b1;
    end else begin
      flush_tag <= flush_tag + 1'b1;
    end
  end

  // last row of the previous beat, for a group that ends on a beat boundary
  wfe_clock_gate u_carry_gate (
    .clk(clk),
    .enable(consume),
    .test_enable(test_enable),
    .gated_clk(carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    carry_value <= head_result[ROWS-1];
    carry_inexact <= head_inexact[ROWS-1];
  end

  // parking queue for beats that arrive while older ones cannot move
  assign park_push = in_valid & !(park_empty & consume);
  assign park_pop = !park_empty & consume;

  lane_result_park #(
    .DEPTH(PARK_DEPTH),
    .WIDTH(PARK_W)
  ) u_park (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .push(park_push),
    .push_data({in_peer_bounded, in_peer_start, in_last, in_config_error, in_inexact, in_row_valid, in_tag,
                in_result}),
    .pop(park_pop),
    .head_data(park_head),
    .count(park_count)
  );

  // result fifo write
  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      merged_value[row] = held_pending[row] ? close_value : held_value[row];
      merged_inexact[row] = held_pending[row] ? close_inexact : held_inexact[row];
    end
  end

  always_comb begin
    if (flushing) begin
      fifo_write_data = {1'b0, 1'b0, {ROWS{flush_inexact}}, {ROWS{1'b1}}, flush_tag, {ROWS{flush_value}}};
    end else if (held_valid) begin
      fifo_write_data = {held_last, held_error, merged_inexact, held_row_valid, held_tag, merged_value};
    end else begin
      fifo_write_data = {head_last, head_error, row_inexact, head_row_valid, head_tag, row_value};
    end
  end

  lane_result_fifo #(
    .DEPTH(FIFO_DEPTH),
    .WIDTH(RESULT_W)
  ) u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .push(fifo_write),
    .push_data(fifo_write_data),
    .pop(fifo_read),
    .head_data(fifo_head),
    .count(fifo_count)
  );

  // hold request
  // the fifo read follows res_ready late in the cycle, so it only selects between two compares
  assign fifo_count_up = fifo_count + FIFO_COUNT_W'(fifo_write);
  assign fifo_high_next = fifo_read ? (fifo_count_up > FIFO_COUNT_W'(FIFO_DEPTH - HOLD_FREE))
                                    : (fifo_count_up >= FIFO_COUNT_W'(FIFO_DEPTH - HOLD_FREE));
  assign park_busy_next = park_push | (park_count > PARK_COUNT_W'(1)) | (park_count == PARK_COUNT_W'(1) & !park_pop);

  // park_used repeats park_count != 0, so that the head select leaves a register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_req <= 1'b0;
      park_used <= 1'b0;
    end else begin
      hold_req <= flushing_next | park_busy_next | fifo_high_next;
      park_used <= park_busy_next;
    end
  end

  // lane output register
  assign out_advance = !res_valid | res_ready;
  assign out_load = out_advance & (fifo_count != '0);
  assign fifo_read = out_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (out_advance) begin
      res_valid <= fifo_count != '0;
    end
  end

  wfe_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load),
    .test_enable(test_enable),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    {res_last, res_user, res_data} <= fifo_head;
  end

endmodule
