# ====================================================================
# Makefile   feq build targets
# ====================================================================

FLOW_HOME  ?= /opt/orfs/flow
PYTHON_EXE ?= python3
PYTHON     ?= python3
# Other jobs share the machine, so the flow never takes more than 8 threads.
NUM_CORES  := 8

# --------------------------------------------------------------------
# Physical flow
# --------------------------------------------------------------------

FLOW_WORK    := $(CURDIR)/build/flow
# A variant keeps a second layout beside the main one (base).
FLOW_VARIANT ?= base
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/feq/$(FLOW_VARIANT)

# The platform resets DONT_USE_CELLS, so the list is given here whole.
# DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(DONT_USE)"

.PHONY: synth floorplan place cts route final early picture picture-final

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) SKIP_REPORT_METRICS=1 cts

route:
	$(ORFS) SKIP_REPORT_METRICS=1 route

final:
	$(ORFS) SKIP_REPORT_METRICS=1 finish

# Restart from a stage whose scripts or settings changed. The databases of
# the stages before it are kept, and synthesis is never rerun.
.PHONY: redo-cts redo-route redo-final

redo-cts:
	$(ORFS) SKIP_REPORT_METRICS=1 do-cts
	$(MAKE) redo-route

redo-route:
	$(ORFS) SKIP_REPORT_METRICS=1 do-route
	$(MAKE) redo-final

redo-final:
	$(ORFS) SKIP_REPORT_METRICS=1 do-finish
	$(ORFS) do-gds

# Timing ECO on the routed database, written as the flow variant eco
# Registers more than FEQ_ECO_LATE ps behind the mean, or with a clock edge
# slower than FEQ_ECO_CLOCK_SLEW ps at SS, get their clock fixed. The slew
# margin keeps signal nets clear of the 320 ps limit at FF too.
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco FEQ_ECO_SOURCE=$(FLOW_VARIANT) SKIP_REPORT_METRICS=1 \
  FEQ_ECO_LATE=35 FEQ_ECO_CLOCK_SLEW=70 FEQ_ECO_GATE=ICGx4_ASAP7_75t_L SLEW_MARGIN=10

.PHONY: eco

eco: $(FLOW_RESULTS)/6_final.odb
	$(ECO_ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	$(ECO_ORFS) do-6_report do-gds

early: place
	@test -f signoff/feq.toml || { echo "early: signoff/feq.toml is missing"; exit 1; }
	signoff run signoff/feq.toml --early $(FLOW_RESULTS)/3_place.odb

# Floorplan pictures (runs/VARIANT_place.png, runs/VARIANT_route.png)
PICTURE_WORK    ?= $(FLOW_WORK)/picture/$(FLOW_VARIANT)
PICTURE_DIR     ?= runs
PICTURE_THREADS := 2

picture: PICTURE_STAGE := 3_place
picture: PICTURE_NAME  := place
picture-final: PICTURE_STAGE := 6_final
picture-final: PICTURE_NAME  := route

picture: place

picture picture-final:
	mkdir -p $(PICTURE_WORK)
	PICTURE_DB=$(FLOW_RESULTS)/$(PICTURE_STAGE).odb PICTURE_DUMP=$(PICTURE_WORK)/$(PICTURE_STAGE).dump \
	  openroad -no_init -threads $(PICTURE_THREADS) -exit flow/picture.tcl
	$(PYTHON_EXE) flow/picture.py $(PICTURE_WORK)/$(PICTURE_STAGE).dump \
	  $(PICTURE_DIR)/$(FLOW_VARIANT)_$(PICTURE_NAME).png

# Clock structure picture of the routed block (trunk and tree cells by
# depth, gates, SRAMs and the keep-out)
CLOCK_PICTURE_ODB  ?= $(FLOW_RESULTS)/6_final.odb
CLOCK_PICTURE_OUT  ?= $(PICTURE_WORK)/clock_structure.png
CLOCK_PICTURE_DUMP ?= $(PICTURE_WORK)/clock_structure.dump

.PHONY: clock-picture

clock-picture:
	mkdir -p $(PICTURE_WORK) $(dir $(CLOCK_PICTURE_OUT))
	openroad -python -threads $(PICTURE_THREADS) flow/clock_picture.py --odb $(CLOCK_PICTURE_ODB) \
	  --dump $(CLOCK_PICTURE_DUMP)
	$(PYTHON_EXE) flow/clock_picture_draw.py $(CLOCK_PICTURE_DUMP) $(CLOCK_PICTURE_OUT)

# --------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------

VIEWS_DIR     ?= $(CURDIR)/build/views
VIEWS_WORK    ?= $(VIEWS_DIR)_work
VIEWS_ODB     ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS     ?= $(FLOW_RESULTS)/6_final.gds
VIEWS_THREADS := 2
VIEWS_MODES   := func shift
VIEWS_CORNERS := SS FF

VIEWS_SDCS   := $(foreach mode,$(VIEWS_MODES),feq_$(mode).sdc)
VIEWS_MODELS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),feq_$(mode)_$(corner).lib))
VIEWS_FILES  := feq.gds feq.lef feq.v $(foreach corner,$(VIEWS_CORNERS),feq_$(corner).spef) \
  $(VIEWS_SDCS) $(VIEWS_MODELS)

# One OpenROAD session: script, log name, settings
VIEWS_SESSION = mkdir -p $(VIEWS_WORK) && \
  FEQ_VIEWS_ODB=$(VIEWS_ODB) FEQ_VIEWS_DIR=$(VIEWS_DIR) FEQ_VIEWS_WORK=$(VIEWS_WORK) $(3) \
  openroad -no_init -threads $(VIEWS_THREADS) -exit flow/$(1).tcl > $(VIEWS_WORK)/$(2).log 2>&1 || \
  { tail -20 $(VIEWS_WORK)/$(2).log; exit 1; }
VIEWS_CHECK = openroad -python scripts/check_views.py --odb $(VIEWS_ODB) --views

.PHONY: views views-fault

# The sessions run one at a time, so that make -j keeps the views within
# their two threads.
views:
	$(MAKE) --no-print-directory -j1 $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES))
	$(VIEWS_CHECK) $(VIEWS_DIR)

$(VIEWS_DIR)/feq.gds: $(VIEWS_GDS)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# The slow session also writes the LEF and the netlist.
$(VIEWS_DIR)/feq_SS.spef $(VIEWS_DIR)/feq.lef $(VIEWS_DIR)/feq.v &: \
    $(VIEWS_ODB) flow/views.tcl flow/views_common.tcl
	rm -f $(VIEWS_DIR)/feq_SS.spef $(VIEWS_DIR)/feq.lef $(VIEWS_DIR)/feq.v
	$(call VIEWS_SESSION,views,views_SS,FEQ_VIEWS_CORNER=SS)

$(VIEWS_DIR)/feq_FF.spef: $(VIEWS_ODB) flow/views.tcl flow/views_common.tcl
	rm -f $@
	$(call VIEWS_SESSION,views,views_FF,FEQ_VIEWS_CORNER=FF)

# Each mode's SDC is its sign-off constraints as read on the routed block,
# written out with the reference pins of the port delays named. The flow's
# own SDC carries settings for repair alone (a free scan_en, a setup false
# path from it and a fanout limit), so it is not used.
$(addprefix $(VIEWS_DIR)/,$(VIEWS_SDCS)): $(VIEWS_DIR)/feq_%.sdc: constraints/feq_%.sdc \
    $(VIEWS_DIR)/feq_SS.spef $(VIEWS_DIR)/feq_FF.spef flow/views_sdc.tcl flow/views_common.tcl
	rm -f $@
	$(call VIEWS_SESSION,views_sdc,sdc_$*,FEQ_VIEWS_MODE=$* FEQ_VIEWS_SDC=$<)

# Each model is written from its mode's SDC at one corner.
# write_timing_model orders the timing groups of a pin timed against both
# clocks at random, so order_liberty.py fixes their order.
$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/feq_func_$(corner).lib): $(VIEWS_DIR)/feq_func_%.lib: \
    $(VIEWS_DIR)/feq_func.sdc $(VIEWS_DIR)/feq_%.spef flow/views_model.tcl flow/views_common.tcl
	rm -f $@
	$(call VIEWS_SESSION,views_model,model_func_$*,FEQ_VIEWS_MODE=func FEQ_VIEWS_CORNER=$*)
	$(PYTHON_EXE) scripts/order_liberty.py $@

$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/feq_shift_$(corner).lib): $(VIEWS_DIR)/feq_shift_%.lib: \
    $(VIEWS_DIR)/feq_shift.sdc $(VIEWS_DIR)/feq_%.spef flow/views_model.tcl flow/views_common.tcl
	rm -f $@
	$(call VIEWS_SESSION,views_model,model_shift_$*,FEQ_VIEWS_MODE=shift FEQ_VIEWS_CORNER=$*)
	$(PYTHON_EXE) scripts/order_liberty.py $@

# The LEF, the SDC and models of both modes of the release layout are
# committed under views/, and sign-off compares them with a rebuild.
VIEWS_KEPT := feq.lef $(VIEWS_SDCS) $(VIEWS_MODELS)

.PHONY: views-commit

views-commit: views
	mkdir -p views
	cd $(VIEWS_DIR) && cp $(VIEWS_KEPT) $(CURDIR)/views/

# The check must fail on damaged copies of a model and the LEF, on the LEF
# of release 1.0, which obstructs M1 to M4 over the keep-out, and on the
# SDC and slow model of release 1.2.1. Those were written from the flow's
# SDC, so the SDC leaves scan_en free in func and the model gives it no
# setup arc, which shift mode needs.
VIEWS_OLD_LEF   := tests/cases/views_1_0/feq.lef.gz
VIEWS_OLD_SDC   := tests/cases/views_1_2_1/feq.sdc.gz
VIEWS_OLD_MODEL := tests/cases/views_1_2_1/feq_SS.lib.gz

views-fault: views
	rm -rf $(VIEWS_WORK)/fault $(VIEWS_WORK)/fault_1_0 $(VIEWS_WORK)/fault_1_2_1
	$(PYTHON_EXE) tests/faults/damage_views.py --views $(VIEWS_DIR) --damaged $(VIEWS_WORK)/fault
	$(VIEWS_CHECK) $(VIEWS_WORK)/fault > $(VIEWS_WORK)/fault.txt 2>&1; \
	  status=$$?; cat $(VIEWS_WORK)/fault.txt; \
	  test $$status -ne 0 && grep -q "feq_func_SS.lib does not list port fft_tvalid" $(VIEWS_WORK)/fault.txt && \
	  grep -q "feq.lef has no pin irq" $(VIEWS_WORK)/fault.txt
	mkdir -p $(VIEWS_WORK)/fault_1_0
	for view in $(VIEWS_DIR)/feq*; do ln -s $$view $(VIEWS_WORK)/fault_1_0/; done
	rm $(VIEWS_WORK)/fault_1_0/feq.lef
	gzip -dc $(VIEWS_OLD_LEF) > $(VIEWS_WORK)/fault_1_0/feq.lef
	$(VIEWS_CHECK) $(VIEWS_WORK)/fault_1_0 > $(VIEWS_WORK)/fault_1_0.txt 2>&1; \
	  status=$$?; cat $(VIEWS_WORK)/fault_1_0.txt; \
	  test $$status -ne 0 && grep -q "feq.lef has 21 obstruction shapes on M4 in the keep-out" $(VIEWS_WORK)/fault_1_0.txt
	mkdir -p $(VIEWS_WORK)/fault_1_2_1
	for view in $(VIEWS_DIR)/feq*; do ln -s $$view $(VIEWS_WORK)/fault_1_2_1/; done
	rm $(VIEWS_WORK)/fault_1_2_1/feq_func.sdc $(VIEWS_WORK)/fault_1_2_1/feq_func_SS.lib \
	  $(VIEWS_WORK)/fault_1_2_1/feq_shift_SS.lib
	gzip -dc $(VIEWS_OLD_SDC) > $(VIEWS_WORK)/fault_1_2_1/feq_func.sdc
	gzip -dc $(VIEWS_OLD_MODEL) > $(VIEWS_WORK)/fault_1_2_1/feq_func_SS.lib
	gzip -dc $(VIEWS_OLD_MODEL) > $(VIEWS_WORK)/fault_1_2_1/feq_shift_SS.lib
	$(VIEWS_CHECK) $(VIEWS_WORK)/fault_1_2_1 > $(VIEWS_WORK)/fault_1_2_1.txt 2>&1; \
	  status=$$?; cat $(VIEWS_WORK)/fault_1_2_1.txt; \
	  test $$status -ne 0 && grep -q "feq_func.sdc leaves scan_en free, which mode func holds at 0" $(VIEWS_WORK)/fault_1_2_1.txt && \
	  grep -q "feq_func_SS.lib times scan_en, which mode func holds at 0" $(VIEWS_WORK)/fault_1_2_1.txt && \
	  grep -q "feq_shift_SS.lib has no setup arc from scan_en" $(VIEWS_WORK)/fault_1_2_1.txt
	FEQ_ODB=$(VIEWS_ODB) FEQ_DAMAGED_ODB=$(VIEWS_WORK)/keepout.odb \
	  openroad -no_init -exit tests/faults/damage_keepout.tcl > $(VIEWS_WORK)/keepout.log 2>&1
	openroad -python scripts/check_views.py --odb $(VIEWS_WORK)/keepout.odb --views $(VIEWS_DIR) \
	  > $(VIEWS_WORK)/keepout.txt 2>&1; \
	  status=$$?; cat $(VIEWS_WORK)/keepout.txt; rm -f $(VIEWS_WORK)/keepout.odb; \
	  test $$status -ne 0 && grep -q "the database has a shape of VSS on M3 in the keep-out" $(VIEWS_WORK)/keepout.txt

# A model whose timing groups of one pin come in the other order must
# return to the committed order. In the shift models that pin is scan_en,
# which is timed against both clocks. No input of the func models is, so
# there the groups of fft_tvalid are reversed.
VIEWS_ORDER_WORK := $(CURDIR)/build/views_order
VIEWS_ORDER_PINS := func:fft_tvalid shift:scan_en

.PHONY: views-order

views-order:
	rm -rf $(VIEWS_ORDER_WORK)
	mkdir -p $(VIEWS_ORDER_WORK)
	for entry in $(VIEWS_ORDER_PINS); do \
	  mode=$${entry%%:*}; pin=$${entry#*:}; \
	  for corner in $(VIEWS_CORNERS); do \
	    model=feq_$${mode}_$$corner.lib; copy=$(VIEWS_ORDER_WORK)/$$model; \
	    $(PYTHON_EXE) tests/faults/swap_timing.py --pin $$pin views/$$model $$copy || exit 1; \
	    if cmp -s $$copy views/$$model; then echo "views-order: the swapped $$model equals the committed one"; exit 1; fi; \
	    $(PYTHON_EXE) scripts/order_liberty.py $$copy || exit 1; \
	    cmp $$copy views/$$model || exit 1; \
	    echo "views-order: the swapped $$model is back in the committed order"; \
	  done; \
	done

# --------------------------------------------------------------------
# Model, bench and checks
# --------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/feq.toml
CI_CHECKS      := lock,design,bench,coverage,mutants

.PHONY: model vectors signoff-function global-place check-floorplan check-floorplan-fault early-global ci

model:
	$(PYTHON) -m pytest -q tests/test_model.py

vectors:
	$(PYTHON) model/gen_vectors.py

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j $(NUM_CORES) --out build/signoff/function

# CI goes on to detailed placement, because globally placed cells may still
# overlap the keep-out blockage until they are legalized.
global-place:
	$(ORFS) $(FLOW_RESULTS)/3_place.odb

FLOORPLAN_CHECK = FEQ_FLOW_CONFIG=flow/config.mk openroad -no_init -exit scripts/check_floorplan.tcl

check-floorplan: global-place
	FEQ_STAGE=floorplan FEQ_ODB=$(FLOW_RESULTS)/2_floorplan.odb $(FLOORPLAN_CHECK)
	FEQ_STAGE=placed FEQ_ODB=$(FLOW_RESULTS)/3_place.odb $(FLOORPLAN_CHECK)

# The check must fail on a deliberately damaged copy of the placed design.
check-floorplan-fault: global-place
	FEQ_ODB=$(FLOW_RESULTS)/3_place.odb FEQ_DAMAGED_ODB=$(FLOW_WORK)/damaged.odb \
	  openroad -no_init -exit tests/faults/damage_floorplan.tcl
	FEQ_STAGE=placed FEQ_ODB=$(FLOW_WORK)/damaged.odb $(FLOORPLAN_CHECK) > $(FLOW_WORK)/damaged.txt; \
	  status=$$?; cat $(FLOW_WORK)/damaged.txt; \
	  test $$status -ne 0 && grep -q "lies in the keep-out" $(FLOW_WORK)/damaged.txt && \
	  grep -q "T0 is R0, not MY" $(FLOW_WORK)/damaged.txt

early-global: global-place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb -j $(NUM_CORES) --out build/signoff/early

ci: model views-order signoff-function check-floorplan check-floorplan-fault early-global

# --------------------------------------------------------------------
# Power estimate
# --------------------------------------------------------------------

POWER_THREADS    ?= 3
POWER_FINAL_ODB  ?= $(FLOW_RESULTS)/6_final.odb
POWER_FINAL_SPEF ?= $(FLOW_RESULTS)/6_final.spef
POWER_FINAL_WORK ?= $(CURDIR)/build/own/power
POWER_FAULT_WORK  = $(POWER_FINAL_WORK)/fault

POWER_FINAL = POWER_ODB=$(POWER_FINAL_ODB) POWER_THREADS=$(POWER_THREADS) scripts/power_estimate.sh

.PHONY: power-estimate check-power check-power-fault

power-estimate: synth
	POWER_NETLIST=$(FLOW_RESULTS)/1_2_yosys.v POWER_WORK=build/power POWER_THREADS=$(POWER_THREADS) \
	  scripts/power_estimate.sh

check-power:
	POWER_SPEF=$(POWER_FINAL_SPEF) POWER_WORK=$(POWER_FINAL_WORK) $(POWER_FINAL)

# The budget reads the netlist, SPEF and dumps of the last check-power run.
# It does not depend on check-power, which fails while the partial load is
# over its limit.
POWER_BUDGET_WORK ?= $(POWER_FINAL_WORK)/budget

.PHONY: power-budget

power-budget:
	mkdir -p $(POWER_BUDGET_WORK)
	POWER_NETLIST=$(POWER_FINAL_WORK)/feq_final.v POWER_SPEF=$(POWER_FINAL_SPEF) \
	  POWER_ACTIVITY=$(POWER_FINAL_WORK) POWER_BUDGET_WORK=$(POWER_BUDGET_WORK) \
	  sta -no_init -no_splash -threads $(POWER_THREADS) -exit scripts/power_cells.tcl \
	  > $(POWER_BUDGET_WORK)/cells.log 2>&1; \
	  status=$$?; grep '^power_cells:' $(POWER_BUDGET_WORK)/cells.log; \
	  test $$status -eq 0 && grep -q '^power_cells: PASS' $(POWER_BUDGET_WORK)/cells.log || \
	  { echo "power_budget: FAIL power_cells.tcl did not pass, see $(POWER_BUDGET_WORK)/cells.log"; exit 1; }
	$(PYTHON_EXE) scripts/power_budget.py --tables $(POWER_BUDGET_WORK) \
	  --reference $(POWER_FINAL_WORK)/power_by_unit.txt --report $(POWER_BUDGET_WORK)/budget.txt

# The bench knows the all-4-bit burst without pilots by no name of its
# own, so it runs as partial4 from a work folder whose tests/cases/partial4
# is that case. The rest of the folder links the checkout. Like
# check-power, it ends with a failure while the partial-load ratio is over
# its limit.
POWER_NOPILOT_WORK ?= $(CURDIR)/build/own/power_nopilot
POWER_NOPILOT_ROOT  = $(POWER_NOPILOT_WORK)/root

.PHONY: power-nopilot

power-nopilot:
	rm -rf $(POWER_NOPILOT_WORK)
	mkdir -p $(POWER_NOPILOT_ROOT)/tests/cases
	ln -s $(CURDIR)/scripts $(CURDIR)/tb $(CURDIR)/constraints $(POWER_NOPILOT_ROOT)/
	for case in $(CURDIR)/tests/cases/*; do ln -s $$case $(POWER_NOPILOT_ROOT)/tests/cases/; done
	rm $(POWER_NOPILOT_ROOT)/tests/cases/partial4
	ln -s $(CURDIR)/tests/cases/partial4_nopilot $(POWER_NOPILOT_ROOT)/tests/cases/partial4
	POWER_ODB=$(POWER_FINAL_ODB) POWER_SPEF=$(POWER_FINAL_SPEF) POWER_THREADS=$(POWER_THREADS) \
	  POWER_WORK=$(POWER_NOPILOT_WORK)/power $(POWER_NOPILOT_ROOT)/scripts/power_estimate.sh

# The check must fail without its SPEF, and on a copy of the SPEF whose
# clock nets weigh 100 times more and whose APB nets have no parasitics.
# The copy reuses the dumps of the last check-power run.
check-power-fault:
	rm -rf $(POWER_FAULT_WORK)
	mkdir -p $(POWER_FAULT_WORK)
	POWER_SPEF=$(POWER_FAULT_WORK)/missing.spef POWER_WORK=$(POWER_FAULT_WORK)/missing $(POWER_FINAL) \
	  > $(POWER_FAULT_WORK)/missing.txt 2>&1; \
	  status=$$?; cat $(POWER_FAULT_WORK)/missing.txt; \
	  test $$status -ne 0 && grep -q "FAIL SPEF .*/missing.spef is missing" $(POWER_FAULT_WORK)/missing.txt
	POWER_SPEF=$(POWER_FINAL_SPEF) POWER_DAMAGED_SPEF=$(POWER_FAULT_WORK)/damaged.spef \
	  tclsh tests/faults/damage_power.tcl
	POWER_SPEF=$(POWER_FAULT_WORK)/damaged.spef POWER_ACTIVITY=$(POWER_FINAL_WORK) \
	  POWER_WORK=$(POWER_FAULT_WORK)/damaged $(POWER_FINAL) > $(POWER_FAULT_WORK)/damaged.txt 2>&1; \
	  status=$$?; cat $(POWER_FAULT_WORK)/damaged.txt; \
	  test $$status -ne 0 && grep -q "idle is .* of full load" $(POWER_FAULT_WORK)/damaged.txt && \
	  grep -q "drivers with loads have no parasitics" $(POWER_FAULT_WORK)/damaged.txt
	rm -f $(POWER_FAULT_WORK)/damaged.spef

# --------------------------------------------------------------------
# Own checks
# --------------------------------------------------------------------

OWN_WORK      ?= $(CURDIR)/build/own
OWN_ODB       ?= $(FLOW_RESULTS)/6_final.odb
OWN_FLOORPLAN ?= $(FLOW_RESULTS)/2_floorplan.odb
OWN_CHAINS    ?= $(FLOW_WORK)/reports/asap7/feq/$(FLOW_VARIANT)/scan_chains.txt
OWN_SPEF      ?= $(if $(wildcard $(FLOW_RESULTS)/6_final.spef),$(FLOW_RESULTS)/6_final.spef,extract)
OWN_THREADS   ?= 3
OWN_CORNERS   := slow typical fast
OWN_MODES     := func shift
OWN_FAULT      = $(OWN_WORK)/fault

OWN_OPENROAD = openroad -threads $(OWN_THREADS) -no_init -exit

# The clock report runs once for each mode, on that mode's constraints.
CLOCK_REPORT = FEQ_ODB=$(1) FEQ_PARASITICS=$(2) FEQ_WORK=$(3) FEQ_MODE=$(4) FEQ_SDC=constraints/feq_$(4).sdc \
  $(OWN_OPENROAD) scripts/clock_report.tcl

CELL_CHECK = FEQ_ODB=$(1) FEQ_FLOORPLAN_ODB=$(OWN_FLOORPLAN) FEQ_FLOW_CONFIG=$(2) \
  $(OWN_OPENROAD) scripts/check_cells.tcl

.PHONY: check-scan check-xprop check-cells check-clocks check-placed own-checks own-faults
.PHONY: check-scan-fault check-xprop-fault check-cells-fault check-clocks-fault check-placed-fault

check-scan:
	$(PYTHON_EXE) scripts/scan_shift.py --odb $(OWN_ODB) --chains $(OWN_CHAINS) \
	  --work $(OWN_WORK)/scan --threads $(OWN_THREADS)

check-xprop:
	$(PYTHON_EXE) scripts/xprop_sim.py --odb $(OWN_ODB) --work $(OWN_WORK)/xprop

check-cells:
	$(call CELL_CHECK,$(OWN_ODB),flow/config.mk)

check-clocks:
	mkdir -p $(OWN_WORK)
	rm -f $(OWN_WORK)/clocks.txt $(OWN_WORK)/clocks_*.txt
	status=0; \
	for mode in $(OWN_MODES); do \
	  for corner in $(OWN_CORNERS); do \
	    FEQ_CORNER=$$corner $(call CLOCK_REPORT,$(OWN_ODB),$(OWN_SPEF),$(OWN_WORK),$$mode) || status=1; \
	    cat $(OWN_WORK)/clocks_$${mode}_$$corner.txt >> $(OWN_WORK)/clocks.txt || status=1; \
	  done; \
	done; \
	exit $$status

# Floorplan and scan targets on the final database
check-placed:
	FEQ_STAGE=placed FEQ_ODB=$(OWN_ODB) $(FLOORPLAN_CHECK)

own-checks: check-cells check-clocks check-scan check-xprop check-placed check-power

# Each check must fail on a deliberately damaged copy of its database.
check-scan-fault:
	mkdir -p $(OWN_FAULT)
	FEQ_ODB=$(OWN_ODB) FEQ_SCAN_CHAINS=$(OWN_CHAINS) FEQ_DAMAGED_ODB=$(OWN_FAULT)/scan.odb \
	  $(OWN_OPENROAD) tests/faults/damage_scan.tcl
	$(PYTHON_EXE) scripts/scan_shift.py --odb $(OWN_FAULT)/scan.odb --chains $(OWN_CHAINS) \
	  --work $(OWN_FAULT)/scan --threads $(OWN_THREADS) > $(OWN_FAULT)/scan.txt; \
	  status=$$?; cat $(OWN_FAULT)/scan.txt; \
	  test $$status -ne 0 && \
	  grep -q "SCAN SHIFT FAIL: chains \[0, 1, 3\] do not shift, chains \[0, 1, 3\] differ" $(OWN_FAULT)/scan.txt
	FEQ_ODB=$(OWN_ODB) FEQ_SCAN_CHAINS=$(OWN_CHAINS) FEQ_DAMAGED_ODB=$(OWN_FAULT)/scan_order.odb \
	  $(OWN_OPENROAD) tests/faults/damage_scan_order.tcl
	$(PYTHON_EXE) scripts/scan_shift.py --odb $(OWN_FAULT)/scan_order.odb --chains $(OWN_CHAINS) \
	  --work $(OWN_FAULT)/scan_order --threads $(OWN_THREADS) > $(OWN_FAULT)/scan_order.txt; \
	  status=$$?; cat $(OWN_FAULT)/scan_order.txt; \
	  test $$status -ne 0 && grep -q "chain 5  length  *[0-9]*  pass" $(OWN_FAULT)/scan_order.txt && \
	  grep -q "SCAN SHIFT FAIL: chains \[6\] do not shift, chains \[5, 6\] differ" $(OWN_FAULT)/scan_order.txt
	@if ! grep -q '^order tree$$' $(OWN_CHAINS); then \
	  echo "scan tree-order case not run: the chains of this layout follow placement"; exit 0; fi; \
	FEQ_ODB=$(OWN_ODB) FEQ_SCAN_CHAINS=$(OWN_CHAINS) FEQ_DAMAGED_ODB=$(OWN_FAULT)/scan_rule.odb \
	  FEQ_DAMAGED_CHAINS=$(OWN_FAULT)/scan_rule_chains.txt $(OWN_OPENROAD) tests/faults/damage_scan_rule.tcl && \
	$(PYTHON_EXE) scripts/scan_shift.py --odb $(OWN_FAULT)/scan_rule.odb --chains $(OWN_FAULT)/scan_rule_chains.txt \
	  --work $(OWN_FAULT)/scan_rule --threads $(OWN_THREADS) > $(OWN_FAULT)/scan_rule.txt; \
	  status=$$?; cat $(OWN_FAULT)/scan_rule.txt; \
	  test $$status -ne 0 && grep -q "chain 2  order  pass" $(OWN_FAULT)/scan_rule.txt && \
	  grep -q "chain 2  length  *[0-9]*  pass" $(OWN_FAULT)/scan_rule.txt && \
	  grep -q "SCAN SHIFT FAIL: chains \[2\] leave a leaf or gate and enter it again" $(OWN_FAULT)/scan_rule.txt

check-xprop-fault:
	mkdir -p $(OWN_FAULT)
	FEQ_ODB=$(OWN_ODB) FEQ_DAMAGED_ODB=$(OWN_FAULT)/xprop.odb \
	  $(OWN_OPENROAD) tests/faults/damage_xprop.tcl
	$(PYTHON_EXE) scripts/xprop_sim.py --odb $(OWN_FAULT)/xprop.odb \
	  --work $(OWN_FAULT)/xprop > $(OWN_FAULT)/xprop.txt; \
	  status=$$?; cat $(OWN_FAULT)/xprop.txt; \
	  test $$status -ne 0 && grep -q "pready is x" $(OWN_FAULT)/xprop.txt && \
	  grep -q "XPROP FAIL" $(OWN_FAULT)/xprop.txt

# The damaged copy of the flow settings freezes a core of another size.
check-cells-fault:
	mkdir -p $(OWN_FAULT)
	FEQ_ODB=$(OWN_ODB) FEQ_DAMAGED_ODB=$(OWN_FAULT)/cells.odb \
	  FEQ_FLOW_CONFIG=flow/config.mk FEQ_DAMAGED_CONFIG=$(OWN_FAULT)/config.mk \
	  $(OWN_OPENROAD) tests/faults/damage_cells.tcl
	$(call CELL_CHECK,$(OWN_FAULT)/cells.odb,$(OWN_FAULT)/config.mk) > $(OWN_FAULT)/cells.txt; \
	  status=$$?; cat $(OWN_FAULT)/cells.txt; \
	  test $$status -ne 0 && grep -q "slvt_share  *SLVT share .* is over 35%" $(OWN_FAULT)/cells.txt && \
	  grep -q "gated_flops  *.* of flops are behind clock gates, under 90%" $(OWN_FAULT)/cells.txt && \
	  grep -q "keepout  *cell .* lies in the keep-out" $(OWN_FAULT)/cells.txt && \
	  grep -q "keepout  *damage_wire has a M3 wire shape in the keep-out" $(OWN_FAULT)/cells.txt && \
	  grep -q "keepout  *a M2 fill shape lies in the keep-out" $(OWN_FAULT)/cells.txt && \
	  grep -q "utilization  *core .* differs from the floorplan's" $(OWN_FAULT)/cells.txt && \
	  grep -q "utilization  *core .* not FEQ_CORE_WIDTH x FEQ_CORE_HEIGHT 150.000 x 120.000" $(OWN_FAULT)/cells.txt && \
	  grep -q "utilization  *starting utilization .* is not 52% within 0.5 points" $(OWN_FAULT)/cells.txt

# One register loses its clock, and one leaf gets 40 buffers in front. The
# shift constraints of releases 1.0 to 1.2, which hold scan_en at the port
# and so close every clock gate, leave the gated registers unclocked.
SHIFT_SDC_1_2 := tests/cases/feq_shift_1_2.sdc

check-clocks-fault:
	mkdir -p $(OWN_FAULT)
	FEQ_ODB=$(OWN_ODB) FEQ_DAMAGED_ODB=$(OWN_FAULT)/clocks.odb \
	  $(OWN_OPENROAD) tests/faults/damage_clocks.tcl
	FEQ_CORNER=typical $(call CLOCK_REPORT,$(OWN_FAULT)/clocks.odb,$(OWN_SPEF),$(OWN_FAULT),func) \
	  > $(OWN_FAULT)/clocks.txt; \
	  status=$$?; cat $(OWN_FAULT)/clocks.txt; \
	  test $$status -ne 0 && grep -q "is reached by 0 clocks" $(OWN_FAULT)/clocks.txt
	FEQ_ODB=$(OWN_ODB) FEQ_DAMAGED_ODB=$(OWN_FAULT)/clock_tree.odb \
	  $(OWN_OPENROAD) tests/faults/damage_clock_tree.tcl
	FEQ_CORNER=typical $(call CLOCK_REPORT,$(OWN_FAULT)/clock_tree.odb,$(OWN_SPEF),$(OWN_FAULT),func) \
	  > $(OWN_FAULT)/clock_tree.txt; \
	  status=$$?; cat $(OWN_FAULT)/clock_tree.txt; \
	  test $$status -ne 0 && \
	  grep -q "clock_insertion  *func/typical/clk mean insertion delay .* ps is over 445 ps" $(OWN_FAULT)/clock_tree.txt && \
	  grep -q "clock_skew  *func/typical/clk skew .* ps is over 178 ps" $(OWN_FAULT)/clock_tree.txt
	mkdir -p $(OWN_FAULT)/shift_1_2
	FEQ_CORNER=typical FEQ_ODB=$(OWN_ODB) FEQ_PARASITICS=$(OWN_SPEF) FEQ_WORK=$(OWN_FAULT)/shift_1_2 \
	  FEQ_MODE=shift FEQ_SDC=$(SHIFT_SDC_1_2) $(OWN_OPENROAD) scripts/clock_report.tcl \
	  > $(OWN_FAULT)/clock_shift.txt; \
	  status=$$?; cat $(OWN_FAULT)/clock_shift.txt; \
	  test $$status -ne 0 && \
	  grep -q "clock_reach  *shift/typical: .* register clock pins have no clock arrival" $(OWN_FAULT)/clock_shift.txt

check-placed-fault:
	mkdir -p $(OWN_FAULT)
	FEQ_ODB=$(OWN_ODB) FEQ_DAMAGED_ODB=$(OWN_FAULT)/placed.odb \
	  $(OWN_OPENROAD) tests/faults/damage_floorplan.tcl
	FEQ_STAGE=placed FEQ_ODB=$(OWN_FAULT)/placed.odb $(FLOORPLAN_CHECK) > $(OWN_FAULT)/placed.txt; \
	  status=$$?; cat $(OWN_FAULT)/placed.txt; \
	  test $$status -ne 0 && grep -q "keepout  *cell .* lies in the keep-out" $(OWN_FAULT)/placed.txt && \
	  grep -q "macros  *T0 is R0, not MY" $(OWN_FAULT)/placed.txt

own-faults: check-cells-fault check-clocks-fault check-scan-fault check-xprop-fault check-placed-fault \
  check-power-fault own-summary-fault

# --------------------------------------------------------------------
# Hold and clock census
# --------------------------------------------------------------------

# The structure step counts hold buffers by stage and endpoint class from
# the databases alone. HOLD_STEPS adds the timing sessions (unbuffered,
# routed and grt at each corner, then summary), about ten minutes each.
CENSUS_WORK ?= $(CURDIR)/build/census
HOLD_STEPS  ?= structure
HOLD_CENSUS = FEQ_HOLD_STEP=$(1) FEQ_CORNER=$(2) FEQ_WORK=$(CENSUS_WORK)/hold \
  FEQ_CTS_ODB=$(FLOW_RESULTS)/4_cts.odb FEQ_GRT_ODB=$(FLOW_RESULTS)/5_1_grt.odb \
  FEQ_FINAL_ODB=$(FLOW_RESULTS)/6_final.odb FEQ_SPEF_SLOW=$(OWN_SPEF) FEQ_SPEF_FAST=$(OWN_SPEF) \
  FEQ_SDC=constraints/feq_func.sdc openroad -no_init -exit -threads 1 scripts/hold_census.tcl

.PHONY: hold-census clock-census

hold-census:
	mkdir -p $(CENSUS_WORK)/hold
	for step in $(HOLD_STEPS); do \
	  case $$step in \
	    structure|summary) $(call HOLD_CENSUS,$$step,fast) || exit 1 ;; \
	    grt) $(call HOLD_CENSUS,grt,fast) || exit 1 ;; \
	    *) for corner in fast slow; do $(call HOLD_CENSUS,$$step,$$corner) || exit 1; done ;; \
	  esac; \
	done

clock-census:
	mkdir -p $(CENSUS_WORK)/clock
	FEQ_ODB=$(OWN_ODB) FEQ_CORNER=slow FEQ_PARASITICS=$(OWN_SPEF) FEQ_WORK=$(CENSUS_WORK)/clock \
	  FEQ_SDC=constraints/feq_func.sdc openroad -no_init -exit -threads 1 scripts/clock_census.tcl

# Tree-stage trial on the saved placement (runs/clock_structure.rst). Steps
# are named by FEQ_TREE_STEP and FEQ_TRUNK_STEP on the command line.
CTS_TRIAL_ARGS  ?= -sink_clustering_enable -repair_clock_nets -distance_between_buffers 40 \
  -buf_list "$(CTS_BUF_LIST_TRIAL)"
CTS_BUF_LIST_TRIAL := BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
CTS_TRIAL_EXTRA ?=

.PHONY: cts-trial

cts-trial:
	FEQ_PLACE_ODB=$(FLOW_RESULTS)/3_place.odb FEQ_PLACE_SDC=$(FLOW_RESULTS)/3_place.sdc \
	  FEQ_CTS_ARGS='$(CTS_TRIAL_ARGS) $(CTS_TRIAL_EXTRA)' openroad -no_init -threads 1 -exit scripts/cts_trial.tcl

# Clock structure by depth, gate and sink (runs/clock_structure.rst)
STRUCTURE_ODB  ?= $(OWN_ODB)
STRUCTURE_SPEF ?= $(OWN_SPEF)
STRUCTURE_SDC  ?= constraints/feq_func.sdc
STRUCTURE_WORK ?= $(CURDIR)/build/own/structure

.PHONY: clock-structure

clock-structure:
	mkdir -p $(STRUCTURE_WORK)
	FEQ_ODB=$(STRUCTURE_ODB) FEQ_PARASITICS=$(STRUCTURE_SPEF) FEQ_SDC=$(STRUCTURE_SDC) \
	  FEQ_WORK=$(STRUCTURE_WORK) openroad -threads 4 -no_init -exit scripts/clock_structure.tcl

# --------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------

OWN_SIGNOFF := cells clocks scan xprop placed power

OWN_SUMMARY = $(PYTHON_EXE) scripts/own_summary.py --work $(1) --signoff $(1)/signoff.log \
  --pending signoff/pending --corners "$(OWN_CORNERS)" --modes "$(OWN_MODES)"

.PHONY: signoff signoff-only own-summary own-summary-fault

signoff: final
	$(MAKE) --no-print-directory signoff-only

# The views are built first, since sign-off compares them with the
# committed ones. The verdict of signoff is read from its log by the
# summary, so the own checks run whatever it says. Each check writes
# NAME.log and NAME.status.
signoff-only:
	mkdir -p $(OWN_WORK)
	-$(MAKE) --no-print-directory views
	rm -f $(foreach name,signoff $(OWN_SIGNOFF),$(OWN_WORK)/$(name).log $(OWN_WORK)/$(name).status)
	signoff run $(SIGNOFF_CONFIG) -D variant=$(FLOW_VARIANT) -j $(NUM_CORES) --record 2>&1 | tee $(OWN_WORK)/signoff.log
	for name in $(OWN_SIGNOFF); do \
	  echo "own check $$name"; \
	  $(MAKE) --no-print-directory check-$$name > $(OWN_WORK)/$$name.log 2>&1; \
	  echo $$? > $(OWN_WORK)/$$name.status; \
	done
	$(call OWN_SUMMARY,$(OWN_WORK))

own-summary:
	$(call OWN_SUMMARY,$(OWN_WORK))

# The summary must fail on a missing output, on an output without its
# result lines and on a sign-off log without a verdict. It damages a copy
# of the outputs of the last signoff-only run.
own-summary-fault:
	rm -rf $(OWN_FAULT)/summary
	mkdir -p $(OWN_FAULT)/summary
	cp $(foreach name,signoff $(OWN_SIGNOFF),$(OWN_WORK)/$(name).log) \
	  $(foreach name,$(OWN_SIGNOFF),$(OWN_WORK)/$(name).status) $(OWN_FAULT)/summary/
	rm $(OWN_FAULT)/summary/cells.log
	grep -v '^result' $(OWN_WORK)/clocks.log > $(OWN_FAULT)/summary/clocks.log
	grep -v '^SIGNOFF ' $(OWN_WORK)/signoff.log > $(OWN_FAULT)/summary/signoff.log
	$(call OWN_SUMMARY,$(OWN_FAULT)/summary) > $(OWN_FAULT)/summary.txt; \
	  status=$$?; cat $(OWN_FAULT)/summary.txt; \
	  test $$status -ne 0 && grep -q "^OWN FAIL (cells: no output" $(OWN_FAULT)/summary.txt && \
	  grep -q "clocks: no result for clock_insertion at func/slow" $(OWN_FAULT)/summary.txt && \
	  grep -q "signoff: no verdict line in" $(OWN_FAULT)/summary.txt
