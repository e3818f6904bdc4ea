SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# an empty setting in the environment counts as unset
FLOW_HOME := $(or $(FLOW_HOME),/opt/orfs/flow)
PDK_ROOT := $(or $(PDK_ROOT),/opt/pdk)
include flow/settings.mk

# every setting reaches the flow scripts through the environment
.EXPORT_ALL_VARIABLES:
TMPDIR := /tmp
QT_QPA_PLATFORM := offscreen

YOSYS := yosys
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
STAMPS := $(OUT)/stamps
LOGS := $(OUT)/logs

COMMON_SETTINGS := TECH_LEF CELL_LEF MACRO_LEF LIB_SLOW LIB_FAST CORNERS DONT_USE MACRO SRAM_PIN_MARGIN
SYNTH_SETTINGS := RTL_FILES NUM_MACS LIB_SLOW DONT_USE SYNTH_PERIOD_PS ABC_SCRIPT ABC_CONES ABC_CONES_SCRIPT ABC_DRIVER ABC_LOAD_FF TIE_HI TIE_LO PASS_BUFFER
FLOORPLAN_SETTINGS := $(COMMON_SETTINGS) DIE_SIZE CORE_UTILIZATION ASPECT_RATIO CORE_MARGIN MACRO_HALO MACRO_SPACING \
	PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL PIN_MIN_DISTANCE SCAN_CHAINS RAIL_WIDTH ROW_HEIGHT STRAP_M5_WIDTH STRAP_M5_PITCH \
	STRAP_TM1_WIDTH STRAP_TM1_PITCH STRAP_TM1_OFFSET \
	MACRO_STRAP_WIDTH MACRO_STRAP_PITCH MACRO_STRAP_OFFSET
PLACE_SETTINGS := $(COMMON_SETTINGS) ASYNC_INPUTS PLACE_DENSITY WEIGHT_BANK_DENSITY WEIGHT_BANK_BIN WEIGHT_WRITE_MARGIN SCAN_CHAINS SCAN_COLUMN TIE_HI TIE_LO TIE_FANOUT TIE_STRIP SRAM_CLOCK_ADVANCE_NS SETUP_SLACK_MARGIN REPORT_PATHS IMAGE_WIDTH REPAIR_MAX_SLEW

CTS_SETTINGS := $(COMMON_SETTINGS) CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE CTS_BUFFERS CTS_ROOT_BUFFER CHANNEL_CLOCK_EXCLUDE \
	SRAM_CLOCK_BUFFER SRAM_CLOCK_BUFFER_NS SRAM_CLOCK_WIRE_NS_PER_UM SRAM_CLOCK_ADVANCE_NS CLOCK_SINK_SLEW CLOCK_SINK_BUFFER SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN SHIFT_HOLD_MARGIN
GROUTE_SETTINGS := $(COMMON_SETTINGS) ANTENNA_CELL ANTENNA_MARGIN ROUTING_LAYERS LAYER_ADJUSTMENTS FILL_CELLS \
	SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN REPAIR_MAX_SLEW EXTRACTION_SCALE LAYER_RC
ROUTE_SETTINGS := $(COMMON_SETTINGS) ROUTING_LAYERS ROUTE_ITERATIONS ANTENNA_ROUNDS ANTENNA_MARGIN FILL_CELLS
ECO_SETTINGS := $(COMMON_SETTINGS) EXTRACTION_SCALE LAYER_RC ECO_SETUP_MARGIN REPAIR_MAX_SLEW ROUTING_LAYERS LAYER_ADJUSTMENTS ROUTE_ITERATIONS ANTENNA_ROUNDS ANTENNA_MARGIN FILL_CELLS ECO_HOLD_MARGIN ECO_ROUNDS
FIX_SETTINGS := $(COMMON_SETTINGS) EXTRACTION_SCALE LAYER_RC FIX_SETUP_MARGIN FIX_ROUNDS ROUTING_LAYERS ROUTE_ITERATIONS ANTENNA_ROUNDS ANTENNA_MARGIN FILL_CELLS
SHIFT_SETTINGS := $(COMMON_SETTINGS) EXTRACTION_SCALE LAYER_RC SHIFT_HOLD_MARGIN SHIFT_DELAY_CELL ROUTING_LAYERS ROUTE_ITERATIONS ANTENNA_ROUNDS ANTENNA_MARGIN FILL_CELLS
FINISH_SETTINGS := $(COMMON_SETTINGS) IMAGE_WIDTH GDS_FILES GDS_ALLOW_EMPTY

SYNTH_INPUTS := $(RTL_FILES) flow/synth.tcl $(LIB_SLOW)
FLOORPLAN_INPUTS := $(OUT)/synth.v flow/libs.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl \
	$(TECH_LEF) $(CELL_LEF) $(MACRO_LEF)
PLACE_INPUTS := $(OUT)/2_floorplan.odb flow/libs.tcl flow/place.tcl flow/sram_drivers.tcl flow/scan.tcl flow/weight_banks.tcl flow/checks.tcl flow/ties.tcl flow/report.tcl $(SDC_FUNC) \
	$(PLATFORM_DIR)/setRC.tcl

CTS_INPUTS := $(OUT)/3_place.odb flow/libs.tcl flow/cts.tcl flow/sram_drivers.tcl flow/gate_placement.tcl flow/channel_clocks.tcl flow/clock_fanout.tcl flow/sram_clock.tcl flow/clock_sinks.tcl flow/rebuffer_chains.tcl flow/clock_report.tcl flow/timing_report.tcl \
	flow/shift_hold.tcl $(SDC_FUNC) $(SDC_SHIFT) $(PLATFORM_DIR)/setRC.tcl
GROUTE_INPUTS := $(OUT)/4_cts.odb flow/libs.tcl flow/groute.tcl flow/sram_drivers.tcl flow/layer_rc.tcl flow/rebuffer_chains.tcl flow/clock_report.tcl flow/timing_report.tcl \
	$(SDC_FUNC) $(PLATFORM_DIR)/setRC.tcl
ROUTE_INPUTS := $(OUT)/5_1_groute.odb flow/libs.tcl flow/route.tcl flow/antenna_rounds.tcl
ECO_INPUTS := $(OUT)/5_2_route.odb flow/libs.tcl flow/eco.tcl flow/sram_drivers.tcl flow/rounds.tcl flow/layer_rc.tcl flow/extract.tcl flow/antenna_rounds.tcl flow/rebuffer_chains.tcl flow/clock_report.tcl flow/timing_report.tcl \
	$(SDC_FUNC) $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules
FIX_INPUTS := $(OUT)/6_eco.odb flow/libs.tcl flow/eco_fix.tcl flow/sram_drivers.tcl flow/rounds.tcl flow/layer_rc.tcl flow/extract.tcl flow/antenna_rounds.tcl flow/timing_report.tcl \
	$(SDC_FUNC) $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules
SHIFT_INPUTS := $(OUT)/6_fix.odb flow/libs.tcl flow/eco_shift.tcl flow/layer_rc.tcl flow/extract.tcl flow/antenna_rounds.tcl \
	$(SDC_SHIFT) $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules
FINISH_INPUTS := $(OUT)/6_shift.odb flow/libs.tcl flow/finish.tcl $(PLATFORM_DIR)/sg13g2.lyt $(GDS_FILES)

.PHONY: all synth floorplan place cts groute route eco fix shift finish fit-layer-rc early check-floorplan check-floorplan-fails check-setup-fails ci ci-function ci-flow ci-slip signoff signoff-base signoff-slip clean FORCE
all: place

synth: $(OUT)/synth.v
floorplan: $(OUT)/2_floorplan.odb
place: $(OUT)/3_place.odb
cts: $(OUT)/4_cts.odb
groute: $(OUT)/5_1_groute.odb
route: $(OUT)/5_2_route.odb
eco: $(OUT)/6_eco.odb
fix: $(OUT)/6_fix.odb
shift: $(OUT)/6_shift.odb
finish: $(OUT)/6_final.gds

# stage stamps
# A stamp is rewritten only when the checksums of its stage's inputs or the
# values of its settings change, so a stage reruns on content, never on dates.
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); $(foreach v,$(2),echo '$(v)=$($(v))';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
endef

$(STAMPS)/synth.md5: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(STAMPS)/floorplan.md5: FORCE $(OUT)/synth.v
	$(call stamp,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS))

$(STAMPS)/place.md5: FORCE $(OUT)/2_floorplan.odb
	$(call stamp,$(PLACE_INPUTS),$(PLACE_SETTINGS))

$(STAMPS)/cts.md5: FORCE $(OUT)/3_place.odb
	$(call stamp,$(CTS_INPUTS),$(CTS_SETTINGS))

$(STAMPS)/groute.md5: FORCE $(OUT)/4_cts.odb
	$(call stamp,$(GROUTE_INPUTS),$(GROUTE_SETTINGS))

$(STAMPS)/route.md5: FORCE $(OUT)/5_1_groute.odb
	$(call stamp,$(ROUTE_INPUTS),$(ROUTE_SETTINGS))

$(STAMPS)/eco.md5: FORCE $(OUT)/5_2_route.odb
	$(call stamp,$(ECO_INPUTS),$(ECO_SETTINGS))

$(STAMPS)/fix.md5: FORCE $(OUT)/6_eco.odb
	$(call stamp,$(FIX_INPUTS),$(FIX_SETTINGS))

$(STAMPS)/shift.md5: FORCE $(OUT)/6_fix.odb
	$(call stamp,$(SHIFT_INPUTS),$(SHIFT_SETTINGS))

$(STAMPS)/finish.md5: FORCE $(OUT)/6_shift.odb
	$(call stamp,$(FINISH_INPUTS),$(FINISH_SETTINGS))

# synthesis
$(OUT)/synth.v: $(STAMPS)/synth.md5
	@mkdir -p $(LOGS) $(OUT)/reports
	$(YOSYS) -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -n 20 $(LOGS)/1_synth.log; exit 1; }
	@tail -n 12 $(OUT)/reports/synth_cells.rpt

# floorplan, scan replacement, macros, pins and power grid
$(OUT)/2_floorplan.odb: $(STAMPS)/floorplan.md5
	@mkdir -p $(LOGS) $(OUT)/reports
	$(OPENROAD) flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || { tail -n 20 $(LOGS)/2_floorplan.log; exit 1; }
	@cat $(OUT)/reports/floorplan.rpt

# global placement, repair and detailed placement
$(OUT)/3_place.odb: $(STAMPS)/place.md5
	@mkdir -p $(LOGS) $(OUT)/reports
	$(OPENROAD) flow/place.tcl > $(LOGS)/3_place.log 2>&1 || { tail -n 20 $(LOGS)/3_place.log; exit 1; }
	@cat $(OUT)/reports/place_summary.rpt

# clock trees, SRAM clock taps and repair at both corners
$(OUT)/4_cts.odb: $(STAMPS)/cts.md5
	$(OPENROAD) flow/cts.tcl > $(LOGS)/4_cts.log 2>&1 || { tail -n 20 $(LOGS)/4_cts.log; exit 1; }
	$(OPENROAD) flow/shift_hold.tcl > $(LOGS)/4_shift_hold.log 2>&1 || { tail -n 20 $(LOGS)/4_shift_hold.log; exit 1; }
	@grep '^worst slack min' $(LOGS)/4_shift_hold.log
	@cat $(OUT)/reports/cts_timing.rpt $(OUT)/reports/cts_clock.rpt

# SRAM diodes, global routing, repair on routed estimates, antennas and filler
$(OUT)/5_1_groute.odb: $(STAMPS)/groute.md5
	$(OPENROAD) flow/groute.tcl > $(LOGS)/5_1_groute.log 2>&1 || { tail -n 20 $(LOGS)/5_1_groute.log; exit 1; }
	@cat $(OUT)/reports/groute_timing.rpt

# detailed routing
$(OUT)/5_2_route.odb: $(STAMPS)/route.md5
	$(OPENROAD) flow/route.tcl > $(LOGS)/5_2_route.log 2>&1 || { tail -n 20 $(LOGS)/5_2_route.log; exit 1; }
	@grep -E 'Total wire length|Number of violations' $(LOGS)/5_2_route.log | tail -n 2

# repair on extracted parasitics, rerouting only what changed
$(OUT)/6_eco.odb: $(STAMPS)/eco.md5
	$(OPENROAD) flow/eco.tcl > $(LOGS)/6_eco.log 2>&1 || { tail -n 20 $(LOGS)/6_eco.log; exit 1; }
	@cat $(OUT)/reports/route_timing.rpt $(OUT)/reports/eco_timing.rpt

# last setup misses by sizing on the routed database, routed again along
# its guides
$(OUT)/6_fix.odb: $(STAMPS)/fix.md5
	$(OPENROAD) flow/eco_fix.tcl > $(LOGS)/6_fix.log 2>&1 || { tail -n 20 $(LOGS)/6_fix.log; exit 1; }
	@grep -E '^(ECO fix|cells resized)' $(LOGS)/6_fix.log
	@cat $(OUT)/reports/fix_timing.rpt

# hold and removal in shift mode on the routed database, with delay cells
# on the failing pins and the block routed again along its guides
$(OUT)/6_shift.odb: $(STAMPS)/shift.md5
	$(OPENROAD) flow/eco_shift.tcl > $(LOGS)/6_shift.log 2>&1 || { tail -n 20 $(LOGS)/6_shift.log; exit 1; }
	@grep -E '^(shift-mode|delay cell)' $(LOGS)/6_shift.log

# final database, DEF, netlist and GDS
# The layer technology file names its LEF files relative to the DEF's
# folder, so it is written there. Elsewhere the GDS loses its vias with only
# a warning.
$(OUT)/6_final.gds: $(STAMPS)/finish.md5
	$(OPENROAD) flow/finish.tcl > $(LOGS)/6_finish.log 2>&1 || { tail -n 20 $(LOGS)/6_finish.log; exit 1; }
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt --output $(OUT)/6_final.lyt \
		--lef-files $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) --reference-dir $(OUT) --map-files $(PLATFORM_DIR)/sg13g2.map \
		> $(LOGS)/6_gds.log 2>&1
	klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(OUT)/6_final.def -rd in_files="$(GDS_FILES)" -rd seal_file= \
		-rd out_file=$@ -rd tech_file=$(OUT)/6_final.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
		>> $(LOGS)/6_gds.log 2>&1 || { tail -n 20 $(LOGS)/6_gds.log; exit 1; }
	@cat $(OUT)/reports/final_summary.rpt

# constraints and taps on the placed database
early: $(OUT)/3_place.odb
	signoff run signoff/echinacea.toml -D out=$(OUT) --early $(OUT)/3_place.odb --out $(OUT)/early -j $(THREADS) \
		> $(LOGS)/early.log 2>&1 || { tail -n 30 $(LOGS)/early.log; exit 1; }
	@tail -n 1 $(LOGS)/early.log

# floorplan and scan targets on the placed database
check-floorplan: $(OUT)/3_place.odb
	CHECK_ODB=$(OUT)/3_place.odb FLOORPLAN_MISSES=signoff/floorplan_misses $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1 \
		|| { grep -v '^\[INFO' $(LOGS)/check_floorplan.log; exit 1; }
	@grep -v '^\[INFO' $(LOGS)/check_floorplan.log

# The check must fail on a copy with one SRAM mirrored, one pin on the wrong
# edge, one rail cut from the grid and one capture register moved from its
# SRAM pin, and must name all four faults.
check-floorplan-fails: $(OUT)/3_place.odb
	PLACED_ODB=$(OUT)/3_place.odb DAMAGED_ODB=$(OUT)/damaged.odb $(OPENROAD) tests/cases/damage_floorplan.tcl \
		> $(LOGS)/damage_floorplan.log 2>&1
	CHECK_ODB=$(OUT)/damaged.odb FLOORPLAN_MISSES=signoff/floorplan_misses $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_damaged.log 2>&1; \
		test $$? -eq 1
	grep -q 'FLOORPLAN CHECK FAIL SRAM .* is MX, not R0' $(LOGS)/check_floorplan_damaged.log
	grep -q 'FLOORPLAN CHECK FAIL port ahb_hsel is on the west edge, not north' $(LOGS)/check_floorplan_damaged.log
	grep -q 'FLOORPLAN CHECK FAIL 1 VSS rails reach the grid less than every' $(LOGS)/check_floorplan_damaged.log
	grep -qF 'FLOORPLAN CHECK FAIL capture register lane\[11\].ring.capture\[5\]' $(LOGS)/check_floorplan_damaged.log
	@grep '^FLOORPLAN CHECK FAIL' $(LOGS)/check_floorplan_damaged.log
	@echo "check_floorplan failed on the damaged copy, as it must"
	rm -f $(OUT)/damaged.odb

# The placement stage's setup checks must fail on constraints that drop the
# combined output's delays and name a port that does not exist, and on a
# floorplan with two SRAMs stacked and one SRAM supply pin cut.
check-setup-fails: $(OUT)/2_floorplan.odb
	{ grep -v 'set_output_delay.*comb_' $(SDC_FUNC); echo 'set_false_path -to [get_ports no_such_port]'; } \
		> $(OUT)/damaged.sdc
	FLOORPLAN_ODB=$(OUT)/2_floorplan.odb BAD_SDC=$(OUT)/damaged.sdc $(OPENROAD) tests/cases/damage_setup.tcl \
		> $(LOGS)/setup_checks_damaged.log 2>&1; test $$? -ne 0
	grep -q 'CHECK FAILED SDC: .*no_such_port' $(LOGS)/setup_checks_damaged.log
	grep -q 'CHECK FAILED output without delay: comb_' $(LOGS)/setup_checks_damaged.log
	grep -q 'CHECK FAILED macros .* overlap' $(LOGS)/setup_checks_damaged.log
	grep -q 'CHECK FAILED supply pin .*VDDARRAY! is not on a power net' $(LOGS)/setup_checks_damaged.log
	@grep 'setup check failures' $(LOGS)/setup_checks_damaged.log
	@echo "the setup checks failed on the damaged constraints and floorplan, as they must"
	rm -f $(OUT)/damaged.sdc

# layout picture for the documents
doc/images/placed.png: $(OUT)/3_place.odb
	@mkdir -p $(@D)
	convert $(OUT)/3_place.png -colors 8 $@

# continuous integration: the flow through placement and its checks
ci-flow: early check-floorplan check-floorplan-fails check-setup-fails

# continuous integration: the test command
CI_OUT := build/ci
# The three parts share no files and run side by side, each as a serial
# make: the placement part at the flow's THREADS, so that its placement is
# the one a serial run gives, and the function checks of each revision at
# CI_PART_THREADS. A part's output goes to its log, printed when all end.
CI_PART_THREADS ?= 4
CI_PARTS := function flow slip
ci:
	@mkdir -p $(CI_OUT)
	status=0; pids=; \
	$(MAKE) -j1 ci-function THREADS=$(CI_PART_THREADS) > $(CI_OUT)/part_function.log 2>&1 & pids="$$pids $$!"; \
	$(MAKE) -j1 ci-flow OUT=$(CI_OUT)/flow > $(CI_OUT)/part_flow.log 2>&1 & pids="$$pids $$!"; \
	$(MAKE) -j1 ci-slip THREADS=$(CI_PART_THREADS) > $(CI_OUT)/part_slip.log 2>&1 & pids="$$pids $$!"; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for part in $(CI_PARTS); do echo "== CI part $$part"; cat $(CI_OUT)/part_$$part.log; done; \
	if [ $$status -ne 0 ]; then echo "CI FAIL: a part failed, see above"; else echo "CI PASS: function, flow and slip parts"; fi; \
	exit $$status

# continuous integration of the base's function: bench, mutants and
# coverage by the sign-off command, and the four-state check with its
# failing case
ci-function:
	@mkdir -p $(CI_OUT)
	signoff run signoff/echinacea.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/function -j $(THREADS) \
		> $(CI_OUT)/function.log 2>&1 || { tail -n 40 $(CI_OUT)/function.log; exit 1; }
	@grep -E '^(PASS|FAIL|ERROR|N/A) |^SIGNOFF' $(CI_OUT)/function.log
	$(MAKE) four-state four-state-fails

# continuous integration of the final drop: its function checks on the
# patched copy, and --early on its synthesized netlist
ci-slip: slip-src
	@mkdir -p $(CI_OUT)
	signoff run signoff/echinacea_slip.toml --only lock,design,bench,mutants --out $(CI_OUT)/slip -j $(THREADS) \
		> $(CI_OUT)/slip.log 2>&1 || { tail -n 40 $(CI_OUT)/slip.log; exit 1; }
	@grep -E '^(PASS|FAIL|ERROR|N/A) |^SIGNOFF' $(CI_OUT)/slip.log
	$(MAKE) fabric-skew fabric-skew-fails
	$(MAKE) synth OUT=$(CI_OUT)/slip_flow RTL_FILES="$(SLIP_RTL)"
	signoff run signoff/echinacea_slip.toml -D out=$(CI_OUT)/slip_flow --early $(CI_OUT)/slip_flow/synth.v \
		--out $(CI_OUT)/slip_early -j $(THREADS) > $(CI_OUT)/slip_early.log 2>&1 || { tail -n 30 $(CI_OUT)/slip_early.log; exit 1; }
	@tail -n 1 $(CI_OUT)/slip_early.log

# both revisions from clean build folders, side by side, then sign-off and
# the own checks on each, which all run even when one fails
# The floorplan check reads the placed database. On the routed one it stops
# at hold buffers in the chains and cannot read wire layers, which
# sign-off's routing check and the scan shift simulation cover there.
REVISION_THREADS ?= 7
# extra arguments of each sign-off run, such as --record
SIGNOFF_ARGS ?=
signoff:
	rm -rf $(OUT) $(SLIP_OUT)
	$(MAKE) slip-src
	status=0; \
	$(MAKE) -k -j 2 signoff-base signoff-slip THREADS=$(REVISION_THREADS) || status=1; \
	for revision in $(OUT) $(SLIP_OUT); do \
		echo "== $$revision"; cat $$revision/logs/verdict.log; \
	done; \
	exit $$status

signoff-base:
	@mkdir -p $(LOGS)
	status=0; \
	$(MAKE) finish OUT=$(OUT) > $(LOGS)/flow.log 2>&1 || { tail -n 20 $(LOGS)/flow.log; status=1; }; \
	signoff run signoff/echinacea.toml -D out=$(OUT) --out $(OUT)/signoff -j $(THREADS) $(SIGNOFF_ARGS) > $(LOGS)/signoff.log 2>&1 || status=1; \
	{ \
	grep -E '^(FAIL|ERROR) |^SIGNOFF' $(LOGS)/signoff.log; \
	$(MAKE) scan-shift OUT=$(OUT) OWN=$(OUT)/own || status=1; \
	$(MAKE) four-state OWN=$(OUT)/own || status=1; \
	$(MAKE) check-pin-order OUT=$(OUT) || status=1; \
	CHECK_ODB=$(OUT)/3_place.odb FLOORPLAN_MISSES=signoff/floorplan_misses $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_final.log 2>&1 || status=1; \
	grep -v '^\[INFO' $(LOGS)/check_floorplan_final.log; \
	} > $(LOGS)/verdict.log 2>&1; \
	cat $(LOGS)/verdict.log; \
	exit $$status

signoff-slip:
	@mkdir -p $(SLIP_OUT)/logs
	status=0; \
	$(MAKE) finish OUT=$(SLIP_OUT) RTL_FILES="$(SLIP_RTL)" UTILIZATION_CAP=56 > $(SLIP_OUT)/logs/flow.log 2>&1 \
		|| { tail -n 20 $(SLIP_OUT)/logs/flow.log; status=1; }; \
	signoff run signoff/echinacea_slip.toml -D out=$(SLIP_OUT) -D base=$(OUT) --out $(SLIP_OUT)/signoff -j $(THREADS) $(SIGNOFF_ARGS) \
		> $(SLIP_OUT)/logs/signoff.log 2>&1 || status=1; \
	{ \
	grep -E '^(FAIL|ERROR) |^SIGNOFF' $(SLIP_OUT)/logs/signoff.log; \
	$(MAKE) scan-shift OUT=$(SLIP_OUT) OWN=$(SLIP_OUT)/own || status=1; \
	$(MAKE) four-state OWN=$(SLIP_OUT)/own RTL_FILES="$(SLIP_RTL)" || status=1; \
	$(MAKE) fabric-skew OWN=$(SLIP_OUT)/own || status=1; \
	$(MAKE) slip-check-floorplan SLIP_OUT=$(SLIP_OUT) || status=1; \
	$(MAKE) check-pin-order-slip SLIP_OUT=$(SLIP_OUT) || status=1; \
	} > $(SLIP_OUT)/logs/verdict.log 2>&1; \
	cat $(SLIP_OUT)/logs/verdict.log; \
	exit $$status

clean:
	rm -rf $(OUT)

FORCE:

# own checks: scan shift on a netlist, four-state simulation of the RTL
OWN := build/own
NETLIST ?= $(OUT)/6_final.v
SCAN_REPORT ?= $(OUT)/reports/scan_chains.rpt
FOUR_STATE_DAMAGED := $(OWN)/four_state_damaged
.PHONY: scan-shift scan-shift-fails four-state four-state-fails

# layer figures for LAYER_RC, fitted to the routed database and the
# extraction that the ECO stage makes of it
fit-layer-rc: $(OUT)/6_eco.odb
	$(OPENROAD) scripts/layer_lengths.tcl > $(LOGS)/layer_lengths.log 2>&1 || { tail -n 20 $(LOGS)/layer_lengths.log; exit 1; }
	python3 scripts/fit_layer_rc.py $(OUT)/5_2_route.spef $(LOGS)/layer_lengths.log

scan-shift:
	@mkdir -p $(OWN)
	python3 scripts/scan_shift.py --netlist $(NETLIST) --report $(SCAN_REPORT) --out $(OWN)/scan_shift --pdk $(PDK_ROOT) \
		> $(OWN)/scan_shift.log 2>&1 || { grep -v 'sorry:' $(OWN)/scan_shift.log | tail -n 20; exit 1; }
	@tail -n 11 $(OWN)/scan_shift.log

# The check must fail on a copy whose chain 5 has the scan input of its last
# flip-flop tied high, and must name that chain alone.
scan-shift-fails:
	@mkdir -p $(OWN)/scan_shift_damaged
	python3 tests/cases/damage_chain.py $(NETLIST) $(SCAN_REPORT) 5 $(OWN)/scan_shift_damaged/damaged.v
	python3 scripts/scan_shift.py --netlist $(OWN)/scan_shift_damaged/damaged.v --report $(SCAN_REPORT) \
		--out $(OWN)/scan_shift_damaged --pdk $(PDK_ROOT) > $(OWN)/scan_shift_damaged.log 2>&1; test $$? -eq 1
	grep -qx 'SCAN SHIFT FAIL chain 5 ([^()]*)' $(OWN)/scan_shift_damaged.log
	@grep '^SCAN SHIFT FAIL' $(OWN)/scan_shift_damaged.log
	@echo "the scan shift check failed on the damaged chain, as it must"
	rm -f $(OWN)/scan_shift_damaged/damaged.v $(OWN)/scan_shift_damaged/wrapped.v

four-state:
	bash scripts/four_state.sh $(OWN)/four_state $(RTL_FILES) | tail -n 1

# The check must fail on RTL whose response register ahb_hreadyout has no
# reset value.
four-state-fails:
	@mkdir -p $(FOUR_STATE_DAMAGED)
	sed '/if (!hresetn) begin/{n;/hreadyout_q <= 1.b1;/d}' rtl/cmb_ahb_regs.v > $(FOUR_STATE_DAMAGED)/cmb_ahb_regs.v
	! cmp -s rtl/cmb_ahb_regs.v $(FOUR_STATE_DAMAGED)/cmb_ahb_regs.v
	bash scripts/four_state.sh $(FOUR_STATE_DAMAGED) $(filter-out rtl/cmb_ahb_regs.v,$(RTL_FILES)) \
		$(FOUR_STATE_DAMAGED)/cmb_ahb_regs.v > $(FOUR_STATE_DAMAGED).log 2>&1; test $$? -eq 1
	grep -q '^FOUR STATE FAIL .* the first on ahb_hreadyout' $(FOUR_STATE_DAMAGED).log
	@grep '^FOUR STATE FAIL' $(FOUR_STATE_DAMAGED).log
	@echo "the four-state check failed without the ahb_hreadyout reset, as it must"

# final drop: a fabric reset at a commit's copy point, with the reset state
# reaching the request window and the lanes' withdrawal registers on
# different clk edges (tb/fabric_skew_tb.sv), on the patched copy
.PHONY: fabric-skew fabric-skew-fails
FABRIC_SKEW_DAMAGED := $(OWN)/fabric_skew_damaged
fabric-skew:
	bash scripts/fabric_skew.sh $(OWN)/fabric_skew $(SLIP_RTL)

# The check must fail on a request window whose next state takes the
# asynchronous fabric reset state, as the lanes' withdrawal registers do not.
fabric-skew-fails:
	@mkdir -p $(FABRIC_SKEW_DAMAGED)
	sed 's/assign requests_next = ~fabric_reset_seen/assign requests_next = fabric_run \& ~fabric_reset_seen/' \
		$(SLIP_SRC)/rtl/cmb_cdc.v > $(FABRIC_SKEW_DAMAGED)/cmb_cdc.v
	! cmp -s $(SLIP_SRC)/rtl/cmb_cdc.v $(FABRIC_SKEW_DAMAGED)/cmb_cdc.v
	bash scripts/fabric_skew.sh $(FABRIC_SKEW_DAMAGED) $(filter-out $(SLIP_SRC)/rtl/cmb_cdc.v,$(SLIP_RTL)) \
		$(FABRIC_SKEW_DAMAGED)/cmb_cdc.v > $(FABRIC_SKEW_DAMAGED).log 2>&1; test $$? -eq 1
	test $$(grep -c '^FABRIC SKEW FAIL branch .*disagree' $(FABRIC_SKEW_DAMAGED).log) -eq 2
	@grep '^FABRIC SKEW FAIL' $(FABRIC_SKEW_DAMAGED).log
	@echo "the fabric-skew check failed on both branches with the reset state in the window's next state, as it must"

# final drop: the frozen RTL, testbench, model and cases with the patches of
# eco/slip applied to a copy, and the cases written again by the patched model
SLIP_SRC := build/slip/src
.PHONY: slip-src
slip-src:
	rm -rf $(SLIP_SRC)
	mkdir -p $(SLIP_SRC)
	cp -r rtl tb model tests design.json $(SLIP_SRC)/
	set -e; for patch in $(sort $(wildcard eco/slip/*.patch)); do \
		patch -d $(SLIP_SRC) -p1 --forward --no-backup-if-mismatch < $$patch; \
	done
	cd $(SLIP_SRC) && python3 model/make_cases.py > /dev/null

# final drop: the same flow on the patched RTL in the base's outline, pins,
# macros and grid, which the same floorplan script draws from the same
# settings (its [frozen] table compares them with the base's floorplan)
SLIP_OUT ?= $(OUT)_slip
SLIP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/slip/design.json"))["files"]))')
.PHONY: slip slip-check-floorplan
slip: slip-src
	$(MAKE) finish OUT=$(SLIP_OUT) RTL_FILES="$(SLIP_RTL)" UTILIZATION_CAP=56

slip-check-floorplan:
	CHECK_ODB=$(SLIP_OUT)/3_place.odb UTILIZATION_CAP=56 $(OPENROAD) scripts/check_floorplan.tcl > $(SLIP_OUT)/logs/check_floorplan.log 2>&1 \
		|| { grep -v '^\[INFO' $(SLIP_OUT)/logs/check_floorplan.log; exit 1; }
	@grep -v '^\[INFO' $(SLIP_OUT)/logs/check_floorplan.log

include flow/views.mk
