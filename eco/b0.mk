# B0 revision and hand-off views

.PHONY: b0 b0-all b0-partitions b0-gds b0-views handoff handoff-all

# Rounds and their inputs
# The Makefile must include this file after its own rules, since the
# variables and the stamp used here are its own.

B0_DIR := $(BUILD_ROOT)/$(LEVEL)_b0
B0_STAMPS := $(B0_DIR)/stamps
B0_ROUNDS := $(sort $(patsubst eco/round%.tcl,%,$(wildcard eco/round*.tcl)))
B0_LAST := $(lastword $(B0_ROUNDS))
B0_TCL := eco/common.tcl $(COMMON_TCL) $(BLOCK_TCL)
B0_SDC := $(SDC_FILES) $(wildcard constraints/$(LEVEL)_b0.*sdc)
B0_PART_VIEWS := $(if $(filter niu_top,$(LEVEL)),$(foreach part,$(PARTITIONS), \
  $(BUILD_ROOT)/$(part)_b0/views/$(part).lef $(foreach corner,SS FF TT,$(BUILD_ROOT)/$(part)_b0/views/$(part)_$(corner).lib)))
B0_ENV := B0_ROUND_DIR=$(B0_DIR) B0_BASE=$(B0_DIR)/0_base.odb B0_VIEWS_ROOT=$(BUILD_ROOT)

# Copy of the base
# The revision starts from the level's finished base database, whichever
# stage FINAL_FROM gave it, because that is the database that the base
# signs off and that the B0 sign-off compares with. It is only hashed
# here, so that no B0 target can start a rebuild of the base.
$(B0_STAMPS)/base: FORCE
	$(call stamp,$(BUILD_DIR)/6_final.odb)

# The chain report goes with it, since the scan shift reads its chains
# there and the revision keeps them.
$(B0_DIR)/0_base.odb: $(B0_STAMPS)/base
	@mkdir -p $(B0_DIR)/logs $(B0_DIR)/reports
	cp $(BUILD_DIR)/reports/scan_chains.txt $(B0_DIR)/reports/
	cp $(BUILD_DIR)/6_final.odb $@

# One round: edits, route of the changed nets, fill and extraction
# The first round starts from the base's copy, every later one from the
# round before it.
define b0_round
b0_start_$(1) := $$(if $$(filter 0,$(2)),$$(B0_DIR)/0_base.odb,$$(B0_DIR)/$(2)_final.odb)

$$(B0_STAMPS)/$(1)_edit: $$(b0_start_$(1)) $$(B0_PART_VIEWS) FORCE
	$$(call stamp,$$(b0_start_$(1)) eco/round$(1).tcl $$(B0_TCL) $$(B0_SDC) $$(B0_PART_VIEWS))
$$(B0_STAMPS)/$(1)_route: $$(B0_DIR)/$(1)_edit.odb FORCE
	$$(call stamp,$$(B0_DIR)/$(1)_edit.def eco/route.tcl eco/common.tcl $$(BLOCK_TCL) $$(B0_PART_VIEWS))
$$(B0_STAMPS)/$(1)_splice: $$(B0_DIR)/$(1)_routed.def FORCE
	$$(call stamp,$$(B0_DIR)/$(1)_edit.def $$(B0_DIR)/$(1)_routed.def eco/splice.tcl)
$$(B0_STAMPS)/$(1)_final: $$(B0_DIR)/$(1)_route.def FORCE
	$$(call stamp,$$(B0_DIR)/$(1)_route.def $$(B0_DIR)/$(1)_edit.odb eco/finish.tcl $$(B0_TCL) $$(B0_SDC) \
	  $$(B0_PART_VIEWS))

$$(B0_DIR)/$(1)_edit.odb: $$(B0_STAMPS)/$(1)_edit | $$(LIBS)
	@mkdir -p $$(B0_DIR)/logs $$(B0_DIR)/reports
	@echo "$$(LEVEL) B0: round $(1) edits"
	@B0_START=$$(b0_start_$(1)) B0_ROUND=$(1) $$(B0_ENV) $$(OPENROAD) -exit eco/round$(1).tcl 2>&1 \
	  | tee $$(B0_DIR)/logs/$(1)_edit.log | { $$(SHOW); }
	@test -f $$@ || { echo "$$(LEVEL) B0: round $(1) wrote no database"; exit 1; }

$$(B0_DIR)/$(1)_routed.def: $$(B0_STAMPS)/$(1)_route | $$(LIBS)
	@echo "$$(LEVEL) B0: round $(1) route"
	@start=$$$$(date +%s); \
	 B0_START=$$(b0_start_$(1)) B0_ROUND=$(1) $$(B0_ENV) $$(OPENROAD) -exit eco/route.tcl 2>&1 \
	  | tee $$(B0_DIR)/logs/$(1)_route.log | { $$(SHOW); }; \
	 echo "$$(LEVEL) B0: round $(1) route took $$$$(( $$$$(date +%s) - start )) s"
	@test -f $$@ || { echo "$$(LEVEL) B0: round $(1) route wrote no DEF"; exit 1; }

$$(B0_DIR)/$(1)_route.def: $$(B0_STAMPS)/$(1)_splice
	@B0_ROUND=$(1) B0_ROUND_DIR=$$(B0_DIR) taskset -c $$(CPUS) tclsh eco/splice.tcl 2>&1 \
	  | tee $$(B0_DIR)/logs/$(1)_splice.log | { $$(SHOW); }

$$(B0_DIR)/$(1)_final.odb: $$(B0_STAMPS)/$(1)_final | $$(LIBS)
	@echo "$$(LEVEL) B0: round $(1) fill and extraction"
	@B0_ROUND=$(1) $$(B0_ENV) $$(OPENROAD) -exit eco/finish.tcl 2>&1 \
	  | tee $$(B0_DIR)/logs/$(1)_final.log | { $$(SHOW); }
	@test -f $$(B0_DIR)/reports/$(1)_summary.txt && grep -q 'within the change and SLVT budgets' $$(B0_DIR)/logs/$(1)_final.log \
	  || { echo "$$(LEVEL) B0: round $(1) failed, see $$(B0_DIR)/logs/$(1)_final.log"; rm -f $$@; exit 1; }
	@cat $$(B0_DIR)/reports/$(1)_summary.txt
endef
$(foreach round,$(B0_ROUNDS),$(eval $(call b0_round,$(round),$(word $(round),0 $(B0_ROUNDS)))))

# The last round's files stand for the revision
$(B0_DIR)/6_final.odb: $(B0_DIR)/$(B0_LAST)_final.odb
	@for kind in odb v def spef; do cp $(B0_DIR)/$(B0_LAST)_final.$$kind $(B0_DIR)/6_final.$$kind; done
	@echo "$(LEVEL) B0: round $(B0_LAST) stands as $(B0_DIR)/6_final.odb"

# GDS of the revision, as the base's final stage streams it
B0_LEFS := $(if $(filter niu_top,$(LEVEL)),$(foreach part,$(PARTITIONS),$(abspath $(BUILD_ROOT)/$(part)_b0/views/$(part).lef)))
B0_GDS_IN := $(if $(filter niu_top,$(LEVEL)),$(foreach part,$(PARTITIONS),$(abspath $(BUILD_ROOT)/$(part)_b0/6_final.gds)))

$(B0_DIR)/6_final.gds: $(B0_DIR)/6_final.odb $(B0_PART_VIEWS)
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $(B0_DIR)/klayout.lyt --lef-files $(KIT_LEFS) $(B0_LEFS) \
	  --reference-dir $(B0_DIR) > $(B0_DIR)/logs/6_klayout_tech.log 2>&1
	@GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(LEVEL) -rd in_def=$(B0_DIR)/6_final.def \
	  -rd in_files="$(KIT_GDS) $(B0_GDS_IN)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(B0_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(B0_DIR)/logs/6_gds.log 2>&1 \
	  || { tail -5 $(B0_DIR)/logs/6_gds.log; rm -f $@; exit 1; }
	@echo "$(LEVEL) B0: wrote $@"

# Views of the revision, one session for each corner
# The top's round reads the partitions' B0 views from here.
$(B0_DIR)/views/$(LEVEL).lef: $(B0_DIR)/6_final.odb eco/views.tcl $(B0_SDC) $(B0_PART_VIEWS) | $(LIBS)
	@mkdir -p $(B0_DIR)/views
	@for corner in SS FF TT; do \
	   VIEW_DB=$(B0_DIR)/6_final.odb VIEW_SPEF=$(B0_DIR)/6_final.spef VIEW_SDC=constraints/$(LEVEL)_b0.func.sdc \
	   VIEW_OUT=$(B0_DIR)/views CORNER=$$corner B0_VIEWS_ROOT=$(BUILD_ROOT) \
	   $(OPENROAD) -exit eco/views.tcl > $(B0_DIR)/logs/6_views_$$corner.log 2>&1 \
	     || { tail -5 $(B0_DIR)/logs/6_views_$$corner.log; echo "$(LEVEL) B0: views at $$corner failed"; exit 1; }; \
	   echo "$(LEVEL) B0: wrote $(LEVEL)_$$corner.lib"; \
	 done

$(BUILD_ROOT)/niu_lane_b0/views/%:
	$(MAKE) b0 LEVEL=niu_lane
$(BUILD_ROOT)/niu_engine_b0/views/%:
	$(MAKE) b0 LEVEL=niu_engine

b0-gds: $(B0_DIR)/6_final.gds
b0-views: $(B0_DIR)/views/$(LEVEL).lef
b0: b0-gds b0-views

# Partitions side by side, then the top on their B0 views
b0-partitions:
	$(MAKE) -j2 b0-niu_lane b0-niu_engine
b0-all: b0-partitions
	$(MAKE) b0 LEVEL=niu_top
b0-%:
	$(MAKE) b0 LEVEL=$*

# Hand-off views
# Each revision and level gets its GDS, LEF, Liberty at SS, TT and FF,
# netlist, SPEF at each corner, SDC of each mode and its database, in
# build/handoff/REVISION/LEVEL/. The kit has one set of extraction rules,
# so the SPEF of every corner is the same extraction. The base is taken
# as the flow left it and never rebuilt from here, and B0 is built first
# if it is missing.
REVISION ?= base
HANDOFF_SOURCE := $(if $(filter b0,$(REVISION)),$(B0_DIR),$(BUILD_DIR))
HANDOFF_DIR := $(BUILD_ROOT)/handoff/$(REVISION)/$(LEVEL)
HANDOFF_STAMP := $(BUILD_ROOT)/handoff/stamps/$(REVISION)_$(LEVEL)
HANDOFF_LOG := $(BUILD_ROOT)/handoff/logs/$(REVISION)_$(LEVEL)
HANDOFF_SUFFIX := $(if $(filter b0,$(REVISION)),_b0)
HANDOFF_FUNC_SDC := constraints/$(LEVEL)$(HANDOFF_SUFFIX).func.sdc
HANDOFF_PART_VIEWS := $(if $(filter niu_top,$(LEVEL)),$(foreach part,$(PARTITIONS), \
  $(foreach corner,SS FF TT,$(BUILD_ROOT)/$(part)$(HANDOFF_SUFFIX)/views/$(part)_$(corner).lib)))
HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/$(LEVEL),.gds .odb .v .lef _SS.lib _TT.lib _FF.lib \
  _SS.spef _TT.spef _FF.spef .func.sdc .shift.sdc)

$(HANDOFF_STAMP): $(if $(filter b0,$(REVISION)),$(B0_DIR)/6_final.gds $(B0_DIR)/views/$(LEVEL).lef) FORCE
	$(call stamp,$(addprefix $(HANDOFF_SOURCE)/6_final,.odb .gds .v .spef) eco/views.tcl eco/mode_sdc.tcl \
	  $(B0_SDC) $(HANDOFF_PART_VIEWS))

# Copies of the finished level
$(HANDOFF_DIR)/$(LEVEL).gds: $(HANDOFF_STAMP)
	@mkdir -p $(@D)
	cp $(HANDOFF_SOURCE)/6_final.gds $@
$(HANDOFF_DIR)/$(LEVEL).odb: $(HANDOFF_STAMP)
	@mkdir -p $(@D)
	cp $(HANDOFF_SOURCE)/6_final.odb $@
$(HANDOFF_DIR)/$(LEVEL).v: $(HANDOFF_STAMP)
	@mkdir -p $(@D)
	cp $(HANDOFF_SOURCE)/6_final.v $@
$(HANDOFF_DIR)/$(LEVEL)_%.spef: $(HANDOFF_STAMP)
	@mkdir -p $(@D)
	cp $(HANDOFF_SOURCE)/6_final.spef $@

# Liberty of each corner in a session of its own, and the LEF once
$(HANDOFF_DIR)/$(LEVEL).lef: $(HANDOFF_STAMP) | $(LIBS)
	@mkdir -p $(@D) $(dir $(HANDOFF_LOG))
	@for corner in SS FF TT; do \
	   VIEW_DB=$(HANDOFF_SOURCE)/6_final.odb VIEW_SPEF=$(HANDOFF_SOURCE)/6_final.spef VIEW_SDC=$(HANDOFF_FUNC_SDC) \
	   VIEW_OUT=$(@D) CORNER=$$corner B0_VIEWS_ROOT=$(BUILD_ROOT) B0_VIEWS_SUFFIX=$(HANDOFF_SUFFIX) \
	   $(OPENROAD) -exit eco/views.tcl > $(HANDOFF_LOG)_views_$$corner.log 2>&1 \
	     || { tail -5 $(HANDOFF_LOG)_views_$$corner.log; echo "$(LEVEL) $(REVISION): views at $$corner failed"; rm -f $@; exit 1; }; \
	   echo "$(LEVEL) $(REVISION): wrote $(LEVEL)_$$corner.lib"; \
	 done
$(HANDOFF_DIR)/$(LEVEL)_%.lib: $(HANDOFF_DIR)/$(LEVEL).lef
	@test -f $@

# Constraints of each mode, as the timer read them on the finished level
$(HANDOFF_DIR)/$(LEVEL).%.sdc: $(HANDOFF_STAMP) | $(LIBS)
	@mkdir -p $(@D) $(dir $(HANDOFF_LOG))
	@VIEW_DB=$(HANDOFF_SOURCE)/6_final.odb VIEW_SPEF=$(HANDOFF_SOURCE)/6_final.spef \
	   VIEW_SDC=$(if $(filter func,$*),$(HANDOFF_FUNC_SDC),constraints/$(LEVEL).$*.sdc) VIEW_OUT=$@ \
	   B0_VIEWS_ROOT=$(BUILD_ROOT) B0_VIEWS_SUFFIX=$(HANDOFF_SUFFIX) \
	   $(OPENROAD) -exit eco/mode_sdc.tcl > $(HANDOFF_LOG)_sdc_$*.log 2>&1 \
	     || { tail -5 $(HANDOFF_LOG)_sdc_$*.log; echo "$(LEVEL) $(REVISION): $* constraints failed"; exit 1; }
	@echo "$(LEVEL) $(REVISION): wrote $(@F)"

handoff: $(HANDOFF_FILES)

# Both revisions of every level, partitions first
handoff-all:
	@for revision in base b0; do \
	   for level in niu_lane niu_engine niu_top; do \
	     $(MAKE) --no-print-directory handoff REVISION=$$revision LEVEL=$$level || exit 1; \
	   done; \
	 done
