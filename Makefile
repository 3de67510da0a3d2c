# ====================================================================
# Makefile   feq build targets
# ====================================================================

FLOW_HOME  ?= /opt/orfs/flow
PYTHON_EXE ?= python3
NUM_CORES  ?= 8

# --------------------------------------------------------------------
# Physical flow
# --------------------------------------------------------------------

FLOW_WORK    := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/feq/base

# The platform resets DONT_USE_CELLS, so the list is given here whole.
# DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(DONT_USE)"

.PHONY: synth floorplan place early picture

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

early: place
	@test -f signoff/feq.toml || { echo "early: signoff/feq.toml is missing"; exit 1; }
	signoff run signoff/feq.toml --early $(FLOW_RESULTS)/3_place.odb

picture: place
	PICTURE_DB=$(FLOW_RESULTS)/3_place.odb PICTURE_BOXES=$(FLOW_WORK)/3_place.boxes \
	  openroad -no_init -exit flow/picture.tcl
	$(PYTHON_EXE) flow/picture.py $(FLOW_WORK)/3_place.boxes build/feq_place.png

# --------------------------------------------------------------------
# Model, bench and checks
# --------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/feq.toml
CI_CHECKS      := lock,design,bench,mutants

.PHONY: model vectors signoff-function global-place check-floorplan check-floorplan-fault early-global ci

model:
	$(PYTHON_EXE) -m pytest -q tests/test_model.py

vectors:
	$(PYTHON_EXE) model/gen_vectors.py

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j $(NUM_CORES) --out build/signoff/function

global-place:
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb

FLOORPLAN_CHECK = FEQ_FLOW_CONFIG=flow/config.mk openroad -no_init -exit scripts/check_floorplan.tcl

check-floorplan: global-place
	FEQ_STAGE=floorplan FEQ_ODB=$(FLOW_RESULTS)/2_floorplan.odb $(FLOORPLAN_CHECK)
	FEQ_STAGE=placed FEQ_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb $(FLOORPLAN_CHECK)

# The check must fail on a deliberately damaged copy of the placed design.
check-floorplan-fault: global-place
	FEQ_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb FEQ_DAMAGED_ODB=$(FLOW_WORK)/damaged.odb \
	  openroad -no_init -exit tests/faults/damage_floorplan.tcl
	FEQ_STAGE=placed FEQ_ODB=$(FLOW_WORK)/damaged.odb $(FLOORPLAN_CHECK) > $(FLOW_WORK)/damaged.txt; \
	  status=$$?; cat $(FLOW_WORK)/damaged.txt; \
	  test $$status -ne 0 && grep -q "lies in the keep-out" $(FLOW_WORK)/damaged.txt && \
	  grep -q "T0 is R0, not MY" $(FLOW_WORK)/damaged.txt

early-global: global-place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb -j $(NUM_CORES) --out build/signoff/early

ci: model signoff-function check-floorplan check-floorplan-fault early-global

# --------------------------------------------------------------------
# Power estimate
# --------------------------------------------------------------------

POWER_THREADS ?= 4

.PHONY: power-estimate

power-estimate: synth
	POWER_NETLIST=$(FLOW_RESULTS)/1_2_yosys.v POWER_WORK=build/power POWER_THREADS=$(POWER_THREADS) \
	  scripts/power_estimate.sh
