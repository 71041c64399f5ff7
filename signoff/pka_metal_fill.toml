# Honeyeater-PKA release 1.4's filled stream, held to sign-off's decks with the kit's density rules
#
# This configuration serves three partial runs, and every other check of release 1.4 is made by signoff/pka_metal.toml:
# - drc and lvs (--only drc,lvs): the layout is release 1.4's routed DEF, and the stream is release 1.4's with the
#   metal fill of its fill stage added in the top cell.
# - timing (--only timing -D layout=...): the layout is a model of release 1.4's with every fill shape a special wire
#   of VSS, so that the extraction sees the fill.
# - power and ir (--only power,ir): the layout is release 1.4's routed DEF, or a model of it with the fill tied to VSS or
#   to VDD. The rail that carries the fill is in pieces, so each model's drop is read on the other rail alone.
include = ["signoff/pka.limits.toml", "signoff/$grid.toml"]
design = "eco/metal_design.json"

# As in signoff/pka_metal.toml
patience = 2

[vars]
grid = "power_sources"
layout = "build/metal/layout/final.def"

[files]
synth = "build/metal/synth/pka.v"
def = "$layout"
gds = "build/fill/metal/pka_filled.gds"

# The kit's density rules are read after fill
[decks]
density = true

[power]
mode = "func"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/pka_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pka_shift.sdc"]
