include = "signoff/yapok_mscg.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/yapok_mscg/results/asap7/yapok_mscg/base/1_2_yosys.v"
odb = "build/yapok_mscg/results/asap7/yapok_mscg/base/6_final.odb"
gds = "build/yapok_mscg/results/asap7/yapok_mscg/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/yapok_mscg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/yapok_mscg_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "mscg_tile"
lef = "build/mscg_tile/results/asap7/mscg_tile/base/mscg_tile.lef"
gds = "build/mscg_tile/results/asap7/mscg_tile/base/6_final.gds"
lib = { slow = "build/mscg_tile/results/asap7/mscg_tile/base/mscg_tile_slow.lib", fast = "build/mscg_tile/results/asap7/mscg_tile/base/mscg_tile_fast.lib", typical = "build/mscg_tile/results/asap7/mscg_tile/base/mscg_tile_typical.lib" }

# the tester drives the scan ports from the west edge, with the kernel engine's budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and stitched after it"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "asserted asynchronously; each port reaches only the reset synchronizer of its own domain, which asserts at once and releases after two flops, and the other domain takes the synchronized reset through a two-flop synchronizer"

[[coverage.exclude]]
module = "mscg_fifo_in"
text = ["end else if (clear_q) begin"]
reason = "the spine raises the FIFO clear request in the cycle after bcast_abort, so core_clear is set one cycle before clear_q and cannot fall while the abort passes, and the clear_q arm never decides"

# FIFO pointers in Gray code, the clear request and acknowledge, the error flags and the chunk
# toggle, each into a two-flop synchronizer of the other clock
[[crossing]]
scheme = "synchroniser"
from = [
  "chunk_toggle",
  "g_shift_10.u_fifo_in_10.core_clear",
  "g_shift_10.u_fifo_in_10.error_ack",
  "g_shift_10.u_fifo_in_10.error_flag",
  "g_shift_10.u_fifo_in_10.fabric_ack",
  "g_shift_10.u_fifo_in_10.release_gray",
  "g_shift_10.u_fifo_in_10.request",
  "g_shift_10.u_fifo_in_10.write_gray",
  "g_shift_10.u_fifo_out_10.core_clear",
  "g_shift_10.u_fifo_out_10.fabric_ack",
  "g_shift_10.u_fifo_out_10.read_gray",
  "g_shift_10.u_fifo_out_10.request",
  "g_shift_10.u_fifo_out_10.write_gray",
  "g_shift_11.u_fifo_in_11.core_clear",
  "g_shift_11.u_fifo_in_11.error_ack",
  "g_shift_11.u_fifo_in_11.error_flag",
  "g_shift_11.u_fifo_in_11.fabric_ack",
  "g_shift_11.u_fifo_in_11.release_gray",
  "g_shift_11.u_fifo_in_11.request",
  "g_shift_11.u_fifo_in_11.write_gray",
  "g_shift_11.u_fifo_out_11.core_clear",
  "g_shift_11.u_fifo_out_11.fabric_ack",
  "g_shift_11.u_fifo_out_11.read_gray",
  "g_shift_11.u_fifo_out_11.request",
  "g_shift_11.u_fifo_out_11.write_gray",
  "u_fifo_in_*.core_clear",
  "u_fifo_in_*.error_ack",
  "u_fifo_in_*.error_flag",
  "u_fifo_in_*.fabric_ack",
  "u_fifo_in_*.release_gray",
  "u_fifo_in_*.request",
  "u_fifo_in_*.write_gray",
  "u_fifo_out_*.core_clear",
  "u_fifo_out_*.fabric_ack",
  "u_fifo_out_*.read_gray",
  "u_fifo_out_*.request",
  "u_fifo_out_*.write_gray",
]
reason = "Gray pointers and single-bit handshake flags, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.sync_n"]
modes = ["func"]
reason = "the core side's synchronized reset reaches fab_clk only through a two-flop synchronizer, whose output closes the fabric sides of the FIFOs"

[[crossing]]
scheme = "reset"
from = ["u_fab_reset_sync.sync_n"]
modes = ["func"]
reason = "the fabric side's synchronized reset reaches core_clk only through a two-flop synchronizer, as the fabric reset flag"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan_en is held at 0 in functional mode, so no scan flop captures a scan input, and the functional constraints leave the scan inputs untimed for setup; the bench fails any functional run with scan_en or scan_mode high"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.chunk_length"]
to = ["chunk_fab"]
reason = "the chunk length is held in core_clk and loaded into fab_clk when the synchronized chunk toggle changes"
