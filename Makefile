# Kanjira-CME implementation

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_DIR := $(CURDIR)/flow
BUILD := $(CURDIR)/build
THREADS ?= 8

# Thread pins of the engines' routing stages. The detailed router's result
# depends on its thread count, so each stage below runs on the count that
# built the signed-off engine, whatever THREADS is, and a rebuild from a
# clean checkout gives the same database. The final drop's engine was built
# on four threads throughout. The final drop's top was placed on four
# threads, which global placement also depends on. The tops' other stages
# run on THREADS, but the final drop's post-route and hold stages, which run
# on four threads to leave memory for another top's stage. A top's route
# stage needs the machine to itself: its detailed route on eight threads
# grows to about 36 GB of the machine's 47 GB in its late iterations, and a
# route ran out of memory beside the other top's route (on eight threads
# and on four) and beside its post-route stage.
THREADS_cme_engine_12_route_eco := 4
THREADS_cme_engine_diffwtd := 4
$(foreach stage,2_scan 3_floorplan 4_pins 5_pdn 6_taps 7_gpl 8_place 9_cts 12_route_eco 13_hold_eco,$(eval THREADS_cme_top_diffwtd_$(stage) := 4))
stage_threads = $(or $(THREADS_$(1)_$(2)),$(THREADS_$(1)),$(THREADS))
ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must name the flow installation that holds platforms/asap7)
endif
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export FLOW_DIR THREADS
export TMPDIR := /tmp

YOSYS ?= yosys
OPENROAD ?= openroad
KLAYOUT ?= klayout

CLOCK_PERIOD_PS := 909

ENGINE := $(BUILD)/cme_engine
TOP := $(BUILD)/cme_top

# RTL file lists come from each level's design description
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
ENGINE_RTL ?= $(call design_files,designs/cme_engine.json)
TOP_RTL ?= $(call design_files,designs/cme_top.json)

ENGINE_FUNC_SDC ?= constraints/cme_engine.func.sdc
ENGINE_SHIFT_SDC ?= constraints/cme_engine.shift.sdc
TOP_FUNC_SDC ?= constraints/cme_top.func.sdc
TOP_SHIFT_SDC ?= constraints/cme_top.shift.sdc

LIB_SCRIPTS := flow/lib/common.tcl flow/lib/platform.tcl flow/lib/report.tcl flow/lib/scan_chains.tcl
IMAGE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef

.PHONY: all synth scan floorplan pins pdn taps gpl place abstract cts eco \
  engine-synth engine-scan engine-floorplan engine-pins engine-pdn engine-taps engine-gpl engine-place \
  engine-cts engine-eco engine-route engine-route-eco engine-final engine-gds engine-abstract ci-engine-gpl \
  top-synth top-scan top-floorplan top-pins top-pdn top-taps top-gpl top-place top-cts top-eco \
  top-route top-route-eco top-hold-eco top-picture top-final top-gds top-abstract engine-feed-points \
  clean-engine clean-top FORCE

all: place

# Stage stamps hold a digest of their inputs and change only with them, so a
# stage reruns when an input's content changes, not its date
# $(call stamp,stamp file,input files,settings)
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); echo "Inputs of $(notdir $(1)) changed"; fi
endef

# Run one stage with its log under the block's build folder
# $(call openroad_stage,block build,design,script,log name,func sdc,shift sdc,checked sdc)
define openroad_stage
	@mkdir -p $(1)/logs
	@echo "Running $(notdir $(3)) for $(2), log in $(1)/logs/$(4).log"
	@BLOCK_BUILD=$(1) DESIGN=$(2) FUNC_SDC=$(5) SHIFT_SDC=$(6) CHECK_SDC=$(7) \
	  THREADS=$(call stage_threads,$(notdir $(1)),$(4)) MACRO_LEFS='$(MACRO_LEFS_$(notdir $(1)))' MACRO_LIBS_slow='$(MACRO_LIBS_slow_$(notdir $(1)))' \
	  MACRO_LIBS_fast='$(MACRO_LIBS_fast_$(notdir $(1)))' MACRO_LIBS_typical='$(MACRO_LIBS_typical_$(notdir $(1)))' \
	  $(OPENROAD) -exit -no_init -no_splash $(3) > $(1)/logs/$(4).log 2>&1 \
	  || { tail -20 $(1)/logs/$(4).log; exit 1; }
endef

define layout_image
	@$(KLAYOUT) -zz -r flow/lib/layout_image.py -rd def_file=$(1) -rd png_file=$(2) \
	  -rd width=$(3) -rd lef_files='$(IMAGE_LEFS) $(4)' > $(2).log 2>&1 \
	  || { cat $(2).log; exit 1; }
	@echo "Wrote $(2)"
endef

# $(call synth_rule,design,build folder,rtl files,black boxes)
define synth_rule
$(2)/stamps/synth: FORCE
	$$(call stamp,$$@,$(3) flow/lib/synth.tcl flow/lib/platform.tcl,$(CLOCK_PERIOD_PS) $(4))

$(2)/1_synth.v: $(2)/stamps/synth
	@mkdir -p $(2)/logs
	@echo "Synthesizing $(1), log in $(2)/logs/1_synth.log"
	@DESIGN=$(1) BLOCK_BUILD=$(2) RTL_FILES='$(3)' BLACKBOXES='$(4)' CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
	  $(YOSYS) -c flow/lib/synth.tcl > $(2)/logs/1_synth.log 2>&1 || { tail -20 $(2)/logs/1_synth.log; exit 1; }
	@grep -m1 -E "^ +[0-9]+ .* cells$$$$" $(2)/reports/synth_stat.txt
endef

# $(call stage_rule,design,build folder,stage,previous file,script,sdc files,extra inputs)
define stage_rule
$(2)/stamps/$(3): $(4) $(7) FORCE
	$$(call stamp,$$@,$(4) $(5) flow/$(1)/setup.tcl $(LIB_SCRIPTS) $(6) $(7))

$(2)/$(3).odb: $(2)/stamps/$(3)
	$$(call openroad_stage,$(2),$(1),$(5),$(3),$(word 1,$(6)),$(word 2,$(6)))
endef

# The floorplan and pins stages read the level's outline and pin files, which
# both revisions share
# $(call block_rules,design,build folder,rtl files,black boxes,sdc files,extra inputs)
define block_rules
$(call synth_rule,$(1),$(2),$(3),$(4))
$(call stage_rule,$(1),$(2),2_scan,$(2)/1_synth.v,flow/lib/scan.tcl,,$(6))
$(call stage_rule,$(1),$(2),3_floorplan,$(2)/2_scan.odb,flow/$(1)/floorplan.tcl,,$(6) flow/lib/pin_files.tcl floorplan/$(1).outline)
$(call stage_rule,$(1),$(2),4_pins,$(2)/3_floorplan.odb,flow/$(1)/pins.tcl,,$(6) flow/lib/pin_files.tcl floorplan/$(1).pins)
$(call stage_rule,$(1),$(2),5_pdn,$(2)/4_pins.odb,flow/$(1)/pdn.tcl,,$(6))
$(call stage_rule,$(1),$(2),6_taps,$(2)/5_pdn.odb,flow/lib/taps.tcl,,$(6))
$(call stage_rule,$(1),$(2),7_gpl,$(2)/6_taps.odb,flow/lib/global_place.tcl,$(5),$(6))
$(call stage_rule,$(1),$(2),8_place,$(2)/7_gpl.odb,flow/lib/place.tcl,$(5),$(6))

$(2)/reports/8_place.png: $(2)/8_place.odb
	$$(call layout_image,$(2)/8_place.def,$$@,1600,$(filter %.lef,$(6)))
endef

# Extract a routed stage in a session of its own
# $(call extract_rule,design,build folder,stage)
define extract_rule
$(2)/stamps/$(3).spef: $(2)/$(3).odb FORCE
	$$(call stamp,$$@,$(2)/$(3).odb flow/lib/extract.tcl $(LIB_SCRIPTS),)

$(2)/$(3).spef: $(2)/stamps/$(3).spef
	@echo "Extracting $(3) of $(1), log in $(2)/logs/$(3)_extract.log"
	@STAGE=$(3) BLOCK_BUILD=$(2) DESIGN=$(1) MACRO_LEFS='$(MACRO_LEFS_$(notdir $(2)))' \
	  MACRO_LIBS_slow='$(MACRO_LIBS_slow_$(notdir $(2)))' MACRO_LIBS_fast='$(MACRO_LIBS_fast_$(notdir $(2)))' \
	  $(OPENROAD) -exit -no_init -no_splash flow/lib/extract.tcl > $(2)/logs/$(3)_extract.log 2>&1 \
	  || { tail -20 $(2)/logs/$(3)_extract.log; exit 1; }
endef

# Post-route repair, fill, final views and GDS of a level
# A level with a hold repair script runs it as 13_hold_eco after the
# post-route repair, and its final stage (flow/DESIGN/final.tcl) starts there;
# both of its repair stages route in detail in sessions of
# flow/lib/eco_route.tcl and time the result with flow/lib/extract.tcl
# $(call finish_rules,design,build folder,sdc files,extra inputs,extra gds,cells allowed without layout,post-route repair script,hold repair script)
define finish_rules
$(call extract_rule,$(1),$(2),11_route)
$(call stage_rule,$(1),$(2),12_route_eco,$(2)/11_route.odb,$(if $(7),$(7),flow/lib/route_eco.tcl),$(3),$(4) $(2)/11_route.spef $(if $(8),flow/lib/eco_route.tcl flow/lib/extract.tcl))
$(if $(8),$(call stage_rule,$(1),$(2),13_hold_eco,$(2)/12_route_eco.odb,$(8),$(3),$(4) flow/lib/eco_route.tcl flow/lib/extract.tcl))
$(call stage_rule,$(1),$(2),final,$(2)/$(if $(8),13_hold_eco,12_route_eco).odb,$(if $(8),flow/$(1)/final.tcl,flow/lib/final.tcl),$(3),$(4))
$(call extract_rule,$(1),$(2),final)

$(2)/final.v $(2)/final.def: $(2)/final.odb
	@test -f $$@

$(2)/final.gds: $(2)/final.odb flow/lib/stream_gds.py $(5)
	@echo "Streaming the GDS of $(1), log in $(2)/logs/final_gds.log"
	@$(KLAYOUT) -zz -r flow/lib/stream_gds.py -rd design=$(1) -rd def_file=$(2)/final.def \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files='$(IMAGE_LEFS) $(filter %.lef,$(4))' \
	  -rd gds_files='$(CELL_GDS) $(5)' -rd allow_empty='$(6)' -rd gds_file=$$@ \
	  > $(2)/logs/final_gds.log 2>&1 || { tail -20 $(2)/logs/final_gds.log; rm -f $$@; exit 1; }
	@echo "Wrote $$@"

# Draw the routed block before fill, whose cells would cover the picture
$(2)/reports/route.png: $(2)/11_route.odb
	$$(call layout_image,$(2)/11_route.def,$$@,1600,$(filter %.lef,$(4)))
endef

CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

#
# Engine
#

$(eval $(call block_rules,cme_engine,$(ENGINE),$(ENGINE_RTL),,$(ENGINE_FUNC_SDC) $(ENGINE_SHIFT_SDC)))

engine-synth: $(ENGINE)/1_synth.v
engine-scan: $(ENGINE)/2_scan.odb
engine-floorplan: $(ENGINE)/3_floorplan.odb
engine-pins: $(ENGINE)/4_pins.odb
engine-pdn: $(ENGINE)/5_pdn.odb
engine-taps: $(ENGINE)/6_taps.odb
engine-gpl: $(ENGINE)/7_gpl.odb
engine-place: $(ENGINE)/8_place.odb $(ENGINE)/reports/8_place.png

$(eval $(call stage_rule,cme_engine,$(ENGINE),9_cts,$(ENGINE)/8_place.odb,flow/cme_engine/clock.tcl,$(ENGINE_FUNC_SDC) $(ENGINE_SHIFT_SDC)))
$(eval $(call stage_rule,cme_engine,$(ENGINE),10_eco,$(ENGINE)/9_cts.odb,flow/cme_engine/eco.tcl,$(ENGINE_FUNC_SDC) $(ENGINE_SHIFT_SDC)))

$(eval $(call stage_rule,cme_engine,$(ENGINE),11_route,$(ENGINE)/10_eco.odb,flow/lib/route.tcl,$(ENGINE_FUNC_SDC) $(ENGINE_SHIFT_SDC)))

engine-cts: $(ENGINE)/9_cts.odb
engine-eco: $(ENGINE)/10_eco.odb
engine-route: $(ENGINE)/11_route.odb

# The kit ships no layout for fakeram_256x64, so it stays a black box in the GDS
$(eval $(call finish_rules,cme_engine,$(ENGINE),$(ENGINE_FUNC_SDC) $(ENGINE_SHIFT_SDC),,,fakeram_.*))

engine-route-eco: $(ENGINE)/12_route_eco.odb
engine-final: $(ENGINE)/final.odb $(ENGINE)/final.spef
engine-gds: $(ENGINE)/final.gds

# Abstract views of a level, one session for each corner
# $(call views_rule,design,build folder,func sdc)
ABSTRACT_STAGE ?= final
CORNERS := slow typical fast

define views_rule
$(2)/stamps/abstract: $(2)/$(ABSTRACT_STAGE).odb $(if $(filter final,$(ABSTRACT_STAGE)),$(2)/final.spef) FORCE
	$$(call stamp,$$@,$$(filter-out FORCE,$$^) flow/lib/abstract.tcl flow/$(1)/setup.tcl $(LIB_SCRIPTS) $(3))

# Write the slow corner last, since it also writes the LEF that make takes as
# the views' target, so that a run cut short leaves no LEF behind
$(2)/views/$(1).lef: $(2)/stamps/abstract
	@rm -f $$@
	@for corner in $(filter-out slow,$(CORNERS)) slow; do \
	  echo "Writing the $$$$corner view of $(1) from $(ABSTRACT_STAGE)"; \
	  CORNER=$$$$corner ABSTRACT_STAGE=$(ABSTRACT_STAGE) BLOCK_BUILD=$(2) DESIGN=$(1) FUNC_SDC=$(3) SHIFT_SDC=$(3) \
	    MACRO_LEFS='$(MACRO_LEFS_$(notdir $(2)))' MACRO_LIBS_slow='$(MACRO_LIBS_slow_$(notdir $(2)))' \
	    MACRO_LIBS_typical='$(MACRO_LIBS_typical_$(notdir $(2)))' MACRO_LIBS_fast='$(MACRO_LIBS_fast_$(notdir $(2)))' \
	    $(OPENROAD) -exit -no_init -no_splash flow/lib/abstract.tcl > $(2)/logs/abstract_$$$$corner.log 2>&1 \
	    || { tail -20 $(2)/logs/abstract_$$$$corner.log; exit 1; }; \
	done

$(2)/views/$(1)_%.lib: $(2)/views/$(1).lef
	@test -f $$@
endef

ENGINE_VIEWS := $(ENGINE)/views
$(eval $(call views_rule,cme_engine,$(ENGINE),$(ENGINE_FUNC_SDC)))

engine-abstract: $(ENGINE_VIEWS)/cme_engine.lef

# Synthesis through global placement, then the checks that CI holds it to
ci-engine-gpl: $(ENGINE)/7_gpl.odb
	$(call openroad_stage,$(ENGINE),cme_engine,flow/lib/checks.tcl,checks_func,$(ENGINE_FUNC_SDC),$(ENGINE_SHIFT_SDC),$(ENGINE_FUNC_SDC))
	@grep -E "^(PASS|FAIL|All checks)" $(ENGINE)/logs/checks_func.log
	$(call openroad_stage,$(ENGINE),cme_engine,flow/lib/checks.tcl,checks_shift,$(ENGINE_FUNC_SDC),$(ENGINE_SHIFT_SDC),$(ENGINE_SHIFT_SDC))
	@grep -E "^(PASS|FAIL|All checks)" $(ENGINE)/logs/checks_shift.log

clean-engine:
	rm -rf $(ENGINE)

#
# Top
#

MACRO_LEFS_cme_top := $(ENGINE_VIEWS)/cme_engine.lef
MACRO_LIBS_slow_cme_top := $(ENGINE_VIEWS)/cme_engine_slow.lib
MACRO_LIBS_fast_cme_top := $(ENGINE_VIEWS)/cme_engine_fast.lib
MACRO_LIBS_typical_cme_top := $(ENGINE_VIEWS)/cme_engine_typical.lib
TOP_VIEWS := $(ENGINE_VIEWS)/cme_engine.lef $(MACRO_LIBS_slow_cme_top) $(MACRO_LIBS_fast_cme_top)

$(eval $(call block_rules,cme_top,$(TOP),$(TOP_RTL),cme_engine,$(TOP_FUNC_SDC) $(TOP_SHIFT_SDC),$(ENGINE_VIEWS)/cme_engine.lef $(MACRO_LIBS_slow_cme_top) $(MACRO_LIBS_fast_cme_top) flow/cme_top/strip.tcl))

top-synth: $(TOP)/1_synth.v
top-scan: $(TOP)/2_scan.odb
top-floorplan: $(TOP)/3_floorplan.odb
top-pins: $(TOP)/4_pins.odb
top-pdn: $(TOP)/5_pdn.odb
top-taps: $(TOP)/6_taps.odb
top-gpl: $(TOP)/7_gpl.odb
top-place: $(TOP)/8_place.odb $(TOP)/reports/8_place.png

$(eval $(call stage_rule,cme_top,$(TOP),9_cts,$(TOP)/8_place.odb,flow/cme_top/clock.tcl,$(TOP_FUNC_SDC) $(TOP_SHIFT_SDC),$(ENGINE_VIEWS)/cme_engine.lef $(MACRO_LIBS_slow_cme_top) $(MACRO_LIBS_fast_cme_top)))
$(eval $(call stage_rule,cme_top,$(TOP),10_eco,$(TOP)/9_cts.odb,flow/cme_top/eco.tcl,$(TOP_FUNC_SDC) $(TOP_SHIFT_SDC),$(ENGINE_VIEWS)/cme_engine.lef $(MACRO_LIBS_slow_cme_top) $(MACRO_LIBS_fast_cme_top) flow/cme_top/clock_skew.tcl))

$(eval $(call stage_rule,cme_top,$(TOP),11_route,$(TOP)/10_eco.odb,flow/cme_top/route.tcl,$(TOP_FUNC_SDC) $(TOP_SHIFT_SDC),$(TOP_VIEWS) flow/cme_top/clock_skew.tcl))

# The engine's GDS fills its cells; the SRAMs stay black boxes
$(eval $(call finish_rules,cme_top,$(TOP),$(TOP_FUNC_SDC) $(TOP_SHIFT_SDC),$(TOP_VIEWS) $(MACRO_LIBS_typical_cme_top) flow/cme_top/clock_skew.tcl,$(ENGINE)/final.gds,fakeram_.*,flow/cme_top/route_eco.tcl,flow/cme_top/hold_eco.tcl))

top-cts: $(TOP)/9_cts.odb
top-eco: $(TOP)/10_eco.odb
top-route: $(TOP)/11_route.odb
top-route-eco: $(TOP)/12_route_eco.odb
top-hold-eco: $(TOP)/13_hold_eco.odb

# Picture of the top after its post-route and hold repair stages, before fill
$(TOP)/13_hold_eco.def: $(TOP)/13_hold_eco.odb flow/lib/write_def.tcl
	@BLOCK_BUILD=$(TOP) DESIGN=cme_top STAGE=13_hold_eco MACRO_LEFS='$(MACRO_LEFS_cme_top)' \
	  MACRO_LIBS_slow='$(MACRO_LIBS_slow_cme_top)' MACRO_LIBS_fast='$(MACRO_LIBS_fast_cme_top)' \
	  $(OPENROAD) -exit -no_init -no_splash flow/lib/write_def.tcl > $(TOP)/logs/13_hold_eco_def.log 2>&1 \
	  || { tail -20 $(TOP)/logs/13_hold_eco_def.log; exit 1; }
$(TOP)/reports/13_hold_eco.png: $(TOP)/13_hold_eco.def
	$(call layout_image,$<,$@,1600,$(ENGINE_VIEWS)/cme_engine.lef)
top-picture: $(TOP)/reports/13_hold_eco.png
top-final: $(TOP)/final.odb $(TOP)/final.spef
top-gds: $(TOP)/final.gds

$(eval $(call views_rule,cme_top,$(TOP),$(TOP_FUNC_SDC)))

# Feed the engine's drop analysis where the top's M7 straps cross it
engine-feed-points: $(ENGINE)/5_pdn.odb $(TOP)/5_pdn.odb
	@ENGINE_DB=$(ENGINE)/5_pdn.odb FEED_FILE=$(TOP)/reports/engine_feed_points.txt TOML=signoff/cme_engine.toml \
	  $(OPENROAD) -exit -no_init -no_splash scripts/engine_feed_points.tcl
top-abstract: $(TOP)/views/cme_top.lef

clean-top:
	rm -rf $(TOP)

#
# Both levels
#

synth: engine-synth top-synth
scan: engine-scan top-scan
floorplan: engine-floorplan top-floorplan
pins: engine-pins top-pins
pdn: engine-pdn top-pdn
taps: engine-taps top-taps
gpl: engine-gpl top-gpl
place: engine-place top-place
abstract: engine-abstract
cts: engine-cts top-cts
eco: engine-eco top-eco

#
# Final drop (COMPOUND_DIFFWTD)
#

# The final drop's RTL is rtl/ with eco/diffwtd_rtl.patch applied, in a copy
# under the build folder, and its design descriptions name the copied files.
# The patch must apply exactly, without offset or fuzz, so that a change to
# rtl/ that it does not fit stops the build.
DIFFWTD := $(BUILD)/diffwtd
DIFFWTD_PATCH := eco/diffwtd_rtl.patch
diffwtd_files = $(patsubst build/%,$(BUILD)/%,$(call design_files,$(1)))
DIFFWTD_ENGINE_RTL = $(call diffwtd_files,designs/cme_engine_diffwtd.json)
DIFFWTD_TOP_RTL = $(call diffwtd_files,designs/cme_top_diffwtd.json)
DIFFWTD_ENGINE := $(BUILD)/cme_engine_diffwtd
DIFFWTD_TOP := $(BUILD)/cme_top_diffwtd

.PHONY: diffwtd-rtl diffwtd-engine-synth diffwtd-top-synth diffwtd-synth

$(DIFFWTD)/stamps/rtl: FORCE
	$(call stamp,$@,$(sort $(shell find rtl -type f)) $(DIFFWTD_PATCH),)

$(DIFFWTD)/rtl.done: $(DIFFWTD)/stamps/rtl
	@rm -rf $(DIFFWTD)/rtl $@
	@cp -R rtl $(DIFFWTD)/rtl
	@echo "Applying $(DIFFWTD_PATCH) to a copy of rtl/ in $(DIFFWTD), log in $(DIFFWTD)/patch.log"
	@patch -d $(DIFFWTD) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
	  < $(DIFFWTD_PATCH) > $(DIFFWTD)/patch.log 2>&1 \
	  || { cat $(DIFFWTD)/patch.log; echo "FAIL: $(DIFFWTD_PATCH) does not apply to rtl/"; exit 1; }
	@if grep -q -E -i "offset|fuzz" $(DIFFWTD)/patch.log; then \
	  cat $(DIFFWTD)/patch.log; echo "FAIL: $(DIFFWTD_PATCH) applies to rtl/ only with offset or fuzz"; exit 1; \
	fi
	@for file in $(DIFFWTD_ENGINE_RTL) $(DIFFWTD_TOP_RTL); do \
	  test -f $$file || { echo "FAIL: $$file, named by a final drop design description, is missing"; exit 1; }; \
	done
	@touch $@
	@echo "Final drop RTL in $(DIFFWTD)/rtl"

diffwtd-rtl: $(DIFFWTD)/rtl.done

# Build both levels of the final drop beside the first stepping's, with the
# same scripts, so that each starts from the same outline, pins, macro places
# and power grid
DIFFWTD_ENGINE_VIEWS := $(DIFFWTD_ENGINE)/views
DIFFWTD_TOP_VIEWS := $(DIFFWTD_ENGINE_VIEWS)/cme_engine.lef $(DIFFWTD_ENGINE_VIEWS)/cme_engine_slow.lib \
  $(DIFFWTD_ENGINE_VIEWS)/cme_engine_fast.lib
MACRO_LEFS_cme_top_diffwtd := $(DIFFWTD_ENGINE_VIEWS)/cme_engine.lef
MACRO_LIBS_slow_cme_top_diffwtd := $(DIFFWTD_ENGINE_VIEWS)/cme_engine_slow.lib
MACRO_LIBS_typical_cme_top_diffwtd := $(DIFFWTD_ENGINE_VIEWS)/cme_engine_typical.lib
MACRO_LIBS_fast_cme_top_diffwtd := $(DIFFWTD_ENGINE_VIEWS)/cme_engine_fast.lib

$(eval $(call block_rules,cme_engine,$(DIFFWTD_ENGINE),$(DIFFWTD_ENGINE_RTL),,$(ENGINE_FUNC_SDC) $(ENGINE_SHIFT_SDC)))
$(eval $(call stage_rule,cme_engine,$(DIFFWTD_ENGINE),9_cts,$(DIFFWTD_ENGINE)/8_place.odb,flow/cme_engine/clock.tcl,$(ENGINE_FUNC_SDC) $(ENGINE_SHIFT_SDC)))
$(eval $(call stage_rule,cme_engine,$(DIFFWTD_ENGINE),10_eco,$(DIFFWTD_ENGINE)/9_cts.odb,flow/cme_engine/eco.tcl,$(ENGINE_FUNC_SDC) $(ENGINE_SHIFT_SDC)))
$(eval $(call stage_rule,cme_engine,$(DIFFWTD_ENGINE),11_route,$(DIFFWTD_ENGINE)/10_eco.odb,flow/lib/route.tcl,$(ENGINE_FUNC_SDC) $(ENGINE_SHIFT_SDC)))
$(eval $(call finish_rules,cme_engine,$(DIFFWTD_ENGINE),$(ENGINE_FUNC_SDC) $(ENGINE_SHIFT_SDC),,,fakeram_.*))
$(eval $(call views_rule,cme_engine,$(DIFFWTD_ENGINE),$(ENGINE_FUNC_SDC)))

$(DIFFWTD_ENGINE)/stamps/synth $(DIFFWTD_TOP)/stamps/synth: $(DIFFWTD)/rtl.done

.PHONY: diffwtd-engine-gds diffwtd-engine-abstract diffwtd-engine

diffwtd-engine-synth: $(DIFFWTD_ENGINE)/1_synth.v
diffwtd-engine-gds: $(DIFFWTD_ENGINE)/final.gds
diffwtd-engine-abstract: $(DIFFWTD_ENGINE_VIEWS)/cme_engine.lef
diffwtd-engine: diffwtd-engine-gds diffwtd-engine-abstract

# The final drop's top reads the final drop's engine views
$(eval $(call block_rules,cme_top,$(DIFFWTD_TOP),$(DIFFWTD_TOP_RTL),cme_engine,$(TOP_FUNC_SDC) $(TOP_SHIFT_SDC),$(DIFFWTD_TOP_VIEWS) flow/cme_top/strip.tcl))
$(eval $(call stage_rule,cme_top,$(DIFFWTD_TOP),9_cts,$(DIFFWTD_TOP)/8_place.odb,flow/cme_top/clock.tcl,$(TOP_FUNC_SDC) $(TOP_SHIFT_SDC),$(DIFFWTD_TOP_VIEWS)))
$(eval $(call stage_rule,cme_top,$(DIFFWTD_TOP),10_eco,$(DIFFWTD_TOP)/9_cts.odb,flow/cme_top/eco.tcl,$(TOP_FUNC_SDC) $(TOP_SHIFT_SDC),$(DIFFWTD_TOP_VIEWS) flow/cme_top/clock_skew.tcl))
$(eval $(call stage_rule,cme_top,$(DIFFWTD_TOP),11_route,$(DIFFWTD_TOP)/10_eco.odb,flow/cme_top/route.tcl,$(TOP_FUNC_SDC) $(TOP_SHIFT_SDC),$(DIFFWTD_TOP_VIEWS) flow/cme_top/clock_skew.tcl))
$(eval $(call finish_rules,cme_top,$(DIFFWTD_TOP),$(TOP_FUNC_SDC) $(TOP_SHIFT_SDC),$(DIFFWTD_TOP_VIEWS) $(MACRO_LIBS_typical_cme_top_diffwtd) flow/cme_top/clock_skew.tcl,$(DIFFWTD_ENGINE)/final.gds,fakeram_.*,flow/cme_top/route_eco.tcl,flow/cme_top/hold_eco.tcl))
$(eval $(call views_rule,cme_top,$(DIFFWTD_TOP),$(TOP_FUNC_SDC)))

.PHONY: diffwtd-top-eco diffwtd-top-gds diffwtd-top-abstract diffwtd-top diffwtd

diffwtd-top-synth: $(DIFFWTD_TOP)/1_synth.v
diffwtd-top-eco: $(DIFFWTD_TOP)/10_eco.odb
diffwtd-top-gds: $(DIFFWTD_TOP)/final.gds
diffwtd-top-abstract: $(DIFFWTD_TOP)/views/cme_top.lef
diffwtd-top: diffwtd-top-gds diffwtd-top-abstract
diffwtd-synth: diffwtd-engine-synth diffwtd-top-synth
diffwtd: diffwtd-engine diffwtd-top

# The final drop's benches are tb/ with eco/diffwtd_bench.patch applied, in a
# copy beside the patched RTL, and the patch must apply as exactly as the
# RTL's. A copy that failed to patch is removed, so that no run takes it.
DIFFWTD_BENCH_PATCH := eco/diffwtd_bench.patch
bench_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(1))
DIFFWTD_BENCHES = $(patsubst build/%,$(BUILD)/%,$(call bench_files,designs/cme_engine_diffwtd.json) $(call bench_files,designs/cme_top_diffwtd.json))

.PHONY: diffwtd-bench

$(DIFFWTD)/stamps/bench: FORCE
	$(call stamp,$@,$(sort $(shell find tb -type f)) $(DIFFWTD_BENCH_PATCH),)

$(DIFFWTD)/bench.done: $(DIFFWTD)/stamps/bench
	@rm -rf $(DIFFWTD)/tb $@
	@cp -R tb $(DIFFWTD)/tb
	@echo "Applying $(DIFFWTD_BENCH_PATCH) to a copy of tb/ in $(DIFFWTD), log in $(DIFFWTD)/bench_patch.log"
	@patch -d $(DIFFWTD) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
	  < $(DIFFWTD_BENCH_PATCH) > $(DIFFWTD)/bench_patch.log 2>&1 \
	  || { cat $(DIFFWTD)/bench_patch.log; rm -rf $(DIFFWTD)/tb; echo "FAIL: $(DIFFWTD_BENCH_PATCH) does not apply to tb/"; exit 1; }
	@if grep -q -E -i "offset|fuzz" $(DIFFWTD)/bench_patch.log; then \
	  cat $(DIFFWTD)/bench_patch.log; rm -rf $(DIFFWTD)/tb; \
	  echo "FAIL: $(DIFFWTD_BENCH_PATCH) applies to tb/ only with offset or fuzz"; exit 1; \
	fi
	@for file in $(DIFFWTD_BENCHES); do \
	  test -f $$file || { echo "FAIL: $$file, named by a final drop design description, is missing"; exit 1; }; \
	done
	@touch $@
	@echo "Final drop benches in $(DIFFWTD)/tb"

diffwtd-bench: $(DIFFWTD)/bench.done

#
# Hand-off views: GDS, LEF, Liberty and SPEF of each corner, netlist, routed
# database, SDC of each mode, pin and outline files
#

HANDOFF := $(BUILD)/handoff

# Each corner's SPEF is a copy of the one extraction, because the kit's
# extraction rules hold one RC model and sign-off times every corner with it.
# Each mode's SDC is written out with its reference register fixed, so that
# it reads without the sign-off's sdc.tcl, and must then time the hand-off
# netlist exactly as the source SDC does. One that fails is removed.
# $(call handoff_sdc,design,build folder,mode,sdc file,step,hand-off folder,macro views key)
define handoff_sdc
	@echo "Running the $(5) step of the $(3) SDC of $(1), log in $(2)/logs/handoff_$(3)_$(5).log"
	@mkdir -p $(2)/logs
	@HANDOFF_STEP=$(5) MODE=$(3) SDC=$(4) HANDOFF_DIR=$(6) BLOCK_BUILD=$(2) DESIGN=$(1) \
	  MACRO_LEFS='$(MACRO_LEFS_$(7))' MACRO_LIBS_slow='$(MACRO_LIBS_slow_$(7))' \
	  MACRO_LIBS_typical='$(MACRO_LIBS_typical_$(7))' MACRO_LIBS_fast='$(MACRO_LIBS_fast_$(7))' \
	  $(OPENROAD) -exit -no_init -no_splash flow/lib/handoff_sdc.tcl > $(2)/logs/handoff_$(3)_$(5).log 2>&1 \
	  || { tail -30 $(2)/logs/handoff_$(3)_$(5).log; rm -f $(6)/$(1)_$(3).sdc; exit 1; }
	@grep -E "^(Port delays|[0-9]+ of [0-9]+ pins|PASS|FAIL)" $(2)/logs/handoff_$(3)_$(5).log || true
endef

# $(call handoff_rule,design,build folder,func sdc,shift sdc,hand-off folder,macro views key)
define handoff_rule
$(5)/stamp: $(2)/final.gds $(2)/views/$(1).lef $(2)/final.v $(2)/final.def $(2)/final.spef \
  floorplan/$(1).pins floorplan/$(1).outline flow/lib/handoff_sdc.tcl flow/lib/common.tcl flow/lib/platform.tcl \
  $(3) $(4) $(wildcard constraints/$(1).*.sdc)
	@rm -rf $(5)
	@mkdir -p $(5)/constraints
	@cp $(2)/final.gds $(5)/$(1).gds
	@cp $(2)/views/$(1).lef $(foreach corner,$(CORNERS),$(2)/views/$(1)_$(corner).lib) $(5)/
	@cp $(2)/final.v $(5)/$(1).v
	@cp $(2)/final.odb $(5)/$(1).odb
	@cp $(2)/final.def $(5)/$(1).def
	@cp floorplan/$(1).pins floorplan/$(1).outline $(5)/
	@cp $(2)/final.spef $(5)/$(1).spef
	@for corner in $(CORNERS); do cp $(2)/final.spef $(5)/$(1)_$$$$corner.spef; done
	@cp $(wildcard constraints/$(1).*.sdc) $(5)/constraints/
	$(call handoff_sdc,$(1),$(2),func,$(3),write,$(5),$(6))
	$(call handoff_sdc,$(1),$(2),func,$(5)/$(1)_func.sdc,check,$(5),$(6))
	$(call handoff_sdc,$(1),$(2),shift,$(4),write,$(5),$(6))
	$(call handoff_sdc,$(1),$(2),shift,$(5)/$(1)_shift.sdc,check,$(5),$(6))
	@touch $$@
	@echo "Hand-off views of $(1) in $(5)"
endef

$(eval $(call handoff_rule,cme_engine,$(ENGINE),$(ENGINE_FUNC_SDC),$(ENGINE_SHIFT_SDC),$(HANDOFF)/cme_engine,cme_engine))
$(eval $(call handoff_rule,cme_top,$(TOP),$(TOP_FUNC_SDC),$(TOP_SHIFT_SDC),$(HANDOFF)/cme_top,cme_top))

# The final drop's views go in a folder of their own, and its top is timed
# with the final drop's engine
$(eval $(call handoff_rule,cme_engine,$(DIFFWTD_ENGINE),$(ENGINE_FUNC_SDC),$(ENGINE_SHIFT_SDC),$(HANDOFF)/diffwtd/cme_engine,cme_engine))
$(eval $(call handoff_rule,cme_top,$(DIFFWTD_TOP),$(TOP_FUNC_SDC),$(TOP_SHIFT_SDC),$(HANDOFF)/diffwtd/cme_top,cme_top_diffwtd))

.PHONY: handoff engine-handoff top-handoff diffwtd-engine-handoff diffwtd-top-handoff diffwtd-handoff signoff
engine-handoff: $(HANDOFF)/cme_engine/stamp
top-handoff: $(HANDOFF)/cme_top/stamp
diffwtd-engine-handoff: $(HANDOFF)/diffwtd/cme_engine/stamp
diffwtd-top-handoff: $(HANDOFF)/diffwtd/cme_top/stamp
diffwtd-handoff: diffwtd-engine-handoff diffwtd-top-handoff
handoff: engine-handoff top-handoff

# The project's own checks, run by make signoff after the command, on the
# first stepping and on the final drop
include scripts/sim_checks.mk scripts/flat_checks.mk scripts/target_checks.mk scripts/diffwtd_checks.mk

# Both levels of both revisions to GDS and hand-off views, the sign-off
# command on each, then the own checks
signoff: handoff diffwtd diffwtd-handoff
	scripts/signoff.sh

#
# Landing checks
#

.PHONY: ci
ci:
	scripts/ci.sh
