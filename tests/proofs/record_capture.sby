# ----------------------------------------------------------------
# record_capture.sby
# Top mutant 13: record capture gate enable inverted
# ----------------------------------------------------------------

[options]
mode prove
multiclock on

[engines]
abc scorr; dc2; pdr

[script]
# original
read_slang -I gold/rtl gold/rtl/cfm_clock_gate.v gold/rtl/cfm_record.v --top cfm_record
hierarchy -top cfm_record
proc
rename cfm_record gold_record
design -save gold
design -reset

# mutant
read_slang -I mutant/rtl mutant/rtl/cfm_clock_gate.v mutant/rtl/cfm_record.v --top cfm_record
hierarchy -top cfm_record
proc
rename cfm_record mutant_record
design -copy-from gold gold_record

# shared units and wrapper
read_slang -I gold/rtl gold/rtl/cfm_clock_gate.v gold/rtl/cfm_rec_rx.v --top cfm_rec_rx
read_verilog -formal -I gold/rtl rules.sv record_miter.sv
prep -top record_miter
flatten
setundef -zero -init

[files]
gold
mutant
rules.sv
record_miter.sv
