# ==============================================================================
# Makefile    Build targets of the Gostyn-BMC block
# ==============================================================================

THREADS ?= 8

# Release 1.3's spare clusters and output cells in the base, and the
# metal-only revision built on them, only with SPARES=1. The signed-off base
# carries neither, and the build and CI leave them out.
SPARES ?= 0

# Threads of the derivative and the speed grade where they run beside the base
ONE_PIPE_THREADS ?= 7

# The level that the flow builds: bmc, the released block with two pipes,
# bmc_one_pipe, its derivative with one, or bmc_90, the 90 MHz speed grade of
# the base. All use the same scripts, which read LEVEL; the speed grade has a
# functional SDC of its own.
LEVEL   ?= bmc
LEVELS  := bmc bmc_one_pipe bmc_90
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL must be one of $(LEVELS))
endif
PIPES    := $(if $(filter bmc_one_pipe,$(LEVEL)),1,2)
GRADE    := $(if $(filter bmc_90,$(LEVEL)),90,75)
FUNC_SDC := constraints/$(if $(filter bmc_90,$(LEVEL)),bmc_90,bmc)_func.sdc
# Short name of a level in the names of its sign-off folders
LEVEL_NAME := $(if $(filter bmc_one_pipe,$(LEVEL)),one-pipe,$(if $(filter bmc_90,$(LEVEL)),90,base))

BUILD   := build/$(LEVEL)
LOGS    := $(BUILD)/logs
STAMPS  := $(BUILD)/stamps
SRAM_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
PYTHON_EXE   ?= python3

export PIPES THREADS LEVEL SPARES

.PHONY: synth floorplan pdn global_place place scan cts route finish views ci-flow check-floorplan clean-flow
.DELETE_ON_ERROR:

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

SOURCES := $(shell if [ -f design.json ]; then \
             python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; \
           else ls rtl/*.sv; fi)

# The derivative's and the speed grade's simulations read their own top
# level, which the Makefile writes from rtl/bmc.sv with the default of PIPES
# set to 1, or that of GRADE set to 90
ONE_PIPE_TOP  := build/bmc_one_pipe/rtl/bmc.sv
GRADE_90_TOP  := build/bmc_90/rtl/bmc.sv
LEVEL_TOP     := $(if $(filter bmc_one_pipe,$(LEVEL)),$(ONE_PIPE_TOP),$(if $(filter bmc_90,$(LEVEL)),$(GRADE_90_TOP),rtl/bmc.sv))
LEVEL_SOURCES := $(patsubst rtl/bmc.sv,$(LEVEL_TOP),$(SOURCES))

SRAMS     := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBS := $(foreach sram,$(SRAMS),$(BUILD)/lib/$(sram)_TT_1p8V_25C.lib)
CELL_LEFS := $(BUILD)/lib/sky130_fd_sc_hd.lef $(foreach sram,$(SRAMS),$(BUILD)/lib/$(sram).lef)

# Content stamps
# A stage's stamp holds the hash of its inputs, the stamp of the stage before
# it among them, and is rewritten only when that hash changes. A stage is
# therefore redone when the content of an input changes, never for a date alone.
# A fourth argument names another revision's stamp folder.
stamp = $(shell folder=$(or $(4),$(STAMPS)) && mkdir -p $$folder && \
          { echo '$(3)'; sha256sum $(2); } | sha256sum > $$folder/$(1).new && \
          { cmp -s $$folder/$(1).new $$folder/$(1) || mv $$folder/$(1).new $$folder/$(1); } ; \
          rm -f $$folder/$(1).new; echo $$folder/$(1))

SYNTH_STAMP        := $(call stamp,synth,flow/level.tcl flow/synth.tcl $(SOURCES),PIPES=$(PIPES)$(if $(filter bmc_90,$(LEVEL)), GRADE=$(GRADE)))
LEF_STAMP          := $(call stamp,lef,flow/antenna_lef.awk)
FLOORPLAN_STAMP    := $(call stamp,floorplan,$(SYNTH_STAMP) flow/level.tcl flow/setup.tcl flow/floorplan.tcl flow/antenna_lef.awk flow/bmc.pins $(FUNC_SDC))
PDN_STAMP          := $(call stamp,pdn,$(FLOORPLAN_STAMP) flow/pdn.tcl)
GLOBAL_PLACE_STAMP := $(call stamp,global_place,$(PDN_STAMP) flow/global_place.tcl flow/spares.tcl,SPARES=$(SPARES))
PLACE_STAMP        := $(call stamp,place,$(GLOBAL_PLACE_STAMP) flow/place.tcl flow/image.tcl,SPARES=$(SPARES))
SCAN_STAMP         := $(call stamp,scan,$(PLACE_STAMP) flow/scan.tcl)
CTS_STAMP          := $(call stamp,cts,$(SCAN_STAMP) flow/cts.tcl flow/test_hold.tcl flow/corners.tcl flow/clock_report.tcl flow/timing_report.tcl constraints/bmc_shift.sdc constraints/bmc_capture.sdc)
ROUTE_STAMP        := $(call stamp,route,$(CTS_STAMP) flow/route.tcl)
FINISH_STAMP       := $(call stamp,finish,$(ROUTE_STAMP) flow/extract.tcl flow/eco.tcl flow/repair.tcl flow/route_hold.tcl flow/finish.tcl)
VIEWS_STAMP        := $(call stamp,views,$(FINISH_STAMP) flow/views.tcl flow/model.tcl)

# ECO revision, made from the base alone
ECO := build/bmc_eco
ifeq ($(LEVEL),bmc)
ECO_INPUTS := flow/eco.tcl flow/setup.tcl flow/corners.tcl flow/timing_report.tcl checks/extract.tcl \
              flow/bmc.pins flow/bmc_eco.pins constraints/bmc_eco_func.sdc constraints/bmc_eco_shift.sdc constraints/bmc_eco_capture.sdc
RETARGET_STAMP   := $(call stamp,retarget,$(FINISH_STAMP) flow/retarget_unfill.tcl flow/retarget.tcl flow/retarget_route.tcl flow/retarget_repair.tcl $(ECO_INPUTS),,$(ECO)/stamps)
ECO_FINISH_STAMP := $(call stamp,finish,$(RETARGET_STAMP) flow/retarget_finish.tcl flow/retarget_count.py flow/image.tcl,,$(ECO)/stamps)
endif

# Tool runs
# Each run writes its log and its time under the revision's logs folder.
run_yosys    = /usr/bin/time -f '$(1) %e s' -a -o $(LOGS)/times.txt \
               yosys -q -l $(LOGS)/$(1).log -c flow/$(1).tcl > /dev/null \
               || { tail -n 20 $(LOGS)/$(1).log; exit 1; }
run_openroad = /usr/bin/time -f '$(1) %e s' -a -o $(LOGS)/times.txt \
               openroad -no_init -no_splash -exit -threads $(THREADS) -log $(LOGS)/$(1).log flow/$(1).tcl > /dev/null \
               || { tail -n 20 $(LOGS)/$(1).log; exit 1; }
run_corner   = CORNER=$(2) /usr/bin/time -f '$(1) $(2) %e s' -a -o $(LOGS)/times.txt \
               openroad -no_init -no_splash -exit -threads $(THREADS) -log $(LOGS)/$(1)_$(2).log flow/$(1).tcl > /dev/null \
               || { tail -n 20 $(LOGS)/$(1)_$(2).log; exit 1; }

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

synth:        $(BUILD)/synth.v
floorplan:    $(BUILD)/floorplan.odb
pdn:          $(BUILD)/pdn.odb
global_place: $(BUILD)/global_place.odb
place:        $(BUILD)/place.odb
scan:         $(BUILD)/scan.odb
cts:          $(BUILD)/cts.odb
route:        $(BUILD)/route.odb
finish:       $(BUILD)/final.gds

$(LOGS):
	mkdir -p $@

# The SRAM views limit every input to 0.04 ns, which stops repair at the slow
# corner. The flow reads copies without the pin limits, and the SDC sets one.
$(BUILD)/lib/%.lib: $(SRAM_LIB_DIR)/%.lib
	mkdir -p $(dir $@)
	sed '/^ *max_transition *: *0.04 *;/d' $< > $@

# The flow and sign-off read copies of the cell and SRAM abstracts with the
# antenna gate areas of flow/antenna_lef.awk, remade when its content changes
$(BUILD)/lib/sky130_fd_sc_hd.lef: $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $(LEF_STAMP)
	mkdir -p $(dir $@)
	awk -f flow/antenna_lef.awk $< > $@

$(BUILD)/lib/%.lef: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/%.lef $(LEF_STAMP)
	mkdir -p $(dir $@)
	awk -f flow/antenna_lef.awk $< > $@

$(BUILD)/synth.v: $(SYNTH_STAMP) | $(LOGS)
	$(call run_yosys,synth)

$(BUILD)/floorplan.odb: $(FLOORPLAN_STAMP) $(BUILD)/synth.v $(SRAM_LIBS) $(CELL_LEFS) | $(LOGS)
	$(call run_openroad,floorplan)

$(BUILD)/pdn.odb: $(PDN_STAMP) $(BUILD)/floorplan.odb | $(LOGS)
	$(call run_openroad,pdn)

$(BUILD)/global_place.odb: $(GLOBAL_PLACE_STAMP) $(BUILD)/pdn.odb | $(LOGS)
	$(call run_openroad,global_place)

$(BUILD)/place.odb: $(PLACE_STAMP) $(BUILD)/global_place.odb | $(LOGS)
	$(call run_openroad,place)
	DATABASE=$@ IMAGE=$(BUILD)/reports/place.png QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_init -no_splash -threads $(THREADS) flow/image.tcl > $(LOGS)/image.log 2>&1
	$(if $(filter bmc1,$(LEVEL)$(SPARES)),DATABASE=$@ IMAGE=$(BUILD)/reports/spares.png QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_init -no_splash -threads $(THREADS) scripts/spare_image.tcl > $(LOGS)/spare_image.log 2>&1)

$(BUILD)/scan.odb: $(SCAN_STAMP) $(BUILD)/place.odb | $(LOGS)
	$(call run_openroad,scan)

# Hold and removal are then repaired in each test mode, one process per mode
$(BUILD)/cts.odb: $(CTS_STAMP) $(BUILD)/scan.odb | $(LOGS)
	$(call run_openroad,cts)
	MODE=shift $(call run_corner,test_hold,shift)
	MODE=capture $(call run_corner,test_hold,capture)

$(BUILD)/route.odb: $(ROUTE_STAMP) $(BUILD)/cts.odb | $(LOGS)
	$(call run_openroad,route)

# Electrical repair on the extracted wires of the routed database, in up to
# six rounds, each extracted again, since antenna diodes load the nets that
# a round routes again. The rounds stop once one is clean or changes nothing.
# Each level takes up to six rounds, since a round makes one antenna pass: in
# run G10 the speed grade's fourth round still repaired slew and an antenna,
# and sign-off found three pins at 0.7551 ns. Hold and removal in each mode
# follow, with both corners loaded and then with the fast corner alone
# (flow/route_hold.tcl).
REPAIR_ROUNDS := 1 2 3 4 5 6

$(BUILD)/repair.odb: $(FINISH_STAMP) $(BUILD)/route.odb | $(LOGS)
	cp $(BUILD)/route.odb $@
	for round in $(REPAIR_ROUNDS); do \
	    $(call run_openroad,extract); \
	    ROUND=$$round $(call run_openroad,repair); \
	    cp $(LOGS)/repair.log $(LOGS)/repair_$$round.log; \
	    if grep -q "round $$round: clean" $(LOGS)/repair.log; then break; fi; \
	    if grep -q "round $$round: nothing changed" $(LOGS)/repair.log; then \
	        echo "repair: round $$round changed nothing, violations left, see $(LOGS)/repair_$$round.log"; break; fi; \
	    if [ $$round = $(lastword $(REPAIR_ROUNDS)) ]; then echo "repair: violations left after the last round, see $(LOGS)/repair_$$round.log"; fi; \
	done
	FAST=1 $(call run_openroad,extract)
	MODE=func $(call run_corner,route_hold,func)
	FAST=1 $(call run_openroad,extract)
	MODE=func FAST_ALONE=1 $(call run_corner,route_hold,func_ff)
	FAST=1 $(call run_openroad,extract)
	MODE=shift $(call run_corner,route_hold,shift)
	FAST=1 $(call run_openroad,extract)
	MODE=shift FAST_ALONE=1 $(call run_corner,route_hold,shift_ff)
	FAST=1 $(call run_openroad,extract)
	MODE=capture $(call run_corner,route_hold,capture)
	FAST=1 $(call run_openroad,extract)
	MODE=capture FAST_ALONE=1 $(call run_corner,route_hold,capture_ff)

$(BUILD)/final.odb: $(FINISH_STAMP) $(BUILD)/repair.odb | $(LOGS)
	$(call run_openroad,finish)
	DATABASE=$@ IMAGE=$(BUILD)/reports/final.png QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_init -no_splash -threads $(THREADS) flow/image.tcl > $(LOGS)/image.log 2>&1

$(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/final.odb ;

# ------------------------------------------------------------------------------
# ECO revision
# ------------------------------------------------------------------------------

ifeq ($(LEVEL),bmc)
.PHONY: eco

eco: $(ECO)/final.gds $(ECO)/final.v

$(ECO)/logs:
	mkdir -p $@

$(ECO)/retarget.odb $(ECO)/final.odb $(ECO)/final.gds: LOGS := $(ECO)/logs

# Parasitics of a routed database at one corner: database, corner, file
run_extract = DATABASE=$(1) CORNER=$(2) SPEF=$(3) /usr/bin/time -f 'extract $(2) %e s' -a -o $(LOGS)/times.txt \
              openroad -no_init -no_splash -exit -threads $(THREADS) -log $(LOGS)/extract_$(2).log checks/extract.tcl > /dev/null \
              || { tail -n 20 $(LOGS)/extract_$(2).log; exit 1; }

# The coefficient pins move and their nets are routed in a first round. Each
# mode is then repaired on the extracted wires, as in the base flow, in up to
# four rounds until one has nothing to change.
$(ECO)/retarget.odb: $(RETARGET_STAMP) $(BUILD)/final.odb | $(ECO)/logs
	$(foreach corner,ss_100C_1v60 ff_n40C_1v95,$(call run_extract,$(BUILD)/final.odb,$(corner),$(ECO)/base_$(corner).spef);)
	$(call run_openroad,retarget_unfill)
	$(call run_openroad,retarget)
	for mode in func shift capture; do \
	    for round in 1 2 3 4; do \
	        $(foreach corner,ss_100C_1v60 ff_n40C_1v95,$(call run_extract,$@,$(corner),$(ECO)/retarget_$(corner).spef);) \
	        MODE=$$mode ROUND=$$round $(call run_corner,retarget_repair,$$mode); \
	        cp $(LOGS)/retarget_repair_$$mode.log $(LOGS)/retarget_repair_$${mode}_$$round.log; \
	        if grep -q "round $$round: nothing to change" $(LOGS)/retarget_repair_$$mode.log; then break; fi; \
	        if [ $$round = 4 ]; then echo "retarget_repair: $$mode still changed cells in round 4"; fi; \
	    done; \
	done

$(ECO)/final.odb: $(ECO_FINISH_STAMP) $(ECO)/retarget.odb | $(ECO)/logs
	$(call run_openroad,retarget_finish)
	python3 flow/retarget_count.py $(BUILD)/final.def $(ECO)/final.def --out $(ECO)/reports/retarget_count.txt
	DATABASE=$@ IMAGE=$(ECO)/reports/final.png QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_init -no_splash -threads $(THREADS) flow/image.tcl > $(LOGS)/image.log 2>&1

$(ECO)/final.def $(ECO)/final.v $(ECO)/scan_chains.txt $(ECO)/bmc_eco.pins: $(ECO)/final.odb ;
endif

# ------------------------------------------------------------------------------
# Layout and hand-off views
# ------------------------------------------------------------------------------

KIT_DIR    := $(PDK_ROOT)/sky130A/libs.ref
LAYOUT_LEF := $(KIT_DIR)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef $(KIT_DIR)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
              $(foreach sram,$(SRAMS),$(KIT_DIR)/sky130_sram_macros/lef/$(sram).lef)
LAYOUT_GDS := $(KIT_DIR)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
              $(foreach sram,$(SRAMS),$(KIT_DIR)/sky130_sram_macros/gds/$(sram).gds)

# Views of a revision: build folder
VIEW_CORNERS   := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
revision_views  = $(1)/views/bmc.lef $(1)/views/bmc.gds $(1)/views/bmc.v $(1)/views/bmc.pins \
                  $(foreach corner,$(VIEW_CORNERS),$(foreach kind,lib spef sdc,$(1)/views/bmc_$(corner).$(kind))) \
                  $(foreach mode,func shift capture,$(1)/views/modes/bmc_$(mode).sdc)
VIEWS          := $(call revision_views,$(BUILD)) $(if $(filter bmc,$(LEVEL)),$(call revision_views,$(ECO)))

# The base's make builds the derivative's and the speed grade's views too
.PHONY: views-level
views-level: $(VIEWS)

views: views-level
ifeq ($(LEVEL),bmc)
	$(MAKE) LEVEL=bmc_one_pipe views-level
	$(MAKE) LEVEL=bmc_90 views-level
endif

# KLayout reads the LEFs by absolute path, since a relative one counts from
# the DEF's folder and a GDS streamed without them loses its vias with a
# warning only. The cells come from the kit's GDS and the SRAMs' own.
$(BUILD)/lib/klayout.lyt: $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
	mkdir -p $(dir $@)
	sed -e 's|<lef-files>merged.lef</lef-files>|$(foreach lef,$(LAYOUT_LEF),<lef-files>$(lef)</lef-files>)|' \
	    -e 's|<read-lef-with-def>true|<read-lef-with-def>false|' $< > $@

# The stream of a revision's final DEF: build folder
stream_gds = /usr/bin/time -f 'gds %e s' -a -o $(LOGS)/times.txt \
                 klayout -zz -rd design_name=bmc -rd in_def=$(1)/final.def -rd in_files="$(LAYOUT_GDS)" \
                     -rd tech_file=$(BUILD)/lib/klayout.lyt -rd layer_map= -rd seal_file= -rd out_file=$(1)/final.tmp.gds \
                     -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/gds.log 2>&1 \
                 || { tail -n 20 $(LOGS)/gds.log; exit 1; }; \
             mv $(1)/final.tmp.gds $(1)/final.gds

$(BUILD)/final.gds: $(BUILD)/final.def $(BUILD)/lib/klayout.lyt | $(LOGS)
	$(call stream_gds,$(BUILD))

ifeq ($(LEVEL),bmc)
$(ECO)/final.gds: $(ECO)/final.def $(BUILD)/lib/klayout.lyt | $(ECO)/logs
	$(call stream_gds,$(ECO))
endif

# Parasitics, routed timing and SDC in one session for each corner, then the
# timing model in another, and the abstract with the slow one
$(BUILD)/views/bmc_%.spef $(BUILD)/views/bmc_%.sdc: $(VIEWS_STAMP) $(BUILD)/final.odb | $(LOGS)
	$(call run_corner,views,$*)

# The SRAMs' arcs in a timing model come from their typical view at every
# corner, so each model says that it is an estimate
estimate_note = sed -i '1i /* Estimate: the SRAM arcs come from the macros typical-only view at every corner */' $(1)

$(BUILD)/views/bmc_%.lib: $(BUILD)/views/bmc_%.spef
	$(call run_corner,model,$*)
	$(call estimate_note,$@)

$(BUILD)/views/bmc.lef: $(BUILD)/views/bmc_ss_100C_1v60.lib ;

ifeq ($(LEVEL),bmc)
# The view scripts read the base's folder and functional SDC by name, so the
# ECO revision's views are made in a folder of its own in which both are the
# ECO's. Its logs folder is named from there.
ECO_VIEW_RUN := $(ECO)/view_run

$(ECO_VIEW_RUN)/constraints/bmc_func.sdc: constraints/bmc_eco_func.sdc
	mkdir -p $(ECO_VIEW_RUN)/build $(ECO_VIEW_RUN)/constraints
	ln -sfn $(CURDIR)/flow $(ECO_VIEW_RUN)/flow
	ln -sfn $(CURDIR)/$(ECO) $(ECO_VIEW_RUN)/build/bmc
	ln -sfn $(CURDIR)/$(BUILD)/lib $(ECO)/lib
	cp $< $@

$(ECO)/views/%: LOGS := build/bmc/logs

$(ECO)/views/bmc_%.spef $(ECO)/views/bmc_%.sdc: $(VIEWS_STAMP) $(ECO)/final.odb $(ECO_VIEW_RUN)/constraints/bmc_func.sdc | $(ECO)/logs
	cd $(ECO_VIEW_RUN) && $(call run_corner,views,$*)

$(ECO)/views/bmc_%.lib: $(ECO)/views/bmc_%.spef
	cd $(ECO_VIEW_RUN) && $(call run_corner,model,$*)
	$(call estimate_note,$@)

$(ECO)/views/bmc.lef: $(ECO)/views/bmc_ss_100C_1v60.lib ;
endif

# Copies that complete a revision's hand-off: build folder, SDC prefix and
# pin order
define handoff_views
$(1)/views/bmc.gds: $(1)/final.gds
	mkdir -p $$(dir $$@)
	cp $$< $$@

$(1)/views/bmc.v: $(1)/final.v
	mkdir -p $$(dir $$@)
	cp $$< $$@

$(1)/views/bmc.pins: $(3)
	mkdir -p $$(dir $$@)
	cp $$< $$@

$(1)/views/modes/bmc_%.sdc: constraints/$(2)_%.sdc
	mkdir -p $$(dir $$@)
	cp $$< $$@
endef

$(eval $(call handoff_views,$(BUILD),bmc,flow/bmc.pins))
ifeq ($(LEVEL),bmc_90)
# The speed grade's functional SDC is its own; its test modes are the base's
$(BUILD)/views/modes/bmc_func.sdc: $(FUNC_SDC)
	mkdir -p $(dir $@)
	cp $< $@
endif
ifeq ($(LEVEL),bmc)
$(eval $(call handoff_views,$(ECO),bmc_eco,$(ECO)/bmc_eco.pins))
endif


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# CI runs the flow through global placement and holds it to the floorplan
ci-flow: $(BUILD)/global_place.odb
	DATABASE=$< openroad -no_init -no_splash -exit -threads $(THREADS) flow/check_floorplan.tcl

check-floorplan: $(BUILD)/place.odb
	DATABASE=$< openroad -no_init -no_splash -exit -threads $(THREADS) flow/check_floorplan.tcl

# Reset paths into the clk_core registers of the synthesized netlist, timed
# with ideal clocks. The check fails unless its last line is the passing
# verdict, so a run that stops early cannot pass.
.PHONY: check-reset-paths
check-reset-paths: $(BUILD)/synth.v $(SRAM_LIBS)
	@mkdir -p $(CHECKS)
	@log=$(CHECKS)/reset_paths.log; status=0; \
	NETLIST=$< SRAM_LIBS="$(SRAM_LIBS)" SDC=$(FUNC_SDC) \
	    sta -no_init -no_splash -threads $(THREADS) -exit checks/reset_paths.tcl > $$log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|RESET PATHS)' $$log; \
	if [ $$status != 0 ] || [ "$$(tail -n 1 $$log)" != "RESET PATHS PASS" ]; then \
	    grep -q '^RESET PATHS' $$log || { tail -n 5 $$log; echo "FAIL  reset paths  stopped, see $$log"; }; \
	    exit 1; \
	fi

clean-flow:
	rm -rf $(BUILD)

include checks/selftest.mk

# ------------------------------------------------------------------------------
# Model and verification
# ------------------------------------------------------------------------------

.PHONY: model cases fourstate bench bench-long bench-one-pipe bench-90 early ci ci-base ci-one-pipe ci-90 ci-metal

# The reference model's own check, then the cases that the bench reads, which
# must equal the committed ones. The cases are written to a folder of their
# own: the other levels' bench runs read tests/cases at the same time in CI.
model:
	python3 model/check_model.py
	python3 model/gen_cases.py build/model/cases
	diff -r build/model/cases tests/cases > build/model/cases.diff || { head -n 20 build/model/cases.diff; echo "tests/cases differ from the generator's output"; exit 1; }

cases:
	python3 model/gen_cases.py

FOURSTATE_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
                   $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
KIT_LIBS        := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
                   $(foreach sram,$(SRAMS),$(SRAM_LIB_DIR)/$(sram)_TT_1p8V_25C.lib)

FOURSTATE := $(if $(filter bmc,$(LEVEL)),build/fourstate,$(BUILD)/fourstate)

# Icarus rejects the one-pipe branch of the sequencer, which assigns an enum
# from a conditional of two of its values. The derivative's run therefore
# reads its RTL as Yosys elaborates it, unmapped, in which each if has become
# a multiplexer that passes an unknown select on as unknown.
FOURSTATE_RTL := $(if $(filter bmc_one_pipe,$(LEVEL)),$(FOURSTATE)/bmc_elaborated.v,$(LEVEL_SOURCES))

$(BUILD)/fourstate/bmc_elaborated.v: $(LEVEL_SOURCES)
	mkdir -p $(dir $@)
	yosys -q -l $(dir $@)elaborate.log \
	    -p "$(foreach lib,$(KIT_LIBS),read_liberty -lib -ignore_miss_dir -setattr blackbox $(lib);)" \
	    -p "read_slang --ignore-assertions --top bmc $(LEVEL_SOURCES)" \
	    -p "hierarchy -check -top bmc; proc; opt_clean; write_verilog -noattr $@.new" > /dev/null \
	    || { tail -n 20 $(dir $@)elaborate.log; exit 1; }
	mv $@.new $@

fourstate: $(filter-out $(SOURCES),$(FOURSTATE_RTL) $(LEVEL_SOURCES))
	mkdir -p $(FOURSTATE)
	iverilog -g2012 -o $(FOURSTATE)/sim -DFUNCTIONAL -DUNIT_DELAY=#1 -s bmc_fourstate_tb \
	    checks/bmc_fourstate_tb.sv $(FOURSTATE_RTL) tb/models/*.v $(FOURSTATE_CELLS) 2> $(FOURSTATE)/compile.log \
	    || { tail -n 20 $(FOURSTATE)/compile.log; exit 1; }
	vvp -n $(FOURSTATE)/sim | tee $(FOURSTATE)/run.log | grep -E 'FOURSTATE|unknown'
	grep -q 'FOURSTATE PASS' $(FOURSTATE)/run.log

bench:
	signoff run signoff/bmc.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff-bench

# Bench builds outside the sign-off, each in a folder of its own
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

verilate_bench = mkdir -p $(1) && \
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module bmc_tb --timescale 1ns/1ps \
        -CFLAGS -O1 -j $(THREADS) -Mdir $(1)/obj -DFUNCTIONAL -DUNIT_DELAY= \
        $(BENCH_FILES) $(2) tb/models/*.v $(FOURSTATE_CELLS) > $(1)/build.log 2>&1 \
    || { tail -n 20 $(1)/build.log; exit 1; }

run_bench = $(1)/obj/Vbmc_tb $(2) +period_ns=13.333 > $(1)/run.log 2>&1 || true; \
    grep -E '^(FIGURE|BENCH)' $(1)/run.log || tail -n 3 $(1)/run.log; \
    grep -q '^BENCH PASS' $(1)/run.log && ! grep -q 'BENCH FAIL' $(1)/run.log

# The 256-set full-scale epoch, too long for the sign-off's runs
bench-long:
	$(call verilate_bench,build/bench-long,$(SOURCES))
	$(call run_bench,build/bench-long,+test=full_scale_256)

# A level's top level: rtl/bmc.sv with the default of one parameter changed,
# which must be the only difference. The level's design description names
# this file, since the bench may not override a parameter. Arguments: file,
# parameter, released default, the level's default.
define level_top
$(1): rtl/bmc.sv
	mkdir -p $$(dir $$@)
	sed 's/^\(  parameter int  *$(2)  *= \)$(3),$$$$/\1$(4),/' $$< > $$@.new
	test "$$$$(diff $$< $$@.new | grep '^[<>]' | tr -d ' \n')" = '<parameterint$(2)=$(3),>parameterint$(2)=$(4),' \
	    || { rm -f $$@.new; echo "$(1): no default of $(2) to change in rtl/bmc.sv"; exit 1; }
	mv $$@.new $$@
endef

# The one-pipe derivative sets PIPES to 1, the speed grade GRADE to 90
$(eval $(call level_top,$(ONE_PIPE_TOP),PIPES,2,1))
$(eval $(call level_top,$(GRADE_90_TOP),GRADE,75,90))

# The derivative's design check and every bench run
bench-one-pipe: $(ONE_PIPE_TOP)
	signoff run signoff/bmc_one_pipe.toml --only lock,design,bench -j $(THREADS) --out build/signoff-one-pipe-bench

# The speed grade's design check and every bench run
bench-90: $(GRADE_90_TOP)
	signoff run signoff/bmc_90.toml --only lock,design,bench -j $(THREADS) --out build/signoff-90-bench

# ------------------------------------------------------------------------------
# Metal-only revision: sources
# ------------------------------------------------------------------------------

# The revision's RTL, model, bench and cases are the released ones with the
# change request's patches applied, in this order, to a copy
METAL         := build/bmc_metal
METAL_SRC     := $(METAL)/src
METAL_PATCHES := eco/rtl.patch eco/model.patch eco/cases.patch eco/tb.patch
RELEASED_SRC  := $(wildcard rtl/*.sv model/*.py tb/*.sv tb/models/*.v) $(shell find tests/cases -type f)

.PHONY: metal-src bench-metal

metal-src: $(METAL_SRC)/patched

$(METAL_SRC)/patched: $(METAL_PATCHES) $(RELEASED_SRC)
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r rtl model tb tests $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do \
	    patch -p1 -s -d $(METAL_SRC) < $$patch || { echo "metal-src: $$patch does not apply"; exit 1; }; \
	done
	touch $@

# The patched RTL's own synthesis, by the base's script
$(METAL)/synth.v: $(METAL_SRC)/patched flow/level.tcl flow/synth.tcl
	mkdir -p $(METAL)/logs
	LEVEL=bmc_metal PIPES=2 yosys -q -l $(METAL)/logs/synth.log -c flow/synth.tcl > /dev/null \
	    || { tail -n 20 $(METAL)/logs/synth.log; exit 1; }

# The revision's design check and every bench run
bench-metal: $(METAL_SRC)/patched
	signoff run signoff/bmc_metal.toml --only lock,design,bench -j $(THREADS) --out build/signoff-metal-bench

# ------------------------------------------------------------------------------
# Metal-only revision: model and cases
# ------------------------------------------------------------------------------

.PHONY: metal-model metal-cases

# The patched model's own check, then its cases, which must equal the
# patched copy's, as in the model target
METAL_MODEL := $(METAL)/model

metal-model: $(METAL_SRC)/patched
	python3 $(METAL_SRC)/model/check_model.py
	rm -rf $(METAL_MODEL)
	python3 $(METAL_SRC)/model/gen_cases.py $(METAL_MODEL)/cases
	diff -r $(METAL_MODEL)/cases $(METAL_SRC)/tests/cases > $(METAL_MODEL)/cases.diff \
	    || { head -n 20 $(METAL_MODEL)/cases.diff; echo "metal-model: the patched copy's cases differ from the patched generator's output"; exit 1; }

# eco/cases.patch is generated: the released cases against those of the
# released generator with eco/model.patch applied. Git writes the patch
# without dates, so that the same cases give the same file.
METAL_CASES := $(METAL)/cases
CASES_NOTE  := eco/cases.patch: generated by make metal-cases, from the released model with eco/model.patch applied; do not edit

metal-cases: eco/model.patch
	rm -rf $(METAL_CASES)
	mkdir -p $(METAL_CASES)/a $(METAL_CASES)/b
	cp -r tests $(METAL_CASES)/a/
	cp -r model $(METAL_CASES)/b/
	patch -p1 -s -d $(METAL_CASES)/b < eco/model.patch
	python3 $(METAL_CASES)/b/model/gen_cases.py $(METAL_CASES)/b/tests/cases
	echo "$(CASES_NOTE)" > $(METAL_CASES)/cases.patch
	git -C $(METAL_CASES) -c core.quotepath=off diff --no-index --no-prefix --no-color --no-ext-diff \
	    a/tests/cases b/tests/cases >> $(METAL_CASES)/cases.patch || [ $$? = 1 ]
	mv $(METAL_CASES)/cases.patch eco/cases.patch

# ------------------------------------------------------------------------------
# Metal-only revision: layout
# ------------------------------------------------------------------------------

# The change request on the routed base: the patched RTL's changed
# registers and their fan-in cones, mapped to spare cells, connected on the
# base's final database, and their nets routed with every other net held
ifeq ($(LEVEL),bmc)
.PHONY: metal

metal: $(METAL)/final.gds $(METAL)/final.v

METAL_STAMPS        := $(METAL)/stamps
METAL_PATCH_STAMP   := $(call stamp,patch,$(FINISH_STAMP) $(METAL_PATCHES) flow/level.tcl flow/synth.tcl flow/metal_patch.py,,$(METAL_STAMPS))
METAL_CONNECT_STAMP := $(call stamp,connect,$(METAL_PATCH_STAMP) flow/metal_connect.tcl,,$(METAL_STAMPS))
METAL_ROUTE_STAMP   := $(call stamp,route,$(METAL_CONNECT_STAMP) flow/metal_route.tcl flow/metal_splice.py flow/metal_antenna.tcl,,$(METAL_STAMPS))
METAL_FINISH_STAMP  := $(call stamp,finish,$(METAL_ROUTE_STAMP) flow/metal_finish.tcl,,$(METAL_STAMPS))
CELL_LIB_TT         := $(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

$(METAL)/logs:
	mkdir -p $@

$(METAL)/patch.json $(METAL)/connected.odb $(METAL)/routed.def $(METAL)/final.odb $(METAL)/final.gds: private LOGS := $(METAL)/logs

$(METAL)/patch.json: $(METAL_PATCH_STAMP) $(METAL)/synth.v $(BUILD)/synth.v $(BUILD)/final.v | $(METAL)/logs
	mkdir -p $(METAL)/reports
	python3 flow/metal_patch.py --base $(BUILD)/final.v --base-synth $(BUILD)/synth.v --patched $(METAL)/synth.v \
	    --liberty $(CELL_LIB_TT) --out $@ --report $(METAL)/reports/patch.txt

$(METAL)/connected.odb: $(METAL_CONNECT_STAMP) $(METAL)/patch.json $(BUILD)/final.odb | $(METAL)/logs
	$(call run_openroad,metal_connect)

# Held nets that a new wire cannot clear join the changed nets, in up to
# six rounds, and the routed nets are spliced into the connected DEF. A net
# then over the antenna ratio takes a spare diode and is routed again, in up
# to three passes.
$(METAL)/routed.def: $(METAL_ROUTE_STAMP) $(METAL)/connected.odb | $(METAL)/logs
	cp $(METAL)/changed_nets.txt $(METAL)/route_nets.txt
	rm -f $(METAL)/antenna_clean
	for pass in 1 2 3; do \
	    rm -f $(METAL)/route_scratch.def; \
	    for round in 1 2 3 4 5 6; do \
	        $(call run_openroad,metal_route); \
	        cp $(LOGS)/metal_route.log $(LOGS)/metal_route_$${pass}_$$round.log; \
	        if [ -f $(METAL)/route_scratch.def ]; then break; fi; \
	    done; \
	    test -f $(METAL)/route_scratch.def || { echo "metal: held nets still beside new wires after six rounds"; exit 1; }; \
	    python3 flow/metal_splice.py --connected $(METAL)/connected.def --routed $(METAL)/route_scratch.def \
	        --nets $(METAL)/routed_nets.txt --out $@.new || exit 1; \
	    mv $@.new $@; \
	    $(call run_openroad,metal_antenna); \
	    cp $(LOGS)/metal_antenna.log $(LOGS)/metal_antenna_$$pass.log; \
	    if [ -f $(METAL)/antenna_clean ]; then break; fi; \
	done
	test -f $(METAL)/antenna_clean || { rm -f $@; echo "metal: antenna violations left after three passes"; exit 1; }

$(METAL)/final.odb: $(METAL_FINISH_STAMP) $(METAL)/routed.def | $(METAL)/logs
	$(call run_openroad,metal_finish)

$(METAL)/final.def $(METAL)/final.v $(METAL)/scan_chains.txt: $(METAL)/final.odb ;

$(METAL)/final.gds: $(METAL)/final.def $(BUILD)/lib/klayout.lyt | $(METAL)/logs
	$(call stream_gds,$(METAL))
endif

early: $(BUILD)/global_place.odb $(LEVEL_TOP)
	signoff run signoff/$(LEVEL).toml --early $< -j $(THREADS) --out build/signoff-early$(if $(filter bmc,$(LEVEL)),,-$(LEVEL_NAME))

# Continuous integration: the model, the bench of every level, and for each
# level the flow through global placement with its floorplan check and the
# early constraint check. The three levels' parts run side by side on
# CI_THREADS threads each, and the self-test of the early checks follows
# them. With SPARES=1 the metal-only revision's model and bench run beside
# them on METAL_CI_THREADS.
CI_THREADS       ?= 4
METAL_CI_THREADS ?= 3

ci:
	@mkdir -p build
	status=0; \
	$(MAKE) LEVEL=bmc_one_pipe THREADS=$(CI_THREADS) ci-one-pipe > build/ci-one-pipe.log 2>&1 & one_pipe=$$!; \
	$(MAKE) LEVEL=bmc_90 THREADS=$(CI_THREADS) ci-90 > build/ci-90.log 2>&1 & grade_90=$$!; \
	metal=; if [ "$(SPARES)" = 1 ]; then \
	    $(MAKE) LEVEL=bmc THREADS=$(METAL_CI_THREADS) ci-metal > build/ci-metal.log 2>&1 & metal=$$!; fi; \
	$(MAKE) LEVEL=bmc THREADS=$(CI_THREADS) ci-base || status=1; \
	wait $$one_pipe || { status=1; tail -n 30 build/ci-one-pipe.log; echo "ci: the derivative's part failed, see build/ci-one-pipe.log"; }; \
	grep -E '^(PASS|FAIL|SIGNOFF|FLOORPLAN|RESET PATHS)' build/ci-one-pipe.log; \
	wait $$grade_90 || { status=1; tail -n 30 build/ci-90.log; echo "ci: the speed grade's part failed, see build/ci-90.log"; }; \
	grep -E '^(PASS|FAIL|SIGNOFF|FLOORPLAN|FOURSTATE|RESET PATHS)' build/ci-90.log; \
	if [ -n "$$metal" ]; then \
	    wait $$metal || { status=1; tail -n 30 build/ci-metal.log; echo "ci: the metal-only revision's part failed, see build/ci-metal.log"; }; \
	    grep -E '^(PASS|FAIL|SIGNOFF|metal-model)' build/ci-metal.log; \
	fi; \
	$(MAKE) LEVEL=bmc THREADS=$(THREADS) selftest-early || status=1; \
	[ $$status = 0 ] && echo "ci: every target passed"; \
	exit $$status

ci-base: model fourstate bench ci-flow check-reset-paths early

ci-one-pipe: bench-one-pipe ci-flow check-reset-paths early

ci-90: bench-90 fourstate ci-flow check-reset-paths early

ci-metal: metal-model bench-metal

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

.PHONY: signoff signoff-level own-checks own-checks-eco check-floorplan-eco check-macros-eco check-floorplan-final

CHECKS  := $(if $(filter bmc,$(LEVEL)),build/checks,build/checks/$(LEVEL))
MODES   := func shift capture
CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# The whole sign-off run and the project's own checks of every level. The
# speed grade and then the derivative are built and signed off beside the
# base and its ECO revision, in turn on threads of their own, and write their
# output to build/signoff-90.log and build/signoff-one-pipe.log. Each step
# runs even when an earlier one fails, and any failure fails the target.
# RELEASE=1 runs every sign-off run under the release bars, where no item may
# stand open.
RELEASE ?=
SIGNOFF_FLAGS := -j $(THREADS)$(if $(RELEASE), --release)
signoff:
	@mkdir -p build
	rm -f build/signoff-levels.log; status=0; \
	{ others=0; \
	  $(MAKE) LEVEL=bmc_90 THREADS=$(ONE_PIPE_THREADS) signoff-level > build/signoff-90.log 2>&1 \
	      || { others=1; echo "signoff: bmc_90 failed, see build/signoff-90.log" >> build/signoff-levels.log; }; \
	  $(MAKE) LEVEL=bmc_one_pipe THREADS=$(ONE_PIPE_THREADS) signoff-level > build/signoff-one-pipe.log 2>&1 \
	      || { others=1; echo "signoff: bmc_one_pipe failed, see build/signoff-one-pipe.log" >> build/signoff-levels.log; }; \
	  exit $$others; } & others=$$!; \
	$(MAKE) LEVEL=bmc signoff-level || status=1; \
	wait $$others || status=1; \
	cat build/signoff-levels.log 2>/dev/null; rm -f build/signoff-levels.log; \
	for log in build/signoff-90.log build/signoff-one-pipe.log; do \
	    echo "== $$log"; grep -E '^(SIGNOFF|FAIL|FLOORPLAN|FOURSTATE|SELFTEST|RESET PATHS)' $$log; \
	done; \
	exit $$status

ifeq ($(LEVEL),bmc)
signoff-level: $(BUILD)/final.odb $(BUILD)/final.gds $(BUILD)/final.v
	status=0; \
	signoff run signoff/bmc.toml $(SIGNOFF_FLAGS) --out build/signoff-full || status=1; \
	$(MAKE) -k own-checks || status=1; \
	$(MAKE) eco || status=1; \
	signoff run signoff/bmc_eco.toml $(SIGNOFF_FLAGS) --out build/signoff-eco || status=1; \
	$(MAKE) -k own-checks-eco || status=1; \
	if [ "$(SPARES)" = 1 ]; then \
	    $(MAKE) metal || status=1; \
	    signoff run signoff/bmc_metal.toml $(SIGNOFF_FLAGS) --out build/signoff-metal || status=1; \
	    $(MAKE) -k own-checks-metal || status=1; \
	fi; \
	exit $$status
else
signoff-level: $(BUILD)/final.odb $(BUILD)/final.gds $(BUILD)/final.v $(LEVEL_TOP)
	status=0; \
	signoff run signoff/$(LEVEL).toml $(SIGNOFF_FLAGS) --out build/signoff-$(LEVEL_NAME) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

own-checks: check-floorplan report-output-slew
endif

# The largest output slew at ss and 20 fF, a figure of the README; the sign-off
# run's electrical check holds every output to the SDC's 0.75 ns
.PHONY: report-output-slew
report-output-slew: $(BUILD)/final.odb $(CHECKS)/parasitics/ss_100C_1v60.spef
	DATABASE=$(BUILD)/final.odb SPEF=$(CHECKS)/parasitics/ss_100C_1v60.spef CORNER=ss_100C_1v60 SDC=$(FUNC_SDC) \
	    openroad -no_init -no_splash -exit -threads $(THREADS) scripts/output_slew.tcl > $(CHECKS)/output_slew.log 2>&1 \
	    || { tail -n 20 $(CHECKS)/output_slew.log; exit 1; }
	grep -E '^largest output slew' $(CHECKS)/output_slew.log

# Own checks of a revision: target suffix, build folder, checks folder, the
# name that its functional SDC carries and the name that its test-mode SDCs
# carry
define own_checks
.PHONY: check-scan$(1) check-insertion$(1) check-utilization$(1) check-clock-slew$(1) fourstate-final$(1) check-gds-antenna$(1)

own-checks$(1): check-scan$(1) check-insertion$(1) check-utilization$(1) check-clock-slew$(1) fourstate fourstate-final$(1) check-gds-antenna$(1)

check-scan$(1): $(2)/final.v
	python3 checks/scan_shift.py $$< --order $(2)/scan_chains.txt --out $(3)/scan

$(3)/parasitics/%.spef: $(2)/final.odb
	mkdir -p $$(dir $$@)
	DATABASE=$$< CORNER=$$* SPEF=$$@ openroad -no_init -no_splash -exit -threads $$(THREADS) \
	    -log $(3)/parasitics/$$*.log checks/extract.tcl > /dev/null \
	    || { tail -n 20 $(3)/parasitics/$$*.log; exit 1; }

check-insertion$(1): $$(foreach corner,$$(CORNERS),$(3)/parasitics/$$(corner).spef)
	@mkdir -p $(3)/insertion; \
	status=0; \
	for mode in $$(MODES); do \
	    for corner in $$(CORNERS); do \
	        log=$(3)/insertion/$$$$mode-$$$$corner.log; \
	        sdc=constraints/$(5)_$$$$mode.sdc; [ $$$$mode = func ] && sdc=constraints/$(4)_func.sdc; \
	        DATABASE=$(2)/final.odb SDC=$$$$sdc MODE=$$$$mode CORNER=$$$$corner SPEF=$(3)/parasitics/$$$$corner.spef \
	            openroad -no_init -no_splash -exit -threads $$(THREADS) checks/insertion_delay.tcl > $$$$log 2>&1 \
	            || { status=1; grep -q '^FAIL' $$$$log || echo "FAIL  $$$$mode $$$$corner  stopped, see $$$$log"; }; \
	        grep -E '^(pass|FAIL) ' $$$$log; \
	    done; \
	done; \
	exit $$$$status

check-utilization$(1): $$(BUILD)/synth.v $$(BUILD)/floorplan.odb $(2)/final.odb
	openroad -python -no_init -no_splash checks/utilization.py \
	    --synth $$(BUILD)/synth.v --floorplan $$(BUILD)/floorplan.odb --final $(2)/final.odb

# No own check measures clock-path slew, so none may be limited in the SDC
check-clock-slew$(1):
	@status=0; grep -n -e '-clock_path' constraints/$(4)_func.sdc constraints/$(5)_shift.sdc constraints/$(5)_capture.sdc || status=$$$$?; \
	case $$$$status in \
	    0) echo "FAIL  clock slew  the SDC limits clock-path slew, which no own check measures"; exit 1 ;; \
	    1) echo "pass  clock slew  no SDC limits clock-path slew" ;; \
	    *) echo "FAIL  clock slew  the SDCs could not be read"; exit 1 ;; \
	esac

# Antenna ratios on the final GDS, with the metal and gates inside the SRAMs,
# which sign-off's antenna check knows only from their abstracts
check-gds-antenna$(1): $(2)/final.gds $(2)/final.def $$(CELL_LEFS)
	mkdir -p $(3)/antenna
	$$(PYTHON_EXE) checks/gds_antenna.py --gds $(2)/final.gds --def $(2)/final.def --lef $$(CELL_LEFS) \
	    --threads $$(THREADS) --report $(3)/antenna/gds_antenna.rpt > $(3)/antenna/gds_antenna.log 2>&1 \
	    || { tail -n 20 $(3)/antenna/gds_antenna.log; exit 1; }
	grep -E '^(pass|FAIL) ' $(3)/antenna/gds_antenna.log

fourstate-final$(1): $(2)/final.v
	mkdir -p $(3)/fourstate
	iverilog -g2012 -o $(3)/fourstate/final.vvp -DFUNCTIONAL -DUNIT_DELAY=#1 -s bmc_fourstate_tb \
	    checks/bmc_fourstate_tb.sv $$< tb/models/*.v $$(FOURSTATE_CELLS) 2> $(3)/fourstate/compile.log \
	    || { tail -n 20 $(3)/fourstate/compile.log; exit 1; }
	vvp -n $(3)/fourstate/final.vvp | tee $(3)/fourstate/run.log | grep -E 'FOURSTATE|unknown'
	grep -q 'FOURSTATE PASS' $(3)/fourstate/run.log
endef

$(eval $(call own_checks,,$(BUILD),$(CHECKS),$(if $(filter bmc_90,$(LEVEL)),bmc_90,bmc),bmc))

# The reset paths are judged once for each level, on its synthesized netlist
own-checks: check-reset-paths
ifeq ($(LEVEL),bmc)
$(eval $(call own_checks,-eco,$(ECO),$(CHECKS)/bmc_eco,bmc_eco,bmc_eco))
endif

ifeq ($(LEVEL),bmc)
# The base's floorplan check on its final database, where the spare flops
# hang on the built tree and the stitched chains. It reads a copy without
# signal wires, as the ECO's does.
own-checks: check-floorplan-final report-output-slew

# The floorplan check of a final database: database, checks folder
floorplan_final = mkdir -p $(2)/floorplan; \
    DATABASE=$(1) COPY=$(2)/floorplan/placed.odb \
        openroad -no_init -no_splash -exit -threads $(THREADS) -log $(2)/floorplan/copy.log checks/placed_copy.tcl > /dev/null \
        || { tail -n 20 $(2)/floorplan/copy.log; exit 1; }; \
    DATABASE=$(2)/floorplan/placed.odb openroad -no_init -no_splash -exit -threads $(THREADS) flow/check_floorplan.tcl

check-floorplan-final: $(BUILD)/final.odb
	$(call floorplan_final,$<,$(CHECKS))

# The metal-only revision's own checks: the base's on its final database,
# and the four-state run on its patched RTL
METAL_CHECKS := $(CHECKS)/bmc_metal
$(eval $(call own_checks,-metal,$(METAL),$(METAL_CHECKS),bmc,bmc))

.PHONY: own-checks-metal fourstate-metal report-output-slew-metal check-floorplan-metal

own-checks-metal: fourstate-metal report-output-slew-metal check-floorplan-metal

fourstate-metal: $(METAL_SRC)/patched
	mkdir -p $(METAL_CHECKS)/fourstate-rtl
	iverilog -g2012 -o $(METAL_CHECKS)/fourstate-rtl/sim -DFUNCTIONAL -DUNIT_DELAY=#1 -s bmc_fourstate_tb \
	    checks/bmc_fourstate_tb.sv $(filter $(METAL_SRC)/rtl/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/bmc_metal.json"))["files"]))')) \
	    tb/models/*.v $(FOURSTATE_CELLS) 2> $(METAL_CHECKS)/fourstate-rtl/compile.log \
	    || { tail -n 20 $(METAL_CHECKS)/fourstate-rtl/compile.log; exit 1; }
	vvp -n $(METAL_CHECKS)/fourstate-rtl/sim | tee $(METAL_CHECKS)/fourstate-rtl/run.log | grep -E 'FOURSTATE|unknown'
	grep -q 'FOURSTATE PASS' $(METAL_CHECKS)/fourstate-rtl/run.log

report-output-slew-metal: $(METAL)/final.odb $(METAL_CHECKS)/parasitics/ss_100C_1v60.spef
	DATABASE=$(METAL)/final.odb SPEF=$(METAL_CHECKS)/parasitics/ss_100C_1v60.spef CORNER=ss_100C_1v60 SDC=$(FUNC_SDC) \
	    openroad -no_init -no_splash -exit -threads $(THREADS) scripts/output_slew.tcl > $(METAL_CHECKS)/output_slew.log 2>&1 \
	    || { tail -n 20 $(METAL_CHECKS)/output_slew.log; exit 1; }
	grep -E '^largest output slew' $(METAL_CHECKS)/output_slew.log

check-floorplan-metal: $(METAL)/final.odb
	$(call floorplan_final,$<,$(METAL_CHECKS))

# The ECO's floorplan check
# The floorplan check reads the pin order by a fixed name, so it runs in a
# folder of its own whose order is the ECO revision's, on the final database
# without its signal wires.
own-checks-eco: check-floorplan-eco check-macros-eco

check-floorplan-eco: $(ECO)/final.odb $(ECO)/bmc_eco.pins
	mkdir -p $(CHECKS)/bmc_eco/floorplan/flow
	cp $(ECO)/bmc_eco.pins $(CHECKS)/bmc_eco/floorplan/flow/bmc.pins
	DATABASE=$(ECO)/final.odb COPY=$(CHECKS)/bmc_eco/floorplan/placed.odb \
	    openroad -no_init -no_splash -exit -threads $(THREADS) -log $(CHECKS)/bmc_eco/floorplan/copy.log checks/placed_copy.tcl > /dev/null \
	    || { tail -n 20 $(CHECKS)/bmc_eco/floorplan/copy.log; exit 1; }
	cd $(CHECKS)/bmc_eco/floorplan && DATABASE=placed.odb \
	    openroad -no_init -no_splash -exit -threads $(THREADS) $(CURDIR)/flow/check_floorplan.tcl

# The macros stay where the base placed them, which [frozen] cannot hold alone
check-macros-eco: $(BUILD)/final.odb $(ECO)/final.odb
	openroad -python -no_init -no_splash checks/macro_placement.py --start $(BUILD)/final.odb --final $(ECO)/final.odb
endif
