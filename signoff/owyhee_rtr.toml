# Owyhee-RTR chip, sign-off configuration
include = "signoff/owyhee_rtr.limits.toml"
design = "design.json"

# The die is 3 mm square and its DRC extra rule sets run flat on one thread
# each: every tool gets three times its usual time.
patience = 3

# The tester drives the four scan clocks from one time base with fixed offsets.
related_clocks = [["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]]

[files]
synth = "build/flow/synth/owyhee_rtr.v"
def = "build/flow/results/ihp-sg13g2/owyhee_rtr/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/owyhee_rtr/base/6_final.gds"

# Cell views with the pad ring's beside the kit's
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/owyhee_rtr_func.sdc", "constraints/owyhee_rtr_func_layout.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/owyhee_rtr_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/owyhee_rtr_capture.sdc"]

# Corners, with the pad ring's Liberty beside the kit's cells
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Schedule banks and histogram halves
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = "tb/sram_models.sv"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = "tb/sram_models.sv"

# Board drivers and design rules
[timing]
max_fanout = 8

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"

# The board's 10 pF lies above the output pads' own capacitance limit, though
# within their delay tables.
[[timing.macro_pin]]
name = ["u_pad_res_clk/pad", "u_pad_res_valid/pad", "u_pad_res_data_*/pad", "u_pad_spi_miso/pad"]
reason = "the board loads every output pad with 10 pF, above the pad's Liberty limit but inside its tables"

# Scan, added by the flow after the floorplan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["res_data[0]", "res_data[1]", "res_data[2]", "res_data[3]", "res_data[4]", "res_data[5]", "res_data[6]", "res_data[7]"]
stage = "layout"
reason = "scan flops and chains are swapped in and stitched after the floorplan, and each chain ends on a scan-out mux input"

# Crossings
# The SPI slave's request side clears on the pad reset itself. It is released
# while spi_sclk is idle, or while the slave is held clear after a frame that
# the reset overlapped.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_regs.u_slave.request_*", "u_core.u_spi_regs.u_slave.u_ack_sync.*", "u_core.u_spi_regs.armed"]
modes = ["func"]
reason = "the request registers clear on rst_n and are released while spi_sclk idles or while armed holds the slave clear, and their gated clocks pulse only after the eighth bit of a frame; armed clears only while rst_n and spi_csn are both low, and at the release its data input is the synchronised spi_csn, which is still low unless spi_csn fell within two core cycles, so it keeps its value"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the pad reset is asynchronous and reaches each domain through a reset synchroniser of its own"

[[crossing]]
scheme = "reset"
from = ["u_core.u_core_reset_sync.stage2", "u_core.u_spi_regs.u_reg_file.g_setting[1].g_word.word[8]",
        "u_core.u_evt_intake.u_evt_reset_sync.stage2"]
modes = ["func"]
reason = "the core reset and evt_soft_reset enter the event domain, and the event reset enters the core, each through a reset synchroniser of the receiving domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_evt_intake.tick_gray", "u_core.u_evt_intake.held_gray",
        "u_core.u_evt_intake.u_fifo.write_gray", "u_core.u_evt_intake.u_fifo.read_gray"]
reason = "Gray counts of the event domain and the FIFO pointers, two flops a bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_regs.u_slave.request_toggle", "u_core.u_spi_regs.u_reg_file.ack_toggle"]
reason = "the register file's request and acknowledge toggles"

[[crossing]]
scheme = "synchroniser"
from = ["spi_csn"]
to = ["u_core.u_spi_regs.u_csn_sync.*"]
modes = ["func"]
reason = "the select pin arms the slave after a reset once the core has seen it high"

[[crossing]]
scheme = "other"
from = ["spi_csn"]
to = ["u_core.u_spi_regs.armed"]
modes = ["func"]
reason = "spi_csn high holds armed's clear off; when spi_csn rises and releases the clear, armed's data input is the synchronised spi_csn, still low for two core cycles, so armed keeps its value and is set only through the synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_evt_intake.u_fifo.g_row[*].word"]
reason = "FIFO words are read only after the synchronised write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_regs.u_slave.request_read", "u_core.u_spi_regs.u_slave.request_address",
        "u_core.u_spi_regs.u_slave.request_data"]
reason = "the slave holds its request until the core has taken it on the synchronised request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_regs.u_reg_file.read_data"]
reason = "the core holds read data once its acknowledge toggles, and the slave loads them only when the synchronised acknowledge matches"

[[crossing]]
scheme = "other"
from = ["u_core.u_spi_regs.armed"]
modes = ["func"]
reason = "armed rises only while spi_csn holds the slave clear, so it never releases the slave by itself, and it falls only while rst_n and spi_csn are both low, when the slave is already held clear"
