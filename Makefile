# NURBS interpolator chip

FLOW_HOME ?= /opt/orfs/flow
LANES ?= 2

FLOW_DIR = build/flow
RESULTS = $(FLOW_DIR)/results/ihp-sg13g2/nurbs_chip/base
STAMPS = $(FLOW_DIR)/stamps
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_DIR) LANES=$(LANES)
OPENROAD = openroad -no_init -exit -threads 2

.PHONY: synth floorplan place cts grt route final gds check-floorplan check-floorplan-fault FORCE
.DELETE_ON_ERROR:

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.odb
gds: $(RESULTS)/6_final.gds

# Stage inputs, by content
SYNTH_INPUTS = $(sort $(wildcard rtl/*.sv)) flow/config.mk flow/synth.tcl flow/lcu_wide.v \
  $(sort $(wildcard constraints/*.tcl)) constraints/flow.sdc
FLOORPLAN_INPUTS = flow/config.mk flow/pad_ring.tcl flow/macro_place.tcl flow/pdn.tcl flow/supply_connect.tcl \
  flow/scan_common.tcl flow/scan_swap.tcl flow/make_tracks.tcl flow/pin_diodes.tcl flow/macro_diodes.tcl
PLACE_INPUTS = flow/config.mk flow/buffer_chains.tcl flow/global_place_post.tcl flow/spares.tcl flow/scan_stitch.tcl \
  flow/decap.tcl flow/place_repair.tcl flow/wire_rc.tcl

CTS_INPUTS = flow/config.mk flow/wire_rc.tcl flow/buffer_chains.tcl flow/scan_common.tcl flow/clock_trunk.tcl flow/cts_post.tcl \
  flow/clock_balance.tcl \
  constraints/flow.sdc constraints/flow_scan.sdc $(sort $(wildcard constraints/*.tcl))
ROUTE_INPUTS = flow/config.mk flow/wire_rc.tcl flow/global_route_pre.tcl flow/global_route_post.tcl flow/buffer_chains.tcl \
  flow/macro_diodes.tcl flow/macro_diodes_route.tcl
SCAN_SELECT_INPUTS = flow/config.mk flow/global_route_pre.tcl flow/scan_out_select.tcl flow/route_repair_finish.tcl
ROUTE_SIZING_INPUTS = flow/config.mk flow/wire_rc.tcl flow/global_route_pre.tcl flow/route_sizing.tcl flow/macro_diodes.tcl flow/macro_diodes_route.tcl \
  flow/route_repair_finish.tcl constraints/func.sdc constraints/shift.sdc constraints/bist.sdc \
  $(sort $(wildcard constraints/*.tcl))
ROUTE_REPAIR_INPUTS = flow/config.mk flow/wire_rc.tcl flow/supply_connect.tcl flow/global_route_pre.tcl flow/clock_balance.tcl flow/route_repair.tcl scripts/merge_spef.py scripts/long_nets.py \
  flow/route_repair_route.tcl flow/route_repair_kept.tcl flow/route_repair_finish.tcl flow/macro_diodes.tcl flow/macro_diodes_route.tcl constraints/func.sdc constraints/shift.sdc constraints/bist.sdc \
  $(sort $(wildcard constraints/*.tcl))

# Rewrite a stage's stamp only when the content of its inputs changes, so
# that a touched but unchanged file rebuilds nothing. Each make writes its own
# temporary file, since make signoff runs makes side by side.
# $(call STAMP,commands whose output goes first,input files,message)
define STAMP
@mkdir -p $(STAMPS)
@new=$@.new.$$$$; ($(1) cat $(2)) | sha1sum > $$new; \
if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(3)"; fi
endef
$(STAMPS)/synth.sha: FORCE
	$(call STAMP,echo "LANES=$(LANES)";,$(SYNTH_INPUTS),Synthesis inputs changed)

$(STAMPS)/floorplan.sha: FORCE
	$(call STAMP,,$(FLOORPLAN_INPUTS),Floorplan inputs changed)

$(STAMPS)/place.sha: FORCE
	$(call STAMP,,$(PLACE_INPUTS),Placement inputs changed)

$(STAMPS)/cts.sha: FORCE
	$(call STAMP,,$(CTS_INPUTS),Clock tree inputs changed)

$(STAMPS)/route_repair.sha: FORCE
	$(call STAMP,echo "$(ROUND1)";,$(ROUTE_REPAIR_INPUTS),Route repair inputs changed)

$(STAMPS)/route_sizing.sha: FORCE
	$(call STAMP,,$(ROUTE_SIZING_INPUTS),Route sizing inputs changed)

$(STAMPS)/scan_select.sha: FORCE
	$(call STAMP,,$(SCAN_SELECT_INPUTS),Scan-out select inputs changed)

$(STAMPS)/route.sha: FORCE
	$(call STAMP,,$(ROUTE_INPUTS),Routing inputs changed)

# Synthesize at the lane count given by LANES. The stock canonical read is
# skipped because it can't bind the pads' supply ports.
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sha
	$(ORFS) clean_synth
	$(ORFS) do-yosys do-1_synth

# Floorplan: pads, macros, halos and power grid
$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sha
	$(ORFS) do-floorplan

# Place: global placement, resizing, detailed placement
$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sha
	$(ORFS) do-place

# Clock tree: trunks, leaves, useful skew and timing repair
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sha
	$(ORFS) do-cts

# Global route, then detailed route with antenna repair and fill cells
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route.sha
	$(ORFS) do-5_1_grt

# Route, then repair the routed chip (flow/route_repair.tcl) before the final
# stage
$(RESULTS)/5_4_route_unrepaired.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell
	cp $(RESULTS)/5_3_fillcell.odb $@

# Repair slew, load, clock balance, setup and hold on the routed wires
# (flow/route_repair.tcl), then route the repaired placement afresh. The
# wires are extracted in a session of their own, and the route starts from a
# fresh database in a session of its own (record eco-4). The round that keeps
# the routed wires (record eco-6) is not yet the default: its trials on
# route-8's route did not reach 0 ns.
REPAIR_RUN = $(ORFS) run RUN_SCRIPT=flow/route_repair.tcl
ROUND1 = ROUTE_REPAIR_IN=5_4_route_unrepaired ROUTE_REPAIR_OUT=5_route \
  ROUTE_REPAIR_ROUTE=fresh ROUTE_REPAIR_SETUP_MARGIN=0
$(RESULTS)/5_route.odb: $(RESULTS)/5_4_route_unrepaired.odb $(STAMPS)/route_repair.sha
	$(ROUND1) ROUTE_REPAIR_STEP=extract $(REPAIR_RUN) RUN_LOG_NAME_STEM=5_4_route_extract
	$(ROUND1) ROUTE_REPAIR_STEP=repair $(REPAIR_RUN) RUN_LOG_NAME_STEM=5_4_route_repair
	$(ROUND1) $(ORFS) run RUN_SCRIPT=flow/route_repair_route.tcl \
	  RUN_LOG_NAME_STEM=5_4_route_detail
	$(ORFS) do-5_route.sdc

# Every mode's figures on the repaired wires, by the stage's own extraction
.PHONY: route-repair-report repair-round2
route-repair-report: $(RESULTS)/5_route.odb
	$(ROUND1) ROUTE_REPAIR_STEP=report $(REPAIR_RUN) RUN_LOG_NAME_STEM=5_4_route_report

# A second repair round on the repaired chip's own extraction, which keeps
# the routed wires of every net that it leaves as it was and routes only the
# nets that it changes (records eco-5 and eco-6). It is not part of the
# default flow. Its database is 5_5_route_round2.odb.
ROUND2 = ROUTE_REPAIR_IN=5_route ROUTE_REPAIR_OUT=5_5_route_round2 \
  ROUTE_REPAIR_ROUTE=kept ROUTE_REPAIR_SETUP_MARGIN=0.05
repair-round2: $(RESULTS)/5_route.odb
	$(ROUND2) ROUTE_REPAIR_STEP=extract $(REPAIR_RUN) RUN_LOG_NAME_STEM=5_5_round2_extract
	$(ROUND2) ROUTE_REPAIR_STEP=repair $(REPAIR_RUN) RUN_LOG_NAME_STEM=5_5_round2_repair
	$(ROUND2) $(ORFS) run RUN_SCRIPT=flow/route_repair_kept.tcl \
	  RUN_LOG_NAME_STEM=5_5_round2_detail

# Size the drivers of the last setup, slew and load misses on the routed
# wires' own extraction, keeping every other cell and wire, and route only
# the swapped cells' nets (flow/route_sizing.tcl), in two rounds: the second
# reads the first one's routed wires. The second round's database takes the
# place of the fill stage's, which copies the route here (no density fill in
# the flow; the GDS is filled by scripts/density_fill.py).
SIZING_RUN = $(ORFS) run RUN_SCRIPT=flow/route_sizing.tcl
SIZING_ROUND1 = SIZING_IN=5_route SIZING_OUT=5_5_sized
SIZING_ROUND2 = SIZING_IN=5_5_sized SIZING_OUT=5_6_sized
$(RESULTS)/5_5_sized.odb: $(RESULTS)/5_route.odb $(STAMPS)/route_sizing.sha
	$(SIZING_ROUND1) SIZING_STEP=extract $(SIZING_RUN) RUN_LOG_NAME_STEM=5_5_sizing_extract
	$(SIZING_ROUND1) SIZING_STEP=size $(SIZING_RUN) RUN_LOG_NAME_STEM=5_5_sizing

$(RESULTS)/5_6_sized.odb: $(RESULTS)/5_5_sized.odb $(STAMPS)/route_sizing.sha
	$(SIZING_ROUND2) SIZING_STEP=extract $(SIZING_RUN) RUN_LOG_NAME_STEM=5_6_sizing_extract
	$(SIZING_ROUND2) SIZING_STEP=size $(SIZING_RUN) RUN_LOG_NAME_STEM=5_6_sizing

# Select the scan outputs only outside EXTEST, on the sized chip, and route
# the new cells' nets into the kept wires (flow/scan_out_select.tcl). Its
# database takes the place of the fill stage's.
$(RESULTS)/6_1_fill.odb: $(RESULTS)/5_6_sized.odb $(STAMPS)/scan_select.sha
	$(ORFS) run RUN_SCRIPT=flow/scan_out_select.tcl RUN_LOG_NAME_STEM=5_7_scan_select
	$(ORFS) do-6_1_fill.sdc

# Final reports, parasitics, netlist and DEF
$(RESULTS)/6_final.odb: $(RESULTS)/6_1_fill.odb
	$(ORFS) do-6_final.sdc do-6_report elapsed

# Seal ring sized from the die, streamed with the layout, then metal and
# active fill in tiles
PDK_ROOT ?= /opt/pdk
SEAL_GDS = $(FLOW_DIR)/sealring.gds
KIT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
$(SEAL_GDS): $(RESULTS)/6_final.odb
	CHECK_ODB=$(RESULTS)/6_final.odb $(OPENROAD) scripts/die_size.tcl > $(FLOW_DIR)/die_size.txt
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz \
	  -r $(KIT_SCRIPTS)/sealring.py $$(grep '^die ' $(FLOW_DIR)/die_size.txt | cut -d' ' -f2-) -rd output=$@

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb $(SEAL_GDS) scripts/density_fill.py
	$(ORFS) SEAL_GDS=$(abspath $(SEAL_GDS)) do-gds
	klayout -zz -rd input=$(RESULTS)/6_1_merged.gds -rd output=$@ -rd top=nurbs_chip \
	  -r scripts/density_fill.py

# Print the supply feed points for the sign-off configuration's [power]
.PHONY: power-sources
power-sources:
	CHECK_ODB=$(RESULTS)/2_floorplan.odb $(OPENROAD) scripts/power_sources.tcl

# Run the kit's density deck on the filled GDS, failing on any marker
KIT_DRC = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
DENSITY_GDS ?= $(RESULTS)/6_final.gds
.PHONY: check-density
# The deck takes a relative report path from the layout's folder, so the
# paths are absolute.
DENSITY_DIR = $(abspath $(FLOW_DIR)/density)
check-density:
	@mkdir -p $(DENSITY_DIR)
	@rm -f $(DENSITY_DIR)/density.lyrdb
	klayout -b -r $(KIT_DRC)/density.drc -rd input=$(abspath $(DENSITY_GDS)) -rd topcell=nurbs_chip \
	  -rd report=$(DENSITY_DIR)/density.lyrdb -rd log=$(DENSITY_DIR)/density.log -rd threads=2
	@test -f $(DENSITY_DIR)/density.lyrdb || { echo "FAIL density: no report written"; exit 1; }
	@grep "Density %" $(DENSITY_DIR)/density.log | sed 's/.*: \([A-Za-z0-9]* *Density\)/\1/'
	@markers=$$(grep -c "<item>" $(DENSITY_DIR)/density.lyrdb); \
	if [ "$$markers" -ne 0 ]; then \
	  grep -o "<description>[^<]*</description>" $(DENSITY_DIR)/density.lyrdb | sort | uniq -c; \
	  echo "FAIL density: $$markers markers"; exit 1; \
	fi; \
	echo "PASS density: no markers"

# Run a stricter copy of the kit's antenna deck on the filled GDS. The copy
# counts a diode only from the layer on which it joins the gate, because the
# kit's deck passes a net whose diode (often the driver) only a higher metal
# joins, and the sign-off antenna item sees no gate inside an SRAM. The copy
# is made at run time, so no kit file is kept here. Each level gets its own
# folder, named after the GDS's results folder, so that the base and ECO
# runs can go side by side.
ANTENNA_GDS ?= $(RESULTS)/6_final.gds
ANTENNA_THREADS ?= 4
ANTENNA_NAME ?= $(notdir $(patsubst %/,%,$(dir $(ANTENNA_GDS))))
ANTENNA_DIR = $(abspath $(FLOW_DIR)/antenna/$(ANTENNA_NAME))
.PHONY: check-antennas-strict check-antennas-strict-fault

# $(call ANTENNA_DECK,GDS,top cell,output folder)
define ANTENNA_DECK
@mkdir -p $(3)
@rm -f $(3)/strict.drc $(3)/antenna.lyrdb
@test -s $(1) || { echo "FAIL antenna: no GDS at $(1)"; exit 1; }
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DRC)'|" $(KIT_DRC)/antenna.drc > $(3)/strict.drc
@grep -q "put('has_diode', 0)" $(3)/strict.drc && grep -q '"d" => diode, var =>' $(3)/strict.drc && \
  grep -q 'area(d) > 0.16 ? 0 : area(' $(3)/strict.drc && grep -q "^script_dir = '" $(3)/strict.drc || \
  { echo "FAIL antenna: the kit's deck has changed, so the strict copy could not be made"; exit 1; }
@echo "antenna: running the strict deck on $(1) with $(ANTENNA_THREADS) threads"
@start=$$(date +%s); \
klayout -b -r $(3)/strict.drc -rd input=$(abspath $(1)) -rd topcell=$(2) -rd report=$(3)/antenna.lyrdb \
  -rd threads=$(ANTENNA_THREADS) > $(3)/deck.log 2>&1; status=$$?; \
echo "antenna: the deck took $$(( $$(date +%s) - start )) s (log $(3)/deck.log)"; \
if [ $$status -ne 0 ]; then tail -20 $(3)/deck.log; echo "FAIL antenna: the deck stopped with status $$status"; exit 1; fi
endef

check-antennas-strict:
	$(call ANTENNA_DECK,$(ANTENNA_GDS),nurbs_chip,$(ANTENNA_DIR))
	$(PYTHON_EXE) scripts/antenna_report.py $(ANTENNA_DIR)/antenna.lyrdb --top nurbs_chip

# Show that the check fails on a small layout of three inverters 100 um
# apart, each with a 60 x 60 um Metal2 plate on its input: at x 0 alone, at
# x 100 with a diode joined on Metal1, at x 200 with a diode that only Metal3
# joins. Only the first and the last must be flagged.
ANTENNA_FAULT_DIR = $(abspath $(FLOW_DIR)/antenna/fault)
check-antennas-strict-fault:
	@mkdir -p $(ANTENNA_FAULT_DIR)
	PDK_ROOT=$(PDK_ROOT) $(PYTHON_EXE) tests/faults/antenna_layout.py $(ANTENNA_FAULT_DIR)/antenna_fault.gds
	$(call ANTENNA_DECK,$(ANTENNA_FAULT_DIR)/antenna_fault.gds,antenna_fault,$(ANTENNA_FAULT_DIR))
	@if $(PYTHON_EXE) scripts/antenna_report.py $(ANTENNA_FAULT_DIR)/antenna.lyrdb --top antenna_fault \
	    > $(ANTENNA_FAULT_DIR)/report.log 2>&1; then \
	  cat $(ANTENNA_FAULT_DIR)/report.log; echo "FAIL: the check passed a gate input on a 60 x 60 um plate"; exit 1; \
	fi
	@cat $(ANTENNA_FAULT_DIR)/report.log
	@grep -q "^FAIL Ant.b_Metal2 .* at (0\." $(ANTENNA_FAULT_DIR)/report.log || \
	  { echo "FAIL: no Metal2 marker on the inverter without a diode"; exit 1; }
	@grep -q "^FAIL Ant.b_Metal2 .* at (200\." $(ANTENNA_FAULT_DIR)/report.log || \
	  { echo "FAIL: no Metal2 marker on the inverter whose diode only Metal3 joins"; exit 1; }
	@if grep -q " at (100\." $(ANTENNA_FAULT_DIR)/report.log; then \
	  echo "FAIL: a marker on the inverter with a diode on Metal1"; exit 1; \
	fi
	@echo "antenna: no marker on the inverter with a diode on Metal1"
	@echo "PASS: the check caught the plates without a diode below Metal3"

# Own checks of the clock tree, utilization, decap and spares, on the
# database named by CHECK_STAGE
CHECK_STAGE ?= 6_final
CHECK_ODB = $(RESULTS)/$(CHECK_STAGE).odb
CHECK_ENV = CHECK_ODB=$(CHECK_ODB) FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT)
.PHONY: checks check-clocks check-utilization check-decap check-spares
checks: check-clocks check-utilization check-decap check-spares

check-clocks check-utilization check-decap check-spares: check-%:
	$(CHECK_ENV) $(OPENROAD) scripts/check_$*.tcl

# Setup at the slow corner and hold at the fast one, by clock, in the mode
# that MODE_SDC names
MODE_SDC ?= constraints/func.sdc
.PHONY: report-timing
report-timing:
	$(CHECK_ENV) MODE_SDC=$(MODE_SDC) $(OPENROAD) scripts/report_timing.tcl

# Hold the placed database to the floorplan targets
check-floorplan: $(RESULTS)/3_place.odb
	CHECK_ODB=$(RESULTS)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# Show that the check fails on each broken copy: a flipped macro, scan
# inputs swapped between chains, and a flop cut out of a chain
FLOORPLAN_FAULTS = flip_macro swap_scan_inputs cut_scan_flop
check-floorplan-fault: $(RESULTS)/3_place.odb
	@mkdir -p $(FLOW_DIR)/faults
	@for fault in $(FLOORPLAN_FAULTS); do \
	  echo "Fault $$fault"; \
	  FAULT_IN=$(RESULTS)/3_place.odb FAULT_OUT=$(FLOW_DIR)/faults/$$fault.odb \
	    $(OPENROAD) tests/faults/$$fault.tcl > $(FLOW_DIR)/faults/$$fault.log 2>&1 || \
	    { cat $(FLOW_DIR)/faults/$$fault.log; echo "FAIL: fault $$fault not written"; exit 1; }; \
	  if CHECK_ODB=$(FLOW_DIR)/faults/$$fault.odb $(OPENROAD) scripts/check_floorplan.tcl \
	      > $(FLOW_DIR)/faults/$$fault.check.log 2>&1; then \
	    echo "FAIL: the check passed fault $$fault"; exit 1; \
	  fi; \
	  grep "^FAIL" $(FLOW_DIR)/faults/$$fault.check.log; \
	  echo "PASS: the check caught fault $$fault"; \
	  rm -f $(FLOW_DIR)/faults/$$fault.odb; \
	done

# Hold every signal net's wires and vias to Metal5 and below, since the
# sign-off routing check also counts the bond pads on TopMetal2
ROUTED_ODB ?= $(RESULTS)/6_final.odb
.PHONY: check-routing-layers check-routing-layers-fault
check-routing-layers: $(ROUTED_ODB)
	CHECK_ODB=$(ROUTED_ODB) $(OPENROAD) scripts/check_routing_layers.tcl

# Show that the check fails on a copy with one signal segment on TopMetal1
check-routing-layers-fault: $(ROUTED_ODB)
	@mkdir -p $(FLOW_DIR)/faults
	FAULT_IN=$(ROUTED_ODB) FAULT_OUT=$(FLOW_DIR)/faults/top_metal_wire.odb \
	  $(OPENROAD) tests/faults/top_metal_wire.tcl
	@if CHECK_ODB=$(FLOW_DIR)/faults/top_metal_wire.odb $(OPENROAD) scripts/check_routing_layers.tcl \
	    > $(FLOW_DIR)/faults/top_metal_wire.check.log 2>&1; then \
	  cat $(FLOW_DIR)/faults/top_metal_wire.check.log; \
	  echo "FAIL: the check passed a signal segment on TopMetal1"; exit 1; \
	fi
	@grep "^  \|^FAIL" $(FLOW_DIR)/faults/top_metal_wire.check.log
	@rm -f $(FLOW_DIR)/faults/top_metal_wire.odb
	@echo "PASS: the check caught the signal segment on TopMetal1"

# Every SRAM input must have a diode beside it, and every gate that an SRAM
# output drives one beside the gate (flow/macro_diodes.tcl)
.PHONY: check-macro-diodes check-macro-diodes-fault
check-macro-diodes: $(ROUTED_ODB)
	CHECK_ODB=$(ROUTED_ODB) $(OPENROAD) scripts/check_macro_diodes.tcl

# Show that the check fails on a copy in which one SRAM pin loses its diode
check-macro-diodes-fault: $(ROUTED_ODB)
	@mkdir -p $(FLOW_DIR)/faults
	FAULT_IN=$(ROUTED_ODB) FAULT_OUT=$(FLOW_DIR)/faults/remove_macro_diode.odb \
	  $(OPENROAD) tests/faults/remove_macro_diode.tcl
	@if CHECK_ODB=$(FLOW_DIR)/faults/remove_macro_diode.odb $(OPENROAD) scripts/check_macro_diodes.tcl \
	    > $(FLOW_DIR)/faults/remove_macro_diode.check.log 2>&1; then \
	  cat $(FLOW_DIR)/faults/remove_macro_diode.check.log; \
	  echo "FAIL: the check passed an SRAM input without its diode"; exit 1; \
	fi
	@grep "^  \|^FAIL" $(FLOW_DIR)/faults/remove_macro_diode.check.log
	@rm -f $(FLOW_DIR)/faults/remove_macro_diode.odb
	@echo "PASS: the check caught the SRAM input without its diode"

# Every net whose extracted resistor network falls into parts must have
# drawn wires that join all its pins: this stands in for the sign-off's
# parasitics item on such nets (signoff/pending). It reads the final stage's
# SPEF, which the flow extracts with the same rules.
ROUTED_SPEF ?= $(RESULTS)/6_final.spef
.PHONY: check-split-nets check-split-nets-fault
check-split-nets: $(ROUTED_ODB)
	openroad -python -no_splash -exit scripts/check_split_nets.py $(ROUTED_ODB) $(ROUTED_SPEF)

# Show that the check fails on a copy in which one net loses a segment
check-split-nets-fault: $(ROUTED_ODB)
	@mkdir -p $(FLOW_DIR)/faults
	openroad -python -no_splash -exit tests/faults/cut_wire.py $(ROUTED_ODB) $(FLOW_DIR)/faults/cut_wire.odb
	FAULT_OUT=$(FLOW_DIR)/faults/cut_wire.odb FAULT_SPEF=$(FLOW_DIR)/faults/cut_wire.spef \
	  RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules $(OPENROAD) tests/faults/extract.tcl \
	  > $(FLOW_DIR)/faults/cut_wire.extract.log 2>&1
	@if openroad -python -no_splash -exit scripts/check_split_nets.py $(FLOW_DIR)/faults/cut_wire.odb \
	    $(FLOW_DIR)/faults/cut_wire.spef > $(FLOW_DIR)/faults/cut_wire.check.log 2>&1; then \
	  cat $(FLOW_DIR)/faults/cut_wire.check.log; \
	  echo "FAIL: the check passed a net with a segment cut out"; exit 1; \
	fi
	@grep "FAIL" $(FLOW_DIR)/faults/cut_wire.check.log
	@rm -f $(FLOW_DIR)/faults/cut_wire.odb $(FLOW_DIR)/faults/cut_wire.spef
	@echo "PASS: the check caught the net with a segment cut out"

# Hold the synthesized netlist's clock gates to the specification: every
# sg13g2_slgcp_1 sits in a clock_gate instance, with SCE on the scan_en pad's
# net, or tied low where TCK clocks it
SYNTH_NETLIST ?= $(RESULTS)/1_2_yosys.v
.PHONY: check-clock-gates check-clock-gates-fault
check-clock-gates:
	python3 scripts/check_clock_gates.py $(SYNTH_NETLIST)

# Show that the check fails on a copy with one gate's SCE tied low
check-clock-gates-fault:
	@mkdir -p $(FLOW_DIR)/faults
	python3 tests/faults/clock_gate_sce.py $(SYNTH_NETLIST) $(FLOW_DIR)/faults/clock_gate_sce.v \
	  > $(FLOW_DIR)/faults/clock_gate_sce.log || { cat $(FLOW_DIR)/faults/clock_gate_sce.log; exit 1; }
	@cat $(FLOW_DIR)/faults/clock_gate_sce.log
	@gate=$$(sed -n 's/^Tied low the SCE of \([^,]*\),.*/\1/p' $(FLOW_DIR)/faults/clock_gate_sce.log); \
	if python3 scripts/check_clock_gates.py $(FLOW_DIR)/faults/clock_gate_sce.v \
	    > $(FLOW_DIR)/faults/clock_gate_sce.check.log 2>&1; then \
	  cat $(FLOW_DIR)/faults/clock_gate_sce.check.log; \
	  echo "FAIL: the check passed a gate with its SCE tied low"; exit 1; \
	fi; \
	grep -F "FAIL $$gate" $(FLOW_DIR)/faults/clock_gate_sce.check.log | grep "SCE from constant 0" || \
	  { tail -20 $(FLOW_DIR)/faults/clock_gate_sce.check.log; echo "FAIL: the check did not name $$gate's SCE"; exit 1; }
	@rm -f $(FLOW_DIR)/faults/clock_gate_sce.v
	@echo "PASS: the check caught the gate with its SCE tied low"

# Shift a pattern through every scan chain of the gate netlist in Icarus
SIM_DIR = build/sim
SCAN_ODB ?= $(RESULTS)/6_final.odb
SCAN_NETLIST ?= $(SIM_DIR)/scan/nurbs_chip.v
SCAN_CHAINS = $(SIM_DIR)/scan/chains.txt
SCAN_ORDER = $(SIM_DIR)/scan/order.txt
.PHONY: scan-flush scan-flush-fault scan-trace-fault four-state four-state-fault

$(SIM_DIR)/scan/nurbs_chip.v: $(SCAN_ODB)
	@mkdir -p $(@D)
	NETLIST_ODB=$< NETLIST_OUT=$@ $(OPENROAD) scripts/write_netlist.tcl

scan-flush: $(SCAN_NETLIST)
	@mkdir -p $(SIM_DIR)/scan
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --table $(SCAN_CHAINS) --order $(SCAN_ORDER) \
	  --probes $(SIM_DIR)/scan/scan_probes.svh
	PDK_ROOT=$(PDK_ROOT) bash scripts/scan_flush.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(SIM_DIR)/scan/flush

# Show that the chain trace fails on a copy whose scan-out select AND has
# lost its test_mode input (tied to its other input instead)
scan-trace-fault: $(SCAN_NETLIST)
	@mkdir -p $(SIM_DIR)/scan
	sed -e '/^ sg13g2_and2_[0-9]* scan_out_select_and /s/\.A([^)]*)/.A(scan_out_select_ir_far)/' \
	  $(SCAN_NETLIST) > $(SIM_DIR)/scan/select_off.v
	@if cmp -s $(SCAN_NETLIST) $(SIM_DIR)/scan/select_off.v; then echo "FAIL: no select AND to change"; exit 1; fi
	@if python3 scripts/scan_chains.py $(SIM_DIR)/scan/select_off.v --table $(SIM_DIR)/scan/select_off.txt \
	    --order $(SIM_DIR)/scan/select_off_order.txt --probes $(SIM_DIR)/scan/select_off.svh \
	    > $(SIM_DIR)/scan/select_off.log 2>&1; then \
	  cat $(SIM_DIR)/scan/select_off.log; echo "FAIL: the trace passed a select without test_mode"; exit 1; \
	fi
	@grep "FAIL" $(SIM_DIR)/scan/select_off.log | head -3
	@echo "PASS: the trace caught the select without test_mode"

# Show that the flush fails on a copy with chain 3 cut at its 1000th flop,
# judged against the chains traced in the intact netlist
scan-flush-fault: $(SCAN_NETLIST)
	@mkdir -p $(SIM_DIR)/scan
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --table $(SCAN_CHAINS) --order $(SCAN_ORDER) \
	  --probes $(SIM_DIR)/scan/scan_probes.svh
	python3 tests/faults/cut_scan_chain.py $(SCAN_NETLIST) --order $(SCAN_ORDER) --out $(SIM_DIR)/scan/cut.v
	@if PDK_ROOT=$(PDK_ROOT) bash scripts/scan_flush.sh $(SIM_DIR)/scan/cut.v $(SCAN_CHAINS) $(SIM_DIR)/scan/cut; then \
	  echo "FAIL: the flush passed a cut chain"; exit 1; \
	fi
	@echo "PASS: the flush caught the cut chain"

# Check that no output is unknown after the resets. Icarus can't elaborate
# point_eval, so this runs on the final netlist.
FOUR_STATE_NETLIST ?= $(SCAN_NETLIST)

four-state: $(FOUR_STATE_NETLIST)
	PDK_ROOT=$(PDK_ROOT) bash scripts/four_state.sh $(FOUR_STATE_NETLIST) $(SIM_DIR)/four_state

# Show that the check fails when the functional resets are never applied
four-state-fault: $(FOUR_STATE_NETLIST)
	@if PDK_ROOT=$(PDK_ROOT) bash scripts/four_state.sh $(FOUR_STATE_NETLIST) $(SIM_DIR)/four_state no_reset; then \
	  echo "FAIL: the check passed a chip whose functional resets were never applied"; exit 1; \
	fi
	@echo "PASS: the check caught the missing reset"

# Show that the bench fails on an RTL copy whose sp_valid falls on the ninth
# clk_host edge of power-up, three edges after the bound. The kit's pad models
# drive their pads as inouts, which Verilator refuses on the chip's input
# ports, so tests/faults/pad_cells.sv stands in for them. The copy is compiled
# without optimization, because gcc takes more than 25 minutes over the
# largest generated file at -O1, and the run is short.
POWER_UP_FAULT = $(SIM_DIR)/power_up_fault
KIT_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
DESIGN_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FAULT_JOBS ?= 2
FAULT_BENCH = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(FAULT_JOBS) \
	  -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
	  -DFUNCTIONAL --x-initial unique --top-module nurbs_chip_tb --Mdir $(1)/obj -o bench \
	  -Itb -I$(1)/rtl $(KIT_CELLS)/sg13g2_stdcell.v $(KIT_CELLS)/sg13g2_udp.v \
	  tests/faults/pad_cells.sv tb/sram_2p_256x32_model.sv tb/sram_2p_512x32_model.sv \
	  $(addprefix $(1)/,$(DESIGN_RTL)) tb/nurbs_chip_tb.sv \
	  > $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; exit 1; }

# Run the faulted bench with the plusargs $(2) into $(1)/$(3).log, and pass
# only if it fails and its first error matches $(5). $(4) and $(6) name the
# fault and the expected error in the messages.
FAULT_RUN = $(1)/obj/bench $(2) > $(1)/$(3).log 2>&1; \
	if ! grep -q "^BENCH FAIL" $(1)/$(3).log; then \
	  tail -20 $(1)/$(3).log; echo "FAIL: the bench passed $(4)"; exit 1; \
	fi; \
	grep -m 1 "ERROR" $(1)/$(3).log | grep "$(5)" || \
	  { grep -m 5 "ERROR" $(1)/$(3).log; echo "FAIL: the first error is not $(6)"; exit 1; }
.PHONY: power-up-fault
power-up-fault:
	rm -rf $(POWER_UP_FAULT)
	python3 tests/faults/power_up_sp_valid.py rtl $(POWER_UP_FAULT)/rtl --edges 9
	@echo "Building the bench on the copy"
	@$(call FAULT_BENCH,$(POWER_UP_FAULT))
	@echo "Running test=workload"
	@$(call FAULT_RUN,$(POWER_UP_FAULT),+test=workload,workload,the late sp_valid,sp_valid 1 after CLK_HOST edge 6 of the power-up reset,sp_valid after the sixth edge)
	@echo "PASS: the bench caught sp_valid high after the sixth clk_host edge of power-up"

# Show that the bench fails on an RTL copy whose host_ready is high inside
# the reset window, once for eight clk_host cycles after rst_core_n falls
# alone and once on the second edge after the reset pins rise. Each run must
# fail first on the window check. The watchdog ends each run at 400 us, after
# the first lone reset, because the faulted runs otherwise hang to its limit.
RESET_WINDOW_FAULT = $(SIM_DIR)/reset_window_fault
.PHONY: reset-window-fault
reset-window-fault:
	rm -rf $(RESET_WINDOW_FAULT)
	python3 tests/faults/reset_window_ready.py rtl $(RESET_WINDOW_FAULT)/rtl
	@echo "Building the bench on the copy"
	@$(call FAULT_BENCH,$(RESET_WINDOW_FAULT))
	@echo "Running test=reset_core +ready_after_fall"
	@$(call FAULT_RUN,$(RESET_WINDOW_FAULT),+test=reset_core +ready_after_fall +watchdog_us=400,after_fall,host_ready high after rst_core_n fell,host_ready 1 on CLK_HOST edge 6 after rst_core_n fell,host_ready on the sixth edge)
	@echo "Running test=reset_core +ready_before_resume"
	@$(call FAULT_RUN,$(RESET_WINDOW_FAULT),+test=reset_core +ready_before_resume +watchdog_us=400,before_resume,host_ready high before the resume,host_ready 1 on CLK_HOST edge 2 after the reset pins rose,host_ready before the resume)
	@echo "PASS: the bench caught host_ready high inside the reset window, after the fall and before the resume"

# Rebuild every stage to the filled GDS, then sign off the chip while the
# metal-only ECO is built on its final database beside it, and sign off the
# ECO level after the chip. Each level records its main figures in
# runs/signoff.csv. The project's own checks of the chip run beside the
# chip's sign-off (build/own/checks.log), and the base layer check of the ECO
# beside the ECO's (build/own/base_layers.log). The two sign-off runs do not
# run side by side: in route-7 their Python processes held 15 and 19 GB at
# once, and the kernel killed the chip's run (out of memory, 47 GB). Every
# step runs, and the target fails at the end if any of them failed.
SIGNOFF_FULL_JOBS ?= 10
.PHONY: signoff own-checks eco-level
signoff: $(RESULTS)/6_final.gds
	@mkdir -p build/own
	@rm -f build/own/status build/own/eco_status build/own/eco_build_status build/own/base_status
	@( $(MAKE) --no-print-directory own-checks; echo $$? > build/own/status ) > build/own/checks.log 2>&1 & \
	( $(MAKE) --no-print-directory eco eco-synth; echo $$? > build/own/eco_build_status ) \
	  > build/own/eco_build.log 2>&1 & \
	status=0; \
	signoff run signoff/nurbs_chip.toml --record -j $(SIGNOFF_FULL_JOBS) --out build/signoff/full || status=1; \
	wait; \
	$(MAKE) --no-print-directory eco-level > build/own/signoff_eco.log 2>&1; \
	echo "ECO level (build/own/eco_build.log, build/own/signoff_eco.log):"; tail -40 build/own/signoff_eco.log; \
	if [ "$$(cat build/own/eco_status 2>/dev/null)" != 0 ]; then echo "FAIL: the ECO level's build or sign-off failed or did not run"; status=1; fi; \
	echo "Base layers, split nets and routing layers of the ECO (build/own/base_layers.log):"; cat build/own/base_layers.log; \
	if [ "$$(cat build/own/base_status 2>/dev/null)" != 0 ]; then echo "FAIL: an own check of the ECO level failed or did not run"; status=1; fi; \
	echo "Own checks (build/own/checks.log):"; cat build/own/checks.log; \
	if [ "$$(cat build/own/status 2>/dev/null)" != 0 ]; then echo "FAIL: an own check failed or did not run"; status=1; fi; \
	exit $$status

# Sign off the ECO level beside its base layer check, that check's fault,
# and the split-net and routing layer checks on its database. It first runs
# make eco eco-synth, which rebuilds only what changed (nothing, after make
# signoff's own ECO build), and judges that build's exit status, so the
# level signed off is the one that the current checkout builds. Each result
# goes to build/own.
eco-level:
	@mkdir -p build/own
	@( $(MAKE) --no-print-directory eco eco-synth; echo $$? > build/own/eco_build_status ) \
	  >> build/own/eco_build.log 2>&1; \
	if [ "$$(cat build/own/eco_build_status 2>/dev/null)" = 0 ]; then \
	  ( base=0; \
	    $(MAKE) --no-print-directory check-base-layers || base=1; \
	    $(MAKE) --no-print-directory check-base-layers-fault || base=1; \
	    $(MAKE) --no-print-directory check-split-nets ROUTED_ODB=$(ECO_RESULTS)/6_final.odb \
	      ROUTED_SPEF=$(ECO_RESULTS)/6_final.spef || base=1; \
	    $(MAKE) --no-print-directory check-routing-layers ROUTED_ODB=$(ECO_RESULTS)/6_final.odb || base=1; \
	    $(MAKE) --no-print-directory check-macro-diodes ROUTED_ODB=$(ECO_RESULTS)/6_final.odb || base=1; \
	    $(MAKE) --no-print-directory check-antennas-strict ANTENNA_GDS=$(ECO_RESULTS)/6_final.gds || base=1; \
	    echo $$base > build/own/base_status ) > build/own/base_layers.log 2>&1 & \
	  signoff run signoff/nurbs_chip_eco.toml --record -j $(SIGNOFF_ECO_JOBS) --out build/signoff/eco; \
	  echo $$? > build/own/eco_status; \
	  wait; \
	else \
	  echo "FAIL: the ECO level did not build (build/own/eco_build.log)"; echo 1 > build/own/eco_status; \
	  echo "not run: the ECO level did not build" > build/own/base_layers.log; echo 1 > build/own/base_status; \
	fi

own-checks: $(RESULTS)/6_final.gds
	@status=0; \
	$(MAKE) --no-print-directory -k checks CHECK_STAGE=6_final || status=1; \
	$(MAKE) --no-print-directory check-density || status=1; \
	$(MAKE) --no-print-directory check-routing-layers || status=1; \
	$(MAKE) --no-print-directory check-split-nets || status=1; \
	$(MAKE) --no-print-directory check-macro-diodes || status=1; \
	$(MAKE) --no-print-directory check-antennas-strict || status=1; \
	$(MAKE) --no-print-directory scan-flush || status=1; \
	$(MAKE) --no-print-directory four-state || status=1; \
	exit $$status

# Run the limits lock, the bench, its mutants and its coverage
.PHONY: bench early ci picture picture-routed docs
SIGNOFF_JOBS ?= 8

bench:
	signoff run signoff/nurbs_chip.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) \
	  --out build/signoff/function

# Constraints and taps of the placed database, in every mode and corner
early: $(RESULTS)/3_place.odb
	signoff run signoff/nurbs_chip.toml --early $(RESULTS)/3_place.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

# Parse every document, failing on a warning
docs:
	for file in doc/specification.rst doc/interface.rst doc/design_review.rst doc/integration.rst runs/*.rst; do \
	  echo "docs: $$file"; python3 -m docutils --halt=warning $$file /dev/null || exit 1; \
	done

# Run everything that lands, with the time of each step. The bench, its
# mutants and coverage run beside the flow steps, with six jobs beside the
# flow's eight threads.
CI_FLOW_STEPS = synth check-clock-gates check-clock-gates-fault floorplan place check-floorplan check-floorplan-fault early
CI_FLOW_THREADS = 8
ci:
	@mkdir -p build
	@$(MAKE) --no-print-directory docs || { echo "ci: FAIL in docs"; exit 1; }
	@start=$$(date +%s); \
	( $(MAKE) --no-print-directory bench SIGNOFF_JOBS=6 > build/ci_bench.log 2>&1; echo $$? > build/ci_bench.rc; \
	  echo "ci: bench took $$(( $$(date +%s) - start )) s" >> build/ci_bench.log ) & \
	status=0; \
	for step in $(CI_FLOW_STEPS); do \
	  step_start=$$(date +%s); \
	  echo "ci: $$step"; \
	  $(MAKE) --no-print-directory $$step NUM_CORES=$(CI_FLOW_THREADS) || { echo "ci: FAIL in $$step"; status=1; break; }; \
	  echo "ci: $$step took $$(( $$(date +%s) - step_start )) s"; \
	done; \
	wait; \
	echo "ci: bench (build/ci_bench.log)"; cat build/ci_bench.log; \
	if [ "$$(cat build/ci_bench.rc 2>/dev/null)" != 0 ]; then echo "ci: FAIL in bench"; status=1; fi; \
	echo "ci: all steps took $$(( $$(date +%s) - start )) s"; \
	exit $$status

# Draw the routed chip, wires without the grid and fill
picture-routed: $(RESULTS)/6_final.odb
	PICTURE_ODB=$(RESULTS)/6_final.odb PICTURE_DEF=$(FLOW_DIR)/routed_picture.def $(OPENROAD) scripts/layout_def.tcl
	klayout -zz -rd def_file=$(FLOW_DIR)/routed_picture.def -rd png_file=doc/routed.png -rd routed=1 -r scripts/layout_picture.py

# Draw the placed chip for the README
picture: $(RESULTS)/3_place.odb
	PICTURE_ODB=$(RESULTS)/3_place.odb PICTURE_DEF=$(FLOW_DIR)/picture.def $(OPENROAD) scripts/layout_def.tcl
	klayout -zz -rd def_file=$(FLOW_DIR)/picture.def -rd png_file=doc/placed.png -r scripts/layout_picture.py

# Hand-off views of one level, from its final database. HANDOFF_VARIANT
# names the level's results folder: eco, the metal-only ECO on the chip's
# final database, which is the level that a release delivers, or base, the
# chip before the ECO.
HANDOFF_VARIANT ?= eco
HANDOFF_RESULTS = $(FLOW_DIR)/results/ihp-sg13g2/nurbs_chip/$(HANDOFF_VARIANT)
HANDOFF_ODB = $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_DIR = build/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift bist
HANDOFF_ACTIVITY ?= 0.1
HANDOFF_OPENROAD = openroad -no_init -exit -threads 1
HANDOFF_ENV = HANDOFF_ODB=$(HANDOFF_ODB) FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT)
HANDOFF_SPEF = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/nurbs_chip_$(corner).spef)
HANDOFF_VIEWS = $(HANDOFF_DIR)/gds/nurbs_chip.gds $(HANDOFF_DIR)/lef/nurbs_chip.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/nurbs_chip_$(corner).lib) \
  $(HANDOFF_DIR)/netlist/nurbs_chip.v $(HANDOFF_SPEF) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/nurbs_chip_$(mode).sdc) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/timing/nurbs_chip_$(mode).rpt) \
  $(HANDOFF_DIR)/timing/nurbs_chip_ports.rpt $(HANDOFF_DIR)/ir/nurbs_chip_ir.rpt $(HANDOFF_DIR)/pins/nurbs_chip_pins.csv

# Fail a step whose output is missing or empty, and log the time it took
HANDOFF_START = @mkdir -p $(@D) $(HANDOFF_WORK); echo "handoff: making $@"; date +%s > $@.start
HANDOFF_DONE = @test -s $@ || { echo "FAIL handoff: $@ missing or empty"; rm -f $@.start; exit 1; }; \
  echo "$@ $$(( $$(date +%s) - $$(cat $@.start) )) s" | tee -a $(HANDOFF_DIR)/times.txt; rm -f $@.start

# Name the level's files as no prerequisite, since that would rebuild the
# level through the flow's own rules. Every view is made again instead.
.PHONY: handoff handoff-source handoff-pins-fault
handoff-source:
	@for file in $(HANDOFF_ODB) $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_RESULTS)/6_final.v; do \
	  test -s $$file || { echo "FAIL handoff: $$file missing or empty"; exit 1; }; \
	done
	@echo "handoff: views of $(HANDOFF_RESULTS)"

handoff: $(HANDOFF_VIEWS)
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views of $(HANDOFF_VARIANT) in $(HANDOFF_DIR)"

$(HANDOFF_DIR)/gds/nurbs_chip.gds: handoff-source
	$(HANDOFF_START)
	cp $(HANDOFF_RESULTS)/6_final.gds $@
	$(HANDOFF_DONE)

$(HANDOFF_DIR)/netlist/nurbs_chip.v: handoff-source
	$(HANDOFF_START)
	cp $(HANDOFF_RESULTS)/6_final.v $@
	$(HANDOFF_DONE)

$(HANDOFF_DIR)/lef/nurbs_chip.lef: handoff-source
	$(HANDOFF_START)
	$(HANDOFF_ENV) HANDOFF_LEF=$@ $(HANDOFF_OPENROAD) scripts/handoff_lef.tcl > $(HANDOFF_WORK)/lef.log 2>&1 || \
	  { tail -20 $(HANDOFF_WORK)/lef.log; exit 1; }
	$(HANDOFF_DONE)

# Each mode's constraints in one file, as the level reads them
$(HANDOFF_DIR)/sdc/nurbs_chip_%.sdc: constraints/%.sdc $(sort $(wildcard constraints/*.tcl))
	$(HANDOFF_START)
	tclsh scripts/flatten_sdc.tcl $< $@
	$(HANDOFF_DONE)

# The timing models' constraints leave out the board's driving cell
$(HANDOFF_WORK)/views_func.sdc: constraints/func.sdc $(sort $(wildcard constraints/*.tcl))
	@mkdir -p $(@D)
	tclsh scripts/flatten_sdc.tcl $< $@ set_driving_cell

# Extract once, then scale the capacitance for each corner
$(HANDOFF_SPEF) &: handoff-source
	@mkdir -p $(HANDOFF_DIR)/spef $(HANDOFF_WORK)
	@echo "handoff: making $(HANDOFF_SPEF)"
	@date +%s > $(HANDOFF_WORK)/spef.start
	$(HANDOFF_ENV) HANDOFF_SPEF_DIR=$(HANDOFF_DIR)/spef $(HANDOFF_OPENROAD) scripts/handoff_spef.tcl \
	  > $(HANDOFF_WORK)/spef.log 2>&1 || { tail -20 $(HANDOFF_WORK)/spef.log; exit 1; }
	@for spef in $(HANDOFF_SPEF); do \
	  test -s $$spef || { echo "FAIL handoff: $$spef missing or empty"; exit 1; }; \
	done
	@echo "$(HANDOFF_DIR)/spef $$(( $$(date +%s) - $$(cat $(HANDOFF_WORK)/spef.start) )) s" | tee -a $(HANDOFF_DIR)/times.txt
	@rm -f $(HANDOFF_WORK)/spef.start

$(HANDOFF_DIR)/lib/nurbs_chip_%.lib: $(HANDOFF_DIR)/spef/nurbs_chip_%.spef $(HANDOFF_WORK)/views_func.sdc
	$(HANDOFF_START)
	$(HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_SDC=$(HANDOFF_WORK)/views_func.sdc HANDOFF_SPEF=$< HANDOFF_LIB=$@ \
	  $(HANDOFF_OPENROAD) scripts/handoff_view.tcl > $(HANDOFF_WORK)/lib_$*.log 2>&1 || \
	  { tail -20 $(HANDOFF_WORK)/lib_$*.log; exit 1; }
	$(HANDOFF_DONE)

# Setup at slow and hold at fast, per mode, from the written SPEF
$(HANDOFF_DIR)/timing/nurbs_chip_%.rpt: $(HANDOFF_DIR)/sdc/nurbs_chip_%.sdc $(HANDOFF_SPEF)
	$(HANDOFF_START)
	CHECK_ODB=$(HANDOFF_ODB) FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) MODE_SDC=$< \
	  TIMING_SPEF_SLOW=$(HANDOFF_DIR)/spef/nurbs_chip_slow.spef TIMING_SPEF_FAST=$(HANDOFF_DIR)/spef/nurbs_chip_fast.spef \
	  TIMING_PATHS=1 $(HANDOFF_OPENROAD) scripts/report_timing.tcl > $(HANDOFF_WORK)/timing_$*.log 2>&1 || \
	  { tail -20 $(HANDOFF_WORK)/timing_$*.log; exit 1; }
	@grep -q "^setup slow" $(HANDOFF_WORK)/timing_$*.log || { echo "FAIL handoff: no setup summary in $(HANDOFF_WORK)/timing_$*.log"; exit 1; }
	@grep -q "^hold fast" $(HANDOFF_WORK)/timing_$*.log || { echo "FAIL handoff: no hold summary in $(HANDOFF_WORK)/timing_$*.log"; exit 1; }
	grep -v "^\[INFO\|^OpenROAD \|^Features included\|^This program\|^Components of" $(HANDOFF_WORK)/timing_$*.log > $@
	$(HANDOFF_DONE)

# Each signal port's worst setup (slow) and hold (fast) slack per clock in the
# functional mode, as the board sees the ports, from the written SPEF
$(HANDOFF_DIR)/timing/nurbs_chip_ports.rpt: $(HANDOFF_DIR)/sdc/nurbs_chip_func.sdc $(HANDOFF_SPEF)
	$(HANDOFF_START)
	CHECK_ODB=$(HANDOFF_ODB) FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) MODE_SDC=$< \
	  TIMING_SPEF_SLOW=$(HANDOFF_DIR)/spef/nurbs_chip_slow.spef TIMING_SPEF_FAST=$(HANDOFF_DIR)/spef/nurbs_chip_fast.spef \
	  $(HANDOFF_OPENROAD) scripts/port_timing.tcl > $(HANDOFF_WORK)/ports.log 2>&1 || \
	  { tail -20 $(HANDOFF_WORK)/ports.log; exit 1; }
	@grep -q "^ports timed:" $(HANDOFF_WORK)/ports.log || { echo "FAIL handoff: no port count in $(HANDOFF_WORK)/ports.log"; exit 1; }
	sed -n '/^Port timing/,$$p' $(HANDOFF_WORK)/ports.log > $@
	$(HANDOFF_DONE)

# Static IR drop at the typical corner, fed at the sign-off's supply points
$(HANDOFF_DIR)/ir/nurbs_chip_ir.rpt: $(HANDOFF_DIR)/spef/nurbs_chip_typ.spef $(HANDOFF_DIR)/sdc/nurbs_chip_func.sdc \
    signoff/nurbs_chip.toml
	$(HANDOFF_START)
	python3 scripts/power_sources_loc.py signoff/nurbs_chip.toml $(HANDOFF_WORK) 1.2
	$(HANDOFF_ENV) HANDOFF_CORNER=typ HANDOFF_SDC=$(HANDOFF_DIR)/sdc/nurbs_chip_func.sdc HANDOFF_SPEF=$< \
	  HANDOFF_IR_REPORT=$@ HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_ACTIVITY=$(HANDOFF_ACTIVITY) \
	  $(HANDOFF_OPENROAD) scripts/handoff_ir.tcl > $(HANDOFF_WORK)/ir.log 2>&1 || \
	  { tail -20 $(HANDOFF_WORK)/ir.log; rm -f $@; exit 1; }
	@test $$(grep -c "^Worstcase IR drop" $(HANDOFF_WORK)/ir.log) -eq 2 || \
	  { echo "FAIL handoff: $(HANDOFF_WORK)/ir.log lacks a drop figure for VDD and VSS"; rm -f $@; exit 1; }
	sed -n '/^#* *IR report/,/^####*$$/p' $(HANDOFF_WORK)/ir.log >> $@
	$(HANDOFF_DONE)

$(HANDOFF_DIR)/pins/nurbs_chip_pins.csv: handoff-source scripts/pin_functions.csv
	$(HANDOFF_START)
	PIN_ODB=$(HANDOFF_ODB) PIN_TABLE=scripts/pin_functions.csv PIN_CSV=$@ \
	  $(HANDOFF_OPENROAD) scripts/pin_list.tcl > $(HANDOFF_WORK)/pins.log 2>&1 || \
	  { cat $(HANDOFF_WORK)/pins.log; rm -f $@; exit 1; }
	@grep "^pin list" $(HANDOFF_WORK)/pins.log
	$(HANDOFF_DONE)

# Show that the pin list fails on a copy with the sp_valid pad removed
handoff-pins-fault: handoff-source
	@mkdir -p $(FLOW_DIR)/faults
	FAULT_IN=$(HANDOFF_ODB) FAULT_OUT=$(FLOW_DIR)/faults/remove_pad.odb $(HANDOFF_OPENROAD) tests/faults/remove_pad.tcl
	@if PIN_ODB=$(FLOW_DIR)/faults/remove_pad.odb PIN_TABLE=scripts/pin_functions.csv \
	    PIN_CSV=$(FLOW_DIR)/faults/remove_pad.csv $(HANDOFF_OPENROAD) scripts/pin_list.tcl \
	    > $(FLOW_DIR)/faults/remove_pad.log 2>&1; then \
	  cat $(FLOW_DIR)/faults/remove_pad.log; echo "FAIL: the pin list passed a ring without the sp_valid pad"; exit 1; \
	fi
	@grep "^FAIL" $(FLOW_DIR)/faults/remove_pad.log
	@rm -f $(FLOW_DIR)/faults/remove_pad.odb $(FLOW_DIR)/faults/remove_pad.csv
	@echo "PASS: the pin list caught the missing pad"

# ---------------------------------------------------------------------------
# Metal-only ECO: fault also asserts while the setpoint buffer has overflowed
# ---------------------------------------------------------------------------

ECO_THREADS ?= 4
ECO_SRC = build/eco/src
ECO_RESULTS = $(FLOW_DIR)/results/ihp-sg13g2/nurbs_chip/eco
ECO_SYNTH_DIR = build/eco/synth
ECO_SYNTH_RESULTS = $(ECO_SYNTH_DIR)/results/ihp-sg13g2/nurbs_chip/eco
ECO_PATCHES = eco/fault_overflow_rtl.patch eco/fault_overflow_bench.patch eco/fault_overflow_design.patch
ECO_INPUTS = $(ECO_PATCHES) $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard tb/*)) design.json
ECO_SYNTH_INPUTS = flow/config.mk flow/synth.tcl $(sort $(wildcard constraints/*.tcl)) constraints/flow.sdc
ECO_ROUTE_INPUTS = flow/eco.tcl flow/global_route_pre.tcl
.PHONY: eco-sources eco-synth eco eco-bench eco-bench-pre eco-timing check-base-layers check-base-layers-fault signoff-eco

$(STAMPS)/eco_sources.sha: FORCE
	$(call STAMP,,$(ECO_INPUTS),ECO sources changed)

$(STAMPS)/eco_synth.sha: FORCE
	$(call STAMP,echo "LANES=$(LANES)";,$(ECO_SYNTH_INPUTS),ECO synthesis inputs changed)

$(STAMPS)/eco_route.sha: FORCE
	$(call STAMP,,$(ECO_ROUTE_INPUTS),ECO route inputs changed)

# Copy the frozen sources and bench and patch the copy
eco-sources: $(ECO_SRC)/patched
$(ECO_SRC)/patched: $(STAMPS)/eco_sources.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --forward --batch < $$patch || exit 1; \
	done
	touch $@

# Synthesize the patched RTL as the chip is synthesized, in a work folder of
# its own, for the equivalence check of the ECO level
eco-synth: $(ECO_SYNTH_RESULTS)/1_2_yosys.v
$(ECO_SYNTH_RESULTS)/1_2_yosys.v: $(ECO_SRC)/patched $(STAMPS)/eco_synth.sha
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	  DESIGN_CONFIG=flow/config.mk WORK_HOME=$(ECO_SYNTH_DIR) FLOW_VARIANT=eco LANES=$(LANES) \
	  NUM_CORES=$(ECO_THREADS) VERILOG_FILES="$(sort $(wildcard $(ECO_SRC)/rtl/*.sv))" do-yosys

# Rewire spares on the frozen routed chip, then write its final views and the
# filled GDS with the seal ring as the base flow does
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco NUM_CORES=$(ECO_THREADS)
eco: $(ECO_RESULTS)/6_final.gds
$(ECO_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc $(STAMPS)/eco_route.sha
	@mkdir -p $(ECO_RESULTS)
	ECO_BASE_ODB=$(abspath $(RESULTS)/6_final.odb) $(ECO_ORFS) run RUN_SCRIPT=flow/eco.tcl \
	  RUN_LOG_NAME_STEM=6_eco
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb $(SEAL_GDS) scripts/density_fill.py
	$(ECO_ORFS) SEAL_GDS=$(abspath $(SEAL_GDS)) do-gds
	klayout -zz -rd input=$(ECO_RESULTS)/6_1_merged.gds -rd output=$@ -rd top=nurbs_chip \
	  -r scripts/density_fill.py

# Run the patched bench on the patched RTL
ECO_BENCH_JOBS ?= 4
eco-bench: $(ECO_SRC)/patched
	signoff run signoff/nurbs_chip_eco.toml --only design,bench -j $(ECO_BENCH_JOBS) --out build/signoff/eco_bench

# Show that the patched bench fails on the frozen RTL, in the packets run and
# on fault alone
ECO_PRE = build/eco/pre
eco-bench-pre: $(STAMPS)/eco_sources.sha
	rm -rf $(ECO_PRE)
	mkdir -p $(ECO_PRE)
	cp -r rtl tb design.json $(ECO_PRE)/
	patch -d $(ECO_PRE) -p1 --forward --batch < eco/fault_overflow_bench.patch
	patch -d $(ECO_PRE) -p1 --forward --batch < eco/fault_overflow_design.patch
	sed -i 's|build/eco/src/|$(ECO_PRE)/|' $(ECO_PRE)/design.json
	@if signoff run signoff/nurbs_chip_eco.toml --only bench -j $(ECO_BENCH_JOBS) \
	    -D eco_design=$(ECO_PRE)/design.json --out build/signoff/eco_bench_pre \
	    > $(ECO_PRE)/signoff.log 2>&1; then \
	  cat $(ECO_PRE)/signoff.log; echo "FAIL: the patched bench passed the frozen RTL"; exit 1; \
	fi
	@grep -h "fault" build/signoff/eco_bench_pre/bench/run.test=packets.log || \
	  { cat $(ECO_PRE)/signoff.log; echo "FAIL: the packets run did not fail on fault"; exit 1; }
	@echo "PASS: the patched bench fails on the frozen RTL"

# XOR every layer under Metal1 of the ECO GDS against the frozen GDS
PYTHON_EXE ?= python3
BASE_LAYER_GDS ?= $(ECO_RESULTS)/6_final.gds
check-base-layers:
	PDK_ROOT=$(PDK_ROOT) $(PYTHON_EXE) scripts/check_base_layers.py $(RESULTS)/6_final.gds $(BASE_LAYER_GDS) \
	  --threads $(ECO_THREADS)

# Show that the check fails on a copy of the frozen GDS with one inverter
# moved by a site
check-base-layers-fault:
	@mkdir -p $(FLOW_DIR)/faults
	$(PYTHON_EXE) tests/faults/move_cell.py $(RESULTS)/6_final.gds $(FLOW_DIR)/faults/moved_cell.gds
	@if PDK_ROOT=$(PDK_ROOT) $(PYTHON_EXE) scripts/check_base_layers.py $(RESULTS)/6_final.gds \
	    $(FLOW_DIR)/faults/moved_cell.gds --threads $(ECO_THREADS) > $(FLOW_DIR)/faults/moved_cell.check.log 2>&1; then \
	  cat $(FLOW_DIR)/faults/moved_cell.check.log; echo "FAIL: the check passed a moved cell"; exit 1; \
	fi
	@cat $(FLOW_DIR)/faults/moved_cell.check.log
	@rm -f $(FLOW_DIR)/faults/moved_cell.gds
	@echo "PASS: the check caught the moved cell"

# Sign off the ECO level
SIGNOFF_ECO_JOBS ?= 12
signoff-eco: $(ECO_RESULTS)/6_final.gds $(ECO_SYNTH_RESULTS)/1_2_yosys.v
	signoff run signoff/nurbs_chip_eco.toml --record -j $(SIGNOFF_ECO_JOBS) --out build/signoff/eco

# The release bars on both levels, once make signoff has built them and
# written their figures to runs/signoff.csv: each level in a run of its own,
# the chip's first, since the two runs side by side would not fit in memory.
# A release leaves nothing open, so the target fails while signoff/pending
# has a row that still stands.
.PHONY: release
release:
	@mkdir -p build/own
	@status=0; \
	for level in nurbs_chip nurbs_chip_eco; do \
	  jobs=$(SIGNOFF_FULL_JOBS); [ $$level = nurbs_chip_eco ] && jobs=$(SIGNOFF_ECO_JOBS); \
	  signoff run signoff/$$level.toml --release -j $$jobs --out build/signoff/release_$$level \
	    > build/own/release_$$level.log 2>&1 || status=1; \
	  echo "release $$level (build/own/release_$$level.log):"; tail -3 build/own/release_$$level.log; \
	done; \
	exit $$status

# Setup and hold into the fault register, on the frozen and the ECO database
eco-timing:
	$(CHECK_ENV) CHECK_ODB=$(RESULTS)/6_final.odb CHECK_SPEF=$(RESULTS)/6_final.spef \
	  $(OPENROAD) scripts/eco_timing.tcl
	$(CHECK_ENV) CHECK_ODB=$(ECO_RESULTS)/6_final.odb CHECK_SPEF=$(ECO_RESULTS)/6_final.spef \
	  $(OPENROAD) scripts/eco_timing.tcl

