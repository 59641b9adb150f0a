# ============================================================================
# Makefile : Lancelet-PCU build, check and hand-off targets
# ============================================================================

SHELL  := /bin/bash
PYTHON ?= python3
BUILD  ?= build

.PHONY: all ci signoff clean-signoff

all: handoff

include mk/*.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci:
	bash scripts/ci_checks.sh
