# Modes, SRAM views, power, scan and crossings of the SSWD layouts

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM views without internal power, written by make signoff-run. The kit's
# placeholder clock energy would otherwise count on top of the per-macro power.
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]
lib = { slow = "build/$config/macro_views/fakeregfile_64x64.lib", typical = "build/$config/macro_views/fakeregfile_64x64.lib", fast = "build/$config/macro_views/fakeregfile_64x64.lib" }

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]
lib = { slow = "build/$config/macro_views/fakeregfile_32x46.lib", typical = "build/$config/macro_views/fakeregfile_32x46.lib", fast = "build/$config/macro_views/fakeregfile_32x46.lib" }

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]
lib = { slow = "build/$config/macro_views/fakeram7_256x32.lib", typical = "build/$config/macro_views/fakeram7_256x32.lib", fast = "build/$config/macro_views/fakeram7_256x32.lib" }

# Power and IR at the bench's sustained workload
[power]
workload = "test=workload"
mode = "func"

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched by location after placement; functional mode holds scan_en low"

# Resets: rst_n and presetn reach only their two-flop synchronizers in the
# functional mode, at their asynchronous clears. The core reset's copy on
# pclk passes two more flops after its synchronizer, since its loads there
# are not reset by it. In scan shift the tester drives them through the bypass,
# so that mode has an entry of its own.
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in scan shift the reset synchronizers are bypassed and the tester drives both resets at the shift clock"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets from outside pins, released through a two-flop synchronizer in each domain; the core reset's copy on pclk, whose loads it does not reset, then passes a two-flop synchronizer on pclk, so that it also asserts at a pclk edge"

# APB handshakes: four-phase request and acknowledge levels, each into a
# two-flop synchronizer, and the words that they qualify
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_bus.cfg_request", "u_apb.u_bus.read_request", "u_apb.u_core.cfg_acknowledge", "u_apb.u_core.read_acknowledge"]
reason = "request and acknowledge levels of the configuration transfer and the log read between pclk and clk_log"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_bus.cfg_hold", "u_apb.u_bus.read_address", "u_apb.u_core.read_data_first", "u_apb.u_core.read_data_second", "u_apb.u_core.read_kept"]
reason = "held from before the request rises until the acknowledge returns, through either reset as well, since no reset loads them; the far side loads them only on its synchronized request or acknowledge"

# APB inputs that no register uses
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pprot", "pstrb[2]", "pstrb[3]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "the register map ignores pprot and paddr[1:0], and no register has bits in pwdata[31:16], so pstrb[3:2] has no effect (interface specification, Register map)"
