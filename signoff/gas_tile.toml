# gas_tile sign-off

include = "signoff/gas_tile.limits.toml"
design = "designs/gas_tile.json"

[files]
synth = "build/gas_tile/1_synth.v"
odb = "build/gas_tile/6_final.odb"
gds = "build/gas_tile/6_final.gds"

# the top's SRAMs, for the top's testbench that tests the tile
[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/gas_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gas_tile/shift.sdc"]

# Every tile port is registered at its pin. The top's wires take 70% of the
# period and the tile keeps 30%.
[[timing.port]]
name = ["feed_*", "request_*", "return_*", "write_*", "control_*", "status_*", "rst_n", "scan_*"]
input_pct = [0, 70]
output_pct = [0, 70]

# the top's repeaters at every tile pin
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"
