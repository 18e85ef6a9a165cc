# ============================================================================
# cell_search.toml - sign-off configuration of the top level
# ============================================================================

include = "signoff/cell_search.limits.toml"
design  = "design.json"

# The workload run on the final netlist holds all four partitions' gates
# and took over the default 40 minutes beside the other gate-level runs
patience = 3

# The flow writes these; none exists before the first build.
[files]
synth = "build/cell_search/synth/1_synth.v"
odb   = "build/cell_search/final/cell_search.odb"
gds   = "build/cell_search/final/cell_search.gds"

# ============================================================================
# Macros
# ============================================================================

# kit SRAMs, at both levels since the partition holds two of them
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

# hardened partition, views from its own flow
[[macro]]
name = "channel"
lef  = "build/channel/abstract/channel.lef"
gds  = "build/channel/final/channel.gds"
lib  = { slow = "build/channel/abstract/channel_slow.lib", typical = "build/channel/abstract/channel_typ.lib", fast = "build/channel/abstract/channel_fast.lib" }
report = "build/signoff-channel/report.json"

# ============================================================================
# Test logic and modes
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after synthesis; functional mode holds scan_en and test_mode low"

# APB inputs that the register map does not need
[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]", "penable", "pwdata[3]", "pwdata[13]", "pwdata[14]", "pwdata[15]",
          "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]",
          "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "registers are word-aligned and hold no bit at those pwdata positions; a transfer is taken in its setup phase, so penable is not read (interface, APB)"

[[mode]]
name = "func"
sdc  = ["constraints/cell_search_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cell_search_shift.sdc"]

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n", "rst_adc_n", "presetn"]
reason = "reset ports, asserted asynchronously and released on the second edge of each clock by reset_sync"

# A reset synchronized in one clock is captured in another by reset_bridge
# or adc_start_sync, whose two-stage chains assert it synchronously there.
[[crossing]]
scheme = "reset"
from   = ["u_apb_reset.u_sync.sync_stage", "u_div2_reset.u_sync.sync_stage", "u_adc_reset.u_sync.sync_stage"]
to     = ["u_apb_regs.u_apb_reset.u_capture.sync_stage", "u_apb_regs.u_search_reset.u_capture.sync_stage",
          "u_adc_start_sync.u_search_capture.sync_stage", "u_search_control.u_adc_reset.u_capture.sync_stage"]
reason = "a synchronized reset into the far side of a crossing, captured there by a two-stage chain"

# The clear_done chain of reset_bridge is cleared by the foreign reset and
# sends its output back into the foreign clock, which the reset scheme does
# not allow for.
[[crossing]]
scheme = "other"
from   = ["u_apb_reset.u_sync.sync_stage", "u_div2_reset.u_sync.sync_stage", "u_adc_reset.u_sync.sync_stage"]
to     = ["u_apb_regs.u_apb_reset.u_clear_done.sync_stage", "u_apb_regs.u_search_reset.u_clear_done.sync_stage",
          "u_search_control.u_adc_reset.u_clear_done.sync_stage"]
reason = "released while its input and its clear still hold it at 0, so no stage can go metastable; its output crosses back through a two-stage synchronizer"

[[crossing]]
scheme = "other"
from   = ["u_adc_reset.u_sync.sync_stage"]
to     = ["u_channel*.rst_adc_n"]
reason = "each partition's FIFO takes the far side's reset into its own synchronizer; those crossings are signed off at the channel level. rst_div4_n is a clk_div4 register here and is retimed on clk_div4 at the partition's edge, so it is synchronous"

[[crossing]]
scheme = "static"
from   = ["test_mode", "scan_en"]
reason = "held low in functional mode and changed only between test patterns"

# APB handshake, pclk to clk_div2 and back
[[crossing]]
scheme   = "synchroniser"
from     = ["u_apb_regs.request_toggle"]
stages   = 4
gated_by = ["u_apb_regs.div2_handshake_clear"]
reason   = "APB request toggle; the clear is the pclk reset seen in clk_div2"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.request_address", "u_apb_regs.request_write", "u_apb_regs.request_start", "u_apb_regs.request_config"]
reason = "held from the request toggle until its acknowledge, taken on the synchronized toggle's change"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_apb_regs.acknowledge_toggle"]
stages   = 4
gated_by = ["u_apb_regs.pclk_handshake_clear"]
reason   = "APB acknowledge toggle; the clear is the search logic reset seen in pclk"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.response"]
reason = "read data held with the acknowledge toggle, taken on its synchronized change"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.u_search_reset.u_clear_done.sync_stage", "u_apb_regs.u_apb_reset.u_clear_done.sync_stage"]
stages = 2
reason = "each side of the APB handshake reports that it has cleared after the far side's reset"

# start of a search, clk_div2 to clk_adc
[[crossing]]
scheme   = "synchroniser"
from     = ["u_search_control.adc_start_request"]
stages   = 4
gated_by = ["u_adc_start_sync.handshake_clear"]
reason   = "start request toggle; the clear is the search logic reset seen in clk_adc"

[[crossing]]
scheme = "synchroniser"
from   = ["u_search_control.u_adc_reset.u_clear_done.sync_stage"]
stages = 2
reason = "clk_div2 reports that it has cleared its start request after rst_adc_n"

# ============================================================================
# Port budgets beyond the specification's
# ============================================================================

# scan ports in functional mode, by the clock of their chain
[[timing.port]]
name      = ["scan_in[2]", "scan_in[7]", "scan_in[11]", "scan_in[15]", "scan_in[19]"]
modes     = ["func"]
input_ns  = [0.0, 16.28]

[[timing.port]]
name      = ["scan_out[2]", "scan_out[7]", "scan_out[11]", "scan_out[15]", "scan_out[19]"]
modes     = ["func"]
output_ns = [0.0, 16.28]

[[timing.port]]
name      = ["scan_in[3]"]
modes     = ["func"]
input_ns  = [0.0, 10.0]

[[timing.port]]
name      = ["scan_out[3]"]
modes     = ["func"]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 2.92]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 2.92]

# scan shift on test_clk: every port takes 40% of the period
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

# ============================================================================
# Decks
# ============================================================================

# The kit's main rules run on the whole die. Its extra rules are left out
# here, as a release of over 10,000 cells leaves them out: on the top's
# 168 MB layout the front-end and LU.c decks each ran over five hours on one
# thread without ending. The partition's own run checks them on its layout.
[decks]
extra_rules = false
