# ----------------------------------------------------------------
# deskew_pop.sby
# Lemma for the elastic-buffer proofs: pops are covered
# ----------------------------------------------------------------

[options]
mode prove
multiclock on

[engines]
abc scorr; dc2; pdr

[script]
read_slang -I gold/rtl gold/rtl/cfm_deskew.v --top cfm_deskew
read_verilog -formal deskew_pop_miter.sv
prep -top deskew_pop_miter
flatten
setundef -zero -init

[files]
gold
deskew_pop_miter.sv
