# PLANTED FAULTS
include tests/faults/faults.mk
