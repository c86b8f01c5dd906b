# Pin access for a metal-only change
#
# Finds access points for every pin of the edited block while each net is a
# signal net, and writes the block with them.

read_db $::env(RTM_METAL_ECO_IN)
pin_access -verbose 1
write_db $::env(RTM_METAL_ECO_OUT)
puts "metal_eco_access: wrote [file tail $::env(RTM_METAL_ECO_OUT)]"
