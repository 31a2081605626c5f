# ============================================================================
# chest.toml : sign-off configuration of the subsystem top level
# ============================================================================

include = ["signoff/chest.limits.toml", "signoff/chest_common.toml"]
design  = "design.json"

# ---- built views
[files]
synth = "build/flow/chest/1_synth.v"
odb   = "build/flow/chest/final/chest.odb"
gds   = "build/flow/chest/final/chest.gds"
