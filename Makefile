# Terceira-CRT build

SHELL := /bin/bash
LEVELS := crt_slice crt_order crt_top
SIGNOFF_OUT := build/signoff-runs

.PHONY: all test ci model bench early signoff

all: flow-crt_top

# Flow stages (synthesis to GDS) and their targets
include flow/flow.mk

# Test command used by CI
test: ci

ci:
	bash scripts/ci.sh

# Protocol models, outside CI
model:
	$(MAKE) -C model

# Benches of every level through the sign-off tool
bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out $(SIGNOFF_OUT)/$$level.bench || exit 1; \
	done

# Every level to GDS, the sign-off command on each and the project's own scripts, outside CI
signoff:
	bash scripts/signoff.sh

# Constraint and tap checks before routing
early:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --early $$(cat build/flow/$$level/early_input) --out $(SIGNOFF_OUT)/$$level.early || exit 1; \
	done
