# ============================================================================
# chest_eco.toml : sign-off of chest revision 2, an ECO on release 1.1
# ============================================================================

include = ["signoff/chest_eco.limits.toml", "signoff/chest_common.toml"]
design  = "designs/chest_eco.json"

# ---- built views
# The netlist is the patched RTL synthesized again as the top was. The
# layout is the released top with the patch placed and routed into it.
[files]
synth = "build/flow/chest_eco/1_synth.v"
odb   = "build/flow/chest_eco/final/chest.odb"
gds   = "build/flow/chest_eco/final/chest.gds"

# ---- frozen
# Everything of release 1.1 but the patch stays, so the ports, pins and
# outline hold the abstract, and the placement and clock tree hold the
# scan chains, the port registers and the timing of every other path.
[frozen]
start  = "build/flow/chest/final/chest.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "revision 2 changes two register reads of the released top and nothing else"

# ---- targets of the ECO
# Release 1.1 has 5,958 registers (run 08), and the patch adds none, so the
# scan chains and the clock tree stay as released.
[[goal]]
figure = "registers"
min    = 5958
max    = 5958

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 60

[[goal]]
figure = "cells_removed"
max    = 0
