# Indri-DIR build: synthesis and physical flow of every level, model and tests

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp
export THREADS ?= 4
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3
export PYTHON_EXE ?= $(PYTHON)

# Revision: the base, or the final drop (coarse) with its build under build/coarse
REVISION ?= base
BUILD_ROOT := build
BUILD := $(BUILD_ROOT)$(if $(filter-out base,$(REVISION)),/$(REVISION))
PLATFORM := $(FLOW_HOME)/platforms/asap7
export LIB_DIR := $(BUILD_ROOT)/lib

# Levels and their short names for targets
LEVELS := indri_bank indri_engine indri_dir
short_indri_bank := bank
short_indri_engine := engine
short_indri_dir := top
rtl_dirs_indri_bank := rtl/bank
rtl_dirs_indri_engine := rtl/engine
rtl_dirs_indri_dir := rtl/bank rtl/engine rtl/top
blackboxes_indri_dir := indri_bank indri_engine
partitions_indri_dir := indri_bank indri_engine

# RTL files: the level's design file list if there is one, else packages first
packages_first = $(filter %_pkg.sv,$(1)) $(filter-out %_pkg.sv,$(1))
default_files = rtl/common/indri_pkg.sv $(filter-out rtl/common/indri_pkg.sv,$(call packages_first,$(wildcard rtl/common/*.sv))) \
  $(foreach dir,$(rtl_dirs_$(1)),$(call packages_first,$(wildcard $(dir)/*.sv)))
json_files = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(2)designs/$(1).json)
rtl_files = $(if $(wildcard designs/$(1).json),$(call json_files,$(1)),$(call default_files,$(1)))

FLOW_COMMON := flow/platform.tcl flow/common.tcl
STAGES := synth floorplan gpl place cts route eco finish

# Unpacked Liberty for ABC, which reads no gzip
PACKED_LIBS := $(sort $(foreach vt,LVT RVT SLVT,$(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_*_nldm_*.lib.gz)))
UNPACKED_LIBS := $(patsubst $(PLATFORM)/lib/NLDM/%.lib.gz,$(LIB_DIR)/%.lib,$(PACKED_LIBS))
$(LIB_DIR)/%.lib: $(PLATFORM)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	zcat $< > $@
libs: $(UNPACKED_LIBS)

.PHONY: FORCE libs model test bench place ci-flow check-floorplan-selftest signoff targets targets-selftest flat-timing scan-sim

# A stage's stamp holds the hash of its inputs, so a stage is redone only when the
# content of a script, a constraint, the RTL or the stage before it changes.
# stamp_file STAMP FILES
define stamp_file
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@sha1sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
# stamp LEVEL STAGE FILES
stamp = $(call stamp_file,$(BUILD)/$(1)/$(2).stamp,$(3))

# The drop's sources: a copy of what synthesis and the bench read, with the patches
# under eco/REVISION applied in name order. The copy's stamp hashes the base's files
# and the patches. Each level's synthesis stamp hashes the copy's files that its
# design file list names, with the list itself, once the copy is made, since the lists
# cannot be read before. A change to the bench alone leaves the layout as it is, and
# a change to the top's RTL leaves the partitions' layout as it is.
ifeq ($(REVISION),base)
synth_sources = $(call rtl_files,$(1))
synth_rtl = $(call rtl_files,$(1))
revision_env =
source_copy =
config_suffix =
else
ifeq ($(wildcard eco/$(REVISION)/*.patch),)
$(error no patches under eco/$(REVISION))
endif
SRC := $(BUILD)/src
BASE_BUILD ?= $(BUILD_ROOT)
drop_sources := $(sort $(shell find rtl tb sim designs model/ref -type f -not -name '*.pyc') tests/cases/directed_tables.hex)
drop_patches := $(sort $(wildcard eco/$(REVISION)/*.patch))
src_files = $(addprefix $(SRC)/,$(call json_files,$(1),$(SRC)/))
synth_sources = $(BUILD)/src_rtl_$(1).stamp
synth_rtl = $$(call src_files,$(1))
# The drop's floorplan takes the outline, the macro or partition places and the pins
# from the base's floorplan database, where they are set and fixed, so that the drop's
# levels need not wait for the base's layout; make signoff and sign-off's frozen check
# compare the drop's final database with the base's final one.
revision_env = FROZEN_FLOORPLAN=$(BASE_BUILD)/$(1)/floorplan.odb
source_copy = $(SRC)/patched.done
config_suffix = _$(REVISION)

$(eval $(call stamp_file,$(BUILD)/src.stamp,$(drop_sources) $(drop_patches)))

# A patch that does not apply exactly, with no fuzz, stops the build
$(SRC)/patched.done: $(BUILD)/src.stamp
	rm -rf $(SRC)
	mkdir -p $(SRC)
	cp --parents $(drop_sources) $(SRC)/
	for patch in $(abspath $(drop_patches)); do \
	  echo "applying $$patch"; \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch --batch -d $(SRC) < $$patch; \
	done
	touch $@

# Hash of the copy's files that one level's synthesis reads, rewritten only when
# their content changes
$(BUILD)/src_rtl_%.stamp: $(SRC)/patched.done
	@files=$$(cd $(SRC) && $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$*.json) \
	  && test -n "$$files" && (cd $(SRC) && sha1sum designs/$*.json $$files) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Design descriptions of the copy, for the sign-off configurations
$(BUILD)/designs/%.json: $(SRC)/patched.done scripts/rebase_design.py
	$(PYTHON) scripts/rebase_design.py $(SRC)/designs/$*.json $(SRC) $@

sources: $(SRC)/patched.done $(foreach l,$(LEVELS),$(BUILD)/designs/$(l).json)
.PHONY: sources
endif

# A revision may change a level's layout settings in flow/levels/REVISION/LEVEL.tcl,
# which reads the base's settings first. Its stages then read that file, and its
# stamps hash both; the base's stages, and the checks, read the base's file alone.
level_settings = $(if $(and $(source_copy),$(wildcard flow/levels/$(REVISION)/$(1).tcl)),$(REVISION)/$(1),$(1))
level_files = flow/levels/$(1).tcl$(if $(filter-out $(1),$(call level_settings,$(1))), flow/levels/$(call level_settings,$(1)).tcl)

# A level may change its ECO alone, in flow/levels/LEVEL_eco.tcl, and a revision in
# flow/levels/REVISION/LEVEL_eco.tcl, each of which reads the level's settings first;
# a revision's file also reads the base's one where there is one. The stages from the
# ECO on read that file in their place, and the ECO's stamp hashes both, so the stages
# before it stand.
eco_settings = $(if $(source_copy),$(if $(wildcard flow/levels/$(REVISION)/$(1)_eco.tcl),$(REVISION)/$(1)_eco,$(call level_settings,$(1))),$(if $(wildcard flow/levels/$(1)_eco.tcl),$(1)_eco,$(1)))
eco_files = $(if $(filter-out $(call level_settings,$(1)),$(call eco_settings,$(1))),flow/levels/$(call eco_settings,$(1)).tcl$(if $(and $(source_copy),$(wildcard flow/levels/$(1)_eco.tcl)), flow/levels/$(1)_eco.tcl))

# A level with partitions gets a final clock trim by flavor on the ECO's database
# (flow/clock_trim.tcl). The ECO's own database is kept as eco_untrimmed.odb, copied
# again whenever the ECO has run since, and the trim writes eco.odb from it.
define clock_trim_stage
$(call stamp,$(1),clock_trim,$(BUILD)/$(1)/eco.stamp flow/clock_trim.tcl $(FLOW_COMMON) $(call level_files,$(1)) sdc/$(1).func.sdc)
$(BUILD)/$(1)/clock_trim.done: $(BUILD)/$(1)/clock_trim.stamp | libs $(BUILD)/$(1)/eco.odb
	if [ ! -e $(BUILD)/$(1)/eco_untrimmed.odb ] || [ $(BUILD)/$(1)/eco.log -nt $(BUILD)/$(1)/eco_untrimmed.odb ]; then \
	  cp $(BUILD)/$(1)/eco.odb $(BUILD)/$(1)/eco_untrimmed.odb; fi
	for step in measure apply; do \
	  $$($(1)_eco_env) CLOCK_TRIM_STEP=$$$$step $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) \
	    flow/clock_trim.tcl > $(BUILD)/$(1)/clock_trim_$$$$step.log 2>&1 || { tail -30 $(BUILD)/$(1)/clock_trim_$$$$step.log; exit 1; }; \
	done
	touch $$@
$(short_$(1))-clock-trim: $(BUILD)/$(1)/clock_trim.done
endef

# level LEVEL
define level
$(1)_env := $(strip LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=sdc/$(1).func.sdc $(call revision_env,$(1)))
$(1)_stage_env := $(strip LEVEL=$(call level_settings,$(1)) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=sdc/$(1).func.sdc $(call revision_env,$(1)))
$(1)_eco_env := $(strip LEVEL=$(call eco_settings,$(1)) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=sdc/$(1).func.sdc $(call revision_env,$(1)))

$(call stamp,$(1),synth,$(call synth_sources,$(1)) flow/synth.tcl flow/platform.tcl $(call level_files,$(1)))
$(call stamp,$(1),floorplan,$(BUILD)/$(1)/synth.v flow/floorplan.tcl flow/scan.tcl $(FLOW_COMMON) $(call level_files,$(1)) sdc/$(1).func.sdc $(foreach p,$(partitions_$(1)),$(BUILD)/$(p)/views.stamp)$(if $(source_copy), $(BASE_BUILD)/$(1)/floorplan.odb))
$(call stamp,$(1),gpl,$(BUILD)/$(1)/floorplan.stamp flow/global_place.tcl flow/scan.tcl $(FLOW_COMMON) sdc/$(1).func.sdc)
$(call stamp,$(1),place,$(BUILD)/$(1)/gpl.stamp flow/place.tcl $(FLOW_COMMON) sdc/$(1).func.sdc)
$(call stamp,$(1),views,$(BUILD)/$(1)/finish.stamp flow/views.tcl $(FLOW_COMMON) sdc/$(1).func.sdc sdc/$(1).shift.sdc)
$(call stamp,$(1),cts,$(BUILD)/$(1)/place.stamp flow/cts.tcl $(FLOW_COMMON) sdc/$(1).func.sdc)
$(call stamp,$(1),route,$(BUILD)/$(1)/cts.stamp flow/route.tcl $(FLOW_COMMON) sdc/$(1).func.sdc)
$(call stamp,$(1),eco,$(BUILD)/$(1)/route.stamp flow/eco.tcl flow/eco_apply.tcl $(FLOW_COMMON) sdc/$(1).func.sdc $(call eco_files,$(1)))
$(call stamp,$(1),finish,$(BUILD)/$(1)/$(if $(partitions_$(1)),clock_trim,eco).stamp flow/finish.tcl flow/stream_gds.py $(FLOW_COMMON) sdc/$(1).func.sdc $(foreach p,$(partitions_$(1)),$(BUILD)/$(p)/finish.stamp))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.stamp | libs $(source_copy)
	@mkdir -p $(BUILD)/$(1)/reports
	$$($(1)_stage_env) RTL_FILES="$(call synth_rtl,$(1))" BLACKBOXES="$(blackboxes_$(1))" \
	  $(YOSYS) -c flow/synth.tcl > $(BUILD)/$(1)/synth.log 2>&1 || { tail -20 $(BUILD)/$(1)/synth.log; exit 1; }
	@grep -A4 "cells$$$$" $(BUILD)/$(1)/reports/synth_stat.txt | head -1

# The stage before only orders a stage: its stamp, which hashes the content of what
# the stage reads, decides whether it is redone, so an output rewritten with the same
# content redoes nothing after it.
$(BUILD)/$(1)/floorplan.odb: | $(BUILD)/$(1)/synth.v $(foreach p,$(partitions_$(1)),$(BUILD)/$(p)/views.done)
$(BUILD)/$(1)/gpl.odb: | $(BUILD)/$(1)/floorplan.odb
$(BUILD)/$(1)/place.odb: | $(BUILD)/$(1)/gpl.odb
$(BUILD)/$(1)/cts.odb: | $(BUILD)/$(1)/place.odb
$(BUILD)/$(1)/route.odb: | $(BUILD)/$(1)/cts.odb
$(BUILD)/$(1)/eco.odb: | $(BUILD)/$(1)/route.odb

$(BUILD)/$(1)/%.odb: $(BUILD)/$(1)/%.stamp | libs
	$$(if $$(filter eco,$$*),$$($(1)_eco_env),$$($(1)_stage_env)) $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) \
	  flow/$$(subst gpl,global_place,$$*).tcl > $(BUILD)/$(1)/$$*.log 2>&1 || { tail -30 $(BUILD)/$(1)/$$*.log; exit 1; }

# Fill, netlist, parasitics and GDS, on the partitions' own GDS at the top
$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/finish.stamp | libs $(BUILD)/$(1)/eco.odb $(if $(partitions_$(1)),$(BUILD)/$(1)/clock_trim.done) $(foreach p,$(partitions_$(1)),$(BUILD)/$(p)/final.odb)
	$$($(1)_eco_env) $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) \
	  flow/finish.tcl > $(BUILD)/$(1)/finish.log 2>&1 || { tail -30 $(BUILD)/$(1)/finish.log; exit 1; }

# One session for each corner and mode, the shift models from the shift constraints
$(BUILD)/$(1)/views.done: $(BUILD)/$(1)/views.stamp | $(BUILD)/$(1)/final.odb
	for corner in slow typical fast; do \
	  $$($(1)_eco_env) VIEW_CORNER=$$$$corner $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) \
	    flow/views.tcl > $(BUILD)/$(1)/views_$$$$corner.log 2>&1 || { tail -30 $(BUILD)/$(1)/views_$$$$corner.log; exit 1; }; \
	  $$($(1)_eco_env) SDC_FILE=sdc/$(1).shift.sdc VIEW_MODE=shift VIEW_CORNER=$$$$corner $(OPENROAD) -no_init -no_splash -exit \
	    -threads $(THREADS) flow/views.tcl > $(BUILD)/$(1)/views_shift_$$$$corner.log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/views_shift_$$$$corner.log; exit 1; }; \
	done
	touch $$@

# Layout pictures, drawn from a stage's DEF apart from the stage
$(BUILD)/$(1)/reports/%.png: $(BUILD)/$(1)/%.odb flow/layout_image.py
	$(PYTHON_EXE) flow/layout_image.py $(BUILD)/$(1)/$$*.def $$@ $$$$(cat $(BUILD)/$(1)/$$*_lefs.txt)

$(short_$(1))-pictures: $(BUILD)/$(1)/reports/place.png $(BUILD)/$(1)/reports/final.png

$(short_$(1))-synth: $(BUILD)/$(1)/synth.v
$(short_$(1))-floorplan: $(BUILD)/$(1)/floorplan.odb
$(short_$(1))-gpl: $(BUILD)/$(1)/gpl.odb
$(short_$(1))-place: $(BUILD)/$(1)/place.odb
$(short_$(1))-views: $(BUILD)/$(1)/views.done
$(short_$(1))-cts: $(BUILD)/$(1)/cts.odb
$(short_$(1))-route: $(BUILD)/$(1)/route.odb
$(short_$(1))-eco: $(BUILD)/$(1)/eco.odb
$(short_$(1))-finish: $(BUILD)/$(1)/final.odb
$(short_$(1))-check: $(short_$(1))-check-place
$(short_$(1))-check-%: $(BUILD)/$(1)/%.odb
	$$($(1)_env) CHECK_INPUT=$$< $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl
clean-$(short_$(1)):
	rm -rf $(BUILD)/$(1)
.PHONY: $(foreach s,$(STAGES) views check clean pictures,$(short_$(1))-$(s))
endef

$(foreach l,$(LEVELS),$(eval $(call level,$(l))))
$(foreach l,$(LEVELS),$(if $(partitions_$(l)),$(eval $(call clock_trim_stage,$(l)))))

# Everything through placement
place: bank-place engine-place top-place

# The flow's part of CI: the bank through global placement, held to its floorplan targets
ci-flow: bank-gpl bank-check-gpl check-floorplan-selftest targets-selftest

# The floorplan check must reject a known bad floorplan
check-floorplan-selftest:
	@mkdir -p $(BUILD)
	@if LEVEL=indri_bank CHECK_INPUT=tests/cases/bad_bank_floorplan.def $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl \
	  > $(BUILD)/check_floorplan_selftest.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	else \
	  count=$$(grep -c "^FAIL" $(BUILD)/check_floorplan_selftest.log || true); \
	  if [ "$$count" -lt 1 ]; then echo "check_floorplan failed without naming a target"; exit 1; fi; \
	  echo "check_floorplan rejected the bad floorplan, failures: $$count"; \
	fi
	@frozen="LEVEL=indri_bank FROZEN_FLOORPLAN=tests/cases/frozen_bank/base.def"; \
	if ! env $$frozen CHECK_INPUT=tests/cases/frozen_bank/base.def $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl \
	  > $(BUILD)/check_floorplan_frozen_same.log 2>&1; then \
	  echo "check_floorplan failed a floorplan against itself"; exit 1; \
	fi; \
	if env $$frozen CHECK_INPUT=tests/cases/frozen_bank/moved.def $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl \
	  > $(BUILD)/check_floorplan_frozen_moved.log 2>&1; then \
	  echo "check_floorplan passed a moved SRAM and swapped pins"; exit 1; \
	fi; \
	failed=$$(grep "^FAIL" $(BUILD)/check_floorplan_frozen_moved.log | cut -d: -f1 | tr '\n' ' '); \
	if [ "$$failed" != "FAIL frozen_macros FAIL frozen_pins " ]; then echo "check_floorplan missed the moved floorplan: $$failed"; exit 1; fi; \
	echo "check_floorplan rejected the moved SRAM and the swapped pins against the base"

# The landing checks
test:
	bash scripts/run_tests.sh

# Every level rebuilt from a clean build to GDS, then sign-off of each level and the
# project's own checks. Every step runs, and any failure fails the target. A drop's
# floorplans are compared with the base's final databases.
# KEEP_BUILD=1 keeps the levels already built, whose stages the stamps then redo only
# where an input's content changed. RECORD=1 writes the figures to runs/signoff.csv.
SIGNOFF ?= signoff
STA ?= sta
ORPY = $(OPENROAD) -python -no_init -no_splash -exit
KEEP_BUILD ?= 0
RECORD ?= 0
# A drop's sign-off configurations read its design descriptions, which name the
# bench's runs, so they are made again from the patched copy first.
signoff: $(if $(source_copy),$(foreach l,$(LEVELS),$(BUILD)/designs/$(l).json))
	$(if $(filter 1,$(KEEP_BUILD)),@echo "keeping the levels already built",rm -rf $(foreach l,$(LEVELS),$(BUILD)/$(l)) $(BUILD)/signoff_run.log)
	$(MAKE) bank-finish bank-views engine-finish engine-views
	$(MAKE) top-finish
	$(MAKE) bank-pictures engine-pictures top-pictures
	status=0; \
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$${level}$(config_suffix).toml$(if $(source_copy), -D base=$(BASE_BUILD))$(if $(filter 1,$(RECORD)), --record) -j $(THREADS) || status=1; \
	done; \
	for level in $(LEVELS); do \
	  LEVEL=$$level CHECK_INPUT=$(BUILD)/$$level/final.odb $(if $(source_copy),FROZEN_FLOORPLAN=$(BASE_BUILD)/$$level/final.odb) \
	    $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl || status=1; \
	done; \
	$(MAKE) targets || status=1; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) scan-sim || status=1; \
	exit $$status

# The bench of every level's configuration on the revision's sources, as in the landing
# checks. Coverage and mutants can be added with BENCH_CHECKS.
BENCH_CHECKS ?= design,bench
bench: $(source_copy) $(if $(source_copy),$(foreach l,$(LEVELS),$(BUILD)/designs/$(l).json))
	status=0; \
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$${level}$(config_suffix).toml --only $(BENCH_CHECKS) \
	    --out $(BUILD_ROOT)/signoff/bench_$${level}$(config_suffix) -j $(THREADS) || status=1; \
	done; \
	exit $$status

# A drop's checks read its own build, sign-off reports and sources. These options are
# empty for the base, whose commands stay as they were.
drop_build = $(if $(source_copy), --build $(BUILD))
drop_reports = $(if $(source_copy), --reports $(BUILD_ROOT)/signoff --suffix $(config_suffix))
drop_idle_power = $(if $(source_copy), --build $(BUILD) --out $(BUILD)/idle_power --sources $(SRC))
drop_reserves = $(if $(source_copy), REVISION=$(REVISION))
drop_flat = $(if $(source_copy), FLAT_BUILD=$(BUILD) FLAT_REPORTS=$(BUILD)/flat)
drop_scan = $(if $(source_copy),SCAN_BUILD=$(BUILD) )

# Targets that signoff does not measure. ir_split reads the sign-off reports.
targets: $(source_copy)
	status=0; \
	$(ORPY) scripts/check_utilization.py$(drop_build)$(if $(source_copy), --drop) || status=1; \
	$(ORPY) scripts/check_channels.py$(drop_build) || status=1; \
	$(ORPY) scripts/check_slvt.py$(drop_build) || status=1; \
	$(PYTHON) scripts/check_ir_split.py$(drop_reports) || status=1; \
	$(PYTHON) scripts/check_idle_power.py --threads $(THREADS)$(drop_idle_power) || status=1; \
	for level in indri_bank indri_dir; do \
	  LEVEL=$$level BUILD_DIR=$(BUILD)/$$level SDC_FILE=sdc/$$level.func.sdc$(drop_reserves) \
	    $(OPENROAD) -no_init -no_splash -exit scripts/check_reserves.tcl || status=1; \
	done; \
	exit $$status

# Each target check must reject its bad case. The drop's reserve rule gets a small
# netlist whose update loop cannot meet setup.
targets-selftest: | libs
	@mkdir -p $(BUILD)
	@for check in "$(ORPY) scripts/check_utilization.py --build tests/cases/utilization_low indri_bank" \
	  "$(ORPY) scripts/check_utilization.py --build tests/cases/utilization_high --drop indri_bank" \
	  "$(ORPY) scripts/check_channels.py --build tests/cases/channels_wide" \
	  "$(ORPY) scripts/check_slvt.py --build tests/cases/slvt_heavy indri_bank" \
	  "$(PYTHON) scripts/check_ir_split.py --reports tests/cases/ir_split_over" \
	  "$(PYTHON) scripts/check_idle_power.py --log tests/cases/idle_power_no_idle/workload.log --trace full=tests/cases/idle_power_no_idle/workload.vcd --out $(BUILD)/idle_power_selftest" \
	  "$(PYTHON) scripts/check_idle_power.py --log tests/cases/idle_power_unnamed/workload.log --trace full=tests/cases/idle_power_unnamed/workload.vcd --trace idle=tests/cases/idle_power_unnamed/workload.vcd --out $(BUILD)/idle_power_selftest" \
	  "env LEVEL=indri_bank BUILD_DIR=$(BUILD)/reserves_selftest SDC_FILE=sdc/indri_bank.func.sdc $(OPENROAD) -no_init -no_splash -exit scripts/check_reserves.tcl"; do \
	  if $$check > $(BUILD)/targets_selftest.log 2>&1; then echo "passed a bad case: $$check"; exit 1; fi; \
	  grep -q "^FAIL" $(BUILD)/targets_selftest.log || { echo "no FAIL line: $$check"; exit 1; }; \
	done
	@case=tests/cases/reserves_drop_negative; out=$(BUILD)/reserves_drop_selftest; \
	rm -rf $$out; mkdir -p $$out; cp $$case/final_slow.spef $$out/; \
	BUILD_DIR=$$out $(OPENROAD) -no_init -no_splash -exit $$case/write_db.tcl > $$out/write_db.log 2>&1 \
	  || { echo "the drop's reserve case did not load, see $$out/write_db.log"; exit 1; }; \
	if env LEVEL=indri_bank REVISION=coarse BUILD_DIR=$$out SDC_FILE=$$case/constraints.sdc \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_reserves.tcl > $(BUILD)/targets_selftest.log 2>&1; then \
	  echo "passed a bad case: the drop's update loop at negative slack"; exit 1; \
	fi; \
	grep -q "^FAIL setup_update_loop" $(BUILD)/targets_selftest.log \
	  || { echo "the drop's update loop at negative slack failed without its FAIL line"; exit 1; }
	@echo "every target check rejected its bad case"

# Shift through every scan chain of every level, after the selftest on a broken netlist
scan-sim:
	$(drop_scan)bash tests/scan/run.sh selftest
	status=0; for level in bank engine top; do $(drop_scan)bash tests/scan/run.sh $$level || status=1; done; exit $$status

# Flat timing through every partition, one sta session for each mode and corner
flat-timing: $(BUILD)/indri_dir/final.odb | libs
	@mkdir -p $(BUILD)/flat
	status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner$(drop_flat) $(STA) -no_init -no_splash -exit scripts/flat_timing.tcl \
	      > $(BUILD)/flat/$${mode}_$$corner.log 2>&1 || status=1; \
	    echo "$$mode $$corner: $$(tail -n 1 $(BUILD)/flat/$${mode}_$$corner.log)"; \
	  done; \
	done; \
	exit $$status

model:
	$(MAKE) -C model/murphi

# Hand-off views of one revision, gathered from each level's final database into
# $(HANDOFF_DIR)/$(REVISION)/<level>, with a manifest. HANDOFF_FROM may name the build
# folder of another checkout. Make has no rule for the files there, so they are only
# read, and a missing one stops the target. BUILD itself must not be pointed there,
# because every stage rule and stamp is written on it.
HANDOFF_FROM ?= $(BUILD)
HANDOFF_DIR ?= $(BUILD_ROOT)/handoff
CORNERS := slow typical fast
MODES := func shift
handoff_root := $(HANDOFF_DIR)/$(REVISION)
handoff_work := $(HANDOFF_DIR)/work/$(REVISION)
handoff_top := indri_dir

# A partition's Liberty and LEF come from its views stage. The top has no views stage,
# so the hand-off runs the same script on it, one corner a session, in its own folder.
handoff_views = $(if $(filter $(1),$(partitions_$(handoff_top))),$(HANDOFF_FROM)/$(1)/views,$(handoff_work)/$(1)/views)

# Delivered name and source of each file. The kit has one extraction rule set, so the
# slow, typical and fast SPEF are the same extraction.
handoff_files = $(1).gds=$(HANDOFF_FROM)/$(1)/final.gds \
  $(1).lef=$(call handoff_views,$(1))/$(1).lef \
  $(foreach corner,$(CORNERS),$(1)_$(corner).lib=$(call handoff_views,$(1))/$(1)_$(corner).lib) \
  $(foreach corner,$(CORNERS),$(1)_shift_$(corner).lib=$(call handoff_views,$(1))/$(1)_shift_$(corner).lib) \
  $(1).v=$(HANDOFF_FROM)/$(1)/final.v \
  $(1)_slow.spef=$(HANDOFF_FROM)/$(1)/final_slow.spef \
  $(1)_typical.spef=$(HANDOFF_FROM)/$(1)/final_slow.spef \
  $(1)_fast.spef=$(HANDOFF_FROM)/$(1)/final_fast.spef \
  $(foreach mode,$(MODES),$(1).$(mode).sdc=sdc/$(1).$(mode).sdc)
handoff_name = $(firstword $(subst =, ,$(1)))
handoff_source = $(lastword $(subst =, ,$(1)))

# The top's Liberty of one corner, with only that corner's partition views loaded
$(handoff_work)/$(handoff_top)/views/$(handoff_top)_%.lib: $(HANDOFF_FROM)/$(handoff_top)/final.odb \
  $(HANDOFF_FROM)/$(handoff_top)/final_slow.spef $(HANDOFF_FROM)/$(handoff_top)/final_fast.spef \
  $(foreach level,$(partitions_$(handoff_top)),$(HANDOFF_FROM)/$(level)/views/$(level)_%.lib $(HANDOFF_FROM)/$(level)/views/$(level)_constants.txt) \
  flow/views.tcl $(FLOW_COMMON) flow/levels/$(handoff_top).tcl sdc/$(handoff_top).func.sdc | libs
	@mkdir -p $(handoff_work)/$(handoff_top) $(foreach level,$(partitions_$(handoff_top)),$(handoff_work)/$(level))
	for file in final.odb final_slow.spef final_fast.spef; do \
	  ln -sfn $(abspath $(HANDOFF_FROM)/$(handoff_top))/$$file $(handoff_work)/$(handoff_top)/$$file; \
	done
	$(foreach level,$(partitions_$(handoff_top)),ln -sfn $(abspath $(HANDOFF_FROM)/$(level)/views) $(handoff_work)/$(level)/views;)
	LEVEL=$(handoff_top) BUILD_DIR=$(handoff_work)/$(handoff_top) SDC_FILE=sdc/$(handoff_top).func.sdc VIEW_CORNER=$* \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/views.tcl \
	  > $(handoff_work)/$(handoff_top)/views_$*.log 2>&1 || { tail -30 $(handoff_work)/$(handoff_top)/views_$*.log; \
	  grep -m3 "missing from LEF macro" $(handoff_work)/$(handoff_top)/views_$*.log && echo "the partition views do not match the top's database"; exit 1; }

# The top's shift-mode Liberty of one corner, on the partitions' shift models
$(handoff_work)/$(handoff_top)/views/$(handoff_top)_shift_%.lib: $(HANDOFF_FROM)/$(handoff_top)/final.odb \
  $(HANDOFF_FROM)/$(handoff_top)/final_slow.spef $(HANDOFF_FROM)/$(handoff_top)/final_fast.spef \
  $(foreach level,$(partitions_$(handoff_top)),$(HANDOFF_FROM)/$(level)/views/$(level)_shift_%.lib $(HANDOFF_FROM)/$(level)/views/$(level)_constants.txt) \
  flow/views.tcl $(FLOW_COMMON) flow/levels/$(handoff_top).tcl sdc/$(handoff_top).shift.sdc \
  $(handoff_work)/$(handoff_top)/views/$(handoff_top)_%.lib | libs
	LEVEL=$(handoff_top) BUILD_DIR=$(handoff_work)/$(handoff_top) SDC_FILE=sdc/$(handoff_top).shift.sdc VIEW_MODE=shift VIEW_CORNER=$* \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/views.tcl \
	  > $(handoff_work)/$(handoff_top)/views_shift_$*.log 2>&1 || { tail -30 $(handoff_work)/$(handoff_top)/views_shift_$*.log; exit 1; }

# The LEF comes with the slow session
$(handoff_work)/$(handoff_top)/views/$(handoff_top).lef: $(handoff_work)/$(handoff_top)/views/$(handoff_top)_slow.lib ;

# handoff_level LEVEL
define handoff_level
# In this checkout's own build, the stages make what the hand-off reads
ifeq ($(HANDOFF_FROM),$(BUILD))
$(foreach file,final.gds final.v final_slow.spef final_fast.spef,$(BUILD)/$(1)/$(file)): $(BUILD)/$(1)/final.odb ;
$(if $(filter $(1),$(partitions_$(handoff_top))),$(foreach file,$(foreach corner,$(CORNERS),$(1)_$(corner).lib $(1)_shift_$(corner).lib) $(1).lef $(1)_constants.txt,$(BUILD)/$(1)/views/$(file)): $(BUILD)/$(1)/views.done ;)
endif

$(handoff_work)/$(1)_sources.txt: $(HANDOFF_FROM)/$(1)/final.odb $(foreach file,$(call handoff_files,$(1)),$(call handoff_source,$(file))) flow/handoff_liberty.tcl \
  scripts/check_liberty_scan.py
	rm -rf $(handoff_root)/$(1)
	mkdir -p $(handoff_root)/$(1) $(handoff_work)
	$(foreach file,$(call handoff_files,$(1)),cp $(call handoff_source,$(file)) $(handoff_root)/$(1)/$(call handoff_name,$(file));)
	HANDOFF_CELL=$(1) HANDOFF_LIBERTY="$(foreach corner,$(CORNERS),$(handoff_root)/$(1)/$(1)_$(corner).lib)" \
	  $(STA) -no_init -no_splash -exit flow/handoff_liberty.tcl > $(handoff_work)/$(1)_liberty.log 2>&1 \
	  || { tail -20 $(handoff_work)/$(1)_liberty.log; exit 1; }
	@grep "^clock_to_output" $(handoff_work)/$(1)_liberty.log
	$(PYTHON) scripts/check_liberty_scan.py $(foreach corner,$(CORNERS),$(handoff_root)/$(1)/$(1)_shift_$(corner).lib)
	printf '%s\n' $(foreach file,$(call handoff_files,$(1)),"$(1)/$(call handoff_name,$(file)) $(abspath $(call handoff_source,$(file))) $(if $(filter sdc/%,$(call handoff_source,$(file))),none,$(abspath $(HANDOFF_FROM)/$(1)/final.odb))") > $$@

$(short_$(1))-handoff: $(handoff_work)/$(1)_sources.txt
.PHONY: $(short_$(1))-handoff
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))

# Manifest: every delivered file with its sha256, source and database
$(handoff_root)/manifest.txt: $(foreach level,$(LEVELS),$(handoff_work)/$(level)_sources.txt)
	{ echo "# revision $(REVISION), checkout $$(git describe --always --dirty)"; \
	  echo "# database sha256"; \
	  for level in $(LEVELS); do \
	    echo "$$(realpath $(HANDOFF_FROM)/$$level/final.odb) $$(sha256sum < $(HANDOFF_FROM)/$$level/final.odb | cut -c1-64)"; \
	  done; \
	  echo "# file sha256 source database"; \
	  cat $^ | while read -r name source database; do \
	    if [ "$$database" != none ]; then database=$$(realpath $$database); fi; \
	    echo "$$name $$(sha256sum < $(handoff_root)/$$name | cut -c1-64) $$(realpath $$source) $$database"; \
	  done; } > $@.new
	mv $@.new $@

handoff: $(handoff_root)/manifest.txt
.PHONY: handoff

