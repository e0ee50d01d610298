include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

LEVELS      := rxr_slice rxr_place rxr_top
FLOW_LEVELS ?= $(filter $(basename $(notdir $(wildcard flow/settings/*.tcl))),$(LEVELS))
STAGES      := $(basename $(notdir $(wildcard $(addprefix flow/,$(addsuffix .tcl,floorplan pdn scan_swap stitch place $(if $(PLACED_VIEWS),abstract cts groute route,cts groute route abstract))))))
SIGNOFF     ?= signoff
SIGNOFF_JOBS ?= 4

.DELETE_ON_ERROR:
.PHONY: all bench model mutant-proofs ci lock check-kept-registers check-floorplan FORCE
all: $(addprefix synth-,$(LEVELS))

# RTL
# The design files of each level are those of its sign-off design file, in its order.
design_files = $(shell python3 -c 'import glob, json, sys; \
	names = json.load(open(sys.argv[1]))["files"]; \
	print(" ".join(dict.fromkeys(f for name in names for f in sorted(glob.glob(name)))))' designs/$(1).json)

# CONTENT STAMPS
# build/ outlives checkouts, and a checkout gives every file a new date. So each stage depends on a stamp that holds
# the hash of its inputs and command, and the stamp is rewritten only when that hash changes.
define write_stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1) < /dev/null; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# What a stage leaves for the next one: the hash of its files, logs and reports aside.
define write_result
	@find $(@D) -type f ! -name '*.log' ! -name '*.rpt' ! -name '*.sha' ! -name '*.new' | sort | xargs -r sha256sum > $@
endef

# What every stage sources. The picture, netlist and drop scripts read a stage's results and feed none.
FLOW_COMMON = flow/common.tcl flow/floorplan_settings.tcl flow/scan_order.tcl
STAGE_SOURCES_cts := flow/clock_arrival.tcl
STAGE_SOURCES_abstract := flow/clock_arrival.tcl
STAGE_SOURCES_place := flow/spares.tcl

# SYNTHESIS
define synth_rules
RTL_$(1) := $$(call design_files,$(1))

build/$(1)/synth/inputs.sha: FORCE
	$$(call write_stamp,$$(RTL_$(1)) $(SYNTH_SCRIPT) constraints/$(1).sdc /opt/signoff/sdc.tcl,$(TOOL_VERSIONS) $$(RTL_$(1)))

build/$(1)/synth/synth.v: build/$(1)/synth/inputs.sha
	$$(call synth_command,$(1),$$(RTL_$(1)))
	@cat build/$(1)/synth/cells.rpt

synth-$(1): build/$(1)/synth/synth.v
.PHONY: synth-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

# LAYOUT
# Timing views are written in a session a corner, since with several corners loaded every view gets the slow
# clock-to-output. The top's floorplan waits for the partitions' views.
VIEW_CORNERS := slow typical fast
PARTITIONS   := rxr_slice rxr_place
stages_of     = $(if $(filter rxr_top,$(1)),$(filter-out abstract,$(STAGES)),$(STAGES))
views_for     = $(if $(filter rxr_top,$(1)),$(if $(filter abstract,$(STAGES)),$(PARTITIONS:%=build/%/abstract/result.sha)))

# $(1) level, $(2) stage, $(3) what the stage before leaves
define stage_rules
build/$(1)/$(2)/inputs.sha: $(3) FORCE
	$$(call write_stamp,$(3) flow/$(2).tcl $$(FLOW_COMMON) $$(STAGE_SOURCES_$(2)) $$(wildcard flow/settings/$(1).tcl) constraints/$(1).sdc,$(TOOL_VERSIONS))

build/$(1)/$(2)/result.sha: build/$(1)/$(2)/inputs.sha
	@echo "$(2) $(1)"
	$(if $(filter abstract,$(2)),$$(foreach corner,$(VIEW_CORNERS),$$(call pnr_command,$(1),$(2),$$(corner))$$(newline)),$$(call pnr_command,$(1),$(2)))
	$$(write_result)

$(2)-$(1): build/$(1)/$(2)/result.sha
.PHONY: $(2)-$(1)
endef

define newline


endef

# $(1) level, $(2) stages left, $(3) what the stage before leaves
define chain
$(if $(2),$(eval $(call stage_rules,$(1),$(firstword $(2)),$(3)))$(call chain,$(1),$(wordlist 2,99,$(2)),build/$(1)/$(firstword $(2))/result.sha))
endef
$(foreach level,$(FLOW_LEVELS),$(call chain,$(level),$(call stages_of,$(level)),build/$(level)/synth/synth.v $(call views_for,$(level))))

$(foreach level,$(LEVELS),$(eval flow-$(level): synth-$(level) $(if $(filter $(level),$(FLOW_LEVELS)),$(addsuffix -$(level),$(lastword $(call stages_of,$(level)))))))
$(foreach level,$(LEVELS),$(eval .PHONY: flow-$(level)))

# EQUIVALENCE
# The check takes the netlist of the level's last layout stage, or the synthesized one where the flow does not lay
# the level out. The views stage writes no netlist.
# CI makes each check in a make of its own after the flow, so the stage is the last one that the flow reached.
layout_stages = $(filter-out abstract,$(if $(filter $(1),$(FLOW_LEVELS)),$(call stages_of,$(1))))
reached_stage = $(lastword $(foreach stage,$(call layout_stages,$(1)),$(if $(wildcard build/$(1)/$(stage)/result.sha),$(stage))))
netlist_stage = $(or $(call reached_stage,$(1)),$(lastword $(call layout_stages,$(1))))

# $(1) level, $(2) the stage that gives its netlist. EQUIV_NETLIST and EQUIV_DIR put another netlist to the check.
define equiv_rules
build/$(1)/equiv/netlist.v: $(if $(2),build/$(1)/$(2)/result.sha flow/netlist.tcl,build/$(1)/synth/synth.v)
	@mkdir -p $$(@D)
	$(if $(2),$$(call netlist_command,$(1),$(2)),cp build/$(1)/synth/synth.v $$@)

equiv-$(1): build/$(1)/synth/synth.v build/$(1)/equiv/netlist.v
	$$(call equiv_command,$(1),$$(or $$(EQUIV_NETLIST),build/$(1)/equiv/netlist.v),$$(or $$(EQUIV_DIR),build/$(1)/equiv),$$(RTL_$(1)))
.PHONY: equiv-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call equiv_rules,$(level),$(call netlist_stage,$(level)))))

# FLAT TIMING
# The top and its partitions are timed as one netlist, with each level's SPEF read at every copy, in a session per
# mode and corner. Setup counts at the slow corner and hold at the fast one. The netlists and SPEF files are taken
# as the flow left them, because rebuilding them here would run the layout again.
# FLAT_DIR and FLAT_BLOCKS move the reports and take the levels from elsewhere, as flat-timing-eco does.
FLAT_RUNS    := func_slow func_fast shift_slow shift_fast
FLAT_THREADS ?= 4
FLAT_DIR     ?= build/flat
FLAT_BLOCKS  ?= build

flat-timing: THREADS = $(FLAT_THREADS)
flat-timing:
	@mkdir -p $(FLAT_DIR) && rm -f $(FLAT_DIR)/summary.rpt
	@failed=0; for run in $(FLAT_RUNS); do \
	    mode=$${run%_*}; corner=$${run#*_}; start=$$(date +%s); rm -f $(FLAT_DIR)/$$run.rpt; \
	    if $(call flat_timing_command,$${mode},$${corner}); then status=0; else status=$$?; failed=1; fi; \
	    line=$$(head -n 1 $(FLAT_DIR)/$$run.rpt 2> /dev/null); \
	    test -n "$$line" || line="$$mode $$corner: no report"; \
	    test $$status -eq 0 || line="$$line, exit $$status"; \
	    echo "$$line ($$(( $$(date +%s) - start )) s)" | tee -a $(FLAT_DIR)/summary.rpt; \
	    test $$status -eq 0 || tail -n 5 $(FLAT_DIR)/$$run.log; \
	done; exit $$failed

flat-timing-eco:
	@$(MAKE) --no-print-directory flat-timing FLAT_DIR=build/flat-eco FLAT_BLOCKS=build/eco
.PHONY: flat-timing flat-timing-eco

# SIGN-OFF
lock:
	$(SIGNOFF) lock

# The early run takes the placed DEF where the flow places the level, else the synthesized netlist.
early_input = $(if $(and $(filter place,$(STAGES)),$(filter $(1),$(FLOW_LEVELS))),build/$(1)/place/placed.def,build/$(1)/synth/synth.v)

# The early run and the floorplan check read the placed layout, so a later stage that fails does not stop them.
placed = $(if $(and $(filter place,$(STAGES)),$(filter $(1),$(FLOW_LEVELS))),place-$(1),synth-$(1))

$(foreach level,$(LEVELS),$(eval early-$(level): $(call placed,$(level))))
early-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) --early $(call early_input,$*) --out build/signoff/$*.early

checks-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/$*.checks

# The slice must keep the header generation registers that the stale-packet change compares.
check-kept-registers: build/rxr_slice/equiv/netlist.v
	python3 scripts/check_kept_registers.py build/rxr_slice/synth/synth.v
	python3 scripts/check_kept_registers.py build/rxr_slice/equiv/netlist.v
	sh tests/check_kept_registers.sh

# A whole run of one level. SIGNOFF_RECORD=--record renews runs/signoff.csv, which is then committed.
# SIGNOFF_RELEASE=--release applies the release bars and compares the figures with the committed record, so the
# two are never given together.
signoff-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RELEASE) $(SIGNOFF_RECORD) --out build/signoff/$*.full

# RELEASE SIGN-OFF
# Every level is built to GDS and its routed netlist is checked against the RTL, which also writes the netlists
# that the scan shift and flat timing read. Then the command runs on each level, one whole run at a time because
# each takes most of the memory. Both forms of the ECO follow on the routed frozen levels with their own runs, the
# metal-only one with its layer comparison, then the hand-off views of all three and the project's own scripts.
# Every step runs, and the target fails if one fails.
SIGNOFF_STEPS = $(addprefix flow-,$(LEVELS)) $(addprefix equiv-,$(LEVELS)) $(addprefix signoff-,$(LEVELS)) eco equiv-eco-rxr_slice \
	signoff-rxr_slice_eco signoff-rxr_top_eco metal equiv-metal-rxr_slice gds-layers-metal signoff-rxr_slice_metal \
	signoff-rxr_top_metal handoff-frozen handoff-eco handoff-metal scan-shift scan-shift-eco scan-shift-metal flat-timing \
	flat-timing-eco flat-timing-metal targets targets-ir-eco targets-ir-metal xcheck

signoff:
	@rm -rf build/release && mkdir -p build/release
	@for step in $(SIGNOFF_STEPS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step > build/release/$$step.log 2>&1; then result=passed; \
	    else result=failed; tail -n 25 build/release/$$step.log; fi; \
	    echo "$$result" > build/release/$$step.result; \
	    echo "$$result: $$step ($$(( $$(date +%s) - start )) s)"; \
	done
	@passed=$$(grep -lx passed build/release/*.result | wc -l); failed=$$(grep -lx failed build/release/*.result | wc -l); \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
.PHONY: signoff

# TARGETS
# Each level's routed layout against the floorplan, Vt and clock targets, and the IR drop of each rail added up
# over the levels. The floorplan check's misses are judged from its log, so its own status is dropped here.
# DEF_LEVEL puts another layout to that check.
TARGETS_DIR ?= build/targets

$(TARGETS_DIR)/%.skew.rpt: build/%/route/final.def build/%/route/final.spef scripts/clock_skew.tcl
	@mkdir -p $(@D)
	@LEVEL=$* STAGE=route THREADS=4 SKEW_REPORT=$@ openroad -no_splash -no_init -exit scripts/clock_skew.tcl \
		> $(TARGETS_DIR)/$*.skew.log 2>&1 || { tail -n 20 $(TARGETS_DIR)/$*.skew.log; exit 1; }

define targets_rules
targets-$(1): $(TARGETS_DIR)/$(1).skew.rpt $(if $(filter rxr_top,$(1)),$(PARTITIONS:%=$(TARGETS_DIR)/%.skew.rpt))
	@CHECK_LEVEL=$(1) DEF_$(1)=$$(or $$(DEF_$(1)),build/$(1)/route/final.def) \
		openroad -no_splash -no_init -exit scripts/check_floorplan.tcl > $(TARGETS_DIR)/$(1).floorplan.log 2>&1 || true
	@LEVEL=$(1) TARGETS_DIR=$(TARGETS_DIR) openroad -no_splash -no_init -exit scripts/targets.tcl
endef
$(foreach level,$(LEVELS),$(eval $(call targets_rules,$(level))))

targets-ir:
	@TARGETS_DIR=$(TARGETS_DIR) openroad -no_splash -no_init -exit scripts/ir_split.tcl

# The ECO's split takes the ECO slice's and the ECO top's runs, with the frozen placement partition's.
targets-ir-eco:
	@TARGETS_DIR=$(TARGETS_DIR)-eco IR_DIR_rxr_slice=build/signoff/rxr_slice_eco.full/ir \
		IR_DIR_rxr_top=build/signoff/rxr_top_eco.full/ir IR_DIR_rxr_place=build/signoff/rxr_place.full/ir \
		openroad -no_splash -no_init -exit scripts/ir_split.tcl

targets:
	@status=0; for target in $(addprefix targets-,$(LEVELS)) targets-ir; do \
	    $(MAKE) --no-print-directory $$target || status=1; \
	done; exit $$status
.PHONY: targets targets-ir targets-ir-eco $(addprefix targets-,$(LEVELS))

# SUPPLY FEED POINTS
# The top's sign-off feeds each supply under its bumps. The table is written from the routed layout and committed;
# the straps follow the grid settings, so it changes only with them.
power-sources: build/rxr_top/route/final.def
	python3 scripts/bump_sources.py $< signoff/rxr_top.power.toml
.PHONY: power-sources

# BENCH AND MODEL
# Sign-off builds the top's bench in Verilator and runs every run of designs/rxr_top.json.
bench:
	$(SIGNOFF) run signoff/rxr_top.toml -j $(SIGNOFF_JOBS) --only bench --out build/signoff/rxr_top.bench

# The reset tests in four states, where a control output left out of reset stays unknown.
xcheck:
	$(XCHECK)
.PHONY: xcheck

# SCAN SHIFT
# A pattern goes through every chain of the level's routed netlist, with the partitions' netlists at the top. The
# netlists are taken as equiv-LEVEL left them, so that no layout stage runs, and a missing one fails the check.
# SCAN_NETLIST puts another netlist of the level to it, SCAN_BLOCKS another folder of levels, and SCAN_DIR moves
# its outputs.
SCAN_DIR    ?= build/scan
SCAN_SEED   ?= 1
SCAN_BLOCKS ?= build
scan_netlists = $(or $(SCAN_NETLIST),$(SCAN_BLOCKS)/$(1)/equiv/netlist.v) \
	$(if $(filter rxr_top,$(1)),$(PARTITIONS:%=$(SCAN_BLOCKS)/%/equiv/netlist.v))

$(addprefix scan-shift-,$(LEVELS)): scan-shift-%:
	@status=0; \
	python3 scripts/scan_chains.py $* $(SCAN_DIR)/$* $(call scan_netlists,$*) || status=1; \
	$(SCAN_SHIFT) $(SCAN_DIR)/$* $(SCAN_SEED) || status=1; \
	exit $$status

scan-shift:
	@status=0; \
	for level in $(LEVELS); do $(MAKE) --no-print-directory scan-shift-$$level || status=1; done; \
	exit $$status

# The ECO's levels: its slice, and the top with the ECO slice's netlist in every slice.
scan-shift-eco:
	@$(MAKE) --no-print-directory scan-shift SCAN_BLOCKS=build/eco SCAN_DIR=build/scan-eco
.PHONY: scan-shift scan-shift-eco $(addprefix scan-shift-,$(LEVELS))

-include murphi/model.mk
model: $(MODEL_TARGETS)
	@test -n "$(MODEL_TARGETS)" || { echo "model: murphi/model.mk gives no models"; exit 1; }

# PICTURES
# The README's top and the plan's partitions, drawn from the routed DEFs under PICTURE_BUILD, which can be another
# build's folder. name, level, width in pixels
PICTURE_BUILD ?= build
PICTURES      := layout:rxr_top:1200 slice:rxr_slice:1200 place:rxr_place:800

pictures:
	@mkdir -p build/pictures
	@for picture in $(PICTURES); do \
	    name=$${picture%%:*}; rest=$${picture#*:}; level=$${rest%%:*}; width=$${rest#*:}; start=$$(date +%s); \
	    LEVEL=$$level BLOCKS_DIR=$(PICTURE_BUILD) PICTURE=doc/images/$$name.png PICTURE_WIDTH=$$width \
	        python3 flow/pictures.py > build/pictures/$$name.log 2>&1 || { tail -n 20 build/pictures/$$name.log; exit 1; }; \
	    echo "doc/images/$$name.png from $$level ($$(( $$(date +%s) - start )) s)"; \
	done
.PHONY: pictures

# MUTANT PROOFS
# Formal checks of the sign-off's surviving mutants against the RTL, each on a patched copy in
# build/mutant-proofs. The target fails unless every proof of tests/cases/mutants/proofs.toml passes, and CI
# does not run it.
mutant-proofs:
	python3 tests/cases/mutants/prove.py tests/cases/mutants/proofs.toml
.PHONY: mutant-proofs

# CI
# Every step runs, and one that fails fails the whole. A step whose name stands as a row of signoff/pending counts
# as open.
# The steps run in two lanes side by side, the checks of the RTL and the layout with the steps that read it, which
# share no file. Each lane keeps its own order.
CI_RTL_STEPS = lock $(addprefix checks-,$(LEVELS)) xcheck
CI_LAYOUT_STEPS = $(addprefix flow-,$(LEVELS)) $(addprefix equiv-,$(LEVELS)) scan-shift flat-timing \
	$(addprefix early-,$(LEVELS)) check-floorplan check-kept-registers eco equiv-eco-rxr_slice scan-shift-eco metal \
	equiv-metal-rxr_slice scan-shift-metal
CI_STEPS = $(CI_RTL_STEPS) $(CI_LAYOUT_STEPS)

check-floorplan: $(foreach level,$(FLOW_LEVELS),$(call placed,$(level)))
	@script=$$(ls scripts/check_floorplan.* 2> /dev/null | head -n 1); \
	test -n "$$script" || { echo "check-floorplan: scripts/check_floorplan.* is missing"; exit 1; }; \
	case $$script in *.py) python3 $$script ;; *.tcl) openroad -no_init -exit $$script ;; *) sh $$script ;; esac

# The route stages' unrouted-net check, on the routed slice and on the same with one tie net's wire taken away.
check-unrouted: build/rxr_slice/route/result.sha
	LEVEL=rxr_slice THREADS=$(THREADS) $(PNR) tests/check_unrouted.tcl
.PHONY: check-unrouted

ci:
	@rm -rf build/ci && mkdir -p build/ci
	@$(MAKE) --no-print-directory ci-lane CI_LANE="$(CI_RTL_STEPS)" & \
	$(MAKE) --no-print-directory ci-lane CI_LANE="$(CI_LAYOUT_STEPS)"; \
	wait
	@missing=0; for step in $(CI_STEPS); do \
	    test -f build/ci/$$step.result || { echo "missing: $$step"; missing=$$((missing + 1)); }; \
	done; \
	passed=$$(grep -lx 'passed\|open' build/ci/*.result | wc -l); failed=$$(grep -lx failed build/ci/*.result | wc -l); \
	echo "$$passed passed, $$failed failed, $$missing missing"; test $$failed -eq 0 && test $$missing -eq 0

ci-lane:
	@for step in $(CI_LANE); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1; then result=passed; \
	    elif grep -q "^$$step[[:space:]]" signoff/pending 2> /dev/null; then result=open; \
	    else result=failed; tail -n 25 build/ci/$$step.log; fi; \
	    echo "$$result" > build/ci/$$step.result; \
	    echo "$$result: $$step ($$(( $$(date +%s) - start )) s)"; \
	done
.PHONY: ci-lane

# ECO
# The frozen RTL and bench stay as they are. eco-rtl copies rtl/ and tb/ to build/eco and applies, in name order,
# every eco/*.patch, from the repository root's level (-p1). A patch must apply exactly: with no fuzz and not
# already applied, else the copy is removed and the target fails. The copy is redone only when the hash of rtl/,
# tb/ and the patches changes, or when it is missing.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(shell find rtl tb -type f | sort)

build/eco/inputs.sha: FORCE
	$(call write_stamp,$(ECO_SOURCES) $(ECO_PATCHES),$(ECO_PATCHES))

build/eco/rtl.sha: build/eco/inputs.sha $(if $(wildcard build/eco/rtl),,FORCE)
	@rm -rf $@ build/eco/rtl build/eco/tb && cp -R rtl build/eco/rtl && cp -R tb build/eco/tb
	@for patch in $(ECO_PATCHES); do \
	    echo "eco-rtl: $$patch"; \
	    patch -d build/eco -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $$patch \
	        || { rm -rf build/eco/rtl build/eco/tb; echo "eco-rtl: $$patch does not apply cleanly"; exit 1; }; \
	done
	@find build/eco/rtl build/eco/tb -type f | sort | xargs sha256sum > $@

eco-rtl: build/eco/rtl.sha
.PHONY: eco-rtl

# ECO LAYOUT
# The slice's edit runs on its frozen routed database, and its results stand in build/eco/rxr_slice under the
# frozen stages' names, with views and a netlist as a routed level has. The top keeps its database and takes the
# changed slice's views and GDS, beside the placement partition as it was routed. make eco makes the RTL copy first,
# in a make of its own, because the ECO's design files name that copy.
ECO_EDITS := eco/stale_packet.tcl
ECO_SLICE := build/eco/rxr_slice
ECO_TOP   := build/eco/rxr_top

build/eco/rxr_place:
	@mkdir -p build/eco && ln -sfn ../rxr_place $@

$(ECO_SLICE)/synth/inputs.sha: build/eco/rtl.sha FORCE
	$(call write_stamp,build/eco/rtl.sha $(SYNTH_SCRIPT) constraints/rxr_slice.sdc /opt/signoff/sdc.tcl,$(TOOL_VERSIONS))

$(ECO_SLICE)/synth/synth.v: $(ECO_SLICE)/synth/inputs.sha
	$(call synth_command,rxr_slice,$(call design_files,rxr_slice_eco),$(ECO_SLICE)/synth)

$(ECO_SLICE)/route/inputs.sha: build/rxr_slice/route/result.sha FORCE
	$(call write_stamp,build/rxr_slice/route/result.sha flow/eco.tcl $(ECO_EDITS) $(FLOW_COMMON) \
		flow/settings/rxr_slice.tcl constraints/rxr_slice.sdc,$(TOOL_VERSIONS))

$(ECO_SLICE)/route/result.sha: $(ECO_SLICE)/route/inputs.sha
	@echo "eco rxr_slice"
	$(call eco_pnr_command,rxr_slice,flow/eco.tcl,$(@D)/eco.log,ECO_SCRIPT=$(ECO_EDITS))
	$(write_result)

$(ECO_SLICE)/abstract/result.sha: $(ECO_SLICE)/route/result.sha flow/abstract.tcl flow/clock_arrival.tcl
	@mkdir -p $(@D)
	$(foreach corner,$(VIEW_CORNERS),$(call eco_pnr_command,rxr_slice,flow/abstract.tcl,$(@D)/abstract_$(corner).log,CORNER=$(corner))$(newline))
	$(write_result)

$(ECO_TOP)/route/inputs.sha: build/rxr_top/route/result.sha $(ECO_SLICE)/route/result.sha \
		$(ECO_SLICE)/abstract/result.sha build/eco/rxr_place FORCE
	$(call write_stamp,build/rxr_top/route/result.sha $(ECO_SLICE)/route/result.sha $(ECO_SLICE)/abstract/result.sha \
		flow/eco.tcl $(FLOW_COMMON) flow/settings/rxr_top.tcl constraints/rxr_top.sdc,$(TOOL_VERSIONS))

$(ECO_TOP)/route/result.sha: $(ECO_TOP)/route/inputs.sha
	@echo "eco rxr_top"
	$(call eco_pnr_command,rxr_top,flow/eco.tcl,$(@D)/eco.log)
	$(write_result)

build/eco/%/equiv/netlist.v: build/eco/%/route/result.sha flow/netlist.tcl
	@mkdir -p $(@D)
	$(call eco_pnr_command,$*,flow/netlist.tcl,$(@D)/netlist.log)

eco-layout: $(ECO_SLICE)/synth/synth.v $(ECO_SLICE)/abstract/result.sha $(ECO_SLICE)/equiv/netlist.v \
	$(ECO_TOP)/route/result.sha $(ECO_TOP)/equiv/netlist.v

equiv-eco-rxr_slice: $(ECO_SLICE)/equiv/netlist.v
	$(call equiv_command,rxr_slice,$<,$(ECO_SLICE)/equiv,$(call design_files,rxr_slice_eco))

eco:
	@$(MAKE) --no-print-directory eco-rtl
	@$(MAKE) --no-print-directory eco-layout
.PHONY: eco eco-layout equiv-eco-rxr_slice

# METAL-ONLY ECO
# The slice's connectivity edit runs on its frozen routed layout with no instance changed, and only the changed
# nets are routed again, below M5, with every other wire held. Three sessions: the edit writes the patched DEF, a
# scratch session routes the changed nets and splices their wiring into it, and the last reads the spliced DEF and
# writes the results under the frozen stage's names in build/metal/rxr_slice/route. METAL_FROZEN takes the frozen
# level from another build.
METAL_EDITS   ?= eco/stale_packet_metal.tcl
METAL_FROZEN  ?= build/rxr_slice
METAL_SLICE   := build/metal/rxr_slice
METAL_SCRIPTS := flow/metal_common.tcl flow/metal_eco.tcl flow/metal_route.tcl flow/metal_final.tcl \
	scripts/trim_def.py scripts/splice_def.py scripts/compare_def.py scripts/merge_gds.py

$(METAL_SLICE)/route/inputs.sha: $(METAL_FROZEN)/route/result.sha $(METAL_EDITS) FORCE
	$(call write_stamp,$(METAL_FROZEN)/route/result.sha $(METAL_SCRIPTS) $(METAL_EDITS) $(FLOW_COMMON) \
		flow/settings/rxr_slice.tcl constraints/rxr_slice.sdc,$(TOOL_VERSIONS) $(METAL_EDITS))

# Results of an earlier run are removed first, so that a failed session leaves none that look current.
METAL_SETTINGS = FROZEN_DIR=$(METAL_FROZEN)

$(METAL_SLICE)/route/result.sha: $(METAL_SLICE)/route/inputs.sha
	@echo "metal rxr_slice"
	@rm -f $(@D)/*.def $(@D)/*.odb $(@D)/*.spef $(@D)/*.gds $(@D)/*.rpt $(@D)/eco_nets.txt
	$(call metal_pnr_command,rxr_slice,flow/metal_eco.tcl,$(@D)/metal_eco.log,$(METAL_SETTINGS) ECO_SCRIPT=$(METAL_EDITS))
	$(call metal_pnr_command,rxr_slice,flow/metal_route.tcl,$(@D)/metal_route.log,$(METAL_SETTINGS))
	$(call metal_pnr_command,rxr_slice,flow/metal_final.tcl,$(@D)/metal_final.log,$(METAL_SETTINGS))
	$(write_result)

metal-rxr_slice: $(METAL_SLICE)/route/result.sha
.PHONY: metal-rxr_slice

# The top keeps its database and takes the metal slice's views and GDS, beside the placement partition as it was
# routed. It shares the all-layer ECO's patched RTL, synthesis and bench.
METAL_TOP := build/metal/rxr_top

build/metal/rxr_place:
	@mkdir -p build/metal && ln -sfn ../rxr_place $@

$(METAL_SLICE)/abstract/result.sha: $(METAL_SLICE)/route/result.sha flow/abstract.tcl flow/clock_arrival.tcl
	@mkdir -p $(@D)
	$(foreach corner,$(VIEW_CORNERS),$(call metal_pnr_command,rxr_slice,flow/abstract.tcl,$(@D)/abstract_$(corner).log,CORNER=$(corner))$(newline))
	$(write_result)

$(METAL_TOP)/route/inputs.sha: build/rxr_top/route/result.sha $(METAL_SLICE)/route/result.sha \
		$(METAL_SLICE)/abstract/result.sha build/metal/rxr_place FORCE
	$(call write_stamp,build/rxr_top/route/result.sha $(METAL_SLICE)/route/result.sha $(METAL_SLICE)/abstract/result.sha \
		flow/eco.tcl $(FLOW_COMMON) flow/settings/rxr_top.tcl constraints/rxr_top.sdc,$(TOOL_VERSIONS))

$(METAL_TOP)/route/result.sha: $(METAL_TOP)/route/inputs.sha
	@echo "metal rxr_top"
	$(call metal_pnr_command,rxr_top,flow/eco.tcl,$(@D)/eco.log)
	$(write_result)

$(METAL_TOP)/abstract/result.sha: $(METAL_TOP)/route/result.sha flow/abstract.tcl flow/clock_arrival.tcl
	@mkdir -p $(@D)
	$(foreach corner,$(VIEW_CORNERS),$(call metal_pnr_command,rxr_top,flow/abstract.tcl,$(@D)/abstract_$(corner).log,CORNER=$(corner))$(newline))
	$(write_result)
$(METAL_TOP)/abstract/result.sha $(METAL_SLICE)/abstract/result.sha: | build/metal/rxr_place

build/metal/%/equiv/netlist.v: build/metal/%/route/result.sha flow/netlist.tcl
	@mkdir -p $(@D)
	$(call metal_pnr_command,$*,flow/netlist.tcl,$(@D)/netlist.log)

metal-layout: $(ECO_SLICE)/synth/synth.v $(METAL_SLICE)/abstract/result.sha $(METAL_SLICE)/equiv/netlist.v \
	$(METAL_TOP)/route/result.sha $(METAL_TOP)/equiv/netlist.v

equiv-metal-rxr_slice: $(METAL_SLICE)/equiv/netlist.v $(ECO_SLICE)/synth/synth.v
	$(call equiv_command,rxr_slice,$<,$(METAL_SLICE)/equiv,$(call design_files,rxr_slice_metal))

metal:
	@$(MAKE) --no-print-directory eco-rtl
	@$(MAKE) --no-print-directory metal-layout

scan-shift-metal:
	@$(MAKE) --no-print-directory scan-shift SCAN_BLOCKS=build/metal SCAN_DIR=build/scan-metal

flat-timing-metal:
	@$(MAKE) --no-print-directory flat-timing FLAT_DIR=build/flat-metal FLAT_BLOCKS=build/metal

# The metal ECO's split takes its slice's and top's runs, with the frozen placement partition's.
targets-ir-metal:
	@TARGETS_DIR=$(TARGETS_DIR)-metal IR_DIR_rxr_slice=build/signoff/rxr_slice_metal.full/ir \
		IR_DIR_rxr_top=build/signoff/rxr_top_metal.full/ir IR_DIR_rxr_place=build/signoff/rxr_place.full/ir \
		openroad -no_splash -no_init -exit scripts/ir_split.tcl
.PHONY: metal metal-layout equiv-metal-rxr_slice scan-shift-metal flat-timing-metal targets-ir-metal

# HAND-OFF
# Each level's GDS, netlist, SPEF, LEF, Liberty at every corner and SDC of every mode, for the frozen design and for
# the ECO, in build/handoff/VARIANT/LEVEL with the hashes of all of them. The top's own LEF and Liberty are written
# as the partitions' are, one corner a session.
HANDOFF_DIR ?= build/handoff
HANDOFF_MODES := func shift

build/rxr_top/abstract/result.sha: build/rxr_top/route/result.sha flow/abstract.tcl flow/clock_arrival.tcl
	@mkdir -p $(@D)
	$(foreach corner,$(VIEW_CORNERS),$(call pnr_command,rxr_top,abstract,$(corner))$(newline))
	$(write_result)

$(ECO_TOP)/abstract/result.sha: $(ECO_TOP)/route/result.sha flow/abstract.tcl flow/clock_arrival.tcl
	@mkdir -p $(@D)
	$(foreach corner,$(VIEW_CORNERS),$(call eco_pnr_command,rxr_top,flow/abstract.tcl,$(@D)/abstract_$(corner).log,CORNER=$(corner))$(newline))
	$(write_result)

# $(1) variant, $(2) the folder that holds its levels
define handoff_rules
handoff-$(1): $(foreach level,$(LEVELS),$(2)/$(level)/abstract/result.sha $(2)/$(level)/equiv/netlist.v) flow/handoff.tcl
	@rm -rf $(HANDOFF_DIR)/$(1)
	@for level in $(LEVELS); do \
	    mkdir -p $(HANDOFF_DIR)/$(1)/$$$$level; \
	    cp $(2)/$$$$level/route/final.gds $(HANDOFF_DIR)/$(1)/$$$$level/$$$$level.gds; \
	    cp $(2)/$$$$level/route/final.spef $(HANDOFF_DIR)/$(1)/$$$$level/$$$$level.spef; \
	    cp $(2)/$$$$level/equiv/netlist.v $(HANDOFF_DIR)/$(1)/$$$$level/$$$$level.v; \
	    cp $(2)/$$$$level/abstract/$$$$level.lef $(2)/$$$$level/abstract/$$$$level_*.lib $(HANDOFF_DIR)/$(1)/$$$$level/; \
	done
	$$(foreach level,$$(LEVELS),$$(foreach mode,$$(HANDOFF_MODES),$$(call handoff_sdc_command,$$(level),$(2)/$$(level),$(2),$$(mode),$(HANDOFF_DIR)/$(1)/$$(level)/$$(level).$$(mode).sdc)$$(newline)))
	@cd $(HANDOFF_DIR)/$(1) && find . -type f ! -name '*.log' | sort | xargs sha256sum > hashes.txt
	@echo "handoff-$(1): $$$$(wc -l < $(HANDOFF_DIR)/$(1)/hashes.txt) files in $(HANDOFF_DIR)/$(1)"
.PHONY: handoff-$(1)
endef
$(eval $(call handoff_rules,frozen,build))
$(eval $(call handoff_rules,eco,build/eco))
$(eval $(call handoff_rules,metal,build/metal))
$(ECO_TOP)/abstract/result.sha $(ECO_SLICE)/abstract/result.sha: | build/eco/rxr_place

handoff:
	@$(MAKE) --no-print-directory handoff-frozen
	@$(MAKE) --no-print-directory eco
	@$(MAKE) --no-print-directory handoff-eco
	@$(MAKE) --no-print-directory metal
	@$(MAKE) --no-print-directory handoff-metal
.PHONY: handoff

# GDS BY LAYER
# Two GDS files of one top cell are compared layer by layer, by their merged shapes and texts. gds-layers-metal
# holds the metal ECO's slice to the frozen slice on the layers that it must leave alone and reports every layer.
# gds-rebuilt compares each level's GDS with that of another build of the same commit, GDS_REFERENCE, on every
# layer.
METAL_HELD_LAYERS := V4 M5 V5 M6
COMPARE_GDS = $(or $(PYTHON_EXE),python3) scripts/compare_gds.py

gds-layers-metal: $(METAL_SLICE)/route/result.sha build/rxr_slice/route/result.sha
	$(COMPARE_GDS) build/rxr_slice/route/final.gds $(METAL_SLICE)/route/final.gds --held $(METAL_HELD_LAYERS) \
		--report build/metal/gds_layers.rpt

gds-rebuilt:
	@test -n "$(GDS_REFERENCE)" || { echo "gds-rebuilt: GDS_REFERENCE names no build folder"; exit 1; }
	@status=0; for level in $(LEVELS); do \
	    $(COMPARE_GDS) $(GDS_REFERENCE)/$$level/route/final.gds build/$$level/route/final.gds --all \
	        --report build/gds_rebuilt_$$level.rpt > /dev/null || status=1; \
	    tail -n 1 build/gds_rebuilt_$$level.rpt; \
	done; exit $$status

check-compare-gds:
	sh tests/check_compare_gds.sh
.PHONY: gds-layers-metal gds-rebuilt check-compare-gds

FORCE:
