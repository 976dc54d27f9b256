# Stages of one level. The caller passes LEVEL_SETTINGS, a make file that
# sets LEVEL, DESIGN_JSON, SDC, FLOW_SDC, FLOORPLAN_SCRIPT, PDN_SCRIPT and the settings
# named in its *_VARS lists.
include $(LEVEL_SETTINGS)

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: FORCE synth scan floorplan pdn gpl place

BUILD ?= build
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OUT := $(BUILD)/$(LEVEL)
RTL_FILES := $(shell python3 flow/common/design.py files $(DESIGN_JSON))
RUN := flow/common/run.sh
OPENROAD := openroad -no_init -exit
PYTHON_OPENROAD := openroad -python -exit

export TMPDIR := /tmp
export LEVEL THREADS PLATFORM_DIR SDC FLOW_SDC RTL_FILES PDN_SCRIPT
export $(SYNTH_VARS) $(SCAN_VARS) $(FLOORPLAN_VARS) $(PDN_VARS) $(GPL_VARS) $(PLACE_VARS) $(COMMON_VARS)

# A stage's stamp holds the hash of its settings and inputs. A stage first
# removes its old output, so that a failed run leaves none behind.
values = $(foreach name,$(1),$(name)=$($(name));)
stamp = python3 flow/common/stamp.py $@ '$(call values,$(1))'

COMMON_INPUTS := flow/common/open.tcl flow/common/libraries.tcl flow/common/session.py

# SYNTHESIS
synth: $(OUT)/synth/synth.v
$(OUT)/synth/inputs.sha: FORCE
	@$(call stamp,$(SYNTH_VARS)) $(DESIGN_JSON) $(RTL_FILES) flow/common/synth.tcl flow/common/synth.abc flow/common/libraries.tcl
$(OUT)/synth/synth.v: $(OUT)/synth/inputs.sha
	rm -f $@
	STAGE_DIR=$(@D) $(RUN) $(@D)/synth.log yosys -c flow/common/synth.tcl

# SCAN INSERTION
scan: $(OUT)/scan/scan.odb
$(OUT)/scan/inputs.sha: $(OUT)/synth/synth.v FORCE
	@$(call stamp,$(SCAN_VARS) $(COMMON_VARS)) $< $(COMMON_INPUTS) flow/common/scan_insert.py
$(OUT)/scan/scan.odb: $(OUT)/scan/inputs.sha
	rm -f $@
	STAGE_DIR=$(@D) STAGE_INPUT=$(OUT)/synth/synth.v STAGE_TIMING=0 $(RUN) $(@D)/scan.log $(PYTHON_OPENROAD) flow/common/scan_insert.py

# FLOORPLAN
floorplan: $(OUT)/floorplan/floorplan.odb
$(OUT)/floorplan/inputs.sha: $(OUT)/scan/scan.odb FORCE
	@$(call stamp,$(FLOORPLAN_VARS) $(COMMON_VARS)) $< $(COMMON_INPUTS) $(FLOORPLAN_SCRIPT)
$(OUT)/floorplan/floorplan.odb: $(OUT)/floorplan/inputs.sha
	rm -f $@
	STAGE_DIR=$(@D) STAGE_INPUT=$(OUT)/scan/scan.odb STAGE_TIMING=0 $(RUN) $(@D)/floorplan.log $(PYTHON_OPENROAD) $(FLOORPLAN_SCRIPT)

# POWER GRID
pdn: $(OUT)/pdn/pdn.odb
$(OUT)/pdn/inputs.sha: $(OUT)/floorplan/floorplan.odb FORCE
	@$(call stamp,$(PDN_VARS) $(COMMON_VARS)) $< $(COMMON_INPUTS) flow/common/pdn.tcl $(PDN_SCRIPT)
$(OUT)/pdn/pdn.odb: $(OUT)/pdn/inputs.sha
	rm -f $@
	STAGE_DIR=$(@D) STAGE_INPUT=$(OUT)/floorplan/floorplan.odb STAGE_TIMING=0 $(RUN) $(@D)/pdn.log $(OPENROAD) flow/common/pdn.tcl

# GLOBAL PLACEMENT AND SCAN STITCHING
# The stage ends with the checks that CI relies on: every endpoint timed,
# every name in the constraints matched, macros legal and supplies joined.
gpl: $(OUT)/gpl/gpl.odb
$(OUT)/gpl/inputs.sha: $(OUT)/pdn/pdn.odb FORCE
	@$(call stamp,$(GPL_VARS) $(SCAN_VARS) $(COMMON_VARS)) $< $(SDC) $(FLOW_SDC) $(COMMON_INPUTS) flow/common/gpl.tcl flow/common/scan_stitch.py flow/common/checks.tcl
$(OUT)/gpl/gpl.odb: $(OUT)/gpl/inputs.sha
	rm -f $@
	STAGE_DIR=$(@D) STAGE_INPUT=$(OUT)/pdn/pdn.odb STAGE_TIMING=1 $(RUN) $(@D)/global.log $(OPENROAD) flow/common/gpl.tcl
	STAGE_DIR=$(@D) STAGE_INPUT=$(@D)/global.odb STAGE_TIMING=0 $(RUN) $(@D)/stitch.log $(PYTHON_OPENROAD) flow/common/scan_stitch.py
	STAGE_DIR=$(@D) STAGE_INPUT=$@ STAGE_TIMING=1 CHECK_LEGAL=0 $(RUN) $(@D)/checks.log $(OPENROAD) flow/common/checks.tcl || { rm -f $@; exit 1; }

# PLACEMENT REPAIR AND LEGALISATION
place: $(OUT)/place/place.odb
$(OUT)/place/inputs.sha: $(OUT)/gpl/gpl.odb FORCE
	@$(call stamp,$(PLACE_VARS) $(COMMON_VARS)) $< $(SDC) $(FLOW_SDC) $(COMMON_INPUTS) flow/common/place.tcl flow/common/report.tcl flow/common/checks.tcl
$(OUT)/place/place.odb: $(OUT)/place/inputs.sha
	rm -f $@
	STAGE_DIR=$(@D) STAGE_INPUT=$(OUT)/gpl/gpl.odb STAGE_TIMING=1 $(RUN) $(@D)/place.log $(OPENROAD) flow/common/place.tcl
	STAGE_DIR=$(@D) STAGE_INPUT=$@ STAGE_TIMING=1 CHECK_LEGAL=1 $(RUN) $(@D)/checks.log $(OPENROAD) flow/common/checks.tcl || { rm -f $@; exit 1; }
