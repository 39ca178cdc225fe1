# Report scripts: Vt mix, floorplan, clock and flat timing figures

REPORT_LEVELS ?= gas_tile gas_top
REPORT_BUILD ?= build
REPORT_THREADS ?= $(or $(THREADS),4)
REPORT_MODES ?= func shift
REPORT_CORNERS ?= slow fast
OPENROAD ?= openroad
STA ?= sta

# Figures go to each level's reports folder.
report_env = LEVEL=$(1) FLOW_BUILD=$(REPORT_BUILD)/$(1) FLOW_THREADS=$(REPORT_THREADS) \
	REPORT_FIGURES=$(or $(2),$(REPORT_BUILD)/$(1)/reports)
report_openroad = $(OPENROAD) -exit -no_init -no_splash -threads $(REPORT_THREADS)
report_sta = $(STA) -no_init -no_splash -exit

.PHONY: reports vt-mix floorplan-figures clock-figures flat-timing tile-ocv route-usage report-selftest \
	$(foreach target,vt-mix floorplan-figures clock-figures flat-inputs,$(REPORT_LEVELS:%=%-$(target)))
reports: vt-mix floorplan-figures clock-figures flat-timing tile-ocv

# Vt mix by cell count, at most 35% SLVT and at least 30% RVT at each
# level, from the product's leakage budget
VT_MIX_SLVT_MAX_PCT ?= 35
VT_MIX_RVT_MIN_PCT ?= 30
VT_MIX_ODB ?= $(REPORT_BUILD)/$*/6_final.odb
report_vt_mix = $(call report_env,$(1),$(3)) VT_MIX_ODB=$(2) \
	VT_MIX_SLVT_MAX_PCT=$(VT_MIX_SLVT_MAX_PCT) VT_MIX_RVT_MIN_PCT=$(VT_MIX_RVT_MIN_PCT) \
	$(report_openroad) flow/report/vt_mix.tcl

vt-mix: $(REPORT_LEVELS:%=%-vt-mix)
$(REPORT_LEVELS:%=%-vt-mix): %-vt-mix:
	$(call report_vt_mix,$*,$(VT_MIX_ODB))

# Floorplan figures against the level's setup. The top's outline is 2:1
# and its plain channels between tiles at most 12 um wide, and the tile
# starts at 58% utilization.
FLOORPLAN_ODB ?= $(REPORT_BUILD)/$*/4_place.odb
FLOORPLAN_ASPECT_gas_top ?= 2.0
FLOORPLAN_CHANNEL_MAX_UM_gas_top ?= 12
FLOORPLAN_START_UTILIZATION_PCT_gas_tile ?= 58
report_floorplan = $(call report_env,$(1),$(3)) FLOORPLAN_ODB=$(2) \
	FLOORPLAN_ASPECT=$(FLOORPLAN_ASPECT_$(1)) FLOORPLAN_CHANNEL_MAX_UM=$(FLOORPLAN_CHANNEL_MAX_UM_$(1)) \
	FLOORPLAN_START_UTILIZATION_PCT=$(FLOORPLAN_START_UTILIZATION_PCT_$(1)) \
	$(report_openroad) flow/report/floorplan_figures.tcl

floorplan-figures: $(REPORT_LEVELS:%=%-floorplan-figures)
$(REPORT_LEVELS:%=%-floorplan-figures): %-floorplan-figures:
	$(call report_floorplan,$*,$(FLOORPLAN_ODB))

# Clock figures in each mode and corner, one session each, on the
# parasitics that the level's sign-off run extracted at the corner (SS and
# FF). Others may be given as CLOCK_SPEF, or by corner as CLOCK_SPEF_slow;
# with CLOCK_WIRES=estimated the wires are estimated.
CLOCK_ODB ?= $(REPORT_BUILD)/$*/6_final.odb
CLOCK_SPEF ?=
CLOCK_WIRES ?= extracted
clock_signoff_corner_slow = SS
clock_signoff_corner_fast = FF
clock_spef = $(if $(filter estimated,$(CLOCK_WIRES)),,$(or $(CLOCK_SPEF_$(2)),$(CLOCK_SPEF),\
	$(REPORT_BUILD)/signoff/$(1)/parasitics/$(clock_signoff_corner_$(2)).spef))
report_clock = $(call report_env,$(1),$(5)) CLOCK_ODB=$(2) CLOCK_MODE=$(3) CLOCK_CORNER=$(4) \
	CLOCK_SPEF=$(if $(6),$(filter-out none,$(6)),$(call clock_spef,$(1),$(4))) \
	$(report_openroad) flow/report/clock_figures.tcl

clock-figures: $(REPORT_LEVELS:%=%-clock-figures)
$(REPORT_LEVELS:%=%-clock-figures): %-clock-figures:
	@status=0; \
	$(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),\
		$(call report_clock,$*,$(CLOCK_ODB),$(mode),$(corner)) || status=1;)) \
	awk 'FNR > 1 || NR == 1' $$(ls $(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),\
		$(REPORT_BUILD)/$*/reports/clock_$(mode)_$(corner).csv)) 2> /dev/null) > $(REPORT_BUILD)/$*/reports/clock.csv; \
	exit $$status

# Flat timing of the top with the tile's netlist in each of its eight
# places, in each mode and corner, one session each. The parasitics are
# those that each level's sign-off run extracted at the corner (SS and FF);
# others may be given, as FLAT_TOP_SPEF or by corner as FLAT_TOP_SPEF_slow.
FLAT_TOP_NETLIST ?= $(REPORT_BUILD)/gas_top/6_final.v
FLAT_TILE_NETLIST ?= $(REPORT_BUILD)/gas_tile/6_final.v
flat_signoff_corner_slow = SS
flat_signoff_corner_fast = FF
FLAT_TOP_SPEF ?=
FLAT_TILE_SPEF ?=
FLAT_TILES ?= 8
FLAT_PATHS ?= 10
report_flat = $(call report_env,gas_top,$(6)) FLAT_MODE=$(1) FLAT_CORNER=$(2) \
	FLAT_TOP_NETLIST=$(3) FLAT_TILE_NETLIST=$(4) FLAT_TILES=$(FLAT_TILES) FLAT_PATHS=$(FLAT_PATHS) $(5) \
	$(report_sta) flow/report/flat_timing.tcl
flat_spefs = FLAT_TOP_SPEF=$(or $(FLAT_TOP_SPEF_$(1)),$(FLAT_TOP_SPEF),$(REPORT_BUILD)/signoff/gas_top/parasitics/$(flat_signoff_corner_$(1)).spef) \
	FLAT_TILE_SPEF=$(or $(FLAT_TILE_SPEF_$(1)),$(FLAT_TILE_SPEF),$(REPORT_BUILD)/signoff/gas_tile/parasitics/$(flat_signoff_corner_$(1)).spef)

flat-timing:
	@status=0; \
	$(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),\
		$(call report_flat,$(mode),$(corner),$(FLAT_TOP_NETLIST),$(FLAT_TILE_NETLIST),$(call flat_spefs,$(corner))) \
		|| status=1;)) \
	awk 'FNR > 1 || NR == 1' $$(ls $(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),\
		$(REPORT_BUILD)/gas_top/reports/flat_timing_$(mode)_$(corner).csv)) 2> /dev/null) > $(REPORT_BUILD)/gas_top/reports/flat_timing.csv; \
	exit $$status

# The OCV margin that the top's constraints give each tile's clock pin,
# against 5% of the tile's clock insertion and input paths, at each corner
# in a session of its own, on the parasitics that the tile's views were
# written from.
TILE_OCV_ODB ?= $(REPORT_BUILD)/gas_tile/6_final.odb
TILE_OCV_SPEF ?= $(REPORT_BUILD)/gas_tile/6_final.spef
TILE_OCV_SDC ?= constraints/gas_top/clocks.sdc
TILE_OCV_DERATE ?= 0.05
report_tile_ocv = $(call report_env,gas_tile,$(4)) TILE_OCV_ODB=$(1) TILE_OCV_SPEF=$(2) TILE_OCV_CORNER=$(3) \
	TILE_OCV_SDC=$(5) TILE_OCV_DERATE=$(TILE_OCV_DERATE) $(report_openroad) flow/report/tile_ocv.tcl

tile-ocv:
	@status=0; \
	$(foreach corner,$(REPORT_CORNERS),$(call report_tile_ocv,$(TILE_OCV_ODB),$(TILE_OCV_SPEF),$(corner),,$(TILE_OCV_SDC)) || status=1;) \
	exit $$status

# Netlist and estimated SPEF of a database before its final stage, for
# flat timing ahead of the routed levels: make gas_tile-flat-inputs
# FLAT_INPUT_ODB=build/gas_tile/5_grt.odb writes build/gas_tile/flat_5_grt.v
# and .spef, to be given as FLAT_TILE_NETLIST and FLAT_TILE_SPEF.
FLAT_INPUT_ODB ?= $(REPORT_BUILD)/$*/4_place.odb
$(REPORT_LEVELS:%=%-flat-inputs): %-flat-inputs:
	$(call report_env,$*) FLAT_INPUT_ODB=$(FLAT_INPUT_ODB) \
		FLAT_INPUT_STEM=$(REPORT_BUILD)/$*/flat_$(basename $(notdir $(FLAT_INPUT_ODB))) \
		$(report_openroad) flow/report/flat_inputs.tcl

# Each script must fail on a bad input: a tile with every cell in SLVT, a
# top with tile 1 moved 4 um east, a tile before its clock tree, a tile
# netlist that lacks the tile, the final netlists without the tile's SPEF,
# top constraints without the tiles' setup margin, and, for the floorplan
# check, a tile with one scan chain cut.
SELFTEST_TILE_ODB ?= $(REPORT_BUILD)/gas_tile/5_cts.odb
SELFTEST_UNBUILT_ODB ?= $(REPORT_BUILD)/gas_tile/4_scan.odb
SELFTEST_TOP_ODB ?= $(REPORT_BUILD)/gas_top/4_place.odb
SELFTEST_TOP_NETLIST ?= $(REPORT_BUILD)/gas_top/1_synth.v
SELFTEST_TOP_SPEF ?= $(REPORT_BUILD)/signoff/gas_top/parasitics/SS.spef
selftest_build = $(REPORT_BUILD)/report_selftest
selftest_bad = BAD_KIND=$(1) BAD_SOURCE=$(2) BAD_TARGET=$(selftest_build)/$(1).odb \
	$(report_openroad) flow/report/bad_inputs.tcl

# Pass when the command fails with the expected message in its output.
selftest_expect = if $(2) > $(selftest_build)/$(1).log 2>&1; then \
		echo "selftest: $(1) passed its bad input"; exit 1; \
	elif grep -q '$(3)' $(selftest_build)/$(1).log; then \
		echo "selftest: $(1) failed on its bad input: $$(grep -m1 '$(3)' $(selftest_build)/$(1).log)"; \
	else \
		echo "selftest: $(1) failed for another reason, see $(selftest_build)/$(1).log"; exit 1; \
	fi

report-selftest:
	@mkdir -p $(selftest_build)
	@$(call selftest_bad,slvt,$(SELFTEST_TILE_ODB)) > $(selftest_build)/slvt_input.log 2>&1
	@$(call selftest_expect,vt_mix,$(call report_vt_mix,gas_tile,$(selftest_build)/slvt.odb,$(selftest_build)),FAIL SLVT)
	@$(call selftest_bad,tile,$(SELFTEST_TOP_ODB)) > $(selftest_build)/tile_input.log 2>&1
	@$(call selftest_expect,floorplan,$(call report_floorplan,gas_top,$(selftest_build)/tile.odb,$(selftest_build)),tile_channel_north_max_um.*FAIL)
	@$(call selftest_expect,clock,$(call report_clock,gas_tile,$(SELFTEST_UNBUILT_ODB),func,slow,$(selftest_build),none),no clock tree)
	@$(call selftest_expect,flat_timing,$(call report_flat,func,slow,$(SELFTEST_TOP_NETLIST),$(SELFTEST_TOP_NETLIST),FLAT_TOP_SPEF= FLAT_TILE_SPEF=,$(selftest_build)),defined by a netlist)
	@$(call selftest_expect,flat_annotation,$(call report_flat,func,slow,$(FLAT_TOP_NETLIST),$(FLAT_TILE_NETLIST),FLAT_TOP_SPEF=$(SELFTEST_TOP_SPEF) FLAT_TILE_SPEF=,$(selftest_build)),FAIL [0-9]* drivers without parasitics)
	@sed -e 's/^set ::tile_setup_ocv .*/set ::tile_setup_ocv 0/' $(TILE_OCV_SDC) > $(selftest_build)/clocks_no_margin.sdc
	@$(call selftest_expect,tile_ocv,$(call report_tile_ocv,$(TILE_OCV_ODB),$(TILE_OCV_SPEF),slow,$(selftest_build),$(selftest_build)/clocks_no_margin.sdc),FAIL setup)
	@$(call selftest_bad,chain,$(SELFTEST_TILE_ODB)) > $(selftest_build)/chain_input.log 2>&1
	@$(call selftest_expect,check_floorplan,LEVEL=gas_tile FLOW_BUILD=$(REPORT_BUILD)/gas_tile FLOW_THREADS=$(REPORT_THREADS) \
		FLOW_CHECK_ODB=$(selftest_build)/chain.odb $(report_openroad) flow/check_floorplan.tcl,FAIL chains)

# Share of the tracks that the top's global routes use, by layer direction,
# in 5 um bins: blue when free, green at half, red at 90% and white when
# over. The horizontal map is drawn above the vertical one.
ROUTE_USAGE_ODB ?= $(REPORT_BUILD)/gas_top/5_grt.odb
ROUTE_USAGE_BIN_UM ?= 5
ROUTE_USAGE_PICTURE ?= runs/pictures/gas_top_route_usage.png
route_usage_stem = $(REPORT_BUILD)/gas_top/reports/route_usage
route-usage:
	ROUTE_USAGE_ODB=$(ROUTE_USAGE_ODB) ROUTE_USAGE_BIN_UM=$(ROUTE_USAGE_BIN_UM) ROUTE_USAGE_CSV=$(route_usage_stem).csv \
		$(report_openroad) flow/report/route_usage.tcl
	python3 flow/report/route_usage.py $(route_usage_stem).csv $(ROUTE_USAGE_BIN_UM) $(route_usage_stem)
	@mkdir -p $(dir $(ROUTE_USAGE_PICTURE))
	magick $(route_usage_stem)_horizontal.ppm $(route_usage_stem)_vertical.ppm -background black -splice 0x4 -append \
		-scale 400% -set comment "Generated by make route-usage from flow/report/route_usage.tcl and route_usage.py" \
		PNG8:$(ROUTE_USAGE_PICTURE)
