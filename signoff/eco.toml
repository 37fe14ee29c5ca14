# ==============================================================================
# eco.toml : Late change's design, netlist, layout and frozen items
# ==============================================================================

# The patched copy that make eco-src writes under build/eco/src
design = "eco/design.json"

# The netlist is the change's RTL synthesized anew; the layout is the frozen
# block's database with the change joined to it by flow/eco.tcl
[files]
synth = "build/eco/synth/helvellyn_isu.v"
def = "$eco_layout/final.def"
gds = "$eco_layout/final.gds"

[frozen]
start = "$layout/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the late change keeps the frozen block's outline, pins and pin order"

# The bound taken out of the eco RTL: the block mask never loads, so younger
# heads pass a waiting head without end and the bench's starvation case and
# the model's pass check fail
[[fault]]
patch = "tests/faults/pass_bound_removed.patch"
build = "make eco-src"
fails = "bench"

# Hand-off views of the changed block, committed, against those that make
# eco-views has just built
[[rebuilt]]
committed = "views/helvellyn_isu.lef"
built = "build/views/helvellyn_isu.lef"

[[rebuilt]]
committed = "views/helvellyn_isu_*.lib"
built = "build/views/helvellyn_isu_*.lib"

[[rebuilt]]
committed = "views/helvellyn_isu.pins"
built = "build/views/helvellyn_isu.pins"
