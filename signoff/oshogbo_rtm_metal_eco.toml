# Sign-off of a metal-only change: the release configuration, judged on the
# metal_eco stage's block, with the base layers frozen at the block that the
# change starts from (Oshogbo-RTM design specification, section ECO
# readiness). Run with -D results=FOLDER for the changed block's results and
# -D start=FILE for the released block's database.
include = "signoff/oshogbo_rtm.toml"

[vars]
start = "build/flow/results/asap7/oshogbo_rtm/swap/6_final.odb"

[frozen]
start = "$start"
keep = ["ports", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "a metal-only change keeps every cell, every place and the fill, so that the base layers need no new mask"
