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

.PHONY: flow synth scan floorplan pdn place cts grt route finish ci-flow check-constraints check-floorplan flow-faults flow-clean FORCE

flow: finish

# Run one stage, log it and record its time
define run_stage
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	@echo "flow: $(1) started"
	@start=$$(date +%s); \
	if $(2) > $(FLOW_BUILD)/logs/$(1).log 2>&1; then \
	  echo "$(1) $$(( $$(date +%s) - start ))" > $(FLOW_BUILD)/reports/$(1).time; \
	  echo "flow: $(1) done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 25 $(FLOW_BUILD)/logs/$(1).log; \
	  echo "flow: $(1) FAILED, see $(FLOW_BUILD)/logs/$(1).log"; \
	  exit 1; \
	fi
endef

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
	@python3 flow/stamp.py $@ flow/cts.tcl flow/corners.tcl flow/sdc_guard.tcl $(SDC) $(COMMON)

$(STAMPS)/grt: FORCE
	@python3 flow/stamp.py $@ flow/grt.tcl flow/corners.tcl flow/sdc_guard.tcl $(SDC) $(COMMON)

$(STAMPS)/route: FORCE
	@python3 flow/stamp.py $@ flow/route.tcl flow/corners.tcl $(COMMON)

$(STAMPS)/finish: FORCE
	@python3 flow/stamp.py $@ flow/finish.tcl flow/gds.py flow/routed_picture.py flow/corners.tcl flow/sdc_guard.tcl \
	  flow/check_supply.tcl $(SDC) $(COMMON)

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

# The final database, its GDS and the routed picture
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/route.odb $(STAMPS)/finish
	$(call run_stage,finish,$(OPENROAD) flow/finish.tcl)
	$(call run_stage,gds,klayout -zz -r flow/gds.py)
	$(call run_stage,final_picture,klayout -zz -r flow/routed_picture.py)

synth: $(FLOW_BUILD)/synth.v
scan: $(FLOW_BUILD)/scan.odb
floorplan: $(FLOW_BUILD)/floorplan.odb
pdn: $(FLOW_BUILD)/pdn.odb
place: $(FLOW_BUILD)/place.odb
cts: $(FLOW_BUILD)/cts.odb
grt: $(FLOW_BUILD)/grt.odb
route: $(FLOW_BUILD)/route.odb
finish: $(FLOW_BUILD)/final.gds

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

flow-clean:
	rm -rf $(FLOW_BUILD)

# Verification
.PHONY: ci bench bench-assert bench-long xcheck model-test unit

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

unit:
	bash tests/unit/stream/run.sh
	python3 tests/unit/projection/run_unit.py
	python3 tests/unit/jacobi/run.py --build build/unit_jacobi

# Own checks of the clock tree and hold buffers, on a database after the tree
CHECK_DB ?= $(FLOW_BUILD)/final.odb
.PHONY: check-clocks check-hold

check-clocks:
	CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/check_clocks.tcl

check-hold:
	CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/check_hold_buffers.tcl

# Scan shift simulation through every chain, on the placed database until CHECK_DB names another
SCAN_DB = $(if $(filter command line environment,$(origin CHECK_DB)),$(CHECK_DB),$(FLOW_BUILD)/place.odb)
.PHONY: check-scan

check-scan:
	CHECK_DB=$(SCAN_DB) bash scripts/scan_shift.sh
