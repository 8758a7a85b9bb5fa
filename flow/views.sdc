# FUNCTIONAL CONSTRAINTS WITHOUT INPUT DRIVERS
# This file stays out of flow/constraints, whose every file is hashed into the placement and ECO stamps.
# The models are written without drivers on their inputs, because the chip adds its own (design review, R9).
# OpenSTA can neither remove a driving cell nor override one with set_input_transition, so set_driving_cell does nothing while func.sdc is read.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
source [file dirname [file normalize [info script]]]/constraints/func.sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
