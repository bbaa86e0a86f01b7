include = ["signoff/thyme_fbc.limits.toml", "signoff/thyme_fbc_bumps.toml"]
design = "$release/design.json"

# Release 1.1's top with the register fix of eco/release_1_2.edits on its
# final database, which is the layout of releases 1.2 and 1.3. The bench,
# mutants and equivalence take the copy of the sources that make
# release-1.3-sources patches with both releases' changes, and the two-lane
# netlist that make release-1.3-synth synthesizes from it.
[vars]
release = "build/release_1_3"
start = "build/thyme_fbc"
fix = "build/release_1_2/fix"
views = "build/thyme_fbc/views"
partition_gds = "build/fbc_enc/6_final.gds"
synth = "build/release_1_3/synth/1_synth.v"

[files]
synth = "$synth"
odb = "$fix/6_final.odb"
gds = "$fix/6_final.gds"

# A metal-only fix keeps every cell, fill cell and base layer where the level
# put them, and the block's pins and outline as the chip expects them.
[frozen]
start = "$start/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline"]

# the fix's own targets
# A metal-only fix adds, moves, resizes and removes no cell.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# The edit list touches 39 nets: 16 new ones, the 3 register inputs, the 10
# address nets and the write strobe that it taps, and the 9 tie nets of its 3
# clusters. Any more would be wires moved outside the fix.
[[goal]]
figure = "nets_rerouted"
max = 39

# The fix must leave the top's setup margin at the slow corner as release 1.1
# closed it, at least 5 ps.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.005

# drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# test enables, free in functional mode
[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.2]

# scan ports in functional mode, where they only hold their level; the APB
# chain's ports belong to pclk
[[timing.port]]
name = "scan_in[4]"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out[4]"
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.2]

# every port in shift mode
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[mode]]
name = "func"
sdc = ["flow/thyme_fbc/thyme_fbc.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/thyme_fbc/thyme_fbc_shift.sdc"]

# partitions
[[macro]]
name = "fbc_enc"
lef = "$views/fbc_enc.lef"
gds = "$partition_gds"
lib = { slow = "$views/fbc_enc_slow.lib", typical = "$views/fbc_enc_typical.lib", fast = "$views/fbc_enc_fast.lib" }

# register files inside the partitions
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

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn", "u_reset.u_apb_sync.stage2*", "u_reset.u_core_in_apb.stage2*"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-stage synchronizer in every domain that it clears"

# apb to core
[[crossing]]
scheme = "synchroniser"
from = ["u_record_crossing.request*", "u_status_crossing.acknowledge*", "u_apb.force_raw*"]
reason = "record request, status acknowledge and the quasi-static force-raw bit, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_record_crossing.u_transfer.q*"]
reason = "the record is held from the request until its acknowledge returns and is sampled only on the synchronized request"

# core to apb
[[crossing]]
scheme = "synchroniser"
from = ["u_record_crossing.acknowledge*", "u_status_crossing.request*", "u_allocator.missing*"]
reason = "record acknowledge, status request and the per-surface reload flags, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_status_crossing.u_snapshot.q*"]
reason = "the status snapshot is held from the request until its acknowledge returns and is sampled only on the synchronized request"

# test inputs
[[crossing]]
scheme = "static"
from = ["scan_en", "test_mode"]
reason = "held for the whole of a test and never changed in functional operation"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_enc*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops at the floorplan and the chains are stitched after placement. The chains drive the partitions' scan inputs, which the RTL ties low, and no partition flop reads them while scan_en is 0"

# lockup latches between clock taps on the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tap to the next, open while the launching clock is low"

# constant and unread bits of the interfaces
[[allow]]
what = "constant_output"
names = ["m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awlen[1]", "m_axi_awlen[2]", "m_axi_awlen[3]", "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]"]
reason = "every burst starts on a 16-byte header or a 64-byte slot and carries one or two beats"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are 32 bits wide and word aligned"
