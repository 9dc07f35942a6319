# fte_top settings after the clock tree

# repair at the slow and fast corners together
set repair_setup_margin 0.10
set repair_hold_margin 0.05

# Global routing: Metal2 kept open for pin access. The spine's traffic runs
# east and west, and over the lanes only TopMetal2 is free, so the
# horizontal layers keep most of their tracks. With Metal4 at 0.15, Metal5
# at 0.05 and both top layers at 0.10, the route took 34 extra iterations
# and sent 22 nets at the lanes' pins down a channel and along the die's
# south edge, where the wire buffers of the repair after it found no row.
# At these figures it took 4, with no net below the lanes' top edge.
set route_adjustments {Metal2 0.65 Metal3 0.25 Metal4 0.10 Metal5 0.0 TopMetal1 0.0 TopMetal2 0.0}

# ports held by case analysis in the functional mode but left free for repair
set repair_free_ports {scan_en}
