BUILD   ?= build
THREADS ?= 8

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
KIT := $(FLOW_HOME)/platforms/asap7
RTL := $(sort $(wildcard rtl/*.sv))

export BUILD THREADS FLOW_HOME
export RTL_FILES := $(RTL)

L := $(BUILD)/lane
E := $(BUILD)/engine

.PHONY: pictures all synth-lane place-lane gpl-lane views-lane report-lane \
        synth-engine place-engine report-engine check-floorplan ci \
        cts-lane cts-engine route-lane route-engine gds-lane gds-engine signoff clean-lane clean-engine FORCE \
        ci-tests ci-mutants-engine ci-mutants-lane ci-function-lane ci-function-engine ci-floorplan-lane ci-early-lane \
        ci-flow-lane ci-early-engine netsim-lane netsim-engine fourstate views views-engine timing-model-engine signoff-checks

all: place-lane place-engine check-floorplan

# CONTENT STAMPS
# A stage's .sum holds the hashes of its inputs and is rewritten only when one of them
# changes, so a stage reruns on content and never on dates alone.
define sum
	@mkdir -p $(@D)/logs $(@D)/reports
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# openroad LEVEL SCRIPT STAGE
define openroad
	@echo "$(1): $(3)"
	@STAGE=$(3) openroad -no_init -no_splash -exit -threads $(THREADS) flow/$(1)/$(2).tcl \
	  > $(BUILD)/$(1)/logs/$(3).log 2>&1 || { tail -40 $(BUILD)/$(1)/logs/$(3).log; exit 1; }
endef

# report LEVEL MODES
# Placed timing at SS, one session a mode, four at a time with one thread each.
define report
	@echo "$(1): placed timing"
	@printf '%s\n' $(2) | xargs -P 4 -I {} sh -c \
	  'LEVEL=$(1) MODE={} ODB=$< openroad -no_init -no_splash -exit flow/lib/report.tcl > $(BUILD)/$(1)/logs/report_{}.log 2>&1 \
	   || { tail -20 $(BUILD)/$(1)/logs/report_{}.log; exit 1; }'
	@for mode in $(2); do grep -h "^$(1) " $(BUILD)/$(1)/logs/report_$$mode.log; done | tee $@
endef

# gate LEVEL MODES
# Every mode's SDC on the globally placed database. An STA warning that an object was
# not found means a constraint matched nothing, and fails the gate like a check does.
define gate
	@echo "$(1): gate"
	@printf '%s\n' $(2) | xargs -P 4 -I {} sh -c \
	  'LEVEL=$(1) MODE={} ODB=$< openroad -no_init -no_splash -exit flow/lib/gate.tcl > $(BUILD)/$(1)/logs/gate_{}.log 2>&1 \
	   || { grep -h "GATE\|Error" $(BUILD)/$(1)/logs/gate_{}.log; exit 1; }'
	@! grep -H "WARNING STA.*not found" $(foreach m,$(2),$(BUILD)/$(1)/logs/gate_$(m).log)
	@grep -h "^GATE" $(foreach m,$(2),$(BUILD)/$(1)/logs/gate_$(m).log)
	@touch $@
endef

# KIT LIBERTY
KIT_GZ := $(wildcard $(foreach g,AO_%_211120 INVBUF_%_220122 OA_%_211120 SIMPLE_%_211120,\
            $(foreach c,SS FF TT,$(foreach v,LVT RVT SLVT,\
            $(KIT)/lib/NLDM/asap7sc7p5t_$(subst %,$(v)_$(c)_nldm,$(g)).lib.gz))))
KIT_LIB := $(patsubst $(KIT)/lib/NLDM/%.gz,$(BUILD)/kit/%,$(KIT_GZ))

$(BUILD)/kit/%.lib: $(KIT)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

STAGE_LIB := flow/lib/kit.tcl flow/lib/util.tcl flow/lib/scan.tcl flow/lib/floorplan.tcl

# LANE
$(L)/synth.sum: $(RTL) flow/lane/synth.tcl flow/lib/kit.tcl FORCE ; $(sum)
$(L)/synth.v: $(L)/synth.sum | $(KIT_LIB)
	@echo "lane: synth"
	@yosys -q -l $(L)/logs/synth.log -c flow/lane/synth.tcl > /dev/null || { tail -30 $(L)/logs/synth.log; exit 1; }

LANE_SETUP := flow/lane/setup.tcl flow/lane/clock.tcl $(STAGE_LIB) constraints/lane/func.sdc

$(L)/floorplan.sum: $(L)/synth.v $(LANE_SETUP) flow/lane/floorplan.tcl rtl/fde_engine.sv FORCE ; $(sum)
$(L)/floorplan.odb: $(L)/floorplan.sum
	$(call openroad,lane,floorplan,floorplan)

$(L)/pdn.sum: $(L)/floorplan.odb $(LANE_SETUP) flow/lane/pdn.tcl FORCE ; $(sum)
$(L)/pdn.odb: $(L)/pdn.sum
	$(call openroad,lane,pdn,pdn)

$(L)/gpl.sum: $(L)/pdn.odb $(LANE_SETUP) flow/lane/place.tcl FORCE ; $(sum)
$(L)/gpl.odb: $(L)/gpl.sum
	$(call openroad,lane,place,gpl)

$(L)/resized.sum: $(L)/gpl.odb $(LANE_SETUP) flow/lane/place.tcl FORCE ; $(sum)
$(L)/resized.odb: $(L)/resized.sum
	$(call openroad,lane,place,resized)

$(L)/repaired.sum: $(L)/resized.odb $(LANE_SETUP) flow/lane/place.tcl FORCE ; $(sum)
$(L)/repaired.odb: $(L)/repaired.sum
	$(call openroad,lane,place,repaired)

$(L)/placed.sum: $(L)/repaired.odb $(LANE_SETUP) flow/lane/place.tcl FORCE ; $(sum)
$(L)/placed.odb: $(L)/placed.sum
	$(call openroad,lane,place,placed)

# Timing views of the routed lane, one corner a session, since with several corners
# loaded the fast view gets the slow clock-to-output.
$(L)/views.sum: $(L)/final.odb $(L)/final.spef flow/lane/views.tcl constraints/lane/func.sdc FORCE ; $(sum)
$(L)/views/fde_lane.lef $(L)/views/fde_lane_ss.lib $(L)/views/fde_lane_tt.lib $(L)/views/fde_lane_ff.lib \
  $(L)/views/fde_lane_ss.insertion $(L)/views/fde_lane_ff.insertion &: $(L)/views.sum
	@echo "lane: views"
	@for corner in FF TT SS; do \
	  CORNER=$$corner openroad -no_init -no_splash -exit -threads $(THREADS) flow/lane/views.tcl \
	    > $(L)/logs/views_$$corner.log 2>&1 || { tail -20 $(L)/logs/views_$$corner.log; exit 1; }; \
	done

$(L)/gpl.check: $(L)/gpl.odb flow/lib/gate.tcl $(wildcard constraints/lane/*.sdc)
	$(call gate,lane,func shift capture mbist)

$(L)/reports/timing.txt: $(L)/placed.odb flow/lib/report.tcl $(wildcard constraints/lane/*.sdc)
	$(call report,lane,func shift capture mbist)

# Clock tree and routing. Setup is repaired at SS and hold at FF, both corners in one session.
$(L)/cts.sum: $(L)/placed.odb $(LANE_SETUP) flow/lane/cts.tcl flow/lib/tree.tcl FORCE ; $(sum)
$(L)/cts.odb: $(L)/cts.sum
	$(call openroad,lane,cts,cts)

$(L)/grt.sum: $(L)/cts.odb $(LANE_SETUP) flow/lane/route.tcl flow/lib/eco.tcl FORCE ; $(sum)
$(L)/grt.odb: $(L)/grt.sum
	$(call openroad,lane,route,grt)

$(L)/routed.sum: $(L)/grt.odb $(LANE_SETUP) flow/lane/route.tcl FORCE ; $(sum)
$(L)/routed.odb: $(L)/routed.sum
	$(call openroad,lane,route,routed)

# ECO round on the routed lane: the last hold and slew misses, which the final stage takes.
$(L)/eco.sum: $(L)/routed.odb $(LANE_SETUP) flow/lane/eco.tcl flow/lib/eco.tcl flow/lib/eco_route.tcl flow/lib/eco_route_session.tcl flow/lib/scan_out.tcl flow/lib/extract.tcl FORCE ; $(sum)
$(L)/eco.odb: $(L)/eco.sum
	$(call openroad,lane,eco,eco)
$(L)/eco.spef: $(L)/eco.odb

$(L)/final.sum: $(L)/eco.odb $(L)/eco.spef flow/lane/final.tcl $(STAGE_LIB) constraints/lane/func.sdc FORCE ; $(sum)
$(L)/final.odb: $(L)/final.sum
	$(call openroad,lane,final,final)
$(L)/final.spef $(L)/final.v $(L)/scan_chains.txt: $(L)/final.odb

# KLayout finds the LEFs from the DEF's folder, so the layer file is written for $(L).
# The fake SRAMs have LEF views only, and their cells stay empty in the GDS.
KIT_LEF := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach v,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(v)_1x_220121a.lef) \
           $(foreach m,fakeregfile_64x64 fakeram_256x128 fakeram7_128x64,$(KIT)/lef/$(m).lef)
KIT_GDS := $(foreach v,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(v)_220121a.gds)

# gds LEVEL TOP LEFS GDS
# Streamed from a copy of the DEF without the router's few-nm wire tails, which KLayout
# reads shorter than the database holds them (flow/lib/def_tails.py).
define gds
	@echo "$(1): gds"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $(BUILD)/$(1)/klayout.lyt --lef-files $(3) --reference-dir $(BUILD)/$(1) > $(BUILD)/$(1)/logs/gds.log 2>&1
	@python3 flow/lib/def_tails.py $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final_stream.def >> $(BUILD)/$(1)/logs/gds.log 2>&1 \
	  || { tail -5 $(BUILD)/$(1)/logs/gds.log; exit 1; }
	@GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(2) -rd in_def=$(BUILD)/$(1)/final_stream.def \
	  -rd in_files="$(4)" -rd seal_file="" -rd layer_map="" -rd out_file=$@ \
	  -rd tech_file=$(BUILD)/$(1)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py >> $(BUILD)/$(1)/logs/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/gds.log; exit 1; }
	@! grep -i "error\|no such\|not found" $(BUILD)/$(1)/logs/gds.log
endef

$(L)/final.gds: $(L)/final.odb
	$(call gds,lane,fde_lane,$(KIT_LEF),$(KIT_GDS))

synth-lane: $(L)/synth.v
gpl-lane: $(L)/gpl.check
place-lane: $(L)/placed.odb $(L)/reports/timing.txt
views-lane: $(L)/handoff.done
report-lane: $(L)/reports/timing.txt
cts-lane: $(L)/cts.odb
route-lane: $(L)/routed.odb
gds-lane: $(L)/final.gds

# ENGINE
$(E)/synth.sum: $(RTL) flow/engine/synth.tcl flow/lib/kit.tcl FORCE ; $(sum)
$(E)/synth.v: $(E)/synth.sum | $(KIT_LIB)
	@echo "engine: synth"
	@yosys -q -l $(E)/logs/synth.log -c flow/engine/synth.tcl > /dev/null || { tail -30 $(E)/logs/synth.log; exit 1; }

ENGINE_SETUP := flow/engine/setup.tcl flow/engine/clock.tcl $(STAGE_LIB) constraints/engine/func.sdc \
                $(L)/views/fde_lane.lef $(L)/views/fde_lane_ss.lib

$(E)/floorplan.sum: $(E)/synth.v $(ENGINE_SETUP) flow/engine/floorplan.tcl FORCE ; $(sum)
$(E)/floorplan.odb: $(E)/floorplan.sum
	$(call openroad,engine,floorplan,floorplan)

$(E)/pdn.sum: $(E)/floorplan.odb $(ENGINE_SETUP) flow/engine/pdn.tcl FORCE ; $(sum)
$(E)/pdn.odb: $(E)/pdn.sum
	$(call openroad,engine,pdn,pdn)

$(E)/gpl.sum: $(E)/pdn.odb $(ENGINE_SETUP) flow/engine/place.tcl flow/lib/eco.tcl FORCE ; $(sum)
$(E)/gpl.odb: $(E)/gpl.sum
	$(call openroad,engine,place,gpl)

$(E)/resized.sum: $(E)/gpl.odb $(ENGINE_SETUP) flow/engine/place.tcl flow/lib/eco.tcl FORCE ; $(sum)
$(E)/resized.odb: $(E)/resized.sum
	$(call openroad,engine,place,resized)

$(E)/repaired.sum: $(E)/resized.odb $(ENGINE_SETUP) flow/engine/place.tcl flow/lib/eco.tcl FORCE ; $(sum)
$(E)/repaired.odb: $(E)/repaired.sum
	$(call openroad,engine,place,repaired)

$(E)/placed.sum: $(E)/repaired.odb $(ENGINE_SETUP) flow/engine/place.tcl flow/lib/eco.tcl FORCE ; $(sum)
$(E)/placed.odb: $(E)/placed.sum
	$(call openroad,engine,place,placed)

$(E)/reports/timing.txt: $(E)/placed.odb flow/lib/report.tcl $(wildcard constraints/engine/*.sdc)
	$(call report,engine,func shift capture mbist tap)

# Clock tree and routing, on the lanes' routed views.
ENGINE_ROUTE := $(ENGINE_SETUP) flow/engine/views.tcl flow/lib/stage_report.tcl $(L)/views/fde_lane_ff.lib

$(E)/cts.sum: $(E)/placed.odb $(ENGINE_ROUTE) flow/engine/cts.tcl flow/engine/trunk.tcl flow/lib/tree.tcl FORCE ; $(sum)
$(E)/cts.odb: $(E)/cts.sum
	$(call openroad,engine,cts,cts)

$(E)/grt.sum: $(E)/cts.odb $(ENGINE_ROUTE) flow/engine/route.tcl flow/engine/long_routes.tcl FORCE ; $(sum)
$(E)/grt.odb: $(E)/grt.sum
	$(call openroad,engine,route,grt)

$(E)/routed.sum: $(E)/grt.odb $(ENGINE_ROUTE) flow/engine/route.tcl flow/engine/long_routes.tcl FORCE ; $(sum)
$(E)/routed.odb: $(E)/routed.sum
	$(call openroad,engine,route,routed)

# ECO round on the routed engine: the last hold and slew misses, which the final stage takes.
$(E)/eco.sum: $(E)/routed.odb $(ENGINE_ROUTE) flow/engine/eco.tcl flow/lib/eco.tcl flow/lib/eco_route.tcl flow/lib/eco_route_session.tcl FORCE ; $(sum)
$(E)/eco.odb: $(E)/eco.sum
	$(call openroad,engine,eco,eco)
$(E)/eco.spef: $(E)/eco.odb

$(E)/final.sum: $(E)/eco.odb $(E)/eco.spef $(L)/scan_chains.txt flow/engine/route.tcl flow/engine/long_routes.tcl flow/lib/scan.tcl FORCE ; $(sum)
$(E)/final.odb: $(E)/final.sum
	$(call openroad,engine,route,final)
$(E)/final.spef $(E)/final.v $(E)/scan_chains.txt: $(E)/final.odb

$(E)/final.gds: $(E)/final.odb $(L)/final.gds
	$(call gds,engine,fde_engine,$(KIT_LEF) $(L)/views/fde_lane.lef,$(KIT_GDS) $(L)/final.gds)

synth-engine: $(E)/synth.v
place-engine: $(E)/placed.odb $(E)/reports/timing.txt
report-engine: $(E)/reports/timing.txt
cts-engine: $(E)/cts.odb
route-engine: $(E)/routed.odb
gds-engine: $(E)/final.gds

# HAND-OFF VIEWS
# Each level's views for chip integration, under $(L)/handoff and $(E)/handoff, all from the
# final databases of one build. GDS, netlists, the SPEF and the lane's LEF and Liberty are the
# flow's own products and are copied. The flow extracts once, with the kit's single set of
# rules, so one SPEF serves every corner. Each abstract and scan definition is checked, and
# each check must also fail on its bad case.
LANE_MODES := func shift capture mbist
ENGINE_MODES := func shift capture mbist tap
SCAN_DEFINITION := python3 tests/netlist/scan_definition.py
HANDOFF_SCRIPTS := flow/check/abstract.py tests/netlist/scan_definition.py tests/netlist/chains.py \
                   tests/netlist/netlist.py tests/netlist/run.py tests/netlist/cell_models.py

$(L)/handoff.done: $(L)/final.gds $(L)/final.odb $(L)/views/fde_lane.lef $(L)/views/fde_lane_ss.lib \
                   $(wildcard constraints/lane/*.sdc) $(HANDOFF_SCRIPTS)
	@echo "lane: hand-off views"
	@mkdir -p $(L)/handoff
	cp $(L)/final.gds $(L)/handoff/fde_lane.gds
	cp $(L)/views/fde_lane.lef $(L)/views/fde_lane_ss.lib $(L)/views/fde_lane_tt.lib $(L)/views/fde_lane_ff.lib $(L)/handoff/
	cp $(L)/final.v $(L)/handoff/fde_lane.v
	cp $(L)/final.spef $(L)/handoff/fde_lane.spef
	for mode in $(LANE_MODES); do cp constraints/lane/$$mode.sdc $(L)/handoff/fde_lane_$$mode.sdc; done
	python3 flow/check/abstract.py lane --lef $(L)/handoff/fde_lane.lef --def $(L)/final.def
	! python3 flow/check/abstract.py lane --lef $(L)/handoff/fde_lane.lef --def $(L)/final.def --bad pin > $(L)/logs/abstract_bad.log 2>&1
	grep -q "^abstract lane --bad pin: FAIL" $(L)/logs/abstract_bad.log
	$(SCAN_DEFINITION) lane --netlist $(L)/final.v --record $(L)/scan_chains.txt \
	  --out $(L)/handoff/fde_lane_scan.txt --work $(BUILD)/netsim
	! $(SCAN_DEFINITION) lane --netlist $(L)/final.v --record $(L)/scan_chains.txt --bad swap \
	  --out $(L)/logs/scan_bad.txt --work $(BUILD)/netsim > $(L)/logs/scan_definition_bad.log 2>&1
	grep -q "^scan definition lane --bad swap: FAIL" $(L)/logs/scan_definition_bad.log
	@touch $@

# Engine timing models, one corner a session like the lane's, with every lane copy read from
# the lane's netlist and SPEF. Each corner has a late view and an early view for read_liberty -min.
# A first session of each corner records the transitions that the SDC's driving cell gives the
# data inputs, since the model session has no driving cell.
ENGINE_MODELS := $(foreach corner,ss tt ff,$(E)/handoff/fde_engine_$(corner).lib $(E)/handoff/fde_engine_$(corner)_early.lib)
$(ENGINE_MODELS) &: $(E)/final.v $(E)/final.spef $(L)/final.v $(L)/final.spef \
    flow/engine/timing_model.tcl flow/check/parasitics.tcl constraints/engine/func.sdc
	@echo "engine: timing models"
	@for corner in FF TT SS; do \
	  for step in transitions model; do \
	    STEP=$$step CORNER=$$corner sta -no_init -no_splash -exit -threads $(THREADS) flow/engine/timing_model.tcl \
	      > $(E)/logs/timing_model_$${step}_$$corner.log 2>&1 || { tail -20 $(E)/logs/timing_model_$${step}_$$corner.log; exit 1; }; \
	  done; \
	done

$(E)/handoff/fde_engine.lef: $(E)/final.odb flow/engine/abstract.tcl signoff/engine.bumps.toml
	@echo "engine: abstract"
	@openroad -no_init -no_splash -exit -threads $(THREADS) flow/engine/abstract.tcl \
	  > $(E)/logs/abstract.log 2>&1 || { tail -20 $(E)/logs/abstract.log; exit 1; }

$(E)/handoff.done: $(E)/final.gds $(E)/handoff/fde_engine.lef $(E)/handoff/fde_engine_ss.lib \
                   $(E)/scan_chains.txt $(L)/scan_chains.txt $(L)/final.spef \
                   $(wildcard constraints/engine/*.sdc) $(HANDOFF_SCRIPTS)
	@echo "engine: hand-off views"
	cp $(E)/final.gds $(E)/handoff/fde_engine.gds
	cp $(E)/final.v $(E)/handoff/fde_engine.v
	cp $(L)/final.v $(E)/handoff/fde_lane.v
	cp $(E)/final.spef $(E)/handoff/fde_engine.spef
	cp $(L)/final.spef $(E)/handoff/fde_lane.spef
	for mode in $(ENGINE_MODES); do cp constraints/engine/$$mode.sdc $(E)/handoff/fde_engine_$$mode.sdc; done
	python3 flow/check/abstract.py engine --lef $(E)/handoff/fde_engine.lef --def $(E)/final.def \
	  --bumps signoff/engine.bumps.toml
	! python3 flow/check/abstract.py engine --lef $(E)/handoff/fde_engine.lef --def $(E)/final.def \
	  --bumps signoff/engine.bumps.toml --bad band > $(E)/logs/abstract_bad.log 2>&1
	grep -q "^abstract engine --bad band: FAIL" $(E)/logs/abstract_bad.log
	$(SCAN_DEFINITION) engine --netlist $(E)/final.v --lane-netlist $(L)/final.v --record $(E)/scan_chains.txt \
	  --lane-record $(L)/scan_chains.txt --out $(E)/handoff/fde_engine_scan.txt --work $(BUILD)/netsim
	! $(SCAN_DEFINITION) engine --netlist $(E)/final.v --lane-netlist $(L)/final.v --record $(E)/scan_chains.txt \
	  --lane-record $(L)/scan_chains.txt --bad latch --out $(E)/logs/scan_bad.txt --work $(BUILD)/netsim \
	  > $(E)/logs/scan_definition_bad.log 2>&1
	grep -q "^scan definition engine --bad latch: FAIL" $(E)/logs/scan_definition_bad.log
	@touch $@

views-engine: $(E)/handoff.done
views: views-lane views-engine

# LIBERTY AGAINST FLAT TIMING
# The engine's models against flat timing of the same layout at every port, run once on the
# routed engine with the flow's SPEFs, as make signoff times flat. The differences are kept in
# $(BUILD)/checks/timing_model. A copy of the models with one setup arc made optimistic must fail
# against the same flat sessions.
TIMING_MODEL := python3 flow/check/timing_model.py --liberty '$(E)/handoff/fde_engine_{lower}.lib' \
  --early-liberty '$(E)/handoff/fde_engine_{lower}_early.lib' \
  --engine-netlist $(E)/final.v --lane-netlist $(L)/final.v --engine-spef $(E)/final.spef --lane-spef $(L)/final.spef

# The must-fail copy runs whatever the comparison gave, and the target then fails if the
# comparison did.
timing-model-engine: $(E)/handoff.done
	@mkdir -p $(BUILD)/checks; rm -f $(BUILD)/checks/timing_model.failed
	$(TIMING_MODEL) --jobs 2 --threads 4 --out $(BUILD)/checks/timing_model || touch $(BUILD)/checks/timing_model.failed
	! $(TIMING_MODEL) --corners SS --bad --flat-from $(BUILD)/checks/timing_model --out $(BUILD)/checks/timing_model_bad \
	  > $(BUILD)/checks/timing_model_bad.log 2>&1
	grep -q "^  planted fault in .*: found" $(BUILD)/checks/timing_model_bad.log
	@if [ -e $(BUILD)/checks/timing_model.failed ]; then echo "timing-model-engine: the comparison failed, see above" >&2; exit 1; fi

# LAYOUT PICTURES
# Committed into doc/images with the README; drawn from the final DEFs by KLayout.
PYTHON_EXE ?= python3
pictures: $(L)/final.odb $(E)/final.odb
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) flow/lib/picture.py $(L)/final.def doc/images/lane_final.png
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) flow/lib/picture.py $(E)/final.def doc/images/engine_final.png --lef $(L)/views/fde_lane.lef

# CHECKS
check-floorplan: $(L)/placed.odb $(E)/placed.odb
	python3 flow/check_floorplan.py lane $(L)/placed.odb
	python3 flow/check_floorplan.py engine $(E)/placed.odb

# CONTINUOUS INTEGRATION
# Each signoff run has its own output folder, since a run empties it. The mutants of each
# level run apart from the other function checks and with more cores, because the engine's
# mutants are the longest chain (a mutated netlist of all six lanes to build, then 50
# mutants to simulate). The bench builds inside signoff stay at four jobs whatever -j is.
SIGNOFF_JOBS ?= 4
ENGINE_MUTANT_JOBS ?= 12
LANE_MUTANT_JOBS ?= 6
CI := $(BUILD)/signoff-ci

ci-tests:
	python3 tests/test_model.py
	python3 tests/tworail/run.py --lanes 6 --build $(BUILD)/tworail
	! python3 tests/tworail/run.py --lanes 6 --build $(BUILD)/tworail-bad --same-idle > $(BUILD)/tworail-bad.log 2>&1
	grep -E "^tworail: FAIL, [1-9][0-9]* misses" $(BUILD)/tworail-bad.log
	@echo "tworail: the same-idle configuration fails on undetected faults, as it must"

ci-mutants-engine:
	signoff run signoff/engine.toml --only mutants -j $(ENGINE_MUTANT_JOBS) --out $(CI)/engine.mutants

ci-mutants-lane:
	signoff run signoff/lane.toml --only mutants -j $(LANE_MUTANT_JOBS) --out $(CI)/lane.mutants

ci-function-lane:
	signoff run signoff/lane.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) --out $(CI)/lane

ci-function-engine:
	signoff run signoff/engine.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) --out $(CI)/engine

# The gate, the floorplan check and the early run all read the same database, so they
# run side by side once global placement is done.
ci-floorplan-lane: $(L)/gpl.odb
	python3 flow/check_floorplan.py lane $(L)/gpl.odb

ci-early-lane: $(L)/gpl.odb
	signoff run signoff/lane.toml --early $(L)/gpl.odb -j $(SIGNOFF_JOBS) --out $(CI)/lane.early

ci-flow-lane: gpl-lane ci-floorplan-lane ci-early-lane

ci-early-engine: $(E)/synth.v
	signoff run signoff/engine.toml --early $(E)/synth.v -j $(SIGNOFF_JOBS) --out $(CI)/engine.early

# Longest chains first. Every target runs to its end, so one run reports every failure.
# OpenMP threads sleep instead of spinning while they wait. Global placement of the lane
# then takes half the CPU time for the same result and wall time, and on a busy machine
# the spinning threads would take cores from the benches.
ci:
	OMP_WAIT_POLICY=passive $(MAKE) -j 10 --keep-going --output-sync=target ci-mutants-engine ci-mutants-lane ci-flow-lane \
	  ci-function-engine ci-function-lane ci-early-engine ci-tests fourstate

# NETLIST SIMULATIONS
# Scan shift through every chain and MBIST through the TAP on the final netlists. Each
# must also fail on its bad case: a broken chain, a wrong fail bit.
NETSIM := python3 tests/netlist/run.py --work $(BUILD)/netsim

netsim-lane: $(L)/final.v $(L)/scan_chains.txt
	@mkdir -p $(BUILD)/netsim
	$(NETSIM) scan lane
	$(NETSIM) mbist lane
	! $(NETSIM) scan lane --bad swap > $(BUILD)/netsim/lane-bad-swap.log 2>&1
	grep -q "^scan lane --bad swap: FAIL, chains 2 5" $(BUILD)/netsim/lane-bad-swap.log
	! $(NETSIM) scan lane --bad latch > $(BUILD)/netsim/lane-bad-latch.log 2>&1
	grep -q "^scan lane --bad latch: FAIL, chains [0-9]" $(BUILD)/netsim/lane-bad-latch.log
	! $(NETSIM) mbist lane --bad > $(BUILD)/netsim/lane-bad-mbist.log 2>&1
	grep -q "^mbist lane --bad: FAIL, fail bits differ" $(BUILD)/netsim/lane-bad-mbist.log

netsim-engine: $(E)/final.v $(E)/scan_chains.txt $(L)/final.v
	@mkdir -p $(BUILD)/netsim
	$(NETSIM) scan engine
	$(NETSIM) mbist engine
	! $(NETSIM) mbist engine --bad > $(BUILD)/netsim/engine-bad-mbist.log 2>&1
	grep -q "^mbist engine --bad: FAIL, fail bits differ" $(BUILD)/netsim/engine-bad-mbist.log
	# Spine chains 1 and 2 are scan bits 49 and 50 with six lanes.
	! $(NETSIM) scan engine --bad swap > $(BUILD)/netsim/engine-bad-swap.log 2>&1
	grep -q "^scan engine --bad swap: FAIL, chains 49 50" $(BUILD)/netsim/engine-bad-swap.log
	! $(NETSIM) scan engine --bad latch > $(BUILD)/netsim/engine-bad-latch.log 2>&1
	grep -q "^scan engine --bad latch: FAIL, chains [0-9]" $(BUILD)/netsim/engine-bad-latch.log

# SIGN-OFF
# Both levels to GDS, then signoff whole on each, then the checks that it does not make.
# The engine's check of its levels reads the lane's own run of the same GDS, so the
# engine's sign-off starts only once the lane's has ended. The own checks need no
# sign-off result, so they run in the background from the start, beside the lane's run
# (about 55 minutes on SIGNOFF_JOBS cores), and their output goes to $(CHECKS)/own.log,
# printed at the end. The engine's run then has ENGINE_SIGNOFF_JOBS cores (about 60
# minutes at 8). Both runs write their figures to runs/signoff.csv (--record; signoff
# locks the file), which a later 'signoff run --release' compares with. Every step
# runs, and the target fails at the end if any of them failed.
SO := $(BUILD)/signoff
CHECKS := $(BUILD)/checks
ENGINE_SIGNOFF_JOBS ?= 8

signoff: $(L)/final.gds $(E)/final.gds $(L)/views/fde_lane.lef $(L)/scan_chains.txt $(E)/scan_chains.txt
	@mkdir -p $(CHECKS) $(SO); rm -f $(CHECKS)/failed $(CHECKS)/own.done
	{ $(MAKE) --no-print-directory signoff-checks > $(CHECKS)/own.log 2>&1 || touch $(CHECKS)/failed; \
	  touch $(CHECKS)/own.done; } & echo $$! > $(CHECKS)/own.pid
	signoff run signoff/lane.toml --record -j $(SIGNOFF_JOBS) --out $(SO)/lane || touch $(CHECKS)/failed
	signoff run signoff/engine.toml --record -j $(ENGINE_SIGNOFF_JOBS) --out $(SO)/engine || touch $(CHECKS)/failed
	# make runs each line in a shell of its own, so the background checks are waited for
	# by their process number; checks that did not reach their end count as failed.
	@pid=$$(cat $(CHECKS)/own.pid); while kill -0 $$pid 2>/dev/null; do sleep 30; done
	@echo "own checks ($(CHECKS)/own.log):"; cat $(CHECKS)/own.log || touch $(CHECKS)/failed
	@if [ ! -e $(CHECKS)/own.done ]; then echo "own checks did not end" >&2; touch $(CHECKS)/failed; fi
	@if [ -e $(CHECKS)/failed ]; then echo "make signoff: some step failed, see above" >&2; exit 1; fi

# Each step marks the run failed and the next one still runs.
signoff-checks: $(L)/final.odb $(E)/final.odb $(L)/final.spef $(E)/final.spef
	@mkdir -p $(CHECKS)
	$(MAKE) netsim-lane netsim-engine fourstate || touch $(CHECKS)/failed
	python3 flow/check/targets.py lane --odb $(L)/final.odb --chains $(L)/scan_chains.txt || touch $(CHECKS)/failed
	python3 flow/check/targets.py engine --odb $(E)/final.odb --chains $(E)/scan_chains.txt || touch $(CHECKS)/failed
	# The flow's own extraction: sign-off's SPEFs take '|' as their divider, and these
	# sta sessions match none of their names (3 million not found in the engine).
	python3 flow/check/clocks.py lane --design $(L)/final.odb --spef $(L)/final.spef \
	  --jobs 2 --threads 4 --out $(CHECKS)/clocks || touch $(CHECKS)/failed
	python3 flow/check/clocks.py engine --design $(E)/final.odb --spef $(E)/final.spef \
	  --lane-lib '$(L)/views/fde_lane_{lower}.lib' --jobs 2 --threads 4 --out $(CHECKS)/clocks || touch $(CHECKS)/failed
	python3 flow/check/flat_timing.py --engine-netlist $(E)/final.v --lane-netlist $(L)/final.v \
	  --engine-spef $(E)/final.spef --lane-spef $(L)/final.spef \
	  --jobs 2 --threads 4 --out $(CHECKS)/flat || touch $(CHECKS)/failed
	@if [ -e $(CHECKS)/failed ]; then exit 1; fi

# FOUR-STATE RUN
# No control output may be unknown after reset; the queue without its count reset must fail.
fourstate:
	@mkdir -p $(BUILD)
	python3 tests/fourstate/run.py --build $(BUILD)/fourstate
	python3 tests/fourstate/run.py --together --rst-cycles 128 --build $(BUILD)/fourstate-together
	! python3 tests/fourstate/run.py --bad --build $(BUILD)/fourstate-bad > $(BUILD)/fourstate-bad.log 2>&1
	grep -E "^fourstate: FAIL, .*kp_ready unknown from cycle" $(BUILD)/fourstate-bad.log
	@echo "fourstate: the queue without its count reset fails on kp_ready, as it must"

eco-lane: $(L)/eco.odb
eco-engine: $(E)/eco.odb

# Only flow products are removed, since other work may share these folders.
FLOW_PRODUCTS = *.sum *.odb *.tmp synth.v placed.def final.def final_stream.def eco_round.spef final.gds routed.spef eco.spef klayout.lyt abc.constr gpl.check fde_lane.lef fde_lane_*.lib logs reports
clean-lane:
	cd $(L) && rm -rf $(FLOW_PRODUCTS)
clean-engine:
	cd $(E) && rm -rf $(FLOW_PRODUCTS)
