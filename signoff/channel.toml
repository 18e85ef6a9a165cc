# ============================================================================
# channel.toml - sign-off configuration of the partition
# ============================================================================

include = "signoff/channel.limits.toml"
design  = "designs/channel.json"

# The flow writes these; none exists before the first build.
[files]
synth = "build/channel/synth/1_synth.v"
odb   = "build/channel/final/channel.odb"
gds   = "build/channel/final/channel.gds"

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

# ============================================================================
# Test logic and modes
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after synthesis; functional mode holds scan_en and test_mode low"

[[mode]]
name = "func"
sdc  = ["constraints/channel_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/channel_shift.sdc"]

# ============================================================================
# Crossings
# ============================================================================

# each FIFO side takes the far side's reset into its own synchronizer
[[crossing]]
scheme = "reset"
from   = ["rst_adc_n"]
to     = ["u_sample_fifo.u_read_reset_sync.sync_stage"]
reason = "rst_adc_n clears the read side through its two-stage reset synchronizer, released on clk_div4"

[[crossing]]
scheme = "reset"
from   = ["rst_div4_n"]
to     = ["u_sample_fifo.u_write_reset_sync.sync_stage"]
reason = "rst_div4_n clears the write side through its two-stage reset synchronizer, released on clk_adc"

[[crossing]]
scheme = "static"
from   = ["test_mode", "scan_en"]
reason = "held low in functional mode and changed only between test patterns"

# sample FIFO, clk_adc to clk_div4
[[crossing]]
scheme   = "synchroniser"
from     = ["u_sample_fifo.write_gray", "u_sample_fifo.write_binary[4]"]
stages   = 4
gated_by = ["u_sample_fifo.read_clear"]
reason   = "Gray write pointer, whose top bit synthesis shares with the binary count; the clear is the stretched reset of the read side"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_sample_fifo.read_gray", "u_sample_fifo.read_binary[4]"]
stages   = 4
gated_by = ["u_sample_fifo.write_clear"]
reason   = "Gray read pointer, whose top bit synthesis shares with the binary count; the clear is the stretched reset of the write side"

[[crossing]]
scheme = "qualified"
from   = ["u_sample_fifo.memory"]
reason = "FIFO words, read only after the write pointer that covers them has crossed"
