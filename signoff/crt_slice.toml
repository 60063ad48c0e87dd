include = "signoff/crt_slice.limits.toml"
design = "designs/crt_slice.json"

[files]
synth = "build/flow/crt_slice/1_synth.v"
odb = "build/flow/crt_slice/3_3_place.odb"

[[mode]]
name = "func"
sdc = ["flow/sdc/crt_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/crt_slice.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["tb/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin, joins the clock gates' test enables to scan_en and stitches the chains after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the free clock branch to the root-gated one"
