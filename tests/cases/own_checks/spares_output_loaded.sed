# Joins the output of spare_g00_inv_0 to the net on the QN of u_result.res_data[0].
s/\(( u_result\.res_data\\\[0\\\]\$_DFF_P_ QN )\)/\1 ( spare_g00_inv_0 Y )/
