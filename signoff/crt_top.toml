include = "signoff/crt_top.limits.toml"
design = "designs/crt_top.json"
# The top holds the four slices and the ordering partition: give every tool three times its time-out
patience = 3

[files]
synth = "build/flow/crt_top/1_synth.v"
odb = "build/flow/crt_top/6_final.odb"
gds = "build/flow/crt_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/crt_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/crt_top.shift.sdc"]

# Partitions, placed as abstracts
[[macro]]
name = "crt_slice"
lef = "build/flow/crt_slice/crt_slice.lef"
gds = "build/flow/crt_slice/6_final.gds"
lib = { slow = "build/flow/crt_slice/crt_slice_slow.lib", typical = "build/flow/crt_slice/crt_slice_typical.lib", fast = "build/flow/crt_slice/crt_slice_fast.lib" }

[[macro]]
name = "crt_order"
lef = "build/flow/crt_order/crt_order.lef"
gds = "build/flow/crt_order/6_final.gds"
lib = { slow = "build/flow/crt_order/crt_order_slow.lib", typical = "build/flow/crt_order/crt_order_typical.lib", fast = "build/flow/crt_order/crt_order_fast.lib" }

# Register files inside the partitions
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin, joins the clock gates' test enables to scan_en and stitches the chains after global placement"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are addressed by 32-bit word, so the byte offset is not decoded, and no writable field lies above bit 15 (the Registers table of the interface description)"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset, synchronized by two flops in the clock root"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "asynchronous APB reset, synchronized by two flops in the clock root"

# APB request to the core registers
[[crossing]]
scheme = "synchroniser"
from = ["request"]
reason = "request of the four-phase register handshake"

[[crossing]]
scheme = "qualified"
from = ["request_write", "request_address", "request_data"]
reason = "held from before the request rises until the acknowledge returns"

# Core acknowledge back to the APB slave
[[crossing]]
scheme = "synchroniser"
from = ["acknowledge"]
reason = "acknowledge of the four-phase register handshake"

[[crossing]]
scheme = "qualified"
from = ["response_data", "response_error"]
reason = "held while the acknowledge is high"

# Outline at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 141795.0
