# lock_lost: status bit 4 as a metal-only change
# Applied by flow/orfs.sh metal_eco to release 1.2's final block. Every cell
# used here is a spare cell, a tie cell or a cell of the base whose input
# moves. The spare flops keep SE tied low and SI tied, so they stay off the
# scan chains, and every spare input left out here stays on its tie net.

# Lock unit: lock_lost in spare_32
# The locked flop's D pin carries the next lock state and its QN the
# complement of the current one, so a NOR2 of the two is a loss of lock.
rtm_eco_create_net eco_lock_lost_set
rtm_eco_create_net eco_lock_lost_next
rtm_eco_create_net eco_lock_lost_n
rtm_eco_create_net eco_lock_lost

rtm_eco_move spare_32_b_nor2_0 A {_071969_}
rtm_eco_move spare_32_b_nor2_0 B {_004833_}
rtm_eco_connect spare_32_b_nor2_0 Y eco_lock_lost_set

# Set or hold, and clear on the core reset (net9536 is the reset's low-active buffer tree)
rtm_eco_move spare_32_b_oa21_0 A1 eco_lock_lost_set
rtm_eco_move spare_32_b_oa21_0 A2 eco_lock_lost
rtm_eco_move spare_32_b_oa21_0 B net9536
rtm_eco_connect spare_32_b_oa21_0 Y eco_lock_lost_next

rtm_eco_move spare_32_b_flop_core_clk_0 D eco_lock_lost_next
rtm_eco_connect spare_32_b_flop_core_clk_0 QN eco_lock_lost_n
rtm_eco_move spare_32_a_inv_0 A eco_lock_lost_n
rtm_eco_connect spare_32_a_inv_0 Y eco_lock_lost

# Snapshot core side: held bit 164 in spare_45
# net7040 is the complement of the snapshot's idle term, as the held status
# bits use it. The NAND2 of the flop's QN and that net is the hold term.
rtm_eco_create_net eco_held_lock_lost_keep
rtm_eco_create_net eco_held_lock_lost_next
rtm_eco_create_net eco_held_lock_lost_n
rtm_eco_create_net eco_held_lock_lost

rtm_eco_move spare_45_b_nand2_0 A eco_held_lock_lost_n
rtm_eco_move spare_45_b_nand2_0 B net7040
rtm_eco_connect spare_45_b_nand2_0 Y eco_held_lock_lost_keep

rtm_eco_move spare_45_b_oa22_0 A1 eco_lock_lost
rtm_eco_move spare_45_b_oa22_0 A2 net7040
rtm_eco_move spare_45_b_oa22_0 B1 eco_held_lock_lost_keep
rtm_eco_connect spare_45_b_oa22_0 Y eco_held_lock_lost_next

rtm_eco_move spare_45_b_flop_core_clk_0 D eco_held_lock_lost_next
rtm_eco_connect spare_45_b_flop_core_clk_0 QN eco_held_lock_lost_n
rtm_eco_move spare_45_a_inv_0 A eco_held_lock_lost_n
rtm_eco_connect spare_45_a_inv_0 Y eco_held_lock_lost

# Snapshot ring side: ring_status bit 4 in spare_45
# The request toggle differs from its acknowledge exactly when their QN
# pins differ, so XOR2 and XNOR2 of the two give the load and its
# complement without a load on the existing capture tree.
rtm_eco_create_net eco_snapshot_capture
rtm_eco_create_net eco_snapshot_capture_n
rtm_eco_create_net eco_ring_lock_lost_load
rtm_eco_create_net eco_ring_lock_lost_next
rtm_eco_create_net eco_ring_lock_lost_n
rtm_eco_create_net eco_ring_lock_lost

rtm_eco_move spare_45_a_xor2_0 A {_071051_}
rtm_eco_move spare_45_a_xor2_0 B {_072393_}
rtm_eco_connect spare_45_a_xor2_0 Y eco_snapshot_capture
rtm_eco_move spare_45_a_xnor2_0 A {_071051_}
rtm_eco_move spare_45_a_xnor2_0 B {_072393_}
rtm_eco_connect spare_45_a_xnor2_0 Y eco_snapshot_capture_n

rtm_eco_move spare_45_a_ao22_0 A1 eco_snapshot_capture
rtm_eco_move spare_45_a_ao22_0 A2 eco_held_lock_lost
rtm_eco_move spare_45_a_ao22_0 B1 eco_snapshot_capture_n
rtm_eco_move spare_45_a_ao22_0 B2 eco_ring_lock_lost
rtm_eco_connect spare_45_a_ao22_0 Y eco_ring_lock_lost_load

# Clear on the ring reset: an OA21 with A2 left on its tie net is an AND2
# (net9358 is the ring reset's low-active buffer)
rtm_eco_move spare_45_b_oa21_0 A1 eco_ring_lock_lost_load
rtm_eco_move spare_45_b_oa21_0 B net9358
rtm_eco_connect spare_45_b_oa21_0 Y eco_ring_lock_lost_next

rtm_eco_move spare_45_b_flop_ring_clk_2 D eco_ring_lock_lost_next
rtm_eco_connect spare_45_b_flop_ring_clk_2 QN eco_ring_lock_lost_n
rtm_eco_move spare_45_a_inv_1 A eco_ring_lock_lost_n
rtm_eco_connect spare_45_a_inv_1 Y eco_ring_lock_lost

# Read multiplexer: bit 4 of the status read in spare_68
# _042750_ is the complement of ring_out_data[4]'s next value on an access,
# zero at the status address in release 1.2. It is cleared where the access
# is an answer (net9129) at address 0x04 (_042432_ decodes 0x04 and 0x0c,
# _042412_ is the complement of address bit 3) and lock_lost is set.
rtm_eco_create_net eco_read_status_n
rtm_eco_create_net eco_read_lock_lost_n
rtm_eco_create_net eco_read_bit_4_n

rtm_eco_move spare_68_b_nand2_0 A net9129
rtm_eco_move spare_68_b_nand2_0 B {_042432_}
rtm_eco_connect spare_68_b_nand2_0 Y eco_read_status_n
rtm_eco_move spare_68_b_nand2_1 A {_042412_}
rtm_eco_move spare_68_b_nand2_1 B eco_ring_lock_lost
rtm_eco_connect spare_68_b_nand2_1 Y eco_read_lock_lost_n
rtm_eco_move spare_68_b_oa21_0 A1 eco_read_status_n
rtm_eco_move spare_68_b_oa21_0 A2 eco_read_lock_lost_n
rtm_eco_move spare_68_b_oa21_0 B {_042750_}
rtm_eco_connect spare_68_b_oa21_0 Y eco_read_bit_4_n
rtm_eco_move {_117967_} B eco_read_bit_4_n

# Metal revision 1: revision bit 0 moves to the TIEHI cell beside its TIELO
rtm_eco_disconnect {u_ring_node.g_revision\[0\].g_low.u_tie} L
rtm_eco_connect spare_revision_0 H {u_ring_node.revision\[0\]}
