# ----------------------------------------------------------------
# cfm_top.trial.eco
# Trial metal-only patch: a spare inverter pair
# ----------------------------------------------------------------

# The pair of module spare_regs0 goes into the D input of the held
# write flag of the register block, a clk_reg path with over 4 ns of
# setup slack. The function does not change.
net     eco_trial_a
net     eco_trial_b
connect spare_regs0_inv0               A  _10221_
connect spare_regs0_inv0               Y  eco_trial_a
connect spare_regs0_inv1               A  eco_trial_a
connect spare_regs0_inv1               Y  eco_trial_b
connect u_regs.hold_write_q$_DFFE_PP_  D  eco_trial_b
