# ============================================================================
# timing.mk -- worst paths of the sign-off runs for the records
# ============================================================================

WORST_PATH_RUNS ?= build/signoff/wdec_partition build/signoff/wdec_top

.PHONY: worst-paths

worst-paths:
	@for run in $(WORST_PATH_RUNS); do \
	  echo "== $$run"; \
	  $(PYTHON) tests/timing/worst_paths.py --run $$run || exit 1; \
	done
