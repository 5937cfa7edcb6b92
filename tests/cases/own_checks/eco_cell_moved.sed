# Moves the first placed cell whose x ends in 20 DEF units one site (54) east, where no digit carries.
0,/+ PLACED ( \([0-9]*\)20 /s//+ PLACED ( \174 /
