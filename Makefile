# Hanover-BIN build

BUILD ?= build
export BUILD

.PHONY: all test lint model flow signoff clean
all: test

# Every CI step, ending in a count of passed and failed steps.
test:
	.ci/steps

include tools/tools.mk
-include tb/tb.mk
-include model/protocol/protocol.mk
-include flow/flow.mk
-include checks/checks.mk
-include flow/handoff.mk

# SIGN-OFF
# Every level to GDS, the whole sign-off runs and the project's own checks, ending in one line a
# verdict (checks/signoff.sh).
signoff:
	checks/signoff.sh

clean:
	rm -rf $(BUILD)/*
