# ============================================================================
# channel.toml - sign-off configuration of the partition
# ============================================================================

include = "signoff/channel.limits.toml"
design  = "designs/channel.json"

# The workload run on the final netlist holds all four partitions' gates
# and took over the default 40 minutes beside the other gate-level runs
patience = 3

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
from   = ["rst_div4_n", "div4_reset_q"]
to     = ["u_sample_fifo.u_write_reset_sync.sync_stage"]
reason = "rst_div4_n, retimed on clk_div4 at the partition's edge, clears the write side through its two-stage reset synchronizer, released on clk_adc"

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

# ============================================================================
# Port budgets, derived from the top's (doc/constraints.rst)
# ============================================================================

[[timing.port]]
name      = ["*"]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name     = ["adc_i*", "adc_q*", "adc_valid"]
modes    = ["func"]
input_ns = [0.0, 15.6]

[[timing.port]]
name     = ["adc_start", "rst_adc_n", "scan_in[3]"]
modes    = ["func"]
input_ns = [0.0, 16.28]

[[timing.port]]
name      = ["scan_out[3]"]
modes     = ["func"]
output_ns = [0.0, 16.28]

[[timing.port]]
name     = ["div2_enable", "div4_enable", "rst_core_n", "rst_div2_n", "rst_div4_n", "ctl_*"]
modes    = ["func"]
input_ns = [0.0, 3.65]

# chains 0 to 2 behind the top's scan pins, buffers and wire
[[timing.port]]
name     = ["scan_in[0]", "scan_in[1]", "scan_in[2]"]
modes    = ["func"]
input_ns = [0.1, 4.37]

[[timing.port]]
name      = ["energy_*", "lag_*", "cp_*", "status_*", "scan_out[0]", "scan_out[1]", "scan_out[2]"]
modes     = ["func"]
output_ns = [0.0, 3.65]

# scan shift on test_clk: every data port takes 40% of its period, and
# chains 0 to 2 the top's buffers and wire as their minimum
[[timing.port]]
name      = ["scan_in[0]", "scan_in[1]", "scan_in[2]"]
modes     = ["shift"]
input_ns  = [0.1, 16.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]
