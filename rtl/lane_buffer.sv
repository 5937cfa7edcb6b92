module lane_buffer
  import wfe_pkg::*;
#(
  parameter int PEER_W = 16
) (
  input  logic                              clk,
  input  logic                              test_enable,

  input  logic                              write_enable,
  input  logic [BUF_ADDR_W-1:0]             write_address,
  input  logic [ROWS-1:0][SUM_W-1:0]        write_sum,
  input  logic [ROWS-1:0][PEER_W-1:0]       write_peer_index,
  input  logic [ROWS-1:0][KEY_W-1:0]        write_key,

  input  logic                              read_enable,
  input  logic [ROWS-1:0][BUF_ADDR_W-1:0]   read_address,
  input  logic [ROWS-1:0][BUF_ADDR_W-1:0]   key_read_address,
  output logic [ROWS-1:0][SUM_W-1:0]        read_sum
);

  localparam int HIGH_W = SUM_W - VALUE_W;
  localparam int HIGH_LO = KEY_W + PEER_W;

  // row r in bank r mod 4
  for (genvar j = 0; j < ROWS; j++) begin : g_bank
    logic [VALUE_W-1:0] sum_word;
    logic [VALUE_W-1:0] key_word;

    // keys and peer-group indexes are read only by range frames
    /* verilator lint_off UNUSEDSIGNAL */
    logic [VALUE_W-1:0] key_read;
    /* verilator lint_on UNUSEDSIGNAL */

    assign sum_word = write_sum[j][VALUE_W-1:0];
    assign key_word = {{(VALUE_W - HIGH_LO - HIGH_W){1'b0}}, write_sum[j][SUM_W-1:VALUE_W],
                       write_peer_index[j], write_key[j]};

    wfe_ram_128x64 u_sum (
      .clk(clk),
      .test_enable(test_enable),
      .read_enable(read_enable),
      .read_address(read_address[j]),
      .read_data(read_sum[j][VALUE_W-1:0]),
      .write_enable(write_enable),
      .write_address(write_address),
      .write_data(sum_word)
    );

    wfe_ram_128x64 u_key (
      .clk(clk),
      .test_enable(test_enable),
      .read_enable(read_enable),
      .read_address(key_read_address[j]),
      .read_data(key_read),
      .write_enable(write_enable),
      .write_address(write_address),
      .write_data(key_word)
    );

    assign read_sum[j][SUM_W-1:VALUE_W] = key_read[HIGH_LO +: HIGH_W];
  end

endmodule
