# Coswig-DSP sign-off settings

[[mode]]
name = "func"
sdc = ["constraints/coswig_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/coswig_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/coswig_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/coswig_capture.sdc"]

# Pad views
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# SRAMs
# The models add the datasheet's pin rules to the kit's behaviour.
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"
model = ["tb/sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# Pin timing
[[timing.offset]]
name = ["u_core.u_adc.beat_fall_q*"]
reason = "The input pad's falling edge is 0.68 ns slower than its rising edge at the slow corner, so the falling-edge ADC capture registers sit up to 0.7 ns from the mean adc_clk arrival. Their data paths are lengthened with delay cells instead."

[[timing.macro_pin]]
name = ["u_pad_res_data_*/pad", "u_pad_res_clk/pad", "u_pad_res_frame/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_scan_out_*/pad"]
reason = "Every output drives the board's 10 pF, above the output pad's Liberty limit of 2.1 pF, while its delay tables reach 15 pF."

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["sweep_sync"]
reason = "Asynchronous sweep marker from the laser driver, sampled on adc_clk."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_adc.u_fifo.write_gray_q", "u_core.u_adc.u_fifo.read_gray_q"]
reason = "Gray-coded FIFO pointers, of which one bit changes per push or pop."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_adc.u_fifo.storage_q"]
reason = "A FIFO word is read only once the synchronized write pointer shows it written, and it stays unchanged until the read pointer passes it."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.write_toggle_q", "u_core.u_spi.read_toggle_q"]
reason = "Request toggles, each changing once per completed SPI word or read command."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.hold_address_q", "u_core.u_spi.hold_data_q"]
reason = "Held SPI request, taken into clk only on the edge that the synchronized toggle reports, and held until the next request."

[[crossing]]
scheme = "other"
from = ["u_core.u_spi.read_hold_q"]
reason = "Read data enters spi_sck with no synchronizer. It is written about 50 ns after the read command ends and holds still for the 350 ns or more until the SPI side loads it at the last edge of the dummy byte."

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_core.u_spi.u_select_sync.*"]
reason = "Chip select is synchronized into clk to tell whether a transfer began after reset."

[[crossing]]
scheme = "other"
from = ["spi_cs_n"]
to = ["u_core.u_spi.*"]
reason = "Chip select clears the SPI frame logic asynchronously. In SPI mode 0 it falls at least 30 ns before the first spi_sck edge and rises after the last one, so the clear is applied and released while spi_sck is idle."

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
modes = ["func", "bist"]
reason = "The SPI side has no reset synchronizer, since its clock runs only during transfers. rst_n clears its frame and request registers asynchronously, and a transfer counts only if spi_cs_n fell after reset ended, so the release comes while spi_sck is idle."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "Each clock domain releases the chip reset through its own reset_sync."

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "In test the reset synchronizers and the SPI frame clear are bypassed, so that scan controls every reset pin from rst_n, which the tester holds still while clk runs."

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flip-flops are swapped in and the four chains are stitched by location after synthesis."
