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

# ---- port budgets, version 2
# Each interface carries the worst top delay of the four instances in the
# first flat timing, with its margin.

# clock input
[[timing.port]]
name      = "clk"
modes     = ["func", "shift"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [0.072, 0.339]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "bc_in_*"
modes     = ["func"]
input_ns  = [0.014, 0.449]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "bc_out_*"
modes     = ["func"]
input_ns  = [0.000, 0.521]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "bc_clear"
modes     = ["func"]
input_ns  = [0.053, 0.351]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "bc_ue*"
modes     = ["func"]
input_ns  = [0.053, 0.351]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "re_valid"
modes     = ["func"]
input_ns  = [-0.006, 0.385]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "re_data*"
modes     = ["func"]
input_ns  = [-0.006, 0.385]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "re_ready"
modes     = ["func"]
output_ns = [-0.012, 0.167]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "est_*"
modes     = ["func"]
output_ns = [-0.074, 0.207]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "prof_*"
modes     = ["func"]
output_ns = [-0.047, 0.183]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "stat_*"
modes     = ["func"]
output_ns = [-0.045, 0.177]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.064, 0.448]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.098, 0.414]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "rst_n"
modes     = ["shift"]
input_ns  = [0.073, 0.340]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "bc_in_*"
modes     = ["shift"]
input_ns  = [0.015, 0.450]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "bc_out_*"
modes     = ["shift"]
input_ns  = [0.001, 0.522]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "bc_clear"
modes     = ["shift"]
input_ns  = [0.054, 0.352]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "bc_ue*"
modes     = ["shift"]
input_ns  = [0.054, 0.352]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "re_valid"
modes     = ["shift"]
input_ns  = [-0.006, 0.386]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "re_data*"
modes     = ["shift"]
input_ns  = [-0.006, 0.386]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "re_ready"
modes     = ["shift"]
output_ns = [-0.013, 0.166]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "est_*"
modes     = ["shift"]
output_ns = [-0.021, 0.206]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "prof_*"
modes     = ["shift"]
output_ns = [-0.046, 0.098]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "stat_*"
modes     = ["shift"]
output_ns = [-0.046, 0.176]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.064, 4.367]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.099, 4.333]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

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

# ---- probe bench
# stat_ready is read by the top only while no subband is in flight, so no
# run at the pins sees it during a pass-A read. make probes adds a monitor
# of each partition's stat_ready (chest Interface Specification, section
# 9.2) to a copy of the bench.
[[extra_bench]]
top      = "chest_tb"
files    = ["rtl/chest_sync.sv", "rtl/chest_reset_sync.sv", "rtl/chest_sram_256x64.sv", "rtl/chest_sram_64x28.sv", "rtl/chest_multiplier.sv", "rtl/chest_event_delay.sv", "rtl/chest_reset_tree.sv", "rtl/chest_lane.sv", "rtl/chest_ahb_slave.sv", "rtl/chest_ahb_crossing.sv", "rtl/chest_config.sv", "rtl/chest_sequence_pool.sv", "rtl/chest_shape_memory.sv", "rtl/chest_profile_memory.sv", "rtl/chest_control.sv", "rtl/chest_sequencer.sv", "rtl/chest_reference.sv", "rtl/chest_weights.sv", "rtl/chest_phasor.sv", "rtl/chest_broadcast.sv", "rtl/chest_refit.sv", "rtl/chest_timing_report.sv", "rtl/chest.sv", "build/probes/chest_tb.sv"]
plusargs = ["+test=ahb_reset"]
