include = "signoff/altay_tile.limits.toml"
design = "designs/altay_tile.json"
patience = 4

[files]
synth = "build/tile/results/asap7/altay_tile/base/1_2_yosys.v"
odb = "build/tile/results/asap7/altay_tile/base/6_final.odb"
gds = "build/tile/results/asap7/altay_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/altay_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/altay_tile_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/altay_tile_capture.sdc"]

[[allow]]
what = "unread_input"
names = ["congested[15]"]
reason = "route computation never takes port 15 as a minimal output, so its congestion flag is not read"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the flow after synthesis"

# port budgets of the tile, derived in the tile budgets document
[[timing.port]]
name = ["rx_*", "tx_*"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["bus_in*", "bus_out*"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.150]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["grant_*", "sel_*", "congested*", "link_enable*"]
input_ns = [0.020, 0.613]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["req_*", "credit_out*", "drop*"]
output_ns = [0.0, 0.663]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "idle"
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# M1 to M3 spacing by the design rule manual's edge-length classes over the
# whole layout, which the kit's deck does not measure at short edges
[decks]
own = ["scripts/metal_spacing.drc"]
