include = "signoff/crt_slice.limits.toml"
design = "designs/crt_slice.json"

[files]
synth = "build/flow/crt_slice/1_synth.v"
odb = "build/flow/crt_slice/6_final.odb"
gds = "build/flow/crt_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/crt_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/crt_slice.shift.sdc"]

# Partition budgets, one set for every slice
[[timing.port]]
name = ["fab_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["xb_*"]
modes = ["func"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = ["prm_*", "wr_pointer*"]
modes = ["func"]
input_ns = [0.0, 0.62]

[[timing.port]]
name = ["slice_id*"]
modes = ["func"]
input_ns = [0.0, 0.01]

[[timing.port]]
name = ["arr_*", "rdy_*", "revoke*"]
modes = ["func"]
output_ns = [0.0, 0.8]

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

[[allow]]
what = "constant_output"
names = ["fab_req_op[1]"]
reason = "the high bit of the request opcode, whose codes are 0 (ownership) and 1 (read)"
