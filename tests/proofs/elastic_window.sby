# ----------------------------------------------------------------
# elastic_window.sby
# Lemma for port mutant 7: entry 8 never read while written
# ----------------------------------------------------------------

# The claim is asserted with the pointer invariants of
# elastic_window.sv, which make it inductive within six steps.
[options]
mode prove
depth 6
multiclock on

[engines]
smtbmc yices

[script]
read_slang -I gold/rtl gold/rtl/cfm_sync.v gold/rtl/cfm_clock_gate.v gold/rtl/cfm_elastic.v --top cfm_elastic
hierarchy -top cfm_elastic
proc
flatten
expose w:gen_store[8].entry_clk w:pop_accept w:rd_ptr_q w:rd_gray_q w:wr_ptr_q w:wr_gray_q
expose w:rd_in_reset_q w:wr_in_reset_q w:rd_echo w:wr_echo w:rd_hold_q w:wr_hold_q w:rd_reset_seen_q w:wr_reset_seen_q
expose w:u_sync_rd_in_reset.stage1_q w:u_sync_wr_in_reset.stage1_q w:rd_in_reset_wr w:wr_in_reset_rd
expose w:gen_rd_gray_sync*.stage1_q w:gen_wr_gray_sync*.stage1_q w:rd_gray_wr w:wr_gray_rd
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
