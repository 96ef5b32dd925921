include = ["signoff/slc_top.limits.toml", "signoff/slc_top.bumps.toml"]
design = "designs/slc_top.json"
# The timing audit traces each of the top's 1,480 port bits on its own, twice, at about 4 s a search
# (top-route-9: 1,392 bits in 100 minutes), so it needs about four hours; every time-out is six times
# its default.
patience = 6

[files]
synth = "build/slc_top/synth.v"
def = "build/slc_top/6_final.def"
gds = "build/slc_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/slc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slc_top.shift.sdc"]

# Port budgets beside the specification's. In function mode the tester holds the scan pins, so they
# get a tenth of the period outside. In shift mode every port gives the tester a quarter of the period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]

[[timing.port]]
name = ["up_*", "dn_*", "scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# The routed bank's own views and GDS, as its flow leaves them.
[[macro]]
name = "slc_bank"
lef = "build/slc_bank/views/slc_bank.lef"
gds = "build/slc_bank/6_final.gds"
lib = { slow = "build/slc_bank/views/slc_bank_ss.lib", typical = "build/slc_bank/views/slc_bank_tt.lib", fast = "build/slc_bank/views/slc_bank_ff.lib" }

# The SRAMs sit inside the banks. Their views are the kit's, typical only, and the models are the
# project's own, because the kit's ORs a write into the row and ships none for the 64x256.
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

# rst_n is shared with the NoC and the memory controller and arrives at any time.
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, taken by the two-flop synchronizer in the hub"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the hub's eight chains are stitched after the first placement"

[[coverage.exclude]]
module = "slc_bank_control"
text = ["fill_sent = (fill_total > 4'd3)", "evict_sent = (evict_total > 4'd3)"]
reason = "at two fill and evict entries a bank gives back at most two of a kind in a cycle, so the count never passes 3"

# The memory port's bursts are always two beats of 32 bytes, reads wrapping at the beat and writes
# incrementing from beat 0, so their length, size and burst type are constant outputs.
[[allow]]
what = "constant_output"
names = ["dn_arlen", "dn_arsize", "dn_arburst", "dn_awlen", "dn_awsize", "dn_awburst"]
reason = "every memory transfer is one 64-byte line in two 32-byte beats, so AxLEN, AxSIZE and AxBURST are fixed"

# Address bits below the 32-byte beat select a byte within the beat, which the strobes and the
# beat-aligned checks of the request already cover.
[[allow]]
what = "unread_input"
names = ["up_araddr[0]", "up_araddr[1]", "up_araddr[2]", "up_araddr[3]", "up_araddr[4]",
         "up_awaddr[0]", "up_awaddr[1]", "up_awaddr[2]", "up_awaddr[3]", "up_awaddr[4]"]
reason = "the byte offset within a 32-byte beat selects no beat and no line: a read returns the whole beat, and a write's strobes mark its bytes"

[[allow]]
what = "unread_input"
names = ["up_arlock", "up_awlock"]
reason = "exclusive accesses are served as normal ones and answered OKAY, as the interface states"
