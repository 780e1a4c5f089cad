# ==============================================================================
# bmc_eco.toml    Sign-off configuration of the port-retargeting ECO
# ==============================================================================

include  = ["signoff/bmc_eco.limits.toml", "signoff/bmc.limits.toml"]
design   = "design.json"
patience = 4

# The ECO is proved against the base's final netlist, not its synthesis
[files]
synth = "build/bmc/final.v"
odb   = "build/bmc_eco/final.odb"
gds   = "build/bmc_eco/final.gds"

# ------------------------------------------------------------------------------
# Frozen
# ------------------------------------------------------------------------------

# Pins other than the coefficient stream keep their edge, place and shape.
# The macros' placement is held by an own check, since placement here would
# hold every cell.
[frozen]
start  = "build/bmc/final.odb"
keep   = ["logic", "clock_tree", "outline", "pins", "pin_order"]
except = ["coef_*"]
reason = "the coefficient stream moves from the north edge to the east edge, where the band combiner will face the block"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The kit's models print every access, so the bench uses quiet models with the
# same pins and timing. The abstracts are the flow's copies, whose inputs
# carry antenna gate area (flow/antenna_lef.awk).
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/bmc/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v", "tb/models/sram_1rw1r_model.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "build/bmc/lib/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v", "tb/models/sram_1rw1r_model.v"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bmc_eco_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bmc_eco_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/bmc_eco_capture.sdc"]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_capture.frame_ready"]
to     = ["u_sequencer.u_ready0_sync.stage1", "u_sequencer.u_ready1_sync.stage1"]
reason = "frame-ready of each half, band to core through bmc_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_sequencer.frame_ack"]
to     = ["u_capture.u_ack0_sync.stage1", "u_capture.u_ack1_sync.stage1"]
reason = "acknowledge of each half, core to band through bmc_sync"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes  = ["func"]
reason = "core reset, released through bmc_reset_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_band_n"]
to     = ["u_band_reset_core.stage1"]
modes  = ["func"]
reason = "band reset as the core sees it, taken as data at both edges by a bmc_sync of clk_core that only the core reset clears"

[[crossing]]
scheme = "reset"
from   = ["rst_band_n"]
to     = ["u_band_reset.stage1", "u_band_reset.stage2"]
modes  = ["func"]
reason = "band reset, released through bmc_reset_sync"

# Test modes pass the reset pins straight to the flops
[[crossing]]
scheme = "other"
from   = ["rst_band_n", "rst_core_n"]
modes  = ["shift", "capture"]
reason = "in the test modes the reset synchronizers are bypassed and each reset pin clears only the flops of its own clock, so the shift and capture constraints time it as an input of that clock, with recovery and removal checked against its 10 ns budget; in the test modes the core's band-reset synchronizer takes rst_core_n as data, so rst_band_n reaches no core flop"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# The base's final netlist already holds the chains, so equivalence compares
# them too, and only the comparison with the RTL holds the test ports
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "synthesis"
reason = "the base flow replaced the flops by scan flops and stitched the chains after placement"

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["*.u_macro/addr0", "*.u_macro/addr1", "*.u_macro/wmask0"]
reason = "the SRAM view limits these inputs to 0.04 ns, which no kit cell drives at the slow corner, so the SDC's 0.75 ns holds them"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The chip feeds each met5 strap at its west and east end
[power]
workload = "test=workload"
sources.VPWR = [
    ["met5", 0.80, 38.08], ["met5", 3102.36, 38.08],
    ["met5", 0.80, 65.28], ["met5", 3102.36, 65.28],
    ["met5", 0.80, 92.48], ["met5", 3102.36, 92.48],
    ["met5", 0.80, 119.68], ["met5", 3102.36, 119.68],
    ["met5", 0.80, 146.88], ["met5", 3102.36, 146.88],
    ["met5", 0.80, 174.08], ["met5", 3102.36, 174.08],
    ["met5", 0.80, 201.28], ["met5", 3102.36, 201.28],
    ["met5", 0.80, 228.48], ["met5", 3102.36, 228.48],
    ["met5", 0.80, 255.68], ["met5", 3102.36, 255.68],
    ["met5", 0.80, 282.88], ["met5", 3102.36, 282.88],
    ["met5", 0.80, 310.08], ["met5", 3102.36, 310.08],
    ["met5", 0.80, 337.28], ["met5", 3102.36, 337.28],
    ["met5", 0.80, 364.48], ["met5", 3102.36, 364.48],
    ["met5", 0.80, 391.68], ["met5", 3102.36, 391.68],
    ["met5", 0.80, 418.88], ["met5", 3102.36, 418.88],
    ["met5", 0.80, 446.08], ["met5", 3102.36, 446.08],
    ["met5", 0.80, 473.28], ["met5", 3102.36, 473.28],
    ["met5", 0.80, 500.48], ["met5", 3102.36, 500.48],
    ["met5", 0.80, 527.68], ["met5", 3102.36, 527.68],
    ["met5", 0.80, 554.88], ["met5", 3102.36, 554.88],
    ["met5", 0.80, 582.08], ["met5", 3102.36, 582.08],
    ["met5", 0.80, 609.28], ["met5", 3102.36, 609.28],
    ["met5", 0.80, 636.48], ["met5", 3102.36, 636.48],
    ["met5", 0.80, 663.68], ["met5", 3102.36, 663.68],
    ["met5", 0.80, 690.88], ["met5", 3102.36, 690.88],
    ["met5", 0.80, 718.08], ["met5", 3102.36, 718.08],
    ["met5", 0.80, 745.28], ["met5", 3102.36, 745.28],
    ["met5", 0.80, 772.48], ["met5", 3102.36, 772.48],
    ["met5", 0.80, 799.68], ["met5", 3102.36, 799.68],
    ["met5", 0.80, 826.88], ["met5", 3102.36, 826.88],
    ["met5", 0.80, 854.08], ["met5", 3102.36, 854.08],
    ["met5", 0.80, 881.28], ["met5", 3102.36, 881.28],
    ["met5", 0.80, 908.48], ["met5", 3102.36, 908.48],
    ["met5", 0.80, 935.68], ["met5", 3102.36, 935.68],
    ["met5", 0.80, 962.88], ["met5", 3102.36, 962.88],
    ["met5", 0.80, 990.08], ["met5", 3102.36, 990.08],
    ["met5", 0.80, 1017.28], ["met5", 3102.36, 1017.28],
    ["met5", 0.80, 1044.48], ["met5", 3102.36, 1044.48],
    ["met5", 0.80, 1071.68], ["met5", 3102.36, 1071.68],
    ["met5", 0.80, 1098.88], ["met5", 3102.36, 1098.88],
    ["met5", 0.80, 1126.08], ["met5", 3102.36, 1126.08],
    ["met5", 0.80, 1153.28], ["met5", 3102.36, 1153.28],
    ["met5", 0.80, 1180.48], ["met5", 3102.36, 1180.48],
    ["met5", 0.80, 1207.68], ["met5", 3102.36, 1207.68],
    ["met5", 0.80, 1234.88], ["met5", 3102.36, 1234.88],
    ["met5", 0.80, 1262.08], ["met5", 3102.36, 1262.08],
    ["met5", 0.80, 1289.28], ["met5", 3102.36, 1289.28],
    ["met5", 0.80, 1316.48], ["met5", 3102.36, 1316.48],
    ["met5", 0.80, 1343.68], ["met5", 3102.36, 1343.68],
    ["met5", 0.80, 1370.88], ["met5", 3102.36, 1370.88],
    ["met5", 0.80, 1398.08], ["met5", 3102.36, 1398.08],
    ["met5", 0.80, 1425.28], ["met5", 3102.36, 1425.28],
    ["met5", 0.80, 1452.48], ["met5", 3102.36, 1452.48],
    ["met5", 0.80, 1479.68], ["met5", 3102.36, 1479.68],
    ["met5", 0.80, 1506.88], ["met5", 3102.36, 1506.88],
    ["met5", 0.80, 1534.08], ["met5", 3102.36, 1534.08],
    ["met5", 0.80, 1561.28], ["met5", 3102.36, 1561.28],
    ["met5", 0.80, 1588.48], ["met5", 3102.36, 1588.48],
    ["met5", 0.80, 1615.68], ["met5", 3102.36, 1615.68],
    ["met5", 0.80, 1642.88], ["met5", 3102.36, 1642.88],
    ["met5", 0.80, 1670.08], ["met5", 3102.36, 1670.08],
    ["met5", 0.80, 1697.28], ["met5", 3102.36, 1697.28],
    ["met5", 0.80, 1724.48], ["met5", 3102.36, 1724.48],
    ["met5", 0.80, 1751.68], ["met5", 3102.36, 1751.68],
    ["met5", 0.80, 1778.88], ["met5", 3102.36, 1778.88],
    ["met5", 0.80, 1806.08], ["met5", 3102.36, 1806.08],
    ["met5", 0.80, 1833.28], ["met5", 3102.36, 1833.28],
    ["met5", 0.80, 1860.48], ["met5", 3102.36, 1860.48],
    ["met5", 0.80, 1887.68], ["met5", 3102.36, 1887.68],
    ["met5", 0.80, 1914.88], ["met5", 3102.36, 1914.88],
]
sources.VGND = [
    ["met5", 0.80, 24.48], ["met5", 3102.36, 24.48],
    ["met5", 0.80, 51.68], ["met5", 3102.36, 51.68],
    ["met5", 0.80, 78.88], ["met5", 3102.36, 78.88],
    ["met5", 0.80, 106.08], ["met5", 3102.36, 106.08],
    ["met5", 0.80, 133.28], ["met5", 3102.36, 133.28],
    ["met5", 0.80, 160.48], ["met5", 3102.36, 160.48],
    ["met5", 0.80, 187.68], ["met5", 3102.36, 187.68],
    ["met5", 0.80, 214.88], ["met5", 3102.36, 214.88],
    ["met5", 0.80, 242.08], ["met5", 3102.36, 242.08],
    ["met5", 0.80, 269.28], ["met5", 3102.36, 269.28],
    ["met5", 0.80, 296.48], ["met5", 3102.36, 296.48],
    ["met5", 0.80, 323.68], ["met5", 3102.36, 323.68],
    ["met5", 0.80, 350.88], ["met5", 3102.36, 350.88],
    ["met5", 0.80, 378.08], ["met5", 3102.36, 378.08],
    ["met5", 0.80, 405.28], ["met5", 3102.36, 405.28],
    ["met5", 0.80, 432.48], ["met5", 3102.36, 432.48],
    ["met5", 0.80, 459.68], ["met5", 3102.36, 459.68],
    ["met5", 0.80, 486.88], ["met5", 3102.36, 486.88],
    ["met5", 0.80, 514.08], ["met5", 3102.36, 514.08],
    ["met5", 0.80, 541.28], ["met5", 3102.36, 541.28],
    ["met5", 0.80, 568.48], ["met5", 3102.36, 568.48],
    ["met5", 0.80, 595.68], ["met5", 3102.36, 595.68],
    ["met5", 0.80, 622.88], ["met5", 3102.36, 622.88],
    ["met5", 0.80, 650.08], ["met5", 3102.36, 650.08],
    ["met5", 0.80, 677.28], ["met5", 3102.36, 677.28],
    ["met5", 0.80, 704.48], ["met5", 3102.36, 704.48],
    ["met5", 0.80, 731.68], ["met5", 3102.36, 731.68],
    ["met5", 0.80, 758.88], ["met5", 3102.36, 758.88],
    ["met5", 0.80, 786.08], ["met5", 3102.36, 786.08],
    ["met5", 0.80, 813.28], ["met5", 3102.36, 813.28],
    ["met5", 0.80, 840.48], ["met5", 3102.36, 840.48],
    ["met5", 0.80, 867.68], ["met5", 3102.36, 867.68],
    ["met5", 0.80, 894.88], ["met5", 3102.36, 894.88],
    ["met5", 0.80, 922.08], ["met5", 3102.36, 922.08],
    ["met5", 0.80, 949.28], ["met5", 3102.36, 949.28],
    ["met5", 0.80, 976.48], ["met5", 3102.36, 976.48],
    ["met5", 0.80, 1003.68], ["met5", 3102.36, 1003.68],
    ["met5", 0.80, 1030.88], ["met5", 3102.36, 1030.88],
    ["met5", 0.80, 1058.08], ["met5", 3102.36, 1058.08],
    ["met5", 0.80, 1085.28], ["met5", 3102.36, 1085.28],
    ["met5", 0.80, 1112.48], ["met5", 3102.36, 1112.48],
    ["met5", 0.80, 1139.68], ["met5", 3102.36, 1139.68],
    ["met5", 0.80, 1166.88], ["met5", 3102.36, 1166.88],
    ["met5", 0.80, 1194.08], ["met5", 3102.36, 1194.08],
    ["met5", 0.80, 1221.28], ["met5", 3102.36, 1221.28],
    ["met5", 0.80, 1248.48], ["met5", 3102.36, 1248.48],
    ["met5", 0.80, 1275.68], ["met5", 3102.36, 1275.68],
    ["met5", 0.80, 1302.88], ["met5", 3102.36, 1302.88],
    ["met5", 0.80, 1330.08], ["met5", 3102.36, 1330.08],
    ["met5", 0.80, 1357.28], ["met5", 3102.36, 1357.28],
    ["met5", 0.80, 1384.48], ["met5", 3102.36, 1384.48],
    ["met5", 0.80, 1411.68], ["met5", 3102.36, 1411.68],
    ["met5", 0.80, 1438.88], ["met5", 3102.36, 1438.88],
    ["met5", 0.80, 1466.08], ["met5", 3102.36, 1466.08],
    ["met5", 0.80, 1493.28], ["met5", 3102.36, 1493.28],
    ["met5", 0.80, 1520.48], ["met5", 3102.36, 1520.48],
    ["met5", 0.80, 1547.68], ["met5", 3102.36, 1547.68],
    ["met5", 0.80, 1574.88], ["met5", 3102.36, 1574.88],
    ["met5", 0.80, 1602.08], ["met5", 3102.36, 1602.08],
    ["met5", 0.80, 1629.28], ["met5", 3102.36, 1629.28],
    ["met5", 0.80, 1656.48], ["met5", 3102.36, 1656.48],
    ["met5", 0.80, 1683.68], ["met5", 3102.36, 1683.68],
    ["met5", 0.80, 1710.88], ["met5", 3102.36, 1710.88],
    ["met5", 0.80, 1738.08], ["met5", 3102.36, 1738.08],
    ["met5", 0.80, 1765.28], ["met5", 3102.36, 1765.28],
    ["met5", 0.80, 1792.48], ["met5", 3102.36, 1792.48],
    ["met5", 0.80, 1819.68], ["met5", 3102.36, 1819.68],
    ["met5", 0.80, 1846.88], ["met5", 3102.36, 1846.88],
    ["met5", 0.80, 1874.08], ["met5", 3102.36, 1874.08],
    ["met5", 0.80, 1901.28], ["met5", 3102.36, 1901.28],
    ["met5", 0.80, 1928.48], ["met5", 3102.36, 1928.48],
]
