include = "signoff/geode_rxbb.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/geode_rxbb/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/geode_rxbb/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/geode_rxbb/base/6_final.gds"

# MODES
[[mode]]
name = "func_hi"
sdc = ["constraints/func_hi.sdc"]

[[mode]]
name = "func_lo"
sdc = ["constraints/func_lo.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# SRAM MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# SCAN
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock root to another"
