# Metal-only ECO stage on the spare cells of a routed build

ECO_BUILD ?= build
# The flat timing of a partition's case takes the top and the other
# partition from this build.
ECO_TOP_BUILD ?= $(ECO_BUILD)
ECO_CORES ?= 4
# Planted cases as LEVEL:CASE, from the level named in each case folder
ECO_CASES ?= $(foreach case,$(notdir $(wildcard tests/cases/eco_*)),$(shell cat tests/cases/$(case)/level):$(case))

ECO_FOLDER = build/eco/$(ECO_CASE)
ECO_VARIANT = eco_$(ECO_CASE)
ECO_BASE = $(ECO_BUILD)/flow/$(ECO_LEVEL)/results/asap7/$(ECO_LEVEL)/base
ECO_RESULTS = $(ECO_FOLDER)/flow/results/asap7/$(ECO_LEVEL)/$(ECO_VARIANT)
ECO_SYNTH = $(or $(shell cat $(ECO_FOLDER)/changed_netlist.txt 2>/dev/null),$(ECO_FOLDER)/changed.v)
ECO_LAYER = $(shell sed -n 's/^export $(1) = //p' flow/$(ECO_LEVEL)/config.mk)
ECO_CHECKS = frozen,equiv,timing,bench,gatesim,routing,drc,lvs
# The level's design file, which the case's own replaces in its sign-off
ECO_LEVEL_DESIGN = $(if $(filter igs_top,$(ECO_LEVEL)),design.json,designs/$(ECO_LEVEL).json)

# The final report and GDS of the ECO variant, by the level's own flow
# settings. The top's final report would run its timing ECO again, which
# changes masters, so the top gets the supply layers' resistance alone.
ECO_FLOW = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	NUM_CORES=$(ECO_CORES) DESIGN_CONFIG=flow/$(ECO_LEVEL)/config.mk WORK_HOME=$(ECO_FOLDER)/flow \
	FLOW_VARIANT=$(ECO_VARIANT) \
	$(if $(filter igs_top,$(ECO_LEVEL)),TOP_VIEWS=$(ECO_BUILD)/top-views PRE_FINAL_REPORT_TCL=eco/final_pre_top.tcl)

.PHONY: eco-tests eco-case eco-patch eco-apply eco-views eco-signoff eco-flat

# Every planted case end to end, each in its own folder. Every case runs,
# and the target fails at the end if any failed.
eco-tests:
	status=0; \
	for entry in $(ECO_CASES); do \
		$(MAKE) --no-print-directory eco-case ECO_LEVEL=$${entry%%:*} ECO_CASE=$${entry##*:} \
			ECO_BUILD=$(ECO_BUILD) ECO_TOP_BUILD=$(ECO_TOP_BUILD) || { status=1; echo "eco-tests: $$entry failed"; }; \
	done; \
	exit $$status

eco-case:
	$(MAKE) --no-print-directory eco-patch eco-apply
	status=0; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	if [ $(ECO_LEVEL) != igs_top ]; then \
		$(MAKE) --no-print-directory eco-views && $(MAKE) --no-print-directory eco-flat || status=1; \
	fi; \
	exit $$status

# Patch from the netlist side. A case folder with a patch.json and no
# planted change keeps its patch.
eco-patch:
	@mkdir -p $(ECO_FOLDER)
	if [ -d tests/cases/$(ECO_CASE) ] || [ ! -f $(ECO_FOLDER)/patch.json ]; then \
		eco/derive.sh $(ECO_LEVEL) $(ECO_CASE) $(ECO_BUILD); \
	fi

# Spares wired and routed, then the flow's final report and GDS
# The variant's folder also holds the netlist side's synthesis of the
# changed RTL, so only the layout results are cleared.
eco-apply:
	rm -f $(ECO_RESULTS)/6_* $(ECO_FOLDER)/apply.txt
	start=$$(date +%s); \
	env ECO_ODB=$(ECO_BASE)/6_final.odb ECO_SDC=$(ECO_BASE)/6_final.sdc ECO_PATCH=$(ECO_FOLDER)/patch.json \
		ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(ECO_FOLDER) ECO_RECORD=$(ECO_FOLDER)/apply.txt \
		ECO_MIN_LAYER=$(call ECO_LAYER,MIN_ROUTING_LAYER) ECO_MAX_LAYER=$(call ECO_LAYER,MAX_ROUTING_LAYER) \
		ECO_MIN_CLOCK_LAYER=M4 \
		openroad -exit -no_splash -threads $(ECO_CORES) -log $(ECO_FOLDER)/apply.log eco/apply.tcl > /dev/null \
		|| { tail -5 $(ECO_FOLDER)/apply.log; exit 1; }; \
	$(ECO_FLOW) do-6_report do-gds > $(ECO_FOLDER)/finish.log 2>&1 || { tail -20 $(ECO_FOLDER)/finish.log; exit 1; }; \
	echo "seconds_to_gds $$(( $$(date +%s) - start ))" >> $(ECO_FOLDER)/apply.txt
	grep -E '^(spare_cells|nets_|detailed_route_runs|seconds)' $(ECO_FOLDER)/apply.txt

# Views of the changed partition, one for all its instances
eco-views:
	$(call partition_views,$(ECO_LEVEL),$(ECO_RESULTS),$(ECO_FOLDER)/views,$(ECO_CORES))

# The bench and gate simulation run on the changed RTL and netlists, with
# the runs and plusargs of the case's bench file, which show the change.
eco-signoff:
	python3 eco/case_design.py $(ECO_LEVEL_DESIGN) tests/cases/$(ECO_CASE) $(ECO_FOLDER)/rtl \
		$(ECO_FOLDER)/design.json
	signoff run signoff/eco/$(ECO_LEVEL).toml -D build=$(ECO_BUILD) -D results=$(ECO_RESULTS) \
		-D synth=$(ECO_SYNTH) -D design=$(ECO_FOLDER)/design.json --out $(ECO_FOLDER)/signoff \
		--only $(ECO_CHECKS) -j $(ECO_CORES)

# The top timed flat on the changed partition, with its own base unchanged
eco-flat:
	$(call flat_timing_runs,$(ECO_FOLDER)/flat,$(ECO_TOP_BUILD)/top-views,FLAT_RUNS=$(ECO_TOP_BUILD)/signoff \
		FLAT_ECO="$(ECO_LEVEL) $(ECO_FOLDER)")
