# Gilia-ACQ metal-only ECO probe-1
include = ["signoff/gilia_acq.limits.toml", "signoff/gilia_acq_sources.toml"]
design = "design.json"
patience = 4

# Transition limit on data nets, which both modes' SDC set
[timing]
max_slew_ns = 1.0

# The released database that the ECO starts from, and the ECO's own database
# -D database=PATH judges another copy, such as one with a moved cell.
[vars]
start = "build/gilia_acq/final.odb"
database = "build/gilia_acq/eco/probe-1/final.odb"

[files]
synth = "build/gilia_acq/eco/probe-1/synth/build/gilia_acq/1_synth.v"
odb = "$database"
gds = "build/gilia_acq/eco/probe-1/final.gds"

# Only metal and via layers may change
[frozen]
start = "$start"
keep = ["base_layers", "placement", "pins", "outline"]
reason = "a metal-only ECO rewires spare cells and keeps every cell, pin and the outline of the released layout"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# The probe's own file takes the case analysis off the spare gate that it rewires
[[mode]]
name = "func"
sdc = ["constraints/gilia_acq_func.sdc", "eco/probe-1/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gilia_acq_shift.sdc"]

# Scan chains are stitched by the flow after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL declares the scan ports, and the flow swaps in scan flops and stitches eight chains after global placement"
