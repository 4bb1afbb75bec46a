# Chenille-TLT chip: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 7.0

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.14
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]

# ADC forwarded clock
[[timing.clock]]
name = "adc_clk"
modes = ["func"]
period_ns = 28.57
uncertainty_ns = [0.05, 0.21]

# SPI clock
[[timing.clock]]
name = "spi_sclk"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.21]

# DAC forwarded clock, clk divided by 4
[[timing.clock]]
name = "dac_clk"
modes = ["func"]
period_ns = 28.57
uncertainty_ns = [0.05, 0.21]

# any other clock, such as a test multiplexer's output
[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.21]

# board drive and load on every pad
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

# ADC data against adc_clk at its pin
[[timing.port]]
name = "adc_i*"
modes = ["func"]
input_ns = [2.0, 14.0]
against = "pin"

[[timing.port]]
name = "adc_q*"
modes = ["func"]
input_ns = [2.0, 14.0]
against = "pin"

# DAC data against both edges of dac_clk
[[timing.port]]
name = "dac_data*"
modes = ["func"]
output_ns = [-2.0, 6.0]
both_edges = true
against = "pin"

# SPI against spi_sclk
[[timing.port]]
name = "spi_mosi"
modes = ["func"]
input_ns = [0.0, 45.0]
against = "pin"

[[timing.port]]
name = "spi_cs_n"
modes = ["func"]
input_ns = [0.0, 45.0]
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [0.0, 45.0]
against = "pin"

# sustained sample rate and fixed latencies, from the workload run
[[goal]]
figure = "bench_cycles_per_sample"
max = 4.0

[[goal]]
figure = "bench_rx_latency_cycles"
max = 8

[[goal]]
figure = "bench_steer_latency_cycles"
max = 20

[[goal]]
figure = "bench_tx_latency_cycles"
max = 5

# Outline fixed at RTL freeze: core 1,995.84 um square at 52% utilization, die 2,721.60 um square
[[goal]]
figure = "die_area_um2"
max = 7407107
