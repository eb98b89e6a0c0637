# ----------------------------------------------------------------
# cfm_port.eco
# Release 1.2 deskew change on the partition's spare cells
# ----------------------------------------------------------------

# Nets of the released netlist that the change reads
#   _06353_  u_deskew.residual_valid_q
#   _03987_  u_deskew.residual_valid_q, inverted
#   _06385_  deskew clear (core reset or either direction's reset seen)
#   _18009_  out-of-range pair, deskew clear folded in
#   _17437_  CLEAR command, inverted
#   _04026_  u_port_regs.start_load_q, inverted

# Disarm, beside the configuration registers
net     eco_disarm_n
connect spare_core6_and                 A   _17437_
connect spare_core6_and                 B   _04026_
connect spare_core6_and                 Y   eco_disarm_n

# Pending condition, beside the deskew. The plain flop stands for
# u_deskew.pending_q; its output is inverted.
net     eco_pending_n
net     eco_armed
net     eco_keep
net     eco_pending_next
net     eco_error_n
net     eco_error
connect spare_core4_dff                 QN  eco_pending_n
connect spare_core4_nor0                A   eco_pending_n
connect spare_core4_nor0                B   _06385_
connect spare_core4_nor0                Y   eco_armed
connect spare_core4_ao22                A1  _06353_
connect spare_core4_ao22                A2  _18009_
connect spare_core4_ao22                B1  _03987_
connect spare_core4_ao22                B2  eco_armed
connect spare_core4_ao22                Y   eco_keep
connect spare_core4_and                 A   eco_keep
connect spare_core4_and                 B   eco_disarm_n
connect spare_core4_and                 Y   eco_pending_next
connect spare_core4_dff                 D   eco_pending_next

# Skew error only on an out-of-range pair that finds the condition armed
connect spare_core4_nand0               A   _18009_
connect spare_core4_nand0               B   eco_armed
connect spare_core4_nand0               Y   eco_error_n
connect spare_core4_inv0                A   eco_error_n
connect spare_core4_inv0                Y   eco_error
connect u_deskew.skew_error_q$_DFF_P_   D   eco_error
