# Port budgets against the built tree
# The constraints count port delays from the mean clock arrival at the
# registers, which exists only once the tree is built. They are read again
# here, before the flow repairs setup and hold against them.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Scan data
# The functional constraints cut the paths into SCD, but the same paths shift
# in test mode on the same clock trees. Only this repair times them, so that
# hold is fixed for the shift as well.
unset_path_exceptions -to [get_pins -hierarchical */SCD]

# Repair
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
