# ----------------------------------------------------------------
# record_readers.ys
# Nothing but the receive register reads rec_data
# ----------------------------------------------------------------

# Run from a copy of the RTL, beside port_files.f and top_files.f.

# ----------------------------------------------------------------
# Partition
# ----------------------------------------------------------------

# The record builder's outputs drive the partition's ports and
# nothing else, so every other port is outside its cone. The output
# register holds its record through its own enable, which opt folds
# into the flop so that the hold is not counted as a reader.
read_slang -I rtl -f port_files.f --top cfm_port
hierarchy -top cfm_port
proc
opt -nosdff
opt_clean
select -assert-count 1 w:u_record.rec_data_q
select -assert-count 1 w:u_record.rec_valid_q
select -assert-count 1 w:u_record.rec_data_q %ci1 c:* %i
select -assert-count 1 w:u_record.rec_valid_q %ci1 c:* %i
select -assert-count 0 w:u_record.rec_data_q %co1 c:* %i
select -assert-count 0 w:u_record.rec_valid_q %co1 c:* %i
design -reset

# ----------------------------------------------------------------
# Top
# ----------------------------------------------------------------

read_slang -I rtl -f top_files.f --top cfm_top
hierarchy -top cfm_top
proc
opt -nosdff
opt_clean

# port 3, where the mutant sits
select -assert-count 1 w:u_port3.u_record.rec_data_q %co1 c:* %i
select -assert-count 1 w:u_port3.u_record.rec_data_q %co1 c:* %i c:*u_rec_rx3.receive_data_q %i

# the other ports
select -assert-count 1 w:u_port0.u_record.rec_data_q %co1 c:* %i
select -assert-count 1 w:u_port0.u_record.rec_data_q %co1 c:* %i c:*u_rec_rx0.receive_data_q %i
select -assert-count 1 w:u_port1.u_record.rec_data_q %co1 c:* %i
select -assert-count 1 w:u_port1.u_record.rec_data_q %co1 c:* %i c:*u_rec_rx1.receive_data_q %i
select -assert-count 1 w:u_port2.u_record.rec_data_q %co1 c:* %i
select -assert-count 1 w:u_port2.u_record.rec_data_q %co1 c:* %i c:*u_rec_rx2.receive_data_q %i
