# Maule-TRG sign-off limits, from the specification

kind = "block"
kit = "sky130hd"

# Planned size for the size check, which allows 1.5 times it: twice the first estimate of 38,000 cells
cells = 76000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# Each SRAM is taken as 6 mW for power and static IR drop
[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0

# Longest bound on a clock-domain crossing or an asynchronous input: one lane or core period
[timing]
max_delay_ns = 13.333

# Scan shift: one test clock at 20 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

# Fabric clock, 50 MHz
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Core clock and the four forwarded lane clocks, 75 MHz
[[timing.clock]]
name = ["clk_core", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"]
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

# Tester timing in shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Lane interface at the pins: setup 4.5 ns and hold 1.0 ns around each rising edge of the lane's rx_clk
[[timing.port]]
name = ["lane0_*", "lane1_*", "lane2_*", "lane3_*"]
modes = ["func"]
input_ns = [1.0, 8.833]
against = "pin"

# Trigger primitive
[[timing.port]]
name = ["trig_out*"]
modes = ["func"]
output_ns = [0.0, 6.0]

# AHB-Lite slave
[[timing.port]]
name = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hrdata*", "hreadyout", "hresp"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Drivers and loads at every port
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Ten full-size SRAMs as placed
[[goal]]
figure = "macro_area_um2"
min = 1907000

# One primitive per core cycle in the sustained run
[[goal]]
figure = "bench_throughput_pct"
min = 100

# Lane pin to primitive, without contention
[[goal]]
figure = "bench_latency_cycles"
max = 48

# RTL-freeze outline: 48% utilization of the synthesized cells and the ten SRAMs in a 2:1 rectangle,
# die 3,168.94 by 1,591.20 um
[[goal]]
figure = "die_area_um2"
max = 5042500
