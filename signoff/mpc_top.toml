# =============================================================================
# mpc_top.toml: sign-off configuration of the top level
# =============================================================================

include = "signoff/mpc_top.limits.toml"
design  = "design.json"

[vars]
results    = "build/flow/results/asap7/mpc_top/base"
bank_views = "build/flow/results/asap7/mpc_bank/base"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mpc_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mpc_top.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/mpc_top.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mpc_top.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# Views of the routed bank, each Liberty file written in a session of its own
[[macro]]
name = "mpc_bank"
lef  = "$bank_views/mpc_bank.lef"
gds  = "$bank_views/6_final.gds"
lib  = { slow = "$bank_views/mpc_bank_slow.lib", typical = "$bank_views/mpc_bank_typical.lib", fast = "$bank_views/mpc_bank_fast.lib" }

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# The flow's bump array: 50 um pitch centred on the die, bumps at x 10.34 +
# 50i and y 33.17 + 50j. Bump (i, j) is VDD where i + j is even and VSS
# otherwise. Each feeds its own net's M9 strap, 3 um to the left (VDD) or
# right (VSS) of its centre, at three points under its 16 um pad. The list
# follows the die, so it is rewritten when the bank outline changes.
[power]
sources.VDD = [
  ["M9",   7.340,  26.170], ["M9",   7.340,  33.170], ["M9",   7.340,  40.170],
  ["M9", 107.340,  26.170], ["M9", 107.340,  33.170], ["M9", 107.340,  40.170],
  ["M9", 207.340,  26.170], ["M9", 207.340,  33.170], ["M9", 207.340,  40.170],
  ["M9", 307.340,  26.170], ["M9", 307.340,  33.170], ["M9", 307.340,  40.170],
  ["M9", 407.340,  26.170], ["M9", 407.340,  33.170], ["M9", 407.340,  40.170],
  ["M9",  57.340,  76.170], ["M9",  57.340,  83.170], ["M9",  57.340,  90.170],
  ["M9", 157.340,  76.170], ["M9", 157.340,  83.170], ["M9", 157.340,  90.170],
  ["M9", 257.340,  76.170], ["M9", 257.340,  83.170], ["M9", 257.340,  90.170],
  ["M9", 357.340,  76.170], ["M9", 357.340,  83.170], ["M9", 357.340,  90.170],
  ["M9",   7.340, 126.170], ["M9",   7.340, 133.170], ["M9",   7.340, 140.170],
  ["M9", 107.340, 126.170], ["M9", 107.340, 133.170], ["M9", 107.340, 140.170],
  ["M9", 207.340, 126.170], ["M9", 207.340, 133.170], ["M9", 207.340, 140.170],
  ["M9", 307.340, 126.170], ["M9", 307.340, 133.170], ["M9", 307.340, 140.170],
  ["M9", 407.340, 126.170], ["M9", 407.340, 133.170], ["M9", 407.340, 140.170],
  ["M9",  57.340, 176.170], ["M9",  57.340, 183.170], ["M9",  57.340, 190.170],
  ["M9", 157.340, 176.170], ["M9", 157.340, 183.170], ["M9", 157.340, 190.170],
  ["M9", 257.340, 176.170], ["M9", 257.340, 183.170], ["M9", 257.340, 190.170],
  ["M9", 357.340, 176.170], ["M9", 357.340, 183.170], ["M9", 357.340, 190.170],
  ["M9",   7.340, 226.170], ["M9",   7.340, 233.170], ["M9",   7.340, 240.170],
  ["M9", 107.340, 226.170], ["M9", 107.340, 233.170], ["M9", 107.340, 240.170],
  ["M9", 207.340, 226.170], ["M9", 207.340, 233.170], ["M9", 207.340, 240.170],
  ["M9", 307.340, 226.170], ["M9", 307.340, 233.170], ["M9", 307.340, 240.170],
  ["M9", 407.340, 226.170], ["M9", 407.340, 233.170], ["M9", 407.340, 240.170],
]
sources.VSS = [
  ["M9",  63.340,  26.170], ["M9",  63.340,  33.170], ["M9",  63.340,  40.170],
  ["M9", 163.340,  26.170], ["M9", 163.340,  33.170], ["M9", 163.340,  40.170],
  ["M9", 263.340,  26.170], ["M9", 263.340,  33.170], ["M9", 263.340,  40.170],
  ["M9", 363.340,  26.170], ["M9", 363.340,  33.170], ["M9", 363.340,  40.170],
  ["M9",  13.340,  76.170], ["M9",  13.340,  83.170], ["M9",  13.340,  90.170],
  ["M9", 113.340,  76.170], ["M9", 113.340,  83.170], ["M9", 113.340,  90.170],
  ["M9", 213.340,  76.170], ["M9", 213.340,  83.170], ["M9", 213.340,  90.170],
  ["M9", 313.340,  76.170], ["M9", 313.340,  83.170], ["M9", 313.340,  90.170],
  ["M9", 413.340,  76.170], ["M9", 413.340,  83.170], ["M9", 413.340,  90.170],
  ["M9",  63.340, 126.170], ["M9",  63.340, 133.170], ["M9",  63.340, 140.170],
  ["M9", 163.340, 126.170], ["M9", 163.340, 133.170], ["M9", 163.340, 140.170],
  ["M9", 263.340, 126.170], ["M9", 263.340, 133.170], ["M9", 263.340, 140.170],
  ["M9", 363.340, 126.170], ["M9", 363.340, 133.170], ["M9", 363.340, 140.170],
  ["M9",  13.340, 176.170], ["M9",  13.340, 183.170], ["M9",  13.340, 190.170],
  ["M9", 113.340, 176.170], ["M9", 113.340, 183.170], ["M9", 113.340, 190.170],
  ["M9", 213.340, 176.170], ["M9", 213.340, 183.170], ["M9", 213.340, 190.170],
  ["M9", 313.340, 176.170], ["M9", 313.340, 183.170], ["M9", 313.340, 190.170],
  ["M9", 413.340, 176.170], ["M9", 413.340, 183.170], ["M9", 413.340, 190.170],
  ["M9",  63.340, 226.170], ["M9",  63.340, 233.170], ["M9",  63.340, 240.170],
  ["M9", 163.340, 226.170], ["M9", 163.340, 233.170], ["M9", 163.340, 240.170],
  ["M9", 263.340, 226.170], ["M9", 263.340, 233.170], ["M9", 263.340, 240.170],
  ["M9", 363.340, 226.170], ["M9", 363.340, 233.170], ["M9", 363.340, 240.170],
]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after floorplan, and the RTL ties scan_out low"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_n", "cfg_rst_n", "trst_n"]
modes  = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives each reset as timed data"

# The timed copies must come ahead of the reset entry, which would otherwise
# take these two crossings as well.
[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "cfg_rst_n"]
to     = ["u_core_timed_reset_sync.stage1*", "u_cfg_timed_reset_sync.stage1*"]
modes  = ["func", "mbist"]
reason = "each port level is sampled on core_clk by a two-stage chain without reset, whose output is the synchronous reset of the flops that cross between core_clk and cfg_clk, so both assertion and release land on a core edge"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "cfg_rst_n", "trst_n"]
modes  = ["func", "mbist"]
reason = "each reset asserts asynchronously and is released through a synchronizer in its own domain, and the divider's synchronizer on core_clk takes rst_n or cfg_rst_n, so it clears only while both are low"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.mbist_request*"]
reason = "the MBIST start request is a level held for one whole tck period from the falling edge in Update-DR, synchronized into core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.done_q*"]
reason = "MBIST done is a level, synchronized into tck"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist.fail_q*"]
reason = "fail bits change only while MBIST runs, and the TAP selects them only once done has passed u_mbist_done_sync"

[[crossing]]
scheme = "static"
from   = ["u_bank*.fill_req_engine[2]", "u_bank*.flush_word_engine[2]"]
reason = "with two fill engines the bank ties bit 2 of its engine numbers low (it stays low up to four), so these pins are constant and its Liberty view gives them no arc"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["fill_rlast"]
reason = "every bank counts the eight beats of its burst, so the last flag is not needed"

# -----------------------------------------------------------------------------
# Port budgets of the project
# -----------------------------------------------------------------------------

# Shift: the functional ports keep their at-speed budgets
[[timing.port]]
name      = ["lookup_*", "update_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.450]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["fill_*", "flush_*", "durable_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.560]
output_ns = [0.0, 0.560]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 15.0

[[timing.port]]
name      = ["axil_*"]
modes     = ["shift"]
input_ns  = [0.0, 1.100]
output_ns = [0.0, 1.100]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# Divider phase, sampled by the register partner on core_clk
[[timing.port]]
name      = ["cfg_phase"]
modes     = ["func", "shift", "capture", "mbist"]
output_ns = [0.0, 0.550]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# TAP, against tck
[[timing.port]]
name      = ["tms", "tdi", "tdo"]
modes     = ["func", "shift", "capture", "mbist"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# Resets, timed as data only in the test modes
[[timing.port]]
name      = ["rst_n", "cfg_rst_n", "trst_n"]
modes     = ["func", "shift", "capture", "mbist"]
input_ns  = [0.0, 0.100]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# Scan data while shifting
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# Scan data at speed, not observed
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func", "capture", "mbist"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.450]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# Scan controls
[[timing.port]]
name      = ["scan_en", "test_mode"]
modes     = ["func", "shift", "capture", "mbist"]
input_ns  = [0.0, 0.100]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# Clocks
[[timing.port]]
name      = ["clk", "tck"]
modes     = ["func", "shift", "capture", "mbist"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0
