# the 1,228.8 MHz grade
# Read after the shared settings, which it changes only where the grade differs. The die, macro places, pins and
# grid stay those of the 1,105.92 MHz grade, since the chip top takes either grade in one place.

# libraries
# The grade is built on the released kit from the start, so the release's banned cells are never used.
set banned [open [file join $platform_dir banned_cells.txt]]
lappend dont_use {*}[split [string trim [read $banned]] \n]
close $banned

# floorplan
# The outline is held, so the utilization is the grade's own bound from its area budget, not the figure that drew
# the outline: the start must lie between 56.20% and the budget's 57.10%. Release 1.2's netlist starts at 56.22%.
set floorplan(utilization) 0.5665
set floorplan(utilization_tolerance) 0.0045
set floorplan(reference_utilization) 0.5622

# routing
# Hold is repaired once more on the routed and extracted design, with a margin that covers the gap measured between
# the router's extraction and sign-off's.
set route(extracted_hold_margin) 6
set route(extracted_shift_hold_rounds) 4
# The constraints are read again on estimated and extracted wires, so that the port budgets count from a reference
# register chosen on wired timing: chosen on unwired timing, the input hold repair put four buffers too many on the
# descriptor inputs, which then missed setup by up to 18.7 ps.
set route(sdc_after_parasitics) 1
set route(final_after) 8_route_hold
