# ==========================================================================
# icf_m8.limits.toml  -  sign-off limits of the eight-macro derivative
# ==========================================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 64000                     # ceiling: twice the 32,000-cell estimate, as for icf

[limits]
ir_drop_pct = 2.0                 # block share of the 3% rail budget; the top level keeps 1%

[routing]
top_layer        = "Metal5"       # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"    # TopMetal2 belongs to the top level

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

[[timing.clock]]                  # core clock, 113 MHz
name           = ["clk"]
modes          = ["func"]
period_ns      = 8.850
uncertainty_ns = [0.050, 0.2655]

[[timing.clock]]                  # register port clock, 40 MHz, asynchronous to clk
name           = ["reg_clk"]
modes          = ["func"]
period_ns      = 25.0
uncertainty_ns = [0.050, 0.750]

[[timing.clock]]                  # scan shift, 25 MHz on every clock port
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.050, 1.200]

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------

[[timing.port]]                   # frame flags, decoded late in the front end
name     = ["in_flag_*"]
modes    = ["func"]
input_ns = [0.0, 4.2]

[[timing.port]]                   # sample input stream
name      = ["in_*"]
modes     = ["func"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]                   # sample output stream
name      = ["out_*"]
modes     = ["func"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]                   # register port, timed to reg_clk
name      = ["reg_*"]
modes     = ["func"]
input_ns  = [0.0, 11.0]
output_ns = [0.0, 11.0]

[[timing.port]]                   # every port during scan shift
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 12.0]
output_ns = [0.0, 12.0]

[[timing.port]]                   # drivers and loads in every mode
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20.0

# --------------------------------------------------------------------------
# Throughput and latency
# --------------------------------------------------------------------------

[[goal]]                          # the derivative runs at 8 taps, as icf
figure = "bench_taps"
min    = 8
max    = 8

[[goal]]                          # update bound, scaled to 12 taps by the square of the tap count
figure = "update_cycles_at_12_taps"
value  = "bench_max_update_cycles * 144 / (bench_taps * bench_taps)"
max    = 450

[[goal]]                          # sample path latency, port to port
figure = "bench_max_latency_cycles"
max    = 6

[[goal]]                          # latency is fixed
figure = "latency_spread_cycles"
value  = "bench_max_latency_cycles - bench_min_latency_cycles"
max    = 0

[[goal]]                          # one sample accepted every four cycles
figure = "bench_max_accept_cycles"
max    = 4

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------

# Revision A draws 28.4 mW at 8.850 ns and revision B 29.5 mW at 8.511 ns
# with the same logic and accesses. The goal holds at both periods and
# allows 5% over revision B for the larger banks' access energy.
[[goal]]
figure = "power_mw"
max    = 31.0

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

# The chip top's reserve for the derivative: about 860,000 um2 of routed
# cells and 680,485 um2 of macros at 53% in a 2:1 rectangle give a die near
# 2,449 x 1,225 um (3.00 mm2) on whole rows, with 2% to spare.
[[goal]]
figure = "die_area_um2"
max    = 3060000
