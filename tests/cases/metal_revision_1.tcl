# Metal-only change for the ECO stage's trial: metal revision 1
# Bit 0 of the revision register leaves its TIELO cell for the TIEHI cell
# fixed beside it, so that ring address 0x05 reads 0x00000101. The TIELO cell
# stays in place, unconnected, as the bit's partner.
rtm_eco_disconnect {u_ring_node.g_revision\[0\].g_low.u_tie} L
rtm_eco_connect spare_revision_0 H {u_ring_node.revision\[0\]}
