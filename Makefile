TOP := dibba_rsc
LANES ?= 4
THREADS ?= 4
BUILD := build/$(TOP)

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules

include tools/tools.mk

RTL := $(sort $(wildcard rtl/*.v))
SDC := constraints/func.sdc constraints/shift.sdc
SDC_HELPER := /opt/signoff/sdc.tcl
FLOW_SHARED := $(filter-out flow/check_% $(wildcard flow/[0-9]*_*.tcl),$(wildcard flow/*.tcl flow/*.py))
SIGNOFF_CONFIG := signoff/$(TOP).toml
STAMPS := $(BUILD)/stamps

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
PLACED_DEF := $(BUILD)/placed.def
PLACED_NETLIST := $(BUILD)/placed.v
FINAL_DEF := $(BUILD)/final.def
GDS := $(BUILD)/$(TOP).gds
VIEWS_DIR := $(BUILD)/views
VIEWS := $(addprefix $(VIEWS_DIR)/$(TOP),.lef .v .spef _func.sdc _shift.sdc _slow.lib _typical.lib _fast.lib)

.PHONY: synth synth-units floorplan place cts route final gds views equivalence equivalence-synth bench early floorplan-check \
	ci signoff model-check chain clean FORCE

# content stamps
# A stamp holds a stage's settings and the sums of the files that it reads, and is rewritten only when these change.
# A stage depends on its stamp alone, so it reruns on new content and never on a newer date.
define stamp
$(shell mkdir -p $(@D))$(file >$@.next,$(2))
@sha256sum $(1) >> $@.next
@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

# synthesis
synth: $(SYNTH_NETLIST)

$(STAMPS)/synth: FORCE
	$(call stamp,$(RTL) tools/synth.tcl constraints/func.sdc $(SDC_HELPER),LANES=$(LANES) $(SYNTHESIZE) $(SYNTHESIS_VERSION))

$(SYNTH_NETLIST): $(STAMPS)/synth
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	env SYNTH_DIR=$(SYNTH_DIR) LANES=$(LANES) THREADS=$(THREADS) $(SYNTHESIZE) $(RTL) 2>&1 | tee $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/flavours.txt

# The same synthesis with each unit kept as a module, for the cell count by unit only.
UNITS := rsc_ingest rsc_symbol_buffer rsc_regen rsc_tap_array rsc_window rsc_egress rsc_sequencer rsc_reg_port \
	rsc_reset_sync
synth-units:
	rm -rf $(BUILD)/synth_units
	env SYNTH_DIR=$(BUILD)/synth_units LANES=$(LANES) THREADS=$(THREADS) SYNTH_UNITS="$(UNITS)" \
		$(SYNTHESIZE) $(RTL) > $(BUILD)/synth_units.log 2>&1
	cat $(BUILD)/synth_units/cells_by_module.txt

# layout
# Every numbered script in flow/ is a stage. In the order of its number each reads the database of the one before
# (the first reads the netlist) and writes its own database and DEF under $(BUILD). The targets stop at the last
# stage of their step, found by name, and the placed and final layouts are copied to names that do not change.
STAGE_SCRIPTS := $(filter-out %_gds.tcl %_views.tcl,$(wildcard flow/[0-9]*_*.tcl))
STAGES := $(shell printf '%s\n' $(basename $(notdir $(STAGE_SCRIPTS))) | sort -n)
last_stage = $(lastword $(filter $(1),$(STAGES)))
FLOORPLAN_STAGE := $(call last_stage,%_floorplan %_pdn %_scan_swap)
PLACE_STAGE := $(call last_stage,%_global_place %_scan_stitch)
CTS_STAGE := $(call last_stage,%_detail_place %_cts)
ROUTE_STAGE := $(call last_stage,%_route)
FINAL_STAGE := $(call last_stage,%_final)

LAYOUT_ENV = env BUILD=$(BUILD) NETLIST=$(SYNTH_NETLIST) SDC=constraints/func.sdc SHIFT_SDC=constraints/shift.sdc \
	THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR)

# $(1) script, $(2) the file that it reads, $(3) the files that it writes
define layout_step
$(STAMPS)/$(basename $(notdir $(1))): FORCE $(2)
	$$(call stamp,$(2) $(1) $$(FLOW_SHARED) $$(SDC) $$(SDC_HELPER),$$(LAYOUT_ENV) $$(LAYOUT) $$(LAYOUT_VERSION))

$(3) &: $(STAMPS)/$(basename $(notdir $(1)))
	mkdir -p $(BUILD)/logs
	$$(LAYOUT_ENV) $$(LAYOUT) -log $(BUILD)/logs/$(basename $(notdir $(1))).log $(1)
endef

previous :=
$(foreach stage,$(STAGES),\
	$(eval $(call layout_step,flow/$(stage).tcl,$(if $(previous),$(BUILD)/$(previous).odb,$(SYNTH_NETLIST)),\
		$(BUILD)/$(stage).odb $(BUILD)/$(stage).def))\
	$(eval previous := $(stage)))

GDS_SCRIPT := $(wildcard flow/*_gds.tcl)
VIEWS_SCRIPT := $(wildcard flow/*_views.tcl)
$(if $(GDS_SCRIPT),$(eval $(call layout_step,$(GDS_SCRIPT),$(BUILD)/$(FINAL_STAGE).def,$(GDS))))
$(if $(VIEWS_SCRIPT),$(eval $(call layout_step,$(VIEWS_SCRIPT),$(BUILD)/$(FINAL_STAGE).odb $(GDS),$(VIEWS))))

# The stage writes its netlist beside its database, so one older than the database is stale.
$(BUILD)/%.v: $(BUILD)/%.odb
	@test -f $@ -a ! $< -nt $@ || { echo "$@: the stage wrote no netlist with its database"; exit 1; }

missing-%:
	@echo "flow/ has no script for the $* step"
	@exit 1

stage_or_missing = $(if $(1),$(BUILD)/$(1).$(3),missing-$(2))

$(PLACED_DEF): $(call stage_or_missing,$(PLACE_STAGE),place,def)
	cp $< $@

$(PLACED_NETLIST): $(call stage_or_missing,$(PLACE_STAGE),place,v)
	cp $< $@

$(FINAL_DEF): $(call stage_or_missing,$(FINAL_STAGE),final,def)
	cp $< $@

floorplan: $(call stage_or_missing,$(FLOORPLAN_STAGE),floorplan,odb)
place: $(PLACED_DEF) $(PLACED_NETLIST)
cts: $(call stage_or_missing,$(CTS_STAGE),cts,odb)
route: $(call stage_or_missing,$(ROUTE_STAGE),route,odb)
final: $(FINAL_DEF)
gds: $(if $(GDS_SCRIPT),$(GDS),missing-gds)
views: $(if $(VIEWS_SCRIPT),$(VIEWS),missing-views)

floorplan-check: $(PLACED_DEF)
	$(LAYOUT_ENV) PLACED=$(BUILD)/$(PLACE_STAGE).odb $(LAYOUT) -log $(BUILD)/logs/check_floorplan.log \
		flow/check_floorplan.tcl

# equivalence
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder and reads
# copies one folder below. The scan outputs, which the RTL ties low, are taken off both designs.
# $(1) name, $(2) netlist
define equivalence
$(STAMPS)/$(1): FORCE $(2) $(SYNTH_NETLIST)
	$$(call stamp,$$(RTL) $(2) $$(SYNTH_NETLIST) tools/equivalence.yaml tools/drop_ports.py,$$(REFERENCE_WITHOUT_SCAN) $$(EQUIVALENCE_JOB) $$(EQUIVALENCE) $$(EQUIVALENCE_VERSION))

$(BUILD)/$(1)/equivalent: $(STAMPS)/$(1)
	rm -rf $(BUILD)/$(1)
	mkdir -p $(BUILD)/$(1)/in
	$$(REFERENCE_WITHOUT_SCAN) --findings $(BUILD)/$(1)/in/reference.findings -o $(BUILD)/$(1)/in/reference.v $$(RTL)
	$$(WITHOUT_SCAN_OUTPUTS) < $(2) > $(BUILD)/$(1)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(BUILD)/$(1)/in/stages
	$$(EQUIVALENCE_JOB) > $(BUILD)/$(1)/job.yaml
	cd "$$$$(realpath $(BUILD)/$(1))" && $$(EQUIVALENCE)
	touch $$@
endef

$(eval $(call equivalence,equivalence,$(PLACED_NETLIST)))
$(eval $(call equivalence,equivalence_synth,$(SYNTH_NETLIST)))

equivalence: $(BUILD)/equivalence/equivalent
equivalence-synth: $(BUILD)/equivalence_synth/equivalent

# sign-off
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

ci: bench place equivalence early floorplan-check

signoff: $(GDS) $(FINAL_DEF) $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CONFIG)

# model and long tests
model-check:
	python3 model/test_model.py

# The chain plays the slot-1 DMRS, the SRS and the next subframe's DMRS and measures each turnaround, far beyond the
# bench's time limit.
chain:
	sh scripts/run_chain.sh

clean:
	rm -rf $(BUILD)

FORCE:
