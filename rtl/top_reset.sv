module top_reset
  import wfe_pkg::*;
(
  input  logic             clk,
  input  logic             rst_sync_n,
  output logic             rst_core_n,
  output logic [LANES-1:0] rst_lane_n
);

  // one register for the central logic and one for each lane and its result slice; they also gate s_axis_tready
  // and each lane's tvalid at the pins
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      rst_core_n <= 1'b0;
      rst_lane_n <= '0;
    end else begin
      rst_core_n <= 1'b1;
      rst_lane_n <= '1;
    end
  end

endmodule
