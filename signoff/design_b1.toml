design = "design_b1.json"

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# CROSSINGS
# The raw resets reach only their two-flop reset synchronizers, and the ring side's copy of the
# core reset, in functional mode.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets released through two-flop reset synchronizers in each domain"

# In shift mode test_mode hands the reset pins straight to the flops.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that the tester controls reset during scan"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_if.handshake_request", "u_ring_if.handshake_ack"]
reason = "ring request and core acknowledge levels of the four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ring_if.held_*"]
reason = "request and read words are held still from before the request rises until after the acknowledge is seen"

[[crossing]]
scheme = "static"
from = ["ring_id", "test_mode"]
reason = "ring_id is tied at integration and test_mode changes only with the clocks stopped"

# POWER
[power]
workload = "test=workload"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ring_in_data[8]", "ring_in_data[9]", "ring_in_data[10]", "ring_in_data[11]", "ring_in_data[12]", "ring_in_data[13]", "ring_in_data[14]", "ring_in_data[15]", "ring_in_data[16]", "ring_in_data[17]", "ring_in_data[18]", "ring_in_data[19]", "ring_in_data[20]", "ring_in_data[21]", "ring_in_data[22]", "ring_in_data[23]", "ring_in_data[24]", "ring_in_data[25]", "ring_in_data[26]", "ring_in_data[27]", "ring_in_data[28]", "ring_in_data[29]", "ring_in_data[30]", "ring_in_data[31]"]
reason = "a node register holds eight bits, so a write flit's data bits 31 to 8 are not read"
