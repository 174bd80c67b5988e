# Netlist, parasitics and database of an ECO's routed DEF, as the final report writes them

source $::env(SCRIPTS_DIR)/load.tcl

# Read the layout and the libraries
# The libraries tell which cells are physical only, as in the final report.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(ECO_FINAL_DEF)

# Give the layers their resistance and run the final report's own setup, as the flow does
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
    source $::env(LAYER_PARASITICS_FILE)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
}
source_step_tcl PRE FINAL_REPORT

# Write the netlist without the physical-only cells
write_verilog $::env(ECO_FINAL_VERILOG) -remove_cells [find_physical_only_masters]

# Extract with the platform's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_FINAL_SPEF)

# Save the database for the hand-off views
write_db $::env(ECO_FINAL_ODB)
