# kit
PLATFORM_DIR := /opt/orfs/flow/platforms/asap7
KIT_LIB := $(PLATFORM_DIR)/lib/NLDM
LIBERTY := $(foreach flavour,RVT LVT SLVT,\
	$(KIT_LIB)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib \
	$(KIT_LIB)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz) \
	$(KIT_LIB)/fakeram7_256x256.lib

# synthesis
SYNTHESIS_VERSION = $(shell gatesyn --version)
SYNTHESIZE = gatesyn tools/synth.tcl
REFERENCE = gatesyn ref --top $(TOP) -G LANES=$(LANES) $(addprefix --lib ,$(LIBERTY))
REFERENCE_WITHOUT_SCAN = $(REFERENCE) --remove-port scan_out

# place and route
LAYOUT_VERSION = $(shell laypnr --version)
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit

# kit-update eco, followed by its log file and script
ECO_LAYOUT = $(LAYOUT) -log
# The tree builder spends skew on timing unless it is bounded. Registers on port paths must stay within 30 ps of the
# mean arrival, and register clock pins within 60 ps of slew, which the tree meets at the slow corner.
CTS_ARGS = -max_skew 30 -max_slew 60

# layout pictures
PICTURE = env QT_QPA_PLATFORM=offscreen openroad -gui -no_splash

# equivalence
EQUIVALENCE_VERSION = $(shell eqcheck --version)
EQUIVALENCE = eqcheck --config job.yaml
comma := ,
# The checker runs in its own folder and refuses paths through links, so it gets each library's real path.
EQUIVALENCE_JOB = sed -e "s|@LIBERTY@|[$(subst ' ','$(comma) ',$(foreach file,$(LIBERTY),'$(or $(realpath $(file)),$(file))'))]|" \
	-e "s|@THREADS@|$(THREADS)|" tools/equivalence.yaml
WITHOUT_SCAN_OUTPUTS = python3 tools/drop_ports.py scan_out

# simulation
SIMULATE = poppy sim --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps
# The design alone starts from a random two-state value drawn from the seed, while the bench keeps its four states.
RANDOM_START = --two-state=random:@SEED@ --two-state-module $(TOP)

# cell models for netlist simulation, followed by the model file and the Liberty files
# Exported, because the recipes of the own checks do not pass it to their scripts.
export CELL_MODELS = gatesyn tools/cell_models.tcl
