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

# Release 2.0.1: a metal-only ECO on release 2.0's layout of the grade that sets the ID's grade code, signed off
# against rtl/ with the ECO's RTL patch applied, in a copy. No spare is used, so every spare must still be tied and free.
RELEASE_ECO := eco/release_2_0_1
RELEASE_BUILD := build/$(TOP)_fast_2_0_1
RELEASE_REVISION := 0x12
RELEASE_RTL := $(addprefix $(RELEASE_BUILD)/,$(RTL))
RELEASE_SYNTH_ENV := $(SYNTH_ENV)
SPARES_PATCH_ARGS :=
# The two moved pins are B2 and B3 of this read multiplexer cell of ID bit 4.
ECO_CELLS_ENV := CELLS=_098122_
RELEASE_AREA := 143 145 147 148.5
RELEASE_PICTURE := doc/layout_2_0_1.png
RELEASE_NETS := _029702_ _037013_
RELEASE_CELLS := _098122_ u_sequencer.u_revision.rev_bit\[4\].u_high u_sequencer.u_revision.rev_bit\[4\].u_low
# The base is release 2.0's layout of the grade, to the byte.
BASE_RELEASE := 2.0
BASE_LAYOUTS = $(TOP)_fast=$(FINAL_DEF)

DESIGN_FILE := design_fast.json
# The chain's waits are times, which the case takes in this grade's cycles.
CHAIN_ENV := PERIOD_NS=0.813802 WORK=$(RELEASE_BUILD)/chain

# The PROFILE access in the first symbol's last cycle lands there at this grade's period only in its own case.
PROFILE_MUTANTS_ENV := PERIOD_NS=0.813802 EDGE_CASE=dmrs_sizes_fast
# The reset simulation runs at this grade's period, so its minimum-length resets last as long as on the chip.
RESET_X_ENV := PERIOD_NS=0.813802

# The cross runs read release 2.0's netlist of the grade, the release's netlist and the ECO'd layout's.
ID_CROSS_FILES = $(SYNTH_NETLIST) $(RELEASE_SYNTH) $(RELEASE_BUILD)/3_metal_eco.v
ID_CROSS_NETLISTS = $(join NETLIST_GRADE_0= NETLIST_GRADE_1= NETLIST_ECO=,$(ID_CROSS_FILES))

HOLD_ENDS_GRADE := 8_route_hold.before:route:extracted_hold_margin 8_route_hold:route:extracted_hold_margin

RELEASE_PROOFS := equivalence_release_synth equivalence_release

# the grade's part of the whole sign-off
SIGNOFF_STEPS := chain profile-mutants base-check hold-ends signoff-grade id-cross own-checks equivalence-release views
