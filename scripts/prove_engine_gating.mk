# ============================================================================
# prove_engine_gating.mk    Engine pipeline gates proved stable when closed
# ============================================================================

ENGINE_GATING_BUILD      ?= build/prove_engine_gating
ENGINE_GATING_TEST_BUILD ?= build/engine_gating_tests
ENGINE_GATING_TEST_JOBS  ?= 2

.PHONY: prove-engine-gating prove-engine-gating-test

# The verdict names the sources it holds for, and the block proof reads it.
prove-engine-gating:
	$(PYTHON) scripts/prove_engine_gating.py --build $(ENGINE_GATING_BUILD)

# The RTL as it stands, and samples with one enable term dropped, which must fail
prove-engine-gating-test:
	ENGINE_GATING_TEST_BUILD=$(ENGINE_GATING_TEST_BUILD) ENGINE_GATING_TEST_JOBS=$(ENGINE_GATING_TEST_JOBS) \
		$(PYTHON) -m pytest -q tests/engine_gating
