# ============================================================================
# delivery.toml: sign-off configuration of the delivery partition
# ============================================================================

include = "signoff/delivery.limits.toml"
design  = "designs/delivery.json"

[files]
synth = "build/delivery/1_synth.v"
odb   = "build/delivery/final.odb"
gds   = "build/delivery/final.gds"

# SRAM models
[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# Every queue count across its bit 22 carry: 4.2 million descriptors take
# about 50 s, so this run is kept out of the main bench and its netlist runs
[[extra_bench]]
top       = "delivery_tb"
files     = ["tb/delivery_model.sv", "tb/delivery_tb.sv"]
plusargs  = ["+test=carry"]
timescale = "1ns/1ps"

# Port budgets. The descriptor port is the top's east port, reached by a
# short wire, so it takes the top's 470 ps, 30 ps of that wire and 45 ps
# for the derates of the top's 595 ps tree, and a minimum of -45 ps for
# the same derates at FF (constraints/delivery.sdc).
[[timing.port]]
name      = ["desc_*"]
modes     = ["func"]
input_ns  = [-0.045, 0.545]
output_ns = [-0.045, 0.545]
load_ff   = 10

# Every other functional port is registered at the pin on both sides,
# so 660 ps of the period go to the top and 281 ps stay inside
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.66]
output_ns = [0.0, 0.66]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name   = ["core_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/delivery.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/delivery.sdc"]

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after placement"

# Constant and unread ports
[[allow]]
what   = "constant_output"
names  = ["desc_data[44]", "desc_data[45]", "desc_data[46]", "desc_data[47]"]
reason = "the descriptor's 16-bit match count never exceeds 2,048, so its top four bits are 0"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "every partition has the same test ports, and delivery has no reset bypass of its own to select"
