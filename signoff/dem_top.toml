include = ["signoff/dem_top.limits.toml", "signoff/dem_top.bumps.toml"]
design = "design.json"

[files]
synth = "build/dem_top/1_synth.v"
odb = "build/dem_top/6_final.odb"
gds = "build/dem_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dem_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dem_top_shift.sdc"]

# Budget of the one port that the specification's limits leave out in func
# rst_n is asserted asynchronously and reaches only the reset synchronizer, whose release the SDC bounds by
# one period with set_max_delay, so its input delay is zero at both ends.
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.0]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

[[macro]]
name = "dem_tile"
lef = "build/dem_tile/dem_tile.lef"
gds = "build/dem_tile/6_final.gds"
lib = { slow = "build/dem_tile/dem_tile_slow.lib", typical = "build/dem_tile/dem_tile_typical.lib", fast = "build/dem_tile/dem_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"

[[crossing]]
scheme = "synchroniser"
from = ["cal_enable", "step_size"]
reason = "the ring's holding registers on ring_clk enter clk through the two-flop synchronizers u_cal_control.u_enable_sync and u_step_sync; step_size is taken two cycles after the synchronized enable rises, when every bit has settled"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage", "u_ring_reset_sync.sync_rst_n"]
reason = "asynchronous assertion of the ring reset, release after two ring_clk edges in the reset synchronizer u_ring_reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_dist.u_sync.stage", "u_reset_dist.u_sync.sync_rst_n"]
reason = "asynchronous assertion of the core reset, release after four clk edges in the reset synchronizer u_reset_dist.u_sync"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch of the top's scan chain that holds the ring_clk flops, where it meets the clk flops"
