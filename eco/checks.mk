# own checks on the ECO'd top
# The ECO'd top takes the place of release 1.2's top in every check, and each record gets a name of its own so
# that release 1.2's records stay.
ECO ?= $(TOP)_eco
ECO_DIR ?= build/$(ECO)
ECO_START ?= build/$(TOP)
ECO_PREFIX ?= eco13_
ECO_SIGNOFF_DIR ?= $(SIGNOFF_DIR)/$(ECO)
ECO_CHECKS_DIR ?= build/eco_checks
ECO_RECORDS ?= runs
ECO_DEPENDS ?= route-engine eco-layout

.PHONY: check-scan-eco check-x-eco check-x-eco-bad check-latency-eco check-bist-netlist-eco \
        check-bist-netlist-eco-bad check-flat-timing-eco check-flat-timing-eco-bad check-clock-skew-eco \
        check-clock-skew-eco-bad check-ir-share-eco check-ir-share-eco-bad cell-classes-eco cell-classes-eco-bad \
        check-floorplan-eco check-floorplan-eco-spoils checks-eco checks-eco-bad

# netlist checks
ECO_NETLIST_CHECKS = check-scan-eco check-x-eco check-x-eco-bad check-latency-eco check-bist-netlist-eco \
  check-bist-netlist-eco-bad
$(ECO_NETLIST_CHECKS): ROUTED_TOP_NETLIST = $(ECO_DIR)/final.v

check-scan-eco: $(ECO_DEPENDS)
	$(PYTHON) scripts/scan_shift.py $(NETLIST_CHECK_ARGS) \
	  --top-chains $(ECO_DIR)/scan_chains.tsv --engine-chains build/$(ENGINE)/scan_chains.tsv \
	  --source $(ECO_DIR)/final.def --source build/$(ENGINE)/final.def \
	  --build $(ECO_CHECKS_DIR) --record $(ECO_RECORDS)/scan_shift_eco.txt

# The ECO'd top must hold the trailer count registers, and they must be known after reset. The bad run ties
# the D pin of trailer count bit 0 to an unknown.
check-x-eco: $(ECO_DEPENDS)
	$(PYTHON) scripts/xcheck.py $(NETLIST_CHECK_ARGS) --require-registers --build $(ECO_CHECKS_DIR) \
	  --record $(ECO_RECORDS)/xcheck_eco.txt

check-x-eco-bad: $(ECO_DEPENDS)
	@! $(PYTHON) scripts/xcheck.py $(NETLIST_CHECK_ARGS) --require-registers --bad trailer-count \
	  --build $(ECO_CHECKS_DIR) --record $(ECO_CHECKS_DIR)/xcheck_eco_bad.txt > /dev/null
	@grep -q '^u_readout_sequencer.trailer_count_q: unknown at ' $(ECO_CHECKS_DIR)/xcheck_eco_bad.txt
	@echo "trailer count bit 0 with an unknown D input fails the four-state reset check"

check-latency-eco: $(ECO_DEPENDS)
	$(PYTHON) scripts/latency.py $(NETLIST_CHECK_ARGS) --build $(ECO_CHECKS_DIR) \
	  --record $(ECO_RECORDS)/latency_eco.txt

# The top-level testbench is the ECO's patched copy, which its design file names, because the release 1.2
# testbench expects 0 in the trailer's count field.
check-bist-netlist-eco: $(ECO_DEPENDS)
	$(PYTHON) scripts/bist_netlist.py $(BIST_NETLIST_ARGS) --design designs/$(ECO).json --build $(ECO_CHECKS_DIR) \
	  --record $(ECO_RECORDS)/bist_netlist_eco.txt

check-bist-netlist-eco-bad: $(ECO_DEPENDS)
	@! $(PYTHON) scripts/bist_netlist.py $(BIST_NETLIST_ARGS) --design designs/$(ECO).json --bad \
	  --build $(ECO_CHECKS_DIR) --record $(ECO_CHECKS_DIR)/bist_netlist_eco_bad.txt
	@grep -q '^stuck0_bank4: bist_pass ef at bist_done, ff expected' $(ECO_CHECKS_DIR)/bist_netlist_eco_bad.txt
	@echo "a run that expects every bank to pass with a fault in bank 4 fails the check"

# flat timing and clock skew on sign-off's files of the ECO'd top and the engine
ECO_FLAT_CHECKS = check-flat-timing-eco check-flat-timing-eco-bad check-clock-skew-eco check-clock-skew-eco-bad
$(ECO_FLAT_CHECKS): FLAT_TOP_NETLIST = $(ECO_SIGNOFF_DIR)/layout/final.v
$(ECO_FLAT_CHECKS): FLAT_TOP_SPEF_SLOW = $(ECO_SIGNOFF_DIR)/parasitics/ss_100C_1v60.spef
$(ECO_FLAT_CHECKS): FLAT_TOP_SPEF_FAST = $(ECO_SIGNOFF_DIR)/parasitics/ff_n40C_1v95.spef
$(ECO_FLAT_CHECKS): CHECKS2_DIR = $(ECO_CHECKS_DIR)

check-flat-timing-eco:
	$(PYTHON) scripts/flat_timing.py --check timing $(FLAT_ARGS) --record $(ECO_RECORDS)/flat_timing_eco.txt

check-clock-skew-eco:
	$(PYTHON) scripts/flat_timing.py --check skew $(FLAT_ARGS) --skew-record $(ECO_RECORDS)/clock_skew_eco.txt

check-flat-timing-eco-bad:
	@! $(PYTHON) scripts/flat_timing.py --check timing --bad $(FLAT_ARGS)
	@grep -q '^func,ss_100C_1v60,out_of,setup,-' $(CHECKS2_DIR)/flat_timing_bad/flat_timing_bad.txt
	@grep -q '^functional,func,ss_100C_1v60,out_of,setup,-' $(CHECKS2_DIR)/flat_timing_bad/flat_timing_bad.txt
	@echo "the damaged boundary nets fail flat timing"

check-clock-skew-eco-bad:
	@! $(PYTHON) scripts/flat_timing.py --check skew --bad $(FLAT_ARGS)
	@grep -q '^miss: slow: .*latest u_engine3/' $(CHECKS2_DIR)/flat_skew_bad/clock_skew_bad.txt
	@echo "the damaged clock net of u_engine3 fails the skew check"

# IR share, with the ECO's own sign-off report as the top's
ECO_IR_SHARE_ARGS = --report $(ENGINE)=$(SIGNOFF_DIR)/$(ENGINE)/report.json \
  --report $(TOP)=$(ECO_SIGNOFF_DIR)/report.json --name $(TOP)=$(ECO) --build $(ECO_CHECKS_DIR)

check-ir-share-eco:
	@mkdir -p $(ECO_CHECKS_DIR)
	$(PYTHON) scripts/ir_share.py $(IR_SHARE_SPOIL) $(ECO_IR_SHARE_ARGS) --record $(ECO_RECORDS)/ir_share_eco.txt

check-ir-share-eco-bad:
	@mkdir -p $(ECO_CHECKS_DIR)
	@! $(PYTHON) scripts/ir_share.py --bad over --bad-level $(TOP) $(ECO_IR_SHARE_ARGS)
	@grep -q '^miss: $(TOP): drop 1.6000%' $(ECO_CHECKS_DIR)/ir_share_bad.txt
	@echo "the ECO'd top's drop over its share fails the IR share check"

# cells by class, with the ECO class
CELL_CLASSES_ECO = $(CELL_CLASSES) --eco $(ECO_DIR) --eco-prefix $(ECO_PREFIX) --eco-signoff $(ECO_SIGNOFF_DIR)

cell-classes-eco:
	$(CELL_CLASSES_ECO) --output $(ECO_RECORDS)/cell_classes_eco.txt

cell-classes-eco-bad:
	@mkdir -p $(ECO_CHECKS_DIR)
	@! $(CELL_CLASSES_ECO) --spoil > $(ECO_CHECKS_DIR)/cell_classes_bad_engine.txt 2>&1
	@grep -q '^cell_classes: $(ENGINE): no rule classifies 1 cells: eco_patch1 ' $(ECO_CHECKS_DIR)/cell_classes_bad_engine.txt
	@! $(CELL_CLASSES_ECO) --spoil $(TOP) > $(ECO_CHECKS_DIR)/cell_classes_bad_top.txt 2>&1
	@grep -q '^cell_classes: $(notdir $(ECO_DIR)): no rule classifies 1 cells: eco_patch1 ' \
	  $(ECO_CHECKS_DIR)/cell_classes_bad_top.txt
	@! $(CELL_CLASSES_ECO) --design-max 1 > $(ECO_CHECKS_DIR)/cell_classes_over.txt 2>&1
	@grep -q '^cell_classes: design: .* over, and size:design_placed_cells is not in' $(ECO_CHECKS_DIR)/cell_classes_over.txt
	@echo "a cell that no rule knows, in the engine or in the ECO'd top, and a design over its size each fail"

# The ECO places no level again, so release 1.2's placed DEF stands for the placement, and the ECO's routed
# DEF and chain file for the cells, wires and chains.
ECO_FLOORPLAN = LEVEL=$(TOP) BUILD_DIR=$(ECO_DIR) ENGINE_VIEWS=$(ENGINE_VIEWS) $(PYTHON) scripts/check_floorplan.py \
  --placed-from $(ECO_START)

check-floorplan-eco:
	$(ECO_FLOORPLAN)

check-floorplan-eco-spoils:
	@for kind in $(SPOILS_TOP); do \
	  $(ECO_FLOORPLAN) --spoil $$kind || exit 1; \
	done

# every check, going on past a failure, as make signoff does
ECO_CHECK_STEPS = check-scan-eco check-x-eco check-latency-eco check-bist-netlist-eco check-flat-timing-eco \
                  check-clock-skew-eco check-ir-share-eco cell-classes-eco check-floorplan-eco
ECO_CHECK_BAD_STEPS = check-x-eco-bad check-bist-netlist-eco-bad check-flat-timing-eco-bad check-clock-skew-eco-bad \
                      check-ir-share-eco-bad cell-classes-eco-bad check-floorplan-eco-spoils

define eco_steps
	@failed=""; \
	for step in $(1); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make $@ failed:$$failed"; exit 1; fi; \
	echo "make $@: every step passed"
endef

checks-eco:
	$(call eco_steps,$(ECO_CHECK_STEPS))

checks-eco-bad:
	$(call eco_steps,$(ECO_CHECK_BAD_STEPS))
