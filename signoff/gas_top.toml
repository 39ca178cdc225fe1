include = "signoff/gas_top.limits.toml"
design = "design.json"

[files]
synth = "build/gas_top/1_synth.v"
odb = "build/gas_top/6_final.odb"
gds = "build/gas_top/6_final.gds"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched at layout; functional mode holds scan_en low"
