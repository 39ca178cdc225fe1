# Canvasback-GAS

SHELL := /bin/bash
THREADS ?= 4
export THREADS

.PHONY: all ci ci-bench ci-mutants ci-tile ci-top bench mutants

all: ci

include $(wildcard model/cases.mk formal/model.mk flow/flow.mk flow/report/report.mk verify/verify.mk verify/throughput.mk)

# Bench, coverage, design and lock checks of each level
bench:
	signoff run signoff/gas_top.toml --only lock,design,bench,coverage --out build/signoff/bench_top
	signoff run signoff/gas_tile.toml --only lock,design,bench,coverage --out build/signoff/bench_tile

mutants:
	signoff run signoff/gas_top.toml --only mutants --out build/signoff/mutants_top
	signoff run signoff/gas_tile.toml --only mutants --out build/signoff/mutants_tile

# What CI runs at every landing. The four groups are independent, so make -j can run them side by side.
ci: ci-bench ci-mutants ci-tile ci-top

ci-bench: bench four-state feeder-test tile-test equivalence

ci-mutants: mutants

# Tile: placement, the floorplan and scan check, and the early sign-off on the placed database
ci-tile:
	$(MAKE) --no-print-directory gas_tile-place
	$(MAKE) --no-print-directory gas_tile-check-floorplan
	$(MAKE) --no-print-directory gas_tile-early

# Top: the early sign-off on the synthesized netlist, with the tile's budget
# views. It runs after the tile, whose placed outline it reads.
ci-top: ci-tile
	$(MAKE) --no-print-directory gas_top-synth
	signoff run signoff/gas_top.toml --early build/gas_top/1_synth.v -D tile_views=build/gas_top/tile_views \
		--out build/signoff_early_gas_top

# Sign-off: both levels from the RTL to GDS at a fixed thread count, so that
# every run repeats exactly, then the sign-off command on each level. The
# tile's sign-off run needs only the tile's layout, so it runs beside the
# top's layout. The top starts after the tile's views, since it takes the
# tile's released abstract from synthesis on, and its run follows the
# tile's, whose verdict it reads. Every step runs even when an earlier one
# fails: each leaves its exit status in build/signoff/steps, and the target
# fails if any step did.
SIGNOFF_THREADS ?= 8
# The top's detailed route starts about 80 minutes into the top's stages,
# when the tile's sign-off run (about 11 minutes) has ended, and it and the
# ECO run alone, so they take all but one of the machine's 15 cores.
SIGNOFF_TOP_ROUTE_THREADS ?= 14
SIGNOFF_JOBS ?= 3
signoff_steps = build/signoff/steps
signoff_flow = $(MAKE) --no-print-directory -j 1 THREADS=$(SIGNOFF_THREADS)
signoff_step = @mkdir -p $(signoff_steps); echo "signoff: $(1) started $$(date -u +%T)"; \
	start=$$(date +%s); status=0; $(2) || status=$$?; \
	echo $$status > $(signoff_steps)/$(1); \
	echo "signoff: $(1) ended with status $$status after $$(( $$(date +%s) - start )) s"

.PHONY: signoff signoff-tile signoff-top signoff-scripts signoff-steps signoff-tile-place signoff-tile-layout \
	signoff-tile-run signoff-top-place signoff-top-layout signoff-top-run signoff-scripts-layout signoff-scripts-timing
signoff:
	@rm -rf $(signoff_steps)
	@start=$$(date +%s); $(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) signoff-steps; \
	echo "signoff: all steps ended after $$(( $$(date +%s) - start )) s"; \
	failed=$$(for step in $(signoff_steps)/*; do [ "$$(cat $$step)" = 0 ] || basename $$step; done); \
	if [ -n "$$failed" ]; then echo "signoff: failed:" $$failed; exit 1; fi; \
	echo "signoff: every step passed"

signoff-steps: signoff-tile-run signoff-top-run signoff-scripts-layout signoff-scripts-timing

signoff-tile-place:
	$(call signoff_step,tile-place,$(signoff_flow) gas_tile-place)
signoff-tile-layout: signoff-tile-place
	$(call signoff_step,tile-layout,$(signoff_flow) gas_tile-views gas_tile-picture-routed)
signoff-tile-run: signoff-tile-layout
	$(call signoff_step,tile-run,signoff run signoff/gas_tile.toml)
signoff-top-place: signoff-tile-layout
	$(call signoff_step,top-place,$(signoff_flow) gas_top-scan)
signoff-top-layout: signoff-top-place
	$(call signoff_step,top-layout,$(signoff_flow) FLOW_ROUTE_THREADS=$(SIGNOFF_TOP_ROUTE_THREADS) gas_top-finish gas_top-picture-routed)
signoff-top-run: signoff-top-layout signoff-tile-run
	$(call signoff_step,top-run,signoff run signoff/gas_top.toml)

# Own scripts for what the sign-off command does not measure: those on the
# final databases and netlists beside the top's sign-off run, then those
# that read the sign-off runs' parasitics.
signoff-scripts-layout: signoff-tile-layout signoff-top-layout
	$(call signoff_step,scripts-layout,$(signoff_flow) -k four-state scan-netlist-gas_tile scan-netlist-gas_top \
		scan-shift-gas_tile scan-shift-gas_top vt-mix floorplan-figures tile-ocv)
signoff-scripts-timing: signoff-tile-run signoff-top-run
	$(call signoff_step,scripts-timing,$(signoff_flow) -k clock-figures flat-timing)

# One level at a time, as the steps above run them
signoff-tile:
	$(MAKE) --no-print-directory gas_tile-views gas_tile-picture-routed THREADS=$(SIGNOFF_THREADS)
	signoff run signoff/gas_tile.toml

signoff-top:
	$(MAKE) --no-print-directory gas_top-finish gas_top-picture-routed THREADS=$(SIGNOFF_THREADS) FLOW_ROUTE_THREADS=$(SIGNOFF_TOP_ROUTE_THREADS)
	signoff run signoff/gas_top.toml

# Own scripts for what the sign-off command does not measure, on the final
# databases, netlists and the sign-off runs' parasitics
signoff-scripts:
	$(MAKE) --no-print-directory -k four-state \
		scan-netlist-gas_tile scan-netlist-gas_top scan-shift-gas_tile scan-shift-gas_top reports

.PHONY: scan-netlist-gas_tile scan-netlist-gas_top scan-shift-gas_tile scan-shift-gas_top selftest
# Static pattern rules, since make looks for no implicit rule for a phony
# target and would pass these by as done.
scan-netlist-gas_tile scan-netlist-gas_top: scan-netlist-%:
	$(MAKE) --no-print-directory scan-netlist LEVEL=$*
scan-shift-gas_tile scan-shift-gas_top: scan-shift-%:
	$(MAKE) --no-print-directory scan-shift LEVEL=$*

# Each own script fails on its bad inputs.
selftest:
	$(MAKE) --no-print-directory -k four-state-selftest feeder-test-selftest tile-test-selftest scan-shift-selftest report-selftest
