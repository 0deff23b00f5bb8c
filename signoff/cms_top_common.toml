# Macros, ports, crossings and exceptions of the top, for every grade and the ECO

# Source/prediction and residual banks
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Scan ports: 30% of their clock's period outside, in both modes
[[timing.port]]
name = "scan_*"
input_pct = [0, 30]
output_pct = [0, 30]

# Functional ports keep their budgets in shift mode
[[timing.port]]
name = "ld_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan flops and the top's own chains are added in layout; the RTL has every scan port
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops after the floorplan and stitches the chains after placement"

# Crossings between clk and reg_clk, and the asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_first", "u_core_reset.u_second"]
reason = "the core reset input enters only its own reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset.u_first", "u_reg_reset.u_second"]
reason = "the register-port reset input enters only its own reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_core.cfg_xfer_ack", "u_cfg_core.need_cfg", "u_cfg_core.st_xfer_req", "u_regs.cfg_xfer_req", "u_regs.st_xfer_ack"]
reason = "request and acknowledge levels of the four-phase configuration and status handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_core.restarting", "u_reg_reset.rst"]
reason = "the core's reset level stretched over its restart wait, and the register port's internal reset, each seen by the other domain (STATUS.CORE_RESET, default configuration)"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_xfer_data"]
to = ["u_cfg_core.wedge_en"]
reason = "WEDGE_EN held from request to acknowledge, taken on the synchronized configuration request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_core.st_xfer_data"]
to = ["u_regs.errors", "u_regs.records"]
reason = "status and error bits held from request to acknowledge, taken on the synchronized status request"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no writable register field is wider than 16 bits, so the upper half of a write's data is ignored"
