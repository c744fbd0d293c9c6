# ============================================================================
# verify.mk  Landing checks: benches, mutants, four-state and flow
# ============================================================================

SIGNOFF_CI     := $(BUILD)/signoff_ci

.PHONY: ci ci-verify ci-bench-sdt_lane_group ci-bench-sdt_top ci-xcheck

# Every step runs, and the summary counts the ones that failed
ci:
	@rm -rf $(BUILD)/ci_results && mkdir -p $(BUILD)/ci_results
	@for step in ci-bench-sdt_lane_group ci-bench-sdt_top ci-xcheck ci-flow netlist-cases antenna-cases; do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    echo "$$step" >> $(BUILD)/ci_results/passed; \
	  else \
	    echo "$$step" >> $(BUILD)/ci_results/failed; \
	  fi; \
	done
	@touch $(BUILD)/ci_results/passed $(BUILD)/ci_results/failed; \
	 passed=$$(wc -l < $(BUILD)/ci_results/passed); \
	 failed=$$(wc -l < $(BUILD)/ci_results/failed); \
	 if [ $$failed -gt 0 ]; then echo "failed steps:"; cat $(BUILD)/ci_results/failed; fi; \
	 echo "$$passed passed, $$failed failed"; \
	 [ $$failed -eq 0 ]

# ============================================================================
# Benches, coverage and mutants
# ============================================================================

ci-bench-sdt_lane_group:
	signoff run signoff/sdt_lane_group.toml --only lock,design,bench,coverage,mutants \
	  --out $(SIGNOFF_CI)/sdt_lane_group

ci-bench-sdt_top:
	signoff run signoff/sdt_top.toml --only lock,design,bench,coverage,mutants \
	  --out $(SIGNOFF_CI)/sdt_top

# ============================================================================
# Four-state simulation
# ============================================================================

ci-xcheck:
	bash scripts/xcheck.sh
