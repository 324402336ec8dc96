# ============================================================================
# sre_top_common.toml: top-level settings of both speed grades
# ============================================================================

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------

# Every port, driven and loaded alike in both modes
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10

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

# ----------------------------------------------------------------------------
# Macros and the hardened partition
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "sre_channel"
lef  = "build/sre_channel/abstract/sre_channel.lef"
gds  = "build/sre_channel/final.gds"
lib  = { slow = "build/sre_channel/abstract/sre_channel_SS.lib", fast = "build/sre_channel/abstract/sre_channel_FF.lib", typical = "build/sre_channel/abstract/sre_channel_TT.lib" }

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.release_stage"]
modes  = ["func"]
reason = "asynchronous core reset into the release flops of the top's reset synchronizer; with test_mode low every later register, the stream handshake outputs included, takes the reset from the release flops"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "lane*_rst_n"]
to     = ["u_channel*.core_rst_n", "u_channel*.lane*_rst_n"]
modes  = ["func"]
reason = "each partition synchronizes its own resets, which its own crossings check covers"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched by location after global placement"

# ----------------------------------------------------------------------------
# Reserved fields
# ----------------------------------------------------------------------------

# The interface definition drives reserved fields as zero: TUSER bit 7, bits
# 27 to 17 of every status word, and the top three bits of the status word
# type, which is 0 or 1.
[[allow]]
what   = "constant_output"
names  = ["m_axis_tuser[7]", "sts_data[17]", "sts_data[18]", "sts_data[19]", "sts_data[20]",
          "sts_data[21]", "sts_data[22]", "sts_data[23]", "sts_data[24]", "sts_data[25]",
          "sts_data[26]", "sts_data[27]", "sts_data[29]", "sts_data[30]", "sts_data[31]"]
reason = "reserved output fields, driven as zero by the interface definition"

# Bits 39 to 33 and 59 to 48 of a command word are reserved in every command
# and ignored on input.
[[allow]]
what   = "unread_input"
names  = ["cmd_data[33]", "cmd_data[34]", "cmd_data[35]", "cmd_data[36]", "cmd_data[37]",
          "cmd_data[38]", "cmd_data[39]", "cmd_data[48]", "cmd_data[49]", "cmd_data[50]",
          "cmd_data[51]", "cmd_data[52]", "cmd_data[53]", "cmd_data[54]", "cmd_data[55]",
          "cmd_data[56]", "cmd_data[57]", "cmd_data[58]", "cmd_data[59]"]
reason = "reserved command fields, ignored on input by the interface definition"
