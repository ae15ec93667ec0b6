# Placed layout as DEF and Verilog for sign-off, equivalence and pictures
# Run in the build folder of the design.
set results orfs/results/asap7/dsb/base
read_db $results/3_place.odb
write_def placed.def
write_verilog placed.v
