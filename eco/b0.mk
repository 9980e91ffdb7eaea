# Revision B0: timing ECO rounds on a copy of A0's final database, then B0's final views

B0_BUILD  := build/cordoba_fdb_b0
B0_FINAL  := $(B0_BUILD)/final
B0_LOGS   := $(B0_BUILD)/logs
B0_ROUNDS := round1 round2
B0_PERIOD := 888.8

.PHONY: b0 b0-rounds b0-equiv b0-equiv-case b0-signoff b0-cases

b0: finish
	@$(MAKE) --no-print-directory b0-rounds

# The rounds alone, from the A0 database that the build holds now
b0-rounds: export CORE_PERIOD = $(B0_PERIOD)
b0-rounds: export B0_LAST = $(lastword $(B0_ROUNDS))
b0-rounds:
	@rm -rf $(B0_BUILD)
	@mkdir -p $(B0_LOGS)
	@cp $(BUILD)/final/6_final.odb $(B0_BUILD)/a0.odb
	@cp $(BUILD)/final/6_final.spef $(B0_BUILD)/a0.spef
	@for step in $(B0_ROUNDS) finish; do \
		echo "b0: running eco/$$step.tcl"; start=$$SECONDS; \
		BUILD_DIR=$(B0_BUILD) $(OPENROAD) eco/$$step.tcl > $(B0_LOGS)/$$step.log 2>&1 \
			|| { tail -30 $(B0_LOGS)/$$step.log; echo "b0: $$step failed, see $(B0_LOGS)/$$step.log"; exit 1; }; \
		echo "$$step $$((SECONDS - start)) s" | tee -a $(B0_LOGS)/times.txt; \
	done
	@echo "b0: streaming $(B0_FINAL)/6_final.gds"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
		--output $(B0_FINAL)/6_final.lyt --lef-files $(GDS_LEFS) --reference-dir $(B0_FINAL) \
		> $(B0_LOGS)/gds.log 2>&1 || { tail -30 $(B0_LOGS)/gds.log; exit 1; }
	@GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=cordoba_fdb -rd in_def=$(B0_FINAL)/6_final.def \
		-rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=$(B0_FINAL)/6_final.gds \
		-rd tech_file=$(B0_FINAL)/6_final.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
		>> $(B0_LOGS)/gds.log 2>&1 || { tail -30 $(B0_LOGS)/gds.log; exit 1; }
	@grep -h "" $(B0_BUILD)/reports/round1_before.txt $(foreach round,$(B0_ROUNDS),$(B0_BUILD)/reports/$(round).txt) \
		$(B0_BUILD)/reports/b0_final.txt

# Sign-off's equivalence, freeze, placement and slack checks and touched share on each round's own database
# --only picks no single goal, so report.json is read and only the bench's three goals may go unmeasured
B0_EQUIV_ROUNDS ?= $(B0_ROUNDS)
B0_BENCH_GOALS  := bench_lookups_per_kcycle bench_max_latency_cycles bench_max_repair_cycles
B0_EQUIV_PASSED := ([.checks.equiv, .checks.frozen, .checks.placement, .checks.slack] | all(.status == "pass"))
B0_EQUIV_PASSED += and (.checks.goals.items | any(.name == "eco_touched_pct" and .status == "pass"))
B0_EQUIV_PASSED += and (.checks.goals.items | all(.status == "pass" or (.name as $$goal | .status == "error"
B0_EQUIV_PASSED += and ($$bench | split(" ") | index($$goal)) and (.text | startswith("this run measured no figure " + $$goal)))))

b0-equiv:
	@mkdir -p build/signoff
	@status=0; for round in $(B0_EQUIV_ROUNDS); do \
		out=build/signoff/cordoba_fdb_b0_$$(echo $$round | tr / _); \
		signoff run signoff/cordoba_fdb_b0.toml -j 4 --only equiv,frozen,placement,slack,goals \
			-D database=$$round --out $$out > $$out.log 2>&1; code=$$?; \
		echo "$$round:"; grep "^PASS\|^FAIL\|^ERROR\|^N/A\|^ *fail\|^ *error\|^figures\|^SIGNOFF" $$out.log | cut -c1-200; \
		if [ $$code -le 1 ] && jq -e --arg bench "$(B0_BENCH_GOALS)" '$(B0_EQUIV_PASSED)' $$out/report.json > /dev/null; then \
			echo "$$round: equiv, frozen, placement, slack and eco_touched_pct passed"; \
		else \
			echo "$$round: failed (signoff exit $$code), see $$out/report.json"; status=1; \
		fi; \
	done; exit $$status

# Bad-input cases for b0-equiv: each script under tests/cases/b0_equiv damages a copy of round one's
# database, and b0-equiv must fail on it with the line that the script's first line expects.
B0_EQUIV_CASES := $(wildcard tests/cases/b0_equiv/*.tcl)
b0-equiv-case:
	@status=0; for case in $(B0_EQUIV_CASES); do \
		name=$$(basename $$case .tcl); mkdir -p $(B0_BUILD)/equiv_cases; \
		CASE_INPUT=$(B0_BUILD)/round1.odb CASE_OUTPUT=$(B0_BUILD)/equiv_cases/$$name.odb \
			$(OPENROAD) $$case > $(B0_BUILD)/equiv_cases/$$name.log 2>&1 \
			|| { tail -20 $(B0_BUILD)/equiv_cases/$$name.log; status=1; continue; }; \
		grep "^case:" $(B0_BUILD)/equiv_cases/$$name.log; \
		$(MAKE) --no-print-directory b0-equiv B0_EQUIV_ROUNDS=equiv_cases/$$name; code=$$?; \
		expect=$$(sed -n 's/^# expect: //p' $$case); \
		echo "== $$case, b0-equiv exit $$code"; \
		if [ $$code -eq 0 ] || ! grep -q "$$expect" build/signoff/cordoba_fdb_b0_equiv_cases_$$name.log; then \
			echo "   expected b0-equiv to fail with '$$expect'"; status=1; \
		fi; \
	done; exit $$status

# The whole sign-off of B0, and the own SLVT check of its final database. SIGNOFF_FLAGS=--record
# renews B0's rows of runs/signoff.csv.
b0-signoff:
	@mkdir -p build/signoff
	@CHECK_ONLY=slvt CHECK_ODB=$(B0_FINAL)/6_final.odb BUILD_DIR=$(BUILD) $(OPENROAD) scripts/check_design.tcl \
		> $(B0_LOGS)/check_slvt.log 2>&1; status=$$?; grep "^check" $(B0_LOGS)/check_slvt.log; \
	signoff run signoff/cordoba_fdb_b0.toml -j 4 --out build/signoff/cordoba_fdb_b0 $(SIGNOFF_FLAGS) 2>&1 \
		| tee build/signoff/cordoba_fdb_b0.log | tail -40 || status=1; exit $$status

# The rounds' guard against bad inputs: each case under tests/cases/eco_b0 must stop round one with
# the message that its first line expects.
B0_CASES := $(wildcard tests/cases/eco_b0/*.tcl)
b0-cases: export CORE_PERIOD = $(B0_PERIOD)
b0-cases:
	@status=0; for case in $(B0_CASES); do \
		name=$$(basename $$case .tcl); folder=$(B0_BUILD)/cases/$$name; \
		rm -rf $$folder; mkdir -p $$folder; \
		ln -s $(CURDIR)/$(B0_BUILD)/a0.odb $(CURDIR)/$(B0_BUILD)/a0.spef $$folder/; \
		ECO_CASE=$$case BUILD_DIR=$$folder $(OPENROAD) eco/round1.tcl > $$folder/round1.log 2>&1; code=$$?; \
		expect=$$(sed -n 's/^# expect: //p' $$case); \
		echo "== $$case, exit $$code"; grep "^case:\|^Error" $$folder/round1.log; \
		if [ $$code -eq 0 ] || ! grep -q "round1 $$expect" $$folder/round1.log; then \
			echo "   expected round one to stop with '$$expect'"; status=1; \
		fi; \
	done; exit $$status
