.PHONY: views-base views-eco views-compare

VIEWS_CORNERS := slow typical fast
VIEWS_SHIFT_CORNERS := slow fast
VIEWS_LAYOUT := .gds .lef .v .spef _func.sdc _shift.sdc
views_kit = $(sort $(wildcard $(1)/lib/NLDM/*.lib* $(1)/lef/*.lef) $(1)/rcx_patterns.rules)

# $(1) target, $(2) build folder, $(3) final stage, $(4) kit, $(5) final DEF, $(6) GDS
define hand_off_views
$(1)_DIR := $(2)/views
$(1)_FILES := $$(addprefix $$($(1)_DIR)/$(TOP),$(VIEWS_LAYOUT) $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib) \
	$(foreach corner,$(VIEWS_SHIFT_CORNERS),_shift_$(corner).lib))
$(1)_ENV = env $$(if $$(GRADE_ENV),$$(GRADE_ENV) )BUILD=$(2) PLATFORM_DIR=$(4) THREADS=$$(THREADS) SDC=$$(FUNC_SDC) SHIFT_SDC=$$(SHIFT_SDC) \
	STAGE=$(3) VIEWS=$$($(1)_DIR)

# views and timing models
$(2)/stamps/views: FORCE $(2)/$(3).odb $(6)
	$$(call stamp,$(2)/$(3).odb $(2)/$(TOP).gds $$(call views_kit,$(4)) flow/views.tcl flow/views_model.tcl \
		$$(FLOW_SHARED) $$(SDC) $$(SDC_HELPER),$$($(1)_ENV) $$(LAYOUT) $$(LAYOUT_VERSION))

$$($(1)_FILES) &: $(2)/stamps/views
	mkdir -p $(2)/logs
	$$($(1)_ENV) $$(LAYOUT) -log $(2)/logs/views.log flow/views.tcl
	for corner in $(VIEWS_CORNERS); do \
		$$($(1)_ENV) CORNER=$$$$corner $$(LAYOUT) -log $(2)/logs/views_$$$$corner.log flow/views_model.tcl || exit 1; \
	done
	for corner in $(VIEWS_SHIFT_CORNERS); do \
		$$($(1)_ENV) MODE=shift CORNER=$$$$corner $$(LAYOUT) -log $(2)/logs/views_shift_$$$$corner.log \
			flow/views_model.tcl || exit 1; \
	done

# pin order
$(2)/stamps/views_pins: FORCE $(5)
	$$(call stamp,$(5) scripts/pin_order.py,)

$$($(1)_DIR)/$(TOP).pins.csv: $(2)/stamps/views_pins
	mkdir -p $$(@D)
	python3 scripts/pin_order.py $(5) --csv $$@

# read-back
$(2)/stamps/views_check: FORCE $$($(1)_FILES)
	$$(call stamp,$$($(1)_FILES) $(2)/$(TOP).gds flow/check_views.tcl $$(FLOW_SHARED),$$($(1)_ENV) $$(LAYOUT) \
		$$(LAYOUT_VERSION))

$(2)/stamps/views_checked: $(2)/stamps/views_check
	$$($(1)_ENV) VIEWS_CHECK=netlist $$(LAYOUT) -log $(2)/logs/views_check_netlist.log flow/check_views.tcl
	$$($(1)_ENV) VIEWS_CHECK=macro $$(LAYOUT) -log $(2)/logs/views_check_macro.log flow/check_views.tcl
	$$($(1)_ENV) VIEWS_CHECK=shift $$(LAYOUT) -log $(2)/logs/views_check_shift.log flow/check_views.tcl
	cp $$< $$@

$(1): $$($(1)_FILES) $$($(1)_DIR)/$(TOP).pins.csv $(2)/stamps/views_checked
endef

$(eval $(call hand_off_views,views-base,$(BUILD),$(FINAL_STAGE),$(PLATFORM_DIR),$(FINAL_DEF),$(GDS)))
$(eval $(call hand_off_views,views,$(RELEASE_BUILD),3_metal_eco,$(PLATFORM_DIR),$(RELEASE_DEF),$(RELEASE_GDS)))
$(eval $(call hand_off_views,views-eco,$(RELEASE_ECO_BUILD),3_metal_eco,$(KIT_ECO),$(RELEASE_ECO_DEF),$(RELEASE_ECO_GDS)))

# A metal-only ECO keeps the abstract and the pin order of its base, so that the chip top needs no new abstract.
views-compare: views-base views views-eco
	cmp $(BUILD)/views/$(TOP).lef $(RELEASE_BUILD)/views/$(TOP).lef
	cmp $(BUILD)/views/$(TOP).lef $(RELEASE_ECO_BUILD)/views/$(TOP).lef
	cmp $(BUILD)/views/$(TOP).pins.csv $(RELEASE_BUILD)/views/$(TOP).pins.csv
	cmp $(BUILD)/views/$(TOP).pins.csv $(RELEASE_ECO_BUILD)/views/$(TOP).pins.csv
	echo "views-compare: both ECO'd layouts have release 1.2's LEF abstract and pin order"
