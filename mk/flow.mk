# Synthesis to global placement, and the floorplan reports

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/trenc/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/trenc/base
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/trenc/base
NUM_CORES ?= 4

# RTL in the order that design.json gives
TRENC_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# DFFHQx4 has no scan twin, so it stays out of the netlist. The platform sets
# DONT_USE_CELLS with '=', so only the command line overrides it.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Synthesis maps to LVT alone, so SLVT enters only where repair swaps it in.
SYNTH_DONT_USE := $(FLOW_DONT_USE) *_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	PROJECT_DIR=$(CURDIR) \
	VERILOG_FILES="$(addprefix $(CURDIR)/,$(TRENC_RTL))" \
	NUM_CORES=$(NUM_CORES)

OPENROAD_REPORT = cd $(FLOW_WORK) && \
	PROJECT_DIR=$(CURDIR) FLOW_RESULTS=$(FLOW_RESULTS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	openroad -no_init -no_splash -threads $(NUM_CORES) -exit

.PHONY: synth floorplan place early check-floorplan cells flow-report clean-flow

synth:
	$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth
	$(MAKE) --no-print-directory cells

floorplan:
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" floorplan

place:
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" 3_3_place_gp
	$(MAKE) --no-print-directory flow-report

# cell counts by unit from a hierarchical synthesis
cells:
	mkdir -p $(FLOW_REPORTS)
	cd $(FLOW_WORK) && TRENC_RTL="$(addprefix $(CURDIR)/,$(TRENC_RTL))" \
		FLOW_REPORTS=$(FLOW_REPORTS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		yosys -q -l $(FLOW_REPORTS)/cells_by_unit.log -c $(CURDIR)/flow/report_cells.tcl
	@grep -E "^=== |^ +[0-9]+ cells$$" $(FLOW_REPORTS)/cells_by_unit.txt

# utilization of core, column and channels, and setup slack per clock and mode
REPORT_STAGE ?= 3_3_place_gp
flow-report:
	mkdir -p $(FLOW_REPORTS)
	for mode in func shift; do \
		export TRENC_MODE=$$mode TRENC_STAGE=$(REPORT_STAGE); $(OPENROAD_REPORT) \
			-log $(FLOW_REPORTS)/$(REPORT_STAGE)_$$mode.log $(CURDIR)/flow/report_place.tcl || exit 1; \
	done

early:
	@if [ -f signoff/trenc.toml ]; then \
		echo "signoff run signoff/trenc.toml --early $(FLOW_RESULTS)/3_3_place_gp.odb"; \
		signoff run signoff/trenc.toml --early $(FLOW_RESULTS)/3_3_place_gp.odb; \
	else \
		echo "signoff/trenc.toml is missing; the command is:"; \
		echo "signoff run signoff/trenc.toml --early $(FLOW_RESULTS)/3_3_place_gp.odb"; \
		exit 1; \
	fi

CHECK_ODB ?= $(FLOW_RESULTS)/3_3_place_gp.odb
check-floorplan:
	export CHECK_ODB=$(abspath $(CHECK_ODB)); $(OPENROAD_REPORT) $(CURDIR)/flow/check_floorplan.tcl

clean-flow:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/objects $(FLOW_WORK)/reports
