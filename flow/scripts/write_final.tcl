# Final layout as DEF and Verilog for sign-off and the hand-off
# Run in the build folder of the design.
set results orfs/results/asap7/dsb/base
read_db $results/6_final.odb

# The routing blockages in the gaps between macros served the router only;
# the flow's own final DEF, from which the GDS is streamed, leaves them out too.
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[$obstruction getInstance] eq "NULL"} { odb::dbObstruction_destroy $obstruction }
}
write_def final.def
write_verilog final.v
