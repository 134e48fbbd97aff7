include = "signoff/acq_tile.limits.toml"
design = "designs/acq_tile.json"
patience = 3

[files]
synth = "build/acq_tile/1_synth.v"
odb = "build/acq_tile/7_final.odb"
gds = "build/acq_tile/acq_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/acq_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_tile.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before the power grid and the chains stitched by location after global placement"
