# ---------------------------------------------------------------------------
# release_1_3.mk  Release 1.3: the ring node's reset mends, an ECO on 1.2
# ---------------------------------------------------------------------------

# The default goal stays the top Makefile's, wherever this file is included.
RELEASE_1_3_DEFAULT_GOAL := $(.DEFAULT_GOAL)

.PHONY: release-1.3-src synth-1.3 eco-1.3 eco-gds-1.3 views-1.3 views-check-1.3 views-release-1.3 \
        check-ports-1.3 signoff-1.3-checks four-state-1.3 model-test-1.3 function-1.3 frozen-check-1.3 flag-fanout-1.3 flag-fanout-fails picture-1.3 signoff-1.3 signoff-1.3-run

REL13_DIR            = build/release-1.3
REL13_SRC            = $(REL13_DIR)/src
REL13_SIGNOFF_CONFIG = signoff/monza_ddp_1_3.toml
export REL13_DIR

# ---------------------------------------------------------------------------
# Patched copy
# ---------------------------------------------------------------------------

# The frozen sources are copied and release 1.2's patches applied, then
# release 1.3's, in this order. The patched case generator then writes every
# case again, one more for the bench run ring_reset_shadow among them. A
# planted fault of the sign-off configuration is one more patch, on the
# patched copy (RELEASE_1_3_FAULT).
REL13_PATCHES     = $(REL12_PATCHES) eco/release-1.3/ring_node_reset.patch eco/release-1.3/bench.patch
RELEASE_1_3_FAULT ?=
REL13_SOURCES     = $(sort $(wildcard rtl/* tb/* model/*.py model/requirements.txt tests/cases/*)) design.json \
                    $(REL13_PATCHES) $(RELEASE_1_3_FAULT)

$(REL13_DIR)/signatures/src.sig: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(REL13_SOURCES); echo 'fault $(RELEASE_1_3_FAULT)'; } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

release-1.3-src: $(REL13_SRC)/design.json

$(REL13_SRC)/design.json: $(REL13_DIR)/signatures/src.sig
	@rm -rf $(REL13_SRC).new && mkdir -p $(REL13_SRC).new/tests
	cp -r rtl tb model design.json $(REL13_SRC).new/
	cp -r tests/cases $(REL13_SRC).new/tests/
	@for file in $(REL13_PATCHES) $(RELEASE_1_3_FAULT); do \
	    echo "patch -p1 < $$file"; \
	    patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(REL13_SRC).new < $$file \
	        || { echo "RELEASE 1.3 FAIL: $$file does not apply"; exit 1; }; \
	done
	@if find $(REL13_SRC).new -name '*.rej' -o -name '*.orig' | grep .; then \
	    echo "RELEASE 1.3 FAIL: rejected or fuzzy hunks"; exit 1; fi
	PYTHONDONTWRITEBYTECODE=1 python3 $(REL13_SRC).new/model/make_cases.py --output $(REL13_SRC).new/tests/cases
	rm -rf $(REL13_SRC) && mv $(REL13_SRC).new $(REL13_SRC)
	@sed -e 's,//.*,,' -e '/^[+-]/d' -e '/^ *$$/d' -e 's,^,$(REL13_SRC)/,' $(REL13_SRC)/rtl/files.f > $(REL13_DIR)/files.f
	@echo "Release 1.3 sources in $(REL13_SRC)"

# The patched model against its own tests and the cases it wrote: release
# 1.3's case generator writes one more case, for the bench run
# ring_reset_shadow
model-test-1.3: release-1.3-src
	@mkdir -p build/model-test-1.3
	cd $(REL13_SRC) && PYTHONPYCACHEPREFIX=$(CURDIR)/build/model-test-1.3/pycache python3 -m pytest -q \
		-p no:cacheprovider --basetemp=$(CURDIR)/build/model-test-1.3/tmp model/test_model.py

# The bench of release 1.3 on its RTL, as CI runs it
function-1.3: release-1.3-src
	signoff run $(REL13_SIGNOFF_CONFIG) --only design,bench --out build/signoff-function-1.3 -j 4

# No control output unknown after reset, on release 1.3's RTL
four-state-1.3: release-1.3-src
	$(TIMED) scripts/four_state_sim.sh $(REL13_DIR)/files.f $(OWNCHECKS)_1_3/four_state

# ---------------------------------------------------------------------------
# Synthesis of the patched copy
# ---------------------------------------------------------------------------

# The frozen synthesis settings on release 1.3's RTL, in a build folder of
# its own. Its netlist is the one that the sign-off command's equivalence
# check compares with the layout.
synth-1.3: release-1.3-src
	$(MAKE) --no-print-directory synth BUILD_DIR=$(REL13_DIR)/synth \
	    VERILOG_FILES="$$(sed 's,^,$(CURDIR)/,' $(REL13_DIR)/files.f | tr '\n' ' ')"

# ---------------------------------------------------------------------------
# ECO on release 1.2's routed database
# ---------------------------------------------------------------------------

REL13_ECO_INPUTS = eco/ring_node_reset.tcl flow/load.tcl flow/stage_report.tcl $(FLOW_SDC) \
                   $(REL12_DIR)/6_final.odb $(REL12_DIR)/6_final.spef $(REL12_DIR)/3_2_stitch_scan_chains.txt

$(REL13_DIR)/signatures/eco.sig: $(REL12_DIR)/6_final.odb FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(REL13_ECO_INPUTS) | sed 's,  $(REL12_DIR)/,  release-1.2/,'; echo '$(SETTINGS) $(NUM_CORES)'; } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# The build rules stand only while release 1.3's folder differs from the
# build folder: the views targets below run sub-makes with BUILD_DIR set to
# it.
ifneq ($(abspath $(REL13_DIR)),$(abspath $(BUILD_DIR)))

eco-1.3:     $(REL13_DIR)/6_final.odb
eco-gds-1.3: $(REL13_DIR)/6_final.gds

# The ECO edits the routed database by hand (eco/ring_node_reset.tcl); the
# patched synthesis netlist is only for the sign-off command's equivalence
# check, so it is built beside the ECO.
$(REL13_DIR)/6_final.odb: $(REL13_DIR)/signatures/eco.sig
	@mkdir -p $(REL13_DIR)/logs $(REL13_DIR)/reports
	$(TIMED) $(OPENROAD) eco/ring_node_reset.tcl > $(REL13_DIR)/logs/eco.log 2>&1 \
		|| { tail -30 $(REL13_DIR)/logs/eco.log; exit 1; }
	@cat $(REL13_DIR)/reports/eco13.txt

REL13_KLAYOUT_TECH = $(REL13_DIR)/klayout.lyt

$(REL13_KLAYOUT_TECH): $(REL13_DIR)/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(PLATFORM_DIR)/sg13g2.lyt \
		--output $@ \
		--lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS) \
		--reference-dir $(REL13_DIR) \
		--map-files $(PLATFORM_DIR)/sg13g2.map

$(REL13_DIR)/6_final.gds: $(REL13_DIR)/6_final.odb $(REL13_KLAYOUT_TECH) $(BUILD_DIR)/signatures/6_gds.sig
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(TIMED) klayout -zz -rd design_name=$(DESIGN_NAME) \
		-rd in_def=$(REL13_DIR)/6_final.def \
		-rd in_files="$(GDS_INPUTS)" \
		-rd seal_file="" \
		-rd out_file=$@ \
		-rd tech_file=$(REL13_KLAYOUT_TECH) \
		-rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(REL13_DIR)/logs/6_gds.log 2>&1 \
		|| { tail -30 $(REL13_DIR)/logs/6_gds.log; exit 1; }
	@grep -E "ERROR|All LEF cells|orphan" $(REL13_DIR)/logs/6_gds.log

endif

# The cells that the ECO's report lists as removed must be exactly the
# frozen table's exceptions in the configuration.
frozen-check-1.3:
	@test -f $(REL13_DIR)/reports/eco13_cells.txt || { echo "FROZEN TABLE FAIL: no ECO cell report"; exit 1; }
	@removed=$$(awk '$$1 == "removed" { print $$3 }' $(REL13_DIR)/reports/eco13_cells.txt | sort); \
	listed=$$(sed -n 's/^except = \[\(.*\)\]$$/\1/p' $(REL13_SIGNOFF_CONFIG) | tr ',' '\n' | tr -d '" ' | sort); \
	test -n "$$listed" || { echo "FROZEN TABLE FAIL: no except list in $(REL13_SIGNOFF_CONFIG)"; exit 1; }; \
	test "$$removed" = "$$listed" || { echo "FROZEN TABLE FAIL: removed [$$removed], excepted [$$listed]"; exit 1; }
	@echo "FROZEN TABLE PASS"

# The core-in-reset flag reaches the ring node only through the register
# core_running_delayed (scripts/check_flag_fanout.tcl). Release 1.2's
# layout, whose status guard reads the flag through logic, must fail it.
flag-fanout-1.3:
	@mkdir -p $(REL13_DIR)/logs
	FLAG_DATABASE=$(REL13_DIR)/6_final.odb $(OPENROAD) scripts/check_flag_fanout.tcl > $(REL13_DIR)/logs/flag_fanout.log 2>&1 \
	    || { grep -v '^reached' $(REL13_DIR)/logs/flag_fanout.log | tail -5; exit 1; }
	@grep -E '^(reached|FLAG)' $(REL13_DIR)/logs/flag_fanout.log

flag-fanout-fails:
	@mkdir -p $(REL13_DIR)/logs
	@if FLAG_DATABASE=$(REL12_DIR)/6_final.odb $(OPENROAD) scripts/check_flag_fanout.tcl > $(REL13_DIR)/logs/flag_fanout_1_2.log 2>&1; then \
	    echo "FLAG FANOUT CHECK FAIL: release 1.2's layout passed"; exit 1; fi
	@grep -q '^FLAG FANOUT FAIL: the flag reaches' $(REL13_DIR)/logs/flag_fanout_1_2.log \
	    || { tail -5 $(REL13_DIR)/logs/flag_fanout_1_2.log; echo "FLAG FANOUT CHECK FAIL: no fan-out finding on release 1.2"; exit 1; }
	@grep '^FLAG FANOUT FAIL' $(REL13_DIR)/logs/flag_fanout_1_2.log
	@echo "Flag fan-out check rejected release 1.2's layout"

# ---------------------------------------------------------------------------
# Views of release 1.3
# ---------------------------------------------------------------------------

REL13_SIGNOFF_REPORT = build/signoff/$(DESIGN_NAME)_1_3/report.json
REL13_VIEWS_FILES    = BUILD_DIR=$(REL13_DIR) VIEWS_DATABASE=$(REL13_DIR)/6_final.odb VIEWS_GDS=$(REL13_DIR)/6_final.gds

views-1.3:
	$(MAKE) --no-print-directory views $(REL13_VIEWS_FILES)

views-check-1.3:
	$(MAKE) --no-print-directory views-check $(REL13_VIEWS_FILES) VIEWS_SIGNOFF=$(REL13_SIGNOFF_REPORT)

# Release 1.3's abstract and timing models go to views/.
views-release-1.3:
	$(MAKE) --no-print-directory views-release $(REL13_VIEWS_FILES) RELEASE_DIR=views RELEASE_NAME=1.3

# runs/monza_ddp_1_3_cells.png is generated by this target and committed.
picture-1.3:
	PICTURE_DATABASE=$(REL13_DIR)/6_final.odb PICTURE_CELLS=$(REL13_DIR)/reports/eco13_cells.txt \
	    PICTURE_FILE=$(CURDIR)/runs/monza_ddp_1_3_cells.png \
	    $(FLOW_HOME)/../tools/install/OpenROAD/bin/openroad -no_init -gui eco/picture_1_2.tcl

# ---------------------------------------------------------------------------
# The project's own checks on release 1.3
# ---------------------------------------------------------------------------

REL13_OWNCHECKS = build/ownchecks_1_3

check-ports-1.3:
	$(MAKE) --no-print-directory check-ports PORTS_BUILD=$(REL13_DIR)

signoff-1.3-checks:
	@status=0; \
	CHECK_DATABASE=$(REL13_DIR)/6_final.odb CHECK_SETTINGS=flow/config.mk $(OPENROAD) scripts/check_floorplan.tcl \
	    || { echo "OWN CHECK FAILED: release 1.3 check-floorplan"; status=1; }; \
	$(MAKE) --no-print-directory four-state-1.3 || { echo "OWN CHECK FAILED: release 1.3 four-state"; status=1; }; \
	$(MAKE) --no-print-directory scan-shift SCAN_DATABASE=$(REL13_DIR)/6_final.odb OWNCHECKS=$(REL13_OWNCHECKS) \
	    || { echo "OWN CHECK FAILED: release 1.3 scan-shift"; status=1; }; \
	$(MAKE) --no-print-directory idle-power POWER_DATABASE=$(REL13_DIR)/6_final.odb POWER_NETLIST=$(REL13_DIR)/6_final.v \
	    POWER_SPEF=$(REL13_DIR)/6_final.spef POWER_OUT=build/idle_power_1_3 \
	    IDLE_POWER_BENCH=$(CURDIR)/$(REL13_SRC)/tb/monza_ddp_tb.sv \
	    || { echo "OWN CHECK FAILED: release 1.3 idle-power"; status=1; }; \
	$(MAKE) --no-print-directory clock-tree CLOCK_DATABASE=$(REL13_DIR)/6_final.odb CLOCK_SPEF=$(REL13_DIR)/6_final.spef \
	    CLOCK_TREE=build/clock_tree_1_3 \
	    || { echo "OWN CHECK FAILED: release 1.3 clock-tree"; status=1; }; \
	$(MAKE) --no-print-directory check-ports-1.3 || { echo "OWN CHECK FAILED: release 1.3 check-ports"; status=1; }; \
	$(MAKE) --no-print-directory frozen-check-1.3 || { echo "OWN CHECK FAILED: release 1.3 frozen table"; status=1; }; \
	$(MAKE) --no-print-directory flag-fanout-1.3 || { echo "OWN CHECK FAILED: release 1.3 flag fan-out"; status=1; }; \
	$(MAKE) --no-print-directory flag-fanout-fails || { echo "OWN CHECK FAILED: release 1.3 flag fan-out on release 1.2"; status=1; }; \
	exit $$status

# Release 1.3: the patched copy and its synthesis, the ECO, its GDS and
# views, the sign-off command on its configuration, its own checks and the
# pin targets.
REL13_SIGNOFF_LOG = $(BUILD_DIR)/logs/signoff_run_1_3.log

signoff-1.3: eco-gds-1.3 synth-1.3
	$(MAKE) --no-print-directory signoff-1.3-run

# No file prerequisite, so that make signoff can run it beside release
# 1.2's part (Makefile, whole sign-off).
signoff-1.3-run:
	@test -f $(REL13_DIR)/6_final.gds || { echo "SIGNOFF FAIL: no layout $(REL13_DIR)/6_final.gds"; exit 1; }
	@test -f $(REL13_DIR)/synth/1_synth.v || { echo "SIGNOFF FAIL: no netlist $(REL13_DIR)/synth/1_synth.v"; exit 1; }
	@status=0; \
	$(MAKE) --no-print-directory views-1.3 || { echo "OWN CHECK FAILED: release 1.3 views"; status=1; }; \
	signoff run $(REL13_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(REL13_SIGNOFF_LOG) 2>&1 & run=$$!; \
	$(MAKE) --no-print-directory signoff-1.3-checks || status=1; \
	wait $$run || status=1; \
	$(MAKE) --no-print-directory views-check-1.3 || { echo "OWN CHECK FAILED: release 1.3 views-check"; status=1; }; \
	cat $(REL13_SIGNOFF_LOG); \
	exit $$status

.DEFAULT_GOAL := $(RELEASE_1_3_DEFAULT_GOAL)
