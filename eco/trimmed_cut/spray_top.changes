# Metal-only change of the top: register ID reads version 2. Names as in the released layout:
# _12210_ is low while the register access takes the ID register's read data; _12121_ and _12158_
# are the read-data terms whose inverters drive ack_data[0] and ack_data[1].

# ID read, true polarity
create_net eco_id_read
disconnect spare_g03_inv_1 A
connect spare_g03_inv_1 A _12210_
connect spare_g03_inv_1 Y eco_id_read

# Bit 0 no longer set by an ID read: a NOR2 in place of its inverter
create_net eco_ack_data0
disconnect spare_g03_nor2_1 A
connect spare_g03_nor2_1 A _12121_
disconnect spare_g03_nor2_1 B
connect spare_g03_nor2_1 B eco_id_read
connect spare_g03_nor2_1 Y eco_ack_data0
disconnect u_register_access.ack_data\[0\]$_DFF_P_ D
connect u_register_access.ack_data\[0\]$_DFF_P_ D eco_ack_data0

# Bit 1 set by an ID read: a NAND2 in place of its inverter
create_net eco_ack_data1
disconnect spare_g03_nand2_1 A
connect spare_g03_nand2_1 A _12158_
disconnect spare_g03_nand2_1 B
connect spare_g03_nand2_1 B _12210_
connect spare_g03_nand2_1 Y eco_ack_data1
disconnect u_register_access.ack_data\[1\]$_DFF_P_ D
connect u_register_access.ack_data\[1\]$_DFF_P_ D eco_ack_data1

route_layers M2 M3
