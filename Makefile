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
