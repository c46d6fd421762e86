# ==============================================================================
# frer_common.toml - Sign-off settings shared by the release and its ECO
# ==============================================================================

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/frer_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/frer_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The layout is made with run-time copies of the abstracts that state an
# antenna gate area on every input, so the router protects those nets
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]
lef   = "build/flow/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]
lef   = "build/flow/lib/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name   = ["*.u_macro/addr0", "*.u_macro/addr1", "*.u_macro/wmask0"]
reason = "The SRAM views limit address and mask slew to 0.04 ns, which no sky130hd cell meets at the slow corner (design review R10). The pins are held to the SDC's 0.5 ns instead."

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "The layout flow stitches the scan chains after global placement. The RTL leaves scan_in unread and ties scan_out low."

# The scan ports reach the chain ends in the functional mode too, where they
# keep the shift budget
[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "Lockup latches where a scan chain passes from one clock tree to another. They hold the data for half a shift cycle, because the trees arrive up to about 4 ns apart in shift mode."

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["g_port[*].u_rx_fifo.wr_gray", "g_port[*].u_rx_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers, of which one bit changes per step. The write pointer passes four stages into the core clock, the read pointer two into the receive clock."

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.mgmt_req", "u_reg_port.core_ack"]
reason = "Four-phase register handshake. Request and acknowledge are levels that each pass a 2-stage synchronizer and hold until the other side answers."

[[crossing]]
scheme = "synchroniser"
from   = ["g_port[*].u_ingress_lane.ready"]
reason = "The lane's ready flag is a level that holds for many core cycles. The front end reads it through a 2-stage synchronizer on the receive clock."

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["chip_rst_n"]
reason = "Asynchronous chip reset. It asserts every reset synchronizer and the link-down synchronizers at once, and each releases on its own clock."

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["link_up"]
to     = ["g_port[*].u_ingress_lane.u_link_down_sync.stage", "g_port[*].u_rx_rst_sync.stage1", "g_port[*].u_rx_rst_sync.stage2"]
reason = "Asynchronous link state. A drop resets the port's receive domain while its clock may be stopped and sets the first stage of the lane's link-down synchronizer."

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.held_addr", "u_reg_port.held_wdata", "u_reg_port.held_write"]
reason = "Address, write data and write flag are held from the request until the acknowledge. The core side uses them only after the synchronized request."

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.read_hold"]
to     = ["u_reg_port.reg_rdata"]
reason = "Read data is held in the core domain until the request drops. reg_rdata loads it only while the synchronized acknowledge is set."
