# Cordoba-FDB physical flow after placement: clock tree, repair, routing, fill and GDS

ifndef backend_makefile
backend_makefile := $(lastword $(MAKEFILE_LIST))

# Each stage runs in a make of its own, which is given this file as well, so that the stages also
# run where the file is named on the command line rather than included.
backend_make = -f $(firstword $(MAKEFILE_LIST)) -f $(backend_makefile)

ASAP7 = $(FLOW_HOME)/platforms/asap7

# The finish stage takes the closing ECO's slew round (eco4), or with FINISH_FROM=droute, eco2 or
# eco3 an earlier database.
FINISH_FROM ?= eco4
FINAL = $(BUILD)/final

# Stage inputs
BACKEND_COMMON = flow/backend.tcl $(COMMON)
CTS_INPUTS     = $(BUILD)/stitch.odb flow/cts.tcl scripts/clock_report.tcl $(BACKEND_COMMON)
REPAIR_INPUTS  = $(BUILD)/cts.odb flow/repair.tcl flow/shift_hold.tcl scripts/clock_report.tcl \
	$(SHIFT_SDC) $(BACKEND_COMMON)
GROUTE_INPUTS  = $(BUILD)/repair.odb flow/groute.tcl $(BACKEND_COMMON)
DROUTE_INPUTS  = $(BUILD)/groute.odb flow/droute.tcl $(BACKEND_COMMON)
ECO2_INPUTS    = $(BUILD)/droute.odb flow/extract.tcl flow/names.tcl flow/eco2.tcl $(BACKEND_COMMON)
ECO3_INPUTS    = $(BUILD)/eco2.odb flow/extract.tcl flow/names.tcl flow/eco3.tcl $(BACKEND_COMMON)
ECO4_INPUTS    = $(BUILD)/eco3.odb $(BUILD)/eco2.spef flow/names.tcl flow/eco4.tcl $(BACKEND_COMMON)
FINISH_INPUTS  = $(BUILD)/$(FINISH_FROM).odb flow/names.tcl flow/finish.tcl flow/route_report.tcl flow/route_image.tcl \
	scripts/clock_report.tcl $(BACKEND_COMMON)

# GDS: the platform's layer map (in its KLayout technology) and the cells' own layouts
GDS_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(ASAP7)/lef/fakeram7_256x256.lef $(ASAP7)/lef/fakeram_256x128.lef
GDS_CELLS = $(foreach vt,R L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# $(call clock_report,database,corner[,spef]): insertion delay and skew per cluster, one corner a session
define clock_report
@CLOCK_ODB=$(1) FLOW_CORNERS=$(2) $(if $(3),CLOCK_SPEF=$(3)) BUILD_DIR=$(BUILD) $(OPENROAD) scripts/clock_report.tcl \
	> $(LOGS)/clock_$(basename $(notdir $(1)))_$(2).log 2>&1 \
	|| { tail -30 $(LOGS)/clock_$(basename $(notdir $(1)))_$(2).log; exit 1; }
endef

.PHONY: cts repair groute droute eco2 eco3 eco4 finish

cts: stitch
	$(call staged,cts,$(CTS_INPUTS),$(backend_make) run-cts)

repair: cts
	$(call staged,repair,$(REPAIR_INPUTS),$(backend_make) run-repair)

groute: repair
	$(call staged,groute,$(GROUTE_INPUTS),$(backend_make) run-groute)

# Detailed routing runs at a fixed 8 threads, since its result depends on the thread count.
ROUTE_THREADS := 8

droute: groute
	$(call staged,droute,$(DROUTE_INPUTS),$(backend_make) THREADS=$(ROUTE_THREADS) run-droute)

eco2: droute
	$(call staged,eco2,$(ECO2_INPUTS),$(backend_make) THREADS=$(ROUTE_THREADS) run-eco2)

eco3: eco2
	$(call staged,eco3,$(ECO3_INPUTS),$(backend_make) run-eco3)

eco4: eco3
	$(call staged,eco4,$(ECO4_INPUTS),$(backend_make) THREADS=$(ROUTE_THREADS) run-eco4)

finish: $(FINISH_FROM)
	$(call staged,finish,$(FINISH_INPUTS),$(backend_make) run-finish,$(FINISH_FROM))

.PHONY: run-cts run-repair run-groute run-droute run-eco2 run-eco3 run-eco4 run-finish

# The tree is built and balanced with the slow corner alone, since with both corners loaded an
# arrival mixes them.
run-cts: export FLOW_CORNERS = ss
run-cts:
	$(call openroad_stage,cts,cts.tcl)
	$(call clock_report,cts.odb,ss)
	$(call clock_report,cts.odb,ff)

run-repair:
	$(call openroad_stage,repair,repair.tcl)
	$(call openroad_stage,shift_hold,shift_hold.tcl)
	$(call clock_report,repair.odb,ss)
	$(call clock_report,repair.odb,ff)
	@cat $(BUILD)/reports/tree.txt $(BUILD)/reports/repair.txt $(BUILD)/reports/shift.txt

run-groute:
	$(call openroad_stage,groute,groute.tcl)
	@cat $(BUILD)/reports/groute.txt

run-droute:
	$(call openroad_stage,droute,droute.tcl)
	@cat $(BUILD)/reports/droute.txt

# Closing ECO on the extracted routed database: a repair round rerouted incrementally, then a round
# of threshold-voltage swaps without routing
run-eco2: export EXTRACT_DB = droute
run-eco2: export ECO_SOURCE = droute
# A route that stops on DRT-1231 stops the session, so the round runs once more in a new one, with
# the pins from the router's messages rerouted (flow/eco2.tcl). The list is kept while the detailed
# route it was found on stays, so that a later run of the round starts with those pins.
run-eco2:
	$(call openroad_stage,extract_droute,extract.tcl)
	@if ! cmp -s $(BUILD)/droute.stamp $(BUILD)/reports/eco2_access.route; then \
		rm -f $(BUILD)/reports/eco2_access.txt; \
	fi
	@cp $(BUILD)/droute.stamp $(BUILD)/reports/eco2_access.route
	@for attempt in 1 2; do \
		echo "eco2: running flow/eco2.tcl, attempt $$attempt"; start=$$SECONDS; \
		if BUILD_DIR=$(BUILD) $(OPENROAD) flow/eco2.tcl > $(LOGS)/eco2.log 2>&1; then \
			echo "eco2 $$((SECONDS - start)) s" | tee -a $(LOGS)/times.txt; break; \
		fi; \
		cp $(LOGS)/eco2.log $(LOGS)/eco2_attempt$$attempt.log; \
		sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(LOGS)/eco2.log \
			>> $(BUILD)/reports/eco2_access.txt; \
		if [ $$attempt -eq 2 ] || ! grep -q '^\[ERROR DRT-1231\]' $(LOGS)/eco2.log; then \
			tail -30 $(LOGS)/eco2.log; echo "eco2: failed, see $(LOGS)/eco2.log"; exit 1; \
		fi; \
		echo "eco2: lost access points: $$(cat $(BUILD)/reports/eco2_access.txt)"; \
	done
	@cat $(BUILD)/reports/eco2_before.txt $(BUILD)/reports/eco2.txt

run-eco3: export EXTRACT_DB = eco2
run-eco3:
	$(call openroad_stage,extract_eco2,extract.tcl)
	$(call openroad_stage,eco3,eco3.tcl)
	@cat $(BUILD)/reports/eco3.txt

# Slew round, with the TT corner for the clock pins' limit
run-eco4: export FLOW_CORNERS = ss ff tt
run-eco4:
	$(call openroad_stage,eco4,eco4.tcl)
	@cat $(BUILD)/reports/eco4_before.txt $(BUILD)/reports/eco4.txt

# Final database, GDS, then the routed reports at 925.9 ps and at the B0 period of 888.8 ps
run-finish: export FINISH_DB = $(FINISH_FROM)
run-finish:
	@rm -rf $(FINAL)
	$(call openroad_stage,finish,finish.tcl)
	@echo "finish: streaming $(FINAL)/6_final.gds"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
		--output $(FINAL)/6_final.lyt --lef-files $(GDS_LEFS) --reference-dir $(FINAL) \
		> $(LOGS)/gds.log 2>&1 || { tail -30 $(LOGS)/gds.log; exit 1; }
	@GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=cordoba_fdb -rd in_def=$(FINAL)/6_final.def \
		-rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=$(FINAL)/6_final.gds \
		-rd tech_file=$(FINAL)/6_final.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
		>> $(LOGS)/gds.log 2>&1 || { tail -30 $(LOGS)/gds.log; exit 1; }
	@BUILD_DIR=$(BUILD) $(OPENROAD) flow/route_report.tcl > $(LOGS)/route_925.9.log 2>&1 \
		|| { tail -30 $(LOGS)/route_925.9.log; exit 1; }
	@CORE_PERIOD=888.8 BUILD_DIR=$(BUILD) $(OPENROAD) flow/route_report.tcl > $(LOGS)/route_888.8.log 2>&1 \
		|| { tail -30 $(LOGS)/route_888.8.log; exit 1; }
	$(call clock_report,final/6_final.odb,ss,$(FINAL)/6_final.spef)
	$(call clock_report,final/6_final.odb,ff,$(FINAL)/6_final.spef)
	@BUILD_DIR=$(BUILD) QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit flow/route_image.tcl \
		> $(LOGS)/route_image.log 2>&1 || { tail -30 $(LOGS)/route_image.log; exit 1; }
	@cat $(BUILD)/reports/route_925.9.txt
	@sed -n '/^routed/,/^hold ff/p;/by stage/,$$p' $(BUILD)/reports/route_888.8.txt

endif
