# ----------------------------------------------------------------------------
# wfp_common.toml           Sign-off settings shared by both speed grades
# ----------------------------------------------------------------------------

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

# In shift and capture the reset synchronizers are bypassed, and the tester
# drives each reset from its port on the test clock
[[crossing]]
scheme = "other"
modes  = ["shift", "capture"]
from   = ["core_rst_n", "lane_rst_n*", "ring_rst_n"]
reason = "resets follow their ports in shift and capture, timed on the test clock"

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

# The spare cells (spare_*) need no entry. Their gate outputs are open, so
# the check finds no constant output in them, and an entry that matches no
# finding fails it.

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
