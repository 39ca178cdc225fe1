# Physical flow by level and stage

LEVEL ?= gas_tile
FLOW_LEVELS ?= gas_tile gas_top
FLOW_THREADS ?= $(or $(THREADS),4)
# The detailed route is the longest stage, and the top's runs alone on the
# machine, so it may take more threads than the other stages; so may the
# ECO, which routes the whole design in detail again. The count goes into
# those two stages' stamps only: the stages before them keep theirs.
FLOW_ROUTE_THREADS ?= $(FLOW_THREADS)
FLOW_PYTHON ?= $(or $(PYTHON_EXE),python3)
YOSYS ?= yosys
OPENROAD ?= openroad

flow_build = build/$(LEVEL)
flow_json = $(firstword $(wildcard designs/$(LEVEL).json) design.json)
flow_rtl = $(shell $(FLOW_PYTHON) -c 'import glob, json, sys; print(" ".join(f for p in json.load(open(sys.argv[1]))["files"] for f in sorted(glob.glob(p))))' $(flow_json))
# The top's outline and pins follow the tile's placed database, or its
# released abstract once that exists, and its timing from the clock tree on
# follows the tile's released views. The abstract counts, so that a top
# begun on the placed database's abstract is built again on the released one.
flow_tile_outline_gas_top = $(wildcard build/gas_tile/4_place.odb build/gas_tile/views/gas_tile.lef)
flow_tile_timing_gas_top = $(wildcard build/gas_tile/views/gas_tile_*.lib build/gas_tile/reports/6_final_clock_arrivals.txt)
flow_setup = flow/lib/kit.tcl flow/lib/common.tcl flow/$(LEVEL)/setup.tcl $(flow_tile_outline_$(LEVEL))
flow_sdc = $(filter-out %/views.sdc,$(sort $(wildcard constraints/$(LEVEL)/*.sdc)))
flow_env = LEVEL=$(LEVEL) FLOW_BUILD=$(flow_build) FLOW_THREADS=$(FLOW_THREADS)

# Each stage reruns when the hash of its inputs, tools and thread count
# differs from the one stamped at its last good run. Dates are not used.
# The RTL's file names count, but not the rest of the design's JSON, whose
# bench settings don't reach the layout.
flow_stamp = FLOW_STAMP_SETTINGS="$(LEVEL) $(or $(3),$(FLOW_THREADS)) $(flow_rtl) $$($(OPENROAD) -version) $$($(YOSYS) -V)" \
	flow/lib/stamp.sh $(flow_build)/stamps/$(1) $(flow_build)/$(or $(2),$(1).odb)
flow_openroad = $(flow_env) FLOW_THREADS=$(or $(3),$(FLOW_THREADS)) $(OPENROAD) -exit -no_init -threads $(or $(3),$(FLOW_THREADS)) \
	-log $(flow_build)/logs/$(1).log flow/lib/$(2).tcl

.PHONY: synth floorplan pdn place scan cts grt route eco vt finish views congestion check-floorplan early picture picture-routed flow-clean

synth:
	@mkdir -p $(flow_build)/logs $(flow_build)/reports
	@$(call flow_stamp,1_synth) $(flow_rtl) $(flow_setup) $(flow_sdc) \
		flow/lib/synth.tcl flow/lib/synth_db.tcl -- \
		"$(flow_env) FLOW_RTL='$(flow_rtl)' $(YOSYS) -q -l $(flow_build)/logs/1_synth_yosys.log -c flow/lib/synth.tcl \
		&& $(call flow_openroad,1_synth,synth_db)"

floorplan: synth
	@$(call flow_stamp,2_floorplan) $(flow_build)/1_synth.odb $(flow_setup) $(flow_sdc) \
		flow/lib/floorplan.tcl flow/$(LEVEL)/floorplan.tcl -- \
		"$(call flow_openroad,2_floorplan,floorplan)"

pdn: floorplan
	@$(call flow_stamp,3_pdn) $(flow_build)/2_floorplan.odb $(flow_setup) \
		flow/lib/pdn.tcl flow/$(LEVEL)/pdn.tcl -- \
		"$(call flow_openroad,3_pdn,pdn)"

place: pdn
	@$(call flow_stamp,4_place) $(flow_build)/3_pdn.odb $(flow_setup) $(flow_sdc) \
		flow/lib/place.tcl flow/lib/fences.tcl $(wildcard flow/$(LEVEL)/place.tcl) -- \
		"$(call flow_openroad,4_place,place)"

scan: place
	@$(call flow_stamp,4_scan) $(flow_build)/4_place.odb $(flow_setup) $(flow_sdc) \
		flow/lib/scan.tcl flow/lib/fences.tcl flow/$(LEVEL)/scan.tcl -- \
		"$(call flow_openroad,4_scan,scan)"

cts: scan
	@$(call flow_stamp,5_cts) $(flow_build)/4_scan.odb $(flow_tile_timing_$(LEVEL)) $(flow_setup) $(flow_sdc) \
		flow/lib/cts.tcl flow/lib/fences.tcl flow/lib/hold_leftovers.tcl flow/lib/clock_report.tcl flow/lib/clock_leaves.tcl flow/$(LEVEL)/clock.tcl -- \
		"$(call flow_openroad,5_cts,cts)"

grt: cts
	@$(call flow_stamp,5_grt) $(flow_build)/5_cts.odb $(flow_tile_timing_$(LEVEL)) $(flow_setup) $(flow_sdc) \
		flow/lib/global_route.tcl flow/lib/fences.tcl flow/lib/hold_leftovers.tcl flow/lib/clock_leaves.tcl flow/$(LEVEL)/clock.tcl flow/$(LEVEL)/route.tcl -- \
		"$(call flow_openroad,5_grt,global_route)"

route: grt
	@$(call flow_stamp,5_route,,$(FLOW_ROUTE_THREADS)) $(flow_build)/5_grt.odb $(flow_setup) flow/lib/route.tcl \
		$(wildcard flow/$(LEVEL)/detail_route.tcl) -- \
		"$(call flow_openroad,5_route,route,$(FLOW_ROUTE_THREADS))"

# timing repair on the routed database, and routing of what it changed
eco: route
	@$(call flow_stamp,5_eco,,$(FLOW_ROUTE_THREADS)) $(flow_build)/5_route.odb $(flow_tile_timing_$(LEVEL)) $(flow_setup) $(flow_sdc) \
		flow/lib/eco.tcl flow/lib/fences.tcl flow/lib/hold_leftovers.tcl flow/lib/slew_drivers.tcl flow/lib/routed.tcl flow/lib/extract.tcl flow/lib/clock_leaves.tcl flow/$(LEVEL)/clock.tcl flow/$(LEVEL)/route.tcl \
		$(wildcard flow/$(LEVEL)/eco.tcl flow/$(LEVEL)/detail_route.tcl) -- \
		"$(flow_env) FLOW_EXTRACT_STAGE=5_route $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) \
		-log $(flow_build)/logs/5_route_extract.log flow/lib/extract.tcl && $(call flow_openroad,5_eco,eco,$(FLOW_ROUTE_THREADS))"

# Slower Vt on cells with slack, by swapping masters on the routed
# database, so nothing is routed again. The parasitics of the ECO's
# database are extracted in a session of their own.
vt: eco
	@$(call flow_stamp,5_vt) $(flow_build)/5_eco.odb $(flow_tile_timing_$(LEVEL)) $(flow_setup) $(flow_sdc) \
		flow/lib/vt_recovery.tcl flow/lib/slew_drivers.tcl flow/lib/extract.tcl flow/$(LEVEL)/eco.tcl -- \
		"$(flow_env) FLOW_EXTRACT_STAGE=5_eco $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) \
		-log $(flow_build)/logs/5_eco_extract.log flow/lib/extract.tcl && $(call flow_openroad,5_vt,vt_recovery)"

# Stream the GDS from the DEF with the kit's cell layouts. The KLayout
# technology is made per run, since it finds its LEFs from the DEF's folder.
flow_kit = $(FLOW_HOME)/platforms/asap7
flow_kit_vt = R L SL
# The top's macros: the tile's abstract and GDS, and the SRAM, whose kit
# model is an abstract with no layout, left empty in the stream.
flow_stream_lefs_gas_top = $(flow_kit)/lef/fakeram_256x64.lef build/gas_tile/views/gas_tile.lef
flow_stream_gds_gas_top = build/gas_tile/6_final.gds
flow_stream_empty_gas_top = ^fakeram_256x64$$
flow_stream = $(FLOW_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	--template $(flow_kit)/KLayout/asap7.lyt --output $(flow_build)/klayout.lyt \
	--lef-files $(flow_kit)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(flow_kit_vt),$(flow_kit)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(abspath $(flow_stream_lefs_$(LEVEL))) \
	--reference-dir $(flow_build) \
	&& GDS_ALLOW_EMPTY='$(flow_stream_empty_$(LEVEL))' klayout -zz -rd design_name=$(LEVEL) -rd in_def=$(flow_build)/6_final.def \
	-rd in_files='$(foreach vt,$(flow_kit_vt),$(flow_kit)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(flow_stream_gds_$(LEVEL))' \
	-rd seal_file= -rd out_file=$(flow_build)/6_final.gds -rd tech_file=$(flow_build)/klayout.lyt \
	-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(flow_build)/logs/6_stream.log 2>&1

finish: vt
	@$(call flow_stamp,6_final) $(flow_build)/5_vt.odb $(flow_tile_timing_$(LEVEL)) $(flow_setup) $(flow_sdc) \
		flow/lib/finish.tcl flow/lib/routed.tcl flow/lib/clock_report.tcl $(flow_stream_gds_$(LEVEL)) -- \
		"$(call flow_openroad,6_final,finish) && $(flow_stream) && test -s $(flow_build)/6_final.gds"

# Write each corner's timing view in a session of its own.
flow_view_corners = slow typical fast
ifeq ($(origin LEVEL),command line)
views: finish
	@$(call flow_stamp,7_views,views/$(LEVEL)_fast.lib) $(flow_build)/6_final.odb $(flow_setup) constraints/$(LEVEL)/views.sdc \
		flow/lib/views.tcl -- \
		"$(foreach corner,$(flow_view_corners),$(flow_env) FLOW_VIEW_CORNER=$(corner) $(OPENROAD) -exit -no_init \
		-threads $(FLOW_THREADS) -log $(flow_build)/logs/7_views_$(corner).log flow/lib/views.tcl &&) true"
else
# A plain make views, with no level named, collects the hand-off of both
# levels instead. LEVEL-views and make views LEVEL=... run this stage.
include flow/views.mk
endif

# trial global route of the placed design, not stamped
congestion: place
	$(call flow_openroad,4_trial,congestion)

# floorplan, scan and settings check on the placed design
FLOW_CHECK_ODB ?= $(flow_build)/4_place.odb
check-floorplan: place
	$(flow_env) FLOW_CHECK_ODB=$(FLOW_CHECK_ODB) $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) \
		flow/check_floorplan.tcl

# constraints and taps of the placed design
early: place
	signoff run signoff/$(LEVEL).toml --early $(flow_build)/4_place.odb --out build/signoff_early_$(LEVEL)

# Render in a virtual display, since highlighting needs the GUI, and
# reduce the colours so that the committed picture stays small.
flow_picture = $(flow_env) FLOW_PICTURE_STAGE=$(1) xvfb-run -a $(OPENROAD) -no_init -no_settings -gui flow/lib/picture.tcl \
	&& magick $(flow_build)/reports/$(1)_full.png -colors 32 \
	-set comment "Generated by make $(2) from flow/lib/picture.tcl" PNG8:runs/pictures/$(LEVEL)_$(3).png
# The top draws its own picture from the database, in the colours of its
# floorplan.
picture: place
	@mkdir -p runs/pictures
	$(if $(wildcard flow/$(LEVEL)/picture.tcl),$(flow_env) $(OPENROAD) -exit -no_init flow/$(LEVEL)/picture.tcl,\
		$(call flow_picture,4_place,picture,placed))

picture-routed: finish
	@mkdir -p runs/pictures
	$(if $(wildcard flow/$(LEVEL)/picture.tcl),$(flow_env) PICTURE_STAGE=6_final PICTURE=runs/pictures/$(LEVEL)_routed.png \
		$(OPENROAD) -exit -no_init flow/$(LEVEL)/picture.tcl,\
		$(call flow_picture,6_final,picture-routed,routed))

flow-clean:
	rm -rf $(flow_build)

# level-named targets, such as gas_tile-place
flow_targets = synth floorplan pdn place scan cts grt route eco vt finish views congestion check-floorplan early picture picture-routed
define flow_level_targets
.PHONY: $(foreach target,$(flow_targets),$(1)-$(target))
$(foreach target,$(flow_targets),$(1)-$(target)):
	+@$$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$(patsubst $(1)-%,%,$$@) LEVEL=$(1)
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level_targets,$(level))))
