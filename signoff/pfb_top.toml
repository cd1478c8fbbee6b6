# pfb_top sign-off configuration: follows the implementation
include = "signoff/pfb_top.limits.toml"
design = "design.json"

[files]
synth = "build/pfb_top/signoff/synth.v"
odb = "build/pfb_top/signoff/final.odb"
gds = "build/pfb_top/signoff/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pfb_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfb_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "pfb_slice"
lef = "build/pfb_slice/views/pfb_slice.lef"
gds = "build/pfb_slice/views/pfb_slice.gds"
lib = { slow = "build/pfb_slice/views/pfb_slice_slow.lib", typical = "build/pfb_slice/views/pfb_slice_typ.lib", fast = "build/pfb_slice/views/pfb_slice_fast.lib" }

# Scan chains are stitched by the flow; the RTL declares the ports only
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains stitched by placement"

# The resets enter per-domain two-stage synchronisers
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "reset pins from the chip's reset controller, asynchronous to clk"

# A chain that starts on axi_clk flops passes to core_clk through a latch
[[allow]]
what = "latch"
names = ["u_domain_*/scan_lockup"]
reason = "scan lockup latches where a chain passes from axi_clk to core_clk"
