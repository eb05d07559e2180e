# Delays of the routed block at the slow corner, as an SDF file for the
# simulation of the routed netlist. The session loads the slow corner alone
# (cell and SRAM Liberty), so that every value in the file is that corner's:
# with several corners loaded a view can take another corner's figures.
# Make passes the inputs in the environment: SDF_LIBS, SDF_DB, SDF_SDC,
# SDF_SPEF and SDF_OUT.
foreach library $::env(SDF_LIBS) {
    read_liberty $library
}
read_db $::env(SDF_DB)

# port budgets count from the built tree, as in the flow after its clock tree stage
set ::clock_tree_built 1
read_sdc $::env(SDF_SDC)
read_spef $::env(SDF_SPEF)
set_propagated_clock [all_clocks]

# every driven net must carry extracted parasitics, or its delay is an estimate
report_parasitic_annotation -report_unannotated

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_sdf -digits 4 -no_timestamp -compute_unused_arcs $::env(SDF_OUT)
puts "wrote $::env(SDF_OUT)"
