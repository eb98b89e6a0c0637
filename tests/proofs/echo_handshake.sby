# ----------------------------------------------------------------
# echo_handshake.sby
# Lemma for port mutant 9: core handshake ends within the reset
# ----------------------------------------------------------------

[options]
mode prove
multiclock on

[engines]
abc scorr; dc2; pdr

[script]
read_slang -I gold/rtl gold/rtl/cfm_sync.v gold/rtl/cfm_clock_gate.v gold/rtl/cfm_elastic.v --top cfm_elastic
hierarchy -top cfm_elastic
proc
expose w:rd_in_reset_q w:rd_echo w:rd_hold_q
rename cfm_elastic gold_elastic

read_slang -I gold/rtl gold/rtl/cfm_reset_sync.v --top cfm_reset_sync
read_verilog -formal rules.sv echo_miter.sv
prep -top echo_handshake_miter
flatten
setundef -zero -init

[files]
gold
rules.sv
echo_miter.sv
