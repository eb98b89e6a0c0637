# ----------------------------------------------------------------
# regs_cmd_wdata.sby
# Top mutant 98: write data register enable inverted
# ----------------------------------------------------------------

[options]
mode prove
multiclock on

[engines]
abc scorr; dc2; pdr

[script]
# original
read_slang -I gold/rtl gold/rtl/cfm_sync.v gold/rtl/cfm_regs.v --top cfm_regs
hierarchy -top cfm_regs
proc
rename cfm_regs gold_regs
design -save gold
design -reset

# mutant
read_slang -I mutant/rtl mutant/rtl/cfm_sync.v mutant/rtl/cfm_regs.v --top cfm_regs
hierarchy -top cfm_regs
proc
rename cfm_regs mutant_regs
design -copy-from gold gold_regs

# shared units and wrapper
read_slang -I gold/rtl gold/rtl/cfm_reset_sync.v --top cfm_reset_sync
read_verilog -formal rules.sv regs_miter.sv
prep -top regs_miter
flatten
setundef -zero -init

[files]
gold
mutant
rules.sv
regs_miter.sv
