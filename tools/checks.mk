# Checks that run in the simulator
# They sit apart from the flow's tool binding, so that adding a check redoes no flow stage.
include tools/reset_x.mk
include tools/scan_shift.mk
include tools/eqcheck.mk
