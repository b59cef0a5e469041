# Spare inverter spare_g01_inv_1 into input A of spare NAND2 spare_g01_nand2_1, whose tie is cut
create_net eco_spare_inverted
connect spare_g01_inv_1 Y eco_spare_inverted
disconnect spare_g01_nand2_1 A
connect spare_g01_nand2_1 A eco_spare_inverted
