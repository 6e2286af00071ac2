# Takes input A of the first NAND spare of cluster c00 off its tie net in a lane DEF.
s/ ( spare_c00_nand2_0 A )//
