# ==============================================================================
# base.toml : Frozen block's design, netlist and layout
# ==============================================================================

design = "design.json"

[files]
synth = "build/synth/helvellyn_isu.v"
def = "$layout/final.def"
gds = "$layout/final.gds"
