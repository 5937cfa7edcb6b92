module lane_result_park #(
  parameter int DEPTH = 2,
  parameter int WIDTH = 8,
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,

  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               pop,
  output logic [WIDTH-1:0]   head_data,
  output logic [COUNT_W-1:0] count
);

  // entries shift toward entry 0 on a pop, so the head leaves a register with no read mux
  logic [WIDTH-1:0] entries [DEPTH+1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  assign entries[DEPTH] = push_data;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clk;
    logic             load_new;
    logic             shift;
    logic [WIDTH-1:0] entry;

    assign load_new = push && count == COUNT_W'(pop ? index + 1 : index);
    assign shift = pop && count > COUNT_W'(index + 1);

    wfe_clock_gate u_gate (
      .clk(clk),
      .enable(load_new | shift),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= load_new ? push_data : entries[index+1];
    end

    assign entries[index] = entry;
  end

  assign head_data = entries[0];

endmodule
