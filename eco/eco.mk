# Release 1.3: the trailer's count of zero-filled slots, added by a functional ECO on release 1.2's routed top.
# Release 1.2's RTL, testbench, model, constraints and layout scripts stay as they are. The patches below are
# applied to a copy of the tree, which is synthesized with release 1.2's settings as the reference of the
# change, and the ECO stage adds the difference to release 1.2's routed database.
ECO = abingdon_corr_eco
ECO_DIR = build/$(ECO)
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = eco/abingdon_corr_tb_model.patch eco/readout_sequencer.patch
ECO_PREFIX = eco13_
ECO_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))
ECO_BENCH_FILES = $(addprefix $(ECO_SRC)/,$(BENCH_FILES))
ECO_START = build/$(TOP)

.PHONY: eco-src eco-synth eco-plan eco-layout eco-gds eco-views eco bench-eco equiv-eco signoff-eco signoff-eco-quick \
        eco-src-bad eco-cells eco-plan-selftest equiv-eco-bad check-views-eco

# patched copy
# Each patch must apply exactly, without offset or fuzz, or the copy is not made.
eco-src:
	@mkdir -p $(ECO_DIR)
	@$(STAMP) $(ECO_DIR)/src.sha256 --in rtl tb model $(ECO_PATCHES) --out $(ECO_RTL) $(ECO_BENCH_FILES) -- \
	  sh -c 'rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb model $(ECO_SRC)/ && \
	    for patch in $(ECO_PATCHES); do \
	      (cd $(ECO_SRC) && patch -p1 --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/$$patch) > $(ECO_DIR)/patch.log 2>&1 \
	        && ! grep -q -i "offset\|fuzz\|hunk\|reject" $(ECO_DIR)/patch.log \
	        || { cat $(ECO_DIR)/patch.log; echo "$$patch does not apply cleanly"; exit 1; }; \
	    done'

# A patch made for an older sequencer must not apply.
eco-src-bad:
	@mkdir -p $(ECO_DIR)/bad
	@rm -rf $(ECO_DIR)/bad/rtl && cp -r rtl $(ECO_DIR)/bad/ && sed -i "s/{3'b110, 28'd0, trailer_overrun_q}/{3'b110, 28'd1, trailer_overrun_q}/" $(ECO_DIR)/bad/rtl/readout_sequencer.sv
	@grep -q "28'd1, trailer_overrun_q" $(ECO_DIR)/bad/rtl/readout_sequencer.sv
	@! (cd $(ECO_DIR)/bad && patch -p1 --fuzz=0 --dry-run < $(CURDIR)/eco/readout_sequencer.patch) > $(ECO_DIR)/bad/patch.log 2>&1
	@echo "the RTL patch does not apply to a sequencer that differs from release 1.2's"

# the patched top, synthesized as release 1.2's top is, as the reference of the change and of equivalence
eco-synth: eco-src views-engine
	@mkdir -p $(ECO_DIR)/synth
	@LEVEL=$(TOP) OUT_DIR=$(ECO_DIR)/synth THREADS=$(SYNTH_THREADS) RTL_FILES="$(ECO_RTL)" \
	  SDC_FILE=constraints/$(TOP)_func.sdc SDC_MERGED=1 MACRO_LIBS="$(SRAM_KIT_LIB) $(ENGINE_LIB)" \
	  MACRO_LEFS="$(SRAM_KIT_LEF) $(ENGINE_LEF)" BLACKBOXES=$(ENGINE) SYNTH_KEEP_MODULES= \
	  $(STAMP) $(ECO_DIR)/synth/inputs.sha256 --in $(ECO_RTL) $(SRAM_KIT_LIB) $(ENGINE_LIB) $(SRAM_KIT_LEF) $(ENGINE_LEF) \
	    constraints tools/synth.tcl --out $(ECO_DIR)/synth/$(TOP).v $(ECO_DIR)/synth/report.txt \
	    --env LEVEL RTL_FILES SDC_FILE SDC_MERGED MACRO_LIBS MACRO_LEFS BLACKBOXES SYNTH_KEEP_MODULES PDK_ROOT -- \
	    sh -c '$(SYNTH_CMD) > $(ECO_DIR)/synth/synth.log 2>&1 || { tail -n 40 $(ECO_DIR)/synth/synth.log; exit 1; }'
	@cat $(ECO_DIR)/synth/report.txt

# The cells to add are the reference's cones of the new and changed registers, cut wherever release 1.2's
# routed netlist already has the same signal: a net of the layout is a candidate when its random signature
# equals the reference net's, and is taken only when the two agree for every value of the registers, macro
# outputs and inputs that they read (20 at most), enumerated in full. The list is the ECO's own estimate.
ECO_PLAN_INPUTS = eco/functional_patch.py $(ECO_DIR)/synth/$(TOP).v $(ECO_START)/final.v $(ECO_START)/final.def

eco-plan: eco-synth route-top
	@$(STAMP) $(ECO_DIR)/plan.sha256 --in $(ECO_PLAN_INPUTS) --out $(ECO_DIR)/eco_plan.tcl $(ECO_DIR)/eco_cells.txt -- \
	  $(PYTHON) eco/functional_patch.py --reference $(ECO_DIR)/synth/$(TOP).v --routed $(ECO_START)/final.v \
	    --def $(ECO_START)/final.def --lib $(SLOW_LIB) --lib $(SRAM_LIB) --lib $(ENGINE_LIB) --hold scan_en=0 \
	    --scan-output scan_out --prefix $(ECO_PREFIX) --plan $(ECO_DIR)/eco_plan.tcl --cells $(ECO_DIR)/eco_cells.txt
	@head -n 7 $(ECO_DIR)/eco_cells.txt

# The exact comparison that decides each cut point, on a small pair whose random signatures agree: a product of
# 20 sources against 0 must differ, its rewritten form must be equal, and a product of 21 sources is too wide.
eco-plan-selftest:
	$(PYTHON) eco/functional_patch.py --self-test --lib $(SLOW_LIB)

# the committed cell list is the one that the plan writes
eco-cells: eco-plan
	@cmp -s $(ECO_DIR)/eco_cells.txt runs/eco_1.3_cells.txt \
	  || { diff $(ECO_DIR)/eco_cells.txt runs/eco_1.3_cells.txt | head -n 20; echo "runs/eco_1.3_cells.txt differs from the plan"; exit 1; }

eco-layout: eco-plan
	@LEVEL=$(TOP) BUILD_DIR=$(ECO_DIR) START_DIR=$(ECO_START) PLAN=$(ECO_DIR)/eco_plan.tcl ECO_PREFIX=$(ECO_PREFIX) \
	  THREADS=$(THREADS) SDC_MERGED=1 \
	  $(STAMP) $(ECO_DIR)/layout.sha256 --in eco/trailer_count.tcl $(FLOW_COMMON) flow/$(TOP).tcl constraints \
	    $(ECO_START)/final.odb $(ECO_START)/scan_chains.tsv $(ECO_DIR)/eco_plan.tcl $(TOP_MACRO_VIEWS) \
	    --out $(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/scan_chains.tsv \
	    --env LEVEL BUILD_DIR START_DIR PLAN ECO_PREFIX SDC_MERGED PDK_ROOT -- \
	    sh -c "$(PNR) eco/trailer_count.tcl > $(ECO_DIR)/eco.log 2>&1 || { tail -n 40 $(ECO_DIR)/eco.log; exit 1; }"
	@head -n 14 $(ECO_DIR)/reports/eco_function.txt

eco-gds: eco-layout gds-engine
	$(call stream,$(ECO),$(SRAM_LEF) $(ENGINE_LEF),$(SRAM_GDS) build/$(ENGINE)/final.gds)

# hand-off views of the ECO'd top, which is release 1.3's top
eco-views: eco-gds
	@mkdir -p $(ECO_DIR)/views
	@set -e; for corner in $(VIEW_CORNERS); do \
	  LEVEL=$(TOP) BUILD_DIR=$(ECO_DIR) THREADS=$(THREADS) CORNER=$$corner \
	  $(STAMP) $(ECO_DIR)/views/$$corner.sha256 --in $(FLOW_COMMON) flow/$(TOP).tcl flow/views.tcl flow/abstract.tcl \
	    constraints $(ECO_DIR)/final.odb $(ECO_DIR)/final_$$corner.spef $(TOP_MACRO_VIEWS) \
	    --out $(ECO_DIR)/views/$$corner.log --env LEVEL BUILD_DIR CORNER PDK_ROOT -- \
	    sh -c "$(PNR) flow/views.tcl > $(ECO_DIR)/views/$$corner.log 2>&1 || { tail -n 40 $(ECO_DIR)/views/$$corner.log; exit 1; }"; \
	done
	@set -e; for mode in $(MODES_$(TOP)); do \
	  LEVEL=$(TOP) BUILD_DIR=$(ECO_DIR) THREADS=$(THREADS) MODE=$$mode \
	  $(STAMP) $(ECO_DIR)/views/$$mode.sha256 --in $(FLOW_COMMON) flow/$(TOP).tcl flow/views.tcl constraints \
	    $(ECO_DIR)/final.odb $(TOP_MACRO_VIEWS) --out $(ECO_DIR)/views/$(TOP)_$$mode.sdc \
	    --env LEVEL BUILD_DIR MODE PDK_ROOT -- \
	    sh -c "$(PNR) flow/views.tcl > $(ECO_DIR)/views/$$mode.log 2>&1 || { tail -n 40 $(ECO_DIR)/views/$$mode.log; exit 1; }"; \
	done
	@cp $(ECO_DIR)/final.v $(ECO_DIR)/views/$(TOP).v
	@for corner in $(VIEW_CORNERS); do cp $(ECO_DIR)/final_$$corner.spef $(ECO_DIR)/views/$(TOP)_$$corner.spef; done
	@cp $(ECO_DIR)/final.gds $(ECO_DIR)/views/$(TOP).gds

eco: eco-views

# the ECO'd top's hand-off views read back as the integrator reads them, with the engine's release 1.2 views
check-views-eco: eco-views
	$(KLAYOUT_PYTHON) scripts/views_readback.py $(VIEWS_CHECK_ARGS) --top-views $(ECO_DIR)/views \
	  --build build/views_readback_eco --record runs/views_readback_eco.txt

# the patched testbench on the patched RTL, every run of the ECO's design file
bench-eco: eco-src
	@mkdir -p $(ECO_DIR)/sim
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("designs/$(ECO).json"))["bench"]["plusargs"]))' > $(ECO_DIR)/sim/runs.txt
	@status=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' =' ',='); \
	  $(SIM_CMD) $(BENCH_TOP) $(MODELS) $(ECO_RTL) $(ECO_BENCH_FILES) $$args +period_ns=10 \
	    > $(ECO_DIR)/sim/$$name.log 2>&1 && code=0 || code=$$?; \
	  if [ $$code -eq 0 ] && grep -qx 'BENCH PASS' $(ECO_DIR)/sim/$$name.log && ! grep -q 'BENCH FAIL' $(ECO_DIR)/sim/$$name.log; then \
	    echo "PASS $$args"; \
	  else \
	    echo "FAIL $$args ($(ECO_DIR)/sim/$$name.log)"; status=1; \
	  fi; \
	done < $(ECO_DIR)/sim/runs.txt; \
	exit $$status

# the ECO's routed netlist against the patched RTL, scan held off, the engines compared at their pins
equiv-eco: eco-layout
	@mkdir -p $(CHECKS2_DIR)
	@cp $(ECO_DIR)/final.v $(CHECKS2_DIR)/$(ECO)_layout.v
	$(PYTHON) tools/hooks/equiv_layout.py --level $(TOP) --netlist $(CHECKS2_DIR)/$(ECO)_layout.v --rtl $(ECO_RTL) \
	  --lib $(SRAM_KIT_LIB) --blackbox $(ENGINE) --hints $(ECO_DIR)/synth/stages --work $(CHECKS2_DIR)/equiv_$(ECO) \
	  --threads $(THREADS)

# One gate of the ECO's netlist damaged (a nand2_1 turned into a nor2_1) must fail the same proof, either found
# different or with the damaged gate named in the diagnosis. It takes about 8 minutes at 8 threads, so CI
# leaves it out.
EQUIV_ECO_BAD = $(CHECKS2_DIR)/equiv_$(ECO)_bad

equiv-eco-bad: eco-layout
	@mkdir -p $(CHECKS2_DIR)
	@cp $(ECO_DIR)/final.v $(CHECKS2_DIR)/$(ECO)_layout.v
	@! $(PYTHON) tools/hooks/equiv_layout.py --level $(TOP) --netlist $(CHECKS2_DIR)/$(ECO)_layout.v --rtl $(ECO_RTL) \
	  --lib $(SRAM_KIT_LIB) --blackbox $(ENGINE) --hints $(ECO_DIR)/synth/stages \
	  --work $(EQUIV_ECO_BAD) --threads $(THREADS) --spoil
	@gate=$$(sed -n 's/^damaged: \([^ ]*\) turned .*/\1/p' $(EQUIV_ECO_BAD)/notes.txt); test -n "$$gate" \
	  && { grep -q '$(EQUIV_DIFFERENT)' $(EQUIV_ECO_BAD)/equiv.log || grep -q "$(EQUIV_SUSPECT) $$gate " $(EQUIV_ECO_BAD)/equiv.log; } \
	  && echo "the damaged ECO netlist ($$gate) fails equivalence"

signoff-eco: eco-views
	signoff run signoff/$(ECO).toml $(SIGNOFF_ARGS)

signoff-eco-quick: eco-src
	signoff run signoff/$(ECO).toml --only lock,design,bench -j $(THREADS) --out build/signoff_$(ECO)_quick

# picture of the east strip around the ECO's cells
ECO_REGISTERS = ^u_readout_sequencer\.(zero|trailer)_count_q
ECO_CHANGED = ^u_readout_sequencer\.insert_data_q\\\[[1-6]\\\]

eco-image: eco-layout
	@mkdir -p $(ECO_DIR)/reports
	@QT_QPA_PLATFORM=offscreen LEVEL=$(TOP) BUILD_DIR=$(ECO_DIR) STAGE=final ECO_PREFIX=$(ECO_PREFIX) \
	  ECO_REGISTERS='$(ECO_REGISTERS)' ECO_CHANGED='$(ECO_CHANGED)' \
	  openroad -no_init -no_splash -exit flow/image.tcl > $(ECO_DIR)/reports/image_eco.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/reports/image_eco.log; exit 1; }
