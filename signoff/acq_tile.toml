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

# Port budgets of the partition: every port but clock and scan controls is
# registered just inside the pin, and the top takes 70% of the period.
[[timing.port]]
name = ["bc_*", "cfg_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 5.833]

[[timing.port]]
name = ["rd_*"]
modes = ["func"]
output_ns = [0.0, 5.833]

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0
