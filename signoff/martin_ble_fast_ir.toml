# Static IR drop of the fast grade at the specification's SRAM current, 5 mA for each macro at 100 MHz (9.0 mW at
# 1.8 V). The assumption includes what the macro's Liberty gives, so each macro adds 9.0 mW less its Liberty power
# in the 100 MHz workload run (2.78 mW for an SNR bank, 1.89 mW for a bit table, 1.93 mW for the precoder memory).
# Only the ir check is run on this configuration, because the added power would stand in the power goal too.
include = "signoff/martin_ble_fast.toml"
name = "martin_ble_fast_ir"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.22
macro_mw.sky130_sram_1kbyte_1rw1r_8x1024_8 = 7.11
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 7.07
