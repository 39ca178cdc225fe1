# Canvasback-GAS

SHELL := /bin/bash
THREADS ?= 4
export THREADS

.PHONY: all ci ci-bench ci-mutants ci-tile ci-top bench mutants

all: ci

include $(wildcard model/cases.mk formal/model.mk flow/flow.mk)

# Bench, design and lock checks of each level
bench:
	signoff run signoff/gas_top.toml --only lock,design,bench --out build/signoff/bench_top
	signoff run signoff/gas_tile.toml --only lock,design,bench --out build/signoff/bench_tile

mutants:
	signoff run signoff/gas_top.toml --only mutants --out build/signoff/mutants_top
	signoff run signoff/gas_tile.toml --only mutants --out build/signoff/mutants_tile

# What CI runs at every landing. The four groups are independent, so make -j can run them side by side.
ci: ci-bench ci-mutants ci-tile ci-top

ci-bench: bench

ci-mutants: mutants

# Tile: placement, the floorplan and scan check, and the early sign-off on the placed database
ci-tile:
	$(MAKE) --no-print-directory gas_tile-place
	$(MAKE) --no-print-directory gas_tile-check-floorplan
	$(MAKE) --no-print-directory gas_tile-early

# Top: the early sign-off on the synthesized netlist, with the tile's budget views
ci-top:
	$(MAKE) --no-print-directory gas_top-synth
	signoff run signoff/gas_top.toml --early build/gas_top/1_synth.v --out build/signoff_early_gas_top
