# Swaps the first placed INVx1 for an INVx2.
0,/ INVx1_ASAP7_75t_L + PLACED /s// INVx2_ASAP7_75t_L + PLACED /
