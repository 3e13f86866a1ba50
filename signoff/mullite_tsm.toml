# Mullite-TSM sign-off configuration
include = "signoff/mullite_tsm.limits.toml"
design = "design.json"
patience = 8

# The routed database by default; -D stage=cts judges an earlier one
[vars]
stage = "final"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/$stage.odb"
gds = "build/flow/final.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros: the kit's fakeram models OR each write into the old word, and the
# fakeregfile model has the wrong ports, so our own behavioural models stand in

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# Scan

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into chains after placement"

# Structure

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the changes of clock tree in the scan chains"

[[allow]]
what = "constant_output"
names = ["rel_data[107]", "rel_data[108]", "rel_data[109]", "rel_data[110]", "rel_data[111]", "rel_data[112]", "rel_data[113]", "rel_data[114]", "rel_data[115]", "rel_data[116]", "rel_data[117]", "rel_data[118]", "rel_data[119]", "rel_data[120]", "rel_data[121]", "rel_data[122]", "rel_data[123]", "rel_data[124]", "rel_data[125]", "rel_data[126]", "rel_data[127]", "s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "release descriptor bits 127:107 are zero by the interface, and the AXI4-Lite responses are OKAY or SLVERR, whose bit 0 is zero"

[[allow]]
what = "unread_input"
names = ["evt_data[44]", "evt_data[45]", "evt_data[46]", "evt_data[47]", "evt_data[48]", "evt_data[49]", "evt_data[50]", "evt_data[51]", "evt_data[52]", "evt_data[53]", "evt_data[54]", "evt_data[55]", "evt_data[56]", "evt_data[57]", "evt_data[58]", "evt_data[59]", "evt_data[60]", "evt_data[61]", "evt_data[62]", "evt_data[63]", "evt_data[108]", "evt_data[109]", "evt_data[110]", "evt_data[111]", "evt_data[112]", "evt_data[113]", "evt_data[114]", "evt_data[115]", "evt_data[116]", "evt_data[117]", "evt_data[118]", "evt_data[119]", "evt_data[120]", "evt_data[121]", "evt_data[122]", "evt_data[123]", "evt_data[124]", "evt_data[125]", "evt_data[126]", "evt_data[127]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "event bits 63:44 of each lane are reserved and ignored, and AXI4-Lite address bits 1:0 are ignored for 32-bit registers"

# Crossings

[[crossing]]
scheme = "synchroniser"
from = ["g_refill_fifo[*].u_fifo.read_pointer_gray[*]_reg", "g_refill_fifo[*].u_fifo.write_pointer_gray[*]_reg", "g_spill_fifo[*].u_fifo.read_pointer_gray[*]_reg", "g_spill_fifo[*].u_fifo.write_pointer_gray[*]_reg"]
reason = "Gray-coded FIFO pointers, each bit into its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.sync_first_reg"]
reason = "the core reset input, synchronized into core_clk"

[[crossing]]
scheme = "reset"
from = ["ctl_rst_n"]
to = ["u_ctl_reset_sync.sync_first_reg"]
reason = "the control reset input, synchronized into ctl_clk"

[[crossing]]
scheme = "reset"
from = ["host_rst_n"]
to = ["u_host_reset_sync.sync_first_reg"]
reason = "the host reset input, synchronized into host_clk"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.sync_second_reg", "u_host_reset_sync.sync_second_reg"]
reason = "each domain's synchronized reset, taken once more into the other side of the host FIFOs"
