include = ["signoff/altay_rtr.limits.toml", "signoff/altay_rtr_sources.toml"]
design = "designs/altay_rtr.json"
patience = 8

[files]
synth = "build/top/results/asap7/altay_rtr/base/1_2_yosys.v"
odb = "build/top/results/asap7/altay_rtr/base/6_final.odb"
gds = "build/top/results/asap7/altay_rtr/base/6_final.gds"

# M1 to M3 spacing by the design rule manual's edge-length classes over the
# whole die, which the kit's deck does not measure at short edges and checks
# in sampled windows only
[decks]
own = ["scripts/metal_spacing.drc"]

[[macro]]
name = "altay_tile"
lef = "build/tile/abstract/altay_tile.lef"
gds = "build/tile/results/asap7/altay_tile/base/6_final.gds"
lib = { slow = "build/tile/abstract/altay_tile_ss.lib", typical = "build/tile/abstract/altay_tile_tt.lib", fast = "build/tile/abstract/altay_tile_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/altay_rtr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/altay_rtr_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/altay_rtr_capture.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["u_test_control.g_sync[*].u_sync.d"]
reason = "the test control register's outputs run on test_clk, asynchronous to clk, and enter the core through two-stage synchronizers (sync_cell)"

[[inserted]]
hold = { scan_en = 0, "SDFH*/SE" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the flow after synthesis; their scan enable is the internal one (the AND of the sequencer's shift flag and the synchronized test_mode, both registers), which is low in functional mode, so the scan flops' SE pins are held low with the scan_en port"
