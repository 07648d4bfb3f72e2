include = ["signoff/tredegar_sre.limits.toml", "signoff/tredegar_sre_common.toml"]
design = "eco/design_1100.json"
patience = 3

# RELEASE 1.4
# The overrun bit as a metal-only change of release 1.3's layout: the patched RTL resynthesised, and the
# base database with the spare cells connected and the touched nets rerouted.
[files]
synth = "build/eco/synth/synth.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

[frozen]
start = "build/flow/base/tredegar_sre_1100_base.def"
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
vars = { CORE_PERIOD = "909" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# FAULTS
# Each own check of the ECO is seen to fail on one planted fault, and the frozen check on a resized cell. The
# faults in the ECO stage rerun it from the base; those in the list of used spares only rerun the check.
[[fault]]
patch = "tests/cases/faults/eco_frozen_resize.patch"
build = "make build/eco/flow/final.odb THREADS=8"
fails = "frozen"
needs = [
  "build/flow/base/tredegar_sre_1100_base.odb", "build/flow/base/tredegar_sre_1100_base.def",
  "build/eco/flow/overrun.key", "build/eco/flow/taps.txt", "build/eco/flow/overrun.odb", "build/eco/flow/overrun.def",
  "build/eco/flow/spares_used.txt", "build/eco/flow/final.odb", "build/eco/flow/final.def",
]

[[fault]]
patch = "tests/cases/faults/eco_spare_pin.patch"
command = "make eco-check-spares"
says = "spare_k018_flop1/SI is on _09912_, the list says _09908_"
needs = [
  "build/flow/base/tredegar_sre_1100_base.odb", "build/flow/base/tredegar_sre_1100_base.def",
  "build/eco/flow/overrun.key", "build/eco/flow/taps.txt", "build/eco/flow/overrun.odb", "build/eco/flow/overrun.def",
  "build/eco/flow/spares_used.txt", "build/eco/flow/final.odb", "build/eco/flow/final.def",
]

[[fault]]
patch = "tests/cases/faults/eco_spare_untied.patch"
command = "make eco-check-spares THREADS=8"
says = "spare_k018_buf/A is on net u_ring.overrun, not spare_k018_tie_lo"
needs = [
  "build/flow/base/tredegar_sre_1100_base.odb", "build/flow/base/tredegar_sre_1100_base.def",
  "build/eco/flow/overrun.key", "build/eco/flow/taps.txt", "build/eco/flow/overrun.odb", "build/eco/flow/overrun.def",
  "build/eco/flow/spares_used.txt", "build/eco/flow/final.odb", "build/eco/flow/final.def",
]

[[fault]]
patch = "tests/cases/faults/eco_spare_chain_1100.patch"
command = "make eco-check-floorplan"
says = "scan: spare flop spare_k018_flop1 is on chain 15"
needs = [
  "build/flow/base/tredegar_sre_1100_base.odb", "build/flow/base/tredegar_sre_1100_base.def",
  "build/eco/flow/overrun.key", "build/eco/flow/taps.txt", "build/eco/flow/overrun.odb", "build/eco/flow/overrun.def",
  "build/eco/flow/spares_used.txt", "build/eco/flow/final.odb", "build/eco/flow/final.def",
  "build/flow/floorplan.def",
]

[[fault]]
patch = "tests/cases/faults/eco_scan_join.patch"
command = "make eco-scan-sim THREADS=8"
says = "chain 15 forks at net"
needs = [
  "build/flow/base/tredegar_sre_1100_base.odb", "build/flow/base/tredegar_sre_1100_base.def",
  "build/eco/flow/overrun.key", "build/eco/flow/taps.txt", "build/eco/flow/overrun.odb", "build/eco/flow/overrun.def",
  "build/eco/flow/spares_used.txt", "build/eco/flow/final.odb", "build/eco/flow/final.def",
  "build/flow/reports/scan_chains.rpt",
]

[[fault]]
patch = "tests/cases/faults/eco_trunk_layer.patch"
command = "make eco-check-rules THREADS=8"
says = "clock: trunk"
needs = [
  "build/flow/base/tredegar_sre_1100_base.odb", "build/flow/base/tredegar_sre_1100_base.def",
  "build/eco/flow/overrun.key", "build/eco/flow/taps.txt", "build/eco/flow/overrun.odb", "build/eco/flow/overrun.def",
  "build/eco/flow/spares_used.txt", "build/eco/flow/final.odb", "build/eco/flow/final.def",
]

[[fault]]
patch = "tests/cases/faults/eco_base_hash_1100.patch"
command = "make eco-layout THREADS=8"
says = "the ECO base differs from flow/base_1100.sha256"
needs = [
  "build/flow/synth.v", "build/flow/synth.key", "build/flow/synth/synchronizers.txt",
  "build/flow/floorplan.key", "build/flow/floorplan.odb", "build/flow/floorplan.def",
  "build/flow/placed.key", "build/flow/placed.odb", "build/flow/placed.def",
  "build/flow/cts.key", "build/flow/cts.odb", "build/flow/routed.key", "build/flow/routed.odb",
  "build/flow/eco.key", "build/flow/eco.odb", "build/flow/final.key", "build/flow/final.odb", "build/flow/final.def",
  "build/flow/final.gds",
  "build/flow/base/tredegar_sre_1100_base.odb", "build/flow/base/tredegar_sre_1100_base.def",
]

[[fault]]
patch = "tests/cases/faults/unreset_credits.patch"
command = "make eco-reset-x"
says = "RESET X FAIL"
