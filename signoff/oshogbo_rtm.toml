include = ["signoff/oshogbo_rtm.limits.toml", "signoff/oshogbo_rtm_common.toml"]
design = "design.json"

# The final block comes from the flow's last stage, the route repair on the
# threshold-voltage swap of the routed ECO block (variant repair);
# -D results=FOLDER judges a saved copy of a run
[vars]
results = "build/flow/results/asap7/oshogbo_rtm/repair"

[files]
synth = "build/flow/results/asap7/oshogbo_rtm/base/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Delivered views (Oshogbo-RTM integration notes, section Hand-off views).
# scripts/deliver_views copies them from build/handoff after a
# release-candidate run, and make signoff builds build/handoff again from the
# final block before this run, so each committed view must equal the view
# that the judged block gives.
[[rebuilt]]
committed = "views/oshogbo_rtm.lef"
built = "build/handoff/oshogbo_rtm.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/handoff/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/handoff/*.sdc"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
