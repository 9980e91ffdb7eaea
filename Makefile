# Cordoba-FDB physical flow through placement

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD   ?= build/cordoba_fdb
THREADS ?= 4
LOGS    := $(BUILD)/logs

OPENROAD := openroad -exit -no_splash -threads $(THREADS)
ORFS_WORK := $(BUILD)/orfs
ORFS_VARIANT := a0
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/cordoba_fdb/$(ORFS_VARIANT)

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS itself, so the list goes on the command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=$(ORFS_VARIANT) DONT_USE_CELLS='$(DONT_USE)'

RTL_FILES ?= $(sort $(wildcard $(CURDIR)/rtl/*.sv))
export RTL_FILES
FUNC_SDC  := constraints/cordoba_fdb_func.sdc
SHIFT_SDC := constraints/cordoba_fdb_shift.sdc
COMMON    := flow/load.tcl $(FUNC_SDC)

# Stage inputs
SYNTH_INPUTS     := $(RTL_FILES) flow/config.mk $(FUNC_SDC)
FLOORPLAN_INPUTS := $(BUILD)/synth/1_synth.odb flow/floorplan.tcl flow/pin_order.cfg $(COMMON)
PDN_INPUTS       := $(BUILD)/floorplan.odb flow/pdn.tcl $(COMMON)
SCAN_INPUTS      := $(BUILD)/pdn.odb flow/scan.tcl $(COMMON)
PLACE_INPUTS     := $(BUILD)/scan.odb flow/place.tcl $(COMMON)
STITCH_INPUTS    := $(BUILD)/place.odb flow/stitch.tcl $(COMMON)
REPORT_INPUTS    := $(BUILD)/stitch.odb flow/report.tcl flow/image.tcl $(COMMON)

# $(call digest,inputs,extra text): the hash of the inputs' contents and of the extra text
digest = { cat $(1) | sha256sum; echo '$(2)'; } | sha256sum | cut -d' ' -f1

# $(call staged,name,inputs,target,extra text): run make TARGET unless the stage's stamp holds the
# hash of its inputs' contents, whatever the files' dates. The hash is taken before the stage runs,
# so an input edited meanwhile makes it run again.
define staged
@digest=$$($(call digest,$(2),$(4))); \
if [ -f $(BUILD)/$(1).stamp ] && [ "$$digest" = "$$(cat $(BUILD)/$(1).stamp)" ]; then \
	echo "$(1): up to date"; \
else \
	$(MAKE) --no-print-directory $(3) && echo "$$digest" > $(BUILD)/$(1).stamp; \
fi
endef

# $(call openroad_stage,name,script): run one stage, log it and note its time
define openroad_stage
@mkdir -p $(LOGS)
@echo "$(1): running flow/$(2)"
@start=$$SECONDS; \
if ! BUILD_DIR=$(BUILD) $(OPENROAD) flow/$(2) > $(LOGS)/$(1).log 2>&1; then \
	tail -30 $(LOGS)/$(1).log; echo "$(1): failed, see $(LOGS)/$(1).log"; exit 1; \
fi; \
echo "$(1) $$((SECONDS - start)) s" | tee -a $(LOGS)/times.txt
endef

.PHONY: ci ci-function xcheck bench-slots scan-shift synth floorplan pdn scan place stitch report-place ci-flow check-design clean-flow

# The test command of continuous integration. Every part runs, and the last line counts them.
CI_PARTS := ci-function ci-flow xcheck bench-slots scan-shift
ci:
	@passed=0; failed=0; \
	for part in $(CI_PARTS); do \
		if $(MAKE) --no-print-directory $$part; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "ci: $$part failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# RTL, testbench, coverage and mutants, judged by sign-off
ci-function:
	signoff run signoff/cordoba_fdb.toml -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/function

synth:
	$(call staged,synth,$(SYNTH_INPUTS),run-synth,$(DONT_USE))

floorplan: synth
	$(call staged,floorplan,$(FLOORPLAN_INPUTS),run-floorplan)

pdn: floorplan
	$(call staged,pdn,$(PDN_INPUTS),run-pdn)

scan: pdn
	$(call staged,scan,$(SCAN_INPUTS),run-scan)

place: scan
	$(call staged,place,$(PLACE_INPUTS),run-place)

stitch: place
	$(call staged,stitch,$(STITCH_INPUTS),run-stitch)

report-place: stitch
	$(call staged,report,$(REPORT_INPUTS),run-report)

.PHONY: run-synth run-floorplan run-pdn run-scan run-place run-stitch run-report
run-synth:
	@mkdir -p $(LOGS) $(BUILD)/synth
	@rm -rf $(ORFS_RESULTS)
	@echo "synth: running ORFS synthesis"
	@start=$$SECONDS; \
	if ! $(ORFS) synth > $(LOGS)/synth.log 2>&1; then tail -30 $(LOGS)/synth.log; exit 1; fi; \
	echo "synth $$((SECONDS - start)) s" | tee -a $(LOGS)/times.txt
	@cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/synth/1_synth.v
	@cp $(ORFS_RESULTS)/1_synth.odb $(BUILD)/synth/1_synth.odb
run-floorplan:
	$(call openroad_stage,floorplan,floorplan.tcl)
run-pdn:
	$(call openroad_stage,pdn,pdn.tcl)
run-scan:
	$(call openroad_stage,scan,scan.tcl)
run-place:
	$(call openroad_stage,place,place.tcl)
run-stitch:
	$(call openroad_stage,stitch,stitch.tcl)

# Reports at 925.9 ps, then setup again at the B0 period of 888.8 ps, then the layout picture
run-report:
	$(call openroad_stage,report,report.tcl)
	@CORE_PERIOD=888.8 BUILD_DIR=$(BUILD) $(OPENROAD) flow/report.tcl > $(LOGS)/report_888.8.log 2>&1 \
		|| { tail -30 $(LOGS)/report_888.8.log; exit 1; }
	@BUILD_DIR=$(BUILD) QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit flow/image.tcl \
		> $(LOGS)/image.log 2>&1 || { tail -30 $(LOGS)/image.log; exit 1; }
	@grep -h "period\|setup ss\|hold ff\|utilization\|slvt" $(BUILD)/reports/place_925.9.txt $(BUILD)/reports/place_888.8.txt

# Own checks of the placed design against its constraint, floorplan and scan targets
check-design: stitch
	@mkdir -p $(LOGS)
	@for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
		FLOW_SDC=$$sdc CHECK_ODB=$(BUILD)/stitch.odb BUILD_DIR=$(BUILD) $(OPENROAD) scripts/check_constraints.tcl \
			> $(LOGS)/check_$$(basename $$sdc .sdc).log 2>&1; status=$$?; \
		grep -A20 "^check" $(LOGS)/check_$$(basename $$sdc .sdc).log; [ $$status -eq 0 ] || exit 1; \
	done
	@CHECK_ODB=$(BUILD)/stitch.odb BUILD_DIR=$(BUILD) $(OPENROAD) scripts/check_design.tcl \
		> $(LOGS)/check_design.log 2>&1; status=$$?; \
		grep -A10 "^check\|^FAIL\|^warning" $(LOGS)/check_design.log | grep -v "^--\|^\[INFO"; exit $$status

ci-flow: stitch check-design
	@echo "signoff: early checks on $(BUILD)/stitch.odb"
	@signoff run signoff/cordoba_fdb.toml --early $(BUILD)/stitch.odb > $(LOGS)/signoff_early.log 2>&1; \
		status=$$?; tail -5 $(LOGS)/signoff_early.log; exit $$status

clean-flow:
	rm -rf $(BUILD)

# Four-state power-up reset simulation of the RTL
xcheck:
	scripts/xcheck.sh

# The testbench with four slots a bucket, which the RTL accepts but the block does not build
bench-slots:
	scripts/bench_slots.sh -s 4

# Scan shift through every chain of the stitched design
scan-shift: stitch
	scripts/scan_shift.sh $(BUILD)/stitch.odb

# Clock tree, repair, routing, fill and GDS
include flow/backend.mk

# Hand-off views
# $(call write_views,build folder,revision,core_clk period): netlist, abstract and timing model
# at SS and at FF, each corner in an OpenROAD session of its own, and the SDC of each mode at the
# revision's period. GDS and SPEF are the final database's own. ASAP7 has one set of extraction
# rules, so the SS and FF parasitics are the same extraction.
define write_views
@mkdir -p $(1)/views $(1)/logs
@for corner in ss ff; do \
	echo "views $(2): timing model at $$corner"; \
	CORE_PERIOD=$(3) FLOW_CORNERS=$$corner VIEWS_KIND=model VIEWS_REVISION=$(2) BUILD_DIR=$(1) \
		$(OPENROAD) flow/views.tcl > $(1)/logs/views_$$corner.log 2>&1 \
		|| { tail -30 $(1)/logs/views_$$corner.log; exit 1; }; \
done
@for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
	mode=$$(basename $$sdc .sdc); mode=$${mode#cordoba_fdb_}; echo "views $(2): $$mode constraints"; \
	CORE_PERIOD=$(3) FLOW_SDC=$$sdc VIEWS_KIND=sdc VIEWS_REVISION=$(2) BUILD_DIR=$(1) \
		$(OPENROAD) flow/views.tcl > $(1)/logs/views_$$mode.log 2>&1 \
		|| { tail -30 $(1)/logs/views_$$mode.log; exit 1; }; \
done
@cp $(1)/final/6_final.gds $(1)/views/cordoba_fdb.gds
@cp $(1)/final/6_final.odb $(1)/views/cordoba_fdb.odb
@for corner in ss ff; do cp $(1)/final/6_final.spef $(1)/views/cordoba_fdb_$$corner.spef; done
@ls $(1)/views
endef

B0_BUILD ?= build/cordoba_fdb_b0

.PHONY: views views-b0
views: finish
	$(call write_views,$(BUILD),a0,925.9)

views-b0: b0
	$(call write_views,$(B0_BUILD),b0,888.8)

# Flat timing from the views alone (netlist, SPEF and the written SDC), one corner a session
define views_timing
@for corner in ss ff; do \
	TIMING_VIEWS=$(1)/views FLOW_CORNERS=$$corner BUILD_DIR=$(1) $(OPENROAD) scripts/views_timing.tcl \
		> $(1)/logs/views_timing_$$corner.log 2>&1 || { tail -30 $(1)/logs/views_timing_$$corner.log; exit 1; }; \
	grep "^views timing" $(1)/logs/views_timing_$$corner.log; \
done
endef

.PHONY: views-timing views-timing-b0
views-timing:
	$(call views_timing,$(BUILD))

views-timing-b0:
	$(call views_timing,$(B0_BUILD))

# The flat timing script on a two-flop netlist at a 20 ps clock, which must fail
.PHONY: views-timing-case
views-timing-case:
	@mkdir -p $(LOGS)
	@TIMING_VIEWS=tests/cases/views_timing FLOW_CORNERS=ss BUILD_DIR=$(BUILD) $(OPENROAD) scripts/views_timing.tcl \
		> $(LOGS)/views_timing_case.log 2>&1; code=$$?; \
	grep "^views timing\|^Error" $(LOGS)/views_timing_case.log; echo "views timing case: exit $$code"; \
	[ $$code -ne 0 ] && grep -q "^views timing ss setup .*FAIL" $(LOGS)/views_timing_case.log

# Integration load test
# $(call integration_load,build folder,revision,core_clk period): the views in an empty top, one corner
# a session. Views older than the final database fail, since they would test another layout.
define integration_load
@status=0; \
for view in cordoba_fdb.lef cordoba_fdb_ss.lib cordoba_fdb_ff.lib cordoba_fdb_ss_arrival.txt cordoba_fdb_ff_arrival.txt \
		cordoba_fdb_func_ports.txt; do \
	if [ ! $(1)/views/$$view -nt $(1)/final/6_final.odb ]; then \
		echo "FAIL $(1)/views/$$view is missing or older than the final database"; status=1; \
	fi; \
done; \
[ $$status -eq 0 ] || exit 1; \
for corner in ss ff; do \
	LOAD_VIEWS=$(1)/views LOAD_REVISION=$(2) LOAD_CORNER=$$corner LOAD_PERIOD=$(3) \
		$(OPENROAD) scripts/integration_load.tcl > $(1)/logs/integration_load_$$corner.log 2>&1 || status=1; \
	grep -h "^placed\|^ports\|^revision\|^slack\|^FAIL\|^integration load\|^Error" $(1)/logs/integration_load_$$corner.log; \
	grep -q "^integration load $(2) $$corner: PASS" $(1)/logs/integration_load_$$corner.log || status=1; \
done; \
exit $$status
endef

.PHONY: integration-load integration-load-b0 integration-load-cases
integration-load:
	$(call integration_load,$(BUILD),a0,925.9)

integration-load-b0:
	$(call integration_load,$(B0_BUILD),b0,888.8)

# The load test on damaged copies of A0's views, which must fail
integration-load-cases:
	scripts/test_integration_load.sh $(BUILD)/views a0 925.9

# The whole sign-off of A0 from a clean checkout, with the project's own checks of the final
# design. Every part runs. A part that fails counts as open only when every own check that it
# failed stands in signoff/pending and it printed no error. Any other failed part, or a run without
# SIGNOFF PASS or OPEN from the command, makes the target fail.
SIGNOFF_PARTS := signoff-scan-shift xcheck signoff-design signoff-clock signoff-repair signoff-run
.PHONY: signoff $(SIGNOFF_PARTS)
signoff: finish views
	@rm -f $(LOGS)/signoff_parts.log build/signoff/cordoba_fdb.log; mkdir -p $(LOGS); \
	failed=""; open=""; \
	for part in $(SIGNOFF_PARTS); do \
		$(MAKE) --no-print-directory $$part > $(LOGS)/$$part.log 2>&1; code=$$?; \
		cat $(LOGS)/$$part.log | tee -a $(LOGS)/signoff_parts.log; \
		[ $$code -eq 0 ] && continue; \
		checks=$$(sed -n 's/^check \([a-z_]*\).*FAIL.*/\1/p' $(LOGS)/$$part.log | sort -u); \
		verdict=open; \
		[ -n "$$checks" ] || verdict=failed; \
		! grep -q "^Error\|^ERROR\|^\[ERROR" $(LOGS)/$$part.log || verdict=failed; \
		for check in $$checks; do \
			if grep -q "^$$check " signoff/pending; then open="$$open $$check"; \
			else echo "signoff: own check $$check failed and is not pending"; verdict=failed; fi; \
		done; \
		[ $$verdict = open ] || failed="$$failed $$part"; \
	done; \
	echo "signoff: own checks open:$${open:- none}"; \
	echo "signoff: parts that failed:$${failed:- none}"; \
	verdict=$$(grep "^SIGNOFF" build/signoff/cordoba_fdb.log 2>/dev/null); \
	echo "$${verdict:-signoff: no verdict}"; \
	[ -z "$$failed" ] && echo "$$verdict" | grep -q "^SIGNOFF \(PASS\|OPEN\)"

signoff-scan-shift:
	scripts/scan_shift.sh -c $(BUILD)/chains.txt $(BUILD)/final/6_final.odb

signoff-design:
	@CHECK_ODB=$(BUILD)/final/6_final.odb BUILD_DIR=$(BUILD) $(OPENROAD) scripts/check_design.tcl \
		> $(LOGS)/check_final.log 2>&1; status=$$?; grep -A10 "^check" $(LOGS)/check_final.log; exit $$status

signoff-clock:
	@status=0; for corner in ss ff; do \
		CLOCK_REPORT=$(BUILD)/reports/clock_6_final_$$corner.txt $(OPENROAD) scripts/check_clock.tcl \
			> $(LOGS)/check_clock_$$corner.log 2>&1 || status=1; \
		echo "$$corner:"; grep -A3 "^check\|rror" $(LOGS)/check_clock_$$corner.log; \
	done; exit $$status

# The repair limit under row read-backs of one group memory, a listed miss
.PHONY: repair-readback
signoff-repair repair-readback:
	scripts/repair_readback.sh

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures
signoff-run:
	@mkdir -p build/signoff
	signoff run signoff/cordoba_fdb.toml --out build/signoff/cordoba_fdb $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff/cordoba_fdb.log | tail -40

# Supply feed points for the [power] table of the sign-off configuration
.PHONY: feed-points
feed-points: pdn
	@FEED_ODB=$(BUILD)/pdn.odb $(OPENROAD) scripts/feed_points.tcl | sed -n '/^sources\./,/^\]/p'

# Routed wires across each channel's mouth, from which the channel widths are set
.PHONY: channel-usage
channel-usage: finish
	@python3 scripts/channel_usage.py $(BUILD)/final/6_final.def

# Hold-repair cells of a stage's database by launching and capturing unit (HOLD_STAGE=groute, say)
HOLD_STAGE ?= final/6_final
.PHONY: hold-cells
hold-cells:
	@HOLD_ODB=$(BUILD)/$(HOLD_STAGE).odb $(OPENROAD) scripts/hold_cells.tcl | sed -n '/^hold cells/,$$p'

# Revision B0
include eco/b0.mk
