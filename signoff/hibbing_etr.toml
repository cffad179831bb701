# =============================================================================
# hibbing_etr.toml
# Sign-off configuration of the block hibbing_etr
# =============================================================================

include = "signoff/hibbing_etr.limits.toml"
design  = "design.json"

# The final database is the ECO stage's; -D variant=base judges the routed
# database ahead of it
[vars]
variant      = "eco"
power_corner = "typ_1p20V_25C"

[files]
synth = "build/flow/results/ihp-sg13g2/hibbing_etr/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/hibbing_etr/$variant/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/hibbing_etr/$variant/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets beyond the specification's functional link budgets
# -----------------------------------------------------------------------------
[[timing.port]]
name      = "in_*"
modes     = ["shift"]
input_ns  = [0.0, 4.9]
output_ns = [0.0, 4.9]

[[timing.port]]
name      = "out_*"
modes     = ["shift"]
input_ns  = [0.0, 5.6]
output_ns = [0.0, 5.6]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# -----------------------------------------------------------------------------
# Power and static IR drop
# -----------------------------------------------------------------------------
# The typical corner by default. -D power_corner=slow_1p08V_125C gives the
# slow corner's power and the drop at that power.
[power]
corner = "$power_corner"

# -----------------------------------------------------------------------------
# Decks
# -----------------------------------------------------------------------------
# The kit's main rules only, as a release run of this size takes them; the
# extra rules take over an hour on a die of this area
[decks]
extra_rules = false

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps in scan flip-flops after synthesis and stitches eight chains before placement"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "link_rst_n"]
modes  = ["func"]
reason = "resets are asserted asynchronously and released by two-flop synchronizers in each domain"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "link_rst_n"]
modes  = ["shift"]
reason = "with scan_mode high the reset ports reach the flip-flops directly, and the tester holds them released while shifting"

[[crossing]]
scheme = "synchroniser"
from   = ["u_link_rx.ibuf_write_gray", "u_front_end.ibuf_read_gray", "obuf_write_gray", "u_link_tx.obuf_read_gray"]
reason = "Gray-coded pointers of the two bitstream buffers, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_bridge.busy", "u_link_bridge.busy"]
reason = "each domain's stretched reset reaches the other through a two-flop synchronizer in its reset bridge"
