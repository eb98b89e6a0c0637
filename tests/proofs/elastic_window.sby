# ----------------------------------------------------------------
# elastic_window.sby
# Lemma for port mutant 7: entry 8 never read while written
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
expose w:gen_store[8].entry_clk w:pop_accept w:rd_ptr_q
rename cfm_elastic gold_elastic

read_slang -I gold/rtl gold/rtl/cfm_reset_sync.v --top cfm_reset_sync
read_verilog -formal rules.sv elastic_window.sv
prep -top elastic_window_miter
flatten
setundef -zero -init

[files]
gold
rules.sv
elastic_window.sv
