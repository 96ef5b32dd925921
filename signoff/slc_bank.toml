include = "signoff/slc_bank.limits.toml"
design = "designs/slc_bank.json"

[files]
synth = "build/slc_bank/synth.v"
def = "build/slc_bank/6_final.def"
gds = "build/slc_bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/slc_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slc_bank.shift.sdc"]

# hub ports: registered at the pins, across one spine register stage
[[timing.port]]
name = ["*"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 55.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# The kit's SRAM views are typical only. The models are the project's own, because the kit's
# ORs a write into the row and ships none for the 64x256.
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["sim/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["sim/sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib" }
model = ["sim/sram/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into four chains after the first placement"

[[coverage.exclude]]
module = "slc_bank_control"
text = ["fill_sent = (fill_total > 4'd3)", "evict_sent = (evict_total > 4'd3)"]
reason = "at two fill and evict entries a bank gives back at most two of a kind in a cycle, so the count never passes 3"
