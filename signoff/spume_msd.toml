# Spume-MSD sign-off

include = "signoff/spume_msd.limits.toml"
design = "design.json"
related_clocks = [["core_clk", "fabric_clk"]]
patience = 3

[files]
synth = "build/spume_msd/synth/spume_msd.v"
def = "build/spume_msd/final/spume_msd.def"
gds = "build/spume_msd/final/spume_msd.gds"

[[mode]]
name = "func"
sdc = ["constraints/spume_msd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spume_msd_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "outside pins, each sampled by a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizers so that the tester drives the resets directly"

# Reserved and constant port bits
[[allow]]
what = "unread_input"
names = ["s_axis_tdata[26]", "s_axis_tdata[27]", "s_axis_tdata[28]", "s_axis_tdata[29]", "s_axis_tdata[30]", "s_axis_tdata[31]"]
reason = "bits 31:26 of the sample word are reserved and not read"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are word aligned, so the byte offset is not decoded"

[[allow]]
what = "constant_output"
names = ["m_axis_tdata[26]", "m_axis_tdata[27]", "m_axis_tdata[28]", "m_axis_tdata[29]", "m_axis_tdata[30]", "m_axis_tdata[31]"]
reason = "bits 31:26 of the soft-bit word are zero"

[[allow]]
what = "constant_output"
names = ["s_axil_rresp[0]", "s_axil_rresp[1]", "s_axil_bresp[0]"]
reason = "reads always answer OKAY and writes answer OKAY or SLVERR"

[[allow]]
what = "constant_output"
names = ["s_axil_rdata[18]", "s_axil_rdata[19]", "s_axil_rdata[20]", "s_axil_rdata[21]", "s_axil_rdata[22]", "s_axil_rdata[23]", "s_axil_rdata[24]", "s_axil_rdata[25]", "s_axil_rdata[26]", "s_axil_rdata[27]", "s_axil_rdata[28]", "s_axil_rdata[29]", "s_axil_rdata[30]", "s_axil_rdata[31]"]
reason = "the widest register is 18 bits, so read data bits 31:18 are always zero"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[3]"]
reason = "the widest register is 18 bits, so write data bits 31:18 and the strobe of byte 3 select nothing"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from fabric_clk to core_clk, added by the scan stitch"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the other, added when the chains are stitched"

# Static drop at the workload's power
# The block's supply pins are its upright TopMetal1 straps. The chip's TopMetal2 straps cross
# them every 100 um for each rail, VDD at y = 50 + 100k um and VSS at y = 100 + 100k um, and
# each crossing is a feed point. The points follow the outline and move with it until RTL freeze.
[power]
mode = "func"
sources.VDD = [
    ["TopMetal1", 61.48, 50.0], ["TopMetal1", 137.08, 50.0], ["TopMetal1", 212.68, 50.0], ["TopMetal1", 288.28, 50.0],
    ["TopMetal1", 363.88, 50.0], ["TopMetal1", 439.48, 50.0], ["TopMetal1", 515.08, 50.0], ["TopMetal1", 590.68, 50.0],
    ["TopMetal1", 666.28, 50.0], ["TopMetal1", 741.88, 50.0], ["TopMetal1", 817.48, 50.0], ["TopMetal1", 893.08, 50.0],
    ["TopMetal1", 968.68, 50.0], ["TopMetal1", 1044.28, 50.0], ["TopMetal1", 1119.88, 50.0], ["TopMetal1", 1195.48, 50.0],
    ["TopMetal1", 1271.08, 50.0], ["TopMetal1", 1346.68, 50.0], ["TopMetal1", 1422.28, 50.0], ["TopMetal1", 1497.88, 50.0],
    ["TopMetal1", 1573.48, 50.0], ["TopMetal1", 1649.08, 50.0], ["TopMetal1", 1724.68, 50.0], ["TopMetal1", 1800.28, 50.0],
    ["TopMetal1", 1875.88, 50.0], ["TopMetal1", 1951.48, 50.0], ["TopMetal1", 2027.08, 50.0], ["TopMetal1", 61.48, 150.0],
    ["TopMetal1", 137.08, 150.0], ["TopMetal1", 212.68, 150.0], ["TopMetal1", 288.28, 150.0], ["TopMetal1", 363.88, 150.0],
    ["TopMetal1", 439.48, 150.0], ["TopMetal1", 515.08, 150.0], ["TopMetal1", 590.68, 150.0], ["TopMetal1", 666.28, 150.0],
    ["TopMetal1", 741.88, 150.0], ["TopMetal1", 817.48, 150.0], ["TopMetal1", 893.08, 150.0], ["TopMetal1", 968.68, 150.0],
    ["TopMetal1", 1044.28, 150.0], ["TopMetal1", 1119.88, 150.0], ["TopMetal1", 1195.48, 150.0], ["TopMetal1", 1271.08, 150.0],
    ["TopMetal1", 1346.68, 150.0], ["TopMetal1", 1422.28, 150.0], ["TopMetal1", 1497.88, 150.0], ["TopMetal1", 1573.48, 150.0],
    ["TopMetal1", 1649.08, 150.0], ["TopMetal1", 1724.68, 150.0], ["TopMetal1", 1800.28, 150.0], ["TopMetal1", 1875.88, 150.0],
    ["TopMetal1", 1951.48, 150.0], ["TopMetal1", 2027.08, 150.0], ["TopMetal1", 61.48, 250.0], ["TopMetal1", 137.08, 250.0],
    ["TopMetal1", 212.68, 250.0], ["TopMetal1", 288.28, 250.0], ["TopMetal1", 363.88, 250.0], ["TopMetal1", 439.48, 250.0],
    ["TopMetal1", 515.08, 250.0], ["TopMetal1", 590.68, 250.0], ["TopMetal1", 666.28, 250.0], ["TopMetal1", 741.88, 250.0],
    ["TopMetal1", 817.48, 250.0], ["TopMetal1", 893.08, 250.0], ["TopMetal1", 968.68, 250.0], ["TopMetal1", 1044.28, 250.0],
    ["TopMetal1", 1119.88, 250.0], ["TopMetal1", 1195.48, 250.0], ["TopMetal1", 1271.08, 250.0], ["TopMetal1", 1346.68, 250.0],
    ["TopMetal1", 1422.28, 250.0], ["TopMetal1", 1497.88, 250.0], ["TopMetal1", 1573.48, 250.0], ["TopMetal1", 1649.08, 250.0],
    ["TopMetal1", 1724.68, 250.0], ["TopMetal1", 1800.28, 250.0], ["TopMetal1", 1875.88, 250.0], ["TopMetal1", 1951.48, 250.0],
    ["TopMetal1", 2027.08, 250.0], ["TopMetal1", 61.48, 350.0], ["TopMetal1", 137.08, 350.0], ["TopMetal1", 212.68, 350.0],
    ["TopMetal1", 288.28, 350.0], ["TopMetal1", 363.88, 350.0], ["TopMetal1", 439.48, 350.0], ["TopMetal1", 515.08, 350.0],
    ["TopMetal1", 590.68, 350.0], ["TopMetal1", 666.28, 350.0], ["TopMetal1", 741.88, 350.0], ["TopMetal1", 817.48, 350.0],
    ["TopMetal1", 893.08, 350.0], ["TopMetal1", 968.68, 350.0], ["TopMetal1", 1044.28, 350.0], ["TopMetal1", 1119.88, 350.0],
    ["TopMetal1", 1195.48, 350.0], ["TopMetal1", 1271.08, 350.0], ["TopMetal1", 1346.68, 350.0], ["TopMetal1", 1422.28, 350.0],
    ["TopMetal1", 1497.88, 350.0], ["TopMetal1", 1573.48, 350.0], ["TopMetal1", 1649.08, 350.0], ["TopMetal1", 1724.68, 350.0],
    ["TopMetal1", 1800.28, 350.0], ["TopMetal1", 1875.88, 350.0], ["TopMetal1", 1951.48, 350.0], ["TopMetal1", 2027.08, 350.0],
    ["TopMetal1", 61.48, 450.0], ["TopMetal1", 137.08, 450.0], ["TopMetal1", 212.68, 450.0], ["TopMetal1", 288.28, 450.0],
    ["TopMetal1", 363.88, 450.0], ["TopMetal1", 439.48, 450.0], ["TopMetal1", 515.08, 450.0], ["TopMetal1", 590.68, 450.0],
    ["TopMetal1", 666.28, 450.0], ["TopMetal1", 741.88, 450.0], ["TopMetal1", 817.48, 450.0], ["TopMetal1", 893.08, 450.0],
    ["TopMetal1", 968.68, 450.0], ["TopMetal1", 1044.28, 450.0], ["TopMetal1", 1119.88, 450.0], ["TopMetal1", 1195.48, 450.0],
    ["TopMetal1", 1271.08, 450.0], ["TopMetal1", 1346.68, 450.0], ["TopMetal1", 1422.28, 450.0], ["TopMetal1", 1497.88, 450.0],
    ["TopMetal1", 1573.48, 450.0], ["TopMetal1", 1649.08, 450.0], ["TopMetal1", 1724.68, 450.0], ["TopMetal1", 1800.28, 450.0],
    ["TopMetal1", 1875.88, 450.0], ["TopMetal1", 1951.48, 450.0], ["TopMetal1", 2027.08, 450.0], ["TopMetal1", 61.48, 550.0],
    ["TopMetal1", 137.08, 550.0], ["TopMetal1", 212.68, 550.0], ["TopMetal1", 288.28, 550.0], ["TopMetal1", 363.88, 550.0],
    ["TopMetal1", 439.48, 550.0], ["TopMetal1", 515.08, 550.0], ["TopMetal1", 590.68, 550.0], ["TopMetal1", 666.28, 550.0],
    ["TopMetal1", 741.88, 550.0], ["TopMetal1", 817.48, 550.0], ["TopMetal1", 893.08, 550.0], ["TopMetal1", 968.68, 550.0],
    ["TopMetal1", 1044.28, 550.0], ["TopMetal1", 1119.88, 550.0], ["TopMetal1", 1195.48, 550.0], ["TopMetal1", 1271.08, 550.0],
    ["TopMetal1", 1346.68, 550.0], ["TopMetal1", 1422.28, 550.0], ["TopMetal1", 1497.88, 550.0], ["TopMetal1", 1573.48, 550.0],
    ["TopMetal1", 1649.08, 550.0], ["TopMetal1", 1724.68, 550.0], ["TopMetal1", 1800.28, 550.0], ["TopMetal1", 1875.88, 550.0],
    ["TopMetal1", 1951.48, 550.0], ["TopMetal1", 2027.08, 550.0], ["TopMetal1", 61.48, 650.0], ["TopMetal1", 137.08, 650.0],
    ["TopMetal1", 212.68, 650.0], ["TopMetal1", 288.28, 650.0], ["TopMetal1", 363.88, 650.0], ["TopMetal1", 439.48, 650.0],
    ["TopMetal1", 515.08, 650.0], ["TopMetal1", 590.68, 650.0], ["TopMetal1", 666.28, 650.0], ["TopMetal1", 741.88, 650.0],
    ["TopMetal1", 817.48, 650.0], ["TopMetal1", 893.08, 650.0], ["TopMetal1", 968.68, 650.0], ["TopMetal1", 1044.28, 650.0],
    ["TopMetal1", 1119.88, 650.0], ["TopMetal1", 1195.48, 650.0], ["TopMetal1", 1271.08, 650.0], ["TopMetal1", 1346.68, 650.0],
    ["TopMetal1", 1422.28, 650.0], ["TopMetal1", 1497.88, 650.0], ["TopMetal1", 1573.48, 650.0], ["TopMetal1", 1649.08, 650.0],
    ["TopMetal1", 1724.68, 650.0], ["TopMetal1", 1800.28, 650.0], ["TopMetal1", 1875.88, 650.0], ["TopMetal1", 1951.48, 650.0],
    ["TopMetal1", 2027.08, 650.0], ["TopMetal1", 61.48, 750.0], ["TopMetal1", 137.08, 750.0], ["TopMetal1", 212.68, 750.0],
    ["TopMetal1", 288.28, 750.0], ["TopMetal1", 363.88, 750.0], ["TopMetal1", 439.48, 750.0], ["TopMetal1", 515.08, 750.0],
    ["TopMetal1", 590.68, 750.0], ["TopMetal1", 666.28, 750.0], ["TopMetal1", 741.88, 750.0], ["TopMetal1", 817.48, 750.0],
    ["TopMetal1", 893.08, 750.0], ["TopMetal1", 968.68, 750.0], ["TopMetal1", 1044.28, 750.0], ["TopMetal1", 1119.88, 750.0],
    ["TopMetal1", 1195.48, 750.0], ["TopMetal1", 1271.08, 750.0], ["TopMetal1", 1346.68, 750.0], ["TopMetal1", 1422.28, 750.0],
    ["TopMetal1", 1497.88, 750.0], ["TopMetal1", 1573.48, 750.0], ["TopMetal1", 1649.08, 750.0], ["TopMetal1", 1724.68, 750.0],
    ["TopMetal1", 1800.28, 750.0], ["TopMetal1", 1875.88, 750.0], ["TopMetal1", 1951.48, 750.0], ["TopMetal1", 2027.08, 750.0],
    ["TopMetal1", 61.48, 850.0], ["TopMetal1", 137.08, 850.0], ["TopMetal1", 212.68, 850.0], ["TopMetal1", 288.28, 850.0],
    ["TopMetal1", 363.88, 850.0], ["TopMetal1", 439.48, 850.0], ["TopMetal1", 515.08, 850.0], ["TopMetal1", 590.68, 850.0],
    ["TopMetal1", 666.28, 850.0], ["TopMetal1", 741.88, 850.0], ["TopMetal1", 817.48, 850.0], ["TopMetal1", 893.08, 850.0],
    ["TopMetal1", 968.68, 850.0], ["TopMetal1", 1044.28, 850.0], ["TopMetal1", 1119.88, 850.0], ["TopMetal1", 1195.48, 850.0],
    ["TopMetal1", 1271.08, 850.0], ["TopMetal1", 1346.68, 850.0], ["TopMetal1", 1422.28, 850.0], ["TopMetal1", 1497.88, 850.0],
    ["TopMetal1", 1573.48, 850.0], ["TopMetal1", 1649.08, 850.0], ["TopMetal1", 1724.68, 850.0], ["TopMetal1", 1800.28, 850.0],
    ["TopMetal1", 1875.88, 850.0], ["TopMetal1", 1951.48, 850.0], ["TopMetal1", 2027.08, 850.0], ["TopMetal1", 61.48, 950.0],
    ["TopMetal1", 137.08, 950.0], ["TopMetal1", 212.68, 950.0], ["TopMetal1", 288.28, 950.0], ["TopMetal1", 363.88, 950.0],
    ["TopMetal1", 439.48, 950.0], ["TopMetal1", 515.08, 950.0], ["TopMetal1", 590.68, 950.0], ["TopMetal1", 666.28, 950.0],
    ["TopMetal1", 741.88, 950.0], ["TopMetal1", 817.48, 950.0], ["TopMetal1", 893.08, 950.0], ["TopMetal1", 968.68, 950.0],
    ["TopMetal1", 1044.28, 950.0], ["TopMetal1", 1119.88, 950.0], ["TopMetal1", 1195.48, 950.0], ["TopMetal1", 1271.08, 950.0],
    ["TopMetal1", 1346.68, 950.0], ["TopMetal1", 1422.28, 950.0], ["TopMetal1", 1497.88, 950.0], ["TopMetal1", 1573.48, 950.0],
    ["TopMetal1", 1649.08, 950.0], ["TopMetal1", 1724.68, 950.0], ["TopMetal1", 1800.28, 950.0], ["TopMetal1", 1875.88, 950.0],
    ["TopMetal1", 1951.48, 950.0], ["TopMetal1", 2027.08, 950.0], ["TopMetal1", 61.48, 1050.0], ["TopMetal1", 137.08, 1050.0],
    ["TopMetal1", 212.68, 1050.0], ["TopMetal1", 288.28, 1050.0], ["TopMetal1", 363.88, 1050.0], ["TopMetal1", 439.48, 1050.0],
    ["TopMetal1", 515.08, 1050.0], ["TopMetal1", 590.68, 1050.0], ["TopMetal1", 666.28, 1050.0], ["TopMetal1", 741.88, 1050.0],
    ["TopMetal1", 817.48, 1050.0], ["TopMetal1", 893.08, 1050.0], ["TopMetal1", 968.68, 1050.0], ["TopMetal1", 1044.28, 1050.0],
    ["TopMetal1", 1119.88, 1050.0], ["TopMetal1", 1195.48, 1050.0], ["TopMetal1", 1271.08, 1050.0], ["TopMetal1", 1346.68, 1050.0],
    ["TopMetal1", 1422.28, 1050.0], ["TopMetal1", 1497.88, 1050.0], ["TopMetal1", 1573.48, 1050.0], ["TopMetal1", 1649.08, 1050.0],
    ["TopMetal1", 1724.68, 1050.0], ["TopMetal1", 1800.28, 1050.0], ["TopMetal1", 1875.88, 1050.0], ["TopMetal1", 1951.48, 1050.0],
    ["TopMetal1", 2027.08, 1050.0], ["TopMetal1", 61.48, 1150.0], ["TopMetal1", 137.08, 1150.0], ["TopMetal1", 212.68, 1150.0],
    ["TopMetal1", 288.28, 1150.0], ["TopMetal1", 363.88, 1150.0], ["TopMetal1", 439.48, 1150.0], ["TopMetal1", 515.08, 1150.0],
    ["TopMetal1", 590.68, 1150.0], ["TopMetal1", 666.28, 1150.0], ["TopMetal1", 741.88, 1150.0], ["TopMetal1", 817.48, 1150.0],
    ["TopMetal1", 893.08, 1150.0], ["TopMetal1", 968.68, 1150.0], ["TopMetal1", 1044.28, 1150.0], ["TopMetal1", 1119.88, 1150.0],
    ["TopMetal1", 1195.48, 1150.0], ["TopMetal1", 1271.08, 1150.0], ["TopMetal1", 1346.68, 1150.0], ["TopMetal1", 1422.28, 1150.0],
    ["TopMetal1", 1497.88, 1150.0], ["TopMetal1", 1573.48, 1150.0], ["TopMetal1", 1649.08, 1150.0], ["TopMetal1", 1724.68, 1150.0],
    ["TopMetal1", 1800.28, 1150.0], ["TopMetal1", 1875.88, 1150.0], ["TopMetal1", 1951.48, 1150.0], ["TopMetal1", 2027.08, 1150.0],
    ["TopMetal1", 61.48, 1250.0], ["TopMetal1", 137.08, 1250.0], ["TopMetal1", 212.68, 1250.0], ["TopMetal1", 288.28, 1250.0],
    ["TopMetal1", 363.88, 1250.0], ["TopMetal1", 439.48, 1250.0], ["TopMetal1", 515.08, 1250.0], ["TopMetal1", 590.68, 1250.0],
    ["TopMetal1", 666.28, 1250.0], ["TopMetal1", 741.88, 1250.0], ["TopMetal1", 817.48, 1250.0], ["TopMetal1", 893.08, 1250.0],
    ["TopMetal1", 968.68, 1250.0], ["TopMetal1", 1044.28, 1250.0], ["TopMetal1", 1119.88, 1250.0], ["TopMetal1", 1195.48, 1250.0],
    ["TopMetal1", 1271.08, 1250.0], ["TopMetal1", 1346.68, 1250.0], ["TopMetal1", 1422.28, 1250.0], ["TopMetal1", 1497.88, 1250.0],
    ["TopMetal1", 1573.48, 1250.0], ["TopMetal1", 1649.08, 1250.0], ["TopMetal1", 1724.68, 1250.0], ["TopMetal1", 1800.28, 1250.0],
    ["TopMetal1", 1875.88, 1250.0], ["TopMetal1", 1951.48, 1250.0], ["TopMetal1", 2027.08, 1250.0], ["TopMetal1", 61.48, 1350.0],
    ["TopMetal1", 137.08, 1350.0], ["TopMetal1", 212.68, 1350.0], ["TopMetal1", 288.28, 1350.0], ["TopMetal1", 363.88, 1350.0],
    ["TopMetal1", 439.48, 1350.0], ["TopMetal1", 515.08, 1350.0], ["TopMetal1", 590.68, 1350.0], ["TopMetal1", 666.28, 1350.0],
    ["TopMetal1", 741.88, 1350.0], ["TopMetal1", 817.48, 1350.0], ["TopMetal1", 893.08, 1350.0], ["TopMetal1", 968.68, 1350.0],
    ["TopMetal1", 1044.28, 1350.0], ["TopMetal1", 1119.88, 1350.0], ["TopMetal1", 1195.48, 1350.0], ["TopMetal1", 1271.08, 1350.0],
    ["TopMetal1", 1346.68, 1350.0], ["TopMetal1", 1422.28, 1350.0], ["TopMetal1", 1497.88, 1350.0], ["TopMetal1", 1573.48, 1350.0],
    ["TopMetal1", 1649.08, 1350.0], ["TopMetal1", 1724.68, 1350.0], ["TopMetal1", 1800.28, 1350.0], ["TopMetal1", 1875.88, 1350.0],
    ["TopMetal1", 1951.48, 1350.0], ["TopMetal1", 2027.08, 1350.0],
]
sources.VSS = [
    ["TopMetal1", 23.68, 100.0], ["TopMetal1", 99.28, 100.0], ["TopMetal1", 174.88, 100.0], ["TopMetal1", 250.48, 100.0],
    ["TopMetal1", 326.08, 100.0], ["TopMetal1", 401.68, 100.0], ["TopMetal1", 477.28, 100.0], ["TopMetal1", 552.88, 100.0],
    ["TopMetal1", 628.48, 100.0], ["TopMetal1", 704.08, 100.0], ["TopMetal1", 779.68, 100.0], ["TopMetal1", 855.28, 100.0],
    ["TopMetal1", 930.88, 100.0], ["TopMetal1", 1006.48, 100.0], ["TopMetal1", 1082.08, 100.0], ["TopMetal1", 1157.68, 100.0],
    ["TopMetal1", 1233.28, 100.0], ["TopMetal1", 1308.88, 100.0], ["TopMetal1", 1384.48, 100.0], ["TopMetal1", 1460.08, 100.0],
    ["TopMetal1", 1535.68, 100.0], ["TopMetal1", 1611.28, 100.0], ["TopMetal1", 1686.88, 100.0], ["TopMetal1", 1762.48, 100.0],
    ["TopMetal1", 1838.08, 100.0], ["TopMetal1", 1913.68, 100.0], ["TopMetal1", 1989.28, 100.0], ["TopMetal1", 23.68, 200.0],
    ["TopMetal1", 99.28, 200.0], ["TopMetal1", 174.88, 200.0], ["TopMetal1", 250.48, 200.0], ["TopMetal1", 326.08, 200.0],
    ["TopMetal1", 401.68, 200.0], ["TopMetal1", 477.28, 200.0], ["TopMetal1", 552.88, 200.0], ["TopMetal1", 628.48, 200.0],
    ["TopMetal1", 704.08, 200.0], ["TopMetal1", 779.68, 200.0], ["TopMetal1", 855.28, 200.0], ["TopMetal1", 930.88, 200.0],
    ["TopMetal1", 1006.48, 200.0], ["TopMetal1", 1082.08, 200.0], ["TopMetal1", 1157.68, 200.0], ["TopMetal1", 1233.28, 200.0],
    ["TopMetal1", 1308.88, 200.0], ["TopMetal1", 1384.48, 200.0], ["TopMetal1", 1460.08, 200.0], ["TopMetal1", 1535.68, 200.0],
    ["TopMetal1", 1611.28, 200.0], ["TopMetal1", 1686.88, 200.0], ["TopMetal1", 1762.48, 200.0], ["TopMetal1", 1838.08, 200.0],
    ["TopMetal1", 1913.68, 200.0], ["TopMetal1", 1989.28, 200.0], ["TopMetal1", 23.68, 300.0], ["TopMetal1", 99.28, 300.0],
    ["TopMetal1", 174.88, 300.0], ["TopMetal1", 250.48, 300.0], ["TopMetal1", 326.08, 300.0], ["TopMetal1", 401.68, 300.0],
    ["TopMetal1", 477.28, 300.0], ["TopMetal1", 552.88, 300.0], ["TopMetal1", 628.48, 300.0], ["TopMetal1", 704.08, 300.0],
    ["TopMetal1", 779.68, 300.0], ["TopMetal1", 855.28, 300.0], ["TopMetal1", 930.88, 300.0], ["TopMetal1", 1006.48, 300.0],
    ["TopMetal1", 1082.08, 300.0], ["TopMetal1", 1157.68, 300.0], ["TopMetal1", 1233.28, 300.0], ["TopMetal1", 1308.88, 300.0],
    ["TopMetal1", 1384.48, 300.0], ["TopMetal1", 1460.08, 300.0], ["TopMetal1", 1535.68, 300.0], ["TopMetal1", 1611.28, 300.0],
    ["TopMetal1", 1686.88, 300.0], ["TopMetal1", 1762.48, 300.0], ["TopMetal1", 1838.08, 300.0], ["TopMetal1", 1913.68, 300.0],
    ["TopMetal1", 1989.28, 300.0], ["TopMetal1", 23.68, 400.0], ["TopMetal1", 99.28, 400.0], ["TopMetal1", 174.88, 400.0],
    ["TopMetal1", 250.48, 400.0], ["TopMetal1", 326.08, 400.0], ["TopMetal1", 401.68, 400.0], ["TopMetal1", 477.28, 400.0],
    ["TopMetal1", 552.88, 400.0], ["TopMetal1", 628.48, 400.0], ["TopMetal1", 704.08, 400.0], ["TopMetal1", 779.68, 400.0],
    ["TopMetal1", 855.28, 400.0], ["TopMetal1", 930.88, 400.0], ["TopMetal1", 1006.48, 400.0], ["TopMetal1", 1082.08, 400.0],
    ["TopMetal1", 1157.68, 400.0], ["TopMetal1", 1233.28, 400.0], ["TopMetal1", 1308.88, 400.0], ["TopMetal1", 1384.48, 400.0],
    ["TopMetal1", 1460.08, 400.0], ["TopMetal1", 1535.68, 400.0], ["TopMetal1", 1611.28, 400.0], ["TopMetal1", 1686.88, 400.0],
    ["TopMetal1", 1762.48, 400.0], ["TopMetal1", 1838.08, 400.0], ["TopMetal1", 1913.68, 400.0], ["TopMetal1", 1989.28, 400.0],
    ["TopMetal1", 23.68, 500.0], ["TopMetal1", 99.28, 500.0], ["TopMetal1", 174.88, 500.0], ["TopMetal1", 250.48, 500.0],
    ["TopMetal1", 326.08, 500.0], ["TopMetal1", 401.68, 500.0], ["TopMetal1", 477.28, 500.0], ["TopMetal1", 552.88, 500.0],
    ["TopMetal1", 628.48, 500.0], ["TopMetal1", 704.08, 500.0], ["TopMetal1", 779.68, 500.0], ["TopMetal1", 855.28, 500.0],
    ["TopMetal1", 930.88, 500.0], ["TopMetal1", 1006.48, 500.0], ["TopMetal1", 1082.08, 500.0], ["TopMetal1", 1157.68, 500.0],
    ["TopMetal1", 1233.28, 500.0], ["TopMetal1", 1308.88, 500.0], ["TopMetal1", 1384.48, 500.0], ["TopMetal1", 1460.08, 500.0],
    ["TopMetal1", 1535.68, 500.0], ["TopMetal1", 1611.28, 500.0], ["TopMetal1", 1686.88, 500.0], ["TopMetal1", 1762.48, 500.0],
    ["TopMetal1", 1838.08, 500.0], ["TopMetal1", 1913.68, 500.0], ["TopMetal1", 1989.28, 500.0], ["TopMetal1", 23.68, 600.0],
    ["TopMetal1", 99.28, 600.0], ["TopMetal1", 174.88, 600.0], ["TopMetal1", 250.48, 600.0], ["TopMetal1", 326.08, 600.0],
    ["TopMetal1", 401.68, 600.0], ["TopMetal1", 477.28, 600.0], ["TopMetal1", 552.88, 600.0], ["TopMetal1", 628.48, 600.0],
    ["TopMetal1", 704.08, 600.0], ["TopMetal1", 779.68, 600.0], ["TopMetal1", 855.28, 600.0], ["TopMetal1", 930.88, 600.0],
    ["TopMetal1", 1006.48, 600.0], ["TopMetal1", 1082.08, 600.0], ["TopMetal1", 1157.68, 600.0], ["TopMetal1", 1233.28, 600.0],
    ["TopMetal1", 1308.88, 600.0], ["TopMetal1", 1384.48, 600.0], ["TopMetal1", 1460.08, 600.0], ["TopMetal1", 1535.68, 600.0],
    ["TopMetal1", 1611.28, 600.0], ["TopMetal1", 1686.88, 600.0], ["TopMetal1", 1762.48, 600.0], ["TopMetal1", 1838.08, 600.0],
    ["TopMetal1", 1913.68, 600.0], ["TopMetal1", 1989.28, 600.0], ["TopMetal1", 23.68, 700.0], ["TopMetal1", 99.28, 700.0],
    ["TopMetal1", 174.88, 700.0], ["TopMetal1", 250.48, 700.0], ["TopMetal1", 326.08, 700.0], ["TopMetal1", 401.68, 700.0],
    ["TopMetal1", 477.28, 700.0], ["TopMetal1", 552.88, 700.0], ["TopMetal1", 628.48, 700.0], ["TopMetal1", 704.08, 700.0],
    ["TopMetal1", 779.68, 700.0], ["TopMetal1", 855.28, 700.0], ["TopMetal1", 930.88, 700.0], ["TopMetal1", 1006.48, 700.0],
    ["TopMetal1", 1082.08, 700.0], ["TopMetal1", 1157.68, 700.0], ["TopMetal1", 1233.28, 700.0], ["TopMetal1", 1308.88, 700.0],
    ["TopMetal1", 1384.48, 700.0], ["TopMetal1", 1460.08, 700.0], ["TopMetal1", 1535.68, 700.0], ["TopMetal1", 1611.28, 700.0],
    ["TopMetal1", 1686.88, 700.0], ["TopMetal1", 1762.48, 700.0], ["TopMetal1", 1838.08, 700.0], ["TopMetal1", 1913.68, 700.0],
    ["TopMetal1", 1989.28, 700.0], ["TopMetal1", 23.68, 800.0], ["TopMetal1", 99.28, 800.0], ["TopMetal1", 174.88, 800.0],
    ["TopMetal1", 250.48, 800.0], ["TopMetal1", 326.08, 800.0], ["TopMetal1", 401.68, 800.0], ["TopMetal1", 477.28, 800.0],
    ["TopMetal1", 552.88, 800.0], ["TopMetal1", 628.48, 800.0], ["TopMetal1", 704.08, 800.0], ["TopMetal1", 779.68, 800.0],
    ["TopMetal1", 855.28, 800.0], ["TopMetal1", 930.88, 800.0], ["TopMetal1", 1006.48, 800.0], ["TopMetal1", 1082.08, 800.0],
    ["TopMetal1", 1157.68, 800.0], ["TopMetal1", 1233.28, 800.0], ["TopMetal1", 1308.88, 800.0], ["TopMetal1", 1384.48, 800.0],
    ["TopMetal1", 1460.08, 800.0], ["TopMetal1", 1535.68, 800.0], ["TopMetal1", 1611.28, 800.0], ["TopMetal1", 1686.88, 800.0],
    ["TopMetal1", 1762.48, 800.0], ["TopMetal1", 1838.08, 800.0], ["TopMetal1", 1913.68, 800.0], ["TopMetal1", 1989.28, 800.0],
    ["TopMetal1", 23.68, 900.0], ["TopMetal1", 99.28, 900.0], ["TopMetal1", 174.88, 900.0], ["TopMetal1", 250.48, 900.0],
    ["TopMetal1", 326.08, 900.0], ["TopMetal1", 401.68, 900.0], ["TopMetal1", 477.28, 900.0], ["TopMetal1", 552.88, 900.0],
    ["TopMetal1", 628.48, 900.0], ["TopMetal1", 704.08, 900.0], ["TopMetal1", 779.68, 900.0], ["TopMetal1", 855.28, 900.0],
    ["TopMetal1", 930.88, 900.0], ["TopMetal1", 1006.48, 900.0], ["TopMetal1", 1082.08, 900.0], ["TopMetal1", 1157.68, 900.0],
    ["TopMetal1", 1233.28, 900.0], ["TopMetal1", 1308.88, 900.0], ["TopMetal1", 1384.48, 900.0], ["TopMetal1", 1460.08, 900.0],
    ["TopMetal1", 1535.68, 900.0], ["TopMetal1", 1611.28, 900.0], ["TopMetal1", 1686.88, 900.0], ["TopMetal1", 1762.48, 900.0],
    ["TopMetal1", 1838.08, 900.0], ["TopMetal1", 1913.68, 900.0], ["TopMetal1", 1989.28, 900.0], ["TopMetal1", 23.68, 1000.0],
    ["TopMetal1", 99.28, 1000.0], ["TopMetal1", 174.88, 1000.0], ["TopMetal1", 250.48, 1000.0], ["TopMetal1", 326.08, 1000.0],
    ["TopMetal1", 401.68, 1000.0], ["TopMetal1", 477.28, 1000.0], ["TopMetal1", 552.88, 1000.0], ["TopMetal1", 628.48, 1000.0],
    ["TopMetal1", 704.08, 1000.0], ["TopMetal1", 779.68, 1000.0], ["TopMetal1", 855.28, 1000.0], ["TopMetal1", 930.88, 1000.0],
    ["TopMetal1", 1006.48, 1000.0], ["TopMetal1", 1082.08, 1000.0], ["TopMetal1", 1157.68, 1000.0], ["TopMetal1", 1233.28, 1000.0],
    ["TopMetal1", 1308.88, 1000.0], ["TopMetal1", 1384.48, 1000.0], ["TopMetal1", 1460.08, 1000.0], ["TopMetal1", 1535.68, 1000.0],
    ["TopMetal1", 1611.28, 1000.0], ["TopMetal1", 1686.88, 1000.0], ["TopMetal1", 1762.48, 1000.0], ["TopMetal1", 1838.08, 1000.0],
    ["TopMetal1", 1913.68, 1000.0], ["TopMetal1", 1989.28, 1000.0], ["TopMetal1", 23.68, 1100.0], ["TopMetal1", 99.28, 1100.0],
    ["TopMetal1", 174.88, 1100.0], ["TopMetal1", 250.48, 1100.0], ["TopMetal1", 326.08, 1100.0], ["TopMetal1", 401.68, 1100.0],
    ["TopMetal1", 477.28, 1100.0], ["TopMetal1", 552.88, 1100.0], ["TopMetal1", 628.48, 1100.0], ["TopMetal1", 704.08, 1100.0],
    ["TopMetal1", 779.68, 1100.0], ["TopMetal1", 855.28, 1100.0], ["TopMetal1", 930.88, 1100.0], ["TopMetal1", 1006.48, 1100.0],
    ["TopMetal1", 1082.08, 1100.0], ["TopMetal1", 1157.68, 1100.0], ["TopMetal1", 1233.28, 1100.0], ["TopMetal1", 1308.88, 1100.0],
    ["TopMetal1", 1384.48, 1100.0], ["TopMetal1", 1460.08, 1100.0], ["TopMetal1", 1535.68, 1100.0], ["TopMetal1", 1611.28, 1100.0],
    ["TopMetal1", 1686.88, 1100.0], ["TopMetal1", 1762.48, 1100.0], ["TopMetal1", 1838.08, 1100.0], ["TopMetal1", 1913.68, 1100.0],
    ["TopMetal1", 1989.28, 1100.0], ["TopMetal1", 23.68, 1200.0], ["TopMetal1", 99.28, 1200.0], ["TopMetal1", 174.88, 1200.0],
    ["TopMetal1", 250.48, 1200.0], ["TopMetal1", 326.08, 1200.0], ["TopMetal1", 401.68, 1200.0], ["TopMetal1", 477.28, 1200.0],
    ["TopMetal1", 552.88, 1200.0], ["TopMetal1", 628.48, 1200.0], ["TopMetal1", 704.08, 1200.0], ["TopMetal1", 779.68, 1200.0],
    ["TopMetal1", 855.28, 1200.0], ["TopMetal1", 930.88, 1200.0], ["TopMetal1", 1006.48, 1200.0], ["TopMetal1", 1082.08, 1200.0],
    ["TopMetal1", 1157.68, 1200.0], ["TopMetal1", 1233.28, 1200.0], ["TopMetal1", 1308.88, 1200.0], ["TopMetal1", 1384.48, 1200.0],
    ["TopMetal1", 1460.08, 1200.0], ["TopMetal1", 1535.68, 1200.0], ["TopMetal1", 1611.28, 1200.0], ["TopMetal1", 1686.88, 1200.0],
    ["TopMetal1", 1762.48, 1200.0], ["TopMetal1", 1838.08, 1200.0], ["TopMetal1", 1913.68, 1200.0], ["TopMetal1", 1989.28, 1200.0],
    ["TopMetal1", 23.68, 1300.0], ["TopMetal1", 99.28, 1300.0], ["TopMetal1", 174.88, 1300.0], ["TopMetal1", 250.48, 1300.0],
    ["TopMetal1", 326.08, 1300.0], ["TopMetal1", 401.68, 1300.0], ["TopMetal1", 477.28, 1300.0], ["TopMetal1", 552.88, 1300.0],
    ["TopMetal1", 628.48, 1300.0], ["TopMetal1", 704.08, 1300.0], ["TopMetal1", 779.68, 1300.0], ["TopMetal1", 855.28, 1300.0],
    ["TopMetal1", 930.88, 1300.0], ["TopMetal1", 1006.48, 1300.0], ["TopMetal1", 1082.08, 1300.0], ["TopMetal1", 1157.68, 1300.0],
    ["TopMetal1", 1233.28, 1300.0], ["TopMetal1", 1308.88, 1300.0], ["TopMetal1", 1384.48, 1300.0], ["TopMetal1", 1460.08, 1300.0],
    ["TopMetal1", 1535.68, 1300.0], ["TopMetal1", 1611.28, 1300.0], ["TopMetal1", 1686.88, 1300.0], ["TopMetal1", 1762.48, 1300.0],
    ["TopMetal1", 1838.08, 1300.0], ["TopMetal1", 1913.68, 1300.0], ["TopMetal1", 1989.28, 1300.0],
]
