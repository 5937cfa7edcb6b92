source [file dirname [info script]]/../lane/common.tcl

# the frozen lane's database after its power grid, as DEF for the import
read_kit
read_db $::env(RANGE_BASE_DB)
write_def $::env(RANGE_BASE_DEF)
