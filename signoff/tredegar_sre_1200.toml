include = ["signoff/tredegar_sre_1200.limits.toml", "signoff/tredegar_sre_common.toml"]
design = "design_1200.json"
patience = 3

[files]
synth = "build/1200/flow/synth.v"
def = "build/1200/flow/final.def"
gds = "build/1200/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "833" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# FAULTS
# Each own check is seen to fail on one planted fault. The layout faults rebuild from the stage that their
# patch touches, so needs lists the databases and keys upstream of it and those that the check reads.
[[fault]]
patch = "tests/cases/faults/padding_intrusion.patch"
command = "make check-rules RULES_STAGE=final GRADE=1200"
says = "are 0.000 um apart"
needs = [
  "build/1200/flow/synth.v", "build/1200/flow/synth.key", "build/1200/flow/synth/synchronizers.txt",
  "build/1200/flow/floorplan.key", "build/1200/flow/floorplan.odb", "build/1200/flow/floorplan.def",
  "build/1200/flow/placed.key", "build/1200/flow/placed.odb", "build/1200/flow/placed.def",
  "build/1200/flow/cts.key", "build/1200/flow/cts.odb", "build/1200/flow/routed.key", "build/1200/flow/routed.odb",
  "build/1200/flow/eco.key", "build/1200/flow/eco.odb", "build/1200/flow/final.key", "build/1200/flow/final.odb", "build/1200/flow/final.def",
]

[[fault]]
patch = "tests/cases/faults/padding_decap.patch"
command = "make check-rules RULES_STAGE=final GRADE=1200"
says = "a decap (DECAPx1"
needs = [
  "build/1200/flow/synth.v", "build/1200/flow/synth.key", "build/1200/flow/synth/synchronizers.txt",
  "build/1200/flow/floorplan.key", "build/1200/flow/floorplan.odb", "build/1200/flow/floorplan.def",
  "build/1200/flow/placed.key", "build/1200/flow/placed.odb", "build/1200/flow/placed.def",
  "build/1200/flow/cts.key", "build/1200/flow/cts.odb", "build/1200/flow/routed.key", "build/1200/flow/routed.odb",
  "build/1200/flow/eco.key", "build/1200/flow/eco.odb", "build/1200/flow/final.key", "build/1200/flow/final.odb", "build/1200/flow/final.def",
]

[[fault]]
patch = "tests/cases/faults/stripe_metal.patch"
command = "make check-rules RULES_STAGE=final GRADE=1200"
says = "VSS has M7 metal"
needs = [
  "build/1200/flow/synth.v", "build/1200/flow/synth.key", "build/1200/flow/synth/synchronizers.txt",
  "build/1200/flow/floorplan.key", "build/1200/flow/floorplan.odb", "build/1200/flow/floorplan.def",
  "build/1200/flow/placed.key", "build/1200/flow/placed.odb", "build/1200/flow/placed.def",
  "build/1200/flow/cts.key", "build/1200/flow/cts.odb", "build/1200/flow/routed.key", "build/1200/flow/routed.odb",
  "build/1200/flow/eco.key", "build/1200/flow/eco.odb", "build/1200/flow/final.key", "build/1200/flow/final.odb", "build/1200/flow/final.def",
]

[[fault]]
patch = "tests/cases/faults/clock_trunk_layer.patch"
command = "make check-rules RULES_STAGE=final GRADE=1200"
says = "clock: trunk"
needs = [
  "build/1200/flow/synth.v", "build/1200/flow/synth.key", "build/1200/flow/synth/synchronizers.txt",
  "build/1200/flow/floorplan.key", "build/1200/flow/floorplan.odb", "build/1200/flow/floorplan.def",
  "build/1200/flow/placed.key", "build/1200/flow/placed.odb", "build/1200/flow/placed.def",
  "build/1200/flow/cts.key", "build/1200/flow/cts.odb", "build/1200/flow/routed.key", "build/1200/flow/routed.odb",
  "build/1200/flow/eco.key", "build/1200/flow/eco.odb", "build/1200/flow/final.key", "build/1200/flow/final.odb", "build/1200/flow/final.def",
]

[[fault]]
patch = "tests/cases/faults/pin_edge.patch"
command = "make check-floorplan GRADE=1200"
says = "out_sop is not on the east edge"
needs = [
  "build/1200/flow/synth.v", "build/1200/flow/synth.key", "build/1200/flow/synth/synchronizers.txt",
  "build/1200/flow/floorplan.key", "build/1200/flow/floorplan.odb", "build/1200/flow/floorplan.def",
  "build/1200/flow/placed.key", "build/1200/flow/placed.odb", "build/1200/flow/placed.def",
]

[[fault]]
patch = "tests/cases/faults/clock_insertion_1200.patch"
command = "make check-clock-tree GRADE=1200"
says = "insertion delay"
needs = [
  "build/1200/flow/synth.v", "build/1200/flow/synth.key", "build/1200/flow/synth/synchronizers.txt",
  "build/1200/flow/floorplan.key", "build/1200/flow/floorplan.odb", "build/1200/flow/floorplan.def",
  "build/1200/flow/placed.key", "build/1200/flow/placed.odb", "build/1200/flow/placed.def",
  "build/1200/flow/cts.key", "build/1200/flow/cts.odb", "build/1200/flow/routed.key", "build/1200/flow/routed.odb",
  "build/1200/flow/eco.key", "build/1200/flow/eco.odb", "build/1200/flow/final.key", "build/1200/flow/final.odb", "build/1200/flow/final.def",
]

[[fault]]
patch = "tests/cases/faults/port_register_window.patch"
command = "make check-clock-tree GRADE=1200 CLOCK_STAGE=cts"
says = "a port register at SS lies"
needs = [
  "build/1200/flow/synth.v", "build/1200/flow/synth.key", "build/1200/flow/synth/synchronizers.txt",
  "build/1200/flow/floorplan.key", "build/1200/flow/floorplan.odb", "build/1200/flow/floorplan.def",
  "build/1200/flow/placed.key", "build/1200/flow/placed.odb", "build/1200/flow/placed.def",
  "build/1200/flow/cts.key", "build/1200/flow/cts.odb", "build/1200/flow/cts.def",
]

[[fault]]
patch = "tests/cases/faults/slvt_share.patch"
command = "make check-vt GRADE=1200"
says = "check_vt: FAIL"
needs = [
  "build/1200/flow/synth.v", "build/1200/flow/synth.key", "build/1200/flow/synth/synchronizers.txt",
  "build/1200/flow/floorplan.key", "build/1200/flow/floorplan.odb", "build/1200/flow/floorplan.def",
  "build/1200/flow/placed.key", "build/1200/flow/placed.odb", "build/1200/flow/placed.def",
]

[[fault]]
patch = "tests/cases/faults/final_scan_hop.patch"
command = "make scan-sim-final GRADE=1200"
says = "scan: chain 7 forks at net"
needs = [
  "build/1200/flow/synth.v", "build/1200/flow/synth.key", "build/1200/flow/synth/synchronizers.txt",
  "build/1200/flow/floorplan.key", "build/1200/flow/floorplan.odb", "build/1200/flow/floorplan.def",
  "build/1200/flow/placed.key", "build/1200/flow/placed.odb", "build/1200/flow/placed.def",
  "build/1200/flow/cts.key", "build/1200/flow/cts.odb", "build/1200/flow/routed.key", "build/1200/flow/routed.odb",
  "build/1200/flow/eco.key", "build/1200/flow/eco.odb", "build/1200/flow/final.key", "build/1200/flow/final.odb", "build/1200/flow/final.def",
  "build/1200/flow/reports/scan_chains.rpt", "build/1200/verify/cells.v",
]

[[fault]]
patch = "tests/cases/faults/spare_kit.patch"
command = "make check-spares GRADE=1200"
says = "spare_k005 is incomplete"
needs = [
  "build/1200/flow/synth.v", "build/1200/flow/synth.key", "build/1200/flow/synth/synchronizers.txt",
  "build/1200/flow/floorplan.key", "build/1200/flow/floorplan.odb", "build/1200/flow/floorplan.def",
]

[[fault]]
patch = "tests/cases/faults/spare_list.patch"
command = "make check-spares SPARES_STAGE=final SPARES_USED=tests/cases/spares_used.txt GRADE=1200"
says = "spare_k001_inv0/A is on spare_k001_tie_lo, the list says spare_k002_tie_lo"
needs = [
  "build/1200/flow/synth.v", "build/1200/flow/synth.key", "build/1200/flow/synth/synchronizers.txt",
  "build/1200/flow/floorplan.key", "build/1200/flow/floorplan.odb", "build/1200/flow/floorplan.def",
  "build/1200/flow/placed.key", "build/1200/flow/placed.odb", "build/1200/flow/placed.def",
  "build/1200/flow/cts.key", "build/1200/flow/cts.odb", "build/1200/flow/routed.key", "build/1200/flow/routed.odb",
  "build/1200/flow/eco.key", "build/1200/flow/eco.odb", "build/1200/flow/final.key", "build/1200/flow/final.odb", "build/1200/flow/final.def",
]

[[fault]]
patch = "tests/cases/faults/ring_leaf.patch"
command = "make check-ring-leaves GRADE=1200"
says = "of the ring domain is not on a ring_clk leaf"
needs = [
  "build/1200/flow/synth.v", "build/1200/flow/synth.key", "build/1200/flow/synth/synchronizers.txt",
  "build/1200/flow/floorplan.key", "build/1200/flow/floorplan.odb", "build/1200/flow/floorplan.def",
  "build/1200/flow/placed.key", "build/1200/flow/placed.odb", "build/1200/flow/placed.def",
  "build/1200/flow/cts.key", "build/1200/flow/cts.odb", "build/1200/flow/routed.key", "build/1200/flow/routed.odb",
  "build/1200/flow/eco.key", "build/1200/flow/eco.odb", "build/1200/flow/final.key", "build/1200/flow/final.odb", "build/1200/flow/final.def",
  "build/1200/flow/final.spef",
]

[[fault]]
patch = "tests/cases/faults/ring_hold.patch"
command = "make ring-timing GRADE=1200"
says = "hold slack -"
needs = [
  "build/1200/flow/synth.v", "build/1200/flow/synth.key", "build/1200/flow/synth/synchronizers.txt",
  "build/1200/flow/floorplan.key", "build/1200/flow/floorplan.odb", "build/1200/flow/floorplan.def",
  "build/1200/flow/placed.key", "build/1200/flow/placed.odb", "build/1200/flow/placed.def",
  "build/1200/flow/cts.key", "build/1200/flow/cts.odb", "build/1200/flow/routed.key", "build/1200/flow/routed.odb",
  "build/1200/flow/eco.key", "build/1200/flow/eco.odb", "build/1200/flow/final.key", "build/1200/flow/final.odb", "build/1200/flow/final.def",
  "build/1200/flow/final.spef",
]

[[fault]]
patch = "tests/cases/faults/base_hash.patch"
command = "make base GRADE=1200"
says = "the ECO base differs from flow/base_1200.sha256"
needs = [
  "build/1200/flow/synth.v", "build/1200/flow/synth.key", "build/1200/flow/synth/synchronizers.txt",
  "build/1200/flow/floorplan.key", "build/1200/flow/floorplan.odb", "build/1200/flow/floorplan.def",
  "build/1200/flow/placed.key", "build/1200/flow/placed.odb", "build/1200/flow/placed.def",
  "build/1200/flow/cts.key", "build/1200/flow/cts.odb", "build/1200/flow/routed.key", "build/1200/flow/routed.odb",
  "build/1200/flow/eco.key", "build/1200/flow/eco.odb", "build/1200/flow/final.key", "build/1200/flow/final.odb", "build/1200/flow/final.def",
  "build/1200/flow/final.gds",
]

[[fault]]
patch = "tests/cases/faults/stage_key.patch"
command = "make check-stage-keys GRADE=1200"
says = "sources flow/scan_order.tcl, which its key leaves out"

[[fault]]
patch = "tests/cases/faults/unreset_credits.patch"
command = "make reset-x GRADE=1200"
says = "RESET X FAIL"

[[fault]]
patch = "tests/cases/faults/handoff_abstract.patch"
command = "make handoff GRADE=1200"
says = "of the reserved stripes on M7 is blocked"
needs = [
  "build/1200/flow/synth.v", "build/1200/flow/synth.key", "build/1200/flow/synth/synchronizers.txt",
  "build/1200/flow/floorplan.key", "build/1200/flow/floorplan.odb", "build/1200/flow/floorplan.def",
  "build/1200/flow/placed.key", "build/1200/flow/placed.odb", "build/1200/flow/placed.def",
  "build/1200/flow/cts.key", "build/1200/flow/cts.odb", "build/1200/flow/routed.key", "build/1200/flow/routed.odb",
  "build/1200/flow/eco.key", "build/1200/flow/eco.odb", "build/1200/flow/final.key", "build/1200/flow/final.odb", "build/1200/flow/final.def",
  "build/1200/flow/final.gds", "build/1200/flow/final.spef",
]

[[fault]]
patch = "tests/cases/faults/handoff_model.patch"
command = "make handoff GRADE=1200"
says = "differ by more than 3 ps"
needs = [
  "build/1200/flow/synth.v", "build/1200/flow/synth.key", "build/1200/flow/synth/synchronizers.txt",
  "build/1200/flow/floorplan.key", "build/1200/flow/floorplan.odb", "build/1200/flow/floorplan.def",
  "build/1200/flow/placed.key", "build/1200/flow/placed.odb", "build/1200/flow/placed.def",
  "build/1200/flow/cts.key", "build/1200/flow/cts.odb", "build/1200/flow/routed.key", "build/1200/flow/routed.odb",
  "build/1200/flow/eco.key", "build/1200/flow/eco.odb", "build/1200/flow/final.key", "build/1200/flow/final.odb", "build/1200/flow/final.def",
  "build/1200/flow/final.gds", "build/1200/flow/final.spef",
]

[[fault]]
patch = "tests/cases/faults/handoff_budgets.patch"
command = "make handoff GRADE=1200"
says = "port slacks differ by more than 0.2 ps"
needs = [
  "build/1200/flow/synth.v", "build/1200/flow/synth.key", "build/1200/flow/synth/synchronizers.txt",
  "build/1200/flow/floorplan.key", "build/1200/flow/floorplan.odb", "build/1200/flow/floorplan.def",
  "build/1200/flow/placed.key", "build/1200/flow/placed.odb", "build/1200/flow/placed.def",
  "build/1200/flow/cts.key", "build/1200/flow/cts.odb", "build/1200/flow/routed.key", "build/1200/flow/routed.odb",
  "build/1200/flow/eco.key", "build/1200/flow/eco.odb", "build/1200/flow/final.key", "build/1200/flow/final.odb", "build/1200/flow/final.def",
  "build/1200/flow/final.gds", "build/1200/flow/final.spef",
]

[[fault]]
patch = "tests/cases/faults/boundary_pin.patch"
command = "make check-boundary GRADE=1200"
says = "pin in_valid moved from M4 0.000 139.536 0.084 139.560 to M4 0.000 139.584 0.084 139.608"
needs = [
  "build/1200/flow/synth.v", "build/1200/flow/synth.key", "build/1200/flow/synth/synchronizers.txt",
  "build/1200/flow/floorplan.key", "build/1200/flow/floorplan.odb", "build/1200/flow/floorplan.def",
  "build/1200/flow/placed.key", "build/1200/flow/placed.odb", "build/1200/flow/placed.def",
  "build/1200/flow/cts.key", "build/1200/flow/cts.odb", "build/1200/flow/routed.key", "build/1200/flow/routed.odb",
  "build/1200/flow/eco.key", "build/1200/flow/eco.odb", "build/1200/flow/final.key", "build/1200/flow/final.odb", "build/1200/flow/final.def",
  "build/1200/flow/handoff/tredegar_sre.lef",
]

[[fault]]
patch = "tests/cases/faults/boundary_stripe.patch"
command = "make check-boundary GRADE=1200"
says = "reserved stripe on M7 at x 25.600 to 26.112 is missing from the abstract"
needs = [
  "build/1200/flow/synth.v", "build/1200/flow/synth.key", "build/1200/flow/synth/synchronizers.txt",
  "build/1200/flow/floorplan.key", "build/1200/flow/floorplan.odb", "build/1200/flow/floorplan.def",
  "build/1200/flow/placed.key", "build/1200/flow/placed.odb", "build/1200/flow/placed.def",
  "build/1200/flow/cts.key", "build/1200/flow/cts.odb", "build/1200/flow/routed.key", "build/1200/flow/routed.odb",
  "build/1200/flow/eco.key", "build/1200/flow/eco.odb", "build/1200/flow/final.key", "build/1200/flow/final.odb", "build/1200/flow/final.def",
  "build/1200/flow/handoff/tredegar_sre.lef",
]
