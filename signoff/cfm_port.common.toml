# ----------------------------------------------------------------
# cfm_port.common.toml
# Sign-off settings of the port partition, shared by its layouts
# ----------------------------------------------------------------

# ----------------------------------------------------------------
# Modes
# ----------------------------------------------------------------

[[mode]]
name = "shift"
sdc  = ["constraints/cfm_port.shift.sdc"]

# ----------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------

# The top's budget less the top's own share, derived in the functional
# constraints. The core-side budgets depend on the grade and stand in
# each grade's settings.
[[timing.port]]
name      = ["mir*"]
modes     = ["func"]
input_ns  = [0.05, 0.58]
against   = "pin"

# The tester's share is 30% of the clock period. Scan flops time their
# scan inputs in every mode, so the scan ports keep it in func too.
[[timing.port]]
name       = ["scan_in", "scan_out"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ----------------------------------------------------------------
# Benches
# ----------------------------------------------------------------

# The partition at its own ports. It also checks that rec_data holds
# the last record between pulses, which the top never reads.
[[extra_bench]]
top      = "cfm_port_tb"
files    = ["model/cfm_ref.sv", "tb/cfm_port_tb.sv"]
plusargs = ["+test=protocol +seed=1", "+test=skew +seed=2", "+test=reset +seed=3"]

# ----------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_elastic_*.wr_gray_q", "u_elastic_*.rd_gray_q"]
reason = "Gray-coded buffer pointers, one bit changing per word, each bit through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_elastic_*.wr_in_reset_q", "u_elastic_*.rd_in_reset_q"]
reason = "in-reset levels, held until the far side's echo has come back"

[[crossing]]
scheme = "synchroniser"
from   = ["u_elastic_*.wr_reset_seen_q", "u_elastic_*.rd_reset_seen_q"]
reason = "echoes of the far side's in-reset level, held as long as that level"

[[crossing]]
scheme = "synchroniser"
from   = ["u_elastic_*.ovf_toggle_q"]
reason = "overflow toggle, which flips at most once per dropped word and is compared after the synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_elastic_*.gen_store*.store_q"]
reason = "store words, popped only once the synchronized write pointer covers their entry, and not written again until the synchronized read pointer has passed it"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_tx_n", "rst_rx_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each into its own two-stage reset synchronizer"

# ----------------------------------------------------------------
# Structure
# ----------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["mir_tx_data[0]", "mir_tx_data[1]", "mir_tx_data[2]", "mir_tx_data[3]", "mir_tx_data[4]", "mir_tx_data[5]", "mir_tx_data[6]", "mir_tx_data[7]", "mir_tx_data[8]", "mir_tx_data[9]", "mir_tx_data[10]", "mir_tx_data[11]", "mir_tx_data[12]", "mir_tx_data[13]", "mir_tx_data[14]", "mir_tx_data[15]", "mir_tx_data[16]", "mir_tx_data[17]", "mir_tx_data[18]", "mir_tx_data[19]", "mir_tx_data[20]", "mir_tx_data[21]", "mir_tx_data[22]", "mir_tx_data[23]", "mir_tx_data[24]", "mir_tx_data[25]", "mir_tx_data[26]", "mir_tx_data[27]", "mir_rx_data[0]", "mir_rx_data[1]", "mir_rx_data[2]", "mir_rx_data[3]", "mir_rx_data[4]", "mir_rx_data[5]", "mir_rx_data[6]", "mir_rx_data[7]", "mir_rx_data[8]", "mir_rx_data[9]", "mir_rx_data[10]", "mir_rx_data[11]", "mir_rx_data[12]", "mir_rx_data[13]", "mir_rx_data[14]", "mir_rx_data[15]", "mir_rx_data[16]", "mir_rx_data[17]", "mir_rx_data[18]", "mir_rx_data[19]", "mir_rx_data[20]", "mir_rx_data[21]", "mir_rx_data[22]", "mir_rx_data[23]", "mir_rx_data[24]", "mir_rx_data[25]", "mir_rx_data[26]", "mir_rx_data[27]"]
reason = "descriptor payload, bits 27 to 0 of each mirror word, which the monitor carries in the word but never reads"

[[allow]]
what   = "unread_input"
names  = ["mir_tx_data[44]", "mir_tx_data[45]", "mir_tx_data[46]", "mir_tx_data[47]", "mir_tx_data[48]", "mir_tx_data[49]", "mir_tx_data[50]", "mir_tx_data[51]"]
reason = "count field of the transmit direction, which only credit returns carry and which the monitor reads on the receive direction alone"

[[allow]]
what   = "unread_input"
names  = ["cfg_data[12]", "cfg_data[13]", "cfg_data[14]", "cfg_data[15]"]
reason = "no configuration register of the partition is wider than 12 bits"

# ----------------------------------------------------------------
# Scan
# ----------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches of the recovered-clock chains, open while the clock is low, between the leading rising-edge flop and the first falling-edge capture flop, so that each flop shifts its own bit"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are put in after synthesis; scan_en and test_mode are 0 in functional operation"

# ----------------------------------------------------------------
# Faults
# ----------------------------------------------------------------

# A false path put in place of the Gray pointers' bound leaves the
# pointer crossings with no limit at all.
[[fault]]
name  = "gray_bound_cut"
build = '''perl -pi -e 's/^(\s*)set_max_delay \$crossing_ps -ignore_clock_latency -from \$gray_source/$1set_false_path -from \$gray_source/' constraints/cfm_port.common.sdc'''
fails = "constrained:crossings/func"
