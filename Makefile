NUM_CORES     ?= 8
COPY_CHANNELS ?= 8
FLOW_HOME     ?= /opt/orfs/flow

export FLOW_HOME
WORK_HOME   := $(CURDIR)/build/flow
RESULTS_DIR := $(WORK_HOME)/results/asap7/selayar_pme/base
LOG_DIR     := $(WORK_HOME)/logs/asap7/selayar_pme/base
HANDOFF_DIR := $(CURDIR)/build/handoff
IMAGES_DIR  := $(WORK_HOME)/images

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) \
	NUM_CORES=$(NUM_CORES) COPY_CHANNELS=$(COPY_CHANNELS)

.PHONY: all synth floorplan place cts route final signoff tag-path hold-cells clock-arrivals test ci ci-place handoff clean

all: final

# flow stages
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts

route:
	$(ORFS) route

final:
	$(ORFS) finish

# restart from one stage without the dependency check, e.g. make do-place
do-%:
	$(ORFS) do-$*

# any other target of the stock flow, e.g. make flow-gui_place
flow-%:
	$(ORFS) $*

# continuous integration: through global placement, then the layout checks
ci-place:
	$(ORFS) $(RESULTS_DIR)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks
	@sed -n '/^ci_checks: reading/,/^ci_checks: end of constraints/p' $(LOG_DIR)/ci_checks.log \
		| grep -E '^\[(WARNING|ERROR) STA-' && exit 1 || true
	@grep -q '^ci_checks: pass$$' $(LOG_DIR)/ci_checks.log

# timing by path group and pictures of a stage, e.g. make report-3_place
report-%:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=report_$* REPORT_STAGE=$*
	mkdir -p $(IMAGES_DIR)
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(RESULTS_DIR)/$*.odb IMAGE_STEM=$(IMAGES_DIR)/$* \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/images.tcl RUN_LOG_NAME_STEM=images_$*

# hand-off views of one routed database, by default this checkout's own;
# HANDOFF_RESULTS may name another results folder, which is then used as it
# is. The kit has one set of extraction rules, so SS and FF share one SPEF.
HANDOFF_RESULTS ?= $(RESULTS_DIR)
# the generated views' headers name the run and the commit of the scripts
RUN_NAME ?= build
HANDOFF_SOURCE = run $(RUN_NAME) at commit $(shell git -C $(CURDIR) describe --always --dirty)
HANDOFF_RUN = $(ORFS) run LOG_DIR=$(HANDOFF_DIR)/logs HANDOFF_DIR=$(HANDOFF_DIR) \
	HANDOFF_RESULTS=$(HANDOFF_RESULTS) HANDOFF_SOURCE="$(HANDOFF_SOURCE)"

handoff: $(if $(filter $(RESULTS_DIR),$(HANDOFF_RESULTS)),final)
	mkdir -p $(HANDOFF_DIR)/work $(HANDOFF_DIR)/logs handoff
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_DIR)/selayar_pme.gds
	cp $(HANDOFF_RESULTS)/6_final.v $(HANDOFF_DIR)/selayar_pme.v
	cp $(HANDOFF_RESULTS)/scan_chains.txt $(HANDOFF_RESULTS)/scan_chain_order.txt $(HANDOFF_DIR)/
	cp $(HANDOFF_RESULTS)/6_final.spef $(HANDOFF_DIR)/selayar_pme_SS.spef
	ln -f $(HANDOFF_DIR)/selayar_pme_SS.spef $(HANDOFF_DIR)/selayar_pme_FF.spef
	for corner in slow fast; do \
		$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
			HANDOFF_CORNER=$$corner || exit 1; \
	done
	for mode in func shift capture; do \
		for step in write check; do \
			$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=sdc_$${mode}_$$step \
				HANDOFF_MODE=$$mode HANDOFF_STEP=$$step HANDOFF_SDC=$(CURDIR)/handoff/selayar_pme_$$mode.sdc || exit 1; \
		done; \
		cp handoff/selayar_pme_$$mode.sdc $(HANDOFF_DIR)/; \
	done
	PROJECT_DIR=$(CURDIR) PIN_ORDER_ODB=$(HANDOFF_RESULTS)/6_final.odb PIN_ORDER_TABLE=handoff/selayar_pme_pins.csv \
		HANDOFF_SOURCE="$(HANDOFF_SOURCE)" \
		openroad -no_splash -exit -no_init scripts/pin_order.tcl
	cp handoff/selayar_pme_pins.csv $(HANDOFF_DIR)/
	@cd $(HANDOFF_DIR) && { \
		echo "Hand-off views of selayar_pme"; \
		echo "database $(HANDOFF_RESULTS)/6_final.odb ($$(readlink -f $(HANDOFF_RESULTS)/6_final.odb), $$(date -u -r $(HANDOFF_RESULTS)/6_final.odb '+%Y-%m-%d %H:%M UTC'))"; \
		echo "scripts at commit $$(git -C $(CURDIR) describe --always --dirty)"; \
		echo; \
		printf '%s\n' \
			"selayar_pme.gds 6_final.gds" \
			"selayar_pme.lef flow/abstract.tcl on 6_final.odb" \
			"selayar_pme_SS.lib flow/abstract.tcl on 6_final.odb and 6_final.spef, SS, func" \
			"selayar_pme_FF.lib flow/abstract.tcl on 6_final.odb and 6_final.spef, FF, func" \
			"selayar_pme.v 6_final.v" \
			"selayar_pme_SS.spef 6_final.spef" \
			"selayar_pme_FF.spef 6_final.spef, the same file as SS" \
			"selayar_pme_func.sdc scripts/handoff_sdc.tcl on 6_final.odb" \
			"selayar_pme_shift.sdc scripts/handoff_sdc.tcl on 6_final.odb" \
			"selayar_pme_capture.sdc scripts/handoff_sdc.tcl on 6_final.odb" \
			"selayar_pme_pins.csv scripts/pin_order.tcl on 6_final.odb" \
			"scan_chains.txt scan_chains.txt" \
			"scan_chain_order.txt scan_chain_order.txt" \
		| while read view source; do \
			test -s $$view || { echo "missing view $$view" >&2; exit 1; }; \
			printf '%-26s %11d bytes  %s\n' $$view $$(stat -c %s $$view) "$$source"; \
		done; \
	} > manifest.txt
	cat $(HANDOFF_DIR)/manifest.txt

# the whole sign-off on the routed level, then the project's own scripts;
# each runs to its end and any failure fails the target. SIGNOFF_ARGS
# passes more options to the sign-off, e.g. --record.
SIGNOFF_ARGS ?=
signoff: final
	@status=0; \
	signoff run signoff/selayar_pme.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	python3 scripts/scan_shift_sim.py $(RESULTS_DIR)/6_final.odb --work $(CURDIR)/build/scan_sim_final || status=1; \
	TARGET_ODB=$(RESULTS_DIR)/6_final.odb openroad -exit -no_init scripts/check_targets.tcl || status=1; \
	tests/run_four_state.sh || status=1; \
	$(MAKE) --no-print-directory tag-path || status=1; \
	$(MAKE) --no-print-directory hold-cells || status=1; \
	exit $$status

# setup of the tag SRAM's read and compare at SS on the final database
# (a report; it fails only when it cannot be made)
tag-path:
	TAG_ODB=$(RESULTS_DIR)/6_final.odb TAG_SPEF=$(RESULTS_DIR)/6_final.spef \
	  openroad -exit -no_init flow/tag_path.tcl

# hold cells of the final database by kind (a report, as above)
hold-cells:
	HOLD_ODB=$(RESULTS_DIR)/6_final.odb openroad -exit -no_init flow/hold_cells.tcl

# clock arrivals of the final database at SS and FF for the integration
# notes (a report, as above)
clock-arrivals:
	for corner in slow fast; do \
	  ARRIVAL_ODB=$(RESULTS_DIR)/6_final.odb ARRIVAL_SPEF=$(RESULTS_DIR)/6_final.spef ARRIVAL_CORNER=$$corner \
	    openroad -exit -no_init flow/clock_arrivals.tcl || exit 1; \
	done

-include model/model.mk

ci:
	NUM_CORES=$(NUM_CORES) scripts/run_ci.sh

test: ci

clean:
	rm -rf $(WORK_HOME) $(HANDOFF_DIR)
