# ----------------------------------------------------------------
# cfm_top.eco
# Release 1.2 register and event queue change on spare cells
# ----------------------------------------------------------------

# Nets of the released netlist that the change reads
#   _07125_  register write to the local page, in the execute state
#   _06713_  local index is not 0x07
#   _06699_  first input of the bit 0 read term, u_regs
#   _06728_  bit 1 read terms other than the ID, inverted
#   net3398  local index is not 0x00
#   net4238  core reset released, event queue
#   _07359_  event FIFO full
#   net7567  an event arrives at the queue
#   _07362_  next value of u_event_queue.lost_q[0]

# EVENT_STATUS write decode, registered in the register block's spare
# core-clock flop, which stands for u_regs.lost_clear_q. Its inverted
# output is buffered for the wire to the event queue.
net     eco_status_local_n
net     eco_status_write
net     eco_lost_clear_n
net     eco_lost_clear_far_n
connect spare_regs0_inv0                    A   _07125_
connect spare_regs0_inv0                    Y   eco_status_local_n
connect spare_regs0_nor0                    A   eco_status_local_n
connect spare_regs0_nor0                    B   _06713_
connect spare_regs0_nor0                    Y   eco_status_write
connect spare_regs0_sdff                    D   eco_status_write
connect spare_regs0_sdff                    QN  eco_lost_clear_n
connect spare_regs0_buf                     A   eco_lost_clear_n
connect spare_regs0_buf                     Y   eco_lost_clear_far_n

# ID version 2: the index 0 term leaves bit 0 and joins bit 1. The
# AND4 keeps its other three inputs, its fourth now repeating the first.
net     eco_word1_term
connect _11879_                             D   _06699_
connect spare_regs0_nand0                   A   _06728_
connect spare_regs0_nand0                   B   net3398
connect spare_regs0_nand0                   Y   eco_word1_term
connect _11893_                             C2  eco_word1_term

# Lost-event counter. The clear joins the counter's own reset terms:
# the reset level of its sixteen bits and its load select.
net     eco_lost_reset_n
net     eco_lost_reset
connect spare_event2_and                    A   net4238
connect spare_event2_and                    B   eco_lost_clear_far_n
connect spare_event2_and                    Y   eco_lost_reset_n
connect spare_event2_nand0                  A   net4238
connect spare_event2_nand0                  B   eco_lost_clear_far_n
connect spare_event2_nand0                  Y   eco_lost_reset
connect _12525_                             A2  eco_lost_reset_n
connect _12527_                             A2  eco_lost_reset_n
connect _12528_                             B   eco_lost_reset_n
connect _12531_                             B   eco_lost_reset_n
connect _12536_                             C   eco_lost_reset_n
connect _12540_                             A   eco_lost_reset_n
connect _12543_                             C   eco_lost_reset_n
connect _12547_                             A   eco_lost_reset_n
connect _12550_                             C   eco_lost_reset_n
connect _12552_                             C   eco_lost_reset_n
connect _12555_                             C   eco_lost_reset_n
connect _12560_                             C   eco_lost_reset_n
connect _12523_                             B1  eco_lost_reset
connect _12523_                             B2  eco_lost_reset
connect _12534_                             C   eco_lost_reset
connect _12541_                             A1  eco_lost_reset
connect _12541_                             A2  eco_lost_reset
connect _12548_                             A1  eco_lost_reset
connect _12548_                             A2  eco_lost_reset
connect _12558_                             C   eco_lost_reset

# An event lost at the clearing edge leaves the counter at 1
net     eco_lost_now_n
net     eco_lost_first
net     eco_lost_bit0
connect spare_event2_nand1                  A   _07359_
connect spare_event2_nand1                  B   net7567
connect spare_event2_nand1                  Y   eco_lost_now_n
connect spare_event2_nor0                   A   eco_lost_clear_far_n
connect spare_event2_nor0                   B   eco_lost_now_n
connect spare_event2_nor0                   Y   eco_lost_first
connect spare_event2_ao22                   A1  eco_lost_first
connect spare_event2_ao22                   A2  net4238
connect spare_event2_ao22                   B1  _07362_
connect spare_event2_ao22                   B2  _07362_
connect spare_event2_ao22                   Y   eco_lost_bit0
connect u_event_queue.lost_q[0]$_DFFE_PP_   D   eco_lost_bit0
