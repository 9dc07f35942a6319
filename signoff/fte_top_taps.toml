include = ["signoff/fte_top.limits.toml", "signoff/fte_top.design.toml", "signoff/kit_views.toml"]

[files]
synth = "build/fte_top/synth.v"
odb = "build/fte_top_taps/final.odb"
gds = "build/fte_top_taps/final.gds"

# The supply-tap ECO (since release 1.1) changes TopMetal2 alone: stubs
# from the straps to the die edge, gaps in the outermost straps and the
# supply pins on the stubs.
[frozen]
start = "build/fte_top_band/final.odb"
keep = ["base_layers", "logic", "outline", "pins"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2"]
reason = "metal-only ECO of the released top: the supply pins move to the north and south die edges on TopMetal2"

# A metal-only change adds, removes and moves no cell.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# This GDS is the one handed off, so the kit's extra rules run too.
[decks]
extra_rules = true
