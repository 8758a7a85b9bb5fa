# FUNCTIONAL CONSTRAINTS WITHOUT INPUT DRIVERS OR OUTPUT LOADS
# This file stays out of flow/constraints, whose every file is hashed into the placement and ECO stamps.
# The models are written without drivers on their inputs, because the chip adds its own (design review, R9).
# OpenSTA can neither remove a driving cell nor override one with set_input_transition, so set_driving_cell does nothing while func.sdc is read.
# Output loads are left out as well, because the chip adds its own and the tables are indexed by that load.
# write_timing_model keeps a load already set on an output, so with the 10 fF of func.sdc every point of a clock-to-output table came out as if 10 fF heavier.
rename set_driving_cell views_set_driving_cell
rename set_load views_set_load
proc set_driving_cell {args} {}
proc set_load {args} {}
source [file dirname [file normalize [info script]]]/constraints/func.sdc
rename set_driving_cell {}
rename set_load {}
rename views_set_driving_cell set_driving_cell
rename views_set_load set_load
