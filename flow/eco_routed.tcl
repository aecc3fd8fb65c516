# Routed timing ECO, right after detailed routing
# Sign-off times the slow corner with 12% more wire capacitance than the
# extraction rules give, and one long net of R2 then broke the cells' slew
# limit of 2.507 ns. For this session only, the slew limit is held at 2.1 ns,
# so that the repair on extracted wires buffers or resizes every net that
# comes near the limit and routes the changed nets again.
set rules $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
set_max_transition 2.1 [current_design]
repair_routed_timing -hold_margin 0.05 -extract_args [list -ext_model_file $rules]
