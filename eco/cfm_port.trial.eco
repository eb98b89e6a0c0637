# ----------------------------------------------------------------
# cfm_port.trial.eco
# Trial metal-only patch: a spare inverter pair
# ----------------------------------------------------------------

# The pair of module spare_core3 goes into the D input of the tick
# register of the per-VC tracker, whose path has over 400 ps of setup
# slack. The function does not change.
net     eco_trial_a
net     eco_trial_b
connect spare_core3_inv0           A  _17712_
connect spare_core3_inv0           Y  eco_trial_a
connect spare_core3_inv1           A  eco_trial_a
connect spare_core3_inv1           Y  eco_trial_b
connect u_vc_track.tick_q$_DFF_P_  D  eco_trial_b
