# Top: register ID reads version 2. Names are those of the released layout:
#   _12210_   low while the register access takes the ID register's read data
#   _12121_   read-data term whose inverter _22850_ drives ack_data[0]
#   _12158_   read-data term whose inverter _22887_ drives ack_data[1]
# The inverters and their output nets to the flops stay as released, since the output nets have
# wires up to M6. The new terms enter at the inverters' inputs.

# ID read, true polarity
create_net eco_id_read
disconnect spare_g03_inv_1 A
connect spare_g03_inv_1 A _12210_
connect spare_g03_inv_1 Y eco_id_read

# Bit 0 no longer set by an ID read: its inverter takes _12121_ | ID read
create_net eco_ack_data0_n
disconnect spare_g03_nor2_1 A
connect spare_g03_nor2_1 A eco_id_read
disconnect spare_g03_nor2_1 B
connect spare_g03_nor2_1 B _12121_
connect spare_g03_nor2_1 Y eco_ack_data0_n

# The OAI22 with both pairs on one input and the others tied low is an inverter
create_net eco_ack_data0_or
disconnect spare_g03_oai22_1 A1
connect spare_g03_oai22_1 A1 eco_ack_data0_n
disconnect spare_g03_oai22_1 B1
connect spare_g03_oai22_1 B1 eco_ack_data0_n
connect spare_g03_oai22_1 Y eco_ack_data0_or
disconnect _22850_ A
connect _22850_ A eco_ack_data0_or

# Bit 1 set by an ID read: its inverter takes _12158_ & ~ID read
create_net eco_ack_data1_n
disconnect spare_g03_nand2_1 A
connect spare_g03_nand2_1 A _12210_
disconnect spare_g03_nand2_1 B
connect spare_g03_nand2_1 B _12158_
connect spare_g03_nand2_1 Y eco_ack_data1_n

create_net eco_ack_data1_and
disconnect spare_g03_inv_2 A
connect spare_g03_inv_2 A eco_ack_data1_n
connect spare_g03_inv_2 Y eco_ack_data1_and
disconnect _22887_ A
connect _22887_ A eco_ack_data1_and

route_layers M2 M3
