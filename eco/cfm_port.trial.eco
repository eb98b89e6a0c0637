# ----------------------------------------------------------------
# cfm_port.trial.eco
# Trial metal-only patch: a spare inverter pair
# ----------------------------------------------------------------

# The pair of module spare_core11, the nearest to the flop, goes into
# the D input of the tick register of the per-VC tracker, a path with
# a wide setup margin. The function does not change.
net     eco_trial_a
net     eco_trial_b
connect spare_core11_inv0          A  _17740_
connect spare_core11_inv0          Y  eco_trial_a
connect spare_core11_inv1          A  eco_trial_a
connect spare_core11_inv1          Y  eco_trial_b
connect u_vc_track.tick_q$_DFF_P_  D  eco_trial_b
