module wfe_lane(clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire _00001_;
  wire _00002_;
  DFFHQNx1_ASAP7_75t_L \u_result.res_data[0]$_DFF_P_  (
    .CLK(clk),
    .D(_00002_),
    .QN(_00001_)
  );
  INVx1_ASAP7_75t_L _27110_ (
    .A(_00001_),
    .Y(_00002_)
  );
endmodule
