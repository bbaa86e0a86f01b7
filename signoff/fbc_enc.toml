include = "signoff/fbc_enc.limits.toml"
design = "designs/fbc_enc.json"

[files]
synth = "build/fbc_enc/1_synth.v"
odb = "build/fbc_enc/6_final.odb"
gds = "build/fbc_enc/6_final.gds"

# functional
[[mode]]
name = "func"
sdc = ["flow/fbc_enc/func.sdc"]

# scan shift
[[mode]]
name = "shift"
sdc = ["flow/fbc_enc/shift.sdc"]

# Every partition pin is registered inside. The spine's register, wire and
# repeater take 45% of the period on each side, and the partition keeps the rest.
[[timing.port]]
name = "*"
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Scan inputs come from lockup latches in the spine, which pass their bit
# after the falling edge, so the spine takes half the period and 150 ps.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0.0, 66.875]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_pct = [0.0, 51.5]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["sram/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["sram/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after synthesis and the chains are stitched in the layout"

# reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the pin is asserted asynchronously and released through the partition's two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode holds the synchronizer output inactive while the chains shift"
