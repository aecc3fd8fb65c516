# Moers-DMS with the ECO of release 1.4 (eco/)
# The first sorter unit's entry fields get their asynchronous reset. make eco
# patches a copy of the RTL and runs the ECO script on a copy of the routed
# 1.3 database; make signoff-eco passes the copy's design description,
# synthesis and results as -D design_file, synth_dir and results.
include = "signoff/moers_dms.toml"
name = "moers_dms-eco"

# What stays
# The ECO reconnects the reset pins of the 344 field flops from their tie
# cells to a new buffer tree, so those flops' logic changes and the tie cells
# that fed only them are removed. Every other cell keeps its place.
[frozen]
start = "build/flow/results/ihp-sg13g2/moers_dms/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
except = ["u_sorter.u_low.code*", "u_sorter.u_low.lag*", "u_sorter.u_low.mag*"]
reason = "the ECO is a reset reconnection with a buffer tree: ports, pins, outline, the clock trees and the place of every other cell stay; the field flops take a new reset input and their tie cells, named after them, go"

# Targets of the ECO
# 48 leaf, 6 branch and one root buffer; 61 tie cells that fed only the
# fields; no start cell moved or resized.
[[goal]]
figure = "cells_added"
max = 55

[[goal]]
figure = "cells_removed"
max = 61

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
