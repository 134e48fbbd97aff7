include = "signoff/mendipite_acq.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/mendipite_acq/1_synth.v"
odb = "build/mendipite_acq/7_final.odb"
gds = "build/mendipite_acq/mendipite_acq.gds"

[[mode]]
name = "func"
sdc = ["constraints/mendipite_acq.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mendipite_acq.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "acq_tile"
lef = "build/acq_tile/acq_tile.lef"
gds = "build/acq_tile/acq_tile.gds"
lib = { slow = "build/acq_tile/acq_tile_slow.lib", typical = "build/acq_tile/acq_tile_typ.lib", fast = "build/acq_tile/acq_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched by location after global placement"
