# synthesis
SYNTH_CMD = gatesyn tools/synth.tcl
LINT_CMD = gatesyn lint --rules chip --portable $(addprefix --ours ,$(MODELS)) $(addprefix --blackbox ,$(MODEL_CELLS)) --top

# layout
PNR = laypnr -no_init -no_splash -exit

# simulation
SIM_CMD = poppy sim --threads 1 --top

# SAIF of a simulation: $(1) file, $(2) instance whose nets it covers
SIM_ACTIVITY = --activity $(1) --activity-scope $(2)

# equivalence
EQUIV_CMD = eqcheck --config

# $(1) level, $(2) netlist below build/LEVEL, proved against the RTL reference of its synthesis, $(3) macro Liberty
define equiv_job
input_paths:
  - ['synth/reference.v', 'synth/reference.v.boxes']
  - ['$(2)', 'synth/reference.v.boxes']
verilog_design1_top: '$(1)'
verilog_design2_top: '$(1)'
liberty_files: [$(subst $(space),$(comma) ,$(strip $(foreach lib,$(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(3),'$(abspath $(lib))')))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
hints: ['synth/stages']
report_json: 'synth/equiv.json'
log_file: 'synth/equiv.log'
threads: $(THREADS)
budget_wall_s: 1800
endef

# The checker refuses paths through links and inputs in its working folder, so it runs in the level's real
# build folder with the inputs one folder below.
comma = ,
space = $(subst ,, )

define equivalence
	$(file > build/$(1)/synth/equiv.yaml,$(call equiv_job,$(1),$(2),$(3)))
	cd $(realpath build/$(1)) && $(EQUIV_CMD) synth/equiv.yaml
endef

# Equivalence of a placed or routed netlist with scan held off: the hook writes the reference without scan_out,
# takes scan_out off a copy of the netlist and holds scan_en at 0; only the checker's exit 0 passes.
# $(1) level, $(2) netlist, $(3) RTL, $(4) macro Liberty, $(5) black boxes, $(6) work folder, $(7) more options
define equivalence_layout
	$(PYTHON) tools/hooks/equiv_layout.py --level $(1) --netlist $(2) --rtl $(3) $(addprefix --lib ,$(4)) \
	  $(addprefix --blackbox ,$(5)) --hints build/$(1)/synth/stages --work $(6) --threads $(THREADS) $(7)
endef

# Equivalence of a level's RTL with a frozen release of it: the hook synthesizes the present RTL (a copy,
# changed by the patches if any), proves that netlist against the present RTL from any power-up, then against
# the release's reference with scan_en held at 0; only exit 0 of both passes.
# RELEASE_CLAIM is what the second proof claims: paired (every register one to one from any power-up, the
# checker's mode strict), replace (registers free, from any power-up) or reset (both designs from two edges of
# rst_n low). The default is replace, since the recovered engine's second clock gate in each row has no
# partner to pair with, and the checker then gives no answer in mode strict. Two edges are the fewest that reset the engine, because its first edge only loads the engine's
# own reset register, and rst_n is free after them, so every longer reset is covered.
# $(1) level, $(2) present RTL, $(3) release RTL, $(4) patches, $(5) work folder
RELEASE_CLAIM = replace

define release_equivalence
	$(PYTHON) tools/hooks/release_equiv.py --top $(1) --rtl $(2) --release $(3) $(addprefix --patch ,$(4)) \
	  --claim $(RELEASE_CLAIM) --reset rst_n --reset-cycles 2 --work $(5) --threads $(THREADS)
endef

# the top's layout proof from a reset of four edges, with unreset registers' power-up values chosen after it
LAYOUT_RESET_CLAIM = --reset rst_n --reset-cycles 4 --unset-registers chosen_after_reset

# Equivalence of one unit of the top with its release RTL, from two edges of rst_n low: the hook of
# release_equivalence with the claim reset, the proof-only sources in both designs, the named modules kept as
# boxes compared at their pins, and scan_en added unread to a release top that lacks it. Registers that no
# reset sets may take their power-up values as chosen after the reset (unset_registers), since they power up
# arbitrary in both designs. The IxQ sums and holding registers have no reset, and without that key their proof
# found no answer in 1,146 s.
# $(1) proof top, $(2) present RTL, $(3) release RTL, $(4) proof-only sources, $(5) boxes, $(6) patches,
# $(7) work folder
define unit_equivalence
	$(PYTHON) tools/hooks/release_equiv.py --top $(1) --rtl $(2) --release $(3) $(addprefix --source ,$(4)) \
	  $(addprefix --blackbox ,$(5)) $(addprefix --patch ,$(6)) --release-input scan_en --claim reset \
	  --reset rst_n --reset-cycles 2 --unset-registers chosen_after_reset --work $(7) --threads $(THREADS)
endef

# the checker's verdict on two designs that differ, which the damaged-input checks look for
EQUIV_DIFFERENT = NOT-EQUIVALENT (exit 1)

# commands that the steps above need on PATH
TOOL_COMMANDS = gatesyn laypnr poppy eqcheck
