# Queue-depth limit range 1 to 4, reset 4 (rtl.patch). The 4.0 base netlist's signals that the
# gates take, by synthesis instance:
#   _050305_/Y   decoded DEPTH write of the ring node (take, write, address 1)
#   _049911_/A   ring_in_data[2]
#   _049911_/Y   neither ring_in_data[2] nor a word above 6
#   _050620_/B   ring reset, at the node's limit enable
#   _072397_/B2  core reset, at the core limit register's own next-state gate
# The reset nets are taken near the registers, so that only a short branch is routed again.

# NODE LIMIT, BIT 1
# Cleared by the ring reset and by a write of 4 or more.
gate node1_four INVx1 A=_049911_/Y
gate node1_keep NAND2xp5 A=_050305_/Y B=node1_four
gate node1_hold NAND2xp5 A=u_ring.u_node.depth_limit[1]$_DFFE_PP_/D B=node1_keep
gate node1_next NOR2xp33 A=node1_hold B=_050620_/B
sink u_ring.u_node.depth_limit[1]$_DFFE_PP_/D node1_next

# NODE LIMIT, BIT 0
# Cleared by a write of 4 or more.
gate node0_keep NAND2xp5 A=_050305_/Y B=_049911_/A
gate node0_next AND2x2 A=u_ring.u_node.depth_limit[0]$_DFFE_PP_/D B=node0_keep
sink u_ring.u_node.depth_limit[0]$_DFFE_PP_/D node0_next

# WRITE ACKNOWLEDGE
# The reply to a DEPTH write carries the stored value, which the reply register computes on
# its own, so its two low bits are cleared alike.
gate reply1_next AND2x2 A=u_ring.u_node.ring_out_data[1]$_DFFE_PP_/D B=node1_keep
sink u_ring.u_node.ring_out_data[1]$_DFFE_PP_/D reply1_next
gate reply0_next AND2x2 A=u_ring.u_node.ring_out_data[0]$_DFFE_PP_/D B=node0_keep
sink u_ring.u_node.ring_out_data[0]$_DFFE_PP_/D reply0_next

# CORE LIMIT, BIT 1
# Cleared by the core reset.
gate core1_set INVx1 A=u_ring.u_core.cfg_depth_limit[1]$_DFFE_PP_/D
gate core1_next NOR2xp33 A=core1_set B=_072397_/B2
sink u_ring.u_core.cfg_depth_limit[1]$_DFFE_PP_/D core1_next
