include = ["signoff/ulc_slice.limits.toml", "signoff/power_sources.toml"]
design = "eco/design.json"
patience = 4

[files]
synth = "build/ulc_slice_saturated/synth/1_synth.v"
odb = "build/ulc_slice_saturated/6_final.odb"
gds = "build/ulc_slice_saturated/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# scan chains and their ports are added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after placement"

# scan ports in the functional mode, at the budget of the shift mode
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# IDLE and BUSY both get a zero-wait OKAY, so only htrans[1] is decoded
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "htrans[1] alone tells a transfer (NONSEQ, SEQ) from IDLE and BUSY, which are answered alike"

# clock and reset crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.acknowledge_toggle", "u_bridge.request_toggle", "u_regs.irq_level"]
reason = "bridge request and acknowledge toggles and the interrupt level, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_rst_hclk.first", "u_rst_hclk.second"]
reason = "fabric reset, asserted asynchronously and released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_clk.first", "u_rst_clk.second"]
reason = "compute reset, asserted asynchronously and released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_rst_clk.second", "u_rst_hclk.second"]
reason = "each synchronized reset reaches the other domain through a synchronizer of that domain"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.response_error", "u_bridge.host_read_data"]
reason = "held in the compute domain until the acknowledge toggle, synchronized to hclk, ends the transfer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.host_address", "u_ahb.host_write", "u_ahb.host_write_data"]
reason = "held in the fabric domain from the request toggle until its acknowledge; the compute side reads them on the synchronized toggle edge"

# release 1.1's final database, which the ECO changes
[frozen]
start = "build/ulc_slice/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = [
  "u_chain.saturated_error$_SDFF_PP0_",
  "u_regs.errors[4]$_SDFF_PP0_",
  "u_regs.irq_enable[4]$_SDFF_PP0_",
  "u_regs._4100_",
  "u_regs._4101_",
  "u_regs._4106_",
  "u_regs._4107_",
  "u_regs._4108_",
  "u_regs._4170_",
  "u_regs._4171_",
  "u_regs._5259_",
  "u_regs._5260_",
  "u_regs._5261_",
  "u_regs.place6341",
  "u_regs.place6595",
  "u_regs.wire11303",
  "u_regs.wire11304"
]
reason = "the ECO adds three flops to the clock tree as sinks, and removes the 14 gates of the old cones of u_regs.irq_level and u_regs.bus_read_data[4] that the patch leaves without a load (the patch stage lists them in 7_patch_removed.txt, fillers aside)"

# the patch changes the pins of 419 nets, and the router may move 200 neighbours
[[goal]]
figure = "nets_rerouted"
max = 619

# hand-off views of release 1.2, beside release 1.1's
[[rebuilt]]
committed = "views/saturated/ulc_slice.lef"
built = "build/ulc_slice_saturated/views/ulc_slice.lef"

[[rebuilt]]
committed = "views/saturated/ulc_slice_*.lib"
built = "build/ulc_slice_saturated/views/ulc_slice_*.lib"

[[rebuilt]]
committed = "views/saturated/ulc_slice_chain_pins.csv"
built = "build/ulc_slice_saturated/views/ulc_slice_chain_pins.csv"
