# Laxfield-VOQ queue slice, from the requirements
kind = "block"
kit = "asap7"
cells = 25000                  # the requirement's estimate; sign-off allows 1.5 times it

[limits]
ir_drop_pct = 1.0              # the slice's share of the 3% per rail; the top grid takes 2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Macro power for static IR drop (estimates)
[power.macro_mw]
fakeram_256x128 = 1.2
fakeram_256x64 = 0.7
fakeregfile_128x64 = 0.5
fakeregfile_64x64 = 0.5

# Clocks: main 1.0 GHz and ring 200 MHz in func, both at 100 MHz in scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Frozen outline at RTL freeze: 200 x 162.8 um, the 56% starting utilization around the thirteen macros
[[goal]]
figure = "die_area_um2"
max = 32560.5
