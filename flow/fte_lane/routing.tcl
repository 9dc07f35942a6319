# fte_lane settings after the clock tree

# repair at the slow and fast corners together
set repair_setup_margin 0.10
set repair_hold_margin 0.05

# global routing: Metal2 kept open for pin access
set route_adjustments {Metal2 0.65 Metal3 0.35 Metal4 0.15 Metal5 0.10}

# ports held by case analysis in the functional mode but left free for repair
set repair_free_ports {scan_en test_mode}
