# Agadir-FPI implementation

LEVELS := fpi_tile fpi_top

# Levels of the 1.1 GHz grade, which lay out the RTL anew with the base level's scripts
GRADE := 1100
GRADE_LEVELS := fpi_tile_$(GRADE) fpi_top_$(GRADE)
LAYOUT_LEVELS := $(LEVELS) $(GRADE_LEVELS)
base_of = $(patsubst %_$(GRADE),%,$(1))
grade_level = $(filter $(GRADE_LEVELS),$(1))
LEVEL ?= fpi_tile
BUILD := build/impl
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk

.PHONY: all synth-tile synth-top place-tile synth floorplan power scan global stitch place views picture \
        check-floorplan early clean-level FORCE
.SECONDARY:
.DELETE_ON_ERROR:
.SECONDEXPANSION:

all: place-tile synth-top

# Sources of each level
RTL_COMMON := rtl/common/fpi_pkg.sv $(filter-out rtl/common/fpi_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
RTL_fpi_tile := $(RTL_COMMON) $(sort $(wildcard rtl/tile/*.sv))
RTL_fpi_top := $(RTL_COMMON) $(sort $(wildcard rtl/top/*.sv))

# Hardened blocks inside each level
BLOCKS_fpi_tile :=
BLOCKS_fpi_top := fpi_tile
block_libs = $(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/views/SS.lib)
block_lefs = $(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/views/abstract.lef)
# The stages after placement read each block's view of every corner, which the slow view's rule writes too
block_corner_libs = $(foreach block,$(BLOCKS_$(1)),$(foreach corner,TT FF,$(BUILD)/$(block)/views/$(corner).lib))

# Parameters of a trial synthesis, for example PARAMETERS=CONTEXTS=6
PARAMETERS ?=

# A stage reruns when the sum of its inputs' content changes, not their dates
define update_sum
@mkdir -p $(@D)
@sha256sum $(1) > $@.new
@echo '$(2) $(TOOL_VERSIONS)' >> $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@D) changed"; fi
endef

# Synthesis
SYNTHESIS_INPUTS = $(RTL_$(1)) constraints/$(1)_flow.sdc $(SYNTHESIS_SCRIPT) flow/asap7.tcl $(call block_libs,$(1))

$(BUILD)/%/synth/inputs.sum: $$(call block_libs,$$*) FORCE
	$(call update_sum,$(call SYNTHESIS_INPUTS,$*),$(PARAMETERS) $(SYNTHESIS_EFFORT) $(SYNTHESIS_LEAK_PRICE))

$(BUILD)/%/synth/netlist.v: $(BUILD)/%/synth/inputs.sum
	@echo "synthesis of $*"
	LEVEL=$* OUT=$(@D) RTL="$(RTL_$*)" SDC=constraints/$*_flow.sdc PARAMETERS="$(PARAMETERS)" \
	BLOCK_LIBS="$(call block_libs,$*)" THREADS=$(SYNTHESIS_THREADS) EFFORT=$(SYNTHESIS_EFFORT) \
	LEAK_PRICE=$(SYNTHESIS_LEAK_PRICE) $(SYNTHESIZE) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)
	python3 flow/cell_mix.py $@ --lef $(CELL_LEFS) | tee $(@D)/cell_mix.txt

CELL_LEFS := $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

# Layout stages, each from the one before, in build/impl/LEVEL/STAGE/
STAGES := floorplan power scan global stitch place
script_floorplan := flow/floorplan.tcl
script_power := flow/power.tcl
script_scan := flow/scan_swap.tcl
script_global := flow/global_place.tcl
script_stitch := flow/scan_stitch.tcl
script_place := flow/place.tcl
before_power := floorplan
before_scan := power
before_global := scan
before_stitch := global
before_place := stitch

# Stages after placement, at the slow and fast corners together
ROUTE_STAGES := cts global_route detail_route eco antenna fill final
STAGES += $(ROUTE_STAGES)
.PHONY: $(ROUTE_STAGES)
script_cts := flow/cts.tcl
script_global_route := flow/global_route.tcl
script_detail_route := flow/detail_route.tcl
script_eco := flow/eco.tcl
script_antenna := flow/antenna.tcl
script_fill := flow/fill.tcl
script_final := flow/final.tcl
before_cts := place
before_global_route := cts
before_detail_route := global_route
before_eco := detail_route
before_antenna := eco
before_fill := antenna
before_final := fill
$(foreach stage,$(ROUTE_STAGES) views,$(eval setup_$(stage) := flow/open_corners.tcl))

# Views of the routed level, or of the placed one with VIEWS_FROM=place
VIEWS_FROM ?= final
script_views := flow/views.tcl
before_views := $(VIEWS_FROM)

# Stages that the top runs with scripts of its own
script_floorplan_fpi_top := flow/top_floorplan.tcl
script_power_fpi_top := flow/top_power.tcl
script_global_fpi_top := flow/top_global_place.tcl
script_stitch_fpi_top := flow/top_scan_stitch.tcl
script_place_fpi_top := flow/top_place.tcl
script_cts_fpi_top := flow/top_cts.tcl
script_global_route_fpi_top := flow/top_global_route.tcl
script_final_fpi_top := flow/top_final.tcl
script_of = $(or $(script_$(call stage_of,$(1))_$(call base_of,$(call level_of,$(1)))),$(script_$(call stage_of,$(1))))

level_of = $(word 1,$(subst /, ,$(1)))
stage_of = $(word 2,$(subst /, ,$(1)))
stage_input = $(if $(before_$(call stage_of,$(1))),$(BUILD)/$(call level_of,$(1))/$(before_$(call stage_of,$(1)))/layout.odb,$(BUILD)/$(call level_of,$(1))/synth/netlist.v)
stage_files = $(call stage_input,$(1)) $(call script_of,$(1)) flow/open.tcl flow/asap7.tcl \
              flow/$(call level_of,$(1)).tcl constraints/$(call level_of,$(1))_flow.sdc \
              $(call block_libs,$(call level_of,$(1))) $(call block_lefs,$(call level_of,$(1))) \
              $(if $(setup_$(call stage_of,$(1))),$(call block_corner_libs,$(call level_of,$(1)))) \
              $(setup_$(call stage_of,$(1))) $(LAYOUT_SETTINGS_$(call level_of,$(1))) \
              $(if $(call grade_level,$(call level_of,$(1))),$(call grade_base_files,$(call level_of,$(1))))

# Each level's stage files are named in static rules, because make takes no pattern rule twice in one chain,
# and the top's chain runs through the tile's stages to its views.
stage_paths = $(foreach level,$(LAYOUT_LEVELS),$(foreach stage,$(1),$(BUILD)/$(level)/$(stage)/$(2)))

$(call stage_paths,$(STAGES) views,inputs.sum): $(BUILD)/%/inputs.sum: $$(call stage_input,$$*) $$(call block_libs,$$(call level_of,$$*)) \
                                                 $$(call layout_settings,$$(call grade_level,$$(call level_of,$$*))) FORCE
	$(call update_sum,$(call stage_files,$*))

$(call stage_paths,$(STAGES),layout.odb): $(BUILD)/%/layout.odb: $(BUILD)/%/inputs.sum
	@echo "$(call stage_of,$*) of $(call level_of,$*)"
	LEVEL=$(call base_of,$(call level_of,$*)) OUT=$(@D) SDC=constraints/$(call level_of,$*)_flow.sdc \
	NETLIST=$(BUILD)/$(call level_of,$*)/synth/netlist.v \
	IN_DB=$(if $(before_$(call stage_of,$*)),$(call stage_input,$*)) \
	BLOCK_LIBS="$(call block_libs,$(call level_of,$*))" BLOCK_LEFS="$(call block_lefs,$(call level_of,$*))" \
	LAYOUT_SETTINGS=$(call layout_settings,$(call level_of,$*)) \
	$(LAYOUT) -log $(@D)/stage.log $(call script_of,$*) > /dev/null 2>&1 || (tail -30 $(@D)/stage.log; false)
	@test -f $@

# Timing views, abstract, netlist and parasitics of a hardened level
# The views are written from constraints without port drivers, which would count into every arc, and each
# corner in a session of its own, because a session with several corners gives every view the slow
# clock-to-output. A level with hardened blocks reads their views of the same corner.
VIEW_CORNERS := SS TT FF
$(BUILD)/%/views/SS.lib: $(BUILD)/%/views/inputs.sum
	@echo "views of $*"
	grep -v '^set_driving_cell' constraints/$*_flow.sdc > $(@D)/views.sdc
	for corner in $(VIEW_CORNERS); do \
	  LEVEL=$* OUT=$(@D) SDC=$(@D)/views.sdc NETLIST= IN_DB=$(BUILD)/$*/$(VIEWS_FROM)/layout.odb \
	  BLOCK_LIBS="$(foreach block,$(BLOCKS_$*),$(BUILD)/$(block)/views/$$corner.lib)" BLOCK_LEFS="$(call block_lefs,$*)" \
	  CORNERS=$$corner \
	  $(LAYOUT) -log $(@D)/$$corner.log flow/views.tcl > /dev/null 2>&1 || (tail -30 $(@D)/$$corner.log; false) || exit 1; \
	done
	@test -f $@
$(BUILD)/%/views/abstract.lef $(BUILD)/%/views/TT.lib $(BUILD)/%/views/FF.lib: $(BUILD)/%/views/SS.lib
	@test -f $@

# Targets by level
synth: $(BUILD)/$(LEVEL)/synth/netlist.v
$(STAGES): %: $(BUILD)/$(LEVEL)/%/layout.odb
views: $(BUILD)/$(LEVEL)/views/SS.lib
synth-tile:
	$(MAKE) synth LEVEL=fpi_tile
synth-top:
	$(MAKE) synth LEVEL=fpi_top
place-tile:
	$(MAKE) place LEVEL=fpi_tile
route-tile:
	$(MAKE) gds views LEVEL=fpi_tile
route-top:
	$(MAKE) gds route-picture LEVEL=fpi_top

# GDS of the final layout, merged with the kit's cells and the hardened blocks' GDS
.PHONY: gds route-tile route-top
gds: $(BUILD)/$(LEVEL)/final/layout.gds
block_gds = $(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/final/layout.gds)
$(call stage_paths,final,layout.gds): $(BUILD)/%/final/layout.gds: $(BUILD)/%/final/layout.odb flow/stream_gds.py \
                                      $$(call block_gds,$$*)
	DEF=$(BUILD)/$*/final/layout.def GDS=$@ BLOCK_LEFS="$(call block_lefs,$*)" BLOCK_GDS="$(call block_gds,$*)" \
	klayout -zz -r flow/stream_gds.py > $(@D)/gds.log 2>&1 || (tail -20 $(@D)/gds.log; false)

# Picture of the routed level
.PHONY: route-picture
route-picture: $(BUILD)/$(LEVEL)/final/layout.png
$(BUILD)/%/final/layout.png: $(BUILD)/%/final/layout.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/$*/final/layout.def IMAGE=$@ BLOCK_LEFS="$(call block_lefs,$*)" \
	openroad -no_splash -exit flow/picture.tcl > $(@D)/picture.log 2>&1 || (tail -20 $(@D)/picture.log; false)

# Picture of the placed level
picture: $(BUILD)/$(LEVEL)/place/layout.png
$(BUILD)/%/place/layout.png: $(BUILD)/%/place/layout.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/$*/place/layout.def IMAGE=$@ BLOCK_LEFS="$(call block_lefs,$*)" \
	openroad -no_splash -exit flow/picture.tcl > $(@D)/picture.log 2>&1 || (tail -20 $(@D)/picture.log; false)

# Floorplan and scan targets of the placed level
check-floorplan: $(BUILD)/$(LEVEL)/place/layout.odb
	python3 scripts/check_floorplan.py $(LEVEL) --build $(BUILD)

# Constraints and taps of the placed level, before routing
early: $(BUILD)/$(LEVEL)/place/layout.odb
	signoff run signoff/$(LEVEL).toml -D build=$(BUILD) --early $(BUILD)/$(LEVEL)/place/layout.def --out $(BUILD)/$(LEVEL)/early

# Bump feed points of the top's supply analysis, from its power grid
.PHONY: bumps
bumps: signoff/fpi_top_bumps.toml
signoff/fpi_top_bumps.toml: $(BUILD)/fpi_top/power/layout.odb flow/top_bumps.tcl flow/fpi_top.tcl
	IN_DB=$< BUMPS=$@ $(LAYOUT) -log $(BUILD)/fpi_top/power/bumps.log flow/top_bumps.tcl > /dev/null 2>&1 \
	|| (tail -20 $(BUILD)/fpi_top/power/bumps.log; false)

# Feed points of the tile's supply analysis, where the top's M7 straps land on its M6 pins
.PHONY: feeds
feeds: signoff/fpi_tile_feeds.toml
signoff/fpi_tile_feeds.toml: $(BUILD)/fpi_top/power/layout.odb flow/tile_feeds.tcl flow/fpi_top.tcl
	TOP_DB=$< FEEDS=$@ $(LAYOUT) -log $(BUILD)/fpi_top/power/feeds.log flow/tile_feeds.tcl > /dev/null 2>&1 \
	|| (tail -20 $(BUILD)/fpi_top/power/feeds.log; false)

# Spine density and routing congestion of the placed top
.PHONY: top-report
top-report: $(BUILD)/fpi_top/place/layout.odb
	@mkdir -p $(BUILD)/fpi_top/report
	LEVEL=fpi_top OUT=$(BUILD)/fpi_top/report SDC=constraints/fpi_top_flow.sdc NETLIST= IN_DB=$< \
	BLOCK_LIBS="$(call block_libs,fpi_top)" BLOCK_LEFS="$(call block_lefs,fpi_top)" \
	$(LAYOUT) -log $(BUILD)/fpi_top/report/stage.log flow/top_report.tcl > /dev/null 2>&1 \
	|| (tail -20 $(BUILD)/fpi_top/report/stage.log; false)
	@cat $(BUILD)/fpi_top/report/density.txt $(BUILD)/fpi_top/report/overflow.txt

# Picture of the top's clock structure over its floorplan: trunk red, delay cells violet, SRAM taps orange, the
# register tree's buffers blue, tiles grey, banks blue and feature macros green
.PHONY: clock-picture
clock-picture: $(BUILD)/fpi_top/final/clock.png
$(BUILD)/fpi_top/final/clock.png: $(BUILD)/fpi_top/final/layout.odb scripts/clock_picture.py
	python3 scripts/clock_picture.py $(BUILD)/fpi_top/final/layout.def --lef $(call block_lefs,fpi_top) \
	$(foreach name,fakeram7_64x256 fakeram7_256x256,$(FLOW_HOME)/platforms/asap7/lef/$(name).lef) --out $@

# Hold cells of a stage by the class of endpoint that they pad, for example HOLD_STAGE=global_route
HOLD_STAGE ?= final
.PHONY: hold-cells
hold-cells:
	python3 scripts/hold_cells.py $(BUILD)/$(LEVEL)/$(HOLD_STAGE)/layout.def

# Placement density picture of the placed top
.PHONY: top-picture
top-picture: $(BUILD)/fpi_top/place/density.png
$(BUILD)/fpi_top/place/density.png: $(BUILD)/fpi_top/place/layout.odb flow/top_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/fpi_top/place/layout.def IMAGE=$@ BLOCK_LEFS="$(call block_lefs,fpi_top)" \
	openroad -no_splash -exit flow/top_picture.tcl > $(@D)/density.log 2>&1 || (tail -20 $(@D)/density.log; false)

# ECO 1's benches, from its bench patch, in build/eco1/tree
# The patch adds patched copies of the release 1.1 benches, which are kept as they are. ECO 1's RTL and model
# patches and its layout scripts are in the design now or ran on release 1.1's layouts, and no rule runs them.
ECO_TREE := build/eco1/tree
ECO_PATCHES := eco/eco1/tests.patch
ECO_COPIED := tb
.PHONY: eco-tree
eco-tree: $(ECO_TREE)/applied

build/eco1/tree.sum: FORCE
	$(call update_sum,$(ECO_PATCHES) $(sort $(shell find $(ECO_COPIED) -type f)))

$(ECO_TREE)/applied: build/eco1/tree.sum
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp -r $(ECO_COPIED) $(ECO_TREE)/
	for patch in $(ECO_PATCHES); do echo "applying $$patch"; patch -s -p1 -d $(ECO_TREE) < $$patch || exit 1; done
	@touch $@

FLAT_OUT ?= build/flat_timing

# The 1.1 GHz grade
# The RTL is laid out anew at both levels with the base level's stage scripts. Its constraints (constraints/LEVEL_1100_*.sdc) source the base level's and redefine the core clock,
# and its settings (flow/LEVEL_1100.tcl) hold only what differs from the base level's, each with its reason.
RTL_fpi_tile_1100 := $(RTL_fpi_tile)
RTL_fpi_top_1100 := $(RTL_fpi_top)
BLOCKS_fpi_tile_1100 :=
BLOCKS_fpi_top_1100 := fpi_tile_1100
grade_level_files = $(foreach level,$(GRADE_LEVELS),$(BUILD)/$(level)/$(1))

# Files of the base level that a grade's stages read as well
grade_base_files = flow/$(call base_of,$(1)).tcl constraints/$(call base_of,$(1))_flow.sdc $(wildcard flow/$(1)_pins.tcl) \
                   constraints/$(call base_of,$(1))_func.sdc $(LAYOUT_SETTINGS_$(call base_of,$(1)))

# Settings that a level's stages source once the design is read: the router's own for a base level, and for a
# grade level its own settings, then the router's own of its base level
layout_settings = $(if $(call grade_level,$(1)),$(BUILD)/$(1)/settings.tcl,$(LAYOUT_SETTINGS_$(1)))
$(call grade_level_files,settings.tcl): $(BUILD)/%/settings.tcl: flow/%.tcl $$(LAYOUT_SETTINGS_$$(call base_of,$$*))
	@mkdir -p $(@D)
	printf 'source %s\n' $^ > $@

# A grade's constraints with the base level's file in place of the line that sources it, for the steps that
# copy the constraints elsewhere
define grade_constraints
awk '/^source \[file join \[file dirname \[info script\]\]/ { \
  file = "constraints/" $$NF; sub(/\]$$/, "", file); \
  while ((status = (getline line < file)) > 0) print line; \
  if (status < 0) { print "cannot read " file > "/dev/stderr"; exit 1 }; next } { print }' $(1)
endef

# Synthesis at the grade's clock
$(call grade_level_files,synth/inputs.sum): $(BUILD)/%/synth/inputs.sum: $$(call block_libs,$$*) FORCE
	$(call update_sum,$(RTL_$*) constraints/$*_flow.sdc $(call grade_base_files,$*) $(SYNTHESIS_SCRIPT) flow/asap7.tcl \
	  $(call block_libs,$*),$(SYNTHESIS_EFFORT) $(call synthesis_leak_price,$*))

$(call grade_level_files,synth/netlist.v): $(BUILD)/%/synth/netlist.v: $(BUILD)/%/synth/inputs.sum
	@echo "synthesis of $*"
	$(call grade_constraints,constraints/$*_flow.sdc) > $(@D)/flow.sdc
	LEVEL=$(call base_of,$*) OUT=$(@D) RTL="$(RTL_$*)" SDC=$(@D)/flow.sdc PARAMETERS= \
	BLOCK_LIBS="$(call block_libs,$*)" THREADS=$(SYNTHESIS_THREADS) EFFORT=$(SYNTHESIS_EFFORT) \
	LEAK_PRICE=$(call synthesis_leak_price,$*) $(SYNTHESIZE) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)
	python3 flow/cell_mix.py $@ --lef $(CELL_LEFS) | tee $(@D)/cell_mix.txt
synthesis_leak_price = $(or $(SYNTHESIS_LEAK_PRICE_$(1)),$(SYNTHESIS_LEAK_PRICE))

# Views of a grade level, as the base level's are written
$(call grade_level_files,views/SS.lib): $(BUILD)/%/views/SS.lib: $(BUILD)/%/views/inputs.sum
	@echo "views of $*"
	$(call grade_constraints,constraints/$*_flow.sdc) | grep -v '^set_driving_cell' > $(@D)/views.sdc
	for corner in $(VIEW_CORNERS); do \
	  LEVEL=$(call base_of,$*) OUT=$(@D) SDC=$(@D)/views.sdc NETLIST= IN_DB=$(BUILD)/$*/$(VIEWS_FROM)/layout.odb \
	  BLOCK_LIBS="$(foreach block,$(BLOCKS_$*),$(BUILD)/$(block)/views/$$corner.lib)" BLOCK_LEFS="$(call block_lefs,$*)" \
	  CORNERS=$$corner \
	  $(LAYOUT) -log $(@D)/$$corner.log flow/views.tcl > /dev/null 2>&1 || (tail -30 $(@D)/$$corner.log; false) || exit 1; \
	done
	@test -f $@

.PHONY: grade-tile grade-top
grade-tile: $(BUILD)/fpi_tile_$(GRADE)/final/layout.gds $(BUILD)/fpi_tile_$(GRADE)/views/SS.lib
grade-top: $(BUILD)/fpi_top_$(GRADE)/final/layout.gds

# Netlists of the grade's routed levels, with their scan chains
$(call grade_level_files,netlist/netlist.v): $(BUILD)/%/netlist/netlist.v: $(BUILD)/%/final/layout.odb flow/netlist.tcl \
                                              $(BUILD)/%/settings.tcl
	@mkdir -p $(@D)
	LEVEL=$(call base_of,$*) OUT=$(@D) SDC=constraints/$*_flow.sdc NETLIST= IN_DB=$< \
	BLOCK_LIBS="$(call block_libs,$*)" BLOCK_LEFS="$(call block_lefs,$*)" LAYOUT_SETTINGS=$(call layout_settings,$*) \
	$(LAYOUT) -log $(@D)/netlist.log flow/netlist.tcl > /dev/null 2>&1 || (tail -20 $(@D)/netlist.log; false)
	@test -f $@

# The project's own scripts on the grade
GRADE_FLAT_OUT := build/flat_timing_$(GRADE)
grade_tile := $(BUILD)/fpi_tile_$(GRADE)
grade_top := $(BUILD)/fpi_top_$(GRADE)
.PHONY: grade-scan-shift grade-reset-x grade-flat-timing grade-targets grade-bench-assert
grade-scan-shift: $(call grade_level_files,netlist/netlist.v)
	SIMULATE="$(SIMULATE)" python3 scripts/scan_shift.py fpi_tile --netlist $(grade_tile)/netlist/netlist.v \
	--out $(grade_tile)/scan-shift
	SIMULATE="$(SIMULATE)" python3 scripts/scan_shift.py fpi_top --netlist $(grade_top)/netlist/netlist.v \
	--block $(grade_tile)/netlist/netlist.v --out $(grade_top)/scan-shift
grade-reset-x: $(call grade_level_files,synth/netlist.v) $(grade_tile)/netlist/netlist.v
	SIMULATE="$(SIMULATE)" python3 scripts/reset_four_state.py fpi_tile --netlist $(grade_tile)/synth/netlist.v \
	--out $(grade_tile)/reset-x
	SIMULATE="$(SIMULATE)" python3 scripts/reset_four_state.py fpi_top --netlist $(grade_top)/synth/netlist.v \
	--block $(grade_tile)/netlist/netlist.v --out $(grade_top)/reset-x
grade-flat-timing:
	$(MAKE) flat-timing FLAT_TILE_DB=$(grade_tile)/final/layout.odb FLAT_TOP_DB=$(grade_top)/final/layout.odb \
	FLAT_OUT=$(GRADE_FLAT_OUT) FLAT_GRADE=_$(GRADE)
grade-targets:
	$(MAKE) targets FLAT_TILE_DB=$(grade_tile)/final/layout.odb FLAT_TOP_DB=$(grade_top)/final/layout.odb \
	TARGETS_TILE_FLOORPLAN_DB=$(grade_tile)/floorplan/layout.odb TARGETS_ABSTRACT=$(grade_tile)/views/abstract.lef \
	TARGETS_TOP_REPORT=$(SIGNOFF_OUT)/fpi_top_1100/report.json FLAT_OUT=$(GRADE_FLAT_OUT)
grade-bench-assert: $(ECO_TREE)/applied
	BENCH_SIMULATE="$(BENCH_SIMULATE)" python3 scripts/bench_assertions.py --suffix _$(GRADE) --jobs $(BENCH_ASSERT_JOBS) \
	--out $(BENCH_ASSERT_OUT)

# Pin places of the grade's levels, written from release 1.2's routed levels, which a build of commit 420c2e6
# holds (PIN_SOURCE=that build folder)
PIN_SOURCE ?= $(BUILD)
.PHONY: grade-pin-places
grade-pin-places:
	python3 scripts/pin_places.py $(PIN_SOURCE)/fpi_tile_eco1/final/layout.def --title "Search tile pins of release 1.2" \
	--source "release 1.2's routed tile (make eco-tile, run N1, the layout of run M3)" --out flow/fpi_tile_1100_pins.tcl
	python3 scripts/pin_places.py $(PIN_SOURCE)/fpi_top_eco1/final/layout.def --title "Top ports of release 1.2" \
	--source "release 1.2's routed top (make eco-top, run N1, DEF sha256 009aaa26...)" --out flow/fpi_top_1100_pins.tcl

# Proof that a follow-up count kept through reset is never seen at the top, with two controls that must fail
.PHONY: handback-proof
handback-proof:
	python3 scripts/handback_reset_proof.py --tree . --out $(patsubst %/,%,$(dir $(BUILD)))/handback-proof

FORCE:

# Tests of the continuous integration
.PHONY: test equivalence early-synth scan-shift reset-x
test:
	bash scripts/run_tests.sh

# Every stage's checks also read the functional constraints
stage_files += constraints/$(call level_of,$(1))_func.sdc

# A file of each level, named for these rules alone so that the stages' own pattern rules do not take it
level_files = $(foreach level,$(LEVELS),$(BUILD)/$(level)/$(1))

# Netlist of a layout stage, with its scan chains
# The tests end at placement, and NETLIST_STAGE=final takes a routed level instead.
NETLIST_STAGE ?= place
$(call level_files,netlist/inputs.sum): $(BUILD)/%/netlist/inputs.sum: $(BUILD)/%/$(NETLIST_STAGE)/layout.odb FORCE
	$(call update_sum,$< flow/netlist.tcl flow/open.tcl flow/asap7.tcl flow/$*.tcl constraints/$*_flow.sdc)

$(call level_files,netlist/netlist.v): $(BUILD)/%/netlist/netlist.v: $(BUILD)/%/netlist/inputs.sum
	LEVEL=$* OUT=$(@D) SDC=constraints/$*_flow.sdc NETLIST= IN_DB=$(BUILD)/$*/$(NETLIST_STAGE)/layout.odb \
	BLOCK_LIBS="$(call block_libs,$*)" BLOCK_LEFS="$(call block_lefs,$*)" \
	$(LAYOUT) -log $(@D)/netlist.log flow/netlist.tcl > /dev/null 2>&1 || (tail -20 $(@D)/netlist.log; false)
	@test -f $@

block_netlists = $(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/netlist/netlist.v)

# Equivalence of the stage's netlist with the RTL
EQUIVALENCE_BUDGET ?= 1200
equivalence_files = $(RTL_$(1)) $(BUILD)/$(1)/netlist/netlist.v $(BUILD)/$(1)/synth/netlist.v \
                    tools/equivalence.sh tools/equivalence.yaml flow/asap7.tcl $(call block_libs,$(1))

$(call level_files,equivalence/inputs.sum): $(BUILD)/%/equivalence/inputs.sum: $(BUILD)/%/netlist/netlist.v FORCE
	$(call update_sum,$(call equivalence_files,$*),$(PARAMETERS) $(EQUIVALENCE_BUDGET))

$(call level_files,equivalence/passed): $(BUILD)/%/equivalence/passed: $(BUILD)/%/equivalence/inputs.sum
	LEVEL=$* OUT=$(@D) RTL="$(RTL_$*)" PARAMETERS="$(PARAMETERS)" NETLIST=$(BUILD)/$*/netlist/netlist.v \
	STAGES=$(BUILD)/$*/synth/stages BLOCK_LIBS="$(call block_libs,$*)" THREADS=$(EQUIVALENCE_THREADS) \
	BUDGET=$(EQUIVALENCE_BUDGET) bash tools/equivalence.sh
	@touch $@

equivalence: $(BUILD)/$(LEVEL)/equivalence/passed

# Early sign-off on the synthesized netlist, for a level that the tests do not place
signoff_design = $(shell sed -n 's/^design *= *"\(.*\)"/\1/p' signoff/$(1).toml)
early_synth_files = $(wildcard signoff/$(1)*.toml) $(call signoff_design,$(1)) $(wildcard constraints/$(1)_*.sdc) \
                    $(RTL_$(1)) $(BUILD)/$(1)/synth/netlist.v

$(call level_files,early-synth/inputs.sum): $(BUILD)/%/early-synth/inputs.sum: $(BUILD)/%/synth/netlist.v FORCE
	$(call update_sum,$(call early_synth_files,$*))

$(call level_files,early-synth/passed): $(BUILD)/%/early-synth/passed: $(BUILD)/%/early-synth/inputs.sum
	signoff run signoff/$*.toml -D build=$(BUILD) --early $(BUILD)/$*/synth/netlist.v --out $(@D)/signoff
	@touch $@

early-synth: $(BUILD)/$(LEVEL)/early-synth/passed

# Scan shift through every chain of the stage's netlist
scan_shift_files = $(BUILD)/$(1)/netlist/netlist.v $(call block_netlists,$(1)) scripts/scan_shift.py $(wildcard sim/*.v)

$(call level_files,scan-shift/inputs.sum): $(BUILD)/%/scan-shift/inputs.sum: $(BUILD)/%/netlist/netlist.v $$(call block_netlists,$$*) FORCE
	$(call update_sum,$(call scan_shift_files,$*))

$(call level_files,scan-shift/passed): $(BUILD)/%/scan-shift/passed: $(BUILD)/%/scan-shift/inputs.sum
	SIMULATE="$(SIMULATE)" python3 scripts/scan_shift.py $* --netlist $(BUILD)/$*/netlist/netlist.v \
	$(foreach netlist,$(call block_netlists,$*),--block $(netlist)) --out $(@D)
	@touch $@

scan-shift: $(BUILD)/$(LEVEL)/scan-shift/passed

# Four-state reset of the synthesized netlist
reset_x_files = $(BUILD)/$(1)/synth/netlist.v $(call block_netlists,$(1)) scripts/reset_four_state.py \
                scripts/scan_shift.py $(wildcard sim/*.v)

$(call level_files,reset-x/inputs.sum): $(BUILD)/%/reset-x/inputs.sum: $(BUILD)/%/synth/netlist.v $$(call block_netlists,$$*) FORCE
	$(call update_sum,$(call reset_x_files,$*))

$(call level_files,reset-x/passed): $(BUILD)/%/reset-x/passed: $(BUILD)/%/reset-x/inputs.sum
	SIMULATE="$(SIMULATE)" python3 scripts/reset_four_state.py $* --netlist $(BUILD)/$*/synth/netlist.v \
	$(foreach netlist,$(call block_netlists,$*),--block $(netlist)) --out $(@D)
	@touch $@

reset-x: $(BUILD)/$(LEVEL)/reset-x/passed

# Flat timing of the block, one session for each corner and mode
# Each level's database defaults to its latest stage, from which the netlist is written and the parasitics
# extracted. Other files can be named, for example FLAT_TILE_SPEF="SS=tile_SS.spef FF=tile_FF.spef".
FLAT_STAGES := place cts global_route detail_route eco antenna fill final
FLAT_TILE_DB ?= $(lastword $(wildcard $(foreach stage,$(FLAT_STAGES),$(BUILD)/fpi_tile/$(stage)/layout.odb)))
FLAT_TOP_DB ?= $(lastword $(wildcard $(foreach stage,$(FLAT_STAGES),$(BUILD)/fpi_top/$(stage)/layout.odb)))
FLAT_TILE_NETLIST ?=
FLAT_TOP_NETLIST ?=
FLAT_TILE_SPEF ?=
FLAT_TOP_SPEF ?=
.PHONY: flat-timing
flat-timing:
	python3 scripts/flat_timing.py --layout "$(LAYOUT)" --out $(FLAT_OUT) \
	--tile-db "$(FLAT_TILE_DB)" --top-db "$(FLAT_TOP_DB)" \
	--tile-netlist "$(FLAT_TILE_NETLIST)" --top-netlist "$(FLAT_TOP_NETLIST)" \
	--tile-spef $(FLAT_TILE_SPEF) --top-spef $(FLAT_TOP_SPEF) $(if $(FLAT_GRADE),--grade $(FLAT_GRADE))

# Floorplan and cell targets that sign-off does not measure
# The levels' databases and netlists are those of the flat timing, the outline is the tile's floorplan.
TARGETS_TILE_FLOORPLAN_DB ?= $(BUILD)/fpi_tile/floorplan/layout.odb
TARGETS_ABSTRACT ?= $(BUILD)/fpi_tile/views/abstract.lef
TARGETS_TOP_REPORT ?= $(SIGNOFF_OUT)/fpi_top/report.json
.PHONY: targets
targets:
	python3 scripts/check_targets.py --layout "$(LAYOUT)" --out $(FLAT_OUT)/targets \
	--tile-floorplan-db "$(TARGETS_TILE_FLOORPLAN_DB)" --tile-db "$(FLAT_TILE_DB)" --top-db "$(FLAT_TOP_DB)" \
	--abstract "$(TARGETS_ABSTRACT)" --tile-netlist "$(FLAT_TILE_NETLIST)" --top-netlist "$(FLAT_TOP_NETLIST)" \
	--top-report "$(TARGETS_TOP_REPORT)"

# Both testbenches in the simulator with the RTL's assertions checked
BENCH_ASSERT_OUT ?= build/bench-assert
.PHONY: bench-assert
bench-assert: $(ECO_TREE)/applied
	BENCH_SIMULATE="$(BENCH_SIMULATE)" python3 scripts/bench_assertions.py --jobs $(BENCH_ASSERT_JOBS) \
	--out $(BENCH_ASSERT_OUT)

# Hand-off views of both levels
# The top's views read each corner's view of the tile, so those count among their inputs too.
stage_files += $(if $(filter views,$(call stage_of,$(1))),$(foreach block,$(BLOCKS_$(call level_of,$(1))),\
                 $(BUILD)/$(block)/views/TT.lib $(BUILD)/$(block)/views/FF.lib))

# The parasitics and the power-virus activity are those of the level's sign-off run on the same final layout,
# because the flow's own extraction differs from sign-off's by up to 15 ps on a port path. Run the level's whole
# sign-off first (make signoff), or name another run folder with HANDOFF_SIGNOFF.
HANDOFF ?= $(patsubst %/,%,$(dir $(BUILD)))/handoff
HANDOFF_SIGNOFF ?= $(SIGNOFF_OUT)
HANDOFF_MODES := func shift
# Levels of the hand-off: the base levels, or with HANDOFF_SUFFIX=_1100 the 1.1 GHz grade's, each under the
# design's level names
HANDOFF_SUFFIX ?=
HANDOFF_LEVELS = $(addsuffix $(HANDOFF_SUFFIX),$(LEVELS))
handoff_level_files = $(foreach level,$(HANDOFF_LEVELS),$(BUILD)/$(level)/$(1))
handoff_spef = $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_SIGNOFF)/$(1)/parasitics/$(corner).spef)
handoff_signoff = $(call handoff_spef,$(1)) $(HANDOFF_SIGNOFF)/$(1)/report.json
define require_signoff
@for file in $(1); do test -s $$file || { echo "handoff: $$file is missing; run the sign-off of $(2) first" >&2; exit 1; }; done
endef

# Constraints of each mode and corner with the port budgets as plain delays
# They are resolved in the timer that sign-off runs, on the DEF that it reads, because the register nearest
# the mean clock arrival can change with the last digit of an arrival.
HANDOFF_TIMER ?= openroad -threads 4 -no_splash -exit
handoff_sdc_files = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/handoff/sdc/$(call base_of,$(1))_$(mode)_$(corner).sdc))
handoff_mode_sdc = $(firstword $(wildcard constraints/$(1)_$(2).sdc) constraints/$(call base_of,$(1))_$(2).sdc)
handoff_sdc_inputs = $(BUILD)/$(1)/final/layout.def $(call handoff_spef,$(1)) \
                     $(foreach mode,$(HANDOFF_MODES),$(call handoff_mode_sdc,$(1),$(mode)) constraints/$(call base_of,$(1))_$(mode).sdc) \
                     scripts/handoff_sdc.py scripts/handoff_sdc.tcl \
                     flow/asap7.tcl $(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/views/abstract.lef \
                     $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(block)/views/$(corner).lib))

$(call handoff_level_files,handoff/sdc/inputs.sum): $(BUILD)/%/handoff/sdc/inputs.sum: $(BUILD)/%/final/layout.odb $$(call block_libs,$$*) FORCE
	$(call require_signoff,$(call handoff_spef,$*),$*)
	$(call update_sum,$(call handoff_sdc_inputs,$*),$(HANDOFF_TIMER))

$(call handoff_level_files,handoff/sdc/done): $(BUILD)/%/handoff/sdc/done: $(BUILD)/%/handoff/sdc/inputs.sum
	python3 scripts/handoff_sdc.py $(call base_of,$*) --timer "$(HANDOFF_TIMER)" --def $(BUILD)/$*/final/layout.def \
	$(foreach mode,$(HANDOFF_MODES),--constraints $(mode)=$(call handoff_mode_sdc,$*,$(mode))) \
	--spef $(HANDOFF_SIGNOFF)/$*/parasitics/CORNER.spef \
	$(foreach block,$(BLOCKS_$*),--block-lib $(BUILD)/$(block)/views/CORNER.lib --block-lef $(BUILD)/$(block)/views/abstract.lef) \
	--modes $(HANDOFF_MODES) --corners $(VIEW_CORNERS) --work $(@D)/work --out $(@D)
	@touch $@

# Database, GDS, netlist, abstract, views, parasitics and constraints of each level, and the activity
handoff_files = $(BUILD)/$(1)/final/layout.odb $(BUILD)/$(1)/final/layout.gds $(BUILD)/$(1)/final/netlist.v \
                $(BUILD)/$(1)/views/abstract.lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/views/$(corner).lib) \
                $(call handoff_spef,$(1)) $(call handoff_sdc_files,$(1))

$(call handoff_level_files,handoff/inputs.sum): $(BUILD)/%/handoff/inputs.sum: $(BUILD)/%/final/layout.gds $(BUILD)/%/views/SS.lib \
                                        $(BUILD)/%/handoff/sdc/done FORCE
	$(call require_signoff,$(call handoff_signoff,$*),$*)
	$(call update_sum,$(call handoff_files,$*) $(call handoff_signoff,$*) scripts/handoff.sh)

$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(call base_of,$(level))/SHA256SUMS): $(HANDOFF)/%/SHA256SUMS: \
  $(BUILD)/%$(HANDOFF_SUFFIX)/handoff/inputs.sum
	bash scripts/handoff.sh $* $(@D) $(HANDOFF_SIGNOFF)/$*$(HANDOFF_SUFFIX) $(call handoff_files,$*$(HANDOFF_SUFFIX))

.PHONY: handoff views-handoff handoff-grade handoff-check-grade
handoff views-handoff: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(call base_of,$(level))/SHA256SUMS)

# Hand-off of the 1.1 GHz grade, under the design's level names
handoff-grade:
	$(MAKE) handoff HANDOFF_SUFFIX=_$(GRADE) HANDOFF=$(HANDOFF)_$(GRADE)
handoff-check-grade:
	$(MAKE) handoff-check HANDOFF_SUFFIX=_$(GRADE) HANDOFF=$(HANDOFF)_$(GRADE) HANDOFF_CHECK_OUT=$(HANDOFF_CHECK_OUT)_$(GRADE)

# Port slacks that the timer finds from the hand-off folders alone, against the sign-off runs' own reports
# Every port path at SS and FF in both modes must lie within 1 ps of sign-off's.
HANDOFF_CHECK_OUT ?= $(patsubst %/,%,$(dir $(BUILD)))/handoff-check
.PHONY: handoff-check
handoff-check:
	python3 scripts/handoff_check.py --timer "sta -no_splash -exit" --handoff $(HANDOFF) --signoff $(HANDOFF_SIGNOFF) \
	--signoff-suffix "$(HANDOFF_SUFFIX)" --out $(HANDOFF_CHECK_OUT)

# Whole sign-off of both levels from a clean checkout, and the project's own scripts
# make signoff builds the design at 1.0 GHz, and make signoff-grade its 1.1 GHz grade. Each takes about two hours
# and runs outside the continuous integration. Each step's log and result stay in SIGNOFF_OUT, and SIGNOFF_STEPS
# reruns some of them, for example SIGNOFF_STEPS="flat-timing". SIGNOFF_CHECKS limits the sign-off command to
# some checks, which never gives a level a full verdict.
SIGNOFF_OUT ?= build/signoff
# The top's DRC runs one window a core, and at 4 cores its 249 windows ran one or two at a time; at 14 the
# whole run of the top took 79 minutes in about 22 GB.
SIGNOFF_JOBS ?= $(shell nproc)
SIGNOFF_STEPS ?=
SIGNOFF_CHECKS ?=
SIGNOFF_RELEASE ?= base
.PHONY: signoff signoff-grade signoff-summary
signoff:
	python3 scripts/signoff_all.py --release $(SIGNOFF_RELEASE) --build $(BUILD) --out $(SIGNOFF_OUT) --jobs $(SIGNOFF_JOBS) \
	$(if $(SIGNOFF_STEPS),--only $(SIGNOFF_STEPS)) $(if $(SIGNOFF_CHECKS),--checks $(SIGNOFF_CHECKS))
signoff-grade:
	$(MAKE) signoff SIGNOFF_RELEASE=grade
signoff-summary:
	python3 scripts/signoff_all.py --release $(SIGNOFF_RELEASE) --build $(BUILD) --out $(SIGNOFF_OUT) --summary
