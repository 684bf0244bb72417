include = ["signoff/tfa_top.limits.toml", "signoff/power_$workload.toml", "signoff/tfa_top_eco_slices_$workload.toml"]
design = "designs/tfa_top_eco.json"
patience = 3

# the five scan clocks come from one tester clock: in shift as phases 4 ns apart, in capture in phase
related_clocks = [["scan_clk_top", "scan_clk_s0", "scan_clk_s1", "scan_clk_s2", "scan_clk_s3"]]

# release 1.2: release 1.1's routed top, with the ECO'd slice's views and GDS
[files]
synth = "build/synth/tfa_top.v"
def = "build/pnr/top_eco/final.def"
gds = "build/pnr/top_eco/final.gds"

# release 1.1's final top database, whose layout the ECO keeps as it is; its DEF is the final
# layout byte for byte, which sign-off refuses as a start, and the router's own database has a
# schema that sign-off cannot read, so make eco-top reads that DEF into an OpenROAD database
[frozen]
start = "build/pnr/top/frozen_start.odb"
keep = ["netlist", "placement", "pins", "pin_order", "outline", "clock_tree"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "tfa_slice"
lef = "build/pnr/slice_eco/views/tfa_slice.lef"
gds = "build/pnr/slice_eco/final.gds"
lib = { slow = "build/pnr/slice_eco/views/tfa_slice_slow.lib", typical = "build/pnr/slice_eco/views/tfa_slice_typ.lib", fast = "build/pnr/slice_eco/views/tfa_slice_fast.lib" }
report = "build/signoff/tfa_slice_eco/report.json"

[[mode]]
name = "func"
sdc = ["sdc/tfa_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/tfa_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/tfa_top_capture.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL declares the ports and ties scan_out low. A slice reads its scan_in pins only while scan_en is 1, and the stitching puts each slice's two reset stages on the links into that slice, so those pins are held at 0 in the comparison"

# the workload that gives power and drop: func (the default) or shift
[vars]
workload = "func"


[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hsize*", "ahb_hburst*", "ahb_hprot*", "ahb_hmastlock",
  "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]",
  "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "registers are word aligned and served as word accesses; htrans[1] alone tells a transfer from IDLE and BUSY; burst, protection and lock are ignored; no writable register field lies above bit 15"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req", "u_regs.ack", "u_regs.core_ready"]
reason = "the AHB handshake: req into the core domain, ack and core_ready back, each through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["u_ahb.*"]
to = ["scan_out*"]
modes = ["func"]
reason = "a chain that ends in the west column ends on an AHB register; in func its scan_out pin shows that register and carries no data"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.req_addr", "u_ahb.req_write", "u_ahb.req_wdata"]
reason = "the request fields are loaded before req rises and held until ack returns; the core takes them only on the synchronized req"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rsp_rdata", "u_regs.rsp_error"]
reason = "the response is loaded before ack rises and held until req falls; the AHB side takes it only on the synchronized ack"

[[crossing]]
scheme = "static"
from = ["u_slice*.evt_data[104]", "u_slice*.evt_data[105]", "u_slice*.evt_data[106]"]
reason = "bits 106 to 104 of the event record are tied to 0 inside each slice"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture"]
reason = "in capture the reset roots pass rst_n itself, which the tester drives with the scan clocks stopped, so its release needs no synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "rst_n is asserted asynchronously and released through the two-flop reset synchronizer and the registered reset stages"

# the ECO's own targets at the top: its layout is release 1.1's, so nothing changes
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0
