# ECO
# Options of the layout tool's timing repair for an edit of a routed layout:
# ends that already meet hold keep no extra margin, and no cell is moved for
# shorter wires, so that the repair stays on the paths that miss.
local_repair_options := -hold_missed_only -skip_cell_moves
