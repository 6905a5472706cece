# Dalby-SPC build

SHELL := /bin/bash
.SHELLFLAGS := -euo pipefail -c

FLOW_HOME ?= /opt/orfs/flow
BUILD := $(CURDIR)/build
FLOW_BUILD := $(BUILD)/flow
PLATFORM_BUILD := $(BUILD)/platform/ihp-sg13g2
RESULTS := $(FLOW_BUILD)/results/ihp-sg13g2/dalby_spc/base

# Yosys's abc hangs with a long TMPDIR or a dumb terminal
export TMPDIR := /tmp
export TERM := xterm

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_BUILD) NUM_CORES=8

# Every CI step
CI_TARGETS += ci-function ci-flow ci-early

.DEFAULT_GOAL := ci-flow

.PHONY: ci ci-function ci-early bench ci-flow platform inputs synth units floorplan place place-global views power-sources \
	place-report place-units cts route final signoff scan-shift four-state simulation-tests corr-rc corr-slack corr-stages clock-skew utilization corr-tests check-flow check-floorplan check-tests reset-paths view-drivers lef-antenna latency antenna-strict density clean-flow

ci: $(CI_TARGETS)

# Technology set-up and input snapshot
platform:
	tclsh flow/platform.tcl $(PLATFORM_BUILD)

inputs:
	bash flow/inputs.sh $(FLOW_BUILD)/inputs

# Stages
# Each stage restarts from the database of the one before and is redone by
# ORFS's own rules when one of its inputs changed.
synth: platform inputs
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

# Global placement only, for CI
place-global: floorplan
	$(ORFS) 3_3_place_gp

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

# Fill, extraction, final report and GDS
final: route
	$(ORFS) finish

# Hand-off views: Liberty and SPEF per corner, LEF, netlists, GDS and SDC per mode
# Each corner is written in a session of its own, because with several
# corners loaded the fast view gets the slow corner's delays. Each mode's
# SDC comes from a session of its own too, because the timing model is
# written from the constraints without their port drivers.
views: final
	rm -rf $(BUILD)/views
	for corner in slow typ fast; do \
		$(RUN)"VIEW_CORNER=$$corner VIEW_DIR=$(BUILD)/views openroad -exit -no_init -no_splash flow/views.tcl" || exit 1; \
	done
	for mode in func shift; do \
		$(RUN)"VIEW_CORNER=slow VIEW_MODE=$$mode VIEW_DIR=$(BUILD)/views openroad -exit -no_init -no_splash flow/views.tcl" || exit 1; \
	done
	$(RUN)"LEF_DB=$(RESULTS)/6_final.odb LEF_FILE=$(BUILD)/views/dalby_spc.lef openroad -python -exit -no_splash flow/lef_antenna.py"

# The LEF's antenna data. flow/lef_antenna.py must fail on a LEF pin that is
# no port of the given database. Unless LEF_VIEW is empty, the probe top's
# check_antennas must flag a long wire into the hand-off LEF's clk_host, and
# must pass it once the LEF's antenna lines are taken out.
LEF_DESIGN ?= $(RESULTS)/6_final.odb
LEF_VIEW ?= $(BUILD)/views/dalby_spc.lef

lef-antenna:
	mkdir -p $(BUILD)/corr
	cp tests/cases/bad_lef_antenna.lef $(BUILD)/corr/bad_lef_antenna.lef
	! $(RUN)"LEF_DB=$(LEF_DESIGN) LEF_FILE=$(BUILD)/corr/bad_lef_antenna.lef openroad -python -exit -no_splash flow/lef_antenna.py" > $(BUILD)/corr/bad_lef_antenna.log 2>&1
	grep -q 'lef_antenna: FAIL LEF pin clk_spare is no signal port' $(BUILD)/corr/bad_lef_antenna.log
	@echo "lef-antenna: the script failed on its bad input"
	if [ -z "$(LEF_VIEW)" ]; then \
		echo "lef-antenna: the probe top was not run, since LEF_VIEW is empty"; \
	else \
		$(RUN)"PROBE_LEF=$(LEF_VIEW) openroad -exit -no_init -no_splash -threads 1 scripts/lef_antenna_probe.tcl" && \
		sed '/ANTENNA/d' $(LEF_VIEW) > $(BUILD)/corr/bare.lef && \
		! $(RUN)"PROBE_LEF=$(BUILD)/corr/bare.lef openroad -exit -no_init -no_splash -threads 1 scripts/lef_antenna_probe.tcl" > $(BUILD)/corr/bad_lef_probe.log 2>&1 && \
		grep -q 'lef_probe: FAIL check_antennas passed' $(BUILD)/corr/bad_lef_probe.log && \
		echo "lef-antenna: the probe failed on the LEF without antenna data"; \
	fi

# The timing model's constraints keep no port driver, on a given database
# and on a bad input that sets one past the reader
VIEW_DESIGN ?= $(RESULTS)/6_final.odb

view-drivers:
	$(RUN)"CORR_DESIGN=$(VIEW_DESIGN) openroad -exit -no_init -no_splash -threads 1 scripts/view_drivers.tcl"
	mkdir -p $(BUILD)/corr
	! $(RUN)"CORR_DESIGN=$(VIEW_DESIGN) VIEW_SDC=tests/cases/bad_view_drivers.sdc openroad -exit -no_init -no_splash -threads 1 scripts/view_drivers.tcl" > $(BUILD)/corr/bad_view_drivers.log 2>&1
	grep -q 'view_drivers: FAIL' $(BUILD)/corr/bad_view_drivers.log
	@echo "view-drivers: the check failed on its bad input"

# Scan shift through every chain, and four-state reset, on the routed netlist
SCAN_CHAINS := $(FLOW_BUILD)/reports/ihp-sg13g2/dalby_spc/base/scan_chains.txt

scan-shift:
	bash scripts/scan_shift.sh $(RESULTS)/6_final.v $(SCAN_CHAINS) $(BUILD)/scan

four-state:
	bash scripts/four_state.sh $(RESULTS)/6_final.v $(BUILD)/four_state

# Each simulation must fail on its bad input
simulation-tests:
	bash scripts/scan_shift.sh --self-test $(RESULTS)/6_final.v $(SCAN_CHAINS) $(BUILD)/scan_self_test
	bash scripts/four_state.sh --self-test $(RESULTS)/6_final.v $(BUILD)/four_state_self_test

# Correlation of the estimates with extraction, on the routed block
corr-rc:
	$(RUN)"openroad -exit -no_init -no_splash -threads 1 scripts/rc_fit.tcl"

# Both modes are measured even when the first fails.
corr-slack:
	status=0; \
	$(RUN)"CORR_MODE=func tclsh scripts/slack_correlation.tcl" || status=1; \
	$(RUN)"CORR_MODE=shift tclsh scripts/slack_correlation.tcl" || status=1; \
	exit $$status

corr-stages:
	$(RUN)"tclsh scripts/stage_margin.tcl"

# Clock arrival and skew after the tree and after routing
# Both databases are measured even when the first fails.
clock-skew:
	status=0; \
	$(RUN)"openroad -exit -no_init -no_splash -threads 1 scripts/clock_skew.tcl" || status=1; \
	$(RUN)"CORR_DESIGN=$(RESULTS)/6_final.odb CORR_SPEF=$(RESULTS)/6_final.spef openroad -exit -no_init -no_splash -threads 1 scripts/clock_skew.tcl" || status=1; \
	exit $$status

# Antenna ratios of the routed block's GDS under a stricter copy of the
# kit's deck (a measurement of about 20 minutes, not a check)
antenna-strict:
	bash scripts/antenna_strict.sh $(RESULTS)/6_final.gds $(BUILD)/antenna_strict

# Density of the routed block's GDS under the kit's density deck, without
# fill (a measurement of about 7 minutes, not a check)
DENSITY_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc

density:
	rm -rf $(BUILD)/density
	mkdir -p $(BUILD)/density
	klayout -b -r $(DENSITY_DECK) -rd input=$(RESULTS)/6_final.gds -rd topcell=dalby_spc \
		-rd report=$(BUILD)/density/density.lyrdb -rd log=$(BUILD)/density/deck.log > $(BUILD)/density/density.log 2>&1
	grep 'Density %' $(BUILD)/density/density.log | sed 's/.*: /density: /'

# Clock latency of the routed block from the views' SPEF, one corner to a
# session, as the integration notes give it and the Liberty views carry it
latency:
	$(RUN)"CORR_LATENCY=1 CORR_VIEWS=$(BUILD)/views CORR_DESIGN=$(RESULTS)/6_final.odb openroad -exit -no_init -no_splash -threads 1 scripts/clock_skew.tcl"

# Utilization and outline of the placed block
utilization:
	$(RUN)"openroad -exit -no_init -no_splash -threads 1 scripts/utilization.tcl"

# Each correlation, skew and outline script must fail on its bad input
corr-tests:
	! $(RUN)"CORR_SETRC=tests/cases/bad_corr_setrc.tcl openroad -exit -no_init -no_splash scripts/rc_fit.tcl"
	mkdir -p $(BUILD)/corr
	! $(RUN)"CORR_SETRC=tests/cases/bad_corr_rc_fit.tcl openroad -exit -no_init -no_splash -threads 1 scripts/rc_fit.tcl" > $(BUILD)/corr/bad_rc_fit.log
	grep -q '^rc_fit: Metal3 .*| FAIL$$' $(BUILD)/corr/bad_rc_fit.log
	! CORR_SLACKS=tests/cases/bad_corr_slacks.txt CORR_COUNT=10 tclsh scripts/slack_correlation.tcl
	! CORR_STAGES=tests/cases/bad_corr_stages.txt tclsh scripts/stage_margin.tcl
	! (set -a; . tests/cases/bad_skew_lead.env; set +a; $(RUN)"openroad -exit -no_init -no_splash scripts/clock_skew.tcl")
	! $(RUN)"CORR_SETTINGS=tests/cases/bad_util_settings.env CORR_DESIGN=$(RESULTS)/4_cts.odb openroad -exit -no_init -no_splash scripts/utilization.tcl"
	@echo "corr-tests: every script failed on its bad input"

# Core reset paths into the SRAM input registers and csr's decision
# The check must also fail on a target that the asynchronous reset reaches.
RESET_DESIGN ?= $(RESULTS)/6_final.odb

reset-paths:
	$(RUN)"CORR_DESIGN=$(RESET_DESIGN) openroad -exit -no_init -no_splash -threads 1 scripts/reset_paths.tcl"
	mkdir -p $(BUILD)/corr
	! (set -a; . tests/cases/bad_reset_targets.env; set +a; \
		$(RUN)"CORR_DESIGN=$(RESET_DESIGN) openroad -exit -no_init -no_splash -threads 1 scripts/reset_paths.tcl") > $(BUILD)/corr/bad_reset_paths.log
	grep -q '^reset_paths: FAIL' $(BUILD)/corr/bad_reset_paths.log
	@echo "reset-paths: the check failed on its bad input"

# Full sign-off: the block to GDS, the hand-off views, the project's own
# checks and the sign-off command, which writes runs/signoff.csv. Every check
# runs, and the target fails if any of them failed.
OWN_CHECKS := scan-shift four-state simulation-tests corr-rc corr-slack corr-stages clock-skew utilization corr-tests check-tests reset-paths view-drivers lef-antenna

# The project's checks run one after another beside the sign-off command.
signoff: views
	own_status=$(BUILD)/own_checks.status; \
	rm -f $$own_status; \
	( status=0; \
	  for check in $(OWN_CHECKS); do \
		if $(MAKE) --no-print-directory $$check > $(BUILD)/$$check.log 2>&1; then \
			echo "signoff: $$check passed"; \
		else \
			echo "signoff: $$check FAILED (log in $(BUILD)/$$check.log)"; \
			status=1; \
		fi; \
	  done; \
	  echo $$status > $$own_status ) & \
	own_checks=$$!; \
	status=0; \
	signoff run signoff/dalby_spc.toml --record --out $(BUILD)/signoff/dalby_spc || status=1; \
	wait $$own_checks || status=1; \
	[ "$$(cat $$own_status 2>/dev/null)" = 0 ] || status=1; \
	exit $$status

# Supply feed points of the SoC model, from the grid
power-sources: floorplan
	POWER_DESIGN=$(RESULTS)/2_floorplan.odb POWER_OUTPUT=signoff/power_sources.toml \
		openroad -exit -no_init -no_splash scripts/power_sources.tcl

# Cell count per unit before flattening
units: platform inputs
	mkdir -p $(FLOW_BUILD)/units
	FLOW_BUILD=$(FLOW_BUILD) PLATFORM_DIR=$(PLATFORM_BUILD) \
		yosys -c flow/units.tcl | tee $(FLOW_BUILD)/units/units.log | grep -E '^(units|  )' || true
	test -s $(FLOW_BUILD)/units/units.txt

# Run a command in the flow's environment
RUN := $(ORFS) project-command PROJECT_COMMAND=

# Placed timing, congestion and picture
place-report: place
	$(RUN)"openroad -exit -no_init -no_splash -threads 8 flow/place_report.tcl" 2>&1 | tee $(FLOW_BUILD)/place_report.log

# Placement picture by unit
place-units: place
	$(RUN)"openroad -python -exit -no_init -no_splash -threads 2 flow/unit_picture.py"

# Checks on the placed design
check-flow: place-global
	$(RUN)"CHECK_LOG_DIR=$(FLOW_BUILD)/checks bash scripts/check_flow.sh $(RESULTS)/3_3_place_gp.odb constraints/flow.sdc constraints/func.sdc constraints/shift.sdc"

check-floorplan: place-global
	$(RUN)"openroad -exit -no_init -no_splash -threads 8 scripts/check_floorplan.tcl" CHECK_DESIGN=$(RESULTS)/3_3_place_gp.odb

# Each check must fail on its bad case
check-tests: platform
	$(RUN)"CHECK_LOG_DIR=$(FLOW_BUILD)/check_tests bash scripts/check_tests.sh"

# CI flow from a clean build folder
ci-flow:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects
	start=$$(date +%s); \
	if $(MAKE) --no-print-directory -k check-flow check-floorplan check-tests reset-paths view-drivers lef-antenna RESET_DESIGN=$(RESULTS)/3_3_place_gp.odb VIEW_DESIGN=$(RESULTS)/3_3_place_gp.odb LEF_DESIGN=$(RESULTS)/3_3_place_gp.odb LEF_VIEW=; then \
		echo "ci-flow: passed in $$(( $$(date +%s) - start )) s"; \
	else \
		echo "ci-flow: FAILED after $$(( $$(date +%s) - start )) s"; \
		exit 1; \
	fi

clean-flow:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects

# Testbench on the RTL, outside the sign-off command
bench:
	bash tb/run_bench.sh

# Sign-off of the function: lock, design, bench, coverage and mutants
SIGNOFF_FUNCTION := lock,design,bench,coverage,mutants

ci-function:
	signoff run signoff/dalby_spc.toml --only $(SIGNOFF_FUNCTION) --out $(BUILD)/ci/function

# Constraints and taps of the placed design, every mode and corner
ci-early: ci-flow
	signoff run signoff/dalby_spc.toml --early $(RESULTS)/3_3_place_gp.odb --out $(BUILD)/ci/early
