# the 128 MHz speed grade: release 1.2's function on a layout of its own, with the base's modes, macros, crossings,
# decks and supply sources
include = "signoff/grodno128.limits.toml"
name = "grodno128"
design = "build/grade128/design.json"
patience = 4

[files]
synth = "build/grade128/synth/grodno.v"
def = "build/grade128/final/grodno.def"
gds = "build/grade128/final/grodno.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade128/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade128/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/grade128/bist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "sg13g2_IOPadIn"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
model = ["flow/views/sg13g2_io_pads.v"]

[[macro]]
name = "sg13g2_IOPadOut16mA"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
model = ["flow/views/sg13g2_io_pads.v"]

[[macro]]
name = "sg13g2_IOPadVdd"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
model = ["flow/views/sg13g2_io_pads.v"]

[[macro]]
name = "sg13g2_IOPadVss"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
model = ["flow/views/sg13g2_io_pads.v"]

[[macro]]
name = "sg13g2_IOPadIOVdd"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
model = ["flow/views/sg13g2_io_pads.v"]

[[macro]]
name = "sg13g2_IOPadIOVss"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
model = ["flow/views/sg13g2_io_pads.v"]

[[macro]]
name = "sg13g2_Corner"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
model = ["flow/views/sg13g2_io_pads.v"]

[[macro]]
name = "sg13g2_Filler200"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
model = ["flow/views/sg13g2_io_pads.v"]

[[macro]]
name = "sg13g2_Filler400"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
model = ["flow/views/sg13g2_io_pads.v"]

[[macro]]
name = "sg13g2_Filler2000"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
model = ["flow/views/sg13g2_io_pads.v"]

[[macro]]
name = "sg13g2_Filler4000"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
model = ["flow/views/sg13g2_io_pads.v"]

[[macro]]
name = "sg13g2_Filler10000"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
model = ["flow/views/sg13g2_io_pads.v"]

[[macro]]
name = "bondpad_70x70"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
lib = { slow = "flow/views/bondpad_70x70.lib", typical = "flow/views/bondpad_70x70.lib", fast = "flow/views/bondpad_70x70.lib" }
model = ["flow/views/bondpad_70x70.v"]

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[timing.macro_pin]]
name = ["u_pad_rpt_*.u_cell/pad", "u_pad_spi_miso.u_cell/pad", "u_pad_irq.u_cell/pad"]
reason = "the board load of 10 pF lies above the output pads' Liberty limit of capacitance but within their delay tables"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between clock domains on the scan chains"

[[inserted]]
hold = { scan_en = 0 }
stage = "layout"
reason = "scan flops and chains are added by the layout scripts; scan shares the video and report pads and adds no port"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_video_rx.wr_gray", "u_core.u_video_rx.rd_gray"]
reason = "video FIFO pointers in Gray code, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_video_rx.g_entry[*].word"]
reason = "FIFO words, read in clk only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_slave.toggle"]
reason = "SPI request toggle into clk through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.reg_addr", "u_core.u_spi_slave.reg_wdata", "u_core.u_spi_slave.held_write"]
reason = "request held in spi_sclk from its toggle until the next request, read in clk behind the synchronized toggle"

[[crossing]]
scheme = "other"
from = ["u_core.u_host_regs.reg_rdata"]
to = ["u_core.u_spi_slave.spi_miso"]
reason = "read data held in clk from the answer to a request until the next one, shifted out on spi_sclk after the dummy byte"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_slave.*"]
reason = "the SPI frame logic, its start flags included, is cleared by rst_n low or spi_cs_n high and released by the later of the rise of rst_n and the fall of spi_cs_n while spi_sclk is low, which is timed as recovery"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "asserted asynchronously, released through the reset synchronizers of clk and vid_clk"

[power]
sources.VDD = [["TopMetal2", 1467.0, 341.38], ["TopMetal1", 2470.94, 2311.0], ["TopMetal2", 1949.0, 2470.94],
               ["TopMetal2", 984.0, 2470.94], ["TopMetal1", 341.38, 1587.0]]
sources.VSS = [["TopMetal2", 1104.0, 353.38], ["TopMetal1", 2458.94, 501.0], ["TopMetal2", 1829.0, 2458.94],
               ["TopMetal2", 863.0, 2458.94], ["TopMetal1", 353.38, 1346.0]]

# the whole run takes the deck's extra rules too, which a release run over 10,000 cells leaves out
[decks]
extra_rules = true
# TM2.bR once more, with no shielding: the kit deck takes a gap between two wide lines as shielded by their own edges
own = ["scripts/tm2_wide_space.drc"]
