# Moers-DMS at the 130 MHz speed grade of the core clock
include = "signoff/moers_dms.toml"
name = "moers_dms-grade"

# An included file can't change a value of signoff/moers_dms.toml, so the
# grade's period reaches the functional mode as -D core_period=7.692 (make
# signoff-grade). Run without it, this variant fails its period goal.

# Power
# The sign-off appends the design's +period_ns=8.333 to the workload, and the
# bench takes the first +period_ns it is given. The power check compares the
# period that the workload ran with the functional mode's.
[power]
workload = "test=workload +period_ns=$core_period"

# Goals of the grade
# core_clk is the design's first clock, so period_ns is its period.
[[goal]]
figure = "period_ns"
max = 7.692
