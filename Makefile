TOP := dibba_rsc
LANES ?= 4
THREADS ?= 4
# A speed grade builds from its own folder under grades/ and into a build folder of its own, while every rule below
# keeps its meaning. With no grade named this is the 1,105.92 MHz grade, release 1.2.1.
GRADE ?=
BUILD := build/$(TOP)$(if $(GRADE),_$(GRADE))

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules

include tools/tools.mk

RTL := $(sort $(wildcard rtl/*.v))
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
SIGNOFF_CONFIG := signoff/$(TOP).toml
SYNTH_ENV :=
GRADE_ENV :=
GRADE_FILES :=
GRADE_SYNTH_FILES :=
GRADE_STAGES :=
MASK_LIST_ARGS :=
PROFILE_MUTANTS_ENV :=
RESET_X_ENV :=
# the design file, whose RTL and bench defines the own benches take
DESIGN_FILE := design.json
CHAIN_ENV := WORK=build/chain
ECO_CELLS_ENV :=
HOLD_ENDS_GRADE :=
SPARES_PATCH_ARGS = --patch $(RELEASE_ECO)/patch.txt
METAL_CHECK_ARGS = --expect-connections $(RELEASE_ECO)/connections.txt
# the stock kit, from which a kit release is made
STOCK_PLATFORM_DIR := $(PLATFORM_DIR)
KIT_ECO ?= build/kit_eco
BANNED_CELLS := $(KIT_ECO)/banned_cells.txt
ifneq ($(GRADE),)
include flow/$(GRADE)/grade.mk
endif
SDC := $(FUNC_SDC) $(SHIFT_SDC)
SDC_HELPER := /opt/signoff/sdc.tcl
# the Python that has the klayout module
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
FLOW_SHARED := $(filter-out flow/check_% flow/report_% flow/picture.tcl flow/views%.tcl $(wildcard flow/[0-9]*_*.tcl),$(wildcard flow/*.tcl flow/*.py))
STAMPS := $(BUILD)/stamps

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
PLACED_DEF := $(BUILD)/placed.def
PLACED_NETLIST := $(BUILD)/placed.v
FINAL_DEF := $(BUILD)/final.def
GDS := $(BUILD)/$(TOP).gds

.PHONY: synth synth-units floorplan place cts route final gds views picture picture-spares picture-eco picture-release equivalence equivalence-synth bench sram-gate sram-capture early floorplan-check \
	ci signoff kit-release eco signoff-eco check-eco compare-release model-check chain clean FORCE

# content stamps
# A stamp holds a stage's settings and the sums of the files that it reads, and is rewritten only when these change.
# A stage depends on its stamp alone, so it reruns on new content and never on a newer date.
define stamp
$(shell mkdir -p $(@D))$(file >$@.next,$(2))
@sha256sum $(1) >> $@.next
@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

# base RTL
# rtl/ holds release 1.2.1, a metal-only ECO on release 1.2. The base layouts are release 1.2's, rebuilt from release
# 1.2's RTL, which is rtl/ with the ECO's RTL patch taken back.
RELEASE_ECO ?= eco/release_1_2_1
BASE_RTL := $(addprefix $(BUILD)/base/,$(RTL))

# release 1.2.1's builds, named here because rules below take them as prerequisites, which make expands when it reads
# the rule
RELEASE_REVISION ?= 0x02
RELEASE_BUILD ?= build/$(TOP)_1_2_1
RELEASE_ECO_BUILD ?= build/$(TOP)_eco_1_2_1
RELEASE_SYNTH_DIR := $(RELEASE_BUILD)/synth
RELEASE_SYNTH := $(RELEASE_SYNTH_DIR)/$(TOP).v
RELEASE_DEF := $(RELEASE_BUILD)/3_metal_eco.def
RELEASE_GDS := $(RELEASE_BUILD)/$(TOP).gds
RELEASE_ECO_DEF := $(RELEASE_ECO_BUILD)/3_metal_eco.def
RELEASE_ECO_GDS := $(RELEASE_ECO_BUILD)/$(TOP).gds

$(STAMPS)/base_rtl: FORCE
	$(call stamp,$(RTL) $(RELEASE_ECO)/rtl.patch,)

$(BASE_RTL) &: $(STAMPS)/base_rtl
	rm -rf $(BUILD)/base
	mkdir -p $(BUILD)/base/rtl
	cp $(RTL) $(BUILD)/base/rtl/
	patch -R -s -d $(BUILD)/base -p1 < $(RELEASE_ECO)/rtl.patch

# synthesis
synth: $(SYNTH_NETLIST)

SYNTH_RTL ?= $(BASE_RTL)

$(STAMPS)/synth: FORCE $(SYNTH_RTL) $(GRADE_SYNTH_FILES)
	$(call stamp,$(SYNTH_RTL) tools/synth.tcl $(FUNC_SDC) $(SDC_HELPER) $(GRADE_SYNTH_FILES),$(if $(SYNTH_ENV),$(SYNTH_ENV) )LANES=$(LANES) $(SYNTHESIZE) \
		$(SYNTHESIS_VERSION))

$(SYNTH_NETLIST): $(STAMPS)/synth
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	env $(if $(SYNTH_ENV),$(SYNTH_ENV) )SYNTH_DIR=$(SYNTH_DIR) LANES=$(LANES) THREADS=$(THREADS) $(SYNTHESIZE) $(SYNTH_RTL) 2>&1 | \
		tee $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/flavours.txt

# The same synthesis with each unit kept as a module, for the cell count by unit only.
UNITS := rsc_ingest rsc_symbol_buffer rsc_regen rsc_tap_array rsc_window rsc_egress rsc_sequencer rsc_reg_port \
	rsc_reset_sync
synth-units:
	rm -rf $(BUILD)/synth_units
	env $(if $(SYNTH_ENV),$(SYNTH_ENV) )SYNTH_DIR=$(BUILD)/synth_units LANES=$(LANES) THREADS=$(THREADS) \
		SYNTH_UNITS="$(UNITS)" $(SYNTHESIZE) $(RTL) > $(BUILD)/synth_units.log 2>&1
	cat $(BUILD)/synth_units/cells_by_module.txt

# layout
# Every numbered script in flow/ is a stage. In the order of its number each reads the database of the one before
# (the first reads the netlist) and writes its own database and DEF under $(BUILD). The targets stop at the last
# stage of their step, found by name, and the placed and final layouts are copied to names that do not change.
# A grade's own stage of the same name replaces the shared one.
STAGE_SCRIPTS := $(filter-out %_gds.tcl,$(wildcard flow/[0-9]*_*.tcl))
STAGE_SCRIPTS := $(filter-out $(addprefix flow/,$(notdir $(GRADE_STAGES))),$(STAGE_SCRIPTS)) $(GRADE_STAGES)
STAGES := $(shell printf '%s\n' $(basename $(notdir $(STAGE_SCRIPTS))) | sort -n)
stage_script = $(filter %/$(1).tcl,$(STAGE_SCRIPTS))
last_stage = $(lastword $(filter $(1),$(STAGES)))
FLOORPLAN_STAGE := $(call last_stage,%_floorplan %_pdn %_scan_swap)
PLACE_STAGE := $(call last_stage,%_global_place %_scan_stitch %_detail_place)
CTS_STAGE := $(call last_stage,%_cts)
ROUTE_STAGE := $(call last_stage,%_route)
FINAL_STAGE := $(call last_stage,%_final)

LAYOUT_ENV = env $(if $(GRADE_ENV),$(GRADE_ENV) )BUILD=$(BUILD) NETLIST=$(SYNTH_NETLIST) SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) \
	THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) CTS_ARGS="$(CTS_ARGS)"

# $(1) script, $(2) the file that it reads, $(3) the files that it writes
define layout_step
$(STAMPS)/$(basename $(notdir $(1))): FORCE $(2)
	$$(call stamp,$(2) $(1) $$(FLOW_SHARED) $$(SDC) $$(SDC_HELPER) $$(GRADE_FILES),$$(LAYOUT_ENV) $$(LAYOUT) $$(LAYOUT_VERSION))

$(3) &: $(STAMPS)/$(basename $(notdir $(1)))
	mkdir -p $(BUILD)/logs
	$$(LAYOUT_ENV) $$(LAYOUT) -log $(BUILD)/logs/$(basename $(notdir $(1))).log $(1)
endef

previous :=
$(foreach stage,$(STAGES),\
	$(eval $(call layout_step,$(call stage_script,$(stage)),$(if $(previous),$(BUILD)/$(previous).odb,$(SYNTH_NETLIST)),\
		$(BUILD)/$(stage).odb $(BUILD)/$(stage).def))\
	$(eval previous := $(stage)))

GDS_SCRIPT := $(wildcard flow/*_gds.tcl)
$(if $(GDS_SCRIPT),$(eval $(call layout_step,$(GDS_SCRIPT),$(BUILD)/$(FINAL_STAGE).def,$(GDS))))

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

# The picture of the routed layout in doc/ is drawn from the final DEF, a grade's under its own name.
picture: $(FINAL_DEF)
	env PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(FINAL_DEF) PNG=doc/layout$(if $(GRADE),_$(GRADE)).png $(PICTURE) \
		flow/picture.tcl

# The spare groups, highlighted over the final layout.
picture-spares: $(FINAL_DEF)
	env DEF=$(FINAL_DEF) PNG=$(BUILD)/layout_plain.png HIGHLIGHT="spare_*" HIGHLIGHT_PNG=doc/layout_spares.png \
		$(PICTURE) flow/picture.tcl

# A release's cells and changed nets, over its routed layout around the cells that it uses: for release 1.2.1 the two
# spare groups, whose nets and cells the patch's connections name.
RELEASE_AREA ?= 110 165 185 266
RELEASE_PICTURE ?= doc/layout_1_2_1.png
RELEASE_NETS ?= $$(awk '$$1 == "connect" { print $$4 }' $(RELEASE_ECO)/patch.txt | sort -u)
RELEASE_CELLS ?= $$(awk '$$1 == "connect" { print $$2 }' $(RELEASE_ECO)/patch.txt | sort -u)
picture-release: $(RELEASE_DEF)
	env DEF=$(RELEASE_DEF) PNG=$(RELEASE_BUILD)/layout_plain.png ECO_PNG=$(RELEASE_PICTURE) ECO_AREA="$(RELEASE_AREA)" \
		ECO_NETS="$(RELEASE_NETS)" ECO_CELLS="$(RELEASE_CELLS)" \
		$(PICTURE) flow/picture.tcl

picture-eco: $(ECO_DEF)
	env DEF=$(ECO_DEF) PNG=doc/layout_eco.png PLATFORM_DIR=$(KIT_ECO) $(PICTURE) flow/picture.tcl

floorplan-check: $(PLACED_DEF)
	$(LAYOUT_ENV) PLACED=$(BUILD)/$(PLACE_STAGE).odb $(LAYOUT) -log $(BUILD)/logs/check_floorplan.log \
		flow/check_floorplan.tcl

# equivalence
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder and reads
# copies one folder below. The scan outputs, which the RTL ties low, are taken off both designs.
# $(1) name, $(2) netlist, $(3) RTL, $(4) synthesis folder of the RTL, whose stages guide the proof
define equivalence
$(STAMPS)/$(1): FORCE $(2) $(4)/$(TOP).v $(3)
	$$(call stamp,$(3) $(2) $(4)/$(TOP).v tools/equivalence.yaml tools/drop_ports.py,$$(REFERENCE_WITHOUT_SCAN) $$(EQUIVALENCE_JOB) $$(EQUIVALENCE) $$(EQUIVALENCE_VERSION))

$(BUILD)/$(1)/equivalent: $(STAMPS)/$(1)
	rm -rf $(BUILD)/$(1)
	mkdir -p $(BUILD)/$(1)/in
	$$(REFERENCE_WITHOUT_SCAN) --findings $(BUILD)/$(1)/in/reference.findings -o $(BUILD)/$(1)/in/reference.v $(3)
	$$(WITHOUT_SCAN_OUTPUTS) < $(2) > $(BUILD)/$(1)/in/netlist.v
	cp -r $(4)/stages $(BUILD)/$(1)/in/stages
	$$(EQUIVALENCE_JOB) > $(BUILD)/$(1)/job.yaml
	cd "$$$$(realpath $(BUILD)/$(1))" && $$(EQUIVALENCE)
	touch $$@
endef

$(eval $(call equivalence,equivalence,$(PLACED_NETLIST),$(SYNTH_RTL),$(SYNTH_DIR)))
$(eval $(call equivalence,equivalence_synth,$(SYNTH_NETLIST),$(SYNTH_RTL),$(SYNTH_DIR)))

equivalence: $(BUILD)/equivalence/equivalent
equivalence-synth: $(BUILD)/equivalence_synth/equivalent

# sign-off
# Each partial run gets its own folder, since a run empties the folder it writes.
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff_bench

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff_early

# The SRAM wrapper's clock gate, on the wrapper and on five broken copies of it.
sram-gate:
	env SIMULATE="$(SIMULATE)" sh scripts/sram_gate.sh $(BUILD)/sram_gate

# Each capture of SRAM read data in the top-level bench, on the RTL and on two copies that take it a cycle late.
sram-capture:
	env SIMULATE="$(SIMULATE)" DESIGN=$(DESIGN_FILE) sh scripts/sram_capture.sh $(BUILD)/sram_capture

ci: model-check chain bench sram-gate sram-capture profile-mutants id-cross place equivalence early floorplan-check \
	netlist-check fast-ci-grade

# The whole sign-off runs the model checks and the turnaround test, rebuilds release 1.2's two base layouts from the
# sources and checks them against release 1.2's, applies release 1.2.1's metal-only ECO to each, and runs the command,
# the own checks and the views on each ECO'd layout. Every step runs, and the target fails after the last one when any
# step failed.
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=
SIGNOFF_STEPS ?= model-check chain profile-mutants base-check hold-ends signoff-release own-checks signoff-eco own-checks-eco \
	equivalence-release views-base views views-eco views-compare
.PHONY: signoff-release own-checks-eco signoff-steps
signoff-steps:
	failed=""; for step in $(SIGNOFF_STEPS); do \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# Both grades are signed off side by side, each by a make of its own over its own build folders, once the released
# kit that both read is made. The grade's log follows the 1,105.92 MHz grade's, and the comparison of the grades'
# abstracts, which needs both, comes last.
ifeq ($(GRADE),)
signoff:
	$(MAKE) --no-print-directory kit-release
	mkdir -p build
	$(MAKE) --no-print-directory -j1 fast-signoff-steps > build/$(TOP)_fast.signoff.log 2>&1 & fast=$$!; \
	base=0; $(MAKE) --no-print-directory -j1 signoff-steps || base=$$?; \
	grade=0; wait $$fast || grade=$$?; \
	cat build/$(TOP)_fast.signoff.log; \
	compare=0; $(MAKE) --no-print-directory fast-views-grade-compare || compare=$$?; \
	if [ $$base -ne 0 ] || [ $$grade -ne 0 ] || [ $$compare -ne 0 ]; then \
		echo "make signoff: failed: 1,105.92 MHz grade $$base, 1,228.8 MHz grade $$grade, abstracts $$compare"; exit 1; \
	fi; \
	echo "make signoff: both grades passed every step"
endif

signoff-release: $(RELEASE_GDS) $(RELEASE_DEF) $(RELEASE_SYNTH) $(FINAL_DEF)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# own checks
# The sign-off command neither flushes the scan chains nor runs the four-state reset simulation, and it leaves some
# targets unmeasured, so these checks cover them, on each design. All run, and any one that fails fails the target.
FINAL_NETLIST := $(call stage_or_missing,$(FINAL_STAGE),final,v)
CHAIN_REPORT := $(BUILD)/reports/$(call last_stage,%_scan_stitch).chains.rpt
CELL_LIBERTY := $(filter-out %/fakeram7_256x256.lib,$(LIBERTY))
CELL_LEFS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram7_256x256.lef

# $(1) suffix of the targets, $(2) build folder, $(3) final stage, $(4) final DEF, $(5) kit, $(6) synthesized netlist,
# $(7) the design's sign-off folder, $(8) further checks
define own_checks
.PHONY: scan-shift$(1) reset-x$(1) targets-check$(1) crossing-paths$(1) sram-clocks$(1) eco-cells$(1) spares-check$(1) \
	own-checks$(1)
scan-shift$(1): $(2)/$(3).v
	env SIMULATE="$$(SIMULATE)" sh scripts/scan_shift.sh $(2)/$(3).v $$(CHAIN_REPORT) $(2)/scan_shift \
		$$(patsubst $$(PLATFORM_DIR)/%,$(5)/%,$$(CELL_LIBERTY))

reset-x$(1): $(2)/$(3).v $$(RELEASE_RTL)
	env SIMULATE="$$(SIMULATE)" RANDOM_START="$$(RANDOM_START)" DESIGN=$$(DESIGN_FILE) $$(RESET_X_ENV) sh scripts/reset_x.sh \
		$(2)/reset_x \
		$(2)/$(3).v $$(patsubst $$(PLATFORM_DIR)/%,$(5)/%,$$(CELL_LIBERTY))

targets-check$(1): $(4) $(6)
	mkdir -p $(2)/logs
	python3 scripts/check_targets.py $(4) env $$(if $$(GRADE_ENV),$$(GRADE_ENV) )BUILD=$(2) NETLIST=$(6) PLATFORM_DIR=$(5) THREADS=$$(THREADS) \
		PLACED=$(4) $$(LAYOUT) -log $(2)/logs/check_targets.log flow/check_floorplan.tcl

# The crossing report is the sign-off's, so this check follows a whole run.
crossing-paths$(1): $(2)/$(3).odb
	mkdir -p $(2)/logs $(2)/reports
	env $$(if $$(GRADE_ENV),$$(GRADE_ENV) )BUILD=$(2) PLATFORM_DIR=$(5) THREADS=$$(THREADS) SDC=$$(FUNC_SDC) STAGE=$(3) \
		CROSSINGS=$(7)/crossings/crossings.tsv REPORT=$(2)/reports/crossing_paths.rpt \
		$$(LAYOUT) -log $(2)/logs/crossing_paths.log flow/check_crossing_paths.tcl

# The SRAM clocks at each corner, on the sign-off's parasitics, so this report follows a whole run too.
sram-clocks$(1): $(2)/$(3).odb
	mkdir -p $(2)/logs $(2)/reports
	for corner in slow typical fast; do \
		tag=$$$$(echo $$$$corner | sed 's/slow/SS/; s/typical/TT/; s/fast/FF/'); \
		env $$(if $$(GRADE_ENV),$$(GRADE_ENV) )BUILD=$(2) PLATFORM_DIR=$(5) THREADS=$$(THREADS) SDC=$$(FUNC_SDC) STAGE=$(3) \
			CORNER=$$$$corner \
			SPEF=$(7)/parasitics/$$$$tag.spef REPORT=$(2)/reports/sram_clocks_$$$$tag.rpt \
			$$(LAYOUT) -log $(2)/logs/sram_clocks_$$$$tag.log flow/report_sram_clocks.tcl || exit 1; \
	done

# The clock and the slack of the cells that the ECO's patch connects, at each corner, on the sign-off's parasitics.
eco-cells$(1): $(2)/$(3).odb
	mkdir -p $(2)/logs $(2)/reports
	for corner in slow typical fast; do \
		tag=$$$$(echo $$$$corner | sed 's/slow/SS/; s/typical/TT/; s/fast/FF/'); \
		env $$(if $$(GRADE_ENV),$$(GRADE_ENV) )BUILD=$(2) PLATFORM_DIR=$(5) THREADS=$$(THREADS) SDC=$$(FUNC_SDC) STAGE=$(3) \
			CORNER=$$$$corner \
			SPEF=$(7)/parasitics/$$$$tag.spef PATCH=$$(RELEASE_ECO)/patch.txt $$(ECO_CELLS_ENV) \
			REPORT=$(2)/reports/eco_cells_$$$$tag.rpt \
			$$(LAYOUT) -log $(2)/logs/eco_cells_$$$$tag.log flow/report_eco_cells.tcl || exit 1; \
	done

# The spare groups and the revision cells of the ECO provisions, on the final DEF and netlist, with the spares that
# the patch connects in use.
spares-check$(1): $(4) $(2)/$(3).v
	mkdir -p $(2)/reports
	python3 scripts/check_spares.py --def $(4) --netlist $(2)/$(3).v --settings flow/settings.tcl \
		$$(SPARES_PATCH_ARGS) --revision $$(RELEASE_REVISION) \
		$$(addprefix --lef ,$$(patsubst $$(PLATFORM_DIR)/%,$(5)/%,$$(CELL_LEFS))) | tee $(2)/reports/spares_check.rpt

own-checks$(1):
	failed=0; for check in scan-shift$(1) reset-x$(1) targets-check$(1) crossing-paths$(1) sram-clocks$(1) spares-check$(1) \
		$(8); do \
		$$(MAKE) --no-print-directory $$$$check || failed=1; \
	done; \
	exit $$$$failed
endef

# release comparison
# A later release keeps release 1.0's outline, macros, pins and power grid, so that the chip top needs no change.
# REFERENCE is the build folder of release 1.0, made from its own commit with make views; the final DEFs, the pin
# orders and the LEF abstracts must be equal.
# A grade is compared with its own final layout and views.
REFERENCE ?=
COMPARED_DEF := $(if $(GRADE),$(FINAL_DEF),$(RELEASE_DEF))
COMPARED_BUILD := $(if $(GRADE),$(BUILD),$(RELEASE_BUILD))
compare-release: $(COMPARED_DEF) $(if $(GRADE),views-base,views)
	test -n "$(REFERENCE)" || { echo "compare-release: REFERENCE is not set"; exit 1; }
	python3 scripts/check_eco.py $(REFERENCE)/final.def $(COMPARED_DEF)
	python3 scripts/pin_order.py $(REFERENCE)/final.def --compare $(COMPARED_DEF)
	cmp $(REFERENCE)/views/$(TOP).pins.csv $(COMPARED_BUILD)/views/$(TOP).pins.csv
	cmp $(REFERENCE)/views/$(TOP).lef $(COMPARED_BUILD)/views/$(TOP).lef
	echo "compare-release: the layout, pin order and LEF equal those of $(REFERENCE)"

# kit-update eco
# The late kit release is applied to a copy of the kit outside the repository, and the eco runs on a copy of the
# frozen final database, so the frozen flow above stays as it is and still builds its own database. The copy holds
# the frozen DEF and synthesized netlist too, as the start and reference of the eco's sign-off.
ECO_BUILD ?= build/$(TOP)_eco
FROZEN_ODB ?= $(call stage_or_missing,$(FINAL_STAGE),final,odb)
FROZEN_DEF ?= $(FINAL_DEF)
FROZEN_SYNTH ?= $(SYNTH_NETLIST)
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_FROZEN := $(ECO_BUILD)/frozen.odb $(ECO_BUILD)/frozen.def $(ECO_BUILD)/synth.v
ECO_DEF := $(ECO_BUILD)/1_kit_eco.def
ECO_GDS := $(ECO_BUILD)/$(TOP).gds
ECO_SIGNOFF_CONFIG := signoff/$(TOP)_eco.toml
KIT_FILES = $(sort $(wildcard $(STOCK_PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*.lib*) $(STOCK_PLATFORM_DIR)/setRC.tcl \
	$(STOCK_PLATFORM_DIR)/rcx_patterns.rules $(wildcard $(STOCK_PLATFORM_DIR)/lef/asap7_tech_*.lef))
ECO_ENV = env BUILD=$(ECO_BUILD) SDC=constraints/func.sdc SHIFT_SDC=constraints/shift.sdc THREADS=$(THREADS) \
	PLATFORM_DIR=$(KIT_ECO)

kit-release: $(BANNED_CELLS)

# A grade reads the released kit as it stands, so that no second make rewrites it while the first reads it.
ifeq ($(GRADE),)
$(ECO_STAMPS)/kit_release: FORCE
	$(call stamp,scripts/kit_release.py $(KIT_FILES),--kit $(STOCK_PLATFORM_DIR) --out $(KIT_ECO))

$(BANNED_CELLS): $(ECO_STAMPS)/kit_release
	python3 scripts/kit_release.py --kit $(STOCK_PLATFORM_DIR) --out $(KIT_ECO) --jobs $(THREADS)
endif

$(ECO_STAMPS)/frozen: FORCE $(FROZEN_ODB) $(FROZEN_DEF) $(FROZEN_SYNTH)
	$(call stamp,$(FROZEN_ODB) $(FROZEN_DEF) $(FROZEN_SYNTH),)

$(ECO_FROZEN) &: $(ECO_STAMPS)/frozen
	cp $(FROZEN_ODB) $(ECO_BUILD)/frozen.odb
	cp $(FROZEN_DEF) $(ECO_BUILD)/frozen.def
	cp $(FROZEN_SYNTH) $(ECO_BUILD)/synth.v

# The stamp of the release stands for the whole copy of the kit.
$(ECO_STAMPS)/1_kit_eco: FORCE $(ECO_BUILD)/frozen.odb $(BANNED_CELLS)
	$(call stamp,$(ECO_BUILD)/frozen.odb $(ECO_STAMPS)/kit_release $(BANNED_CELLS) eco/1_kit_eco.tcl $(FLOW_SHARED) $(SDC) \
		$(SDC_HELPER),$(ECO_ENV) $(ECO_LAYOUT) $(LAYOUT_VERSION))

$(ECO_BUILD)/1_kit_eco.odb $(ECO_DEF) $(ECO_BUILD)/1_kit_eco.v &: $(ECO_STAMPS)/1_kit_eco
	mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	$(ECO_ENV) $(ECO_LAYOUT) $(ECO_BUILD)/logs/1_kit_eco.log eco/1_kit_eco.tcl

$(ECO_STAMPS)/2_gds: FORCE $(ECO_DEF)
	$(call stamp,$(ECO_DEF) eco/2_gds.tcl flow/gds_merge.py flow/settings.tcl,$(ECO_ENV) $(ECO_LAYOUT) $(LAYOUT_VERSION))

$(ECO_GDS): $(ECO_STAMPS)/2_gds
	$(ECO_ENV) $(ECO_LAYOUT) $(ECO_BUILD)/logs/2_gds.log eco/2_gds.tcl

$(ECO_STAMPS)/check: FORCE $(ECO_DEF) $(ECO_BUILD)/frozen.def $(BANNED_CELLS)
	$(call stamp,$(ECO_DEF) $(ECO_BUILD)/frozen.def $(BANNED_CELLS) scripts/check_eco.py,)

$(ECO_BUILD)/reports/check_eco.rpt: $(ECO_STAMPS)/check
	python3 scripts/check_eco.py --banned $(BANNED_CELLS) $(ECO_BUILD)/frozen.def $(ECO_DEF) | tee $@

eco: $(ECO_GDS) $(ECO_BUILD)/reports/check_eco.rpt

check-eco: $(ECO_BUILD)/reports/check_eco.rpt

# release 1.2.1
# A metal-only ECO patches a release's routed database. RELEASE_ECO holds the change twice: as a patch of the RTL,
# which the base RTL above takes back, and as the patch of spare and revision connections that makes it in metal. It
# is applied to both layouts of release 1.2, the block's own and the kit-update ECO, and each ECO'd layout is signed
# off against the netlist of rtl/ with its own base's layers kept.

# A release whose RTL patch is not yet in rtl/ takes rtl/ with the patch applied, in a copy in its build folder.
RELEASE_RTL ?= $(RTL)
RELEASE_SYNTH_ENV ?=
ifneq ($(RELEASE_RTL),$(RTL))
$(RELEASE_BUILD)/stamps/rtl: FORCE
	$(call stamp,$(RTL) $(RELEASE_ECO)/rtl.patch,)

$(RELEASE_RTL) &: $(RELEASE_BUILD)/stamps/rtl
	rm -rf $(RELEASE_BUILD)/rtl
	mkdir -p $(RELEASE_BUILD)/rtl
	cp $(RTL) $(RELEASE_BUILD)/rtl/
	patch -s -d $(RELEASE_BUILD) -p1 < $(RELEASE_ECO)/rtl.patch
endif

.PHONY: release-rtl
release-rtl: $(RELEASE_RTL)

$(RELEASE_BUILD)/stamps/synth: FORCE $(RELEASE_RTL)
	$(call stamp,$(RELEASE_RTL) tools/synth.tcl $(FUNC_SDC) $(SDC_HELPER)$(if $(GRADE), $(GRADE_SYNTH_FILES)),$(if \
		$(RELEASE_SYNTH_ENV),$(RELEASE_SYNTH_ENV) )LANES=$(LANES) $(SYNTHESIZE) $(SYNTHESIS_VERSION))

$(RELEASE_SYNTH): $(RELEASE_BUILD)/stamps/synth
	rm -rf $(RELEASE_SYNTH_DIR)
	mkdir -p $(RELEASE_SYNTH_DIR)
	env $(if $(RELEASE_SYNTH_ENV),$(RELEASE_SYNTH_ENV) )SYNTH_DIR=$(RELEASE_SYNTH_DIR) LANES=$(LANES) THREADS=$(THREADS) \
		$(SYNTHESIZE) $(RELEASE_RTL) > $(RELEASE_SYNTH_DIR)/synth.log 2>&1

# $(1) suffix of the targets, $(2) build folder, $(3) base database, $(4) base DEF, $(5) base GDS, $(6) kit
define metal_eco
$(2)/stamps/3_metal_eco: FORCE $(3)
	$$(call stamp,$(3) $$(RELEASE_ECO)/patch.txt eco/3_metal_eco.tcl $$(FLOW_SHARED) $$(SDC) $$(SDC_HELPER),\
		$$(if $$(GRADE_ENV),$$(GRADE_ENV) )BUILD=$(2) START=$(3) PLATFORM_DIR=$(6) THREADS=$$(THREADS) $$(LAYOUT) $$(LAYOUT_VERSION))

$(2)/3_metal_eco.odb $(2)/3_metal_eco.def $(2)/3_metal_eco.v &: $(2)/stamps/3_metal_eco
	mkdir -p $(2)/logs $(2)/reports
	env $$(if $$(GRADE_ENV),$$(GRADE_ENV) )BUILD=$(2) START=$(3) PATCH=$$(RELEASE_ECO)/patch.txt SDC=$$(FUNC_SDC) \
		SHIFT_SDC=$$(SHIFT_SDC) THREADS=$$(THREADS) PLATFORM_DIR=$(6) \
		$$(LAYOUT) -log $(2)/logs/3_metal_eco.log eco/3_metal_eco.tcl

$(2)/stamps/gds: FORCE $(2)/3_metal_eco.def
	$$(call stamp,$(2)/3_metal_eco.def eco/2_gds.tcl flow/gds_merge.py flow/settings.tcl,\
		PLATFORM_DIR=$(6) $$(LAYOUT) $$(LAYOUT_VERSION))

$(2)/$(TOP).gds: $(2)/stamps/gds
	env BUILD=$(2) DEF=$(2)/3_metal_eco.def THREADS=$$(THREADS) PLATFORM_DIR=$(6) \
		$$(LAYOUT) -log $(2)/logs/gds.log eco/2_gds.tcl

# Only metal and vias differ from the base: the cells, places and nets of both DEFs, and the layers of both GDS files.
.PHONY: metal-eco$(1) metal-check$(1) mask-list$(1) rerouted-windows$(1)
metal-eco$(1): $(2)/$(TOP).gds

metal-check$(1): $(4) $(2)/3_metal_eco.def
	mkdir -p $(2)/reports
	python3 scripts/check_metal_eco.py $$(METAL_CHECK_ARGS) $(4) \
		$(2)/3_metal_eco.def | tee $(2)/reports/check_metal_eco.rpt

mask-list$(1): $(5) $(2)/$(TOP).gds
	mkdir -p $(2)/reports
	$$(KLAYOUT_PYTHON) scripts/mask_list.py $(5) $(2)/$(TOP).gds --top $$(TOP) --platform $(6) \
		--threads $$(THREADS) --out $(2)/reports/mask_list.rpt $$(MASK_LIST_ARGS)

# The sign-off's DRC windows, cut evenly over the die, that hold a wire of a rerouted net, for the DRC draws.
rerouted-windows$(1): $(4) $(2)/3_metal_eco.def
	mkdir -p $(2)/reports
	python3 scripts/rerouted_windows.py --split $(4) $(2)/3_metal_eco.def --out $(2)/reports/rerouted_windows.txt \
		--changed-out $(2)/reports/changed_windows.txt | tee $(2)/reports/rerouted_windows.rpt
endef

$(eval $(call metal_eco,,$(RELEASE_BUILD),$(FROZEN_ODB),$(FINAL_DEF),$(GDS),$(PLATFORM_DIR)))
ifeq ($(GRADE),)
$(eval $(call metal_eco,-eco,$(RELEASE_ECO_BUILD),$(ECO_BUILD)/1_kit_eco.odb,$(ECO_DEF),$(ECO_GDS),$(KIT_ECO)))
endif

# The sign-off proves each ECO'd layout against the release's netlist, and that netlist against the release's RTL only
# in part, with random runs for the rest. These prove the release's netlist and each ECO'd netlist against its RTL.
# The whole sign-off runs the proofs of RELEASE_PROOFS. The proof of release 1.2.1's own ECO'd netlist, whose new
# register is a spare flop, ended with no proof after 11 minutes, so those of 1.2.1's layouts are left to be run by name.
$(eval $(call equivalence,equivalence_release_synth,$(RELEASE_SYNTH),$(RELEASE_RTL),$(RELEASE_SYNTH_DIR)))
$(eval $(call equivalence,equivalence_release,$(RELEASE_BUILD)/3_metal_eco.v,$(RELEASE_RTL),$(RELEASE_SYNTH_DIR)))
ifeq ($(GRADE),)
$(eval $(call equivalence,equivalence_release_eco,$(RELEASE_ECO_BUILD)/3_metal_eco.v,$(RELEASE_RTL),$(RELEASE_SYNTH_DIR)))
endif
RELEASE_PROOFS ?= equivalence_release_synth

.PHONY: equivalence-release
equivalence-release:
	failed=0; for proof in $(RELEASE_PROOFS); do \
		$(MAKE) --no-print-directory $(BUILD)/$$proof/equivalent || failed=1; \
		python3 tools/equivalence_summary.py $(BUILD)/$$proof || failed=1; \
	done; \
	exit $$failed

RELEASE_ECO_SIGNOFF_CONFIG := signoff/$(TOP)_eco.toml
signoff-eco: $(RELEASE_ECO_GDS) $(RELEASE_ECO_DEF) $(RELEASE_SYNTH) $(ECO_DEF)
	signoff run $(RELEASE_ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# The base layouts must be the base release's, to the byte, or the ECO's masks would not fit the base masks made.
BASE_RELEASE ?= 1.2
BASE_LAYOUTS ?= $(TOP)=$(FINAL_DEF) $(TOP)_eco=$(ECO_DEF)
BASE_DEFS = $(foreach pair,$(BASE_LAYOUTS),$(lastword $(subst =, ,$(pair))))
.PHONY: base-check base-check-selftest
base-check: $(BASE_DEFS)
	sh scripts/check_base.sh $(RELEASE_ECO)/base.sha256 $(BASE_RELEASE) $(BASE_LAYOUTS)
	$(MAKE) --no-print-directory base-check-selftest

base-check-selftest: $(BASE_DEFS)
	sh scripts/check_base_selftest.sh $(RELEASE_ECO)/base.sha256 $(BASE_RELEASE) $(BUILD)/base_check_selftest $(BASE_LAYOUTS)

# The spare check is seen to fail on broken copies of the base layout.
.PHONY: spares-selftest
spares-selftest: $(FINAL_DEF) $(FINAL_NETLIST)
	sh scripts/check_spares_selftest.sh $(FINAL_DEF) $(FINAL_NETLIST) $(BUILD)/spares_selftest

# The metal-only comparison is seen to fail on broken copies of the base's final DEF.
.PHONY: metal-check-selftest
metal-check-selftest: $(FINAL_DEF)
	sh scripts/check_metal_eco_selftest.sh $(FINAL_DEF) $(RELEASE_BUILD)/check_selftest

# The mask list is seen to fail on broken copies of the base's GDS.
.PHONY: mask-list-selftest
mask-list-selftest: $(GDS)
	env KLAYOUT_PYTHON="$(KLAYOUT_PYTHON)" sh scripts/mask_list_selftest.sh $(GDS) $(RELEASE_BUILD)/mask_selftest

ifeq ($(GRADE),)
$(eval $(call own_checks,,$(RELEASE_BUILD),3_metal_eco,$(RELEASE_DEF),$(PLATFORM_DIR),$(RELEASE_SYNTH),build/signoff/$(TOP),\
	eco-cells metal-check mask-list spares-selftest metal-check-selftest mask-list-selftest))
$(eval $(call own_checks,-eco,$(RELEASE_ECO_BUILD),3_metal_eco,$(RELEASE_ECO_DEF),$(KIT_ECO),$(RELEASE_SYNTH),build/signoff/$(TOP)_eco,\
	eco-cells-eco metal-check-eco mask-list-eco check-eco))
else
$(eval $(call own_checks,,$(RELEASE_BUILD),3_metal_eco,$(RELEASE_DEF),$(PLATFORM_DIR),$(RELEASE_SYNTH),build/signoff/$(TOP)_$(GRADE),\
	floorplan-check metal-check mask-list eco-cells))
endif

# Each mutant of the PROFILE register in the top-level bench, in four states and from a random start.
.PHONY: profile-mutants
profile-mutants: $(RELEASE_RTL)
	env SIMULATE="$(SIMULATE)" RANDOM_START="$(RANDOM_START)" DESIGN=$(DESIGN_FILE) $(PROFILE_MUTANTS_ENV) sh scripts/profile_mutants.sh \
		$(BUILD)/profile_mutants

# The hold summaries of the stages print a worst slack of 0.0 for ends that meet hold by less than the margin, so this
# reads each stage's list of hold ends again, at the margin that the stage read from the settings. A pair is
# STAGE:ARRAY:KEY.
HOLD_ENDS = 7_cts:cts:hold_margin $(HOLD_ENDS_GRADE)
.PHONY: hold-ends
hold-ends:
	for pair in $(HOLD_ENDS); do \
		stage=$${pair%%:*}; key=$${pair#*:}; \
		margin=$$(sed -n "s/^set $${key%%:*}($${key#*:}) \([0-9.]*\)$$/\1/p" flow/settings.tcl $(GRADE_SETTINGS) | tail -n 1); \
		test -n "$$margin" || { echo "hold ends: no setting $$key"; exit 1; }; \
		python3 scripts/report_hold_ends.py --margin $$margin $(BUILD)/reports/$$stage.hold_ends.rpt || exit 1; \
	done

# Each grade's bench passes on its own grade's designs and fails on the other's at the ID reads alone, on the RTL and,
# where named, on netlists that read either grade code and on the ECO'd one.
ID_CROSS_NETLISTS ?=
ID_CROSS_FILES ?=
.PHONY: id-cross
id-cross: $(if $(GRADE),$(RELEASE_RTL) $(ID_CROSS_FILES))
	$(if $(GRADE),,$(MAKE) --no-print-directory fast-release-rtl)
	env SIMULATE="$(SIMULATE)" $(ID_CROSS_NETLISTS) sh scripts/id_cross.sh $(BUILD)/id_cross $(CELL_LIBERTY)

# model and long tests
model-check:
	python3 model/test_model.py

# The chain plays the slot-1 DMRS, the SRS and the next subframe's DMRS and measures each turnaround, far beyond the
# bench's time limit.
chain: $(RELEASE_RTL)
	env SIMULATE="$(SIMULATE)" DESIGN=$(DESIGN_FILE) $(CHAIN_ENV) sh scripts/run_chain.sh

clean:
	rm -rf $(BUILD) $(ECO_BUILD) $(KIT_ECO) $(RELEASE_BUILD) $(RELEASE_ECO_BUILD)

# hand-off views
include flow/views.mk

# the 1,228.8 MHz grade
ifeq ($(GRADE),)
# Each target of the grade runs in a make of its own with GRADE=fast, once the released kit is made. The kit is made
# here only when it is missing, so that a grade's make beside another make never remakes the kit's stamp.
fast-%:
	test -f $(BANNED_CELLS) || $(MAKE) --no-print-directory kit-release
	$(MAKE) --no-print-directory GRADE=fast $*

# The grade is built beside release 1.2.1, whose two netlists must not move: release 1.2's base and rtl/. Nor must
# the netlist of release 2.0's base of the grade.
.PHONY: netlist-check
netlist-check: $(SYNTH_NETLIST) $(RELEASE_SYNTH)
	$(MAKE) --no-print-directory fast-synth
	failed=0; \
	sh scripts/check_netlists.sh $(RELEASE_ECO)/netlists.sha256 release_1_2_base=$(SYNTH_NETLIST) \
		release_1_2_1_rtl=$(RELEASE_SYNTH) || failed=1; \
	sh scripts/check_netlists.sh eco/release_2_0_1/netlists.sha256 release_2_0_grade=build/$(TOP)_fast/synth/$(TOP).v \
		|| failed=1; \
	exit $$failed
else
.PHONY: signoff-grade bench-ci ci-grade views-grade-compare
signoff-grade: $(RELEASE_GDS) $(RELEASE_DEF) $(RELEASE_SYNTH) $(RELEASE_RTL) $(FINAL_DEF)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# In CI the grade's lock, design and bench checks run, its flow through placement, and its early check.
bench-ci: $(RELEASE_RTL)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff_bench_ci

ci-grade: bench-ci place early floorplan-check

# The plan's path groups on a routed layout and its parasitics at SS, at the grade's period, before and after threshold
# swaps and sizing: by default release 1.2.1's kit-update layout as its sign-off extracted it.
PLAN_DEF ?= build/signoff/$(TOP)_eco/layout/final.def
PLAN_SPEF ?= build/signoff/$(TOP)_eco/parasitics/SS.spef
PLAN_OUT ?= $(BUILD)/plan_paths
.PHONY: plan-paths
plan-paths:
	mkdir -p $(PLAN_OUT)
	env $(GRADE_ENV) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) OUT=$(PLAN_OUT) DEF=$(PLAN_DEF) SPEF=$(PLAN_SPEF) \
		SDC=$(FUNC_SDC) $(if $(MACRO_LATE_DERATE),MACRO_LATE_DERATE=$(MACRO_LATE_DERATE)) $(LAYOUT) \
		-log $(PLAN_OUT)/plan_paths.log flow/fast/plan_paths.tcl

# The grade's abstract and pin order are release 1.2's, so that the chip top takes either grade in one place.
views-grade-compare: views
	cmp build/$(TOP)/views/$(TOP).lef $(RELEASE_BUILD)/views/$(TOP).lef
	cmp build/$(TOP)/views/$(TOP).pins.csv $(RELEASE_BUILD)/views/$(TOP).pins.csv
	echo "views-grade-compare: the grade's release has release 1.2's LEF abstract and pin order"
endif

FORCE:
