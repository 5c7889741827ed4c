# ---------------------------------------------------------------------------
# release_1_2.mk  Release 1.2: the saturation count ECO on release 1.1
# ---------------------------------------------------------------------------

# The default goal stays the top Makefile's, wherever this file is included.
RELEASE_1_2_DEFAULT_GOAL := $(.DEFAULT_GOAL)

.PHONY: release-1.2-src synth-1.2 cone-patch-1.2 eco-1.2 eco-gds-1.2 views-1.2 views-check-1.2 \
        views-release-1.2 check-ports-1.2 signoff-1.2-checks four-state-1.2 \
        function-1.2 model-test-1.2 picture-1.2 frozen-1.2 frozen-check-1.2 signoff-1.2

REL12_DIR            = build/release-1.2
REL12_SRC            = $(REL12_DIR)/src
REL12_SIGNOFF_CONFIG = signoff/monza_ddp_1_2.toml
export REL12_DIR

# ---------------------------------------------------------------------------
# Patched copy
# ---------------------------------------------------------------------------

# The frozen sources are copied and the patches applied in this order. The
# patched model's case generator then writes every case again, so release
# 1.2's expected outputs come from the patched model. A planted fault of the
# sign-off configuration is one more patch, on the patched copy
# (RELEASE_1_2_FAULT=FILE).
REL12_PATCHES     = eco/release-1.2/saturation_count.patch eco/release-1.2/bench.patch
RELEASE_1_2_FAULT ?=
REL12_SOURCES     = $(sort $(wildcard rtl/* tb/* model/*.py model/requirements.txt tests/cases/*)) design.json \
                    $(REL12_PATCHES) $(RELEASE_1_2_FAULT)

$(REL12_DIR)/signatures/src.sig: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(REL12_SOURCES); echo 'fault $(RELEASE_1_2_FAULT)'; } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

release-1.2-src: $(REL12_SRC)/design.json

$(REL12_SRC)/design.json: $(REL12_DIR)/signatures/src.sig
	@rm -rf $(REL12_SRC).new && mkdir -p $(REL12_SRC).new/tests
	cp -r rtl tb model design.json $(REL12_SRC).new/
	cp -r tests/cases $(REL12_SRC).new/tests/
	@for file in $(REL12_PATCHES) $(RELEASE_1_2_FAULT); do \
	    echo "patch -p1 < $$file"; \
	    patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(REL12_SRC).new < $$file \
	        || { echo "RELEASE 1.2 FAIL: $$file does not apply"; exit 1; }; \
	done
	@if find $(REL12_SRC).new -name '*.rej' -o -name '*.orig' | grep .; then \
	    echo "RELEASE 1.2 FAIL: rejected or fuzzy hunks"; exit 1; fi
	PYTHONDONTWRITEBYTECODE=1 python3 $(REL12_SRC).new/model/make_cases.py --output $(REL12_SRC).new/tests/cases
	rm -rf $(REL12_SRC) && mv $(REL12_SRC).new $(REL12_SRC)
	@sed -e 's,//.*,,' -e '/^[+-]/d' -e '/^ *$$/d' -e 's,^,$(REL12_SRC)/,' $(REL12_SRC)/rtl/files.f > $(REL12_DIR)/files.f
	@echo "Release 1.2 sources in $(REL12_SRC)"

# The patched model against its own tests and the cases it wrote
model-test-1.2: release-1.2-src
	@mkdir -p build/model-test-1.2
	cd $(REL12_SRC) && PYTHONPYCACHEPREFIX=$(CURDIR)/build/model-test-1.2/pycache python3 -m pytest -q \
		-p no:cacheprovider --basetemp=$(CURDIR)/build/model-test-1.2/tmp model/test_model.py

# The bench of release 1.2 on its RTL, as CI runs it
function-1.2: release-1.2-src
	signoff run $(REL12_SIGNOFF_CONFIG) --only design,bench --out build/signoff-function-1.2 -j 4

# No control output unknown after reset, on release 1.2's RTL
four-state-1.2: release-1.2-src
	$(TIMED) scripts/four_state_sim.sh $(REL12_DIR)/files.f $(OWNCHECKS)_1_2/four_state

# ---------------------------------------------------------------------------
# Synthesis of the patched copy
# ---------------------------------------------------------------------------

# The frozen synthesis settings on the patched RTL, in a build folder of its
# own. The stage reruns when the patched sources change in content.
synth-1.2: release-1.2-src
	$(MAKE) --no-print-directory synth BUILD_DIR=$(REL12_DIR)/synth \
	    VERILOG_FILES="$$(sed 's,^,$(CURDIR)/,' $(REL12_DIR)/files.f | tr '\n' ' ')"

# ---------------------------------------------------------------------------
# ECO on release 1.1's routed database
# ---------------------------------------------------------------------------

# Registers whose fan-in cones differ between release 1.0's synthesis
# netlist (release 1.1 changed no logic) and the patched one, and the new
# registers, with the cones to copy
REL12_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM_MACRO)_typ_1p20V_25C.lib

# Release 1.0's synthesis netlist is a prerequisite, so that the target also
# runs from an empty build folder on its own.
cone-patch-1.2: synth-1.2 $(BUILD_DIR)/1_synth.odb
	$(TIMED) python3 eco/cone_patch.py --old $(BUILD_DIR)/1_synth.v --new $(REL12_DIR)/synth/1_synth.v \
	    --liberty $(REL12_LIBERTY) --out $(REL12_DIR)/cone_patch.tcl --report $(REL12_DIR)/cone_patch.txt
	@cat $(REL12_DIR)/cone_patch.txt

REL12_ECO_INPUTS = eco/saturation_count.tcl eco/cone_patch.py flow/load.tcl flow/stage_report.tcl $(FLOW_SDC) \
                   $(REL12_DIR)/cone_patch.tcl $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.spef \
                   $(ECO_DIR)/3_2_stitch_scan_chains.txt

$(REL12_DIR)/signatures/eco.sig: cone-patch-1.2 $(ECO_DIR)/6_final.odb FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(REL12_ECO_INPUTS) | sed 's,  $(ECO_DIR)/,  release-1.1/,'; echo '$(SETTINGS) $(NUM_CORES)'; } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# The build rules stand only while release 1.2's folder differs from the
# build folder: the views targets below run sub-makes with BUILD_DIR set to
# it.
ifneq ($(abspath $(REL12_DIR)),$(abspath $(BUILD_DIR)))

eco-1.2:     $(REL12_DIR)/6_final.odb
eco-gds-1.2: $(REL12_DIR)/6_final.gds

$(REL12_DIR)/6_final.odb: $(REL12_DIR)/signatures/eco.sig
	@mkdir -p $(REL12_DIR)/logs $(REL12_DIR)/reports
	$(TIMED) $(OPENROAD) eco/saturation_count.tcl > $(REL12_DIR)/logs/eco.log 2>&1 \
		|| { tail -30 $(REL12_DIR)/logs/eco.log; exit 1; }
	@cat $(REL12_DIR)/reports/eco12.txt

REL12_KLAYOUT_TECH = $(REL12_DIR)/klayout.lyt

$(REL12_KLAYOUT_TECH): $(REL12_DIR)/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(PLATFORM_DIR)/sg13g2.lyt \
		--output $@ \
		--lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS) \
		--reference-dir $(REL12_DIR) \
		--map-files $(PLATFORM_DIR)/sg13g2.map

$(REL12_DIR)/6_final.gds: $(REL12_DIR)/6_final.odb $(REL12_KLAYOUT_TECH) $(BUILD_DIR)/signatures/6_gds.sig
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(TIMED) klayout -zz -rd design_name=$(DESIGN_NAME) \
		-rd in_def=$(REL12_DIR)/6_final.def \
		-rd in_files="$(GDS_INPUTS)" \
		-rd seal_file="" \
		-rd out_file=$@ \
		-rd tech_file=$(REL12_KLAYOUT_TECH) \
		-rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(REL12_DIR)/logs/6_gds.log 2>&1 \
		|| { tail -30 $(REL12_DIR)/logs/6_gds.log; exit 1; }
	@grep -E "ERROR|All LEF cells|orphan" $(REL12_DIR)/logs/6_gds.log

endif

# The frozen table's exceptions come from the ECO's cell report. The
# committed table must equal the one that the run's own report gives.
frozen-1.2:
	python3 eco/frozen_except.py $(REL12_DIR)/reports/eco12_cells.txt signoff/monza_ddp_1_2_frozen.toml

frozen-check-1.2:
	@mkdir -p $(REL12_DIR)/frozen
	python3 eco/frozen_except.py $(REL12_DIR)/reports/eco12_cells.txt $(REL12_DIR)/frozen/monza_ddp_1_2_frozen.toml
	@diff signoff/monza_ddp_1_2_frozen.toml $(REL12_DIR)/frozen/monza_ddp_1_2_frozen.toml \
	    || { echo "FROZEN TABLE FAIL: the ECO removed or added other cells than the committed table lists"; exit 1; }
	@echo "FROZEN TABLE PASS"

# ---------------------------------------------------------------------------
# Views of release 1.2
# ---------------------------------------------------------------------------

REL12_SIGNOFF_REPORT = build/signoff/$(DESIGN_NAME)_1_2/report.json
REL12_VIEWS_FILES    = BUILD_DIR=$(REL12_DIR) VIEWS_DATABASE=$(REL12_DIR)/6_final.odb VIEWS_GDS=$(REL12_DIR)/6_final.gds

views-1.2:
	$(MAKE) --no-print-directory views $(REL12_VIEWS_FILES)

views-check-1.2:
	$(MAKE) --no-print-directory views-check $(REL12_VIEWS_FILES) VIEWS_SIGNOFF=$(REL12_SIGNOFF_REPORT)

# Release 1.2's abstract and timing models go to views/release-1.2/.
views-release-1.2:
	$(MAKE) --no-print-directory views-release $(REL12_VIEWS_FILES) RELEASE_DIR=views/release-1.2 RELEASE_NAME=1.2

# runs/monza_ddp_1_2_cells.png is generated by this target and committed.
picture-1.2:
	PICTURE_DATABASE=$(REL12_DIR)/6_final.odb PICTURE_CELLS=$(REL12_DIR)/reports/eco12_cells.txt \
	    PICTURE_FILE=$(CURDIR)/runs/monza_ddp_1_2_cells.png \
	    $(FLOW_HOME)/../tools/install/OpenROAD/bin/openroad -no_init -gui eco/picture_1_2.tcl

# ---------------------------------------------------------------------------
# The project's own checks on release 1.2
# ---------------------------------------------------------------------------

REL12_OWNCHECKS = build/ownchecks_1_2

check-ports-1.2:
	$(MAKE) --no-print-directory check-ports PORTS_BUILD=$(REL12_DIR)

signoff-1.2-checks:
	@status=0; \
	CHECK_DATABASE=$(REL12_DIR)/6_final.odb CHECK_SETTINGS=flow/config.mk $(OPENROAD) scripts/check_floorplan.tcl \
	    || { echo "OWN CHECK FAILED: release 1.2 check-floorplan"; status=1; }; \
	$(MAKE) --no-print-directory four-state-1.2 || { echo "OWN CHECK FAILED: release 1.2 four-state"; status=1; }; \
	$(MAKE) --no-print-directory scan-shift SCAN_DATABASE=$(REL12_DIR)/6_final.odb OWNCHECKS=$(REL12_OWNCHECKS) \
	    || { echo "OWN CHECK FAILED: release 1.2 scan-shift"; status=1; }; \
	$(MAKE) --no-print-directory idle-power POWER_DATABASE=$(REL12_DIR)/6_final.odb POWER_NETLIST=$(REL12_DIR)/6_final.v \
	    POWER_SPEF=$(REL12_DIR)/6_final.spef POWER_OUT=build/idle_power_1_2 \
	    IDLE_POWER_BENCH=$(CURDIR)/$(REL12_SRC)/tb/monza_ddp_tb.sv \
	    || { echo "OWN CHECK FAILED: release 1.2 idle-power"; status=1; }; \
	$(MAKE) --no-print-directory clock-tree CLOCK_DATABASE=$(REL12_DIR)/6_final.odb CLOCK_SPEF=$(REL12_DIR)/6_final.spef \
	    CLOCK_TREE=build/clock_tree_1_2 \
	    || { echo "OWN CHECK FAILED: release 1.2 clock-tree"; status=1; }; \
	$(MAKE) --no-print-directory check-ports-1.2 || { echo "OWN CHECK FAILED: release 1.2 check-ports"; status=1; }; \
	$(MAKE) --no-print-directory frozen-check-1.2 || { echo "OWN CHECK FAILED: release 1.2 frozen table"; status=1; }; \
	exit $$status

# Release 1.2: the patched copy, its synthesis, the ECO, its GDS and views,
# the sign-off command on its configuration, its own checks and the pin
# targets.
REL12_SIGNOFF_LOG = $(BUILD_DIR)/logs/signoff_run_1_2.log

signoff-1.2: eco-gds-1.2
	@status=0; \
	$(MAKE) --no-print-directory views-1.2 || { echo "OWN CHECK FAILED: release 1.2 views"; status=1; }; \
	signoff run $(REL12_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(REL12_SIGNOFF_LOG) 2>&1 & run=$$!; \
	$(MAKE) --no-print-directory signoff-1.2-checks || status=1; \
	wait $$run || status=1; \
	$(MAKE) --no-print-directory views-check-1.2 || { echo "OWN CHECK FAILED: release 1.2 views-check"; status=1; }; \
	cat $(REL12_SIGNOFF_LOG); \
	exit $$status

.DEFAULT_GOAL := $(RELEASE_1_2_DEFAULT_GOAL)
