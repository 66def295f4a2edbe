include = ["signoff/corsica_bpm.limits.toml", "signoff/corsica_bpm_low_power.limits.toml", "signoff/corsica_bpm_compact.limits.toml"]
name = "corsica_bpm-release14"
design = "release14/design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/corsica_bpm/release14/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/corsica_bpm/release14_eco/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/corsica_bpm/release14_eco/6_final.gds"

# release 1.4 keeps release 1.3's outline and pins; the chip keeps release
# 1.0's pin edges and order, which releases 1.1 to 1.3 keep
[frozen]
start = "build/flow/results/ihp-sg13g2/corsica_bpm/base/6_final.odb"
keep = ["pin_order"]
reason = "the chip's floorplan keeps release 1.0's pin edges and order, which releases 1.1 and 1.2 keep; release 1.3's smaller outline moves the pins along their edges and the chip takes its new abstract"

# rst_n straight from the pin in test mode, which the main bench never drives
[[extra_bench]]
top = "reset_bypass_tb"
files = ["lowpower/bench/reset_bypass_tb.sv"]
plusargs = ["+test=reset_bypass"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis"

# scan chain ends in operation follow their last registers and nothing reads them
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
# clock domain crossings between clk and hclk, which keep no fixed phase
[[crossing]]
scheme = "synchroniser"
from = ["bridge.ack", "bridge.req"]
reason = "the bridge handshake levels, each taken through two flip-flops on the far clock"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["core_reset.request_sync.first"]
modes = ["func"]
reason = "rst_n is synchronized for assertion and release; scan shift drives the core reset from the pin"

[[crossing]]
scheme = "reset"
from = ["core_reset.reset_n"]
to = ["bridge.core_reset_sync.first"]
reason = "the bus side sees the core reset through two hclk flip-flops"

[[crossing]]
scheme = "other"
from = ["bridge.core_wdata", "bridge.core_address"]
to = ["calibration.gain_table.write_data_pin", "lookup.energy_table.write_data_pin", "samples.stage_blank", "samples.stage_word"]
reason = "registers that load every cycle: the table wrappers' SRAM data pins and the capture read pipeline; the write enable or valid bit that travels beside them follows from the request synchronizer, and the payload holds from the request until the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["bridge.core_address", "bridge.core_wdata", "bridge.core_write"]
reason = "bus payload, loaded with the request and held until the acknowledge; the core reads it only after the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["bridge.bus_rdata", "bridge.held_error"]
reason = "read data and response, loaded before the acknowledge rises and held until the next request; the slave reads them only after the acknowledge synchronizer"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]"]
reason = "only 32-bit transfers are supported, so address bits 1 and 0 are ignored, and an address phase needs only htrans[1] (NONSEQ and SEQ are taken alike)"
