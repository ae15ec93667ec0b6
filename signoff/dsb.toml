include = "signoff/dsb.limits.toml"
design = "design.json"
# At about 180,000 cells a timing audit takes about an hour: run r14's shift-mode
# audit at SS finished just inside the 60-minute time-out and the functional one
# did not, so every time-out is tripled.
patience = 3

# the layout's build folder; signoff run ... -D work=build/OTHER judges another
[vars]
work = "build/dsb"

[files]
synth = "$work/synth/dsb.v"
def = "$work/final.def"
gds = "$work/final.gds"

# macros, with the project's own models (write replaces the word)
[[macro]]
name = "fakeram7_256x256"
model = ["tb/ram/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/ram/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/ram/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/ram/fakeram7_256x32.sv"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan is stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# lockup latches where a scan chain passes from one clock tree to the next
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each holds a scan bit from the falling edge of its clock, so the next clock tree takes it half a test cycle later whatever the skew between the trees"

# clock domain crossings: the ring register handshake and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.ring_request", "u_ring.link_acknowledge"]
reason = "request and acknowledge of the ring register handshake, each through a two-flop dsb_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.held_write", "u_ring.held_address", "u_ring.held_value"]
to = ["u_ring.cfg_write", "u_ring.cfg_addr", "u_ring.cfg_wdata"]
reason = "the ring side holds the access until the acknowledge returns, and clk_link loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.link_value", "u_ring.link_error"]
to = ["u_ring.answer_value", "u_ring.answer_error"]
reason = "clk_link holds the answer until the request falls, and the ring side loads it on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_ring_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a dsb_reset_sync in each domain"

# port drivers and loads, and the ports that no locked budget names
[[timing.port]]
name = ["clk_core", "clk_ring"]
driver = "BUFx8_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["phase_link", "phase_cmd"]
modes = ["func"]
output_pct = [0, 50]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0, 5]
output_ns = [0, 5]

# faults that the bench's own checks must catch
[[fault]]
patch = "tests/faults/tag_byte.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/ring_answer_early.patch"
fails = "bench"
