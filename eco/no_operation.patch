# NO-OPERATION PACKETS
# The RTL decodes opcode 0 on the way in and never marks a no-operation beat valid:
#   beat_valid <= accept & ~(in_data[47:36] == 12'h800 && in_data[35:32] == 4'd0)
# The patch states this at the D input of u_ingress/beat_valid, from nets that the routed
# netlist already has:
#   u_ingress/load_slew15102/Y   accept, which drove the register's D input until now
#   u_ingress/rebuffer11708/Y    in_data[47:36] == 12'h800, which also feeds is_config
#   the four inverters at the input pins of in_data[35:32], which give each bit inverted
# So every load of the valid flag (config_dropped, config_idle, data_valid) sees the change,
# the dropped count and the test for a further status word alike.

# Opcode 0: the inverted bits are all 1
gate opcode_high_set NAND2x1 A=rebuffer18776/Y B=rebuffer18774/Y
gate opcode_low_set  NAND2x1 A=rebuffer18771/Y B=u_ingress/rebuffer18769/Y
gate opcode_zero     NOR2x1  A=opcode_high_set B=opcode_low_set

# beat_valid's next state: accept and not (configuration and opcode 0)
gate accept_n        INVx2   A=u_ingress/load_slew15102/Y
gate beat_valid_next AOI21x1 A1=u_ingress/rebuffer11708/Y A2=opcode_zero B=accept_n
load u_ingress/beat_valid$_SDFF_PP0_/D beat_valid_next
