# the 1,228.8 MHz grade
# rtl/ as it stands, synthesized and laid out on the released kit against the grade's own constraints, with the
# grade's settings read after the shared ones and its own stages beside the shared ones.
PLATFORM_DIR := $(KIT_ECO)
KIT_LIB := $(PLATFORM_DIR)/lib/NLDM
LIBERTY := $(foreach flavour,RVT LVT SLVT,\
	$(KIT_LIB)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib \
	$(KIT_LIB)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz) \
	$(KIT_LIB)/fakeram7_256x256.lib

FUNC_SDC := constraints/fast/func.sdc
SHIFT_SDC := constraints/fast/shift.sdc
SIGNOFF_CONFIG := signoff/$(TOP)_fast.toml
SYNTH_RTL := $(RTL)
GRADE_SETTINGS := flow/fast/settings.tcl
# The released kit is made by the 1,105.92 MHz grade's rules, before the grade is built, and read here as it stands.
# What this file sets for the stages shows in their command lines, which their stamps hold.
GRADE_SYNTH_FILES := $(BANNED_CELLS)
GRADE_FILES := $(GRADE_SYNTH_FILES) $(GRADE_SETTINGS)
GRADE_STAGES := $(wildcard flow/fast/[0-9]*_*.tcl)
SYNTH_ENV := KIT_DIR=$(KIT_ECO) SYNTH_SDC=$(FUNC_SDC) BANNED_CELLS=$(BANNED_CELLS)
GRADE_ENV := GRADE_SETTINGS=$(GRADE_SETTINGS)

# The grade's metal-only ECO stage is tried with an empty patch on the grade's own final database.
RELEASE_ECO := eco/fast_empty
RELEASE_BUILD := build/$(TOP)_fast_eco
MASK_LIST_ARGS := --empty-patch
METAL_CHECK_ARGS :=
# With no spare in use, every spare must still be tied and free.
SPARES_PATCH_ARGS :=

# The PROFILE access in the first symbol's last cycle lands there at this grade's period only in its own case.
PROFILE_MUTANTS_ENV := PERIOD_NS=0.813802 EDGE_CASE=dmrs_sizes_fast
# The reset simulation runs at this grade's period, so its minimum-length resets last as long as on the chip.
RESET_X_ENV := PERIOD_NS=0.813802

# the grade's part of the whole sign-off
SIGNOFF_STEPS := profile-mutants signoff-grade own-checks views-base
