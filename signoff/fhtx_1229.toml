# ------------------------------------------------------------------------------
# fhtx_1229.toml : sign-off configuration of the 1228.8 MHz grade
# ------------------------------------------------------------------------------

include = "signoff/fhtx_1229.limits.toml"
design  = "designs/fhtx_1229.json"
patience = 3

[files]
synth = "build/fhtx_1229/synth/fhtx.v"
def   = "build/fhtx_1229/pnr/final.def"
gds   = "build/fhtx_1229/pnr/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The SDC takes the functional period of the grade from CLOCK_PERIOD_PS.
[[mode]]
name = "func"
sdc  = ["flow/fhtx.sdc"]
vars = { CLOCK_PERIOD_PS = "813.8" }

[[mode]]
name = "shift"
sdc  = ["flow/fhtx.sdc"]
vars = { CLOCK_PERIOD_PS = "813.8" }

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# ------------------------------------------------------------------------------
# Ports that the limits leave open
# ------------------------------------------------------------------------------

# The clock port is driven like every other input.
[[timing.port]]
name   = "clk"
driver = "BUFx2_ASAP7_75t_R"

# In func the scan ports still reach the chains through the flops' scan
# inputs, so they keep a budget of about half the period.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# ------------------------------------------------------------------------------
# Seed variants of the bench
# ------------------------------------------------------------------------------

# Sign-off takes twelve runs at most in the design file, so three seed
# variants of runs that stay there plain run as a second bench of the same
# top. They count for coverage and mutants, where every run must pass.
[[extra_bench]]
top       = "fhtx_tb"
files     = ["tb/fhtx_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=stalls +seed=2", "+test=reset +seed=3", "+test=extremes +seed=4"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# The layout swaps every flop for its scan twin and stitches the chains,
# so the netlists are compared in func with the shift enable held low.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan"

# ------------------------------------------------------------------------------
# Power goals of release 1.3
# ------------------------------------------------------------------------------

# Bounds are 90%, 95% and 99.5% of release 1.2's figures, run signoff-12:
# power 88.073 mW, standard cells 16.068 mW (power less the macros'
# 72.005 mW), 147.59 REs per us. Each is rounded toward the bound.
[[goal]]
figure = "power_mw"
max    = 79.265

[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 15.264

# The power is an average over the workload, so a slower schedule must
# not pass as a saving.
[[goal]]
figure = "bench_msps"
min    = 146.853

# ------------------------------------------------------------------------------
# Hold goal of release 1.4
# ------------------------------------------------------------------------------

# A top's flat timing reads hold inside the block 4 to 6 ps worse than
# the block alone, so sign-off keeps 9 ps at FF.
[[goal]]
figure = "hold_slack_ns"
min    = 0.009

# ------------------------------------------------------------------------------
# Standard-cell goal of release 1.5
# ------------------------------------------------------------------------------

# Release 1.3's bound less 0.19 mW, the most that builds of one design
# moved the clock tree alone, so that a rebuild of this layout still
# meets release 1.3's bound.
[[goal]]
figure = "cell_power_1_5_mw"
value  = "power_mw - macro_power_mw"
max    = 15.07

# ------------------------------------------------------------------------------
# Setup goal of release 1.6
# ------------------------------------------------------------------------------

# The flow keeps 15 ps of setup at SS in both modes on the recovered
# database. Sign-off holds it too, so that a lower margin in repair
# cannot be spent with nothing failing: the ECO stage repairs only
# below 0 ps and Vt recovery's floor follows the worst slack down.
[[goal]]
figure = "setup_slack_ns"
min    = 0.015
