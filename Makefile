include tools/tools.mk

PYTHON ?= python3
THREADS ?= 4
SYNTH_THREADS ?= $(THREADS)
STAMP = $(PYTHON) scripts/stamp.py

ENGINE = corr_engine
TOP = abingdon_corr

# layout stages, in order; each is flow/stages/NAME.tcl and leaves NAME.odb and NAME.def in its build folder
STAGES ?= floorplan power scan place timing
ROUTE_STAGES ?= cts global_route route eco finish

json = $(shell $(PYTHON) -c 'import functools, json, sys; value = functools.reduce(lambda part, key: part[key], sys.argv[2:], json.load(open(sys.argv[1]))); print(" ".join(value) if isinstance(value, list) else value)' $(1) $(2))

ENGINE_RTL := $(call json,designs/$(ENGINE).json,files)
TOP_RTL := $(call json,designs/$(TOP).json,files)
BENCH_TOP := $(call json,designs/$(TOP).json,bench top)
BENCH_FILES := $(call json,designs/$(TOP).json,bench files)

# kit, and the simulation models of the kit's cells and macros that the RTL instantiates
KIT = $(PDK_ROOT)/sky130A/libs.ref
MODELS = $(wildcard tb/models/*.v)
MODEL_CELLS = sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4 $(SRAM)

# SRAM views
# The layout gets a copy of the LEF with an antenna gate area on every input pin, which the kit's view lacks, and
# a copy of the Liberty without the 0.04 ns slew limit on the address and mask pins, which no cell meets.
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_MODEL = tb/models/$(SRAM).v
SRAM_KIT_LEF = $(KIT)/sky130_sram_macros/lef/$(SRAM).lef
SRAM_KIT_LIB = $(KIT)/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
SRAM_DIR = build/sram
SRAM_LEF = $(SRAM_DIR)/$(SRAM).lef
SRAM_LIB = $(SRAM_DIR)/$(SRAM)_TT_1p8V_25C.lib

# engine views for the top
ENGINE_VIEWS = build/$(ENGINE)/views
ENGINE_LEF = $(ENGINE_VIEWS)/$(ENGINE).lef
ENGINE_LIB = $(ENGINE_VIEWS)/$(ENGINE)_ss_100C_1v60.lib
ENGINE_LIBS = $(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(ENGINE_VIEWS)/$(ENGINE)_$(corner).lib)

.PHONY: signoff signoff-top-level check-routed check-scan check-x check-latency check-tools lock check-map check-floorplan-spoils
.PHONY: all sram-views synth-engine synth-top equiv-engine equiv-top place-engine place-top bench lint \
        check-floorplan early check-sram-lef design-engine design-top signoff-engine signoff-top ci clean \
        route-engine route-top views views-engine views-top gds gds-engine gds-top routed-images check-route \
        check-route-spoil

all: place-top

sram-views:
	@mkdir -p $(SRAM_DIR)
	@$(STAMP) $(SRAM_DIR)/lef.sha256 --in $(SRAM_KIT_LEF) --out $(SRAM_LEF) -- \
	  sh -c "sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $(SRAM_KIT_LEF) > $(SRAM_LEF)"
	@$(STAMP) $(SRAM_DIR)/lib.sha256 --in $(SRAM_KIT_LIB) --out $(SRAM_LIB) -- \
	  sh -c "sed '/max_transition *: *0.04 *;/d' $(SRAM_KIT_LIB) > $(SRAM_LIB)"

check-sram-lef: sram-views
	tclsh tests/sram_lef.tcl $(SRAM_KIT_LEF) $(SRAM_LEF)

# synthesis
# $(1) level, $(2) RTL, $(3) macro Liberty, $(4) macro LEF, $(5) black boxes, $(6) 1 to keep every module apart
define synthesize
	@mkdir -p build/$(1)/synth
	@LEVEL=$(1) OUT_DIR=build/$(1)/synth THREADS=$(SYNTH_THREADS) RTL_FILES="$(2)" \
	  SDC_FILE=constraints/$(1)_func.sdc SDC_MERGED=1 MACRO_LIBS="$(3)" MACRO_LEFS="$(4)" BLACKBOXES="$(5)" \
	  SYNTH_KEEP_MODULES=$(6) \
	  $(STAMP) build/$(1)/synth/inputs.sha256 --in $(2) $(3) $(4) constraints tools/synth.tcl \
	    --out build/$(1)/synth/$(1).v build/$(1)/synth/report.txt \
	    --env LEVEL RTL_FILES SDC_FILE SDC_MERGED MACRO_LIBS MACRO_LEFS BLACKBOXES SYNTH_KEEP_MODULES PDK_ROOT -- \
	    sh -c '$(SYNTH_CMD) > build/$(1)/synth/synth.log 2>&1 || { tail -n 40 build/$(1)/synth/synth.log; exit 1; }'
	@cat build/$(1)/synth/report.txt
endef

# The engine keeps every module apart: at 10 ns this gave fewer cells than a flat build, whose cross-module
# restructuring for speed added about 9%, and each cell stays named by its unit.
synth-engine:
	$(call synthesize,$(ENGINE),$(ENGINE_RTL),,,,1)

# The engine stays an instance in the top and its reference, timed by the view of the routed engine.
synth-top: views-engine
	$(call synthesize,$(TOP),$(TOP_RTL),$(SRAM_KIT_LIB) $(ENGINE_LIB),$(SRAM_KIT_LEF) $(ENGINE_LEF),$(ENGINE))

# The engine's cells by unit, from its synthesized netlist; the scan swap is read once the engine is placed.
.PHONY: synth-engine-units
SLOW_LIB = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

synth-engine-units: synth-engine
	$(PYTHON) scripts/engine_units.py --netlist build/$(ENGINE)/synth/$(ENGINE).v --lib $(SLOW_LIB) \
	  --report build/$(ENGINE)/synth/report.txt --scan-swap build/$(ENGINE)/reports/scan_swap.txt \
	  --output runs/engine_units.txt

# activity of the engine accumulators' bits and the open rate of an upper-bit gate at each split point, from
# the workload run of the RTL
.PHONY: accumulator-activity
accumulator-activity:
	@mkdir -p build/sim
	$(PYTHON) scripts/accumulator_activity.py --simulator "$(SIM_CMD)" --log build/sim/accumulator_activity.log \
	  --output runs/accumulator_activity.txt

# The engine at LAGS 4 to 7: a copy of the RTL with LAGS changed, synthesized as the engine is, beside the
# routed LAGS 3 build, gives the engine outline, die and placed size that each would need.
.PHONY: size-by-lags
LAGS_DIR = build/lags

size-by-lags: synth-engine
	@set -e; for lags in 4 5 6 7; do \
	  mkdir -p $(LAGS_DIR)/$$lags/rtl; \
	  for file in $(ENGINE_RTL); do cp $$file $(LAGS_DIR)/$$lags/rtl/; done; \
	  sed -i "s/localparam int LAGS = 3;/localparam int LAGS = $$lags;/" $(LAGS_DIR)/$$lags/rtl/corr_pkg.sv; \
	  grep -q "LAGS = $$lags;" $(LAGS_DIR)/$$lags/rtl/corr_pkg.sv; \
	  LEVEL=$(ENGINE) OUT_DIR=$(LAGS_DIR)/$$lags/synth THREADS=$(SYNTH_THREADS) \
	    RTL_FILES="$(addprefix $(LAGS_DIR)/$$lags/rtl/,$(notdir $(ENGINE_RTL)))" \
	    SDC_FILE=constraints/$(ENGINE)_func.sdc SDC_MERGED=1 MACRO_LIBS= MACRO_LEFS= BLACKBOXES= SYNTH_KEEP_MODULES=1 \
	    $(SYNTH_CMD) > $(LAGS_DIR)/$$lags/synth.log 2>&1 || { tail -n 20 $(LAGS_DIR)/$$lags/synth.log; exit 1; }; \
	done
	$(PYTHON) scripts/size_by_lags.py --signoff $(SIGNOFF_DIR) --output runs/size_by_lags.txt \
	  --synth 3=build/$(ENGINE)/synth/report.txt $(foreach lags,4 5 6 7,$(lags)=$(LAGS_DIR)/$(lags)/synth/report.txt)

# layout
# The stages read the merged constraints, in which scan_en and the BIST mode are free, so that repair sees the
# paths of every mode.
# $(1) level, $(2) stages, $(3) inputs of the first stage, $(4) inputs of every stage
define run_stages
	@set -e; previous="$(3)"; \
	for stage in $(2); do \
	  test -f flow/stages/$$stage.tcl || { echo "flow/stages/$$stage.tcl is missing"; exit 1; }; \
	  LEVEL=$(1) BUILD_DIR=build/$(1) THREADS=$(THREADS) SDC_MERGED=1 \
	  $(STAMP) build/$(1)/$$stage.sha256 --in $(FLOW_COMMON) flow/$(1).tcl flow/stages/$$stage.tcl constraints \
	    $$previous $(4) \
	    --out build/$(1)/$$stage.odb build/$(1)/$$stage.def --env LEVEL BUILD_DIR SDC_MERGED PDK_ROOT -- \
	    sh -c "$(PNR) flow/stages/$$stage.tcl > build/$(1)/$$stage.log 2>&1 || { tail -n 40 build/$(1)/$$stage.log; exit 1; }"; \
	  previous=build/$(1)/$$stage.odb; \
	done
endef

TOP_MACRO_VIEWS = $(SRAM_LEF) $(SRAM_LIB) $(ENGINE_LEF) $(ENGINE_LIBS)

# scripts that every stage may source, besides its own and the level's settings
FLOW_COMMON = flow/setup.tcl flow/scan_stitch.tcl flow/read_capture.tcl tools/hooks

place-engine: synth-engine sram-views
	$(call run_stages,$(ENGINE),$(STAGES),build/$(ENGINE)/synth/$(ENGINE).v)

route-engine: place-engine
	$(call run_stages,$(ENGINE),$(ROUTE_STAGES),build/$(ENGINE)/timing.odb)

place-top: synth-top sram-views views-engine
	$(call run_stages,$(TOP),$(STAGES),build/$(TOP)/synth/$(TOP).v,$(TOP_MACRO_VIEWS))

route-top: place-top
	$(call run_stages,$(TOP),$(ROUTE_STAGES),build/$(TOP)/timing.odb,$(TOP_MACRO_VIEWS) flow/clock_trunk.tcl flow/clock_balance.tcl flow/clock_gates.tcl)

# views of a routed level: Liberty a corner and the abstract from its own sessions, the constraints of each mode,
# and the netlist, parasitics and GDS for hand-off
VIEW_CORNERS = slow typical fast
MODES_$(ENGINE) = func shift
MODES_$(TOP) = func bist shift

# $(1) level, $(2) inputs besides the level's final database
define views
	@mkdir -p build/$(1)/views
	@set -e; for corner in $(VIEW_CORNERS); do \
	  LEVEL=$(1) BUILD_DIR=build/$(1) THREADS=$(THREADS) CORNER=$$corner \
	  $(STAMP) build/$(1)/views/$$corner.sha256 --in $(FLOW_COMMON) flow/$(1).tcl flow/views.tcl flow/abstract.tcl \
	    constraints build/$(1)/final.odb \
	    build/$(1)/final_$$corner.spef $(2) --out build/$(1)/views/$$corner.log --env LEVEL BUILD_DIR CORNER PDK_ROOT -- \
	    sh -c "$(PNR) flow/views.tcl > build/$(1)/views/$$corner.log 2>&1 || { tail -n 40 build/$(1)/views/$$corner.log; exit 1; }"; \
	done
	@set -e; for mode in $(MODES_$(1)); do \
	  LEVEL=$(1) BUILD_DIR=build/$(1) THREADS=$(THREADS) MODE=$$mode \
	  $(STAMP) build/$(1)/views/$$mode.sha256 --in $(FLOW_COMMON) flow/$(1).tcl flow/views.tcl constraints \
	    build/$(1)/final.odb $(2) \
	    --out build/$(1)/views/$(1)_$$mode.sdc --env LEVEL BUILD_DIR MODE PDK_ROOT -- \
	    sh -c "$(PNR) flow/views.tcl > build/$(1)/views/$$mode.log 2>&1 || { tail -n 40 build/$(1)/views/$$mode.log; exit 1; }"; \
	done
	@cp build/$(1)/final.v build/$(1)/views/$(1).v
	@for corner in $(VIEW_CORNERS); do cp build/$(1)/final_$$corner.spef build/$(1)/views/$(1)_$$corner.spef; done
endef

views-engine: route-engine
	$(call views,$(ENGINE))

views-top: route-top
	$(call views,$(TOP),$(TOP_MACRO_VIEWS))

views: views-engine views-top gds
	cp build/$(ENGINE)/final.gds $(ENGINE_VIEWS)/$(ENGINE).gds
	cp build/$(TOP)/final.gds build/$(TOP)/views/$(TOP).gds

# read-back of the hand-off views as an integrator reads them, against the kit's own LEF and Liberty
# It takes the views as they stand and rebuilds nothing, and holds every shape of each level's abstract and GDS
# inside its outline. Each bad run damages one input, which must fail.
.PHONY: check-views check-views-bad
VIEWS_CHECK_DIR = build/views_readback
VIEWS_CHECK_ARGS = --router "$(PNR)" --kit $(KIT) --sram-lef $(SRAM_LEF) --sram-lib $(SRAM_LIB) \
  --engine-views $(ENGINE_VIEWS) --top-views build/$(TOP)/views --engine-modes $(MODES_$(ENGINE)) \
  --top-modes $(MODES_$(TOP)) --build $(VIEWS_CHECK_DIR)

check-views:
	$(KLAYOUT_PYTHON) scripts/views_readback.py $(VIEWS_CHECK_ARGS)

check-views-bad:
	@for kind in sdc netlist gds; do \
	  ! $(KLAYOUT_PYTHON) scripts/views_readback.py $(VIEWS_CHECK_ARGS) --bad $$kind > /dev/null || exit 1; \
	done
	@grep -q '^FAIL $(TOP) constraints func: .* 1 unmatched' $(VIEWS_CHECK_DIR)/views_readback_bad_sdc.txt
	@grep -q '^FAIL $(TOP) link: .* 7 $(SRAM) (expected 8)' $(VIEWS_CHECK_DIR)/views_readback_bad_netlist.txt
	@grep -q '^FAIL $(TOP) parasitics slow: ' $(VIEWS_CHECK_DIR)/views_readback_bad_netlist.txt
	@grep -q '^FAIL $(TOP) gds: .* 7 $(SRAM) (expected 8)' $(VIEWS_CHECK_DIR)/views_readback_bad_gds.txt
	@echo "an SDC command on a missing port, a netlist without one bank and a GDS without one bank each fail"

# The outline run reads the engine's views alone, with one shape of its abstract and one of its GDS moved 0.24 um
# beyond its outline, and must fail on both.
.PHONY: check-views-outline-bad
check-views-outline-bad:
	@! $(KLAYOUT_PYTHON) scripts/views_readback.py $(VIEWS_CHECK_ARGS) --levels $(ENGINE) --bad outline > /dev/null
	@grep -q '^FAIL $(ENGINE) outline: 1 of [0-9]* abstract shapes and 1 GDS layers beyond' \
	  $(VIEWS_CHECK_DIR)/views_readback_bad_outline.txt
	@echo "an abstract shape and a GDS shape beyond the engine's outline each fail"

# the engine abstract's tables in the integration notes, written from its LEF
.PHONY: engine-abstract-table
engine-abstract-table:
	$(PYTHON) scripts/lef_pins.py $(ENGINE_LEF) --out doc/engine_abstract.inc

# GDS: the routed DEF with the layouts of the kit's cells, the banks and, at the top, the engine
# The engine's pins are copied onto the drawing datatype, where the top's wires meet them.
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
PLATFORM = $(FLOW_HOME)/platforms/sky130hd
CELL_LEFS = $(PLATFORM)/lef/sky130_fd_sc_hd.tlef $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef
CELL_GDS = $(KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS = $(KIT)/sky130_sram_macros/gds/$(SRAM).gds

# $(1) level, $(2) extra LEF, $(3) extra GDS, $(4) options
define stream
	@$(STAMP) build/$(1)/gds.sha256 --in flow/gds.py build/$(1)/final.def $(CELL_LEFS) $(2) $(CELL_GDS) $(3) \
	  --out build/$(1)/final.gds -- \
	  sh -c "$(KLAYOUT_PYTHON) flow/gds.py --def build/$(1)/final.def --tech $(PLATFORM)/sky130hd.lyt \
	    --lef $(CELL_LEFS) $(2) --gds $(CELL_GDS) $(3) --out build/$(1)/final.gds $(4) > build/$(1)/gds.log 2>&1 \
	    || { tail -n 20 build/$(1)/gds.log; exit 1; }"
endef

gds-engine: route-engine
	$(call stream,$(ENGINE),,,--pin-copy)

gds-top: route-top gds-engine
	$(call stream,$(TOP),$(SRAM_LEF) $(ENGINE_LEF),$(SRAM_GDS) build/$(ENGINE)/final.gds)

gds: gds-engine gds-top

# The routed levels may keep no router or antenna violation and no negative slack that signoff/pending doesn't
# list; the spoil adds one router violation, which the check must catch.
check-route: route-engine route-top
	tclsh flow/check_route.tcl $(ENGINE) build/$(ENGINE)
	tclsh flow/check_route.tcl $(TOP) build/$(TOP)

check-route-spoil: route-engine
	tclsh flow/check_route.tcl $(ENGINE) build/$(ENGINE) --spoil

# pictures of the routed levels, drawn by OpenROAD from their final DEF
routed-images: views-engine route-top
	@for level in $(ENGINE) $(TOP); do \
	  QT_QPA_PLATFORM=offscreen LEVEL=$$level BUILD_DIR=build/$$level STAGE=final \
	    openroad -no_init -no_splash -exit flow/image.tcl > build/$$level/reports/image_final.log 2>&1 \
	    || { tail -n 20 build/$$level/reports/image_final.log; exit 1; }; \
	done
	@QT_QPA_PLATFORM=offscreen LEVEL=$(TOP) BUILD_DIR=build/$(TOP) STAGE=final CLOCK=1 \
	  openroad -no_init -no_splash -exit flow/image.tcl > build/$(TOP)/reports/image_clock.log 2>&1 \
	  || { tail -n 20 build/$(TOP)/reports/image_clock.log; exit 1; }
	@QT_QPA_PLATFORM=offscreen LEVEL=$(TOP) BUILD_DIR=build/$(TOP) STAGE=final GATES=1 \
	  openroad -no_init -no_splash -exit flow/image.tcl > build/$(TOP)/reports/image_gates.log 2>&1 \
	  || { tail -n 20 build/$(TOP)/reports/image_gates.log; exit 1; }

# equivalence of the synthesized netlists with the RTL
equiv-engine: synth-engine
	$(call equivalence,$(ENGINE),synth/$(ENGINE).v)

equiv-top: synth-top
	$(call equivalence,$(TOP),synth/$(TOP).v,$(SRAM_KIT_LIB) $(wildcard $(ENGINE_LIB)))

PROOF_DIR = build/proofs

# Engine RTL of release 1.0, frozen in tests/cases/release_1.0 so that the release proofs need no git history.
# make engine-release-copy generates the copy: git show of every file that designs/corr_engine.json lists at
# commit 3c36d46, each at its own path below the folder. It is never edited by hand.
# check-engine-release-copy compares it with that commit, and fails, saying that nothing was checked, where
# the clone does not hold the commit.
.PHONY: engine-release-copy check-engine-release-copy
RELEASE_COMMIT = 3c36d46599997ebbcfc17c23bfd404987487c76b
RELEASE_DIR = tests/cases/release_1.0
RELEASE_FILES = rtl/corr_pkg.sv rtl/corr_map_pkg.sv rtl/clock_gate.v rtl/engine_delay_line.sv \
  rtl/engine_lag_product.sv rtl/engine_accumulator.sv rtl/engine_baseline_row.sv rtl/engine_dump_selector.sv \
  rtl/corr_engine.sv
RELEASE_RTL = $(addprefix $(RELEASE_DIR)/,$(RELEASE_FILES))
RELEASE_COPY_ARGS = --commit $(RELEASE_COMMIT) --design designs/$(ENGINE).json --folder $(RELEASE_DIR) \
  --files $(RELEASE_FILES)

engine-release-copy:
	$(PYTHON) scripts/release_copy.py $(RELEASE_COPY_ARGS) --write

check-engine-release-copy:
	$(PYTHON) scripts/release_copy.py $(RELEASE_COPY_ARGS) --check

# The present engine RTL is proved equal to the frozen release 1.0, as RELEASE_CLAIM of the tool layer sets
# (registers free, from any power-up). The bad run takes an accumulator that drops bit 0 of the addend and a
# stream B that starts one slot late, and an accumulator whose upper-bit gate a restart no longer opens, and each
# must be found not equivalent.
.PHONY: prove-engine-release prove-engine-release-bad
RELEASE_CASES_BAD = engine_accumulator_bit0_change engine_stream_b_late_change engine_upper_clock_no_clear_change

prove-engine-release:
	$(call release_equivalence,$(ENGINE),$(ENGINE_RTL),$(RELEASE_RTL),,$(PROOF_DIR)/engine_release)

# The engine mutant with the row clock always enabled only costs power, so the release proof with it applied
# must pass.
.PHONY: prove-row-clock
prove-row-clock:
	$(call release_equivalence,$(ENGINE),$(ENGINE_RTL),$(RELEASE_RTL),tests/cases/engine_row_clock_mutant.patch,$(PROOF_DIR)/engine_row_clock)

# Behind the accumulators' upper-bit gates the sum still holds, so their enables held at 1 change only power,
# and the release proof with them so must pass.
.PHONY: prove-upper-clock
prove-upper-clock:
	$(call release_equivalence,$(ENGINE),$(ENGINE_RTL),$(RELEASE_RTL),tests/cases/engine_upper_clock_mutant.patch,$(PROOF_DIR)/engine_upper_clock)

prove-engine-release-bad:
	@for case in $(RELEASE_CASES_BAD); do \
	  ! $(call release_equivalence,$(ENGINE),$(ENGINE_RTL),$(RELEASE_RTL),tests/cases/$$case.patch,$(PROOF_DIR)/$$case) \
	    && grep -q '$(EQUIV_DIFFERENT)' $(PROOF_DIR)/$$case/release.log || exit 1; \
	done
	@echo "the three changed copies of the engine are found not equivalent to release 1.0"

# Every unit of the top that takes a clock gate is proved equal at its ports to release 1.3, from reset. A unit
# with a wrapper UNIT_observed.sv in tests/cases/unit_proofs is proved through it, and the SRAM model there
# stands for the macro in both designs. The bank unit is proved by prove-bank-unit, since the checker finds no
# relation between its registers and gives no answer. Each unit has its own folder and one line of result, and the target
# fails at its end if any unit failed.
.PHONY: prove-units prove-units-bad
UNIT_PROOFS += readout_collect
UNIT_PROOFS += readout_fifo
UNIT_PROOFS += config_decoder
UNIT_PROOFS += readout_sequencer
UNIT_PROOFS += schedule
UNIT_PROOFS += bist_controller

UNIT_PROOF_DIR = $(PROOF_DIR)/units
UNIT_PROOF_SOURCES = $(wildcard tests/cases/unit_proofs/*.sv)
UNIT_PROOF_BOXES = sram_request_box
UNIT_RELEASE_RTL = $(addprefix tests/cases/release_1.3/,$(TOP_RTL))
UNIT_TOPS = $(foreach unit,$(UNIT_PROOFS),$(unit):$(if $(wildcard tests/cases/unit_proofs/$(unit)_observed.sv),$(unit)_observed,$(unit)))

prove-units:
	@mkdir -p $(UNIT_PROOF_DIR)
	@failed=; for pair in $(UNIT_TOPS); do \
	  unit=$${pair%%:*}; top=$${pair#*:}; \
	  $(call unit_equivalence,$$top,$(TOP_RTL),$(UNIT_RELEASE_RTL),$(UNIT_PROOF_SOURCES),$(UNIT_PROOF_BOXES),,$(UNIT_PROOF_DIR)/$$unit) \
	    > $(UNIT_PROOF_DIR)/$$unit.txt 2>&1 || failed="$$failed $$unit"; \
	  echo "$$unit: $$(tail -n 1 $(UNIT_PROOF_DIR)/$$unit.txt)"; \
	done; \
	test -z "$$failed" || { echo "unit proofs failed:$$failed"; exit 1; }

# A collection stage whose gate opens one cycle late must be found not equivalent.
UNIT_BAD = collect_stage_late_open

prove-units-bad:
	@mkdir -p $(UNIT_PROOF_DIR)
	@! $(call unit_equivalence,readout_collect_observed,$(TOP_RTL),$(UNIT_RELEASE_RTL),$(UNIT_PROOF_SOURCES),$(UNIT_PROOF_BOXES),tests/cases/$(UNIT_BAD).patch,$(UNIT_PROOF_DIR)/$(UNIT_BAD)) \
	  > $(UNIT_PROOF_DIR)/$(UNIT_BAD).txt 2>&1
	@grep -q '$(EQUIV_DIFFERENT)' $(UNIT_PROOF_DIR)/$(UNIT_BAD)/release.log
	@echo "a collection stage whose gate opens one cycle late is found not equivalent to release 1.3"

# The bank unit is proved equal at its ports to release 1.3, from two reset edges, by the open prover, which
# stands in for the equivalence checker on this unit, for each of the eight banks (BANK sets the phase reset
# value and the bank index), two at a time. Only the prover's PASS passes, and a time-out or any other end
# fails. The bad run takes request registers that read-modify-write reads no longer clock, and a bounded check
# of 40 steps of the global clock (20 cycles of clk) must find the difference.
.PHONY: prove-bank-unit prove-bank-unit-bad
BANK_PROOF_DIR = $(PROOF_DIR)/bank_unit
BANK_BAD = bank_request_gate_no_dump
BANK_BAD_DEPTH = 40

BANK_PROOFS = 0 1 2 3 4 5 6 7
BANK_PROOF_JOBS = 2

prove-bank-unit:
	@mkdir -p $(BANK_PROOF_DIR)
	@printf '%s\n' $(BANK_PROOFS) | xargs -P $(BANK_PROOF_JOBS) -I BANK sh -c \
	  '$(PYTHON) scripts/prove_bank_unit.py --bank BANK --timeout 900 --work $(BANK_PROOF_DIR)/bankBANK \
	   > $(BANK_PROOF_DIR)/bankBANK.txt 2>&1; status=$$?; cat $(BANK_PROOF_DIR)/bankBANK.txt; exit $$status'

prove-bank-unit-bad:
	@status=0; \
	$(PYTHON) scripts/prove_bank_unit.py --work $(BANK_PROOF_DIR)/$(BANK_BAD) --patch tests/cases/$(BANK_BAD).patch \
	  --depth $(BANK_BAD_DEPTH) || status=$$?; \
	test $$status -eq 1 && grep -q '^FAIL' $(BANK_PROOF_DIR)/$(BANK_BAD)/bank_unit/status \
	  || { echo "the bounded check did not find the unclocked request registers (exit $$status)"; exit 1; }
	@echo "request registers that dump reads no longer clock are found not equivalent to release 1.3"

# The top's read capture rule reads its routed DEF, the other rules the placed one.
check-floorplan:
	LEVEL=$(ENGINE) BUILD_DIR=build/$(ENGINE) $(PYTHON) scripts/check_floorplan.py
	LEVEL=$(TOP) BUILD_DIR=build/$(TOP) $(PYTHON) scripts/check_floorplan.py

# checks
lint:
	$(LINT_CMD) $(ENGINE) $(ENGINE_RTL)
	$(LINT_CMD) $(TOP) $(TOP_RTL)

# Each run of the testbench must end with BENCH PASS and print no BENCH FAIL.
bench:
	@mkdir -p build/sim
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("designs/$(TOP).json"))["bench"]["plusargs"]))' > build/sim/runs.txt
	@status=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' =' ',='); \
	  $(SIM_CMD) $(BENCH_TOP) $(MODELS) $(TOP_RTL) $(BENCH_FILES) $$args +period_ns=10 \
	    > build/sim/$$name.log 2>&1 && code=0 || code=$$?; \
	  if [ $$code -eq 0 ] && grep -qx 'BENCH PASS' build/sim/$$name.log && ! grep -q 'BENCH FAIL' build/sim/$$name.log; then \
	    echo "PASS $$args"; \
	  else \
	    echo "FAIL $$args (build/sim/$$name.log)"; status=1; \
	  fi; \
	done < build/sim/runs.txt; \
	exit $$status

# The lag product, with the offset bits of the delay line's tap 0, against the release 1.0 lag product, kept as
# the reference, over all 256 pairs of samples.
.PHONY: check-lag-product
LAG_PRODUCT_FILES = rtl/corr_pkg.sv rtl/engine_delay_line.sv rtl/engine_lag_product.sv tests/cases/lag_product_release.sv tests/lag_product_tb.sv

check-lag-product:
	@mkdir -p build/sim
	@$(SIM_CMD) lag_product_tb $(LAG_PRODUCT_FILES) > build/sim/lag_product.log 2>&1 \
	  || { tail -n 20 build/sim/lag_product.log; exit 1; }
	@grep -x 'lag_product: 256 passed, 0 failed' build/sim/lag_product.log

# The port-1 clock gates shut one cycle early, a deliberate bug patched into a copy of rtl/, must fail a bench
# run on the bank wrapper's assertion, with the simulator's failing exit.
.PHONY: check-bank-gate-bad
BANK_GATE_DIR = $(CHECKS2_DIR)/bank_gate_bad
BANK_GATE_PATCH = tests/cases/bank_gate_early_close.patch

check-bank-gate-bad:
	@rm -rf $(BANK_GATE_DIR); mkdir -p $(BANK_GATE_DIR)
	@cp -r rtl $(BANK_GATE_DIR)/rtl
	@patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(BANK_GATE_DIR) --input $(CURDIR)/$(BANK_GATE_PATCH) \
	  > $(BANK_GATE_DIR)/patch.log
	@! $(SIM_CMD) $(BENCH_TOP) $(MODELS) $(addprefix $(BANK_GATE_DIR)/,$(TOP_RTL)) $(BENCH_FILES) +test=workload \
	  +period_ns=10 > $(BANK_GATE_DIR)/bench.log 2>&1
	@grep -q 'u_bank_ram.clk1_open: port 1 latched csb1 low at an edge that its clock gate held' $(BANK_GATE_DIR)/bench.log
	@echo "a port-1 clock gate shut one cycle early fails the bank wrapper's assertion"

# sign-off
# The quick sign-off runs the bench and its mutants on the RTL; each --only run has a folder of its own.
QUICK_CHECKS = lock,design,bench,coverage,mutants

design-engine:
	signoff run signoff/$(ENGINE).toml --only $(QUICK_CHECKS) -j $(THREADS) --out build/signoff_$(ENGINE)_quick

design-top:
	signoff run signoff/$(TOP).toml --only $(QUICK_CHECKS) -j $(THREADS) --out build/signoff_$(TOP)_quick

# The early check takes the last placed DEF of a level, or its synthesized netlist before the first placement.
early:
	@for level in $(ENGINE) $(TOP); do \
	  input=build/$$level/synth/$$level.v; \
	  for stage in $(STAGES); do \
	    if [ -f build/$$level/$$stage.def ]; then input=build/$$level/$$stage.def; fi; \
	  done; \
	  echo "signoff run signoff/$$level.toml --early $$input"; \
	  signoff run signoff/$$level.toml --early $$input || exit 1; \
	done

# Whole sign-off runs, one at a time; SIGNOFF_ARGS="-j 6 --record" records their figures in runs/signoff.csv.
SIGNOFF_ARGS ?= -j 6

signoff-engine: views-engine gds-engine
	signoff run signoff/$(ENGINE).toml $(SIGNOFF_ARGS)

signoff-top: signoff-engine gds-top
	signoff run signoff/$(TOP).toml $(SIGNOFF_ARGS)

# the top alone, for make signoff, which runs the engine's level as a step of its own
signoff-top-level: views-engine gds-top
	signoff run signoff/$(TOP).toml $(SIGNOFF_ARGS)

# receiver map: the committed files are what the generator writes, and its check fires on a damaged map
check-map:
	$(PYTHON) scripts/receiver_map.py --check
	$(PYTHON) scripts/receiver_map.py --selftest

# The floorplan check must catch each damage that it knows.
SPOILS_ENGINE = chain-drop pin-side core-rows
SPOILS_TOP = bank-orientation gap-cell chain-drop pin-side die-height read-data-buffer read-data-diode

check-floorplan-spoils:
	@for kind in $(SPOILS_ENGINE); do \
	  LEVEL=$(ENGINE) BUILD_DIR=build/$(ENGINE) $(PYTHON) scripts/check_floorplan.py --spoil $$kind || exit 1; \
	done
	@for kind in $(SPOILS_TOP); do \
	  LEVEL=$(TOP) BUILD_DIR=build/$(TOP) $(PYTHON) scripts/check_floorplan.py --spoil $$kind || exit 1; \
	done

# netlist checks
# They simulate the routed netlists of both levels, which the finish stage writes; the clock tree's buffers
# get a unit delay so that no flop samples a clock that its own tree has already passed on.
ROUTED_ENGINE_NETLIST = build/$(ENGINE)/final.v
ROUTED_TOP_NETLIST = build/$(TOP)/final.v
NETLIST_CHECK_ARGS = --top-netlist $(ROUTED_TOP_NETLIST) --engine-netlist $(ROUTED_ENGINE_NETLIST) \
  --simulator "$(SIM_CMD)" --unit-delay '\#1'

check-scan: route-engine route-top
	$(PYTHON) scripts/scan_shift.py $(NETLIST_CHECK_ARGS) \
	  --top-chains build/$(TOP)/scan_chains.tsv --engine-chains build/$(ENGINE)/scan_chains.tsv \
	  --source build/$(TOP)/final.def --source build/$(ENGINE)/final.def

check-x: route-engine route-top
	$(PYTHON) scripts/xcheck.py $(NETLIST_CHECK_ARGS) --require-registers

# The bad run ties the D pin of trailer count bit 0 to an unknown, which must fail.
.PHONY: check-x-bad
check-x-bad: route-engine route-top
	@mkdir -p $(CHECKS2_DIR)
	@! $(PYTHON) scripts/xcheck.py $(NETLIST_CHECK_ARGS) --require-registers --bad trailer-count \
	  --build $(CHECKS2_DIR)/xcheck_bad --record $(CHECKS2_DIR)/xcheck_bad.txt > /dev/null
	@grep -q '^u_readout_sequencer.trailer_count_q: unknown at ' $(CHECKS2_DIR)/xcheck_bad.txt
	@echo "trailer count bit 0 with an unknown D input fails the four-state reset check"

check-latency: route-engine route-top
	$(PYTHON) scripts/latency.py $(NETLIST_CHECK_ARGS)

# memory BIST on the routed netlists: every bank passes, and each is reported failed under the fault model
# The simulations share $(THREADS) processors, because the simulator starts threads of its own.
.PHONY: check-bist-netlist check-bist-netlist-bad
BIST_NETLIST_ARGS = $(NETLIST_CHECK_ARGS) --jobs $(THREADS) --cpus $(THREADS)

check-bist-netlist: route-engine route-top
	$(PYTHON) scripts/bist_netlist.py $(BIST_NETLIST_ARGS)

check-bist-netlist-bad: route-engine route-top
	@! $(PYTHON) scripts/bist_netlist.py $(BIST_NETLIST_ARGS) --bad
	@grep -q '^stuck0_bank4: bist_pass ef at bist_done, ff expected' runs/bist_netlist_bad.txt
	@echo "a run that expects every bank to pass with a fault in bank 4 fails the check"

# power of the routed levels by class and unit, with the workload's activity, against sign-off's figure
# Any build can be tabled by pointing the four folders at it; the engine's table comes first, because the top
# counts each engine with it. Both levels take their activity from one simulation of the routed netlists.
POWER_DIR ?= build/power
POWER_ENGINE_BUILD ?= build/$(ENGINE)
POWER_TOP_BUILD ?= build/$(TOP)
POWER_ENGINE_SIGNOFF ?= $(SIGNOFF_DIR)/$(ENGINE)
POWER_TOP_SIGNOFF ?= $(SIGNOFF_DIR)/$(TOP)
POWER_ARGS = --engine-build $(POWER_ENGINE_BUILD) --top-netlist $(POWER_TOP_BUILD)/final.v \
  --simulator "$(SIM_CMD)" --activity-arguments "$(call SIM_ACTIVITY,{saif},{scope})" --router "$(PNR)" \
  --threads $(THREADS) --work $(POWER_DIR)
POWER_ENGINE_ARGS = --level $(ENGINE) --build $(POWER_ENGINE_BUILD) --signoff $(POWER_ENGINE_SIGNOFF) $(POWER_ARGS)

.PHONY: power-engine power-top power-bad

power-engine:
	$(PYTHON) scripts/power_table.py $(POWER_ENGINE_ARGS) --output $(POWER_DIR)/power_$(ENGINE).txt

power-top: power-engine
	$(PYTHON) scripts/power_table.py --level $(TOP) --build $(POWER_TOP_BUILD) --signoff $(POWER_TOP_SIGNOFF) \
	  --engine-table $(POWER_DIR)/power_$(ENGINE).csv $(POWER_ARGS) --output $(POWER_DIR)/power_$(TOP).txt

# The table must fail on an activity file cut to half its length and on one that lacks every second net.
power-bad: power-engine
	@! $(PYTHON) scripts/power_table.py $(POWER_ENGINE_ARGS) --bad cut \
	  --output $(POWER_DIR)/power_$(ENGINE)_bad_cut.txt > /dev/null 2>&1
	@grep -q 'so it was cut short' $(POWER_DIR)/power_$(ENGINE)_bad_cut.txt
	@! $(PYTHON) scripts/power_table.py $(POWER_ENGINE_ARGS) --bad thin \
	  --output $(POWER_DIR)/power_$(ENGINE)_bad_thin.txt > /dev/null 2>&1
	@grep -q 'take their activity from the workload, fewer than 95%' $(POWER_DIR)/power_$(ENGINE)_bad_thin.txt
	@echo "a cut activity file and one with half its nets fail the power table"

# flat timing, clock skew, IR share and equivalence of the layout netlists
# The flat checks read the netlists and parasitics that the sign-off runs of both levels leave in build/signoff.
# FLAT_* name others, such as a placed trial with estimated wires, and FLAT_NOTE goes into the records.
.PHONY: check-flat-timing check-clock-skew check-ir-share signoff-checks equiv-layout-engine equiv-layout-top \
        check-flat-timing-bad check-clock-skew-bad check-ir-share-bad equiv-layout-engine-bad
CHECKS2_DIR = build/checks2
SIGNOFF_DIR = build/signoff
FLAT_TOP_NETLIST ?= $(SIGNOFF_DIR)/$(TOP)/layout/final.v
FLAT_ENGINE_NETLIST ?= $(SIGNOFF_DIR)/$(ENGINE)/layout/final.v
FLAT_TOP_SPEF_SLOW ?= $(SIGNOFF_DIR)/$(TOP)/parasitics/ss_100C_1v60.spef
FLAT_TOP_SPEF_FAST ?= $(SIGNOFF_DIR)/$(TOP)/parasitics/ff_n40C_1v95.spef
FLAT_ENGINE_SPEF_SLOW ?= $(SIGNOFF_DIR)/$(ENGINE)/parasitics/ss_100C_1v60.spef
FLAT_ENGINE_SPEF_FAST ?= $(SIGNOFF_DIR)/$(ENGINE)/parasitics/ff_n40C_1v95.spef
FLAT_NOTE ?=
FLAT_ARGS = --top-netlist $(FLAT_TOP_NETLIST) --engine-netlist $(FLAT_ENGINE_NETLIST) \
  --top-spef slow=$(FLAT_TOP_SPEF_SLOW) --top-spef fast=$(FLAT_TOP_SPEF_FAST) \
  --engine-spef slow=$(FLAT_ENGINE_SPEF_SLOW) --engine-spef fast=$(FLAT_ENGINE_SPEF_FAST) \
  --router "$(PNR)" --threads $(THREADS) --build $(CHECKS2_DIR) $(if $(FLAT_NOTE),--note "$(FLAT_NOTE)")

check-flat-timing:
	$(PYTHON) scripts/flat_timing.py --check timing $(FLAT_ARGS)

check-clock-skew:
	$(PYTHON) scripts/flat_timing.py --check skew $(FLAT_ARGS)

# IR_SHARE_SPOIL="--bad over" spoils the engine's drop, to show make signoff going on past a failed check.
check-ir-share:
	$(PYTHON) scripts/ir_share.py $(IR_SHARE_SPOIL) --report $(ENGINE)=$(SIGNOFF_DIR)/$(ENGINE)/report.json \
	  --report $(TOP)=$(SIGNOFF_DIR)/$(TOP)/report.json

signoff-checks: check-flat-timing check-clock-skew check-ir-share

# scan_en's paths to every scan enable pin, timed in some sign-off mode of each level (the engine alone, the top
# flat). SCAN_ENABLE_CONSTRAINTS names another folder of constraints, such as an earlier commit's.
.PHONY: check-scan-enable check-scan-enable-bad check-scan-enable-1.4 check-scan-enable-routed \
        check-scan-enable-routed-bad
SCAN_ENABLE_CONSTRAINTS ?= constraints
SCAN_ENABLE_INPUTS = --top-netlist $(FLAT_TOP_NETLIST) --engine-netlist $(FLAT_ENGINE_NETLIST) \
  --top-spef $(FLAT_TOP_SPEF_SLOW) --engine-spef $(FLAT_ENGINE_SPEF_SLOW) --router "$(PNR)" --threads $(THREADS) \
  $(if $(FLAT_NOTE),--note "$(FLAT_NOTE)")
SCAN_ENABLE_ARGS = $(SCAN_ENABLE_INPUTS) --constraints $(SCAN_ENABLE_CONSTRAINTS) --build $(CHECKS2_DIR)

check-scan-enable:
	$(PYTHON) scripts/scan_enable.py $(SCAN_ENABLE_ARGS) $(if $(SCAN_ENABLE_RECORD),--record $(SCAN_ENABLE_RECORD))

# CI runs the check and its damaged run on the flow's routed netlists and extraction, without a sign-off run.
SCAN_ENABLE_ROUTED = FLAT_TOP_NETLIST=build/$(TOP)/final.v FLAT_ENGINE_NETLIST=build/$(ENGINE)/final.v \
  FLAT_TOP_SPEF_SLOW=build/$(TOP)/final_slow.spef FLAT_ENGINE_SPEF_SLOW=build/$(ENGINE)/final_slow.spef
check-scan-enable-routed: route-engine route-top
	$(MAKE) --no-print-directory check-scan-enable $(SCAN_ENABLE_ROUTED) \
	  SCAN_ENABLE_RECORD=$(CHECKS2_DIR)/scan_enable_routed.txt

check-scan-enable-routed-bad: route-engine route-top
	$(MAKE) --no-print-directory check-scan-enable-bad $(SCAN_ENABLE_ROUTED)

# The check on the constraints of release 1.4 (5442472), which held scan_en high in shift and low in the other
# modes, must fail at both levels; its record is runs/scan_enable_1.4.txt.
SCAN_ENABLE_OLD = $(CHECKS2_DIR)/constraints_1.4
check-scan-enable-1.4:
	@rm -rf $(SCAN_ENABLE_OLD); mkdir -p $(SCAN_ENABLE_OLD)
	@git archive 5442472 constraints | tar -x -C $(SCAN_ENABLE_OLD) --strip-components=1
	@! $(PYTHON) scripts/scan_enable.py $(SCAN_ENABLE_INPUTS) --constraints $(SCAN_ENABLE_OLD) \
	  --build $(CHECKS2_DIR)/release_1.4 --note "constraints of release 1.4 (commit 5442472)" \
	  --record runs/scan_enable_1.4.txt
	@grep -q '^miss: corr_engine: scan_en has no timed path' runs/scan_enable_1.4.txt
	@grep -q '^miss: abingdon_corr: scan_en has no timed path' runs/scan_enable_1.4.txt
	@echo "release 1.4's constraints time scan_en in no mode at either level, and fail the check"

# It must fail with scan_en held high in every mode, as it was in shift before the shift mode left it free.
check-scan-enable-bad:
	@! $(PYTHON) scripts/scan_enable.py --bad $(SCAN_ENABLE_ARGS)
	@grep -q '^miss: corr_engine: scan_en has no timed path' $(CHECKS2_DIR)/scan_enable_bad/scan_enable_bad.txt
	@grep -q '^miss: abingdon_corr: scan_en has no timed path' $(CHECKS2_DIR)/scan_enable_bad/scan_enable_bad.txt
	@echo "scan_en held high fails the scan enable check at both levels"

# clock paths of the latest and earliest sinks, split by segment
# CLOCK_PATHS lists the extractions in order: the first picks the sinks at the slow corner, and each later one
# traces the same sinks and is set beside the first. FLAT_* name sign-off's files, as for the skew check.
.PHONY: clock-paths clock-paths-bad
CLOCK_PATHS ?= signoff flow
CLOCK_PATHS_DIR = $(CHECKS2_DIR)/clock_paths
CLOCK_PATHS_RECORD ?= $(CLOCK_PATHS_DIR)/clock_paths
FLAT_TOP_DEF ?= $(SIGNOFF_DIR)/$(TOP)/layout/final.def
FLAT_ENGINE_DEF ?= $(SIGNOFF_DIR)/$(ENGINE)/layout/final.def
CLOCK_PATHS_signoff = --top-netlist $(FLAT_TOP_NETLIST) --engine-netlist $(FLAT_ENGINE_NETLIST) \
  --top-spef slow=$(FLAT_TOP_SPEF_SLOW) --top-spef fast=$(FLAT_TOP_SPEF_FAST) \
  --engine-spef slow=$(FLAT_ENGINE_SPEF_SLOW) --engine-spef fast=$(FLAT_ENGINE_SPEF_FAST) \
  --top-def $(FLAT_TOP_DEF) --engine-def $(FLAT_ENGINE_DEF)
CLOCK_PATHS_flow = --top-netlist build/$(TOP)/final.v --engine-netlist build/$(ENGINE)/final.v \
  --top-spef slow=build/$(TOP)/final_slow.spef --top-spef fast=build/$(TOP)/final_fast.spef \
  --engine-spef slow=build/$(ENGINE)/final_slow.spef --engine-spef fast=build/$(ENGINE)/final_fast.spef \
  --top-def build/$(TOP)/final.def --engine-def build/$(ENGINE)/final.def
CLOCK_PATHS_ARGS = --lef $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef --lef $(SRAM_KIT_LEF) \
  --router "$(PNR)" --threads $(THREADS) --build $(CLOCK_PATHS_DIR) --made-by "make clock-paths CLOCK_PATHS='$(CLOCK_PATHS)' CLOCK_PATHS_RECORD=$(CLOCK_PATHS_RECORD)" \
  $(if $(FLAT_NOTE),--note "$(FLAT_NOTE)")
clock_paths_first = $(firstword $(CLOCK_PATHS))

clock-paths:
	$(foreach extraction,$(CLOCK_PATHS),$(PYTHON) scripts/clock_paths.py --label $(extraction) \
	  $(CLOCK_PATHS_$(extraction)) $(CLOCK_PATHS_ARGS) --record $(CLOCK_PATHS_RECORD)_$(extraction).txt \
	  $(if $(filter-out $(extraction),$(clock_paths_first)),--sinks-from \
	  $(CLOCK_PATHS_DIR)/$(clock_paths_first)/$(clock_paths_first).json \
	  --compare $(CLOCK_PATHS_DIR)/$(clock_paths_first)/$(clock_paths_first).json) && ) true

# Each bad run must fail: one names a sign-off SPEF that does not exist, the other asks for a sink that the
# design does not have.
clock-paths-bad:
	@mkdir -p $(CLOCK_PATHS_DIR)
	@! $(MAKE) --no-print-directory clock-paths CLOCK_PATHS=signoff FLAT_TOP_SPEF_SLOW=$(CLOCK_PATHS_DIR)/missing.spef \
	  CLOCK_PATHS_RECORD=$(CLOCK_PATHS_DIR)/bad > $(CLOCK_PATHS_DIR)/bad_spef.txt 2>&1
	@grep -q '^clock_paths: --top-spef slow=.*/missing.spef: no such file' $(CLOCK_PATHS_DIR)/bad_spef.txt
	@echo '{"label": "bad", "sinks": ["u_input_stage.no_such_register/CLK"]}' > $(CLOCK_PATHS_DIR)/bad_sinks.json
	@! $(PYTHON) scripts/clock_paths.py --label bad $(CLOCK_PATHS_flow) $(CLOCK_PATHS_ARGS) \
	  --sinks-from $(CLOCK_PATHS_DIR)/bad_sinks.json > $(CLOCK_PATHS_DIR)/bad_sink.txt 2>&1
	@grep -q 'ss_100C_1v60: u_input_stage.no_such_register/CLK: no pin' $(CLOCK_PATHS_DIR)/bad_sink.txt
	@echo "a missing SPEF and a sink that the design lacks fail the clock path run"

# The routed levels' cells by class, held to sign-off's placed count, area and utilization; the bad run adds a
# cell that no rule knows to the engine, which must fail.
# The design's size target is about 112,000 placed cells with 10% allowance; a miss stands in signoff/pending.
.PHONY: cell-classes cell-classes-bad
DESIGN_PLACED_MAX = 123200
CELL_CLASSES = $(PYTHON) scripts/cell_classes.py --signoff $(SIGNOFF_DIR) --design-max $(DESIGN_PLACED_MAX)

cell-classes:
	$(CELL_CLASSES) --output runs/cell_classes.txt

cell-classes-bad:
	@mkdir -p $(CHECKS2_DIR)
	@! $(CELL_CLASSES) --spoil > $(CHECKS2_DIR)/cell_classes_bad.txt 2>&1
	@grep -q '^cell_classes: $(ENGINE): no rule classifies 1 cells: eco_patch1 ' $(CHECKS2_DIR)/cell_classes_bad.txt
	@! $(PYTHON) scripts/cell_classes.py --signoff $(SIGNOFF_DIR) --design-max 1 > $(CHECKS2_DIR)/cell_classes_over.txt 2>&1
	@grep -q '^cell_classes: design: .* over, and size:design_placed_cells is not in' $(CHECKS2_DIR)/cell_classes_over.txt
	@echo "a cell that no rule knows and a design over its size each fail the classification"

# The top's repair cells split by the nets that they serve, held to the top's repair count in the cell classes.
# Each bad run must fail: one gives engine 0's sample staging registers the name of a unit that no rule knows,
# the other holds the split to a repair count one above the record's.
.PHONY: repair-split repair-split-bad
REPAIR_SPLIT_DEF ?= build/$(TOP)/final.def
REPAIR_SPLIT_CLASSES ?= runs/cell_classes.txt
REPAIR_SPLIT_OUT ?= runs/repair_split.txt
REPAIR_SPLIT_ARGS = --def $(REPAIR_SPLIT_DEF) --netlist build/$(TOP)/synth/$(TOP).v

repair-split:
	$(PYTHON) scripts/repair_split.py $(REPAIR_SPLIT_ARGS) $(if $(REPAIR_SPLIT_CLASSES),--classes $(REPAIR_SPLIT_CLASSES)) \
	  --command "make repair-split" --output $(REPAIR_SPLIT_OUT)

repair-split-bad:
	@mkdir -p $(CHECKS2_DIR)
	@! $(PYTHON) scripts/repair_split.py $(REPAIR_SPLIT_ARGS) --spoil > $(CHECKS2_DIR)/repair_split_bad_unit.txt 2>&1
	@grep -q '^repair_split: no unit is known for cell u_spoiled_fanout$$' $(CHECKS2_DIR)/repair_split_bad_unit.txt
	@awk '$$1 == "repair" { $$4 += 1 } { print }' $(REPAIR_SPLIT_CLASSES) > $(CHECKS2_DIR)/cell_classes_plus_one.txt
	@! $(PYTHON) scripts/repair_split.py $(REPAIR_SPLIT_ARGS) --classes $(CHECKS2_DIR)/cell_classes_plus_one.txt \
	  > $(CHECKS2_DIR)/repair_split_bad_count.txt 2>&1
	@grep -q '^repair_split: [0-9]* repair cells in .*, [0-9]* in ' $(CHECKS2_DIR)/repair_split_bad_count.txt
	@echo "a register of no known unit and a repair count that differs from the record's each fail the split"

# The last netlist of a level is its routed one, unless a stage has run since, or else one written from the DEF
# of its last stage. It is copied first, so that a layout run in the meantime cannot change it under the checker.
# $(1) level, $(2) macro LEF files
define layout_netlist
	@mkdir -p $(CHECKS2_DIR)
	@def=""; for stage in $(STAGES) $(ROUTE_STAGES); do \
	  if [ -f build/$(1)/$$stage.def ]; then def=build/$(1)/$$stage.def; fi; \
	done; \
	test -n "$$def" || { echo "$(1) has no layout"; exit 1; }; \
	if [ -f build/$(1)/final.v ] && [ ! build/$(1)/final.v -ot $$def ]; then \
	  echo "$(1): build/$(1)/final.v"; cp build/$(1)/final.v $(CHECKS2_DIR)/$(1)_layout.v; \
	else \
	  echo "$(1): written from $$def"; \
	  DEF=$$def NETLIST=$(CHECKS2_DIR)/$(1)_layout.v MACRO_LEFS="$(2)" $(PNR) scripts/def_netlist.tcl \
	    > $(CHECKS2_DIR)/netlist_$(1).log 2>&1 || { tail -n 20 $(CHECKS2_DIR)/netlist_$(1).log; exit 1; }; \
	fi
endef

equiv-layout-engine:
	$(call layout_netlist,$(ENGINE))
	$(call equivalence_layout,$(ENGINE),$(CHECKS2_DIR)/$(ENGINE)_layout.v,$(ENGINE_RTL),,,$(CHECKS2_DIR)/equiv_$(ENGINE))

# The engines stay black boxes here, compared at their pins, since the engine's own netlist is proved above.
# The top is proved from four edges of rst_n low, the least reset that the specification allows: with its
# holding registers behind clock gates, the checker found no relation between the registers from any power-up.
equiv-layout-top:
	$(call layout_netlist,$(TOP),$(SRAM_LEF) $(ENGINE_LEF))
	$(call equivalence_layout,$(TOP),$(CHECKS2_DIR)/$(TOP)_layout.v,$(TOP_RTL),$(SRAM_KIT_LIB),$(ENGINE),$(CHECKS2_DIR)/equiv_$(TOP),$(LAYOUT_RESET_CLAIM))

# Each check must fail on a damaged input: the engine's dump_a_data nets with far more resistance, the clock net
# of u_engine3 likewise, the engine's drop over its share, and one gate of the engine netlist changed.
check-flat-timing-bad:
	@! $(PYTHON) scripts/flat_timing.py --check timing --bad $(FLAT_ARGS)
	@grep -q '^func,ss_100C_1v60,out_of,setup,-' $(CHECKS2_DIR)/flat_timing_bad/flat_timing_bad.txt
	@grep -q '^functional,func,ss_100C_1v60,out_of,setup,-' $(CHECKS2_DIR)/flat_timing_bad/flat_timing_bad.txt
	@echo "the damaged boundary nets fail flat timing"

check-clock-skew-bad:
	@! $(PYTHON) scripts/flat_timing.py --check skew --bad $(FLAT_ARGS)
	@grep -q '^miss: slow: .*latest u_engine3/' $(CHECKS2_DIR)/flat_skew_bad/clock_skew_bad.txt
	@echo "the damaged clock net of u_engine3 fails the skew check"

check-ir-share-bad:
	@! $(PYTHON) scripts/ir_share.py --bad over --report $(ENGINE)=$(SIGNOFF_DIR)/$(ENGINE)/report.json \
	  --report $(TOP)=$(SIGNOFF_DIR)/$(TOP)/report.json
	@grep -q '^miss: $(ENGINE): drop 1.6000%' $(CHECKS2_DIR)/ir_share_bad.txt
	@echo "the engine's drop over its share fails the IR share check"

equiv-layout-engine-bad:
	$(call layout_netlist,$(ENGINE))
	@! $(call equivalence_layout,$(ENGINE),$(CHECKS2_DIR)/$(ENGINE)_layout.v,$(ENGINE_RTL),,,$(CHECKS2_DIR)/equiv_$(ENGINE)_bad,--spoil)
	@grep -q '$(EQUIV_DIFFERENT)' $(CHECKS2_DIR)/equiv_$(ENGINE)_bad/equiv.log
	@echo "the damaged engine netlist fails equivalence"

# Each step of CI runs on its own, so that one failure does not hide the rest; the last line counts them.
# The steps run in lanes: the steps of a lane one after the other, the lanes of a phase side by side, each lane
# with its own log, shown when its phase ends. A lane reads only what earlier phases built, and no two lanes of
# a phase write the same files. The layout lanes keep THREADS, so that they build what a release build does;
# the lanes beside them take CI_SIDE_THREADS, so that a phase asks for no more than the machine's cores.
CI_SETUP = check-tools lock check-map lint check-lag-product
# phase 1: the RTL's checks and proofs beside the layout of both levels
CI_RTL = design-engine design-top prove-engine-release prove-row-clock prove-upper-clock check-bank-gate-bad
CI_LAYOUT = check-sram-lef place-engine place-top route-engine route-top views-engine gds-engine check-route \
            check-route-spoil
# phase 2: sign-off's routed checks beside the own checks on the routed levels, and the unit proofs, which read
# only the RTL, where the second phase's lanes have time to spare
CI_ROUTED = check-routed early
CI_CHECKS = equiv-engine equiv-top equiv-layout-engine equiv-layout-top check-floorplan check-floorplan-spoils \
            check-scan check-x check-x-bad check-latency check-bist-netlist check-scan-enable-routed \
            check-scan-enable-routed-bad \
            prove-units prove-units-bad prove-bank-unit prove-bank-unit-bad prove-engine-release-bad
CI_STEPS = $(CI_SETUP) $(CI_RTL) $(CI_LAYOUT) $(CI_ROUTED) $(CI_CHECKS)
CI_DIR = build/ci
CI_SIDE_THREADS = 6

# $(1) lane, $(2) steps, $(3) threads
define ci_lane
( for step in $(2); do \
    echo "== $$step"; start=$$(date +%s); \
    if $(MAKE) --no-print-directory $$step THREADS=$(3); then result=passed; else result=failed; fi; \
    echo "$$result $$step $$(( $$(date +%s) - start )) s" | tee -a $(CI_DIR)/results.txt; \
  done ) > $(CI_DIR)/$(1).log 2>&1
endef

ci:
	@rm -rf $(CI_DIR); mkdir -p $(CI_DIR); : > $(CI_DIR)/results.txt; \
	$(call ci_lane,setup,$(CI_SETUP),$(THREADS)); cat $(CI_DIR)/setup.log; \
	$(call ci_lane,rtl,$(CI_RTL),$(CI_SIDE_THREADS)) & \
	$(call ci_lane,layout,$(CI_LAYOUT),$(THREADS)) & \
	wait; cat $(CI_DIR)/rtl.log $(CI_DIR)/layout.log; \
	$(call ci_lane,routed,$(CI_ROUTED),$(CI_SIDE_THREADS)) & \
	$(call ci_lane,checks,$(CI_CHECKS),$(THREADS)) & \
	wait; cat $(CI_DIR)/routed.log $(CI_DIR)/checks.log; \
	for step in $(CI_STEPS); do \
	  grep -q " $$step " $(CI_DIR)/results.txt || echo "failed $$step (no result)" >> $(CI_DIR)/results.txt; \
	done; \
	echo "== results"; cat $(CI_DIR)/results.txt; \
	passed=$$(grep -c '^passed ' $(CI_DIR)/results.txt); failed=$$(grep -c '^failed ' $(CI_DIR)/results.txt); \
	if [ $$failed -gt 0 ]; then echo "failed steps:$$(grep '^failed ' $(CI_DIR)/results.txt | cut -d' ' -f2 | tr '\n' ' ')"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -eq $(words $(CI_STEPS))

# The routed levels are held to sign-off's layout and timing checks that need no GDS: an illegal macro, an
# unconnected supply, an unrouted net or a router violation, an unconstrained endpoint, a constraint that
# matches nothing, or negative slack fails here unless signoff/pending lists it.
ROUTED_CHECKS = lock,macros,grid,routing,antenna,constrained,sdc,slack

check-routed: views-engine gds-engine route-top
	signoff run signoff/$(ENGINE).toml --only $(ROUTED_CHECKS) -j $(THREADS) --out build/signoff_$(ENGINE)_routed
	signoff run signoff/$(TOP).toml --only $(ROUTED_CHECKS) -j $(THREADS) --out build/signoff_$(TOP)_routed

# The whole sign-off: every level rebuilt as far as GDS and views, the command at each level, then the
# project's own checks on what it leaves. Every step runs even when an earlier one fails, so that a run shows
# every figure, and the run fails at its end with the list of the steps that failed.
SIGNOFF_STEPS = signoff-engine signoff-top-level views check-views check-scan check-x check-latency \
                check-bist-netlist check-flat-timing check-scan-enable check-clock-skew check-ir-share cell-classes \
                equiv-layout-engine equiv-layout-top

signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

lock:
	signoff lock

# Every tool must be installed; a missing one fails here rather than as a skipped step.
OPEN_TOOLS = signoff verilator openroad yosys sby tclsh
check-tools:
	@for tool in $(TOOL_COMMANDS) $(OPEN_TOOLS); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

clean:
	rm -rf build/$(ENGINE) build/$(TOP) build/sram build/sim
