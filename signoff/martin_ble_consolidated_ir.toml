# Static IR drop of the derivative at the specification's SRAM current, 4 mA for each macro at 80 MHz (7.2 mW at
# 1.8 V). The assumption includes what the macro's Liberty gives, so each macro adds 7.2 mW less its Liberty power
# at 80 MHz with the workload's activity (2.23 mW for each 2 KB macro, SNR bank or bit table alike, 1.55 mW for the
# precoder memory).
# Only the ir check is run on this configuration, because the added power would stand in the power goal too.
include = "signoff/martin_ble_consolidated.toml"
name = "martin_ble_consolidated_ir"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.97
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.65
