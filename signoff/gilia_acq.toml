# Gilia-ACQ block, flat, one level
include = ["signoff/gilia_acq.limits.toml", "signoff/gilia_acq_sources.toml"]
design = "design.json"
patience = 4

# Transition limit on data nets, which both modes' SDC set
[timing]
max_slew_ns = 1.0

# The database under judgement; -D database=4_place judges an earlier stage while working
[vars]
database = "final"

[files]
synth = "build/gilia_acq/1_synth.v"
odb = "build/gilia_acq/$database.odb"
gds = "build/gilia_acq/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/gilia_acq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gilia_acq_shift.sdc"]

# Scan chains are stitched by the flow after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL declares the scan ports, and the flow swaps in scan flops and stitches eight chains after global placement"

# Hand-off views committed in views/, each equal to the one that the views stage just built
[[rebuilt]]
committed = "views/gilia_acq.lef"
built = "build/gilia_acq/views/gilia_acq.lef"

[[rebuilt]]
committed = "views/gilia_acq_*.lib"
built = "build/gilia_acq/views/gilia_acq_*.lib"

[[rebuilt]]
committed = "views/gilia_acq_*.sdc"
built = "build/gilia_acq/views/gilia_acq_*.sdc"

# Gate enables stuck open or narrowed, which change no output and fail the bench only at an assertion
[[fault]]
name = "snapshot_odd_memory_enabled"
patch = "tests/faults/snapshot_odd_memory_enabled.patch"
fails = "bench"

[[fault]]
name = "sequencer_replay_gate_open"
patch = "tests/faults/sequencer_replay_gate_open.patch"
fails = "bench"

[[fault]]
name = "accumulator_control_gate_open"
patch = "tests/faults/accumulator_control_gate_open.patch"
fails = "bench"

[[fault]]
name = "queue_control_gate_open"
patch = "tests/faults/queue_control_gate_open.patch"
fails = "bench"

[[fault]]
name = "queue_gate_without_insert"
patch = "tests/faults/queue_gate_without_insert.patch"
fails = "bench"

[[fault]]
name = "tree_leaves_unheld"
patch = "tests/faults/tree_leaves_unheld.patch"
fails = "bench"
