# ---------------------------------------------------------------------------
# Makefile  Build targets for monza_ddp
# ---------------------------------------------------------------------------

NUM_CORES ?= 8
BUILD_DIR ?= build/monza_ddp

include flow/config.mk

export NUM_CORES
export BUILD_DIR
export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
export FLOW_SDC     = constraints/monza_ddp_flow.sdc

# Layout pictures are drawn without a display.
export QT_QPA_PLATFORM = offscreen

OPENROAD = $(FLOW_HOME)/../tools/install/OpenROAD/bin/openroad -no_init -exit -threads $(NUM_CORES)
TIMED    = /usr/bin/time -f "$@: %e s elapsed, %M kB peak"

# The stock flow runs synthesis only. Its clock period for ABC comes from
# the functional SDC.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(BUILD_DIR)/orfs \
	NUM_CORES=$(NUM_CORES)
ORFS_RESULTS = $(BUILD_DIR)/orfs/results/$(PLATFORM)/$(DESIGN_NAME)/base

.PHONY: canonical-netlist-fails all synth floorplan place stitch cts route gds check-stitch check-final check-floorplan check-floorplan-fails model-test function early ci picture picture-final flow-guards-fail signoff signoff-extra-rules clean FORCE
.DELETE_ON_ERROR:
all: place

# ---------------------------------------------------------------------------
# Input signatures
# ---------------------------------------------------------------------------

# A stage reruns when the content of its scripts, constraints or settings
# changes, and not when a file is only touched. Each signature file is
# rewritten only if the hash differs.
SETTINGS    = $(DESIGN_NAME) $(PLATFORM) $(SRAM_MACRO) $(CORNERS) \
              $(FLOORPLAN_UTILIZATION) $(FLOORPLAN_ASPECT) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)
STAGE_FILES = flow/config.mk flow/load.tcl
SDC_FILES   = constraints/monza_ddp_func.sdc $(FLOW_SDC)

$(BUILD_DIR)/signatures/%.sig: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) $(STAGE_FILES); echo '$(SETTINGS)'; } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(BUILD_DIR)/signatures/synth.sig:          $(VERILOG_FILES) rtl/files.f $(SDC_FILES) scripts/canonical_netlist.py
$(BUILD_DIR)/signatures/2_1_floorplan.sig:  flow/floorplan.tcl
$(BUILD_DIR)/signatures/2_2_macros.sig:     flow/macros.tcl
$(BUILD_DIR)/signatures/2_3_pins.sig:       flow/pins.tcl
$(BUILD_DIR)/signatures/2_4_scan.sig:       flow/scan.tcl
$(BUILD_DIR)/signatures/2_5_pdn.sig:        flow/pdn.tcl
$(BUILD_DIR)/signatures/3_place.sig:        flow/place.tcl $(SDC_FILES)
$(BUILD_DIR)/signatures/3_2_stitch.sig:     flow/stitch.tcl flow/stage_report.tcl
$(BUILD_DIR)/signatures/4_cts.sig:          flow/cts.tcl flow/stage_report.tcl $(SDC_FILES)
$(BUILD_DIR)/signatures/5_route.sig:        flow/route.tcl flow/stage_report.tcl $(SDC_FILES)
$(BUILD_DIR)/signatures/6_gds.sig:          $(FLOW_HOME)/util/def2stream.py

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

synth: $(BUILD_DIR)/1_synth.odb

# Yosys names its pass-through buffers (insbuf) in an order that changes
# from run to run, and the layout follows the netlist's order (run F9's
# record). scripts/canonical_netlist.py hands those buffers canonical
# names, and the stock flow then writes the synthesis database again from
# the canonical netlist. Yosys's own netlist is kept as 1_2_yosys.raw.v.
$(BUILD_DIR)/1_synth.odb: $(BUILD_DIR)/signatures/synth.sig
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	$(ORFS) clean_synth
	$(TIMED) $(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(ORFS_RESULTS)/1_2_yosys.raw.v
	python3 scripts/canonical_netlist.py $(ORFS_RESULTS)/1_2_yosys.v
	rm -f $(ORFS_RESULTS)/1_synth.odb $(ORFS_RESULTS)/1_synth.sdc
	$(TIMED) $(ORFS) synth
	python3 scripts/canonical_netlist.py --check $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD_DIR)/1_synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@
	$(TIMED) $(OPENROAD) flow/synth_report.tcl > $(BUILD_DIR)/logs/1_synth_report.log 2>&1
	@cat $(BUILD_DIR)/reports/synth.txt

# ---------------------------------------------------------------------------
# Floorplan, macros, pins, scan replacement and power grid
# ---------------------------------------------------------------------------

floorplan: $(BUILD_DIR)/2_5_pdn.odb

$(BUILD_DIR)/2_1_floorplan.odb: $(BUILD_DIR)/1_synth.odb        $(BUILD_DIR)/signatures/2_1_floorplan.sig
$(BUILD_DIR)/2_2_macros.odb:    $(BUILD_DIR)/2_1_floorplan.odb  $(BUILD_DIR)/signatures/2_2_macros.sig
$(BUILD_DIR)/2_3_pins.odb:      $(BUILD_DIR)/2_2_macros.odb     $(BUILD_DIR)/signatures/2_3_pins.sig
$(BUILD_DIR)/2_4_scan.odb:      $(BUILD_DIR)/2_3_pins.odb       $(BUILD_DIR)/signatures/2_4_scan.sig
$(BUILD_DIR)/2_5_pdn.odb:       $(BUILD_DIR)/2_4_scan.odb       $(BUILD_DIR)/signatures/2_5_pdn.sig

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

place: $(BUILD_DIR)/3_place.odb

$(BUILD_DIR)/3_place.odb:       $(BUILD_DIR)/2_5_pdn.odb        $(BUILD_DIR)/signatures/3_place.sig

# Each own stage runs the script named by the last word of its database
# (2_2_macros.odb runs flow/macros.tcl) in one session.
STAGE_LOG = $(BUILD_DIR)/logs/$(basename $(@F)).log
define run_stage
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	$(TIMED) $(OPENROAD) flow/$(lastword $(subst _, ,$(basename $(@F)))).tcl > $(STAGE_LOG) 2>&1 \
		|| { tail -30 $(STAGE_LOG); exit 1; }
	@tail -1 $(STAGE_LOG)
endef

$(BUILD_DIR)/2_%.odb:
	$(run_stage)

$(BUILD_DIR)/3_%.odb:
	$(run_stage)

# ---------------------------------------------------------------------------
# Scan stitching, clock tree, routing and GDS
# ---------------------------------------------------------------------------

stitch: $(BUILD_DIR)/3_2_stitch.odb
cts:    $(BUILD_DIR)/4_cts.odb
route:  $(BUILD_DIR)/6_final.odb
gds:    $(BUILD_DIR)/6_final.gds

$(BUILD_DIR)/3_2_stitch.odb:    $(BUILD_DIR)/3_place.odb        $(BUILD_DIR)/signatures/3_2_stitch.sig
$(BUILD_DIR)/4_cts.odb:         $(BUILD_DIR)/3_2_stitch.odb     $(BUILD_DIR)/signatures/4_cts.sig

$(BUILD_DIR)/4_%.odb:
	$(run_stage)

# The routing stage repairs timing on the extracted routes and writes the
# final database, DEF, netlist and SPEF.
$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/4_cts.odb $(BUILD_DIR)/signatures/5_route.sig
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	$(TIMED) $(OPENROAD) flow/route.tcl > $(BUILD_DIR)/logs/5_route.log 2>&1 \
		|| { tail -30 $(BUILD_DIR)/logs/5_route.log; exit 1; }
	@tail -1 $(BUILD_DIR)/logs/5_route.log

# KLayout finds the LEFs of its technology file relative to the DEF, so the
# technology file is generated into the DEF's own folder.
GDS_INPUTS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS)
KLAYOUT_TECH = $(BUILD_DIR)/klayout.lyt

$(KLAYOUT_TECH): $(BUILD_DIR)/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(PLATFORM_DIR)/sg13g2.lyt \
		--output $@ \
		--lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS) \
		--reference-dir $(BUILD_DIR) \
		--map-files $(PLATFORM_DIR)/sg13g2.map

# The SRAM's bit-cell kit holds cells with no layout of their own.
GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb $(KLAYOUT_TECH) $(BUILD_DIR)/signatures/6_gds.sig
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(TIMED) klayout -zz -rd design_name=$(DESIGN_NAME) \
		-rd in_def=$(BUILD_DIR)/6_final.def \
		-rd in_files="$(GDS_INPUTS)" \
		-rd seal_file="" \
		-rd out_file=$@ \
		-rd tech_file=$(KLAYOUT_TECH) \
		-rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(BUILD_DIR)/logs/6_gds.log 2>&1 \
		|| { tail -30 $(BUILD_DIR)/logs/6_gds.log; exit 1; }
	@grep -E "ERROR|All LEF cells|orphan" $(BUILD_DIR)/logs/6_gds.log

# The floorplan check on the stitched and the final databases
check-stitch: $(BUILD_DIR)/3_2_stitch.odb
	CHECK_DATABASE=$< CHECK_SETTINGS=flow/config.mk $(OPENROAD) scripts/check_floorplan.tcl

check-final: $(BUILD_DIR)/6_final.odb
	CHECK_DATABASE=$< CHECK_SETTINGS=flow/config.mk $(OPENROAD) scripts/check_floorplan.tcl

# ---------------------------------------------------------------------------
# Floorplan and scan target check
# ---------------------------------------------------------------------------

CHECK_STAGE ?= 3_place.odb

check-floorplan: $(BUILD_DIR)/$(CHECK_STAGE)
	CHECK_DATABASE=$< CHECK_SETTINGS=flow/config.mk $(OPENROAD) scripts/check_floorplan.tcl

# The check must reject a copy of the settings with the wrong aspect ratio,
# and a copy of the database whose die is one site wider than the frozen
# outline.
check-floorplan-fails: $(BUILD_DIR)/3_place.odb
	@mkdir -p $(BUILD_DIR)/check
	{ echo '# Generated by make check-floorplan-fails from flow/config.mk, aspect set to 1.6'; \
	  sed 's/^\(export FLOORPLAN_ASPECT *=\).*/\1 1.6/' flow/config.mk; } > $(BUILD_DIR)/check/config_wrong_aspect.mk
	! CHECK_DATABASE=$< CHECK_SETTINGS=$(BUILD_DIR)/check/config_wrong_aspect.mk $(OPENROAD) scripts/check_floorplan.tcl
	{ echo '# Generated by make check-floorplan-fails, die widened by one site'; \
	  echo 'read_db $<'; \
	  echo 'set die [[ord::get_db_block] getDieArea]'; \
	  echo '[ord::get_db_block] setDieArea [odb::Rect x [$$die xMin] [$$die yMin] [expr {[$$die xMax] + 480}] [$$die yMax]]'; \
	  echo 'write_db $(BUILD_DIR)/check/outline_moved.odb'; } > $(BUILD_DIR)/check/outline_moved.tcl
	$(OPENROAD) $(BUILD_DIR)/check/outline_moved.tcl > $(BUILD_DIR)/check/outline_moved.log 2>&1
	! CHECK_DATABASE=$(BUILD_DIR)/check/outline_moved.odb CHECK_SETTINGS=flow/config.mk $(OPENROAD) scripts/check_floorplan.tcl \
		> $(BUILD_DIR)/check/outline_moved_check.log 2>&1
	grep '^FAIL' $(BUILD_DIR)/check/outline_moved_check.log
	grep -q '^FAIL  die outline' $(BUILD_DIR)/check/outline_moved_check.log
	@echo "Floorplan check rejected the wrong aspect setting and the moved outline"

# ---------------------------------------------------------------------------
# Picture for the run records
# ---------------------------------------------------------------------------

# runs/monza_ddp_place.png and runs/monza_ddp_final.png are generated by
# these targets and committed.
picture: $(BUILD_DIR)/3_place.odb
	PICTURE_DATABASE=$< PICTURE_FILE=$(CURDIR)/runs/monza_ddp_place.png $(OPENROAD) flow/picture.tcl

picture-final: $(BUILD_DIR)/6_final.odb
	PICTURE_DATABASE=$< PICTURE_FILE=$(CURDIR)/runs/monza_ddp_final.png $(OPENROAD) flow/picture.tcl

# ---------------------------------------------------------------------------
# Landing checks
# ---------------------------------------------------------------------------

SIGNOFF_CONFIG = signoff/monza_ddp.toml

# The reference model against its own tests and the committed cases
model-test:
	@mkdir -p build/model-test
	PYTHONPYCACHEPREFIX=build/model-test/pycache python3 -m pytest -q -p no:cacheprovider \
		--basetemp=build/model-test/tmp model/test_model.py

# Testbench on the RTL, coverage and mutants
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-function -j 4

# Constraints and placement of the placed database
early: $(BUILD_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $< --out build/signoff-early -j $(NUM_CORES)

ci: model-test model-test-1.2 model-test-1.3 function function-1.2 function-1.3 four-state check-floorplan check-floorplan-fails flow-guards-fail canonical-netlist-fails early

# The canonical order check must reject Yosys's own netlist, whose buffers
# are not in canonical order.
canonical-netlist-fails: $(BUILD_DIR)/1_synth.odb
	! python3 scripts/canonical_netlist.py --check $(ORFS_RESULTS)/1_2_yosys.raw.v
	python3 scripts/canonical_netlist.py --check $(BUILD_DIR)/1_synth.v
	@echo "Canonical netlist check rejected the raw netlist"

# ---------------------------------------------------------------------------
# Flow guards on bad inputs
# ---------------------------------------------------------------------------

# The macro stage must stop on banks placed without their keep-out gap, and
# the placement stage on constraints that leave the beam outputs untimed.
# Both run on copies in build/guards, so the real databases stay untouched.
GUARDS = build/guards

flow-guards-fail: $(BUILD_DIR)/2_5_pdn.odb
	@rm -rf $(GUARDS) && mkdir -p $(GUARDS)/reports $(GUARDS)/logs
	cp $(BUILD_DIR)/2_1_floorplan.odb $(BUILD_DIR)/2_5_pdn.odb $(GUARDS)/
	{ echo '# Generated by make flow-guards-fail from flow/macros.tcl, banks abutted'; \
	  sed -e 's/^set gap .*/set gap 0.0/' -e 's,^source .*load.tcl.*,source flow/load.tcl,' flow/macros.tcl; \
	} > $(GUARDS)/macros_abutted.tcl
	! BUILD_DIR=$(GUARDS) $(OPENROAD) $(GUARDS)/macros_abutted.tcl > $(GUARDS)/logs/macros.log 2>&1
	grep -q 'illegal macro placement' $(GUARDS)/logs/macros.log
	{ echo '# Generated by make flow-guards-fail from the flow constraints, beam budgets removed'; \
	  echo 'set ::flow_scan_free 1'; \
	  grep -v 'beam_outputs$$' constraints/monza_ddp_func.sdc; } > $(GUARDS)/beam_untimed.sdc
	! BUILD_DIR=$(GUARDS) FLOW_SDC=$(GUARDS)/beam_untimed.sdc $(OPENROAD) flow/place.tcl > $(GUARDS)/logs/place.log 2>&1
	grep -q 'unconstrained endpoints: .*beam_' $(GUARDS)/logs/place.log
	@echo "Flow guards stopped both bad inputs"

# ---------------------------------------------------------------------------
# Scan shift and four-state simulation
# ---------------------------------------------------------------------------

.PHONY: scan-shift scan-shift-fails scan-chain-file-fails four-state four-state-fails

OWNCHECKS          = build/ownchecks
OWNCHECKS_OPENROAD = $(FLOW_HOME)/../tools/install/OpenROAD/bin/openroad -no_init -exit -threads 4

# The stitched database is only read here. It is not a prerequisite, so
# that these targets never start the stitch stage themselves.
SCAN_DATABASE ?= $(BUILD_DIR)/3_2_stitch.odb
SCAN_NETLIST  ?= $(OWNCHECKS)/$(notdir $(SCAN_DATABASE:.odb=.v))

$(OWNCHECKS)/$(notdir $(SCAN_DATABASE:.odb=.v)): FORCE
	@test -f $(SCAN_DATABASE) || { echo "SCAN SHIFT FAIL: no database $(SCAN_DATABASE)"; exit 1; }
	@mkdir -p $(OWNCHECKS)
	NETLIST_DATABASE=$(SCAN_DATABASE) NETLIST_FILE=$@ $(OWNCHECKS_OPENROAD) scripts/write_netlist.tcl \
		> $(OWNCHECKS)/write_netlist.log 2>&1 || { tail -20 $(OWNCHECKS)/write_netlist.log; exit 1; }

# The stitch stage writes the scan chain file beside its database, and a
# database is compared with the file of its own build folder.
SCAN_CHAIN_FILE ?= $(dir $(SCAN_DATABASE))3_2_stitch_scan_chains.txt

# Every chain must shift a walking and a random pattern through in exactly
# its traced length, and the traced chains must equal the scan chain file.
# Other inputs: SCAN_DATABASE=FILE.odb or SCAN_NETLIST=FILE.v, and
# SCAN_CHAIN_FILE=FILE.txt
scan-shift: $(SCAN_NETLIST)
	$(TIMED) scripts/scan_shift_sim.sh $< $(SCAN_CHAIN_FILE) $(OWNCHECKS)/scan_shift_$(basename $(notdir $<))

# The check must reject a copy of the netlist with one scan link cut.
SCAN_CUT = $(OWNCHECKS)/scan_cut

scan-shift-fails: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_CUT)
	python3 scripts/scan_chains.py cut $< $(SCAN_CUT)/netlist_cut.v --chain 2 --position 600
	! scripts/scan_shift_sim.sh $(SCAN_CUT)/netlist_cut.v $(SCAN_CHAIN_FILE) $(SCAN_CUT) > $(SCAN_CUT)/run.log 2>&1
	grep -E 'FAIL|^chain|^[0-9] ' $(SCAN_CUT)/run.log
	grep -q 'SCAN SHIFT FAIL: chain 2 was not traced' $(SCAN_CUT)/run.log
	grep -q 'SCAN TRACE FAIL: chain 2 ends at' $(SCAN_CUT)/run.log
	@echo "Scan shift check rejected the cut chain"

# The check must reject a copy of the scan chain file in which flops 600 and
# 601 of chain 1 have changed places. The netlist is sound, so the shift
# itself passes and the comparison alone fails.
SCAN_SWAP = $(OWNCHECKS)/scan_swap_$(basename $(notdir $(SCAN_NETLIST)))

scan-chain-file-fails: $(SCAN_NETLIST)
	@test -f $(SCAN_CHAIN_FILE) || { echo "SCAN SHIFT FAIL: no scan chain file $(SCAN_CHAIN_FILE)"; exit 1; }
	@rm -rf $(SCAN_SWAP) && mkdir -p $(SCAN_SWAP)
	{ echo '# Generated by make scan-chain-file-fails from $(SCAN_CHAIN_FILE), flops 600 and 601 of chain 1 swapped'; \
	  awk '$$1 == "flop" && $$2 == 1 && $$3 == 600 { first = $$5; held = $$0; next } \
	       $$1 == "flop" && $$2 == 1 && $$3 == 601 { second = $$5; $$5 = first; moved = $$0; \
	                                                  $$0 = held; $$5 = second; print; print moved; next } \
	       { print }' $(SCAN_CHAIN_FILE); } > $(SCAN_SWAP)/chains_swapped.txt
	test $$(diff $(SCAN_CHAIN_FILE) $(SCAN_SWAP)/chains_swapped.txt | grep -c '^<') -eq 2
	! scripts/scan_shift_sim.sh $< $(SCAN_SWAP)/chains_swapped.txt $(SCAN_SWAP) > $(SCAN_SWAP)/run.log 2>&1
	grep -E 'FAIL|PASS|^[0-9] ' $(SCAN_SWAP)/run.log
	grep -q '^SCAN CHAIN FILE FAIL: chain 1 flop 600 is .*, 2 of [0-9]* positions differ$$' $(SCAN_SWAP)/run.log
	grep -q '^SCAN SHIFT PASS$$' $(SCAN_SWAP)/sim.log
	grep -q '^SCAN SHIFT FAIL: scan chain file .* differs from the netlist$$' $(SCAN_SWAP)/run.log
	@echo "Scan shift check rejected the chain file with two flops swapped"

# No control output may be X or Z once each domain's reset synchronizer has
# released it, through idle, ring traffic and the start of a burst.
four-state:
	$(TIMED) scripts/four_state_sim.sh rtl/files.f $(OWNCHECKS)/four_state

# The check must reject a copy of the RTL whose beam_valid register has lost
# its reset. That register sits behind the corrector's clock gate, which
# stays closed while the block is idle.
FOUR_STATE_CUT = $(OWNCHECKS)/four_state_cut

four-state-fails:
	@rm -rf $(FOUR_STATE_CUT) && mkdir -p $(FOUR_STATE_CUT)
	{ echo '// Generated by make four-state-fails from rtl/ddp_range_corrector.sv, beam_valid reset removed'; \
	  sed "/^ *beam_valid <= 1'b0;$$/d" rtl/ddp_range_corrector.sv; } > $(FOUR_STATE_CUT)/ddp_range_corrector.sv
	test $$(diff rtl/ddp_range_corrector.sv $(FOUR_STATE_CUT)/ddp_range_corrector.sv | grep -c '^<') -eq 1
	{ echo '// Generated by make four-state-fails from rtl/files.f, corrector replaced'; \
	  sed 's,^rtl/ddp_range_corrector.sv$$,$(FOUR_STATE_CUT)/ddp_range_corrector.sv,' rtl/files.f; } > $(FOUR_STATE_CUT)/files.f
	grep -q '^$(FOUR_STATE_CUT)/ddp_range_corrector.sv$$' $(FOUR_STATE_CUT)/files.f
	! scripts/four_state_sim.sh $(FOUR_STATE_CUT)/files.f $(FOUR_STATE_CUT) > $(FOUR_STATE_CUT)/run.log 2>&1
	grep 'FAIL' $(FOUR_STATE_CUT)/run.log | head -8
	grep -q 'FOUR STATE FAIL: beam_valid is' $(FOUR_STATE_CUT)/run.log
	@echo "Four-state check rejected the unreset beam_valid"

# ---------------------------------------------------------------------------
# Whole sign-off
# ---------------------------------------------------------------------------

# The sign-off command on every release, each with the project's own checks
# and its hand-off views: release 1.0, the layout that the frozen flow
# builds; release 1.1, the port buffer ECO on that layout (mk/eco.mk); and
# release 1.2, the saturation count ECO on release 1.1's layout
# (mk/release_1_2.mk); and release 1.3, the ring node ECO on release 1.2's
# layout (mk/release_1_3.mk). Release 1.0's part starts once its GDS is
# built and release 1.1's once its ECO is done. Release 1.3's ECO and
# synthesis are built before release 1.2's part starts, because that part
# checks release 1.2's sources again, and two makes that refresh the same
# signature file at once collide. Release 1.3's part then runs without
# file prerequisites. Every part runs, and the target fails if any part
# fails.
# SIGNOFF_ARGS passes options such as --record to every run.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 6
SIGNOFF_LOG   = $(BUILD_DIR)/logs/signoff_run.log
SIGNOFF_10_LOG = $(BUILD_DIR)/logs/signoff_release_1.0.log
SIGNOFF_11_LOG = $(BUILD_DIR)/logs/signoff_release_1.1.log
SIGNOFF_12_LOG = $(BUILD_DIR)/logs/signoff_release_1.2.log

.PHONY: signoff-home signoff-1.0 signoff-1.1

# Magic's LVS extraction crashes when HOME is unset, so make signoff stops
# at once then.
signoff-home:
	@test -n "$$HOME" || { echo "SIGNOFF FAIL: HOME is unset, and Magic's LVS extraction crashes without it; set it to any folder"; exit 1; }

signoff: signoff-home $(BUILD_DIR)/6_final.gds
	@status=0; \
	$(MAKE) --no-print-directory signoff-1.0 > $(SIGNOFF_10_LOG) 2>&1 & part10=$$!; \
	$(MAKE) --no-print-directory eco-gds || status=1; \
	$(MAKE) --no-print-directory signoff-1.1 > $(SIGNOFF_11_LOG) 2>&1 & part11=$$!; \
	$(MAKE) --no-print-directory eco-gds-1.2 || status=1; \
	$(MAKE) --no-print-directory eco-gds-1.3 synth-1.3 || status=1; \
	$(MAKE) --no-print-directory signoff-1.2 > $(SIGNOFF_12_LOG) 2>&1 & part12=$$!; \
	$(MAKE) --no-print-directory signoff-1.3-run || status=1; \
	wait $$part12 || status=1; \
	wait $$part11 || status=1; \
	wait $$part10 || status=1; \
	echo "=== Release 1.2 ==="; cat $(SIGNOFF_12_LOG); \
	echo "=== Release 1.1 ==="; cat $(SIGNOFF_11_LOG); \
	echo "=== Release 1.0 ==="; cat $(SIGNOFF_10_LOG); \
	exit $$status

# Release 1.0. The views come first, because the sign-off command holds the
# committed release views to them, and their check comes last, because it
# compares them with the sign-off command's figures. No target here has a
# file prerequisite, so that nothing is rebuilt beside the ECO.
signoff-1.0:
	@test -f $(BUILD_DIR)/6_final.gds || { echo "SIGNOFF FAIL: no layout $(BUILD_DIR)/6_final.gds"; exit 1; }
	@status=0; \
	$(MAKE) --no-print-directory views || { echo "OWN CHECK FAILED: views"; status=1; }; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(SIGNOFF_LOG) 2>&1 & run=$$!; \
	CHECK_DATABASE=$(BUILD_DIR)/6_final.odb CHECK_SETTINGS=flow/config.mk $(OPENROAD) scripts/check_floorplan.tcl \
	    || { echo "OWN CHECK FAILED: check-floorplan"; status=1; }; \
	for check in four-state "scan-shift SCAN_DATABASE=$(BUILD_DIR)/6_final.odb" \
	             idle-power clock-tree; do \
	    $(MAKE) --no-print-directory $$check || { echo "OWN CHECK FAILED: $$check"; status=1; }; \
	done; \
	wait $$run || status=1; \
	$(MAKE) --no-print-directory views-check || { echo "OWN CHECK FAILED: views-check"; status=1; }; \
	cat $(SIGNOFF_LOG); \
	exit $$status

# Release 1.1: the ECO, its GDS and views, the sign-off command on its
# configuration, its own checks and the pin targets.
ECO_SIGNOFF_CONFIG = signoff/monza_ddp_eco.toml
ECO_SIGNOFF_LOG    = $(BUILD_DIR)/logs/signoff_run_eco.log

signoff-1.1: eco-gds
	@status=0; \
	$(MAKE) --no-print-directory views-eco || { echo "OWN CHECK FAILED: ECO views"; status=1; }; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(ECO_SIGNOFF_LOG) 2>&1 & run=$$!; \
	$(MAKE) --no-print-directory signoff-eco-checks || status=1; \
	wait $$run || status=1; \
	$(MAKE) --no-print-directory views-check-eco || { echo "OWN CHECK FAILED: ECO views-check"; status=1; }; \
	cat $(ECO_SIGNOFF_LOG); \
	exit $$status

# The kit's extra DRC rules, which the design's run leaves out, on the same
# layout: the drc check alone, in a folder of its own so that it can run
# beside `make signoff`. Its parts are single-threaded and take hours.
EXTRA_RULES_LOG = $(BUILD_DIR)/logs/signoff_extra_rules.log

signoff-extra-rules: $(BUILD_DIR)/6_final.gds
	@mkdir -p $(dir $(EXTRA_RULES_LOG))
	signoff run signoff/monza_ddp_extra_rules.toml --only drc --out build/signoff-extra-rules \
	    -j $(NUM_CORES) > $(EXTRA_RULES_LOG) 2>&1; status=$$?; cat $(EXTRA_RULES_LOG); exit $$status

# ---------------------------------------------------------------------------
# Hand-off views and the project's own layout checks
# ---------------------------------------------------------------------------

include mk/views.mk
include mk/clock_tree.mk
include mk/idle_power.mk
include mk/eco.mk
include mk/release_1_2.mk
include mk/release_1_3.mk

# ---------------------------------------------------------------------------
# Clean
# ---------------------------------------------------------------------------

clean:
	rm -rf $(BUILD_DIR)

FORCE:
