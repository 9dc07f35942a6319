# fte_top settings after the clock tree

# repair at the slow and fast corners together
set repair_setup_margin 0.10
set repair_hold_margin 0.05

# Global routing: Metal2 kept open for pin access. The spine's traffic runs
# east and west, and over the lanes only TopMetal2 is free, so the
# horizontal layers keep most of their tracks: with Metal3 at 0.5 and
# Metal5 at 0.15 the route on the repaired tree overflowed by 92 after 15
# iterations at Metal3 0.35, and by none at these figures.
set route_adjustments {Metal2 0.65 Metal3 0.25 Metal4 0.15 Metal5 0.05 TopMetal1 0.10 TopMetal2 0.10}

# ports held by case analysis in the functional mode but left free for repair
set repair_free_ports {scan_en}
