# Data slew limit for the repair on the routed estimate
# The kit allows 2.5 ns of slew, and small gates driving wires across the
# spine took up to 1.5 ns a stage on the transform's worst paths into the
# SRAMs. Repair here holds data nets to 1.0 ns at the slow corner, so that
# such wires are buffered or their drivers sized up.
set_max_transition 1.0 [current_design]
