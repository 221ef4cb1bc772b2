# Clock-domain crossings of doradito

# Gray pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_*_fifo.rd_gray[*]_reg", "u_*_fifo.rd_bin[*]_reg", "u_*_fifo.u_wr_ptr_sync.d[*]_reg"]
to = ["u_*_fifo.u_rd_ptr_sync.meta[*]_reg", "u_*_fifo.u_wr_ptr_sync.meta[*]_reg"]
reason = "Each of the eight header and slot FIFOs sends its Gray-coded read and write pointers through a two-flop synchronizer into the other clock (slice specification, Crossings). Synthesis names a write pointer after the synchronizer input it drives, and the top bit of a read pointer after the binary count, because the Gray and binary top bits are the same flop."

# FIFO entries
[[crossing]]
scheme = "qualified"
from = ["u_*_fifo.storage[*]_reg"]
reason = "FIFO entries stay in write-clock flops. The read clock copies the head entry into its own register only on an edge where the synchronized write pointer already covers that entry, which is at least two reading edges after it was written, and the entry is not written again until it has been popped (slice specification, Crossings)."

# Slice ready
[[crossing]]
scheme = "synchroniser"
from = ["slice_ready_reg"]
to = ["u_ready_sync.meta_reg"]
reason = "The AND of the tag pipeline and scheduler ready flags is registered in mclk, and that one flop is synchronized into uclk as a level. Ready only rises after the transaction reset and falls with it (slice specification, Crossings and Resets)."

# Pending-fill mask
[[crossing]]
scheme = "synchroniser"
from = ["u_mesh_port.fill_mask[*]_reg"]
to = ["u_fill_mask_sync.meta[*]_reg"]
reason = "Each mask bit is a uclk level with its own two-flop synchronizer into mclk, because the bits set and clear independently, and the miss tracking never allocates an id whose bit it sees set (slice specification, Link framing and the pending-fill mask)."

# Configuration handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.config_request_reg", "u_ahb_regs.config_ack_reg", "u_ahb_regs.config_wanted_reg"]
to = ["u_ahb_regs.u_config_request_sync.meta_reg", "u_ahb_regs.u_config_ack_sync.meta_reg", "u_ahb_regs.u_wanted_sync.meta_reg"]
reason = "The configuration copy is launched by a request toggle from the register port into mclk and closed by an acknowledge toggle back, and mclk asks for a fresh copy after its reset with a level. Each is one flop into a two-flop synchronizer (slice specification, Crossings, and interface specification, Configuration and error timing). In capture the register-port flops run on tclk."

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.shadow_*_reg"]
reason = "The shadow registers hold the whole register set from the request toggle until the acknowledge returns, and mclk loads its copy only on the edge where the synchronized request differs from its acknowledge (slice specification, Crossings)."

# Error snapshot handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.snap_request_reg", "u_ahb_regs.snap_ack_reg"]
to = ["u_ahb_regs.u_snap_request_sync.meta_reg", "u_ahb_regs.u_snap_ack_sync.meta_reg"]
reason = "The error snapshot runs a second request and acknowledge toggle pair, mclk to the register port and back, each through a two-flop synchronizer (slice specification, Crossings). In capture the register-port flops run on tclk."

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.snap_events[*]_reg", "u_ahb_regs.snap_done[*]_reg", "u_ahb_regs.snap_counts[*]_reg", "u_ahb_regs.snap_set[*]_reg", "u_ahb_regs.snap_bank[*]_reg", "u_ahb_regs.snap_ready_reg"]
reason = "The snapshot registers are held in mclk from the request toggle until the acknowledge returns, and the register port adds them in only while the synchronized request differs from its acknowledge (slice specification, Crossings, and interface specification, Configuration and error timing)."

# Capture start in the clock controllers
[[crossing]]
scheme = "synchroniser"
from = ["u_*_occ.capture_tclk_reg"]
to = ["u_*_occ.u_capture_sync.meta_reg"]
reason = "Each controller samples scan_en low in a tclk flop and synchronizes that flop into its fast clock with two flops before the pulse counter loads (slice specification, Clock controller). Synthesis merges the two controllers' tclk flops into one, since both sample the same pin."

# Reset pins
[[crossing]]
scheme = "reset"
from = ["mclk_rst_n", "uclk_rst_n"]
to = ["u_mclk_tx_rst.*_reg", "u_uclk_tx_rst.*_reg"]
modes = ["func"]
reason = "The transaction reset is the AND of both pins, clearing the mclk and the uclk transaction synchronizers at once and released through two flops in each clock; a third flop without a clear takes the assertion into each domain's logic at a clock edge (slice specification, Resets). Capture holds every reset pin high by case analysis, so only func sees this crossing."

[[crossing]]
scheme = "reset"
from = ["mclk_rst_n"]
to = ["u_mclk_local_rst.*_reg"]
modes = ["func"]
reason = "mclk_rst_n alone resets the mclk copy of the configuration and the mclk half of the register handshakes through its own two-flop synchronizer and registered output stage (slice specification, Resets)."

[[crossing]]
scheme = "reset"
from = ["uclk_rst_n"]
to = ["u_uclk_link_rst.*_reg"]
modes = ["func"]
reason = "uclk_rst_n alone resets the link framing, input FIFOs, credits, outstanding set and pending-fill mask through its own two-flop synchronizer and registered output stage (slice specification, Resets)."

[[crossing]]
scheme = "reset"
from = ["hclk_rst_n"]
to = ["u_hclk_rst.*_reg"]
modes = ["func"]
reason = "hclk_rst_n resets the register port through its own two-flop synchronizer and registered output stage (slice specification, Resets)."

# Static test pin
[[crossing]]
scheme = "static"
from = ["test_double_pulse"]
to = ["u_*_occ.pulses_left[*]_reg"]
reason = "test_double_pulse is set before a capture pattern starts and held through it, and the pulse counters read it only when they load, after the capture start has passed their synchronizer. In func test_mode holds the counters clear (slice specification, Clock controller, and interface specification, Test)."
