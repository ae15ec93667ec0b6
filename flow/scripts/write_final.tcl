# Final layout as DEF and Verilog for sign-off and the hand-off
# Run in the build folder of the design.
set results orfs/results/asap7/dsb/base
read_db $results/6_final.odb
write_def final.def
write_verilog final.v
