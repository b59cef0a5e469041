# Slice: a trimmed acknowledgment cuts its path's weight also under flow-wide congestion.
# The weight update and the drain decisions take weight_held = flow_wide & ~trimmed where they took
# flow_wide, and the rate keeps flow_wide. Names are those of the released layout:
#   _00781_   ~trimmed, from the update-stage event register
#   _17492_   flow_wide, from the inverter _36017_
#   net2005   flow_wide buffered for the weight update (rebuffer2005)
#   net1722   ~flow_wide inverted for the weight update (rebuffer1722)
#   _15240_   ~flow_wide from the OA21 _33830_, which fed the drain decisions of paths 2 to 5
#   flow_wide = ~((a | b) & c), a = _14984_, b = _15236_ (~b = net3755), c = _15239_
# Each spare NAND2 and NOR2 takes its late input on pin B, the faster one.

# Trimmed, true polarity
create_net eco_trimmed
disconnect spare_g17_inv_1 A
connect spare_g17_inv_1 A _00781_
connect spare_g17_inv_1 Y eco_trimmed

# weight_held = NOR2(~flow_wide, trimmed), from the OA21 copy, in place of the flow-wide inverter on
# the weight side. Group 22 holds it because group 17's NOR2s serve c below.
create_net eco_weight_held
disconnect spare_g22_nor2_1 B
connect spare_g22_nor2_1 B _15240_
disconnect spare_g22_nor2_1 A
connect spare_g22_nor2_1 A eco_trimmed
connect spare_g22_nor2_1 Y eco_weight_held

# The weight update's buffer and inverter of flow_wide take weight_held
disconnect rebuffer2005 A
connect rebuffer2005 A eco_weight_held
disconnect rebuffer1722 A
connect rebuffer1722 A eco_weight_held

# Weight-side loads of flow_wide onto the buffered weight_held
disconnect _39343_ B1
connect _39343_ B1 net2005
disconnect remap4395 B
connect remap4395 B net2005
disconnect remap4411 B
connect remap4411 B net2005
disconnect remap4413 C
connect remap4413 C net2005
disconnect remap4415 C
connect remap4415 C net2005
disconnect remap4417 B
connect remap4417 B net2005

# ~weight_held = NAND2(flow_wide, ~trimmed) into the drain decisions of paths 2 to 5 in place of the
# OA21 copy, two loads for each NAND2. The OA21 keeps only the NOR2 above.
create_net eco_weight_held_n
disconnect spare_g17_nand2_1 B
connect spare_g17_nand2_1 B _17492_
disconnect spare_g17_nand2_1 A
connect spare_g17_nand2_1 A _00781_
connect spare_g17_nand2_1 Y eco_weight_held_n
disconnect _33831_ A2
connect _33831_ A2 eco_weight_held_n
disconnect _34893_ A2
connect _34893_ A2 eco_weight_held_n

create_net eco_weight_held_n2
disconnect spare_g17_nand2_2 B
connect spare_g17_nand2_2 B _17492_
disconnect spare_g17_nand2_2 A
connect spare_g17_nand2_2 A _00781_
connect spare_g17_nand2_2 Y eco_weight_held_n2
disconnect _34805_ A1
connect _34805_ A1 eco_weight_held_n2
disconnect _34827_ A1
connect _34827_ A1 eco_weight_held_n2

# The drain decisions of paths 0 and 1 are built from b and c themselves. With b | trimmed in place
# of b and c | trimmed in place of c they see weight_held in place of flow_wide, since
# weight_held = ~((a | b | trimmed) & (c | trimmed)). The OAI22 with one input of each pair left
# tied low is a NAND2.
create_net eco_b_or_trimmed
disconnect spare_g17_oai22_1 A1
connect spare_g17_oai22_1 A1 net3755
disconnect spare_g17_oai22_1 B1
connect spare_g17_oai22_1 B1 _00781_
connect spare_g17_oai22_1 Y eco_b_or_trimmed
disconnect remap4379 A2
connect remap4379 A2 eco_b_or_trimmed
disconnect remap4324 C
connect remap4324 C eco_b_or_trimmed

create_net eco_c_or_trimmed_n
disconnect spare_g17_nor2_2 B
connect spare_g17_nor2_2 B _15239_
disconnect spare_g17_nor2_2 A
connect spare_g17_nor2_2 A eco_trimmed
connect spare_g17_nor2_2 Y eco_c_or_trimmed_n
disconnect remap4380 B
connect remap4380 B eco_c_or_trimmed_n
disconnect _34989_ C
connect _34989_ C eco_c_or_trimmed_n

# The AND2 remap4384 takes c | trimmed from a NOR2 of its own, since a shared one was too slow
create_net eco_c_or_trimmed_n2
disconnect spare_g17_nor2_1 B
connect spare_g17_nor2_1 B _15239_
disconnect spare_g17_nor2_1 A
connect spare_g17_nor2_1 A eco_trimmed
connect spare_g17_nor2_1 Y eco_c_or_trimmed_n2

create_net eco_c_or_trimmed
disconnect spare_g17_inv_2 A
connect spare_g17_inv_2 A eco_c_or_trimmed_n2
connect spare_g17_inv_2 Y eco_c_or_trimmed
disconnect remap4384 A
connect remap4384 A eco_c_or_trimmed

# M4 gives the wires back from group 17, about 12 um away, less delay than M2 and M3 alone, and
# the rerouted nets had wires up to M5 before.
route_layers M2 M4
