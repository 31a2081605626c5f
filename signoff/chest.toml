# ============================================================================
# chest.toml : sign-off configuration of the subsystem top level
# ============================================================================

include = "signoff/chest.limits.toml"
design  = "design.json"

# ---- built views
[files]
synth = "build/flow/chest/1_synth.v"
odb   = "build/flow/chest/final/chest.odb"
gds   = "build/flow/chest/final/chest.gds"

# ---- modes
[[mode]]
name = "func"
sdc  = ["constraints/chest_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/chest_shift.sdc"]

# ---- ports that the limits leave open in func
# The AHB reset is an hclk input with the budget of the AHB ports.
[[timing.port]]
name      = "hresetn"
modes     = ["func"]
input_pct = [0, 40]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# In functional mode the scan pins meet only the chip's test multiplexers
# beside the pins, so they get 10% of the period.
[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0, 10]
output_pct = [0, 10]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5

# clocks and the asynchronous core reset
[[timing.port]]
name    = ["clk", "hclk", "rst_n"]
modes   = ["func"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

# ---- hardened partition
[[macro]]
name = "chest_partition"
lef  = "build/flow/chest_partition/final/chest_partition.lef"
gds  = "build/flow/chest_partition/final/chest_partition.gds"

[macro.lib]
slow    = "build/flow/chest_partition/final/chest_partition_slow.lib"
typical = "build/flow/chest_partition/final/chest_partition_typical.lib"
fast    = "build/flow/chest_partition/final/chest_partition_fast.lib"

# ---- memories
# The kit's models write by OR and drive X while disabled, and the 64x28 RAM
# and the register files have none that matches their views, so every SRAM is
# simulated by its own model. The partition's memories are listed too, since
# its RTL runs in the top's testbench.
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/sim/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/sim/fakeram7_64x28.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["rtl/sim/fakeregfile_32x46.v"]

# ---- clock domain crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "the core reset pin feeds only the two-flop synchronizers in clk and hclk"

# hresetn is synchronous to hclk and has an input delay there, so it is not
# named here. Its hclk register is the source of the crossing into clk.
[[crossing]]
scheme = "synchroniser"
from   = ["*hresetn_q"]
reason = "the AHB reset, registered in hclk, reaches the core domain through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["*u_slave*request"]
reason = "AHB request level into the core domain"

[[crossing]]
scheme = "synchroniser"
from   = ["*u_crossing*acknowledge"]
reason = "core acknowledge level back into the AHB domain"

[[crossing]]
scheme = "qualified"
from   = ["*u_slave*hold_*"]
reason = "address, control and write data are held stable from the request until the acknowledge, and the core takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["*u_crossing*response_*"]
reason = "read data and error are held stable under the acknowledge, and the AHB side takes them on the synchronized acknowledge"

# ---- structure
[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]"]
reason = "registers are 32-bit words and bits 1:0 of the address are ignored (chest Interface Specification, section 7.1)"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "a transfer is taken on ahb_htrans[1] alone, so NONSEQ and SEQ are served alike and IDLE and BUSY alike (chest Interface Specification, section 8.1)"

[[allow]]
what   = "constant_output"
names  = ["timing_data[16]", "timing_data[17]"]
reason = "bits 17:16 of the timing report word are reserved and always zero (chest Interface Specification, section 4.3)"

# ---- scan
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched into chains on the placed database"

# ---- power
# Bumps stand on a 40 um pitch for each rail over the 365.04 x 304.56 um
# die, with the two rails offset by half a pitch. Each feeds the vertical
# M9 strap beneath it, so its x is the centre of the nearest strap of its
# net (VDD at 2.8 + 10.8 k um, VSS at 4.8 + 10.8 k um).
[power]
sources.VDD = [
  ["M9",  24.40,   20.0], ["M9",  56.80,   20.0], ["M9", 100.00,   20.0], ["M9", 143.20,   20.0], ["M9", 175.60,   20.0], ["M9", 218.80,   20.0], ["M9", 262.00,   20.0], ["M9", 305.20,   20.0], ["M9", 337.60,   20.0],
  ["M9",  24.40,   60.0], ["M9",  56.80,   60.0], ["M9", 100.00,   60.0], ["M9", 143.20,   60.0], ["M9", 175.60,   60.0], ["M9", 218.80,   60.0], ["M9", 262.00,   60.0], ["M9", 305.20,   60.0], ["M9", 337.60,   60.0],
  ["M9",  24.40,  100.0], ["M9",  56.80,  100.0], ["M9", 100.00,  100.0], ["M9", 143.20,  100.0], ["M9", 175.60,  100.0], ["M9", 218.80,  100.0], ["M9", 262.00,  100.0], ["M9", 305.20,  100.0], ["M9", 337.60,  100.0],
  ["M9",  24.40,  140.0], ["M9",  56.80,  140.0], ["M9", 100.00,  140.0], ["M9", 143.20,  140.0], ["M9", 175.60,  140.0], ["M9", 218.80,  140.0], ["M9", 262.00,  140.0], ["M9", 305.20,  140.0], ["M9", 337.60,  140.0],
  ["M9",  24.40,  180.0], ["M9",  56.80,  180.0], ["M9", 100.00,  180.0], ["M9", 143.20,  180.0], ["M9", 175.60,  180.0], ["M9", 218.80,  180.0], ["M9", 262.00,  180.0], ["M9", 305.20,  180.0], ["M9", 337.60,  180.0],
  ["M9",  24.40,  220.0], ["M9",  56.80,  220.0], ["M9", 100.00,  220.0], ["M9", 143.20,  220.0], ["M9", 175.60,  220.0], ["M9", 218.80,  220.0], ["M9", 262.00,  220.0], ["M9", 305.20,  220.0], ["M9", 337.60,  220.0],
  ["M9",  24.40,  260.0], ["M9",  56.80,  260.0], ["M9", 100.00,  260.0], ["M9", 143.20,  260.0], ["M9", 175.60,  260.0], ["M9", 218.80,  260.0], ["M9", 262.00,  260.0], ["M9", 305.20,  260.0], ["M9", 337.60,  260.0],
  ["M9",  24.40,  300.0], ["M9",  56.80,  300.0], ["M9", 100.00,  300.0], ["M9", 143.20,  300.0], ["M9", 175.60,  300.0], ["M9", 218.80,  300.0], ["M9", 262.00,  300.0], ["M9", 305.20,  300.0], ["M9", 337.60,  300.0],
]
sources.VSS = [
  ["M9",  37.20,   40.0], ["M9",  80.40,   40.0], ["M9", 123.60,   40.0], ["M9", 156.00,   40.0], ["M9", 199.20,   40.0], ["M9", 242.40,   40.0], ["M9", 274.80,   40.0], ["M9", 318.00,   40.0], ["M9", 361.20,   40.0],
  ["M9",  37.20,   80.0], ["M9",  80.40,   80.0], ["M9", 123.60,   80.0], ["M9", 156.00,   80.0], ["M9", 199.20,   80.0], ["M9", 242.40,   80.0], ["M9", 274.80,   80.0], ["M9", 318.00,   80.0], ["M9", 361.20,   80.0],
  ["M9",  37.20,  120.0], ["M9",  80.40,  120.0], ["M9", 123.60,  120.0], ["M9", 156.00,  120.0], ["M9", 199.20,  120.0], ["M9", 242.40,  120.0], ["M9", 274.80,  120.0], ["M9", 318.00,  120.0], ["M9", 361.20,  120.0],
  ["M9",  37.20,  160.0], ["M9",  80.40,  160.0], ["M9", 123.60,  160.0], ["M9", 156.00,  160.0], ["M9", 199.20,  160.0], ["M9", 242.40,  160.0], ["M9", 274.80,  160.0], ["M9", 318.00,  160.0], ["M9", 361.20,  160.0],
  ["M9",  37.20,  200.0], ["M9",  80.40,  200.0], ["M9", 123.60,  200.0], ["M9", 156.00,  200.0], ["M9", 199.20,  200.0], ["M9", 242.40,  200.0], ["M9", 274.80,  200.0], ["M9", 318.00,  200.0], ["M9", 361.20,  200.0],
  ["M9",  37.20,  240.0], ["M9",  80.40,  240.0], ["M9", 123.60,  240.0], ["M9", 156.00,  240.0], ["M9", 199.20,  240.0], ["M9", 242.40,  240.0], ["M9", 274.80,  240.0], ["M9", 318.00,  240.0], ["M9", 361.20,  240.0],
  ["M9",  37.20,  280.0], ["M9",  80.40,  280.0], ["M9", 123.60,  280.0], ["M9", 156.00,  280.0], ["M9", 199.20,  280.0], ["M9", 242.40,  280.0], ["M9", 274.80,  280.0], ["M9", 318.00,  280.0], ["M9", 361.20,  280.0],
]
