# Owyhee-RTR chip, sign-off configuration
include = "signoff/owyhee_rtr.limits.toml"
design = "design.json"

# The tester drives the four scan clocks from one time base with fixed offsets.
related_clocks = [["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]]

[files]
synth = "build/flow/synth/owyhee_rtr.v"
def = "build/flow/results/ihp-sg13g2/owyhee_rtr/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/owyhee_rtr/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/owyhee_rtr_func.sdc"]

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

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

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
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the pad reset is asynchronous and reaches each domain through its own reset synchroniser"
