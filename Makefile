DESIGN := hrx_chip
BUILD := build/$(DESIGN)
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
CONFIG := signoff/$(DESIGN).toml
GRID_RUN := build/grid/signoff
GRID := $(BUILD)/grid
THREADS ?= 14

export THREADS
export TMPDIR ?= /tmp

SHELL := bash
OPENROAD := openroad -no_init -exit
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

KIT := flow/settings/kit.tcl flow/scripts/load.tcl
SYNTH_IN := design.json $(RTL) flow/scripts/synth.tcl flow/scripts/abc.script flow/settings/synth.tcl flow/settings/kit.tcl
FLOORPLAN_IN := $(BUILD)/1_synth.v flow/scripts/floorplan.tcl flow/settings/floorplan.tcl $(KIT)
PDN_IN := $(BUILD)/2_1_floorplan.odb flow/scripts/pdn.tcl flow/settings/pdn.tcl $(KIT)
GPL_IN := $(BUILD)/2_2_pdn.odb flow/scripts/global_place.tcl flow/settings/place.tcl flow/sdc/func.sdc $(KIT)
SCAN_IN := $(BUILD)/3_1_gpl.odb flow/scripts/scan.tcl flow/settings/scan.tcl $(KIT)
PLACE_IN := $(BUILD)/3_2_scan.odb flow/scripts/place.tcl flow/settings/place.tcl flow/sdc/func.sdc $(KIT)
CTS_IN := $(BUILD)/3_place.odb flow/scripts/cts.tcl flow/settings/cts.tcl flow/settings/place.tcl flow/sdc/func.sdc $(KIT)
GRT_IN := $(BUILD)/4_cts.odb flow/scripts/grt.tcl flow/settings/route.tcl flow/settings/place.tcl flow/sdc/func.sdc $(KIT)
ROUTE_IN := $(BUILD)/5_1_grt.odb flow/scripts/route.tcl flow/settings/route.tcl $(KIT)
ECO_IN := $(BUILD)/5_2_route.odb flow/scripts/extract.tcl flow/scripts/eco.tcl flow/settings/route.tcl flow/settings/cts.tcl flow/settings/place.tcl flow/sdc/func.sdc $(KIT)
MEND_IN := $(BUILD)/5_3_eco.odb flow/scripts/extract_corner.tcl flow/scripts/net_pins.tcl scripts/check_opens.py \
  flow/scripts/mend.tcl flow/settings/mend.tcl flow/settings/route.tcl flow/settings/cts.tcl flow/settings/place.tcl \
  flow/sdc/func.sdc $(KIT)
ELECTRICAL_IN := $(BUILD)/5_4_mend.odb flow/scripts/extract_corner.tcl flow/scripts/net_pins.tcl scripts/check_opens.py \
  flow/scripts/electrical.tcl flow/settings/electrical.tcl flow/settings/route.tcl flow/settings/place.tcl \
  flow/sdc/func.sdc flow/sdc/board.sdc $(KIT)
FINAL_IN := $(BUILD)/5_5_electrical.odb flow/scripts/final.tcl $(KIT)
GDS_IN := $(BUILD)/6_final.odb $(BUILD)/6_final.def flow/scripts/gds.tcl flow/scripts/gds.py \
  flow/scripts/fill.py flow/settings/gds.tcl flow/settings/kit.tcl
HANDOFF_IN := $(BUILD)/6_final.odb flow/scripts/handoff.tcl flow/sdc/func.sdc flow/sdc/shift.sdc flow/sdc/mbist.sdc flow/sdc/board.sdc \
  flow/settings/kit.tcl
HANDOFF := $(BUILD)/handoff
CHECK_IN := $(BUILD)/2_1_floorplan.odb $(BUILD)/3_place.odb scripts/check_floorplan.tcl flow/settings/place.tcl

# A stage reruns when the checksums of its inputs change. The sum file is
# rewritten only then, so file dates alone never start a stage.
checksum = mkdir -p $(@D) && sha256sum $(1) > $@.new && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

# $(call run,stage,command): log, time and show the log's tail on failure
run = mkdir -p $(LOGS) $(REPORTS) && start=$$(date +%s) && \
  { $(2); } > $(LOGS)/$(1).log 2>&1; status=$$?; \
  echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.txt; \
  [ $$status -eq 0 ] || { tail -n 30 $(LOGS)/$(1).log; exit $$status; }

.PHONY: spi-release spi-release-bad spi-csn-edge spi-csn-edge-bad spi-write-floor spi-write-floor-bad light-load-hold light-load-hold-bad mutant-proofs mutant-proofs-bad clock-trial all synth floorplan pdn gpl scan place cts grt route eco mend electrical final check-handoff-bad grid-run supply-em ir-report clock-report check-em-bad gl-sim clock-levels gds handoff picture-final signoff signal-layers check-layers-bad grid-geometry check-lockups check-lockups-bad check-opens-bad probes flow picture check-floorplan check-floorplan-bad bench model modes early ci clean FORCE

all: flow

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_1_floorplan.odb
pdn: $(BUILD)/2_2_pdn.odb
gpl: $(BUILD)/3_1_gpl.odb
scan: $(BUILD)/3_2_scan.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_2_route.odb
eco: $(BUILD)/5_3_eco.odb
mend: $(BUILD)/5_4_mend.odb
electrical: $(BUILD)/5_5_electrical.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds
handoff: $(HANDOFF)/handoff.ok
flow: place

$(BUILD)/sums/synth: FORCE
	@$(call checksum,$(SYNTH_IN))
$(BUILD)/sums/floorplan: FORCE $(BUILD)/1_synth.v
	@$(call checksum,$(FLOORPLAN_IN))
$(BUILD)/sums/pdn: FORCE $(BUILD)/2_1_floorplan.odb
	@$(call checksum,$(PDN_IN))
$(BUILD)/sums/gpl: FORCE $(BUILD)/2_2_pdn.odb
	@$(call checksum,$(GPL_IN))
$(BUILD)/sums/scan: FORCE $(BUILD)/3_1_gpl.odb
	@$(call checksum,$(SCAN_IN))
$(BUILD)/sums/place: FORCE $(BUILD)/3_2_scan.odb
	@$(call checksum,$(PLACE_IN))
$(BUILD)/sums/cts: FORCE $(BUILD)/3_place.odb
	@$(call checksum,$(CTS_IN))
$(BUILD)/sums/grt: FORCE $(BUILD)/4_cts.odb
	@$(call checksum,$(GRT_IN))
$(BUILD)/sums/route: FORCE $(BUILD)/5_1_grt.odb
	@$(call checksum,$(ROUTE_IN))
$(BUILD)/sums/eco: FORCE $(BUILD)/5_2_route.odb
	@$(call checksum,$(ECO_IN))
$(BUILD)/sums/mend: FORCE $(BUILD)/5_3_eco.odb
	@$(call checksum,$(MEND_IN))
$(BUILD)/sums/electrical: FORCE $(BUILD)/5_4_mend.odb
	@$(call checksum,$(ELECTRICAL_IN))
$(BUILD)/sums/final: FORCE $(BUILD)/5_5_electrical.odb
	@$(call checksum,$(FINAL_IN))
$(BUILD)/sums/gds: FORCE $(BUILD)/6_final.odb
	@$(call checksum,$(GDS_IN))
$(BUILD)/sums/handoff: FORCE $(BUILD)/6_final.odb
	@$(call checksum,$(HANDOFF_IN))
$(BUILD)/sums/check: FORCE $(BUILD)/3_place.odb
	@$(call checksum,$(CHECK_IN))

$(BUILD)/1_synth.v: $(BUILD)/sums/synth
	@$(call run,1_synth,DESIGN_JSON=design.json NETLIST=$@ REPORTS=$(REPORTS) yosys -c flow/scripts/synth.tcl)

$(BUILD)/2_1_floorplan.odb: $(BUILD)/sums/floorplan
	@$(call run,2_1_floorplan,NETLIST=$(BUILD)/1_synth.v ODB=$@ REPORTS=$(REPORTS) $(OPENROAD) flow/scripts/floorplan.tcl)

$(BUILD)/2_2_pdn.odb: $(BUILD)/sums/pdn
	@$(call run,2_2_pdn,FLOORPLAN=$(BUILD)/2_1_floorplan.odb ODB=$@ REPORTS=$(REPORTS) $(OPENROAD) flow/scripts/pdn.tcl)

$(BUILD)/3_1_gpl.odb: $(BUILD)/sums/gpl
	@$(call run,3_1_gpl,PDN=$(BUILD)/2_2_pdn.odb ODB=$@ REPORTS=$(REPORTS) $(OPENROAD) flow/scripts/global_place.tcl)

$(BUILD)/3_2_scan.odb: $(BUILD)/sums/scan
	@$(call run,3_2_scan,GPL=$(BUILD)/3_1_gpl.odb ODB=$@ REPORTS=$(REPORTS) $(OPENROAD) flow/scripts/scan.tcl)

$(BUILD)/3_place.odb: $(BUILD)/sums/place
	@$(call run,3_place,SCAN=$(BUILD)/3_2_scan.odb ODB=$@ REPORTS=$(REPORTS) $(OPENROAD) flow/scripts/place.tcl)

$(BUILD)/4_cts.odb: $(BUILD)/sums/cts
	@$(call run,4_cts,PLACE=$(BUILD)/3_place.odb ODB=$@ REPORTS=$(REPORTS) $(OPENROAD) flow/scripts/cts.tcl)

$(BUILD)/5_1_grt.odb: $(BUILD)/sums/grt
	@$(call run,5_1_grt,CTS=$(BUILD)/4_cts.odb ODB=$@ REPORTS=$(REPORTS) $(OPENROAD) flow/scripts/grt.tcl)

$(BUILD)/5_2_route.odb: $(BUILD)/sums/route
	@$(call run,5_2_route,GRT=$(BUILD)/5_1_grt.odb ODB=$@ REPORTS=$(REPORTS) $(OPENROAD) flow/scripts/route.tcl)

# the last repairs on the routed database, from its extracted parasitics
# in rounds, each on the parasitics extracted after the last, until one changes
# nothing
ECO_ROUNDS := $(shell sed -n 's/^set eco_rounds {\(.*\)}/\1/p' flow/settings/route.tcl)

# A round after the first whose detailed route fails ends the rounds with the
# one before it, and the mend rounds repair what is left (run 22, round 2:
# DRT-0206 on six nets of the early tree and trunk that round 1 had left
# open). A round already built from the same inputs is kept.
$(BUILD)/5_3_eco.odb: $(BUILD)/sums/eco
	@[ -n "$(ECO_ROUNDS)" ] || { echo "eco: no rounds in flow/settings/route.tcl"; exit 1; }
	@input=$(BUILD)/5_2_route.odb; \
	for round in $(ECO_ROUNDS); do \
	  stem=$(BUILD)/5_3_eco_$$round; \
	  if [ -f $$stem.failed ] && [ $$stem.failed -nt $(BUILD)/sums/eco ] && [ $$stem.failed -nt $$input ]; then \
	    echo "eco round $$round: failed on these inputs before, so the rounds end with the one before"; break; \
	  elif [ -f $$stem.odb ] && [ $$stem.odb -nt $(BUILD)/sums/eco ] && [ $$stem.odb -nt $$input ]; then \
	    echo "eco round $$round: kept from the last build"; \
	  else \
	    rm -f $$stem.failed; \
	    $(call run,5_3_extract_$$round,ODB=$$input SPEF=$$stem.spef $(OPENROAD) flow/scripts/extract.tcl) || exit 1; \
	    if ! ( $(call run,5_3_eco_$$round,ROUTE=$$input SPEF=$$stem.spef ODB=$$stem.odb \
	        ROUND=$$round CHANGES=$$stem.changes REPORTS=$(REPORTS) $(OPENROAD) flow/scripts/eco.tcl) ); then \
	      [ $$input != $(BUILD)/5_2_route.odb ] || exit 1; \
	      rm -f $$stem.odb; touch $$stem.failed; \
	      echo "eco round $$round: failed, so the rounds end with the one before"; break; \
	    fi; \
	  fi; \
	  input=$$stem.odb; \
	  changes=$$(cat $$stem.changes); \
	  echo "eco round $$round: $$changes nets routed again"; \
	  [ "$$changes" != 0 ] || break; \
	done; \
	cp $$input $@

# Mend rounds: each extracts its input, reroutes the nets that the extraction
# shows open and repairs what still misses, with no margin; they stop when a
# round changes nothing. The result must then extract with no open net.
MEND_ROUNDS := $(shell sed -n 's/^set mend_rounds {\(.*\)}/\1/p' flow/settings/mend.tcl)

# $(call opens,odb,name): extraction at the slow and the fast corner as
# sign-off scales them, terminals and the open-net check of a database, into
# $(BUILD)/name.*
opens = $(call run,$(2)_extract_slow,ODB=$(1) SPEF=$(BUILD)/$(2)_slow.spef CAP_FACTOR=1.12 \
    $(OPENROAD) flow/scripts/extract_corner.tcl) && \
  $(call run,$(2)_extract_fast,ODB=$(1) SPEF=$(BUILD)/$(2)_fast.spef CAP_FACTOR=0.88 \
    $(OPENROAD) flow/scripts/extract_corner.tcl) && \
  $(call run,$(2)_pins,ODB=$(1) PINS=$(BUILD)/$(2).pins $(OPENROAD) flow/scripts/net_pins.tcl) && \
  { python3 scripts/check_opens.py --spef $(BUILD)/$(2)_slow.spef --terminals $(BUILD)/$(2).pins \
      --list $(BUILD)/$(2).opens > $(LOGS)/$(2)_opens.log; \
    status=$$?; tail -n 5 $(LOGS)/$(2)_opens.log; [ $$status -le 1 ]; }

# Each detailed route on the routed design has left a few clock nets of the
# root, trunk and early tree open (run 22: six after the repair rounds, five
# after mend round 1), so the open nets left after the rounds are routed again
# alone, up to three times. A round already built from the same inputs is kept.
$(BUILD)/5_4_mend.odb: $(BUILD)/sums/mend
	@[ -n "$(MEND_ROUNDS)" ] || { echo "mend: no rounds in flow/settings/mend.tcl"; exit 1; }
	@input=$(BUILD)/5_3_eco.odb; \
	for round in $(MEND_ROUNDS); do \
	  stem=$(BUILD)/5_4_mend_$${round}; \
	  if [ -f $$stem.odb ] && [ $$stem.odb -nt $(BUILD)/sums/mend ] && [ $$stem.odb -nt $$input ]; then \
	    echo "mend round $$round: kept from the last build"; \
	  else \
	    $(call opens,$$input,5_4_mend_$${round}) || exit 1; \
	    $(call run,5_4_mend_$${round},ROUTE=$$input SPEF_SLOW=$${stem}_slow.spef SPEF_FAST=$${stem}_fast.spef OPENS=$$stem.opens ODB=$$stem.odb \
	      ROUND=$$round CHANGES=$$stem.changes REPORTS=$(REPORTS) $(OPENROAD) flow/scripts/mend.tcl) || exit 1; \
	  fi; \
	  input=$$stem.odb; \
	  changes=$$(cat $$stem.changes); \
	  echo "mend round $$round: $$(grep -c . $$stem.opens) open nets, $$changes nets routed again"; \
	  [ "$$changes" != 0 ] || break; \
	done; \
	for pass in 1 2 3 4; do \
	  $(call opens,$$input,5_4_mend_check) || exit 1; \
	  [ -s $(BUILD)/5_4_mend_check.opens ] || break; \
	  [ $$pass != 4 ] || { echo "mend: open nets remain after the last round"; exit 1; }; \
	  echo "mend: $$(grep -c . $(BUILD)/5_4_mend_check.opens) open nets routed again alone"; \
	  $(call run,5_4_mend_opens_$$pass,ROUTE=$$input OPENS=$(BUILD)/5_4_mend_check.opens ODB=$(BUILD)/5_4_mend_opens_$$pass.odb \
	    NAME=mend_opens_$$pass REPORTS=$(REPORTS) $(OPENROAD) flow/scripts/reroute_opens.tcl) || exit 1; \
	  input=$(BUILD)/5_4_mend_opens_$$pass.odb; \
	done; \
	cp $$input $@

# Clock trial: the clock changes listed in flow/settings/clock_eco.tcl, made on
# the mend stage's database and judged on their own extraction. It stays out
# of the flow, since on run 18 it left a hold miss of 0.125 ns at fast that no
# later stage repairs. Every routed change so far has split the core's clock
# root net, so the open nets are routed once more.
CLOCK_TRIAL := $(BUILD)/clock_trial

clock-trial: $(BUILD)/5_4_mend.odb
	@$(call run,clock_trial,ROUTE=$(BUILD)/5_4_mend.odb SPEF_SLOW=$(BUILD)/5_4_mend_check_slow.spef \
	  ODB=$(CLOCK_TRIAL)_changed.odb REPORTS=$(REPORTS) $(OPENROAD) flow/scripts/clock_eco.tcl)
	@output=$(CLOCK_TRIAL)_changed.odb; stem=clock_trial_check; \
	$(call opens,$$output,clock_trial_check) || exit 1; \
	if [ -s $(BUILD)/clock_trial_check.opens ]; then \
	  $(call run,clock_trial_opens,ROUTE=$$output OPENS=$(BUILD)/clock_trial_check.opens ODB=$(CLOCK_TRIAL)_opens.odb \
	    NAME=clock_trial_opens REPORTS=$(REPORTS) $(OPENROAD) flow/scripts/reroute_opens.tcl) || exit 1; \
	  output=$(CLOCK_TRIAL)_opens.odb; stem=clock_trial_recheck; \
	  $(call opens,$$output,clock_trial_recheck) || exit 1; \
	  [ ! -s $(BUILD)/clock_trial_recheck.opens ] || { echo "clock trial: open nets remain"; exit 1; }; \
	fi; \
	cp $$output $(CLOCK_TRIAL).odb; \
	for mode in func shift; do for corner in slow fast; do \
	  ODB=$(CLOCK_TRIAL).odb SPEF=$(BUILD)/$${stem}_$${corner}.spef CORNER=$$corner MODE=$$mode \
	    SDC=flow/sdc/$$mode.sdc+flow/sdc/board.sdc $(OPENROAD) scripts/slack_report.tcl | tail -n 3; \
	done; done; \
	set -o pipefail; SPEF_SLOW=$(BUILD)/$${stem}_slow.spef SPEF_FAST=$(BUILD)/$${stem}_fast.spef ODB=$(CLOCK_TRIAL).odb \
	  OUT=$(CLOCK_TRIAL)/clock $(OPENROAD) scripts/clock_report.tcl | tee $(REPORTS)/clock_trial.rpt

# Electrical rounds: each extracts its input, fixes every pin over its slew,
# capacitance or fanout limit at its driver and routes those nets and the
# extraction's open nets again. They stop when a round changes nothing, so
# that its input had no open net, and a database from a round that changed
# something is checked after the last.
ELECTRICAL_ROUNDS := $(shell sed -n 's/^set electrical_rounds {\(.*\)}/\1/p' flow/settings/electrical.tcl)

$(BUILD)/5_5_electrical.odb: $(BUILD)/sums/electrical
	@[ -n "$(ELECTRICAL_ROUNDS)" ] || { echo "electrical: no rounds in flow/settings/electrical.tcl"; exit 1; }
	@input=$(BUILD)/5_4_mend.odb; \
	for round in $(ELECTRICAL_ROUNDS); do \
	  stem=$(BUILD)/5_5_electrical_$${round}; \
	  $(call opens,$$input,5_5_electrical_$${round}) || exit 1; \
	  $(call run,5_5_electrical_$${round},ROUTE=$$input SPEF_SLOW=$${stem}_slow.spef SPEF_FAST=$${stem}_fast.spef OPENS=$$stem.opens ODB=$$stem.odb \
	    ROUND=$$round CHANGES=$$stem.changes REPORTS=$(REPORTS) $(OPENROAD) flow/scripts/electrical.tcl) || exit 1; \
	  changes=$$(cat $$stem.changes); \
	  echo "electrical round $$round: $$(grep -c . $$stem.opens) open nets, $$changes nets routed again"; \
	  [ "$$changes" != 0 ] || { checked=1; break; }; \
	  input=$$stem.odb; checked=0; \
	done; \
	if [ "$$checked" != 1 ]; then \
	  $(call opens,$$input,5_5_electrical_check) || exit 1; \
	  [ ! -s $(BUILD)/5_5_electrical_check.opens ] || { echo "electrical: open nets remain after the last round"; exit 1; }; \
	fi; \
	cp $$input $@

$(BUILD)/6_final.odb: $(BUILD)/sums/final
	@$(call run,6_final,ECO=$(BUILD)/5_5_electrical.odb ODB=$@ $(OPENROAD) flow/scripts/final.tcl)

# stream with the seal ring, then metal and front-end fill
$(BUILD)/6_final.gds: $(BUILD)/sums/gds
	@$(call run,6_1_stream,DESIGN=$(DESIGN) DEF=$(BUILD)/6_final.def GDS=$(BUILD)/6_1_stream.gds $(OPENROAD) flow/scripts/gds.tcl)
	@$(call run,6_2_fill,klayout -zz -r flow/scripts/fill.py -rd design=$(DESIGN) -rd threads=$(THREADS) \
	  -rd input_file=$(BUILD)/6_1_stream.gds -rd output_file=$@)

# every view of the hand-off, none of which may be missing or empty
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_VIEWS := $(DESIGN).lef $(DESIGN).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN)_$(corner).lib $(DESIGN)_$(corner).spef) \
  $(foreach mode,func shift mbist,$(DESIGN)_$(mode).sdc)

# views for the chip's users, one session per corner
$(HANDOFF)/handoff.ok: $(BUILD)/sums/handoff
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	@$(call run,7_handoff_slow,CORNER=slow ODB=$(BUILD)/6_final.odb HANDOFF=$(HANDOFF) $(OPENROAD) flow/scripts/handoff.tcl)
	@$(call run,7_handoff_typ,CORNER=typ ODB=$(BUILD)/6_final.odb HANDOFF=$(HANDOFF) $(OPENROAD) flow/scripts/handoff.tcl)
	@$(call run,7_handoff_fast,CORNER=fast ODB=$(BUILD)/6_final.odb HANDOFF=$(HANDOFF) $(OPENROAD) flow/scripts/handoff.tcl)
	@for view in $(HANDOFF_VIEWS); do \
	  [ -s $(HANDOFF)/$$view ] || { echo "handoff: $$view is missing or empty"; exit 1; }; \
	done
	@touch $@

# the hand-off's annotation check must refuse a SPEF with 200 nets taken out
check-handoff-bad: $(BUILD)/6_final.odb
	@mkdir -p $(LOGS)
	@if CORNER=fast ODB=$(BUILD)/6_final.odb HANDOFF=build/handoff_bad DAMAGE=tests/cases/handoff_damage.tcl \
	    $(OPENROAD) flow/scripts/handoff.tcl > $(LOGS)/check_handoff_bad.log 2>&1; then \
	  echo "the hand-off passed a SPEF with nets taken out"; exit 1; \
	fi
	@grep "^parasitic annotation" $(LOGS)/check_handoff_bad.log
	@echo "the hand-off refused the spoiled SPEF, as it must"

# layout pictures of the placed and the final design, for the run records
picture: $(BUILD)/3_place.odb
	ODB=$< IMAGE=runs/$(DESIGN)_place.png QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui flow/scripts/picture.tcl > $(LOGS)/picture.log 2>&1

picture-final: $(BUILD)/6_final.odb
	ODB=$< IMAGE=runs/$(DESIGN).png LAYERS="Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui flow/scripts/picture.tcl > $(LOGS)/picture_final.log 2>&1
	ODB=$< IMAGE=runs/$(DESIGN)_clock.png CLOCK_ONLY=1 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui flow/scripts/picture.tcl > $(LOGS)/picture_clock.log 2>&1

# The whole sign-off: every stage to the GDS and the grid run, then the
# command's whole run beside the project's own checks, which read the grid run
# and the final database and write nothing that the command reads. A failing
# check does not stop the others; the command's log is kept in the logs folder.
OWN_CHECKS := check-em-bad grid-geometry supply-em ir-report clock-report light-load-hold spi-release spi-csn-edge spi-write-floor gl-sim check-lockups \
  signal-layers probes mutant-proofs
SIGNOFF_CORES ?= 12

# make -n runs this recipe too, sign-off's whole run included, since it calls
# $(MAKE) for the own checks.
signoff: $(BUILD)/6_final.gds $(GRID)/sources.sha256
	@mkdir -p $(LOGS); failed=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --record > $(LOGS)/signoff.log 2>&1 & whole=$$!; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { failed=1; echo "signoff: $$check failed"; }; \
	done; \
	wait $$whole || failed=1; \
	tail -n 60 $(LOGS)/signoff.log; \
	exit $$failed

# floorplan and scan targets on the placed design
$(BUILD)/check_floorplan.ok: $(BUILD)/sums/check
	@$(call run,check_floorplan,FLOORPLAN=$(BUILD)/2_1_floorplan.odb PLACED=$(BUILD)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl)
	@touch $@

check-floorplan: $(BUILD)/check_floorplan.ok

# the check must refuse a placed design with a flipped memory and two pads swapped
check-floorplan-bad: $(BUILD)/3_place.odb
	@mkdir -p $(LOGS)
	@if FLOORPLAN=$(BUILD)/2_1_floorplan.odb PLACED=$(BUILD)/3_place.odb DAMAGE=tests/cases/floorplan_damage.tcl \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a damaged floorplan"; exit 1; \
	fi
	@grep "^FAIL" $(LOGS)/check_floorplan_bad.log
	@echo "check_floorplan refused the damaged floorplan, as it must"

# The grid checks read a run of sign-off's power, static drop and parasitics on
# the final layout. A miss there still leaves the outputs that the checks read.
$(GRID_RUN)/report.json: $(BUILD)/6_final.odb $(BUILD)/6_final.gds
	-signoff run $(CONFIG) --only power,ir,parasitics --out $(GRID_RUN)

# The EM and drop checks read copies of the run's files in the design's own
# build folder, with the run's checksums beside them. Sign-off's copy of the
# project leaves out a run folder's large files, which the EM check's planted
# fault needs.
GRID_FILES := report.json ir/VDD.current.csv ir/VSS.current.csv ir/VDD.voltage.csv ir/VSS.voltage.csv ir/VDD.log ir/VSS.log \
  ir/VDD.tcl ir/VSS.tcl \
  power/power.log power/unannotated.txt

$(GRID)/sources.sha256: $(GRID_RUN)/report.json
	rm -rf $(GRID) && mkdir -p $(GRID)/ir $(GRID)/power
	cd $(GRID_RUN) && sha256sum $(GRID_FILES) > $(CURDIR)/$(GRID)/sources.sha256.new
	for file in $(GRID_FILES); do cp $(GRID_RUN)/$$file $(GRID)/$$file || exit 1; done
	mv $(GRID)/sources.sha256.new $@

grid-run: $(GRID)/sources.sha256

# The grid's shapes are read from the run's database once, into a file that
# the check and its planted fault read.
GRID_GEOMETRY := $(GRID)/supply_geometry.json

grid-geometry: $(GRID)/sources.sha256
	openroad -python -no_splash -exit scripts/supply_em.py --dump-geometry $(GRID_RUN)/layout/final.odb $(GRID_GEOMETRY) VDD VSS

supply-em:
	@mkdir -p $(REPORTS)
	@set -o pipefail; python3 scripts/supply_em.py --run $(GRID) --geometry $(GRID_GEOMETRY) | tee $(REPORTS)/supply_em.rpt

ir-report:
	@mkdir -p $(REPORTS)
	@set -o pipefail; python3 scripts/ir_report.py --run $(GRID) --geometry $(GRID_GEOMETRY) | tee $(REPORTS)/ir.rpt

clock-report:
	@mkdir -p $(REPORTS)
	@set -o pipefail; ODB=$(GRID_RUN)/layout/final.odb PARASITICS=$(GRID_RUN)/parasitics OUT=build/grid/clock \
	  $(OPENROAD) scripts/clock_report.tcl | tee $(REPORTS)/clock.rpt

# spi_miso's hold at fast with 1 pF on the bus, and a host that needs 2.5 ns
# of hold, which the check must refuse
light-load-hold: light-load-hold-bad
	@mkdir -p $(REPORTS)
	@set -o pipefail; ODB=$(GRID_RUN)/layout/final.odb SPEF=$(GRID_RUN)/parasitics/fast_1p32V_m40C.spef \
	  $(OPENROAD) -threads 2 scripts/light_load_hold.tcl | tee $(REPORTS)/light_load_hold.rpt

light-load-hold-bad:
	@if ODB=$(GRID_RUN)/layout/final.odb SPEF=$(GRID_RUN)/parasitics/fast_1p32V_m40C.spef HOST_HOLD=2.5 \
	  $(OPENROAD) -threads 2 scripts/light_load_hold.tcl > build/light_load_hold_bad.log 2>&1; then \
	  echo "the light-load hold check passed a host hold of 2.5 ns"; exit 1; \
	fi
	@grep -q "^FAIL spi_miso hold" build/light_load_hold_bad.log || { tail -n 5 build/light_load_hold_bad.log; exit 1; }
	@echo "the light-load hold check refused a host hold of 2.5 ns, as it must"

# spi_miso's release from the driver of spi_miso_en's clear, and a budget of
# 1 ns, which the check must refuse
spi-release: spi-release-bad
	@mkdir -p $(REPORTS)
	@set -o pipefail; ODB=$(GRID_RUN)/layout/final.odb SPEF=$(GRID_RUN)/parasitics/slow_1p08V_125C.spef THREADS=2 \
	  $(OPENROAD) -threads 2 scripts/spi_release.tcl | tee $(REPORTS)/spi_release.rpt

spi-release-bad:
	@mkdir -p $(LOGS)
	@if ODB=$(GRID_RUN)/layout/final.odb SPEF=$(GRID_RUN)/parasitics/slow_1p08V_125C.spef THREADS=2 BUDGET=1.0 \
	  $(OPENROAD) -threads 2 scripts/spi_release.tcl > $(LOGS)/spi_release_bad.log 2>&1; then \
	  echo "the release check passed a budget of 1 ns"; exit 1; \
	fi
	@grep -q "^FAIL spi_miso release" $(LOGS)/spi_release_bad.log || { tail -n 5 $(LOGS)/spi_release_bad.log; exit 1; }
	@echo "the release check refused a budget of 1 ns, as it must"

# an spi_sck edge 20 ns after the falling edge that spi_csn rises 18 ns after,
# at each corner, and spi_csn at 19.8 ns, which the check must refuse
CSN_EDGE_RUN = ODB=$(GRID_RUN)/layout/final.odb THREADS=2 $(OPENROAD) -threads 2 scripts/spi_csn_edge.tcl

spi-csn-edge: spi-csn-edge-bad
	@mkdir -p $(REPORTS)
	@set -o pipefail; CORNER=slow SPEF=$(GRID_RUN)/parasitics/slow_1p08V_125C.spef $(CSN_EDGE_RUN) | tee $(REPORTS)/spi_csn_edge_slow.rpt
	@set -o pipefail; CORNER=typ SPEF=$(GRID_RUN)/parasitics/typ_1p20V_25C.spef $(CSN_EDGE_RUN) | tee $(REPORTS)/spi_csn_edge_typ.rpt
	@set -o pipefail; CORNER=fast SPEF=$(GRID_RUN)/parasitics/fast_1p32V_m40C.spef $(CSN_EDGE_RUN) | tee $(REPORTS)/spi_csn_edge_fast.rpt

spi-csn-edge-bad:
	@mkdir -p $(LOGS)
	@if CORNER=slow SPEF=$(GRID_RUN)/parasitics/slow_1p08V_125C.spef CSN_DELAY=19.8 \
	  $(CSN_EDGE_RUN) > $(LOGS)/spi_csn_edge_bad.log 2>&1; then \
	  echo "the spi_csn edge check passed spi_csn at 19.8 ns"; exit 1; \
	fi
	@grep -q "^FAIL spi_csn edge" $(LOGS)/spi_csn_edge_bad.log || { tail -n 5 $(LOGS)/spi_csn_edge_bad.log; exit 1; }
	@echo "the spi_csn edge check refused spi_csn at 19.8 ns, as it must"

# the 110 MHz floor for writes, and 100 MHz, which the check must refuse
WRITE_FLOOR_RUN = ODB=$(GRID_RUN)/layout/final.odb SPEF=$(GRID_RUN)/parasitics/slow_1p08V_125C.spef THREADS=2 \
  $(OPENROAD) -threads 2 scripts/spi_write_floor.tcl

spi-write-floor: spi-write-floor-bad
	@mkdir -p $(REPORTS)
	@set -o pipefail; $(WRITE_FLOOR_RUN) | tee $(REPORTS)/spi_write_floor.rpt

spi-write-floor-bad:
	@mkdir -p $(LOGS)
	@if FLOOR_MHZ=100 $(WRITE_FLOOR_RUN) > $(LOGS)/spi_write_floor_bad.log 2>&1; then \
	  echo "the write floor check passed 100 MHz"; exit 1; \
	fi
	@grep -q "^FAIL spi write floor" $(LOGS)/spi_write_floor_bad.log || { tail -n 5 $(LOGS)/spi_write_floor_bad.log; exit 1; }
	@echo "the write floor check refused 100 MHz, as it must"

# clk arrival by tree level at the tree stage, after detailed routing and on
# the sign-off extraction, for the final layout's outliers and each state's own
LEVELS := build/clock_levels
LEVEL_SINKS ?= u_core.g_lane[2].u_lane.dump_q_of[8]$$_DFF_PN0_/CLK u_core.g_lane[2].u_lane.dump_phase_of[80]$$_DFF_PN0_/CLK \
  u_core.g_lane[2].u_lane.dump_q_of[48]$$_DFF_PN0_/CLK u_core.g_lane[2].u_lane.dump_i_of[98]$$_DFF_PN0_/CLK \
  u_core.g_lane[0].u_lane.base_high_i[0]$$_DFF_PN0_/CLK u_core.u_tracking.u_cal.g_w64.u_macro/A_CLK \
  u_core.u_tracking.u_cal.rdata[34]$$_DFF_P_/CLK u_core.g_lane[2].u_lane.dump_q_of[152]$$_DFF_PN0_/CLK \
  u_core.g_lane[2].u_lane.dump_phase_of[59]$$_DFF_PN0_/CLK
SHIFT_SINKS ?= u_core.u_adc_capture.meas_fall_q[9]$$_DFF_P_/CLK u_core.u_adc_capture.entry_q[7][2]$$_DFFE_PP_/CLK \
  u_core.u_spi.mosi_bit$$_DFF_PN0_/CLK u_core.u_spi.address[1]$$_DFFE_PN0P_/CLK
LEVELS_RUN = THREADS=4 SINKS='$(LEVEL_SINKS)' $(OPENROAD) -threads 4 scripts/clock_levels.tcl

clock-levels:
	@mkdir -p $(LEVELS)
	THREADS=4 ODB=$(BUILD)/5_2_route.odb SPEF=$(LEVELS)/5_2_route_slow.spef CAP_FACTOR=1.12 \
	  $(OPENROAD) -threads 4 flow/scripts/extract_corner.tcl > $(LEVELS)/extract_route.log 2>&1
	ODB=$(BUILD)/4_cts.odb PARASITICS=placement $(LEVELS_RUN) > $(LEVELS)/cts_slow.log 2>&1
	ODB=$(BUILD)/5_1_grt.odb PARASITICS=placement $(LEVELS_RUN) > $(LEVELS)/grt_slow.log 2>&1
	ODB=$(BUILD)/5_2_route.odb PARASITICS=$(LEVELS)/5_2_route_slow.spef $(LEVELS_RUN) > $(LEVELS)/route_slow.log 2>&1
	ODB=$(BUILD)/6_final.odb PARASITICS=$(GRID_RUN)/parasitics/slow_1p08V_125C.spef $(LEVELS_RUN) > $(LEVELS)/final_slow.log 2>&1
	ODB=$(BUILD)/6_final.odb PARASITICS=$(GRID_RUN)/parasitics/fast_1p32V_m40C.spef CORNER=fast $(LEVELS_RUN) \
	  > $(LEVELS)/final_fast.log 2>&1
	ODB=$(BUILD)/6_final.odb PARASITICS=$(GRID_RUN)/parasitics/slow_1p08V_125C.spef SDC=flow/sdc/shift.sdc \
	  SINKS='$(SHIFT_SINKS)' $(OPENROAD) -threads 4 scripts/clock_levels.tcl > $(LEVELS)/final_shift_slow.log 2>&1
	ODB=$(BUILD)/4_cts.odb PARASITICS=placement SDC=flow/sdc/shift.sdc \
	  SINKS='$(SHIFT_SINKS)' $(OPENROAD) -threads 4 scripts/clock_levels.tcl > $(LEVELS)/cts_shift_slow.log 2>&1

# lockup latches at every clock domain change of the final netlist's chains
check-lockups: check-lockups-bad $(BUILD)/6_final.odb
	@mkdir -p $(REPORTS)
	@set -o pipefail; python3 scripts/check_lockups.py --netlist $(BUILD)/6_final.v --chains $(REPORTS)/scan_chains.txt \
	  | tee $(REPORTS)/lockups.rpt

# the check must pass the small clean case and refuse a missing, an extra and a misclocked latch
LOCKUP_CASES := good:0 missing:1 extra:1 gate:1

check-lockups-bad:
	@mkdir -p build/lockups
	@for entry in $(LOCKUP_CASES); do \
	  case=$${entry%:*}; expected=$${entry#*:}; folder=tests/cases/lockups_$$case; log=build/lockups/$$case.log; \
	  python3 scripts/check_lockups.py --netlist $$folder/netlist.v --chains $$folder/scan_chains.txt --chain-count 2 > $$log 2>&1; \
	  status=$$?; echo "$$case: $$(tail -n 1 $$log)"; grep -m 1 "^    FAIL" $$log; \
	  [ $$status -eq $$expected ] || { echo "check_lockups ended with $$status on $$case, $$expected expected"; exit 1; }; \
	done

# the open-net check must pass the clean case and refuse a terminal missing
# from the extraction, a net in two pieces, a net not extracted, an unread
# line and a missing file
OPENS_CASES := clean:0 missing_terminal:1 two_pieces:1 not_extracted:1 bad_line:2 missing_file:2

check-opens-bad:
	@mkdir -p build/opens
	@for entry in $(OPENS_CASES); do \
	  case=$${entry%:*}; expected=$${entry#*:}; folder=tests/cases/opens; \
	  spef=build/opens/$$case.spef; terminals=build/opens/$$case.txt; \
	  cp $$folder/good.spef $$spef; cp $$folder/terminals.txt $$terminals; \
	  case $$case in \
	    missing_terminal) sed -i '/^\*I \*5:A/d' $$spef ;; \
	    two_pieces) sed -i '/^3 \*1:1 \*1:2/d' $$spef ;; \
	    not_extracted) echo "extra u_f:Y u_g:A" >> $$terminals ;; \
	    bad_line) sed -i 's/^2 \*2:1 \*7 4.0/2 *2:1 *7/' $$spef ;; \
	    missing_file) rm $$spef ;; \
	  esac; \
	  python3 scripts/check_opens.py --spef $$spef --terminals $$terminals > build/opens/$$case.log 2>&1; \
	  status=$$?; echo "$$case: $$(tail -n 1 build/opens/$$case.log)"; \
	  [ $$status -eq $$expected ] || { echo "check_opens ended with $$status on $$case, $$expected expected"; exit 1; }; \
	done

# the EM check must pass the clean case and refuse each damaged one
EM_CASES := clean:0 over_limit:1 unknown_layer:2 bad_line:2 missing_file:2 stray_cut:2 pad_sum:1 crowded_entry:1

check-em-bad:
	@for entry in $(EM_CASES); do \
	  variant=$${entry%:*}; expected=$${entry#*:}; folder=build/grid/cases/$$variant; \
	  python3 tests/cases/em_bad/make_case.py --variant $$variant --out $$folder || exit 1; \
	  python3 scripts/supply_em.py --run $$folder --geometry $$folder/geometry.json > $$folder.log 2>&1; status=$$?; \
	  echo "$$variant: $$(tail -n 1 $$folder.log)"; \
	  [ $$status -eq $$expected ] || { echo "supply_em ended with $$status on $$variant, $$expected expected"; exit 1; }; \
	done

# No signal or clock wire above TopMetal1. The sign-off routing check also
# counts the pads' own terminals on the bond pads' TopMetal2, so this check
# reads the routed nets of the final DEF alone.
signal-layers: check-layers-bad
	@mkdir -p $(REPORTS)
	@set -o pipefail; python3 scripts/check_signal_layers.py $(BUILD)/6_final.def | tee $(REPORTS)/signal_layers.rpt

# the check must refuse a net routed on TopMetal2
check-layers-bad:
	@if python3 scripts/check_signal_layers.py tests/cases/signal_layers_bad.def; then \
	  echo "check_signal_layers passed a net on TopMetal2"; exit 1; \
	fi
	@echo "check_signal_layers refused the net on TopMetal2, as it must"

# gate-level runs of the final netlist, each with its bad-input run
gl-sim: $(BUILD)/6_final.odb
	python3 scripts/gl_sim.py all --netlist $(BUILD)/6_final.v --chains $(REPORTS)/scan_chains.txt --out build/gl

bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/ci/bench

# Each surviving mutant of the sign-off's mutant check against the RTL, in the
# scope the verification plan gives. An undecided or timed-out proof fails.
MUTANT_PROOFS := fit_y1_resolve mixer_high_reset port_flush_in_record lane2_read_restart
MUTANT_SECONDS ?= 300

mutant-proofs:
	@mkdir -p build/formal
	@printf '%s\n' $(MUTANT_PROOFS) | xargs -P $(THREADS) -I{} sh -c \
	  'python3 formal/mutants/prove.py {} --seconds $(MUTANT_SECONDS) > build/formal/{}.log 2>&1'; \
	failed=0; \
	for proof in $(MUTANT_PROOFS); do \
	  tail -n 1 build/formal/$$proof.log; \
	  tail -n 1 build/formal/$$proof.log | grep -q "^PROVED" || failed=1; \
	done; \
	exit $$failed

# the proofs must refuse a mutant that changes res_d, a fit that reads y1
# unresolved after SUMS, a lane 0 mixer whose high row takes the sample's low
# half, and a lane 2 read_restart set by every write of the slot read
mutant-proofs-bad:
	@mkdir -p build/formal
	@for proof in bad_port_flush_byte bad_fit_resolve bad_mixer_high_half bad_lane2_restart_any; do \
	  if python3 formal/mutants/prove.py $$proof > build/formal/$$proof.log 2>&1; then \
	    echo "the proof passed $$proof"; exit 1; \
	  fi; \
	  tail -n 1 build/formal/$$proof.log; \
	  tail -n 1 build/formal/$$proof.log | grep -q "^NOT PROVED $$proof: \(counterexample\|the induction step fails\)" || exit 1; \
	done
	@echo "the proofs refused all four bad inputs, as they must"

# the model's own test, and the committed cases must be what the generator writes
model:
	python3 model/test_model.py
	rm -rf build/ci/cases && mkdir -p build/ci
	python3 model/gen_cases.py --out build/ci/cases > build/ci/gen_cases.log
	diff -r -q tests/cases build/ci/cases | grep -v "^Only in tests/cases" ; test $$? -eq 1

# the same bench at the other accepted sizes
modes:
	bash tests/run_modes.sh

# the bench with the probes on signals inside the design, and their own runs
probes:
	bash tests/run_probes.sh

early: $(BUILD)/3_place.odb
	signoff run $(CONFIG) --early $(BUILD)/3_place.odb --out build/ci/early

CI_STEPS := model bench modes flow check-floorplan check-floorplan-bad early check-em-bad check-layers-bad check-lockups-bad \
  check-opens-bad mutant-proofs-bad

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(BUILD)
