# RFI weight engine build

ROT_MULTS ?= 6
THREADS ?= 8
FLOW_BUILD ?= build/flow

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(sort $(wildcard rtl/*.sv))
endif

export FLOW_BUILD ROT_MULTS RTL_FILES THREADS
export TMPDIR := /tmp

STAMPS := $(FLOW_BUILD)/stamps
COMMON := flow/settings.tcl flow/load.tcl flow/stamp.py
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
OPENROAD_PYTHON := openroad -python -no_splash -exit
SDC := constraints/func.sdc constraints/shift.sdc constraints/electrical.sdc constraints/revision.sdc

.PHONY: flow synth scan floorplan pdn place cts grt route eco finish revb congestion ci-flow check-constraints check-floorplan flow-faults flow-clean FORCE

flow: finish

# Run one stage in a build folder, log it and record its time
define run_stage_in
	@mkdir -p $(1)/logs $(1)/reports
	@echo "flow: $(2) started"
	@start=$$(date +%s); \
	if $(3) > $(1)/logs/$(2).log 2>&1; then \
	  echo "$(2) $$(( $$(date +%s) - start ))" > $(1)/reports/$(2).time; \
	  echo "flow: $(2) done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 25 $(1)/logs/$(2).log; \
	  echo "flow: $(2) FAILED, see $(1)/logs/$(2).log"; \
	  exit 1; \
	fi
endef

run_stage = $(call run_stage_in,$(FLOW_BUILD),$(1),$(2))

# Stage stamps
$(STAMPS)/synth: FORCE
	@python3 flow/stamp.py $@ $(RTL_FILES) flow/synth.tcl flow/abc.script flow/settings.tcl ROT_MULTS=$(ROT_MULTS)

$(STAMPS)/scan: FORCE
	@python3 flow/stamp.py $@ flow/scan.tcl $(COMMON)

$(STAMPS)/floorplan: FORCE
	@python3 flow/stamp.py $@ flow/floorplan.py flow/check_macros.py $(COMMON)

$(STAMPS)/pdn: FORCE
	@python3 flow/stamp.py $@ flow/pdn.tcl flow/check_supply.tcl $(COMMON)

$(STAMPS)/place: FORCE
	@python3 flow/stamp.py $@ flow/place.tcl flow/sdc_guard.tcl flow/stitch.tcl flow/check_supply.tcl flow/picture.py $(SDC) $(COMMON)

$(STAMPS)/cts: FORCE
	@python3 flow/stamp.py $@ flow/cts.tcl flow/clock_distribution.tcl flow/corners.tcl flow/sdc_guard.tcl $(SDC) $(COMMON)

$(STAMPS)/grt: FORCE
	@python3 flow/stamp.py $@ flow/grt.tcl flow/repair.tcl flow/routing.tcl flow/corners.tcl flow/sdc_guard.tcl $(SDC) $(COMMON)

$(STAMPS)/route: FORCE
	@python3 flow/stamp.py $@ flow/route.tcl flow/corners.tcl $(COMMON)

$(STAMPS)/congestion: FORCE
	@python3 flow/stamp.py $@ flow/congestion.tcl flow/routing.tcl $(COMMON)

$(STAMPS)/eco: FORCE
	@python3 flow/stamp.py $@ flow/eco.tcl flow/eco_routing.tcl flow/routing.tcl flow/extract.tcl flow/corners.tcl flow/sdc_guard.tcl $(SDC) $(COMMON)

$(STAMPS)/eco_rules: FORCE
	@python3 flow/stamp.py $@ flow/eco_rules.tcl flow/eco_limits.tcl flow/eco_routing.tcl flow/routing.tcl flow/extract.tcl flow/corners.tcl flow/sdc_guard.tcl $(SDC) $(COMMON)

$(STAMPS)/finish: FORCE
	@python3 flow/stamp.py $@ flow/finish.tcl flow/final_report.tcl flow/extract.tcl flow/routing.tcl flow/gds.py \
	  flow/routed_picture.py flow/corners.tcl flow/sdc_guard.tcl flow/check_supply.tcl $(SDC) $(COMMON)

# Stages
$(FLOW_BUILD)/synth.v: $(STAMPS)/synth
	$(call run_stage,synth,yosys -c flow/synth.tcl)

$(FLOW_BUILD)/scan.odb: $(FLOW_BUILD)/synth.v $(STAMPS)/scan
	$(call run_stage,scan,$(OPENROAD) flow/scan.tcl)

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/scan.odb $(STAMPS)/floorplan
	$(call run_stage,floorplan,$(OPENROAD_PYTHON) flow/floorplan.py)

$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/floorplan.odb $(STAMPS)/pdn
	$(call run_stage,pdn,$(OPENROAD) flow/pdn.tcl)

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/pdn.odb $(STAMPS)/place
	$(call run_stage,place,$(OPENROAD) flow/place.tcl)
	$(call run_stage,picture,klayout -zz -r flow/picture.py)

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/place.odb $(STAMPS)/cts
	$(call run_stage,cts,$(OPENROAD) flow/cts.tcl)

$(FLOW_BUILD)/grt.odb: $(FLOW_BUILD)/cts.odb $(STAMPS)/grt
	$(call run_stage,grt,$(OPENROAD) flow/grt.tcl)

$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/grt.odb $(STAMPS)/route
	$(call run_stage,route,$(OPENROAD) flow/route.tcl)

# Congestion map of the global route, drawn by the GUI without a display
$(FLOW_BUILD)/reports/congestion.png: $(FLOW_BUILD)/grt.odb $(STAMPS)/congestion
	$(call run_stage,congestion,env QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -threads $(THREADS) \
	  flow/congestion.tcl)

# Timing ECO on the extracted routed database
$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/route.odb $(STAMPS)/eco
	$(call run_stage,extract_route,env EXTRACT_DB=$(FLOW_BUILD)/route.odb EXTRACT_SPEF=$(FLOW_BUILD)/route.spef \
	  $(OPENROAD) flow/extract.tcl)
	$(call run_stage,eco,$(OPENROAD) flow/eco.tcl)

# Design-rule ECO on the extraction of the timing ECO's database
$(FLOW_BUILD)/eco_rules.odb: $(FLOW_BUILD)/eco.odb $(STAMPS)/eco_rules
	$(call run_stage,extract_eco,env EXTRACT_DB=$(FLOW_BUILD)/eco.odb EXTRACT_SPEF=$(FLOW_BUILD)/eco.spef \
	  $(OPENROAD) flow/extract.tcl)
	$(call run_stage,eco_rules,$(OPENROAD) flow/eco_rules.tcl)

# The final database, its parasitics, GDS and the routed picture
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/eco_rules.odb $(STAMPS)/finish
	$(call run_stage,finish,$(OPENROAD) flow/finish.tcl)
	$(call run_stage,extract_final,env EXTRACT_DB=$(FLOW_BUILD)/final.odb EXTRACT_SPEF=$(FLOW_BUILD)/final.spef \
	  $(OPENROAD) flow/extract.tcl)
	$(call run_stage,final_report,$(OPENROAD) flow/final_report.tcl)
	$(call run_stage,gds,klayout -zz -r flow/gds.py)
	$(call run_stage,final_picture,klayout -zz -r flow/routed_picture.py)

# Revision B: the ECO script on revision A's routed database, in a folder of its own
REVB_BUILD ?= build/revb
REVB_ENV := env FLOW_BUILD=$(REVB_BUILD) REVISION=B

$(REVB_BUILD)/stamps/revb: FORCE
	@python3 flow/stamp.py $@ $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef flow/revb.tcl flow/eco_rules.tcl flow/eco_limits.tcl flow/eco_fix.tcl \
	  flow/eco_routing.tcl flow/routing.tcl flow/finish.tcl flow/check_supply.tcl flow/extract.tcl flow/final_report.tcl \
	  flow/gds.py flow/routed_picture.py flow/corners.tcl flow/sdc_guard.tcl $(SDC) $(COMMON)

$(REVB_BUILD)/final.gds: $(FLOW_BUILD)/final.gds $(REVB_BUILD)/stamps/revb
	$(call run_stage_in,$(REVB_BUILD),revb,$(REVB_ENV) REVB_START=$(FLOW_BUILD)/final.odb \
	  REVB_SPEF=$(FLOW_BUILD)/final.spef $(OPENROAD) flow/revb.tcl)
	$(call run_stage_in,$(REVB_BUILD),extract_eco,$(REVB_ENV) EXTRACT_DB=$(REVB_BUILD)/eco.odb \
	  EXTRACT_SPEF=$(REVB_BUILD)/eco.spef $(OPENROAD) flow/extract.tcl)
	$(call run_stage_in,$(REVB_BUILD),eco_rules,$(REVB_ENV) $(OPENROAD) flow/eco_rules.tcl)
	$(call run_stage_in,$(REVB_BUILD),extract_rules,$(REVB_ENV) EXTRACT_DB=$(REVB_BUILD)/eco_rules.odb \
	  EXTRACT_SPEF=$(REVB_BUILD)/eco_rules.spef $(OPENROAD) flow/extract.tcl)
	$(call run_stage_in,$(REVB_BUILD),eco_fix,$(REVB_ENV) $(OPENROAD) flow/eco_fix.tcl)
	$(call run_stage_in,$(REVB_BUILD),extract_fix,$(REVB_ENV) EXTRACT_DB=$(REVB_BUILD)/eco_fix.odb \
	  EXTRACT_SPEF=$(REVB_BUILD)/eco_fix.spef $(OPENROAD) flow/extract.tcl)
	$(call run_stage_in,$(REVB_BUILD),eco_fix2,$(REVB_ENV) FIX_PASS=2 $(OPENROAD) flow/eco_fix.tcl)
	$(call run_stage_in,$(REVB_BUILD),finish,$(REVB_ENV) FINISH_DB=$(REVB_BUILD)/eco_fix2.odb $(OPENROAD) flow/finish.tcl)
	$(call run_stage_in,$(REVB_BUILD),extract_final,$(REVB_ENV) EXTRACT_DB=$(REVB_BUILD)/final.odb \
	  EXTRACT_SPEF=$(REVB_BUILD)/final.spef $(OPENROAD) flow/extract.tcl)
	$(call run_stage_in,$(REVB_BUILD),final_report,$(REVB_ENV) $(OPENROAD) flow/final_report.tcl)
	$(call run_stage_in,$(REVB_BUILD),gds,$(REVB_ENV) klayout -zz -r flow/gds.py)
	$(call run_stage_in,$(REVB_BUILD),final_picture,$(REVB_ENV) klayout -zz -r flow/routed_picture.py)

synth: $(FLOW_BUILD)/synth.v
scan: $(FLOW_BUILD)/scan.odb
floorplan: $(FLOW_BUILD)/floorplan.odb
pdn: $(FLOW_BUILD)/pdn.odb
place: $(FLOW_BUILD)/place.odb
cts: $(FLOW_BUILD)/cts.odb
grt: $(FLOW_BUILD)/grt.odb
route: $(FLOW_BUILD)/route.odb
eco: $(FLOW_BUILD)/eco.odb
congestion: $(FLOW_BUILD)/reports/congestion.png
finish: $(FLOW_BUILD)/final.gds
revb: $(REVB_BUILD)/final.gds

# Hand-off views for the chip team, from each revision's final database and its parasitics
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift
HANDOFF_FILES := rfi_engine.gds rfi_engine.lef rfi_engine.v $(HANDOFF_CORNERS:%=rfi_engine_%.spef) \
  $(HANDOFF_CORNERS:%=rfi_engine_%.lib) $(HANDOFF_MODES:%=rfi_engine_%.sdc)
HANDOFF_INPUTS := flow/handoff.tcl flow/corners.tcl flow/sdc_guard.tcl $(SDC) $(COMMON)

# Take each corner's parasitics from the flow's extraction, scaled at the slow and fast corners
HANDOFF_SPEF_slow_1p08V_125C := final.spef.slow
HANDOFF_SPEF_typ_1p20V_25C := final.spef
HANDOFF_SPEF_fast_1p32V_m40C := final.spef.fast

.PHONY: handoff handoff-a handoff-b handoff-faults

# Views of one revision and their read-back, given its build folder, its letter and the target's name
define handoff_rules
$(1)/stamps/handoff: FORCE
	@python3 flow/stamp.py $$@ $(HANDOFF_INPUTS) REVISION=$(2)

$(1)/handoff/rfi_engine.gds: $(1)/final.gds
	@mkdir -p $$(@D)
	cp $(1)/final.gds $$@

$(1)/handoff/rfi_engine_%.spef: $(1)/final.gds
	@mkdir -p $$(@D)
	cp $(1)/$$(HANDOFF_SPEF_$$*) $$@

$(1)/handoff/rfi_engine.lef $(1)/handoff/rfi_engine.v &: $(1)/final.gds $(1)/stamps/handoff
	$$(call run_stage_in,$(1),handoff_abstract,$$(HANDOFF_ENV_$(2)) HANDOFF_VIEW=abstract $$(OPENROAD) flow/handoff.tcl)

$(1)/handoff/rfi_engine_%.lib: $(1)/handoff/rfi_engine_%.spef $(1)/stamps/handoff
	$$(call run_stage_in,$(1),handoff_$$*,$$(HANDOFF_ENV_$(2)) HANDOFF_VIEW=lib HANDOFF_CORNER=$$* $$(OPENROAD) flow/handoff.tcl)

$(1)/handoff/rfi_engine_%.sdc: $(HANDOFF_CORNERS:%=$(1)/handoff/rfi_engine_%.spef) $(1)/stamps/handoff
	$$(call run_stage_in,$(1),handoff_$$*,$$(HANDOFF_ENV_$(2)) HANDOFF_VIEW=sdc HANDOFF_MODE=$$* $$(OPENROAD) flow/handoff.tcl)

$(3): $(HANDOFF_FILES:%=$(1)/handoff/%)
	$$(call run_stage_in,$(1),handoff_check,$$(HANDOFF_ENV_$(2)) HANDOFF_VIEW=check $$(OPENROAD) flow/handoff.tcl)
	$$(call run_stage_in,$(1),handoff_timing_func,$$(HANDOFF_ENV_$(2)) HANDOFF_VIEW=timing HANDOFF_MODE=func $$(OPENROAD) flow/handoff.tcl)
	$$(call run_stage_in,$(1),handoff_timing_shift,$$(HANDOFF_ENV_$(2)) HANDOFF_VIEW=timing HANDOFF_MODE=shift $$(OPENROAD) flow/handoff.tcl)
	$$(call run_stage_in,$(1),handoff_gds,$$(HANDOFF_ENV_$(2)) klayout -zz -r flow/handoff_gds.py)
endef

HANDOFF_ENV_A := env FLOW_BUILD=$(FLOW_BUILD) HANDOFF_DIR=$(FLOW_BUILD)/handoff REVISION=A
HANDOFF_ENV_B := env FLOW_BUILD=$(REVB_BUILD) HANDOFF_DIR=$(REVB_BUILD)/handoff REVISION=B

$(eval $(call handoff_rules,$(FLOW_BUILD),A,handoff-a))
$(eval $(call handoff_rules,$(REVB_BUILD),B,handoff-b))

handoff: handoff-a handoff-b

# The faults start from revision A's views, so they need a routed database and stay out of CI
handoff-faults: $(HANDOFF_FILES:%=$(FLOW_BUILD)/handoff/%)
	bash flow/handoff_faults.sh

# Checks
check-constraints: $(FLOW_BUILD)/place.odb
	@for mode in func shift; do \
	  CHECK_DB=$(FLOW_BUILD)/place.odb CHECK_SDC=constraints/$$mode.sdc $(OPENROAD) flow/check_constraints.tcl \
	    > $(FLOW_BUILD)/logs/constraints_$$mode.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/logs/constraints_$$mode.log; exit 1; }; \
	  grep "^constraints:" $(FLOW_BUILD)/logs/constraints_$$mode.log; \
	done

check-floorplan: $(FLOW_BUILD)/place.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(FLOW_BUILD)/place.odb

ci-flow: place check-constraints check-floorplan flow-faults
	@cat $(FLOW_BUILD)/reports/*.time | awk '{ total += $$2; print "flow: " $$1 " " $$2 " s" } END { print "flow: total " total " s" }'

flow-faults: $(FLOW_BUILD)/place.odb
	bash flow/faults.sh

# The clock check on a database whose memory clock feed is moved off its tree, and a picture of the
# distribution's global routes
.PHONY: clock-faults clock-picture

clock-faults: $(FLOW_BUILD)/grt.odb
	bash flow/clock_faults.sh

clock-picture: $(FLOW_BUILD)/grt.odb
	PICTURE_DB=$(FLOW_BUILD)/grt.odb PICTURE_PNG=$(FLOW_BUILD)/reports/clock_distribution.png $(OPENROAD) flow/clock_picture.tcl

flow-clean:
	rm -rf $(FLOW_BUILD)

# Verification
.PHONY: ci bench bench-assert bench-long xcheck model-test unit planted

ci:
	bash scripts/ci.sh

bench:
	bash scripts/run_bench.sh

bench-assert:
	BUILD=build/tb_assert ASSERT=1 bash scripts/run_bench.sh

bench-long:
	bash scripts/run_bench.sh "+test=longest"

xcheck:
	bash scripts/xcheck.sh

model-test:
	python3 -m pytest -q tests/model

planted:
	python3 tests/planted/plant.py

unit:
	bash tests/unit/stream/run.sh
	bash tests/unit/bfport/run.sh
	python3 tests/unit/projection/run_unit.py
	python3 tests/unit/jacobi/run.py --build build/unit_jacobi
	bash tests/unit/jacobi/pivot_phase/run.sh

# Own checks of the clock tree and hold buffers, on a database after the tree
CHECK_DB ?= $(FLOW_BUILD)/final.odb
.PHONY: check-clocks check-hold signoff

# Rebuild revision A's layout and its views; scripts/signoff.sh then builds revision B's ECO and views
# while revision A is signed off, and runs the other sign-offs and the own checks
signoff: finish congestion handoff-a handoff-faults
	bash scripts/signoff.sh

check-clocks:
	CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/check_clocks.tcl

check-hold:
	CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/check_hold_buffers.tcl

# RTL and synthesized netlist side by side on the bench's runs, in place of sign-off's register comparison
.PHONY: check-lockstep

check-lockstep: $(FLOW_BUILD)/synth.v
	LOCKSTEP_NETLIST=$(FLOW_BUILD)/synth.v bash scripts/check_lockstep.sh

# Scan shift simulation through every chain, on the placed database until CHECK_DB names another
SCAN_DB = $(if $(filter command line environment,$(origin CHECK_DB)),$(CHECK_DB),$(FLOW_BUILD)/place.odb)
.PHONY: check-scan

check-scan:
	CHECK_DB=$(SCAN_DB) bash scripts/scan_shift.sh
