# clock tree
# The tree is built from SLVT buffers. With the LVT buffers of release 1.1 it
# took seven levels of about 50 ps each to the farthest sinks and inserted
# 353 ps at SS after routing, over the limit of 350.
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

# Each SRAM's own clock buffer drives its 25 fF clock pin. A BUFx12 there
# took 50 ps at SS, the last stage of the latest sink in release 1.2.
set clock_memory_buffer BUFx24_ASAP7_75t_SL

# The leaf inputs near the SRAMs are driven by BUFx4 cells, which the SRAMs'
# buffers and their wires of up to 90 um slowed by 25 to 35 ps, so each SRAM
# is fed one level higher.
set clock_memory_tap_level 1

# routing
# Clock nets may also take M4 and M5. Held to M6 and M7, the leaf nets of
# the egress queue's 70 gated branches crowded the M6 tracks over it, and
# the global route was 67 edges over capacity at the placer's own draw
# against 20 with M4 and M5 open to them.
set clock_route_layers M4:M7

# scan chains
# Hold repair put 3,193 of its 3,461 buffers on scan links from one leaf net
# to another, whose capture clock came about 17 ps after launch, most of it
# the derate on the clock path that the two leaves do not share. Chains
# formed anew along the clock tree, in tiles of 40 um, left 389.
set scan_restitch_order tree
set scan_restitch_tile 40
set scan_restitch_skew_cost 1
set scan_restitch_lead 5
