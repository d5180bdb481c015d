include = ["signoff/ring_switch.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
# 82,000 cells and eight SRAMs: every tool gets three times its usual time.
patience = 3

[files]
synth = "build/flow/synth/ring_switch.v"
odb = "build/flow/final/ring_switch.odb"
gds = "build/flow/final/ring_switch.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
# The layout is made with run-time copies of the SRAM LEFs, which add gate area to the inputs
# and open the supply bars' obstruction, so sign-off reads the same copies.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# The SRAM Liberty sets 0.04 ns on address and mask pins, which no cell of the library meets.
# They are held to the SDC's 1.5 ns instead.
[[timing.macro_pin]]
name = ["u_*.u_macro/addr0*", "u_*.u_macro/addr1*", "u_*.u_macro/wmask0*"]
reason = "SRAM Liberty limit of 0.04 ns on address and mask pins, below any cell's output slew"

# SCAN LOCKUP LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock domain"

# CLOCK-DOMAIN CROSSINGS
# Placed first, so that it takes these crossings before the qualified entries below. Which
# flop ends a chain follows from the stitch by location, so the entry names no flop.
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out*"]
reason = "the last flop of a scan chain drives its scan_out port, which nothing reads in functional mode; the tester reads it in shift mode, where one clock drives every chain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.acknowledge", "u_apb_regs.request", "u_cam*.read_gray", "u_cam*.u_packet_builder.write_gray", "u_cam*.lost_gray", "u_rx_fifo_a.write_binary_q[3]", "u_rx_fifo_a.write_gray_q", "u_rx_fifo_b.write_binary_q[3]", "u_rx_fifo_b.write_gray_q"]
reason = "APB request and acknowledge toggles, the FIFOs' Gray pointers and the camera packetizers' Gray counts of lost lines; synthesis merges a pointer's top Gray bit with its equal binary bit, and the camera FIFOs' pointer flops (u_packet_builder.read_gray, u_pixel_writer.write_gray and u_pixel_writer.lost_gray in the RTL) carry the name of the wire that takes them to the other side's synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_rxa_n", "rst_rxb_n", "rst_pix_n", "rst_core_n", "rst_apb_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset_core.stage2_q", "u_reset_pix.stage2_q", "u_reset_rxa.stage2_q", "u_reset_rxb.stage2_q"]
reason = "a FIFO takes the other side's synchronized reset through a synchronizer of its own as a synchronous clear"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.request_write", "u_apb_regs.request_wdata", "u_apb_regs.request_address"]
reason = "APB request fields are held from the request toggle until its acknowledge returns, and the core samples them on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.response_error", "u_apb_regs.response_data"]
reason = "the core's response is held until the next request, and pclk samples it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_cam*.u_pixel_writer.gen_entry[*].stored", "u_rx_fifo_a.g_entry[*].entry_q", "u_rx_fifo_b.g_entry[*].entry_q"]
reason = "FIFO words are read only behind the synchronized Gray write pointer"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted after synthesis; the RTL ties scan_out low"
