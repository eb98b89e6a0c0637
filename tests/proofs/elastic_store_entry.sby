# ----------------------------------------------------------------
# elastic_store_entry.sby
# Lemma for port mutant 7: entry 8 differs only in its window
# ----------------------------------------------------------------

# patch: elastic_store_clock

[options]
mode prove
multiclock on

[engines]
abc scorr; dc2; pdr

[script]
# original
read_slang -I gold/rtl gold/rtl/cfm_sync.v gold/rtl/cfm_clock_gate.v gold/rtl/cfm_elastic.v --top cfm_elastic
hierarchy -top cfm_elastic
proc
expose w:gen_store[8].entry_clk w:pop_accept w:rd_ptr_q w:gen_store[8].store_q
rename cfm_elastic gold_elastic
design -save gold
design -reset

# mutant
read_slang -I mutant/rtl mutant/rtl/cfm_sync.v mutant/rtl/cfm_clock_gate.v mutant/rtl/cfm_elastic.v --top cfm_elastic
hierarchy -top cfm_elastic
proc
expose w:gen_store[8].store_q
rename cfm_elastic mutant_elastic
design -copy-from gold gold_elastic

# shared units and wrapper
read_slang -I gold/rtl gold/rtl/cfm_reset_sync.v --top cfm_reset_sync
read_verilog -formal rules.sv elastic_window.sv elastic_miter.sv
chparam -set STORE_CLAIM 1 elastic_miter
prep -top elastic_miter
flatten
setundef -zero -init

[files]
gold
mutant
rules.sv
elastic_window.sv
elastic_miter.sv
