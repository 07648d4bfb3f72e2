include = "signoff/tredegar_sre.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_2048x39"
model = ["sim/macros/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, each into a two-flop synchronizer of its own domain; both edges are synchronized"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.ring_request", "u_access.core_acknowledge", "u_core_reset.request", "u_ring_reset.request", "u_core_reset.answer", "u_ring_reset.answer"]
reason = "request and acknowledge toggles of the table handshake, and the reset request and answer levels between the two reset controllers"

[[crossing]]
scheme = "qualified"
from = ["u_ring.ring_table", "u_ring.ring_index", "u_ring.ring_command", "u_ring.ring_staging"]
reason = "held by the ring while its request toggle crosses; the core copies them on the synchronized toggle edge"

[[crossing]]
scheme = "qualified"
from = ["u_access.read_data", "u_counters.snapshot"]
reason = "held by the core from its acknowledge until the next request; the ring copies them on the synchronized acknowledge edge"
