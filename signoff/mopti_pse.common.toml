# ---------------------------------------------------------------------------
# mopti_pse.common.toml  Sign-off settings that every speed grade shares
# ---------------------------------------------------------------------------

# Each grade's configuration includes its locked limits and this file, and
# gives its own design, modes and layout folder.

patience = 3

[files]
synth = "$layout/1_2_yosys.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x34"
model = ["models/fakeram7_256x34.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"

# The specification budgets the scan ports in shift alone, where they meet the
# tester. In func and bist scan_en holds every scan input off and scan_out
# only mirrors a chain's last register, but the constraints still give them
# the layout's 500 ps edge, so that no port goes untimed. This entry holds
# them to that edge.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func", "bist"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_awid", "axi_awlen", "axi_awsize", "axi_awburst", "axi_wstrb", "axi_wlast",
          "axi_arlen", "axi_arsize", "axi_arburst"]
reason = "every transfer is one full 128-bit INCR beat, and every write uses ID 0 so the scheduler keeps the order of entry writes"

[[allow]]
what   = "unread_input"
names  = ["axi_bid"]
reason = "every write carries ID 0, so the response ID carries no information"

[[allow]]
what   = "unread_input"
names  = ["axi_rlast"]
reason = "every read is one beat, so the last flag is always set; only an assertion reads it"

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fabric_rst_n"]
reason = "reset ports, each synchronized in both domains before use"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cmd_queue.read_gray", "u_cmd_queue.write_gray", "u_cpl_queue.read_gray", "u_cpl_queue.write_gray",
          "u_flush_seq.acked", "u_flush_seq.done_fabric", "u_flush_seq.request",
          "u_ingress.fill_done", "u_mbist.bist_busy", "u_mbist.fill_request"]
reason = "Gray-coded queue pointers and handshake levels, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_cpl_queue.g_entry[*].word"]
to     = ["u_cpl_queue.cpl_data"]
reason = "completion words are read only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from   = ["u_flush_seq.operation", "u_flush_seq.fk_asid", "u_flush_seq.fk_page", "u_flush_seq.fk_size",
          "u_flush_seq.held_mask", "u_flush_seq.held_timeout"]
to     = ["u_flush_seq.fabric_operation", "u_flush_seq.sd_asid", "u_flush_seq.sd_page", "u_flush_seq.sd_size",
          "u_flush_seq.fabric_mask", "u_flush_seq.fabric_timeout"]
reason = "the shootdown request is held stable from before the request level rises until it is answered, and the fabric side loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_flush_seq.result_code", "u_flush_seq.result_agents"]
reason = "the shootdown result is loaded at the fabric edge at which the done level rises and keeps its value, through a reset too, until the next request, which the core side raises only after it has taken the result on the synchronized done"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist.fill_pattern"]
to     = ["u_ingress.fill_pattern_held"]
reason = "the queue fill pattern is held while the fill request is raised, and the ingress loads it on the synchronized request"

# ---------------------------------------------------------------------------
# Coverage
# ---------------------------------------------------------------------------

[[coverage.exclude]]
module = "pse_tracker"
text   = ["default: begin"]
reason = "entry states take only the nine codes of state_t, so no input reaches the arm that returns an unused code to FREE"

[[coverage.exclude]]
module = "pse_axi_master"
text   = ["error_total > 11'd1024"]
reason = "events outnumber one a cycle only while write error responses meet read errors, at most TRACKER_DEPTH outstanding, or tag parity faults, at most one every second cycle, so 1,024 needs over 2,000 write errors held back and released at once"
