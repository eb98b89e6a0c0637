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
rename cfm_elastic gold_elastic
design -save gold
design -reset

# mutant
read_slang -I mutant/rtl mutant/rtl/cfm_sync.v mutant/rtl/cfm_clock_gate.v mutant/rtl/cfm_elastic.v --top cfm_elastic
hierarchy -top cfm_elastic
proc
rename cfm_elastic mutant_elastic
design -copy-from gold gold_elastic

# shared units and wrapper
read_slang -I gold/rtl gold/rtl/cfm_reset_sync.v gold/rtl/cfm_deskew.v --top cfm_reset_sync --top cfm_deskew
read_verilog -formal rules.sv echo_miter.sv
prep -top echo_miter
flatten
setundef -zero -init

[files]
gold
mutant
rules.sv
echo_miter.sv
