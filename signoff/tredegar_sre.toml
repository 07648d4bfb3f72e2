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

# FAULTS
# Each own check is seen to fail on one planted fault. The layout faults rebuild from the stage that their
# patch touches, so needs lists the databases and keys upstream of it and those that the check reads.
[[fault]]
patch = "tests/cases/faults/padding_intrusion.patch"
command = "make check-rules RULES_STAGE=final"
says = "are 0.000 um apart"
needs = [
  "build/flow/synth.v", "build/flow/synth.key", "build/flow/synth/synchronizers.txt",
  "build/flow/floorplan.key", "build/flow/floorplan.odb", "build/flow/floorplan.def",
  "build/flow/placed.key", "build/flow/placed.odb", "build/flow/placed.def",
  "build/flow/cts.key", "build/flow/cts.odb", "build/flow/routed.key", "build/flow/routed.odb",
  "build/flow/eco.key", "build/flow/eco.odb", "build/flow/final.key", "build/flow/final.odb", "build/flow/final.def",
]

[[fault]]
patch = "tests/cases/faults/stripe_metal.patch"
command = "make check-rules RULES_STAGE=final"
says = "VSS has M7 metal"
needs = [
  "build/flow/synth.v", "build/flow/synth.key", "build/flow/synth/synchronizers.txt",
  "build/flow/floorplan.key", "build/flow/floorplan.odb", "build/flow/floorplan.def",
  "build/flow/placed.key", "build/flow/placed.odb", "build/flow/placed.def",
  "build/flow/cts.key", "build/flow/cts.odb", "build/flow/routed.key", "build/flow/routed.odb",
  "build/flow/eco.key", "build/flow/eco.odb", "build/flow/final.key", "build/flow/final.odb", "build/flow/final.def",
]

[[fault]]
patch = "tests/cases/faults/clock_trunk_layer.patch"
command = "make check-rules RULES_STAGE=final"
says = "clock: trunk"
needs = [
  "build/flow/synth.v", "build/flow/synth.key", "build/flow/synth/synchronizers.txt",
  "build/flow/floorplan.key", "build/flow/floorplan.odb", "build/flow/floorplan.def",
  "build/flow/placed.key", "build/flow/placed.odb", "build/flow/placed.def",
  "build/flow/cts.key", "build/flow/cts.odb", "build/flow/routed.key", "build/flow/routed.odb",
  "build/flow/eco.key", "build/flow/eco.odb", "build/flow/final.key", "build/flow/final.odb", "build/flow/final.def",
]

[[fault]]
patch = "tests/cases/faults/pin_edge.patch"
command = "make check-floorplan"
says = "out_sop is not on the east edge"
needs = [
  "build/flow/synth.v", "build/flow/synth.key", "build/flow/synth/synchronizers.txt",
  "build/flow/floorplan.key", "build/flow/floorplan.odb", "build/flow/floorplan.def",
  "build/flow/placed.key", "build/flow/placed.odb", "build/flow/placed.def",
]

[[fault]]
patch = "tests/cases/faults/clock_insertion.patch"
command = "make check-clock-tree"
says = "insertion delay"
needs = [
  "build/flow/synth.v", "build/flow/synth.key", "build/flow/synth/synchronizers.txt",
  "build/flow/floorplan.key", "build/flow/floorplan.odb", "build/flow/floorplan.def",
  "build/flow/placed.key", "build/flow/placed.odb", "build/flow/placed.def",
  "build/flow/cts.key", "build/flow/cts.odb", "build/flow/routed.key", "build/flow/routed.odb",
  "build/flow/eco.key", "build/flow/eco.odb", "build/flow/final.key", "build/flow/final.odb", "build/flow/final.def",
]

[[fault]]
patch = "tests/cases/faults/slvt_share.patch"
command = "make check-vt"
says = "check_vt: FAIL"
needs = [
  "build/flow/synth.v", "build/flow/synth.key", "build/flow/synth/synchronizers.txt",
  "build/flow/floorplan.key", "build/flow/floorplan.odb", "build/flow/floorplan.def",
  "build/flow/placed.key", "build/flow/placed.odb", "build/flow/placed.def",
]

[[fault]]
patch = "tests/cases/faults/scan_chain_break.patch"
command = "make scan-sim"
says = "chain 7 (985 flops): FAIL"
needs = [
  "build/flow/synth.v", "build/flow/synth.key", "build/flow/synth/synchronizers.txt",
  "build/flow/floorplan.key", "build/flow/floorplan.odb", "build/flow/floorplan.def",
  "build/flow/placed.key", "build/flow/placed.odb", "build/flow/placed.def",
  "build/flow/reports/scan_chains.rpt", "build/verify/placed.v", "build/verify/placed_functional.v",
  "build/verify/cells.v", "build/verify/scan_chains.svh",
]

[[fault]]
patch = "tests/cases/faults/unreset_credits.patch"
command = "make reset-x"
says = "RESET X FAIL"

[[fault]]
patch = "tests/cases/faults/handoff_abstract.patch"
command = "make handoff"
says = "of the reserved stripes on M7 is blocked"
needs = [
  "build/flow/synth.v", "build/flow/synth.key", "build/flow/synth/synchronizers.txt",
  "build/flow/floorplan.key", "build/flow/floorplan.odb", "build/flow/floorplan.def",
  "build/flow/placed.key", "build/flow/placed.odb", "build/flow/placed.def",
  "build/flow/cts.key", "build/flow/cts.odb", "build/flow/routed.key", "build/flow/routed.odb",
  "build/flow/eco.key", "build/flow/eco.odb", "build/flow/final.key", "build/flow/final.odb", "build/flow/final.def",
  "build/flow/final.gds", "build/flow/final.spef",
]

[[fault]]
patch = "tests/cases/faults/handoff_model.patch"
command = "make handoff"
says = "differ by more than 3 ps"
needs = [
  "build/flow/synth.v", "build/flow/synth.key", "build/flow/synth/synchronizers.txt",
  "build/flow/floorplan.key", "build/flow/floorplan.odb", "build/flow/floorplan.def",
  "build/flow/placed.key", "build/flow/placed.odb", "build/flow/placed.def",
  "build/flow/cts.key", "build/flow/cts.odb", "build/flow/routed.key", "build/flow/routed.odb",
  "build/flow/eco.key", "build/flow/eco.odb", "build/flow/final.key", "build/flow/final.odb", "build/flow/final.def",
  "build/flow/final.gds", "build/flow/final.spef",
]

[[fault]]
patch = "tests/cases/faults/handoff_budgets.patch"
command = "make handoff"
says = "port slacks differ by more than 0.2 ps"
needs = [
  "build/flow/synth.v", "build/flow/synth.key", "build/flow/synth/synchronizers.txt",
  "build/flow/floorplan.key", "build/flow/floorplan.odb", "build/flow/floorplan.def",
  "build/flow/placed.key", "build/flow/placed.odb", "build/flow/placed.def",
  "build/flow/cts.key", "build/flow/cts.odb", "build/flow/routed.key", "build/flow/routed.odb",
  "build/flow/eco.key", "build/flow/eco.odb", "build/flow/final.key", "build/flow/final.odb", "build/flow/final.def",
  "build/flow/final.gds", "build/flow/final.spef",
]

# POWER
# The feed points below are generated by scripts/power_sources.tcl (make power-sources): the crossings of
# the block's M7 straps with the chip's M8 straps, taken to run east to west at 10.8 um per net.
[power]
sources.VDD = [
  ["M7", 8.944, 2.700],
  ["M7", 8.944, 13.500],
  ["M7", 8.944, 24.300],
  ["M7", 8.944, 35.100],
  ["M7", 8.944, 45.900],
  ["M7", 8.944, 56.700],
  ["M7", 8.944, 67.500],
  ["M7", 8.944, 78.300],
  ["M7", 8.944, 89.100],
  ["M7", 8.944, 99.900],
  ["M7", 8.944, 110.700],
  ["M7", 8.944, 121.500],
  ["M7", 8.944, 132.300],
  ["M7", 8.944, 143.100],
  ["M7", 8.944, 153.900],
  ["M7", 8.944, 164.700],
  ["M7", 8.944, 175.500],
  ["M7", 19.184, 2.700],
  ["M7", 19.184, 13.500],
  ["M7", 19.184, 24.300],
  ["M7", 19.184, 35.100],
  ["M7", 19.184, 45.900],
  ["M7", 19.184, 56.700],
  ["M7", 19.184, 67.500],
  ["M7", 19.184, 78.300],
  ["M7", 19.184, 89.100],
  ["M7", 19.184, 99.900],
  ["M7", 19.184, 110.700],
  ["M7", 19.184, 121.500],
  ["M7", 19.184, 132.300],
  ["M7", 19.184, 143.100],
  ["M7", 19.184, 153.900],
  ["M7", 19.184, 164.700],
  ["M7", 19.184, 175.500],
  ["M7", 29.424, 2.700],
  ["M7", 29.424, 13.500],
  ["M7", 29.424, 24.300],
  ["M7", 29.424, 35.100],
  ["M7", 29.424, 45.900],
  ["M7", 29.424, 56.700],
  ["M7", 29.424, 67.500],
  ["M7", 29.424, 78.300],
  ["M7", 29.424, 89.100],
  ["M7", 29.424, 99.900],
  ["M7", 29.424, 110.700],
  ["M7", 29.424, 121.500],
  ["M7", 29.424, 132.300],
  ["M7", 29.424, 143.100],
  ["M7", 29.424, 153.900],
  ["M7", 29.424, 164.700],
  ["M7", 29.424, 175.500],
  ["M7", 39.664, 2.700],
  ["M7", 39.664, 13.500],
  ["M7", 39.664, 24.300],
  ["M7", 39.664, 35.100],
  ["M7", 39.664, 45.900],
  ["M7", 39.664, 56.700],
  ["M7", 39.664, 67.500],
  ["M7", 39.664, 78.300],
  ["M7", 39.664, 89.100],
  ["M7", 39.664, 99.900],
  ["M7", 39.664, 110.700],
  ["M7", 39.664, 121.500],
  ["M7", 39.664, 132.300],
  ["M7", 39.664, 143.100],
  ["M7", 39.664, 153.900],
  ["M7", 39.664, 164.700],
  ["M7", 39.664, 175.500],
  ["M7", 49.904, 2.700],
  ["M7", 49.904, 13.500],
  ["M7", 49.904, 24.300],
  ["M7", 49.904, 35.100],
  ["M7", 49.904, 45.900],
  ["M7", 49.904, 56.700],
  ["M7", 49.904, 67.500],
  ["M7", 49.904, 78.300],
  ["M7", 49.904, 89.100],
  ["M7", 49.904, 99.900],
  ["M7", 49.904, 110.700],
  ["M7", 49.904, 121.500],
  ["M7", 49.904, 132.300],
  ["M7", 49.904, 143.100],
  ["M7", 49.904, 153.900],
  ["M7", 49.904, 164.700],
  ["M7", 49.904, 175.500],
  ["M7", 60.144, 2.700],
  ["M7", 60.144, 13.500],
  ["M7", 60.144, 24.300],
  ["M7", 60.144, 35.100],
  ["M7", 60.144, 45.900],
  ["M7", 60.144, 56.700],
  ["M7", 60.144, 67.500],
  ["M7", 60.144, 78.300],
  ["M7", 60.144, 89.100],
  ["M7", 60.144, 99.900],
  ["M7", 60.144, 110.700],
  ["M7", 60.144, 121.500],
  ["M7", 60.144, 132.300],
  ["M7", 60.144, 143.100],
  ["M7", 60.144, 153.900],
  ["M7", 60.144, 164.700],
  ["M7", 60.144, 175.500],
  ["M7", 70.384, 2.700],
  ["M7", 70.384, 13.500],
  ["M7", 70.384, 24.300],
  ["M7", 70.384, 35.100],
  ["M7", 70.384, 45.900],
  ["M7", 70.384, 56.700],
  ["M7", 70.384, 67.500],
  ["M7", 70.384, 78.300],
  ["M7", 70.384, 89.100],
  ["M7", 70.384, 99.900],
  ["M7", 70.384, 110.700],
  ["M7", 70.384, 121.500],
  ["M7", 70.384, 132.300],
  ["M7", 70.384, 143.100],
  ["M7", 70.384, 153.900],
  ["M7", 70.384, 164.700],
  ["M7", 70.384, 175.500],
  ["M7", 80.624, 2.700],
  ["M7", 80.624, 13.500],
  ["M7", 80.624, 24.300],
  ["M7", 80.624, 35.100],
  ["M7", 80.624, 45.900],
  ["M7", 80.624, 56.700],
  ["M7", 80.624, 67.500],
  ["M7", 80.624, 78.300],
  ["M7", 80.624, 89.100],
  ["M7", 80.624, 99.900],
  ["M7", 80.624, 110.700],
  ["M7", 80.624, 121.500],
  ["M7", 80.624, 132.300],
  ["M7", 80.624, 143.100],
  ["M7", 80.624, 153.900],
  ["M7", 80.624, 164.700],
  ["M7", 80.624, 175.500],
  ["M7", 90.864, 2.700],
  ["M7", 90.864, 13.500],
  ["M7", 90.864, 24.300],
  ["M7", 90.864, 35.100],
  ["M7", 90.864, 45.900],
  ["M7", 90.864, 56.700],
  ["M7", 90.864, 67.500],
  ["M7", 90.864, 78.300],
  ["M7", 90.864, 89.100],
  ["M7", 90.864, 99.900],
  ["M7", 90.864, 110.700],
  ["M7", 90.864, 121.500],
  ["M7", 90.864, 132.300],
  ["M7", 90.864, 143.100],
  ["M7", 90.864, 153.900],
  ["M7", 90.864, 164.700],
  ["M7", 90.864, 175.500],
  ["M7", 101.104, 2.700],
  ["M7", 101.104, 13.500],
  ["M7", 101.104, 24.300],
  ["M7", 101.104, 35.100],
  ["M7", 101.104, 45.900],
  ["M7", 101.104, 56.700],
  ["M7", 101.104, 67.500],
  ["M7", 101.104, 78.300],
  ["M7", 101.104, 89.100],
  ["M7", 101.104, 99.900],
  ["M7", 101.104, 110.700],
  ["M7", 101.104, 121.500],
  ["M7", 101.104, 132.300],
  ["M7", 101.104, 143.100],
  ["M7", 101.104, 153.900],
  ["M7", 101.104, 164.700],
  ["M7", 101.104, 175.500],
  ["M7", 111.344, 2.700],
  ["M7", 111.344, 13.500],
  ["M7", 111.344, 24.300],
  ["M7", 111.344, 35.100],
  ["M7", 111.344, 45.900],
  ["M7", 111.344, 56.700],
  ["M7", 111.344, 67.500],
  ["M7", 111.344, 78.300],
  ["M7", 111.344, 89.100],
  ["M7", 111.344, 99.900],
  ["M7", 111.344, 110.700],
  ["M7", 111.344, 121.500],
  ["M7", 111.344, 132.300],
  ["M7", 111.344, 143.100],
  ["M7", 111.344, 153.900],
  ["M7", 111.344, 164.700],
  ["M7", 111.344, 175.500],
  ["M7", 121.584, 2.700],
  ["M7", 121.584, 13.500],
  ["M7", 121.584, 24.300],
  ["M7", 121.584, 35.100],
  ["M7", 121.584, 45.900],
  ["M7", 121.584, 56.700],
  ["M7", 121.584, 67.500],
  ["M7", 121.584, 78.300],
  ["M7", 121.584, 89.100],
  ["M7", 121.584, 99.900],
  ["M7", 121.584, 110.700],
  ["M7", 121.584, 121.500],
  ["M7", 121.584, 132.300],
  ["M7", 121.584, 143.100],
  ["M7", 121.584, 153.900],
  ["M7", 121.584, 164.700],
  ["M7", 121.584, 175.500],
  ["M7", 131.824, 2.700],
  ["M7", 131.824, 13.500],
  ["M7", 131.824, 24.300],
  ["M7", 131.824, 35.100],
  ["M7", 131.824, 45.900],
  ["M7", 131.824, 56.700],
  ["M7", 131.824, 67.500],
  ["M7", 131.824, 78.300],
  ["M7", 131.824, 89.100],
  ["M7", 131.824, 99.900],
  ["M7", 131.824, 110.700],
  ["M7", 131.824, 121.500],
  ["M7", 131.824, 132.300],
  ["M7", 131.824, 143.100],
  ["M7", 131.824, 153.900],
  ["M7", 131.824, 164.700],
  ["M7", 131.824, 175.500],
  ["M7", 142.064, 2.700],
  ["M7", 142.064, 13.500],
  ["M7", 142.064, 24.300],
  ["M7", 142.064, 35.100],
  ["M7", 142.064, 45.900],
  ["M7", 142.064, 56.700],
  ["M7", 142.064, 67.500],
  ["M7", 142.064, 78.300],
  ["M7", 142.064, 89.100],
  ["M7", 142.064, 99.900],
  ["M7", 142.064, 110.700],
  ["M7", 142.064, 121.500],
  ["M7", 142.064, 132.300],
  ["M7", 142.064, 143.100],
  ["M7", 142.064, 153.900],
  ["M7", 142.064, 164.700],
  ["M7", 142.064, 175.500],
  ["M7", 152.304, 2.700],
  ["M7", 152.304, 13.500],
  ["M7", 152.304, 24.300],
  ["M7", 152.304, 35.100],
  ["M7", 152.304, 45.900],
  ["M7", 152.304, 56.700],
  ["M7", 152.304, 67.500],
  ["M7", 152.304, 78.300],
  ["M7", 152.304, 89.100],
  ["M7", 152.304, 99.900],
  ["M7", 152.304, 110.700],
  ["M7", 152.304, 121.500],
  ["M7", 152.304, 132.300],
  ["M7", 152.304, 143.100],
  ["M7", 152.304, 153.900],
  ["M7", 152.304, 164.700],
  ["M7", 152.304, 175.500],
  ["M7", 162.544, 2.700],
  ["M7", 162.544, 13.500],
  ["M7", 162.544, 24.300],
  ["M7", 162.544, 35.100],
  ["M7", 162.544, 45.900],
  ["M7", 162.544, 56.700],
  ["M7", 162.544, 67.500],
  ["M7", 162.544, 78.300],
  ["M7", 162.544, 89.100],
  ["M7", 162.544, 99.900],
  ["M7", 162.544, 110.700],
  ["M7", 162.544, 121.500],
  ["M7", 162.544, 132.300],
  ["M7", 162.544, 143.100],
  ["M7", 162.544, 153.900],
  ["M7", 162.544, 164.700],
  ["M7", 162.544, 175.500],
  ["M7", 172.784, 2.700],
  ["M7", 172.784, 13.500],
  ["M7", 172.784, 24.300],
  ["M7", 172.784, 35.100],
  ["M7", 172.784, 45.900],
  ["M7", 172.784, 56.700],
  ["M7", 172.784, 67.500],
  ["M7", 172.784, 78.300],
  ["M7", 172.784, 89.100],
  ["M7", 172.784, 99.900],
  ["M7", 172.784, 110.700],
  ["M7", 172.784, 121.500],
  ["M7", 172.784, 132.300],
  ["M7", 172.784, 143.100],
  ["M7", 172.784, 153.900],
  ["M7", 172.784, 164.700],
  ["M7", 172.784, 175.500],
  ["M7", 183.024, 2.700],
  ["M7", 183.024, 13.500],
  ["M7", 183.024, 24.300],
  ["M7", 183.024, 35.100],
  ["M7", 183.024, 45.900],
  ["M7", 183.024, 56.700],
  ["M7", 183.024, 67.500],
  ["M7", 183.024, 78.300],
  ["M7", 183.024, 89.100],
  ["M7", 183.024, 99.900],
  ["M7", 183.024, 110.700],
  ["M7", 183.024, 121.500],
  ["M7", 183.024, 132.300],
  ["M7", 183.024, 143.100],
  ["M7", 183.024, 153.900],
  ["M7", 183.024, 164.700],
  ["M7", 183.024, 175.500],
  ["M7", 193.264, 2.700],
  ["M7", 193.264, 13.500],
  ["M7", 193.264, 24.300],
  ["M7", 193.264, 35.100],
  ["M7", 193.264, 45.900],
  ["M7", 193.264, 56.700],
  ["M7", 193.264, 67.500],
  ["M7", 193.264, 78.300],
  ["M7", 193.264, 89.100],
  ["M7", 193.264, 99.900],
  ["M7", 193.264, 110.700],
  ["M7", 193.264, 121.500],
  ["M7", 193.264, 132.300],
  ["M7", 193.264, 143.100],
  ["M7", 193.264, 153.900],
  ["M7", 193.264, 164.700],
  ["M7", 193.264, 175.500],
  ["M7", 203.504, 2.700],
  ["M7", 203.504, 13.500],
  ["M7", 203.504, 24.300],
  ["M7", 203.504, 35.100],
  ["M7", 203.504, 45.900],
  ["M7", 203.504, 56.700],
  ["M7", 203.504, 67.500],
  ["M7", 203.504, 78.300],
  ["M7", 203.504, 89.100],
  ["M7", 203.504, 99.900],
  ["M7", 203.504, 110.700],
  ["M7", 203.504, 121.500],
  ["M7", 203.504, 132.300],
  ["M7", 203.504, 143.100],
  ["M7", 203.504, 153.900],
  ["M7", 203.504, 164.700],
  ["M7", 203.504, 175.500],
  ["M7", 213.744, 2.700],
  ["M7", 213.744, 13.500],
  ["M7", 213.744, 24.300],
  ["M7", 213.744, 35.100],
  ["M7", 213.744, 45.900],
  ["M7", 213.744, 56.700],
  ["M7", 213.744, 67.500],
  ["M7", 213.744, 78.300],
  ["M7", 213.744, 89.100],
  ["M7", 213.744, 99.900],
  ["M7", 213.744, 110.700],
  ["M7", 213.744, 121.500],
  ["M7", 213.744, 132.300],
  ["M7", 213.744, 143.100],
  ["M7", 213.744, 153.900],
  ["M7", 213.744, 164.700],
  ["M7", 213.744, 175.500],
  ["M7", 223.984, 2.700],
  ["M7", 223.984, 13.500],
  ["M7", 223.984, 24.300],
  ["M7", 223.984, 35.100],
  ["M7", 223.984, 45.900],
  ["M7", 223.984, 56.700],
  ["M7", 223.984, 67.500],
  ["M7", 223.984, 78.300],
  ["M7", 223.984, 89.100],
  ["M7", 223.984, 99.900],
  ["M7", 223.984, 110.700],
  ["M7", 223.984, 121.500],
  ["M7", 223.984, 132.300],
  ["M7", 223.984, 143.100],
  ["M7", 223.984, 153.900],
  ["M7", 223.984, 164.700],
  ["M7", 223.984, 175.500],
  ["M7", 234.224, 2.700],
  ["M7", 234.224, 13.500],
  ["M7", 234.224, 24.300],
  ["M7", 234.224, 35.100],
  ["M7", 234.224, 45.900],
  ["M7", 234.224, 56.700],
  ["M7", 234.224, 67.500],
  ["M7", 234.224, 78.300],
  ["M7", 234.224, 89.100],
  ["M7", 234.224, 99.900],
  ["M7", 234.224, 110.700],
  ["M7", 234.224, 121.500],
  ["M7", 234.224, 132.300],
  ["M7", 234.224, 143.100],
  ["M7", 234.224, 153.900],
  ["M7", 234.224, 164.700],
  ["M7", 234.224, 175.500],
  ["M7", 244.464, 2.700],
  ["M7", 244.464, 13.500],
  ["M7", 244.464, 24.300],
  ["M7", 244.464, 35.100],
  ["M7", 244.464, 45.900],
  ["M7", 244.464, 56.700],
  ["M7", 244.464, 67.500],
  ["M7", 244.464, 78.300],
  ["M7", 244.464, 89.100],
  ["M7", 244.464, 99.900],
  ["M7", 244.464, 110.700],
  ["M7", 244.464, 121.500],
  ["M7", 244.464, 132.300],
  ["M7", 244.464, 143.100],
  ["M7", 244.464, 153.900],
  ["M7", 244.464, 164.700],
  ["M7", 244.464, 175.500],
  ["M7", 254.704, 2.700],
  ["M7", 254.704, 13.500],
  ["M7", 254.704, 24.300],
  ["M7", 254.704, 35.100],
  ["M7", 254.704, 45.900],
  ["M7", 254.704, 56.700],
  ["M7", 254.704, 67.500],
  ["M7", 254.704, 78.300],
  ["M7", 254.704, 89.100],
  ["M7", 254.704, 99.900],
  ["M7", 254.704, 110.700],
  ["M7", 254.704, 121.500],
  ["M7", 254.704, 132.300],
  ["M7", 254.704, 143.100],
  ["M7", 254.704, 153.900],
  ["M7", 254.704, 164.700],
  ["M7", 254.704, 175.500],
  ["M7", 264.944, 2.700],
  ["M7", 264.944, 13.500],
  ["M7", 264.944, 24.300],
  ["M7", 264.944, 35.100],
  ["M7", 264.944, 45.900],
  ["M7", 264.944, 56.700],
  ["M7", 264.944, 67.500],
  ["M7", 264.944, 78.300],
  ["M7", 264.944, 89.100],
  ["M7", 264.944, 99.900],
  ["M7", 264.944, 110.700],
  ["M7", 264.944, 121.500],
  ["M7", 264.944, 132.300],
  ["M7", 264.944, 143.100],
  ["M7", 264.944, 153.900],
  ["M7", 264.944, 164.700],
  ["M7", 264.944, 175.500],
  ["M7", 275.184, 2.700],
  ["M7", 275.184, 13.500],
  ["M7", 275.184, 24.300],
  ["M7", 275.184, 35.100],
  ["M7", 275.184, 45.900],
  ["M7", 275.184, 56.700],
  ["M7", 275.184, 67.500],
  ["M7", 275.184, 78.300],
  ["M7", 275.184, 89.100],
  ["M7", 275.184, 99.900],
  ["M7", 275.184, 110.700],
  ["M7", 275.184, 121.500],
  ["M7", 275.184, 132.300],
  ["M7", 275.184, 143.100],
  ["M7", 275.184, 153.900],
  ["M7", 275.184, 164.700],
  ["M7", 275.184, 175.500],
  ["M7", 285.424, 2.700],
  ["M7", 285.424, 13.500],
  ["M7", 285.424, 24.300],
  ["M7", 285.424, 35.100],
  ["M7", 285.424, 45.900],
  ["M7", 285.424, 56.700],
  ["M7", 285.424, 67.500],
  ["M7", 285.424, 78.300],
  ["M7", 285.424, 89.100],
  ["M7", 285.424, 99.900],
  ["M7", 285.424, 110.700],
  ["M7", 285.424, 121.500],
  ["M7", 285.424, 132.300],
  ["M7", 285.424, 143.100],
  ["M7", 285.424, 153.900],
  ["M7", 285.424, 164.700],
  ["M7", 285.424, 175.500],
  ["M7", 295.664, 2.700],
  ["M7", 295.664, 13.500],
  ["M7", 295.664, 24.300],
  ["M7", 295.664, 35.100],
  ["M7", 295.664, 45.900],
  ["M7", 295.664, 56.700],
  ["M7", 295.664, 67.500],
  ["M7", 295.664, 78.300],
  ["M7", 295.664, 89.100],
  ["M7", 295.664, 99.900],
  ["M7", 295.664, 110.700],
  ["M7", 295.664, 121.500],
  ["M7", 295.664, 132.300],
  ["M7", 295.664, 143.100],
  ["M7", 295.664, 153.900],
  ["M7", 295.664, 164.700],
  ["M7", 295.664, 175.500],
  ["M7", 305.904, 2.700],
  ["M7", 305.904, 13.500],
  ["M7", 305.904, 24.300],
  ["M7", 305.904, 35.100],
  ["M7", 305.904, 45.900],
  ["M7", 305.904, 56.700],
  ["M7", 305.904, 67.500],
  ["M7", 305.904, 78.300],
  ["M7", 305.904, 89.100],
  ["M7", 305.904, 99.900],
  ["M7", 305.904, 110.700],
  ["M7", 305.904, 121.500],
  ["M7", 305.904, 132.300],
  ["M7", 305.904, 143.100],
  ["M7", 305.904, 153.900],
  ["M7", 305.904, 164.700],
  ["M7", 305.904, 175.500],
  ["M7", 316.144, 2.700],
  ["M7", 316.144, 13.500],
  ["M7", 316.144, 24.300],
  ["M7", 316.144, 35.100],
  ["M7", 316.144, 45.900],
  ["M7", 316.144, 56.700],
  ["M7", 316.144, 67.500],
  ["M7", 316.144, 78.300],
  ["M7", 316.144, 89.100],
  ["M7", 316.144, 99.900],
  ["M7", 316.144, 110.700],
  ["M7", 316.144, 121.500],
  ["M7", 316.144, 132.300],
  ["M7", 316.144, 143.100],
  ["M7", 316.144, 153.900],
  ["M7", 316.144, 164.700],
  ["M7", 316.144, 175.500],
  ["M7", 326.384, 2.700],
  ["M7", 326.384, 13.500],
  ["M7", 326.384, 24.300],
  ["M7", 326.384, 35.100],
  ["M7", 326.384, 45.900],
  ["M7", 326.384, 56.700],
  ["M7", 326.384, 67.500],
  ["M7", 326.384, 78.300],
  ["M7", 326.384, 89.100],
  ["M7", 326.384, 99.900],
  ["M7", 326.384, 110.700],
  ["M7", 326.384, 121.500],
  ["M7", 326.384, 132.300],
  ["M7", 326.384, 143.100],
  ["M7", 326.384, 153.900],
  ["M7", 326.384, 164.700],
  ["M7", 326.384, 175.500],
  ["M7", 336.624, 2.700],
  ["M7", 336.624, 13.500],
  ["M7", 336.624, 24.300],
  ["M7", 336.624, 35.100],
  ["M7", 336.624, 45.900],
  ["M7", 336.624, 56.700],
  ["M7", 336.624, 67.500],
  ["M7", 336.624, 78.300],
  ["M7", 336.624, 89.100],
  ["M7", 336.624, 99.900],
  ["M7", 336.624, 110.700],
  ["M7", 336.624, 121.500],
  ["M7", 336.624, 132.300],
  ["M7", 336.624, 143.100],
  ["M7", 336.624, 153.900],
  ["M7", 336.624, 164.700],
  ["M7", 336.624, 175.500],
  ["M7", 346.864, 2.700],
  ["M7", 346.864, 13.500],
  ["M7", 346.864, 24.300],
  ["M7", 346.864, 35.100],
  ["M7", 346.864, 45.900],
  ["M7", 346.864, 56.700],
  ["M7", 346.864, 67.500],
  ["M7", 346.864, 78.300],
  ["M7", 346.864, 89.100],
  ["M7", 346.864, 99.900],
  ["M7", 346.864, 110.700],
  ["M7", 346.864, 121.500],
  ["M7", 346.864, 132.300],
  ["M7", 346.864, 143.100],
  ["M7", 346.864, 153.900],
  ["M7", 346.864, 164.700],
  ["M7", 346.864, 175.500],
  ["M7", 357.104, 2.700],
  ["M7", 357.104, 13.500],
  ["M7", 357.104, 24.300],
  ["M7", 357.104, 35.100],
  ["M7", 357.104, 45.900],
  ["M7", 357.104, 56.700],
  ["M7", 357.104, 67.500],
  ["M7", 357.104, 78.300],
  ["M7", 357.104, 89.100],
  ["M7", 357.104, 99.900],
  ["M7", 357.104, 110.700],
  ["M7", 357.104, 121.500],
  ["M7", 357.104, 132.300],
  ["M7", 357.104, 143.100],
  ["M7", 357.104, 153.900],
  ["M7", 357.104, 164.700],
  ["M7", 357.104, 175.500],
  ["M7", 367.344, 2.700],
  ["M7", 367.344, 13.500],
  ["M7", 367.344, 24.300],
  ["M7", 367.344, 35.100],
  ["M7", 367.344, 45.900],
  ["M7", 367.344, 56.700],
  ["M7", 367.344, 67.500],
  ["M7", 367.344, 78.300],
  ["M7", 367.344, 89.100],
  ["M7", 367.344, 99.900],
  ["M7", 367.344, 110.700],
  ["M7", 367.344, 121.500],
  ["M7", 367.344, 132.300],
  ["M7", 367.344, 143.100],
  ["M7", 367.344, 153.900],
  ["M7", 367.344, 164.700],
  ["M7", 367.344, 175.500],
]
sources.VSS = [
  ["M7", 3.824, 8.100],
  ["M7", 3.824, 18.900],
  ["M7", 3.824, 29.700],
  ["M7", 3.824, 40.500],
  ["M7", 3.824, 51.300],
  ["M7", 3.824, 62.100],
  ["M7", 3.824, 72.900],
  ["M7", 3.824, 83.700],
  ["M7", 3.824, 94.500],
  ["M7", 3.824, 105.300],
  ["M7", 3.824, 116.100],
  ["M7", 3.824, 126.900],
  ["M7", 3.824, 137.700],
  ["M7", 3.824, 148.500],
  ["M7", 3.824, 159.300],
  ["M7", 3.824, 170.100],
  ["M7", 3.824, 180.900],
  ["M7", 14.064, 8.100],
  ["M7", 14.064, 18.900],
  ["M7", 14.064, 29.700],
  ["M7", 14.064, 40.500],
  ["M7", 14.064, 51.300],
  ["M7", 14.064, 62.100],
  ["M7", 14.064, 72.900],
  ["M7", 14.064, 83.700],
  ["M7", 14.064, 94.500],
  ["M7", 14.064, 105.300],
  ["M7", 14.064, 116.100],
  ["M7", 14.064, 126.900],
  ["M7", 14.064, 137.700],
  ["M7", 14.064, 148.500],
  ["M7", 14.064, 159.300],
  ["M7", 14.064, 170.100],
  ["M7", 14.064, 180.900],
  ["M7", 24.304, 8.100],
  ["M7", 24.304, 18.900],
  ["M7", 24.304, 29.700],
  ["M7", 24.304, 40.500],
  ["M7", 24.304, 51.300],
  ["M7", 24.304, 62.100],
  ["M7", 24.304, 72.900],
  ["M7", 24.304, 83.700],
  ["M7", 24.304, 94.500],
  ["M7", 24.304, 105.300],
  ["M7", 24.304, 116.100],
  ["M7", 24.304, 126.900],
  ["M7", 24.304, 137.700],
  ["M7", 24.304, 148.500],
  ["M7", 24.304, 159.300],
  ["M7", 24.304, 170.100],
  ["M7", 24.304, 180.900],
  ["M7", 34.544, 8.100],
  ["M7", 34.544, 18.900],
  ["M7", 34.544, 29.700],
  ["M7", 34.544, 40.500],
  ["M7", 34.544, 51.300],
  ["M7", 34.544, 62.100],
  ["M7", 34.544, 72.900],
  ["M7", 34.544, 83.700],
  ["M7", 34.544, 94.500],
  ["M7", 34.544, 105.300],
  ["M7", 34.544, 116.100],
  ["M7", 34.544, 126.900],
  ["M7", 34.544, 137.700],
  ["M7", 34.544, 148.500],
  ["M7", 34.544, 159.300],
  ["M7", 34.544, 170.100],
  ["M7", 34.544, 180.900],
  ["M7", 44.784, 8.100],
  ["M7", 44.784, 18.900],
  ["M7", 44.784, 29.700],
  ["M7", 44.784, 40.500],
  ["M7", 44.784, 51.300],
  ["M7", 44.784, 62.100],
  ["M7", 44.784, 72.900],
  ["M7", 44.784, 83.700],
  ["M7", 44.784, 94.500],
  ["M7", 44.784, 105.300],
  ["M7", 44.784, 116.100],
  ["M7", 44.784, 126.900],
  ["M7", 44.784, 137.700],
  ["M7", 44.784, 148.500],
  ["M7", 44.784, 159.300],
  ["M7", 44.784, 170.100],
  ["M7", 44.784, 180.900],
  ["M7", 55.024, 8.100],
  ["M7", 55.024, 18.900],
  ["M7", 55.024, 29.700],
  ["M7", 55.024, 40.500],
  ["M7", 55.024, 51.300],
  ["M7", 55.024, 62.100],
  ["M7", 55.024, 72.900],
  ["M7", 55.024, 83.700],
  ["M7", 55.024, 94.500],
  ["M7", 55.024, 105.300],
  ["M7", 55.024, 116.100],
  ["M7", 55.024, 126.900],
  ["M7", 55.024, 137.700],
  ["M7", 55.024, 148.500],
  ["M7", 55.024, 159.300],
  ["M7", 55.024, 170.100],
  ["M7", 55.024, 180.900],
  ["M7", 65.264, 8.100],
  ["M7", 65.264, 18.900],
  ["M7", 65.264, 29.700],
  ["M7", 65.264, 40.500],
  ["M7", 65.264, 51.300],
  ["M7", 65.264, 62.100],
  ["M7", 65.264, 72.900],
  ["M7", 65.264, 83.700],
  ["M7", 65.264, 94.500],
  ["M7", 65.264, 105.300],
  ["M7", 65.264, 116.100],
  ["M7", 65.264, 126.900],
  ["M7", 65.264, 137.700],
  ["M7", 65.264, 148.500],
  ["M7", 65.264, 159.300],
  ["M7", 65.264, 170.100],
  ["M7", 65.264, 180.900],
  ["M7", 75.504, 8.100],
  ["M7", 75.504, 18.900],
  ["M7", 75.504, 29.700],
  ["M7", 75.504, 40.500],
  ["M7", 75.504, 51.300],
  ["M7", 75.504, 62.100],
  ["M7", 75.504, 72.900],
  ["M7", 75.504, 83.700],
  ["M7", 75.504, 94.500],
  ["M7", 75.504, 105.300],
  ["M7", 75.504, 116.100],
  ["M7", 75.504, 126.900],
  ["M7", 75.504, 137.700],
  ["M7", 75.504, 148.500],
  ["M7", 75.504, 159.300],
  ["M7", 75.504, 170.100],
  ["M7", 75.504, 180.900],
  ["M7", 85.744, 8.100],
  ["M7", 85.744, 18.900],
  ["M7", 85.744, 29.700],
  ["M7", 85.744, 40.500],
  ["M7", 85.744, 51.300],
  ["M7", 85.744, 62.100],
  ["M7", 85.744, 72.900],
  ["M7", 85.744, 83.700],
  ["M7", 85.744, 94.500],
  ["M7", 85.744, 105.300],
  ["M7", 85.744, 116.100],
  ["M7", 85.744, 126.900],
  ["M7", 85.744, 137.700],
  ["M7", 85.744, 148.500],
  ["M7", 85.744, 159.300],
  ["M7", 85.744, 170.100],
  ["M7", 85.744, 180.900],
  ["M7", 95.984, 8.100],
  ["M7", 95.984, 18.900],
  ["M7", 95.984, 29.700],
  ["M7", 95.984, 40.500],
  ["M7", 95.984, 51.300],
  ["M7", 95.984, 62.100],
  ["M7", 95.984, 72.900],
  ["M7", 95.984, 83.700],
  ["M7", 95.984, 94.500],
  ["M7", 95.984, 105.300],
  ["M7", 95.984, 116.100],
  ["M7", 95.984, 126.900],
  ["M7", 95.984, 137.700],
  ["M7", 95.984, 148.500],
  ["M7", 95.984, 159.300],
  ["M7", 95.984, 170.100],
  ["M7", 95.984, 180.900],
  ["M7", 106.224, 8.100],
  ["M7", 106.224, 18.900],
  ["M7", 106.224, 29.700],
  ["M7", 106.224, 40.500],
  ["M7", 106.224, 51.300],
  ["M7", 106.224, 62.100],
  ["M7", 106.224, 72.900],
  ["M7", 106.224, 83.700],
  ["M7", 106.224, 94.500],
  ["M7", 106.224, 105.300],
  ["M7", 106.224, 116.100],
  ["M7", 106.224, 126.900],
  ["M7", 106.224, 137.700],
  ["M7", 106.224, 148.500],
  ["M7", 106.224, 159.300],
  ["M7", 106.224, 170.100],
  ["M7", 106.224, 180.900],
  ["M7", 116.464, 8.100],
  ["M7", 116.464, 18.900],
  ["M7", 116.464, 29.700],
  ["M7", 116.464, 40.500],
  ["M7", 116.464, 51.300],
  ["M7", 116.464, 62.100],
  ["M7", 116.464, 72.900],
  ["M7", 116.464, 83.700],
  ["M7", 116.464, 94.500],
  ["M7", 116.464, 105.300],
  ["M7", 116.464, 116.100],
  ["M7", 116.464, 126.900],
  ["M7", 116.464, 137.700],
  ["M7", 116.464, 148.500],
  ["M7", 116.464, 159.300],
  ["M7", 116.464, 170.100],
  ["M7", 116.464, 180.900],
  ["M7", 126.704, 8.100],
  ["M7", 126.704, 18.900],
  ["M7", 126.704, 29.700],
  ["M7", 126.704, 40.500],
  ["M7", 126.704, 51.300],
  ["M7", 126.704, 62.100],
  ["M7", 126.704, 72.900],
  ["M7", 126.704, 83.700],
  ["M7", 126.704, 94.500],
  ["M7", 126.704, 105.300],
  ["M7", 126.704, 116.100],
  ["M7", 126.704, 126.900],
  ["M7", 126.704, 137.700],
  ["M7", 126.704, 148.500],
  ["M7", 126.704, 159.300],
  ["M7", 126.704, 170.100],
  ["M7", 126.704, 180.900],
  ["M7", 136.944, 8.100],
  ["M7", 136.944, 18.900],
  ["M7", 136.944, 29.700],
  ["M7", 136.944, 40.500],
  ["M7", 136.944, 51.300],
  ["M7", 136.944, 62.100],
  ["M7", 136.944, 72.900],
  ["M7", 136.944, 83.700],
  ["M7", 136.944, 94.500],
  ["M7", 136.944, 105.300],
  ["M7", 136.944, 116.100],
  ["M7", 136.944, 126.900],
  ["M7", 136.944, 137.700],
  ["M7", 136.944, 148.500],
  ["M7", 136.944, 159.300],
  ["M7", 136.944, 170.100],
  ["M7", 136.944, 180.900],
  ["M7", 147.184, 8.100],
  ["M7", 147.184, 18.900],
  ["M7", 147.184, 29.700],
  ["M7", 147.184, 40.500],
  ["M7", 147.184, 51.300],
  ["M7", 147.184, 62.100],
  ["M7", 147.184, 72.900],
  ["M7", 147.184, 83.700],
  ["M7", 147.184, 94.500],
  ["M7", 147.184, 105.300],
  ["M7", 147.184, 116.100],
  ["M7", 147.184, 126.900],
  ["M7", 147.184, 137.700],
  ["M7", 147.184, 148.500],
  ["M7", 147.184, 159.300],
  ["M7", 147.184, 170.100],
  ["M7", 147.184, 180.900],
  ["M7", 157.424, 8.100],
  ["M7", 157.424, 18.900],
  ["M7", 157.424, 29.700],
  ["M7", 157.424, 40.500],
  ["M7", 157.424, 51.300],
  ["M7", 157.424, 62.100],
  ["M7", 157.424, 72.900],
  ["M7", 157.424, 83.700],
  ["M7", 157.424, 94.500],
  ["M7", 157.424, 105.300],
  ["M7", 157.424, 116.100],
  ["M7", 157.424, 126.900],
  ["M7", 157.424, 137.700],
  ["M7", 157.424, 148.500],
  ["M7", 157.424, 159.300],
  ["M7", 157.424, 170.100],
  ["M7", 157.424, 180.900],
  ["M7", 167.664, 8.100],
  ["M7", 167.664, 18.900],
  ["M7", 167.664, 29.700],
  ["M7", 167.664, 40.500],
  ["M7", 167.664, 51.300],
  ["M7", 167.664, 62.100],
  ["M7", 167.664, 72.900],
  ["M7", 167.664, 83.700],
  ["M7", 167.664, 94.500],
  ["M7", 167.664, 105.300],
  ["M7", 167.664, 116.100],
  ["M7", 167.664, 126.900],
  ["M7", 167.664, 137.700],
  ["M7", 167.664, 148.500],
  ["M7", 167.664, 159.300],
  ["M7", 167.664, 170.100],
  ["M7", 167.664, 180.900],
  ["M7", 177.904, 8.100],
  ["M7", 177.904, 18.900],
  ["M7", 177.904, 29.700],
  ["M7", 177.904, 40.500],
  ["M7", 177.904, 51.300],
  ["M7", 177.904, 62.100],
  ["M7", 177.904, 72.900],
  ["M7", 177.904, 83.700],
  ["M7", 177.904, 94.500],
  ["M7", 177.904, 105.300],
  ["M7", 177.904, 116.100],
  ["M7", 177.904, 126.900],
  ["M7", 177.904, 137.700],
  ["M7", 177.904, 148.500],
  ["M7", 177.904, 159.300],
  ["M7", 177.904, 170.100],
  ["M7", 177.904, 180.900],
  ["M7", 188.144, 8.100],
  ["M7", 188.144, 18.900],
  ["M7", 188.144, 29.700],
  ["M7", 188.144, 40.500],
  ["M7", 188.144, 51.300],
  ["M7", 188.144, 62.100],
  ["M7", 188.144, 72.900],
  ["M7", 188.144, 83.700],
  ["M7", 188.144, 94.500],
  ["M7", 188.144, 105.300],
  ["M7", 188.144, 116.100],
  ["M7", 188.144, 126.900],
  ["M7", 188.144, 137.700],
  ["M7", 188.144, 148.500],
  ["M7", 188.144, 159.300],
  ["M7", 188.144, 170.100],
  ["M7", 188.144, 180.900],
  ["M7", 198.384, 8.100],
  ["M7", 198.384, 18.900],
  ["M7", 198.384, 29.700],
  ["M7", 198.384, 40.500],
  ["M7", 198.384, 51.300],
  ["M7", 198.384, 62.100],
  ["M7", 198.384, 72.900],
  ["M7", 198.384, 83.700],
  ["M7", 198.384, 94.500],
  ["M7", 198.384, 105.300],
  ["M7", 198.384, 116.100],
  ["M7", 198.384, 126.900],
  ["M7", 198.384, 137.700],
  ["M7", 198.384, 148.500],
  ["M7", 198.384, 159.300],
  ["M7", 198.384, 170.100],
  ["M7", 198.384, 180.900],
  ["M7", 208.624, 8.100],
  ["M7", 208.624, 18.900],
  ["M7", 208.624, 29.700],
  ["M7", 208.624, 40.500],
  ["M7", 208.624, 51.300],
  ["M7", 208.624, 62.100],
  ["M7", 208.624, 72.900],
  ["M7", 208.624, 83.700],
  ["M7", 208.624, 94.500],
  ["M7", 208.624, 105.300],
  ["M7", 208.624, 116.100],
  ["M7", 208.624, 126.900],
  ["M7", 208.624, 137.700],
  ["M7", 208.624, 148.500],
  ["M7", 208.624, 159.300],
  ["M7", 208.624, 170.100],
  ["M7", 208.624, 180.900],
  ["M7", 218.864, 8.100],
  ["M7", 218.864, 18.900],
  ["M7", 218.864, 29.700],
  ["M7", 218.864, 40.500],
  ["M7", 218.864, 51.300],
  ["M7", 218.864, 62.100],
  ["M7", 218.864, 72.900],
  ["M7", 218.864, 83.700],
  ["M7", 218.864, 94.500],
  ["M7", 218.864, 105.300],
  ["M7", 218.864, 116.100],
  ["M7", 218.864, 126.900],
  ["M7", 218.864, 137.700],
  ["M7", 218.864, 148.500],
  ["M7", 218.864, 159.300],
  ["M7", 218.864, 170.100],
  ["M7", 218.864, 180.900],
  ["M7", 229.104, 8.100],
  ["M7", 229.104, 18.900],
  ["M7", 229.104, 29.700],
  ["M7", 229.104, 40.500],
  ["M7", 229.104, 51.300],
  ["M7", 229.104, 62.100],
  ["M7", 229.104, 72.900],
  ["M7", 229.104, 83.700],
  ["M7", 229.104, 94.500],
  ["M7", 229.104, 105.300],
  ["M7", 229.104, 116.100],
  ["M7", 229.104, 126.900],
  ["M7", 229.104, 137.700],
  ["M7", 229.104, 148.500],
  ["M7", 229.104, 159.300],
  ["M7", 229.104, 170.100],
  ["M7", 229.104, 180.900],
  ["M7", 239.344, 8.100],
  ["M7", 239.344, 18.900],
  ["M7", 239.344, 29.700],
  ["M7", 239.344, 40.500],
  ["M7", 239.344, 51.300],
  ["M7", 239.344, 62.100],
  ["M7", 239.344, 72.900],
  ["M7", 239.344, 83.700],
  ["M7", 239.344, 94.500],
  ["M7", 239.344, 105.300],
  ["M7", 239.344, 116.100],
  ["M7", 239.344, 126.900],
  ["M7", 239.344, 137.700],
  ["M7", 239.344, 148.500],
  ["M7", 239.344, 159.300],
  ["M7", 239.344, 170.100],
  ["M7", 239.344, 180.900],
  ["M7", 249.584, 8.100],
  ["M7", 249.584, 18.900],
  ["M7", 249.584, 29.700],
  ["M7", 249.584, 40.500],
  ["M7", 249.584, 51.300],
  ["M7", 249.584, 62.100],
  ["M7", 249.584, 72.900],
  ["M7", 249.584, 83.700],
  ["M7", 249.584, 94.500],
  ["M7", 249.584, 105.300],
  ["M7", 249.584, 116.100],
  ["M7", 249.584, 126.900],
  ["M7", 249.584, 137.700],
  ["M7", 249.584, 148.500],
  ["M7", 249.584, 159.300],
  ["M7", 249.584, 170.100],
  ["M7", 249.584, 180.900],
  ["M7", 259.824, 8.100],
  ["M7", 259.824, 18.900],
  ["M7", 259.824, 29.700],
  ["M7", 259.824, 40.500],
  ["M7", 259.824, 51.300],
  ["M7", 259.824, 62.100],
  ["M7", 259.824, 72.900],
  ["M7", 259.824, 83.700],
  ["M7", 259.824, 94.500],
  ["M7", 259.824, 105.300],
  ["M7", 259.824, 116.100],
  ["M7", 259.824, 126.900],
  ["M7", 259.824, 137.700],
  ["M7", 259.824, 148.500],
  ["M7", 259.824, 159.300],
  ["M7", 259.824, 170.100],
  ["M7", 259.824, 180.900],
  ["M7", 270.064, 8.100],
  ["M7", 270.064, 18.900],
  ["M7", 270.064, 29.700],
  ["M7", 270.064, 40.500],
  ["M7", 270.064, 51.300],
  ["M7", 270.064, 62.100],
  ["M7", 270.064, 72.900],
  ["M7", 270.064, 83.700],
  ["M7", 270.064, 94.500],
  ["M7", 270.064, 105.300],
  ["M7", 270.064, 116.100],
  ["M7", 270.064, 126.900],
  ["M7", 270.064, 137.700],
  ["M7", 270.064, 148.500],
  ["M7", 270.064, 159.300],
  ["M7", 270.064, 170.100],
  ["M7", 270.064, 180.900],
  ["M7", 280.304, 8.100],
  ["M7", 280.304, 18.900],
  ["M7", 280.304, 29.700],
  ["M7", 280.304, 40.500],
  ["M7", 280.304, 51.300],
  ["M7", 280.304, 62.100],
  ["M7", 280.304, 72.900],
  ["M7", 280.304, 83.700],
  ["M7", 280.304, 94.500],
  ["M7", 280.304, 105.300],
  ["M7", 280.304, 116.100],
  ["M7", 280.304, 126.900],
  ["M7", 280.304, 137.700],
  ["M7", 280.304, 148.500],
  ["M7", 280.304, 159.300],
  ["M7", 280.304, 170.100],
  ["M7", 280.304, 180.900],
  ["M7", 290.544, 8.100],
  ["M7", 290.544, 18.900],
  ["M7", 290.544, 29.700],
  ["M7", 290.544, 40.500],
  ["M7", 290.544, 51.300],
  ["M7", 290.544, 62.100],
  ["M7", 290.544, 72.900],
  ["M7", 290.544, 83.700],
  ["M7", 290.544, 94.500],
  ["M7", 290.544, 105.300],
  ["M7", 290.544, 116.100],
  ["M7", 290.544, 126.900],
  ["M7", 290.544, 137.700],
  ["M7", 290.544, 148.500],
  ["M7", 290.544, 159.300],
  ["M7", 290.544, 170.100],
  ["M7", 290.544, 180.900],
  ["M7", 300.784, 8.100],
  ["M7", 300.784, 18.900],
  ["M7", 300.784, 29.700],
  ["M7", 300.784, 40.500],
  ["M7", 300.784, 51.300],
  ["M7", 300.784, 62.100],
  ["M7", 300.784, 72.900],
  ["M7", 300.784, 83.700],
  ["M7", 300.784, 94.500],
  ["M7", 300.784, 105.300],
  ["M7", 300.784, 116.100],
  ["M7", 300.784, 126.900],
  ["M7", 300.784, 137.700],
  ["M7", 300.784, 148.500],
  ["M7", 300.784, 159.300],
  ["M7", 300.784, 170.100],
  ["M7", 300.784, 180.900],
  ["M7", 311.024, 8.100],
  ["M7", 311.024, 18.900],
  ["M7", 311.024, 29.700],
  ["M7", 311.024, 40.500],
  ["M7", 311.024, 51.300],
  ["M7", 311.024, 62.100],
  ["M7", 311.024, 72.900],
  ["M7", 311.024, 83.700],
  ["M7", 311.024, 94.500],
  ["M7", 311.024, 105.300],
  ["M7", 311.024, 116.100],
  ["M7", 311.024, 126.900],
  ["M7", 311.024, 137.700],
  ["M7", 311.024, 148.500],
  ["M7", 311.024, 159.300],
  ["M7", 311.024, 170.100],
  ["M7", 311.024, 180.900],
  ["M7", 321.264, 8.100],
  ["M7", 321.264, 18.900],
  ["M7", 321.264, 29.700],
  ["M7", 321.264, 40.500],
  ["M7", 321.264, 51.300],
  ["M7", 321.264, 62.100],
  ["M7", 321.264, 72.900],
  ["M7", 321.264, 83.700],
  ["M7", 321.264, 94.500],
  ["M7", 321.264, 105.300],
  ["M7", 321.264, 116.100],
  ["M7", 321.264, 126.900],
  ["M7", 321.264, 137.700],
  ["M7", 321.264, 148.500],
  ["M7", 321.264, 159.300],
  ["M7", 321.264, 170.100],
  ["M7", 321.264, 180.900],
  ["M7", 331.504, 8.100],
  ["M7", 331.504, 18.900],
  ["M7", 331.504, 29.700],
  ["M7", 331.504, 40.500],
  ["M7", 331.504, 51.300],
  ["M7", 331.504, 62.100],
  ["M7", 331.504, 72.900],
  ["M7", 331.504, 83.700],
  ["M7", 331.504, 94.500],
  ["M7", 331.504, 105.300],
  ["M7", 331.504, 116.100],
  ["M7", 331.504, 126.900],
  ["M7", 331.504, 137.700],
  ["M7", 331.504, 148.500],
  ["M7", 331.504, 159.300],
  ["M7", 331.504, 170.100],
  ["M7", 331.504, 180.900],
  ["M7", 341.744, 8.100],
  ["M7", 341.744, 18.900],
  ["M7", 341.744, 29.700],
  ["M7", 341.744, 40.500],
  ["M7", 341.744, 51.300],
  ["M7", 341.744, 62.100],
  ["M7", 341.744, 72.900],
  ["M7", 341.744, 83.700],
  ["M7", 341.744, 94.500],
  ["M7", 341.744, 105.300],
  ["M7", 341.744, 116.100],
  ["M7", 341.744, 126.900],
  ["M7", 341.744, 137.700],
  ["M7", 341.744, 148.500],
  ["M7", 341.744, 159.300],
  ["M7", 341.744, 170.100],
  ["M7", 341.744, 180.900],
  ["M7", 351.984, 8.100],
  ["M7", 351.984, 18.900],
  ["M7", 351.984, 29.700],
  ["M7", 351.984, 40.500],
  ["M7", 351.984, 51.300],
  ["M7", 351.984, 62.100],
  ["M7", 351.984, 72.900],
  ["M7", 351.984, 83.700],
  ["M7", 351.984, 94.500],
  ["M7", 351.984, 105.300],
  ["M7", 351.984, 116.100],
  ["M7", 351.984, 126.900],
  ["M7", 351.984, 137.700],
  ["M7", 351.984, 148.500],
  ["M7", 351.984, 159.300],
  ["M7", 351.984, 170.100],
  ["M7", 351.984, 180.900],
  ["M7", 362.224, 8.100],
  ["M7", 362.224, 18.900],
  ["M7", 362.224, 29.700],
  ["M7", 362.224, 40.500],
  ["M7", 362.224, 51.300],
  ["M7", 362.224, 62.100],
  ["M7", 362.224, 72.900],
  ["M7", 362.224, 83.700],
  ["M7", 362.224, 94.500],
  ["M7", 362.224, 105.300],
  ["M7", 362.224, 116.100],
  ["M7", 362.224, 126.900],
  ["M7", 362.224, 137.700],
  ["M7", 362.224, 148.500],
  ["M7", 362.224, 159.300],
  ["M7", 362.224, 170.100],
  ["M7", 362.224, 180.900],
  ["M7", 372.464, 8.100],
  ["M7", 372.464, 18.900],
  ["M7", 372.464, 29.700],
  ["M7", 372.464, 40.500],
  ["M7", 372.464, 51.300],
  ["M7", 372.464, 62.100],
  ["M7", 372.464, 72.900],
  ["M7", 372.464, 83.700],
  ["M7", 372.464, 94.500],
  ["M7", 372.464, 105.300],
  ["M7", 372.464, 116.100],
  ["M7", 372.464, 126.900],
  ["M7", 372.464, 137.700],
  ["M7", 372.464, 148.500],
  ["M7", 372.464, 159.300],
  ["M7", 372.464, 170.100],
  ["M7", 372.464, 180.900],
]
