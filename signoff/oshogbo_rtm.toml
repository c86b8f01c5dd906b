include = "signoff/oshogbo_rtm.limits.toml"
design = "design.json"

# The final block comes from the flow's routed ECO stage (variant eco);
# -D results=FOLDER judges a saved copy of a run
[vars]
results = "build/flow/results/asap7/oshogbo_rtm/eco"

[files]
synth = "build/flow/results/asap7/oshogbo_rtm/base/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib" }
model = ["models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "synthesis maps flops to scan flops with SE and SI tied low; the chains are stitched after global placement"

# Port drivers and loads that the constraints state
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "tx_data*"
load_ff = 4

[[timing.port]]
name = "ring_out_*"
load_ff = 8

# Scan ports keep 40% of their chain's clock period outside, in both modes
[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 40.0]

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 40.0]
load_ff = 4
