# Orache-LAC build

THREADS := 8
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_CACHE := build/asap7_lib
PYTHON ?= python3

export FLOW_HOME LIB_CACHE THREADS
# Yosys's ABC can hang with a long TMPDIR
export TMPDIR := /tmp

.PHONY: all synth floorplan place image route-check check-flow check-floorplan check-floorplan-fails ci-flow ci-early clean-lac_pipe FORCE
.DELETE_ON_ERROR:

all: place image

# Unpack the kit's Liberty once, outside the checkout's sources
LIB_GROUPS := AO_%_nldm_211120 INVBUF_%_nldm_220122 OA_%_nldm_211120 SIMPLE_%_nldm_211120
LIB_CORNERS := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS FF TT,$(vt)_$(corner)))
UNPACKED_LIBS := $(foreach group,$(LIB_GROUPS),$(foreach corner,$(LIB_CORNERS),$(LIB_CACHE)/asap7sc7p5t_$(subst %,$(corner),$(group)).lib))

$(LIB_CACHE)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

# Record a stage's inputs by content; the record changes only when they do,
# so a stage reruns on a real change and never on a date alone
define record_inputs
	@mkdir -p $(@D)
	@sha256sum $(sort $(filter-out FORCE,$^)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

design_files = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")

# Synthesis of one level
define synthesis
build/$(1)/1_synth.inputs: designs/$(1).json $(call design_files,$(1)) flow/synth.tcl flow/abc_delay.script flow/platform.tcl flow/$(1)/setup.tcl FORCE
	$$(record_inputs)

build/$(1)/1_synth.v: build/$(1)/1_synth.inputs $(UNPACKED_LIBS)
	BLOCK=$(1) BUILD=build/$(1) DESIGN_JSON=designs/$(1).json yosys -c flow/synth.tcl -q -l build/$(1)/1_synth.log
	@grep " cells$$$$" build/$(1)/synth_stat.txt
endef
$(eval $(call synthesis,lac_pipe))
$(eval $(call synthesis,orache_lac))

synth: build/lac_pipe/1_synth.v build/orache_lac/1_synth.v

# Pipe partition: floorplan with scan swap, then placement with scan stitching
PIPE := build/lac_pipe
PIPE_FLOW := flow/platform.tcl flow/lac_pipe/setup.tcl constraints/lac_pipe_func.sdc

$(PIPE)/2_floorplan.inputs: $(PIPE)/1_synth.v flow/floorplan.tcl flow/scan_swap.tcl flow/lac_pipe/floorplan.tcl flow/lac_pipe/grid.tcl $(PIPE_FLOW) FORCE
	$(record_inputs)

$(PIPE)/2_floorplan.odb: $(PIPE)/2_floorplan.inputs
	BLOCK=lac_pipe BUILD=$(PIPE) openroad -exit -no_init -threads $(THREADS) -log $(PIPE)/2_floorplan.log flow/floorplan.tcl > $(PIPE)/2_floorplan.stdout

$(PIPE)/3_place.inputs: $(PIPE)/2_floorplan.odb flow/place.tcl flow/lac_pipe/place.tcl flow/scan_stitch.tcl flow/fences.tcl $(PIPE_FLOW) FORCE
	$(record_inputs)

$(PIPE)/3_place.odb: $(PIPE)/3_place.inputs
	BLOCK=lac_pipe BUILD=$(PIPE) openroad -exit -no_init -threads $(THREADS) -log $(PIPE)/3_place.log flow/place.tcl > $(PIPE)/3_place.stdout
	@grep "^worst slack\|^tns\|^Design area" $(PIPE)/3_place.log

floorplan: $(PIPE)/2_floorplan.odb
place: $(PIPE)/3_place.odb

PIPE_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeregfile_64x64.lef)

$(PIPE)/3_place.png: $(PIPE)/3_place.odb scripts/place_image.py
	klayout -zz -r scripts/place_image.py -rd def_file=$(PIPE)/3_place.def -rd image_file=$@ -rd width=1600 -rd lefs="$(PIPE_LEFS)"

image: $(PIPE)/3_place.png

# Global route of the placed partition, a congestion and timing check outside CI
$(PIPE)/4_route_check.inputs: $(PIPE)/3_place.odb flow/route_check.tcl $(PIPE_FLOW) FORCE
	$(record_inputs)

$(PIPE)/4_route_check.log: $(PIPE)/4_route_check.inputs
	BLOCK=lac_pipe BUILD=$(PIPE) openroad -exit -no_init -threads $(THREADS) -log $@.new flow/route_check.tcl > /dev/null
	@mv $@.new $@
	@grep "^Total \|^worst slack\|^tns" $@

$(PIPE)/4_route_congestion.png: $(PIPE)/4_route_check.log scripts/place_image.py
	klayout -zz -r scripts/place_image.py -rd def_file=$(PIPE)/3_place.def -rd image_file=$@ -rd width=1600 \
	  -rd lefs="$(PIPE_LEFS)" -rd congestion=$(PIPE)/4_route_congestion.rpt

route-check: $(PIPE)/4_route_congestion.png

# Clock tree, routing, ECO, fill and stream of one level: build folder, block, the stage
# scripts it shares with its setup, the variables it runs with, and its threads
define layout
$(1)/4_cts.inputs: $(1)/3_place.odb flow/clock.tcl flow/fences.tcl $(wildcard flow/$(2)/clock.tcl) $(3) FORCE
	$$(record_inputs)

$(1)/4_cts.odb: $(1)/4_cts.inputs $(UNPACKED_LIBS)
	$(4) BLOCK=$(2) BUILD=$(1) openroad -exit -no_init -threads $(5) -log $(1)/4_cts.log flow/clock.tcl > $(1)/4_cts.stdout
	@grep "^clock:\|^worst slack\|^tns\|^Design area" $(1)/4_cts.log

$(1)/5_1_global.inputs: $(1)/4_cts.odb flow/route.tcl flow/fences.tcl $(wildcard flow/$(2)/route.tcl) $(3) FORCE
	$$(record_inputs)

$(1)/5_1_global.odb: $(1)/5_1_global.inputs
	$(4) BLOCK=$(2) BUILD=$(1) openroad -exit -no_init -threads $(5) -log $(1)/5_route.log flow/route.tcl > $(1)/5_route.stdout
	@grep "^worst slack\|^tns" $(1)/5_route.log | tail -4

$(1)/5_route.inputs: $(1)/5_1_global.odb flow/detail_route.tcl $(3) FORCE
	$$(record_inputs)

$(1)/5_route.odb: $(1)/5_route.inputs
	$(4) BLOCK=$(2) BUILD=$(1) openroad -exit -no_init -threads $(5) -log $(1)/5_detail.log flow/detail_route.tcl > $(1)/5_detail.stdout
	@grep "Number of violations" $(1)/5_detail.log | tail -1

$(1)/5_eco.inputs: $(1)/5_route.odb flow/eco.tcl flow/fixed_wires.tcl flow/routed_wires.tcl flow/fences.tcl flow/views/parasitics.tcl flow/$(2)/eco.tcl $(wildcard flow/$(2)/route.tcl) $(3) FORCE
	$$(record_inputs)

$(1)/5_eco.odb: $(1)/5_eco.inputs $(UNPACKED_LIBS)
	$(4) BLOCK=$(2) BUILD=$(1) openroad -exit -no_init -threads $(5) -log $(1)/5_eco.log flow/eco.tcl > $(1)/5_eco.stdout
	@grep "^eco:" $(1)/5_eco.log

$(1)/5_repair.inputs: $(1)/5_eco.odb flow/repair.tcl flow/repair_route.tcl flow/fixed_wires.tcl flow/routed_wires.tcl flow/fences.tcl flow/views/parasitics.tcl flow/$(2)/eco.tcl $(wildcard flow/$(2)/route.tcl) $(3) FORCE
	$$(record_inputs)

$(1)/5_repair.odb: $(1)/5_repair.inputs $(UNPACKED_LIBS)
	$(4) BLOCK=$(2) BUILD=$(1) REPAIR_ROUND=1 openroad -exit -no_init -threads $(5) -log $(1)/5_repair_1.log flow/repair.tcl > $(1)/5_repair_1.stdout
	$(4) BLOCK=$(2) BUILD=$(1) REPAIR_ROUND=2 openroad -exit -no_init -threads $(5) -log $(1)/5_repair_2.log flow/repair.tcl > $(1)/5_repair_2.stdout
	$(4) BLOCK=$(2) BUILD=$(1) openroad -exit -no_init -threads $(5) -log $(1)/5_repair_route.log flow/repair_route.tcl > $(1)/5_repair_route.stdout
	@grep -h "^repair: \(round\|before\|after\|nothing\|wrote\|detailed\|[0-9]* nets\|[0-9]* cells\)\|^repair_route:" $(1)/5_repair_1.log $(1)/5_repair_2.log $(1)/5_repair_route.log

$(1)/6_final.inputs: $(1)/5_repair.odb flow/finish.tcl $(3) FORCE
	$$(record_inputs)

$(1)/6_final.odb: $(1)/6_final.inputs
	$(4) BLOCK=$(2) BUILD=$(1) openroad -exit -no_init -threads $(5) -log $(1)/6_final.log flow/finish.tcl > $(1)/6_final.stdout

# Stream with the platform's layer table, LEF paths counted from the DEF's folder
$(1)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $$< --output $$@ \
	  --lef-files $(6) --reference-dir $(1)

$(1)/6_final.gds: $(1)/6_final.odb $(1)/klayout.lyt $(7)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(2) -rd in_def=$(1)/6_final.def \
	  -rd in_files="$(7)" -rd seal_file="" -rd out_file=$(1)/6_final.tmp.gds -rd tech_file=$(1)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(1)/6_stream.log 2>&1 || (tail $(1)/6_stream.log; exit 1)
	@mv $(1)/6_final.tmp.gds $$@
endef

CELL_GDS := $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_R_220121a.gds \
  asap7sc7p5t_28_SL_220121a.gds)
$(eval $(call layout,$(PIPE),lac_pipe,$(PIPE_FLOW),,$(THREADS),$(PIPE_LEFS),$(CELL_GDS)))

.PHONY: cts route eco repair final gds
cts: $(PIPE)/4_cts.odb
route: $(PIPE)/5_route.odb
eco: $(PIPE)/5_eco.odb
repair: $(PIPE)/5_repair.odb
final: $(PIPE)/6_final.odb
gds: $(PIPE)/6_final.gds

# Checks of the placed partition
check-flow: $(PIPE)/3_place.odb
	BLOCK=lac_pipe BUILD=$(PIPE) MODE=func openroad -exit -no_init -log $(PIPE)/check_func.log flow/check.tcl > /dev/null || (grep "^check:" $(PIPE)/check_func.log; exit 1)
	BLOCK=lac_pipe BUILD=$(PIPE) MODE=shift openroad -exit -no_init -log $(PIPE)/check_shift.log flow/check.tcl > /dev/null || (grep "^check:" $(PIPE)/check_shift.log; exit 1)
	@grep "passed" $(PIPE)/check_func.log $(PIPE)/check_shift.log

# Unmet floorplan targets stay open while the pending list gives their reason
PENDING ?= signoff/pending

check-floorplan: $(PIPE)/3_place.odb
	openroad -python -exit -no_init scripts/check_floorplan.py --floorplan $(PIPE)/2_floorplan.odb --placed $(PIPE)/3_place.odb \
	  --setup flow/lac_pipe/setup.tcl --pending $(PENDING)

# The check must reject a placement with a turned SRAM
$(PIPE)/turned_sram.odb: $(PIPE)/3_place.odb tests/cases/turned_sram.py
	openroad -python -exit -no_init tests/cases/turned_sram.py $< $@

check-floorplan-fails: $(PIPE)/turned_sram.odb
	@if openroad -python -exit -no_init scripts/check_floorplan.py --floorplan $(PIPE)/2_floorplan.odb --placed $< \
	  --setup flow/lac_pipe/setup.tcl --pending $(PENDING); \
	then echo "check_floorplan passed a turned SRAM"; exit 1; \
	else echo "check_floorplan rejected the turned SRAM, as it must"; fi

ci-flow: check-flow check-floorplan check-floorplan-fails

# Early sign-off of both levels
ci-early: $(PIPE)/3_place.odb build/orache_lac/1_synth.v
	signoff run signoff/lac_pipe.toml --early $(PIPE)/3_place.odb --out build/signoff/lac_pipe.early
	signoff run signoff/orache_lac.toml --early build/orache_lac/1_synth.v --out build/signoff/orache_lac.early

clean-lac_pipe:
	rm -rf $(PIPE)

include flow/orache_lac/orache_lac.mk
include flow/views.mk
include flow/pictures.mk
include flow/budget.mk

# Protocol models, outside CI
.PHONY: model
model:
	$(MAKE) -C murphi

# Four-state reset check, which must also fail on a reset that the specification excludes
.PHONY: reset-x-check ci
reset-x-check:
	python3 scripts/reset_x_check.py
	@if python3 scripts/reset_x_check.py --bad short --build build/reset_x_bad > build/reset_x_bad.log 2>&1; \
	then echo "reset_x_check passed a 200-cycle reset"; exit 1; \
	else echo "reset_x_check rejected a 200-cycle reset, as it must"; fi

# Continuous integration
ci:
	scripts/ci.sh

# Targets that the sign-off command does not measure, and their bad inputs
.PHONY: check-targets check-targets-fails flat-timing
check-targets:
	openroad -python -exit -no_init scripts/check_targets.py --pending $(PENDING)

build/targets/cases/pipe_slvt.odb: $(PIPE)/2_floorplan.odb $(PIPE)/3_place.odb build/orache_lac/2_floorplan.odb build/orache_lac/3_place.odb tests/cases/targets/make_databases.py
	openroad -python -exit -no_init tests/cases/targets/make_databases.py --out build/targets/cases

check-targets-fails: build/targets/cases/pipe_slvt.odb
	$(PYTHON) tests/cases/targets/run_cases.py --cases build/targets/cases

# Flat timing across both levels, from each level's sign-off outputs
PIPE_SIGNOFF ?= build/signoff/lac_pipe
TOP_SIGNOFF ?= build/signoff/orache_lac

flat-timing: $(UNPACKED_LIBS)
	$(PYTHON) scripts/flat_timing.py --pipe $(PIPE_SIGNOFF) --top $(TOP_SIGNOFF) --build build/flat --threads 4

# Full sign-off of every level, the partition first, then the project's own checks.
# A level's sign-off may end OPEN or FAIL; the run goes on and reports every result.
.PHONY: signoff signoff-pipe signoff-top
signoff-pipe: $(PIPE)/6_final.gds
	signoff run signoff/lac_pipe.toml --out build/signoff/lac_pipe

signoff-top: $(TOP)/6_final.gds $(PIPE_VIEWS) $(TOP_VIEWS)/lac_pipe_TT.lib
	signoff run signoff/orache_lac.toml --out build/signoff/orache_lac

signoff:
	scripts/signoff_all.sh

# Scan shift through every chain of both levels, which must also fail on a cut chain
TOP_DB ?= $(TOP)/6_final.odb

.PHONY: scan-sim scan-sim-fails
scan-sim:
	$(PYTHON) scripts/scan_shift_sim.py --pipe $(PIPE_DB) --top $(TOP_DB) --build build/scan_sim/run

scan-sim-fails:
	@mkdir -p build/scan_sim
	@if $(PYTHON) scripts/scan_shift_sim.py --pipe $(PIPE_DB) --top $(TOP_DB) --build build/scan_sim/break \
	  --break lac_pipe:3 > build/scan_sim/break.log 2>&1; \
	then echo "scan_shift_sim passed a cut chain"; exit 1; \
	else tail -n 2 build/scan_sim/break.log; echo "scan_shift_sim rejected a cut chain, as it must"; fi
