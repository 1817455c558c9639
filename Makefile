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

.PHONY: all synth floorplan place cts route final signoff test ci ci-place handoff clean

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

# hand-off views, the timing views each from a session of its own
handoff: final
	mkdir -p $(HANDOFF_DIR)
	cp $(RESULTS_DIR)/6_final.gds $(HANDOFF_DIR)/selayar_pme.gds
	cp $(RESULTS_DIR)/6_final.v $(HANDOFF_DIR)/selayar_pme.v
	cp $(RESULTS_DIR)/6_final.spef $(HANDOFF_DIR)/selayar_pme.spef
	rm -rf $(HANDOFF_DIR)/constraints
	cp -r constraints $(HANDOFF_DIR)/constraints
	cp $(RESULTS_DIR)/scan_chains.txt $(RESULTS_DIR)/scan_chain_order.txt $(HANDOFF_DIR)/
	for corner in slow fast; do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
			CORNERS=$$corner HANDOFF_DIR=$(HANDOFF_DIR) || exit 1; \
	done

# the whole sign-off on the routed level, then the project's own scripts;
# each runs to its end and any failure fails the target
signoff: final
	@status=0; \
	signoff run signoff/selayar_pme.toml -j $(NUM_CORES) || status=1; \
	python3 scripts/scan_shift_sim.py $(RESULTS_DIR)/6_final.odb --work $(CURDIR)/build/scan_sim_final || status=1; \
	TARGET_ODB=$(RESULTS_DIR)/6_final.odb openroad -exit -no_init scripts/check_targets.tcl || status=1; \
	tests/run_four_state.sh || status=1; \
	exit $$status

-include model/model.mk

ci:
	NUM_CORES=$(NUM_CORES) scripts/run_ci.sh

test: ci

clean:
	rm -rf $(WORK_HOME) $(HANDOFF_DIR)
