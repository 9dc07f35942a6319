# CI checks, run by 'make ci' (the README's test command)
SIGNOFF_JOBS ?= 4
CI_OUT := build/ci
FUNCTION_CHECKS := lock,design,bench,coverage

# own_check NAME COMMAND: run a check of the project's own, leaving NAME.result and NAME.log
own_check = touch $(CI_OUT)/$(1).started; \
  if $(2) > $(CI_OUT)/$(1).log 2>&1; then echo "$(1) PASS" > $(CI_OUT)/$(1).result; \
  else echo "$(1) FAIL" > $(CI_OUT)/$(1).result; tail -n 20 $(CI_OUT)/$(1).log; false; fi

# signoff_check NAME CONFIG ARGS: a sign-off run into its own folder
signoff_check = touch $(CI_OUT)/$(1).started; signoff run $(2) -j $(SIGNOFF_JOBS) --out $(CI_OUT)/$(1) $(3)

.PHONY: ci ci-lane-bench ci-top-bench ci-lane-mutants ci-top-mutants ci-lane-flow ci-top-flow ci-own ci-cases

# Four steps at a time, the longest first: the top's mutants, then the two
# flows and the lane's mutants. The short ones fill the slots as they free up.
ci:
	rm -rf $(CI_OUT) && mkdir -p $(CI_OUT)
	signoff lock
	signoff validate signoff/fte_top_taps.toml
	$(MAKE) -k -j 4 ci-top-mutants ci-lane-flow ci-top-flow ci-lane-mutants ci-top-bench ci-lane-bench ci-own; status=$$?; \
	  python3 scripts/ci_summary.py $(CI_OUT) && exit $$status

# lock, design, bench and coverage, and the mutants, at each level
ci-lane-bench:
	$(call signoff_check,lane_bench,signoff/fte_lane.toml,--only $(FUNCTION_CHECKS))

ci-top-bench:
	$(call signoff_check,top_bench,signoff/fte_top.toml,--only $(FUNCTION_CHECKS))

ci-lane-mutants:
	$(call signoff_check,lane_mutants,signoff/fte_lane.toml,--only mutants)

ci-top-mutants:
	$(call signoff_check,top_mutants,signoff/fte_top.toml,--only mutants)

# the lane through global placement, held to the floorplan and scan targets
# and to its constraints, and the floorplan check seen to fail on planted faults
ci-lane-flow:
	$(call own_check,lane_global,$(MAKE) ci-place)
	$(call own_check,lane_floorplan_check,env DESIGN=fte_lane openroad -no_init -no_splash -exit scripts/check_floorplan.tcl)
	$(call signoff_check,lane_early,signoff/fte_lane.toml,--early build/fte_lane/global.odb)
	$(call own_check,floorplan_faults,bash tests/faults/floorplan_faults.sh)

# the top's synthesized netlist against its constraints
ci-top-flow:
	$(call own_check,top_synth,$(MAKE) top-synth)
	$(call signoff_check,top_early,signoff/fte_top.toml,--early build/fte_top/synth.v)

# the model against its Python reference, the test cases against their
# generators, the four-state reset check, the peak divider's proof and the
# strict antenna check on drawn faults
ci-own:
	$(call own_check,model_check,python3 tests/cases/check_model.py)
	$(call own_check,test_cases,$(MAKE) --no-print-directory ci-cases)
	$(call own_check,four_state,bash tests/four_state/run.sh)
	$(call own_check,peak_divider,bash tests/peak_divider/run.sh)
	$(call own_check,antenna_test,env OUT=$(CI_OUT)/antenna_test bash tests/antenna/run.sh)

# The generators write into their own folder, so they run on a copy, which
# must then equal the committed files.
ci-cases:
	rm -rf $(CI_OUT)/cases
	cp -r tests/cases $(CI_OUT)/cases
	python3 $(CI_OUT)/cases/make_cases.py > /dev/null
	python3 $(CI_OUT)/cases/lane/gen_lane_cases.py
	diff -r -x __pycache__ tests/cases $(CI_OUT)/cases
