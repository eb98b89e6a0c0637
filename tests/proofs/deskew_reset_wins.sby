# ----------------------------------------------------------------
# deskew_reset_wins.sby
# A reset wins over a marker pair at its edge
# ----------------------------------------------------------------

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang -I gold/rtl gold/rtl/cfm_deskew.v --top cfm_deskew
hierarchy -top cfm_deskew
proc
expose w:pending_q
read_slang -I gold/rtl gold/rtl/cfm_port_regs.v --top cfm_port_regs
read_verilog -formal rules.sv deskew_reset_wins.sv
prep -top deskew_reset_wins
flatten
setundef -zero -init

[files]
gold
rules.sv
deskew_reset_wins.sv
