# ----------------------------------------------------------------------------
# wfp_eco1.toml             Sign-off of functional ECO 1 on release 1.0
# ----------------------------------------------------------------------------

include = ["signoff/wfp.limits.toml", "signoff/wfp_power.toml"]

# The patched copy of the tree: its RTL and bench, the resynthesized netlist
# that equivalence proves the edited layout against, and the edited layout
design  = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/wfp.v"
def   = "build/eco1/layout/final/wfp.def"
gds   = "build/eco1/layout/final/wfp.gds"

# ----------------------------------------------------------------------------
# Frozen against release 1.0
# ----------------------------------------------------------------------------

# Two gates join the drop counters' cone, so the netlist, the logic and the
# base layers change, and are left out. Every start cell stays where it was,
# and the clock tree keeps its cells, places and sinks. Fill is not counted:
# the fill under the two gates is removed, and the finish stage closes the
# gaps that they leave.
[frozen]
start  = "build/layout/final/wfp.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# Bounds from the change's size: two gates added and none removed or
# resized, five nets whose pins changed, and at most one neighbour of each
# that the detailed router moves to make room
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_added"
max    = 2

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 10

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/wfp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wfp_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan ports in the functional mode
# ----------------------------------------------------------------------------

# A chain end follows its last flip-flop in func too, so the scan ports are
# timed there on their chain's own domain clock
[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# In shift the reset synchronizers are bypassed, and the tester drives each
# reset from its port on the test clock
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["core_rst_n", "lane_rst_n*", "ring_rst_n"]
reason = "resets follow their ports in shift, timed on the test clock"

[[crossing]]
scheme = "synchroniser"
from   = ["g_lane*.u_lane_fifo.write_gray"]
reason = "Gray write pointer, one bit changes per word"

[[crossing]]
scheme = "qualified"
from   = ["g_lane*.u_lane_fifo.g_word*.word_data"]
reason = "FIFO words, read only where the synchronized pointer shows them written"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_station.req_toggle", "u_reg_bank.ack_toggle"]
reason = "request and acknowledge toggles of the ring handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_station.req_write", "u_ring_station.req_addr", "u_ring_station.req_wdata", "u_reg_bank.ack_rdata"]
reason = "request and read data, held while their toggle crosses"

[[crossing]]
scheme = "synchroniser"
from   = ["core_rst_n", "lane_rst_n*", "ring_rst_n"]
to     = ["g_lane_rst*.u_lane_in_reset_sync.stage1", "u_ring_in_reset_sync.stage1", "u_core_in_reset_sync.stage1"]
reason = "reset state of one domain read as a level by another"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n", "lane_rst_n*", "ring_rst_n"]
reason = "asynchronous assert, release through a reset synchronizer per domain"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["lane_data0[13]", "lane_data0[14]", "lane_data0[15]",
          "lane_data1[13]", "lane_data1[14]", "lane_data1[15]",
          "lane_data2[13]", "lane_data2[14]", "lane_data2[15]"]
reason = "lane word flags are stored for the transmit lane only and ignored on lanes 0 to 2"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops are swapped and stitched into 17 chains after placement"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# The kit's extra rules run on one core for over an hour at this size, and a
# release of a block over 10,000 cells leaves them out too
[decks]
extra_rules = false
