# TOOLS
THREADS ?= 8
SYNTH   ?= gatesyn
PNR     ?= laypnr -exit -no_init -threads $(THREADS)
HOOKS   ?= tools/hooks
SIM     ?= poppy
XCHECK  ?= sh tools/xcheck.sh
SCAN_SHIFT ?= sh tools/scan_shift.sh
EQCHECK ?= eqcheck

SYNTH_SCRIPT  := tools/synth.tcl
# The hooks count as part of the router's set-up, so that a change in one runs the stages again.
TOOL_VERSIONS := $(shell $(firstword $(SYNTH)) --version 2>&1; $(firstword $(PNR)) --version 2>&1; \
	cat $(sort $(wildcard $(HOOKS)/*.tcl)) < /dev/null | sha256sum)

# SYNTHESIS
# $(1) level, $(2) RTL files, $(3) the output folder where it is not build/LEVEL/synth
synth_command = $(SYNTH) $(SYNTH_SCRIPT) $(1) $(or $(3),build/$(1)/synth) $(THREADS) $(2) \
	> $(or $(3),build/$(1)/synth)/synth.log 2>&1 || { tail -n 30 $(or $(3),build/$(1)/synth)/synth.log; exit 1; }

# LAYOUT
# $(1) level, $(2) stage, $(3) the corner where the stage runs once a corner. The stage script reads LEVEL and
# CORNER and writes into build/LEVEL/STAGE. HOOKS_DIR holds the steps that the stage scripts take in laypnr's own
# form.
pnr_command = LEVEL=$(1) THREADS=$(THREADS) HOOKS_DIR=$(HOOKS) $(if $(3),CORNER=$(3)) $(PNR) flow/$(2).tcl \
	> build/$(1)/$(2)/$(2)$(if $(3),_$(3)).log 2>&1 || { tail -n 30 build/$(1)/$(2)/$(2)$(if $(3),_$(3)).log; exit 1; }

# ECO
# $(1) level, $(2) script, $(3) log, $(4) settings put ahead of the command. The script runs on the ECO's own build
# folder, build/eco/LEVEL, whose partitions are those of build/eco.
eco_pnr_command = $(4) LEVEL=$(1) THREADS=$(THREADS) HOOKS_DIR=$(HOOKS) BUILD_DIR=build/eco/$(1) BLOCKS_DIR=build/eco \
	STAGE=route $(PNR) $(2) > $(3) 2>&1 || { tail -n 30 $(3); exit 1; }

# METAL-ONLY ECO
# $(1) level, $(2) script, $(3) log, $(4) settings put ahead of the command. The script runs on build/metal/LEVEL,
# whose partitions are those of build/metal.
metal_pnr_command = $(4) LEVEL=$(1) THREADS=$(THREADS) HOOKS_DIR=$(HOOKS) BUILD_DIR=build/metal/$(1) \
	BLOCKS_DIR=build/metal STAGE=route $(PNR) $(2) > $(3) 2>&1 || { tail -n 30 $(3); exit 1; }

# HAND-OFF
# $(1) level, $(2) its build folder, $(3) partitions' folder, $(4) mode, $(5) SDC written
handoff_sdc_command = LEVEL=$(1) THREADS=$(THREADS) BUILD_DIR=$(2) BLOCKS_DIR=$(3) SIGNOFF_MODE=$(4) HANDOFF_SDC=$(5) \
	$(PNR) flow/handoff.tcl > $(5).log 2>&1 || { tail -n 30 $(5).log; exit 1; }

# EQUIVALENCE
# $(1) level, $(2) the stage whose database is written out
netlist_command = LEVEL=$(1) STAGE=$(2) THREADS=$(THREADS) $(PNR) flow/netlist.tcl \
	> build/$(1)/equiv/netlist.log 2>&1 || { tail -n 30 build/$(1)/equiv/netlist.log; exit 1; }

# $(1) level, $(2) netlist, $(3) working folder, $(4) RTL files. Only a proof passes: a difference, a refused
# input or no answer within EQUIV_WALL seconds fails.
EQUIV_THREADS ?= 3
EQUIV_WALL    ?= 600
equiv_command = SYNTH_REF="$(firstword $(SYNTH)) ref" EQCHECK="$(EQCHECK)" \
	python3 tools/equiv.py $(1) $(2) $(3) $(EQUIV_THREADS) $(EQUIV_WALL) $(4)

# FLAT TIMING
# $(1) mode, $(2) corner. The log goes beside the run's report in FLAT_DIR, and the levels come from FLAT_BLOCKS.
flat_timing_command = LEVEL=rxr_top SIGNOFF_MODE=$(1) CORNER=$(2) THREADS=$(THREADS) FLAT_DIR=$(FLAT_DIR) \
	BLOCKS_DIR=$(FLAT_BLOCKS) $(PNR) scripts/flat_timing.tcl > $(FLAT_DIR)/$(1)_$(2).log 2>&1
