# ----------------------------------------------------------------
# cfm_top.common.toml
# Sign-off settings of the monitor top, shared by its layouts
# ----------------------------------------------------------------

# ----------------------------------------------------------------
# Modes
# ----------------------------------------------------------------

[[mode]]
name = "shift"
sdc  = ["constraints/cfm_top.shift.sdc"]

# ----------------------------------------------------------------
# Macros
# ----------------------------------------------------------------

# The kit's model ORs each write into the old word; this one replaces it.
[[macro]]
name  = "fakeram_256x64"
model = ["model/fakeram_256x64.v"]

# ----------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------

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

# ----------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_tx_n", "rst_rx_n"]
to     = ["u_port*"]
reason = "raw reset pins passed to the partitions, each of which synchronizes them in the clock domain that they reset"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each into the top's own two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.req_level_q", "u_regs.ack_level_q"]
reason = "four-phase request and acknowledge levels of the register port, each held until the far side answers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.reg_in_reset_q", "u_regs.core_in_reset_q", "u_regs.reg_echo_core_reset_q", "u_regs.core_echo_reg_reset_q"]
reason = "in-reset levels of the register front end and the core, and their echoes, held until seen"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.hold_write_q", "u_regs.hold_addr_q", "u_regs.hold_wdata_q", "u_regs.rdata_q"]
reason = "request payload and read data, loaded before their level rises, held until it is answered, and taken only after the synchronized level"

# ----------------------------------------------------------------
# Structure
# ----------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register port is 32 bits wide, and no writable register is wider than 16 bits"

# ----------------------------------------------------------------
# Scan
# ----------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are put in after synthesis; scan_en and test_mode are 0 in functional operation"

# ----------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------

[[coverage.exclude]]
module = "cfm_regs"
text   = ["default: begin"]
reason = "core_state_q resets to CORE_IDLE and is only ever assigned the six named states, so codes 6 and 7 cannot occur"
