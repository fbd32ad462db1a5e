# ============================================================================
# prove_gating.mk    Gated RTL proved equal to release 1.1's RTL
# ============================================================================

GATING_BUILD      ?= build/prove_gating
GATING_REFERENCE  ?= 7e200fe
GATING_PATCHES    ?= scripts/reference_bist_result.patch
GATING_TEST_BUILD ?= build/gating_proof_tests
GATING_TEST_JOBS  ?= 2

include scripts/prove_engine_gating.mk

.PHONY: prove-gating prove-gating-test

# The log and the one-line verdict land in GATING_BUILD. The engines' pipeline
# gates are read as open, as the engine proof allows. The reference takes the
# mends that were made after release 1.1 in both designs.
prove-gating: prove-engine-gating
	$(PYTHON) scripts/prove_gating.py --reference $(GATING_REFERENCE) --build $(GATING_BUILD) \
		$(addprefix --reference-patch ,$(GATING_PATCHES)) \
		--engine-verdict $(ENGINE_GATING_BUILD)/verdict.txt

# Samples of the CSR unit, two of which must fail, and an unreadable reference
prove-gating-test:
	GATING_TEST_BUILD=$(GATING_TEST_BUILD) GATING_TEST_JOBS=$(GATING_TEST_JOBS) \
		$(PYTHON) -m pytest -q tests/gating_proof
