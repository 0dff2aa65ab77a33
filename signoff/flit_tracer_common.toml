# ------------------------------------------------------------------------------
# flit_tracer_common.toml    Sign-off setup shared by both speed grades
# ------------------------------------------------------------------------------

patience = 3

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Assumed neighbour at every port, the same as the SDC's driving cell and load;
# the chiplet top is to confirm it
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# The tester leaves the scan pins idle in functional mode, where the SDC times
# them against the clock of their chain with a nominal 100 ps outside
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.1]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.1]

# The tester's budget in shift and capture: every pin against scan_clk at 4.0 ns
[[timing.port]]
name      = "*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/fakeregfile_128x64.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "chains are stitched by location after global placement"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_adp_n"]
to     = ["u_reset_control.core_sync.stage_1", "u_reset_control.core_sync.stage_2"]
modes  = ["func"]
reason = "core reset port, asserted asynchronously and released through a two-flop synchronizer in clk_adp"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_reset_control.apb_sync_h.stage_1", "u_reset_control.apb_sync_h.stage_2", "u_reset_control.apb_sync_pclk.stage_1", "u_reset_control.apb_sync_pclk.stage_2"]
modes  = ["func"]
reason = "APB reset port, asserted asynchronously and released through two-flop synchronizers in pclk and clk_h"

# In capture the synchronizers are bypassed and both resets reach the core
# and APB flops as data on scan_clk, so the reset scheme cannot hold there
[[crossing]]
scheme = "other"
from   = ["rst_adp_n", "presetn"]
modes  = ["capture"]
reason = "scan capture: the tester drives both resets past their synchronizers, and changes them only between capture pulses while scan_clk is low"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_registers.commit_request", "u_apb_registers.snapshot_request", "u_counters.snapshot_acknowledge", "u_rule_table.commit_acknowledge", "u_reset_control.held_adp"]
reason = "four-phase level handshakes between pclk and clk_h, and the core reset state shown to the APB side"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_registers.master_match", "u_apb_registers.master_mask", "u_apb_registers.master_config", "u_apb_registers.master_record_enable"]
to     = ["u_rule_table.rule_match", "u_rule_table.rule_mask", "u_rule_table.rx_enable", "u_rule_table.tx_enable"]
reason = "master rule copy, held stable during a COMMIT and loaded by the synchronized commit request"

# The read data register samples the snapshots only through its read select,
# and a read can start only after the SNAPSHOT write that changed them has
# completed on the synchronized acknowledge, which holds the bus until then
[[crossing]]
scheme = "qualified"
from   = ["u_counters.event_snapshot", "u_counters.hits_snapshot", "u_counters.status_snapshot"]
to     = ["u_apb_registers.apb_prdata"]
reason = "snapshot registers change only inside a SNAPSHOT handshake, and apb_prdata samples them only after the acknowledge has passed its synchronizer"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is not decoded"
