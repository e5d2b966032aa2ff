# ============================================================================
# moat_egret.common.toml: the top level's sign-off settings that do not
# depend on which slice layout it holds
# ============================================================================

# Read by moat_egret.toml (the top with the frozen slice) and by
# moat_egret_eco.toml (the same top layout with the masked-equality slice)
include = "signoff/moat_egret.limits.toml"

# SRAM models
[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# Hardened partitions: the delivery partition; each configuration names
# its slice
[[macro]]
name = "delivery"
lef  = "build/delivery/views/delivery.lef"
gds  = "build/delivery/final.gds"
lib  = { slow = "build/delivery/views/delivery_slow.lib", fast = "build/delivery/views/delivery_fast.lib", typical = "build/delivery/views/delivery_typical.lib" }

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/moat_egret.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/moat_egret.sdc"]

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after placement"

# Crossings
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fabric_rst_n"]
modes  = ["func"]
reason = "outside pins, asserted and released through a two-flop synchronizer in their own domain"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "fabric_rst_n"]
modes  = ["shift"]
reason = "in test mode the reset pins bypass their synchronizers, and the tester drives them in step with the scan clock"

[[crossing]]
scheme = "synchroniser"
from   = ["host_ready", "u_host.acknowledge", "u_host.alive", "u_host.engaged", "holding_full", "u_host.request"]
reason = "the table-write handshake's request and acknowledge, and the core's status bits, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_host.request_commit", "u_host.request_write_point", "u_host.request_register", "u_host.stage_data", "u_host.stage_table"]
reason = "held in the fabric domain from the request until the acknowledge; the core takes them when its synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_host.refused", "u_host.read_hold"]
reason = "held in the core domain until the request falls; the fabric side takes them when its synchronized acknowledge rises"

[[crossing]]
scheme = "static"
from   = ["test_mode"]
reason = "held at 0 in operation and at 1 through a whole test, so it never changes within a mode"

# Unread ports
[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hburst", "ahb_hprot", "ahb_hmastlock"]
reason = "only word transfers are taken, a transfer is told by HTRANS[1] alone, and bursts, protection and locks are ignored, as the interface specification states"
