# ==============================================================================
# torne_ats_common.toml
# Sign-off settings shared by every Torne-ATS configuration
# ==============================================================================

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The kit's fakeram model ORs each write into the old word, and the fakeregfile
# models have other pins than their LEFs, so the project's own models stand in.
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after synthesis; the RTL ties scan_out low"

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.stage0_q_reg"]
modes  = ["func"]
reason = "the core reset pin is asynchronous and enters through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.stage0_q_reg"]
modes  = ["func"]
reason = "the ring reset pin is asynchronous and enters through its two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.access_request_reg", "u_config.access_acknowledge_reg", "u_config.core_ready_reg"]
reason = "request and acknowledge levels of the four-phase handshake, and the core's ready level"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.access_read_reg", "u_ring_node.access_write_reg", "u_ring_node.access_address[*]_reg", "u_ring_node.access_write_data[*]_reg"]
reason = "request fields held stable from before the request rises until the acknowledge is seen, captured on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_config.access_status[*]_reg", "u_config.access_answer_data[*]_reg"]
reason = "answer fields held stable while the acknowledge is high, captured on the synchronized acknowledge"

# ------------------------------------------------------------------------------
# Port budgets of the scan ports, and of every port in shift mode
# ------------------------------------------------------------------------------

# Scan ports sit beside the ring pins. The constraints give them 0.5 ns on
# clk (5 ns for the ring clock's chain) in the functional mode and the
# tester's 2 ns window in the shift mode, and the budget is the smaller.
[[timing.port]]
name      = "scan_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# In shift mode both clocks run at 10 ns, and the functional ports are
# budgeted at 0.5 ns.
[[timing.port]]
name      = "desc_*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "time_*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]

[[timing.port]]
name      = "rel*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "drop_*"
modes     = ["shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "ring_in_*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]

[[timing.port]]
name      = "ring_out_*"
modes     = ["shift"]
output_ns = [0.0, 0.5]

# With scan_mode high the reset synchronizers are bypassed, and the
# constraints time both reset pins as tester inputs with 500 ps of input delay.
[[timing.port]]
name      = "*rst_n"
modes     = ["shift"]
input_ns  = [0.0, 0.5]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
