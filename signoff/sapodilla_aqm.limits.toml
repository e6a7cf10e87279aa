# sapodilla_aqm: limits of the specification
kind = "block"
kit = "asap7"
cells = 100000                   # ceiling: twice the planned 50,000 cells

[limits]
ir_drop_pct = 2.0                # static drop per rail

[routing]
top_layer = "M7"                 # signals on M1 to M7
top_supply_layer = "M9"          # power on M8 and M9

[power]
corner = "SS_aged"               # targets stand at SS, 0.63 V, 100 C
macro_mw.fakeram_256x128 = 3.0   # way SRAM; the counter SRAM shares this macro
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeram7_256x34 = 1.5

# Corners: the slow one takes the aged SS libraries, which the project builds
[[corner]]
name = "SS_aged"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[timing]
max_slew_ns = 0.100              # data; clocks are held to 75 ps by the SDC

# Clocks by mode: functional, then scan shift and capture at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["clk"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["hclk"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# Port budgets by interface
[[timing.port]]
name = ["evt_*", "vrd_*"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["cm_*"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]

[[timing.port]]
name = ["time_ns*"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hmastlock", "hready", "hwdata*", "hreadyout", "hresp", "hrdata*"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 1.250]
output_ns = [0.0, 1.250]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["func", "shift", "capture"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Rate and latency of the specification, from the testbench's FIGURE lines
[[goal]]
figure = "bench_cycles_per_verdict"
max = 2.0

[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 6.0

# Outline at RTL freeze: 1.4:1, 52% starting utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 31440.0
