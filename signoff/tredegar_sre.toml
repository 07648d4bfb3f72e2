include = ["signoff/tredegar_sre.limits.toml", "signoff/tredegar_sre_common.toml"]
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
vars = { CORE_PERIOD = "909" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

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
patch = "tests/cases/faults/padding_decap.patch"
command = "make check-rules RULES_STAGE=final"
says = "a decap (DECAPx1"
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
patch = "tests/cases/faults/port_register_window.patch"
command = "make check-clock-tree CLOCK_STAGE=cts"
says = "a port register at SS lies"
needs = [
  "build/flow/synth.v", "build/flow/synth.key", "build/flow/synth/synchronizers.txt",
  "build/flow/floorplan.key", "build/flow/floorplan.odb", "build/flow/floorplan.def",
  "build/flow/placed.key", "build/flow/placed.odb", "build/flow/placed.def",
  "build/flow/cts.key", "build/flow/cts.odb", "build/flow/cts.def",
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
patch = "tests/cases/faults/final_scan_hop.patch"
command = "make scan-sim-final"
says = "scan: chain 7 forks at net"
needs = [
  "build/flow/synth.v", "build/flow/synth.key", "build/flow/synth/synchronizers.txt",
  "build/flow/floorplan.key", "build/flow/floorplan.odb", "build/flow/floorplan.def",
  "build/flow/placed.key", "build/flow/placed.odb", "build/flow/placed.def",
  "build/flow/cts.key", "build/flow/cts.odb", "build/flow/routed.key", "build/flow/routed.odb",
  "build/flow/eco.key", "build/flow/eco.odb", "build/flow/final.key", "build/flow/final.odb", "build/flow/final.def",
  "build/flow/reports/scan_chains.rpt", "build/verify/cells.v",
]

[[fault]]
patch = "tests/cases/faults/spare_kit.patch"
command = "make check-spares"
says = "spare_k005 is incomplete"
needs = [
  "build/flow/synth.v", "build/flow/synth.key", "build/flow/synth/synchronizers.txt",
  "build/flow/floorplan.key", "build/flow/floorplan.odb", "build/flow/floorplan.def",
]

[[fault]]
patch = "tests/cases/faults/spare_list.patch"
command = "make check-spares SPARES_STAGE=final SPARES_USED=tests/cases/spares_used.txt"
says = "spare_k001_inv0/A is on spare_k001_tie_lo, the list says spare_k002_tie_lo"
needs = [
  "build/flow/synth.v", "build/flow/synth.key", "build/flow/synth/synchronizers.txt",
  "build/flow/floorplan.key", "build/flow/floorplan.odb", "build/flow/floorplan.def",
  "build/flow/placed.key", "build/flow/placed.odb", "build/flow/placed.def",
  "build/flow/cts.key", "build/flow/cts.odb", "build/flow/routed.key", "build/flow/routed.odb",
  "build/flow/eco.key", "build/flow/eco.odb", "build/flow/final.key", "build/flow/final.odb", "build/flow/final.def",
]

[[fault]]
patch = "tests/cases/faults/ring_leaf.patch"
command = "make check-ring-leaves"
says = "of the ring domain is not on a ring_clk leaf"
needs = [
  "build/flow/synth.v", "build/flow/synth.key", "build/flow/synth/synchronizers.txt",
  "build/flow/floorplan.key", "build/flow/floorplan.odb", "build/flow/floorplan.def",
  "build/flow/placed.key", "build/flow/placed.odb", "build/flow/placed.def",
  "build/flow/cts.key", "build/flow/cts.odb", "build/flow/routed.key", "build/flow/routed.odb",
  "build/flow/eco.key", "build/flow/eco.odb", "build/flow/final.key", "build/flow/final.odb", "build/flow/final.def",
  "build/flow/final.spef",
]

[[fault]]
patch = "tests/cases/faults/ring_hold.patch"
command = "make ring-timing"
says = "hold slack -"
needs = [
  "build/flow/synth.v", "build/flow/synth.key", "build/flow/synth/synchronizers.txt",
  "build/flow/floorplan.key", "build/flow/floorplan.odb", "build/flow/floorplan.def",
  "build/flow/placed.key", "build/flow/placed.odb", "build/flow/placed.def",
  "build/flow/cts.key", "build/flow/cts.odb", "build/flow/routed.key", "build/flow/routed.odb",
  "build/flow/eco.key", "build/flow/eco.odb", "build/flow/final.key", "build/flow/final.odb", "build/flow/final.def",
  "build/flow/final.spef",
]

[[fault]]
patch = "tests/cases/faults/base_hash.patch"
command = "make base"
says = "the ECO base differs from flow/base_1100.sha256"
needs = [
  "build/flow/synth.v", "build/flow/synth.key", "build/flow/synth/synchronizers.txt",
  "build/flow/floorplan.key", "build/flow/floorplan.odb", "build/flow/floorplan.def",
  "build/flow/placed.key", "build/flow/placed.odb", "build/flow/placed.def",
  "build/flow/cts.key", "build/flow/cts.odb", "build/flow/routed.key", "build/flow/routed.odb",
  "build/flow/eco.key", "build/flow/eco.odb", "build/flow/final.key", "build/flow/final.odb", "build/flow/final.def",
  "build/flow/final.gds",
]

[[fault]]
patch = "tests/cases/faults/stage_key.patch"
command = "make check-stage-keys"
says = "sources flow/scan_order.tcl, which its key leaves out"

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

[[fault]]
patch = "tests/cases/faults/boundary_pin.patch"
command = "make check-boundary"
says = "pin in_valid moved from M4 0.000 139.536 0.084 139.560 to M4 0.000 139.584 0.084 139.608"
needs = [
  "build/flow/synth.v", "build/flow/synth.key", "build/flow/synth/synchronizers.txt",
  "build/flow/floorplan.key", "build/flow/floorplan.odb", "build/flow/floorplan.def",
  "build/flow/placed.key", "build/flow/placed.odb", "build/flow/placed.def",
  "build/flow/cts.key", "build/flow/cts.odb", "build/flow/routed.key", "build/flow/routed.odb",
  "build/flow/eco.key", "build/flow/eco.odb", "build/flow/final.key", "build/flow/final.odb", "build/flow/final.def",
  "build/flow/handoff/tredegar_sre.lef",
]

[[fault]]
patch = "tests/cases/faults/boundary_stripe.patch"
command = "make check-boundary"
says = "reserved stripe on M7 at x 25.600 to 26.112 is missing from the abstract"
needs = [
  "build/flow/synth.v", "build/flow/synth.key", "build/flow/synth/synchronizers.txt",
  "build/flow/floorplan.key", "build/flow/floorplan.odb", "build/flow/floorplan.def",
  "build/flow/placed.key", "build/flow/placed.odb", "build/flow/placed.def",
  "build/flow/cts.key", "build/flow/cts.odb", "build/flow/routed.key", "build/flow/routed.odb",
  "build/flow/eco.key", "build/flow/eco.odb", "build/flow/final.key", "build/flow/final.odb", "build/flow/final.def",
  "build/flow/handoff/tredegar_sre.lef",
]
