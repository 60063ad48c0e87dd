include = "signoff/crt_order.limits.toml"
design = "designs/crt_order.json"

[files]
synth = "build/flow/crt_order/1_synth.v"
odb = "build/flow/crt_order/6_final.odb"
gds = "build/flow/crt_order/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/crt_order.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/crt_order.shift.sdc"]

# Partition budgets
[[timing.port]]
name = ["arr_*", "rdy_*", "revoke*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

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

# Activity for power
[power]
workload = "test=random,seed=1"
