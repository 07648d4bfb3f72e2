include = ["signoff/tredegar_sre_1200.limits.toml", "signoff/tredegar_sre_common.toml"]
design = "eco/design_1200.json"
patience = 3

# RELEASE 1.4
# The overrun bit as a metal-only change of release 1.3's layout: the patched RTL resynthesised, and the
# base database with the spare cells connected and the touched nets rerouted.
[files]
synth = "build/1200/eco/synth/synth.v"
def = "build/1200/eco/flow/final.def"
gds = "build/1200/eco/flow/final.gds"

[frozen]
start = "build/1200/flow/base/tredegar_sre_1200_base.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "833" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# FAULTS
# Each own check of the ECO is seen to fail on one planted fault, and the frozen check on a resized cell. The
# faults in the ECO stage rerun it from the base; those in the list of used spares only rerun the check.
[[fault]]
patch = "tests/cases/faults/eco_frozen_resize.patch"
build = "make build/1200/eco/flow/final.odb THREADS=8 GRADE=1200"
fails = "frozen"
needs = [
  "build/1200/flow/base/tredegar_sre_1200_base.odb", "build/1200/flow/base/tredegar_sre_1200_base.def",
  "build/1200/eco/flow/overrun.key", "build/1200/eco/flow/taps.txt", "build/1200/eco/flow/overrun.odb", "build/1200/eco/flow/overrun.def",
  "build/1200/eco/flow/spares_used.txt", "build/1200/eco/flow/final.odb", "build/1200/eco/flow/final.def",
]

[[fault]]
patch = "tests/cases/faults/eco_spare_pin_1200.patch"
command = "make eco-check-spares GRADE=1200"
says = "spare_k018_flop1/SI is on _00970_, the list says _00958_"
needs = [
  "build/1200/flow/base/tredegar_sre_1200_base.odb", "build/1200/flow/base/tredegar_sre_1200_base.def",
  "build/1200/eco/flow/overrun.key", "build/1200/eco/flow/taps.txt", "build/1200/eco/flow/overrun.odb", "build/1200/eco/flow/overrun.def",
  "build/1200/eco/flow/spares_used.txt", "build/1200/eco/flow/final.odb", "build/1200/eco/flow/final.def",
]

[[fault]]
patch = "tests/cases/faults/eco_spare_untied.patch"
command = "make eco-check-spares THREADS=8 GRADE=1200"
says = "spare_k018_buf/A is on net u_ring.overrun, not spare_k018_tie_lo"
needs = [
  "build/1200/flow/base/tredegar_sre_1200_base.odb", "build/1200/flow/base/tredegar_sre_1200_base.def",
  "build/1200/eco/flow/overrun.key", "build/1200/eco/flow/taps.txt", "build/1200/eco/flow/overrun.odb", "build/1200/eco/flow/overrun.def",
  "build/1200/eco/flow/spares_used.txt", "build/1200/eco/flow/final.odb", "build/1200/eco/flow/final.def",
]

[[fault]]
patch = "tests/cases/faults/eco_spare_chain_1200.patch"
command = "make eco-check-floorplan GRADE=1200"
says = "scan: spare flop spare_k018_flop1 is on chain 15"
needs = [
  "build/1200/flow/base/tredegar_sre_1200_base.odb", "build/1200/flow/base/tredegar_sre_1200_base.def",
  "build/1200/eco/flow/overrun.key", "build/1200/eco/flow/taps.txt", "build/1200/eco/flow/overrun.odb", "build/1200/eco/flow/overrun.def",
  "build/1200/eco/flow/spares_used.txt", "build/1200/eco/flow/final.odb", "build/1200/eco/flow/final.def",
  "build/1200/flow/floorplan.def",
]

[[fault]]
patch = "tests/cases/faults/eco_scan_join.patch"
command = "make eco-scan-sim THREADS=8 GRADE=1200"
says = "chain 15 forks at net"
needs = [
  "build/1200/flow/base/tredegar_sre_1200_base.odb", "build/1200/flow/base/tredegar_sre_1200_base.def",
  "build/1200/eco/flow/overrun.key", "build/1200/eco/flow/taps.txt", "build/1200/eco/flow/overrun.odb", "build/1200/eco/flow/overrun.def",
  "build/1200/eco/flow/spares_used.txt", "build/1200/eco/flow/final.odb", "build/1200/eco/flow/final.def",
  "build/1200/flow/reports/scan_chains.rpt",
]

[[fault]]
patch = "tests/cases/faults/eco_trunk_layer.patch"
command = "make eco-check-rules THREADS=8 GRADE=1200"
says = "clock: trunk"
needs = [
  "build/1200/flow/base/tredegar_sre_1200_base.odb", "build/1200/flow/base/tredegar_sre_1200_base.def",
  "build/1200/eco/flow/overrun.key", "build/1200/eco/flow/taps.txt", "build/1200/eco/flow/overrun.odb", "build/1200/eco/flow/overrun.def",
  "build/1200/eco/flow/spares_used.txt", "build/1200/eco/flow/final.odb", "build/1200/eco/flow/final.def",
]

[[fault]]
patch = "tests/cases/faults/eco_base_hash_1200.patch"
command = "make eco-layout THREADS=8 GRADE=1200"
says = "the ECO base differs from flow/base_1200.sha256"
needs = [
  "build/1200/flow/synth.v", "build/1200/flow/synth.key", "build/1200/flow/synth/synchronizers.txt",
  "build/1200/flow/floorplan.key", "build/1200/flow/floorplan.odb", "build/1200/flow/floorplan.def",
  "build/1200/flow/placed.key", "build/1200/flow/placed.odb", "build/1200/flow/placed.def",
  "build/1200/flow/cts.key", "build/1200/flow/cts.odb", "build/1200/flow/routed.key", "build/1200/flow/routed.odb",
  "build/1200/flow/eco.key", "build/1200/flow/eco.odb", "build/1200/flow/final.key", "build/1200/flow/final.odb", "build/1200/flow/final.def",
  "build/1200/flow/final.gds",
  "build/1200/flow/base/tredegar_sre_1200_base.odb", "build/1200/flow/base/tredegar_sre_1200_base.def",
]

[[fault]]
patch = "tests/cases/faults/unreset_credits.patch"
command = "make eco-reset-x GRADE=1200"
says = "RESET X FAIL"
