# Canvasback-GAS

SHELL := /bin/bash
THREADS ?= 4
export THREADS

.PHONY: all ci bench mutants early check-floorplan signoff help

all: ci

include $(wildcard model/cases.mk formal/model.mk flow/flow.mk)

# bench, design and lock checks of each level
bench:
	signoff run signoff/gas_top.toml --only lock,design,bench --out build/signoff/bench_top
	signoff run signoff/gas_tile.toml --only lock,design,bench --out build/signoff/bench_tile

mutants:
	signoff run signoff/gas_top.toml --only mutants --out build/signoff/mutants_top
	signoff run signoff/gas_tile.toml --only mutants --out build/signoff/mutants_tile

# what CI runs at every landing
ci: bench mutants early check-floorplan
