# ----------------------------------------------------------------
# elastic_echo.sby
# Port mutant 9: read-side echo synchronizer stuck at 1
# ----------------------------------------------------------------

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
flatten
expose w:write_accept w:write_drop w:rd_in_reset_q w:rd_echo w:rd_hold_q w:rd_ptr_q w:rd_gray_q
expose w:rd_gray_wr w:rd_in_reset_wr w:u_sync_rd_in_reset.stage1_q w:gen_rd_gray_sync*.stage1_q
rename cfm_elastic gold_elastic
design -save gold
design -reset

# mutant with three cut points. Each driver moves to a *_own output
# and its readers to a *_cut input.
read_slang -I mutant/rtl mutant/rtl/cfm_sync.v mutant/rtl/cfm_clock_gate.v mutant/rtl/cfm_elastic.v --top cfm_elastic
hierarchy -top cfm_elastic
proc
flatten
opt_clean
cd cfm_elastic
rename -wire -suffix _driver w:write_accept %ci1:+[Y] w:write_accept %d
rename -wire -suffix _driver w:write_drop %ci1:+[Y] w:write_drop %d
rename -wire -suffix _driver w:rd_in_reset_q %ci1:+[Q] w:rd_in_reset_q %d
add -output write_accept_own 1
add -output write_drop_own 1
add -output rd_in_reset_q_own 1
connect -port write_accept_driver Y write_accept_own
connect -port write_drop_driver Y write_drop_own
connect -port rd_in_reset_q_driver Q rd_in_reset_q_own
add -input write_accept_cut 1
add -input write_drop_cut 1
add -input rd_in_reset_q_cut 1
connect -set write_accept write_accept_cut
connect -set write_drop write_drop_cut
connect -set rd_in_reset_q rd_in_reset_q_cut
cd ..
expose w:rd_echo w:rd_hold_q w:rd_ptr_q w:rd_gray_q w:rd_gray_wr w:gen_rd_gray_sync*.stage1_q
rename cfm_elastic mutant_elastic
design -copy-from gold gold_elastic

# shared units and wrapper
read_slang -I gold/rtl gold/rtl/cfm_reset_sync.v gold/rtl/cfm_deskew.v --top cfm_reset_sync --top cfm_deskew
proc cfm_deskew
expose w:gen_direction[1].wr_prev_q w:gen_direction[1].gen_entry[*].stamp_q
read_verilog -formal rules.sv echo_miter.sv
prep -top echo_miter
flatten
setundef -zero -init

[files]
gold
mutant
rules.sv
echo_miter.sv
