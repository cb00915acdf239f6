# Bettong-FEC sign-off settings shared by both revisions

# The kit's fakeregfile model has other ports, so the project's own is used
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.u_fifo.write_gray*", "u_lane*.u_fifo.read_in_reset*"]
reason = "FIFO write pointer in Gray code and the read side's reset state, each through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.u_fifo.write_binary[3]*"]
reason = "top bit of the FIFO write pointer, which synthesis merges with the equal top bit of its Gray code, through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_lane*.u_fifo.entries*"]
reason = "FIFO words, read only at entries that the synchronised write pointer has passed; this holds when rx<n>_clk gives at least four rising edges while rx<n>_rst_n is low, as the interface requires, so that the write pointer is cleared before the read side leaves reset"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx*_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, asserted asynchronously and released through reset_sync"

[[crossing]]
scheme = "reset"
from = ["u_lane*.u_rx_reset.stage2*"]
modes = ["func"]
reason = "a lane's rx reset after its own reset_sync, which asserts the lane's core-side reset_sync asynchronously and is released through it"

# Scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"

# Scan shift budgets
# The specification gives port budgets for mode func only. In shift every
# port, and the scan ports in both modes, get a fifth of their clock's period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name = "scan_*"
input_pct = [0, 20]
output_pct = [0, 20]
