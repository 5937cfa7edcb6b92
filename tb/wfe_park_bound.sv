`ifndef PARK_BOUND
`define PARK_BOUND 2
`endif

module wfe_park_bound #(
  parameter int COUNT_W = 2
) (
  input logic               clk,
  input logic               rst_n,
  input logic               push,
  input logic               pop,
  input logic [COUNT_W-1:0] count
);

  // A beat parks only while middle beats are flushed, and hold_req rises at the edge that starts the flush,
  // so the stall and pin registers let at most two beats in behind it (specification, Flow control).
  localparam int BOUND = `PARK_BOUND;

  always @(posedge clk) begin
    if (rst_n) begin
      assert (count <= COUNT_W'(BOUND) && !(push && !pop && count == COUNT_W'(BOUND)))
        else $error("parking queue holds %0d beats and takes %0d more, past its bound of %0d", count, push && !pop, BOUND);
    end
  end

endmodule

bind lane_result_park wfe_park_bound #(.COUNT_W(COUNT_W)) u_bound (.clk(clk), .rst_n(rst_n), .push(push), .pop(pop),
                                                                  .count(count));
