# trial change on the range lane, eco/trial/rtl.patch: kind 3 COUNT, MIN and MAX inexact bits carry through
# the query, applied to the stage 8 bits on their way into the result side

# Registers drive their complement alone, so the chain runs on exact bits (the complement of a mark) and the
# edit ends on the loads of the inexact8 outputs. Those loads carry the names of the release layout and must
# be read again from any other layout.

# kind 3 COUNT, MIN or MAX beat in stage 8, on the stage 8 clock of u_moving next to the result side
cell rows7 oai22 A1=pin:u_moving.range_count7$_DFF_P_/QN A2=pin:u_moving.range_count7$_DFF_P_/QN B1=pin:u_moving.range7$_DFF_P_/QN B2=pin:u_moving.pick_best7$_DFF_P_/QN Y=new:query_rows7
cell rows8 flop D=new:query_rows7 CLK=pin:u_moving.result8[145]$_DFF_P_/CLK QN=new:rows8_n

# valid rows of such a beat pass the mark on
cell pass0 nor2 A=new:rows8_n B=pin:row_valid8[0]$_DFF_P_/QN Y=new:pass0
cell pass1 nor2 A=new:rows8_n B=pin:row_valid8[1]$_DFF_P_/QN Y=new:pass1
cell pass2 nor2 A=new:rows8_n B=pin:row_valid8[2]$_DFF_P_/QN Y=new:pass2
cell pass3 nor2 A=new:rows8_n B=pin:row_valid8[3]$_DFF_P_/QN Y=new:pass3
cell block1 inv A=new:pass1 Y=new:block1
cell block2 inv A=new:pass2 Y=new:block2
cell block3 inv A=new:pass3 Y=new:block3
cell inexact0 inv A=pin:u_moving.inexact8[0]$_DFF_P_/QN Y=new:inexact0

# beat leaving stage 8 (valid8 and the lane enable), with reset
cell stall nand2 A=pin:u_result.full$_DFF_P_/QN B=pin:u_frame.walking$_DFFE_PP_/QN Y=new:stall
cell leave nor2 A=new:stall B=pin:valid8$_DFFE_PP_/QN Y=new:leave
cell stay inv A=new:leave Y=new:stay
cell leave_run nor2 A=new:stay B=pin:rst_n_q$_DFF_P_/QN Y=new:leave_run
cell keep nor2 A=new:leave B=pin:rst_n_q$_DFF_P_/QN Y=new:keep
cell open nand2 A=new:leave_run B=pin:last8$_DFF_P_/QN Y=new:open_n
cell carry nor2 A=new:open_n B=new:rows8_n Y=new:carry

# marks, row 0 from the flag
cell mark0 aoi22 A1=new:pass0 A2=new:marked B1=new:inexact0 B2=const1 Y=new:exact0
cell mark1 ao22 A1=pin:u_moving.inexact8[1]$_DFF_P_/QN A2=new:block1 B1=pin:u_moving.inexact8[1]$_DFF_P_/QN B2=new:exact0 Y=new:exact1
cell mark2 ao22 A1=pin:u_moving.inexact8[2]$_DFF_P_/QN A2=new:block2 B1=pin:u_moving.inexact8[2]$_DFF_P_/QN B2=new:exact1 Y=new:exact2
cell mark3 oai22 A1=new:block3 A2=new:exact2 B1=pin:u_moving.inexact8[3]$_DFF_P_/QN B2=const0 Y=new:mark3
cell exact3 inv A=new:mark3 Y=new:exact3

# The flag feeds its own next value, so its QN net (marked) is read above the line that makes it. It moves
# to a free-running leaf of the result side, because the spares' leaf runs about 100 ps ahead of the lane.
cell next aoi22 A1=new:carry A2=new:mark3 B1=new:keep B2=new:marked Y=new:marked_next_n
cell flag flop D=new:marked_next_n CLK=pin:u_result.held_valid$_DFFE_PP_/CLK QN=new:marked

# result side loads of inexact8, the scan inputs left on the registers
connect _36682_ B2 new:exact0
connect _36682_ B3 new:exact0
connect rebuffer2492 A new:exact1
connect rebuffer2493 A new:exact2
connect _36681_ A1 new:exact3
connect _36689_ C1 new:exact3
connect _36694_ A new:exact3
