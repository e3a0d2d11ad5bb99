# Probe-1 functional constraints, read after the project's

# Time the rewired spare gate
# The project's SDC holds every spare gate's enable at 1, which would hide the gating check
# of the enable that probe-1 drives.
unset_case_analysis [get_pins spare_13_gate/GATE]
