# NO-OPERATION PACKETS
# config_dropped reaches its loads on two nets of the routed netlist. remap14470/Y carries
# it, through the inverter pair rebuffer12237 and rebuffer12238, to the dropped count and
# the test for a further status word in u_control. rebuffer7494/Y carries its complement
# to the reference-drop logic of the ingress (ref_dropped and reference_ready). The patch
# gates both with opcode != 0, read from the QN outputs of the four opcode bits of the beat
# register, as the RTL reads it.
#
# The opcode bits sit about 200 um west of the cut in u_control's path, so the opcode term
# is carried across by one repeater. With the spare cells where they stand this path
# misses setup at the slow corner (see the run record of release 1.2).

# Opcode 0 is the case in which every QN is 1
gate opcode_low      NAND2x1 A=u_ingress/beat[32]$_DFFE_PP_/QN B=u_ingress/beat[33]$_DFFE_PP_/QN
gate opcode_high     NAND2x1 A=u_ingress/beat[34]$_DFFE_PP_/QN B=u_ingress/beat[35]$_DFFE_PP_/QN
gate opcode_zero     NOR2x1  A=opcode_low B=opcode_high

# Count and further status word: rebuffer12238 takes the dropped flag inverted, and
# rebuffer12237 is left driving nothing
gate opcode_nonzero  INVx2   A=opcode_zero
gate dropped_n       NAND2x1 A=remap14470/Y B=opcode_nonzero
load rebuffer12238/A dropped_n

# Reference drop: both gates take the dropped flag inverted
gate ref_dropped     NOR2x1  A=rebuffer7494/Y B=opcode_zero
gate ref_dropped_n   INVx2   A=ref_dropped
load u_ingress/_0498_/A2 ref_dropped_n
load u_ingress/_0640_/A2 ref_dropped_n
