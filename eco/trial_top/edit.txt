# trial change on the base top: each result stream's tlast is held low while its tvalid is low

# Each stream's AO22 takes the slice's tlast and the stream's tvalid from the nets into their output buffers,
# ties its second pair low, and drives the tlast buffer. The buffers are named by their ports, since their
# instance names differ between layouts.

cell last0 ao22 A1=pin:@port:m0_axis_tlast/A A2=pin:@port:m0_axis_tvalid/A B1=const0 B2=const0 Y=new:last0
connect @port:m0_axis_tlast A new:last0
cell last1 ao22 A1=pin:@port:m1_axis_tlast/A A2=pin:@port:m1_axis_tvalid/A B1=const0 B2=const0 Y=new:last1
connect @port:m1_axis_tlast A new:last1
cell last2 ao22 A1=pin:@port:m2_axis_tlast/A A2=pin:@port:m2_axis_tvalid/A B1=const0 B2=const0 Y=new:last2
connect @port:m2_axis_tlast A new:last2
cell last3 ao22 A1=pin:@port:m3_axis_tlast/A A2=pin:@port:m3_axis_tvalid/A B1=const0 B2=const0 Y=new:last3
connect @port:m3_axis_tlast A new:last3
cell last4 ao22 A1=pin:@port:m4_axis_tlast/A A2=pin:@port:m4_axis_tvalid/A B1=const0 B2=const0 Y=new:last4
connect @port:m4_axis_tlast A new:last4
cell last5 ao22 A1=pin:@port:m5_axis_tlast/A A2=pin:@port:m5_axis_tvalid/A B1=const0 B2=const0 Y=new:last5
connect @port:m5_axis_tlast A new:last5
cell last6 ao22 A1=pin:@port:m6_axis_tlast/A A2=pin:@port:m6_axis_tvalid/A B1=const0 B2=const0 Y=new:last6
connect @port:m6_axis_tlast A new:last6
cell last7 ao22 A1=pin:@port:m7_axis_tlast/A A2=pin:@port:m7_axis_tvalid/A B1=const0 B2=const0 Y=new:last7
connect @port:m7_axis_tlast A new:last7
