include = "signoff/klang_tfp.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/klang_tfp/1_2_yosys.v"
odb = "build/klang_tfp/final.odb"
gds = "build/klang_tfp/final.gds"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/bist.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/capture.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# test pins carry no specification budget; these entries state the SDC's own
[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_ns = [0.0, 0.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift", "capture"]
input_ns = [15.0, 20.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift", "capture"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_en"
modes = ["capture"]
input_ns = [5.0, 10.0]

[[timing.port]]
name = "fe_clk"
modes = ["shift", "capture"]
input_ns = [15.0, 20.0]

[[timing.port]]
name = "fe_frame"
modes = ["shift", "capture"]
input_ns = [15.0, 20.0]

[[timing.port]]
name = "fe_data*"
modes = ["shift", "capture"]
input_ns = [15.0, 20.0]

[[timing.port]]
name = "rst_n"
modes = ["shift", "capture"]
input_ns = [15.0, 20.0]

[[timing.port]]
name = "spi_sck"
modes = ["shift", "capture"]
input_ns = [15.0, 20.0]

[[timing.port]]
name = "spi_csn"
modes = ["shift", "capture"]
input_ns = [15.0, 20.0]

[[timing.port]]
name = "spi_mosi"
modes = ["shift", "capture"]
input_ns = [15.0, 20.0]

[[timing.port]]
name = "fe_sym*"
modes = ["shift", "capture"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "fe_sym_stb"
modes = ["shift", "capture"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "fe_freq*"
modes = ["shift", "capture"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "fe_listen"
modes = ["shift", "capture"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "irq"
modes = ["shift", "capture"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "spi_miso"
modes = ["shift", "capture"]
output_ns = [0.0, 10.0]

# power over one full-load capture period, after the learn captures
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"
# the I/O supply runs only in the pad ring and has no block pin; it is fed at the exit straps of its four
# IOVDD and four IOVSS bond pads, whose centres the pad stage places here for the committed floorplan
sources.IOVDD = [["TopMetal2", 2858.50, 1622.00], ["TopMetal2", 1971.00, 2360.50], ["TopMetal2", 143.50, 1637.00], ["TopMetal2", 1971.00, 143.50]]
sources.IOVSS = [["TopMetal2", 2858.50, 1992.00], ["TopMetal2", 2440.00, 2360.50], ["TopMetal2", 143.50, 1992.00], ["TopMetal2", 2440.00, 143.50]]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock domain or edge, added by the chain stage"

# clock-domain crossings and asynchronous inputs (Klang-TFP specification, Clocks and Resets)
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture"]
reason = "in the capture cycle the tester drives rst_n with an input delay on clk, test_mode bypasses the reset synchronizers, and its recovery and removal at every register are timed"
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_clk_reset.*", "u_core.u_fe_reset.*"]
reason = "rst_n is released through a two-stage reset synchronizer in the clk and fe_clk domains"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_target.*"]
reason = "spi_target takes rst_n directly, because spi_sck is idle whenever rst_n changes"

[[crossing]]
scheme = "synchroniser"
from = ["spi_csn"]
to = ["u_core.u_csn_sync.stage1"]
reason = "the end of an SPI transfer reaches the clk domain through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link_rx.wr_gray", "u_core.u_link_rx.wr_count[3]", "u_core.u_raw_ctrl.rd_gray", "u_core.u_raw_ctrl.rd_count[3]"]
reason = "Gray-coded pointers of the link FIFO; the top bit of each binary count equals the Gray top bit and synthesis keeps one register for both"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_target.req_toggle", "u_core.u_reg_file.ack_toggle", "u_core.u_reg_file.ack_rdata"]
reason = "toggle handshake between spi_sck and clk; the read data is loaded one clk cycle before the acknowledge toggles and then held, so each bit settles no later than the toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_link_rx.fifo_entry"]
reason = "link FIFO words, read only at entries that the synchronized write pointer shows as written"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_target.req_addr", "u_core.u_spi_target.req_wdata", "u_core.u_spi_target.req_write"]
reason = "SPI request fields, held from before the request toggles until its acknowledge returns"

[[timing.macro_pin]]
name = ["g_pad_fe_sym*.u_pad/pad", "g_pad_fe_freq*.u_pad/pad", "g_pad_scan_out*.u_pad/pad", "u_pad_fe_sym_stb/pad", "u_pad_fe_listen/pad", "u_pad_irq/pad", "u_pad_spi_miso/pad"]
reason = "the output pads drive the board's 10 pF, beyond their Liberty limits of 2.1 to 6.5 pF and 1.2 ns, within the range of their delay tables"
