# Inputs A and B of NAND2 _21085_ swapped
disconnect _21085_ A
disconnect _21085_ B
connect _21085_ A net8092
connect _21085_ B net726
