design = "design.json"
# a flat block of 90,000 cells: the tools get four times their usual time
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/tsc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsc_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops at the floorplan and the chains are stitched by placement after global placement; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "htrans[0] tells SEQ from NONSEQ, and the register port treats both transfers alike"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_lane.write_gray*", "g_lane*.u_lane.write_bin[4]*"]
to = ["g_lane*.u_lane.u_sync_wptr*"]
reason = "lane FIFO write pointer, 5-bit Gray code, into the core domain; synthesis merges its top bit with the binary count's, which is the same register"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_lane.read_gray*"]
to = ["g_lane*.u_lane.u_sync_rptr*"]
reason = "lane FIFO read pointer, 5-bit Gray code, into the lane domain"

[[crossing]]
scheme = "qualified"
from = ["g_lane*.u_lane.g_entry*.word_q*"]
reason = "FIFO words, read by the core side only from entries that the synchronized write pointer shows written"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_lane.error_toggle*"]
reason = "lane overflow event as a toggle, cleared at both ends by either reset"

[[crossing]]
scheme = "reset"
from = ["g_lane*.u_lane.rx_reset_q*", "core_rst", "u_ahb_regs.bus_reset_q*"]
modes = ["func"]
reason = "forwarded resets: each lane reset and hresetn into the core domain, the core reset into every lane and the register port"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.request_toggle*", "u_ahb_regs.ack_toggle*"]
stages = 4
gated_by = ["u_ahb_regs.bus_wait", "u_ahb_regs.bus_reset_core"]
reason = "register port request and acknowledge toggles; four stages, two more than the forwarded resets', so that a toggle cleared by a reset is never seen before that reset; the request synchronizer is cleared while the handshake waits for the forwarded bus reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.core_ready*"]
gated_by = ["u_ahb_regs.bus_wait", "u_ahb_regs.bus_reset_core"]
reason = "the core side's ready after reset"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.request_address*", "u_ahb_regs.request_write*", "u_ahb_regs.request_data*", "u_ahb_regs.response_data*", "u_ahb_regs.response_error*"]
reason = "register port data, held from the toggle until its acknowledge and taken only after the synchronized toggle"

# Bumps at 50 um pitch for each rail, each a set of points on the M9 straps under its 16 um pad.
# The pdn stage writes these for the current outline to build/flow/reports/bump_sources.toml.
[power]
sources.VDD = [["M9", 18.560, 19.000], ["M9", 18.560, 25.000], ["M9", 18.560, 31.000], ["M9", 29.360, 19.000], ["M9", 29.360, 25.000], ["M9", 29.360, 31.000], ["M9", 18.560, 69.000], ["M9", 18.560, 75.000], ["M9", 18.560, 81.000], ["M9", 29.360, 69.000], ["M9", 29.360, 75.000], ["M9", 29.360, 81.000], ["M9", 18.560, 119.000], ["M9", 18.560, 125.000], ["M9", 18.560, 131.000], ["M9", 29.360, 119.000], ["M9", 29.360, 125.000], ["M9", 29.360, 131.000], ["M9", 18.560, 169.000], ["M9", 18.560, 175.000], ["M9", 29.360, 169.000], ["M9", 29.360, 175.000], ["M9", 72.560, 19.000], ["M9", 72.560, 25.000], ["M9", 72.560, 31.000], ["M9", 72.560, 69.000], ["M9", 72.560, 75.000], ["M9", 72.560, 81.000], ["M9", 72.560, 119.000], ["M9", 72.560, 125.000], ["M9", 72.560, 131.000], ["M9", 72.560, 169.000], ["M9", 72.560, 175.000], ["M9", 126.560, 19.000], ["M9", 126.560, 25.000], ["M9", 126.560, 31.000], ["M9", 126.560, 69.000], ["M9", 126.560, 75.000], ["M9", 126.560, 81.000], ["M9", 126.560, 119.000], ["M9", 126.560, 125.000], ["M9", 126.560, 131.000], ["M9", 126.560, 169.000], ["M9", 126.560, 175.000], ["M9", 169.760, 19.000], ["M9", 169.760, 25.000], ["M9", 169.760, 31.000], ["M9", 180.560, 19.000], ["M9", 180.560, 25.000], ["M9", 180.560, 31.000], ["M9", 169.760, 69.000], ["M9", 169.760, 75.000], ["M9", 169.760, 81.000], ["M9", 180.560, 69.000], ["M9", 180.560, 75.000], ["M9", 180.560, 81.000], ["M9", 169.760, 119.000], ["M9", 169.760, 125.000], ["M9", 169.760, 131.000], ["M9", 180.560, 119.000], ["M9", 180.560, 125.000], ["M9", 180.560, 131.000], ["M9", 169.760, 169.000], ["M9", 169.760, 175.000], ["M9", 180.560, 169.000], ["M9", 180.560, 175.000], ["M9", 223.760, 19.000], ["M9", 223.760, 25.000], ["M9", 223.760, 31.000], ["M9", 223.760, 69.000], ["M9", 223.760, 75.000], ["M9", 223.760, 81.000], ["M9", 223.760, 119.000], ["M9", 223.760, 125.000], ["M9", 223.760, 131.000], ["M9", 223.760, 169.000], ["M9", 223.760, 175.000], ["M9", 277.760, 19.000], ["M9", 277.760, 25.000], ["M9", 277.760, 31.000], ["M9", 277.760, 69.000], ["M9", 277.760, 75.000], ["M9", 277.760, 81.000], ["M9", 277.760, 119.000], ["M9", 277.760, 125.000], ["M9", 277.760, 131.000], ["M9", 277.760, 169.000], ["M9", 277.760, 175.000]]
sources.VSS = [["M9", 47.360, 44.000], ["M9", 47.360, 50.000], ["M9", 47.360, 56.000], ["M9", 47.360, 94.000], ["M9", 47.360, 100.000], ["M9", 47.360, 106.000], ["M9", 47.360, 144.000], ["M9", 47.360, 150.000], ["M9", 47.360, 156.000], ["M9", 101.360, 44.000], ["M9", 101.360, 50.000], ["M9", 101.360, 56.000], ["M9", 101.360, 94.000], ["M9", 101.360, 100.000], ["M9", 101.360, 106.000], ["M9", 101.360, 144.000], ["M9", 101.360, 150.000], ["M9", 101.360, 156.000], ["M9", 144.560, 44.000], ["M9", 144.560, 50.000], ["M9", 144.560, 56.000], ["M9", 155.360, 44.000], ["M9", 155.360, 50.000], ["M9", 155.360, 56.000], ["M9", 144.560, 94.000], ["M9", 144.560, 100.000], ["M9", 144.560, 106.000], ["M9", 155.360, 94.000], ["M9", 155.360, 100.000], ["M9", 155.360, 106.000], ["M9", 144.560, 144.000], ["M9", 144.560, 150.000], ["M9", 144.560, 156.000], ["M9", 155.360, 144.000], ["M9", 155.360, 150.000], ["M9", 155.360, 156.000], ["M9", 198.560, 44.000], ["M9", 198.560, 50.000], ["M9", 198.560, 56.000], ["M9", 198.560, 94.000], ["M9", 198.560, 100.000], ["M9", 198.560, 106.000], ["M9", 198.560, 144.000], ["M9", 198.560, 150.000], ["M9", 198.560, 156.000], ["M9", 252.560, 44.000], ["M9", 252.560, 50.000], ["M9", 252.560, 56.000], ["M9", 252.560, 94.000], ["M9", 252.560, 100.000], ["M9", 252.560, 106.000], ["M9", 252.560, 144.000], ["M9", 252.560, 150.000], ["M9", 252.560, 156.000]]
