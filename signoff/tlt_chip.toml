include = "signoff/tlt_chip.limits.toml"
design = "designs/tlt_chip.json"

# A whole chip with six tiles, six SRAMs and a pad ring takes its decks several times a block's time
patience = 4

[vars]
database = "final"

[files]
synth = "build/tlt_chip/1_synth.v"
odb = "build/tlt_chip/$database.odb"
gds = "build/tlt_chip/final.gds"

# Corners, with the pads' Liberty beside the cells'
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Functional mode and scan shift
[[mode]]
name = "func"
sdc = ["constraints/tlt_chip.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tlt_chip.shift.sdc"]

# Status outputs, read by the board as static levels
[[timing.port]]
name = "fe_gain*"
modes = ["func"]
output_ns = [0.0, 0.0]

[[timing.port]]
name = "pps"
modes = ["func"]
output_ns = [0.0, 0.0]

[[timing.port]]
name = "lock"
modes = ["func"]
output_ns = [0.0, 0.0]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.0]

# Tester timing while the chains shift: inputs change from 5 ns after the clk edge, later than the clock's
# insertion, and outputs are strobed 10 ns before the next edge
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [5.0, 10.0]
output_ns = [0.0, 10.0]

# Output pads driving the board's 10 pF, beyond their Liberty capacitance and slew limits but inside their tables
[[timing.macro_pin]]
name = ["u_pad_e*.g_strong.u_cell/pad", "u_pad_n*.g_weak.u_cell/pad"]
reason = "the kit's output pads carry limits of 0.7 to 2.6 pF and 1.2 ns, below any board load, while their delay tables reach 10 to 30 pF"

# Memories and the hardened channel tile
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "tlt_channel"
lef = "build/tlt_channel/abstract/tlt_channel.lef"
gds = "build/tlt_channel/final.gds"
lib = { slow = "build/tlt_channel/abstract/tlt_channel_slow.lib", typical = "build/tlt_channel/abstract/tlt_channel_typ.lib", fast = "build/tlt_channel/abstract/tlt_channel_fast.lib" }

# Clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_reset.stage1", "u_core.u_reset.stage2", "u_core.u_rx.u_adc_reset.stage1", "u_core.u_rx.u_adc_reset.stage2"]
modes = ["func"]
reason = "the chip reset pin, asserted asynchronously and released through the core and ADC-domain reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["u_core.u_rx.adc_reset_busy"]
reason = "the core's ADC-domain reset request, asserted asynchronously and released through the ADC-domain reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.frame_busy"]
to = ["u_core.u_regs.u_frame_sync.stage1"]
reason = "the SPI frame flag, one bit, set on the frame's first spi_sclk edge and cleared by spi_cs_n"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rx.u_fifo.g_sync[*].u_sync.d"]
reason = "the ADC FIFO's Gray write pointer, one bit changing per write"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.req_toggle", "u_core.u_spi.read_late"]
reason = "the SPI request toggle and late flag, one bit each"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_regs.ack_toggle"]
reason = "the read acknowledge toggle, one bit"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_rx.u_fifo.words"]
to = ["u_core.u_rx.rx_i", "u_core.u_rx.rx_q"]
reason = "FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.req_addr", "u_core.u_spi.req_wdata", "u_core.u_spi.read_frame"]
reason = "request fields, held from the request toggle until the frame ends"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.rd_data"]
to = ["u_core.u_spi.req_wdata", "u_core.u_spi.spi_miso"]
reason = "read data, held from before the acknowledge toggle until the next request"

[[crossing]]
scheme = "other"
from = ["adc_i"]
to = ["u_core.g_channel[*].u_channel.scan_in"]
reason = "scan_en holds every tile register on its functional input in this mode, so the chain heads on adc_i[3:0] are not read"

# Lockup latches that the scan stitch puts where a test-multiplexed clock tree's run of registers enters the core tree
[[allow]]
what = "latch"
names = ["scan_lockup_adc", "scan_lockup_spi"]
reason = "scan lockup latches, transparent while the launching tree's clock is low, so that the next register takes the data half a shift period later"

# Scan chains added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "the flow swaps every register for a scan register and stitches four chains after global placement, between each chain's last tile and its DAC pin multiplexer, so dac_data[3:0] show a different chain end while test_mode is 1"
