module reset_x;

  timeunit 1ns;
  timeprecision 1ps;

  import wfe_pkg::*;

  // the specification's minimum reset, and the traffic after it
  localparam int START_CYCLES = 4;
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 400;
  localparam int MIN_BEATS = 100;
  localparam int MIN_RESULTS = 20;
  // resets in mid-traffic: the cycles of full-rate traffic before each fall of rst_n and after the last release,
  // and the points of the cycle, in ns after a rising edge of clk, at which rst_n falls
  localparam int FULL_RATE_CYCLES = 60;
  localparam int RESETS = 3;
  localparam realtime FALL_AT [RESETS] = '{0.185, 0.5, 0.93};

  localparam int SIGNALS = 2 + 6 * LANES;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic [511:0] s_tdata = '0;
  logic [4:0]   s_tuser = '0;
  logic         s_tvalid = 1'b0;
  logic         s_tlast = 1'b0;
  logic         s_tready;
  logic [255:0] m_tdata [LANES];
  logic [24:0]  m_tuser [LANES];
  logic         m_tvalid [LANES];
  logic         m_tlast [LANES];
  logic         m_tready [LANES];

  always #0.5 clk = !clk;

  wfe_top dut (
    .clk(clk),
    .scan_clk(1'b0),
    .rst_n(rst_n),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(),
    .s_axis_tdata(s_tdata),
    .s_axis_tuser(s_tuser),
    .s_axis_tvalid(s_tvalid),
    .s_axis_tlast(s_tlast),
    .s_axis_tready(s_tready),
    .m0_axis_tdata(m_tdata[0]),
    .m0_axis_tuser(m_tuser[0]),
    .m0_axis_tvalid(m_tvalid[0]),
    .m0_axis_tlast(m_tlast[0]),
    .m0_axis_tready(m_tready[0]),
    .m1_axis_tdata(m_tdata[1]),
    .m1_axis_tuser(m_tuser[1]),
    .m1_axis_tvalid(m_tvalid[1]),
    .m1_axis_tlast(m_tlast[1]),
    .m1_axis_tready(m_tready[1]),
    .m2_axis_tdata(m_tdata[2]),
    .m2_axis_tuser(m_tuser[2]),
    .m2_axis_tvalid(m_tvalid[2]),
    .m2_axis_tlast(m_tlast[2]),
    .m2_axis_tready(m_tready[2]),
    .m3_axis_tdata(m_tdata[3]),
    .m3_axis_tuser(m_tuser[3]),
    .m3_axis_tvalid(m_tvalid[3]),
    .m3_axis_tlast(m_tlast[3]),
    .m3_axis_tready(m_tready[3]),
    .m4_axis_tdata(m_tdata[4]),
    .m4_axis_tuser(m_tuser[4]),
    .m4_axis_tvalid(m_tvalid[4]),
    .m4_axis_tlast(m_tlast[4]),
    .m4_axis_tready(m_tready[4]),
    .m5_axis_tdata(m_tdata[5]),
    .m5_axis_tuser(m_tuser[5]),
    .m5_axis_tvalid(m_tvalid[5]),
    .m5_axis_tlast(m_tlast[5]),
    .m5_axis_tready(m_tready[5]),
    .m6_axis_tdata(m_tdata[6]),
    .m6_axis_tuser(m_tuser[6]),
    .m6_axis_tvalid(m_tvalid[6]),
    .m6_axis_tlast(m_tlast[6]),
    .m6_axis_tready(m_tready[6]),
    .m7_axis_tdata(m_tdata[7]),
    .m7_axis_tuser(m_tuser[7]),
    .m7_axis_tvalid(m_tvalid[7]),
    .m7_axis_tlast(m_tlast[7]),
    .m7_axis_tready(m_tready[7])
  );

  // lane words: every function over running, moving and peer frames, and lane 7 under a configuration
  // error in the second configuration
  function automatic logic [WORD_W-1:0] lane_word(int lane, int pass);
    logic [WORD_W-1:0] word;
    word = '0;
    word[3:0] = (lane == 7) ? (pass == 1 ? 4'd9 : FN_SUM) : 4'(lane);
    word[5:4] = (lane == 1 || lane == 2) ? FRAME_ROWS_PRECEDING
              : (lane == 0 || lane == 3) ? FRAME_RANGE_PEERS : FRAME_ROWS_UNBOUNDED;
    word[15:6] = 10'(3 + pass);
    return word;
  endfunction

  // Beat n is a configuration beat at 5 and 60 (the first rows run under the reset word), ends a query
  // just before each of them and at 120, and carries three rows there. Partitions change every seven
  // rows and peer groups every three.
  // Beat full_rate_config, the first of the resets in mid-traffic, sets COUNT over a running frame in every lane,
  // so that every stream returns a result beat in every cycle.
  int full_rate_config = -1;

  task automatic make_beat(int beat);
    logic [WORD_W-1:0] low_word;
    logic [WORD_W-1:0] high_word;
    s_tdata = '0;
    s_tlast = 1'b0;
    if (beat == full_rate_config) begin
      s_tuser = 5'b00001;
      for (int slot = 0; slot < ROWS; slot++) begin
        s_tdata[128*slot+32 +: 4] = FN_COUNT;
        s_tdata[128*slot+80 +: 4] = FN_COUNT;
      end
    end else if (beat == 5 || beat == 60) begin
      s_tuser = 5'b00001;
      for (int slot = 0; slot < ROWS; slot++) begin
        low_word = lane_word(2 * slot, (beat == 60) ? 1 : 0);
        high_word = lane_word(2 * slot + 1, (beat == 60) ? 1 : 0);
        s_tdata[128*slot+32 +: 32] = low_word[31:0];
        s_tdata[128*slot+64 +: 16] = low_word[47:32];
        s_tdata[128*slot+80 +: 48] = high_word;
      end
    end else begin
      s_tlast = beat == 4 || beat == 59 || beat == 120;
      s_tuser = {(beat == 120) ? 4'b0111 : 4'b1111, 1'b0};
      for (int slot = 0; slot < ROWS; slot++) begin
        int row;
        row = 4 * beat + slot;
        s_tdata[128*slot +: 32] = 32'(row / 7);
        s_tdata[128*slot+32 +: 32] = 32'(row / 3);
        s_tdata[128*slot+64 +: 64] = {$urandom(), $urandom()};
      end
    end
  endtask

  // unknown cycles of each control output
  string names [SIGNALS];
  int    unknown [SIGNALS];
  int    first [SIGNALS];
  int    cycle = -1;

  function automatic void note(int index, string name, logic value);
    names[index] = name;
    if ($isunknown(value)) begin
      if (unknown[index] == 0) begin
        first[index] = cycle;
      end
      unknown[index]++;
    end
  endfunction

  // tlast carries no meaning while tvalid is 0 (the interface specification, section Reset)
  always @(negedge clk) begin
    if (cycle >= 0 && cycle < RUN_CYCLES) begin
      note(0, "s_axis_tready", s_tready);
      note(1, "stall", dut.stall);
      for (int lane = 0; lane < LANES; lane++) begin
        note(2 + lane, $sformatf("m%0d_axis_tvalid", lane), m_tvalid[lane]);
        note(2 + LANES + lane, $sformatf("m%0d_axis_tlast", lane), m_tvalid[lane] === 1'b1 ? m_tlast[lane] : 1'b0);
        note(2 + 2 * LANES + lane, $sformatf("u_lane%0d.hold_req", lane), dut.hold_req[lane]);
        note(2 + 3 * LANES + lane, $sformatf("u_lane%0d.res_valid", lane), dut.res_valid[lane]);
        note(2 + 4 * LANES + lane, $sformatf("u_lane%0d.res_last", lane),
             dut.res_valid[lane] === 1'b1 ? dut.res_last[lane] : 1'b0);
        note(2 + 5 * LANES + lane, $sformatf("u_lane%0d.res_ready", lane), dut.res_ready[lane]);
      end
    end
  end

  // No output may change between rising edges of clk, also when rst_n falls in mid-cycle (the interface
  // specification, section Reset, and the integration notes' budgets of the ports as register outputs). Watched
  // from the release of the first reset on; an output changes at an edge in the same time step as the edge.
  realtime last_edge = -1.0;
  int      between_edges = 0;
  string   between_first = "";

  always @(posedge clk) begin
    last_edge = $realtime;
  end

  function automatic void watch(string name);
    if (cycle >= 0 && $realtime != last_edge) begin
      if (between_edges == 0) begin
        between_first = $sformatf("%s at %0.3f ns, %0.3f ns after the edge at %0.3f ns", name, $realtime,
                                  $realtime - last_edge, last_edge);
      end
      between_edges++;
    end
  endfunction

  always @(s_tready) watch("s_axis_tready");

  for (genvar lane = 0; lane < LANES; lane++) begin : g_watch
    always @(m_tvalid[lane]) watch($sformatf("m%0d_axis_tvalid", lane));
    always @(m_tlast[lane] or m_tuser[lane] or m_tdata[lane]) watch($sformatf("m%0d_axis_tdata, tuser or tlast", lane));
  end

  // traffic
  int beat = 0;
  int results [LANES];
  int stalled = 0;

  always @(posedge clk) begin
    if (cycle >= 0) begin
      if (s_tvalid === 1'b1 && s_tready === 1'b1) begin
        beat++;
      end
      if (dut.stall === 1'b1) begin
        stalled++;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (m_tvalid[lane] === 1'b1 && m_tready[lane] === 1'b1) begin
          results[lane]++;
        end
      end
    end
  end

  // The sender leaves a gap now and then, and each result stream drops tready at random and stream 3 for
  // a long stretch, so that the lanes raise hold_req. At full rate the sender offers a beat and every stream
  // is ready in every cycle.
  logic full_rate = 1'b0;

  always @(posedge clk) begin
    logic taken;
    taken = s_tvalid === 1'b1 && s_tready === 1'b1;
    #0.1;
    if (cycle >= 0 && (taken || s_tvalid !== 1'b1)) begin
      s_tvalid = full_rate || $urandom_range(0, 7) != 0;
      make_beat(beat);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      m_tready[lane] = full_rate ? 1'b1
                     : (lane == 3 && cycle >= 150 && cycle < 190) ? 1'b0 : $urandom_range(0, 3) != 0;
    end
  end

  // s_axis_tready and every tvalid, each 1 or each 0
  function automatic bit handshakes_are(logic value);
    bit same;
    same = s_tready === value;
    for (int lane = 0; lane < LANES; lane++) begin
      same &= m_tvalid[lane] === value;
    end
    return same;
  endfunction

  function automatic string handshakes();
    string text;
    text = $sformatf("s_axis_tready %b, tvalid", s_tready);
    for (int lane = 0; lane < LANES; lane++) begin
      text = {text, $sformatf(" %b", m_tvalid[lane])};
    end
    return text;
  endfunction

  // X start, the minimum reset, then traffic, then resets in mid-traffic
  int    window_misses = 0;
  string window_first = "";

  task automatic window_miss(string what);
    if (window_misses == 0) begin
      window_first = $sformatf("%s at %0.3f ns (%s)", what, $realtime, handshakes());
    end
    window_misses++;
  endtask

  initial begin
    int failures;
    for (int lane = 0; lane < LANES; lane++) begin
      m_tready[lane] = 1'b0;
    end
    repeat (START_CYCLES) @(posedge clk);
    #0.25 rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.25 rst_n = 1'b1;
    for (cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(posedge clk);
    end

    // Full-rate traffic, then rst_n falls between two edges while s_axis_tready and every tvalid are 1: they
    // must be 0 within three edges and until the release, and 1 again after the next stretch of traffic.
    full_rate = 1'b1;
    full_rate_config = beat + 2;
    for (int reset = 0; reset <= RESETS; reset++) begin
      repeat (FULL_RATE_CYCLES) @(posedge clk);
      if (reset == RESETS) begin
        #0.6;
        if (!handshakes_are(1'b1)) window_miss("not every handshake 1 after the last release");
        break;
      end
      #(FALL_AT[reset]);
      if (!handshakes_are(1'b1)) window_miss("not every handshake 1 before the fall of rst_n");
      rst_n = 1'b0;
      for (int edge_count = 1; edge_count <= RESET_CYCLES; edge_count++) begin
        @(posedge clk);
        #0.1;
        if (edge_count >= 3 && !handshakes_are(1'b0)) begin
          window_miss($sformatf("not every handshake 0 after edge %0d of the reset", edge_count));
        end
      end
      #0.15 rst_n = 1'b1;
    end
    #0.2;

    failures = 0;
    for (int index = 0; index < SIGNALS; index++) begin
      if (unknown[index] == 0) begin
        $display("PASS %s: known in every one of %0d cycles after reset", names[index], RUN_CYCLES);
      end else begin
        $display("FAIL %s: X or Z in %0d of %0d cycles after reset, first in cycle %0d", names[index],
                 unknown[index], RUN_CYCLES, first[index]);
        failures++;
      end
    end
    begin
      int fewest;
      fewest = results[0];
      for (int lane = 1; lane < LANES; lane++) begin
        fewest = results[lane] < fewest ? results[lane] : fewest;
      end
      if (beat >= MIN_BEATS && fewest >= MIN_RESULTS && stalled > 0) begin
        $display("PASS traffic: %0d beats accepted, at least %0d result beats on each stream, %0d stalled cycles",
                 beat, fewest, stalled);
      end else begin
        $display("FAIL traffic: %0d beats accepted (at least %0d), at least %0d result beats on each stream (%0d), %s",
                 beat, MIN_BEATS, fewest, MIN_RESULTS, $sformatf("%0d stalled cycles", stalled));
        failures++;
      end
    end
    if (between_edges == 0) begin
      $display("PASS pins-between-edges: no output changed between rising edges of clk, from the first release on, %s",
               $sformatf("with %0d falls of rst_n in mid-traffic", RESETS));
    end else begin
      $display("FAIL pins-between-edges: %0d output changes between rising edges of clk, the first %s", between_edges,
               between_first);
      failures++;
    end
    if (window_misses == 0) begin
      $display("PASS reset-window: at %0d falls of rst_n in full-rate traffic, %s", RESETS,
               "s_axis_tready and every tvalid were 1 before, 0 from the third edge to the release, and 1 again after");
    end else begin
      $display("FAIL reset-window: %0d misses, the first %s", window_misses, window_first);
      failures++;
    end
    $display("reset-x: %0d of %0d items pass", SIGNALS + 3 - failures, SIGNALS + 3);
    if (failures != 0) begin
      $error("RESET-X FAIL");
    end else begin
      $display("RESET-X PASS");
    end
    $finish;
  end

endmodule

// The clock gate is taken as closed while its enable is unknown. The kit's model passes the edge from 0 to
// X, which counts as a rising edge, so flops behind a gate that reset does not open would still load their
// reset values here and hide the fault that this check looks for.
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & (enable_latched === 1'b1);

endmodule
