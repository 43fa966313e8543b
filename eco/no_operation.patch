# NO-OPERATION PACKETS
# config_dropped reaches all of its loads, the dropped count and the test for a further
# status word, on one net: remap14470/Y, then the inverter pair rebuffer12237 and
# rebuffer12238 on the way to u_control. The patch gates it with opcode != 0, read from
# the QN outputs of the four opcode bits of the beat register, and drives the second
# inverter in place of the first, which is left driving nothing.
#
# The opcode bits sit about 200 um west of the cut, so the opcode term is carried across
# by two repeaters. With the spare cells where they stand this path misses setup at the
# slow corner (see the run record of release 1.2).

# Opcode 0 is the case in which every QN is 1
gate opcode_low      NAND2x1 A=u_ingress/beat[32]$_DFFE_PP_/QN B=u_ingress/beat[33]$_DFFE_PP_/QN
gate opcode_high     NAND2x1 A=u_ingress/beat[34]$_DFFE_PP_/QN B=u_ingress/beat[35]$_DFFE_PP_/QN
gate opcode_zero     NOR2x1  A=opcode_low B=opcode_high

# Repeaters
gate opcode_nonzero  INVx2   A=opcode_zero
gate opcode_carry    BUFx2   A=opcode_nonzero

# Dropped, inverted, as rebuffer12238 takes it
gate dropped_n       NAND2x1 A=remap14470/Y B=opcode_carry
load rebuffer12238/A dropped_n
