# Oshogbo-RTM lock_lost sign-off

include = ["signoff/oshogbo_rtm.limits.toml", "signoff/oshogbo_rtm_common.toml"]
design = "eco/lock_lost.json"

# The changed block comes from the metal-only ECO stage in variant lock_lost,
# and starts from the released block of the swap stage. -D results=FOLDER
# judges a saved copy of a run, and -D start=FILE names a saved released
# database.
[vars]
results = "build/flow/results/asap7/oshogbo_rtm/lock_lost"
start = "build/flow/results/asap7/oshogbo_rtm/swap/6_final.odb"

# Synthesis of the patched RTL by the base's own script, for equiv
[files]
synth = "build/eco/lock_lost/flow/results/asap7/oshogbo_rtm/base/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Delivered views of the changed block
[[rebuilt]]
committed = "views/lock_lost/oshogbo_rtm.lef"
built = "build/handoff/lock_lost/oshogbo_rtm.lef"

[[rebuilt]]
committed = "views/lock_lost/*.lib"
built = "build/handoff/lock_lost/*.lib"

[[rebuilt]]
committed = "views/lock_lost/*.sdc"
built = "build/handoff/lock_lost/*.sdc"

[[mode]]
name = "func"
sdc = ["constraints/lock_lost/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lock_lost/shift.sdc"]

# Base layers of the released block
[frozen]
start = "$start"
keep = ["ports", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "release 1.3 is a metal-only revision of release 1.2 and reuses its base-layer masks. The lock_lost flag and its gates are made from spare cells that are already placed, with their flops on the built clock tree, so no cell, fill cell, port, pin or clock branch may change."

# Figures of the frozen check
# cells_resized counts start cells whose master changed and cells_moved those
# at another place or orientation. Either needs new base layers, so both are
# held at 0. cells_added and cells_removed count cells by their connections:
# a cell that had none in the start and has one now reads as added, and one
# that lost its last as removed, although the cell stays in place and
# base_layers passes. The one such pair here is revision bit 0's, whose
# TIELO cell gives its net to the TIEHI partner beside it, so each is held
# at 1.
[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 1

# Nets whose wires or vias differ from the start
# The edits change the pins of 34 nets, 17 of them new. The stage's rule
# check then found corner spacing markers between routed nets and 9 held
# neighbours, and its second round routed those 9 again, which gives 43.
[[goal]]
figure = "nets_rerouted"
max = 43

# Status bit 4 of the counter snapshot, on spare flops (Oshogbo-RTM design
# specification, section Release 1.3: lock_lost)
[[crossing]]
scheme = "qualified"
from = ["spare_45_b_flop_core_clk_0"]
to = ["spare_45_b_flop_ring_clk_2"]
reason = "the held lock_lost bit is loaded in core_clk with the rest of the snapshot and held while the request toggle crosses; the ring_clk spare flop loads it only when the synchronized toggle differs from its acknowledge, as the ring-side status bits 0 to 3 do"
