# the flat layout of about 55,000 cells and 7 SRAMs takes longer than the tools' default time-outs
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# pads
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# the kit's behavioral core, with the stuck-at cells of a +faults list on its read data
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/sram_fault_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/sram_fault_models.sv"]

[[timing.macro_pin]]
name = ["u_pad_rpt_*/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad"]
reason = "the 5 pF board load is above the output pads' Liberty max_capacitance (2.1 pF at 16 mA, 2.6 pF at 30 mA) and inside their delay tables (up to 15 and 30 pF)"

[[timing.macro_pin]]
name = ["*/u_macro/A_DOUT*"]
reason = "the SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 pF, a unit slip for the datasheet's 64 fF, which the SDC sets on these pins"

# tester pins in scan shift, held to the scan pins' share of the period
[[timing.port]]
name = ["rst_n", "scan_en", "spi_cs_n", "spi_mosi"]
modes = ["scan_shift"]
input_pct = [0.0, 25.0]

[[timing.port]]
name = ["spi_miso", "irq"]
modes = ["scan_shift"]
output_pct = [0.0, 25.0]

[[inserted]]
hold = { scan_en = 0 }
reason = "scan flops are swapped in after synthesis and stitched after placement, with lockup latches and the muxes that put the chain outputs on rpt_data in shift, so files.synth has none of them"
stage = "layout"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches, open while the launching clock is low, where a scan chain passes from one clock tree to another"

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_smp_fifo.wr_gray_q", "u_core.u_smp_fifo.wr_bin_q[4]", "u_core.u_smp_fifo.rd_gray_q", "u_core.u_smp_fifo.rd_bin_q[4]", "u_core.u_smp_fifo.overrun_toggle_q", "u_core.u_spi.req_toggle"]
reason = "Gray pointers of the sample FIFO (synthesis merged the top bit of each binary and Gray count), the overrun toggle and the SPI request toggle, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_smp_fifo.word_q"]
to = ["u_core.u_smp_fifo.out_i", "u_core.u_smp_fifo.out_q"]
reason = "FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.req_addr", "u_core.u_spi.req_data", "u_core.u_spi.req_write"]
reason = "SPI holding registers, held from the request toggle until the core has taken them through its synchronizer"

[[crossing]]
scheme = "other"
from = ["u_core.u_regs.rd_addr", "u_core.u_regs.rd_data"]
to = ["u_core.u_spi.shift_q"]
reason = "read address and data that the core holds between requests; the SPI shift register loads them at the first bit of the next frame, which the host starts only after the read request has been served"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_clk_rst.*"]
modes = ["func", "mbist"]
reason = "the pin reset, released through the two-flop reset synchronizers of the core and sample domains"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
modes = ["func", "mbist"]
reason = "the SPI port has no synchronizer because its clock runs only inside frames; rst_n clears its armed flag and holding registers directly; the constraints bound rst_n by a maximum delay from the pin with no hold check and no relation to spi_sck, and the release is safe because the first rising spi_sck edge of a frame comes at least 100 ns after rst_n rises (Interface, section Resets)"
