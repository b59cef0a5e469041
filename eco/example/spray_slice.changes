# Inputs A and B of NAND2 _26670_ swapped
disconnect _26670_ A
disconnect _26670_ B
connect _26670_ A net1560
connect _26670_ B _07983_
