# ============================================================================
# chest_partition.toml : sign-off configuration of the hardened partition
# ============================================================================

include = "signoff/chest_partition.limits.toml"
design  = "designs/chest_partition.json"

# ---- built views
[files]
synth = "build/flow/chest_partition/1_synth.v"
odb   = "build/flow/chest_partition/final/chest_partition.odb"
gds   = "build/flow/chest_partition/final/chest_partition.gds"

# ---- modes
[[mode]]
name = "func"
sdc  = ["constraints/chest_partition_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/chest_partition_shift.sdc"]

# ---- port budgets, version 1
# A top register beside the partition pins launches every input and captures
# every output, so the same figures hold for all four instances.
[[timing.port]]
name       = "*"
modes      = ["func"]
input_ns   = [0.0, 0.425]
output_ns  = [-0.042, 0.364]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5

# ---- memories
# The kit's models write by OR and drive X while disabled, and the 64x28 RAM
# and the register files have none that matches their views, so every SRAM is
# simulated by its own model.
[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/sim/fakeram7_256x32.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["rtl/sim/fakeregfile_32x46.v"]

# top memories, needed by the testbench around the partition
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/sim/fakeram7_64x28.v"]

# ---- scan
# The partition has no test-mode logic of its own. scan_mode is kept so
# that every partition copy and the top share one scan interface.
[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "no logic in the partition depends on test mode; the port keeps the scan interface of every copy the same"

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched into chains on the placed database"
