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

# Coverage: arms that no input reaches
[[coverage.exclude]]
module = "acq_axi_slave"
text = ["default: begin"]
reason = "the state register is loaded only with its six enumerated states, so the default arm, which recovers from the two unused codes, is never taken"

[[coverage.exclude]]
module = "acq_sequencer"
text = ["default: begin"]
reason = "the state register is loaded only with its five enumerated states, so the default arm, which recovers from the three unused codes, is never taken"

[[coverage.exclude]]
module = "acq_sequencer"
text = ["end else if (handshake) begin"]
reason = "REQUEST is entered on a search start or a pass start with the pass engine's slot free, so its request is always taken in its first cycle and the arm without a handshake is never reached"

# IR drop feed points: both ends of every TopMetal2 strap, since the chip feeds each
# strap from both ends. Generated from the final database by flow/mendipite_acq/power_sources.tcl.
[power]
sources.VDD = [
    ["TopMetal2", 5.000, 1270.080],
    ["TopMetal2", 6102.040, 1270.080],
    ["TopMetal2", 5.000, 1194.480],
    ["TopMetal2", 6102.040, 1194.480],
    ["TopMetal2", 5.000, 1118.880],
    ["TopMetal2", 6102.040, 1118.880],
    ["TopMetal2", 5.000, 1043.280],
    ["TopMetal2", 6102.040, 1043.280],
    ["TopMetal2", 5.000, 967.680],
    ["TopMetal2", 6102.040, 967.680],
    ["TopMetal2", 5.000, 892.080],
    ["TopMetal2", 6102.040, 892.080],
    ["TopMetal2", 5.000, 816.480],
    ["TopMetal2", 6102.040, 816.480],
    ["TopMetal2", 5.000, 740.880],
    ["TopMetal2", 6102.040, 740.880],
    ["TopMetal2", 5.000, 665.280],
    ["TopMetal2", 6102.040, 665.280],
    ["TopMetal2", 5.000, 589.680],
    ["TopMetal2", 6102.040, 589.680],
    ["TopMetal2", 5.000, 514.080],
    ["TopMetal2", 6102.040, 514.080],
    ["TopMetal2", 5.000, 438.480],
    ["TopMetal2", 6102.040, 438.480],
    ["TopMetal2", 5.000, 362.880],
    ["TopMetal2", 6102.040, 362.880],
    ["TopMetal2", 5.000, 287.280],
    ["TopMetal2", 6102.040, 287.280],
    ["TopMetal2", 5.000, 211.680],
    ["TopMetal2", 6102.040, 211.680],
    ["TopMetal2", 5.000, 136.080],
    ["TopMetal2", 6102.040, 136.080],
    ["TopMetal2", 5.000, 60.480],
    ["TopMetal2", 6102.040, 60.480],
]
sources.VSS = [
    ["TopMetal2", 5.000, 1307.880],
    ["TopMetal2", 6102.040, 1307.880],
    ["TopMetal2", 5.000, 1232.280],
    ["TopMetal2", 6102.040, 1232.280],
    ["TopMetal2", 5.000, 1156.680],
    ["TopMetal2", 6102.040, 1156.680],
    ["TopMetal2", 5.000, 1081.080],
    ["TopMetal2", 6102.040, 1081.080],
    ["TopMetal2", 5.000, 1005.480],
    ["TopMetal2", 6102.040, 1005.480],
    ["TopMetal2", 5.000, 929.880],
    ["TopMetal2", 6102.040, 929.880],
    ["TopMetal2", 5.000, 854.280],
    ["TopMetal2", 6102.040, 854.280],
    ["TopMetal2", 5.000, 778.680],
    ["TopMetal2", 6102.040, 778.680],
    ["TopMetal2", 5.000, 703.080],
    ["TopMetal2", 6102.040, 703.080],
    ["TopMetal2", 5.000, 627.480],
    ["TopMetal2", 6102.040, 627.480],
    ["TopMetal2", 5.000, 551.880],
    ["TopMetal2", 6102.040, 551.880],
    ["TopMetal2", 5.000, 476.280],
    ["TopMetal2", 6102.040, 476.280],
    ["TopMetal2", 5.000, 400.680],
    ["TopMetal2", 6102.040, 400.680],
    ["TopMetal2", 5.000, 325.080],
    ["TopMetal2", 6102.040, 325.080],
    ["TopMetal2", 5.000, 249.480],
    ["TopMetal2", 6102.040, 249.480],
    ["TopMetal2", 5.000, 173.880],
    ["TopMetal2", 6102.040, 173.880],
    ["TopMetal2", 5.000, 98.280],
    ["TopMetal2", 6102.040, 98.280],
    ["TopMetal2", 5.000, 22.680],
    ["TopMetal2", 6102.040, 22.680],
]
