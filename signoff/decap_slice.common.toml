patience = 4

# s_axil_aclk is divided from clk on the chip with aligned rising edges, and the constraints time
# the two as one synchronous pair
related_clocks = [["axil_clk", "clk"]]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[power]
workload = "test=workload"

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains, their ports and lockup latches are added after placement; functional mode holds scan_en and test_mode at 0"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from axil_clk flops to clk flops"

# each reset is released through a two-flop synchronizer of its own clock; rst_n has a second
# synchronizer on s_axil_aclk, which synchronizes its assertion too, for the AXI4-Lite readies
[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axil_aresetn"]
modes = ["func"]
reason = "asynchronous reset inputs, each asserted at once in its own domain and released through its synchronizer there; rst_n enters the s_axil_aclk domain only at the clear of a synchronizer's first flop, so its assertion and release both pass two more flops"

[[crossing]]
scheme = "other"
from = ["rst_n", "s_axil_aresetn"]
modes = ["shift"]
reason = "test_mode bypasses both synchronizers in scan shift, so the reset pins drive the synchronized resets directly"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite access has an OKAY response, as the register map specifies"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words, so address bits 1:0 are ignored, as the register map specifies"
