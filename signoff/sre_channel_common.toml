# ============================================================================
# sre_channel_common.toml: partition settings of both speed grades
# ============================================================================

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every port, driven and loaded alike in both modes
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Tester timing in shift mode, half the scan period each way
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [5.0, 5.0]
output_ns = [0.0, 5.0]

# A scan output has no receiver in functional mode
[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.1]

# The lane window (0.4 to 4.6 ns at the lane clock pin) and the credit
# output budget (2.0 ns at the pin) are stated in the locked limits.

# Core ports: 40% of the period inside the partition, 60% at the top
[[timing.port]]
name       = "wr_*"
modes      = ["func"]
input_pct  = [0, 60]
output_pct = [0, 60]

[[timing.port]]
name      = "slot_*"
modes     = ["func"]
input_pct = [0, 60]

[[timing.port]]
name      = "cfg_seed*"
modes     = ["func"]
input_pct = [0, 60]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme   = "synchroniser"
from     = ["u_lane*.u_write.async_write_gray"]
stages   = 3
gated_by = ["u_lane*.u_group_reset.clean_stage"]
reason   = "Gray write pointer into the core domain, three stages so that a lane clear arrives ahead of older pointer values"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_lane*.u_read.read_gray_q"]
gated_by = ["u_lane*.u_write_reset.clean_stage"]
reason   = "Gray read pointer into the lane domain, where it sets the credit count"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_lane*.u_write.async_stop"]
gated_by = ["u_lane*.u_group_reset.clean_stage"]
reason   = "framing stop, a level held until the lane reset"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_lane*.u_group_reset.clean_stage"]
gated_by = ["u_lane*.u_write_reset.clean_stage"]
reason   = "lane ready flag, high once the core side of the lane group has left reset"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "lane*_rst_n"]
to     = ["u_core_reset.release_stage", "u_lane*.u_write_reset.release_stage", "u_lane*.u_group_reset.release_stage"]
modes  = ["func"]
reason = "asynchronous resets into the release flops of their reset synchronizers; with test_mode low every later register takes the reset from the release flops"

# ----------------------------------------------------------------------------
# Structure and scan
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["slot_tag0[0]", "slot_tag0[1]", "slot_tag1[0]", "slot_tag1[1]"]
reason = "the tag rule compares the base LBA without its two low bits"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where chain 1 passes from one lane tree to the next"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched by location after global placement"
