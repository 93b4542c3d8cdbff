# Accentor-NIU physical flow

LEVEL ?= niu_lane
STAGING_BANKS ?=
RTL_ROOT ?= rtl
BUILD_ROOT ?= build
# Take the build folder from this level unless the command line names one,
# because a calling make exports its own.
ifneq ($(origin BUILD_DIR),command line)
BUILD_DIR := $(BUILD_ROOT)/$(LEVEL)
endif
LIB_DIR := $(BUILD_ROOT)/lib
STAMPS := $(BUILD_DIR)/stamps
# The final stage takes the hold ECO's database, with FINAL_FROM=5_5_reroute
# the clock reroute ECO's, with FINAL_FROM=5_3_eco the timing ECO's, with
# FINAL_FROM=5_4_slew the slew ECO's, or with FINAL_FROM=5_route the routed
# one
FINAL_FROM ?= 5_6_hold
PARTITIONS := niu_lane niu_engine

# Threads and cores for each level
# The partitions run side by side and the top after them. A stage repeats
# exactly only at the same thread count, so each level keeps its own
# unless the command line names one.
THREADS_niu_lane := 8
THREADS_niu_engine := 4
THREADS_niu_top := 8
ifneq ($(origin THREADS),command line)
THREADS := $(THREADS_$(LEVEL))
endif
CPUS_niu_lane := 0-7
CPUS_niu_engine := 8-11
CPUS_niu_top := 0-7
CPUS ?= $(CPUS_$(LEVEL))

export LEVEL BUILD_DIR LIB_DIR THREADS RTL_ROOT FLOW_HOME STAGING_BANKS FINAL_FROM
export TMPDIR := /tmp

SHELL := /bin/bash
.SHELLFLAGS := -e -o pipefail -c
YOSYS := yosys
OPENROAD := taskset -c $(CPUS) openroad -no_init -no_splash -threads $(THREADS)
OPENROAD_IMAGE := QT_QPA_PLATFORM=offscreen taskset -c $(CPUS) openroad -no_init -no_splash
SHOW := grep --line-buffered -E '^(==|\[ERROR|Error|ERROR)' || true

.PHONY: libs synth floorplan place cts global-route route eco reroute hold slew final abstract place-all ci ci-flow check-floorplan \
        check-floorplan-selftest bank-count images clean-level model model-faults top-paths FORCE
.DELETE_ON_ERROR:

# RTL of each level
RTL_DIRS_niu_lane := common lane
RTL_DIRS_niu_engine := common engine
RTL_DIRS_niu_top := common top
BLACK_BOX_DIRS_niu_top := lane engine
export RTL_DIRS := $(RTL_DIRS_$(LEVEL))
export BLACK_BOX_DIRS := $(BLACK_BOX_DIRS_$(LEVEL))
RTL_FILES := $(sort $(wildcard $(foreach dir,$(RTL_DIRS) $(BLACK_BOX_DIRS),$(RTL_ROOT)/$(dir)/*.v)))

# Kit Liberty, unpacked once because the tools read no gzipped Liberty here
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIB_GROUPS := INVBUF_%_220122 SIMPLE_%_211120 AO_%_211120 OA_%_211120 SEQ_%_220123
LIB_NAMES := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS FF TT, \
  $(foreach group,$(LIB_GROUPS),asap7sc7p5t_$(subst %,$(vt)_$(corner)_nldm,$(group)).lib)))
LIBS := $(addprefix $(LIB_DIR)/,$(LIB_NAMES))

$(LIB_DIR)/%.lib:
	@mkdir -p $(@D)
	@if [ -f $(KIT_LIB)/$*.lib.gz ]; then gunzip -c $(KIT_LIB)/$*.lib.gz > $@; \
	 else cp $(KIT_LIB)/$*.lib $@; fi

# Stage inputs
# A stage reruns when the hash of its inputs and settings changes, not on
# file dates. The stamp is rewritten only when its content differs.
COMMON_TCL := flow/lib/setup.tcl flow/lib/checks.tcl flow/lib/report.tcl
BLOCK_TCL := $(sort $(wildcard flow/blocks/$(LEVEL)/floorplan.tcl flow/blocks/$(LEVEL)/setup.tcl))
CLOCK_TCL := $(wildcard flow/blocks/$(LEVEL)/clock.tcl)
# Constraints that the level reads
SDC_SHARED := constraints/core_clock.sdc constraints/cfg_clock.sdc constraints/derates.sdc
SDC_FILES := $(sort $(SDC_SHARED) $(wildcard constraints/$(LEVEL).*sdc) \
  $(if $(filter niu_top,$(LEVEL)),,constraints/partition_ports.sdc))
VIEWS := $(foreach part,$(PARTITIONS),$(BUILD_ROOT)/$(part)/views/$(part).lef $(BUILD_ROOT)/$(part)/views/$(part)_clock.txt \
  $(foreach corner,SS FF TT,$(BUILD_ROOT)/$(part)/views/$(part)_$(corner).lib))
LEVEL_VIEWS := $(if $(filter niu_top,$(LEVEL)),$(VIEWS))

SYNTH_INPUTS := $(RTL_FILES) flow/lib/setup.tcl flow/lib/synth.tcl $(BLOCK_TCL)
FLOORPLAN_INPUTS := $(BUILD_DIR)/1_synth.v $(COMMON_TCL) flow/lib/floorplan.tcl \
  flow/lib/power.tcl $(BLOCK_TCL) $(SDC_FILES) $(LEVEL_VIEWS)
PLACE_INPUTS := $(BUILD_DIR)/2_floorplan.odb $(COMMON_TCL) flow/lib/place.tcl \
  flow/lib/scan.tcl $(BLOCK_TCL) $(SDC_FILES) $(LEVEL_VIEWS)
CTS_INPUTS := $(BUILD_DIR)/3_place.odb $(COMMON_TCL) flow/lib/clock.tcl $(BLOCK_TCL) $(CLOCK_TCL) $(SDC_FILES) $(LEVEL_VIEWS)
GLOBAL_INPUTS := $(BUILD_DIR)/4_cts.odb $(COMMON_TCL) flow/lib/global_route.tcl $(BLOCK_TCL) \
  $(CLOCK_TCL) $(SDC_FILES) $(LEVEL_VIEWS)
ROUTE_INPUTS := $(BUILD_DIR)/5_1_global.odb $(COMMON_TCL) flow/lib/route.tcl $(BLOCK_TCL) $(CLOCK_TCL) \
  $(SDC_FILES) $(LEVEL_VIEWS)
ECO_INPUTS := $(BUILD_DIR)/5_route.odb $(COMMON_TCL) flow/lib/eco.tcl $(BLOCK_TCL) $(CLOCK_TCL) \
  $(SDC_FILES) $(LEVEL_VIEWS)
FINAL_INPUTS := $(BUILD_DIR)/$(FINAL_FROM).odb $(COMMON_TCL) flow/lib/final.tcl $(BLOCK_TCL) $(SDC_FILES) \
  $(LEVEL_VIEWS)
REROUTE_INPUTS := $(BUILD_DIR)/5_3_eco.odb $(COMMON_TCL) flow/lib/reroute.tcl flow/lib/reroute_db.tcl \
  eco/route.tcl eco/splice.tcl eco/common.tcl $(BLOCK_TCL) $(SDC_FILES) $(LEVEL_VIEWS)
HOLD_TCL := $(wildcard flow/blocks/$(LEVEL)/hold.tcl)
HOLD_INPUTS := $(BUILD_DIR)/5_5_reroute.odb $(COMMON_TCL) flow/lib/hold.tcl flow/lib/hold_edit.tcl \
  flow/lib/hold_db.tcl eco/route.tcl eco/splice.tcl eco/common.tcl $(BLOCK_TCL) $(HOLD_TCL) $(SDC_FILES) $(LEVEL_VIEWS)
SLEW_INPUTS := $(BUILD_DIR)/5_3_eco.odb $(COMMON_TCL) flow/lib/slew.tcl $(BLOCK_TCL) $(CLOCK_TCL) \
  $(SDC_FILES) $(LEVEL_VIEWS)
ABSTRACT_INPUTS := $(BUILD_DIR)/6_final.odb $(COMMON_TCL) flow/lib/abstract.tcl $(SDC_FILES)
SETTINGS := LEVEL=$(LEVEL) RTL_DIRS=$(RTL_DIRS) BLACK_BOX_DIRS=$(BLACK_BOX_DIRS) STAGING_BANKS=$(STAGING_BANKS)

define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) | sed 's/ .*//'; echo "$(SETTINGS)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(LEVEL): $(@F) inputs changed"; fi
endef

$(STAMPS)/synth: FORCE
	$(call stamp,$(SYNTH_INPUTS))
$(STAMPS)/floorplan: $(BUILD_DIR)/1_synth.v $(LEVEL_VIEWS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))
$(STAMPS)/place: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(PLACE_INPUTS))
$(STAMPS)/cts: $(BUILD_DIR)/3_place.odb FORCE
	$(call stamp,$(CTS_INPUTS))
$(STAMPS)/global: $(BUILD_DIR)/4_cts.odb FORCE
	$(call stamp,$(GLOBAL_INPUTS))
$(STAMPS)/route: $(BUILD_DIR)/5_1_global.odb FORCE
	$(call stamp,$(ROUTE_INPUTS))
$(STAMPS)/eco: $(BUILD_DIR)/5_route.odb FORCE
	$(call stamp,$(ECO_INPUTS))
$(STAMPS)/reroute: $(BUILD_DIR)/5_3_eco.odb FORCE
	$(call stamp,$(REROUTE_INPUTS))
$(STAMPS)/hold: $(BUILD_DIR)/5_5_reroute.odb FORCE
	$(call stamp,$(HOLD_INPUTS))
$(STAMPS)/slew: $(BUILD_DIR)/5_3_eco.odb FORCE
	$(call stamp,$(SLEW_INPUTS))
$(STAMPS)/final: $(BUILD_DIR)/$(FINAL_FROM).odb FORCE
	$(call stamp,$(FINAL_INPUTS))
$(STAMPS)/abstract: $(BUILD_DIR)/6_final.odb FORCE
	$(call stamp,$(ABSTRACT_INPUTS))

# Stages
$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth | $(LIBS)
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	@echo "$(LEVEL): synthesis"
	@start=$$(date +%s); \
	 $(YOSYS) -q -l $(BUILD_DIR)/logs/1_synth.log -c flow/lib/synth.tcl | { $(SHOW); }; \
	 echo "$(LEVEL): synthesis took $$(( $$(date +%s) - start )) s"

$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/floorplan | $(LIBS)
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	@echo "$(LEVEL): floorplan"
	@start=$$(date +%s); \
	 $(OPENROAD) -exit flow/lib/floorplan.tcl 2>&1 | tee $(BUILD_DIR)/logs/2_floorplan.log | { $(SHOW); }; \
	 echo "$(LEVEL): floorplan took $$(( $$(date +%s) - start )) s"
	@STAGE=2_floorplan $(OPENROAD_IMAGE) -exit flow/lib/image.tcl > $(BUILD_DIR)/logs/2_image.log 2>&1 \
	  || echo "$(LEVEL): floorplan picture failed"

$(BUILD_DIR)/3_place.odb: $(STAMPS)/place | $(LIBS)
	@echo "$(LEVEL): placement"
	@start=$$(date +%s); \
	 $(OPENROAD) -exit flow/lib/place.tcl 2>&1 | tee $(BUILD_DIR)/logs/3_place.log | { $(SHOW); }; \
	 echo "$(LEVEL): placement took $$(( $$(date +%s) - start )) s"
	@STAGE=3_place $(OPENROAD_IMAGE) -exit flow/lib/image.tcl > $(BUILD_DIR)/logs/3_image.log 2>&1 \
	  || echo "$(LEVEL): placement picture failed"

$(BUILD_DIR)/4_cts.odb: $(STAMPS)/cts | $(LIBS)
	@echo "$(LEVEL): clock tree"
	@start=$$(date +%s); \
	 $(OPENROAD) -exit flow/lib/clock.tcl 2>&1 | tee $(BUILD_DIR)/logs/4_cts.log | { $(SHOW); }; \
	 echo "$(LEVEL): clock tree took $$(( $$(date +%s) - start )) s"
	@STAGE=4_cts $(OPENROAD_IMAGE) -exit flow/lib/image.tcl > $(BUILD_DIR)/logs/4_image.log 2>&1 \
	  || echo "$(LEVEL): clock tree picture failed"

$(BUILD_DIR)/5_1_global.odb: $(STAMPS)/global | $(LIBS)
	@echo "$(LEVEL): global route"
	@start=$$(date +%s); \
	 $(OPENROAD) -exit flow/lib/global_route.tcl 2>&1 | tee $(BUILD_DIR)/logs/5_1_global.log | { $(SHOW); }; \
	 echo "$(LEVEL): global route took $$(( $$(date +%s) - start )) s"

$(BUILD_DIR)/5_route.odb: $(STAMPS)/route | $(LIBS)
	@echo "$(LEVEL): detailed route"
	@start=$$(date +%s); \
	 $(OPENROAD) -exit flow/lib/route.tcl 2>&1 | tee $(BUILD_DIR)/logs/5_route.log | { $(SHOW); }; \
	 echo "$(LEVEL): detailed route took $$(( $$(date +%s) - start )) s"

$(BUILD_DIR)/5_3_eco.odb: $(STAMPS)/eco | $(LIBS)
	@echo "$(LEVEL): timing ECO"
	@start=$$(date +%s); \
	 $(OPENROAD) -exit flow/lib/eco.tcl 2>&1 | tee $(BUILD_DIR)/logs/5_3_eco.log | { $(SHOW); }; \
	 echo "$(LEVEL): timing ECO took $$(( $$(date +%s) - start )) s"

# Clock reroute ECO
# Clock nets that the detailed route sent round a detour, with a clock pin
# over the slew at TT, are routed again alone while every other net keeps
# its wires, by the B0 rounds' router and splice steps. The database is
# touched at the end, because a block with nothing to route gets a copy
# that keeps the timing ECO's date, and make would run the stage again.
REROUTE_ENV := B0_ROUND_DIR=$(BUILD_DIR)/reroute B0_VIEWS_ROOT=$(BUILD_ROOT) B0_VIEWS_SUFFIX=
$(BUILD_DIR)/5_5_reroute.odb: $(STAMPS)/reroute | $(LIBS)
	@echo "$(LEVEL): clock reroute ECO"
	@rm -f $@
	@$(OPENROAD) -exit flow/lib/reroute.tcl 2>&1 | tee $(BUILD_DIR)/logs/5_5_reroute.log | { $(SHOW); }
	@for round in 1 2 3 4 5 6; do \
	   [ -f $(BUILD_DIR)/reroute/$${round}_edit.def ] || break; \
	   start=$(BUILD_DIR)/reroute/$${round}_edit.odb; [ $$round -gt 1 ] || start=$(BUILD_DIR)/5_3_eco.odb; \
	   env $(REROUTE_ENV) B0_ROUND=$$round B0_START=$$start \
	     $(OPENROAD) -exit eco/route.tcl > $(BUILD_DIR)/logs/5_5_reroute_route$$round.log 2>&1 \
	     || { tail -5 $(BUILD_DIR)/logs/5_5_reroute_route$$round.log; exit 1; }; \
	   grep '^== b0 route: [0-9]* violations' $(BUILD_DIR)/logs/5_5_reroute_route$$round.log; \
	   env $(REROUTE_ENV) B0_ROUND=$$round taskset -c $(CPUS) tclsh eco/splice.tcl \
	     > $(BUILD_DIR)/logs/5_5_reroute_splice$$round.log 2>&1 \
	     || { tail -5 $(BUILD_DIR)/logs/5_5_reroute_splice$$round.log; exit 1; }; \
	   env $(REROUTE_ENV) B0_ROUND=$$round $(OPENROAD) -exit flow/lib/reroute_db.tcl 2>&1 \
	     | tee -a $(BUILD_DIR)/logs/5_5_reroute.log | { $(SHOW); }; \
	   [ -f $@ ] && break; \
	 done
	@test -f $@ || { echo "$(LEVEL): clock reroute wrote no database"; exit 1; }
	@touch $@

# Hold ECO
# A block with its own hold settings gets a delay cell on each input port
# net under its hold margin at FF, routed by the B0 rounds' router and
# splice while every other net keeps its wires, with any neighbour that a
# marker names routed again in the next round. Any other block passes on
# unchanged.
HOLD_ENV := B0_ROUND_DIR=$(BUILD_DIR)/hold B0_VIEWS_ROOT=$(BUILD_ROOT) B0_VIEWS_SUFFIX=
$(BUILD_DIR)/5_6_hold.odb: $(STAMPS)/hold | $(LIBS)
	@rm -f $@
	@if [ -z "$(HOLD_TCL)" ]; then \
	   cp $(BUILD_DIR)/5_5_reroute.odb $@; echo "$(LEVEL): no hold ECO settings, reroute database taken as it is"; \
	 else \
	   echo "$(LEVEL): hold ECO"; start=$$(date +%s); \
	   $(OPENROAD) -exit flow/lib/hold.tcl 2>&1 | tee $(BUILD_DIR)/logs/5_6_hold.log | { $(SHOW); }; \
	   if [ ! -f $@ ]; then \
	     $(OPENROAD) -exit flow/lib/hold_edit.tcl 2>&1 | tee -a $(BUILD_DIR)/logs/5_6_hold.log | { $(SHOW); }; \
	     for round in 1 2 3 4; do \
	       [ -f $(BUILD_DIR)/hold/$${round}_edit.def ] || break; \
	       base=$(BUILD_DIR)/hold/$${round}_edit.odb; [ $$round -gt 1 ] || base=$(BUILD_DIR)/5_5_reroute.odb; \
	       env $(HOLD_ENV) B0_ROUND=$$round B0_START=$$base \
	         $(OPENROAD) -exit eco/route.tcl > $(BUILD_DIR)/logs/5_6_hold_route$$round.log 2>&1 \
	         || { tail -5 $(BUILD_DIR)/logs/5_6_hold_route$$round.log; exit 1; }; \
	       grep '^== b0 route: [0-9]* violations' $(BUILD_DIR)/logs/5_6_hold_route$$round.log; \
	       env $(HOLD_ENV) B0_ROUND=$$round taskset -c $(CPUS) tclsh eco/splice.tcl \
	         > $(BUILD_DIR)/logs/5_6_hold_splice$$round.log 2>&1 \
	         || { tail -5 $(BUILD_DIR)/logs/5_6_hold_splice$$round.log; exit 1; }; \
	       env $(HOLD_ENV) B0_ROUND=$$round $(OPENROAD) -exit flow/lib/hold_db.tcl 2>&1 \
	         | tee -a $(BUILD_DIR)/logs/5_6_hold.log | { $(SHOW); }; \
	       [ -f $@ ] && break; \
	     done; \
	   fi; \
	   echo "$(LEVEL): hold ECO took $$(( $$(date +%s) - start )) s"; \
	 fi
	@test -f $@ || { echo "$(LEVEL): hold ECO wrote no database"; exit 1; }
	@touch $@

$(BUILD_DIR)/5_4_slew.odb: $(STAMPS)/slew | $(LIBS)
	@echo "$(LEVEL): slew ECO"
	@start=$$(date +%s); \
	 $(OPENROAD) -exit flow/lib/slew.tcl 2>&1 | tee $(BUILD_DIR)/logs/5_4_slew.log | { $(SHOW); }; \
	 echo "$(LEVEL): slew ECO took $$(( $$(date +%s) - start )) s"

# Fill, then the GDS from the DEF
# The technology file for klayout is generated in the build folder, since
# its LEF paths count from the DEF's folder. The kit's memories have no
# layout, so their cells stay empty in the GDS.
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach tag,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64,$(KIT)/lef/$(macro).lef)
KIT_GDS := $(foreach tag,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
LEVEL_LEFS := $(if $(filter niu_top,$(LEVEL)),$(foreach part,$(PARTITIONS),$(abspath $(BUILD_ROOT)/$(part)/views/$(part).lef)))
LEVEL_GDS := $(if $(filter niu_top,$(LEVEL)),$(foreach part,$(PARTITIONS),$(abspath $(BUILD_ROOT)/$(part)/6_final.gds)))
PYTHON_EXE ?= python3

$(BUILD_DIR)/6_final.odb: $(STAMPS)/final | $(LIBS)
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	@echo "$(LEVEL): fill and final files"
	@start=$$(date +%s); \
	 $(OPENROAD) -exit flow/lib/final.tcl 2>&1 | tee $(BUILD_DIR)/logs/6_final.log | { $(SHOW); }; \
	 echo "$(LEVEL): final took $$(( $$(date +%s) - start )) s"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $(BUILD_DIR)/klayout.lyt --lef-files $(KIT_LEFS) $(LEVEL_LEFS) \
	  --reference-dir $(BUILD_DIR) > $(BUILD_DIR)/logs/6_klayout_tech.log 2>&1
	@GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(LEVEL) -rd in_def=$(BUILD_DIR)/6_final.def \
	  -rd in_files="$(KIT_GDS) $(LEVEL_GDS)" -rd seal_file="" -rd out_file=$(BUILD_DIR)/6_final.gds \
	  -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD_DIR)/logs/6_gds.log 2>&1 \
	  || { tail -5 $(BUILD_DIR)/logs/6_gds.log; rm -f $@; exit 1; }
	@echo "$(LEVEL): wrote $(BUILD_DIR)/6_final.gds"
	@STAGE=6_final $(OPENROAD_IMAGE) -exit flow/lib/image.tcl > $(BUILD_DIR)/logs/6_image.log 2>&1 \
	  || echo "$(LEVEL): final picture failed"

# Abstracts, one session for each corner
$(BUILD_DIR)/views/$(LEVEL).lef: $(STAMPS)/abstract | $(LIBS)
	@mkdir -p $(BUILD_DIR)/views
	@echo "$(LEVEL): abstract"
	@for corner in SS FF TT; do \
	   CORNER=$$corner $(OPENROAD) -exit flow/lib/abstract.tcl > $(BUILD_DIR)/logs/4_abstract_$$corner.log 2>&1 \
	     || { echo "$(LEVEL): abstract at $$corner failed"; exit 1; }; \
	   echo "$(LEVEL): wrote $(LEVEL)_$$corner.lib"; \
	 done

$(BUILD_ROOT)/niu_lane/views/%:
	$(MAKE) abstract LEVEL=niu_lane
$(BUILD_ROOT)/niu_engine/views/%:
	$(MAKE) abstract LEVEL=niu_engine

# Kit Liberty alone, ahead of levels that run side by side
libs: $(LIBS)

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_place.odb
cts: $(BUILD_DIR)/4_cts.odb
global-route: $(BUILD_DIR)/5_1_global.odb
route: $(BUILD_DIR)/5_route.odb
eco: $(BUILD_DIR)/5_3_eco.odb
final: $(BUILD_DIR)/6_final.odb
slew: $(BUILD_DIR)/5_4_slew.odb
reroute: $(BUILD_DIR)/5_5_reroute.odb
hold: $(BUILD_DIR)/5_6_hold.odb
abstract: $(BUILD_DIR)/views/$(LEVEL).lef

# Every level to GDS, then sign-off and the project's own checks, for the
# base and then the B0 revision
# This runs outside CI, from a clean checkout, and takes several hours.
.PHONY: signoff signoff-levels
signoff-levels:
	$(MAKE) -k -j2 abstract-niu_lane abstract-niu_engine
	$(MAKE) final LEVEL=niu_top
	$(MAKE) power-sources

# Feed points of the top's supplies, where the chip's M8 grid lands on its
# M7 straps; the generated file is committed and included by the top's
# sign-off configuration.
.PHONY: power-sources
# The straps are drawn at the floorplan, so any later DEF gives the same.
POWER_DEF ?= $(BUILD_ROOT)/niu_top/6_final.def
power-sources: $(POWER_DEF)
	$(PYTHON_EXE) scripts/power_sources.py $< signoff/niu_top.sources.toml
# A level whose flow stops leaves its sign-off to fail on the missing
# files, and every other sign-off and script still runs. Each step below
# notes its failure and never stops make, so a step starts once the steps
# that it reads have ended, whatever their outcome. A level's sign-off and
# its B0 round run beside the flows of the levels after it. The top's
# sign-offs come last, since they read the partitions' runs. Every run
# records its figures in runs/signoff.csv, which is committed with the
# run's results, because a rebuild moves some of them by more than the 2%
# that the record check allows against the last record.
SIGNOFF_STATUS := $(BUILD_ROOT)/signoff/status
SIGNOFF_STEPS := so-base-niu_lane so-base-niu_engine so-base-niu_top so-b0-niu_lane so-b0-niu_engine so-b0-niu_top \
  so-flat so-flat-b0 so-scripts
.PHONY: $(SIGNOFF_STEPS) so-libs so-flow-niu_lane so-flow-niu_engine so-flow-niu_top so-round-niu_lane so-round-niu_engine \
  so-round-niu_top signoff-steps

define signoff_step
	@echo "signoff: $(1) started $$(date +%H:%M:%S)"
	@if { $(2); }; then echo "signoff: $(1) passed $$(date +%H:%M:%S)"; \
	 else touch $(SIGNOFF_STATUS)/$(1).failed; echo "signoff: $(1) FAILED $$(date +%H:%M:%S)"; fi
endef

signoff:
	@mkdir -p $(SIGNOFF_STATUS)
	@rm -f $(SIGNOFF_STATUS)/*.failed
	@$(MAKE) --no-print-directory -j8 signoff-steps
	@failed=$$(cd $(SIGNOFF_STATUS) && ls *.failed 2>/dev/null | sed 's/\.failed$$//' | tr '\n' ' '); \
	 if [ -n "$$failed" ]; then echo "signoff: failed steps: $$failed"; exit 1; fi; \
	 echo "signoff: every step passed"
signoff-steps: $(SIGNOFF_STEPS)

# Flows, after the kit Liberty that both partitions unpack
so-libs:
	$(call signoff_step,libs,$(MAKE) libs)
so-flow-niu_lane: so-libs
	$(call signoff_step,flow-niu_lane,$(MAKE) abstract LEVEL=niu_lane)
so-flow-niu_engine: so-libs
	$(call signoff_step,flow-niu_engine,$(MAKE) abstract LEVEL=niu_engine)
so-flow-niu_top: so-flow-niu_lane so-flow-niu_engine
	$(call signoff_step,flow-niu_top,$(MAKE) final LEVEL=niu_top && $(MAKE) power-sources)

# Base sign-off of each level
SIGNOFF_JOBS_niu_lane := 3
SIGNOFF_JOBS_niu_engine := 3
SIGNOFF_JOBS_niu_top := 8
so-base-niu_lane: so-flow-niu_lane
so-base-niu_engine: so-flow-niu_engine
so-base-niu_top: so-flow-niu_top so-base-niu_lane so-base-niu_engine
$(addprefix so-base-,$(PARTITIONS) niu_top): so-base-%:
	$(call signoff_step,signoff-$*,signoff run signoff/$*.toml -j $(SIGNOFF_JOBS_$*) --record --out $(BUILD_ROOT)/signoff/$*)
	$(call signoff_step,scan-shift-$*,$(MAKE) scan-shift LEVEL=$*)
	$(call signoff_step,dr12-$*,$(MAKE) dr12 LEVEL=$*)

# B0 rounds
# The partitions' rounds keep their thread counts but stay off the cores
# of the top's flow.
so-round-niu_lane: so-flow-niu_lane
	$(call signoff_step,b0-niu_lane,$(MAKE) b0 LEVEL=niu_lane CPUS=8-14)
so-round-niu_engine: so-flow-niu_engine
	$(call signoff_step,b0-niu_engine,$(MAKE) b0 LEVEL=niu_engine)
so-round-niu_top: so-flow-niu_top so-round-niu_lane so-round-niu_engine
	$(call signoff_step,b0-niu_top,$(MAKE) b0 LEVEL=niu_top)

# B0 sign-off of each level
so-b0-niu_lane: so-round-niu_lane
so-b0-niu_engine: so-round-niu_engine
so-b0-niu_top: so-round-niu_top so-b0-niu_lane so-b0-niu_engine
$(addprefix so-b0-,$(PARTITIONS) niu_top): so-b0-%:
	$(call signoff_step,signoff-$*_b0,signoff run signoff/$*_b0.toml -j $(SIGNOFF_JOBS_$*) --record --out $(BUILD_ROOT)/signoff/$*_b0)
	$(call signoff_step,scan-shift-$*_b0,$(MAKE) scan-shift LEVEL=$* REVISION=b0)
	$(call signoff_step,dr12-$*_b0,$(MAKE) dr12 LEVEL=$* REVISION=b0)

# Flat timing, on the parasitics of the sign-off runs
so-flat: so-base-niu_top
	$(call signoff_step,flat-timing-SS,$(MAKE) flat-timing CORNER=SS)
	$(call signoff_step,flat-timing-FF,$(MAKE) flat-timing CORNER=FF)
	$(call signoff_step,flat-timing-selftest,$(MAKE) flat-timing-selftest)
so-flat-b0: so-b0-niu_top
	$(call signoff_step,flat-timing-SS-b0,$(MAKE) flat-timing CORNER=SS REVISION=b0)
	$(call signoff_step,flat-timing-FF-b0,$(MAKE) flat-timing CORNER=FF REVISION=b0)

# The project's other scripts
so-scripts: so-flow-niu_top
	$(call signoff_step,strip-count,$(MAKE) strip-count LEVEL=niu_top)
	$(call signoff_step,strip-count-selftest,$(MAKE) strip-count-selftest LEVEL=niu_top)
	$(call signoff_step,strip-usage,$(MAKE) strip-usage LEVEL=niu_top)
	$(call signoff_step,strip-usage-selftest,$(MAKE) strip-usage-selftest LEVEL=niu_top)
	$(call signoff_step,xcheck,$(MAKE) xcheck)
	$(call signoff_step,whitebox,$(MAKE) whitebox)
	$(call signoff_step,whitebox-selftest,$(MAKE) whitebox-selftest)
	$(call signoff_step,scan-shift-selftest,$(MAKE) scan-shift-selftest LEVEL=niu_lane)
	$(call signoff_step,xcheck-selftest,$(MAKE) xcheck-selftest)
	$(call signoff_step,sdc-constants,$(MAKE) sdc-constants)
	$(call signoff_step,sdc-constants-selftest,$(MAKE) sdc-constants-selftest)

# Partitions side by side, then the top on their abstracts
place-all:
	$(MAKE) -j2 $(addprefix abstract-,$(PARTITIONS))
	$(MAKE) place LEVEL=niu_top
abstract-%:
	$(MAKE) abstract LEVEL=$*

# Lane cell counts for each legal bank count
bank-count: | $(LIBS)
	@for banks in 2 3 4; do \
	   $(MAKE) --no-print-directory synth LEVEL=niu_lane STAGING_BANKS=$$banks \
	     BUILD_DIR=$(BUILD_ROOT)/niu_lane_banks$$banks; \
	   grep -E '^ +[0-9]+ .* cells$$' $(BUILD_ROOT)/niu_lane_banks$$banks/reports/synth_stat.txt \
	     | sed "s/^/STAGING_BANKS=$$banks: /"; \
	 done

# Floorplan and scan targets on the placed database
CHECK_DB ?= $(BUILD_DIR)/3_place.odb
check-floorplan: $(CHECK_DB)
	@mkdir -p $(BUILD_DIR)/logs
	CHECK_DB=$(CHECK_DB) $(OPENROAD) -exit flow/checks/floorplan_check.tcl 2>&1 \
	  | tee $(BUILD_DIR)/logs/check_floorplan.log

# The check must fail on a database whose macro is turned the wrong way
check-floorplan-selftest: $(CHECK_DB)
	@mkdir -p $(BUILD_DIR)/logs
	@echo "$(LEVEL): floorplan check on a deliberately broken database"
	@if CHECK_DB=$(CHECK_DB) CHECK_BREAK=1 $(OPENROAD) -exit flow/checks/floorplan_check.tcl \
	     > $(BUILD_DIR)/logs/check_floorplan_selftest.log 2>&1; then \
	   echo "$(LEVEL): floorplan check passed a broken database"; exit 1; \
	 else \
	   grep -E '^FAIL' $(BUILD_DIR)/logs/check_floorplan_selftest.log | head -5; \
	   echo "$(LEVEL): floorplan check failed the broken database, as it must"; \
	 fi

# Lane through global placement, as CI runs it
ci-flow:
	$(MAKE) floorplan LEVEL=niu_lane
	@mkdir -p $(BUILD_ROOT)/niu_lane/ci
	@echo "niu_lane: global placement"
	PLACE_STOP=global LEVEL=niu_lane BUILD_DIR=$(BUILD_ROOT)/niu_lane \
	  $(OPENROAD) -exit flow/lib/place.tcl 2>&1 | tee $(BUILD_ROOT)/niu_lane/logs/ci_place.log | { $(SHOW); }
	$(MAKE) check-floorplan LEVEL=niu_lane CHECK_DB=$(BUILD_ROOT)/niu_lane/ci/3_global.odb

ci:
	bash scripts/ci.sh

# Top's own paths on the placed top
top-paths:
	@mkdir -p $(BUILD_ROOT)/niu_top/reports
	LEVEL=niu_top BUILD_DIR=$(BUILD_ROOT)/niu_top $(OPENROAD) -exit flow/lib/top_paths.tcl 2>&1 \
	  | tee $(BUILD_ROOT)/niu_top/reports/3_place_top_paths.txt | { $(SHOW); }

# Flat timing through both levels and the ECO room check

.PHONY: flat-timing flat-timing-selftest dr12

CORNER ?= SS
FLAT_CPUS ?= 12-14
FLAT_THREADS ?= 2
# REVISION=b0 takes every level's B0 database and the B0 constraints
REVISION_SUFFIX = $(if $(filter b0,$(REVISION)),_b0)
REVISION_DIR = $(BUILD_ROOT)/$(LEVEL)$(REVISION_SUFFIX)
FLAT_OUT ?= $(BUILD_ROOT)/niu_top$(REVISION_SUFFIX)/flat_timing

# Routed netlists and parasitics of each level
# The sign-off extraction at the corner is taken where it exists. The kit
# has one set of extraction rules, so otherwise the flow's single
# 6_final.spef serves both corners. The check joins the files into one
# flat SPEF in FLAT_OUT before it runs. Name other files on the command
# line.
flat_spef = $(firstword $(wildcard $(BUILD_ROOT)/signoff/$(1)$(REVISION_SUFFIX)/parasitics/$(CORNER).spef) \
  $(BUILD_ROOT)/$(1)$(REVISION_SUFFIX)/6_final.spef)
FLAT_NETLIST_TOP ?= $(BUILD_ROOT)/niu_top$(REVISION_SUFFIX)/6_final.v
FLAT_NETLIST_LANE ?= $(BUILD_ROOT)/niu_lane$(REVISION_SUFFIX)/6_final.v
FLAT_NETLIST_ENGINE ?= $(BUILD_ROOT)/niu_engine$(REVISION_SUFFIX)/6_final.v
FLAT_SPEF_TOP ?= $(call flat_spef,niu_top)
FLAT_SPEF_LANE ?= $(call flat_spef,niu_lane)
FLAT_SPEF_ENGINE ?= $(call flat_spef,niu_engine)

FLAT_TIMING = CORNER=$(CORNER) FLAT_OUT=$(FLAT_OUT) THREADS=$(FLAT_THREADS) LIB_DIR=$(LIB_DIR) FLAT_REVISION=$(REVISION) \
  FLAT_NETLIST_TOP=$(FLAT_NETLIST_TOP) FLAT_NETLIST_LANE=$(FLAT_NETLIST_LANE) \
  FLAT_NETLIST_ENGINE=$(FLAT_NETLIST_ENGINE) FLAT_SPEF_TOP=$(FLAT_SPEF_TOP) \
  FLAT_SPEF_LANE=$(FLAT_SPEF_LANE) FLAT_SPEF_ENGINE=$(FLAT_SPEF_ENGINE) \
  taskset -c $(FLAT_CPUS) bash scripts/flat_timing.sh

flat-timing: | $(LIBS)
	$(FLAT_TIMING)

# The run must fail on a lane whose leaf clock buffer has its input tied
flat-timing-selftest: | $(LIBS)
	@mkdir -p $(FLAT_OUT)
	@echo "flat timing at $(CORNER) on a lane netlist with one leaf clock buffer tied low"
	@if FLAT_BREAK=1 $(FLAT_TIMING) > $(FLAT_OUT)/selftest_$(CORNER).out 2>&1; then \
	   echo "flat timing passed a broken clock tree"; exit 1; \
	 elif grep -qE '^FAIL coverage .* [1-9][0-9]* unclocked' $(FLAT_OUT)/selftest_$(CORNER).out; then \
	   grep -E '^(flat timing: tied|FAIL coverage)' $(FLAT_OUT)/selftest_$(CORNER).out; \
	   echo "flat timing failed the broken clock tree, as it must"; \
	 else \
	   grep -E '^FAIL' $(FLAT_OUT)/selftest_$(CORNER).out | head -5; \
	   echo "flat timing self-test stopped before the broken tree was seen"; exit 1; \
	 fi

# Failing endpoints at 1000 ps against the ECO share, on the routed level
DR12_DB ?= $(REVISION_DIR)/6_final.odb
DR12_SPEF ?= $(firstword $(wildcard $(REVISION_DIR)/6_final_SS.spef) $(REVISION_DIR)/6_final.spef)

dr12: | $(LIBS)
	@mkdir -p $(BUILD_DIR)/reports
	DR12_DB=$(DR12_DB) DR12_SPEF=$(DR12_SPEF) DR12_REVISION=$(REVISION) taskset -c $(FLAT_CPUS) \
	  openroad -no_init -no_splash -threads $(FLAT_THREADS) -exit flow/checks/dr12.tcl 2>&1 \
	  | grep --line-buffered -v 'STA-1212' | tee $(BUILD_DIR)/reports/dr12$(REVISION_SUFFIX).txt
	@grep -q "^dr12 $(LEVEL): PASS" $(BUILD_DIR)/reports/dr12$(REVISION_SUFFIX).txt

# Use of the top's strips after global route (DR10)
STRIP_DB ?= $(BUILD_ROOT)/niu_top/5_1_global.odb
.PHONY: strip-usage strip-usage-selftest
strip-usage:
	@mkdir -p $(BUILD_ROOT)/niu_top/reports
	CHECK_DB=$(STRIP_DB) LEVEL=niu_top BUILD_DIR=$(BUILD_ROOT)/niu_top $(OPENROAD) -exit flow/checks/strip_usage.tcl 2>&1 \
	  | tee $(BUILD_ROOT)/niu_top/reports/5_1_strip_usage.txt

# The check must fail on a top that has no global route
strip-usage-selftest:
	@if CHECK_DB=$(BUILD_ROOT)/niu_top/3_place.odb LEVEL=niu_top BUILD_DIR=$(BUILD_ROOT)/niu_top \
	     $(OPENROAD) -exit flow/checks/strip_usage.tcl > $(BUILD_ROOT)/niu_top/logs/strip_usage_selftest.log 2>&1; then \
	   echo "niu_top: strip check passed a top without global route"; exit 1; \
	 else \
	   grep -E '^FAIL' $(BUILD_ROOT)/niu_top/logs/strip_usage_selftest.log | head -3; \
	   echo "niu_top: strip check failed the unrouted top, as it must"; \
	 fi

# Nets across the top's strips and channels on the placed top, before any
# route; it fails where they need more than 70% of the usable tracks
COUNT_DB ?= $(BUILD_ROOT)/niu_top/3_place.odb
.PHONY: strip-count
strip-count:
	@mkdir -p $(BUILD_ROOT)/niu_top/reports
	CHECK_DB=$(COUNT_DB) LEVEL=niu_top BUILD_DIR=$(BUILD_ROOT)/niu_top $(OPENROAD) -exit flow/checks/strip_count.tcl 2>&1 \
	  | tee $(BUILD_ROOT)/niu_top/reports/3_strip_count.txt
	@grep -q '^PASS strip count' $(BUILD_ROOT)/niu_top/reports/3_strip_count.txt

# The count must fail the same top against a limit of 1%
.PHONY: strip-count-selftest
strip-count-selftest:
	@if STRIP_LIMIT=1 CHECK_DB=$(COUNT_DB) LEVEL=niu_top BUILD_DIR=$(BUILD_ROOT)/niu_top \
	     $(OPENROAD) -exit flow/checks/strip_count.tcl > $(BUILD_ROOT)/niu_top/logs/strip_count_selftest.log 2>&1; then \
	   echo "niu_top: strip count passed a limit of 1%"; exit 1; \
	 else \
	   grep -E '^FAIL strip count: [0-9]' $(BUILD_ROOT)/niu_top/logs/strip_count_selftest.log \
	     || { echo "niu_top: strip count failed without a verdict"; exit 1; }; \
	   echo "niu_top: strip count failed a limit of 1%, as it must"; \
	 fi

# White-box bench with the refill chain monitors and lending probes
.PHONY: whitebox whitebox-selftest
whitebox:
	WHITEBOX_OUT=$(BUILD_ROOT)/whitebox taskset -c $(SIM_CPUS) bash scripts/whitebox.sh

# The chain monitors must fail a run with one invented refill beat
whitebox-selftest:
	@mkdir -p $(BUILD_ROOT)/whitebox_selftest
	@echo "whitebox on a run with an invented beat on lane 0's refill input"
	@if WHITEBOX_OUT=$(BUILD_ROOT)/whitebox_selftest WHITEBOX_BUILD=$(BUILD_ROOT)/whitebox/obj WHITEBOX_BREAK=1 \
	     taskset -c $(SIM_CPUS) bash scripts/whitebox.sh > $(BUILD_ROOT)/whitebox_selftest.log 2>&1; then \
	   echo "whitebox passed a run with an invented beat"; exit 1; \
	 elif grep -qE '^  ERROR cycle [0-9]+: refill chain: lane 0 received beat ring 48 ' $(BUILD_ROOT)/whitebox_selftest.log \
	      && grep -q 'BENCH FAIL, exit 0, 1 errors' $(BUILD_ROOT)/whitebox_selftest.log; then \
	   grep -E 'self-test:|ERROR' $(BUILD_ROOT)/whitebox_selftest.log; \
	   echo "whitebox failed the run with an invented beat, as it must"; \
	 else \
	   tail -5 $(BUILD_ROOT)/whitebox_selftest.log; \
	   echo "whitebox self-test did not fail on the invented beat alone"; exit 1; \
	 fi

# Lane bench at STAGING_BANKS, or at every legal bank count when it is empty
.PHONY: lane-bench lane-bench-selftest
lane-bench:
	LANE_BENCH_OUT=$(BUILD_ROOT)/lane_bench LANE_BENCH_BANKS="$(or $(STAGING_BANKS),2 3 4)" \
	  taskset -c $(SIM_CPUS) bash scripts/lane_bench.sh

# Each check of the engine model must fail when the model is given a wrong rule, and nothing else may fail
LANE_SELFTEST_OUT := $(BUILD_ROOT)/lane_bench_selftest
lane-bench-selftest:
	LANE_SELFTEST_OUT=$(LANE_SELFTEST_OUT) taskset -c $(SIM_CPUS) bash scripts/lane_bench_selftest.sh

# Top-level bench on the whole NIU at STAGING_BANKS, or at two and three banks when it is empty
.PHONY: system-banks system-banks-selftest
system-banks:
	SYSTEM_BANKS_OUT=$(BUILD_ROOT)/system_banks SYSTEM_BANKS_BANKS="$(or $(STAGING_BANKS),2 3)" \
	  taskset -c $(SIM_CPUS) bash scripts/system_banks.sh

# Two-bank lanes beside an engine left at four banks must fail
SYSTEM_BANKS_SELFTEST_RUNS := +test=ring_full;+test=random +seed=1
system-banks-selftest:
	@mkdir -p $(BUILD_ROOT)/system_banks_selftest
	@echo "system-banks on lanes at two banks with the engine at four"
	@if SYSTEM_BANKS_OUT=$(BUILD_ROOT)/system_banks_selftest SYSTEM_BANKS_BANKS=2 SYSTEM_BANKS_ENGINE=4 \
	     SYSTEM_BANKS_RUNS="$(SYSTEM_BANKS_SELFTEST_RUNS)" taskset -c $(SIM_CPUS) bash scripts/system_banks.sh \
	     > $(BUILD_ROOT)/system_banks_selftest.log 2>&1; then \
	   echo "system-banks passed an engine built for four banks beside two-bank lanes"; exit 1; \
	 elif ! grep -q '^system-banks: FAIL 2:test=ring_full 2:test=random,seed=1 after' $(BUILD_ROOT)/system_banks_selftest.log \
	      || ! grep -q '^  ERROR .*(wrong payload' $(BUILD_ROOT)/system_banks_selftest.log; then \
	   tail -5 $(BUILD_ROOT)/system_banks_selftest.log; \
	   echo "system-banks self-test did not fail on the bench runs"; exit 1; \
	 else \
	   grep -E '^system-banks: 2 banks|^  ERROR' $(BUILD_ROOT)/system_banks_selftest.log; \
	   echo "system-banks failed the mismatched build, as it must"; \
	 fi

# Protocol models, outside CI
model:
	$(MAKE) -C model BUILD_DIR=$(abspath $(BUILD_ROOT))/model
model-faults:
	$(MAKE) -C model faults BUILD_DIR=$(abspath $(BUILD_ROOT))/model

# Scan shift simulation on the routed database, or the placed one before routing
SIM_CPUS ?= 12-14
SCAN_DB ?= $(firstword $(wildcard $(REVISION_DIR)/6_final.odb) $(BUILD_DIR)/3_place.odb)
SCAN_LANE_DB ?= $(firstword $(wildcard $(BUILD_ROOT)/niu_lane$(REVISION_SUFFIX)/6_final.odb) $(BUILD_ROOT)/niu_lane/3_place.odb)
SCAN_ENGINE_DB ?= $(firstword $(wildcard $(BUILD_ROOT)/niu_engine$(REVISION_SUFFIX)/6_final.odb) $(BUILD_ROOT)/niu_engine/3_place.odb)
SCAN_SHIFT := LEVEL=$(LEVEL) SCAN_DB=$(SCAN_DB) SCAN_LANE_DB=$(SCAN_LANE_DB) SCAN_ENGINE_DB=$(SCAN_ENGINE_DB) \
  taskset -c $(SIM_CPUS) bash scripts/scan_shift.sh

.PHONY: scan-shift scan-shift-selftest xcheck xcheck-selftest

scan-shift:
	SCAN_OUT=$(REVISION_DIR)/scan_shift $(SCAN_SHIFT)

# The simulation must fail on a netlist with one chain cut
scan-shift-selftest:
	@mkdir -p $(BUILD_DIR)/logs
	@echo "$(LEVEL): scan shift on a netlist with one SI pin tied low"
	@if SCAN_OUT=$(BUILD_DIR)/scan_shift_selftest SCAN_BREAK=1 $(SCAN_SHIFT) \
	     > $(BUILD_DIR)/logs/scan_shift_selftest.log 2>&1; then \
	   echo "$(LEVEL): scan shift passed a cut chain"; exit 1; \
	 elif grep -qE '^scan: FAIL [0-9]+ of [0-9]+ chains' $(BUILD_DIR)/logs/scan_shift_selftest.log; then \
	   grep -E '^scan: (SI of|[0-9]+ .*FAIL|FAIL)' $(BUILD_DIR)/logs/scan_shift_selftest.log; \
	   echo "$(LEVEL): scan shift failed the cut chain, as it must"; \
	 else \
	   tail -5 $(BUILD_DIR)/logs/scan_shift_selftest.log; \
	   echo "$(LEVEL): scan shift self-test stopped before any chain was judged"; exit 1; \
	 fi

# Four-state reset simulation of the RTL and the synthesized netlists
XCHECK_NETLISTS ?= $(foreach level,niu_top niu_lane niu_engine,$(BUILD_ROOT)/$(level)/1_synth.v)

xcheck:
	XCHECK_OUT=$(BUILD_ROOT)/xcheck XCHECK_NETLISTS="$(XCHECK_NETLISTS)" \
	  taskset -c $(SIM_CPUS) bash scripts/xcheck.sh

# The simulation must fail on RTL with the reset of an AXI valid removed
xcheck-selftest:
	@mkdir -p $(BUILD_ROOT)/xcheck_selftest
	@echo "xcheck on RTL without the reset of the AXI slice's out_valid"
	@if XCHECK_OUT=$(BUILD_ROOT)/xcheck_selftest XCHECK_BREAK=1 taskset -c $(SIM_CPUS) bash scripts/xcheck.sh \
	     > $(BUILD_ROOT)/xcheck_selftest.log 2>&1; then \
	   echo "xcheck passed RTL with a reset removed"; exit 1; \
	 elif grep -q "^xcheck: FAIL axi_arvalid unknown" $(BUILD_ROOT)/xcheck_selftest.log; then \
	   grep -E '^xcheck: (reset of|FAIL)' $(BUILD_ROOT)/xcheck_selftest.log; \
	   echo "xcheck failed the RTL with a reset removed, as it must"; \
	 else \
	   tail -5 $(BUILD_ROOT)/xcheck_selftest.log; \
	   echo "xcheck self-test did not find the removed reset"; exit 1; \
	 fi


# Partition pins that the top's constraints hold constant must be tied in the RTL
.PHONY: sdc-constants sdc-constants-selftest
sdc-constants:
	taskset -c $(SIM_CPUS) python3 scripts/check_constants.py --sdc constraints/niu_top.sdc --rtl $(RTL_ROOT)

# The check must fail on constraints that hold a read ID bit at 0
sdc-constants-selftest:
	@mkdir -p $(BUILD_ROOT)/constants_selftest
	@echo "constants check on the top's constraints with ARID bit 5 held at 0"
	@{ cat constraints/niu_top.sdc; echo 'set_case_analysis 0 [get_pins {u_engine/axi_arid[5]}]'; } \
	   > $(BUILD_ROOT)/constants_selftest/niu_top.sdc
	@if taskset -c $(SIM_CPUS) python3 scripts/check_constants.py --sdc $(BUILD_ROOT)/constants_selftest/niu_top.sdc \
	     --rtl $(RTL_ROOT) > $(BUILD_ROOT)/constants_selftest.log 2>&1; then \
	   echo "constants check passed a case analysis on a bit driven by logic"; exit 1; \
	 elif grep -q '^FAIL u_engine/axi_arid\[5\]: held at 0' $(BUILD_ROOT)/constants_selftest.log \
	      && [ "$$(grep -c '^FAIL' $(BUILD_ROOT)/constants_selftest.log)" = 1 ]; then \
	   grep '^FAIL' $(BUILD_ROOT)/constants_selftest.log; \
	   echo "constants check failed the held ARID bit alone, as it must"; \
	 else \
	   tail -5 $(BUILD_ROOT)/constants_selftest.log; \
	   echo "constants self-test did not fail on the held ARID bit alone"; exit 1; \
	 fi

clean-level:
	rm -rf $(BUILD_DIR)

FORCE:

# B0 revision and hand-off views, after the rules they use
include eco/b0.mk
