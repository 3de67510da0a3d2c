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

# --------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------

VIEWS_DIR     ?= $(CURDIR)/build/views
VIEWS_WORK    ?= $(VIEWS_DIR)_work
VIEWS_ODB     ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS     ?= $(FLOW_RESULTS)/6_final.gds
VIEWS_SDC     ?= $(FLOW_RESULTS)/6_final.sdc
VIEWS_THREADS := 2

VIEWS_SESSION = FEQ_VIEWS_CORNER=$(1) FEQ_VIEWS_ODB=$(VIEWS_ODB) FEQ_VIEWS_SDC=$(VIEWS_SDC) \
  FEQ_VIEWS_DIR=$(VIEWS_DIR) FEQ_VIEWS_WORK=$(VIEWS_WORK) \
  openroad -no_init -threads $(VIEWS_THREADS) -exit flow/views.tcl > $(VIEWS_WORK)/views_$(1).log 2>&1 || \
  { tail -20 $(VIEWS_WORK)/views_$(1).log; exit 1; }
VIEWS_CHECK = openroad -python scripts/check_views.py --odb $(VIEWS_ODB) --views

.PHONY: views views-fault

$(VIEWS_DIR)/feq.gds: $(VIEWS_GDS)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/feq.sdc: $(VIEWS_SDC)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# The slow session also writes the LEF and the netlist.
$(VIEWS_DIR)/feq_SS.lib $(VIEWS_DIR)/feq_SS.spef $(VIEWS_DIR)/feq.lef $(VIEWS_DIR)/feq.v &: \
    $(VIEWS_ODB) $(VIEWS_SDC) flow/views.tcl
	mkdir -p $(VIEWS_WORK)
	rm -f $(VIEWS_DIR)/feq_SS.lib $(VIEWS_DIR)/feq_SS.spef $(VIEWS_DIR)/feq.lef $(VIEWS_DIR)/feq.v
	$(call VIEWS_SESSION,SS)

# The fast session waits for the slow one, so that make -j keeps the
# views within their two threads.
$(VIEWS_DIR)/feq_FF.lib $(VIEWS_DIR)/feq_FF.spef &: \
    $(VIEWS_ODB) $(VIEWS_SDC) flow/views.tcl | $(VIEWS_DIR)/feq_SS.lib
	mkdir -p $(VIEWS_WORK)
	rm -f $(VIEWS_DIR)/feq_FF.lib $(VIEWS_DIR)/feq_FF.spef
	$(call VIEWS_SESSION,FF)

views: $(VIEWS_DIR)/feq.gds $(VIEWS_DIR)/feq.sdc $(VIEWS_DIR)/feq_SS.lib $(VIEWS_DIR)/feq_FF.lib
	$(VIEWS_CHECK) $(VIEWS_DIR)

# The check must fail on damaged copies of the Liberty and the LEF.
views-fault: views
	rm -rf $(VIEWS_WORK)/fault
	$(PYTHON_EXE) tests/faults/damage_views.py --views $(VIEWS_DIR) --damaged $(VIEWS_WORK)/fault
	$(VIEWS_CHECK) $(VIEWS_WORK)/fault > $(VIEWS_WORK)/fault.txt 2>&1; \
	  status=$$?; cat $(VIEWS_WORK)/fault.txt; \
	  test $$status -ne 0 && grep -q "feq_SS.lib does not list port fft_tvalid" $(VIEWS_WORK)/fault.txt && \
	  grep -q "feq.lef has no pin irq" $(VIEWS_WORK)/fault.txt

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

ci: model signoff-function check-floorplan check-floorplan-fault early-global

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
OWN_FAULT      = $(OWN_WORK)/fault

OWN_OPENROAD = openroad -threads $(OWN_THREADS) -no_init -exit

CLOCK_REPORT = FEQ_ODB=$(1) FEQ_PARASITICS=$(2) FEQ_WORK=$(3) FEQ_SDC=constraints/feq_func.sdc \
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
	for corner in $(OWN_CORNERS); do \
	  FEQ_CORNER=$$corner $(call CLOCK_REPORT,$(OWN_ODB),$(OWN_SPEF),$(OWN_WORK)) || status=1; \
	  cat $(OWN_WORK)/clocks_$$corner.txt >> $(OWN_WORK)/clocks.txt || status=1; \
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

# One register loses its clock, and one leaf gets 40 buffers in front.
check-clocks-fault:
	mkdir -p $(OWN_FAULT)
	FEQ_ODB=$(OWN_ODB) FEQ_DAMAGED_ODB=$(OWN_FAULT)/clocks.odb \
	  $(OWN_OPENROAD) tests/faults/damage_clocks.tcl
	FEQ_CORNER=typical $(call CLOCK_REPORT,$(OWN_FAULT)/clocks.odb,$(OWN_SPEF),$(OWN_FAULT)) \
	  > $(OWN_FAULT)/clocks.txt; \
	  status=$$?; cat $(OWN_FAULT)/clocks.txt; \
	  test $$status -ne 0 && grep -q "is reached by 0 clocks" $(OWN_FAULT)/clocks.txt
	FEQ_ODB=$(OWN_ODB) FEQ_DAMAGED_ODB=$(OWN_FAULT)/clock_tree.odb \
	  $(OWN_OPENROAD) tests/faults/damage_clock_tree.tcl
	FEQ_CORNER=typical $(call CLOCK_REPORT,$(OWN_FAULT)/clock_tree.odb,$(OWN_SPEF),$(OWN_FAULT)) \
	  > $(OWN_FAULT)/clock_tree.txt; \
	  status=$$?; cat $(OWN_FAULT)/clock_tree.txt; \
	  test $$status -ne 0 && \
	  grep -q "clock_insertion  *typical/clk mean insertion delay .* ps is over 445 ps" $(OWN_FAULT)/clock_tree.txt && \
	  grep -q "clock_skew  *typical/clk skew .* ps is over 178 ps" $(OWN_FAULT)/clock_tree.txt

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
# Sign-off
# --------------------------------------------------------------------

OWN_SIGNOFF := cells clocks scan xprop placed power

OWN_SUMMARY = $(PYTHON_EXE) scripts/own_summary.py --work $(1) --signoff $(1)/signoff.log \
  --pending signoff/pending --corners "$(OWN_CORNERS)"

.PHONY: signoff signoff-only own-summary own-summary-fault

signoff: final
	$(MAKE) --no-print-directory signoff-only

# The verdict of signoff is read from its log by the summary, so the own
# checks run whatever it says. Each check writes NAME.log and NAME.status.
signoff-only:
	mkdir -p $(OWN_WORK)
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
	  grep -q "clocks: no result for clock_insertion at slow" $(OWN_FAULT)/summary.txt && \
	  grep -q "signoff: no verdict line in" $(OWN_FAULT)/summary.txt
