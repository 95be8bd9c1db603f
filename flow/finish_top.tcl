# Final database of the top and its partition boundaries

source flow/finish.tcl

# Report the partition boundaries on the extracted wires
set boundary_stage final
source flow/boundary_top.tcl
